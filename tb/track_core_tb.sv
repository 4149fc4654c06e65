`timescale 1ns/1ps
// Self-checking top-level testbench of track_core
module track_core_tb;

  import track_pkg::SEEDS;
  import track_bench_pkg::*;

  localparam int MAX_MODELS = 48;
  localparam int MAX_ERRORS = 6;
  localparam int VALUE_SLACK = 8;

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 47.168;
  real core_ns;

  // +clock=test runs the core on test_clk in test mode, PLL and reset
  // synchronizer bypassed, with the bench's cycle on test_clk's 50 ns
  string clock_name = "pll";
  localparam real TEST_CLOCK_NS = 50.0;

  // ports
  logic clk_ref = 1'b0;
  logic test_clk = 1'b0;
  logic [5:0] pll_cfg = 6'd0;
  logic pll_lock;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] hit_data = '0;
  logic hit_valid = 1'b0;
  logic hit_start = 1'b0;
  logic [15:0] west_rx_data = '0;
  logic [15:0] east_rx_data = '0;
  logic [15:0] west_tx_data;
  logic [15:0] east_tx_data;
  logic [63:0] trk_data;
  logic [3:0] trk_valid;
  logic trk_start;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  track_core dut (
    .clk_ref(clk_ref),
    .pll_cfg(pll_cfg),
    .pll_lock(pll_lock),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_start(hit_start),
    .west_rx_data(west_rx_data),
    .east_rx_data(east_rx_data),
    .west_tx_data(west_tx_data),
    .east_tx_data(east_tx_data),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_start(trk_start),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Random numbers (own generator, so a run repeats under any simulator seed)

  random_source rng = new(64'd1);

  function automatic logic [31:0] random_word();
    return rng.word();
  endfunction

  function automatic int random_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic logic [255:0] random_wide();
    return rng.wide();
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks: the bench keeps its own copy of the core clock, four edges per
  // reference period with the first on the reference's rising edge

  logic bench_clk = 1'b0;
  int edge_no = 0;
  int ref_count = 0;
  bit ref_stopped = 1'b0;
  bit test_clock_stopped = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    // Sign-off passes the period of its level's first clock: the reference's
    // at the top, the core clock's at the partition, which is a quarter of it.
    if (period_ns < 20.0) period_ns = 4.0 * period_ns;
    if ($value$plusargs("clock=%s", clock_name)) ;
    test_mode = clock_name == "test";
    core_ns = test_mode ? TEST_CLOCK_NS : period_ns / 4.0;
    forever begin
      #(core_ns / 2.0);
      bench_clk = ~bench_clk;
      if (test_mode) test_clk = bench_clk && !test_clock_stopped;
      if (bench_clk && !test_mode) begin
        if (ref_count % 4 == 0) clk_ref = ~ref_stopped;
        if (ref_count % 4 == 2) clk_ref = 1'b0;
        ref_count++;
      end
    end
  end

  // A run may enter test mode part way, and test_clk must then follow the
  // bench clock alone, so this loop stops before its next toggle.
  initial begin
    #1;
    forever begin
      #(TEST_CLOCK_NS / 2.0);
      if (test_mode) break;
      test_clk = ~test_clk;
    end
  end

  // In test mode the reference keeps its own period, so a PLL clock taken in
  // place of test_clk would run the core four times too fast.
  initial begin
    #1;
    while (test_mode) begin
      clk_ref = 1'b1;
      #(period_ns / 2.0);
      clk_ref = 1'b0;
      #(period_ns / 2.0);
    end
  end

  task automatic at_offset(real fraction);
    @(posedge bench_clk);
    #(core_ns * fraction);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge bench_clk);
  endtask

  task automatic wait_until_edge(int target);
    while (edge_no < target) @(posedge bench_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Errors

  int error_count = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL edge %0d: %s", edge_no, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus schedule, one entry per future core edge

  logic [255:0] plan_hits [64];
  logic plan_valid [64];
  logic plan_start [64];
  bit plan_hits_set [64];
  logic [15:0] plan_west [64];
  logic [15:0] plan_east [64];
  bit plan_link_set [64];
  bit idle_noise = 1'b1;

  // what each edge sampled, for the model
  logic [255:0] log_hits [64];
  logic log_valid [64];
  logic log_start [64];
  logic [15:0] log_west [64];
  logic [15:0] log_east [64];

  int next_slot = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      plan_hits_set[i] = 1'b0;
      plan_link_set[i] = 1'b0;
    end
  end

  // drive the inputs of edge edge_no+1 half a cycle before it
  always @(negedge bench_clk) begin
    int target;
    logic [255:0] noise;
    logic start;
    logic [31:0] link;
    target = (edge_no + 1) % 64;
    if (plan_hits_set[target]) begin
      hit_data <= plan_hits[target];
      hit_valid <= plan_valid[target];
      hit_start <= plan_start[target];
      log_hits[target] = plan_hits[target];
      log_valid[target] = plan_valid[target];
      log_start[target] = plan_start[target];
    end else begin
      noise = idle_noise ? random_wide() : '0;
      start = idle_noise ? (random_below(8) == 0) : 1'b0;
      hit_data <= noise;
      hit_valid <= 1'b0;
      hit_start <= start;
      log_hits[target] = noise;
      log_valid[target] = 1'b0;
      log_start[target] = start;
    end
    if (plan_link_set[target]) begin
      west_rx_data <= plan_west[target];
      east_rx_data <= plan_east[target];
      log_west[target] = plan_west[target];
      log_east[target] = plan_east[target];
    end else begin
      link = idle_noise ? random_word() : '0;
      west_rx_data <= link[15:0];
      east_rx_data <= link[31:16];
      log_west[target] = link[15:0];
      log_east[target] = link[31:16];
    end
    plan_hits_set[target] = 1'b0;
    plan_link_set[target] = 1'b0;
  end

  // Place a crossing with quarter 0 sampled at edge first; the neighbors'
  // link words for quarter k are sampled at edge first+k+2
  task automatic place_crossing(hit_map_t map, int first, logic [3:0] valid, logic [3:0] start);
    if (first < edge_no + 2) fail($sformatf("crossing placed in the past (edge %0d)", first));
    while (first + 5 > edge_no + 60) @(posedge bench_clk);
    for (int k = 0; k < 4; k++) begin
      int hit_slot = (first + k) % 64;
      int link_slot = (first + k + 2) % 64;
      plan_hits[hit_slot] = quarter_data(map, k);
      plan_valid[hit_slot] = valid[k];
      plan_start[hit_slot] = start[k];
      plan_hits_set[hit_slot] = 1'b1;
      plan_west[link_slot] = west_link_word(map, k);
      plan_east[link_slot] = east_link_word(map, k);
      plan_link_set[link_slot] = 1'b1;
    end
  endtask

  // Next crossing on the four-cycle grid; returns the edge of quarter 0
  task automatic send_crossing(input hit_map_t map, output int first,
                               input logic [3:0] valid = 4'hf, input logic [3:0] start = 4'h1);
    while (next_slot < edge_no + 3) next_slot += 4;
    while (next_slot > edge_no + 40) @(posedge bench_clk);
    first = next_slot;
    place_crossing(map, first, valid, start);
    next_slot += 4;
  endtask

  // ---------------------------------------------------------------------------
  // Reset as the core sees it: asserted at once, released two core edges
  // after rst_n and LOCK are both high

  bit reset_seen = 1'b0;
  bit lock_mid = 1'b0;
  bit sync_first = 1'b0;
  bit sync_second = 1'b0;
  bit core_active = 1'b0;

  bit access_reset = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    access_reset = 1'b1;
  end

  // LOCK changes on falling core edges, so look at it a little after them
  always @(negedge bench_clk) begin
    #(core_ns * 0.1);
    lock_mid = pll_lock;
  end

  always @(negedge pll_lock) begin
    if (!test_mode) begin
      reset_seen = 1'b1;
      access_reset = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Model: a small set of model states, one for each cycle in which a
  // pending register write may have taken effect, pruned by the outputs

  model_state models [MAX_MODELS];
  int model_count = 1;

  logic [31:0] mask_words [8][256];
  bit mask_known [8][256];

  // pending register write
  bit write_open = 1'b0;
  bit write_must = 1'b0;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  int write_first_edge;
  int write_ack_edge;

  // register values that each edge left, for reads that the port takes at an unknown edge
  logic [31:0] seen_values [64][6][8];
  int seen_count [64][6];
  int seen_edge [64];

  logic [15:0] exp_west_tx;
  logic [15:0] exp_east_tx;
  bit output_check = 1'b1;
  bit clock_running = 1'b0;
  int compared_cycles = 0;
  int words_observed = 0;
  int overflow_words = 0;
  int most_models = 1;
  int held_writes = 0;
  int slowest_ack = 0;

  function automatic model_state reset_state();
    model_state state = new();
    state.clear();
    return state;
  endfunction

  initial begin
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 256; a++) begin
        mask_known[m][a] = 1'b0;
        mask_words[m][a] = '0;
      end
    models[0] = reset_state();
    for (int i = 0; i < 64; i++) begin
      seen_edge[i] = -1;
      for (int r = 0; r < 6; r++) seen_count[i][r] = 0;
    end
  end

  function automatic bit is_mask_addr(logic [15:0] addr);
    return addr[15:11] == 5'b00010;
  endfunction

  // SRAM index and address of a mask register
  function automatic int mask_sram(logic [15:0] addr);
    return int'(addr[2:0]);
  endfunction

  function automatic int mask_row_addr(logic [15:0] addr);
    return int'(addr[10:3]);
  endfunction

  function automatic logic [31:0] register_value(model_state state, int index);
    case (index)
      0: return ID_VALUE;
      1: return {16'b0, state.sector_off, state.min_layers, state.active_set, 1'b0, state.enable};
      2: return {31'b0, state.aligned};
      3: return {24'b0, state.frame_errors};
      4: return {24'b0, state.overflows};
      default: return state.crossings;
    endcase
  endfunction

  // Row j of a set as port 1 reads it in this model state
  function automatic void read_row(input model_state state, input int active_set, input int row,
                                   output logic [255:0] data, output bit known);
    int addr = 4 * active_set + row;
    known = 1'b1;
    for (int m = 0; m < 8; m++) begin
      if (write_open && state.write_done && is_mask_addr(write_addr)
          && mask_sram(write_addr) == m && mask_row_addr(write_addr) == addr) begin
        data[32*m +: 32] = write_data;
      end else begin
        data[32*m +: 32] = mask_words[m][addr];
        if (!mask_known[m][addr]) known = 1'b0;
      end
    end
  endfunction

  function automatic bit streams_addr(model_state state, int t, int addr);
    for (int i = 0; i < 4; i++) begin
      int step = t - state.token_e0[i] - 2;
      if (state.token_live[i] && step >= 0 && step < 4 && 4 * int'(state.token_set[i]) + step == addr) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Window of sector s for the crossing whose quarter 3 was sampled at e0
  function automatic window_t crossing_window(int e0, int sector);
    window_t window;
    for (int k = 0; k < 4; k++) begin
      int hit_slot = (e0 - 3 + k) % 64;
      int link_slot = (e0 - 1 + k) % 64;
      logic [255:0] own = log_valid[hit_slot] ? log_hits[hit_slot] : '0;
      for (int m = 0; m < 2; m++) begin
        int layer = 2 * k + m;
        logic [7:0] west = (sector == 0) ? log_west[link_slot][8*m +: 8] : own[64*(sector-1) + 32*m + 24 +: 8];
        logic [7:0] east = (sector == 3) ? log_east[link_slot][8*m +: 8] : own[64*(sector+1) + 32*m +: 8];
        window[layer*WINDOW +: WINDOW] = {east, own[64*sector + 32*m +: 32], west};
      end
    end
    return window;
  endfunction

  function automatic void apply_write(model_state state);
    case (write_addr)
      ADDR_CONTROL: begin
        state.enable = write_data[0];
        state.active_set = write_data[7:2];
        state.min_layers = write_data[11:8];
        state.sector_off = write_data[15:12];
        if (write_data[1]) begin
          state.aligned = 1'b0;
          state.phase = 2'd0;
          state.fresh = 1'b1;
        end
      end
      ADDR_FRAME_ERRORS: state.frame_errors = '0;
      ADDR_OVERFLOWS: state.overflows = '0;
      ADDR_CROSSINGS: state.crossings = '0;
      default: ;
    endcase
  endfunction

  // One crossing evaluated once its four mask rows are in
  function automatic void evaluate_token(model_state state, int i);
    logic [3:0][3:0][15:0] sector_words;
    logic [3:0][3:0] sector_valid;
    logic [3:0][255:0] rows;
    for (int k = 0; k < 4; k++) rows[k] = state.token_rows[i][k];
    for (int s = 0; s < SECTORS; s++) begin
      window_t hits = state.history[s][0] | state.history[s][1] | state.history[s][2] | state.history[s][3];
      logic overflow;
      evaluate_sector(hits, rows, state.token_min[i], s, sector_words[s], sector_valid[s], overflow);
      state.token_overflowed[i][s] = overflow;
      state.token_offered[i][s] = sector_valid[s];
      for (int k = 0; k < 4; k++) state.token_candidates[i][s][k] = sector_words[s][k];
    end
  endfunction

  // Every output cycle of a crossing and its count in OVERFLOWS take the
  // SECTOR_OFF that the crossing took with its token
  function automatic void merge_cycle(model_state state, int i, int k);
    logic [3:0][3:0][15:0] sector_words;
    logic [3:0][3:0] sector_valid;
    logic [3:0][3:0][15:0] lane_words;
    logic [3:0][3:0] lane_valid;
    for (int s = 0; s < SECTORS; s++) begin
      sector_valid[s] = state.token_offered[i][s];
      for (int c = 0; c < 4; c++) sector_words[s][c] = state.token_candidates[i][s][c];
    end
    merge_words(sector_words, sector_valid, state.token_off[i], lane_words, lane_valid);
    state.token_lanes[i][k] = lane_valid[k];
    for (int lane = 0; lane < 4; lane++) state.token_words[i][k][lane] = lane_words[k][lane];
    if (k == 0) begin
      state.token_overflows[i] = 0;
      for (int s = 0; s < SECTORS; s++)
        if (state.token_overflowed[i][s] && !state.token_off[i][s]) state.token_overflows[i]++;
      state.overflows = saturate8(state.overflows, state.token_overflows[i]);
    end
  endfunction

  // One core edge of one model state
  function automatic void step_state(model_state state, int t);
    int slot = t % 64;

    // pipeline of the crossings in flight
    for (int i = 0; i < 4; i++) begin
      int age = t - state.token_e0[i];
      if (!state.token_live[i]) continue;
      if (age >= 2 && age <= 5) begin
        logic [255:0] row;
        bit known;
        read_row(state, int'(state.token_set[i]), age - 2, row, known);
        state.token_rows[i][age - 2] = row;
        if (!known && !state.token_blind[i]) begin
          state.token_blind[i] = 1'b1;
          fail($sformatf("crossing streams an unwritten word of mask set %0d", state.token_set[i]));
        end
      end
      if (age == 4) begin
        for (int s = 0; s < SECTORS; s++) begin
          window_t window = crossing_window(state.token_e0[i], s);
          for (int k = 3; k > 0; k--) state.history[s][k] = state.token_first[i] ? '0 : state.history[s][k-1];
          state.history[s][0] = window;
        end
      end
      if (age == 5) evaluate_token(state, i);
      if (age >= 12 && age <= 15) merge_cycle(state, i, age - 12);
    end

    // output registers
    state.exp_start = 1'b0;
    state.exp_blind = 1'b0;
    state.exp_valid = '0;
    state.exp_data = '0;
    for (int i = 0; i < 4; i++) begin
      int cycle = t - state.token_e0[i] - 12;
      if (!state.token_live[i]) continue;
      if (cycle >= 0 && cycle < 4) begin
        state.exp_start = (cycle == 0);
        state.exp_blind = state.token_blind[i];
        state.exp_valid = state.token_lanes[i][cycle];
        for (int lane = 0; lane < 4; lane++) state.exp_data[16*lane +: 16] = state.token_words[i][cycle][lane];
      end
      if (cycle >= 3) state.token_live[i] = 1'b0;
    end

    // framing and crossing token
    if (!state.aligned) begin
      if (log_valid[slot] && log_start[slot]) begin
        state.aligned = 1'b1;
        state.phase = 2'd0;
      end
    end else begin
      state.phase = state.phase + 2'd1;
      if (log_valid[slot] && log_start[slot] && state.phase != 2'd0)
        state.frame_errors = saturate8(state.frame_errors, 1);
    end
    if (state.aligned && state.phase == 2'd3 && state.enable) begin
      int free = -1;
      for (int i = 3; i >= 0; i--) if (!state.token_live[i]) free = i;
      if (free < 0) begin
        fail("model ran out of crossing slots");
      end else begin
        state.token_live[free] = 1'b1;
        state.token_first[free] = state.fresh;
        state.token_blind[free] = 1'b0;
        state.token_e0[free] = t;
        state.token_set[free] = state.active_set;
        state.token_min[free] = state.min_layers;
        state.token_off[free] = state.sector_off;
      end
      state.fresh = 1'b0;
      state.crossings = state.crossings + 32'd1;
    end
    if (!state.enable) state.fresh = 1'b1;
  endfunction

  function automatic void merge_models();
    int kept = 0;
    for (int i = 0; i < model_count; i++) begin
      bit duplicate = 1'b0;
      for (int j = 0; j < kept; j++) if (models[j].same(models[i])) duplicate = 1'b1;
      if (!duplicate) begin
        models[kept] = models[i];
        kept++;
      end
    end
    model_count = kept;
  endfunction

  task automatic record_values(int t);
    int slot = t % 64;
    seen_edge[slot] = t;
    for (int r = 0; r < 6; r++) begin
      seen_count[slot][r] = 0;
      for (int i = 0; i < model_count; i++) begin
        logic [31:0] value = register_value(models[i], r);
        bit present = 1'b0;
        for (int k = 0; k < seen_count[slot][r]; k++) if (seen_values[slot][r][k] == value) present = 1'b1;
        if (!present && seen_count[slot][r] < 8) begin
          seen_values[slot][r][seen_count[slot][r]] = value;
          seen_count[slot][r]++;
        end
      end
    end
  endtask

  bit previous_active = 1'b0;

  always @(posedge bench_clk) begin
    int t;
    int previous;
    bit reset_now;
    edge_no++;
    t = edge_no;

    reset_now = reset_seen || !rst_n || (!lock_mid && !test_mode);
    reset_seen = 1'b0;
    if (reset_now) begin
      sync_first = 1'b0;
      sync_second = 1'b0;
      core_active = 1'b0;
    end else if (test_mode) begin
      core_active = 1'b1;
    end else begin
      core_active = sync_second;
      sync_second = sync_first;
      sync_first = 1'b1;
    end

    previous = (t - 1) % 64;
    if (!core_active) begin
      handle_reset();
      exp_west_tx = '0;
      exp_east_tx = '0;
    end else begin
      exp_west_tx = (previous_active && log_valid[previous]) ? {log_hits[previous][32 +: 8], log_hits[previous][0 +: 8]} : '0;
      exp_east_tx = (previous_active && log_valid[previous]) ? {log_hits[previous][224 + 24 +: 8], log_hits[previous][192 + 24 +: 8]} : '0;
      for (int i = 0; i < model_count; i++) step_state(models[i], t);
      if (write_open && t >= write_first_edge) fork_write(t);
      merge_models();
      if (model_count > most_models) most_models = model_count;
    end
    previous_active = core_active;
    record_values(t);
  end

  task automatic fork_write(int t);
    int count = model_count;
    for (int i = 0; i < count; i++) begin
      model_state state;
      if (models[i].write_done) continue;
      if (is_mask_addr(write_addr) && streams_addr(models[i], t, mask_row_addr(write_addr))) begin
        held_writes++;
        continue;
      end
      if (model_count >= MAX_MODELS) begin
        fail("too many model states");
        return;
      end
      state = models[i].clone();
      apply_write(state);
      state.write_done = 1'b1;
      models[model_count] = state;
      model_count++;
    end
  endtask

  // All model states collapse into the reset state.  A write that was not
  // acknowledged may have corrupted its mask word and is repeated after
  // reset; an acknowledged one whose request is still high may be repeated.
  task automatic handle_reset();
    if (model_count != 1 || !models[0].same(reset_state())) begin
      models[0] = reset_state();
      model_count = 1;
    end
    if (write_open && is_mask_addr(write_addr)) mask_known[mask_sram(write_addr)][mask_row_addr(write_addr)] = 1'b0;
    if (!write_open && master_state == 2 && master_write && !is_mask_addr(master_addr)) begin
      write_open = 1'b1;
      write_must = 1'b0;
      write_addr = master_addr;
      write_data = master_wdata;
    end
    write_first_edge = edge_no + 1;
  endtask

  // compare the outputs half a cycle after each edge
  logic previous_ack = 1'b0;
  int start_edges [$];
  int word_count [int];
  logic [15:0] words_seen [int][$];
  logic [67:0] outputs_seen [int][$];

  always @(negedge bench_clk) begin
    bit in_reset;
    bit match;
    int kept;
    int e0;
    in_reset = !core_active || !rst_n || (!pll_lock && !test_mode);

    // From a random start the outputs are judged only once the core clock
    // runs and reset has acted
    if (!clock_running) begin
      previous_ack = 1'b0;
    end else begin

    if (trk_start) begin
      start_edges.push_back(edge_no);
      word_count[edge_no - 12] = 0;
    end
    if (start_edges.size() > 0) begin
      e0 = start_edges[start_edges.size() - 1] - 12;
      if (edge_no - e0 - 12 < 4) begin
        outputs_seen[e0].push_back({trk_valid, trk_data});
        for (int lane = 0; lane < 4; lane++)
          if (trk_valid[lane]) begin
            words_observed++;
            if (trk_data[16*lane]) overflow_words++;
            word_count[e0]++;
            words_seen[e0].push_back(trk_data[16*lane +: 16]);
          end
      end
    end

    if (in_reset) begin
      if (reg_ack !== 1'b0) fail("reg_ack high while the core is in reset");
      if (output_check && (trk_start !== 1'b0 || trk_valid !== 4'b0 || trk_data !== 64'b0))
        fail("track outputs active while the core is in reset");
      if (output_check && (west_tx_data !== 16'b0 || east_tx_data !== 16'b0))
        fail("link outputs active while the core is in reset");
    end else if (output_check) begin
      if (west_tx_data !== exp_west_tx || east_tx_data !== exp_east_tx)
        fail($sformatf("link words west %h east %h, expected %h %h",
                       west_tx_data, east_tx_data, exp_west_tx, exp_east_tx));
      kept = 0;
      for (int i = 0; i < model_count; i++) begin
        match = (trk_start === models[i].exp_start)
                && (models[i].exp_blind || (trk_valid === models[i].exp_valid && trk_data === models[i].exp_data));
        if (match) begin
          models[kept] = models[i];
          kept++;
        end
      end
      if (kept == 0) begin
        fail($sformatf("track outputs start %b valid %b data %h, expected start %b valid %b data %h (%0d model states)",
                       trk_start, trk_valid, trk_data, models[0].exp_start, models[0].exp_valid,
                       models[0].exp_data, model_count));
      end else begin
        model_count = kept;
      end
      compared_cycles++;
    end

    if (reg_ack && !previous_ack && master_state == 0) fail("reg_ack rose without a request");
    if (!reg_ack && previous_ack && !in_reset && master_state == 1) fail("reg_ack fell while reg_req was high");
    previous_ack = in_reset ? 1'b0 : reg_ack;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port master

  int master_state = 0;           // 0 idle, 1 waiting for reg_ack, 2 reg_ack seen, 3 reg_req dropped
  logic master_write;
  logic [15:0] master_addr;
  logic [31:0] master_wdata;
  bit master_strict = 1'b0;       // keep reg_req low 16 core cycles before looking at reg_ack
  int master_hold = 0;            // cycles reg_req stays high after reg_ack is seen
  int accesses = 0;

  function automatic int value_index(logic [15:0] addr);
    case (addr)
      ADDR_ID: return 0;
      ADDR_CONTROL: return 1;
      ADDR_STATUS: return 2;
      ADDR_FRAME_ERRORS: return 3;
      ADDR_OVERFLOWS: return 4;
      ADDR_CROSSINGS: return 5;
      default: return -1;
    endcase
  endfunction

  // Read data against every value the register held from just before the
  // request until the acknowledge; counters get a few cycles' slack
  task automatic check_read(logic [15:0] addr, logic [31:0] data, int first, int last);
    int index = value_index(addr);
    if (is_mask_addr(addr)) begin
      int m = mask_sram(addr);
      int a = mask_row_addr(addr);
      if (mask_known[m][a] && data !== mask_words[m][a])
        fail($sformatf("mask word %h reads %h, expected %h", addr, data, mask_words[m][a]));
    end else if (index < 0) begin
      if (data !== 32'b0) fail($sformatf("undefined address %h reads %h", addr, data));
    end else begin
      bit found = 1'b0;
      int from = first - 1 - ((index >= 2) ? VALUE_SLACK : 0);
      if (from < last - 63) from = last - 63;
      for (int t = from; t <= last; t++) begin
        int slot = t % 64;
        if (t < 0 || seen_edge[slot] != t) continue;
        for (int k = 0; k < seen_count[slot][index]; k++)
          if (seen_values[slot][index][k] === data) found = 1'b1;
      end
      if (!found) fail($sformatf("register %h reads %h, expected %h", addr, data,
                                 register_value(models[0], index)));
    end
  endtask

  task automatic acknowledge_write();
    int kept = 0;
    if (!write_open) return;
    for (int i = 0; i < model_count; i++) begin
      if (models[i].write_done || !write_must) begin
        models[kept] = models[i];
        models[kept].write_done = 1'b0;
        kept++;
      end
    end
    if (kept == 0) fail($sformatf("write to %h acknowledged before it could take effect", write_addr));
    else model_count = kept;
    if (is_mask_addr(write_addr)) begin
      mask_words[mask_sram(write_addr)][mask_row_addr(write_addr)] = write_data;
      mask_known[mask_sram(write_addr)][mask_row_addr(write_addr)] = 1'b1;
    end
    write_open = 1'b0;
    merge_models();
  endtask

  // One access at a time, from a single process, so the handshake code
  // exists once in the compiled bench
  typedef struct packed {
    logic write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [7:0] hold;
  } request_t;

  request_t request_queue [$];
  int requests_issued = 0;
  int requests_served = 0;
  logic [31:0] reply_data;

  initial begin
    forever begin
      request_t request;
      real offset;
      int first;
      int last;
      int waited;
      logic [31:0] rdata;
      wait (request_queue.size() > 0);
      request = request_queue.pop_front();
      offset = 0.15 + 0.1 * real'(random_below(8));
      if (offset > 0.4 && offset < 0.6) offset = 0.3;

      at_offset(offset);
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.wdata;
      master_write = request.write;
      master_addr = request.addr;
      master_wdata = request.wdata;
      at_offset(offset);
      reg_req = 1'b1;
      master_state = 1;
      access_reset = 1'b0;
      first = edge_no + 1;
      if (request.write) begin
        write_open = 1'b1;
        write_must = 1'b1;
        write_addr = request.addr;
        write_data = request.wdata;
        write_first_edge = first;
      end

      waited = 0;
      forever begin
        at_offset(offset);
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("no reg_ack for %s %h", request.write ? "write" : "read", request.addr));
          break;
        end
      end
      rdata = reg_rdata;
      master_state = 2;
      last = edge_no;
      if (request.write) write_ack_edge = last;

      if (!access_reset && waited + 1 > slowest_ack) slowest_ack = waited + 1;

      // two synchronizer edges, then at most eight cycles to the acknowledge
      if (!access_reset && waited > 9)
        fail($sformatf("reg_ack for %h came %0d cycles after reg_req", request.addr, waited + 1));
      // counters and STATUS may move a few cycles from where the model moves them
      if (value_index(request.addr) >= 2) repeat (3) at_offset(offset);
      if (request.write) begin
        if (write_must) acknowledge_write();
      end else begin
        check_read(request.addr, rdata, first, (value_index(request.addr) >= 2) ? edge_no : last);
      end

      repeat (int'(request.hold)) at_offset(offset);
      reg_req = 1'b0;
      master_state = 3;
      if (master_strict) repeat (16) at_offset(offset);
      waited = 0;
      forever begin
        if (reg_ack === 1'b0) break;
        at_offset(offset);
        waited++;
        if (waited > 400) begin
          fail($sformatf("reg_ack stuck high after %h", request.addr));
          break;
        end
      end
      if (!access_reset && waited > 4)
        fail($sformatf("reg_ack fell %0d cycles after reg_req", waited));
      if (write_open && !write_must) begin
        for (int i = 0; i < model_count; i++) models[i].write_done = 1'b0;
        write_open = 1'b0;
        merge_models();
      end
      master_state = 0;
      accesses++;
      reply_data = rdata;
      requests_served++;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int id;
    requests_issued++;
    id = requests_issued;
    request_queue.push_back({write, addr, wdata, 8'(master_hold)});
    wait (requests_served >= id);
    rdata = reply_data;
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, addr, data, unused);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    register_access(1'b0, addr, '0, data);
  endtask

  task automatic check_register(logic [15:0] addr);
    logic [31:0] unused;
    register_access(1'b0, addr, '0, unused);
  endtask

  // expect one value whatever the model says
  task automatic expect_register(logic [15:0] addr, logic [31:0] expected);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Software view of CONTROL and mask sets

  logic control_enable = 1'b0;
  logic [5:0] control_set = '0;
  logic [3:0] control_min = MIN_LAYERS_RESET;
  logic [3:0] control_off = '0;
  mask_set_t sets [64];

  task automatic write_control(logic enable, logic [5:0] active_set, logic [3:0] min_layers, logic resync = 1'b0,
                               logic [3:0] sector_off = 4'b0);
    control_enable = enable;
    control_set = active_set;
    control_min = min_layers;
    control_off = sector_off;
    write_register(ADDR_CONTROL, {16'b0, sector_off, min_layers, active_set, resync, enable});
  endtask

  task automatic resync();
    write_control(control_enable, control_set, control_min, 1'b1, control_off);
  endtask

  function automatic logic [15:0] mask_addr(int set, int row, int sram);
    return ADDR_MASK + 16'((set << 5) + (row << 3) + sram);
  endfunction

  task automatic write_set(int set, mask_set_t masks);
    sets[set] = masks;
    for (int row = 0; row < 4; row++)
      for (int m = 0; m < 8; m++)
        write_register(mask_addr(set, row, m), masks[row][32*m +: 32]);
  endtask

  // ---------------------------------------------------------------------------
  // Common sequences

  task automatic start_up();
    int waited = 0;
    rst_n = 1'b0;
    // In test mode the PLL is bypassed and its lock is not needed.
    while (pll_lock !== 1'b1 && !test_mode) begin
      @(posedge clk_ref);
      waited++;
      if (waited > 64) begin
        fail("pll_lock did not rise within 64 reference periods");
        $finish;
      end
    end
    repeat (4) @(posedge clk_ref);
    clock_running = 1'b1;
    @(negedge bench_clk);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // Minimum-length reset: rst_n low for exactly two reference periods
  task automatic reset_pulse(real fraction = 0.45, int cycles = 8);
    at_offset(fraction);
    rst_n = 1'b0;
    control_enable = 1'b0;
    control_set = '0;
    control_min = MIN_LAYERS_RESET;
    control_off = '0;
    wait_cycles(cycles);
    @(negedge bench_clk);
    rst_n = 1'b1;
  endtask

  // until every crossing placed so far has left the track outputs
  task automatic drain();
    wait_until_edge(next_slot + 3 + LATENCY + 4);
  endtask

  task automatic wait_crossings(int count);
    wait_cycles(4 * count + LATENCY + 6);
  endtask

  task automatic send_empty(int count);
    int first;
    for (int i = 0; i < count; i++) send_crossing('0, first, 4'h0, 4'h0);
  endtask

  task automatic check_counters();
    check_register(ADDR_CONTROL);
    check_register(ADDR_STATUS);
    check_register(ADDR_FRAME_ERRORS);
    check_register(ADDR_OVERFLOWS);
    check_register(ADDR_CROSSINGS);
  endtask

  `include "track_core_tests.svh"

  // ---------------------------------------------------------------------------
  // Run

  bit started = 1'b0;

  task automatic finish_run();
    wait_cycles(LATENCY + 8);

    $display("track_core_tb: %0d core cycles compared, %0d track words (%0d with overflow), %0d register accesses, at most %0d model states",
             compared_cycles, words_observed, overflow_words, accesses, most_models);
    $display("track_core_tb: %0d edges at which a pending mask write met the stream read of its row, reg_ack at most %0d cycles after reg_req",
             held_writes, slowest_ack);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // +test= takes one test or several, separated by commas, run in turn
  string test_names [$];
  int test_index = 0;

  function automatic int test_slot(string name);
    foreach (test_names[i]) if (test_names[i] == name) return i;
    return -1;
  endfunction

  task automatic test_done();
    if (test_index + 1 == test_names.size()) finish_run();
    // the next test starts half a cycle clear of an edge
    at_offset(0.45);
    test_index++;
  endtask

  initial begin
    string part = "";
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    rng = new(64'(seed));
    $display("track_core_tb: test %s seed %0d reference period %0.3f ns", test_name, seed, period_ns);
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        test_names.push_back(part);
        part = "";
      end else begin
        part = {part, test_name.substr(i, i)};
      end
    end
    test_names.push_back(part);
    foreach (test_names[i])
      if (!(test_names[i] inside {"workload", "control", "resync", "boundary", "resets", "registers", "masks", "random", "sparse",
                                  "sector_off", "sector_timing", "sector_registers", "sector_resets", "sector_random"})
          || test_slot(test_names[i]) != i) begin
        fail($sformatf("unknown or repeated test %s", test_names[i]));
        $finish;
      end
    started = 1'b1;
  end

  // Each test runs in a process of its own, so that the simulator compiles
  // the tests apart instead of as one very large function.
  initial begin
    int slot;
    wait (started);
    slot = test_slot("workload");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_workload();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("control");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_control();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("resync");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_resync();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("boundary");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_boundary();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("resets");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_resets();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("registers");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_registers();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("masks");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_masks();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("random");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_random();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("sparse");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_sparse();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("sector_off");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_sector_off();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("sector_timing");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_sector_timing();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("sector_registers");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_sector_registers();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("sector_resets");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_sector_resets();
      test_done();
    end
  end

  initial begin
    int slot;
    wait (started);
    slot = test_slot("sector_random");
    if (slot >= 0) begin
      wait (test_index == slot);
      test_sector_random();
      test_done();
    end
  end

  // watchdog
  initial begin
    wait (started);
    #(2.0e6 * test_names.size());
    fail("watchdog: the test did not finish");
    $finish;
  end

endmodule
