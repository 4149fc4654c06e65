// Behavioural model of the core PLL: four times the reference, in phase with it
`timescale 1ns/1ps

module clock_pll (
  input  wire       REF,
  input  wire       FB,
  output reg        CLK,
  output reg        LOCK,
  input  wire [5:0] CFG
);

  // reference edges seen before LOCK rises
  parameter integer LOCK_EDGES = 16;

  // reference periods without an edge after which LOCK falls
  parameter real LOSS_PERIODS = 2.0;

  // The output delays follow the measured reference period.
  /* verilator lint_off ZERODLY */

  realtime last_edge;
  realtime period;
  integer  edges;
  integer  toggle;

  // The configuration does not change the model, which runs in phase with
  // REF by construction. It locks only while the feedback toggles, as the
  // loop does when FB is wired to the clock tree.
  wire unused = ^CFG;
  reg  feedback_seen;

  always @(posedge FB) begin
    feedback_seen = 1'b1;
  end

  initial begin
    CLK = 1'b0;
    LOCK = 1'b0;
    last_edge = 0.0;
    period = 0.0;
    edges = 0;
    feedback_seen = 1'b0;
  end

  // measure the reference and emit four output periods per reference period
  always begin
    @(posedge REF);
    if (edges > 0) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (edges <= 1 || feedback_seen) begin
      if (edges < LOCK_EDGES) begin
        edges = edges + 1;
      end
    end else begin
      edges = 1;
      LOCK = 1'b0;
    end
    feedback_seen = 1'b0;
    if (period > 0.0) begin
      CLK = 1'b1;
      for (toggle = 0; toggle < 7; toggle = toggle + 1) begin
        #(period / 8.0);
        CLK = !CLK;

        // LOCK changes on a falling CLK edge, away from the edges that
        // the core samples it with.
        if (toggle == 0 && edges >= LOCK_EDGES) begin
          LOCK = 1'b1;
        end
      end
    end
  end

  // loss of the reference
  always begin
    if (period > 0.0) begin
      #(period / 2.0);
    end else begin
      @(posedge REF);
    end
    if (period > 0.0 && $realtime - last_edge > LOSS_PERIODS * period) begin
      LOCK = 1'b0;
      edges = 0;
      period = 0.0;
    end
  end

  /* verilator lint_on ZERODLY */

endmodule
