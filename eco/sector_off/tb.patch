--- a/tb/track_bench_pkg.sv
+++ b/tb/track_bench_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [15:0] ADDR_OVERFLOWS = 16'h0004;
   localparam logic [15:0] ADDR_CROSSINGS = 16'h0005;
   localparam logic [15:0] ADDR_MASK = 16'h1000;
-  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h01, 8'(SEEDS)};
+  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h02, 8'(SEEDS)};
   localparam logic [3:0] MIN_LAYERS_RESET = 4'd8;
 
   typedef logic [LAYERS*WINDOW-1:0] window_t;
@@ -39,6 +39,7 @@
     bit enable;
     bit [5:0] active_set;
     bit [3:0] min_layers = MIN_LAYERS_RESET;
+    bit [3:0] sector_off;
     bit fresh = 1'b1;
     bit [7:0] frame_errors;
     bit [7:0] overflows;
@@ -57,6 +58,11 @@
     bit [3:0] token_lanes [4][4];
     int token_overflows [4];
 
+    // sector candidates, merged in each output cycle with the SECTOR_OFF of that cycle
+    bit [15:0] token_candidates [4][4][4];
+    bit [3:0] token_offered [4][4];
+    bit [3:0] token_overflowed [4];
+
     bit write_done;
 
     // output registers
@@ -71,6 +77,7 @@
       enable = 1'b0;
       active_set = '0;
       min_layers = MIN_LAYERS_RESET;
+      sector_off = '0;
       fresh = 1'b1;
       frame_errors = '0;
       overflows = '0;
@@ -85,10 +92,13 @@
         token_set[i] = '0;
         token_min[i] = '0;
         token_overflows[i] = 0;
+        token_overflowed[i] = '0;
         for (int k = 0; k < 4; k++) begin
           token_rows[i][k] = '0;
           token_lanes[i][k] = '0;
+          token_offered[i][k] = '0;
           for (int lane = 0; lane < 4; lane++) token_words[i][k][lane] = '0;
+          for (int c = 0; c < 4; c++) token_candidates[i][k][c] = '0;
         end
       end
       write_done = 1'b0;
@@ -105,6 +115,7 @@
       copy.enable = enable;
       copy.active_set = active_set;
       copy.min_layers = min_layers;
+      copy.sector_off = sector_off;
       copy.fresh = fresh;
       copy.frame_errors = frame_errors;
       copy.overflows = overflows;
@@ -120,6 +131,9 @@
       copy.token_words = token_words;
       copy.token_lanes = token_lanes;
       copy.token_overflows = token_overflows;
+      copy.token_candidates = token_candidates;
+      copy.token_offered = token_offered;
+      copy.token_overflowed = token_overflowed;
       copy.write_done = write_done;
       copy.exp_start = exp_start;
       copy.exp_blind = exp_blind;
@@ -131,6 +145,7 @@
     function bit same(model_state other);
       if (aligned != other.aligned || phase != other.phase || enable != other.enable
           || active_set != other.active_set || min_layers != other.min_layers || fresh != other.fresh
+          || sector_off != other.sector_off
           || frame_errors != other.frame_errors || overflows != other.overflows
           || crossings != other.crossings || write_done != other.write_done
           || exp_start != other.exp_start || exp_blind != other.exp_blind
@@ -143,13 +158,17 @@
         if (!token_live[i]) continue;
         if (token_first[i] != other.token_first[i] || token_blind[i] != other.token_blind[i]
             || token_e0[i] != other.token_e0[i] || token_set[i] != other.token_set[i]
-            || token_min[i] != other.token_min[i] || token_overflows[i] != other.token_overflows[i])
+            || token_min[i] != other.token_min[i] || token_overflows[i] != other.token_overflows[i]
+            || token_overflowed[i] != other.token_overflowed[i])
           return 1'b0;
         for (int k = 0; k < 4; k++) begin
-          if (token_rows[i][k] != other.token_rows[i][k] || token_lanes[i][k] != other.token_lanes[i][k])
+          if (token_rows[i][k] != other.token_rows[i][k] || token_lanes[i][k] != other.token_lanes[i][k]
+              || token_offered[i][k] != other.token_offered[i][k])
             return 1'b0;
           for (int lane = 0; lane < 4; lane++)
             if (token_words[i][k][lane] != other.token_words[i][k][lane]) return 1'b0;
+          for (int c = 0; c < 4; c++)
+            if (token_candidates[i][k][c] != other.token_candidates[i][k][c]) return 1'b0;
         end
       end
       return 1'b1;
@@ -246,9 +265,11 @@
       for (int k = 0; k < 4; k++) words[k][0] = 1'b1;
   endfunction
 
-  // Merger: candidate k of every sector, valid ones packed from lane 0
+  // Merger: candidate k of every sector that is not switched off, valid
+  // ones packed from lane 0
   function automatic void merge_words(input logic [3:0][3:0][15:0] sector_words,
                                       input logic [3:0][3:0] sector_valid,
+                                      input logic [3:0] sector_off,
                                       output logic [3:0][3:0][15:0] lane_words,
                                       output logic [3:0][3:0] lane_valid);
     /*verilator no_inline_task*/
@@ -257,7 +278,7 @@
     for (int k = 0; k < 4; k++) begin
       int lane = 0;
       for (int s = 0; s < SECTORS; s++) begin
-        if (sector_valid[s][k]) begin
+        if (sector_valid[s][k] && !sector_off[s]) begin
           lane_words[k][lane] = sector_words[s][k];
           lane_valid[k][lane] = 1'b1;
           lane++;
