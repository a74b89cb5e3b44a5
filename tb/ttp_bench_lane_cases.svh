// Lane cases: peak search, saturation, accesses inside a window, lane reset latency, core reset in a template write

    // --------------------------------------------------------------------------
    // peak search and saturation

    // one stopped-to-stopped stretch of traffic, the first correlated frame returned in first
    task lane_cases_run(int frames, string what, output int first);
      start_run();
      first = latest_frame + 1;
      wait_frames(frames);
      wait_mid_frame(40, 40);
      stop_and_check(what);
    endtask

    // the first frame of a lane that closed a window, or -1
    function int lane_cases_frame(int lane, int from);
      for (int g = from; g <= latest_frame; g++)
        if (lane_result[lane].exists(g) && lane_result[lane][g].sums[0] != 0) return g;
      return -1;
    endfunction

    // With h = {-1, 0} every sum is minus one sample, s[j] = -x[p - LAGS/2 + j], so a pulse near p makes every sum
    // negative. Lanes 0 and 2 centre the pulse exactly between p - 1 and p, so the last lag's sum equals s[0] and
    // beats those between: the tie goes to lag 0, and a height is picked whose last sum has bit 4 clear. Lanes 1
    // and 3 centre it 0.2 sample earlier, so the last lag wins with a small negative value. At four lags both
    // lags lie in the tree's left half, and at six and eight the last one is in its right half.
    task lane_cases_peak();
      int first;
      int p [4];
      for (int i = 0; i < 4; i++) begin
        real offset = (i % 2 == 0) ? 0.5 : 0.7;
        p[i] = 300 + 50 * i;
        source[i].noise = 0;
        source[i].pulse_sigma = 2.0;
        source[i].pulse_drift = 0.0;
        source[i].template_centre = 0.0;
        source[i].pulse_start = p[i] - offset;
        source[i].pulse_height = 1500.0;
        if (i % 2 == 0)
          while (((-source[i].sample(0, p[i] + HALF_LAGS - 1)) & 16) != 0) source[i].pulse_height += 1.0;
        lane_write(i, L_TEMPLATE_LENGTH, 2);
        lane_write(i, 0, 32'h0000_FFFF);
        lane_write(i, L_SUM_SHIFT, 0);
        lane_write(i, L_PREDICT, p[i]);
      end
      lane_cases_run(2, "peak of negative sums", first);
      for (int i = 0; i < 4; i++) begin
        int g = lane_cases_frame(i, first);
        if (g < 0) begin
          fail($sformatf("bench: lane %0d closed no window in the peak case", i));
          continue;
        end
        if (i % 2 == 0) begin
          if (lane_result[i][g].scaled[LAGS - 1] != lane_result[i][g].scaled[0] || lane_result[i][g].peak_lag != 0
              || (lane_result[i][g].scaled[LAGS - 1] & 16) != 0)
            fail($sformatf("bench: lane %0d frame %0d is not a tie of lags 0 and %0d (lag %0d)", i, g, LAGS - 1,
                           lane_result[i][g].peak_lag));
        end else if (lane_result[i][g].peak_lag != LAGS - 1 || lane_result[i][g].scaled[LAGS - 1] >= 0) begin
          fail($sformatf("bench: lane %0d frame %0d does not peak at lag %0d below zero", i, g, LAGS - 1));
        end
      end

      // With h = {66, 0} and a pulse 0.2 sample after lag 2's sample, lag 2 peaks between 2^16 and 2^17 and lag 1
      // comes next, less than 2^16 below it. Lags 2 and 3 are the tree's second pair at every LAGS, so the
      // comparison of the first two pairs must read bit 16 of the winner.
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_start = p[i] - HALF_LAGS + 2.2;
        source[i].pulse_height = 1500.0;
        lane_write(i, 0, 32'h0000_0042);
        lane_write(i, L_PREDICT, p[i]);
      end
      lane_cases_run(2, "peak above 2^16", first);
      for (int i = 0; i < 4; i++) begin
        int g = lane_cases_frame(i, first);
        int lower;
        if (g < 0) begin
          fail($sformatf("bench: lane %0d closed no window in the case of a peak above 2^16", i));
          continue;
        end
        lower = (lane_result[i][g].scaled[1] > lane_result[i][g].scaled[0]) ? lane_result[i][g].scaled[1]
                                                                               : lane_result[i][g].scaled[0];
        if (lane_result[i][g].peak_lag != 2 || lane_result[i][g].scaled[2] < (1 << 16)
            || lane_result[i][g].scaled[2] >= (1 << 17) || lane_result[i][g].scaled[2] - lower >= (1 << 16))
          fail($sformatf("bench: lane %0d frame %0d peaks at lag %0d, lag 2 at %0d and lags 0 and 1 at %0d at most, %s",
                         i, g, lane_result[i][g].peak_lag, lane_result[i][g].scaled[2], lower,
                         "where lag 2 must peak from 2^16 to 2^17 - 1 and less than 2^16 above them"));
      end
    endtask

    // Lane 1 correlates a flat top of 257 samples at 2,047, from p - 1 to p + 255, with 256 coefficients of -32,768
    // and one of -6,000. The lag LAGS/2 - 1 lies wholly on the top, so its sum is -17,183,762,576, and with
    // SUM_SHIFT 4 its shifted value is just below -2^30 and saturates to -2^19. Every other lag takes a sample
    // or more off the top's ends and saturates as well. The scaled sums tie and the frame peaks at lag 0.
    task lane_cases_saturation();
      int first, g;
      int p = 300;
      int length = 257;
      int flat = HALF_LAGS - 1;
      real reach = 128.5;
      source[1].noise = 0;
      source[1].pulse_drift = 0.0;
      source[1].template_centre = 0.0;
      source[1].pulse_height = 1.0e9;
      source[1].pulse_sigma = reach / $sqrt(2.0 * $ln(1.0e9 / 2046.5));
      source[1].pulse_start = p + 127;
      for (int n = -2; n <= length - 1; n++) begin
        int x = source[1].sample(0, p + n);
        if ((n == -2 || n == length - 1) ? x >= 2047 : x != 2047)
          fail($sformatf("bench: sample %0d of the flat top is %0d", p + n, x));
      end
      lane_write(1, L_TEMPLATE_LENGTH, length);
      for (int w = 0; w < (length + 1) / 2; w++)
        lane_write(1, w, (2 * w + 1 < length - 1) ? 32'h8000_8000 : 32'h0000_E890);
      lane_write(1, L_SUM_SHIFT, 4);
      lane_write(1, L_PREDICT, p);
      lane_cases_run(2, "saturation below -2^30", first);
      g = lane_cases_frame(1, first);
      if (g < 0) fail("bench: lane 1 closed no window in the saturation case");
      else if (lane_result[1][g].sums[flat] >>> 4 >= -(longint'(1) <<< 30)
               || lane_result[1][g].sums[flat] >>> 4 < -(longint'(1) <<< 30) - (1 << 19)
               || lane_result[1][g].peak_lag != 0)
        fail($sformatf("bench: lane 1 frame %0d has S[%0d] %0d and lag %0d", g, flat, lane_result[1][g].sums[flat],
                       lane_result[1][g].peak_lag));
    endtask

    // --------------------------------------------------------------------------
    // accesses inside a window

    // Each lane's window of 100 samples gets a TEMPLATE_LENGTH write that changes the length's parity, then a
    // template read of word 0 or 1 and at once a register read. The write must leave the open window alone, and
    // the model takes the new length once that window is complete. The template is wide and the noise strong,
    // so a coefficient pair taken from the word read back instead of the window's own would change the sums.
    task lane_cases_window_accesses();
      int length = 100;
      int first_index [4];
      for (int i = 0; i < 4; i++) begin
        source[i].noise = 100;
        source[i].pulse_sigma = 2.5;
        source[i].pulse_height = 1500.0;
        source[i].pulse_drift = 0.0;
        load_template(i, length, 20.0, 12000.0);
        source[i].pulse_start = 100 + 200 * i + 0.3;
        lane_write(i, L_PREDICT, 100 + 200 * i);
        lane_write(i, L_SUM_SHIFT, 12);
        lane_write(i, L_AVERAGE_COUNT, 4);
        first_index[i] = lane_model[i].frame_index;
      end
      start_run();
      for (int f = 0; f < 3; f++) begin
        int g = latest_frame;
        while (latest_frame <= g) @(negedge vif.core_clk);
        length = (length == 100) ? 101 : 100;
        for (int i = 0; i < 4; i++) begin
          int w = random.range(0, 1);
          bit [31:0] unused;
          while (!lane_model[i].collecting || lane_model[i].samples.size() < lane_model[i].frame_predict + 12)
            @(negedge vif.core_clk);
          reg_idle_percent = 0;
          reg_access(1'b1, lane_address(i, L_TEMPLATE_LENGTH), length, unused);
          if (lane_model[i].window_done) fail($sformatf("bench: lane %0d window over at the length write", i));
          while (lane_model[i].samples.size() < lane_model[i].frame_predict + 30) @(negedge vif.core_clk);
          lane_read_expect(i, w, lane_model[i].template_words[w], "template read inside a window");
          lane_read_expect(i, L_SUM_SHIFT, lane_model[i].sum_shift, "SUM_SHIFT just after a template read");
          reg_idle_percent = 30;
          if (lane_model[i].window_done) fail($sformatf("bench: lane %0d window over before its reads", i));
          while (!lane_model[i].window_done) @(negedge vif.core_clk);
          lane_model[i].write_template_length(length);
        end
      end
      wait_frames(1);
      wait_mid_frame(40, 40);
      stop_and_check("accesses inside a window");
      for (int i = 0; i < 4; i++)
        check_history(i, "accesses inside a window", first_index[i], lane_model[i].frame_index - first_index[i]);
    endtask

    // +test=template: cases after the template sweep
    task lane_cases_template();
      lane_cases_peak();
      lane_cases_saturation();
      lane_cases_window_accesses();
    endtask

    // --------------------------------------------------------------------------
    // lane reset latency

    // Lane 0 is a member whose source holds, so no step comes. Lane 3 is reset with its source held; its source
    // then sends 282 valid words, the first captured at the first lane edge after the release, and lane 3 joins
    // at once. With DESKEW at 192 nothing drains before the join, and nothing is read after it, so of the 276
    // words written 20 are lost. The join waits until adv_reset has fallen.
    task lane_cases_lane_reset_latency();
      bit [31:0] lost_before;
      longint release_cycle;
      int sent = 282;
      reg_write_word(A_STEP_TIMEOUT, 16'hFFFF);
      source[0].add_hold(source[0].cycle + 2, 100000);
      source[3].add_hold(source[3].cycle + 2, 100000);
      wait_cycles(300);
      reg_write_word(A_LANE_ENABLE, 32'h0);
      reg_write_word(A_LANE_ENABLE, 32'h9);
      reg_write_word(A_ALIGN, 32'h1);
      lane_write(3, L_DESKEW, 192);
      lane_read(3, L_OVERFLOW_COUNT, lost_before);

      lane_edge(3, 0);
      #(1.3);
      vif.lane_rst_n[3] = 1'b0;
      repeat (7) lane_edge(3, 0);
      #(1.3);
      source[3].hold_left = 0;
      release_cycle = source[3].cycle + 1;
      source[3].add_hold(release_cycle + sent, 100000);
      lane_edge(3, 0);
      #(1.3);
      vif.lane_rst_n[3] = 1'b1;
      wait_cycles(12);
      reg_write_word(A_ALIGN, 32'h8);
      reg_expect(A_LANE_STATE, 32'h41, "lanes 0 and 3 pending after the lane reset");
      wait_cycles(400);
      lane_read_expect(3, L_OVERFLOW_COUNT, lost_before + sent - 6 - 256,
                       "LANE_OVERFLOW_COUNT with the words of the first six lane edges after a lane reset dropped");
      reg_write_word(A_LANE_ENABLE, 32'h0);
    endtask

    // --------------------------------------------------------------------------
    // core reset against a template write

    // Lane 3's template write to word 5 is cut by a core reset at swept points, from the first core edge after
    // reg_req rises to two edges past reg_ack. Word 5 must hold the new value where reg_ack rose before the reset
    // fell, and its old or new value at the earlier points. Word 0 keeps its own.
    task lane_cases_reset_in_template_write();
      bit [31:0] value;
      int acked_points = 0;
      for (int point = 0; point < 16; point++) begin
        bit [31:0] word_zero = random.next();
        bit [31:0] old = random.next();
        bit [31:0] fresh = ~old;
        int ack_edge = 0;
        lane_write(3, 0, word_zero);
        lane_write(3, 5, old);
        wait_cycles(4);
        hold_ports = 1;
        @(negedge vif.core_clk);
        vif.reg_req = 1'b1;
        vif.reg_write = 1'b1;
        vif.reg_addr = lane_address(3, 5);
        vif.reg_wdata = fresh;

        // reg_ack is looked at just after each edge, and reg_req falls in the cycle after it
        for (int edges = 1; edges <= 1 + point / 2; edges++) begin
          @(posedge vif.core_clk);
          #(period_ns * 0.1);
          if (ack_edge > 0) vif.reg_req = 1'b0;
          if (vif.reg_ack === 1'b1) ack_edge = edges;
        end
        #(period_ns * ((point % 2) ? 0.6 : 0.1));
        vif.core_rst_n = 1'b0;
        checks_on = 0;
        for (int i = 0; i < 4; i++) lane_state[i] = OUT;
        @(negedge vif.core_clk);
        vif.reg_req = 1'b0;
        hold_ports = 0;
        repeat (16) @(posedge vif.core_clk);
        #(period_ns * 0.5);
        vif.core_rst_n = 1'b1;
        model_core_reset();
        wait_cycles(3);
        checks_on = 1;
        lane_read_expect(3, 0, word_zero, $sformatf("template word 0 after a core reset cut a write, point %0d", point));
        lane_read(3, 5, value);
        if (ack_edge > 0) begin
          acked_points++;
          if (value !== fresh)
            fail($sformatf("template word 5 is %08h after a core reset %0d edges after reg_req, reg_ack at edge %0d, point %0d (new %08h)",
                           value, 1 + point / 2, ack_edge, point, fresh));
        end else if (value !== old && value !== fresh) begin
          fail($sformatf("template word 5 is %08h after a core reset cut its write, point %0d (old %08h, new %08h)",
                         value, point, old, fresh));
        end
        lane_model[3].template_words[5] = value;
      end
      note($sformatf("template write cut by a core reset: %0d of 16 points after reg_ack", acked_points));
      if (acked_points < 4) fail($sformatf("bench: only %0d reset points came after reg_ack", acked_points));
    endtask

    // --------------------------------------------------------------------------
    // skipped frame, HIST_INDEX and a move toward the late lag

    // Lanes 2 and 3 correlate with h = {1, 0} at SUM_SHIFT 0, so s[j] is the sample x[p - 2 + j] itself. Lane 2's
    // pulse sits on lag 0, so its first frame after the start skips its record and moves p down one sample, and
    // the slot at FRAME_INDEX must read the same before and after that frame. Lane 2's last access before the
    // start is a HIST_INDEX read with other write data, which the lane still holds when the restart and the
    // commit open its settings clock, and HIST_INDEX must keep its value. Lane 3's pulse drifts 0.3 sample a frame from lag 0.7, one frame in the average, so after a few
    // frames the late sum (694) beats the peak (686) with the early one at 607, and the centre moves from 1 to 2.
    task lane_cases_skip_and_track();
      int slot;
      int first;
      int moved = 0;
      int p_skip = 120;
      int p_track = 200;
      bit [31:0] index_value;
      bit [31:0] low_before, high_before, low_after, high_after;

      for (int i = 2; i < 4; i++) begin
        source[i].noise = 0;
        source[i].template_centre = 0.0;
        lane_write(i, L_TEMPLATE_LENGTH, 2);
        lane_write(i, 0, 32'h0000_0001);
        lane_write(i, L_SUM_SHIFT, 0);
        lane_write(i, L_AVERAGE_COUNT, 1);
      end
      source[2].pulse_drift = 0.0;
      source[2].pulse_sigma = 2.0;
      source[2].pulse_height = 1000.0;
      source[2].pulse_start = p_skip - HALF_LAGS;
      lane_write(2, L_PREDICT, p_skip);
      source[3].pulse_drift = 0.3;
      source[3].pulse_sigma = 3.0;
      source[3].pulse_height = 700.0;
      source[3].pulse_start = p_track - HALF_LAGS + 0.7 - 0.3 * (latest_frame + 1);
      lane_write(3, L_PREDICT, p_track);

      // lane 2: the slot before the run, and HIST_INDEX read last
      slot = lane_model[2].frame_index & 8'hFF;
      lane_write(2, L_HIST_INDEX, slot);
      unwritten_read = !lane_model[2].history_known[slot];
      lane_read(2, L_HIST_DATA_LO, low_before);
      lane_read(2, L_HIST_DATA_HI, high_before);
      wait_cycles(2);
      unwritten_read = 0;
      reg_access(1'b0, lane_address(2, L_HIST_INDEX), 32'(slot ^ 8'hA5), index_value);
      if (index_value !== slot) fail($sformatf("lane 2 HIST_INDEX read %0d, expected %0d", index_value, slot));

      start_run();
      first = latest_frame + 1;
      while (lane_model[2].predict == p_skip && latest_frame < first + 3) @(negedge vif.core_clk);
      if (lane_model[2].predict != p_skip - 1 || (lane_model[2].frame_index & 8'hFF) != slot)
        fail("bench: lane 2's first frame did not skip its record");
      wait_lane_quiet(2);
      unwritten_read = !lane_model[2].history_known[slot];
      lane_read(2, L_HIST_DATA_LO, low_after);
      lane_read(2, L_HIST_DATA_HI, high_after);
      wait_cycles(2);
      unwritten_read = 0;
      if ({high_after, low_after} !== {high_before, low_before})
        fail($sformatf("lane 2 history %0d is %016h after a skipped frame, %016h before", slot,
                       {high_after, low_after}, {high_before, low_before}));
      lane_read_expect(2, L_HIST_INDEX, slot, "HIST_INDEX after a restart and a commit");

      // lane 3: the centre moves from 1 to 2 on the late sum
      for (int f = 0; f < 5; f++) begin
        int centre_before = lane_model[3].centre;
        int count_before = lane_model[3].count;
        next_mid_frame(40, 40);
        if (centre_before == 1 && count_before > 0 && lane_model[3].centre == 2 && lane_model[3].predict == p_track)
          moved++;
      end
      check_lane(2, "skipped frame");
      check_lane(3, "move toward the late lag");
      if (moved == 0) fail("bench: lane 3's centre never moved from 1 to 2");
      wait_mid_frame(40, 40);
      stop_and_check("skipped frame and a move toward the late lag");
      check_history(2, "skipped frame", lane_model[2].frame_index - 2, 2);
    endtask

    // --------------------------------------------------------------------------
    // history reads with steps queued

    // Reads one cycle past the access bound with steps queued at the crediting edge. Every lane's DESKEW rises to
    // 32 for a frame, and falls back to 0 when the next window to end is some 80 words ahead of its lane's read
    // position. The lanes then step at one word a cycle behind their credits, so the window's last word is
    // stepped with about 30 steps queued, and the read aimed one cycle past the bound must return the frame's
    // record. Each try takes two frames, and the case fails unless two such reads came exactly one cycle past
    // the model's bound. A rise of DESKEW holds back the credits for 32 words, so STEP_TIMEOUT is raised meanwhile.
    task history_reads_queued(string what);
      int done = 0;
      int idle = reg_idle_percent;
      int timeout = step_timeout;
      reg_write_word(A_STEP_TIMEOUT, 100);
      for (int attempt = 0; attempt < 6 && done < 2; attempt++) begin
        int lane = -1;
        int queued_before = reads_at_bound - unqueued_at_bound;
        wait_mid_frame(30, 200);
        for (int i = 0; i < 4; i++) lane_write(i, L_DESKEW, 32);
        wait_frames(1);
        while (lane < 0) begin
          @(negedge vif.core_clk);
          for (int i = 0; i < 4; i++)
            if (lane_model[i].collecting && !lane_model[i].window_done
                && lane_model[i].window_end / 2 - lane_model[i].samples.size() / 2 == 80) lane = i;
        end
        reg_idle_percent = 0;
        for (int i = 0; i < 4; i++) lane_write(i, L_DESKEW, 0);
        reg_idle_percent = idle;
        history_read_at_bound(lane, {what, ", steps queued"});
        if (reads_at_bound - unqueued_at_bound > queued_before) done++;
      end
      reg_write_word(A_STEP_TIMEOUT, timeout);
      note($sformatf("%s: %0d reads one cycle past the access bound with steps queued, at most %0d steps queued",
                     what, done, most_queued));
      if (done < 2) fail($sformatf("bench: %s, only %0d reads came one cycle past the access bound with steps queued", what, done));
    endtask

    // --------------------------------------------------------------------------
    // FRAME_INDEX past 1,024

    // Lane 3 records more than 1,024 frames, so FRAME_INDEX sets its bit 10. Its frames are as short as a
    // window at the lowest PREDICT allows: with two coefficients the window ends on word 16 + LAGS/2 after the
    // mark, and the next mark follows at the next even word. The template {1, 0} and a pulse on sample p give
    // each frame a result at the centre lag, so every frame records and the average holds. The first short frame
    // is one word longer, which puts every later mark of lane 3 an odd number of words after one of lanes 0 to 2.
    // Lane 3 then stays pending, so the fit never waits on its frames, and the bench counts them as lane 3's own.
    // After 1,025 records lane 3 goes back to frames of 512 words, and its registers are read once the window of
    // such a frame has been committed.
    task frame_index_past_1024();
      int p = HALF_LAGS + 32;
      int words = 17 + HALF_LAGS + (17 + HALF_LAGS) % 2;
      int first, long_frame;
      int index_before = lane_model[3].frame_index;
      source[3].noise = 0;
      source[3].pulse_drift = 0.0;
      source[3].pulse_sigma = 1.0;
      source[3].pulse_height = 1000.0;
      source[3].template_centre = 0.0;
      source[3].pulse_start = p;
      lane_write(3, L_TEMPLATE_LENGTH, 2);
      lane_write(3, 0, 32'h0000_0001);
      lane_write(3, L_SUM_SHIFT, 0);
      lane_write(3, L_AVERAGE_COUNT, 1);
      lane_write(3, L_PREDICT, p);
      start_run();
      own_frames[3] = 1;
      first = source[3].frame;
      source[3].frame_words = words + 1;
      while (source[3].frame == first) @(negedge vif.core_clk);
      source[3].frame_words = words;
      while (lane_model[3].frame_index < 1025) @(negedge vif.core_clk);
      source[3].frame_words = 512;
      long_frame = source[3].frame + 1;
      while (!(lane_frame[3] >= long_frame && lane_model[3].window_done
               && now_ps() - window_done_ps[3] > 40 * period_ps())) @(negedge vif.core_clk);
      note($sformatf("lane 3 recorded %0d frames of %0d words, FRAME_INDEX %0d", lane_model[3].frame_index - index_before,
                     words, lane_model[3].frame_index));
      lane_read_expect(3, L_FRAME_INDEX, lane_model[3].frame_index, "FRAME_INDEX past 1,024");
      lane_read_expect(3, L_CENTRE, lane_model[3].centre_register(), "CENTRE after frames past 1,024");
      lane_read_expect(3, L_PREDICT, lane_model[3].predict, "PREDICT after frames past 1,024");
      lane_read_expect(3, L_LANE_STATUS, lane_model[3].status, "LANE_STATUS after frames past 1,024");
      check_lane_states("lane 3 pending on frames of its own");
      reg_expect(A_LANE_FLAGS, flags_model, "LANE_FLAGS with lane 3 pending on frames of its own");
      if (lane_model[3].frame_index < 1025 || lane_state[3] != PENDING)
        fail($sformatf("bench: lane 3 has FRAME_INDEX %0d and state %0d", lane_model[3].frame_index, lane_state[3]));
      reg_write_word(A_LANE_ENABLE, 32'h7);
      wait_mid_frame(40, 40);
      stop_and_check("FRAME_INDEX past 1,024");
    endtask
