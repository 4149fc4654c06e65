// Crossing control: framing, the crossing token and everything timed from it.
// The phase follows the quarter in the hit port registers once a hit_start
// has aligned it. When quarter 3 of an aligned crossing is captured (E0) a
// token is issued together with ACTIVE_SET, MIN_LAYERS and SECTOR_OFF, and a
// delay line times the mask stream, the partition controls and the track
// output cycles.
module core_crossing
  import track_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_valid,
  input  logic                  port_start,
  input  logic                  enable,
  input  logic                  resync,
  input  logic [SET_BITS-1:0]   active_set,
  input  logic [COUNT_BITS-1:0] min_layers_setting,
  input  logic [SECTORS-1:0]    sector_off,
  output logic                  aligned,
  output logic                  frame_error,
  output logic                  token,
  output logic [PAIRS-1:0]      pair_write,
  output logic                  row_read,
  output logic [1:0]            row_index,
  output logic [SET_BITS-1:0]   read_set,
  output logic                  mask_capture,
  output logic                  win_load,
  output logic                  win_first,
  output logic                  mask_first,
  output logic [SECTORS-1:0][COUNT_BITS-1:0] min_layers,
  output logic                  output_first,
  output logic                  output_active
);

  // delay line taps: tap n is high in the cycle after edge En
  localparam int FIRST_ROW_TAP = 0;
  localparam int FIRST_CAPTURE_TAP = 2;
  localparam int LOAD_TAP = 2;
  localparam int MIN_LAYERS_TAP = 3;
  localparam int FIRST_OUTPUT_TAP = 11;
  localparam int LAST_TAP = FIRST_OUTPUT_TAP + CANDIDATES - 1;

  logic [1:0]            phase;
  logic                  start_seen;
  logic                  issue;
  logic [1:0]            pair_stage1;
  logic [1:0]            pair_stage2;
  logic                  pair_valid1;
  logic                  pair_valid2;
  logic                  fresh;
  logic                  token_first;
  logic [COUNT_BITS-1:0] token_min_layers;
  logic [SECTORS-1:0]    token_sector_off;
  logic [LAST_TAP:0]     token_line;

  // framing
  assign start_seen = port_start && port_valid;
  assign frame_error = aligned && start_seen && phase != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase <= 2'd0;
    end else if (resync) begin
      aligned <= 1'b0;
    end else if (aligned) begin
      phase <= phase + 2'd1;
    end else if (start_seen) begin
      aligned <= 1'b1;
      phase <= 2'd1;
    end
  end

  // layer pair index travelling with the own hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_stage1 <= 2'd0;
      pair_stage2 <= 2'd0;
      pair_valid1 <= 1'b0;
      pair_valid2 <= 1'b0;
    end else begin
      pair_stage1 <= aligned ? phase : 2'd0;
      pair_valid1 <= aligned || start_seen;
      pair_stage2 <= pair_stage1;
      pair_valid2 <= pair_valid1;
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_write
    assign pair_write[pair] = pair_valid2 && pair_stage2 == 2'(pair);
  end

  // token at E0, with the settings it carries
  assign issue = aligned && phase == 2'd2 && enable && !resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (resync || !enable) begin
      fresh <= 1'b1;
    end else if (issue) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_line <= '0;
    end else begin
      token_line <= {token_line[LAST_TAP-1:0], issue};
    end
  end

  // Tokens are at least four cycles apart and each crossing reads these
  // settings by E4 at the latest, so one copy per token is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_set <= '0;
      token_min_layers <= MIN_LAYERS_RESET;
      token_sector_off <= '0;
      token_first <= 1'b0;
    end else if (issue) begin
      read_set <= active_set;
      token_min_layers <= min_layers_setting;
      token_sector_off <= sector_off;
      token_first <= fresh;
    end
  end

  assign token = token_line[0];

  // mask stream: addresses E1 to E4, top mask register E3 to E6
  assign row_read = |token_line[FIRST_ROW_TAP +: CANDIDATES];
  assign row_index[0] = token_line[FIRST_ROW_TAP + 1] || token_line[FIRST_ROW_TAP + 3];
  assign row_index[1] = token_line[FIRST_ROW_TAP + 2] || token_line[FIRST_ROW_TAP + 3];
  assign mask_capture = |token_line[FIRST_CAPTURE_TAP +: CANDIDATES];

  // partition controls, taken by the partition at E4 and E5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_load <= 1'b0;
      win_first <= 1'b0;
      mask_first <= 1'b0;
    end else begin
      win_load <= token_line[LOAD_TAP];
      win_first <= token_line[LOAD_TAP] && token_first;
      mask_first <= token_line[LOAD_TAP];
    end
  end

  // minimum count per sector
  // A sector that is switched off gets the largest minimum, which no road can
  // reach, so it finds no candidate for the whole crossing and reports no
  // overflow. This keeps SECTOR_OFF on the path that MIN_LAYERS already takes.
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_min_layers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        min_layers[sector] <= MIN_LAYERS_RESET;
      end else if (token_line[MIN_LAYERS_TAP]) begin
        min_layers[sector] <= token_sector_off[sector] ? '1 : token_min_layers;
      end
    end
  end

  // track output cycles E12 to E15
  assign output_first = token_line[FIRST_OUTPUT_TAP];
  assign output_active = |token_line[FIRST_OUTPUT_TAP +: CANDIDATES];

endmodule