--- a/tb/track_core_tb.sv
+++ b/tb/track_core_tb.sv
@@ -314,6 +314,7 @@
   logic [15:0] write_addr;
   logic [31:0] write_data;
   int write_first_edge;
+  int write_ack_edge;
 
   // register values that each edge left, for reads that the port takes at an unknown edge
   logic [31:0] seen_values [64][6][8];
@@ -366,7 +367,7 @@
   function automatic logic [31:0] register_value(model_state state, int index);
     case (index)
       0: return ID_VALUE;
-      1: return {20'b0, state.min_layers, state.active_set, 1'b0, state.enable};
+      1: return {16'b0, state.sector_off, state.min_layers, state.active_set, 1'b0, state.enable};
       2: return {31'b0, state.aligned};
       3: return {24'b0, state.frame_errors};
       4: return {24'b0, state.overflows};
@@ -421,6 +422,7 @@
         state.enable = write_data[0];
         state.active_set = write_data[7:2];
         state.min_layers = write_data[11:8];
+        state.sector_off = write_data[15:12];
         if (write_data[1]) begin
           state.aligned = 1'b0;
           state.phase = 2'd0;
@@ -439,20 +441,37 @@
     logic [3:0][3:0][15:0] sector_words;
     logic [3:0][3:0] sector_valid;
     logic [3:0][255:0] rows;
-    logic [3:0][3:0][15:0] lane_words;
-    logic [3:0][3:0] lane_valid;
     for (int k = 0; k < 4; k++) rows[k] = state.token_rows[i][k];
-    state.token_overflows[i] = 0;
     for (int s = 0; s < SECTORS; s++) begin
       window_t hits = state.history[s][0] | state.history[s][1] | state.history[s][2] | state.history[s][3];
       logic overflow;
       evaluate_sector(hits, rows, state.token_min[i], s, sector_words[s], sector_valid[s], overflow);
-      if (overflow) state.token_overflows[i]++;
+      state.token_overflowed[i][s] = overflow;
+      state.token_offered[i][s] = sector_valid[s];
+      for (int k = 0; k < 4; k++) state.token_candidates[i][s][k] = sector_words[s][k];
     end
-    merge_words(sector_words, sector_valid, lane_words, lane_valid);
-    for (int k = 0; k < 4; k++) begin
-      state.token_lanes[i][k] = lane_valid[k];
-      for (int lane = 0; lane < 4; lane++) state.token_words[i][k][lane] = lane_words[k][lane];
+  endfunction
+
+  // Output cycle k of a crossing takes SECTOR_OFF as it stands before its
+  // edge, so a write that lands in output cycles 0 to 2 splits the crossing.
+  // Overflows count from the words of output cycle 0.
+  function automatic void merge_cycle(model_state state, int i, int k);
+    logic [3:0][3:0][15:0] sector_words;
+    logic [3:0][3:0] sector_valid;
+    logic [3:0][3:0][15:0] lane_words;
+    logic [3:0][3:0] lane_valid;
+    for (int s = 0; s < SECTORS; s++) begin
+      sector_valid[s] = state.token_offered[i][s];
+      for (int c = 0; c < 4; c++) sector_words[s][c] = state.token_candidates[i][s][c];
+    end
+    merge_words(sector_words, sector_valid, state.sector_off, lane_words, lane_valid);
+    state.token_lanes[i][k] = lane_valid[k];
+    for (int lane = 0; lane < 4; lane++) state.token_words[i][k][lane] = lane_words[k][lane];
+    if (k == 0) begin
+      state.token_overflows[i] = 0;
+      for (int s = 0; s < SECTORS; s++)
+        if (state.token_overflowed[i][s] && !state.sector_off[s]) state.token_overflows[i]++;
+      state.overflows = saturate8(state.overflows, state.token_overflows[i]);
     end
   endfunction
 
@@ -482,7 +501,7 @@
         end
       end
       if (age == 5) evaluate_token(state, i);
-      if (age == 12) state.overflows = saturate8(state.overflows, state.token_overflows[i]);
+      if (age >= 12 && age <= 15) merge_cycle(state, i, age - 12);
     end
 
     // output registers
@@ -646,6 +665,7 @@
   int start_edges [$];
   int word_count [int];
   logic [15:0] words_seen [int][$];
+  logic [67:0] outputs_seen [int][$];
 
   always @(negedge bench_clk) begin
     bit in_reset;
@@ -666,7 +686,8 @@
     end
     if (start_edges.size() > 0) begin
       e0 = start_edges[start_edges.size() - 1] - 12;
-      if (edge_no - e0 - 12 < 4)
+      if (edge_no - e0 - 12 < 4) begin
+        outputs_seen[e0].push_back({trk_valid, trk_data});
         for (int lane = 0; lane < 4; lane++)
           if (trk_valid[lane]) begin
             words_observed++;
@@ -674,6 +695,7 @@
             word_count[e0]++;
             words_seen[e0].push_back(trk_data[16*lane +: 16]);
           end
+      end
     end
 
     if (in_reset) begin
@@ -840,6 +862,7 @@
       rdata = reg_rdata;
       master_state = 2;
       last = edge_no;
+      if (request.write) write_ack_edge = last;
 
       if (!access_reset && waited + 1 > slowest_ack) slowest_ack = waited + 1;
 
@@ -919,17 +942,20 @@
   logic control_enable = 1'b0;
   logic [5:0] control_set = '0;
   logic [3:0] control_min = MIN_LAYERS_RESET;
+  logic [3:0] control_off = '0;
   mask_set_t sets [64];
 
-  task automatic write_control(logic enable, logic [5:0] active_set, logic [3:0] min_layers, logic resync = 1'b0);
+  task automatic write_control(logic enable, logic [5:0] active_set, logic [3:0] min_layers, logic resync = 1'b0,
+                               logic [3:0] sector_off = 4'b0);
     control_enable = enable;
     control_set = active_set;
     control_min = min_layers;
-    write_register(ADDR_CONTROL, {20'b0, min_layers, active_set, resync, enable});
+    control_off = sector_off;
+    write_register(ADDR_CONTROL, {16'b0, sector_off, min_layers, active_set, resync, enable});
   endtask
 
   task automatic resync();
-    write_control(control_enable, control_set, control_min, 1'b1);
+    write_control(control_enable, control_set, control_min, 1'b1, control_off);
   endtask
 
   function automatic logic [15:0] mask_addr(int set, int row, int sram);
@@ -972,6 +998,7 @@
     control_enable = 1'b0;
     control_set = '0;
     control_min = MIN_LAYERS_RESET;
+    control_off = '0;
     wait_cycles(cycles);
     @(negedge bench_clk);
     rst_n = 1'b1;
@@ -1018,95 +1045,207 @@
     $finish;
   endtask
 
+  // +test= takes one test or several, separated by commas, run in turn
+  string test_names [$];
+  int test_index = 0;
+
+  function automatic int test_slot(string name);
+    foreach (test_names[i]) if (test_names[i] == name) return i;
+    return -1;
+  endfunction
+
+  task automatic test_done();
+    if (test_index + 1 == test_names.size()) finish_run();
+    // the next test starts half a cycle clear of an edge
+    at_offset(0.45);
+    test_index++;
+  endtask
+
   initial begin
+    string part = "";
     if ($value$plusargs("test=%s", test_name)) ;
     if ($value$plusargs("seed=%d", seed)) ;
     rng = new(64'(seed));
     $display("track_core_tb: test %s seed %0d reference period %0.3f ns", test_name, seed, period_ns);
-    if (!(test_name inside {"workload", "control", "resync", "boundary", "resets", "registers", "masks", "random", "sparse"})) begin
-      fail($sformatf("unknown test %s", test_name));
-      $finish;
+    for (int i = 0; i < test_name.len(); i++) begin
+      if (test_name[i] == ",") begin
+        test_names.push_back(part);
+        part = "";
+      end else begin
+        part = {part, test_name.substr(i, i)};
+      end
     end
+    test_names.push_back(part);
+    foreach (test_names[i])
+      if (!(test_names[i] inside {"workload", "control", "resync", "boundary", "resets", "registers", "masks", "random", "sparse",
+                                  "sector_off", "sector_timing", "sector_registers", "sector_resets", "sector_random"})
+          || test_slot(test_names[i]) != i) begin
+        fail($sformatf("unknown or repeated test %s", test_names[i]));
+        $finish;
+      end
     started = 1'b1;
   end
 
   // Each test runs in a process of its own, so that the simulator compiles
   // the tests apart instead of as one very large function.
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "workload") begin
+    slot = test_slot("workload");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_workload();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "control") begin
+    slot = test_slot("control");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_control();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "resync") begin
+    slot = test_slot("resync");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_resync();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "boundary") begin
+    slot = test_slot("boundary");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_boundary();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "resets") begin
+    slot = test_slot("resets");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_resets();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "registers") begin
+    slot = test_slot("registers");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_registers();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "masks") begin
+    slot = test_slot("masks");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_masks();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "random") begin
+    slot = test_slot("random");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_random();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
+    int slot;
     wait (started);
-    if (test_name == "sparse") begin
+    slot = test_slot("sparse");
+    if (slot >= 0) begin
+      wait (test_index == slot);
       test_sparse();
-      finish_run();
+      test_done();
+    end
+  end
+
+  initial begin
+    int slot;
+    wait (started);
+    slot = test_slot("sector_off");
+    if (slot >= 0) begin
+      wait (test_index == slot);
+      test_sector_off();
+      test_done();
+    end
+  end
+
+  initial begin
+    int slot;
+    wait (started);
+    slot = test_slot("sector_timing");
+    if (slot >= 0) begin
+      wait (test_index == slot);
+      test_sector_timing();
+      test_done();
+    end
+  end
+
+  initial begin
+    int slot;
+    wait (started);
+    slot = test_slot("sector_registers");
+    if (slot >= 0) begin
+      wait (test_index == slot);
+      test_sector_registers();
+      test_done();
+    end
+  end
+
+  initial begin
+    int slot;
+    wait (started);
+    slot = test_slot("sector_resets");
+    if (slot >= 0) begin
+      wait (test_index == slot);
+      test_sector_resets();
+      test_done();
+    end
+  end
+
+  initial begin
+    int slot;
+    wait (started);
+    slot = test_slot("sector_random");
+    if (slot >= 0) begin
+      wait (test_index == slot);
+      test_sector_random();
+      test_done();
     end
   end
 
   // watchdog
   initial begin
-    #(2.0e6);
+    wait (started);
+    #(2.0e6 * test_names.size());
     fail("watchdog: the test did not finish");
     $finish;
   end
--- a/tb/track_core_tests.svh
+++ b/tb/track_core_tests.svh
@@ -390,6 +390,7 @@
       control_enable = 1'b0;
       control_set = '0;
       control_min = MIN_LAYERS_RESET;
+      control_off = '0;
       wait_cycles(3);
       if (reg_rdata !== held) fail("reg_rdata changed when the reset asserted");
       wait_cycles(5);
@@ -429,6 +430,7 @@
       control_enable = 1'b0;
       control_set = '0;
       control_min = MIN_LAYERS_RESET;
+      control_off = '0;
       wait_cycles(8);
       place_crossing(map, edge_no + 3, 4'hf, 4'h1);
       next_slot = edge_no + 7;
@@ -511,6 +513,7 @@
     control_enable = 1'b0;
     control_set = '0;
     control_min = MIN_LAYERS_RESET;
+    control_off = '0;
     @(negedge bench_clk);
     #(core_ns * 0.25);
     test_clk = 1'b0;
@@ -535,6 +538,7 @@
         control_enable = 1'b0;
         control_set = '0;
         control_min = MIN_LAYERS_RESET;
+        control_off = '0;
         wait (master_state == 3);
         wait_cycles(2);
         @(negedge bench_clk);
@@ -598,6 +602,7 @@
     control_enable = 1'b0;
     control_set = '0;
     control_min = MIN_LAYERS_RESET;
+    control_off = '0;
     if (together) begin
       wait_cycles(8);
       @(negedge bench_clk);
@@ -628,9 +633,9 @@
     write_control(1'b1, 6'd1, 4'd7);
     expect_register(ADDR_CONTROL, {20'b0, 4'd7, 6'd1, 2'b01});
 
-    // undefined CONTROL bits read 0
+    // undefined CONTROL bits read 0, SECTOR_OFF reads back
     write_register(ADDR_CONTROL, 32'hfffff000 | {20'b0, 4'd6, 6'd1, 2'b01});
-    expect_register(ADDR_CONTROL, {20'b0, 4'd6, 6'd1, 2'b01});
+    expect_register(ADDR_CONTROL, {16'b0, 4'hf, 4'd6, 6'd1, 2'b01});
     write_control(1'b1, 6'd1, 4'd7);
 
     // read-only and undefined addresses
@@ -762,3 +767,589 @@
     traffic_stop();
     check_counters();
   endtask
+
+  // ---------------------------------------------------------------------------
+  // SECTOR_OFF
+
+  localparam int STRAIGHT_SET = 40;
+  localparam int SHIFTED_SET = 41;
+  localparam int MIXED_SET = 42;
+  localparam int DIRECTED_REPEATS = 3;
+
+  typedef logic [3:0][67:0] crossing_outputs_t;
+
+  typedef struct packed {
+    int first_edge;
+    int ack_edge;
+    logic [3:0] old_off;
+    logic [3:0] new_off;
+    logic [5:0] old_set;
+    logic [5:0] new_set;
+  } timed_write_t;
+
+  bit sector_traffic_on = 1'b0;
+  bit sector_traffic_random = 1'b0;
+  int sector_traffic_gap = 0;
+  hit_map_t steady_map = '0;
+  int sector_firsts [$];
+  timed_write_t timed_writes [$];
+  int timed_narrowed = 0;
+  int timed_splits [4] = '{0, 0, 0, 0};
+
+  // Crossings of the SECTOR_OFF tests: the steady map, or random maps of which
+  // every other one has a sector with more than four tracks
+  initial begin
+    forever begin
+      hit_map_t map;
+      int first;
+      wait (sector_traffic_on);
+      if (sector_traffic_random) begin
+        map = rng.random_map(sets[MIXED_SET], random_below(5), 6);
+        if (random_below(2) == 0) map = sector_tracks(map, random_below(4), 5);
+        if (random_below(4) == 0) map = sector_tracks(map, random_below(4), 6);
+      end else begin
+        map = steady_map;
+      end
+      send_crossing(map, first);
+      sector_firsts.push_back(first);
+      next_slot += 4 * sector_traffic_gap;
+    end
+  end
+
+  // Straight tracks five or six cells apart, so that each gives one word
+  function automatic hit_map_t sector_tracks(hit_map_t map, int sector, int count);
+    for (int k = 0; k < count; k++) begin
+      int position = 16;
+      case (count)
+        2: position = 6 + 16 * k;
+        3: position = 4 + 10 * k;
+        4: position = 3 + 8 * k;
+        5: position = 2 + 6 * k;
+        6: position = 2 + 5 * k;
+        default: ;
+      endcase
+      map = straight_track(map, 32 * sector + position);
+    end
+    return map;
+  endfunction
+
+  // Track counts per sector; more than four overflow
+  function automatic hit_map_t sector_map(int count0, int count1, int count2, int count3);
+    hit_map_t map = '0;
+    map = sector_tracks(map, 0, count0);
+    map = sector_tracks(map, 1, count1);
+    map = sector_tracks(map, 2, count2);
+    map = sector_tracks(map, 3, count3);
+    return map;
+  endfunction
+
+  // The straight road as road 0, or as road 1 so that the road field tells the sets apart
+  function automatic mask_set_t straight_road_set(int road);
+    mask_set_t masks = '0;
+    for (int layer = 0; layer < LAYERS; layer++) masks = set_road(masks, road, layer, 16'h0180);
+    return masks;
+  endfunction
+
+  // Output cycles of a crossing whose history holds map alone
+  function automatic crossing_outputs_t steady_outputs(hit_map_t map, mask_set_t masks, logic [3:0] min_layers,
+                                                       logic [3:0] sector_off);
+    logic [3:0][3:0][15:0] sector_words;
+    logic [3:0][3:0] sector_valid;
+    logic [3:0][3:0][15:0] lane_words;
+    logic [3:0][3:0] lane_valid;
+    crossing_outputs_t cycles;
+    for (int s = 0; s < SECTORS; s++) begin
+      logic overflow;
+      evaluate_sector(map_window(map, s), masks, min_layers, s, sector_words[s], sector_valid[s], overflow);
+    end
+    merge_words(sector_words, sector_valid, sector_off, lane_words, lane_valid);
+    for (int k = 0; k < 4; k++) cycles[k] = {lane_valid[k], lane_words[k]};
+    return cycles;
+  endfunction
+
+  // Sectors with more than four candidates when map is evaluated alone
+  function automatic logic [3:0] overflowing_sectors(hit_map_t map, mask_set_t masks, logic [3:0] min_layers);
+    logic [3:0] overflowing;
+    for (int s = 0; s < SECTORS; s++) begin
+      logic [3:0][15:0] words;
+      logic [3:0] valid;
+      evaluate_sector(map_window(map, s), masks, min_layers, s, words, valid, overflowing[s]);
+    end
+    return overflowing;
+  endfunction
+
+  // Observed cycles with the words of silenced sectors taken out and the rest packed again
+  function automatic crossing_outputs_t repack(crossing_outputs_t cycles, logic [3:0] sector_off);
+    crossing_outputs_t packed_cycles = '0;
+    for (int k = 0; k < 4; k++) begin
+      int lane = 0;
+      for (int n = 0; n < 4; n++) begin
+        logic [15:0] word = cycles[k][16*n +: 16];
+        if (cycles[k][64 + n] && !sector_off[word[15:14]]) begin
+          packed_cycles[k][16*lane +: 16] = word;
+          packed_cycles[k][64 + lane] = 1'b1;
+          lane++;
+        end
+      end
+    end
+    return packed_cycles;
+  endfunction
+
+  // Sectors whose words carry the overflow bit in output cycle 0
+  function automatic int counted_overflows(crossing_outputs_t cycles);
+    int count = 0;
+    for (int n = 0; n < 4; n++)
+      if (cycles[0][64 + n] && cycles[0][16*n]) count++;
+    return count;
+  endfunction
+
+  function automatic bit crossing_seen(int first, output crossing_outputs_t cycles);
+    int e0 = first + 3;
+    cycles = '0;
+    if (!outputs_seen.exists(e0) || outputs_seen[e0].size() != 4) return 1'b0;
+    for (int k = 0; k < 4; k++) cycles[k] = outputs_seen[e0][k];
+    return 1'b1;
+  endfunction
+
+  function automatic logic [3:0] random_off();
+    return 4'(random_below(16));
+  endfunction
+
+  // Fresh core for a test that may follow another in the same run
+  task automatic sector_start();
+    traffic_on = 1'b0;
+    sector_traffic_on = 1'b0;
+    idle_noise = 1'b1;
+    master_hold = 0;
+    if (clock_running) begin
+      drain();
+      reset_pulse(0.45);
+      wait_cycles(4);
+    end else begin
+      start_up();
+    end
+  endtask
+
+  task automatic load_sector_sets();
+    mask_set_t masks = rng.random_set();
+    for (int layer = 0; layer < LAYERS; layer++) masks = set_road(masks, 0, layer, 16'h0180);
+    write_set(STRAIGHT_SET, straight_road_set(0));
+    write_set(SHIFTED_SET, straight_road_set(1));
+    write_set(MIXED_SET, masks);
+  endtask
+
+  // The same crossing repeated, then empty ones until it has left the
+  // history: every crossing that holds it must show the words of the run
+  // with no sector off, less those of the silenced sectors
+  task automatic directed_sector_case(hit_map_t map, logic [3:0] sector_off, inout crossing_outputs_t reference);
+    int firsts [DIRECTED_REPEATS + 4];
+    crossing_outputs_t seen;
+    crossing_outputs_t expected;
+    int overflows;
+    write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, sector_off);
+    write_register(ADDR_OVERFLOWS, 32'd0);
+    for (int i = 0; i < DIRECTED_REPEATS; i++) send_crossing(map, firsts[i]);
+    for (int i = DIRECTED_REPEATS; i < DIRECTED_REPEATS + 4; i++) send_crossing('0, firsts[i]);
+    drain();
+
+    expected = steady_outputs(map, sets[STRAIGHT_SET], 4'd8, sector_off);
+    if (sector_off == 4'b0 && crossing_seen(firsts[0], seen)) reference = seen;
+    for (int i = 0; i < DIRECTED_REPEATS + 4; i++) begin
+      if (!crossing_seen(firsts[i], seen)) begin
+        fail($sformatf("SECTOR_OFF %b: no output cycles for the crossing at edge %0d", sector_off, firsts[i]));
+      end else if (i == DIRECTED_REPEATS + 3) begin
+        if (seen != '0) fail($sformatf("SECTOR_OFF %b: words after the map left the history", sector_off));
+      end else if (seen != repack(reference, sector_off) || seen != expected) begin
+        fail($sformatf("SECTOR_OFF %b: crossing %0d gives %h, expected %h", sector_off, i, seen, expected));
+      end
+    end
+    overflows = (DIRECTED_REPEATS + 3) * counted_overflows(repack(reference, sector_off));
+    expect_register(ADDR_OVERFLOWS, 32'(overflows));
+  endtask
+
+  task automatic test_sector_off();
+    hit_map_t maps [3];
+    logic [3:0] overflowing [3] = '{4'b1010, 4'b1111, 4'b0110};
+    crossing_outputs_t reference;
+
+    sector_start();
+    load_sector_sets();
+    idle_noise = 1'b0;
+    maps[0] = sector_map(1, 5, 2, 6);
+    maps[1] = sector_map(5, 6, 5, 6);
+    maps[2] = sector_map(3, 6, 5, 4);
+    foreach (maps[m])
+      if (overflowing_sectors(maps[m], sets[STRAIGHT_SET], 4'd8) != overflowing[m])
+        fail($sformatf("directed map %0d does not overflow sectors %b", m, overflowing[m]));
+
+    // none, each bit alone and every other value, on each map
+    foreach (maps[m]) begin
+      reference = '0;
+      for (int value = 0; value < 16; value++) directed_sector_case(maps[m], 4'(value), reference);
+    end
+
+    // random traffic with overflows, SECTOR_OFF written at any time
+    idle_noise = 1'b1;
+    sector_traffic_random = 1'b1;
+    write_control(1'b1, 6'(MIXED_SET), 4'd5);
+    sector_traffic_on = 1'b1;
+    for (int i = 0; i < 24; i++) begin
+      wait_cycles(20 + random_below(40));
+      write_control(1'b1, 6'(MIXED_SET), 4'(4 + random_below(3)), 1'b0, random_off());
+      check_register(ADDR_CONTROL);
+      if (i % 4 == 0) check_register(ADDR_OVERFLOWS);
+    end
+    sector_traffic_on = 1'b0;
+    drain();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // SECTOR_OFF written at every offset against the crossings
+
+  // edge of quarter 0 of the next placed crossing, plus an offset
+  task automatic wait_sector_offset(int offset);
+    int base = -1;
+    wait (sector_firsts.size() > 0 && sector_firsts[sector_firsts.size() - 1] >= edge_no + 2);
+    foreach (sector_firsts[i])
+      if (base < 0 && sector_firsts[i] >= edge_no + 2) base = sector_firsts[i];
+    wait_until_edge(base + offset);
+  endtask
+
+  // SECTOR_OFF and ACTIVE_SET change in one write, so one landing edge L
+  // between the raised request and the acknowledge must explain every
+  // crossing nearby. Output cycle k takes the new SECTOR_OFF if L <= E11 + k,
+  // and the crossing takes the new ACTIVE_SET if L <= E0 - 1.
+  task automatic check_timed_write(timed_write_t write);
+    crossing_outputs_t outcomes [2][2];
+    bit fits [$];
+    int fitting = 0;
+    for (int set_new = 0; set_new < 2; set_new++)
+      for (int off_new = 0; off_new < 2; off_new++)
+        outcomes[set_new][off_new] = steady_outputs(steady_map, sets[set_new ? write.new_set : write.old_set], 4'd8,
+                                                    off_new ? write.new_off : write.old_off);
+    for (int landing = write.first_edge; landing <= write.ack_edge; landing++) fits.push_back(1'b1);
+
+    foreach (sector_firsts[i]) begin
+      int e0 = sector_firsts[i] + 3;
+      crossing_outputs_t seen;
+      int switch_cycle = -1;
+      if (e0 < write.first_edge - 16 || e0 > write.ack_edge + 8) continue;
+      if (!crossing_seen(sector_firsts[i], seen)) begin
+        fail($sformatf("no output cycles for the crossing with E0 at edge %0d", e0));
+        continue;
+      end
+
+      // old SECTOR_OFF for a prefix of the cycles, the new one for the rest
+      for (int set_new = 0; set_new < 2; set_new++)
+        for (int split = 4; split >= 0; split--) begin
+          bit match = 1'b1;
+          for (int k = 0; k < 4; k++) if (seen[k] != outcomes[set_new][k >= split][k]) match = 1'b0;
+          if (match && switch_cycle < 0) switch_cycle = split;
+        end
+      if (switch_cycle < 0)
+        fail($sformatf("crossing with E0 at edge %0d does not switch once from SECTOR_OFF %b to %b (write from edge %0d to %0d)",
+                       e0, write.old_off, write.new_off, write.first_edge, write.ack_edge));
+      else if (switch_cycle > 0 && switch_cycle < 4)
+        timed_splits[switch_cycle]++;
+
+      // landing edges that give exactly these cycles
+      foreach (fits[n]) begin
+        int landing = write.first_edge + n;
+        for (int k = 0; k < 4; k++)
+          if (seen[k] != outcomes[landing <= e0 - 1][landing <= e0 + 11 + k][k]) fits[n] = 1'b0;
+      end
+    end
+
+    foreach (fits[n]) if (fits[n]) fitting++;
+    if (fitting == 0)
+      fail($sformatf("no landing edge from %0d to %0d explains both the SECTOR_OFF and the ACTIVE_SET change",
+                     write.first_edge, write.ack_edge));
+    else if (fitting < fits.size())
+      timed_narrowed++;
+  endtask
+
+  task automatic timed_sector_write();
+    timed_write_t write;
+    logic [3:0] next_off;
+    do next_off = 4'(random_below(15)); while (next_off == control_off);
+    write.old_off = control_off;
+    write.old_set = control_set;
+    write.new_off = next_off;
+    write.new_set = 6'((control_set == STRAIGHT_SET) ? SHIFTED_SET : STRAIGHT_SET);
+    write_control(1'b1, write.new_set, 4'd8, 1'b0, write.new_off);
+    write.first_edge = write_first_edge;
+    write.ack_edge = write_ack_edge;
+    timed_writes.push_back(write);
+    // clear of the next write, so that each crossing sees one write at most
+    wait_cycles(20 + random_below(4));
+  endtask
+
+  task automatic test_sector_timing();
+    int gaps [3] = '{0, 1, 2};
+    int first;
+    crossing_outputs_t seen;
+
+    sector_start();
+    load_sector_sets();
+    idle_noise = 1'b0;
+    // Every sector gives a word in every output cycle, so each SECTOR_OFF
+    // change shows in each cycle. Only sector 0 overflows, which keeps
+    // OVERFLOWS below 255 over a round of writes.
+    steady_map = sector_map(5, 4, 4, 4);
+    sector_traffic_random = 1'b0;
+    write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, 4'b0000);
+
+    // back to back, then one and two grid slots between crossings
+    foreach (gaps[g])
+      for (int round = 0; round < 2; round++) begin
+        int round_edge;
+        int overflows = 0;
+        write_register(ADDR_OVERFLOWS, 32'd0);
+        round_edge = edge_no;
+        sector_traffic_gap = gaps[g];
+        sector_traffic_on = 1'b1;
+        for (int offset = 0; offset < 4 * (gaps[g] + 1); offset++) begin
+          wait_sector_offset(offset);
+          timed_sector_write();
+        end
+        sector_traffic_on = 1'b0;
+        drain();
+
+        // OVERFLOWS from the words of each crossing's output cycle 0, split
+        // crossings included. Crossings without hits of their own still give
+        // the history's words, so we wait for the history to empty and count
+        // every crossing that started (trk_start at E12, quarter 0 at E0 - 3).
+        wait_crossings(4);
+        foreach (start_edges[i])
+          if (start_edges[i] > round_edge && crossing_seen(start_edges[i] - 15, seen)) overflows += counted_overflows(seen);
+        $display("sector_timing: %0d empty slots between crossings, round %0d, %0d overflows counted in output cycle 0",
+                 gaps[g], round, overflows);
+        if (overflows > 255) fail($sformatf("%0d overflows in one round saturate OVERFLOWS", overflows));
+        expect_register(ADDR_OVERFLOWS, 32'(overflows));
+      end
+    sector_traffic_gap = 0;
+    foreach (timed_writes[i]) check_timed_write(timed_writes[i]);
+
+    // between crossings with none in flight: the next crossing takes the new value
+    for (int i = 0; i < 3; i++) begin
+      logic [3:0] value = 4'(random_below(15));
+      write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, value);
+      send_crossing(steady_map, first);
+      send_empty(4);
+      drain();
+      if (!crossing_seen(first, seen) || seen != steady_outputs(steady_map, sets[STRAIGHT_SET], 4'd8, value))
+        fail($sformatf("SECTOR_OFF %b written between crossings: the next crossing does not take it", value));
+    end
+
+    $display("sector_timing: %0d SECTOR_OFF writes against crossings, %0d with the landing edge narrowed by the outputs",
+             timed_writes.size(), timed_narrowed);
+    $display("sector_timing: crossings switched at output cycle 1, 2, 3: %0d %0d %0d",
+             timed_splits[1], timed_splits[2], timed_splits[3]);
+
+    // The writes land at every offset against the crossings, so each split
+    // point must have been seen
+    for (int k = 1; k < 4; k++)
+      if (timed_splits[k] == 0) fail($sformatf("no crossing took the new SECTOR_OFF from output cycle %0d on", k));
+    idle_noise = 1'b1;
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // CONTROL read-back with SECTOR_OFF, and the release 1.3 ID
+
+  task automatic test_sector_registers();
+    logic [31:0] data;
+    int first;
+    sector_start();
+    expect_register(ADDR_ID, {16'h5443, 8'h02, 8'(SEEDS)});
+    if (SEEDS == 40) expect_register(ADDR_ID, 32'h5443_0228);
+    expect_register(ADDR_CONTROL, {20'b0, MIN_LAYERS_RESET, 8'b0});
+
+    // every SECTOR_OFF value beside random other fields; bits 31:16 and RESYNC read 0
+    for (int value = 0; value < 16; value++) begin
+      logic [5:0] set = 6'(random_below(64));
+      logic [3:0] min_layers = 4'(random_below(16));
+      logic enable = 1'(random_below(2));
+      write_register(ADDR_CONTROL, {16'(random_word()), 4'(value), min_layers, set, 1'(value % 2), enable});
+      expect_register(ADDR_CONTROL, {16'b0, 4'(value), min_layers, set, 1'b0, enable});
+      check_register(ADDR_CONTROL);
+    end
+
+    // SECTOR_OFF alone in the write, and kept by writes elsewhere
+    write_register(ADDR_CONTROL, 32'h0000_a000);
+    expect_register(ADDR_CONTROL, 32'h0000_a000);
+    write_register(ADDR_ID, 32'hffff_ffff);
+    write_register(ADDR_STATUS, 32'hffff_ffff);
+    write_register(ADDR_OVERFLOWS, 32'hffff_ffff);
+    write_register(ADDR_CROSSINGS, 32'hffff_ffff);
+    write_register(16'h0006, 32'hffff_ffff);
+    write_register(mask_addr(7, 0, 0), 32'h0000_f000);
+    expect_register(ADDR_CONTROL, 32'h0000_a000);
+    expect_register(ADDR_ID, {16'h5443, 8'h02, 8'(SEEDS)});
+    write_register(ADDR_CONTROL, 32'h0000_0000);
+    expect_register(ADDR_CONTROL, 32'h0000_0000);
+
+    // read back during traffic
+    load_sector_sets();
+    write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, 4'b0101);
+    sector_traffic_random = 1'b1;
+    sector_traffic_on = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, random_off());
+      check_register(ADDR_CONTROL);
+      read_register(ADDR_CONTROL, data);
+      if (data[15:12] !== control_off || data[31:16] !== 16'b0)
+        fail($sformatf("CONTROL reads %h with SECTOR_OFF %b written", data, control_off));
+    end
+    sector_traffic_on = 1'b0;
+    drain();
+
+    // addresses one bit away from each register, with every register non-zero
+    write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, 4'b0100);
+    send_crossing(sector_map(5, 6, 5, 6), first);
+    send_crossing('0, first, 4'hf, 4'b0101);
+    drain();
+    for (int index = 0; index < 6; index++)
+      for (int bit_index = 0; bit_index < 16; bit_index++) check_register(16'(index) ^ 16'(1 << bit_index));
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Resets clear SECTOR_OFF
+
+  // One reset: 0 rst_n alone, 1 PLL lock loss alone, 2 both. CONTROL is read
+  // in the first cycle after the reset ends, and with place set a crossing
+  // starts there too.
+  task automatic sector_reset(int kind, bit place);
+    hit_map_t map = sector_map(1, 5, 2, 6);
+    int waited = 0;
+    if (kind != 1) begin
+      at_offset(0.45);
+      rst_n = 1'b0;
+    end
+    if (kind != 0) begin
+      // The core clock stops with the reference, some cycles before LOCK
+      // falls, and the outputs hold meanwhile while the model runs on.
+      at_offset(0.1);
+      output_check = 1'b0;
+      ref_stopped = 1'b1;
+      while (pll_lock !== 1'b0 && waited < 24) begin
+        @(posedge bench_clk);
+        waited++;
+      end
+      wait_cycles(1);
+      output_check = 1'b1;
+      wait_cycles(24 - waited);
+      if (pll_lock !== 1'b0) fail("pll_lock still high with the reference stopped");
+      ref_stopped = 1'b0;
+      waited = 0;
+      forever begin
+        @(negedge bench_clk);
+        #(core_ns * 0.1);
+        if (pll_lock === 1'b1) break;
+        waited++;
+        if (waited > 400) begin
+          fail("pll_lock did not return");
+          break;
+        end
+      end
+    end else begin
+      wait_cycles(8);
+    end
+    control_enable = 1'b0;
+    control_set = '0;
+    control_min = MIN_LAYERS_RESET;
+    control_off = '0;
+    if (kind != 1) @(negedge bench_clk);
+    if (place) begin
+      place_crossing(map, edge_no + 3, 4'hf, 4'h1);
+      next_slot = edge_no + 7;
+    end
+    if (kind != 1) rst_n = 1'b1;
+    expect_register(ADDR_CONTROL, {20'b0, MIN_LAYERS_RESET, 8'b0});
+  endtask
+
+  task automatic test_sector_resets();
+    logic [31:0] data;
+    int first;
+    crossing_outputs_t seen;
+    hit_map_t map = sector_map(5, 6, 5, 6);
+    master_strict = 1'b1;
+    sector_start();
+    load_sector_sets();
+
+    // each reset alone while idle, then every sector offered again
+    for (int kind = 0; kind < 3; kind++) begin
+      write_control(1'b1, 6'(STRAIGHT_SET), 4'd8, 1'b0, 4'(15 - kind));
+      expect_register(ADDR_CONTROL, {16'b0, 4'(15 - kind), 4'd8, 6'(STRAIGHT_SET), 2'b01});
+      sector_reset(kind, 1'b1);
+      check_register(ADDR_STATUS);
+      idle_noise = 1'b0;
+      write_control(1'b1, 6'(STRAIGHT_SET), 4'd8);
+      send_crossing(map, first);
+      send_empty(4);
+      drain();
+      if (!crossing_seen(first, seen) || seen != steady_outputs(map, sets[STRAIGHT_SET], 4'd8, 4'b0))
+        fail($sformatf("reset kind %0d: not every sector is offered after the reset", kind));
+      idle_noise = 1'b1;
+      check_counters();
+    end
+
+    // in mid-traffic with sectors off
+    sector_traffic_random = 1'b1;
+    sector_traffic_on = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, 4'(1 + random_below(15)));
+      check_register(ADDR_CONTROL);
+      wait_cycles(30 + random_below(40));
+      sector_reset(i % 3, 1'b0);
+      write_control(1'b1, 6'(MIXED_SET), 4'd5);
+      wait_cycles(40);
+      check_counters();
+    end
+
+    // in each cycle of a CONTROL write that switches sectors off
+    for (int delay = 0; delay < 16; delay++) begin
+      arm_reset(1, delay);
+      write_register(ADDR_CONTROL, {16'b0, 4'(delay), 4'd5, 6'(MIXED_SET), 2'b01});
+      wait (!inject_armed);
+      check_register(ADDR_CONTROL);
+      write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, 4'b0110);
+      wait_cycles(10);
+    end
+    sector_traffic_on = 1'b0;
+    drain();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // SECTOR_OFF among everything else at random
+
+  task automatic test_sector_random();
+    master_strict = 1'b1;
+    sector_start();
+    load_sector_sets();
+    write_set(MIXED_SET + 1, rng.random_set());
+    sector_traffic_random = 1'b1;
+    write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, random_off());
+    sector_traffic_on = 1'b1;
+    for (int i = 0; i < 100; i++) begin
+      case (random_below(10))
+        0, 1, 2: write_control(random_below(8) != 0, 6'(MIXED_SET + random_below(2)), 4'(3 + random_below(5)),
+                               1'b0, random_off());
+        3: resync();
+        4: write_register(ADDR_OVERFLOWS, random_word());
+        5: if (random_below(3) == 0) begin
+          reset_pulse(0.45);
+          wait_cycles(2);
+          write_control(1'b1, 6'(MIXED_SET), 4'd5, 1'b0, random_off());
+        end
+        default: check_register(16'(random_below(6)));
+      endcase
+      wait_cycles(random_below(12));
+    end
+    sector_traffic_on = 1'b0;
+    drain();
+    check_counters();
+  endtask
