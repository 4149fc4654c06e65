// Testbench model of the track-finding function, one crossing at a time
package track_bench_pkg;

  import track_pkg::SEEDS;

  localparam int SECTORS = 4;
  localparam int LAYERS = 8;
  localparam int CELLS = 32;
  localparam int WINDOW = 48;
  localparam int GUARDED = SEEDS + 2;
  localparam int LATENCY = 15;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0003;
  localparam logic [15:0] ADDR_OVERFLOWS = 16'h0004;
  localparam logic [15:0] ADDR_CROSSINGS = 16'h0005;
  localparam logic [15:0] ADDR_MASK = 16'h1000;
  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h03, 8'(SEEDS)};
  localparam logic [3:0] MIN_LAYERS_RESET = 4'd8;

  typedef logic [LAYERS*WINDOW-1:0] window_t;
  typedef logic [255:0] row_t;
  typedef logic [3:0][255:0] mask_set_t;

  // One crossing seen from this chip and its two neighbors: bit x+40 of a
  // layer is chip cell x, so x = -32..-1 lie in the western chip's sector 3
  // and x = 128..159 in the eastern chip's sector 0
  localparam int MAP_OFFSET = 40;
  localparam int MAP_CELLS = 208;
  typedef logic [LAYERS-1:0][MAP_CELLS-1:0] hit_map_t;

  // Model state of the core after one edge
  class model_state;
    bit aligned;
    bit [1:0] phase;
    bit enable;
    bit [5:0] active_set;
    bit [3:0] min_layers = MIN_LAYERS_RESET;
    bit [3:0] sector_off;
    bit fresh = 1'b1;
    bit [7:0] frame_errors;
    bit [7:0] overflows;
    bit [31:0] crossings;
    bit [LAYERS*WINDOW-1:0] history [SECTORS][4];

    // crossings in flight
    bit token_live [4];
    bit token_first [4];
    bit token_blind [4];
    int token_e0 [4];
    bit [5:0] token_set [4];
    bit [3:0] token_min [4];
    bit [3:0] token_off [4];
    bit [255:0] token_rows [4][4];
    bit [15:0] token_words [4][4][4];
    bit [3:0] token_lanes [4][4];
    int token_overflows [4];

    // sector candidates, merged in each output cycle with the crossing's own SECTOR_OFF
    bit [15:0] token_candidates [4][4][4];
    bit [3:0] token_offered [4][4];
    bit [3:0] token_overflowed [4];

    bit write_done;

    // output registers
    bit exp_start;
    bit exp_blind;
    bit [3:0] exp_valid;
    bit [63:0] exp_data;

    function void clear();
      aligned = 1'b0;
      phase = '0;
      enable = 1'b0;
      active_set = '0;
      min_layers = MIN_LAYERS_RESET;
      sector_off = '0;
      fresh = 1'b1;
      frame_errors = '0;
      overflows = '0;
      crossings = '0;
      for (int s = 0; s < SECTORS; s++)
        for (int k = 0; k < 4; k++) history[s][k] = '0;
      for (int i = 0; i < 4; i++) begin
        token_live[i] = 1'b0;
        token_first[i] = 1'b0;
        token_blind[i] = 1'b0;
        token_e0[i] = 0;
        token_set[i] = '0;
        token_min[i] = '0;
        token_off[i] = '0;
        token_overflows[i] = 0;
        token_overflowed[i] = '0;
        for (int k = 0; k < 4; k++) begin
          token_rows[i][k] = '0;
          token_lanes[i][k] = '0;
          token_offered[i][k] = '0;
          for (int lane = 0; lane < 4; lane++) token_words[i][k][lane] = '0;
          for (int c = 0; c < 4; c++) token_candidates[i][k][c] = '0;
        end
      end
      write_done = 1'b0;
      exp_start = 1'b0;
      exp_blind = 1'b0;
      exp_valid = '0;
      exp_data = '0;
    endfunction

    function model_state clone();
      model_state copy = new();
      copy.aligned = aligned;
      copy.phase = phase;
      copy.enable = enable;
      copy.active_set = active_set;
      copy.min_layers = min_layers;
      copy.sector_off = sector_off;
      copy.fresh = fresh;
      copy.frame_errors = frame_errors;
      copy.overflows = overflows;
      copy.crossings = crossings;
      copy.history = history;
      copy.token_live = token_live;
      copy.token_first = token_first;
      copy.token_blind = token_blind;
      copy.token_e0 = token_e0;
      copy.token_set = token_set;
      copy.token_min = token_min;
      copy.token_off = token_off;
      copy.token_rows = token_rows;
      copy.token_words = token_words;
      copy.token_lanes = token_lanes;
      copy.token_overflows = token_overflows;
      copy.token_candidates = token_candidates;
      copy.token_offered = token_offered;
      copy.token_overflowed = token_overflowed;
      copy.write_done = write_done;
      copy.exp_start = exp_start;
      copy.exp_blind = exp_blind;
      copy.exp_valid = exp_valid;
      copy.exp_data = exp_data;
      return copy;
    endfunction

    function bit same(model_state other);
      if (aligned != other.aligned || phase != other.phase || enable != other.enable
          || active_set != other.active_set || min_layers != other.min_layers || fresh != other.fresh
          || sector_off != other.sector_off
          || frame_errors != other.frame_errors || overflows != other.overflows
          || crossings != other.crossings || write_done != other.write_done
          || exp_start != other.exp_start || exp_blind != other.exp_blind
          || exp_valid != other.exp_valid || exp_data != other.exp_data) return 1'b0;
      for (int s = 0; s < SECTORS; s++)
        for (int k = 0; k < 4; k++)
          if (history[s][k] != other.history[s][k]) return 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (token_live[i] != other.token_live[i]) return 1'b0;
        if (!token_live[i]) continue;
        if (token_first[i] != other.token_first[i] || token_blind[i] != other.token_blind[i]
            || token_e0[i] != other.token_e0[i] || token_set[i] != other.token_set[i]
            || token_min[i] != other.token_min[i] || token_off[i] != other.token_off[i]
            || token_overflows[i] != other.token_overflows[i]
            || token_overflowed[i] != other.token_overflowed[i])
          return 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (token_rows[i][k] != other.token_rows[i][k] || token_lanes[i][k] != other.token_lanes[i][k]
              || token_offered[i][k] != other.token_offered[i][k])
            return 1'b0;
          for (int lane = 0; lane < 4; lane++)
            if (token_words[i][k][lane] != other.token_words[i][k][lane]) return 1'b0;
          for (int c = 0; c < 4; c++)
            if (token_candidates[i][k][c] != other.token_candidates[i][k][c]) return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  function automatic int floor_div(int a, int b);
    /*verilator no_inline_task*/
    int q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  // half-cell position of guarded seed index g (0 west guard, SEEDS+1 east guard)
  function automatic int seed_half(int g);
    /*verilator no_inline_task*/
    if (g == 0) return floor_div(-64, SEEDS);
    if (g == SEEDS + 1) return 64;
    return (64 * (g - 1)) / SEEDS;
  endfunction

  function automatic int road_start(int g, int layer);
    /*verilator no_inline_task*/
    return (seed_half(g) + (layer % 2)) >>> 1;
  endfunction

  function automatic logic [15:0] road_cells(logic [WINDOW-1:0] cells, int start);
    /*verilator no_inline_task*/
    logic [79:0] padded = {16'b0, cells, 16'b0};
    return padded[start + 16 +: 16];
  endfunction

  function automatic logic [15:0] road_layer(row_t row, int road, int layer);
    /*verilator no_inline_task*/
    return row[(road % 2) * 128 + 16 * layer +: 16];
  endfunction

  function automatic logic [15:0] make_word(int sector, int seed, int road, int count, logic overflow);
    /*verilator no_inline_task*/
    return {2'(sector), 6'(seed), 3'(road), 4'(count), overflow};
  endfunction

  function automatic logic [7:0] saturate8(logic [7:0] value, int add);
    /*verilator no_inline_task*/
    int sum = int'(value) + add;
    return (sum > 255) ? 8'd255 : 8'(sum);
  endfunction

  // Best passing road per guarded seed, then the descending-prefix peak test
  function automatic void evaluate_sector(input window_t hits, input logic [3:0][255:0] rows,
                                          input logic [3:0] min_layers, input int sector,
                                          output logic [3:0][15:0] words, output logic [3:0] valid,
                                          output logic overflow);
    /*verilator no_inline_task*/
    int value [GUARDED];
    int best_road [GUARDED];
    logic descending [GUARDED];
    int found;

    for (int g = 0; g < GUARDED; g++) begin
      value[g] = 0;
      best_road[g] = 0;
      for (int road = 0; road < 8; road++) begin
        int count = 0;
        for (int layer = 0; layer < LAYERS; layer++) begin
          logic [15:0] cells = road_cells(hits[layer*WINDOW +: WINDOW], road_start(g, layer));
          if ((cells & road_layer(rows[road/2], road, layer)) != 0) count++;
        end
        if (count >= int'(min_layers) && count > value[g]) begin
          value[g] = count;
          best_road[g] = road;
        end
      end
    end

    descending[0] = 1'b0;
    for (int g = 1; g < GUARDED; g++)
      descending[g] = (value[g-1] > value[g]) || (value[g-1] == value[g] && descending[g-1]);

    words = '0;
    valid = '0;
    found = 0;
    for (int g = 1; g <= SEEDS; g++) begin
      if (value[g] > 0 && value[g] > value[g+1] && !descending[g]) begin
        if (found < 4) begin
          words[found] = make_word(sector, g - 1, best_road[g], value[g], 1'b0);
          valid[found] = 1'b1;
        end
        found++;
      end
    end
    overflow = (found > 4);
    if (overflow)
      for (int k = 0; k < 4; k++) words[k][0] = 1'b1;
  endfunction

  // Merger: candidate k of every sector that is not switched off, valid
  // ones packed from lane 0
  function automatic void merge_words(input logic [3:0][3:0][15:0] sector_words,
                                      input logic [3:0][3:0] sector_valid,
                                      input logic [3:0] sector_off,
                                      output logic [3:0][3:0][15:0] lane_words,
                                      output logic [3:0][3:0] lane_valid);
    /*verilator no_inline_task*/
    lane_words = '0;
    lane_valid = '0;
    for (int k = 0; k < 4; k++) begin
      int lane = 0;
      for (int s = 0; s < SECTORS; s++) begin
        if (sector_valid[s][k] && !sector_off[s]) begin
          lane_words[k][lane] = sector_words[s][k];
          lane_valid[k][lane] = 1'b1;
          lane++;
        end
      end
    end
  endfunction

  // Port images of a hit map
  function automatic logic [255:0] quarter_data(hit_map_t map, int quarter);
    /*verilator no_inline_task*/
    logic [255:0] data;
    for (int s = 0; s < SECTORS; s++)
      for (int m = 0; m < 2; m++)
        data[64*s + 32*m +: 32] = map[2*quarter + m][32*s + MAP_OFFSET +: 32];
    return data;
  endfunction

  function automatic logic [15:0] west_link_word(hit_map_t map, int quarter);
    /*verilator no_inline_task*/
    return {map[2*quarter + 1][MAP_OFFSET - 8 +: 8], map[2*quarter][MAP_OFFSET - 8 +: 8]};
  endfunction

  function automatic logic [15:0] east_link_word(hit_map_t map, int quarter);
    /*verilator no_inline_task*/
    return {map[2*quarter + 1][MAP_OFFSET + 128 +: 8], map[2*quarter][MAP_OFFSET + 128 +: 8]};
  endfunction

  function automatic hit_map_t set_cell(hit_map_t map, int layer, int x);
    /*verilator no_inline_task*/
    if (x >= -MAP_OFFSET && x < MAP_CELLS - MAP_OFFSET) map[layer][x + MAP_OFFSET] = 1'b1;
    return map;
  endfunction

  // Window of chip sector s (-1 and 4 are the neighbors' edge sectors) in one crossing
  function automatic window_t map_window(hit_map_t map, int sector);
    /*verilator no_inline_task*/
    window_t window;
    for (int layer = 0; layer < LAYERS; layer++)
      window[layer*WINDOW +: WINDOW] = map[layer][32*sector - 8 + MAP_OFFSET +: WINDOW];
    return window;
  endfunction

  // Words that the west chip's sector 3, this chip and the east chip's sector 0
  // report for a single crossing evaluated with an empty history
  function automatic int ring_words(hit_map_t map, logic [3:0][255:0] rows, logic [3:0] min_layers);
    /*verilator no_inline_task*/
    int total = 0;
    for (int sector = -1; sector <= 4; sector++) begin
      logic [3:0][15:0] words;
      logic [3:0] valid;
      logic overflow;
      evaluate_sector(map_window(map, sector), rows, min_layers, 0, words, valid, overflow);
      total += $countones(valid);
    end
    return total;
  endfunction

  function automatic mask_set_t set_road(mask_set_t masks, int road, int layer, logic [15:0] offsets);
    /*verilator no_inline_task*/
    masks[road/2][(road % 2) * 128 + 16 * layer +: 16] = offsets;
    return masks;
  endfunction

  // Random numbers (own generator, so a run repeats under any simulator seed)
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = 64'h9e3779b97f4a7c15 ^ (seed * 64'hbf58476d1ce4e5b9);
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] word();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
    endfunction

    function int below(int limit);
      return int'(word() % 32'(limit));
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = word();
      return value;
    endfunction

    // Track-like roads: threshold t and charge q bend the road by layer
    function mask_set_t random_set();
      mask_set_t masks = '0;
      for (int road = 0; road < 8; road++) begin
        int bend = (road / 2 + 1) * ((road % 2) ? 1 : -1);
        for (int layer = 0; layer < LAYERS; layer++) begin
          int center = 8 + ((2 * layer - 7) * bend) / 6;
          int width = 1 + below(3);
          logic [15:0] bits = '0;
          for (int o = center - width / 2; o < center - width / 2 + width; o++)
            if (o >= 0 && o < 16) bits[o] = 1'b1;
          if (below(8) == 0) bits[below(16)] = 1'b1;
          masks = set_road(masks, road, layer, bits);
        end
      end
      return masks;
    endfunction

    // Roads of scattered offsets, about a quarter of the bits set, so that
    // every offset of a road, the edges too, decides a layer now and then
    function mask_set_t scattered_set();
      mask_set_t masks = '0;
      for (int road = 0; road < 8; road++)
        for (int layer = 0; layer < LAYERS; layer++)
          masks = set_road(masks, road, layer, 16'(word() & word()));
      return masks;
    endfunction

    // A track along a road of a set, through seed i of chip sector s (s may be
    // -1 or 4 for the neighbors); layers set in lost are left out
    function hit_map_t add_track(hit_map_t map, mask_set_t masks, int sector, int seed, int road, logic [7:0] lost);
      for (int layer = 0; layer < LAYERS; layer++) begin
        logic [15:0] bits = masks[road/2][(road % 2) * 128 + 16 * layer +: 16];
        int choices [16];
        int count = 0;
        if (lost[layer]) continue;
        for (int o = 0; o < 16; o++)
          if (bits[o]) begin
            choices[count] = o;
            count++;
          end
        if (count == 0) continue;
        map = set_cell(map, layer, 32 * sector - 8 + road_start(seed + 1, layer) + choices[below(count)]);
      end
      return map;
    endfunction

    function hit_map_t random_noise(hit_map_t map, int sparsity);
      for (int layer = 0; layer < LAYERS; layer++)
        for (int part = 0; part < MAP_CELLS / 16; part++) begin
          logic [15:0] bits = 16'hffff;
          for (int k = 0; k < sparsity; k++) bits &= 16'(word());
          map[layer][16*part +: 16] |= bits;
        end
      return map;
    endfunction

    function hit_map_t random_map(mask_set_t masks, int tracks, int sparsity);
      hit_map_t map = random_noise('0, sparsity);
      for (int i = 0; i < tracks; i++) begin
        int sector = below(6) - 1;
        int seed = below(SEEDS);
        int road = below(8);
        logic [7:0] lost = (below(3) == 0) ? 8'(1 << below(8)) : 8'h00;
        map = add_track(map, masks, sector, seed, road, lost);
      end
      return map;
    endfunction
  endclass

  function automatic hit_map_t straight_track(hit_map_t map, int x);
    /*verilator no_inline_task*/
    for (int layer = 0; layer < LAYERS; layer++) map = set_cell(map, layer, x);
    return map;
  endfunction

  function automatic mask_set_t boundary_set(int kind);
    /*verilator no_inline_task*/
    mask_set_t masks = '0;
    for (int layer = 0; layer < LAYERS; layer++)
      case (kind)
        0: masks = set_road(masks, 0, layer, 16'h0180);                           // straight, offsets 7 and 8
        1: masks = set_road(masks, 0, layer, 16'h07e0);                           // plateau, offsets 5 to 10
        2: begin                                                                  // shoulders
          masks = set_road(masks, 0, layer, 16'h0180);
          if (layer < 6) masks = set_road(masks, 3, layer, 16'h07e0);
        end
        3: masks = set_road(masks, 0, layer, (layer == 7) ? 16'h0080 : 16'h00e0); // stepped slope
        5: begin                                                                  // falling run
          masks = set_road(masks, 0, layer, 16'h0100);
          if (layer < 6) masks = set_road(masks, 3, layer, 16'h00c0);
        end
        default: masks = set_road(masks, 5, layer, 16'(1 << (4 + layer)));       // slanted
      endcase
    return masks;
  endfunction

  // words on this chip that change when the shared cells come a crossing late
  function automatic int chip_sensitivity(hit_map_t map, mask_set_t masks);
    /*verilator no_inline_task*/
    int changed = 0;
    for (int s = 0; s < SECTORS; s++) begin
      window_t full = map_window(map, s);
      window_t own = '0;
      logic [3:0][15:0] words_full, words_own;
      logic [3:0] valid_full, valid_own;
      logic overflow;
      for (int layer = 0; layer < LAYERS; layer++) own[layer*WINDOW + 8 +: 32] = full[layer*WINDOW + 8 +: 32];
      evaluate_sector(full, masks, 4'd8, s, words_full, valid_full, overflow);
      evaluate_sector(own, masks, 4'd8, s, words_own, valid_own, overflow);
      if (words_full != words_own || valid_full != valid_own) changed++;
    end
    return changed;
  endfunction

endpackage
