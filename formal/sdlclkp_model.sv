// Model of the kit's scan clock gate sky130_fd_sc_hd__sdlclkp_1 for the proofs.
// The enable latch is transparent while CLK is low and holds while it is high,
// so GCLK rises with CLK exactly when GATE or SCE was high just before that
// edge. In the single-clock model of a proof this is a clock enable sampled at
// the rising edge, which the declockgate step of the proof script makes of it.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
