package track_pkg;

  // sector geometry
  localparam int SEEDS = 40;
  localparam int LAYERS = 8;
  localparam int CELLS = 32;
  localparam int EDGE_CELLS = 8;
  localparam int WINDOW = CELLS + 2 * EDGE_CELLS;
  localparam int ROAD_WIDTH = 16;
  localparam int ROADS = 8;
  localparam int DEPTH = 4;

  // mask stream
  localparam int ROW_BITS = 256;
  localparam int SRAMS = 8;
  localparam int SETS = 64;
  localparam int ROAD_MASK_BITS = LAYERS * ROAD_WIDTH;
  localparam int ROW_ROADS = ROW_BITS / ROAD_MASK_BITS;

  // track word fields
  localparam int SEED_BITS = 6;
  localparam int ROAD_BITS = 3;
  localparam int COUNT_BITS = 4;
  localparam int CANDIDATES = 4;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0003;
  localparam logic [15:0] ADDR_OVERFLOWS = 16'h0004;
  localparam logic [15:0] ADDR_CROSSINGS = 16'h0005;
  localparam logic [15:0] ADDR_MASK_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h03, 8'(SEEDS)};

  // half-cell position of seed i; the guards are seed -1 and seed SEEDS
  function automatic int seed_half_cell(input int seed);
    if (seed >= SEEDS) begin
      return 2 * CELLS;
    end
    if (seed < 0) begin
      return -((2 * CELLS + SEEDS - 1) / SEEDS);
    end
    return (2 * CELLS * seed) / SEEDS;
  endfunction

  // first window cell of a seed's road in one layer; odd layers sit half a cell east
  function automatic int road_start(input int seed, input int layer);
    return (seed_half_cell(seed) + (layer % 2)) >>> 1;
  endfunction

  // chip and link
  localparam int SECTORS = 4;
  localparam int PAIRS = LAYERS / 2;
  localparam int QUARTER_BITS = SECTORS * 2 * CELLS;
  localparam int LINK_BITS = 2 * EDGE_CELLS;
  localparam int TRACK_BITS = 16;

  // mask memories
  localparam int SET_BITS = $clog2(SETS);
  localparam int SRAM_ADDRESS_BITS = 8;
  localparam int SRAM_WIDTH = ROW_BITS / SRAMS;
  localparam logic [COUNT_BITS-1:0] MIN_LAYERS_RESET = 4'd8;

endpackage
