// Stage A of one seed: hit layers and layer count of the two roads in a mask row
module sector_fabric
  import track_pkg::*;
(
  input  logic                                  clk,
  input  logic [ROAD_MASK_BITS-1:0]             cells,
  input  logic [ROW_BITS-1:0]                   mask_row,
  output logic [ROW_ROADS-1:0][COUNT_BITS-1:0]  count
);

  // balanced adder tree over the eight layer bits
  function automatic logic [COUNT_BITS-1:0] layer_count(input logic [LAYERS-1:0] hit);
    logic [1:0] pair_sum [4];
    logic [2:0] quad_sum [2];
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = {1'b0, hit[2*pair]} + {1'b0, hit[2*pair+1]};
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] = {1'b0, pair_sum[2*quad]} + {1'b0, pair_sum[2*quad+1]};
    end
    return {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  endfunction

  logic [ROW_ROADS-1:0][LAYERS-1:0] layer_hit;
  logic [ROW_ROADS-1:0][COUNT_BITS-1:0] count_next;

  // sixteen-input AND-OR per road and layer
  for (genvar road = 0; road < ROW_ROADS; road++) begin : g_road
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      assign layer_hit[road][layer] = |(cells[layer*ROAD_WIDTH +: ROAD_WIDTH]
                                        & mask_row[road*ROAD_MASK_BITS + layer*ROAD_WIDTH +: ROAD_WIDTH]);
    end

    assign count_next[road] = layer_count(layer_hit[road]);
  end

  // stage A register
  always_ff @(posedge clk) begin
    count <= count_next;
  end

endmodule
