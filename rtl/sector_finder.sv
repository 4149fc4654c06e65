// Sector partition: finds track candidates in one sector's 48-cell window.
// Every crossing the window enters a four-crossing history, and the fabric tests
// two roads per cycle at every seed and at one guard seed beyond each end. Each
// seed keeps its best passing road over the four mask rows, the peak test flags
// seeds whose count stands above their neighbors, and up to four flagged seeds
// are offered one per cycle in seed order.
module sector_finder
  import track_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // Scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                   scan_out,
  input  logic                         win_load,
  input  logic                         win_first,
  input  logic [LAYERS*WINDOW-1:0]     win_hits,
  input  logic                         mask_first,
  input  logic [ROW_BITS-1:0]          mask_row,
  input  logic [COUNT_BITS-1:0]        min_layers,
  output logic                         cand_valid,
  output logic [SEED_BITS-1:0]         cand_seed,
  output logic [ROAD_BITS-1:0]         cand_road,
  output logic [COUNT_BITS-1:0]        cand_count,
  output logic                         cand_overflow
);

  // positions: west guard, seeds 0 to SEEDS-1, east guard
  localparam int POSITIONS = SEEDS + 2;

  // crossing strobes, bit k high in the cycle after E4+k
  localparam int STROBES = 10;
  localparam int LIMIT_LOAD = 0;
  localparam int ROW_FIRST = 1;
  localparam int PEAK_LOAD = 5;
  localparam int CAND_FIRST = 6;
  localparam int CAND_LAST = 9;

  logic [STROBES-1:0] strobe;
  logic [COUNT_BITS-1:0] min_layers_q;
  logic [ROW_BITS-1:0] mask_q;
  logic [LAYERS*WINDOW-1:0] hits;
  logic [1:0] row;
  logic [SEEDS-1:0] taken;
  logic [SEEDS-1:0] flag;
  logic [SEEDS-1:0][ROAD_BITS-1:0] peak_road;
  logic [SEEDS-1:0][COUNT_BITS-1:0] peak_count;
  logic [POSITIONS-1:0][COUNT_BITS-1:0] best_count;
  // The guards feed only the peak test, so their roads are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POSITIONS-1:0][ROAD_BITS-1:0] best_road;
  /* verilator lint_on UNUSEDSIGNAL */
  logic mask_clk;
  logic fabric_clk;
  logic select_clk;

  assign scan_out = '0;

  // crossing control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[STROBES-2:0], mask_first};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_layers_q <= MIN_LAYERS_RESET;
    end else if (strobe[LIMIT_LOAD]) begin
      min_layers_q <= min_layers;
    end
  end

  assign row[0] = strobe[ROW_FIRST+1] | strobe[ROW_FIRST+3];
  assign row[1] = strobe[ROW_FIRST+2] | strobe[ROW_FIRST+3];

  // Clock gates of the seed pipeline
  // Each stage is clocked only in the cycles whose results the next stage
  // reads: the mask register from the crossing's first row for four rows, the
  // fabric one cycle later and the select stage one more, up to the cycle
  // before the peak register loads. Outside these windows the ungated stages
  // only took stale rows, which the select stage's restart and the peak load
  // never read. Scan enable clocks every register in shift.
  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_first | (|strobe[ROW_FIRST+1:0])),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  clock_gate u_fabric_gate (
    .clk         (clk),
    .enable      (|strobe[ROW_FIRST+2:0]),
    .test_enable (scan_en),
    .gated_clk   (fabric_clk)
  );

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|strobe[ROW_FIRST+3:ROW_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // mask register
  always_ff @(posedge mask_clk) begin
    mask_q <= mask_row;
  end

  // history
  sector_history u_history (
    .clk       (clk),
    .scan_en   (scan_en),
    .win_load  (win_load),
    .win_first (win_first),
    .win_hits  (win_hits),
    .hits      (hits)
  );

  // fabric and road select, in seed order
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic [ROAD_MASK_BITS-1:0] cells;
    logic [ROW_ROADS-1:0][COUNT_BITS-1:0] count;

    // Road cells west of the window exist only for the west guard and count as not hit.
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      for (genvar offset = 0; offset < ROAD_WIDTH; offset++) begin : g_offset
        localparam int CELL = road_start(position - 1, layer) + offset;
        if (CELL >= 0 && CELL < WINDOW) begin : g_inside
          assign cells[layer*ROAD_WIDTH + offset] = hits[layer*WINDOW + CELL];
        end else begin : g_outside
          assign cells[layer*ROAD_WIDTH + offset] = 1'b0;
        end
      end
    end

    sector_fabric u_fabric (
      .clk      (fabric_clk),
      .cells    (cells),
      .mask_row (mask_q),
      .count    (count)
    );

    sector_select u_select (
      .clk        (select_clk),
      .restart    (strobe[ROW_FIRST]),
      .row        (row),
      .min_layers (min_layers_q),
      .count      (count),
      .best_count (best_count[position]),
      .best_road  (best_road[position])
    );
  end

  // peak test and peak register
  sector_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (strobe[PEAK_LOAD]),
    .taken          (taken),
    .position_count (best_count),
    .seed_road      (best_road[SEEDS:1]),
    .flag           (flag),
    .road           (peak_road),
    .count          (peak_count)
  );

  // candidates
  sector_encoder u_encoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .first         (strobe[CAND_FIRST]),
    .active        (|strobe[CAND_LAST:CAND_FIRST]),
    .flag          (flag),
    .road          (peak_road),
    .count         (peak_count),
    .taken         (taken),
    .cand_valid    (cand_valid),
    .cand_seed     (cand_seed),
    .cand_road     (cand_road),
    .cand_count    (cand_count),
    .cand_overflow (cand_overflow)
  );

endmodule
