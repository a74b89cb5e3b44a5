// Frame-end update: centre choice, history record, running sums, tracking of
// PREDICT, and the frame result. The oldest record is read when the window's
// last word reaches the correlator, so it is at hand when the sums update.
// The update takes four cycles after the peak search and commits the lane
// registers in the last one. A result then waits in one of two slots until
// the fit outputs load it, 16 cycles after the adv_frame that ends its frame.
module ttp_lane_history #(
  parameter int LAGS = ttp_lane_pkg::LAGS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // from the correlator and peak search
  input  logic                  window_last,
  input  logic                  window_end,
  input  logic                  frame_done,
  input  logic [15:0]           frame_predict,
  input  logic                  peak_ready,
  input  logic [LAGS-1:0][19:0] scaled,
  input  logic [3:0]            peak_lag,
  input  logic                  peak_edge,

  // lane registers
  input  logic [3:0]            centre,
  input  logic [8:0]            count,
  input  logic [8:0]            average_count,
  input  logic [7:0]            frame_index,
  input  logic [15:0]           predict,
  input  logic [15:0]           frame_words,
  input  logic [9:0]            template_length,

  // history SRAM, frame side
  output logic                  history_read,
  output logic                  history_write,
  output logic [7:0]            history_addr,
  output logic [63:0]           history_wdata,
  input  logic [59:32]          history_rdata,
  output logic                  record_load,
  input  logic [31:0]           record_low,
  output logic                  history_busy,

  // update of the lane registers
  output logic                  commit,
  output logic                  commit_predict_write,
  output logic [15:0]           commit_predict,
  output logic [3:0]            commit_centre,
  output logic [8:0]            commit_count,
  output logic                  commit_record,
  output logic                  clamp_set,
  output logic                  edge_set,

  // frame result
  input  logic                  present,
  input  logic                  restart,
  output logic                  fit_valid,
  output logic [15:0]           fit_position,
  output logic [27:0]           fit_sum_early,
  output logic [27:0]           fit_sum_peak,
  output logic [27:0]           fit_sum_late,

  output logic                  active
);

  localparam int HALF = LAGS / 2;

  typedef struct packed {
    logic        valid;
    logic [15:0] position;
    logic [27:0] early;
    logic [27:0] peak;
    logic [27:0] late;
  } result_t;

  logic               span;
  logic               old_ready;
  logic               old_clk;
  logic [59:32]       old_high;
  logic [59:0]        old_record;
  logic [8:0]         frame_count;
  logic [8:0]         frame_average;

  // choice of centre
  logic               count_zero;
  logic               skip;
  logic [3:0]         centre_pick;
  logic [19:0]        pick_early;
  logic [19:0]        pick_peak;
  logic [19:0]        pick_late;

  // update stages
  logic               sums_stage;
  logic               track_stage;
  logic               commit_stage;
  logic [63:0]        record;
  logic               record_ok;
  logic               zero_before;
  logic               full_before;
  logic [8:0]         count_before;
  logic               edge_seen;
  logic               skip_up;
  logic               skip_down;
  logic [3:0]         centre_chosen;
  logic [8:0]         count_after;
  logic signed [27:0] sum_early;
  logic signed [27:0] sum_peak;
  logic signed [27:0] sum_late;

  // tracking
  logic               early_big;
  logic               late_big;
  logic               moves;
  logic               toward_early;
  logic [3:0]         centre_step;
  logic               step_edge;
  logic               predict_up;
  logic               predict_down;
  logic [3:0]         centre_final;
  logic               restarts;
  logic               result_ok;
  logic [15:0]        predict_max;
  logic signed [17:0] predict_low;
  logic signed [17:0] predict_high;
  logic signed [17:0] predict_try;
  logic               clamp_acts;
  logic               predict_changes;

  // result slots
  result_t            result;
  result_t            slot_next;
  result_t            slot_due;
  logic               next_full;
  logic               due_full;
  logic               end_seen;
  logic               inflight;

  function automatic logic [19:0] pick(input logic [LAGS-1:0][19:0] values, input logic [3:0] lag);
    logic [19:0] value;
    value = '0;
    for (int j = 0; j < LAGS; j++) begin
      if (lag == 4'(j)) begin
        value = values[j];
      end
    end
    return value;
  endfunction

  function automatic logic signed [27:0] widen(input logic [19:0] value);
    return 28'($signed(value));
  endfunction

  // The update works on k and AVERAGE_COUNT as they stood at the window's
  // last word, so a register write during the update leaves its arithmetic
  // alone and only acts on what the update commits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count   <= '0;
      frame_average <= 9'd1;
    end else if (window_last) begin
      frame_count   <= count;
      frame_average <= average_count;
    end
  end

  // oldest record, read with the last word of the window
  assign history_read  = window_end;
  assign history_write = sums_stage & record_ok;
  assign history_addr  = window_end ? frame_index - frame_average[7:0] : frame_index;
  assign history_wdata = record;
  assign inflight      = window_end | span;
  assign history_busy  = inflight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span      <= 1'b0;
      old_ready <= 1'b0;
    end else begin
      old_ready <= window_end;
      if (window_end) begin
        span <= 1'b1;
      end else if (commit_stage) begin
        span <= 1'b0;
      end
    end
  end

  // The record arrives late in the cycle at 6.25 ns, so its register has a
  // clock that opens for the load instead of a multiplexer in front of it.
  // The low half is the lane's register that the register port shares, which
  // cannot load again before the update has used it, as the port's history
  // reads wait for the update.
  ttp_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_ready),
    .test_enable (test_enable),
    .gated_clk   (old_clk)
  );

  assign record_load = old_ready;

  always_ff @(posedge old_clk) begin
    old_high <= history_rdata;
  end

  assign old_record = {old_high, record_low};

  // step 1: centre
  assign count_zero  = (frame_count == 9'd0);
  assign skip        = count_zero & peak_edge;
  assign centre_pick = (count_zero && !peak_edge) ? peak_lag : centre;
  assign pick_early  = pick(scaled, centre_pick - 4'd1);
  assign pick_peak   = pick(scaled, centre_pick);
  assign pick_late   = pick(scaled, centre_pick + 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_stage    <= 1'b0;
      record_ok     <= 1'b0;
      zero_before   <= 1'b0;
      full_before   <= 1'b0;
      count_before  <= '0;
      edge_seen     <= 1'b0;
      skip_up       <= 1'b0;
      skip_down     <= 1'b0;
      centre_chosen <= '0;
    end else begin
      sums_stage <= peak_ready;
      if (peak_ready) begin
        record_ok     <= ~skip;
        zero_before   <= count_zero;
        full_before   <= (frame_count == frame_average);
        count_before  <= frame_count;
        edge_seen     <= peak_edge;
        skip_up       <= skip & (peak_lag != 4'd0);
        skip_down     <= skip & (peak_lag == 4'd0);
        centre_chosen <= centre_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_ready) begin
      record <= {centre_pick, pick_late, pick_peak, pick_early};
    end
  end

  // step 2: record and running sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_early   <= '0;
      sum_peak    <= '0;
      sum_late    <= '0;
      count_after <= '0;
      track_stage <= 1'b0;
    end else begin
      track_stage <= sums_stage;
      if (sums_stage && record_ok) begin
        sum_early <= (zero_before ? 28'sd0 : sum_early) + widen(record[19:0])
                     - (full_before ? widen(old_record[19:0]) : 28'sd0);
        sum_peak  <= (zero_before ? 28'sd0 : sum_peak) + widen(record[39:20])
                     - (full_before ? widen(old_record[39:20]) : 28'sd0);
        sum_late  <= (zero_before ? 28'sd0 : sum_late) + widen(record[59:40])
                     - (full_before ? widen(old_record[59:40]) : 28'sd0);
      end
      if (sums_stage) begin
        count_after <= zero_before ? 9'd1 : (full_before ? count_before : count_before + 9'd1);
      end
    end
  end

  // step 3: tracking
  assign early_big    = sum_early > sum_peak;
  assign late_big     = sum_late > sum_peak;
  assign moves        = record_ok & (early_big | late_big);
  assign toward_early = (sum_early >= sum_late);
  assign centre_step  = toward_early ? centre_chosen - 4'd1 : centre_chosen + 4'd1;
  assign step_edge    = (centre_step == 4'd0) | (centre_step == 4'(LAGS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_stage <= 1'b0;
      predict_up   <= 1'b0;
      predict_down <= 1'b0;
      centre_final <= '0;
      restarts     <= 1'b0;
      result_ok    <= 1'b0;
    end else begin
      commit_stage <= track_stage;
      if (track_stage) begin
        predict_up   <= skip_up | (moves & step_edge & ~toward_early);
        predict_down <= skip_down | (moves & step_edge & toward_early);
        centre_final <= (moves && !step_edge) ? centre_step : centre_chosen;
        restarts     <= ~record_ok | moves;
        result_ok    <= record_ok & ~edge_seen & ~moves;
      end
    end
  end

  // Upper bound of p from the settings of the cycle before. It is only read
  // at the commit, so it can follow the settings on this branch's clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_max <= '0;
    end else begin
      predict_max <= {frame_words[14:0], 1'b0} - 16'(template_length) - 16'(HALF) + 16'd1;
    end
  end

  // step 4: clamp and commit, above a 32-sample guard band after the mark
  assign predict_low     = 18'(HALF + 32);
  assign predict_high    = $signed({2'b00, predict_max});
  assign predict_try     = $signed({2'b00, predict}) + (predict_up ? 18'sd1 : 18'sd0) - (predict_down ? 18'sd1 : 18'sd0);
  assign clamp_acts      = (predict_try < predict_low) | (predict_try > predict_high);
  assign predict_changes = predict_up | predict_down | clamp_acts;

  assign commit               = commit_stage;
  assign commit_predict_write = predict_changes;
  assign commit_predict       = (predict_try < predict_low) ? 16'(HALF + 32)
                              : ((predict_try > predict_high) ? predict_max : predict_try[15:0]);
  assign commit_centre        = centre_final;
  assign commit_count         = (restarts || predict_changes) ? 9'd0 : count_after;
  assign commit_record        = record_ok;
  assign clamp_set            = commit_stage & clamp_acts;
  assign edge_set             = commit_stage & edge_seen;

  assign result = '{
    valid:    result_ok,
    position: frame_predict - 16'(HALF) + 16'(centre_final),
    early:    sum_early,
    peak:     sum_peak,
    late:     sum_late
  };

  // result slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      due_full  <= 1'b0;
      end_seen  <= 1'b0;
    end else if (restart) begin
      next_full <= 1'b0;
      due_full  <= 1'b0;
      end_seen  <= 1'b0;
    end else begin
      if (commit_stage) begin
        end_seen <= 1'b0;
      end else if (frame_done && inflight) begin
        end_seen <= 1'b1;
      end
      if (commit_stage && (end_seen || frame_done)) begin
        due_full <= 1'b1;
      end else if (frame_done && !inflight && next_full) begin
        due_full  <= 1'b1;
        next_full <= 1'b0;
      end else if (present) begin
        due_full <= 1'b0;
      end
      if (commit_stage && !end_seen && !frame_done) begin
        next_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_stage && (end_seen || frame_done)) begin
      slot_due <= result;
    end else if (frame_done && !inflight && next_full) begin
      slot_due <= slot_next;
    end
    if (commit_stage && !end_seen && !frame_done) begin
      slot_next <= result;
    end
  end

  // fit outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid     <= 1'b0;
      fit_position  <= '0;
      fit_sum_early <= '0;
      fit_sum_peak  <= '0;
      fit_sum_late  <= '0;
    end else if (present) begin
      fit_valid <= due_full & slot_due.valid;
      if (due_full && slot_due.valid) begin
        fit_position  <= slot_due.position;
        fit_sum_early <= slot_due.early;
        fit_sum_peak  <= slot_due.peak;
        fit_sum_late  <= slot_due.late;
      end
    end
  end

  assign active = window_end | span | old_ready | sums_stage | track_stage | commit_stage;

endmodule
