--- a/rtl/core_merger.sv
+++ b/rtl/core_merger.sv
@@ -9,6 +9,7 @@
   input  logic                                 rst_n,
   input  logic                                 output_first,
   input  logic                                 output_active,
+  input  logic [SECTORS-1:0]                   sector_off,
   input  logic [SECTORS-1:0]                   cand_valid,
   input  logic [SECTORS-1:0][SEED_BITS-1:0]    cand_seed,
   input  logic [SECTORS-1:0][ROAD_BITS-1:0]    cand_road,
@@ -25,8 +26,11 @@
   logic [SECTORS-1:0][TRACK_BITS-1:0] lane_word;
   logic [SECTORS-1:0]                 lane_valid;
 
-  // track words
-  assign offered = output_active ? cand_valid : '0;
+  // track words, none from a sector that is switched off
+  // SECTOR_OFF acts from the output cycle after a write lands, so a write in
+  // output cycles 0 to 2 changes the crossing's later cycles. The spares that
+  // carry the change hold no copy for the crossing.
+  assign offered = output_active ? cand_valid & ~sector_off : '0;
 
   for (genvar sector = 0; sector < SECTORS; sector++) begin : g_word
     assign word[sector] = {2'(sector), cand_seed[sector], cand_road[sector], cand_count[sector], cand_overflow[sector]};
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -18,6 +18,7 @@
   output logic                  resync,
   output logic [SET_BITS-1:0]   active_set,
   output logic [COUNT_BITS-1:0] min_layers,
+  output logic [SECTORS-1:0]    sector_off,
   input  logic                  aligned,
   input  logic                  frame_error,
   input  logic                  token,
@@ -104,7 +105,7 @@
   always_comb begin
     case (reg_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CONTROL: read_value = {20'd0, min_layers, active_set, 1'b0, enable};
+      ADDR_CONTROL: read_value = {16'd0, sector_off, min_layers, active_set, 1'b0, enable};
       ADDR_STATUS: read_value = {31'd0, aligned};
       ADDR_FRAME_ERRORS: read_value = {24'd0, frame_errors};
       ADDR_OVERFLOWS: read_value = {24'd0, overflows};
@@ -130,12 +131,14 @@
       resync <= 1'b0;
       active_set <= '0;
       min_layers <= MIN_LAYERS_RESET;
+      sector_off <= '0;
     end else begin
       resync <= register_write && reg_addr == ADDR_CONTROL && reg_wdata[1];
       if (register_write && reg_addr == ADDR_CONTROL) begin
         enable <= reg_wdata[0];
         active_set <= reg_wdata[7:2];
         min_layers <= reg_wdata[11:8];
+        sector_off <= reg_wdata[15:12];
       end
     end
   end
--- a/rtl/track_core.sv
+++ b/rtl/track_core.sv
@@ -75,6 +75,7 @@
   logic [SECTORS-1:0][COUNT_BITS-1:0]     cand_count;
   logic [SECTORS-1:0]                     cand_overflow;
   logic [2:0]                             overflow_sectors;
+  logic [SECTORS-1:0]                     sector_off;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [2*SECTORS-1:0]                   sector_scan_out;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -261,6 +262,7 @@
     .rst_n            (core_rst_n),
     .output_first     (output_first),
     .output_active    (output_active),
+    .sector_off       (sector_off),
     .cand_valid       (cand_valid),
     .cand_seed        (cand_seed),
     .cand_road        (cand_road),
@@ -286,6 +288,7 @@
     .resync           (resync),
     .active_set       (active_set),
     .min_layers       (min_layers_setting),
+    .sector_off       (sector_off),
     .aligned          (aligned),
     .frame_error      (frame_error),
     .token            (token),
--- a/rtl/track_pkg.sv
+++ b/rtl/track_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [15:0] ADDR_OVERFLOWS = 16'h0004;
   localparam logic [15:0] ADDR_CROSSINGS = 16'h0005;
   localparam logic [15:0] ADDR_MASK_BASE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h01, 8'(SEEDS)};
+  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h02, 8'(SEEDS)};
 
   // half-cell position of seed i; the guards are seed -1 and seed SEEDS
   function automatic int seed_half_cell(input int seed);
