// Window register and the shared-cell wiring of the four sector windows.
// Each layer pair has its own clock gate and is written once per crossing,
// own cells and link cells together. Every sector's edge cells are taken
// from the neighbouring sector's own cells, so no cell is stored twice.
module core_window
  import track_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [PAIRS-1:0]        pair_write,
  input  logic [QUARTER_BITS-1:0] own_hits,
  input  logic [LINK_BITS-1:0]    west_link,
  input  logic [LINK_BITS-1:0]    east_link,
  output logic [SECTORS-1:0][LAYERS*WINDOW-1:0] win_hits
);

  localparam int EAST_FIRST_CELL = CELLS - EDGE_CELLS;
  localparam int OWN_FIRST = EDGE_CELLS;
  localparam int EAST_FIRST = EDGE_CELLS + CELLS;

  logic [PAIRS-1:0][QUARTER_BITS-1:0] own_cells;
  logic [PAIRS-1:0][LINK_BITS-1:0]    west_cells;
  logic [PAIRS-1:0][LINK_BITS-1:0]    east_cells;

  // one gated register bank per layer pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                    pair_clk;
    logic [QUARTER_BITS-1:0] own_bank;
    logic [LINK_BITS-1:0]    west_bank;
    logic [LINK_BITS-1:0]    east_bank;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pair_write[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      own_bank <= own_hits;
      west_bank <= west_link;
      east_bank <= east_link;
    end

    assign own_cells[pair] = own_bank;
    assign west_cells[pair] = west_bank;
    assign east_cells[pair] = east_bank;
  end

  // window of sector s, layer l: bit WINDOW*l + w
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      localparam int PAIR = layer / 2;
      localparam int HALF = layer % 2;
      localparam int BASE = WINDOW * layer;
      localparam int OWN = (2 * sector + HALF) * CELLS;

      assign win_hits[sector][BASE + OWN_FIRST +: CELLS] = own_cells[PAIR][OWN +: CELLS];

      if (sector == 0) begin : g_west_link
        assign win_hits[sector][BASE +: EDGE_CELLS] = west_cells[PAIR][HALF * EDGE_CELLS +: EDGE_CELLS];
      end else begin : g_west_sector
        assign win_hits[sector][BASE +: EDGE_CELLS] = own_cells[PAIR][OWN - 2 * CELLS + EAST_FIRST_CELL +: EDGE_CELLS];
      end

      if (sector == SECTORS - 1) begin : g_east_link
        assign win_hits[sector][BASE + EAST_FIRST +: EDGE_CELLS] = east_cells[PAIR][HALF * EDGE_CELLS +: EDGE_CELLS];
      end else begin : g_east_sector
        assign win_hits[sector][BASE + EAST_FIRST +: EDGE_CELLS] = own_cells[PAIR][OWN + 2 * CELLS +: EDGE_CELLS];
      end
    end
  end

endmodule
