// The sector partition against a copy of it whose mask register gate has its
// test enable stuck at 1, on the same inputs from reset on and out of scan.
// Every output must agree in every cycle. The mutant is made by the proof
// script, which ties SCE of u_mutant.u_mask_gate.u_cell high.
module mask_gate_mutant_check
  import track_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic [1:0]               scan_in,
  input logic                     win_load,
  input logic                     win_first,
  input logic [LAYERS*WINDOW-1:0] win_hits,
  input logic                     mask_first,
  input logic [ROW_BITS-1:0]      mask_row,
  input logic [COUNT_BITS-1:0]    min_layers
);

  localparam int POSITIONS = SEEDS + 2;
  localparam int OUTPUT_BITS = 2 + 1 + SEED_BITS + ROAD_BITS + COUNT_BITS + 1;

  logic                   scan_en;
  logic [OUTPUT_BITS-1:0] outputs [2];
  logic                   started = 1'b0;

  assign scan_en = 1'b0;

  sector_finder u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .scan_in (scan_in), .scan_out (outputs[0][1:0]),
    .win_load (win_load), .win_first (win_first), .win_hits (win_hits),
    .mask_first (mask_first), .mask_row (mask_row), .min_layers (min_layers),
    .cand_valid (outputs[0][2]), .cand_seed (outputs[0][3 +: SEED_BITS]),
    .cand_road (outputs[0][3 + SEED_BITS +: ROAD_BITS]),
    .cand_count (outputs[0][3 + SEED_BITS + ROAD_BITS +: COUNT_BITS]),
    .cand_overflow (outputs[0][OUTPUT_BITS-1])
  );

  sector_finder u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .scan_in (scan_in), .scan_out (outputs[1][1:0]),
    .win_load (win_load), .win_first (win_first), .win_hits (win_hits),
    .mask_first (mask_first), .mask_row (mask_row), .min_layers (min_layers),
    .cand_valid (outputs[1][2]), .cand_seed (outputs[1][3 +: SEED_BITS]),
    .cand_road (outputs[1][3 + SEED_BITS +: ROAD_BITS]),
    .cand_count (outputs[1][3 + SEED_BITS + ROAD_BITS +: COUNT_BITS]),
    .cand_overflow (outputs[1][OUTPUT_BITS-1])
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // common start
  // Both copies leave reset in the same state. Registers without a reset
  // start from the same unknown value, apart from the mask register, which
  // may differ because nothing reads it before the first mask row.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_original.u_history.slot == u_mutant.u_history.slot);
      assume (u_original.u_peak.road == u_mutant.u_peak.road);
      assume (u_original.u_peak.count == u_mutant.u_peak.count);
    end
  end

  for (genvar position = 0; position < POSITIONS; position++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (u_original.g_position[position].u_fabric.count
                == u_mutant.g_position[position].u_fabric.count);
        assume (u_original.g_position[position].u_select.best_count
                == u_mutant.g_position[position].u_select.best_count);
        assume (u_original.g_position[position].u_select.best_road
                == u_mutant.g_position[position].u_select.best_road);
      end
    end
  end

  // outputs
  always_comb begin
    assert (outputs[0] == outputs[1]);
  end

  // invariants for the induction
  // The fabric is clocked only in a cycle after one in which the mask register
  // was loaded in both copies, so the two mask registers agree whenever the
  // fabric reads them. Every other register agrees in every cycle.
  always_comb begin
    if (|u_original.strobe[3:0]) begin
      assert (u_original.mask_q == u_mutant.mask_q);
    end
    assert (u_original.strobe == u_mutant.strobe);
    assert (u_original.min_layers_q == u_mutant.min_layers_q);
    assert (u_original.u_history.slot == u_mutant.u_history.slot);
    assert (u_original.u_peak.flag == u_mutant.u_peak.flag);
    assert (u_original.u_peak.road == u_mutant.u_peak.road);
    assert (u_original.u_peak.count == u_mutant.u_peak.count);
  end

  for (genvar position = 0; position < POSITIONS; position++) begin : g_stage
    always_comb begin
      assert (u_original.g_position[position].u_fabric.count
              == u_mutant.g_position[position].u_fabric.count);
      assert (u_original.g_position[position].u_select.best_count
              == u_mutant.g_position[position].u_select.best_count);
      assert (u_original.g_position[position].u_select.best_road
              == u_mutant.g_position[position].u_select.best_road);
    end
  end

endmodule
