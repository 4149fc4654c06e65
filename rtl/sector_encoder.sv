// Candidate encoder and candidate register.
// In each of the four candidate cycles the lowest flagged seed is offered and
// its flag is cleared in the peak register, so the seeds come out in seed order.
// The overflow bit is found in the first cycle, from a saturating count of all
// flags, and held for the rest of the crossing.
module sector_encoder
  import track_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              first,
  input  logic                              active,
  input  logic [SEEDS-1:0]                  flag,
  input  logic [SEEDS-1:0][ROAD_BITS-1:0]   road,
  input  logic [SEEDS-1:0][COUNT_BITS-1:0]  count,
  output logic [SEEDS-1:0]                  taken,
  output logic                              cand_valid,
  output logic [SEED_BITS-1:0]              cand_seed,
  output logic [ROAD_BITS-1:0]              cand_road,
  output logic [COUNT_BITS-1:0]             cand_count,
  output logic                              cand_overflow
);

  localparam int LIMIT = CANDIDATES + 1;
  localparam int LEAVES = 2 ** $clog2(SEEDS);

  // merge of two thermometer counts that saturate at LIMIT
  function automatic logic [LIMIT:1] tally_merge(input logic [LIMIT:1] west, input logic [LIMIT:1] east);
    logic [LIMIT:1] sum;
    for (int at_least = 1; at_least <= LIMIT; at_least++) begin
      sum[at_least] = west[at_least] | east[at_least];
      for (int part = 1; part < at_least; part++) begin
        sum[at_least] = sum[at_least] | (west[part] & east[at_least-part]);
      end
    end
    return sum;
  endfunction

  logic [SEEDS-1:0] lowest;
  logic [SEED_BITS-1:0] seed_next;
  logic [ROAD_BITS-1:0] road_next;
  logic [COUNT_BITS-1:0] count_next;
  logic overflow;
  logic [SEEDS-1:0] below;
  logic [LEAVES-1:0][LIMIT:1] tally;

  // lowest flagged seed
  always_comb begin
    below = flag << 1;
    for (int span = 1; span < SEEDS; span = 2 * span) begin
      below = below | (below << span);
    end
    lowest = flag & ~below;
  end

  assign taken = active ? lowest : '0;

  // one-hot to index and field select
  for (genvar index_bit = 0; index_bit < SEED_BITS; index_bit++) begin : g_seed_bit
    logic [SEEDS-1:0] term;
    for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
      assign term[seed] = lowest[seed] & (((seed >> index_bit) & 1) == 1);
    end
    assign seed_next[index_bit] = |term;
  end

  for (genvar road_bit = 0; road_bit < ROAD_BITS; road_bit++) begin : g_road_bit
    logic [SEEDS-1:0] term;
    for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
      assign term[seed] = lowest[seed] & road[seed][road_bit];
    end
    assign road_next[road_bit] = |term;
  end

  for (genvar count_bit = 0; count_bit < COUNT_BITS; count_bit++) begin : g_count_bit
    logic [SEEDS-1:0] term;
    for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
      assign term[seed] = lowest[seed] & count[seed][count_bit];
    end
    assign count_next[count_bit] = |term;
  end

  // more flags than candidate slots
  always_comb begin
    tally = '0;
    for (int seed = 0; seed < SEEDS; seed++) begin
      tally[seed][1] = flag[seed];
    end
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        tally[node] = tally_merge(tally[2*node], tally[2*node+1]);
      end
    end
    overflow = tally[0][LIMIT];
  end

  // candidate register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_seed <= '0;
      cand_road <= '0;
      cand_count <= '0;
      cand_overflow <= 1'b0;
    end else if (active) begin
      cand_valid <= |flag;
      cand_seed <= seed_next;
      cand_road <= road_next;
      cand_count <= count_next;
      cand_overflow <= first ? overflow : cand_overflow;
    end else begin
      cand_valid <= 1'b0;
      cand_seed <= '0;
      cand_road <= '0;
      cand_count <= '0;
      cand_overflow <= 1'b0;
    end
  end

endmodule
