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

  logic        core_rst_sync_n;
  logic        fit_clk;
  logic        access_load;
  logic        access_clk;
  logic        settings_load;
  logic        settings_clk;
  logic        queue_load;
  logic        queue_clk;
  logic        step_load;
  logic        step_clk;

  // lane boundary, lane N in bits N
  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [8:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic         ctl_run;
  logic [3:0]   adv_member;
  logic [3:0]   adv_ready;
  logic [3:0]   adv_step;
  logic [3:0]   adv_frame;
  logic [3:0]   adv_reset;
  logic [3:0]   fit_valid;
  logic [63:0]  fit_position;
  logic [111:0] fit_sum_early;
  logic [111:0] fit_sum_peak;
  logic [111:0] fit_sum_late;

  // registers
  logic         run_request;
  logic [3:0]   lane_enable;
  logic [15:0]  step_timeout;
  logic [31:0]  weight;
  logic [15:0]  gain_offset;
  logic [15:0]  gain_rate;
  logic [15:0]  gain_freq_offset;
  logic [15:0]  gain_freq_rate;
  logic [47:0]  freq_base;
  logic         align_write;
  logic         flags_write;
  logic         frame_number_write;
  logic [15:0]  write_data;
  logic [3:0]   deskew_write;
  logic [7:0]   deskew_value;

  // step and control
  logic [3:0]   aligned;
  logic [7:0]   lane_state;
  logic [7:0]   lane_flags;
  logic [15:0]  frame_number;
  logic         frame_step;
  logic [3:0]   frame_use;
  logic         restart;
  logic         stop;
  logic         run_settled;
  logic         records_open;
  logic         capture;
  logic [15:0]  capture_frame;
  logic [3:0]   capture_use;
  logic         fit_clock_enable;

  // remote queue
  logic         pop;
  logic         head_present;
  logic [63:0]  head_data;
  logic [15:0]  accepted_count;
  logic [15:0]  discarded_count;

  // fit, multiplier and loop
  logic               fit_request;
  logic signed [47:0] fit_operand;
  logic [15:0]        fit_gain;
  logic               fit_grant;
  logic               fit_product_valid;
  logic               fit_pending;
  logic signed [63:0] product;
  logic               loop_issue;
  logic signed [47:0] loop_operand;
  logic [15:0]        loop_gain;
  logic               local_ready;
  logic               local_valid;
  logic signed [33:0] local_time;
  logic [15:0]        local_frame;
  logic               local_taken;
  logic               fit_busy;
  logic               loop_busy;
  logic               frame_done;
  logic signed [47:0] theta;
  logic signed [31:0] rho;
  logic [15:0]        used_count;
  logic [15:0]        dropped_count;
  logic [15:0]        steer_count;
  logic [15:0]        frame_done_count;

  // the top's two chains are stitched in layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[13:12];
  assign scan_out[13:12] = 2'b00;

  // core reset
  ttp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // lane partitions
  ttp_lane u_lane0 (
    .lane_clk      (lane_clk0),
    .lane_rst_n    (lane_rst_n0),
    .lane_data     (lane_data0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .ctl_run       (ctl_run),
    .adv_member    (adv_member[0]),
    .adv_ready     (adv_ready[0]),
    .adv_step      (adv_step[0]),
    .adv_frame     (adv_frame[0]),
    .adv_reset     (adv_reset[0]),
    .fit_valid     (fit_valid[0]),
    .fit_position  (fit_position[15:0]),
    .fit_sum_early (fit_sum_early[27:0]),
    .fit_sum_peak  (fit_sum_peak[27:0]),
    .fit_sum_late  (fit_sum_late[27:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2:0]),
    .scan_out      (scan_out[2:0])
  );

  ttp_lane u_lane1 (
    .lane_clk      (lane_clk1),
    .lane_rst_n    (lane_rst_n1),
    .lane_data     (lane_data1),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .ctl_run       (ctl_run),
    .adv_member    (adv_member[1]),
    .adv_ready     (adv_ready[1]),
    .adv_step      (adv_step[1]),
    .adv_frame     (adv_frame[1]),
    .adv_reset     (adv_reset[1]),
    .fit_valid     (fit_valid[1]),
    .fit_position  (fit_position[31:16]),
    .fit_sum_early (fit_sum_early[55:28]),
    .fit_sum_peak  (fit_sum_peak[55:28]),
    .fit_sum_late  (fit_sum_late[55:28]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:3]),
    .scan_out      (scan_out[5:3])
  );

  ttp_lane u_lane2 (
    .lane_clk      (lane_clk2),
    .lane_rst_n    (lane_rst_n2),
    .lane_data     (lane_data2),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .ctl_run       (ctl_run),
    .adv_member    (adv_member[2]),
    .adv_ready     (adv_ready[2]),
    .adv_step      (adv_step[2]),
    .adv_frame     (adv_frame[2]),
    .adv_reset     (adv_reset[2]),
    .fit_valid     (fit_valid[2]),
    .fit_position  (fit_position[47:32]),
    .fit_sum_early (fit_sum_early[83:56]),
    .fit_sum_peak  (fit_sum_peak[83:56]),
    .fit_sum_late  (fit_sum_late[83:56]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8:6]),
    .scan_out      (scan_out[8:6])
  );

  ttp_lane u_lane3 (
    .lane_clk      (lane_clk3),
    .lane_rst_n    (lane_rst_n3),
    .lane_data     (lane_data3),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .ctl_run       (ctl_run),
    .adv_member    (adv_member[3]),
    .adv_ready     (adv_ready[3]),
    .adv_step      (adv_step[3]),
    .adv_frame     (adv_frame[3]),
    .adv_reset     (adv_reset[3]),
    .fit_valid     (fit_valid[3]),
    .fit_position  (fit_position[63:48]),
    .fit_sum_early (fit_sum_early[111:84]),
    .fit_sum_peak  (fit_sum_peak[111:84]),
    .fit_sum_late  (fit_sum_late[111:84]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:9]),
    .scan_out      (scan_out[11:9])
  );

  // register port
  ttp_top_regs u_regs (
    .clk                (core_clk),
    .access_clk         (access_clk),
    .settings_clk       (settings_clk),
    .rst_n              (core_rst_sync_n),
    .access_load        (access_load),
    .settings_load      (settings_load),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .run_request        (run_request),
    .lane_enable        (lane_enable),
    .step_timeout       (step_timeout),
    .weight             (weight),
    .gain_offset        (gain_offset),
    .gain_rate          (gain_rate),
    .gain_freq_offset   (gain_freq_offset),
    .gain_freq_rate     (gain_freq_rate),
    .freq_base          (freq_base),
    .align_write        (align_write),
    .flags_write        (flags_write),
    .frame_number_write (frame_number_write),
    .write_data         (write_data),
    .deskew_write       (deskew_write),
    .deskew_value       (deskew_value),
    .running            (ctl_run),
    .aligned            (aligned),
    .lane_state         (lane_state),
    .lane_flags         (lane_flags),
    .frame_number       (frame_number),
    .local_time         (local_time),
    .theta              (theta),
    .rho                (rho),
    .accepted_count     (accepted_count),
    .used_count         (used_count),
    .dropped_count      (dropped_count),
    .discarded_count    (discarded_count),
    .steer_count        (steer_count),
    .frame_done_count   (frame_done_count)
  );

  // common step and membership
  ttp_top_step u_step (
    .clk                (core_clk),
    .event_clk          (step_clk),
    .rst_n              (core_rst_sync_n),
    .event_load         (step_load),
    .adv_ready          (adv_ready),
    .adv_frame          (adv_frame),
    .adv_reset          (adv_reset),
    .adv_step           (adv_step),
    .adv_member         (adv_member),
    .lane_enable        (lane_enable),
    .step_timeout       (step_timeout),
    .align_write        (align_write),
    .flags_write        (flags_write),
    .frame_number_write (frame_number_write),
    .write_data         (write_data),
    .deskew_write       (deskew_write),
    .deskew_value       (deskew_value),
    .run_settled        (run_settled),
    .aligned            (aligned),
    .lane_state         (lane_state),
    .lane_flags         (lane_flags),
    .frame_number       (frame_number),
    .frame_step         (frame_step),
    .frame_use          (frame_use)
  );

  // run and stop
  ttp_top_control u_control (
    .clk           (core_clk),
    .fit_clk       (fit_clk),
    .rst_n         (core_rst_sync_n),
    .run_request   (run_request),
    .frame_step    (frame_step),
    .frame_number  (frame_number),
    .frame_use     (frame_use),
    .aligned       (aligned),
    .engine_busy   (fit_busy || loop_busy),
    .frame_done    (frame_done),
    .running       (ctl_run),
    .restart       (restart),
    .stop          (stop),
    .run_settled   (run_settled),
    .records_open  (records_open),
    .capture       (capture),
    .capture_frame (capture_frame),
    .capture_use   (capture_use),
    .clock_enable  (fit_clock_enable)
  );

  // remote records
  ttp_top_remote u_remote (
    .clk             (core_clk),
    .queue_clk       (queue_clk),
    .rst_n           (core_rst_sync_n),
    .queue_load      (queue_load),
    .running         (ctl_run),
    .stop            (stop),
    .rmt_valid       (rmt_valid),
    .rmt_data        (rmt_data),
    .rmt_ready       (rmt_ready),
    .pop             (pop),
    .head_present    (head_present),
    .head_data       (head_data),
    .accepted_count  (accepted_count),
    .discarded_count (discarded_count)
  );

  // Register access, settings, remote queue and step event branches, clocked
  // in the cycles that load them. The access and settings branches also run
  // while the core reset is low, so that registers with a reset value other
  // than zero take it at a clock edge too: a simulator that starts every
  // register at zero sees no falling reset edge to act on.
  ttp_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (access_load | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  ttp_clock_gate u_settings_gate (
    .clk         (core_clk),
    .enable      (settings_load | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  ttp_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  ttp_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // fit and loop branch, clocked only while running or busy
  ttp_clock_gate u_fit_clock_gate (
    .clk         (core_clk),
    .enable      (fit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  ttp_top_fit u_fit (
    .clk               (fit_clk),
    .rst_n             (core_rst_sync_n),
    .capture           (capture),
    .capture_use       (capture_use),
    .capture_frame     (capture_frame),
    .fit_valid         (fit_valid),
    .fit_position      (fit_position),
    .fit_sum_early     (fit_sum_early),
    .fit_sum_peak      (fit_sum_peak),
    .fit_sum_late      (fit_sum_late),
    .weight            (weight),
    .mul_request       (fit_request),
    .mul_operand       (fit_operand),
    .mul_gain          (fit_gain),
    .mul_grant         (fit_grant),
    .mul_product_valid (fit_product_valid),
    .mul_pending       (fit_pending),
    .mul_product       (product[31:0]),
    .local_ready       (local_ready),
    .local_valid       (local_valid),
    .local_time        (local_time),
    .local_frame       (local_frame),
    .local_taken       (local_taken),
    .busy              (fit_busy)
  );

  ttp_top_multiplier u_multiplier (
    .clk               (fit_clk),
    .rst_n             (core_rst_sync_n),
    .loop_issue        (loop_issue),
    .loop_operand      (loop_operand),
    .loop_gain         (loop_gain),
    .fit_request       (fit_request),
    .fit_operand       (fit_operand),
    .fit_gain          (fit_gain),
    .fit_grant         (fit_grant),
    .fit_product_valid (fit_product_valid),
    .fit_pending       (fit_pending),
    .product           (product)
  );

  ttp_top_loop u_loop (
    .clk              (fit_clk),
    .rst_n            (core_rst_sync_n),
    .running          (ctl_run),
    .restart          (restart),
    .records_open     (records_open),
    .local_ready      (local_ready),
    .local_valid      (local_valid),
    .local_time       (local_time),
    .local_frame      (local_frame),
    .local_taken      (local_taken),
    .head_present     (head_present),
    .head_data        (head_data),
    .pop              (pop),
    .gain_offset      (gain_offset),
    .gain_rate        (gain_rate),
    .gain_freq_offset (gain_freq_offset),
    .gain_freq_rate   (gain_freq_rate),
    .freq_base        (freq_base),
    .mul_issue        (loop_issue),
    .mul_operand      (loop_operand),
    .mul_gain         (loop_gain),
    .mul_result       (product[63:16]),
    .steer_word       (steer_word),
    .steer_valid      (steer_valid),
    .theta            (theta),
    .rho              (rho),
    .used_count       (used_count),
    .dropped_count    (dropped_count),
    .steer_count      (steer_count),
    .frame_done_count (frame_done_count),
    .frame_done       (frame_done),
    .busy             (loop_busy)
  );

endmodule
