// Test sequences of track_core_tb, included into the bench module

  localparam int WORKLOAD_CROSSINGS = 600;

  bit traffic_on = 1'b0;
  int traffic_tracks = 3;
  int traffic_sparsity = 5;
  bit traffic_errors = 1'b0;
  int traffic_sets [$] = '{0};
  int traffic_firsts [$];

  // Back-to-back random crossings while traffic_on is set
  initial begin
    forever begin
      hit_map_t map;
      logic [3:0] valid;
      logic [3:0] start;
      int first;
      int set;
      wait (traffic_on);
      valid = 4'hf;
      start = 4'h1;
      set = traffic_sets[random_below(traffic_sets.size())];
      map = rng.random_map(sets[set], random_below(traffic_tracks + 1), traffic_sparsity);
      if (traffic_errors) begin
        if (random_below(10) == 0) valid[random_below(4)] = 1'b0;
        if (random_below(10) == 0) start[1 + random_below(3)] = 1'b1;
        if (random_below(20) == 0) start[0] = 1'b0;
      end
      send_crossing(map, first, valid, start);
      traffic_firsts.push_back(first);
    end
  end

  task automatic traffic_start();
    traffic_on = 1'b1;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    drain();
  endtask

  // edge at which the next grid crossing starts, plus an offset
  task automatic wait_grid_offset(int offset);
    int base = next_slot;
    while (base >= edge_no + 6) base -= 4;
    while (base < edge_no + 2) base += 4;
    wait_until_edge(base + offset);
  endtask

  task automatic load_random_sets(int count);
    for (int set = 0; set < count; set++) write_set(set, rng.random_set());
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int start_count;
    int observed;
    int lost;
    int latency = 0;
    real per_crossing;

    start_up();
    load_random_sets(4);
    traffic_sets = '{0, 1, 2, 3};
    traffic_sparsity = 6;
    write_control(1'b1, 6'd0, 4'd5);
    check_register(ADDR_CONTROL);

    start_count = start_edges.size();
    traffic_firsts.delete();
    traffic_start();
    for (int i = 0; i < WORKLOAD_CROSSINGS / 100; i++) begin
      wait_cycles(300);
      write_control(1'b1, 6'(random_below(4)), 4'(4 + random_below(3)));
      check_register(ADDR_CROSSINGS);
      check_register(ADDR_OVERFLOWS);
      wait_cycles(70);
    end
    traffic_on = 1'b0;
    drain();
    check_counters();

    // figures from the ports alone
    observed = start_edges.size() - start_count;
    lost = (traffic_firsts.size() > observed) ? traffic_firsts.size() - observed : 0;
    for (int i = 0; i < traffic_firsts.size() && i < observed; i++) begin
      int cycles = start_edges[start_count + i] + 3 - (traffic_firsts[i] + 3);
      if (cycles > latency) latency = cycles;
    end
    per_crossing = (observed > 1)
                   ? real'(start_edges[start_count + observed - 1] - start_edges[start_count]) / real'(observed - 1)
                   : 0.0;
    if (per_crossing == 4.0) $display("FIGURE crossing_cycles 4");
    else $display("FIGURE crossing_cycles %0.2f", per_crossing);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE lost_crossings %0d", lost);
    $display("workload: %0d crossings sent, %0d with trk_start", traffic_firsts.size(), observed);
  endtask

  // ---------------------------------------------------------------------------
  // Sparse hits against scattered roads, so that single AND terms of the
  // fabric decide a layer, at low and high minimums

  localparam int SPARSE_CROSSINGS = 1600;

  task automatic test_sparse();
    start_up();
    for (int set = 0; set < 4; set++) write_set(set, rng.scattered_set());
    traffic_sets = '{0, 1, 2, 3};
    traffic_tracks = 2;
    traffic_sparsity = 6;
    write_control(1'b1, 6'd0, 4'd3);
    traffic_start();
    for (int i = 0; i < SPARSE_CROSSINGS / 100; i++) begin
      wait_cycles(400);
      write_control(1'b1, 6'(random_below(4)), 4'(2 + random_below(6)));
    end
    traffic_stop();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // ACTIVE_SET and MIN_LAYERS written at every offset against the crossing

  logic [3:0] limit_values [4] = '{4'd0, 4'd9, 4'd15, 4'd1};

  task automatic test_control();
    start_up();
    load_random_sets(4);
    traffic_sets = '{0, 1, 2, 3};
    traffic_tracks = 4;
    traffic_sparsity = 6;
    write_control(1'b1, 6'd0, 4'd6);
    traffic_start();

    for (int round = 0; round < 3; round++)
      for (int offset = 0; offset < 12; offset++) begin
        logic [5:0] next_set = 6'((control_set + 1 + random_below(3)) % 4);
        logic [3:0] next_min = 4'(4 + (control_min - 3) % 4);
        wait_grid_offset(offset);
        write_control(1'b1, next_set, next_min);
        check_register(ADDR_CONTROL);
        wait_cycles(random_below(6));
      end

    // limits of MIN_LAYERS: 0 passes every road, 9 and above none
    foreach (limit_values[i]) begin
      write_control(1'b1, control_set, limit_values[i]);
      wait_crossings(3);
    end

    // ENABLE off and on again during traffic: the first crossing after is fresh
    for (int offset = 0; offset < 8; offset++) begin
      wait_grid_offset(offset);
      write_control(1'b0, control_set, 4'd5);
      wait_crossings(2);
      wait_grid_offset(offset);
      write_control(1'b1, control_set, 4'd5);
      check_register(ADDR_STATUS);
      wait_crossings(3);
    end

    traffic_stop();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // RESYNC during traffic, stale history and frame errors

  task automatic test_resync();
    start_up();
    load_random_sets(2);
    traffic_sets = '{0, 1};
    traffic_tracks = 4;
    write_control(1'b1, 6'd0, 4'd5);
    traffic_start();
    for (int round = 0; round < 2; round++)
      for (int offset = 0; offset < 12; offset++) begin
        wait_grid_offset(offset);
        resync();
        wait_crossings(random_below(3));
        check_register(ADDR_STATUS);
        check_register(ADDR_CROSSINGS);
      end
    traffic_stop();

    // without traffic the core stays unaligned
    resync();
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'd0);

    stale_history_case(1'b0);
    stale_history_case(1'b1);
    frame_error_case();
    check_counters();
  endtask

  // Layers 0..3 of a track before RESYNC (or ENABLE off and on), layers 4..7
  // after the realignment: the first crossing after must not see the old hits
  task automatic stale_history_case(bit use_enable);
    mask_set_t masks = '0;
    hit_map_t old_half = '0;
    hit_map_t new_half = '0;
    int first;
    int cleared;
    for (int layer = 0; layer < LAYERS; layer++) masks = set_road(masks, 0, layer, 16'h0180);
    write_set(6, masks);
    write_control(1'b1, 6'd6, 4'd8);
    for (int layer = 0; layer < 4; layer++) old_half = set_cell(old_half, layer, 50);
    for (int layer = 4; layer < 8; layer++) new_half = set_cell(new_half, layer, 50);

    idle_noise = 1'b0;
    send_crossing('0, first);
    send_crossing('0, first);
    send_crossing(old_half, first);
    wait_until_edge(first + 4);
    if (use_enable) begin
      write_control(1'b0, 6'd6, 4'd8);
      wait_cycles(30);
      write_control(1'b1, 6'd6, 4'd8);
    end else begin
      resync();
      wait_cycles(30);
      expect_register(ADDR_STATUS, 32'd0);
    end
    send_crossing(new_half, cleared);
    send_empty(5);
    drain();
    idle_noise = 1'b1;
    if (!word_count.exists(cleared + 3)) fail("stale history case: no trk_start for the realigned crossing");
    else if (word_count[cleared + 3] != 0) fail("stale history case: hits from before the realignment made a track");
    check_register(ADDR_STATUS);
  endtask

  // hit_start in phases 1 to 3, counted up to saturation and cleared
  task automatic frame_error_case();
    int first;
    write_register(ADDR_FRAME_ERRORS, 32'd0);
    check_register(ADDR_FRAME_ERRORS);
    for (int i = 0; i < 95; i++) begin
      send_crossing('0, first, 4'hf, 4'b1111);
      if (i == 30 || i == 94) begin
        wait_crossings(1);
        check_register(ADDR_FRAME_ERRORS);
      end
    end
    drain();
    expect_register(ADDR_FRAME_ERRORS, 32'd255);
    write_register(ADDR_FRAME_ERRORS, 32'hffffffff);
    expect_register(ADDR_FRAME_ERRORS, 32'd0);
    send_crossing('0, first, 4'hf, 4'b0011);
    drain();
    expect_register(ADDR_FRAME_ERRORS, 32'd1);
    check_register(ADDR_STATUS);
  endtask

  // ---------------------------------------------------------------------------
  // Tracks on sector boundaries and chip edges, same-cycle rule, back-to-back

  int boundary_cases = 0;

  // One track alone, then empty crossings; the ring must report it once
  task automatic boundary_case(hit_map_t map, int kind, logic [3:0] min_layers, int expected);
    int first;
    int ring;
    ring = ring_words(map, sets[8 + kind], min_layers);
    if (SEEDS == 32 && ring != expected)
      fail($sformatf("boundary case %0d (road kind %0d): the ring reports %0d words, specified %0d",
                     boundary_cases, kind, ring, expected));
    send_crossing(map, first);
    send_empty(5);
    boundary_cases++;
  endtask

  task automatic test_boundary();
    int first;
    int positions [20] = '{-2, -1, 0, 1, 30, 31, 32, 33, 62, 63, 64, 65, 94, 95, 96, 97, 126, 127, 128, 129};
    logic [3:0] minimum [5] = '{4'd8, 4'd8, 4'd6, 4'd6, 4'd7};

    start_up();
    for (int kind = 0; kind < 6; kind++) write_set(8 + kind, boundary_set(kind));
    idle_noise = 1'b0;
    send_empty(1);

    // straight tracks, plateaus, shoulders and the stepped slope on every boundary
    for (int kind = 0; kind < 4; kind++) begin
      write_control(1'b1, 6'(8 + kind), minimum[kind]);
      send_empty(1);
      foreach (positions[i]) boundary_case(straight_track('0, positions[i]), kind, minimum[kind], 1);
    end

    // the stepped slope at window cell 20 and 38 of each sector
    write_control(1'b1, 6'd11, 4'd6);
    for (int s = 0; s < 4; s++) begin
      boundary_case(straight_track('0, 32 * s + 12), 3, 4'd6, 1);
      boundary_case(straight_track('0, 32 * s + 30), 3, 4'd6, 1);
    end

    // slanted tracks crossing each boundary
    write_control(1'b1, 6'd12, 4'd7);
    for (int x = -12; x <= 132; x += 4) begin
      hit_map_t map = '0;
      for (int layer = 0; layer < LAYERS; layer++) map = set_cell(map, layer, x + layer);
      boundary_case(map, 4, 4'd7, 1);
    end

    // the duplicate that the specification leaves: counts fall from the
    // western sector into this one across a run of equal counts
    write_control(1'b1, 6'd13, 4'd6);
    for (int s = 0; s < 4; s++) boundary_case(straight_track('0, 32 * s + 30), 5, 4'd6, 2);

    same_cycle_cases();
    back_to_back_case();
    idle_noise = 1'b1;
    wait_crossings(1);
    check_counters();
    $display("boundary: %0d directed track cases", boundary_cases);
  endtask

  // Tracks whose count needs cells from the neighbor sector or the link in
  // the same crossing as own cells; the split variants put the halves into
  // consecutive crossings, which counts right only when both enter together
  task automatic same_cycle_cases();
    int boundaries [5] = '{0, 32, 64, 96, 128};
    int first;
    write_control(1'b1, 6'd8, 4'd8);
    send_empty(1);
    foreach (boundaries[i]) begin
      hit_map_t low = '0;
      hit_map_t high = '0;
      int x = boundaries[i];
      for (int layer = 0; layer < 4; layer++) low = set_cell(low, layer, x - 1);
      for (int layer = 4; layer < 8; layer++) high = set_cell(set_cell(high, layer, x), layer, x - 2);
      if (chip_sensitivity(low | high, sets[8]) == 0)
        fail($sformatf("same-cycle case at cell %0d does not depend on shared cells", x));
      send_crossing(low | high, first);
      send_empty(5);
      send_crossing(low, first);
      send_crossing(high, first);
      send_empty(5);
      send_crossing(high, first);
      send_crossing(low, first);
      send_empty(5);
      send_crossing(low, first);
      send_empty(3);
      send_crossing(high, first);
      send_empty(5);
    end
  endtask

  // Back-to-back crossings whose words change at the same seeds
  task automatic back_to_back_case();
    mask_set_t masks = rng.random_set();
    int seeds [3] = '{5, 17, 30};
    int first;
    write_set(14, masks);
    write_control(1'b1, 6'd14, 4'd4);
    for (int i = 0; i < 48; i++) begin
      hit_map_t map = rng.random_noise('0, 7);
      for (int k = 0; k < 3; k++)
        if (random_below(2) == 0)
          map = rng.add_track(map, masks, k + (i % 2), seeds[k], random_below(8), 8'(random_word()) & 8'(random_word()));
      send_crossing(map, first);
    end
    send_empty(5);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // A minimum-length reset a given number of cycles after the master enters
  // a state; reg_rdata must hold its value through it
  bit inject_armed = 1'b0;
  int inject_state = 1;
  int inject_delay = 0;

  initial begin
    forever begin
      logic [31:0] held;
      wait (inject_armed);
      while (master_state != inject_state) @(posedge bench_clk);
      wait_cycles(inject_delay);
      at_offset((inject_delay % 2) ? 0.45 : 0.3);
      rst_n = 1'b0;
      held = reg_rdata;
      control_enable = 1'b0;
      control_set = '0;
      control_min = MIN_LAYERS_RESET;
      wait_cycles(3);
      if (reg_rdata !== held) fail("reg_rdata changed when the reset asserted");
      wait_cycles(5);
      @(negedge bench_clk);
      rst_n = 1'b1;
      inject_armed = 1'b0;
    end
  end

  task automatic arm_reset(int state, int delay);
    inject_state = state;
    inject_delay = delay;
    inject_armed = 1'b1;
  endtask

  task automatic reset_and_restart();
    reset_pulse(0.45);
    wait_cycles(2);
    write_control(1'b1, 6'd0, 4'd5);
  endtask

  task automatic test_resets();
    int first;
    logic [31:0] data;
    master_strict = 1'b1;
    start_up();
    load_random_sets(2);
    check_counters();
    traffic_sets = '{0, 1};
    write_control(1'b1, 6'd0, 4'd5);

    // rst_n alone while idle, then an access and a crossing in the first cycle after
    for (int variant = 0; variant < 2; variant++) begin
      hit_map_t map = rng.random_map(sets[0], 3, 5);
      at_offset(0.45);
      rst_n = 1'b0;
      control_enable = 1'b0;
      control_set = '0;
      control_min = MIN_LAYERS_RESET;
      wait_cycles(8);
      place_crossing(map, edge_no + 3, 4'hf, 4'h1);
      next_slot = edge_no + 7;
      @(negedge bench_clk);
      rst_n = 1'b1;
      if (variant == 0) check_register(ADDR_CONTROL);
      else write_control(1'b1, 6'd1, 4'd4);
      check_register(ADDR_STATUS);
      check_counters();
    end

    // in mid-traffic
    write_control(1'b1, 6'd0, 4'd5);
    traffic_start();
    for (int i = 0; i < 6; i++) begin
      wait_cycles(40 + random_below(40));
      reset_pulse((i % 2) ? 0.45 : 0.2);
      if (i % 2) check_register(ADDR_CONTROL);
      write_control(1'b1, 6'(i % 2), 4'd5);
      check_counters();
    end

    // in each cycle of a register read and write
    for (int kind = 0; kind < 4; kind++)
      for (int delay = 0; delay < 30; delay++) begin
        arm_reset(1, delay);
        case (kind)
          0: read_register(ADDR_CONTROL, data);
          1: write_register(ADDR_CONTROL, {20'b0, 4'd6, 6'd1, 1'b0, 1'b1});
          2: write_register(mask_addr(5, delay % 4, delay % 8), random_word());
          default: read_register(mask_addr(0, delay % 4, delay % 8), data);
        endcase
        wait (!inject_armed);
        check_register(ADDR_CONTROL);
        if (kind == 2) check_register(mask_addr(5, delay % 4, delay % 8));
        write_control(1'b1, 6'd0, 4'd5);
      end

    // second review case 3: the acknowledged request is repeated after a short reset
    for (int hold = 8; hold < 16; hold++) begin
      master_hold = hold;
      arm_reset(2, 0);
      read_register(ADDR_ID, data);
      master_hold = 0;
      wait (!inject_armed);
      write_control(1'b1, 6'(hold % 2), 4'(3 + hold % 5));
      check_register(ADDR_CONTROL);
    end
    for (int hold = 8; hold < 12; hold++) begin
      master_hold = hold;
      arm_reset(2, 0);
      write_register(ADDR_CONTROL, {20'b0, 4'd7, 6'd1, 1'b0, 1'b1});
      master_hold = 0;
      wait (!inject_armed);
      check_register(ADDR_CONTROL);
      write_control(1'b1, 6'd0, 4'd4);
      check_register(ADDR_CONTROL);
    end
    traffic_stop();

    lock_loss_case(1'b0);
    lock_loss_case(1'b1);
    write_control(1'b1, 6'd0, 4'd5);
    traffic_start();
    wait_crossings(20);
    traffic_stop();
    check_counters();

    stopped_clock_case();
  endtask

  // In test mode, with test_clk stopped, a request that was acknowledged
  // and dropped during reset must not be taken again when the clock restarts
  task automatic stopped_clock_case();
    logic [31:0] word = random_word();

    // test mode, entered in reset while the core clock is low
    at_offset(0.45);
    rst_n = 1'b0;
    control_enable = 1'b0;
    control_set = '0;
    control_min = MIN_LAYERS_RESET;
    @(negedge bench_clk);
    #(core_ns * 0.25);
    test_clk = 1'b0;
    test_mode = 1'b1;
    core_ns = TEST_CLOCK_NS;
    wait_cycles(8);
    @(negedge bench_clk);
    rst_n = 1'b1;
    wait_cycles(2);
    check_register(ADDR_CONTROL);

    // reg_req held high while test_clk stops and rst_n falls, dropped in reset
    master_hold = 8;
    fork
      write_control(1'b0, 6'd3, 4'd7);
      begin
        wait (master_state == 2);
        @(negedge bench_clk);
        test_clock_stopped = 1'b1;
        at_offset(0.45);
        rst_n = 1'b0;
        control_enable = 1'b0;
        control_set = '0;
        control_min = MIN_LAYERS_RESET;
        wait (master_state == 3);
        wait_cycles(2);
        @(negedge bench_clk);
        rst_n = 1'b1;
        wait_cycles(2);
        @(negedge bench_clk);
        test_clock_stopped = 1'b0;

        // no acknowledge after the restart
        for (int cycle = 1; cycle <= 24; cycle++) begin
          at_offset(0.5);
          if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack high %0d test clock cycles after a reset that ended with reg_req low", cycle));
            break;
          end
        end
      end
    join
    master_hold = 0;
    expect_register(ADDR_CONTROL, {20'b0, MIN_LAYERS_RESET, 8'b0});

    // the port works as before
    write_register(mask_addr(5, 1, 2), word);
    expect_register(mask_addr(5, 1, 2), word);
    write_control(1'b1, 6'd0, 4'd5);
    check_register(ADDR_CONTROL);
    traffic_start();
    wait_crossings(8);
    traffic_stop();
    check_counters();
  endtask

  // LOCK falls when the reference stops; with rst_n low as well when together
  task automatic lock_loss_case(bit together);
    int waited = 0;
    hit_map_t map = rng.random_map(sets[0], 3, 5);
    resync();
    drain();
    if (together) begin
      at_offset(0.45);
      rst_n = 1'b0;
    end
    at_offset(0.1);
    ref_stopped = 1'b1;
    wait_cycles(24);
    if (pll_lock !== 1'b0) fail("pll_lock still high with the reference stopped");
    ref_stopped = 1'b0;

    // LOCK rises on a falling core edge, and the core leaves reset two edges
    // later; a crossing and a request follow in the first cycle after
    forever begin
      @(negedge bench_clk);
      #(core_ns * 0.1);
      if (pll_lock === 1'b1) break;
      waited++;
      if (waited > 400) begin
        fail("pll_lock did not return");
        break;
      end
    end
    control_enable = 1'b0;
    control_set = '0;
    control_min = MIN_LAYERS_RESET;
    if (together) begin
      wait_cycles(8);
      @(negedge bench_clk);
      place_crossing(map, edge_no + 3, 4'hf, 4'h1);
      rst_n = 1'b1;
    end else begin
      place_crossing(map, edge_no + 3, 4'hf, 4'h1);
    end
    next_slot = edge_no + 7;
    write_control(1'b1, 6'd0, 4'd5);
    check_register(ADDR_STATUS);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Registers, undefined addresses, overflow and counters, mask collisions

  logic [15:0] undefined_addresses [13] = '{16'h0006, 16'h0007, 16'h0009, 16'h0011, 16'h0101, 16'h0fff,
                                          16'h1800, 16'h1801, 16'h2000, 16'h3001, 16'h8001, 16'h9000, 16'hffff};

  task automatic test_registers();
    logic [31:0] data;
    start_up();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, {20'b0, MIN_LAYERS_RESET, 8'b0});
    check_counters();
    load_random_sets(2);
    write_control(1'b1, 6'd1, 4'd7);
    expect_register(ADDR_CONTROL, {20'b0, 4'd7, 6'd1, 2'b01});

    // undefined CONTROL bits read 0
    write_register(ADDR_CONTROL, 32'hfffff000 | {20'b0, 4'd6, 6'd1, 2'b01});
    expect_register(ADDR_CONTROL, {20'b0, 4'd6, 6'd1, 2'b01});
    write_control(1'b1, 6'd1, 4'd7);

    // read-only and undefined addresses
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hffffffff);
    expect_register(ADDR_ID, ID_VALUE);
    foreach (undefined_addresses[i]) begin
      check_register(undefined_addresses[i]);
      write_register(undefined_addresses[i], random_word());
      check_register(undefined_addresses[i]);
      check_register(ADDR_CONTROL);
      check_register(mask_addr(0, 0, 1));
      check_register(mask_addr(0, 0, 0));
      check_register(mask_addr(1, 0, 1));
    end

    overflow_case();
    collision_case();

    // CROSSINGS cleared by a write while no crossing is issued
    resync();
    wait_cycles(20);
    check_register(ADDR_CROSSINGS);
    write_register(ADDR_CROSSINGS, 32'd5);
    expect_register(ADDR_CROSSINGS, 32'd0);
    check_counters();
  endtask

  // More than four candidates in a sector: overflow bit, OVERFLOWS to saturation
  task automatic overflow_case();
    mask_set_t masks = boundary_set(0);
    hit_map_t map = '0;
    int first;
    write_set(10, masks);
    write_control(1'b1, 6'd10, 4'd8);
    for (int k = 0; k < 6; k++) map = straight_track(map, 32 + 2 + 5 * k);
    for (int k = 0; k < 5; k++) map = straight_track(map, 64 + 3 + 6 * k);
    for (int k = 0; k < 4; k++) map = straight_track(map, 96 + 4 + 7 * k);
    write_register(ADDR_OVERFLOWS, 32'd0);
    for (int i = 0; i < 140; i++) begin
      send_crossing(map, first);
      if (i == 20 || i == 60) begin
        wait_crossings(1);
        check_register(ADDR_OVERFLOWS);
      end
    end
    send_empty(6);
    drain();
    expect_register(ADDR_OVERFLOWS, 32'd255);
    write_register(ADDR_OVERFLOWS, 32'd0);
    expect_register(ADDR_OVERFLOWS, 32'd0);
    send_crossing(map, first);
    send_empty(6);
    drain();
    check_register(ADDR_OVERFLOWS);
  endtask

  // Mask writes into the rows that port 1 is streaming, at every offset
  task automatic collision_case();
    traffic_sets = '{1};
    traffic_tracks = 4;
    write_control(1'b1, 6'd1, 4'd5);
    traffic_start();
    for (int round = 0; round < 2; round++)
      for (int offset = 0; offset < 16; offset++) begin
        int row = offset % 4;
        int m = random_below(8);
        logic [31:0] word = random_word();
        wait_grid_offset(offset);
        sets[1][row][32*m +: 32] = word;
        write_register(mask_addr(1, row, m), word);
        check_register(mask_addr(1, row, m));
      end
    traffic_stop();
  endtask

  // Every mask word written and read back
  task automatic test_masks();
    logic [31:0] data;
    start_up();
    for (int set = 0; set < 64; set++) begin
      mask_set_t masks;
      for (int i = 0; i < 32; i++) masks[i/8][32*(i%8) +: 32] = random_word();
      write_set(set, masks);
    end
    for (int set = 0; set < 64; set++)
      for (int row = 0; row < 4; row++)
        for (int m = 0; m < 8; m++) check_register(mask_addr(set, row, m));
    write_control(1'b1, 6'd63, 4'd5);
    traffic_sets = '{63};
    traffic_start();
    wait_crossings(40);
    traffic_stop();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Everything at random

  task automatic test_random();
    int operations = 120;
    master_strict = 1'b1;
    start_up();
    load_random_sets(4);
    traffic_sets = '{0, 1, 2, 3};
    traffic_errors = 1'b1;
    traffic_tracks = 4;
    write_control(1'b1, 6'd0, 4'd5);
    traffic_start();
    for (int i = 0; i < operations; i++) begin
      case (random_below(12))
        0, 1: write_control(random_below(8) != 0, 6'(random_below(4)), 4'(3 + random_below(6)));
        2: resync();
        3, 4: begin
          int set = random_below(4);
          int row = random_below(4);
          int m = random_below(8);
          logic [31:0] word = random_word();
          sets[set][row][32*m +: 32] = word;
          write_register(mask_addr(set, row, m), word);
        end
        5: check_register(mask_addr(random_below(4), random_below(4), random_below(8)));
        6: write_register(16'(ADDR_FRAME_ERRORS + random_below(3)), random_word());
        7: if (random_below(4) == 0) reset_and_restart();
        default: check_register(16'(random_below(6)));
      endcase
      wait_cycles(random_below(12));
    end
    traffic_stop();
    check_counters();
  endtask
