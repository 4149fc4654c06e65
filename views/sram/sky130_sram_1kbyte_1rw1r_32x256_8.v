// Simulation model of the 256 x 32 two-port mask SRAM macro
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  // read data appears this long after the falling edge
  parameter real READ_DELAY = 3.0;

  // and turns unknown this long after the next rising edge
  parameter real OUTPUT_HOLD = 1.0;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg [31:0] words [0:255];

  reg        select0;
  reg        write0;
  reg [3:0]  byte_enable0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg [31:0] read0;

  reg        select1;
  reg [7:0]  address1;
  reg [31:0] read1;

  integer lane;

  assign dout0 = read0;
  assign dout1 = read1;

  // port 0, read and write
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    byte_enable0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    read0 <= #(OUTPUT_HOLD) 32'bx;
  end

  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (byte_enable0[lane]) begin
          words[address0][8 * lane +: 8] <= data0[8 * lane +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      read0 <= #(READ_DELAY) words[address0];
    end
  end

  // port 1, read only
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    read1 <= #(OUTPUT_HOLD) 32'bx;
  end

  // A read of the word that port 0 writes at the same edge is undefined.
  always @(negedge clk1) begin
    if (select1 && select0 && write0 && address0 == address1) begin
      read1 <= #(READ_DELAY) 32'bx;
    end else if (select1) begin
      read1 <= #(READ_DELAY) words[address1];
    end
  end

endmodule
