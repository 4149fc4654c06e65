`timescale 1ns/1ps
// Shift through all eight scan chains of track_core at once
module scan_shift_tb;

  localparam real PERIOD_NS = 50.0;
  // scan_in changes just after the rising edge at the pin, which the
  // falling-edge head register of each chain is there to absorb
  localparam real INPUT_DELAY_NS = 1.0;
  localparam real SAMPLE_NS = 45.0;
  localparam int CHAINS = 8;
  localparam int RESET_CYCLES = 8;
  localparam int MARKER_AT = 16;
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int MARGIN = 64;
  localparam int MAX_REPORTS = 8;

  // chain lengths traced from the netlists
  localparam int CYCLES [CHAINS] = '{`SCAN_CYCLES_0, `SCAN_CYCLES_1, `SCAN_CYCLES_2, `SCAN_CYCLES_3,
                                     `SCAN_CYCLES_4, `SCAN_CYCLES_5, `SCAN_CYCLES_6, `SCAN_CYCLES_7};
  localparam bit INVERTED [CHAINS] = '{`SCAN_INVERTED_0, `SCAN_INVERTED_1, `SCAN_INVERTED_2, `SCAN_INVERTED_3,
                                       `SCAN_INVERTED_4, `SCAN_INVERTED_5, `SCAN_INVERTED_6, `SCAN_INVERTED_7};

  // ports
  logic clk_ref = 1'b0;
  logic test_clk = 1'b0;
  logic [5:0] pll_cfg = 6'd0;
  logic pll_lock;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // Bit k of a chain's stream: 0011 repeated, in a phase of the chain's own,
  // and a marker at a place of the chain's own, so that neither a wrong
  // length nor two chains crossed go unseen
  function automatic logic stream_bit(int chain, int k);
    int marker_at = MARKER_AT + 8 * chain;
    if (k >= marker_at && k < marker_at + 8)
      return MARKER[7 - (k - marker_at)];
    return ((k + chain) % 4) >= 2;
  endfunction

  int longest;
  int total;
  int errors = 0;
  int misplaced = 0;
  int reports = 0;
  logic [7:0] seen [];

  initial begin
    longest = 0;
    foreach (CYCLES[chain])
      if (CYCLES[chain] > longest)
        longest = CYCLES[chain];
    total = longest + MARKER_AT + 8 * CHAINS + MARGIN;
    seen = new[total];

    // initial reset, then rst_n stays high: in test mode it drives the core reset directly
    repeat (RESET_CYCLES) begin
      #(PERIOD_NS / 2.0) test_clk = 1'b1;
      #(PERIOD_NS / 2.0) test_clk = 1'b0;
    end
    rst_n = 1'b1;
    repeat (2) begin
      #(PERIOD_NS / 2.0) test_clk = 1'b1;
      #(PERIOD_NS / 2.0) test_clk = 1'b0;
    end

    // shift: a rising edge, the inputs 1 ns later, the outputs sampled before the next edge
    for (int cycle = 0; cycle < total; cycle++) begin
      test_clk = 1'b1;
      #(INPUT_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      #(PERIOD_NS / 2.0 - INPUT_DELAY_NS);
      test_clk = 1'b0;
      #(SAMPLE_NS - PERIOD_NS / 2.0);
      seen[cycle] = scan_out;
      #(PERIOD_NS - SAMPLE_NS);
    end

    // every output bit from the chain's length on is the input delayed by exactly that length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int chain_errors = 0;
      automatic int marker_cycle = 0;
      automatic bit marker_found = 1'b0;
      for (int cycle = CYCLES[chain]; cycle < total; cycle++) begin
        automatic logic expected = stream_bit(chain, cycle - CYCLES[chain]) ^ INVERTED[chain];
        if (seen[cycle][chain] !== expected) begin
          chain_errors++;
          if (reports < MAX_REPORTS) begin
            $display("scan_out[%0d] cycle %0d: %b, expected %b", chain, cycle, seen[cycle][chain], expected);
            reports++;
          end
        end
      end

      // Search only from the traced length on. Before it the output still holds
      // the chain's reset contents, which can contain the marker.
      for (int cycle = CYCLES[chain]; cycle + 8 <= total && !marker_found; cycle++) begin
        logic [7:0] window;
        for (int bit_index = 0; bit_index < 8; bit_index++)
          window[7 - bit_index] = seen[cycle + bit_index][chain] ^ INVERTED[chain];
        if (window === MARKER) begin
          marker_found = 1'b1;
          marker_cycle = cycle - MARKER_AT - 8 * chain;
        end
      end
      if (!marker_found)
        $display("scan chain %0d: %0d cycles traced, marker not back, %0d of %0d bits wrong", chain,
                 CYCLES[chain], chain_errors, total - CYCLES[chain]);
      else
        $display("scan chain %0d: %0d cycles traced, marker back after %0d, %0d of %0d bits wrong", chain,
                 CYCLES[chain], marker_cycle, chain_errors, total - CYCLES[chain]);
      if (!marker_found || marker_cycle != CYCLES[chain])
        misplaced++;
      errors += chain_errors;
    end

    if (errors == 0 && misplaced == 0) begin
      $display("scan shift check: PASS (%0d chains, %0d shift cycles)", CHAINS, total);
    end else begin
      $display("scan shift check: FAIL (%0d bits wrong, marker misplaced on %0d of %0d chains)",
               errors, misplaced, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
