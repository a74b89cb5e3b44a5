// Top-level testbench of ttp_top: clocks, the block and the bench class
`timescale 1ns/1ps

module ttp_tb;

  import ttp_bench_pkg::*;

  ttp_tb_if pins ();
  ttp_bench bench;

  ttp_top dut (
    .core_clk    (pins.core_clk),
    .core_rst_n  (pins.core_rst_n),
    .lane_clk0   (pins.lane_clk[0]),
    .lane_clk1   (pins.lane_clk[1]),
    .lane_clk2   (pins.lane_clk[2]),
    .lane_clk3   (pins.lane_clk[3]),
    .lane_rst_n0 (pins.lane_rst_n[0]),
    .lane_rst_n1 (pins.lane_rst_n[1]),
    .lane_rst_n2 (pins.lane_rst_n[2]),
    .lane_rst_n3 (pins.lane_rst_n[3]),
    .lane_data0  (pins.lane_data[0]),
    .lane_data1  (pins.lane_data[1]),
    .lane_data2  (pins.lane_data[2]),
    .lane_data3  (pins.lane_data[3]),
    .reg_req     (pins.reg_req),
    .reg_write   (pins.reg_write),
    .reg_addr    (pins.reg_addr),
    .reg_wdata   (pins.reg_wdata),
    .reg_ack     (pins.reg_ack),
    .reg_rdata   (pins.reg_rdata),
    .rmt_valid   (pins.rmt_valid),
    .rmt_data    (pins.rmt_data),
    .rmt_ready   (pins.rmt_ready),
    .steer_word  (pins.steer_word),
    .steer_valid (pins.steer_valid),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (14'd0),
    .scan_out    (pins.scan_out)
  );

  bit configured = 0;

  initial begin
    pins.core_clk = 1'b0;
    pins.core_rst_n = 1'b0;
    pins.reg_req = 1'b0;
    pins.reg_write = 1'b0;
    pins.reg_addr = '0;
    pins.reg_wdata = '0;
    pins.rmt_valid = 1'b0;
    pins.rmt_data = '0;
    for (int i = 0; i < 4; i++) begin
      pins.lane_clk[i] = 1'b0;
      pins.lane_rst_n[i] = 1'b0;
      pins.lane_data[i] = '0;
    end
    bench = new();
    bench.vif = pins;
    bench.configure();
    configured = 1;
    bench.start();
  end

  // clocks
  initial begin
    wait (configured);
    forever begin
      #(bench.period_ns / 2.0) pins.core_clk = 1'b1;
      #(bench.period_ns / 2.0) pins.core_clk = 1'b0;
    end
  end

  always @(posedge pins.core_clk) bench.core_cycle++;
  always @(negedge pins.core_clk) bench.core_negedge();

  for (genvar i = 0; i < 4; i++) begin : lane_side
    initial begin
      wait (configured);
      #(bench.lane_phase_ns[i]);
      forever begin
        pins.lane_clk[i] = 1'b1;
        #(bench.lane_period_ns / 2.0 + bench.lane_stretch_ns[i]);
        bench.lane_stretch_ns[i] = 0.0;
        pins.lane_clk[i] = 1'b0;
        #(bench.lane_period_ns / 2.0);
      end
    end

    // The word goes to the pins from here, not through the bench's virtual interface, where each write would
    // cost the simulator another evaluation pass at every lane edge.
    always @(negedge pins.lane_clk[i]) begin
      bench.lane_negedge(i, $realtime);
      pins.lane_data[i] = bench.lane_data_out[i];
    end
  end

endmodule
