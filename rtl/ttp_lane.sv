// Lane partition: capture, elastic buffer, correlator, peak and history
module ttp_lane #(
  parameter int LAGS = 6
) (
  // lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [25:0] lane_data,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,

  // register access from the top
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // run and common step
  input  logic        ctl_run,
  input  logic        adv_member,
  output logic        adv_ready,
  input  logic        adv_step,
  output logic        adv_frame,
  output logic        adv_reset,

  // frame result
  output logic        fit_valid,
  output logic [15:0] fit_position,
  output logic [27:0] fit_sum_early,
  output logic [27:0] fit_sum_peak,
  output logic [27:0] fit_sum_late,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 3'b000;

endmodule
