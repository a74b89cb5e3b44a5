// Pins of ttp_top as the testbench drives and samples them
`timescale 1ns/1ps

interface ttp_tb_if;
  logic        core_clk;
  logic        lane_clk [4];
  logic        core_rst_n;
  logic        lane_rst_n [4];
  logic [25:0] lane_data [4];
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rmt_valid;
  logic [63:0] rmt_data;
  logic        rmt_ready;
  logic [79:0] steer_word;
  logic        steer_valid;
  logic [13:0] scan_out;
endinterface
