// Hit and link port registers with the own-hit delay stages.
// Every input pin goes straight into a register and every link output comes
// straight from one. Own hits wait two cycles so that they reach the window
// together with the neighbours' link word of the same quarter.
module core_hit_port
  import track_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [QUARTER_BITS-1:0] hit_data,
  input  logic                    hit_valid,
  input  logic                    hit_start,
  input  logic [LINK_BITS-1:0]    west_rx_data,
  input  logic [LINK_BITS-1:0]    east_rx_data,
  output logic [LINK_BITS-1:0]    west_tx_data,
  output logic [LINK_BITS-1:0]    east_tx_data,
  output logic                    port_valid,
  output logic                    port_start,
  output logic [QUARTER_BITS-1:0] own_hits,
  output logic [LINK_BITS-1:0]    west_link,
  output logic [LINK_BITS-1:0]    east_link
);

  localparam int WEST_SECTOR = 0;
  localparam int EAST_SECTOR = SECTORS - 1;
  localparam int EAST_FIRST_CELL = CELLS - EDGE_CELLS;

  logic [QUARTER_BITS-1:0] port_hits;
  logic [QUARTER_BITS-1:0] own_stage1;
  logic [LINK_BITS-1:0]    west_edge;
  logic [LINK_BITS-1:0]    east_edge;

  // port registers
  always_ff @(posedge clk) begin
    port_hits <= hit_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= hit_valid;
      port_start <= hit_start;
    end
  end

  // own-hit delay stages
  always_ff @(posedge clk) begin
    own_stage1 <= port_valid ? port_hits : '0;
    own_hits <= own_stage1;
  end

  // link transmit, layer 2k in the low byte
  assign west_edge = {port_hits[(2 * WEST_SECTOR + 1) * CELLS +: EDGE_CELLS],
                      port_hits[(2 * WEST_SECTOR) * CELLS +: EDGE_CELLS]};
  assign east_edge = {port_hits[(2 * EAST_SECTOR + 1) * CELLS + EAST_FIRST_CELL +: EDGE_CELLS],
                      port_hits[(2 * EAST_SECTOR) * CELLS + EAST_FIRST_CELL +: EDGE_CELLS]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_tx_data <= '0;
      east_tx_data <= '0;
    end else begin
      west_tx_data <= port_valid ? west_edge : '0;
      east_tx_data <= port_valid ? east_edge : '0;
    end
  end

  // link receive
  always_ff @(posedge clk) begin
    west_link <= west_rx_data;
    east_link <= east_rx_data;
  end

endmodule
