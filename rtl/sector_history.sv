// Hit history of the last four crossings, moved once per crossing
module sector_history
  import track_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       win_load,
  input  logic                       win_first,
  input  logic [LAYERS*WINDOW-1:0]   win_hits,
  output logic [LAYERS*WINDOW-1:0]   hits
);

  logic history_clk;
  logic [DEPTH-1:0][LAYERS*WINDOW-1:0] slot;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (win_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // shift on every crossing
  // The first crossing after an alignment clears the older slots, so that hits
  // stored before a pause or a framing error never join the new ones.
  always_ff @(posedge history_clk) begin
    slot[0] <= win_hits;
    for (int age = 1; age < DEPTH; age++) begin
      slot[age] <= win_first ? '0 : slot[age-1];
    end
  end

  // hit in any stored crossing
  always_comb begin
    hits = '0;
    for (int age = 0; age < DEPTH; age++) begin
      hits = hits | slot[age];
    end
  end

endmodule
