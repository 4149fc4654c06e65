// Clock select between the PLL output and the test clock
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic clk_selected_n;

  // An inverting mux and a clock inverter lengthen the high phase less than a
  // non-inverting mux (0.19 against 0.22 ns at ss), and sky130hd has no clock mux.
  sky130_fd_sc_hd__mux2i_4 u_cell (
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (select),
    .Y  (clk_selected_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_inverter (
    .A (clk_selected_n),
    .Y (clk_out)
  );

endmodule
