// Scan shift of the routed netlist: every chain is flushed, then a walking one and set patterns are shifted through
`timescale 1ns/1ps

module ttp_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 14;
`else
  localparam int CHAINS = 3;
`endif
  // longer than any chain of either level (1,495 flops at the top)
  localparam int SPAN = 2048;
  localparam int CYCLES = 4 * SPAN;

  logic              test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int                expected [CHAINS];
  int                errors = 0;

`ifdef SCAN_TOP
  ttp_top dut (
    .core_clk    (test_clock),
    .core_rst_n  (1'b1),
    .lane_clk0   (test_clock),
    .lane_clk1   (test_clock),
    .lane_clk2   (test_clock),
    .lane_clk3   (test_clock),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .lane_data0  (26'd0),
    .lane_data1  (26'd0),
    .lane_data2  (26'd0),
    .lane_data3  (26'd0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .rmt_valid   (1'b0),
    .rmt_data    (64'd0),
    .rmt_ready   (),
    .steer_word  (),
    .steer_valid (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  ttp_lane dut (
    .core_clk      (test_clock),
    .core_rst_n    (1'b1),
    .lane_clk      (test_clock),
    .lane_rst_n    (1'b1),
    .lane_data     (26'd0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (9'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .ctl_run       (1'b0),
    .adv_member    (1'b0),
    .adv_ready     (),
    .adv_step      (1'b0),
    .adv_frame     (),
    .adv_reset     (),
    .fit_valid     (),
    .fit_position  (),
    .fit_sum_early (),
    .fit_sum_peak  (),
    .fit_sum_late  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // the 40 ns test clock on every root
  always #20 test_clock = ~test_clock;

  // patterns: a flush of zeros, a walking one, alternating bits, then a fixed pseudo-random stream
  initial begin
    static logic [31:0] lfsr = 32'hACE1_2468;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < SPAN) pattern[t][c] = 1'b0;
        else if (t == SPAN) pattern[t][c] = 1'b1;
        else if (t < 2 * SPAN) pattern[t][c] = 1'b0;
        else if (t < 3 * SPAN) pattern[t][c] = (t + c) % 2 == 1;
        else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[t][c] = lfsr[0];
        end
      end
    end
  end

  // drive after the falling edge, sample just before the rising one
  initial begin
    for (int c = 0; c < CHAINS; c++)
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), expected[c])) begin
        $display("SCAN FAIL no length given for chain %0d", c);
        $finish;
      end
    @(negedge test_clock);
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = pattern[t];
      @(negedge test_clock);
      seen[t] = scan_out;
    end
    check();
    $finish;
  end

  // seen[t] holds the output after t + 1 rising edges, so a chain of L flops gives seen[t] = pattern[t - L + 1]
  task automatic check();
    for (int c = 0; c < CHAINS; c++) begin
      int length = -1;
      int bad = 0;
      for (int t = SPAN; t < 2 * SPAN; t++)
        if (seen[t][c] === 1'b1) begin
          length = t - SPAN + 1;
          break;
        end
      if (length < 0) begin
        $display("SCAN FAIL chain %0d: the walking one never came out (expected after %0d cycles)", c, expected[c]);
        errors++;
        continue;
      end
      for (int t = SPAN; t < CYCLES; t++)
        if (seen[t][c] !== pattern[t - length + 1][c]) begin
          if (bad < 5)
            $display("SCAN FAIL chain %0d cycle %0d: out %b, in %b", c, t, seen[t][c], pattern[t - length + 1][c]);
          bad++;
        end
      $display("SCAN chain %0d length %0d expected %0d mismatches %0d", c, length, expected[c], bad);
      if (bad > 0 || length != expected[c]) errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d chains", errors);
  endtask

endmodule
