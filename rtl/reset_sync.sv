// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic bypass,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset pin drives the core directly, so that scan can
  // control it and the two stages above can shift like any other flop.
  assign rst_n_out = bypass ? arst_n : second_stage;

endmodule
