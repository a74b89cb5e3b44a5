// Lane registers and the forwarded register access from the top.
// Requests are registered on entry and served one at a time. Template accesses
// wait for a cycle in which the correlator does not read the template, and a
// HIST_DATA_LO read waits until the frame's own history access is over. The
// request is ignored for two cycles after each acknowledge, since it may still
// be high there through the registers on both sides. A rise of run or of
// membership restarts the average. The request sequence and the run state sit
// on a control branch, the request fields and read data on an access branch,
// and the settings, averaging state and status on a settings branch, each
// clocked only in the cycles that can load it. A template word or the low half
// of a history record lands in the lane's register that the correlator or the
// update shares, the high half in history_high, and the port answers a cycle later.
module ttp_lane_regs #(
  parameter int LAGS = ttp_lane_pkg::LAGS
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        access_clk,
  input  logic        settings_clk,
  input  logic        rst_n,
  output logic        access_load,
  output logic        settings_load,

  // register access
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // run and membership state
  input  logic        ctl_run,
  input  logic        member,
  output logic        run,
  output logic        run_delayed,
  output logic        member_delayed,
  output logic        restart,

  // settings
  output logic [7:0]  deskew,
  output logic [9:0]  template_length,
  output logic [15:0] predict,
  output logic [15:0] frame_words,
  output logic [8:0]  average_count,
  output logic [4:0]  sum_shift,
  output logic [3:0]  centre,
  output logic [8:0]  count,
  output logic [7:0]  frame_slot,

  // events
  input  logic [3:0]  drop_delta,
  input  logic        drop_event,
  input  logic        underflow_set,
  input  logic        short_set,
  input  logic        clamp_set,
  input  logic        edge_set,

  // frame-end update
  input  logic        update_busy,
  input  logic        commit,
  input  logic        commit_predict_write,
  input  logic [15:0] commit_predict,
  input  logic [3:0]  commit_centre,
  input  logic [8:0]  commit_count,
  input  logic        commit_record,

  // template SRAM
  input  logic        template_busy,
  output logic        template_go,
  output logic        template_write,
  output logic [7:0]  template_addr,
  output logic [31:0] template_wdata,
  output logic        template_fetch,
  input  logic [31:0] template_word,
  output logic        template_pending,

  // history SRAM
  input  logic        history_busy,
  output logic        history_go,
  output logic [7:0]  history_addr,
  input  logic [63:32] history_rdata,
  output logic        history_fetch,
  input  logic [31:0] record_low,
  output logic        history_pending
);

  localparam logic [7:0] DESKEW          = 8'h00;
  localparam logic [7:0] TEMPLATE_LENGTH = 8'h01;
  localparam logic [7:0] PREDICT         = 8'h02;
  localparam logic [7:0] AVERAGE_COUNT   = 8'h03;
  localparam logic [7:0] SUM_SHIFT       = 8'h04;
  localparam logic [7:0] FRAME_WORDS     = 8'h05;
  localparam logic [7:0] LANE_STATUS     = 8'h06;
  localparam logic [7:0] OVERFLOW_COUNT  = 8'h07;
  localparam logic [7:0] CENTRE          = 8'h08;
  localparam logic [7:0] HIST_INDEX      = 8'h09;
  localparam logic [7:0] HIST_DATA_LO    = 8'h0a;
  localparam logic [7:0] HIST_DATA_HI    = 8'h0b;
  localparam logic [7:0] FRAME_INDEX     = 8'h0c;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_TEMPLATE_READ,
    OP_TEMPLATE_WRITE,
    OP_HISTORY_READ
  } op_t;

  logic        req;
  logic        request_start;
  logic        write;
  logic [8:0]  addr;
  logic [31:0] wdata;
  logic        ack_d1;
  logic        ack_d2;
  op_t         op;
  logic        fetch_template;
  logic        fetch_history;
  logic        deliver_template;
  logic        deliver_history;
  logic        history_fetch_clk;
  logic        control_load;
  logic        control_clk;
  logic        take;
  logic        is_template;
  logic        is_history_read;
  logic        reg_access;
  logic        reg_write;
  logic [31:0] read_value;
  logic        respond;
  logic [31:0] response;

  logic [6:0]  status;
  logic [6:0]  status_set;
  logic        clamp_seen;
  logic        deskew_clamped_set;
  logic [6:0]  status_clear;
  logic [15:0] overflow_count;
  logic [16:0] overflow_sum;
  logic [7:0]  history_index;
  logic [31:0] history_high;
  logic        rejected_set;
  logic        predict_written;
  logic        average_written;
  logic        count_cleared;
  logic        predict_pending;
  logic        count_pending;
  logic [15:0] frame_index;
  logic        status_event;

  // The request sequence and the run and membership state load only while a
  // request is up or under way, or while run, member or their copies differ,
  // so their clock stops between accesses. In every other cycle each of these
  // registers would load the value it holds.
  assign control_load = cfg_req | req | (op != OP_NONE) | fetch_template | fetch_history | deliver_template
                      | deliver_history | cfg_ack | ack_d1 | ack_d2 | (ctl_run ^ run) | (run ^ run_delayed)
                      | (member ^ member_delayed) | ~rst_n;

  ttp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // request registers
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= cfg_req;
    end
  end

  // The top holds the fields from the rise of cfg_req until the acknowledge,
  // so they are taken once, in the first cycle of the request.
  assign request_start = cfg_req & ~req;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      addr  <= '0;
      wdata <= '0;
    end else if (request_start) begin
      write <= cfg_write;
      addr  <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // decode
  assign take            = req & (op == OP_NONE) & ~fetch_template & ~fetch_history & ~deliver_template
                         & ~deliver_history & ~cfg_ack & ~ack_d1 & ~ack_d2;
  assign is_template     = ~addr[8];
  assign is_history_read = addr[8] & (addr[7:0] == HIST_DATA_LO) & ~write;
  assign reg_access      = take & addr[8] & ~is_history_read;
  assign reg_write       = reg_access & write;
  assign rejected_set    = take & is_template & write & run;

  // SRAM accesses
  assign template_go      = ((op == OP_TEMPLATE_READ) | (op == OP_TEMPLATE_WRITE)) & ~template_busy;
  assign template_write   = (op == OP_TEMPLATE_WRITE);
  assign template_addr    = addr[7:0];
  assign template_wdata   = wdata;
  assign template_pending = (op == OP_TEMPLATE_READ) | (op == OP_TEMPLATE_WRITE);
  assign history_go       = (op == OP_HISTORY_READ) & ~history_busy;
  assign history_addr     = history_index;
  assign history_pending  = (op == OP_HISTORY_READ);

  // read values
  always_comb begin
    read_value = '0;
    case (addr[7:0])
      DESKEW:          read_value = {24'd0, deskew};
      TEMPLATE_LENGTH: read_value = {22'd0, template_length};
      PREDICT:         read_value = {16'd0, predict};
      AVERAGE_COUNT:   read_value = {23'd0, average_count};
      SUM_SHIFT:       read_value = {27'd0, sum_shift};
      FRAME_WORDS:     read_value = {16'd0, frame_words};
      LANE_STATUS:     read_value = {25'd0, status};
      OVERFLOW_COUNT:  read_value = {16'd0, overflow_count};
      CENTRE:          read_value = {15'd0, count, 4'd0, centre};
      HIST_INDEX:      read_value = {24'd0, history_index};
      HIST_DATA_HI:    read_value = history_high;
      FRAME_INDEX:     read_value = {16'd0, frame_index};
      default:         read_value = '0;
    endcase
  end

  // acknowledge and read data, at most one source a cycle
  always_comb begin
    respond  = 1'b0;
    response = '0;
    if (take) begin
      if (is_template) begin
        respond = write & run;
      end else if (!is_history_read) begin
        respond  = 1'b1;
        response = write ? 32'd0 : read_value;
      end
    end
    if (template_go && (op == OP_TEMPLATE_WRITE)) begin
      respond = 1'b1;
    end
    if (deliver_template) begin
      respond  = 1'b1;
      response = template_word;
    end
    if (deliver_history) begin
      respond  = 1'b1;
      response = record_low;
    end
  end

  // access sequence
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      op               <= OP_NONE;
      fetch_template   <= 1'b0;
      fetch_history    <= 1'b0;
      deliver_template <= 1'b0;
      deliver_history  <= 1'b0;
      cfg_ack          <= 1'b0;
      ack_d1           <= 1'b0;
      ack_d2           <= 1'b0;
    end else begin
      ack_d1           <= cfg_ack;
      ack_d2           <= ack_d1;
      cfg_ack          <= respond;
      fetch_template   <= 1'b0;
      fetch_history    <= 1'b0;
      deliver_template <= fetch_template;
      deliver_history  <= fetch_history;
      if (take) begin
        if (is_template) begin
          if (!(write && run)) begin
            op <= write ? OP_TEMPLATE_WRITE : OP_TEMPLATE_READ;
          end
        end else if (is_history_read) begin
          op <= OP_HISTORY_READ;
        end
      end
      if (template_go) begin
        op             <= OP_NONE;
        fetch_template <= (op == OP_TEMPLATE_READ);
      end
      if (history_go) begin
        op            <= OP_NONE;
        fetch_history <= 1'b1;
      end
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (respond) begin
      cfg_rdata <= response;
    end
  end

  // SRAM read data. The template word and the low half of a history record
  // land in the lane's registers that the correlator and the update share.
  assign template_fetch = fetch_template;
  assign history_fetch  = fetch_history;

  ttp_clock_gate u_history_fetch_gate (
    .clk         (clk),
    .enable      (fetch_history),
    .test_enable (test_enable),
    .gated_clk   (history_fetch_clk)
  );

  always_ff @(posedge history_fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_high <= '0;
    end else begin
      history_high <= history_rdata[63:32];
    end
  end

  // run and membership state
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      run_delayed    <= 1'b0;
      member_delayed <= 1'b0;
    end else begin
      run            <= ctl_run;
      run_delayed    <= run;
      member_delayed <= member;
    end
  end

  assign restart = (run & ~run_delayed) | (member & ~member_delayed);

  assign frame_slot = frame_index[7:0];

  // settings, clamped on write
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew          <= 8'd0;
      template_length <= 10'd2;
      average_count   <= 9'd1;
      sum_shift       <= 5'd0;
      frame_words     <= 16'd512;
      history_index   <= 8'd0;
    end else if (reg_write) begin
      case (addr[7:0])
        DESKEW: begin
          deskew <= (wdata > 32'd192) ? 8'd192 : wdata[7:0];
        end
        TEMPLATE_LENGTH: begin
          template_length <= (wdata < 32'd2) ? 10'd2 : ((wdata > 32'd512) ? 10'd512 : wdata[9:0]);
        end
        AVERAGE_COUNT: begin
          average_count <= (wdata < 32'd1) ? 9'd1 : ((wdata > 32'd256) ? 9'd256 : wdata[8:0]);
        end
        SUM_SHIFT: begin
          sum_shift <= (wdata > 32'd17) ? 5'd17 : wdata[4:0];
        end
        FRAME_WORDS: begin
          frame_words <= (wdata < 32'd512) ? 16'd512 : ((wdata > 32'd32768) ? 16'd32768 : wdata[15:0]);
        end
        HIST_INDEX: begin
          history_index <= wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // PREDICT, centre and count. A written p stays out of the guard band after
  // the mark, so a window never opens before the previous frame's update is
  // committed.
  localparam logic [31:0] PREDICT_LOW = 32'(LAGS / 2 + 32);

  assign predict_written = reg_write & (addr[7:0] == PREDICT);
  assign average_written = reg_write & (addr[7:0] == AVERAGE_COUNT);
  assign count_cleared   = restart | predict_written | average_written;

  // A PREDICT write from the window's last word up to the frame-end commit
  // wins over the p that the update commits. Any restart of the average in
  // that span also outlasts the commit, so k stays 0.
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      predict         <= 16'd256;
      predict_pending <= 1'b0;
      count_pending   <= 1'b0;
      centre          <= '0;
      count           <= '0;
      frame_index     <= '0;
    end else begin
      if (commit) begin
        predict_pending <= 1'b0;
        count_pending   <= 1'b0;
      end else if (update_busy) begin
        predict_pending <= predict_pending | predict_written;
        count_pending   <= count_pending | count_cleared;
      end
      if (predict_written) begin
        predict <= (wdata < PREDICT_LOW) ? 16'(PREDICT_LOW) : ((wdata > 32'hffff) ? 16'hffff : wdata[15:0]);
      end else if (commit && commit_predict_write && !predict_pending) begin
        predict <= commit_predict;
      end
      if (commit) begin
        centre <= commit_centre;
      end
      if (count_cleared || (commit && count_pending)) begin
        count <= '0;
      end else if (commit) begin
        count <= commit_count;
      end
      if (commit && commit_record) begin
        frame_index <= frame_index + 16'd1;
      end
    end
  end

  // status and lost words
  // A DESKEW write that stores 192 for a larger value sets deskew_clamped.
  assign clamp_seen         = clamp_set & ~predict_pending & ~predict_written;
  assign deskew_clamped_set = reg_write & (addr[7:0] == DESKEW) & (wdata > 32'd192);
  assign status_set   = {deskew_clamped_set, rejected_set, short_set, edge_set, clamp_seen, underflow_set,
                         (drop_delta != 4'd0)};
  assign status_clear = (reg_write && (addr[7:0] == LANE_STATUS)) ? wdata[6:0] : 7'd0;
  assign overflow_sum = 17'(overflow_count) + 17'(drop_delta);

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      status         <= '0;
      overflow_count <= '0;
    end else begin
      status         <= (status & ~status_clear) | status_set;
      overflow_count <= overflow_sum[16] ? 16'hffff : overflow_sum[15:0];
    end
  end

  // Access branch clock: a request starting, or a cycle that can answer one.
  // A template write waits for its SRAM cycle with the branch open, so that the
  // enable never depends on the correlator's read. Every term is a register or
  // a short decode of registers, but for cfg_req, which comes straight from the
  // top's register.
  assign access_load = request_start | reg_access | rejected_set | (op == OP_TEMPLATE_WRITE)
                     | deliver_template | deliver_history;

  // Settings branch clock: a register write or a rejected template write, a
  // restart or frame-end commit, or a status event. The clamp and edge bits
  // are only set at a commit.
  assign status_event  = underflow_set | short_set | drop_event;
  assign settings_load = reg_write | rejected_set | restart | commit | status_event;

endmodule
