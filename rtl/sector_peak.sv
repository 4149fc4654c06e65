// Peak test over the seeds of a sector and the peak register.
// A seed is flagged when its count is not zero, exceeds its eastern neighbor's
// and does not continue a descent from the west. A seed descends when its
// western neighbor's count is higher, or equal and itself descending; this is
// computed as a log-depth prefix, like a carry lookahead. The register keeps
// flag, road and count per seed, and the encoder clears the flag it takes.
// Road and count are clocked through a gate that opens at the load.
module sector_peak
  import track_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  load,
  input  logic [SEEDS-1:0]                      taken,
  input  logic [SEEDS+1:0][COUNT_BITS-1:0]      position_count,
  input  logic [SEEDS-1:0][ROAD_BITS-1:0]       seed_road,
  output logic [SEEDS-1:0]                      flag,
  output logic [SEEDS-1:0][ROAD_BITS-1:0]       road,
  output logic [SEEDS-1:0][COUNT_BITS-1:0]      count
);

  logic [SEEDS-1:0] west_higher;
  logic [SEEDS-1:0] west_equal;
  logic [SEEDS-1:0] descending;
  logic [SEEDS-1:0] candidate;
  logic [SEEDS-1:0][COUNT_BITS-1:0] seed_count;
  logic [SEEDS-1:0] generate_term;
  logic [SEEDS-1:0] propagate_term;

  // neighbor comparison, position 0 being the west guard
  for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
    assign seed_count[seed] = position_count[seed+1];
    assign west_higher[seed] = position_count[seed] > position_count[seed+1];
    assign west_equal[seed] = position_count[seed] == position_count[seed+1];
    assign candidate[seed] = position_count[seed+1] != '0
                             && position_count[seed+1] > position_count[seed+2]
                             && !descending[seed];
  end

  // descent prefix
  // The west guard counts as not descending because the cells west of the
  // window are not seen.
  always_comb begin
    generate_term = west_higher;
    propagate_term = west_equal;
    for (int span = 1; span < SEEDS; span = 2 * span) begin
      generate_term = generate_term | (propagate_term & (generate_term << span));
      propagate_term = propagate_term & (propagate_term << span);
    end
    descending = generate_term;
  end

  // peak register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= '0;
    end else if (load) begin
      flag <= candidate;
    end else begin
      flag <= flag & ~taken;
    end
  end

  // Road and count change only at the load, so their clock is gated by it.
  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    road <= seed_road;
    count <= seed_count;
  end

endmodule
