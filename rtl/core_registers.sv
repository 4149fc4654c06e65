// Register port: four-phase handshake, control and status registers, and the
// path to the mask memories. The request is synchronized and the held address
// and data are used from the first cycle in which it is seen high. The read
// data is loaded one cycle before the acknowledge rises, and the acknowledge
// falls once the request is seen low.
module core_registers
  import track_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  enable,
  output logic                  resync,
  output logic [SET_BITS-1:0]   active_set,
  output logic [COUNT_BITS-1:0] min_layers,
  output logic [SECTORS-1:0]    sector_off,
  input  logic                  aligned,
  input  logic                  frame_error,
  input  logic                  token,
  input  logic [2:0]            overflow_sectors,
  output logic                  access_start,
  output logic                  access_write,
  output logic [10:0]           access_address,
  output logic [31:0]           access_wdata,
  input  logic                  access_done,
  input  logic [31:0]           access_rdata
);

  localparam logic [7:0] COUNT_LIMIT = 8'hff;

  typedef enum logic [1:0] {
    IDLE,
    MASK_WAIT,
    DONE,
    ACKNOWLEDGE
  } port_state_t;

  port_state_t state;
  logic        request;
  logic        start;
  logic        mask_access;
  logic        register_write;
  logic [31:0] read_value;
  logic [7:0]  frame_errors;
  logic [7:0]  overflows;
  logic [8:0]  overflow_sum;
  logic [31:0] crossings;

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reg_req),
    .data_out (request)
  );

  // decode
  assign mask_access = reg_addr[15:11] == ADDR_MASK_BASE[15:11];
  assign start = state == IDLE && request;
  assign register_write = start && !mask_access && reg_write;

  assign access_start = start && mask_access;
  assign access_write = reg_write;
  assign access_address = reg_addr[10:0];
  assign access_wdata = reg_wdata;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && mask_access) begin
            state <= MASK_WAIT;
          end else if (request) begin
            state <= DONE;
          end
        end
        MASK_WAIT: begin
          if (access_done) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= ACKNOWLEDGE;
          reg_ack <= 1'b1;
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {16'd0, sector_off, min_layers, active_set, 1'b0, enable};
      ADDR_STATUS: read_value = {31'd0, aligned};
      ADDR_FRAME_ERRORS: read_value = {24'd0, frame_errors};
      ADDR_OVERFLOWS: read_value = {24'd0, overflows};
      ADDR_CROSSINGS: read_value = crossings;
      default: read_value = 32'd0;
    endcase
  end

  // A mask word is taken on the rising edge after the macro's falling-edge
  // output, the same half-cycle path as the mask stream.
  always_ff @(posedge clk) begin
    if (start && !mask_access && !reg_write) begin
      reg_rdata <= read_value;
    end else if (state == MASK_WAIT && access_done && !reg_write) begin
      reg_rdata <= access_rdata;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      resync <= 1'b0;
      active_set <= '0;
      min_layers <= MIN_LAYERS_RESET;
      sector_off <= '0;
    end else begin
      resync <= register_write && reg_addr == ADDR_CONTROL && reg_wdata[1];
      if (register_write && reg_addr == ADDR_CONTROL) begin
        enable <= reg_wdata[0];
        active_set <= reg_wdata[7:2];
        min_layers <= reg_wdata[11:8];
        sector_off <= reg_wdata[15:12];
      end
    end
  end

  // counters, a write clears and wins over a count
  assign overflow_sum = {1'b0, overflows} + {6'd0, overflow_sectors};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else if (register_write && reg_addr == ADDR_FRAME_ERRORS) begin
      frame_errors <= '0;
    end else if (frame_error && frame_errors != COUNT_LIMIT) begin
      frame_errors <= frame_errors + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflows <= '0;
    end else if (register_write && reg_addr == ADDR_OVERFLOWS) begin
      overflows <= '0;
    end else if (overflow_sum[8]) begin
      overflows <= COUNT_LIMIT;
    end else begin
      overflows <= overflow_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossings <= '0;
    end else if (register_write && reg_addr == ADDR_CROSSINGS) begin
      crossings <= '0;
    end else if (token) begin
      crossings <= crossings + 32'd1;
    end
  end

endmodule
