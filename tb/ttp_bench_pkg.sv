// Testbench of ttp_top as a class: stimulus, reference model and scoreboard, driving the pins through an interface
`timescale 1ns/1ps

package ttp_bench_pkg;

  import ttp_model_pkg::*;
  import ttp_source_pkg::*;

  localparam real LANE_PERIOD_NS = 8.0;
  localparam int  EST_CYCLES = 8;          // model's lane latency, for ordering its events only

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
    int          run_phase = STOPPED;
    bit          lanes_running = 0;
    bit          fn_known = 0;
    int          step_timeout = 32;

    // lane words on their way to the model, in arrival order
    typedef struct {
      lane_word_t  w;
      longint      capture_ps;
    } lane_entry_t;
    lane_entry_t lane_fifo [4][$];
    int          lane_frame [4];
    longint      mark_credit_ps [4][int];     // capture of the word that credits the mark
    longint      last_credit_ps [4][int];     // capture of the word that credits the frame's last word
    longint      previous_credit_ps [4];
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

    function longint period_ps();
      return longint'(period_ns * 1000.0);
    endfunction

    // --------------------------------------------------------------------------
    // lane driver: a word each lane cycle, captured at the next rising edge

    function void lane_negedge(int i);
      lane_word_t w;
      lane_entry_t e;
      int k;
      w = source[i].step();
      vif.lane_data[i] = w.data;
      if (w.valid) begin
        e.w = w;
        e.capture_ps = now_ps() + longint'(LANE_PERIOD_NS * 500.0);
        lane_fifo[i].push_back(e);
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

    // a lane's own frame handling at a word it reads
    function void lane_word(int i, lane_entry_t e);
      if (e.w.word == 0) begin
        if (lane_frame[i] >= 0) lane_result[i][lane_frame[i]] = lane_model[i].end_frame();
        if (e.w.frame == predict_frame[i]) begin
          lane_model[i].write_predict(predict_value[i]);
          predict_frame[i] = -1;
        end
        lane_model[i].start_frame(lanes_running);
        lane_frame[i] = e.w.frame;
      end
      if (lane_frame[i] >= 0) begin
        bit done = lane_model[i].window_done;
        lane_model[i].push_sample(int'($signed(e.w.data[11:0])));
        lane_model[i].push_sample(int'($signed(e.w.data[23:12])));
        if (!done && lane_model[i].window_done) window_done_ps[i] = now_ps();
      end
    endfunction

    function void note_mark(lane_entry_t e);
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
        if (member[i]) note_mark(e[i]);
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

    // a lane out of the step drains: its words pass by unread
    function void drain_word(int i, lane_entry_t e);
      note_mark(e);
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
      if (run_phase == RUNNING) service_queue();
      for (int i = 0; i < 4; i++)
        if (lane_state[i] == OUT)
          while (word_ready(i, now)) drain_word(i, lane_fifo[i].pop_front());
      forever begin
        lane_entry_t e [4];
        bit member [4];
        int members = 0;
        bit ready = 1;
        for (int i = 0; i < 4; i++) begin
          member[i] = lane_state[i] != OUT;
          if (member[i]) begin
            members++;
            if (!word_ready(i, now)) ready = 0;
          end
        end
        if (members == 0 || !ready) break;
        for (int i = 0; i < 4; i++) if (member[i]) e[i] = lane_fifo[i].pop_front();
        common_step(e, member);
      end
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
            L_DESKEW: lane_model[lane].write_deskew(data);
            L_TEMPLATE_LENGTH: lane_model[lane].write_template_length(data);
            L_PREDICT: lane_model[lane].write_predict(data);
            L_AVERAGE_COUNT: lane_model[lane].write_average_count(data);
            L_SUM_SHIFT: lane_model[lane].write_sum_shift(data);
            L_FRAME_WORDS: lane_model[lane].write_frame_words(data);
            L_LANE_STATUS: lane_model[lane].status &= ~data[5:0];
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
        A_LANE_ENABLE: begin
          for (int i = 0; i < 4; i++) begin
            lane_enabled[i] = data[i];
            if (!data[i]) lane_state[i] = OUT;
          end
        end
        A_ALIGN: begin
          for (int i = 0; i < 4; i++)
            if (data[i] && lane_enabled[i] && lane_state[i] == OUT) begin
              lane_state[i] = PENDING;
              lane_model[i].count = 0;
            end
        end
        default: ;
      endcase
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
    endfunction

    task lane_reset(int lane, int lane_cycles = 8);
      lane_edge(lane, 0);
      #(1.3);
      vif.lane_rst_n[lane] = 1'b0;
      lane_state[lane] = OUT;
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
      while (latest_frame <= g) @(negedge vif.core_clk);
      wait_mid_frame(after, earlier);
    endtask

    task wait_frames(int n);
      int target = latest_frame + n;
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
      bit [31:0] status_expected = 0;
      for (int i = 0; i < 4; i++) begin
        expected[2 * i +: 2] = 2'(lane_state[i]);
        status_expected[4 + i] = (lane_state[i] == ALIGNED);
      end
      reg_expect(A_LANE_STATE, expected, {what, ", LANE_STATE"});
      reg_expect(A_STATUS, status_expected, {what, ", STATUS lanes aligned"}, 32'h0000_00F0);
    endtask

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

    // every record the model knows, through HIST_INDEX and the data registers
    task check_history(int lane, string what, int first = 0, int count = 256);
      for (int n = first; n < first + count; n++) begin
        int address = n & 8'hFF;
        bit [31:0] low, high;
        if (!lane_model[lane].history_known[address]) continue;
        lane_write(lane, L_HIST_INDEX, address);
        lane_read(lane, L_HIST_DATA_LO, low);
        lane_read(lane, L_HIST_DATA_HI, high);
        if ({high, low} !== lane_model[lane].history[address])
          fail($sformatf("%s: lane %0d history %0d is %016h, expected %016h", what, lane, address,
                         {high, low}, lane_model[lane].history[address]));
      end
    endtask

    // --------------------------------------------------------------------------
    // frame step probe: FRAME_NUMBER is read back to back across the step

    task probe_frame_step(int g);
      bit [31:0] value;
      longint last_old = -1;
      int reads = 0;
      forever begin
        reg_read_word(A_FRAME_NUMBER, value);
        reads++;
        if (value[15:0] == 16'(frame_number_of(g))) break;
        last_old = reg_ack_cycle;
        if (reads > 400) begin
          fail($sformatf("FRAME_NUMBER did not reach frame %0d", g));
          return;
        end
      end
      if (last_old < 0) return;
      probe_first[g] = reg_ack_cycle;
      probe_old[g] = last_old;
      note_credits(g);
    endtask

    // the lane figure is the worst lane's, the one whose credit came first
    function void note_credits(int g);
      longint credit_ps = 0, last_ps = 0, earliest_ps = 0;
      for (int i = 0; i < 4; i++) begin
        if (lane_state[i] != ALIGNED || !mark_credit_ps[i].exists(g)) continue;
        if (earliest_ps == 0 || mark_credit_ps[i][g] < earliest_ps) earliest_ps = mark_credit_ps[i][g];
        if (mark_credit_ps[i][g] > credit_ps) begin
          credit_ps = mark_credit_ps[i][g];
          last_ps = last_credit_ps[i].exists(g - 1) ? last_credit_ps[i][g - 1] : credit_ps - 8000;
        end
      end
      if (credit_ps == 0) return;
      credit_edge[g] = edge_index(earliest_ps);
      last_gap[g - 1] = int'((credit_ps - last_ps + period_ps() - 1) / period_ps());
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
    // register at S+4 and FRAME_NUMBER at S+5, and a read returns the new number with its acknowledge at S+6 at
    // the earliest. Reads come every 3 cycles, so one read brackets S to 3 cycles. The fit takes a fixed time F
    // from S to steer_valid for a given number of lanes with a result, and the frames whose read came right
    // after the change give F; S is then steer_valid - F. Where a frame's bracket disagrees, its bounds are kept
    // (the late end of S for the lane figure, the early end for the others).
    // The mark's word is in the read data register at the correlator input at S+2, and lane results are
    // presented at S+19. The lane figure counts from the core edge after the pins captured the word that credits
    // the mark (the mark itself at deskew 0, DESKEW words later otherwise) on the lane whose word came first.
    // The steering figure counts from the frame's last word at the correlator input, taken as S+2 less the pin
    // time between that word's credit and the mark's, rounded up, or from the record when it came after the
    // local peak time.
    function void compute_figures(int from_step = -1000000);
      int fixed [5];
      bit exact [5];
      string text = "";
      fig_lane = -1;
      fig_fit = -1;
      fig_steer = -1;
      for (int n = 0; n < 5; n++) begin
        fixed[n] = -1000;
        exact[n] = 1;
      end

      // the fit time for each number of lanes with a result
      foreach (probe_first[step]) begin
        int g = step - 1;
        int n;
        if (step < from_step || !steer_cycle_of_frame.exists(g) || !lanes_with_result.exists(g)) continue;
        n = lanes_with_result[g];
        if (steer_cycle_of_frame[g] - probe_first[step] + 6 > fixed[n]) fixed[n] = int'(steer_cycle_of_frame[g] - probe_first[step] + 6);
      end
      foreach (probe_first[step]) begin
        int g = step - 1;
        longint s_exact;
        if (step < from_step || !steer_cycle_of_frame.exists(g) || !lanes_with_result.exists(g)) continue;
        s_exact = steer_cycle_of_frame[g] - fixed[lanes_with_result[g]];
        if (s_exact > probe_first[step] - 6 || s_exact < probe_old[step] - 5) exact[lanes_with_result[g]] = 0;
      end
      for (int n = 1; n < 5; n++)
        if (fixed[n] > -1000) begin
          text = {text, $sformatf(" %0d lanes %0d cycles", n, fixed[n])};
          if (!exact[n]) text = {text, " (varies, bounds kept)"};
        end
      note({"frame step to steer_valid by lanes with a result:", text});

      foreach (probe_first[step]) begin
        int g = step - 1;
        longint s_late = probe_first[step] - 6;
        longint s_early = probe_old[step] - 5;
        if (step < from_step) continue;
        if (steer_cycle_of_frame.exists(g) && lanes_with_result.exists(g) && exact[lanes_with_result[g]]) begin
          s_late = steer_cycle_of_frame[g] - fixed[lanes_with_result[g]];
          s_early = s_late;
        end
        if (credit_edge.exists(step) && s_late + 2 - credit_edge[step] > fig_lane)
          fig_lane = int'(s_late + 2 - credit_edge[step]);
        if (steer_cycle_of_frame.exists(g)) begin
          int fit = int'(steer_cycle_of_frame[g] - (s_early + 19));
          int gap = last_gap.exists(g) ? last_gap[g] : 2;
          int steer = int'(steer_cycle_of_frame[g] - (s_early + 2 - gap));
          if (fit > fig_fit) fig_fit = fit;
          if (steer > fig_steer) fig_steer = steer;
        end
      end
      if (record_latency > fig_steer) fig_steer = record_latency;
    endfunction

    // wait for the frame step that starts frame g + 1 and probe it
    task probe_next_step(int lead_cycles = 12);
      int g = latest_frame;
      longint expected = frame_step_ps[g] + longint'(source[0].current_words) * 8000 - (EST_CYCLES + lead_cycles) * period_ps();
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

    task print_figures(bit lane_too = 1);
      compute_figures();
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
      print_figures();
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
          shift_lane_phases(step);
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
          shift_lane_phases(real'(random.range(0, 7500)) / 1000.0);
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
        wait (latest_frame >= g);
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
      stop_and_check("average, drift");
    endtask

    // --------------------------------------------------------------------------
    // +test=dark: a dark lane, a pulse outside the window, a pulse through both ends of the frame

    task test_dark();
      setup_t s = varied_setup(512, 32);
      int g;
      bring_up(s);
      set_loop(16'h3000, 16'h1000, 16'h0200, 16'h0100, 48'h0000_0055_0000);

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
    // +test=lanereset: lane 2 reset or silent for 1 to 1,000 words, lanes 0 and 3 timed out, while the others go on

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
    // +test=registers: the register map, history records and where accesses meet the frame's own work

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
        foreach (deskews[n]) begin
          lane_write(i, L_DESKEW, deskews[n]);
          lane_read_expect(i, L_DESKEW, lane_model[i].deskew, "DESKEW clamp");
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
        lane_write(i, L_PREDICT, 16'hBEEF);
        lane_read_expect(i, L_PREDICT, 16'hBEEF, "PREDICT");
        lane_write(i, L_HIST_INDEX, 32'h1A5);
        lane_read_expect(i, L_HIST_INDEX, 32'hA5, "HIST_INDEX");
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

      // HIST_DATA_LO reads across the window end that writes the indexed record
      for (int n = 0; n < 10; n++) history_collision(n % 4, n % 7);
      note($sformatf("%0d HIST_DATA_LO reads waited for the frame's history access", history_waits));
      wait_mid_frame(30, 60);
      stop_and_check("registers in traffic");
      for (int i = 0; i < 4; i++) check_history(i, "registers");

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
      source[3].add_hold(common_cycle(2), 300);
      wait_cycles(400);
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
    endtask

    // A PREDICT write that lands between a window's last word and its frame's update. Lane 0 is alone in the
    // step, its window ends on the frame's last word, and DESKEW falling from 128 to 0 makes the steps come
    // in every cycle for about 2,000 cycles. The written p of 12 then puts the next window's only word 8 steps
    // later, in the cycle of the frame's peak result. The frame's own sum peaks one lag after the centre
    // that its average holds, so a centre taken from the next frame's k would show.
    task predict_after_window();
      setup_t s = default_setup();
      int g, reads = 0;
      int last_word = s.frame_words - 1;
      longint old_ack, new_ack, step_early, step_late, issue;
      bit [31:0] earlier, value;
      s.noise = 0;
      s.template_length[0] = 2;
      s.deskew[0] = 128;
      s.predict[0] = 2 * s.frame_words - 2 - HALF_LAGS + 1;
      s.start[0] = s.predict[0] - 0.8;

      // The next window's read of its oldest record comes in the cycle of this frame's record write and
      // takes the address, which is the right one only at an AVERAGE_COUNT of 256.
      s.average_count = 256;
      bring_up(s, 4'h1);

      // Weight 0 keeps lane 0 out of the fit. When the next window opens before the frame's update, that
      // frame's fit_position is formed from the written p.
      reg_write_word(A_WEIGHT, 0);
      start_run();
      wait_frames(4);

      // lane 0 reads the frame before, 128 words behind its source
      while (source[0].word < 20 || source[0].word >= 60) @(negedge vif.core_clk);
      g = source[0].frame;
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

      // The last word reaches the correlator 2 cycles after its step. A lane write queued in cycle n is
      // performed in cycle n + 3, so this one lands 2 to 4 cycles after the last word.
      issue = step_late + last_word + 2 + 2 - 3;
      while (core_cycle < issue) begin
        @(posedge vif.core_clk);
        #(period_ns / 4.0);
      end
      reg_access(1'b1, lane_address(0, L_PREDICT), 12, value);
      note($sformatf("frame %0d: step between cycles %0d and %0d, PREDICT written at cycle %0d", g, step_early,
                     step_late, issue));
      reg_idle_percent = 30;
      wait_cycles(2600);
      wait_frames(1);
      if (!lane_result[0].exists(g) || !lane_result[0][g].result || lane_result[0][g].peak_lag == lane_model[0].centre)
        fail($sformatf("bench: frame %0d of lane 0 did not peak off its centre", g));
      check_lane(0, "PREDICT after a window");
      check_history(0, "PREDICT after a window", lane_model[0].frame_index - 2, 2);
      stop_and_check("PREDICT after a window");
    endtask

    // A lane reset clears the lane's count of lost words, four bits of Gray code, in one jump, which the core
    // side must not count. At 8 lost words modulo 16 the jump is a change of bit 3 alone. Lane 3 fills while
    // lane 0's source holds the step, and once its count is read, its source sends the words that are still
    // needed, each of which is lost. Nothing reaches lane 3's registers during its reset.
    task lane_reset_after_losses();
      bit [31:0] lost;
      int more;
      reg_write_word(A_STEP_TIMEOUT, 16'hFFFF);
      reg_write_word(A_LANE_ENABLE, 32'h9);
      reg_write_word(A_ALIGN, 32'h8);
      wait_mid_frame(30, 60);
      source[0].add_hold(source[0].cycle + 2, 100000);
      source[3].add_hold(source[3].cycle + 320, 100000);
      wait_cycles(400);
      lane_read(3, L_OVERFLOW_COUNT, lost);
      if (lost == 0) fail("bench: lane 3 lost no word while the step was held");
      more = (8 - lost) & 15;
      source[3].hold_left = 0;
      source[3].add_hold(source[3].cycle + 1 + more, 100000);
      wait_cycles(40);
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
      note($sformatf("lane 3 reset with %0d words lost", lost));
    endtask

    // HIST_DATA_LO reads back to back across the window end that writes the indexed record, starting offset
    // cycles later on each call. Each read gives the old record's low word or the new one's, and the new one
    // once it has been seen; a read that waits for the frame's own access gives the new one. HIST_DATA_HI then
    // gives the high word of the record that the last HIST_DATA_LO read.
    task history_collision(int lane, int offset);
      int address, g, latency, plain = 1000;
      int index_before;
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
      while (now_ps() < window_end_ps - (14 - offset) * period_ps()) @(negedge vif.core_clk);
      unwritten_read = !old_known;
      while (now_ps() < window_end_ps + 30 * period_ps()) begin
        lane_read(lane, L_HIST_DATA_LO, low);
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
        if (latency > plain) history_waits++;
      end
      lane_read(lane, L_HIST_DATA_HI, high);
      wait_cycles(2);
      unwritten_read = 0;
      if (!new_seen) fail($sformatf("lane %0d history %0d never showed the record of its frame", lane, address));
      else if ({high, low} !== lane_model[lane].history[address])
        fail($sformatf("lane %0d history %0d read %016h, expected %016h", lane, address, {high, low},
                       lane_model[lane].history[address]));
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
        "registers": limit_us = 600;
        "frames": limit_us = 600;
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

  endclass

endpackage
