// Lane partition: capture, elastic buffer, correlator, peak and history
module ttp_lane #(
  parameter int LAGS = ttp_lane_pkg::LAGS
) (
  // lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [25:0] lane_data,

  // core side
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out
);

  // capture and write side
  logic        buffer_write_en;
  logic [7:0]  buffer_write_addr;
  logic [31:0] buffer_write_data;
  logic [8:0]  write_gray;
  logic [3:0]  drop_gray;
  logic        write_live;

  // read side and step
  logic [8:0]  read_gray;
  logic        buffer_read_en;
  logic [7:0]  buffer_read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] buffer_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        member;
  logic        word_valid;
  logic [24:0] word;
  logic        underflow_set;
  logic [3:0]  drop_delta;
  logic        drop_event;
  logic [14:0] present_delay;

  // settings and run state
  logic        run;
  logic        run_delayed;
  logic        member_delayed;
  logic        restart;
  logic        correlate;
  logic [7:0]  deskew;
  logic [9:0]  template_length;
  logic [15:0] predict;
  logic [15:0] frame_words;
  logic [8:0]  average_count;
  logic [4:0]  sum_shift;
  logic [3:0]  centre;
  logic [8:0]  count;
  logic [7:0]  frame_slot;

  // clocks
  logic        core_gate_en;
  logic        gated_clk;
  logic        access_load;
  logic        access_clk;
  logic        settings_load;
  logic        settings_clk;
  logic        word_gate_en;
  logic        word_clk;
  logic        template_clk;
  logic        history_clk;
  logic        template_word_clk;
  logic        record_clk;

  // template SRAM
  logic        correlator_read;
  logic [7:0]  correlator_addr;
  logic        reg_template_go;
  logic        reg_template_write;
  logic [7:0]  reg_template_addr;
  logic [31:0] reg_template_wdata;
  logic        template_pending;
  logic        template_en;
  logic [7:0]  template_addr;
  logic [31:0] template_rdata;
  logic        correlator_load;
  logic        reg_template_fetch;
  logic [31:0] template_word;

  // history SRAM
  logic        frame_history_read;
  logic        frame_history_write;
  logic [7:0]  frame_history_addr;
  logic [63:0] frame_history_wdata;
  logic        history_busy;
  logic        reg_history_go;
  logic [7:0]  reg_history_addr;
  logic        history_pending;
  logic        history_en;
  logic [7:0]  history_addr;
  logic [63:0] history_rdata;
  logic        update_load;
  logic        reg_history_fetch;
  logic [31:0] record_low;

  // correlator, peak and update
  logic [LAGS-1:0][36:0] sums;
  logic [LAGS-1:0][19:0] scaled;
  logic        sums_ready;
  logic        window_last;
  logic        window_end;
  logic        frame_done;
  logic [15:0] frame_predict;
  logic        short_set;
  logic        peak_ready;
  logic [3:0]  peak_lag;
  logic        peak_edge;
  logic        correlator_active;
  logic        peak_active;
  logic        history_active;
  logic        commit;
  logic        commit_predict_write;
  logic [15:0] commit_predict;
  logic [3:0]  commit_centre;
  logic [8:0]  commit_count;
  logic        commit_record;
  logic        clamp_set;
  logic        edge_set;

  // chains are stitched after placement
  assign scan_out = 3'b000;

  // lane clock side
  ttp_lane_capture u_capture (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lane_data  (lane_data),
    .read_gray  (read_gray),
    .write_en   (buffer_write_en),
    .write_addr (buffer_write_addr),
    .write_data (buffer_write_data),
    .write_gray (write_gray),
    .drop_gray  (drop_gray),
    .write_live (write_live)
  );

  // elastic buffer
  ttp_sram_2p256x32 u_buffer_sram (
    .wr_clk  (lane_clk),
    .wr_en   (buffer_write_en),
    .wr_addr (buffer_write_addr),
    .wr_data (buffer_write_data),
    .rd_clk  (core_clk),
    .rd_en   (buffer_read_en),
    .rd_addr (buffer_read_addr),
    .rd_data (buffer_read_data)
  );

  ttp_lane_buffer u_buffer (
    .clk           (core_clk),
    .word_clk      (word_clk),
    .status_clk    (settings_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .write_gray    (write_gray),
    .drop_gray     (drop_gray),
    .write_live    (write_live),
    .read_gray     (read_gray),
    .read_en       (buffer_read_en),
    .read_addr     (buffer_read_addr),
    .read_data     (buffer_read_data[24:0]),
    .adv_member    (adv_member),
    .adv_step      (adv_step),
    .adv_ready     (adv_ready),
    .adv_frame     (adv_frame),
    .adv_reset     (adv_reset),
    .deskew        (deskew),
    .member        (member),
    .word_valid    (word_valid),
    .word          (word),
    .underflow_set (underflow_set),
    .drop_delta    (drop_delta),
    .drop_event    (drop_event)
  );

  // fit outputs load 16 cycles after adv_frame
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      present_delay <= '0;
    end else begin
      present_delay <= {present_delay[13:0], adv_frame};
    end
  end

  // lane registers
  ttp_lane_regs #(
    .LAGS (LAGS)
  ) u_regs (
    .clk                  (core_clk),
    .test_enable          (scan_en),
    .access_clk           (access_clk),
    .settings_clk         (settings_clk),
    .rst_n                (core_rst_n),
    .access_load          (access_load),
    .settings_load        (settings_load),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .ctl_run              (ctl_run),
    .member               (member),
    .run                  (run),
    .run_delayed          (run_delayed),
    .member_delayed       (member_delayed),
    .restart              (restart),
    .deskew               (deskew),
    .template_length      (template_length),
    .predict              (predict),
    .frame_words          (frame_words),
    .average_count        (average_count),
    .sum_shift            (sum_shift),
    .centre               (centre),
    .count                (count),
    .frame_slot           (frame_slot),
    .drop_delta           (drop_delta),
    .drop_event           (drop_event),
    .underflow_set        (underflow_set),
    .short_set            (short_set),
    .clamp_set            (clamp_set),
    .edge_set             (edge_set),
    .update_busy          (window_last | peak_active | history_active),
    .commit               (commit),
    .commit_predict_write (commit_predict_write),
    .commit_predict       (commit_predict),
    .commit_centre        (commit_centre),
    .commit_count         (commit_count),
    .commit_record        (commit_record),
    .template_busy        (correlator_read),
    .template_go          (reg_template_go),
    .template_write       (reg_template_write),
    .template_addr        (reg_template_addr),
    .template_wdata       (reg_template_wdata),
    .template_fetch       (reg_template_fetch),
    .template_word        (template_word),
    .template_pending     (template_pending),
    .history_busy         (history_busy),
    .history_go           (reg_history_go),
    .history_addr         (reg_history_addr),
    .history_rdata        (history_rdata[63:32]),
    .history_fetch        (reg_history_fetch),
    .record_low           (record_low),
    .history_pending      (history_pending)
  );

  // Clock gates. The core branch stays on for one cycle after run falls, so
  // the correlator sees it stop, and while any frame-end work or a fit load
  // is still due. The correlator only starts a cycle after the gate opens. After
  // a join it also starts a cycle after the restart, so words still in flight
  // from before a short absence never reach it.
  assign core_gate_en = run | run_delayed | correlator_active | peak_active | history_active | present_delay[14];
  assign correlate    = run & run_delayed & member & member_delayed;

  ttp_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The register block has three gated branches, each running only in the
  // cycles that load one of its registers: access (request fields and read
  // data), settings (settings, averaging state, status bits and lost-word
  // count) and, inside the block, control (request sequence, run and
  // membership state). All three also run while the core reset is low, so
  // that registers with a nonzero reset value take it at a clock edge, since a
  // simulator that starts every register at zero sees no falling reset edge.
  ttp_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (access_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  ttp_clock_gate u_settings_gate (
    .clk         (core_clk),
    .enable      (settings_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // The word's samples only need loading when the core branch can take them a
  // cycle later, so this gate opens on the core enable and on its terms one
  // cycle ahead: ctl_run, which run copies, and the fit-load delay line. The
  // delay line shares the gate, which opens from each frame mark until it is
  // empty.
  assign word_gate_en = core_gate_en | ctl_run | adv_frame | (present_delay != 15'd0);

  ttp_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_gate_en),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  ttp_clock_gate u_template_gate (
    .clk         (core_clk),
    .enable      (core_gate_en | template_pending),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  ttp_clock_gate u_history_gate (
    .clk         (core_clk),
    .enable      (core_gate_en | history_pending),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // template SRAM
  assign template_en   = correlator_read | reg_template_go;
  assign template_addr = correlator_read ? correlator_addr : reg_template_addr;

  ttp_sram_1p256x32 u_template (
    .clk   (template_clk),
    .en    (template_en),
    .write (reg_template_go & reg_template_write),
    .addr  (template_addr),
    .wdata (reg_template_wdata),
    .rdata (template_rdata)
  );

  // history SRAM
  assign history_en   = frame_history_read | frame_history_write | reg_history_go;
  assign history_addr = (frame_history_read | frame_history_write) ? frame_history_addr : reg_history_addr;

  ttp_sram_1p256x64 u_history (
    .clk   (history_clk),
    .en    (history_en),
    .write (frame_history_write),
    .addr  (history_addr),
    .wdata (frame_history_wdata),
    .rdata (history_rdata)
  );

  // SRAM read registers, with no logic before them. The template word and the
  // low half of a history record land in one register each, which the
  // correlator or the update shares with the register port. The high half still
  // lands in two, old_high in the update and history_high in the register block.
  ttp_clock_gate u_template_word_gate (
    .clk         (core_clk),
    .enable      (correlator_load | reg_template_fetch),
    .test_enable (scan_en),
    .gated_clk   (template_word_clk)
  );

  always_ff @(posedge template_word_clk) begin
    template_word <= template_rdata;
  end

  ttp_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (update_load | reg_history_fetch),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_low <= history_rdata[31:0];
  end

  // The shared read registers are only correct while the register block waits
  // for the correlator and the update. Simulation checks that here, and
  // synthesis leaves it out.
`ifndef SYNTHESIS
  template_word_turns: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(correlator_load && reg_template_fetch))
    else $error("template_word loaded by the correlator and the register port at one edge");

  record_low_turns: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    reg_history_fetch |-> !update_load && !u_history_update.span)
    else $error("record_low loaded by the register port in the update's span or on its load edge");
`endif

  // gated core branch
  ttp_lane_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk             (gated_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enable          (correlate),
    .predict         (predict),
    .template_length (template_length),
    .word_valid      (word_valid),
    .word            (word),
    .template_read   (correlator_read),
    .template_addr   (correlator_addr),
    .template_load   (correlator_load),
    .template_word   (template_word),
    .sums            (sums),
    .sums_ready      (sums_ready),
    .window_last     (window_last),
    .window_end      (window_end),
    .frame_done      (frame_done),
    .frame_predict   (frame_predict),
    .short_set       (short_set),
    .active          (correlator_active)
  );

  ttp_lane_peak #(
    .LAGS (LAGS)
  ) u_peak (
    .clk        (gated_clk),
    .rst_n      (core_rst_n),
    .sums_ready (sums_ready),
    .sums       (sums),
    .sum_shift  (sum_shift),
    .scaled     (scaled),
    .peak_ready (peak_ready),
    .peak_lag   (peak_lag),
    .peak_edge  (peak_edge),
    .active     (peak_active)
  );

  ttp_lane_history #(
    .LAGS (LAGS)
  ) u_history_update (
    .clk                  (gated_clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .window_last          (window_last),
    .window_end           (window_end),
    .frame_done           (frame_done),
    .frame_predict        (frame_predict),
    .peak_ready           (peak_ready),
    .scaled               (scaled),
    .peak_lag             (peak_lag),
    .peak_edge            (peak_edge),
    .centre               (centre),
    .count                (count),
    .average_count        (average_count),
    .frame_index          (frame_slot),
    .predict              (predict),
    .frame_words          (frame_words),
    .template_length      (template_length),
    .history_read         (frame_history_read),
    .history_write        (frame_history_write),
    .history_addr         (frame_history_addr),
    .history_wdata        (frame_history_wdata),
    .history_rdata        (history_rdata[59:32]),
    .record_load          (update_load),
    .record_low           (record_low),
    .history_busy         (history_busy),
    .commit               (commit),
    .commit_predict_write (commit_predict_write),
    .commit_predict       (commit_predict),
    .commit_centre        (commit_centre),
    .commit_count         (commit_count),
    .commit_record        (commit_record),
    .clamp_set            (clamp_set),
    .edge_set             (edge_set),
    .present              (present_delay[14]),
    .restart              (restart),
    .fit_valid            (fit_valid),
    .fit_position         (fit_position),
    .fit_sum_early        (fit_sum_early),
    .fit_sum_peak         (fit_sum_peak),
    .fit_sum_late         (fit_sum_late),
    .active               (history_active)
  );

endmodule
