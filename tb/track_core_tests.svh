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
      control_off = '0;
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
      control_off = '0;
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
    control_off = '0;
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
        control_off = '0;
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
    control_off = '0;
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

    // undefined CONTROL bits read 0, SECTOR_OFF reads back
    write_register(ADDR_CONTROL, 32'hfffff000 | {20'b0, 4'd6, 6'd1, 2'b01});
    expect_register(ADDR_CONTROL, {16'b0, 4'hf, 4'd6, 6'd1, 2'b01});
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

  // ---------------------------------------------------------------------------
  // SECTOR_OFF

  localparam int STRAIGHT_SET = 40;
  localparam int SHIFTED_SET = 41;
  localparam int MIXED_SET = 42;
  localparam int DIRECTED_REPEATS = 3;

  typedef logic [3:0][67:0] crossing_outputs_t;

  typedef struct packed {
    int first_edge;
    int ack_edge;
    int target_e0;
    logic [3:0] old_off;
    logic [3:0] new_off;
    logic [5:0] old_set;
    logic [5:0] new_set;
  } timed_write_t;

  bit sector_traffic_on = 1'b0;
  bit sector_traffic_random = 1'b0;
  int sector_traffic_gap = 0;
  hit_map_t steady_map = '0;
  int sector_firsts [$];
  timed_write_t timed_writes [$];

  // Crossings of the SECTOR_OFF tests: the steady map, or random maps of which
  // every other one has a sector with more than four tracks
  initial begin
    forever begin
      hit_map_t map;
      int first;
      wait (sector_traffic_on);
      if (sector_traffic_random) begin
        map = rng.random_map(sets[MIXED_SET], random_below(5), 6);
        if (random_below(2) == 0) map = sector_tracks(map, random_below(4), 5);
        if (random_below(4) == 0) map = sector_tracks(map, random_below(4), 6);
      end else begin
        map = steady_map;
      end
      send_crossing(map, first);
      sector_firsts.push_back(first);
      next_slot += 4 * sector_traffic_gap;
    end
  end

  // Straight tracks five or six cells apart, so that each gives one word
  function automatic hit_map_t sector_tracks(hit_map_t map, int sector, int count);
    for (int k = 0; k < count; k++) begin
      int position = 16;
      case (count)
        2: position = 6 + 16 * k;
        3: position = 4 + 10 * k;
        4: position = 3 + 8 * k;
        5: position = 2 + 6 * k;
        6: position = 2 + 5 * k;
        default: ;
      endcase
      map = straight_track(map, 32 * sector + position);
    end
    return map;
  endfunction

  // Track counts per sector; more than four overflow
  function automatic hit_map_t sector_map(int count0, int count1, int count2, int count3);
    hit_map_t map = '0;
    map = sector_tracks(map, 0, count0);
    map = sector_tracks(map, 1, count1);
    map = sector_tracks(map, 2, count2);
    map = sector_tracks(map, 3, count3);
    return map;
  endfunction

  // The straight road as road 0, or as road 1 so that the road field tells the sets apart
  function automatic mask_set_t straight_road_set(int road);
    mask_set_t masks = '0;
    for (int layer = 0; layer < LAYERS; layer++) masks = set_road(masks, road, layer, 16'h0180);
    return masks;
  endfunction

  // Output cycles of a crossing whose history holds map alone
  function automatic crossing_outputs_t steady_outputs(hit_map_t map, mask_set_t masks, logic [3:0] min_layers,
                                                       logic [3:0] sector_off);
    logic [3:0][3:0][15:0] sector_words;
    logic [3:0][3:0] sector_valid;
    logic [3:0][3:0][15:0] lane_words;
    logic [3:0][3:0] lane_valid;
    crossing_outputs_t cycles;
    for (int s = 0; s < SECTORS; s++) begin
      logic overflow;
      evaluate_sector(map_window(map, s), masks, min_layers, s, sector_words[s], sector_valid[s], overflow);
    end
    merge_words(sector_words, sector_valid, sector_off, lane_words, lane_valid);
    for (int k = 0; k < 4; k++) cycles[k] = {lane_valid[k], lane_words[k]};
    return cycles;
  endfunction

  // Sectors with more than four candidates when map is evaluated alone
  function automatic logic [3:0] overflowing_sectors(hit_map_t map, mask_set_t masks, logic [3:0] min_layers);
    logic [3:0] overflowing;
    for (int s = 0; s < SECTORS; s++) begin
      logic [3:0][15:0] words;
      logic [3:0] valid;
      evaluate_sector(map_window(map, s), masks, min_layers, s, words, valid, overflowing[s]);
    end
    return overflowing;
  endfunction

  // Observed cycles with the words of silenced sectors taken out and the rest packed again
  function automatic crossing_outputs_t repack(crossing_outputs_t cycles, logic [3:0] sector_off);
    crossing_outputs_t packed_cycles = '0;
    for (int k = 0; k < 4; k++) begin
      int lane = 0;
      for (int n = 0; n < 4; n++) begin
        logic [15:0] word = cycles[k][16*n +: 16];
        if (cycles[k][64 + n] && !sector_off[word[15:14]]) begin
          packed_cycles[k][16*lane +: 16] = word;
          packed_cycles[k][64 + lane] = 1'b1;
          lane++;
        end
      end
    end
    return packed_cycles;
  endfunction

  // Sectors whose words carry the overflow bit in output cycle 0
  function automatic int counted_overflows(crossing_outputs_t cycles);
    int count = 0;
    for (int n = 0; n < 4; n++)
      if (cycles[0][64 + n] && cycles[0][16*n]) count++;
    return count;
  endfunction

  function automatic bit crossing_seen(int first, output crossing_outputs_t cycles);
    int e0 = first + 3;
    cycles = '0;
    if (!outputs_seen.exists(e0) || outputs_seen[e0].size() != 4) return 1'b0;
    for (int k = 0; k < 4; k++) cycles[k] = outputs_seen[e0][k];
    return 1'b1;
  endfunction

  function automatic logic [3:0] random_off();
    return 4'(random_below(16));
  endfunction

  // Fresh core for a test that may follow another in the same run
  task automatic sector_start();
    traffic_on = 1'b0;
    sector_traffic_on = 1'b0;
    idle_noise = 1'b1;
    master_hold = 0;
    if (clock_running) begin
      drain();
      reset_pulse(0.45);
      wait_cycles(4);
    end else begin
      start_up();
    end
  endtask

  task automatic load_sector_sets();
    mask_set_t masks = rng.random_set();
    for (int layer = 0; layer < LAYERS; layer++) masks = set_road(masks, 0, layer, 16'h0180);
    write_set(STRAIGHT_SET, straight_road_set(0));
    write_set(SHIFTED_SET, straight_road_set(1));
    write_set(MIXED_SET, masks);
  endtask

  // The same crossing repeated, then empty ones until it has left the
  // history: every crossing that holds it must show the words of the run
  // with no sector off, less those of the silenced sectors
  task automatic directed_sector_case(hit_map_t map, logic [3:0] sector_off, inout crossing_outputs_t reference);
    int firsts [DIRECTED_REPEATS + 4];
    crossing_outputs_t seen;
    crossing_outputs_t expected;
    int overflows;
    write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, sector_off);
    write_register(ADDR_OVERFLOWS, 32'd0);
    for (int i = 0; i < DIRECTED_REPEATS; i++) send_crossing(map, firsts[i]);
    for (int i = DIRECTED_REPEATS; i < DIRECTED_REPEATS + 4; i++) send_crossing('0, firsts[i]);
    drain();

    expected = steady_outputs(map, sets[STRAIGHT_SET], 4'd8, sector_off);
    if (sector_off == 4'b0 && crossing_seen(firsts[0], seen)) reference = seen;
    for (int i = 0; i < DIRECTED_REPEATS + 4; i++) begin
      if (!crossing_seen(firsts[i], seen)) begin
        fail($sformatf("SECTOR_OFF %b: no output cycles for the crossing at edge %0d", sector_off, firsts[i]));
      end else if (i == DIRECTED_REPEATS + 3) begin
        if (seen != '0) fail($sformatf("SECTOR_OFF %b: words after the map left the history", sector_off));
      end else if (seen != repack(reference, sector_off) || seen != expected) begin
        fail($sformatf("SECTOR_OFF %b: crossing %0d gives %h, expected %h", sector_off, i, seen, expected));
      end
    end
    overflows = (DIRECTED_REPEATS + 3) * counted_overflows(repack(reference, sector_off));
    expect_register(ADDR_OVERFLOWS, 32'(overflows));
  endtask

  task automatic test_sector_off();
    hit_map_t maps [3];
    logic [3:0] overflowing [3] = '{4'b1010, 4'b1111, 4'b0110};
    crossing_outputs_t reference;

    sector_start();
    load_sector_sets();
    idle_noise = 1'b0;
    maps[0] = sector_map(1, 5, 2, 6);
    maps[1] = sector_map(5, 6, 5, 6);
    maps[2] = sector_map(3, 6, 5, 4);
    foreach (maps[m])
      if (overflowing_sectors(maps[m], sets[STRAIGHT_SET], 4'd8) != overflowing[m])
        fail($sformatf("directed map %0d does not overflow sectors %b", m, overflowing[m]));

    // none, each bit alone and every other value, on each map
    foreach (maps[m]) begin
      reference = '0;
      for (int value = 0; value < 16; value++) directed_sector_case(maps[m], 4'(value), reference);
    end

    // random traffic with overflows, SECTOR_OFF written at any time
    idle_noise = 1'b1;
    sector_traffic_random = 1'b1;
    write_control(1'b1, 6'(MIXED_SET), 4'd5);
    sector_traffic_on = 1'b1;
    for (int i = 0; i < 24; i++) begin
      wait_cycles(20 + random_below(40));
      write_control(1'b1, 6'(MIXED_SET), 4'(4 + random_below(3)), 1'b0, random_off());
      check_register(ADDR_CONTROL);
      if (i % 4 == 0) check_register(ADDR_OVERFLOWS);
    end
    sector_traffic_on = 1'b0;
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // CONTROL written at each landing edge of the interface's table

  // landing edges against the token edge E0 of the targeted crossing c
  localparam int LANDING_ROWS = 12;
  int landing_offsets [LANDING_ROWS] = '{-3, -2, -1, 0, 1, 2, 3, 4, 12, 13, 14, 15};
  int landing_reached [LANDING_ROWS] = '{default: 0};
  int landing_at_token = 0;
  int landing_before_token = 0;

  function automatic string landing_name(int offset);
    return (offset < 0) ? $sformatf("E0%0d", offset) : $sformatf("E0+%0d", offset);
  endfunction

  // ACTIVE_SET and SECTOR_OFF change in one write, so one landing edge L
  // between the raised request and the acknowledge must explain every
  // crossing nearby: a crossing takes both new values if L <= E0 - 1 and
  // both old ones otherwise, in all four output cycles.
  task automatic check_timed_write(timed_write_t write);
    crossing_outputs_t outcomes [2][2];
    bit fits [$];
    int fitting = 0;
    int old_crossings = 0;
    int new_crossings = 0;
    for (int set_new = 0; set_new < 2; set_new++)
      for (int off_new = 0; off_new < 2; off_new++)
        outcomes[set_new][off_new] = steady_outputs(steady_map, sets[set_new ? write.new_set : write.old_set], 4'd8,
                                                    off_new ? write.new_off : write.old_off);
    for (int landing = write.first_edge; landing <= write.ack_edge; landing++) fits.push_back(1'b1);

    foreach (sector_firsts[i]) begin
      int e0 = sector_firsts[i] + 3;
      crossing_outputs_t seen;
      if (e0 < write.first_edge - 16 || e0 > write.ack_edge + 16) continue;
      if (!crossing_seen(sector_firsts[i], seen)) begin
        fail($sformatf("no output cycles for the crossing with E0 at edge %0d", e0));
        continue;
      end
      if (seen == outcomes[0][0]) old_crossings++;
      if (seen == outcomes[1][1]) new_crossings++;
      if (seen == outcomes[0][1] || seen == outcomes[1][0])
        fail($sformatf("crossing with E0 at edge %0d mixes the ACTIVE_SET of one write with the SECTOR_OFF of another (SECTOR_OFF %b to %b, write from edge %0d to %0d)",
                       e0, write.old_off, write.new_off, write.first_edge, write.ack_edge));
      else if (seen != outcomes[0][0] && seen != outcomes[1][1])
        fail($sformatf("crossing with E0 at edge %0d takes neither the old nor the new CONTROL in all its output cycles (SECTOR_OFF %b to %b)",
                       e0, write.old_off, write.new_off));

      // landing edges that give exactly these cycles
      foreach (fits[n]) begin
        int landing = write.first_edge + n;
        if (seen != outcomes[landing <= e0 - 1][landing <= e0 - 1]) fits[n] = 1'b0;
      end
    end

    // the first crossing with the new value is pinned from both sides
    if (old_crossings == 0 || new_crossings == 0)
      fail($sformatf("the write from edge %0d has %0d crossings with the old value and %0d with the new one around it",
                     write.first_edge, old_crossings, new_crossings));
    foreach (fits[n]) if (fits[n]) begin
      int landing = write.first_edge + n;
      fitting++;
      foreach (landing_offsets[row]) if (landing == write.target_e0 + landing_offsets[row]) landing_reached[row]++;
    end
    if (fitting == 0) begin
      fail($sformatf("no landing edge from %0d to %0d explains both the SECTOR_OFF and the ACTIVE_SET change",
                     write.first_edge, write.ack_edge));
    end else begin
      bit at_token = 1'b0;
      bit before_token = 1'b0;
      foreach (fits[n]) if (fits[n])
        foreach (sector_firsts[i]) begin
          if (write.first_edge + n == sector_firsts[i] + 3) at_token = 1'b1;
          if (write.first_edge + n == sector_firsts[i] + 2) before_token = 1'b1;
        end
      if (at_token) landing_at_token++;
      if (before_token) landing_before_token++;
    end
  endtask

  // One write against a run of steady crossings, aimed at landing edge E0 + offset
  // of the third. The request is sampled first at edge first_edge, four edges
  // after the call, and the two-flip-flop synchronizer lets the write land two
  // edges after that at the earliest. The run goes on to c + 5, then drains,
  // and OVERFLOWS must count exactly the overflow words that left in output
  // cycle 0 of each crossing, old value or new.
  task automatic landing_write(int offset, int gap);
    timed_write_t write;
    int from;
    int burst_edge;
    int call_edge;
    int overflows = 0;
    crossing_outputs_t seen;
    logic [3:0] next_off;

    write_register(ADDR_OVERFLOWS, 32'd0);
    burst_edge = edge_no;
    from = sector_firsts.size();
    sector_traffic_gap = gap;
    sector_traffic_on = 1'b1;
    wait (sector_firsts.size() >= from + 3);
    write.target_e0 = sector_firsts[from + 2] + 3;
    call_edge = write.target_e0 + offset - 6;
    if (call_edge <= edge_no) fail($sformatf("landing edge %s of the crossing at edge %0d aimed at too late", landing_name(offset), write.target_e0));
    wait_until_edge(call_edge);

    do next_off = 4'(random_below(15)); while (next_off == control_off);
    write.old_off = control_off;
    write.old_set = control_set;
    write.new_off = next_off;
    write.new_set = 6'((control_set == STRAIGHT_SET) ? SHIFTED_SET : STRAIGHT_SET);
    write_control(1'b1, write.new_set, 4'd8, 1'b0, write.new_off);
    write.first_edge = write_first_edge;
    write.ack_edge = write_ack_edge;
    timed_writes.push_back(write);

    wait (sector_firsts.size() >= from + 8);
    sector_traffic_on = 1'b0;
    drain();
    // Crossings without hits of their own still give the history's words, so
    // we wait for the history to empty and count every crossing that started.
    wait_crossings(4);
    foreach (start_edges[i])
      if (start_edges[i] > burst_edge && crossing_seen(start_edges[i] - 15, seen)) overflows += counted_overflows(seen);
    expect_register(ADDR_OVERFLOWS, 32'(overflows));
    check_timed_write(write);
  endtask

  task automatic test_sector_timing();
    int gaps [4] = '{0, 0, 1, 2};
    int first;
    crossing_outputs_t seen;

    sector_start();
    load_sector_sets();
    idle_noise = 1'b0;
    // Every sector gives a word in every output cycle, so any change of
    // SECTOR_OFF or ACTIVE_SET shows in each cycle. Only sector 0 overflows.
    steady_map = sector_map(5, 4, 4, 4);
    sector_traffic_random = 1'b0;
    write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, 4'b0000);

    // back to back twice, then one and two empty grid slots after each crossing
    foreach (gaps[g])
      foreach (landing_offsets[row]) landing_write(landing_offsets[row], gaps[g]);
    sector_traffic_gap = 0;

    // between crossings with none in flight: the next crossing takes the new value
    for (int i = 0; i < 3; i++) begin
      logic [3:0] value = 4'(random_below(15));
      write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, value);
      send_crossing(steady_map, first);
      send_empty(4);
      drain();
      if (!crossing_seen(first, seen) || seen != steady_outputs(steady_map, sets[STRAIGHT_SET], 4'd8, value))
        fail($sformatf("SECTOR_OFF %b written between crossings: the next crossing does not take it", value));
    end

    $display("sector_timing: %0d CONTROL writes against crossings, %0d with a possible landing at a token edge, %0d at the edge before one",
             timed_writes.size(), landing_at_token, landing_before_token);
    foreach (landing_offsets[row]) begin
      $display("sector_timing: %s is a possible landing edge of %0d writes", landing_name(landing_offsets[row]), landing_reached[row]);
      if (landing_reached[row] == 0) fail($sformatf("no write could land at %s of its crossing", landing_name(landing_offsets[row])));
    end
    if (landing_at_token == 0 || landing_before_token == 0)
      fail("no write could land at a token edge or at the edge before one");
    idle_noise = 1'b1;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // CONTROL read-back with SECTOR_OFF, and the release 1.4 ID

  task automatic test_sector_registers();
    logic [31:0] data;
    int first;
    sector_start();
    expect_register(ADDR_ID, {16'h5443, 8'h03, 8'(SEEDS)});
    if (SEEDS == 40) expect_register(ADDR_ID, 32'h5443_0328);
    expect_register(ADDR_CONTROL, {20'b0, MIN_LAYERS_RESET, 8'b0});

    // every SECTOR_OFF value beside random other fields; bits 31:16 and RESYNC read 0
    for (int value = 0; value < 16; value++) begin
      logic [5:0] set = 6'(random_below(64));
      logic [3:0] min_layers = 4'(random_below(16));
      logic enable = 1'(random_below(2));
      write_register(ADDR_CONTROL, {16'(random_word()), 4'(value), min_layers, set, 1'(value % 2), enable});
      expect_register(ADDR_CONTROL, {16'b0, 4'(value), min_layers, set, 1'b0, enable});
      check_register(ADDR_CONTROL);
    end

    // SECTOR_OFF alone in the write, and kept by writes elsewhere
    write_register(ADDR_CONTROL, 32'h0000_a000);
    expect_register(ADDR_CONTROL, 32'h0000_a000);
    write_register(ADDR_ID, 32'hffff_ffff);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(ADDR_OVERFLOWS, 32'hffff_ffff);
    write_register(ADDR_CROSSINGS, 32'hffff_ffff);
    write_register(16'h0006, 32'hffff_ffff);
    write_register(mask_addr(7, 0, 0), 32'h0000_f000);
    expect_register(ADDR_CONTROL, 32'h0000_a000);
    expect_register(ADDR_ID, {16'h5443, 8'h03, 8'(SEEDS)});
    write_register(ADDR_CONTROL, 32'h0000_0000);
    expect_register(ADDR_CONTROL, 32'h0000_0000);

    // read back during traffic
    load_sector_sets();
    write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, 4'b0101);
    sector_traffic_random = 1'b1;
    sector_traffic_on = 1'b1;
    for (int i = 0; i < 8; i++) begin
      write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, random_off());
      check_register(ADDR_CONTROL);
      read_register(ADDR_CONTROL, data);
      if (data[15:12] !== control_off || data[31:16] !== 16'b0)
        fail($sformatf("CONTROL reads %h with SECTOR_OFF %b written", data, control_off));
    end
    sector_traffic_on = 1'b0;
    drain();

    // addresses one bit away from each register, with every register non-zero
    write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, 4'b0100);
    send_crossing(sector_map(5, 6, 5, 6), first);
    send_crossing('0, first, 4'hf, 4'b0101);
    drain();
    for (int index = 0; index < 6; index++)
      for (int bit_index = 0; bit_index < 16; bit_index++) check_register(16'(index) ^ 16'(1 << bit_index));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Resets clear SECTOR_OFF

  // One reset: 0 rst_n alone, 1 PLL lock loss alone, 2 both. CONTROL is read
  // in the first cycle after the reset ends, or with write_first written there
  // with sectors off and then read, and with place set a crossing starts there
  // too.
  task automatic sector_reset(int kind, bit place, bit write_first = 1'b0);
    hit_map_t map = sector_map(1, 5, 2, 6);
    int waited = 0;
    if (kind != 1) begin
      at_offset(0.45);
      rst_n = 1'b0;
    end
    if (kind != 0) begin
      // The core clock stops with the reference, some cycles before LOCK
      // falls, and the outputs hold meanwhile while the model runs on.
      at_offset(0.1);
      output_check = 1'b0;
      ref_stopped = 1'b1;
      while (pll_lock !== 1'b0 && waited < 24) begin
        @(posedge bench_clk);
        waited++;
      end
      wait_cycles(1);
      output_check = 1'b1;
      wait_cycles(24 - waited);
      if (pll_lock !== 1'b0) fail("pll_lock still high with the reference stopped");
      ref_stopped = 1'b0;
      waited = 0;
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
    end else begin
      wait_cycles(8);
    end
    control_enable = 1'b0;
    control_set = '0;
    control_min = MIN_LAYERS_RESET;
    control_off = '0;
    if (kind != 1) @(negedge bench_clk);
    if (place) begin
      place_crossing(map, edge_no + 3, 4'hf, 4'h1);
      next_slot = edge_no + 7;
    end
    if (kind != 1) rst_n = 1'b1;
    if (write_first) begin
      write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, 4'(1 + random_below(15)));
      check_register(ADDR_CONTROL);
    end else begin
      expect_register(ADDR_CONTROL, {20'b0, MIN_LAYERS_RESET, 8'b0});
    end
  endtask

  task automatic test_sector_resets();
    logic [31:0] data;
    int first;
    crossing_outputs_t seen;
    hit_map_t map = sector_map(5, 6, 5, 6);
    master_strict = 1'b1;
    sector_start();
    load_sector_sets();

    // each reset alone while idle, then every sector offered again
    for (int kind = 0; kind < 3; kind++) begin
      write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, 4'(15 - kind));
      expect_register(ADDR_CONTROL, {16'b0, 4'(15 - kind), 4'd8, 6'(STRAIGHT_SET), 2'b01});
      sector_reset(kind, 1'b1);
      check_register(ADDR_STATUS);
      idle_noise = 1'b0;
      write_control(1'b1, 6'(STRAIGHT_SET), 4'd8);
      send_crossing(map, first);
      send_empty(4);
      drain();
      if (!crossing_seen(first, seen) || seen != steady_outputs(map, sets[STRAIGHT_SET], 4'd8, 4'b0))
        fail($sformatf("reset kind %0d: not every sector is offered after the reset", kind));
      idle_noise = 1'b1;
      check_counters();
    end

    // Each reset alone in mid-traffic, with sectors off in CONTROL and in the
    // crossings in flight. The first access after it reads CONTROL, or writes
    // it with other sectors off; then every sector must be offered again.
    sector_traffic_random = 1'b1;
    sector_traffic_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, 4'(1 + random_below(15)));
      check_register(ADDR_CONTROL);
      wait_cycles(30 + random_below(40));
      sector_reset(i % 3, 1'b0, (i / 3) % 2 == 1);
      write_control(1'b1, 6'(MIXED_SET), 4'd5);
      wait_cycles(40);
      check_counters();
    end

    // in each cycle of a CONTROL write that switches sectors off
    for (int delay = 0; delay < 16; delay++) begin
      arm_reset(1, delay);
      write_register(ADDR_CONTROL, {16'b0, 4'(delay), 4'd5, 6'(MIXED_SET), 2'b01});
      wait (!inject_armed);
      check_register(ADDR_CONTROL);
      write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, 4'b0110);
      wait_cycles(10);
    end
    sector_traffic_on = 1'b0;
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // SECTOR_OFF among everything else at random

  task automatic test_sector_random();
    master_strict = 1'b1;
    sector_start();
    load_sector_sets();
    write_set(MIXED_SET + 1, rng.random_set());
    sector_traffic_random = 1'b1;
    write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, random_off());
    sector_traffic_on = 1'b1;
    for (int i = 0; i < 100; i++) begin
      case (random_below(10))
        0, 1, 2: write_control(random_below(8) != 0, 6'(MIXED_SET + random_below(2)), 4'(3 + random_below(5)),
                               1'b0, random_off());
        3: resync();
        4: write_register(ADDR_OVERFLOWS, random_word());
        5: if (random_below(3) == 0) begin
          reset_pulse(0.45);
          wait_cycles(2);
          write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, random_off());
        end
        default: check_register(16'(random_below(6)));
      endcase
      wait_cycles(random_below(12));
    end
    sector_traffic_on = 1'b0;
    drain();
    check_counters();
  endtask
