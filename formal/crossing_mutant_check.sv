// Crossing control against a mutant of it, on the same inputs from reset on.
// Every output must agree in every cycle, except the minimum counts, which
// must agree where a partition takes them: in the cycle after mask_first.
module crossing_mutant_check
  import track_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  port_valid,
  input logic                  port_start,
  input logic                  enable,
  input logic                  resync,
  input logic [SET_BITS-1:0]   active_set,
  input logic [COUNT_BITS-1:0] min_layers_setting,
  input logic [SECTORS-1:0]    sector_off
);

  localparam int OTHER_BITS = 11 + PAIRS + SET_BITS;

  logic [OTHER_BITS-1:0]                 others [2];
  logic [SECTORS-1:0][COUNT_BITS-1:0]    min_layers [2];
  logic                                  mask_first [2];
  logic                                  partition_load;
  logic                                  started = 1'b0;

  core_crossing u_original (
    .clk (clk), .rst_n (rst_n), .port_valid (port_valid), .port_start (port_start), .enable (enable),
    .resync (resync), .active_set (active_set), .min_layers_setting (min_layers_setting), .sector_off (sector_off),
    .aligned (others[0][0]), .frame_error (others[0][1]), .token (others[0][2]),
    .pair_write (others[0][3 +: PAIRS]), .row_read (others[0][3 + PAIRS]), .row_index (others[0][4 + PAIRS +: 2]),
    .read_set (others[0][6 + PAIRS +: SET_BITS]), .mask_capture (others[0][6 + PAIRS + SET_BITS]),
    .win_load (others[0][7 + PAIRS + SET_BITS]), .win_first (others[0][8 + PAIRS + SET_BITS]),
    .mask_first (mask_first[0]), .min_layers (min_layers[0]),
    .output_first (others[0][9 + PAIRS + SET_BITS]), .output_active (others[0][10 + PAIRS + SET_BITS])
  );

  core_crossing_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .port_valid (port_valid), .port_start (port_start), .enable (enable),
    .resync (resync), .active_set (active_set), .min_layers_setting (min_layers_setting), .sector_off (sector_off),
    .aligned (others[1][0]), .frame_error (others[1][1]), .token (others[1][2]),
    .pair_write (others[1][3 +: PAIRS]), .row_read (others[1][3 + PAIRS]), .row_index (others[1][4 + PAIRS +: 2]),
    .read_set (others[1][6 + PAIRS +: SET_BITS]), .mask_capture (others[1][6 + PAIRS + SET_BITS]),
    .win_load (others[1][7 + PAIRS + SET_BITS]), .win_first (others[1][8 + PAIRS + SET_BITS]),
    .mask_first (mask_first[1]), .min_layers (min_layers[1]),
    .output_first (others[1][9 + PAIRS + SET_BITS]), .output_active (others[1][10 + PAIRS + SET_BITS])
  );

  // the partition's own load strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_load <= 1'b0;
    end else begin
      partition_load <= mask_first[0];
    end
  end

  // Both copies start in reset, as the core does.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) begin
      assert (others[0] == others[1]);
      assert (mask_first[0] == mask_first[1]);
      if (partition_load) assert (min_layers[0] == min_layers[1]);
    end
  end

endmodule
