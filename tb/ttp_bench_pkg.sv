// Testbench of ttp_top as a class: stimulus, reference model and scoreboard, driving the pins through an interface
`timescale 1ns/1ps

package ttp_bench_pkg;

  import ttp_model_pkg::*;
  import ttp_source_pkg::*;

  localparam real LANE_PERIOD_NS = 8.0;
  localparam int  EST_CYCLES = 8;          // model's lane latency, for ordering its events only

  // A frame's history access starts within this many cycles of the core edge that follows the capture of the
  // word crediting its window's last word, and a HIST_DATA_LO read reaches the SRAM this long after its
  // request. The stated bound is 9 cycles, one of them a metastable synchronizer cycle that simulation never
  // shows, so the bench holds the access to 8.
  localparam int  HISTORY_ACCESS_CYCLES = 8;
  localparam int  HISTORY_READ_CYCLES = 4;

  // a member lane's buffer holds at most this many unread words, which bounds the steps queued at that edge
  localparam int  BUFFER_WORDS = 256;

  // A member whose lane goes silent must read out in LANE_STATE within STEP_TIMEOUT and this many core cycles
  // of the capture of its last valid word.
  localparam int  SILENT_OUT_CYCLES = 16;

  // In this design a lane's credit for a word can come in the cycle after the first core edge after the buffer
  // write of the word that credits it, or after a DESKEW write is performed, and the step follows the
  // last member's credit 2 cycles later. The bench places steps with it to aim its reads and writes.
  localparam int  CREDIT_AFTER_WRITE = 1;
  localparam int  STEP_AFTER_CREDIT = 2;

  // register map
  localparam bit [11:0] A_ID = 12'h000, A_CTRL = 12'h001, A_STATUS = 12'h002, A_LANE_ENABLE = 12'h003,
                        A_ALIGN = 12'h004, A_LANE_STATE = 12'h005, A_LANE_FLAGS = 12'h006,
                        A_STEP_TIMEOUT = 12'h007, A_FRAME_NUMBER = 12'h008, A_WEIGHT = 12'h010,
                        A_GAIN_OFFSET = 12'h018, A_GAIN_RATE = 12'h019, A_GAIN_FREQ_OFFSET = 12'h01A,
                        A_GAIN_FREQ_RATE = 12'h01B, A_FREQ_BASE_LO = 12'h020, A_FREQ_BASE_HI = 12'h021,
                        A_LOCAL_TIME_LO = 12'h028, A_LOCAL_TIME_HI = 12'h029, A_THETA_LO = 12'h02A,
                        A_THETA_HI = 12'h02B, A_RHO = 12'h02C, A_RMT_ACCEPTED = 12'h030, A_RMT_USED = 12'h031,
                        A_RMT_DROPPED = 12'h032, A_RMT_DISCARDED = 12'h033, A_STEER_COUNT = 12'h034,
                        A_FRAME_DONE_COUNT = 12'h035;
  localparam int L_DESKEW = 'h100, L_TEMPLATE_LENGTH = 'h101, L_PREDICT = 'h102, L_AVERAGE_COUNT = 'h103,
                 L_SUM_SHIFT = 'h104, L_FRAME_WORDS = 'h105, L_LANE_STATUS = 'h106, L_OVERFLOW_COUNT = 'h107,
                 L_CENTRE = 'h108, L_HIST_INDEX = 'h109, L_HIST_DATA_LO = 'h10A, L_HIST_DATA_HI = 'h10B,
                 L_FRAME_INDEX = 'h10C;

  localparam int OUT = 0, PENDING = 1, ALIGNED = 2;
  localparam int STOPPED = 0, RUNNING = 1, STOPPING = 2;

  class ttp_bench;

    virtual ttp_tb_if vif;

    // run settings
    string       test_name = "workload";
    longint      seed = 1;
    real         period_ns = 7.518;
    longint      core_period_ps = 7518;
    real         lane_period_ns = LANE_PERIOD_NS;
    bit          configured = 0;
    ttp_random   random;
    int          errors = 0;
    int          error_prints = 0;

    // model
    ttp_lane_model lane_model [4];
    ttp_top_model  top_model;
    ttp_lane_source source [4];

    // bench state
    longint      core_cycle = 0;
    real         lane_phase_ns [4];
    real         lane_stretch_ns [4];
    bit          reset_seen = 0;
    bit          reset_was_low = 0;
    bit          unwritten_read = 0;
    int          history_waits = 0;
    bit          checks_on = 0;
    int          lane_state [4];
    bit          lane_enabled [4];
    bit          sitting [4];          // joined while others stepped, not yet settled
    int          sit_steps [4] = '{default: -1};   // steps a sitting lane has left by a count the case gave, or -1
    int          join_deskew [4];      // its DESKEW at its join
    int          alone_left [4];       // words a joining lane has still to read alone
    int          read_alone [4];       // words it read alone
    bit          mark_alone [4];       // a frame mark among them
    bit          buffer_limit = 0;     // member buffers lose the words beyond BUFFER_WORDS
    int          words_lost [4] = '{default: 0};
    int          run_phase = STOPPED;
    bit          lanes_running = 0;
    bit          fn_known = 0;
    int          step_timeout = 32;

    // lane words on their way to the model, in arrival order
    typedef struct {
      lane_word_t  w;
      longint      capture_ps;
      longint      write_ps;      // exact, a lane cycle after the capture
    } lane_entry_t;
    lane_entry_t lane_fifo [4][$];
    lane_entry_t drained [4][$];       // an out lane's words that the model has passed, the latest last
    int          drain_lead [4];       // words passed by the model and not yet by the block's drain, or less than 0
    typedef struct {
      longint      cycle;
      int          lead;               // before the model's own passing in the cycle
      int          passed;
      int          seen;
    } drain_cycle_t;
    drain_cycle_t drain_history [4][$];
    logic [25:0] lane_data_out [4];        // driven on the pins by ttp_tb
    bit          write_open [4];
    bit          own_frames [4];
    int          lane_frame [4];
    longint      mark_credit_ps [4][int];     // capture of the word that credits the mark
    longint      last_credit_ps [4][int];     // capture of the word that credits the frame's last word
    longint      previous_credit_ps [4];
    longint      last_valid_ps [4];           // capture of the lane's last valid word, exact
    lane_frame_t lane_result [4][int];
    bit          aligned_at_start [4][int];
    longint      window_done_ps [4];
    int          fn_current = 0;
    int          fn_current_frame = -1;
    int          fn_of [int];
    longint      local_time_of [int];
    bit [7:0]    flags_model = 0;
    int          predict_frame [4] = '{default: -1};   // a PREDICT write that the model takes at this frame's mark
    int          predict_value [4];

    // the cycle of the block's last step, each lane's DESKEW before its last write and the first cycle with the
    // written value, and the last request cycle of a HIST_DATA_LO read that may return a record as it stood before
    // its frame's access, with the steps queued at that frame's crediting edge
    longint      step_cycle = 0;
    int          step_queue = 0;
    bit          step_members [4];
    int          deskew_before [4];
    longint      deskew_from [4] = '{default: -1};
    int          most_queued = 0;
    bit          queue_over = 0;
    longint      step_credit_edge;
    longint      old_record_until [4][256];
    int          old_record_queued [4][256];
    int          old_records_read = 0;
    int          reads_aimed = 0;
    int          reads_at_bound = 0;
    int          unqueued_at_bound = 0;

    // frames at the top
    longint      frame_step_ps [int];      // model's time of the frame step that starts frame g
    int          latest_frame = -1;
    int          deferred_frames [$];
    int          frame_done = 0;

    // steering words
    typedef struct {
      bit [79:0]   word;
      longint      cycle;
    } steer_seen_t;
    steer_seen_t steer_seen [$];
    bit [79:0]   steer_last = 0;
    bit          steer_valid_last = 0;
    int          steer_compared = 0;
    int          steer_frame_of [$];     // frame whose end made each expected word, or -1
    longint      steer_cycle_of_frame [int];
    longint      stop_seen_cycle = -1;

    // remote stream
    typedef struct {
      bit [63:0]   data;
      longint      not_before;
    } remote_item_t;
    remote_item_t remote_pending [$];
    bit          remote_hold = 0;
    bit          auto_records = 0;     // a record for every frame, sent early in the frame
    bit          hold_ports = 0;       // the test drives reg_req and rmt_valid itself
    int          remote_gap_percent = 20;
    bit          remote_transfer = 0;
    int          remote_moved = 0;
    int          ready_low_run = 0;

    // register port
    typedef struct {
      bit          write;
      bit [11:0]   addr;
      bit [31:0]   wdata;
    } reg_request_t;
    reg_request_t reg_queue [$];
    int          reg_issued = 0;
    int          reg_completed = 0;
    bit [31:0]   reg_result;
    longint      reg_ack_cycle;
    longint      reg_start_cycle;
    int          reg_phase = 0;
    int          reg_idle_percent = 30;

    // figures
    int          fig_fit = -1;
    int          fig_steer = -1;
    int          fig_lane = -1;
    longint      probe_first [int];      // acknowledge of the first read that showed the frame's number
    longint      probe_old [int];        // acknowledge of the last read before it
    longint      credit_edge [int];      // core edge after the earliest lane's credit of the mark
    longint      credit_capture_ps [int];  // that credit's capture at the pins, exact
    longint      aimed_ack [int];        // acknowledge of the read aimed at the largest latency so far
    longint      local_old [int];        // LOCAL_TIME_LO reads after the step, as probe_old and probe_first
    longint      local_new [int];
    longint      foreign_steer [int];    // another steering word near the step: the fit may have waited
    longint      step_low [int];         // frame step bounds that the ports allow
    longint      step_high [int];
    longint      steer_low [5], steer_high [5];   // frame step to steer_valid, by lanes with a result
    longint      local_low [5], local_high [5];   // frame step to the first LOCAL_TIME_LO read with the new value
    bit          steps_consistent = 1;
    int          lane_aim = -1;          // largest lane bound of the recent steps, where the probes aim
    longint      lane_negedge_ps [4];     // a recent falling edge of each lane clock, exact
    int          last_gap [int];         // cycles between the credits of a frame's last word and the next mark
    int          record_latency = -1;
    int          lanes_with_result [int];
    longint      trigger_cycle [$];      // accept cycle of the record behind each expected word, or -1

    // --------------------------------------------------------------------------
    // reporting

    function void fail(string what);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $display("MISMATCH t=%0.3f ns cycle %0d: %s", $realtime, core_cycle, what);
      end
    endfunction

    function void note(string what);
      $display("NOTE t=%0.3f ns: %s", $realtime, what);
    endfunction

    function longint now_ps();
      return longint'($realtime * 1000.0);
    endfunction

    // taken once from period_ns, since the model asks for it many times a cycle
    function longint period_ps();
      return core_period_ps;
    endfunction

    // --------------------------------------------------------------------------
    // lane driver: a word each lane cycle, captured at the next rising edge

    function void lane_negedge(int i, real at_ns);
      lane_word_t w;
      lane_entry_t e;
      int k;
      longint at_ps = longint'(at_ns * 1000.0 + 0.5);

      // the word captured at the last rising edge is written at the next one, which a stretch may have moved
      if (write_open[i] && lane_fifo[i].size() > 0) lane_fifo[i][lane_fifo[i].size() - 1].write_ps = at_ps + longint'(LANE_PERIOD_NS * 500.0);
      write_open[i] = 0;
      w = source[i].step();
      lane_data_out[i] = w.data;
      if (w.valid && buffer_limit && lane_state[i] != OUT && lane_fifo[i].size() >= BUFFER_WORDS) begin
        last_valid_ps[i] = at_ps + longint'(LANE_PERIOD_NS * 500.0);
        words_lost[i]++;
      end else if (w.valid) begin
        last_valid_ps[i] = at_ps + longint'(LANE_PERIOD_NS * 500.0);
        e.w = w;
        e.capture_ps = now_ps() + longint'(LANE_PERIOD_NS * 500.0);
        e.write_ps = at_ps + longint'(LANE_PERIOD_NS * 1500.0);
        lane_fifo[i].push_back(e);
        write_open[i] = 1;
        k = lane_fifo[i].size() - 1 - lane_model[i].deskew;
        if (k >= 0) begin
          if (lane_fifo[i][k].w.word == 0) begin
            mark_credit_ps[i][lane_fifo[i][k].w.frame] = e.capture_ps;
            if (lane_fifo[i][k].w.frame > 0) last_credit_ps[i][lane_fifo[i][k].w.frame - 1] = previous_credit_ps[i];
          end
          previous_credit_ps[i] = e.capture_ps;
        end
      end
    endfunction

    task lane_edge(int lane, bit rising);
      case ({lane[1:0], rising})
        3'b000: @(negedge vif.lane_clk[0]);
        3'b001: @(posedge vif.lane_clk[0]);
        3'b010: @(negedge vif.lane_clk[1]);
        3'b011: @(posedge vif.lane_clk[1]);
        3'b100: @(negedge vif.lane_clk[2]);
        3'b101: @(posedge vif.lane_clk[2]);
        3'b110: @(negedge vif.lane_clk[3]);
        default: @(posedge vif.lane_clk[3]);
      endcase
    endtask

    // --------------------------------------------------------------------------
    // model: lane words in correlator order, frame ends, membership

    function bit any_aligned();
      for (int i = 0; i < 4; i++) if (lane_state[i] == ALIGNED) return 1;
      return 0;
    endfunction

    function bit stepping(int i);
      return lane_state[i] != OUT && !sitting[i];
    endfunction

    function longint word_position(lane_entry_t e);
      return longint'(e.w.frame) * 65536 + e.w.word;
    endfunction

    // A lane that joins while others step sits out their steps until they reach its first word. At one lane phase
    // that is as many steps as they had credited and not read. The model drains a few words later than the block,
    // so its first word can be an earlier one, but the lanes read the same index either way. A lane whose join
    // count is below zero was settled at its join and reads words alone (read_alone_words). The members' next word
    // is taken from an aligned member where there is one. A case that gives the lane's count in sit_steps settles
    // it after that many steps instead.
    function void settle_joins();
      int reference = -1;
      bit others = 0;
      for (int i = 0; i < 4; i++)
        if (stepping(i)) begin
          others = 1;
          if (lane_fifo[i].size() > 0 && (reference < 0 || (lane_state[i] == ALIGNED && lane_state[reference] != ALIGNED)))
            reference = i;
        end
      for (int i = 0; i < 4; i++) begin
        if (lane_state[i] == OUT || !sitting[i]) continue;
        if (!others) sitting[i] = 0;
        else if (sit_steps[i] >= 0) sitting[i] = sit_steps[i] > 0;
        else if (reference >= 0 && lane_fifo[i].size() > 0
                 && word_position(lane_fifo[reference][0]) >= word_position(lane_fifo[i][0])) sitting[i] = 0;
      end
      for (int i = 0; i < 4; i++) if (lane_state[i] != OUT && alone_left[i] > 0) read_alone_words(i);
    endfunction

    // The block's count for a joining lane, the largest of the stepping members' credits less the DESKEW cut each
    // has had since its own join, or zero with none stepping. Below zero it is the number of words by which the
    // group has read past the position that the members' join DESKEW gives. The block counts credits and DESKEW
    // writes, not words, so a group that is ahead for another reason, such as words lost to an overflow, does not
    // lower the count, and a lane whose words arrive just ahead of the members' can come out one word ahead.
    function int join_count(int i);
      int count = 0;
      bit counted = 0;
      for (int j = 0; j < 4; j++)
        if (j != i && stepping(j)) begin
          int credits = words_old_enough(j, now_ps()) - lane_model[j].deskew;
          int lane_count = (credits > 0 ? credits : 0) - (join_deskew[j] - lane_model[j].deskew);
          if (!counted || lane_count > count) count = lane_count;
          counted = 1;
        end
      return count;
    endfunction

    // The lane reads its words alone, one at each of its own credits, while the members hold their step. The top
    // takes no mark from them. Words still to drain at the join come first and count among them, so a lane that
    // joined before its drain ended stays behind by those.
    function void read_alone_words(int i);
      while (alone_left[i] > 0 && word_ready(i, now_ps())) begin
        lane_entry_t e = lane_fifo[i].pop_front();
        if (e.w.word == 0) mark_alone[i] = 1;
        lane_word(i, e);
        read_alone[i]++;
        alone_left[i]--;
      end
    endfunction

    // a lane's own frame handling at a word it reads
    function void lane_word(int i, lane_entry_t e);
      if (e.w.word == 0) begin
        if (lane_frame[i] >= 0) lane_result[i][lane_frame[i]] = lane_model[i].end_frame();
        if (e.w.frame == predict_frame[i]) begin
          lane_model[i].write_predict_in_update(predict_value[i]);
          predict_frame[i] = -1;
        end
        lane_model[i].start_frame(lanes_running);
        lane_frame[i] = e.w.frame;
      end
      if (lane_frame[i] >= 0) begin
        bit done = lane_model[i].window_done;
        lane_model[i].push_sample(int'($signed(e.w.data[11:0])));
        lane_model[i].push_sample(int'($signed(e.w.data[23:12])));
        if (!done && lane_model[i].window_done) begin
          window_done_ps[i] = now_ps();
          if (lane_model[i].window_result.record_written) begin
            old_record_until[i][lane_model[i].window_result.record_address]
              = step_credit_edge + HISTORY_ACCESS_CYCLES - HISTORY_READ_CYCLES - 1;
            old_record_queued[i][lane_model[i].window_result.record_address] = step_queue;
          end
        end
      end
    endfunction

    // a lane that runs frames of its own numbers them apart from the block's
    function void note_mark(int i, lane_entry_t e);
      if (own_frames[i]) return;
      if (e.w.word == 0 && !frame_step_ps.exists(e.w.frame)) begin
        frame_step_ps[e.w.frame] = now_ps();
        if (e.w.frame > latest_frame) latest_frame = e.w.frame;
      end
    endfunction

    // one common step: every member lane reads a word; the marks decide the frame step and membership
    function void common_step(lane_entry_t e [4], bit member [4]);
      bit mark [4];
      bit reference_mark = 0;
      int reference = -1;
      bit frame_step;
      int frame = -1;
      for (int i = 0; i < 4; i++) begin
        mark[i] = member[i] && e[i].w.word == 0;
        if (member[i]) note_mark(i, e[i]);
        if (reference < 0 && lane_state[i] == ALIGNED) reference = i;
      end
      if (reference >= 0) begin
        reference_mark = mark[reference];
        frame_step = reference_mark;
        if (frame_step) frame = e[reference].w.frame;
      end else begin
        frame_step = 0;
        for (int i = 0; i < 4; i++) if (mark[i]) begin
          frame_step = 1;
          if (frame < 0) frame = e[i].w.frame;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (!member[i]) continue;
        if (lane_state[i] == ALIGNED && mark[i] != reference_mark) begin
          lane_state[i] = PENDING;
          flags_model[4 + i] = 1;
        end else if (lane_state[i] == PENDING && mark[i]) begin
          if (frame_step) lane_state[i] = ALIGNED;
          else flags_model[4 + i] = 1;
        end
      end
      for (int i = 0; i < 4; i++) if (member[i]) lane_word(i, e[i]);
      if (frame_step) begin
        for (int i = 0; i < 4; i++)
          if (lane_state[i] == ALIGNED && lanes_running) aligned_at_start[i][frame] = 1;
        top_event(frame - 1);
      end
    endfunction

    function bit word_ready(int i, longint now);
      return lane_fifo[i].size() > lane_model[i].deskew
             && lane_fifo[i][lane_model[i].deskew].capture_ps + EST_CYCLES * period_ps() <= now;
    endfunction

    // the words at the end of lane i's queue whose write the block has seen in this cycle
    function int words_seen(int i);
      int n = lane_fifo[i].size();
      while (n > 0 && edge_after(lane_fifo[i][n - 1].write_ps) + CREDIT_AFTER_WRITE > core_cycle) n--;
      return n;
    endfunction

    function int words_old_enough(int i, longint now);
      int n = lane_fifo[i].size();
      while (n > 0 && lane_fifo[i][n - 1].capture_ps + EST_CYCLES * period_ps() > now) n--;
      return n;
    endfunction

    // the steps that the block has taken by the given cycle and the model has still to take
    function int steps_taken(longint cycle);
      longint step, capture_edge;
      int queue;
      int n = 0;
      while (step_at(n, step, capture_edge, queue) && step <= cycle) n++;
      return n;
    endfunction

    // The model learns a DESKEW write at its acknowledge, some cycles after the block has used it, so an out
    // lane's drain is followed again from the cycle that the write took effect.
    function void redo_drain(int i, longint from);
      int first = -1;
      for (int n = 0; n < drain_history[i].size() && first < 0; n++)
        if (drain_history[i][n].cycle >= from) first = n;
      if (first < 0) return;
      drain_lead[i] = drain_history[i][first].lead;
      for (int n = first; n < drain_history[i].size(); n++) begin
        drain_history[i][n].lead = drain_lead[i];
        drain_lead[i] += drain_history[i][n].passed;
        if (drain_lead[i] + drain_history[i][n].seen > lane_model[i].deskew) drain_lead[i]--;
      end
    endfunction

    // a lane out of the step drains: its words pass by unread
    function void drain_word(int i, lane_entry_t e);
      note_mark(i, e);
      lane_model[i].abandon_frame();
      lane_frame[i] = -1;
    endfunction

    function int frame_number_of(int g);
      if (!fn_of.exists(g) && g > fn_current_frame && fn_current_frame >= 0)
        return (fn_current + g - fn_current_frame) & 16'hFFFF;
      if (!fn_of.exists(g)) begin
        fail($sformatf("bench: frame %0d has no frame number", g));
        return 0;
      end
      return fn_of[g];
    endfunction

    // the loop's work for a frame that ended at a frame step
    function void top_frame(int g);
      bit valid [LANES];
      longint times [LANES];
      longint local_time;
      int earlier;
      for (int i = 0; i < 4; i++) begin
        valid[i] = 0;
        times[i] = 0;
        // a lane counts if it was aligned at the step that started the frame and still is at the one that ended it
        if (lane_state[i] == ALIGNED && aligned_at_start[i].exists(g) && lane_result[i].exists(g) && lane_result[i][g].result)
          valid[i] = lane_peak_time(lane_result[i][g].position, lane_result[i][g].early,
                                    lane_result[i][g].peak, lane_result[i][g].late,
                                    top_model.weights[i], times[i]);
      end
      frame_done++;
      lanes_with_result[g] = 0;
      for (int i = 0; i < 4; i++)
        if (lane_state[i] == ALIGNED && lane_result[i].exists(g) && lane_result[i][g].result) lanes_with_result[g]++;
      earlier = top_model.steer_expected.size();
      if (local_peak_time(valid, times, top_model.weights, local_time)) begin
        local_time_of[g] = local_time;
        top_model.finish_frame(frame_number_of(g), 1, local_time);
      end else begin
        top_model.finish_frame(frame_number_of(g), 0, 0);
      end
      for (int n = earlier; n < top_model.steer_expected.size(); n++) begin
        steer_frame_of.push_back(g);
        trigger_cycle.push_back(-1);
      end
    endfunction

    // a mark with an aligned lane is a frame step: FRAME_NUMBER advances and the loop takes the frame that ended
    function void top_event(int g);
      fn_current = (fn_current + 1) & 16'hFFFF;
      fn_of[g + 1] = fn_current;
      fn_current_frame = g + 1;
      if (auto_records && run_phase == RUNNING) record_for_frame(g + 1, core_cycle + 60);
      if (g < 0) return;
      if (run_phase == RUNNING) top_frame(g);
      else if (run_phase == STOPPING) deferred_frames.push_back(g);
    endfunction

    function void service_queue();
      int earlier = top_model.steer_expected.size();
      top_model.service();
      for (int n = earlier; n < top_model.steer_expected.size(); n++) begin
        steer_frame_of.push_back(-1);
        trigger_cycle.push_back(-1);
      end
    endfunction

    function void remote_accept(bit [63:0] data);
      int earlier = top_model.steer_expected.size();
      top_model.accept(data);
      for (int n = earlier; n < top_model.steer_expected.size(); n++) begin
        steer_frame_of.push_back(-1);
        trigger_cycle.push_back(core_cycle + 1);
      end
      if (top_model.failure != "") begin
        fail(top_model.failure);
        top_model.failure = "";
      end
    endfunction

    // a word reaches the correlator once DESKEW later words have arrived, a few cycles after the last of them;
    // member lanes read in lockstep, so the step waits for the last of them
    function void core_step_1();
      longint now = now_ps();
      int steps = 0;
      if (run_phase == RUNNING) service_queue();
      // An out lane's read pointer moves one word in each cycle in which the block has seen more than DESKEW
      // words written past it. The model passes words once they are old enough, which is later, so it counts how
      // far it leads the block's pointer and keeps the words it passed, for a join to start from.
      for (int i = 0; i < 4; i++)
        if (lane_state[i] == OUT) begin
          drain_cycle_t h = '{core_cycle, drain_lead[i], 0, 0};
          while (word_ready(i, now)) begin
            lane_entry_t e = lane_fifo[i].pop_front();
            drain_word(i, e);
            drained[i].push_back(e);
            drain_lead[i]++;
            h.passed++;
          end
          h.seen = words_seen(i);
          if (drain_lead[i] + h.seen > lane_model[i].deskew) drain_lead[i]--;
          drain_history[i].push_back(h);
          if (drain_history[i].size() > 32) void'(drain_history[i].pop_front());

          // a join takes back at most the block's words not yet passed and those that the model has still to see
          while (drained[i].size() > 0 && drained[i].size() > drain_lead[i] + 2 * EST_CYCLES)
            void'(drained[i].pop_front());
        end
      forever begin
        lane_entry_t e [4];
        bit member [4];
        int members = 0;
        bit ready = 1;
        longint write_ps = 0;
        longint credit = 0;
        int last_lane = 0;
        settle_joins();
        for (int i = 0; i < 4; i++) begin
          member[i] = stepping(i);
          if (member[i]) begin
            members++;
            if (!word_ready(i, now) || alone_left[i] > 0) ready = 0;
          end
        end
        if (members == 0 || !ready) break;

        // The block takes one step a cycle, so a step whose credits come sooner after the step before queues
        // behind it. The steps queued at the crediting edge are the cycles that this step comes later than its
        // own credits allow.
        for (int i = 0; i < 4; i++)
          if (member[i]) begin
            longint lane_credit = credit_cycle(i, 0);
            if (lane_credit > credit) credit = lane_credit;
            if (lane_fifo[i][lane_model[i].deskew].write_ps > write_ps) begin
              write_ps = lane_fifo[i][lane_model[i].deskew].write_ps;
              last_lane = i;
            end
          end
        step_cycle = step_cycle + 1 > credit + STEP_AFTER_CREDIT ? step_cycle + 1 : credit + STEP_AFTER_CREDIT;

        // The bench does not time a change of the members to the cycle, so the first step after one is placed no
        // earlier than the model sees it, which can only put the access later than the block's.
        if (member != step_members && step_cycle < core_cycle + STEP_AFTER_CREDIT) step_cycle = core_cycle + STEP_AFTER_CREDIT;
        step_members = member;
        step_queue = int'(step_cycle - (edge_after(write_ps) + CREDIT_AFTER_WRITE + STEP_AFTER_CREDIT));
        if (step_queue < 0) step_queue = 0;
        step_credit_edge = edge_index(write_ps - longint'(LANE_PERIOD_NS * 1000.0)) + step_queue;

        // Every queued step reads a word that the last lane's buffer still holds ahead of its crediting word. The
        // lane writes a word each lane cycle while the steps queue, so the room is counted in lane cycles. Of
        // consecutive steps over it only the first is printed.
        if (step_queue > most_queued) most_queued = step_queue;
        if (step_queue * period_ns > (BUFFER_WORDS - lane_model[last_lane].deskew) * LANE_PERIOD_NS) begin
          if (queue_over) errors++;
          else fail($sformatf("bench: %0d steps queued at a crediting edge, above the %0d words that lane %0d's buffer allows",
                              step_queue, BUFFER_WORDS - lane_model[last_lane].deskew, last_lane));
          queue_over = 1;
        end else begin
          queue_over = 0;
        end
        for (int i = 0; i < 4; i++) if (member[i]) e[i] = lane_fifo[i].pop_front();
        for (int i = 0; i < 4; i++) if (lane_state[i] != OUT && sitting[i] && sit_steps[i] > 0) sit_steps[i]--;
        common_step(e, member);
      end
    endfunction

    // the first core edge after ps; a flop on that edge has not yet seen a lane flop that changes at ps
    function longint edge_after(longint ps);
      return edge_index(ps + 1);
    endfunction

    // The first cycle in which lane i can credit the word at "offset" in its buffer, or -1 while the word that
    // credits it is still to come. Around a DESKEW write, a word credited under the old value before the write
    // keeps that credit, and the new value credits nothing before its first cycle.
    function longint credit_cycle(int i, int offset);
      int word = offset + lane_model[i].deskew;
      int old_word = offset + deskew_before[i];
      longint fresh;
      if (word >= lane_fifo[i].size()) return -1;
      fresh = edge_after(lane_fifo[i][word].write_ps) + CREDIT_AFTER_WRITE;
      if (deskew_from[i] < 0) return fresh;
      if (old_word < lane_fifo[i].size() && edge_after(lane_fifo[i][old_word].write_ps) + CREDIT_AFTER_WRITE < deskew_from[i])
        return edge_after(lane_fifo[i][old_word].write_ps) + CREDIT_AFTER_WRITE;
      if (old_word >= lane_fifo[i].size() && deskew_from[i] > core_cycle) return -1;
      return fresh > deskew_from[i] ? fresh : deskew_from[i];
    endfunction

    // The step that reads the lane's window's last word, as core_step_1 will take it: its cycle, the core edge
    // after the capture of the last word that credits it, and the steps queued there. It is known once every
    // crediting word is in the buffers, and 0 is returned before.
    function bit window_step(int lane, output longint step, output longint capture_edge, output int queue);
      int last = lane_model[lane].window_end / 2 - lane_model[lane].samples.size() / 2;
      step = step_cycle;
      capture_edge = -1;
      queue = 0;
      if (!lane_model[lane].collecting || lane_model[lane].window_done || last < 0) return 0;
      return step_at(last, step, capture_edge, queue);
    endfunction

    // the same for the step that reads the words at "offset" in the member lanes' buffers
    function bit step_at(int offset, output longint step, output longint capture_edge, output int queue);
      step = step_cycle;
      capture_edge = -1;
      queue = 0;
      for (int m = 0; m <= offset; m++) begin
        longint write_ps = 0;
        longint credit = 0;
        for (int i = 0; i < 4; i++) begin
          longint lane_credit;
          if (!stepping(i)) continue;
          lane_credit = credit_cycle(i, m);
          if (lane_credit < 0) return 0;
          if (lane_credit > credit) credit = lane_credit;
          if (lane_fifo[i][m + lane_model[i].deskew].write_ps > write_ps) write_ps = lane_fifo[i][m + lane_model[i].deskew].write_ps;
        end
        if (write_ps == 0) return 0;
        step = step + 1 > credit + STEP_AFTER_CREDIT ? step + 1 : credit + STEP_AFTER_CREDIT;
        queue = int'(step - (edge_after(write_ps) + CREDIT_AFTER_WRITE + STEP_AFTER_CREDIT));
        if (queue < 0) queue = 0;
        capture_edge = edge_index(write_ps - longint'(LANE_PERIOD_NS * 1000.0));
      end
      return 1;
    endfunction

    // --------------------------------------------------------------------------
    // monitors: steering word, port rules, unknown values

    function void core_step_2();
      if (checks_on) begin
        // a history record never written reads as unknown from the SRAM, so its data is excused
        if ($isunknown({vif.reg_ack, unwritten_read ? 32'd0 : vif.reg_rdata, vif.rmt_ready, vif.steer_word, vif.steer_valid, vif.scan_out}))
          fail($sformatf("an output is unknown after reset: reg_ack %b reg_rdata %h rmt_ready %b steer_valid %b steer_word %h scan_out %h (last register access %03h)",
                         vif.reg_ack, vif.reg_rdata, vif.rmt_ready, vif.steer_valid, vif.steer_word, vif.scan_out, vif.reg_addr));
        if (vif.steer_valid) begin
          steer_seen_t s;
          if (steer_valid_last) fail("steer_valid high two cycles in a row");
          if (stop_seen_cycle >= 0) fail("steering word while stopped");
          s.word = vif.steer_word;
          s.cycle = core_cycle;
          steer_seen.push_back(s);
        end else if (vif.steer_word !== steer_last) begin
          fail($sformatf("steer_word changed without steer_valid: %020h -> %020h", steer_last, vif.steer_word));
        end
        steer_last = vif.steer_word;
        steer_valid_last = vif.steer_valid;
        compare_steering();
      end
      if (reset_seen && !vif.core_rst_n && reset_was_low) begin
        if (vif.reg_ack !== 1'b0) fail("reg_ack high during core reset");
        if (vif.rmt_ready !== 1'b0) fail("rmt_ready high during core reset");
      end
      reset_was_low = !vif.core_rst_n;
    endfunction

    function void compare_steering();
      while (steer_seen.size() > 0 && top_model.steer_expected.size() > 0) begin
        steer_seen_t s = steer_seen.pop_front();
        bit [79:0] expected = top_model.steer_expected.pop_front();
        int g = steer_frame_of.size() > 0 ? steer_frame_of.pop_front() : -1;
        longint trigger = trigger_cycle.size() > 0 ? trigger_cycle.pop_front() : -1;
        if (trigger >= 0 && s.cycle - trigger > record_latency) record_latency = int'(s.cycle - trigger);
        steer_compared++;
        if (s.word !== expected)
          fail($sformatf("steering word %0d: expected freq %012h phase %08h, seen freq %012h phase %08h",
                         steer_compared, expected[79:32], expected[31:0], s.word[79:32], s.word[31:0]));
        if (g >= 0) steer_cycle_of_frame[g] = s.cycle;
      end
      if (steer_seen.size() > 0 && top_model.steer_expected.size() == 0 && steer_seen.size() > 8)
        fail("steering words that the model does not expect");
    endfunction

    // --------------------------------------------------------------------------
    // remote stream: records move when valid and ready meet at a rising edge

    function void core_step_3();
      if (hold_ports) return;
      if (remote_transfer) begin
        remote_transfer = 0;
        vif.rmt_valid = 1'b0;
      end
      if (remote_hold || !vif.core_rst_n) vif.rmt_valid = 1'b0;
      if (!vif.rmt_valid) begin
        if (!remote_hold && vif.core_rst_n && remote_pending.size() > 0 && remote_pending[0].not_before <= core_cycle
            && !random.chance(remote_gap_percent)) begin
          vif.rmt_valid = 1'b1;
          vif.rmt_data = remote_pending[0].data;
        end else begin
          vif.rmt_data = {random.next(), random.next()};
        end
      end
      if (vif.rmt_valid && vif.rmt_ready === 1'b1) begin
        remote_transfer = 1;
        void'(remote_pending.pop_front());
        remote_moved++;
        remote_accept(vif.rmt_data);
      end
      if (checks_on && run_phase == RUNNING && vif.rmt_ready === 1'b0 && top_model.queue.size() < 4) ready_low_run++;
      else ready_low_run = 0;
      if (ready_low_run == 200) fail("rmt_ready low for 200 cycles with room in the queue");
    endfunction

    function void send_record(int frame_number, longint remote_time, longint not_before = 0);
      remote_item_t item;
      item.data = {16'(frame_number), 48'(remote_time)};
      item.not_before = not_before;
      remote_pending.push_back(item);
    endfunction

    // --------------------------------------------------------------------------
    // register master: one access at a time, held until the acknowledge

    function void core_step_4();
      if (hold_ports) return;
      case (reg_phase)
        0: begin
          if (vif.reg_ack === 1'b1 && reset_seen && vif.core_rst_n) fail("reg_ack without a request");
          if (reg_queue.size() > 0 && vif.core_rst_n) begin
            reg_request_t r = reg_queue.pop_front();
            vif.reg_req = 1'b1;
            vif.reg_write = r.write;
            vif.reg_addr = r.addr;
            vif.reg_wdata = r.wdata;
            reg_start_cycle = core_cycle;
            reg_phase = 1;
          end
        end
        1: begin
          if (vif.reg_ack === 1'b1) begin
            int latency = int'(core_cycle - reg_start_cycle);
            reg_result = vif.reg_rdata;
            reg_ack_cycle = core_cycle;
            reg_completed++;
            if (vif.reg_write && vif.reg_rdata !== 32'd0) fail($sformatf("reg_rdata %08h on a write to %03h", vif.reg_rdata, vif.reg_addr));
            if (vif.reg_addr < 12'h800 && latency > 4)
              fail($sformatf("top register %03h acknowledged after %0d cycles", vif.reg_addr, latency));
            if (vif.reg_addr >= 12'h800 && vif.reg_addr[8] && vif.reg_addr[8:0] != L_HIST_DATA_LO && latency > 16)
              fail($sformatf("lane register %03h acknowledged after %0d cycles", vif.reg_addr, latency));
            reg_phase = 2;
          end else if (core_cycle - reg_start_cycle > 2000) begin
            fail($sformatf("no acknowledge for register %03h", vif.reg_addr));
            vif.reg_req = 1'b0;
            reg_completed++;
            reg_phase = 0;
          end
        end
        2: begin
          // the acknowledge cycle has passed; the request may change now
          if (vif.reg_ack === 1'b1) fail("reg_ack high for two cycles");
          if (reg_queue.size() > 0 && !random.chance(reg_idle_percent)) begin
            reg_request_t r = reg_queue.pop_front();
            vif.reg_write = r.write;
            vif.reg_addr = r.addr;
            vif.reg_wdata = r.wdata;
            reg_start_cycle = core_cycle;
            reg_phase = 1;
          end else begin
            vif.reg_req = 1'b0;
            vif.reg_write = random.next() % 2;
            vif.reg_addr = 12'(random.next());
            vif.reg_wdata = random.next();
            reg_phase = 0;
          end
        end
        default: reg_phase = 0;
      endcase
    endfunction

    task reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
      reg_request_t r;
      int ticket;
      r.write = write;
      r.addr = addr;
      r.wdata = wdata;
      ticket = reg_issued + 1;
      reg_issued++;
      reg_queue.push_back(r);
      wait (reg_completed >= ticket);
      rdata = reg_result;
    endtask

    task reg_write_word(bit [11:0] addr, bit [31:0] data);
      bit [31:0] unused;
      reg_access(1'b1, addr, data, unused);
      update_shadow(addr, data);
    endtask

    task reg_read_word(bit [11:0] addr, output bit [31:0] data);
      reg_access(1'b0, addr, 32'd0, data);
    endtask

    task reg_expect(bit [11:0] addr, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] seen;
      reg_read_word(addr, seen);
      if ((seen & mask) !== (expected & mask))
        fail($sformatf("%s: register %03h read %08h, expected %08h (mask %08h)", what, addr, seen, expected, mask));
    endtask

    function bit [11:0] lane_address(int lane, int offset);
      return 12'h800 + 12'(lane * 'h200) + 12'(offset);
    endfunction

    // register writes that the model follows
    function void update_shadow(bit [11:0] addr, bit [31:0] data);
      if (addr >= 12'h800) begin
        int lane = (addr - 12'h800) / 'h200;
        int offset = (addr - 12'h800) % 'h200;
        if (offset < 'h100) begin
          if (run_phase == STOPPED) lane_model[lane].template_words[offset] = data;
        end else begin
          case (offset)
            L_DESKEW: begin
              deskew_before[lane] = lane_model[lane].deskew;
              deskew_from[lane] = reg_start_cycle + 4;
              lane_model[lane].write_deskew(data);
              if (lane_state[lane] == OUT) redo_drain(lane, deskew_from[lane]);
            end
            L_TEMPLATE_LENGTH: lane_model[lane].write_template_length(data);
            L_PREDICT: lane_model[lane].write_predict(data);
            L_AVERAGE_COUNT: lane_model[lane].write_average_count(data);
            L_SUM_SHIFT: lane_model[lane].write_sum_shift(data);
            L_FRAME_WORDS: lane_model[lane].write_frame_words(data);
            L_LANE_STATUS: lane_model[lane].write_status(data);
            L_HIST_INDEX: lane_model[lane].hist_index = data[7:0];
            default: ;
          endcase
        end
        return;
      end
      case (addr)
        A_WEIGHT, A_WEIGHT + 1, A_WEIGHT + 2, A_WEIGHT + 3: top_model.weights[addr - A_WEIGHT] = data[7:0];
        A_GAIN_OFFSET: top_model.gain_offset = data[15:0];
        A_GAIN_RATE: top_model.gain_rate = data[15:0];
        A_GAIN_FREQ_OFFSET: top_model.gain_freq_offset = data[15:0];
        A_GAIN_FREQ_RATE: top_model.gain_freq_rate = data[15:0];
        A_FREQ_BASE_LO: top_model.freq_base[31:0] = data;
        A_FREQ_BASE_HI: top_model.freq_base[47:32] = data[15:0];
        A_STEP_TIMEOUT: step_timeout = data[15:0];
        A_LANE_FLAGS: flags_model &= ~data[7:0];
        A_FRAME_NUMBER: begin
          fn_current = data[15:0];
          if (latest_frame >= 0) begin
            fn_of[latest_frame] = fn_current;
            fn_current_frame = latest_frame;
          end
        end
        // A member that leaves has read the words of the steps that the block took up to the acknowledge and
        // the model is still to take, so its drain starts that many words ahead of the model's.
        A_LANE_ENABLE: begin
          int read_ahead = steps_taken(reg_ack_cycle);
          for (int i = 0; i < 4; i++) begin
            lane_enabled[i] = data[i];
            if (!data[i] && lane_state[i] != OUT) begin
              drain_lead[i] = stepping(i) ? -read_ahead : 0;
              drained[i].delete();
              drain_history[i].delete();
              lane_state[i] = OUT;
            end
          end
        end
        A_ALIGN: begin
          bit others = 0;
          int count [4];
          for (int i = 0; i < 4; i++) begin
            if (stepping(i)) others = 1;
            count[i] = join_count(i);
          end
          for (int i = 0; i < 4; i++)
            if (data[i] && lane_enabled[i] && lane_state[i] == OUT) begin
              join_drained(i);
              lane_state[i] = PENDING;
              sitting[i] = others && count[i] >= 0;
              sit_steps[i] = -1;
              alone_left[i] = count[i] < 0 ? -count[i] : 0;
              read_alone[i] = 0;
              mark_alone[i] = 0;
              join_deskew[i] = lane_model[i].deskew;
              lane_model[i].count = 0;
            end
        end
        default: ;
      endcase
    endfunction

    // A lane that joins before the block's drain has ended starts behind by the words that the block holds beyond
    // DESKEW. The model's queue then holds no more than DESKEW words old enough to take, and the block has also
    // seen some later words that are not yet old enough, so the lane takes back as many words as the block holds
    // beyond the model's old enough ones.
    function void join_drained(int i);
      int held = drain_lead[i] + words_seen(i);
      int behind = held > lane_model[i].deskew ? held - words_old_enough(i, now_ps()) : 0;
      if (behind > drained[i].size()) fail($sformatf("bench: lane %0d joins %0d words behind, more than the model kept", i, behind));
      for (int n = 0; n < behind && drained[i].size() > 0; n++) lane_fifo[i].push_front(drained[i].pop_back());
      drained[i].delete();
      drain_lead[i] = 0;
      drain_history[i].delete();
    endfunction

    task lane_write(int lane, int offset, bit [31:0] data);
      reg_write_word(lane_address(lane, offset), data);
    endtask

    task lane_read(int lane, int offset, output bit [31:0] data);
      reg_read_word(lane_address(lane, offset), data);
    endtask

    task wait_cycles(int n);
      repeat (n) @(negedge vif.core_clk);
    endtask

    // A long wait on core edges costs the simulator a check of the virtual interface in every evaluation pass,
    // so the loops that poll an edge first sleep until a time before which their condition cannot hold.
    task sleep_until(longint ps);
      if (ps > now_ps()) #(real'(ps - now_ps()) / 1000.0);
    endtask

    // The earliest time at which a lane's source can put out the mark of frame f. It gives at most one word a
    // lane cycle, and holds, gaps and stretched clocks only delay it.
    function longint mark_out_ps(int lane, int f);
      longint words;
      if (source[lane].frame >= f) return now_ps();
      words = longint'(source[lane].current_words - source[lane].word)
              + longint'(f - source[lane].frame - 1) * source[lane].frame_words;
      return now_ps() + words * longint'(LANE_PERIOD_NS * 1000.0);
    endfunction

    // no frame step of frame f comes before some source has put out its mark
    task sleep_to_frame(int f);
      longint earliest = mark_out_ps(0, f);
      for (int i = 1; i < 4; i++) if (mark_out_ps(i, f) < earliest) earliest = mark_out_ps(i, f);
      sleep_until(earliest - 2 * period_ps());
    endtask

    // --------------------------------------------------------------------------
    // resets

    task core_reset(int cycles = 20);
      @(negedge vif.core_clk);
      #(period_ns * 0.2);
      vif.core_rst_n = 1'b0;
      reset_seen = 1;
      checks_on = 0;
      repeat (cycles) @(negedge vif.core_clk);
      #(period_ns * 0.2);
      vif.core_rst_n = 1'b1;
      model_core_reset();
      repeat (3) @(negedge vif.core_clk);
      checks_on = 1;
    endtask

    function void model_core_reset();
      for (int i = 0; i < 4; i++) begin
        lane_model[i].reset();
        lane_state[i] = OUT;
        lane_enabled[i] = 0;
        lane_frame[i] = -1;
        lane_fifo[i].delete();
        drained[i].delete();
        drain_lead[i] = 0;
        drain_history[i].delete();
      end
      top_model.reset();
      flags_model = 0;
      fn_current_frame = -1;
      steer_seen.delete();
      steer_frame_of.delete();
      steer_last = 0;
      steer_valid_last = 0;
      run_phase = STOPPED;
      lanes_running = 0;
      step_timeout = 32;
      fn_known = 0;
      fn_current = 0;
      fn_of.delete();
      frame_step_ps.delete();
      deferred_frames.delete();
      stop_seen_cycle = -1;
      remote_pending.delete();
      frame_done = 0;
      step_cycle = 0;
      step_queue = 0;
      for (int i = 0; i < 4; i++) deskew_from[i] = -1;
    endfunction

    task lane_reset(int lane, int lane_cycles = 8);
      lane_edge(lane, 0);
      #(1.3);
      vif.lane_rst_n[lane] = 1'b0;
      lane_state[lane] = OUT;
      drained[lane].delete();
      drain_lead[lane] = 0;
      drain_history[lane].delete();
      repeat (lane_cycles) lane_edge(lane, 0);
      #(1.3);
      vif.lane_rst_n[lane] = 1'b1;
    endtask

    // --------------------------------------------------------------------------
    // set-up of lanes, templates and alignment

    // a Gaussian template; its peak lies at (length - 1) / 2
    task load_template(int lane, int length, real sigma, real height);
      real centre = (length - 1) / 2.0;
      lane_write(lane, L_TEMPLATE_LENGTH, length);
      for (int word = 0; word < (length + 1) / 2; word++) begin
        bit [31:0] value;
        for (int half = 0; half < 2; half++) begin
          real d = (2 * word + half) - centre;
          int h = $rtoi(height * $exp(-(d * d) / (2.0 * sigma * sigma)) + 0.5);
          value[16 * half +: 16] = 16'(h);
        end
        lane_write(lane, word, value);
      end
      source[lane].template_centre = centre;
    endtask

    // lane sources with the skews that their deskews undo
    function void start_sources(int frame_words, int deskew [4]);
      int most = 0;
      longint base = common_cycle(2);
      int first = 0;
      for (int i = 0; i < 4; i++) begin
        if (deskew[i] > most) most = deskew[i];
        if (source[i].frame + 2 > first) first = source[i].frame + 2;
      end
      for (int i = 0; i < 4; i++) source[i].restart(base + most - deskew[i], first, frame_words);
    endfunction

    // the lane cycle that every source reaches together
    function longint common_cycle(int ahead);
      longint c = 0;
      for (int i = 0; i < 4; i++) if (source[i].cycle > c) c = source[i].cycle;
      return c + ahead;
    endfunction

    function longint source_cycle_min();
      longint c = source[0].cycle;
      for (int i = 1; i < 4; i++) if (source[i].cycle < c) c = source[i].cycle;
      return c;
    endfunction

    function int source_frame(int i);
      return source[i].frame;
    endfunction

    // wait until the correlator is at least "after" cycles past a frame step and "earlier" cycles before the next
    task wait_mid_frame(int after = 40, int earlier = 40);
      if (latest_frame >= 0 && frame_step_ps.exists(latest_frame))
        sleep_until(frame_step_ps[latest_frame] + (after - 2) * period_ps());
      forever begin
        @(negedge vif.core_clk);
        if (latest_frame >= 0) begin
          longint since = now_ps() - frame_step_ps[latest_frame];
          longint left = longint'(source[0].current_words) * 8000 - since;
          if (since >= after * period_ps() && left >= earlier * period_ps()) break;
        end
      end
    endtask

    task next_mid_frame(int after = 40, int earlier = 40);
      int g = latest_frame;
      sleep_to_frame(g + 1);
      while (latest_frame <= g) @(negedge vif.core_clk);
      wait_mid_frame(after, earlier);
    endtask

    task wait_frames(int n);
      int target = latest_frame + n;
      sleep_to_frame(target);
      wait (latest_frame >= target);
    endtask

    // all sources hold together; lanes join while every buffer is drained, so their words line up
    task align(bit [3:0] lanes, bit expect_aligned = 1);
      longint at;
      int hold = 24;
      wait_mid_frame(60, 120);
      at = common_cycle(4);
      for (int i = 0; i < 4; i++) source[i].add_hold(at, hold);
      while (source_cycle_min() < at + 12) @(negedge vif.core_clk);
      reg_write_word(A_ALIGN, {28'd0, lanes});
      wait_frames(1);
      wait_mid_frame(60, 40);
      if (expect_aligned) check_lane_states("after ALIGN");
    endtask

    task check_lane_states(string what);
      bit [31:0] expected = 0;
      for (int i = 0; i < 4; i++) expected[2 * i +: 2] = 2'(lane_state[i]);
      reg_expect(A_LANE_STATE, expected, {what, ", LANE_STATE"});
      reg_expect(A_STATUS, status_register(), {what, ", STATUS lanes aligned and lane_flags"}, 32'h0000_00F2);
    endtask

    // STATUS as the model holds it; bit 0 is known only outside a stop
    function bit [31:0] status_register();
      bit [31:0] value = 0;
      value[0] = run_phase != RUNNING;
      value[1] = flags_model != 0;
      for (int i = 0; i < 4; i++) value[4 + i] = lane_state[i] == ALIGNED;
      return value;
    endfunction

    // FRAME_NUMBER read in the middle of a frame names that frame
    task learn_frame_number();
      bit [31:0] value;
      wait_mid_frame(60, 40);
      reg_read_word(A_FRAME_NUMBER, value);
      if (fn_known && value[15:0] !== 16'(fn_current))
        fail($sformatf("FRAME_NUMBER %0d in frame %0d, expected %0d", value[15:0], latest_frame, fn_current));
      fn_current = value[15:0];
      fn_current_frame = latest_frame;
      fn_of[latest_frame] = fn_current;
      fn_known = 1;
    endtask

    typedef struct {
      int          frame_words;
      int          template_length [4];
      real         sigma;
      int          average_count;
      int          sum_shift;
      int          deskew [4];
      real         start [4];
      real         drift [4];
      int          noise;
      int          predict [4];
    } setup_t;

    function setup_t default_setup();
      setup_t s;
      s.frame_words = 512;
      s.sigma = 2.5;
      s.average_count = 1;
      s.sum_shift = 8;
      s.noise = 20;
      for (int i = 0; i < 4; i++) begin
        s.template_length[i] = 32;
        s.deskew[i] = 0;
        s.start[i] = 200.0 + 37.0 * i + 0.3;
        s.drift[i] = 0.0;
        s.predict[i] = 200 + 37 * i;
      end
      return s;
    endfunction

    task bring_up(setup_t s, bit [3:0] lanes = 4'hF);
      int words = 0;
      core_reset(16 + random.range(0, 8));
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_start = s.start[i];
        source[i].pulse_drift = s.drift[i];
        source[i].pulse_sigma = s.sigma;
        source[i].noise = s.noise;
      end
      start_sources(s.frame_words, s.deskew);
      reg_expect(A_ID, 32'h7770_0001, "ID");
      for (int i = 0; i < 4; i++) begin
        load_template(i, s.template_length[i], s.sigma, 12000.0);
        lane_write(i, L_DESKEW, s.deskew[i]);
        lane_write(i, L_AVERAGE_COUNT, s.average_count);
        lane_write(i, L_SUM_SHIFT, s.sum_shift);
        lane_write(i, L_FRAME_WORDS, s.frame_words < 512 ? 512 : s.frame_words);
        lane_write(i, L_PREDICT, s.predict[i]);
      end
      reg_write_word(A_LANE_ENABLE, {28'd0, lanes});
      while (latest_frame < 0 && source_frame(0) < 2) @(negedge vif.core_clk);
      align(lanes);
      learn_frame_number();
    endtask

    task set_loop(int unsigned gain_offset, int unsigned gain_rate, int unsigned gain_freq_offset,
                            int unsigned gain_freq_rate, longint freq_base);
      reg_write_word(A_GAIN_OFFSET, gain_offset);
      reg_write_word(A_GAIN_RATE, gain_rate);
      reg_write_word(A_GAIN_FREQ_OFFSET, gain_freq_offset);
      reg_write_word(A_GAIN_FREQ_RATE, gain_freq_rate);
      reg_write_word(A_FREQ_BASE_LO, freq_base[31:0]);
      reg_write_word(A_FREQ_BASE_HI, {16'd0, freq_base[47:32]});
    endtask

    // --------------------------------------------------------------------------
    // run and stop

    task start_run();
      bit [31:0] status;
      wait_mid_frame(40, 60);
      remote_hold = 1;
      wait_cycles(2);
      reg_write_word(A_CTRL, 32'd1);
      note($sformatf("run set in frame %0d, %0d cycles after its step", latest_frame, (now_ps() - frame_step_ps[latest_frame]) / period_ps()));
      top_model.start();
      for (int i = 0; i < 4; i++) lane_model[i].count = 0;
      lanes_running = 1;
      run_phase = RUNNING;
      stop_seen_cycle = -1;
      wait_cycles(4);
      remote_hold = 0;
      reg_read_word(A_STATUS, status);
      if (status[0] !== 1'b0) fail("STATUS.stopped still high after run was set");
    endtask

    // clear run now and follow the block until it has stopped
    task stop_run(bit any_lane = 1);
      longint clear_cycle;
      bit [31:0] status;
      int stop_frame;
      int polls = 0;
      remote_hold = 1;
      reg_write_word(A_CTRL, 32'd0);
      clear_cycle = reg_ack_cycle;
      run_phase = STOPPING;
      top_model.judging = 0;
      forever begin
        reg_read_word(A_STATUS, status);
        if (status[0]) break;
        polls++;
        if (polls > 4000) begin
          fail("STATUS.stopped never rose after run was cleared");
          break;
        end
      end
      stop_seen_cycle = reg_ack_cycle;
      if (!any_aligned()) begin
        if (stop_seen_cycle - clear_cycle > 12)
          fail($sformatf("with no lane aligned, stopped rose %0d cycles after the clear", stop_seen_cycle - clear_cycle));
        stop_frame = latest_frame + 1;
      end else begin
        longint step_cycle;
        stop_frame = latest_frame;
        if (frame_step_ps[stop_frame] - EST_CYCLES * period_ps() > now_ps()) stop_frame--;
        step_cycle = (frame_step_ps[stop_frame] - EST_CYCLES * period_ps()) / period_ps();
        check_stop_frame(stop_frame, clear_cycle);
      end
      resolve_stop(stop_frame);
      remote_hold = 0;
    endtask

    // the loop stops at the first frame step after it has finished a frame that ended after the clear
    function void check_stop_frame(int stop_frame, longint clear_cycle);
      int last = stop_frame - 2;
      longint clear_ps = clear_cycle * period_ps();
      if (frame_step_ps.exists(last + 1) && frame_step_ps[last + 1] + 140 * period_ps() < clear_ps)
        fail($sformatf("stopped at frame step %0d, but frame %0d was finished long before the clear", stop_frame, last));
      if (frame_step_ps.exists(last) && frame_step_ps[last] + 10 * period_ps() > clear_ps && last >= 0)
        fail($sformatf("stopped at frame step %0d, but frame %0d could not have been finished before the clear", stop_frame, last - 1));
    endfunction

    // the frame that ends at the stopping step completes in the lanes, but the loop does not fit it; the loop
    // takes no record after the done event of the frame before, and the stop discards what is still queued
    function void resolve_stop(int stop_frame);
      foreach (deferred_frames[n])
        if (deferred_frames[n] <= stop_frame - 2) top_frame(deferred_frames[n]);
      deferred_frames.delete();
      top_model.stop();
      run_phase = STOPPED;
      lanes_running = 0;
      for (int i = 0; i < 4; i++)
        if (lane_frame[i] >= stop_frame) lane_model[i].collecting = 0;
    endfunction

    // --------------------------------------------------------------------------
    // model checks through registers

    // lane state changes a few cycles after a window ends, so reads keep away from window ends and marks
    function bit lane_quiet(int lane);
      longint since;
      int missing;
      if (latest_frame < 0) return 1;
      since = now_ps() - frame_step_ps[latest_frame];
      if (since < 40 * period_ps()) return 0;
      if (longint'(source[0].current_words) * 8000 - since < 30 * period_ps()) return 0;
      if (!lane_model[lane].collecting) return 1;
      if (lane_model[lane].window_done) return now_ps() - window_done_ps[lane] > 40 * period_ps();
      missing = lane_model[lane].window_end + 1 - lane_model[lane].samples.size();
      return missing > 80;
    endfunction

    task wait_lane_quiet(int lane);
      int waited = 0;
      while (!lane_quiet(lane) && waited < 4000) begin
        @(negedge vif.core_clk);
        waited++;
      end
    endtask

    task check_lane(int lane, string what, bit status_too = 1);
      wait_lane_quiet(lane);
      lane_read_expect(lane, L_PREDICT, lane_model[lane].predict, {what, " PREDICT"});
      lane_read_expect(lane, L_CENTRE, lane_model[lane].centre_register(), {what, " CENTRE"});
      lane_read_expect(lane, L_FRAME_INDEX, lane_model[lane].frame_index, {what, " FRAME_INDEX"});
      if (status_too) lane_read_expect(lane, L_LANE_STATUS, lane_model[lane].status, {what, " LANE_STATUS"});
    endtask

    task lane_read_expect(int lane, int offset, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
      reg_expect(lane_address(lane, offset), expected, $sformatf("lane %0d %s", lane, what), mask);
    endtask

    task check_top(string what);
      reg_expect(A_LOCAL_TIME_LO, top_model.read_register(A_LOCAL_TIME_LO), {what, " LOCAL_TIME_LO"});
      reg_expect(A_LOCAL_TIME_HI, top_model.read_register(A_LOCAL_TIME_HI), {what, " LOCAL_TIME_HI"});
      reg_expect(A_THETA_LO, top_model.read_register(A_THETA_LO), {what, " THETA_LO"});
      reg_expect(A_THETA_HI, top_model.read_register(A_THETA_HI), {what, " THETA_HI"});
      reg_expect(A_RHO, top_model.read_register(A_RHO), {what, " RHO"});
      reg_expect(A_RMT_ACCEPTED, top_model.read_register(A_RMT_ACCEPTED), {what, " RMT_ACCEPTED"}, 32'h0000_FFFF);
      reg_expect(A_RMT_USED, top_model.read_register(A_RMT_USED), {what, " RMT_USED"}, 32'h0000_FFFF);
      reg_expect(A_RMT_DROPPED, top_model.read_register(A_RMT_DROPPED), {what, " RMT_DROPPED"}, 32'h0000_FFFF);
      reg_expect(A_RMT_DISCARDED, top_model.read_register(A_RMT_DISCARDED), {what, " RMT_DISCARDED"}, 32'h0000_FFFF);
      reg_expect(A_STEER_COUNT, top_model.read_register(A_STEER_COUNT), {what, " STEER_COUNT"}, 32'h0000_FFFF);
      reg_expect(A_FRAME_DONE_COUNT, frame_done, {what, " FRAME_DONE_COUNT"}, 32'h0000_FFFF);
    endtask

    // Every record the model knows, through HIST_INDEX and the data registers. While the lanes run, a read
    // that reaches the SRAM before its frame's own access returns the record before it, and the model has
    // already written the new one, so the old record passes only for a request within the access bound.
    // Between records, the record that the lane's running frame is about to write is read just past that
    // bound. A sweep that spans two frames of a running lane fails unless one such read came exactly one cycle
    // past the model's bound with no step queued.
    task check_history(int lane, string what, int first = 0, int count = 256);
      longint start = core_cycle;
      int unqueued = unqueued_at_bound;
      for (int n = first; n < first + count; n++) begin
        int address = n & 8'hFF;
        bit [31:0] low, high;
        longint request;
        if (!lane_model[lane].history_known[address]) continue;
        history_read_at_bound(lane, what);
        lane_write(lane, L_HIST_INDEX, address);
        lane_read(lane, L_HIST_DATA_LO, low);
        request = reg_start_cycle;
        lane_read(lane, L_HIST_DATA_HI, high);
        judge_record(lane, address, {high, low}, request, what);
      end
      if (lanes_running && lane_state[lane] != OUT && unqueued_at_bound == unqueued
          && (core_cycle - start) * period_ps() > 2 * longint'(source[0].current_words) * 8000)
        fail($sformatf("bench: %s, lane %0d history checked over %0d cycles with no read one cycle past the access bound and no step queued",
                       what, lane, core_cycle - start));
      if (lanes_running)
        note($sformatf("%s: lane %0d history checked, %0d reads so far one cycle past the access bound, %0d of them with no step queued, at most %0d steps queued",
                       what, lane, reads_at_bound, unqueued_at_bound, most_queued));
    endtask

    function void judge_record(int lane, int address, bit [63:0] seen, longint request, string what);
      if (seen === lane_model[lane].history[address]) return;
      if (lane_model[lane].history_before_known[address] && seen === lane_model[lane].history_before[address]
          && request <= old_record_until[lane][address]) begin
        old_records_read++;
        note($sformatf("%s: lane %0d history %0d requested at cycle %0d, by %0d, gave the record before its frame",
                       what, lane, address, request, old_record_until[lane][address]));
      end else begin
        fail($sformatf("%s: lane %0d history %0d is %016h, expected %016h (requested at cycle %0d, old record until %0d, %0d steps queued)",
                       what, lane, address, seen, lane_model[lane].history[address], request,
                       old_record_until[lane][address], old_record_queued[lane][address]));
      end
    endfunction

    // The core edge after the last member lane has captured the word that credits the lane's window's last
    // word, or -1 without an open window. Words not yet captured are placed one lane cycle apart after the
    // last one seen, which holds while no source holds or drops.
    function longint window_credit_edge(int lane);
      longint credit_ps = window_credit_ps(lane);
      return credit_ps < 0 ? -1 : edge_index(credit_ps);
    endfunction

    function longint window_credit_ps(int lane);
      int last = lane_model[lane].window_end / 2 - lane_model[lane].samples.size() / 2;
      longint lane_ps = longint'(LANE_PERIOD_NS * 1000.0);
      longint credit_ps = 0;
      if (!lane_model[lane].collecting || lane_model[lane].window_done || last < 0) return -1;
      for (int i = 0; i < 4; i++) begin
        int word = last + lane_model[i].deskew;
        int held = lane_fifo[i].size();
        longint capture_ps;
        if (!stepping(i)) continue;
        if (held == 0) return -1;
        if (word < held) capture_ps = lane_fifo[i][word].write_ps - lane_ps;
        else capture_ps = lane_fifo[i][held - 1].write_ps - lane_ps + longint'(word - held + 1) * lane_ps;
        if (capture_ps > credit_ps) credit_ps = capture_ps;
      end
      return credit_ps;
    endfunction

    // All lane clocks are stretched together so that the word crediting the lane's window's last word is
    // captured less than a lane period less a core period before a core edge. Its buffer write then misses the
    // next edge, and in this design the frame's history access takes the whole bound, so a read one cycle past
    // the bound meets the access itself. The word must still be some lane cycles away.
    task place_credit_late(int lane);
      longint credit_ps = window_credit_ps(lane);
      longint window_ps = longint'(LANE_PERIOD_NS * 1000.0) - period_ps();
      longint before_edge, shift;
      if (credit_ps < 0 || credit_ps < now_ps() + 4 * longint'(LANE_PERIOD_NS * 1000.0)) return;
      before_edge = (2 * edge_index(credit_ps) - 1) * period_ps() / 2 - credit_ps;
      shift = before_edge - window_ps / 2;
      if (shift < 0) shift += period_ps();
      stretch_lane_clocks(real'(shift) / 1000.0);
    endtask

    // the cycle, at a quarter past its rising edge, in which the exact bound of the lane's window is known
    task wait_window_step(int lane, longint latest, output longint step, output longint capture_edge, output int queue);
      while (!window_step(lane, step, capture_edge, queue) && core_cycle < latest) begin
        @(posedge vif.core_clk);
        #(period_ns / 4.0);
      end
    endtask

    // the next register request goes out at the falling edge of the cycle, so it is acknowledged two cycles on
    task wait_request_cycle(longint cycle);
      while (core_cycle < cycle) begin
        @(posedge vif.core_clk);
        #(period_ns / 4.0);
      end
    endtask

    // A HIST_DATA_LO read of the record that the lane's running frame is about to write, requested in the first
    // cycle past the access bound, with the steps queued there, which the bench knows once the words that credit
    // the window's last word are in the buffers. It must return the new record. It runs only while that cycle is
    // 14 to 60 cycles away, which leaves time for the HIST_INDEX write.
    task history_read_at_bound(int lane, string what);
      int address = lane_model[lane].frame_index & 8'hFF;
      longint target = window_credit_edge(lane) + HISTORY_ACCESS_CYCLES - HISTORY_READ_CYCLES;
      longint request, step, capture_edge;
      int queue;
      int idle = reg_idle_percent;
      bit [31:0] low, high;
      if (!lanes_running || lane_state[lane] == OUT || window_credit_edge(lane) < 0 || !lane_model[lane].history_known[address]) return;
      if (target < core_cycle + 14 || target > core_cycle + 60) return;
      reads_aimed++;
      place_credit_late(lane);
      lane_write(lane, L_HIST_INDEX, address);
      target = window_credit_edge(lane) + HISTORY_ACCESS_CYCLES - HISTORY_READ_CYCLES;
      wait_window_step(lane, target - 1, step, capture_edge, queue);
      if (capture_edge >= 0) target = capture_edge + queue + HISTORY_ACCESS_CYCLES - HISTORY_READ_CYCLES;
      wait_request_cycle(target);
      reg_idle_percent = 0;
      lane_read(lane, L_HIST_DATA_LO, low);
      request = reg_start_cycle;
      reg_idle_percent = idle;
      lane_read(lane, L_HIST_DATA_HI, high);
      judge_record(lane, address, {high, low}, request, {what, ", read at the access bound"});
      count_read_at_bound(lane, address, request);
    endtask

    // reads requested exactly one cycle past the model's bound, and those of them with no step queued
    function void count_read_at_bound(int lane, int address, longint request);
      if (request != old_record_until[lane][address] + 1) return;
      reads_at_bound++;
      if (old_record_queued[lane][address] == 0) unqueued_at_bound++;
    endfunction

    // --------------------------------------------------------------------------
    // frame step probe: FRAME_NUMBER is read back to back across the step, then LOCAL_TIME_LO across the
    // frame's fit

    task probe_frame_step(int g);
      bit [31:0] value;
      longint last_old = -1;
      int reads = 0;
      int idle = reg_idle_percent;
      reg_idle_percent = 0;
      aim_frame_reads(g);
      watch_steering(g);
      forever begin
        reg_read_word(A_FRAME_NUMBER, value);
        reads++;
        if (value[15:0] == 16'(frame_number_of(g))) break;
        last_old = reg_ack_cycle;
        if (reads > 400) begin
          fail($sformatf("FRAME_NUMBER did not reach frame %0d", g));
          reg_idle_percent = idle;
          return;
        end
      end
      if (last_old >= 0) begin
        probe_first[g] = reg_ack_cycle;
        probe_old[g] = last_old;
        time_lane_edges();
        note_credits(g);
        probe_local_time(g);
      end
      reg_idle_percent = idle;
    endtask

    // the lane figure is the worst lane's, the one whose credit came first
    function void note_credits(int g);
      longint credit_ps = 0, last_ps = 0, earliest_ps = 0;
      for (int i = 0; i < 4; i++) begin
        if (lane_state[i] != ALIGNED || !mark_credit_ps[i].exists(g)) continue;
        if (earliest_ps == 0 || exact_capture_ps(i, mark_credit_ps[i][g]) < earliest_ps)
          earliest_ps = exact_capture_ps(i, mark_credit_ps[i][g]);
        if (mark_credit_ps[i][g] > credit_ps) begin
          credit_ps = mark_credit_ps[i][g];
          last_ps = last_credit_ps[i].exists(g - 1) ? last_credit_ps[i][g - 1] : credit_ps - 8000;
        end
      end
      if (credit_ps == 0) return;
      credit_edge[g] = edge_index(earliest_ps);
      credit_capture_ps[g] = earliest_ps;
      last_gap[g - 1] = int'((credit_ps - last_ps + period_ps() - 1) / period_ps());
    endfunction

    function bit earliest_credit(int g, output longint earliest_ps);
      earliest_ps = 0;
      for (int i = 0; i < 4; i++) begin
        longint credit_ps;
        if (lane_state[i] != ALIGNED) continue;
        if (!mark_credit_ps[i].exists(g)) return 0;
        credit_ps = exact_capture_ps(i, mark_credit_ps[i][g]);
        if (earliest_ps == 0 || credit_ps < earliest_ps) earliest_ps = credit_ps;
      end
      return earliest_ps != 0;
    endfunction

    // In Verilator, now_ps() comes out in whole nanoseconds, which can put a capture just after a core edge
    // before it. Each lane clock's next falling edge is timed exactly, and a capture that lies a whole number of
    // lane cycles before it, to within that nanosecond, takes its exact time. The runs that give the lane figure
    // stretch no lane clock between a mark's credit and its probe.
    task time_lane_edges();
      int done = 0;
      for (int i = 0; i < 4; i++)
        fork
          automatic int lane = i;
          begin
            real t;
            lane_edge(lane, 0);
            t = $realtime;
            lane_negedge_ps[lane] = longint'(t * 1000.0);
            done++;
          end
        join_none
      wait (done == 4);
    endtask

    function longint exact_capture_ps(int lane, longint capture_ps);
      longint offset = lane_negedge_ps[lane] - (capture_ps - 4000);
      if (offset < 0 || offset % 8000 >= 1000) return capture_ps;
      return capture_ps + offset % 8000;
    endfunction

    // the read grid's first acknowledge at or after "earliest" that falls on target's grid
    function longint grid_start(longint earliest, longint target);
      if (target < earliest) return earliest;
      return target - 3 * ((target - earliest) / 3);
    endfunction

    // Once the pins have credited the mark, the reads are placed so that one is acknowledged at S + 6 for the
    // step S that would give the latency aimed at. That read and the LOCAL_TIME_LO read placed after it then
    // settle a latency within a cycle of the aim. Every other frame whose record is already queued aims one
    // cycle lower, so that the steps lie at either end of their brackets and the steering and LOCAL_TIME_LO
    // delays are found to the cycle from both sides. A low aim leaves the step's upper end open by two cycles
    // until one of those delays is known, so a lane count that is rare in the recent frames, such as 3 lanes
    // with a result in workload, aims low only once it has one pinned.
    task aim_frame_reads(int g);
      longint earliest_ps, target;
      int waited = 0;
      update_lane_aim(g);
      if (lane_aim < 0) return;
      while (!earliest_credit(g, earliest_ps) && waited < 30) begin
        @(negedge vif.core_clk);
        waited++;
      end
      if (!earliest_credit(g, earliest_ps)) return;
      time_lane_edges();
      void'(earliest_credit(g, earliest_ps));
      target = edge_index(earliest_ps) + lane_aim - 2 + 6;
      if (g % 2 == 1 && record_queued(g) && aim_low_allowed(lanes_due(g))) target--;
      if (target < core_cycle + 3) return;
      aimed_ack[g] = target;
      wait_request_cycle(grid_start(core_cycle + 3, target) - 2);
    endtask

    // A loop update holds the shared multiplier and delays the fit, and every update ends in a steering word.
    // One other than the frame's own within 150 cycles of the reads marks the frame's fit as possibly late.
    task watch_steering(int g);
      fork
        automatic int step = g;
        begin
          repeat (150) begin
            @(negedge vif.core_clk);
            if (vif.steer_valid === 1'b1) begin
              if (foreign_steer.exists(step)) foreign_steer[step] = -1;
              else foreign_steer[step] = core_cycle;
            end
          end
          if (foreign_steer.exists(step) && steer_cycle_of_frame.exists(step - 1)
              && foreign_steer[step] == steer_cycle_of_frame[step - 1])
            foreign_steer.delete(step);
        end
      join_none
    endtask

    // LOCAL_TIME_LO takes the frame's local time a fixed number of cycles D after the step. The reads are
    // placed so that one tests the step against the cycle next to the aimed read, or cuts the bracket, for the
    // smallest D that the frames so far allow.
    task probe_local_time(int g);
      bit [31:0] previous, value;
      longint test, start;
      longint last_old;
      int n;
      int reads = 0;
      if (!local_time_of.exists(g - 1) || !lanes_with_result.exists(g - 1)) return;
      n = lanes_with_result[g - 1];
      test = probe_first[g] - 7;
      if (aimed_ack.exists(g) && aimed_ack[g] == probe_old[g]) test = probe_old[g] - 5;
      start = core_cycle + 3;
      if (local_low[n] > 0 && local_high[n] < UNBOUNDED) start = grid_start(start, test + local_low[n]);
      else start += g % 3;
      wait_request_cycle(start - 2);
      reg_read_word(A_LOCAL_TIME_LO, previous);
      last_old = reg_ack_cycle;
      if (previous == local_time_of[g - 1][31:0]) return;
      do begin
        reg_read_word(A_LOCAL_TIME_LO, value);
        reads++;
        if (value == previous) last_old = reg_ack_cycle;
      end while (value == previous && reads < 100);
      if (value != local_time_of[g - 1][31:0]) return;
      local_old[g] = last_old;
      local_new[g] = reg_ack_cycle;
    endtask

    // The aim is the largest latency of the last 40 probed steps, each taken at the middle of its bounds, so
    // that it lies within a cycle of the largest true latency even while some steps are known only to 3.
    function void update_lane_aim(int g);
      solve_frame_steps(g - 40);
      lane_aim = -1;
      foreach (step_high[step])
        if (credit_edge.exists(step) && (step_low[step] + step_high[step]) / 2 + 2 - credit_edge[step] > lane_aim)
          lane_aim = int'((step_low[step] + step_high[step]) / 2 + 2 - credit_edge[step]);
    endfunction

    // lanes with a result in the frame that ends at step g, foreseen from the lane models before that step
    function int lanes_due(int g);
      int n = 0;
      if (lanes_with_result.exists(g - 1)) return lanes_with_result[g - 1];
      for (int i = 0; i < 4; i++) begin
        if (lane_state[i] != ALIGNED) continue;
        if (lane_frame[i] != g - 1) return -1;
        if (lane_model[i].window_done && lane_model[i].window_result.result) n++;
      end
      return n;
    endfunction

    // after update_lane_aim, which solves the last 40 steps; a lane count is common in at least half of them
    function bit aim_low_allowed(int n);
      int frames = 0, counted = 0;
      if (n < 0 || n > 4) return 0;
      if (steer_low[n] == steer_high[n] || local_low[n] == local_high[n]) return 1;
      foreach (step_low[step])
        if (lanes_with_result.exists(step - 1)) begin
          counted++;
          if (lanes_with_result[step - 1] == n) frames++;
        end
      return 2 * frames >= counted;
    endfunction

    // the loop already holds the record of the frame that ends at this step, so its steering word will time it
    function bit record_queued(int g);
      foreach (top_model.queue[n])
        if (top_model.queue[n][63:48] == 16'(frame_number_of(g - 1))) return 1;
      return 0;
    endfunction

    // --------------------------------------------------------------------------
    // end of run

    task finish_run();
      wait_cycles(20);
      compare_steering();
      if (top_model.steer_expected.size() > 0)
        fail($sformatf("%0d expected steering words never came", top_model.steer_expected.size()));
      if (steer_seen.size() > 0)
        fail($sformatf("%0d steering words the model did not expect", steer_seen.size()));
      $display("NOTE steering words compared: %0d, register accesses: %0d, records moved: %0d, frames: %0d",
               steer_compared, reg_completed, remote_moved, latest_frame);
      if (errors == 0) $display("BENCH PASS");
      else begin
        $display("errors: %0d", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    task watchdog(real limit_us);
      #(limit_us * 1000.0);
      fail($sformatf("watchdog: the run did not end within %0.1f us", limit_us));
      checks_on = 0;
      $display("BENCH FAIL");
      $finish;
    endtask

    // --------------------------------------------------------------------------
    // common steps of the runs

    // a remote record for frame g, near the true position seen by lane 0
    function void record_for_frame(int g, longint not_before = 0);
      longint remote_time = longint'(source[0].true_position(g) * 65536.0) + random.range(-4096, 4096);
      send_record(frame_number_of(g), remote_time, not_before);
    endfunction

    function longint edge_index(longint ps);
      return (2 * ps + period_ps() + 2 * period_ps() - 1) / (2 * period_ps());
    endfunction

    // stretch the high phase of every lane clock once: all lanes move against core_clk together
    task shift_lane_phases(real ns);
      for (int i = 0; i < 4; i++) lane_stretch_ns[i] = ns;
    endtask

    // the phase step that moves the frame marks by step_ns against core_clk each frame
    function real phase_step_for(real step_ns);
      real frame_ns = source[0].frame_words * LANE_PERIOD_NS;
      real advance = frame_ns - $floor(frame_ns / period_ns) * period_ns;
      real s = step_ns - advance;
      while (s < 0.0) s += period_ns;
      return s;
    endfunction

    // Latency figures. The correlator input is not seen at the pins, so times are placed from the frame step S,
    // the cycle of the adv_step that reads a frame's mark. The mark reaches adv_frame at S+3, the top's input
    // register at S+4 and FRAME_NUMBER at S+5, so a FRAME_NUMBER read acknowledged in cycle c shows the new
    // number if and only if S <= c - 6. The mark's word is in the read data register at the correlator input at
    // S+2, and lane results are presented at S+19. The lane figure counts from the capture at the pins of the
    // word that credits the mark (the mark itself at deskew 0, DESKEW words later otherwise) on the lane whose
    // word came first, to S+2 at the latest S that the ports allow, rounded up to whole core cycles, plus the
    // metastable synchronizer cycle that simulation never shows. The steering figure counts from
    // the frame's last word at the correlator input, taken as S+2 less the pin time between that word's credit
    // and the mark's, rounded up, or from the record when it came after the local peak time. The fit and
    // steering figures take the earliest S.

    localparam longint UNBOUNDED = 64'd1 << 40;
    localparam int     METASTABLE_CYCLES = 1;

    // core edge n is at (n - 1/2) periods
    function int lane_cycles(longint capture_ps, longint load_edge);
      longint half_periods = (2 * load_edge - 1) * period_ps() - 2 * capture_ps;
      return int'((half_periods + 2 * period_ps() - 1) / (2 * period_ps())) + METASTABLE_CYCLES;
    endfunction

    // Bounds of each probed step from its FRAME_NUMBER bracket, its own steering word (S + F) and its first
    // LOCAL_TIME_LO read with the new value (S + D). F and D are fixed for a given number of lanes with a
    // result, unless a loop update delays the fit, and are narrowed together with the steps. A frame whose fit
    // may have waited only bounds them from above and its step from below.
    function void solve_frame_steps(int first_step = -1000000);
      for (int n = 0; n < 5; n++) begin
        steer_low[n] = 0;
        steer_high[n] = UNBOUNDED;
        local_low[n] = 0;
        local_high[n] = UNBOUNDED;
      end
      step_low.delete();
      step_high.delete();
      foreach (probe_first[step]) begin
        if (step < first_step) continue;
        step_low[step] = probe_old[step] - 5;
        step_high[step] = probe_first[step] - 6;
      end

      repeat (4) begin
        foreach (step_low[step]) begin
          int g = step - 1;
          int n;
          bit clean = !foreign_steer.exists(step);
          if (!lanes_with_result.exists(g)) continue;
          n = lanes_with_result[g];
          if (steer_cycle_of_frame.exists(g)) begin
            longint steer = steer_cycle_of_frame[g];
            if (steer - step_low[step] < steer_high[n]) steer_high[n] = steer - step_low[step];
            if (clean && steer - step_high[step] > steer_low[n]) steer_low[n] = steer - step_high[step];
          end
          if (local_new.exists(step)) begin
            if (local_new[step] - step_low[step] < local_high[n]) local_high[n] = local_new[step] - step_low[step];
            if (clean && local_old[step] + 1 - step_high[step] > local_low[n]) local_low[n] = local_old[step] + 1 - step_high[step];
          end
        end
        foreach (step_low[step]) begin
          int g = step - 1;
          int n;
          bit clean = !foreign_steer.exists(step);
          if (!lanes_with_result.exists(g)) continue;
          n = lanes_with_result[g];
          if (steer_cycle_of_frame.exists(g) && steer_low[n] > 0) begin
            longint steer = steer_cycle_of_frame[g];
            if (steer - steer_low[n] < step_high[step]) step_high[step] = steer - steer_low[n];
            if (clean && steer_high[n] < UNBOUNDED && steer - steer_high[n] > step_low[step]) step_low[step] = steer - steer_high[n];
          end
          if (local_new.exists(step) && local_low[n] > 0) begin
            if (local_new[step] - local_low[n] < step_high[step]) step_high[step] = local_new[step] - local_low[n];
            if (clean && local_high[n] < UNBOUNDED && local_old[step] + 1 - local_high[n] > step_low[step])
              step_low[step] = local_old[step] + 1 - local_high[n];
          end
        end
      end

      // constant F and D must leave every step some cycle; otherwise only the FRAME_NUMBER brackets stand
      steps_consistent = 1;
      for (int n = 0; n < 5; n++)
        if (steer_low[n] > steer_high[n] || local_low[n] > local_high[n]) steps_consistent = 0;
      foreach (step_low[step]) if (step_low[step] > step_high[step]) steps_consistent = 0;
      if (!steps_consistent)
        foreach (step_low[step]) begin
          step_low[step] = probe_old[step] - 5;
          step_high[step] = probe_first[step] - 6;
        end
    endfunction

    function string delay_text(longint low [5], longint high [5]);
      string text = "";
      for (int n = 1; n < 5; n++) begin
        if (high[n] >= UNBOUNDED) continue;
        if (low[n] == high[n]) text = {text, $sformatf(" %0d lanes %0d", n, low[n])};
        else text = {text, $sformatf(" %0d lanes %0d to %0d", n, low[n], high[n])};
      end
      return text == "" ? " none" : text;
    endfunction

    function void compute_figures(int from_step = -1000000, bit lane_too = 1);
      int widths [4] = '{default: 0};
      bit frame_notes = lane_too && $test$plusargs("lane_notes");
      fig_lane = -1;
      fig_fit = -1;
      fig_steer = -1;
      solve_frame_steps();
      note({"frame step to steer_valid by lanes with a result:", delay_text(steer_low, steer_high),
            ", to LOCAL_TIME_LO:", delay_text(local_low, local_high),
            steps_consistent ? "" : " (inconsistent, FRAME_NUMBER brackets kept)"});

      foreach (step_low[step]) begin
        int g = step - 1;
        if (step < from_step) continue;
        if (credit_edge.exists(step)) begin
          int lane = lane_cycles(credit_capture_ps[step], step_high[step] + 2);
          int width = int'(step_high[step] - step_low[step]);
          widths[width > 3 ? 3 : width]++;
          if (lane > fig_lane) fig_lane = lane;
          if (frame_notes)
            note($sformatf("lane figure of frame %0d: step %0d to %0d, capture %0d ps, credit edge %0d, at most %0d cycles (lanes with a result %0d, FRAME_NUMBER %0d/%0d aimed %0d, LOCAL_TIME_LO %0d/%0d, steering %0d, other steering %0d)",
                           step, step_low[step], step_high[step], credit_capture_ps[step], credit_edge[step], lane,
                           lanes_with_result.exists(g) ? lanes_with_result[g] : -1, probe_old[step], probe_first[step],
                           aimed_ack.exists(step) ? aimed_ack[step] : -1,
                           local_old.exists(step) ? local_old[step] : -1, local_new.exists(step) ? local_new[step] : -1,
                           steer_cycle_of_frame.exists(g) ? steer_cycle_of_frame[g] : -1, foreign_steer.exists(step)));
        end
        if (steer_cycle_of_frame.exists(g)) begin
          int fit = int'(steer_cycle_of_frame[g] - (step_low[step] + 19));
          int gap = last_gap.exists(g) ? last_gap[g] : 2;
          int steer = int'(steer_cycle_of_frame[g] - (step_low[step] + 2 - gap));
          if (fit > fig_fit) fig_fit = fit;
          if (steer > fig_steer) fig_steer = steer;
        end
      end
      if (record_latency > fig_steer) fig_steer = record_latency;
      if (lane_too)
        note($sformatf("lane figure %0d over %0d frame steps, each step known to 1, 2, 3 and more cycles in %0d, %0d, %0d and %0d",
                       fig_lane, widths.sum(), widths[0], widths[1], widths[2], widths[3]));
    endfunction

    // A lane clock clears its stretch at the end of its high phase, so a stretch set while the clock is high is
    // lost and that lane falls behind the others. Each lane takes its stretch after its own falling edge.
    task stretch_lane_clocks(real ns);
      int done = 0;
      for (int i = 0; i < 4; i++)
        fork
          automatic int lane = i;
          begin
            lane_edge(lane, 0);
            lane_stretch_ns[lane] = ns;
            done++;
          end
        join_none
      wait (done == 4);
    endtask

    // The step waits for the member lane whose word comes last, up to a lane cycle after the first. Before the
    // sources start, the lane clock with the latest phase is held back until it captures each word spread_ns
    // after the earliest one, so that the swept phases reach that worst case.
    task spread_lane_phases(real spread_ns);
      int earliest = 0, latest = 0;
      real stretch;
      for (int i = 1; i < 4; i++) begin
        if (lane_phase_ns[i] < lane_phase_ns[earliest]) earliest = i;
        if (lane_phase_ns[i] > lane_phase_ns[latest]) latest = i;
      end
      stretch = lane_phase_ns[earliest] + spread_ns - lane_phase_ns[latest];
      if (stretch <= 0.0) return;
      lane_edge(latest, 0);
      lane_stretch_ns[latest] = stretch;
      lane_edge(latest, 0);
      lane_phase_ns[latest] += stretch;
      note($sformatf("lane %0d held back %0.3f ns, %0.1f ns after lane %0d", latest, stretch, spread_ns, earliest));
    endtask

    // wait for the frame step that starts frame g + 1 and probe it
    task probe_next_step(int lead_cycles = 12);
      int g = latest_frame;
      longint expected = frame_step_ps[g] + longint'(source[0].current_words) * 8000 - (EST_CYCLES + lead_cycles) * period_ps();
      sleep_until(expected - 2 * period_ps());
      while (now_ps() < expected) @(negedge vif.core_clk);
      probe_frame_step(g + 1);
    endtask

    task read_overflow_counts(output int total);
      bit [31:0] value;
      total = 0;
      for (int i = 0; i < 4; i++) begin
        lane_read(i, L_OVERFLOW_COUNT, value);
        total += value[15:0];
      end
    endtask

    task print_figures(bit lane_too = 1, int from_step = -1000000);
      compute_figures(from_step, lane_too);
      if (fig_fit >= 0) $display("FIGURE fit_cycles %0d", fig_fit);
      if (fig_steer >= 0) $display("FIGURE steer_latency_cycles %0d", fig_steer);
      if (fig_lane >= 0 && lane_too) $display("FIGURE lane_latency_cycles %0d", fig_lane);
    endtask

    function setup_t varied_setup(int frame_words, int template_length);
      setup_t s = default_setup();
      s.frame_words = frame_words;
      for (int i = 0; i < 4; i++) begin
        s.template_length[i] = template_length;
        s.start[i] = 30.0 + 0.7 * i + real'(random.range(0, 2 * frame_words - template_length - 70));
        s.predict[i] = $rtoi(s.start[i] + 0.5);
      end
      return s;
    endfunction

    // the stop, the lanes' last frame and every counter and state that the model keeps
    task stop_and_check(string what, bit check_lanes = 1);
      stop_run();
      wait_cycles(30);
      check_top(what);
      if (check_lanes) for (int i = 0; i < 4; i++) if (lane_state[i] != OUT || lane_model[i].frame_index > 0) check_lane(i, what);
    endtask

    // --------------------------------------------------------------------------
    // +test=workload: sustained traffic on four aligned lanes, the loop fed by the remote stream

    task test_workload();
      setup_t s = default_setup();
      int frames = 40;
      int next_record;
      int dropped;
      int first;
      s.frame_words = 512;
      s.average_count = 4;
      s.noise = 30;
      s.sum_shift = 9;
      for (int i = 0; i < 4; i++) begin
        s.template_length[i] = 16 + 16 * i;
        s.deskew[i] = random.range(0, 4);
        s.start[i] = 150.0 + 70.0 * i + real'(random.range(0, 99)) / 100.0;
        s.drift[i] = 0.02 * (i - 1.5);
        s.predict[i] = $rtoi(s.start[i] + 0.5);
      end
      bring_up(s);
      for (int i = 0; i < 4; i++) reg_write_word(A_WEIGHT + i, random.range(1, 255));
      set_loop(16'h3000, 16'h1000, 16'h0200, 16'h0100, {16'h0123, random.next()});
      start_run();
      next_record = latest_frame + 1;
      first = latest_frame + 2;
      for (int f = 0; f < frames; f++) begin
        int g;
        wait_mid_frame(200, 80);
        g = latest_frame;
          check_lane(f % 4, "workload");
        reg_expect(A_LOCAL_TIME_LO, top_model.read_register(A_LOCAL_TIME_LO), "workload LOCAL_TIME_LO");
        // records come in bursts: some frames send none, others catch up or run one frame ahead
        if (next_record <= g + 1 && !random.chance(20)) begin
          int burst = random.range(1, 3);
          while (burst > 0 && next_record <= g + 1) begin
            if (next_record <= g) record_for_frame(next_record);
            else record_for_frame(next_record);
            next_record++;
            burst--;
          end
        end
        if (next_record < g - 1) next_record = g - 1;
        probe_next_step();
      end
      wait_mid_frame(200, 40);
      stop_and_check("workload");
      for (int i = 0; i < 4; i++) check_history(i, "workload", lane_model[i].frame_index - 8, 8);
      read_overflow_counts(dropped);
      print_figures(1, first);
      $display("FIGURE dropped_samples %0d", 2 * dropped);
    endtask

    // --------------------------------------------------------------------------
    // +test=idle: lanes aligned and stepping while stopped; template and register traffic, records discarded

    task test_idle();
      setup_t s = default_setup();
      int frames = 24;
      bit [31:0] value;
      s.noise = 30;
      bring_up(s);
      set_loop(16'h3000, 16'h1000, 16'h0200, 16'h0100, 48'h0000_1234_5678);
      remote_gap_percent = 40;
      for (int f = 0; f < frames; f++) begin
        int lane = f % 4;
        next_mid_frame(40, 40);
        send_record(random.next(), {random.next(), random.next()});
        send_record(random.next(), {random.next(), random.next()});
        for (int w = 0; w < 64; w++) lane_write(lane, (f / 4 % 4) * 64 + w, random.next());
        for (int w = 0; w < 64; w++)
          lane_read_expect(lane, (f / 4 % 4) * 64 + w, lane_model[lane].template_words[(f / 4 % 4) * 64 + w], "idle template");
        reg_expect(A_STATUS, 32'h0000_00F1, "idle STATUS");
        check_lane(lane, "idle");
        learn_frame_number();
      end
      wait_cycles(40);
      check_top("idle");
      reg_expect(A_RMT_DISCARDED, remote_moved, "idle RMT_DISCARDED", 32'h0000_FFFF);
      reg_expect(A_STEER_COUNT, 0, "idle STEER_COUNT");
      reg_expect(A_FRAME_DONE_COUNT, 0, "idle FRAME_DONE_COUNT");
      if (remote_moved == 0) fail("idle: no record moved");
    endtask

    // --------------------------------------------------------------------------
    // +test=latency: lane clocks swept against core_clk in 0.1 ns steps at four deskews

    task test_latency();
      setup_t s = default_setup();
      int deskews [4] = '{0, 1, 64, 192};
      int points = 76;
      int worst = -1;
      s.noise = 10;
      for (int i = 0; i < 4; i++) begin
        s.template_length[i] = 16;
        s.start[i] = 300.0 + 20 * i + 0.25;
        s.predict[i] = 300 + 20 * i;
      end
      spread_lane_phases(LANE_PERIOD_NS - 0.1);
      bring_up(s);
      set_loop(16'h3000, 16'h1000, 16'h0200, 16'h0100, 48'h0000_0010_0000);
      foreach (deskews[d]) begin
        int first;
        real step;
        reg_write_word(A_LANE_ENABLE, 0);
        for (int i = 0; i < 4; i++) lane_write(i, L_DESKEW, deskews[d]);
        reg_write_word(A_LANE_ENABLE, 32'hF);
        wait_cycles(deskews[d] * 2 + 40);
        align(4'hF);
        learn_frame_number();
        start_run();
        first = latest_frame + 2;
        step = phase_step_for(0.1);
        for (int point = 0; point < points; point++) begin
          wait_mid_frame(40, 60);
          record_for_frame(latest_frame);
          stretch_lane_clocks(step);
          probe_next_step(10);
        end
        wait_mid_frame(200, 40);
        stop_and_check($sformatf("latency, deskew %0d", deskews[d]));
        compute_figures(first);
        note($sformatf("deskew %0d: lane latency at most %0d cycles beyond the deskew over %0d phase steps of 0.1 ns",
                       deskews[d], fig_lane, points));
        if (fig_lane > worst) worst = fig_lane;
      end
      print_figures(0);
      fig_lane = worst;
      $display("FIGURE lane_latency_cycles %0d", fig_lane);
    endtask

    // --------------------------------------------------------------------------
    // +test=gaps: random valid gaps, small deskews, swept phases; one word per lane then a silent lane

    task test_gaps();
      for (int round = 0; round < 3; round++) begin
        setup_t s = varied_setup(512, 48);
        int next_record;
        s.noise = 20;
        for (int i = 0; i < 4; i++) s.deskew[i] = round == 2 ? 0 : random.range(0, 4);
        bring_up(s);
        reg_write_word(A_STEP_TIMEOUT, 120);
        set_loop(16'h2000, 16'h0800, 16'h0100, 16'h0040, 48'h0000_0100_0000);
        start_run();
        if (round < 2) for (int i = 0; i < 4; i++) begin
          source[i].gap_block = 64;
          source[i].gap_max = 20;
        end
        next_record = latest_frame + 1;
        for (int f = 0; f < 8; f++) begin
          next_mid_frame(30, 60);
          record_for_frame(latest_frame);
          for (int i = 0; i < 4; i++) check_lane(i, $sformatf("gaps round %0d", round));
          stretch_lane_clocks(real'(random.range(0, 7500)) / 1000.0);
          if (round == 2) begin
            // every buffer runs empty, each lane sees one word, then lane 2 stays silent
            longint at = common_cycle(2);
            for (int i = 0; i < 4; i++) source[i].add_hold(at, 20);
            source[2].add_hold(at + 21, 30);
          end
        end
        for (int i = 0; i < 4; i++) source[i].gap_block = 0;
        wait_mid_frame(30, 40);
        stop_and_check($sformatf("gaps round %0d", round));
      end
    endtask

    // --------------------------------------------------------------------------
    // +test=runstop: run cleared at every offset after a frame's last sample, and link-lost cases

    task test_runstop();
      setup_t s = varied_setup(512, 16);
      int offsets [$];
      s.noise = 10;
      for (int i = 0; i < 4; i++) begin
        s.start[i] = 60.0 + 30.0 * i + 0.4;
        s.predict[i] = 60 + 30 * i;
      end
      bring_up(s);
      set_loop(16'h4000, 16'h2000, 16'h0100, 16'h0080, 48'h0000_00AB_CDEF);
      remote_gap_percent = 30;
      for (int o = 0; o <= 90; o++) offsets.push_back(o);
      for (int n = 0; n < 8; n++) offsets.push_back(random.range(-150, 160));
      foreach (offsets[n]) begin
        int g;
        longint last_ps = 0;
        longint clear_at;
        start_run();
        // a stale record, dropped at the first done event; one for the first correlated frame; one for the
        // frame after it, used or discarded at the stop
        g = latest_frame + 1;
        if (random.chance(50)) send_record(frame_number_of(latest_frame) - 6, 64'd5);
        record_for_frame(g);
        send_record(frame_number_of(g) + 1, 64'd77);
        sleep_to_frame(g);
        wait (latest_frame >= g);
        // the word that credits frame g's last word comes no earlier than the next mark
        sleep_until(mark_out_ps(0, g + 1) - 2 * period_ps());
        while (!last_credit_ps[0].exists(g)) @(negedge vif.core_clk);
        for (int i = 0; i < 4; i++) if (last_credit_ps[i].exists(g) && last_credit_ps[i][g] > last_ps) last_ps = last_credit_ps[i][g];
        clear_at = edge_index(last_ps) + offsets[n] - 2;
        while (core_cycle < clear_at) @(negedge vif.core_clk);
        stop_run();
        // discarded while stopped, though its frame number is that of the next run's first frame
        send_record(frame_number_of(latest_frame) + 3, 64'd3);
        wait_cycles(10);
        reg_expect(A_RMT_ACCEPTED, top_model.accepted, "runstop RMT_ACCEPTED", 32'h0000_FFFF);
        reg_expect(A_RMT_USED, top_model.used, "runstop RMT_USED", 32'h0000_FFFF);
        reg_expect(A_RMT_DROPPED, top_model.dropped, "runstop RMT_DROPPED", 32'h0000_FFFF);
        reg_expect(A_STEER_COUNT, top_model.steer_count, "runstop STEER_COUNT", 32'h0000_FFFF);
        reg_expect(A_RMT_DISCARDED, top_model.discarded, "runstop RMT_DISCARDED", 32'h0000_FFFF);
        if (top_model.accepted != top_model.used + top_model.dropped + top_model.flushed)
          fail("runstop: the model's counters do not add up");
      end
      reg_expect(A_RMT_DISCARDED, top_model.discarded, "runstop RMT_DISCARDED", 32'h0000_FFFF);
      if (top_model.accepted + top_model.discarded - top_model.flushed != remote_moved)
        fail("runstop: records moved and counted differ");

      // records for six frames ahead: four wait in the queue and rmt_ready must hold the others back
      start_run();
      begin
        int g = latest_frame + 1;
        int low_cycles = 0;
        for (int n = 0; n < 6; n++) record_for_frame(g + n);
        for (int n = 0; n < 300; n++) begin
          @(negedge vif.core_clk);
          if (vif.rmt_ready === 1'b0) low_cycles++;
        end
        if (low_cycles < 200) fail($sformatf("runstop: rmt_ready low only %0d of 300 cycles with four records waiting", low_cycles));
        wait (latest_frame >= g + 7);

        // Drops from a full queue. A record for frame g, a copy of it, a long-past record and the record of
        // the finished frame g - 1 fill the queue while the first waits, and two more wait at the port. When
        // frame g is finished, the copy and the old record are dropped in consecutive cycles while the port
        // refills the queue, and the record of g - 1 must still be used.
        remote_gap_percent = 0;
        next_mid_frame(150, 60);
        g = latest_frame;
        if (!local_time_of.exists(g - 1)) fail($sformatf("bench: frame %0d gave no local peak time", g - 1));
        record_for_frame(g);
        record_for_frame(g);
        send_record(frame_number_of(g) - 100, 64'd11);
        record_for_frame(g - 1);
        record_for_frame(g + 1);
        record_for_frame(g + 2);
        wait (latest_frame >= g + 4);
        remote_gap_percent = 30;
      end
      wait_mid_frame(30, 60);
      stop_and_check("runstop, queue full");
      restart_while_fit_busy();

      // link lost: every lane dark, so no lane is valid and no steering word comes
      for (int i = 0; i < 4; i++) begin
        source[i].dark_from = latest_frame + 1;
        source[i].dark_to = 1 << 30;
      end
      start_run();
      wait_frames(3);
      wait_mid_frame(30, 60);
      stop_and_check("runstop dark");

      // no lane in the step: stopped rises at once
      reg_write_word(A_LANE_ENABLE, 0);
      wait_cycles(20);
      start_run();
      wait_cycles(100);
      stop_run();
      check_lane_states("runstop, lanes out");
    endtask

    // --------------------------------------------------------------------------
    // +test=template: all template words of every lane, correlation with them, writes while running

    task test_template();
      setup_t s = varied_setup(512, 512);
      int lengths [4] = '{512, 511, 100, 5};
      bit [31:0] value;
      s.sum_shift = 12;
      s.noise = 200;
      for (int i = 0; i < 4; i++) begin
        s.start[i] = 200.0 + 20.0 * i;
        s.predict[i] = 200 + 20 * i;
      end
      bring_up(s);
      set_loop(16'h2000, 16'h1000, 16'h0100, 16'h0080, 48'h0000_0000_1000);
      for (int i = 0; i < 4; i++) for (int w = 0; w < 256; w++) lane_write(i, w, random.next());
      for (int i = 0; i < 4; i++) for (int w = 0; w < 256; w++)
        lane_read_expect(i, w, lane_model[i].template_words[w], "template read back");
      foreach (lengths[n]) begin
        for (int i = 0; i < 4; i++) begin
          lane_write(i, L_TEMPLATE_LENGTH, lengths[n]);
          lane_write(i, L_PREDICT, 100 + 40 * i);
          if (n >= 2) lane_write(i, L_SUM_SHIFT, (n == 2) ? 0 : 12);
        end
        start_run();
        for (int f = 0; f < 3; f++) begin
          int lane = random.range(0, 3);
          int w = random.range(0, 255);
          next_mid_frame(40, 40);
          record_for_frame(latest_frame);
          // a read while the correlator uses the template, and a write that must be refused
          lane_read_expect(lane, w, lane_model[lane].template_words[w], "template read while running");
          lane_write(lane, w, ~lane_model[lane].template_words[w]);
          lane_model[lane].status[ST_REJECTED] = 1;
          lane_read_expect(lane, w, lane_model[lane].template_words[w], "template after a refused write");
        end
        wait_frames(1);
        wait_mid_frame(40, 40);
        stop_and_check($sformatf("template length %0d", lengths[n]));
        for (int i = 0; i < 4; i++) check_history(i, "template", lane_model[i].frame_index - 4, 4);
        for (int i = 0; i < 4; i++) lane_write(i, L_LANE_STATUS, 32'h3F);
        for (int i = 0; i < 4; i++) lane_read_expect(i, L_LANE_STATUS, lane_model[i].status, "template status cleared");
      end
      lane_cases_template();
    endtask

    // --------------------------------------------------------------------------
    // +test=average: a pulse between two lags with noise, averages of 1 and 256 frames, drift across a lag

    task check_accuracy(string what);
      real seen = real'(top_model.last_local_time) / 65536.0;
      real truth = source[0].true_position(latest_frame - 1);
      if (seen - truth > 0.05 || truth - seen > 0.05)
        fail($sformatf("%s: local peak time %0.4f samples, true position %0.4f", what, seen, truth));
    endtask

    task average_frames(int frames, bit accuracy, string what);
      for (int f = 0; f < frames; f++) begin
        next_mid_frame(30, 40);
        record_for_frame(latest_frame);
        if (f % 16 == 5) check_lane(f % 4, what);
      end
      wait_frames(1);
      wait_mid_frame(30, 40);
      if (accuracy) check_accuracy(what);
    endtask

    task test_average();
      setup_t s = varied_setup(512, 16);
      s.noise = 0;
      // exact ties between the two middle lags on lanes 0 and 3, one lag later on lane 1 and one earlier on lane 2
      for (int i = 0; i < 4; i++) begin
        s.predict[i] = 80 + 40 * i;
        s.start[i] = s.predict[i] - 0.5;
      end
      s.start[1] += 1.0;
      s.start[2] -= 1.0;
      bring_up(s);
      for (int i = 1; i < 4; i++) reg_write_word(A_WEIGHT + i, 0);
      set_loop(16'h8000, 16'h4000, 16'h0100, 16'h0100, 48'h0000_0000_0000);

      // ties without noise: the fit is exact
      start_run();
      average_frames(6, 1, "average between two lags, no noise");
      for (int i = 0; i < 4; i++) check_lane(i, "average, ties");
      stop_and_check("average, no noise");

      // ties with noise: one frame in the average, then 16, where the centre keeps moving and the average restarts
      for (int i = 0; i < 4; i++) source[i].noise = 80;
      start_run();
      average_frames(12, 0, "average of 1");
      stop_and_check("average of 1");
      for (int i = 0; i < 4; i++) lane_write(i, L_AVERAGE_COUNT, 16);
      start_run();
      average_frames(30, 0, "average of 16, ties with noise");
      stop_and_check("average of 16, ties with noise");

      // 256 frames with noise, 0.3 sample from a lag so the centre holds and the whole average forms
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_AVERAGE_COUNT, 256);
        source[i].pulse_start = lane_model[i].predict - HALF_LAGS + 1.3;
      end
      start_run();
      average_frames(262, 1, "average of 256");
      if (lane_model[0].count != 256) fail($sformatf("bench: lane 0 averaged %0d frames, not 256", lane_model[0].count));
      for (int i = 0; i < 4; i++) check_history(i, "average of 256");
      stop_and_check("average of 256");

      // a pulse drifting across a lag boundary restarts the average when the centre moves
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_AVERAGE_COUNT, 16);
        source[i].noise = 20;
        source[i].pulse_drift = 0.03;
        source[i].pulse_start = lane_model[i].predict + 0.3 - 0.03 * (latest_frame + 2);
      end
      start_run();
      average_frames(60, 0, "average, drift");
      history_reads_queued("average, drift");
      stop_and_check("average, drift");
      lane_cases_skip_and_track();
    endtask

    // --------------------------------------------------------------------------
    // +test=dark: a dark lane, a pulse outside the window, a pulse through both ends of the frame

    task test_dark();
      setup_t s = varied_setup(512, 32);
      int g;
      bring_up(s);
      // every gain has a low nibble, whose partial product the other runs' gains leave at zero
      set_loop(16'h3009, 16'h1003, 16'h0205, 16'h010B, 48'h0000_0055_0000);

      // lane 1 dark for 10 frames
      start_run();
      source[1].dark_from = latest_frame + 2;
      source[1].dark_to = latest_frame + 12;
      for (int f = 0; f < 14; f++) begin
        next_mid_frame(40, 40);
        record_for_frame(latest_frame);
        if (f % 3 == 1) check_lane(1, "dark lane");
      end
      wait_frames(1);
      wait_mid_frame(40, 40);
      stop_and_check("dark lane");

      // the pulse starts 4 samples before the window
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_start = lane_model[i].predict - HALF_LAGS - 4;
        source[i].pulse_drift = 0.0;
      end
      start_run();
      for (int f = 0; f < 10; f++) begin
        next_mid_frame(40, 40);
        record_for_frame(latest_frame);
      end
      wait_frames(1);
      wait_mid_frame(40, 40);
      stop_and_check("pulse outside the window");

      // template of 512 and a pulse that leaves the frame at its end, then at its start
      for (int i = 0; i < 4; i++) begin
        load_template(i, 512, 2.5, 12000.0);
        lane_write(i, L_SUM_SHIFT, 8);
      end
      for (int i = 0; i < 4; i++) begin
        int high = 2 * 512 - 512 - HALF_LAGS + 1;
        lane_write(i, L_PREDICT, high - 6 + i);
        source[i].pulse_drift = 0.6;
        source[i].pulse_start = high - 5 + i - 0.6 * (latest_frame + 2);
      end
      start_run();
      for (int f = 0; f < 16; f++) begin
        next_mid_frame(40, 40);
        record_for_frame(latest_frame);
      end
      wait_frames(1);
      wait_mid_frame(40, 40);
      stop_and_check("pulse past the end");
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_PREDICT, HALF_LAGS + 32 + 6 + i);
        source[i].pulse_drift = -0.6;
        source[i].pulse_start = HALF_LAGS + 32 + 5 + i + 0.6 * (latest_frame + 2);
      end
      start_run();
      for (int f = 0; f < 16; f++) begin
        next_mid_frame(40, 40);
        record_for_frame(latest_frame);
      end
      wait_frames(1);
      wait_mid_frame(40, 40);
      stop_and_check("pulse past the start");
      for (int i = 0; i < 4; i++)
        if (!lane_model[i].status[ST_CLAMP]) fail($sformatf("bench: lane %0d never reached the clamp", i));

      // one frame of 65,536 samples; lanes 2 and 3 see a pulse beyond the clamp
      for (int i = 0; i < 4; i++) begin
        int high = 2 * 32768 - 512 - HALF_LAGS + 1;
        lane_write(i, L_FRAME_WORDS, 32768);
        lane_write(i, L_PREDICT, i < 2 ? 40000 + 1000 * i : high - 1);
        source[i].pulse_drift = 0.0;
        source[i].pulse_start = i < 2 ? 40000 + 1000 * i + 0.3 : high + 4;
      end
      wait_mid_frame(40, 200);
      g = latest_frame;
      for (int i = 0; i < 4; i++) source[i].frame_words = 32768;
      start_run();
      record_for_frame(g + 1);
      wait (latest_frame >= g + 1);
      for (int i = 0; i < 4; i++) source[i].frame_words = 512;
      wait (latest_frame >= g + 2);
      wait_mid_frame(40, 40);
      stop_and_check("frame of 65,536 samples");
      note($sformatf("LAGS is the built value, %0d; the other even values from 4 to 8 are not run", LAGS));
    endtask

    // --------------------------------------------------------------------------
    // +test=lanereset: lane 2 reset or silent for 1 to 1,000 words, lanes 0 and 3 timed out, while the others go on;
    // then joins, silent members, joins while the step waits on a member and a join after a member's DESKEW rose, at
    // equal lane phases

    task rejoin_lane(int lane, string what);
      reg_write_word(A_LANE_ENABLE, 32'hF & ~(32'd1 << lane));
      wait_frames(2);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      align(4'(1 << lane));
      learn_frame_number();
      check_lane_states(what);
    endtask

    // ones written to unmapped addresses whose low bits are those of ALIGN, LANE_FLAGS and FRAME_NUMBER
    task write_aliases();
      bit [11:0] aliases [9] = '{12'h104, 12'h106, 12'h108, 12'h204, 12'h206, 12'h208, 12'h404, 12'h406, 12'h408};
      bit [31:0] unused;
      foreach (aliases[n]) reg_access(1'b1, aliases[n], 32'hFFFF_FFFF, unused);
    endtask

    task test_lanereset();
      setup_t s = varied_setup(512, 32);
      int silent [6] = '{2, 2, 2, 2, 0, 3};
      int lengths [6] = '{1, 10, 100, 1000, 100, 100};
      int total;
      s.noise = 20;
      bring_up(s);
      set_loop(16'h3000, 16'h1000, 16'h0200, 16'h0100, 48'h0000_0000_0777);
      auto_records = 1;
      start_run();

      // lane 2 reset at its shortest
      wait_mid_frame(random.range(20, 400), 40);
      lane_reset(2, 8);
      wait_frames(1);
      wait_mid_frame(100, 40);
      check_lane_states("lane 2 reset");
      rejoin_lane(2, "lane 2 back after its reset");

      // Lanes lose words. Short losses misalign lane 2, long ones time out lanes 2, 0 and 3. Writes to the
      // unmapped aliases then must leave the lane states, flags and frame number alone.
      foreach (lengths[n]) begin
        int lane = silent[n];
        longint at;
        wait_mid_frame(40, 200);
        at = common_cycle(random.range(2, 100));
        source[lane].add_drop(at, lengths[n]);
        while (source[lane].cycle < at) @(negedge vif.core_clk);
        if (lengths[n] * 8.0 > (step_timeout + 8) * period_ns) begin
          wait_cycles(step_timeout + 12);
          lane_state[lane] = OUT;
          flags_model[lane] = 1;
        end
        wait_frames(1);
        wait_mid_frame(100, 120);
        write_aliases();
        check_lane_states($sformatf("lane %0d silent for %0d words", lane, lengths[n]));
        if (flags_model == 0) fail($sformatf("bench: lane %0d neither timed out nor lost alignment", lane));
        reg_expect(A_LANE_FLAGS, flags_model, "LANE_FLAGS");
        reg_write_word(A_LANE_FLAGS, flags_model);
        reg_expect(A_LANE_FLAGS, 0, "LANE_FLAGS cleared");

        // a lane left pending marks the flag again at its next mark off the frame step
        wait_frames(1);
        wait_mid_frame(100, 40);
        reg_expect(A_LANE_FLAGS, flags_model, "LANE_FLAGS a frame after the clear");
        reg_write_word(A_LANE_FLAGS, 32'hFF);
        rejoin_lane(lane, $sformatf("lane %0d back after %0d words", lane, lengths[n]));
      end
      join_before_presentation();
      join_before_commit();
      // lanes 0 and 1 out: lane 2 is the lowest aligned lane and decides the frame step
      reg_write_word(A_LANE_ENABLE, 32'hC);
      wait_frames(3);
      wait_mid_frame(100, 40);
      check_lane_states("lanes 2 and 3 alone");
      reg_write_word(A_LANE_ENABLE, 32'hF);
      align(4'h3);
      wait_mid_frame(40, 40);
      stop_and_check("lanereset");
      read_overflow_counts(total);
      if (total != 0) fail($sformatf("lanereset: %0d words lost to overflow", total));
      membership_at_equal_phases();
    endtask

    // --------------------------------------------------------------------------
    // +test=resets: resets alone and together, at their shortest, released across the clock crossings

    task check_reset_values(string what);
      reg_expect(A_ID, 32'h7770_0001, {what, " ID"});
      reg_expect(A_CTRL, 0, {what, " CTRL"});
      reg_expect(A_STATUS, 1, {what, " STATUS"});
      reg_expect(A_LANE_ENABLE, 0, {what, " LANE_ENABLE"});
      reg_expect(A_LANE_STATE, 0, {what, " LANE_STATE"});
      reg_expect(A_STEP_TIMEOUT, 32, {what, " STEP_TIMEOUT"});
      reg_expect(A_WEIGHT, 64, {what, " WEIGHT0"});
      reg_expect(A_STEER_COUNT, 0, {what, " STEER_COUNT"});
      for (int i = 0; i < 4; i++) begin
        lane_read_expect(i, L_PREDICT, 256, {what, " PREDICT"});
        lane_read_expect(i, L_TEMPLATE_LENGTH, 2, {what, " TEMPLATE_LENGTH"});
        lane_read_expect(i, L_FRAME_INDEX, 0, {what, " FRAME_INDEX"});
      end
      if (vif.steer_word !== 80'd0) fail({what, ": steer_word not zero after reset"});
    endtask

    // a one-word template, so each reset is followed by a quick check of the whole path
    task quick_bring_up(string what);
      setup_t s = varied_setup(512, 2);
      s.noise = 0;
      s.sigma = 1.0;
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_start = 50.0 + i;
        source[i].pulse_sigma = 1.0;
        source[i].pulse_drift = 0.0;
        lane_write(i, L_PREDICT, 50 + i);
        lane_write(i, L_SUM_SHIFT, 2);
        load_template(i, 2, 1.0, 12000.0);
      end
      reg_write_word(A_LANE_ENABLE, 32'hF);
      align(4'hF);
      learn_frame_number();
      start_run();
      wait_mid_frame(20, 30);
      wait_frames(1);
      wait_mid_frame(20, 30);
      wait_frames(1);
      wait_mid_frame(20, 30);
      stop_and_check(what);
    endtask

    task core_reset_at(real offset_ns, int cycles);
      @(negedge vif.core_clk);
      #(offset_ns);
      vif.core_rst_n = 1'b0;
      checks_on = 0;
      for (int i = 0; i < 4; i++) lane_state[i] = OUT;
      repeat (cycles) @(posedge vif.core_clk);
      #(offset_ns);
      vif.core_rst_n = 1'b1;
      model_core_reset();
      wait_cycles(3);
      checks_on = 1;
    endtask

    task test_resets();
      setup_t s = varied_setup(512, 2);
      bit [31:0] value;
      int total;
      s.noise = 0;
      s.frame_words = 512;
      auto_records = 1;
      for (int i = 0; i < 4; i++) source[i].frame_words = 512;
      core_reset(16);
      start_sources(512, s.deskew);
      check_reset_values("first reset");
      quick_bring_up("after the first reset");

      // each lane reset alone in traffic, at its shortest, released at swept points against core_clk
      for (int point = 0; point < 16; point++) begin
        int lane = point % 4;
        start_run();
        wait_mid_frame(20, 30);
        @(posedge vif.core_clk);
        #(real'(point) * 0.47);
        vif.lane_rst_n[lane] = 1'b0;
        lane_state[lane] = OUT;
        repeat (8) lane_edge(lane, 1);
        #(0.3 + real'(point) * 0.41);
        vif.lane_rst_n[lane] = 1'b1;
        wait_frames(1);
        wait_mid_frame(20, 30);
        stop_and_check($sformatf("lane %0d reset, point %0d", lane, point));
        reg_write_word(A_LANE_ENABLE, 32'hF);
        align(4'(1 << lane));
        learn_frame_number();
      end

      // core reset in traffic; a register read and a record are held on the ports through it, and must be taken
      // only after it ends
      start_run();
      wait_mid_frame(20, 30);
      wait_cycles(random.range(1, 40));
      vif.core_rst_n = 1'b0;
      checks_on = 0;
      for (int i = 0; i < 4; i++) lane_state[i] = OUT;
      @(negedge vif.core_clk);
      hold_ports = 1;
      vif.reg_req = 1'b1;
      vif.reg_write = 1'b0;
      vif.reg_addr = A_ID;
      vif.rmt_valid = 1'b1;
      vif.rmt_data = {16'h1234, 48'h42};
      repeat (16) @(posedge vif.core_clk);
      #(period_ns * 0.5);
      vif.core_rst_n = 1'b1;
      model_core_reset();
      checks_on = 1;
      begin
        bit acked = 0, moved = 0;
        for (int n = 0; n < 40 && !(acked && moved); n++) begin
          @(negedge vif.core_clk);
          if (acked) vif.reg_req = 1'b0;
          else if (vif.reg_ack === 1'b1) begin
            acked = 1;
            value = vif.reg_rdata;
          end
          if (moved) vif.rmt_valid = 1'b0;
          else if (vif.rmt_ready === 1'b1) begin
            moved = 1;
            remote_moved++;
            remote_accept(vif.rmt_data);
          end
        end
        @(negedge vif.core_clk);
        vif.reg_req = 1'b0;
        vif.rmt_valid = 1'b0;
        hold_ports = 0;
        if (!acked) fail("a register read held through the core reset was never acknowledged");
        else if (value !== 32'h7770_0001) fail($sformatf("ID read held through the core reset returned %08h", value));
        if (!moved) fail("a record held through the core reset was never taken");
      end
      wait_cycles(10);
      reg_expect(A_RMT_DISCARDED, 1, "record taken after the core reset", 32'h0000_FFFF);
      check_reset_values("core reset in traffic");
      lane_cases_reset_in_template_write();
      quick_bring_up("after the core reset in traffic");

      // every reset together at its shortest, released at points across a lane word and the synchronizers
      for (int point = 0; point < 10; point++) begin
        fork
          core_reset_at(0.9 * point, 16);
          for (int i = 0; i < 4; i++) begin
            automatic int lane = i;
            fork
              begin
                vif.lane_rst_n[lane] = 1'b0;
                repeat (8) lane_edge(lane, 1);
                #(0.8 * point);
                vif.lane_rst_n[lane] = 1'b1;
              end
            join_none
          end
        join
        wait_cycles(20);
        check_reset_values($sformatf("all resets, point %0d", point));
        if (point % 3 == 0) quick_bring_up($sformatf("after all resets, point %0d", point));
      end

      // a lane word in the first lane cycle after a lane reset
      reg_write_word(A_LANE_ENABLE, 32'hF);
      align(4'hF);
      learn_frame_number();
      lane_reset(1, 8);
      wait_frames(1);
      wait_mid_frame(20, 30);
      for (int i = 0; i < 4; i++) lane_read_expect(i, L_LANE_STATUS, 0, "after a lane reset", 32'h3);
      read_overflow_counts(total);
      if (total != 0) fail("resets: words lost to overflow");

      // The first window after a core reset starts two samples before its mark, while the lanes' first word
      // since the reset is that mark, so samples -2 and -1 come from the cleared sample line and must read 0.
      // The lanes correlate noise up to the reset, so that the line holds other samples before it.
      for (int i = 0; i < 4; i++) source[i].noise = 300;
      start_run();
      wait_frames(1);
      wait_mid_frame(20, 30);
      core_reset(16);
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_start = -0.5;
        source[i].pulse_sigma = 1.0;
        source[i].pulse_drift = 0.0;
        source[i].noise = 0;
        load_template(i, 2, 1.0, 12000.0);
        lane_write(i, L_SUM_SHIFT, 8);
        lane_write(i, L_PREDICT, 0);
      end
      reg_write_word(A_LANE_ENABLE, 32'hF);
      start_run();
      align_at_mark(4'hF);
      learn_frame_number();
      wait_frames(1);
      wait_mid_frame(20, 30);
      stop_and_check("first window after a core reset");
      for (int i = 0; i < 4; i++) check_history(i, "first window after a core reset", 0, 1);
    endtask

    // Lanes join during a hold that ends on every source's next mark, so the mark is the first word they read.
    // FRAME_NUMBER is still at its reset value when the first frame step comes.
    task align_at_mark(bit [3:0] lanes);
      longint at [4];
      longint first, last;
      int hold = 24;
      wait_mid_frame(60, 120);
      for (int i = 0; i < 4; i++) begin
        at[i] = source[i].cycle + 1 + source[i].current_words - source[i].word;
        source[i].add_hold(at[i], hold);
        if (i == 0 || at[i] < first) first = at[i];
        if (i == 0 || at[i] > last) last = at[i];
      end
      if (last - first > 2) fail($sformatf("bench: sources reach their marks %0d lane cycles apart", last - first));
      fn_current = 0;
      fn_current_frame = source[0].frame;
      fn_of[source[0].frame] = 0;
      fn_known = 1;
      while (source_cycle_min() < last + 12) @(negedge vif.core_clk);
      reg_write_word(A_ALIGN, {28'd0, lanes});
      wait_frames(1);
      wait_mid_frame(60, 40);
      check_lane_states("after ALIGN at a mark");
    endtask

    // --------------------------------------------------------------------------
    // +test=registers: the register map, history records, where accesses meet the frame's own work, and the
    // status bits

    typedef struct {
      bit [11:0] addr;
      bit [31:0] reset_value;
      bit [31:0] mask;
    } reg_entry_t;

    task test_registers();
      reg_entry_t rw [$];
      bit [11:0] unmapped [$];
      bit [31:0] value;
      setup_t s;
      int g;
      bit restarted [4] = '{default: 0};
      int cut_predict [4] = '{420, 390, 390, 420};
      int cut_words [3] = '{200, 212, 190};
      longint hold_at;
      core_reset(16);

      // top registers: reset values, widths and read-only words
      reg_expect(A_ID, 32'h7770_0001, "ID");
      reg_expect(A_STATUS, 32'h1, "STATUS reset");
      reg_expect(A_LANE_STATE, 0, "LANE_STATE reset");
      reg_expect(A_LANE_FLAGS, 0, "LANE_FLAGS reset");
      for (int a = 12'h028; a <= 12'h02C; a++) reg_expect(a, 0, "loop state reset");
      for (int a = 12'h030; a <= 12'h035; a++) reg_expect(a, 0, "counter reset");
      rw.push_back('{A_CTRL, 0, 32'h1});
      rw.push_back('{A_LANE_ENABLE, 0, 32'hF});
      rw.push_back('{A_STEP_TIMEOUT, 32, 32'hFFFF});
      rw.push_back('{A_FRAME_NUMBER, 0, 32'hFFFF});
      for (int i = 0; i < 4; i++) rw.push_back('{A_WEIGHT + i, 64, 32'hFF});
      rw.push_back('{A_GAIN_OFFSET, 0, 32'hFFFF});
      rw.push_back('{A_GAIN_RATE, 0, 32'hFFFF});
      rw.push_back('{A_GAIN_FREQ_OFFSET, 0, 32'hFFFF});
      rw.push_back('{A_GAIN_FREQ_RATE, 0, 32'hFFFF});
      rw.push_back('{A_FREQ_BASE_LO, 0, 32'hFFFF_FFFF});
      rw.push_back('{A_FREQ_BASE_HI, 0, 32'hFFFF});
      foreach (rw[n]) reg_expect(rw[n].addr, rw[n].reset_value, "reset value");
      foreach (rw[n]) begin
        bit [31:0] pattern = random.next();
        if (rw[n].addr == A_CTRL || rw[n].addr == A_LANE_ENABLE) continue;
        reg_access(1'b1, rw[n].addr, pattern, value);
        reg_expect(rw[n].addr, pattern & rw[n].mask, "write and read back");
        reg_access(1'b1, rw[n].addr, ~pattern, value);
        reg_expect(rw[n].addr, ~pattern & rw[n].mask, "write and read back");
        reg_access(1'b1, rw[n].addr, rw[n].reset_value, value);
      end
      reg_access(1'b1, A_LANE_ENABLE, 32'hFFFF_FFF5, value);
      reg_expect(A_LANE_ENABLE, 32'h5, "LANE_ENABLE width");
      reg_access(1'b1, A_LANE_ENABLE, 32'h0, value);
      for (int a = 12'h009; a < 12'h010; a++) unmapped.push_back(a);
      for (int a = 12'h014; a < 12'h018; a++) unmapped.push_back(a);
      for (int a = 12'h01C; a < 12'h020; a++) unmapped.push_back(a);
      for (int a = 12'h022; a < 12'h028; a++) unmapped.push_back(a);
      for (int a = 12'h02D; a < 12'h030; a++) unmapped.push_back(a);
      for (int a = 12'h036; a < 12'h040; a++) unmapped.push_back(a);
      unmapped.push_back(12'h100);
      unmapped.push_back(12'h7FF);
      for (int i = 0; i < 4; i++) begin
        unmapped.push_back(lane_address(i, 'h10D));
        unmapped.push_back(lane_address(i, 'h1FF));
      end
      foreach (unmapped[n]) begin
        reg_access(1'b1, unmapped[n], 32'hFFFF_FFFF, value);
        reg_expect(unmapped[n], 0, "unmapped address");
      end
      foreach (rw[n]) reg_expect(rw[n].addr, rw[n].reset_value, "after unmapped writes");
      reg_access(1'b1, A_ID, 32'h0, value);
      reg_expect(A_ID, 32'h7770_0001, "ID after a write");
      reg_access(1'b1, A_STATUS, 32'h0, value);
      reg_expect(A_STATUS, 32'h1, "STATUS after a write");
      reg_access(1'b1, A_STEER_COUNT, 32'h5, value);
      reg_expect(A_STEER_COUNT, 0, "STEER_COUNT after a write");

      // lane registers: reset values and clamps
      for (int i = 0; i < 4; i++) begin
        lane_read_expect(i, L_DESKEW, 0, "DESKEW reset");
        lane_read_expect(i, L_TEMPLATE_LENGTH, 2, "TEMPLATE_LENGTH reset");
        lane_read_expect(i, L_PREDICT, 256, "PREDICT reset");
        lane_read_expect(i, L_AVERAGE_COUNT, 1, "AVERAGE_COUNT reset");
        lane_read_expect(i, L_SUM_SHIFT, 0, "SUM_SHIFT reset");
        lane_read_expect(i, L_FRAME_WORDS, 512, "FRAME_WORDS reset");
        lane_read_expect(i, L_LANE_STATUS, 0, "LANE_STATUS reset");
        lane_read_expect(i, L_OVERFLOW_COUNT, 0, "LANE_OVERFLOW_COUNT reset");
        lane_read_expect(i, L_CENTRE, 0, "CENTRE reset");
        lane_read_expect(i, L_HIST_INDEX, 0, "HIST_INDEX reset");
        lane_read_expect(i, L_FRAME_INDEX, 0, "FRAME_INDEX reset");
      end
      for (int i = 0; i < 4; i++) begin
        bit [31:0] deskews [6] = '{5, 192, 193, 255, 256, 32'h8000_0001};
        bit [31:0] lengths [7] = '{0, 1, 2, 300, 513, 1024, 32'h0001_0002};
        bit [31:0] averages [6] = '{0, 1, 77, 256, 512, 32'h0001_0001};
        bit [31:0] shifts [5] = '{0, 17, 18, 32, 32'h0000_0100};
        bit [31:0] frames [7] = '{0, 511, 512, 4000, 32768, 65536, 32'h0001_0200};
        bit [31:0] predicts [8] = '{0, 12, HALF_LAGS + 31, HALF_LAGS + 32, 16'hBEEF, 65535, 32'h0001_0005,
                                    32'hFFFF_FFFF};
        bit [31:0] predict_reads [8] = '{HALF_LAGS + 32, HALF_LAGS + 32, HALF_LAGS + 32, HALF_LAGS + 32, 16'hBEEF,
                                         65535, 65535, 65535};
        foreach (deskews[n]) begin
          lane_write(i, L_DESKEW, deskews[n]);
          lane_read_expect(i, L_DESKEW, lane_model[i].deskew, "DESKEW clamp");
          lane_read_expect(i, L_LANE_STATUS, lane_model[i].status, "LANE_STATUS after a DESKEW write");
        end
        foreach (lengths[n]) begin
          lane_write(i, L_TEMPLATE_LENGTH, lengths[n]);
          lane_read_expect(i, L_TEMPLATE_LENGTH, lane_model[i].template_length, "TEMPLATE_LENGTH clamp");
        end
        foreach (averages[n]) begin
          lane_write(i, L_AVERAGE_COUNT, averages[n]);
          lane_read_expect(i, L_AVERAGE_COUNT, lane_model[i].average_count, "AVERAGE_COUNT clamp");
        end
        foreach (shifts[n]) begin
          lane_write(i, L_SUM_SHIFT, shifts[n]);
          lane_read_expect(i, L_SUM_SHIFT, lane_model[i].sum_shift, "SUM_SHIFT clamp");
        end
        foreach (frames[n]) begin
          lane_write(i, L_FRAME_WORDS, frames[n]);
          lane_read_expect(i, L_FRAME_WORDS, lane_model[i].frame_words, "FRAME_WORDS clamp");
        end
        foreach (predicts[n]) begin
          lane_write(i, L_PREDICT, predicts[n]);
          if (lane_model[i].predict != predict_reads[n])
            fail($sformatf("bench: model stores PREDICT %0d for a write of %08h", lane_model[i].predict, predicts[n]));
          lane_read_expect(i, L_PREDICT, predict_reads[n], "PREDICT clamp");
        end
        lane_write(i, L_HIST_INDEX, 32'h1A5);
        lane_read_expect(i, L_HIST_INDEX, 32'hA5, "HIST_INDEX");
        deskew_clamped_edges(i);
        lane_access_read_only(i);
      end

      // traffic: history, centre and status against the model
      s = varied_setup(512, 24);
      s.average_count = 3;
      s.noise = 40;
      for (int i = 0; i < 4; i++) s.drift[i] = 0.05 * (i + 1);
      bring_up(s);
      set_loop(16'h3000, 16'h1000, 16'h0200, 16'h0100, 48'h1234_5678_9ABC);
      start_run();
      for (int f = 0; f < 20; f++) begin
        int lane = f % 4;
        next_mid_frame(30, 60);
        record_for_frame(latest_frame);

        // a write of AVERAGE_COUNT restarts the average, also with the value it holds
        wait_lane_quiet(lane);
        if (f >= 8 && lane_model[lane].count > 0) begin
          lane_write(lane, L_AVERAGE_COUNT, lane_model[lane].average_count);
          restarted[lane] = 1;
        end
        check_lane(lane, "registers in traffic");
      end
      for (int i = 0; i < 4; i++)
        if (!restarted[i]) fail($sformatf("bench: lane %0d had no average to restart", i));
      average_count_in_update();

      // refused template writes, so that every lane holds a status bit beside deskew_clamped below
      for (int i = 0; i < 4; i++) begin
        lane_write(i, 7 * i, ~lane_model[i].template_words[7 * i]);
        lane_model[i].status[ST_REJECTED] = 1;
      end

      // HIST_DATA_LO reads across the window end that writes the indexed record
      for (int n = 0; n < 10; n++) history_collision(n % 4, n % 7);
      note($sformatf("%0d HIST_DATA_LO reads waited for the frame's history access", history_waits));
      wait_mid_frame(30, 60);
      stop_and_check("registers in traffic");
      for (int i = 0; i < 4; i++) check_history(i, "registers");
      deskew_clamped_beside(s);

      // Short frames, with W1C of short_frame after each. A mark that cuts an open window, and one that comes
      // before the window opens, both leave the lane without a result, so fit_valid is low and the record
      // of that frame is dropped. The first frame cuts lanes 1 and 2 open, the second lanes 0 and 3, and
      // the third comes before every window.
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_PREDICT, cut_predict[i]);
        source[i].pulse_drift = 0.0;
        source[i].pulse_start = cut_predict[i] + 0.3;
      end
      auto_records = 1;
      start_run();
      wait_frames(3);
      foreach (cut_words[n]) begin
        bit [3:0] cut = n == 1 ? 4'h9 : 4'hF;
        wait_mid_frame(30, 60);
        g = latest_frame;
        for (int i = 0; i < 4; i++) source[i].frame_words = cut_words[n];
        wait (latest_frame >= g + 1);
        for (int i = 0; i < 4; i++) source[i].frame_words = 512;
        wait (latest_frame >= g + 2);
        for (int i = 0; i < 4; i++) begin
          if (lane_model[i].status[ST_SHORT] != cut[i])
            fail($sformatf("bench: lane %0d %s short in the frame of %0d words", i, cut[i] ? "was not" : "was", cut_words[n]));
          check_lane(i, $sformatf("frame of %0d words", cut_words[n]));
          lane_write(i, L_LANE_STATUS, 32'h10);
        end
        wait_frames(1);
      end
      wait_mid_frame(30, 60);
      auto_records = 0;
      stop_and_check("short frames");

      // overflow: lane 3 holds its words while the step waits, so lanes 0 to 2 fill up
      reg_write_word(A_STEP_TIMEOUT, 16'hFFFF);
      wait_mid_frame(30, 60);
      hold_at = common_cycle(2);
      source[3].add_hold(hold_at, 300);
      while (source_cycle_min() < hold_at + 300 + 4) @(negedge vif.core_clk);
      wait_cycles(20);
      for (int i = 0; i < 3; i++) begin
        lane_read(i, L_OVERFLOW_COUNT, value);
        if (value < 30 || value > 90) fail($sformatf("lane %0d LANE_OVERFLOW_COUNT %0d after a hold of 300 words", i, value));
        lane_read_expect(i, L_LANE_STATUS, 1, "overflow bit", 32'h1);
        lane_write(i, L_LANE_STATUS, 1);
        lane_read_expect(i, L_LANE_STATUS, 0, "overflow bit cleared", 32'h1);
        lane_read(i, L_OVERFLOW_COUNT, value);
        if (value < 30) fail("LANE_OVERFLOW_COUNT changed on a write to LANE_STATUS");
      end
      lane_read_expect(3, L_OVERFLOW_COUNT, 0, "lane 3 held its words");
      for (int i = 0; i < 4; i++) lane_read_expect(i, L_LANE_STATUS, 0, "no underflow", 32'h2);

      predict_after_window();
      lane_reset_after_losses();
      lane_cases_lane_reset_latency();
      settings_writes_in_update();
      lane_flags_each();
      status_bits_after_reset();
    endtask

    // A PREDICT write of 12 that lands between a window's last word and its frame's update. Lane 0 is alone in
    // the step, its window ends on the frame's last word, and DESKEW falling from 128 to 0 makes the steps come
    // in every cycle until the backlog has drained. The write stores LAGS/2 + 32, so the next window's only
    // word comes 19 steps after the last word, after the update has committed. The frame's own sum peaks one
    // lag after the centre that its average holds, so a centre taken from the next frame's k would show. The
    // frame must still give its result at the p of its own window, and its record must land at its own
    // FRAME_INDEX while the next window reads the record 8 frames back.
    task predict_after_window();
      setup_t s = default_setup();
      int g, reads = 0;
      int last_word = s.frame_words - 1;
      longint old_ack, new_ack, step_early, step_late, credit_edge, last_early, last_late, issue, landed;
      bit [31:0] earlier, value;
      s.noise = 0;
      s.template_length[0] = 2;
      s.deskew[0] = 128;
      s.predict[0] = 2 * s.frame_words - 2 - HALF_LAGS + 1;
      s.start[0] = s.predict[0] - 0.8;
      s.average_count = 8;
      bring_up(s, 4'h1);
      start_run();

      // a full average, so the frame subtracts its oldest record
      wait_frames(10);

      // lane 0 reads the frame before, 128 words behind its source
      while (source[0].word < 20 || source[0].word >= 60) @(negedge vif.core_clk);
      g = source[0].frame;
      if (lane_model[0].count != s.average_count)
        fail($sformatf("bench: lane 0 holds %0d frames in its average before frame %0d", lane_model[0].count, g));
      source[0].pulse_start += 1.0;
      predict_frame[0] = g + 1;
      predict_value[0] = 12;
      reg_idle_percent = 0;
      lane_write(0, L_DESKEW, 0);

      // frame step of g to within 3 cycles
      reg_read_word(A_FRAME_NUMBER, earlier);
      do begin
        old_ack = reg_ack_cycle;
        reg_read_word(A_FRAME_NUMBER, value);
        reads++;
      end while (value == earlier && reads < 200);
      new_ack = reg_ack_cycle;
      step_early = old_ack - 5;
      step_late = new_ack - 6;
      if (value[15:0] != 16'(frame_number_of(g)) || step_late - step_early > 2)
        fail($sformatf("bench: frame step of frame %0d not found (FRAME_NUMBER %0d, acknowledges at %0d and %0d)",
                       g, value[15:0], old_ack, new_ack));

      // While the backlog lasts, the last word is stepped one step a cycle after the frame step and reaches the
      // correlator 2 cycles after its step. Once the lane has caught up, it reaches the correlator 6 to 8
      // cycles after the core edge that follows its capture at the pins. The backlog still lasts at the
      // frame's end at 7.518 ns and has drained some 40 words before it at 6.25 ns. A lane write requested in
      // cycle n is performed in cycle n + 3, so this one lands 1 to 3 cycles after the last word.
      while (!last_credit_ps[0].exists(g)) @(negedge vif.core_clk);
      credit_edge = edge_index(last_credit_ps[0][g]);
      last_early = step_early + last_word + 2;
      last_late = step_late + last_word + 2;
      if (credit_edge + 6 > last_early) last_early = credit_edge + 6;
      if (credit_edge + 8 > last_late) last_late = credit_edge + 8;
      issue = last_late + 1 - 3;
      while (core_cycle < issue) begin
        @(posedge vif.core_clk);
        #(period_ns / 4.0);
      end
      reg_access(1'b1, lane_address(0, L_PREDICT), 12, value);
      landed = reg_start_cycle + 3;
      note($sformatf("frame %0d: step between cycles %0d and %0d, last word at the correlator between %0d and %0d, PREDICT written at cycle %0d",
                     g, step_early, step_late, last_early, last_late, landed));
      if (landed <= last_late || landed > last_early + 4)
        fail($sformatf("PREDICT written at cycle %0d, not 1 to 4 cycles after frame %0d's last word (cycle %0d to %0d)",
                       landed, g, last_early, last_late));
      reg_idle_percent = 30;
      wait_cycles(2600);
      wait_frames(1);
      if (!lane_result[0].exists(g) || !lane_result[0][g].result || lane_result[0][g].peak_lag == lane_model[0].centre)
        fail($sformatf("bench: frame %0d of lane 0 did not peak off its centre", g));
      if (lane_model[0].count != 0 || lane_model[0].predict != HALF_LAGS + 32)
        fail($sformatf("bench: lane 0 has k %0d and p %0d after the write", lane_model[0].count, lane_model[0].predict));

      // The windows after the write see no pulse and end on an edge lag, so they give no result and the
      // local time stays that of frame g.
      if (!local_time_of.exists(g)) begin
        fail($sformatf("bench: frame %0d gave no local time", g));
      end else begin
        reg_expect(A_LOCAL_TIME_LO, local_time_of[g][31:0], $sformatf("frame %0d LOCAL_TIME_LO", g));
        reg_expect(A_LOCAL_TIME_HI, {{30{local_time_of[g][33]}}, local_time_of[g][33:32]},
                   $sformatf("frame %0d LOCAL_TIME_HI", g));
        note($sformatf("frame %0d: position %0d from p %0d, record at %0d, local time %09h", g,
                       lane_result[0][g].position, lane_result[0][g].predict_used, lane_result[0][g].record_address,
                       local_time_of[g]));
      end
      check_lane(0, "PREDICT after a window");
      check_history(0, "PREDICT after a window");
      stop_and_check("PREDICT after a window");
    endtask

    // A lane reset clears the lane's count of lost words, four bits of Gray code, in one jump, which the core
    // side must not count. At 8 lost words modulo 16 the jump is a change of bit 3 alone. Lane 3 fills while
    // lane 0's source holds the step, and once its count is read, its source sends the words that are still
    // needed, each of which is lost. Nothing reaches lane 3's registers during its reset.
    task lane_reset_after_losses();
      bit [31:0] lost;
      int more;
      longint quiet_at;
      reg_write_word(A_STEP_TIMEOUT, 16'hFFFF);
      reg_write_word(A_LANE_ENABLE, 32'h9);
      reg_write_word(A_ALIGN, 32'h8);

      // Lane 0's DESKEW was cut from 128 to 0 since its join, so lane 3 joins by reading 128 words alone at its
      // own credits, and lane 0 then holds 128 credits beyond lane 3's. Lane 3 fills only once it steps with
      // lane 0 and lane 0 has used them up, so the hold waits for the join, and lane 3's source sends as many
      // more words as lane 0 holds past its DESKEW.
      while (alone_left[3] > 0) @(negedge vif.core_clk);
      wait_mid_frame(30, 60);
      source[0].add_hold(source[0].cycle + 2, 100000);

      // Lane 3's losses end with its hold, which counts lane cycles, so the count is read a few lane cycles
      // after the hold has begun and some core cycles more for the count to cross. The words that top it up
      // are waited for the same way.
      quiet_at = source[3].cycle + 320 + words_past(0);
      source[3].add_hold(quiet_at, 100000);
      while (source[3].cycle < quiet_at + 4) @(negedge vif.core_clk);
      wait_cycles(12);
      lane_read(3, L_OVERFLOW_COUNT, lost);
      if (lost == 0) fail("bench: lane 3 lost no word while the step was held");
      more = (8 - lost) & 15;
      source[3].hold_left = 0;
      quiet_at = source[3].cycle + 1 + more;
      source[3].add_hold(quiet_at, 100000);
      while (source[3].cycle < quiet_at + 4) @(negedge vif.core_clk);
      wait_cycles(12);
      lane_read(3, L_OVERFLOW_COUNT, lost);
      if (lost % 16 != 8) fail($sformatf("bench: lane 3 lost %0d words, not 8 modulo 16", lost));
      lane_write(3, L_LANE_STATUS, 32'h1);
      lane_read_expect(3, L_LANE_STATUS, 0, "overflow bit cleared before the lane reset", 32'h1);
      lane_reset(3, 8);
      wait_cycles(30);

      // The first access opens lane 3's register branch again, so the second read shows any count left behind.
      lane_read_expect(3, L_OVERFLOW_COUNT, lost, "LANE_OVERFLOW_COUNT after a lane reset");
      lane_read_expect(3, L_OVERFLOW_COUNT, lost, "LANE_OVERFLOW_COUNT after a lane reset");
      lane_read_expect(3, L_LANE_STATUS, 0, "overflow bit after a lane reset", 32'h1);

      // A write opens the settings branch, which must not take the jump either.
      lane_write(3, L_LANE_STATUS, 0);
      lane_read_expect(3, L_OVERFLOW_COUNT, lost, "LANE_OVERFLOW_COUNT after a lane reset and a write");
      lane_read_expect(3, L_LANE_STATUS, 0, "overflow bit after a lane reset and a write", 32'h1);
      note($sformatf("lane 3 reset with %0d words lost", lost));
    endtask

    // HIST_DATA_LO reads back to back across the window end that writes the indexed record, the first one
    // 9 + offset cycles before the first cycle past the access bound, the second in that cycle, and the rest
    // a cycle after each acknowledge. Each read gives the old record's low word or the new one's, and the new
    // one once it has been seen; a read that waits for the frame's own access gives the new one. HIST_DATA_HI
    // then gives the high word of the record that the last HIST_DATA_LO read. The read past the bound must come
    // exactly one cycle past the bound that the model sets for the frame.
    task history_collision(int lane, int offset);
      int address, g, latency, plain = 1000;
      int index_before;
      int idle = reg_idle_percent;
      int queue;
      longint request, target, at_bound = -1, step, capture_edge;
      bit [63:0] old_record, new_record;
      bit old_known, new_seen = 0;
      longint window_end_ps;
      bit [31:0] low, high;
      wait_mid_frame(30, 60);
      while (lane_model[lane].collecting && !lane_model[lane].window_done) @(negedge vif.core_clk);
      address = lane_model[lane].frame_index & 8'hFF;
      index_before = lane_model[lane].frame_index;
      old_known = lane_model[lane].history_known[address];
      old_record = lane_model[lane].history[address];
      lane_write(lane, L_HIST_INDEX, address);
      g = latest_frame;
      while (latest_frame <= g) @(negedge vif.core_clk);
      window_end_ps = frame_step_ps[latest_frame] + longint'(lane_model[lane].window_end + 1) * 4000;
      while (now_ps() < window_end_ps - 30 * period_ps()) @(negedge vif.core_clk);
      place_credit_late(lane);
      target = window_credit_edge(lane) + HISTORY_ACCESS_CYCLES - HISTORY_READ_CYCLES;
      if (target - 9 - offset <= core_cycle)
        fail($sformatf("bench: lane %0d history %0d, the read at the access bound comes too late", lane, address));
      request = target - 9 - offset;
      unwritten_read = !old_known;
      reg_idle_percent = 0;
      while (now_ps() < window_end_ps + 30 * period_ps()) begin
        if (at_bound < 0 && request + (plain < 1000 ? plain : 8) + 1 > target) begin
          wait_window_step(lane, target - 1, step, capture_edge, queue);
          if (capture_edge >= 0) target = capture_edge + queue + HISTORY_ACCESS_CYCLES - HISTORY_READ_CYCLES;
          request = target;
        end
        wait_request_cycle(request);
        lane_read(lane, L_HIST_DATA_LO, low);
        request = reg_start_cycle;
        if (request == target) at_bound = request;
        latency = int'(reg_ack_cycle - reg_start_cycle);
        if (latency < plain) plain = latency;
        new_record = lane_model[lane].history[address];
        if (lane_model[lane].frame_index != index_before && low === new_record[31:0]) new_seen = 1;
        else if (new_seen || latency > plain)
          fail($sformatf("lane %0d history %0d low word %08h, expected the new record's %08h (read took %0d cycles)",
                         lane, address, low, new_record[31:0], latency));
        else if (old_known && low !== old_record[31:0])
          fail($sformatf("lane %0d history %0d low word %08h: neither the old record's %08h nor the new one's",
                         lane, address, low, old_record[31:0]));
        else if (lane_model[lane].frame_index != index_before && request > old_record_until[lane][address])
          fail($sformatf("lane %0d history %0d gave its old low word %08h for a read requested at cycle %0d, after %0d",
                         lane, address, low, request, old_record_until[lane][address]));
        if (latency > plain) history_waits++;
        request = reg_ack_cycle + 1;
      end
      reg_idle_percent = idle;
      lane_read(lane, L_HIST_DATA_HI, high);
      wait_cycles(2);
      unwritten_read = 0;
      if (!new_seen) fail($sformatf("lane %0d history %0d never showed the record of its frame", lane, address));
      else if ({high, low} !== lane_model[lane].history[address])
        fail($sformatf("lane %0d history %0d read %016h, expected %016h", lane, address, {high, low},
                       lane_model[lane].history[address]));
      if (at_bound < 0) fail($sformatf("bench: lane %0d history %0d had no read at the access bound", lane, address));
      else if (at_bound != old_record_until[lane][address] + 1)
        fail($sformatf("bench: lane %0d history %0d read at cycle %0d, not one cycle past the model's bound %0d",
                       lane, address, at_bound, old_record_until[lane][address]));
      else count_read_at_bound(lane, address, at_bound);
    endtask

    // --------------------------------------------------------------------------
    // status bits: deskew_clamped in LANE_STATUS, lane_flags in STATUS

    // Only a DESKEW write above 192, compared on the whole word, sets deskew_clamped, and only a one in bit 6
    // clears it.
    task deskew_clamped_edges(int lane);
      bit [31:0] values [8] = '{0, 191, 192, 193, 32'h0000_0100, 32'h8000_0000, 32'h0001_00C0, 32'hFFFF_FFFF};
      bit [31:0] keeping [4] = '{32'h0, 32'hFFFF_FFBF, 192, 0};
      int keeping_offset [4] = '{L_LANE_STATUS, L_LANE_STATUS, L_DESKEW, L_DESKEW};
      string keeping_name [4] = '{"LANE_STATUS", "LANE_STATUS", "DESKEW", "DESKEW"};
      foreach (values[n]) begin
        lane_write(lane, L_LANE_STATUS, 32'h40);
        lane_write(lane, L_DESKEW, values[n]);
        if (lane_model[lane].status[ST_DESKEW_CLAMPED] != (values[n] > 192))
          fail($sformatf("bench: the model's deskew_clamped is %0d after a DESKEW write of %08h",
                         lane_model[lane].status[ST_DESKEW_CLAMPED], values[n]));
        lane_read_expect(lane, L_DESKEW, lane_model[lane].deskew, "DESKEW clamp");
        lane_read_expect(lane, L_LANE_STATUS, lane_model[lane].status,
                         $sformatf("LANE_STATUS after a DESKEW write of %08h", values[n]));
      end

      // writes of zero to bit 6, of ones to the other bits and of DESKEW values up to 192 keep it
      lane_write(lane, L_DESKEW, 193);
      foreach (keeping[n]) begin
        lane_write(lane, keeping_offset[n], keeping[n]);
        lane_read_expect(lane, L_LANE_STATUS, lane_model[lane].status,
                         $sformatf("deskew_clamped after a %s write of %08h", keeping_name[n], keeping[n]));
      end
      if (!lane_model[lane].status[ST_DESKEW_CLAMPED]) fail("bench: the model cleared deskew_clamped without a one");
      lane_write(lane, L_LANE_STATUS, 32'h40);
      lane_read_expect(lane, L_LANE_STATUS, lane_model[lane].status, "deskew_clamped cleared");
    endtask

    // Lanes out of the step hold the bits that the run left. deskew_clamped is set and cleared beside them,
    // and DESKEW goes back to its value before the lanes join again.
    task deskew_clamped_beside(setup_t s);
      reg_write_word(A_LANE_ENABLE, 0);
      for (int i = 0; i < 4; i++) begin
        if ((lane_model[i].status & 7'h3F) == 0) fail($sformatf("bench: lane %0d holds no other status bit", i));
        lane_read_expect(i, L_LANE_STATUS, lane_model[i].status, "LANE_STATUS before deskew_clamped");
        lane_write(i, L_DESKEW, 32'h0000_0200);
        lane_read_expect(i, L_LANE_STATUS, lane_model[i].status, "deskew_clamped beside other bits");
        lane_write(i, L_LANE_STATUS, 32'h40);
        lane_read_expect(i, L_LANE_STATUS, lane_model[i].status, "deskew_clamped cleared beside other bits");
        lane_write(i, L_DESKEW, s.deskew[i]);
        lane_read_expect(i, L_LANE_STATUS, lane_model[i].status, "other bits after DESKEW is restored");
      end
      reg_write_word(A_LANE_ENABLE, 32'hF);
      wait_cycles(40);
      align(4'hF);
      learn_frame_number();
    endtask

    // Each frame's update moves p one sample toward an edge peak, since the pulse drifts a sample a frame and
    // stays ahead of the window. Writes that change nothing open the settings branch back to back across one
    // lane's window end, so some land between its last sample and the commit, which must keep the moved p.
    task settings_writes_in_update();
      setup_t s = varied_setup(512, 24);
      int frames = 8;
      int moved = 0;
      s.noise = 10;
      for (int i = 0; i < 4; i++) begin
        s.predict[i] = 200 + 60 * i;
        s.start[i] = s.predict[i] + 0.3;
      end
      bring_up(s);
      start_run();
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_drift = 1.0;
        source[i].pulse_start = s.predict[i] + 2.4 - (latest_frame + 1);
      end
      wait_frames(2);
      for (int f = 0; f < frames; f++) begin
        int lane = f % 4;
        int g = latest_frame;
        int predict_before;
        longint window_end_ps;
        while (latest_frame <= g) @(negedge vif.core_clk);
        g = latest_frame;
        predict_before = lane_model[lane].predict;
        window_end_ps = frame_step_ps[g] + longint'(lane_model[lane].window_end + 1) * 4000;
        while (now_ps() < window_end_ps - 20 * period_ps()) @(negedge vif.core_clk);
        reg_idle_percent = 0;
        for (int n = 0; now_ps() < window_end_ps + 30 * period_ps(); n++)
          case (n % 3)
            0: lane_write(lane, L_HIST_INDEX, lane_model[lane].hist_index);
            1: lane_write(lane, L_LANE_STATUS, 0);
            default: lane_write(lane, L_DESKEW, lane_model[lane].deskew);
          endcase
        reg_idle_percent = 30;
        if (lane_model[lane].predict != predict_before) moved++;
        check_lane(lane, "settings writes across the update");
      end
      if (moved < frames) fail($sformatf("bench: p moved in %0d of %0d frames", moved, frames));
      wait_mid_frame(30, 60);
      stop_and_check("settings writes across the update");
    endtask

    task check_flags(string what);
      reg_expect(A_LANE_FLAGS, flags_model, {what, ", LANE_FLAGS"});
      reg_expect(A_STATUS, status_register(), {what, ", STATUS"}, 32'h0000_00F3);
    endtask

    // Writes to STATUS and ones to the other flags leave a flag and lane_flags alone; a one clears the flag.
    task clear_flag(int index, string what);
      bit [31:0] unused;
      if (flags_model != 8'(1 << index))
        fail($sformatf("bench: %s, LANE_FLAGS holds %02h in the model", what, flags_model));
      check_flags({what, ", set"});
      reg_access(1'b1, A_STATUS, 32'hFFFF_FFFF, unused);
      reg_access(1'b1, A_STATUS, 32'h0, unused);
      reg_write_word(A_LANE_FLAGS, ~(32'd1 << index));
      check_flags({what, ", after writes to STATUS and to the other flags"});
      reg_write_word(A_LANE_FLAGS, 32'd1 << index);
      check_flags({what, ", cleared"});
    endtask

    // the lane loses 100 words, more than STEP_TIMEOUT cycles' worth, and leaves the step
    task flag_timeout(int lane);
      string what = $sformatf("lane %0d timeout", lane);
      longint at;
      wait_mid_frame(40, 200);
      check_flags({what, ", before"});
      at = common_cycle(random.range(2, 20));
      source[lane].add_drop(at, 100);
      while (source[lane].cycle < at) @(negedge vif.core_clk);
      wait_cycles(step_timeout + 12);
      lane_state[lane] = OUT;
      flags_model[lane] = 1;
      wait_frames(1);
      wait_mid_frame(100, 120);
      check_lane_states(what);
      clear_flag(lane, what);
      rejoin_lane(lane, {what, ", back"});
    endtask

    // The lane joins as align does, then loses three words before its next mark, which comes off the frame
    // step and leaves it pending. It leaves the step before the flag is cleared, or its next mark would set
    // the flag again.
    task flag_misaligned(int lane);
      string what = $sformatf("lane %0d misaligned", lane);
      longint at;
      reg_write_word(A_LANE_ENABLE, 32'hF & ~(32'd1 << lane));
      wait_frames(1);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      check_flags({what, ", before"});
      wait_mid_frame(60, 120);
      at = common_cycle(4);
      for (int i = 0; i < 4; i++) source[i].add_hold(at, 24);
      source[lane].add_drop(at + 40, 3);
      while (source_cycle_min() < at + 12) @(negedge vif.core_clk);
      reg_write_word(A_ALIGN, 32'd1 << lane);
      wait_frames(1);
      wait_mid_frame(60, 40);
      check_lane_states(what);
      if (lane_state[lane] != PENDING) fail($sformatf("bench: %s, the lane is not pending", what));
      reg_write_word(A_LANE_ENABLE, 32'hF & ~(32'd1 << lane));
      clear_flag(4 + lane, what);
      rejoin_lane(lane, {what, ", back"});
    endtask

    task lane_flags_each();
      bring_up(varied_setup(512, 24));
      for (int lane = 0; lane < 4; lane++) begin
        flag_timeout(lane);
        flag_misaligned(lane);
      end
    endtask

    // a core reset clears deskew_clamped and every lane flag, and so lane_flags
    task status_bits_after_reset();
      longint at;
      wait_mid_frame(40, 200);
      at = common_cycle(2);
      source[3].add_drop(at, 100);
      while (source[3].cycle < at) @(negedge vif.core_clk);
      wait_cycles(step_timeout + 12);
      lane_state[3] = OUT;
      flags_model[3] = 1;
      check_flags("lane 3 timeout before a core reset");
      reg_write_word(A_LANE_ENABLE, 0);
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_DESKEW, 32'h0000_0100);
        lane_read_expect(i, L_LANE_STATUS, lane_model[i].status, "deskew_clamped before a core reset");
      end
      core_reset(16);
      reg_expect(A_STATUS, 32'h1, "STATUS after a core reset");
      reg_expect(A_LANE_FLAGS, 0, "LANE_FLAGS after a core reset");
      for (int i = 0; i < 4; i++) lane_read_expect(i, L_LANE_STATUS, 0, "LANE_STATUS after a core reset");
    endtask

    task lane_access_read_only(int i);
      bit [31:0] value;
      lane_write(i, L_CENTRE, 32'hFFFF_FFFF);
      lane_read_expect(i, L_CENTRE, 0, "CENTRE after a write");
      lane_write(i, L_FRAME_INDEX, 32'hFFFF_FFFF);
      lane_read_expect(i, L_FRAME_INDEX, 0, "FRAME_INDEX after a write");
      lane_write(i, L_OVERFLOW_COUNT, 32'hFFFF_FFFF);
      lane_read_expect(i, L_OVERFLOW_COUNT, 0, "LANE_OVERFLOW_COUNT after a write");
      lane_write(i, L_LANE_STATUS, 32'hFFFF_FFFF);
      lane_read_expect(i, L_LANE_STATUS, 0, "LANE_STATUS after a write of ones");
    endtask

    // --------------------------------------------------------------------------
    // +test=frames: far apart windows, and pairing of remote records by frame number

    task test_frames();
      typedef struct { int frame; int at; } late_t;
      setup_t s = default_setup();
      late_t late [$];
      s.frame_words = 512;
      s.noise = 20;
      for (int i = 0; i < 4; i++) begin
        s.template_length[i] = 16;
        s.drift[i] = 0.15;
      end
      s.predict[0] = 1024 - 16 - HALF_LAGS - 12;
      s.predict[1] = 400;
      s.predict[2] = 600;
      s.predict[3] = HALF_LAGS + 32 + 2;
      for (int i = 0; i < 4; i++) s.start[i] = s.predict[i] - 0.2;
      bring_up(s);
      set_loop(16'h3000, 16'h1000, 16'h0200, 16'h0100, 48'h0000_0F00_0000);

      // (a) lane 0 ends its window at the frame end, lane 3 at its start
      for (int i = 0; i < 4; i++) source[i].pulse_start -= 0.15 * (latest_frame + 2);
      start_run();
      for (int f = 0; f < 10; f++) begin
        next_mid_frame(40, 40);
        record_for_frame(latest_frame);
        check_lane(f % 2 == 0 ? 3 : 0, "far apart windows");
        check_history(f % 2 == 0 ? 3 : 0, "far apart windows", lane_model[f % 2 == 0 ? 3 : 0].frame_index - 1, 1);
      end
      wait_frames(1);
      wait_mid_frame(40, 40);
      stop_and_check("far apart windows");

      // (b) range moves 0.2 sample a frame; records carry the local time, so the offset stays zero
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_PREDICT, 300 + 50 * i);
        source[i].pulse_drift = 0.2;
        source[i].pulse_start = 300 + 50 * i - 0.2 * (latest_frame + 2);
      end
      set_loop(16'h3000, 16'h2000, 16'h0200, 16'h0100, 48'h0000_0F00_0000);
      start_run();
      for (int f = 0; f < 22; f++) begin
        int g;
        next_mid_frame(220, 40);
        g = latest_frame - 1;
        if (local_time_of.exists(g)) begin
          // missing, late by one to three frames (out of order), duplicated, or far too late
          case (f % 8)
            2: ;
            3: late.push_back('{g, f + 1});
            4: begin
              send_record(frame_number_of(g), local_time_of[g]);
              send_record(frame_number_of(g), local_time_of[g]);
            end
            5: late.push_back('{g, f + 3});
            0: late.push_back('{g, f + 2});
            default: send_record(frame_number_of(g), local_time_of[g]);
          endcase
          while (late.size() > 0 && late[0].at <= f) begin
            send_record(frame_number_of(late[0].frame), local_time_of[late[0].frame]);
            void'(late.pop_front());
          end
          if (f % 8 == 6 && local_time_of.exists(g - 7)) send_record(frame_number_of(g - 7), local_time_of[g - 7]);
        end
      end
      next_mid_frame(220, 40);
      reg_expect(A_THETA_LO, 0, "clock offset with matched records");
      reg_expect(A_THETA_HI, 0, "clock offset with matched records");
      if (top_model.dropped == 0) fail("bench: pairing dropped no record");

      // remote times at the ends of their range drive the loop's saturations
      for (int f = 0; f < 4; f++) begin
        next_mid_frame(220, 40);
        send_record(frame_number_of(latest_frame - 1), f % 2 ? -(longint'(1) <<< 47) : (longint'(1) <<< 47) - 1);
      end
      next_mid_frame(220, 40);
      stop_and_check("pairing");
      frames_end_after_commit();
      frame_index_past_1024();
    endtask

    // --------------------------------------------------------------------------

    task run_test();
      real limit_us;
      case (test_name)
        "workload": limit_us = 600;
        "idle": limit_us = 400;
        "latency": limit_us = 1500;
        "gaps": limit_us = 400;
        "runstop": limit_us = 2000;
        "template": limit_us = 600;
        "average": limit_us = 2400;
        "dark": limit_us = 1200;
        "lanereset": limit_us = 600;
        "resets": limit_us = 600;
        "registers": limit_us = 1000;
        "frames": limit_us = 900;
        default: limit_us = 100;
      endcase
      fork
        watchdog(limit_us);
      join_none
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "latency": test_latency();
        "gaps": test_gaps();
        "runstop": test_runstop();
        "template": test_template();
        "average": test_average();
        "dark": test_dark();
        "lanereset": test_lanereset();
        "resets": test_resets();
        "registers": test_registers();
        "frames": test_frames();
        default: fail({"no run is named ", test_name});
      endcase
      finish_run();
    endtask

    // --------------------------------------------------------------------------
    // start

    function void core_negedge();
      core_step_1();
      core_step_2();
      core_step_3();
      core_step_4();
    endfunction

    // run settings from the plusargs, models and sources
    function void configure();
      string name;
      for (int i = 0; i < 4; i++) begin
        lane_stretch_ns[i] = 0.0;
        lane_state[i] = OUT;
        lane_enabled[i] = 0;
        lane_frame[i] = -1;
      end
      if ($value$plusargs("test=%s", name)) test_name = name;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
      core_period_ps = longint'(period_ns * 1000.0);
      random = new(seed * 131 + test_name.len());
      for (int i = 0; i < 4; i++) begin
        lane_model[i] = new();
        source[i] = new(i, seed * 17 + test_name.len());
        lane_phase_ns[i] = real'(random.range(0, 7999)) / 1000.0;
      end
      top_model = new();
      $display("NOTE test %s seed %0d core period %0.3f ns lane phases %0.3f %0.3f %0.3f %0.3f", test_name, seed,
               period_ns, lane_phase_ns[0], lane_phase_ns[1], lane_phase_ns[2], lane_phase_ns[3]);
      configured = 1;
    endfunction

    task start();
      #(period_ns * 3.3);
      for (int i = 0; i < 4; i++) vif.lane_rst_n[i] = 1'b1;
      run_test();
    endtask

    `include "ttp_bench_lane_cases.svh"
    `include "ttp_bench_top_cases.svh"

  endclass

endpackage
