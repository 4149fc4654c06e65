// Handshake properties of the register port, with the master and the mask reader as assumptions
module reg_port_check
  import track_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        aligned,
  input logic        frame_error,
  input logic        token,
  input logic [2:0]  overflow_sectors,
  input logic        access_done,
  input logic [31:0] access_rdata
);

  // longest wait from a request to its acknowledge: two synchronizer stages,
  // a mask access of at most four cycles, the read data and the acknowledge
  localparam int ACK_BOUND = 10;
  localparam int ACCESS_BOUND = 4;

  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  enable;
  logic                  resync;
  logic [SET_BITS-1:0]   active_set;
  logic [COUNT_BITS-1:0] min_layers;
  logic                  access_start;
  logic                  access_write;
  logic [10:0]           access_address;
  logic [31:0]           access_wdata;

  core_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .resync           (resync),
    .active_set       (active_set),
    .min_layers       (min_layers),
    .aligned          (aligned),
    .frame_error      (frame_error),
    .token            (token),
    .overflow_sectors (overflow_sectors),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  logic       past_valid = 1'b0;
  logic       served = 1'b0;
  logic       pending = 1'b0;
  logic [4:0] ack_wait = '0;
  logic [2:0] access_wait = '0;
  logic [1:0] request_age = '0;
  logic       register_access;

  assign register_access = u_registers.start;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // the proof starts in reset; later resets may come at any time
  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // master: the four-phase rule, with the bundle held from the request's rise
  // until the acknowledge has fallen
  always_ff @(posedge clk) begin
    if (past_valid) begin
      if ((reg_req && !$past(reg_req))) begin
        assume (!$past(reg_ack));
      end
      if ((!reg_req && $past(reg_req))) begin
        assume ($past(reg_ack));
      end
      if ($past(reg_req) || $past(reg_ack)) begin
        assume (reg_write == $past(reg_write));
        assume (reg_addr == $past(reg_addr));
        assume (reg_wdata == $past(reg_wdata));
      end
    end
  end

  // mask reader: an access ends within ACCESS_BOUND cycles, and only then
  always_ff @(posedge clk) begin
    if (!rst_n || access_done) begin
      pending <= 1'b0;
      access_wait <= '0;
    end else if (access_start) begin
      pending <= 1'b1;
      access_wait <= '0;
    end else if (pending) begin
      access_wait <= access_wait + 3'd1;
    end
  end

  always_comb begin
    if (!pending) begin
      assume (!access_done);
    end
    assume (access_wait < ACCESS_BOUND);
  end

  // how long the request has been high in this reset period, up to two cycles
  always_ff @(posedge clk) begin
    if (!rst_n || !reg_req) begin
      request_age <= '0;
    end else if (request_age != 2'd2) begin
      request_age <= request_age + 2'd1;
    end
  end

  // one access per request until its acknowledge has fallen, unless a reset repeats it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else if (register_access) begin
      served <= 1'b1;
    end else if (!reg_req && !reg_ack) begin
      served <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_req || reg_ack) begin
      ack_wait <= '0;
    end else begin
      ack_wait <= ack_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid && rst_n) begin
      // an access starts only on a synchronized request, once
      if (register_access) begin
        assert (request_age == 2'd2);
        assert (!served);
        assert (!reg_ack);
      end

      // the acknowledge answers a request and falls only once it is dropped
      if (reg_ack) begin
        assert (served);
      end
      if ($past(rst_n) && (!reg_ack && $past(reg_ack))) begin
        assert (!$past(reg_req));
      end
      if ($past(rst_n) && (reg_ack && !$past(reg_ack))) begin
        assert ($past(reg_req));
      end

      // every request is answered in bounded time
      assert (ack_wait <= ACK_BOUND);

      // read data stands still while acknowledged
      if ($past(rst_n) && $past(reg_ack) && reg_ack) begin
        assert (reg_rdata == $past(reg_rdata));
      end

      // acknowledged reads of ID and writes of CONTROL
      if ($past(rst_n) && (reg_ack && !$past(reg_ack)) && !reg_write && reg_addr == ADDR_ID) begin
        assert (reg_rdata == ID_VALUE);
      end
      if ($past(rst_n) && (reg_ack && !$past(reg_ack)) && reg_write && reg_addr == ADDR_CONTROL) begin
        assert (enable == reg_wdata[0]);
        assert (active_set == reg_wdata[7:2]);
        assert (min_layers == reg_wdata[11:8]);
      end
    end
  end

  // the interesting cases are reachable
  always_ff @(posedge clk) begin
    if (past_valid && rst_n) begin
      cover ((!reg_ack && $past(reg_ack)));
      cover (reg_ack && access_write && access_address == 11'h7ff);
    end
  end

endmodule
