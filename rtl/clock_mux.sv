// Clock select between the PLL output and the test clock
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (select),
    .X  (clk_out)
  );

endmodule
