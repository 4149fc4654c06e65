// Track-finding core for four sectors: clocking, reset and the four sector
// partitions around the hit port, window, crossing control, mask reader,
// merger and register port. A crossing's quarters enter at the south edge,
// each sector evaluates its window against the streamed mask set, and the
// merger sends up to four track words per cycle from the north edge.
module track_core
  import track_pkg::*;
(
  input  logic                          clk_ref,
  input  logic [5:0]                    pll_cfg,
  output logic                          pll_lock,
  input  logic                          test_clk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic                          rst_n,
  input  logic [QUARTER_BITS-1:0]       hit_data,
  input  logic                          hit_valid,
  input  logic                          hit_start,
  input  logic [LINK_BITS-1:0]          west_rx_data,
  input  logic [LINK_BITS-1:0]          east_rx_data,
  output logic [LINK_BITS-1:0]          west_tx_data,
  output logic [LINK_BITS-1:0]          east_tx_data,
  output logic [SECTORS*TRACK_BITS-1:0] trk_data,
  output logic [SECTORS-1:0]            trk_valid,
  output logic                          trk_start,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  logic                                   pll_clk;
  logic                                   lock;
  logic                                   clk_core;
  logic                                   reset_in_n;
  logic                                   core_rst_n;
  logic                                   port_valid;
  logic                                   port_start;
  logic [QUARTER_BITS-1:0]                own_hits;
  logic [LINK_BITS-1:0]                   west_link;
  logic [LINK_BITS-1:0]                   east_link;
  logic                                   enable;
  logic                                   resync;
  logic [SET_BITS-1:0]                    active_set;
  logic [COUNT_BITS-1:0]                  min_layers_setting;
  logic                                   aligned;
  logic                                   frame_error;
  logic                                   token;
  logic [PAIRS-1:0]                       pair_write;
  logic                                   row_read;
  logic [1:0]                             row_index;
  logic [SET_BITS-1:0]                    read_set;
  logic                                   mask_capture;
  logic                                   win_load;
  logic                                   win_first;
  logic                                   mask_first;
  logic [SECTORS-1:0][COUNT_BITS-1:0]     min_layers;
  logic                                   output_first;
  logic                                   output_active;
  logic [SECTORS-1:0][LAYERS*WINDOW-1:0]  win_hits;
  logic [ROW_BITS-1:0]                    mask_row;
  logic                                   access_start;
  logic                                   access_write;
  logic [10:0]                            access_address;
  logic [31:0]                            access_wdata;
  logic                                   access_done;
  logic [31:0]                            access_rdata;
  logic [SECTORS-1:0]                     cand_valid;
  logic [SECTORS-1:0][SEED_BITS-1:0]      cand_seed;
  logic [SECTORS-1:0][ROAD_BITS-1:0]      cand_road;
  logic [SECTORS-1:0][COUNT_BITS-1:0]     cand_count;
  logic [SECTORS-1:0]                     cand_overflow;
  logic [2:0]                             overflow_sectors;
  logic [SECTORS-1:0]                     sector_off;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*SECTORS-1:0]                   sector_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // clock
  clock_pll u_pll (
    .REF  (clk_ref),
    .FB   (clk_core),
    .CLK  (pll_clk),
    .LOCK (lock),
    .CFG  (pll_cfg)
  );

  clock_mux u_clock_mux (
    .clk_a   (pll_clk),
    .clk_b   (test_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  assign pll_lock = lock;

  // reset
  assign reset_in_n = rst_n && (lock || test_mode);

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .arst_n    (reset_in_n),
    .bypass    (test_mode),
    .rst_n_out (core_rst_n)
  );

  // hits and links
  core_hit_port u_hit_port (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .hit_data     (hit_data),
    .hit_valid    (hit_valid),
    .hit_start    (hit_start),
    .west_rx_data (west_rx_data),
    .east_rx_data (east_rx_data),
    .west_tx_data (west_tx_data),
    .east_tx_data (east_tx_data),
    .port_valid   (port_valid),
    .port_start   (port_start),
    .own_hits     (own_hits),
    .west_link    (west_link),
    .east_link    (east_link)
  );

  core_window u_window (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .pair_write (pair_write),
    .own_hits   (own_hits),
    .west_link  (west_link),
    .east_link  (east_link),
    .win_hits   (win_hits)
  );

  // crossing control
  core_crossing u_crossing (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .port_valid         (port_valid),
    .port_start         (port_start),
    .enable             (enable),
    .resync             (resync),
    .active_set         (active_set),
    .min_layers_setting (min_layers_setting),
    .sector_off         (sector_off),
    .aligned            (aligned),
    .frame_error        (frame_error),
    .token              (token),
    .pair_write         (pair_write),
    .row_read           (row_read),
    .row_index          (row_index),
    .read_set           (read_set),
    .mask_capture       (mask_capture),
    .win_load           (win_load),
    .win_first          (win_first),
    .mask_first         (mask_first),
    .min_layers         (min_layers),
    .output_first       (output_first),
    .output_active      (output_active)
  );

  // masks
  core_mask_reader u_mask_reader (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .row_read       (row_read),
    .row_index      (row_index),
    .read_set       (read_set),
    .mask_capture   (mask_capture),
    .mask_row       (mask_row),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // sector partitions, west to east
  sector_finder u_sector0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (sector_scan_out[1:0]),
    .win_load      (win_load),
    .win_first     (win_first),
    .win_hits      (win_hits[0]),
    .mask_first    (mask_first),
    .mask_row      (mask_row),
    .min_layers    (min_layers[0]),
    .cand_valid    (cand_valid[0]),
    .cand_seed     (cand_seed[0]),
    .cand_road     (cand_road[0]),
    .cand_count    (cand_count[0]),
    .cand_overflow (cand_overflow[0])
  );

  sector_finder u_sector1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (sector_scan_out[3:2]),
    .win_load      (win_load),
    .win_first     (win_first),
    .win_hits      (win_hits[1]),
    .mask_first    (mask_first),
    .mask_row      (mask_row),
    .min_layers    (min_layers[1]),
    .cand_valid    (cand_valid[1]),
    .cand_seed     (cand_seed[1]),
    .cand_road     (cand_road[1]),
    .cand_count    (cand_count[1]),
    .cand_overflow (cand_overflow[1])
  );

  sector_finder u_sector2 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (sector_scan_out[5:4]),
    .win_load      (win_load),
    .win_first     (win_first),
    .win_hits      (win_hits[2]),
    .mask_first    (mask_first),
    .mask_row      (mask_row),
    .min_layers    (min_layers[2]),
    .cand_valid    (cand_valid[2]),
    .cand_seed     (cand_seed[2]),
    .cand_road     (cand_road[2]),
    .cand_count    (cand_count[2]),
    .cand_overflow (cand_overflow[2])
  );

  sector_finder u_sector3 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (sector_scan_out[7:6]),
    .win_load      (win_load),
    .win_first     (win_first),
    .win_hits      (win_hits[3]),
    .mask_first    (mask_first),
    .mask_row      (mask_row),
    .min_layers    (min_layers[3]),
    .cand_valid    (cand_valid[3]),
    .cand_seed     (cand_seed[3]),
    .cand_road     (cand_road[3]),
    .cand_count    (cand_count[3]),
    .cand_overflow (cand_overflow[3])
  );

  // merger
  core_merger u_merger (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .output_first     (output_first),
    .output_active    (output_active),
    .cand_valid       (cand_valid),
    .cand_seed        (cand_seed),
    .cand_road        (cand_road),
    .cand_count       (cand_count),
    .cand_overflow    (cand_overflow),
    .trk_data         (trk_data),
    .trk_valid        (trk_valid),
    .trk_start        (trk_start),
    .overflow_sectors (overflow_sectors)
  );

  // register port
  core_registers u_registers (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .resync           (resync),
    .active_set       (active_set),
    .min_layers       (min_layers_setting),
    .sector_off       (sector_off),
    .aligned          (aligned),
    .frame_error      (frame_error),
    .token            (token),
    .overflow_sectors (overflow_sectors),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
