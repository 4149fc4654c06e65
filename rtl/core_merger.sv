// Merger and track output registers.
// In each output cycle of a crossing the valid candidates of the four sectors
// are packed into lanes 0 upward in sector order. Outside those cycles the
// outputs are held at zero.
module core_merger
  import track_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 output_first,
  input  logic                                 output_active,
  input  logic [SECTORS-1:0]                   cand_valid,
  input  logic [SECTORS-1:0][SEED_BITS-1:0]    cand_seed,
  input  logic [SECTORS-1:0][ROAD_BITS-1:0]    cand_road,
  input  logic [SECTORS-1:0][COUNT_BITS-1:0]   cand_count,
  input  logic [SECTORS-1:0]                   cand_overflow,
  output logic [SECTORS*TRACK_BITS-1:0]        trk_data,
  output logic [SECTORS-1:0]                   trk_valid,
  output logic                                 trk_start,
  output logic [2:0]                           overflow_sectors
);

  logic [SECTORS-1:0]                 offered;
  logic [SECTORS-1:0][TRACK_BITS-1:0] word;
  logic [SECTORS-1:0][TRACK_BITS-1:0] lane_word;
  logic [SECTORS-1:0]                 lane_valid;

  // track words
  assign offered = output_active ? cand_valid : '0;

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_word
    assign word[sector] = {2'(sector), cand_seed[sector], cand_road[sector], cand_count[sector], cand_overflow[sector]};
  end

  // lane packing, lane = number of valid sectors to the west
  always_comb begin
    logic [1:0] lane;
    lane_word = '0;
    lane_valid = '0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      lane = 2'd0;
      for (int west = 0; west < SECTORS; west++) begin
        if (west < sector) begin
          lane = lane + 2'(offered[west]);
        end
      end
      for (int target = 0; target < SECTORS; target++) begin
        if (offered[sector] && lane == 2'(target)) begin
          lane_word[target] = word[sector];
          lane_valid[target] = 1'b1;
        end
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_data <= '0;
      trk_valid <= '0;
      trk_start <= 1'b0;
    end else begin
      trk_data <= lane_word;
      trk_valid <= lane_valid;
      trk_start <= output_first;
    end
  end

  // sectors reporting overflow, counted once per crossing
  // Counted from the output registers in output cycle 0, one cycle after the
  // words are taken, so that the counter in the north band does not load the
  // long candidate wires from the partitions.
  always_comb begin
    overflow_sectors = 3'd0;
    for (int lane = 0; lane < SECTORS; lane++) begin
      if (trk_start && trk_valid[lane] && trk_data[lane*TRACK_BITS]) begin
        overflow_sectors = overflow_sectors + 3'd1;
      end
    end
  end

endmodule
