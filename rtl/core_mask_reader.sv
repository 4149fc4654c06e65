// Mask reader: the stream of the active set on SRAM port 1 and register
// access on port 0. Port 1 reads one row of the token's set per cycle, and the
// mask register beside the read ports takes the data on the rising edge after
// the macro's falling-edge output. A port 0 write to the row that port 1 reads
// at the same edge is held for one cycle, because the macro leaves that read
// undefined.
module core_mask_reader
  import track_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                row_read,
  input  logic [1:0]          row_index,
  input  logic [SET_BITS-1:0] read_set,
  input  logic                mask_capture,
  output logic [ROW_BITS-1:0] mask_row,
  input  logic                access_start,
  input  logic                access_write,
  input  logic [10:0]         access_address,
  input  logic [31:0]         access_wdata,
  output logic                access_done,
  output logic [31:0]         access_rdata
);

  logic [SRAM_ADDRESS_BITS-1:0] stream_address;
  logic [SRAM_ADDRESS_BITS-1:0] read_address;
  logic                         read_select_n;
  logic [ROW_BITS-1:0]          read_data;
  logic [SRAM_ADDRESS_BITS-1:0] access_row;
  logic [2:0]                   access_sram;
  logic                         collision;
  logic                         held;
  logic [SRAMS-1:0]             select_n;
  logic                         write_n;
  logic [SRAM_ADDRESS_BITS-1:0] address;
  logic [SRAM_WIDTH-1:0]        write_data;
  logic [SRAMS-1:0][SRAM_WIDTH-1:0] access_data;

  // port 1 stream
  assign stream_address = {read_set, row_index};

  // Address and data registers of both ports have no reset, and reset acts
  // only on the chip selects. An address bit cleared a little later than the
  // select could otherwise steer a write to a word of another set.
  always_ff @(posedge clk) begin
    read_address <= stream_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n <= 1'b1;
    end else begin
      read_select_n <= !row_read;
    end
  end

  // top mask register
  always_ff @(posedge clk) begin
    if (mask_capture) begin
      mask_row <= read_data;
    end
  end

  // port 0 access
  assign access_row = access_address[10:3];
  assign collision = access_write && row_read && access_row == stream_address;

  always_ff @(posedge clk) begin
    if (access_start) begin
      address <= access_row;
      access_sram <= access_address[2:0];
      write_data <= access_wdata;
      write_n <= !access_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= '1;
      held <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= !(&select_n);
      // A held write goes in on the next edge, when port 1 reads another
      // row or none, so one cycle is always enough.
      held <= access_start && collision;
      if (access_start && !collision) begin
        select_n <= ~(SRAMS'(1) << access_address[2:0]);
      end else if (held) begin
        select_n <= ~(SRAMS'(1) << access_sram);
      end else begin
        select_n <= '1;
      end
    end
  end

  assign access_rdata = access_data[access_sram];

  // memories, SRAM m holding row bits 32m+31 to 32m
  mask_sram u_mask_sram0 (
    .clk    (clk),
    .csb0   (select_n[0]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[0]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[0 * SRAM_WIDTH +: SRAM_WIDTH])
  );

  mask_sram u_mask_sram1 (
    .clk    (clk),
    .csb0   (select_n[1]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[1]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[1 * SRAM_WIDTH +: SRAM_WIDTH])
  );

  mask_sram u_mask_sram2 (
    .clk    (clk),
    .csb0   (select_n[2]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[2]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[2 * SRAM_WIDTH +: SRAM_WIDTH])
  );

  mask_sram u_mask_sram3 (
    .clk    (clk),
    .csb0   (select_n[3]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[3]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[3 * SRAM_WIDTH +: SRAM_WIDTH])
  );

  mask_sram u_mask_sram4 (
    .clk    (clk),
    .csb0   (select_n[4]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[4]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[4 * SRAM_WIDTH +: SRAM_WIDTH])
  );

  mask_sram u_mask_sram5 (
    .clk    (clk),
    .csb0   (select_n[5]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[5]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[5 * SRAM_WIDTH +: SRAM_WIDTH])
  );

  mask_sram u_mask_sram6 (
    .clk    (clk),
    .csb0   (select_n[6]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[6]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[6 * SRAM_WIDTH +: SRAM_WIDTH])
  );

  mask_sram u_mask_sram7 (
    .clk    (clk),
    .csb0   (select_n[7]),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (access_data[7]),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data[7 * SRAM_WIDTH +: SRAM_WIDTH])
  );

endmodule
