// Time-transfer processor top: four lanes, fit, loop and register port
module ttp_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [25:0] lane_data0,
  input  logic [25:0] lane_data1,
  input  logic [25:0] lane_data2,
  input  logic [25:0] lane_data3,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // remote records
  input  logic        rmt_valid,
  input  logic [63:0] rmt_data,
  output logic        rmt_ready,

  // steering word
  output logic [79:0] steer_word,
  output logic        steer_valid,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out
);

endmodule
