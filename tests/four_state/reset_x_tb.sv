`timescale 1ns/1ps
// Control outputs of track_core known from reset on, every register starting unknown
module reset_x_tb;

  localparam real REF_NS = 47.168;
  localparam real CORE_NS = REF_NS / 4.0;
  localparam int RESET_CHECK_FROM = 3;
  localparam int LOCK_TIMEOUT = 40;
  localparam int RUN_CYCLES = 256;
  localparam int MAX_REPORTS = 12;

  // ports
  logic clk_ref = 1'b0;
  logic test_clk = 1'b0;
  logic [5:0] pll_cfg = 6'd0;
  logic pll_lock;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] hit_data = '0;
  logic hit_valid = 1'b0;
  logic hit_start = 1'b0;
  logic [15:0] west_rx_data = '0;
  logic [15:0] east_rx_data = '0;
  logic [15:0] west_tx_data;
  logic [15:0] east_tx_data;
  logic [63:0] trk_data;
  logic [3:0] trk_valid;
  logic trk_start;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  track_core dut (
    .clk_ref(clk_ref),
    .pll_cfg(pll_cfg),
    .pll_lock(pll_lock),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_start(hit_start),
    .west_rx_data(west_rx_data),
    .east_rx_data(east_rx_data),
    .west_tx_data(west_tx_data),
    .east_tx_data(east_tx_data),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_start(trk_start),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference clock
  always #(REF_NS / 2.0) clk_ref = !clk_ref;

  // One sample a core cycle, three quarters into it. The PLL's core edges
  // are in phase with clk_ref, so the samples follow the reference rather
  // than a core clock that a netlist may have renamed.
  event sample;

  always @(posedge clk_ref) begin
    #(0.75 * CORE_NS);
    ->sample;
    repeat (3) begin
      #(CORE_NS);
      ->sample;
    end
  end

  // check
  string phase = "start";
  bit checking = 1'b0;
  int unsigned reset_cycles = 0;
  int unsigned run_cycles = 0;
  int unsigned unknown_cycles = 0;
  int unsigned reports = 0;

  function automatic bit known(string name, logic [63:0] value, int width);
    string bits = "";
    if (!$isunknown(value)) begin
      return 1'b1;
    end
    if (reports < MAX_REPORTS) begin
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, $sformatf("%b", value[i])};
      end
      $display("%0.3f ns %s: %s = %0d'b%s", $realtime, phase, name, width, bits);
    end
    reports++;
    return 1'b0;
  endfunction

  // reg_rdata is not reset by the specification and is left out.
  always @(sample) begin
    if (checking && run_cycles < RUN_CYCLES) begin
      bit clean;
      clean = known("reg_ack", reg_ack, 1);
      clean &= known("trk_valid", trk_valid, 4);
      clean &= known("trk_start", trk_start, 1);
      clean &= known("pll_lock", pll_lock, 1);
      clean &= known("west_tx_data", west_tx_data, 16);
      clean &= known("east_tx_data", east_tx_data, 16);
      clean &= known("trk_data", trk_data, 64);
      if (!clean) begin
        unknown_cycles++;
      end
      if (phase == "reset") begin
        reset_cycles++;
      end else begin
        run_cycles++;
      end
    end
  end

  // sequence
  initial begin
    int refs;
    bit locked;

    // Checks start at the third reference edge. The PLL clocks the core
    // from the second, so every reset register has seen a core edge in
    // reset by then.
    repeat (RESET_CHECK_FROM) @(posedge clk_ref);
    phase = "reset";
    checking = 1'b1;

    // lock
    locked = 1'b0;
    for (refs = RESET_CHECK_FROM; refs < LOCK_TIMEOUT && !locked; refs++) begin
      @(posedge clk_ref);
      locked = pll_lock === 1'b1;
    end

    // rst_n is released mid-cycle one reference period after LOCK. The
    // reset synchronizer then holds the core for two more core edges, which
    // the run checks cover.
    if (locked) begin
      @(posedge clk_ref);
      #(0.4 * CORE_NS);
      rst_n = 1'b1;
      phase = "run";
      wait (run_cycles == RUN_CYCLES);
    end
    checking = 1'b0;

    // result
    $display("reset: %0d core cycles checked, run: %0d, cycles with an unknown output: %0d",
             reset_cycles, run_cycles, unknown_cycles);
    $display("reg_rdata, not checked: %b", reg_rdata);
    if (!locked) begin
      $display("four-state reset check: FAIL (no PLL lock after %0d reference periods)", LOCK_TIMEOUT);
      $error("no PLL lock");
    end else if (unknown_cycles != 0 || reset_cycles == 0 || run_cycles != RUN_CYCLES) begin
      $display("four-state reset check: FAIL");
      $error("control output unknown");
    end else begin
      $display("four-state reset check: PASS");
    end
    $finish;
  end

endmodule
