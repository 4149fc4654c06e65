// Stage B of one seed: best passing road over the four rows of a crossing
module sector_select
  import track_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  restart,
  input  logic [1:0]                            row,
  input  logic [COUNT_BITS-1:0]                 min_layers,
  input  logic [ROW_ROADS-1:0][COUNT_BITS-1:0]  count,
  output logic [COUNT_BITS-1:0]                 best_count,
  output logic [ROAD_BITS-1:0]                  best_road
);

  logic pass_even;
  logic pass_odd;
  logic take_odd;
  logic row_pass;
  logic better;
  logic [COUNT_BITS-1:0] row_count;
  logic [COUNT_BITS-1:0] base_count;

  // better of the two roads in this row, the even one on a tie
  assign pass_even = count[0] >= min_layers;
  assign pass_odd = count[1] >= min_layers;
  assign take_odd = pass_odd && (!pass_even || count[1] > count[0]);
  assign row_pass = pass_even || pass_odd;
  assign row_count = take_odd ? count[1] : count[0];

  // rows arrive in road order, so only a higher count replaces the best
  assign base_count = restart ? '0 : best_count;
  assign better = row_pass && row_count > base_count;

  // stage B register
  // The road is left as it is when no road has passed yet, because a count of
  // zero never makes a candidate.
  always_ff @(posedge clk) begin
    best_count <= better ? row_count : base_count;
    if (better) begin
      best_road <= {row, take_odd};
    end
  end

endmodule
