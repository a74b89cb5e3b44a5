// Bench cases of the frame-end slots, the loop's table, the fit's multiplier requests, a restart after a stop and
// the step's membership

    // Windows whose next mark reaches the lane anywhere in its frame-end update, also in the cycle after the
    // commit, where the result moves from the next slot to the due one. Lane 1 ends its window 16 words before
    // the end of a 512-word frame, lanes 0 and 2 a word earlier, and the frame lengths change from frame to
    // frame, so that lane 1's next mark is captured 1 to 16 core edges after its window's last word. That
    // covers the 14 cycles in which the update may commit and the cycle after them. The case counts the
    // distances, in capture edges, of the frames whose result differs from the one before. After the first 16
    // frames it aims at the distances from 1 to 15 not yet seen, and runs on, up to 48 frames, until every one
    // of them has been seen. The pulse moves by a sample every frame, so
    // each lane's average restarts in every other frame and the lane gives a result only in the frames between.
    // The odd lanes' pulse stands still for the first frame, which puts them a frame behind the even ones, so
    // every frame has a local time. The frame's records arrive late: for 20 frames the record of h - 3 goes in
    // 24 to 43 cycles after the step that starts h, a cycle later each frame. The loop issues to the multiplier
    // 4, 5, 8 and 9 cycles after it takes a record, and the fit of h - 1 asks for it for its second lane in the
    // cycle that a record taken 33 to 38 cycles after the step reaches. The first lane's product is always zero.
    // Then the records come after the fit, for the oldest of the four local times kept.
    task frames_end_after_commit();
      int last_word [4];
      int predict [4];
      int frame_length [int];
      int first;
      bit sent [int];
      bit taken [int];
      bit reached [int];
      string distances = "";

      for (int i = 0; i < 4; i++) begin
        last_word[i] = 512 - 16 - (i % 2 == 0);
        predict[i] = 2 * last_word[i] - 14 - HALF_LAGS + i % 2;
        lane_write(i, L_PREDICT, predict[i]);
        source[i].pulse_drift = 0.0;
      end
      remote_gap_percent = 0;
      start_run();
      first = latest_frame + 2;

      for (int n = 0, missing = 15; n < 48 && (n < 26 || missing > 0); n++) begin
        int h = latest_frame;
        int late;
        int edges;
        while (latest_frame <= h) @(negedge vif.core_clk);
        h = latest_frame;
        for (int i = 0; i < 4; i++) source[i].pulse_start = predict[i] - ((n + 1 - (i % 2) * (n > 0)) % 2);

        // frame h + 1 ends its lane 1 window 1 to 16 edges before its end, in turn, then at the missing ones
        edges = 1 + n % 16;
        missing = 0;
        for (int d = 15; d >= 1; d--)
          if (!reached.exists(d)) begin
            missing++;
            if (n >= 16) edges = d;
          end
        frame_length[h + 1] = last_word[1] + 1 + $rtoi(real'(edges) * period_ns / LANE_PERIOD_NS - 0.5);
        for (int i = 0; i < 4; i++) source[i].frame_words = frame_length[h + 1];

        // first 20 frames: the record of frame h - 3 while the fit of h - 1 runs
        if (n < 20) begin
          while (now_ps() < frame_step_ps[h] + longint'(24 + n) * period_ps()) @(negedge vif.core_clk);
          late = h - 3;
        end else begin
          while (now_ps() < frame_step_ps[h] + 150 * period_ps()) @(negedge vif.core_clk);
          late = h - 4;
        end
        if (n != 20 && late >= first && local_time_of.exists(late) && !sent.exists(late)) begin
          int moved = remote_moved;
          send_record(frame_number_of(late), local_time_of[late] + 64'(random.range(-2048, 2048)));
          sent[late] = 1;
          if (n < 20) begin
            while (remote_moved == moved) @(negedge vif.core_clk);
            if (core_cycle - edge_index(frame_step_ps[h]) inside {[33:38]}) taken[int'(core_cycle - edge_index(frame_step_ps[h]))] = 1;
          end
        end

        // lane 1's mark of frame h against the capture of its window's last word in frame h - 1
        if (h > first && lane_result[1].exists(h - 2) && lane_result[1].exists(h - 1)
            && lane_result[1][h - 2].result != lane_result[1][h - 1].result && mark_credit_ps[1].exists(h)
            && frame_length.exists(h - 1)) begin
          longint mark_ps = mark_credit_ps[1][h];
          int distance = int'(edge_index(mark_ps) - edge_index(mark_ps - longint'(frame_length[h - 1] - last_word[1]) * 8000));
          if (!reached.exists(distance)) distances = {distances, $sformatf(" %0d", distance)};
          reached[distance] = 1;
        end
      end
      for (int i = 0; i < 4; i++) source[i].frame_words = 512;
      wait_mid_frame(30, 60);
      remote_gap_percent = 20;
      note($sformatf("lane 1's mark came after its window's last word by these capture edges:%s", distances));
      if (sent.num() < 16) fail($sformatf("bench: only %0d late records had a local time to pair with", sent.num()));
      if (taken.num() < 3) fail($sformatf("bench: late records met the fit's second request at only %0d cycles", taken.num()));
      for (int d = 1; d <= 15; d++)
        if (!reached.exists(d)) fail($sformatf("bench: lane 1's mark never came %0d edges after its window", d));
      stop_and_check("windows ending across the frame-end update");
    endtask

    // AVERAGE_COUNT written between a window's last word and its frame's update, on lane 2's full average.
    // The update must subtract the oldest record as the count stood at the window's last word, and a write that
    // lands in the cycle of the last word is after it. The bench places the step that reads the last word from
    // the capture times of the words that credit it, and the word reaches the correlator 2 cycles after its
    // step. Writes land in turn in that cycle and in the one after, and the run fails unless each of the two
    // came at least once. A lane write requested in cycle n is performed in cycle n + 3. Lanes 0 and 1 weigh
    // nothing meanwhile, so lane 2 is the reference and its peak time is the local time: as any other lane, it
    // would sit more than 16 samples from the reference and be clamped away.
    task average_count_in_update();
      int writes = 0;
      int landed_at [2] = '{0, 0};
      wait_mid_frame(40, 40);
      reg_write_word(A_WEIGHT, 0);
      reg_write_word(A_WEIGHT + 1, 0);
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_drift = 0.0;
        source[i].pulse_start = lane_model[i].predict;
      end
      for (int f = 0; f < 14; f++) begin
        int g = latest_frame;
        int value, queue;
        longint step, capture_edge, last_word, landing, landed;
        bit [31:0] unused;
        while (latest_frame <= g) @(negedge vif.core_clk);
        g = latest_frame;
        record_for_frame(g);
        if (lane_model[2].collecting && !lane_model[2].window_done
            && lane_model[2].count == lane_model[2].average_count) begin
          value = lane_model[2].average_count == 3 ? 2 : 3;
          while (window_credit_edge(2) > core_cycle + 30 && latest_frame == g) @(negedge vif.core_clk);
          wait_window_step(2, core_cycle + 40, step, capture_edge, queue);
          last_word = step + 2;
          landing = last_word + writes % 2;
          if (latest_frame == g && capture_edge >= 0 && landing - 3 > core_cycle) begin
            wait_request_cycle(landing - 3);
            reg_idle_percent = 0;
            reg_access(1'b1, lane_address(2, L_AVERAGE_COUNT), value, unused);
            reg_idle_percent = 30;
            landed = reg_start_cycle + 3;
            while (!lane_model[2].window_done) @(negedge vif.core_clk);
            update_shadow(lane_address(2, L_AVERAGE_COUNT), value);
            note($sformatf("frame %0d: lane 2's last word at the correlator in cycle %0d, AVERAGE_COUNT written in cycle %0d",
                           g, last_word, landed));
            if (landed != landing)
              fail($sformatf("bench: AVERAGE_COUNT written in cycle %0d, not in cycle %0d, %0d after lane 2's last word of frame %0d",
                             landed, landing, landing - last_word, g));
            else landed_at[landed - last_word]++;
            writes++;
          end
        end
        wait_mid_frame(100, 30);
        reg_expect(A_LOCAL_TIME_LO, top_model.read_register(A_LOCAL_TIME_LO), "LOCAL_TIME_LO after AVERAGE_COUNT in the update");
      end
      if (landed_at[0] == 0 || landed_at[1] == 0)
        fail($sformatf("bench: lane 2's AVERAGE_COUNT writes landed %0d times in its last word's cycle and %0d times in the cycle after",
                       landed_at[0], landed_at[1]));
      wait_mid_frame(40, 40);
      reg_write_word(A_WEIGHT, 64);
      reg_write_word(A_WEIGHT + 1, 64);
      check_lane(2, "AVERAGE_COUNT in the update");
    endtask

    // Frames of 66 core cycles, a few cycles longer than the fit (62 words at 7.518 ns, 52 at 6.25 ns). Run
    // is cleared early in frame g + 1, so the loop finishes g after the next step and the block stops at the
    // step after that, while the fit still works on g + 1. Its local time is then dropped, and the loop does not count that frame.
    // CTRL.run is set again as soon as STATUS.stopped shows, but the new run waits for the fit, so its
    // table starts empty: a record for g + 1 waits at the head until the new run's first frame and is then
    // dropped. FRAME_DONE_COUNT, read before the new run finishes a frame, must show that the fit of g + 1
    // was still busy at the stop.
    task restart_while_fit_busy();
      int words = int'(66.0 * period_ns / LANE_PERIOD_NS);
      int g;
      bit [31:0] count;
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_PREDICT, 40 + 4 * i);
        source[i].pulse_drift = 0.0;
        source[i].pulse_start = 40 + 4 * i + 0.3;
        source[i].frame_words = words;
      end
      wait_frames(3);

      // start_run waits for the middle of a longer frame
      g = latest_frame;
      while (latest_frame <= g) @(negedge vif.core_clk);
      wait_cycles(20);
      reg_write_word(A_CTRL, 32'd1);
      top_model.start();
      for (int i = 0; i < 4; i++) lane_model[i].count = 0;
      lanes_running = 1;
      run_phase = RUNNING;
      stop_seen_cycle = -1;
      wait_frames(4);

      g = latest_frame;
      while (latest_frame <= g) @(negedge vif.core_clk);
      wait_cycles(12);
      reg_idle_percent = 0;
      stop_run();
      reg_write_word(A_CTRL, 32'd1);
      reg_idle_percent = 30;
      g = latest_frame - 3;
      if (!local_time_of.exists(g + 1)) fail($sformatf("bench: frame %0d gave no local time", g + 1));
      top_model.start();
      for (int i = 0; i < 4; i++) lane_model[i].count = 0;
      lanes_running = 1;
      run_phase = RUNNING;
      stop_seen_cycle = -1;
      send_record(frame_number_of(g + 1), local_time_of[g + 1], core_cycle + 30);
      wait_cycles(20);
      reg_read_word(A_FRAME_DONE_COUNT, count);
      if (count[15:0] == 16'(frame_done - 1)) frame_done--;
      else fail($sformatf("bench: the fit of frame %0d was idle at the stop, with frames of %0d words", g + 1, words));

      wait_frames(3);
      for (int i = 0; i < 4; i++) source[i].frame_words = 512;
      wait_frames(2);
      wait_mid_frame(30, 60);
      stop_and_check("restart while the fit works");
    endtask

    // Lane 0 leaves the step just after the frame step that ends frame h and joins again before h's results are
    // presented. The join drops lane 0's result, so the fit of h goes without it, although the lane was aligned
    // at both frame steps of h. The mark of h + 1 is read at the step S, which is E + 4 or E + 5 with E the core
    // edge after the last member lane captured the word that credits that mark. The first of the three writes
    // must be requested from S + 3, so that the lane is still aligned at the frame step, to S + 8, so that the
    // ALIGN write brings it back by the 13th cycle after adv_frame. We request it at E + 10. The lane drained
    // without a hold, so it may come back a word off the others: it leaves again before its next mark, and
    // stays out at the end.
    task join_before_presentation();
      int idle = reg_idle_percent;
      bit dropped = 0;

      for (int trial = 0; trial < 4 && !dropped; trial++) begin
        int h;
        bit known;
        longint credit_ps, credit_edge, first_request;

        if (trial > 0) rejoin_lane(0, "lane 0 back for another join");
        wait_mid_frame(60, 120);
        h = latest_frame;
        if (lane_state[0] != ALIGNED || !aligned_at_start[0].exists(h)) begin
          fail($sformatf("bench: lane 0 is not aligned in frame %0d before a join", h));
          return;
        end
        aligned_at_start[0].delete(h);

        // the crediting words of mark h + 1
        do begin
          @(negedge vif.core_clk);
          known = 1;
          credit_ps = 0;
          for (int i = 0; i < 4; i++) begin
            if (lane_state[i] == OUT) continue;
            if (!mark_credit_ps[i].exists(h + 1)) known = 0;
            else if (mark_credit_ps[i][h + 1] > credit_ps) credit_ps = mark_credit_ps[i][h + 1];
          end
        end while (!known);
        credit_edge = edge_index(credit_ps);

        // leave, enable and align back to back
        wait_request_cycle(credit_edge + 10);
        reg_idle_percent = 0;
        reg_write_word(A_LANE_ENABLE, 32'hE);
        first_request = reg_start_cycle;
        if (latest_frame != h + 1) fail($sformatf("bench: frame step of %0d not modelled before lane 0 left", h + 1));
        reg_write_word(A_LANE_ENABLE, 32'hF);
        reg_write_word(A_ALIGN, 32'h1);
        reg_idle_percent = idle;
        if (first_request != credit_edge + 10 || reg_start_cycle != first_request + 6)
          fail($sformatf("bench: join writes requested at cycles %0d and %0d, for %0d and %0d", first_request,
                         reg_start_cycle, credit_edge + 10, credit_edge + 16));

        if (lane_result[0].exists(h) && lane_result[0][h].result) begin
          if (lanes_with_result.exists(h)) lanes_with_result[h]--;
          dropped = 1;
        end
        note($sformatf("lane 0 left after the frame step of %0d and joined again, its result %s", h + 1,
                       (lane_result[0].exists(h) && lane_result[0][h].result) ? "dropped" : "absent"));

        wait_mid_frame(100, 40);
        reg_expect(A_LOCAL_TIME_LO, top_model.read_register(A_LOCAL_TIME_LO),
                   $sformatf("LOCAL_TIME_LO of frame %0d after lane 0 joined before the presentation", h));
        check_lane_states("lane 0 joined before the presentation");
        reg_write_word(A_LANE_ENABLE, 32'hE);
      end
      if (!dropped) fail("bench: lane 0 had no result to drop in four joins");
    endtask

    // Lane 0's window ends on the frame's last word, so its update commits 9 cycles after the adv_frame of the next
    // mark, and lane 0 leaves and joins again as early as the join rule allows. The first of the three writes is
    // requested 3 cycles after the step S that reads that mark, which the bench places from the capture times,
    // so that the lane is still aligned at the frame step. The join's restart then reaches the lane in the
    // cycle before the commit. The join drops the result, so the fit of the frame goes without lane 0. The
    // lane leaves the step again after each try.
    task join_before_commit();
      int idle = reg_idle_percent;
      int last_word = 512 - 1;
      int p = 2 * 512 - lane_model[0].template_length - HALF_LAGS + 1;
      bit dropped = 0;
      lane_write(0, L_PREDICT, p);
      source[0].pulse_drift = 0.0;
      source[0].pulse_start = p + 0.3;

      for (int trial = 0; trial < 4 && !dropped; trial++) begin
        int h, offset;
        longint step, capture_edge, first_request;
        int queue;

        rejoin_lane(0, "lane 0 back for a join before the commit");
        wait_frames(1);
        wait_mid_frame(60, 120);
        h = latest_frame;
        if (lane_state[0] != ALIGNED || !aligned_at_start[0].exists(h) || lane_model[0].window_end / 2 != last_word) begin
          fail($sformatf("bench: lane 0 is not aligned in frame %0d, or its window does not end on word %0d", h, last_word));
          return;
        end
        aligned_at_start[0].delete(h);

        // the step that reads the mark of h + 1
        forever begin
          @(negedge vif.core_clk);
          offset = -1;
          foreach (lane_fifo[0][n]) if (offset < 0 && lane_fifo[0][n].w.word == 0 && lane_fifo[0][n].w.frame == h + 1) offset = n;
          if (offset >= 0 && step_at(offset, step, capture_edge, queue)) break;
        end

        wait_request_cycle(step + 3);
        reg_idle_percent = 0;
        reg_write_word(A_LANE_ENABLE, 32'hE);
        first_request = reg_start_cycle;
        if (latest_frame != h + 1) fail($sformatf("bench: frame step of %0d not modelled before lane 0 left", h + 1));
        reg_write_word(A_LANE_ENABLE, 32'hF);
        reg_write_word(A_ALIGN, 32'h1);
        reg_idle_percent = idle;
        if (first_request != step + 3 || reg_start_cycle != first_request + 6)
          fail($sformatf("bench: join writes requested at cycles %0d and %0d, for %0d and %0d", first_request,
                         reg_start_cycle, step + 3, step + 9));

        if (lane_result[0].exists(h) && lane_result[0][h].result) begin
          if (lanes_with_result.exists(h)) lanes_with_result[h]--;
          dropped = 1;
        end
        note($sformatf("lane 0 left 3 cycles after the step of mark %0d (cycle %0d) and joined again, its result %s", h + 1,
                       step, (lane_result[0].exists(h) && lane_result[0][h].result) ? "dropped" : "absent"));

        wait_mid_frame(100, 40);
        reg_expect(A_LOCAL_TIME_LO, top_model.read_register(A_LOCAL_TIME_LO),
                   $sformatf("LOCAL_TIME_LO of frame %0d after lane 0 joined before the commit", h));
        check_lane_states("lane 0 joined before the commit");
        reg_write_word(A_LANE_ENABLE, 32'hE);
      end
      if (!dropped) fail("bench: lane 0 had no result to drop in four joins before the commit");
    endtask

    // --------------------------------------------------------------------------
    // joins and silent members at equal lane phases

    // Every lane clock takes the latest lane's phase. The sources hold no skew, so the lanes then capture each word
    // together and their buffers hold the same words in every cycle. Each lane takes its stretch after its own
    // falling edge.
    task equal_lane_phases();
      real latest = 0.0;
      int done = 0;
      for (int i = 0; i < 4; i++) if (lane_phase_ns[i] > latest) latest = lane_phase_ns[i];
      for (int i = 0; i < 4; i++)
        fork
          automatic int lane = i;
          begin
            lane_edge(lane, 0);
            lane_stretch_ns[lane] = latest - lane_phase_ns[lane];
            lane_phase_ns[lane] = latest;
            done++;
          end
        join_none
      wait (done == 4);
      repeat (2) lane_edge(0, 1);
      for (int i = 1; i < 4; i++)
        if (source[i].cycle != source[0].cycle || source[i].frame != source[0].frame || source[i].word != source[0].word)
          fail($sformatf("bench: lane %0d's source is at cycle %0d, word %0d of frame %0d, and lane 0's at %0d, %0d of %0d",
                         i, source[i].cycle, source[i].word, source[i].frame, source[0].cycle, source[0].word,
                         source[0].frame));
    endtask

    // Every lane leaves the step, takes DESKEW "deskew" and joins in the middle of a frame with no lane aligned, so
    // all four are aligned at their first mark. A lane that drains may move one word a core cycle, barely faster
    // than its words arrive, so after lanes left with words queued or DESKEW fell, every source holds for as
    // many lane cycles as a buffer can hold words beyond the new DESKEW ("drain"). The lanes take their DESKEW
    // writes one after another, so they join only once each buffer holds DESKEW words again.
    task join_together(int deskew, string what, bit drain = 0);
      longint written;
      reg_write_word(A_LANE_ENABLE, 32'h0);
      reg_write_word(A_LANE_FLAGS, 32'hFF);
      for (int i = 0; i < 4; i++) lane_write(i, L_DESKEW, deskew);
      written = common_cycle(2);
      if (drain) begin
        for (int i = 0; i < 4; i++) source[i].add_hold(written, BUFFER_WORDS - deskew + 8);
        written += BUFFER_WORDS - deskew + 8;
      end
      reg_write_word(A_LANE_ENABLE, 32'hF);
      while (source_cycle_min() < written + deskew + 8) @(negedge vif.core_clk);
      wait_mid_frame(40, 40);
      reg_write_word(A_ALIGN, 32'hF);
      wait_frames(1);
      wait_mid_frame(20, 20);
      check_lane_states(what);
      reg_expect(A_LANE_FLAGS, 0, {what, ", LANE_FLAGS"});
    endtask

    // Lane "lane" leaves the step, by LANE_ENABLE or by a lane reset, and joins again in the middle of a frame a
    // few hundred cycles later. At equal phases and equal DESKEW it drains in step with the members, so it must be
    // aligned at its first mark, as the lanes were when they joined together, and its misaligned flag stays clear.
    task rejoin_at_first_mark(int lane, bit by_reset);
      string way = by_reset ? "a lane reset" : "leaving";
      string what = $sformatf("lane %0d back after %s at DESKEW 35", lane, way);
      join_together(35, {"lanes joined together before ", what});
      wait_mid_frame(40, 40);
      if (by_reset) lane_reset(lane, 8);
      else reg_write_word(A_LANE_ENABLE, 32'hF & ~(32'd1 << lane));
      wait_cycles(300);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      wait_mid_frame(40, 40);
      reg_write_word(A_ALIGN, 32'd1 << lane);
      wait_frames(1);
      wait_mid_frame(20, 20);
      if (lane_state[lane] != ALIGNED) fail($sformatf("bench: %s, the model does not align the lane at its first mark", what));
      reg_expect(A_LANE_STATE, 32'hAA, {what, ", LANE_STATE at its first mark"});
      reg_expect(A_LANE_FLAGS, 0, {what, ", LANE_FLAGS at its first mark"});
    endtask

    // STEP_TIMEOUT at 7/8 of the interface specification's limit for this DESKEW and core period
    function int timeout_inside_limit(int deskew);
      return $rtoi((real'(BUFFER_WORDS - deskew - 5) * LANE_PERIOD_NS / period_ns - 3.0) * 7.0 / 8.0);
    endfunction

    // Lanes 1 and 3 drive valid low from words "apart" words apart and stay silent, while lanes 0 and 2 go on.
    // Each silent lane must read out in LANE_STATE by the core edge STEP_TIMEOUT + SILENT_OUT_CYCLES edges after
    // the capture of its own last valid word, so LANE_STATE is read back to back and every read requested from
    // that edge on must show the lane out. Lanes 0 and 2 must lose no word while the step waits.
    task silent_members(int deskew, int timeout, int apart);
      string what = $sformatf("lanes 1 and 3 silent %0d words apart at DESKEW %0d and STEP_TIMEOUT %0d", apart, deskew,
                              timeout);
      int silent [2] = '{1, 3};
      int words = 2 * timeout + 32;
      longint at, deadline = 0;
      longint last_edge [4], bound [4], last_in [4], first_out [4];
      bit [31:0] state;
      bit [31:0] lost_before [4];

      join_together(deskew, {what, ", joined"}, 1);
      reg_write_word(A_STEP_TIMEOUT, timeout);
      for (int i = 0; i < 4; i += 2) begin
        lane_read(i, L_OVERFLOW_COUNT, lost_before[i]);
        lane_write(i, L_LANE_STATUS, 32'h1);
      end
      wait_mid_frame(40, 40);
      at = common_cycle(4);
      source[1].add_drop(at, words);
      source[3].add_drop(at + apart, words);
      while (source_cycle_min() <= at + apart) @(negedge vif.core_clk);
      foreach (silent[n]) begin
        int lane = silent[n];
        last_edge[lane] = edge_after(last_valid_ps[lane]);
        bound[lane] = last_edge[lane] + timeout + SILENT_OUT_CYCLES;
        last_in[lane] = -1;
        first_out[lane] = -1;
        if (bound[lane] > deadline) deadline = bound[lane];
      end

      reg_idle_percent = 0;
      while ((first_out[1] < 0 || first_out[3] < 0) && core_cycle < deadline + 2 * timeout) begin
        reg_read_word(A_LANE_STATE, state);
        foreach (silent[n]) begin
          int lane = silent[n];
          if (first_out[lane] >= 0) continue;
          if (state[2 * lane +: 2] == 2'(OUT)) begin
            first_out[lane] = reg_ack_cycle;
            lane_state[lane] = OUT;
            flags_model[lane] = 1;
          end else begin
            if (reg_start_cycle >= bound[lane] && last_in[lane] < bound[lane])
              fail($sformatf("%s: lane %0d in the step at a LANE_STATE read requested %0d cycles after the core edge that follows its last word's capture, the bound being %0d",
                             what, lane, reg_start_cycle - last_edge[lane], timeout + SILENT_OUT_CYCLES));
            last_in[lane] = reg_start_cycle;
          end
        end
      end
      reg_idle_percent = 30;
      foreach (silent[n]) begin
        int lane = silent[n];
        if (first_out[lane] < 0)
          fail($sformatf("%s: lane %0d still in the step %0d cycles after its last word", what, lane, core_cycle - last_edge[lane]));
        else
          note($sformatf("%s: lane %0d in the step at a read requested %0d cycles after the core edge that follows its last word's capture, out at a read acknowledged %0d cycles after it (bound %0d)",
                         what, lane, last_in[lane] - last_edge[lane], first_out[lane] - last_edge[lane],
                         timeout + SILENT_OUT_CYCLES));
      end

      for (int i = 0; i < 4; i += 2) begin
        lane_read_expect(i, L_OVERFLOW_COUNT, lost_before[i], {what, ", LANE_OVERFLOW_COUNT of a lane that went on"});
        lane_read_expect(i, L_LANE_STATUS, 0, {what, ", overflow bit of a lane that went on"}, 32'h1);
      end
      check_lane_states({what, ", the silent lanes out"});
      reg_expect(A_LANE_FLAGS, flags_model, {what, ", LANE_FLAGS"});
      while (source_cycle_min() < at + apart + words + 2) @(negedge vif.core_clk);
    endtask

    // Lane "lane" leaves and is enabled again, so it drains to DESKEW words behind its writes. The source of lane
    // "waited" stops on word 24 of a frame, and 40 cycles after the core edge that follows that lane's last word,
    // while the step waits on it, the ALIGN bit of "lane" is written. The other two lanes then hold about 40
    // credited words that the waited lane lacks, and the joining lane must sit out that many steps, so that it is
    // aligned at its first mark with its misaligned flag clear. The waited lane is the lowest settled lane and holds
    // no credit. Either it stays silent and leaves on the timeout with its timeout flag, or its source holds for 80
    // lane cycles, less than STEP_TIMEOUT at every period run, and it stays aligned. The other sources then hold
    // as long, so that the four send equal words again. We run lane 3 joining while the step waits on lane 0, and
    // lane 0 joining while it waits on lane 1. In the second only lanes 2 and 3 hold credits, so the largest count
    // lies in the upper pair of lanes.
    task join_while_waiting(int lane, int waited, bit resume);
      string how [2] = '{"was silent", "held the step"};
      string what = $sformatf("lane %0d joined while lane %0d %s", lane, waited, how[resume]);
      string mark = $sformatf("lane %0d's first mark", lane);
      int timeout = 136;
      int words = resume ? 80 : 2 * timeout + 32;
      int other = 0;
      bit [31:0] joining_state = 32'hAA ^ (32'h3 << 2 * lane);
      bit [31:0] state = resume ? 32'hAA : 32'hAA & ~(32'h3 << 2 * waited);
      bit [31:0] flags = resume ? 32'h0 : 32'h1 << waited;
      longint at, last_edge;

      while (other == lane || other == waited) other++;
      join_together(9, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, timeout);
      reg_write_word(A_LANE_ENABLE, 32'hF & ~(32'h1 << lane));
      reg_write_word(A_LANE_ENABLE, 32'hF);
      at = source[waited].cycle + 1 + source[waited].current_words - source[waited].word + 24;
      if (resume) source[waited].add_hold(at, words);
      else source[waited].add_drop(at, words);
      while (source[waited].cycle <= at) @(negedge vif.core_clk);
      last_edge = edge_after(last_valid_ps[waited]);

      wait_request_cycle(last_edge + 40);
      reg_write_word(A_ALIGN, 32'h1 << lane);
      note($sformatf("%s: ALIGN written %0d cycles after lane %0d's last word, with lane %0d holding %0d words past DESKEW",
                     what, reg_start_cycle - last_edge, waited, other,
                     lane_fifo[other].size() - lane_model[other].deskew));
      reg_expect(A_LANE_STATE, joining_state,
                 $sformatf("%s, LANE_STATE while the step waits on lane %0d", what, waited));
      if (!resume) begin
        wait_request_cycle(last_edge + timeout + SILENT_OUT_CYCLES);
        lane_state[waited] = OUT;
        flags_model[waited] = 1;
      end

      // The joining lane's first mark, and two frames on. The model reads a backlog at once, where the block takes a
      // step a cycle, so each check waits for the cycle of the model's last step.
      wait_frames(1);
      wait_request_cycle(step_cycle + 12);
      if (lane_state[lane] != ALIGNED)
        fail($sformatf("bench: %s, the model does not align lane %0d at its first mark", what, lane));
      reg_expect(A_LANE_STATE, state, {what, ", LANE_STATE at ", mark});
      reg_expect(A_LANE_FLAGS, flags, {what, ", LANE_FLAGS at ", mark});
      check_lane_states({what, ", at ", mark});
      wait_frames(2);
      wait_request_cycle(step_cycle + 12);
      reg_expect(A_LANE_STATE, state, {what, ", LANE_STATE two frames later"});
      reg_expect(A_LANE_FLAGS, flags, {what, ", LANE_FLAGS two frames later"});
      while (source[waited].cycle < at + words + 2) @(negedge vif.core_clk);

      // realign the sources after a hold
      if (resume) begin
        at = common_cycle(4);
        for (int i = 0; i < 4; i++) if (i != waited) source[i].add_hold(at, words);
        while (source_cycle_min() < at + words + 2) @(negedge vif.core_clk);
      end
    endtask

    // Sources that held are behind the others by the words they held. The others then hold as long, so that the
    // four send the same words again.
    task even_sources(int behind [4]);
      int most = 0;
      longint at;
      for (int i = 0; i < 4; i++)
        while (source[i].hold_left > 0 || source[i].hold_at.size() > 0) @(negedge vif.core_clk);
      at = common_cycle(4);
      for (int i = 0; i < 4; i++) if (behind[i] > most) most = behind[i];
      for (int i = 0; i < 4; i++) if (behind[i] < most) source[i].add_hold(at, most - behind[i]);
      while (source_cycle_min() < at + most + 2) @(negedge vif.core_clk);
    endtask

    // Lanes leave the step and every source holds for 24 lane cycles, so that the lanes that left pass the words
    // they had queued, at one a cycle, before they are enabled again. At 7.518 ns they would otherwise take 16
    // cycles a word.
    task leave_and_drain(bit [3:0] leaving);
      longint at;
      reg_write_word(A_LANE_ENABLE, 32'(~leaving));
      at = common_cycle(2);
      for (int i = 0; i < 4; i++) source[i].add_hold(at, 24);
      while (source_cycle_min() < at + 26) @(negedge vif.core_clk);
      reg_write_word(A_LANE_ENABLE, 32'hF);
    endtask

    // LANE_STATE and LANE_FLAGS at the first marks of the lanes that joined last, in the model and in the block.
    // The model reads a backlog at once, where the block takes a step a cycle, so the reads wait for the cycle of
    // the model's last step.
    task expect_first_marks(string what, bit [31:0] state, bit [31:0] flags);
      bit [31:0] modelled = 0;
      wait_frames(1);
      wait_request_cycle(step_cycle + 12);
      for (int i = 0; i < 4; i++) modelled[2 * i +: 2] = 2'(lane_state[i]);
      if (modelled != state || flags_model != flags[7:0])
        fail($sformatf("bench: %s, the model holds LANE_STATE %02h and LANE_FLAGS %02h at the first marks, not %02h and %02h",
                       what, modelled, flags_model, state, flags));
      reg_expect(A_LANE_STATE, state, {what, ", LANE_STATE at the first marks"});
      reg_expect(A_LANE_FLAGS, flags, {what, ", LANE_FLAGS at the first marks"});
      check_lane_states({what, ", at the first marks"});
    endtask

    // words past DESKEW in a lane's buffer, as the model holds them
    function int words_past(int lane);
      return lane_fifo[lane].size() - lane_model[lane].deskew;
    endfunction

    // Lanes 0 and 2 leave and drain, lane 0 joins well before a mark, and 10 to 20 cycles later the sources of lanes
    // 1 and 3 hold for 48 lane cycles, less than STEP_TIMEOUT 111 by 25 cycles or more at every period run. About
    // 22 cycles into the hold lane 2 joins. The aligned members then hold no credit, while lane 0, settled but
    // pending until its first mark, keeps crediting its words. Lane 2 must sit out as many steps as lane 0 holds
    // credits, so that both are aligned at their first mark.
    task join_beside_pending_lane();
      string what = "lane 2 joined while lanes 1 and 3 held the step beside lane 0, pending";
      int hold = 48;
      int behind [4] = '{0, hold, 0, hold};
      longint at, last_edge;

      join_together(20, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, 111);
      leave_and_drain(4'h5);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h1);
      wait_request_cycle(reg_ack_cycle + 10);
      at = common_cycle(2);
      source[1].add_hold(at, hold);
      source[3].add_hold(at, hold);
      while (source[1].cycle <= at) @(negedge vif.core_clk);
      last_edge = edge_after(last_valid_ps[1]);

      wait_request_cycle(last_edge + 22);
      reg_write_word(A_ALIGN, 32'h4);
      note($sformatf("%s: ALIGN written %0d cycles into the hold, with lane 0 holding %0d words past DESKEW and lane 1 %0d",
                     what, reg_start_cycle - last_edge, words_past(0), words_past(1)));
      expect_first_marks(what, 32'hAA, 32'h0);
      even_sources(behind);
    endtask

    // Lane 2's DESKEW is lowered from 49 to 33 while it steps, so it credits 16 more words than the others and
    // holds them. Lane 3 leaves, drains and joins again twice. Each time it must sit out the group's count, which
    // counts lane 2 as at its old DESKEW, and be aligned at its first mark. Lane 2's DESKEW then goes back to 49, so
    // that it gives no credit pulse for 16 words, well inside STEP_TIMEOUT.
    task rejoin_beside_lowered_deskew();
      string what = "lane 3 joined again with lane 2's DESKEW lowered from 49 to 33";

      join_together(49, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, 100);
      wait_mid_frame(40, 40);
      lane_write(2, L_DESKEW, 33);

      // lane 2 credits the 16 words at one a cycle beside the words that keep coming
      wait_cycles($rtoi(16.0 / (1.0 - period_ns / LANE_PERIOD_NS)) + 40);
      for (int n = 0; n < 2; n++) begin
        string attempt = $sformatf("%s, join %0d", what, n + 1);
        leave_and_drain(4'h8);
        wait_mid_frame(20, 100);
        reg_write_word(A_ALIGN, 32'h8);
        note($sformatf("%s: lane 2 holds %0d words past DESKEW and lane 0 %0d", attempt, words_past(2), words_past(0)));
        expect_first_marks(attempt, 32'hAA, 32'h0);
      end

      lane_write(2, L_DESKEW, 49);
      wait_frames(1);
      wait_mid_frame(20, 20);
      check_lane_states({what, ", lane 2's DESKEW back at 49"});
      reg_expect(A_LANE_FLAGS, 0, {what, ", LANE_FLAGS with lane 2's DESKEW back at 49"});
    endtask

    // Lanes 2 and 3 leave and drain. Lane 1's source holds for 80 lane cycles, so the step waits on it, and 20
    // cycles on lane 2 joins and sits out the steps that lane 0 has credited. The group does not step while it
    // sits out. Lane 0's source then holds too, for 48 lane cycles, and lane 3 joins inside both holds. Lane 2 has
    // kept crediting its words, so its credits and the steps it still has to sit out are the group's count, while
    // lanes 0 and 1 hold fewer. Lanes 2 and 3 must both be aligned at their first mark.
    task join_beside_sitting_lane();
      string what = "lane 3 joined while lanes 0 and 1 held the step and lane 2 sat out steps";
      int behind [4] = '{48, 80, 0, 0};
      longint at, edge_0, edge_1;

      join_together(9, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, 136);
      leave_and_drain(4'hC);
      wait_mid_frame(20, 100);
      at = common_cycle(2);
      source[1].add_hold(at, behind[1]);
      while (source[1].cycle <= at) @(negedge vif.core_clk);
      edge_1 = edge_after(last_valid_ps[1]);

      wait_request_cycle(edge_1 + 20);
      reg_write_word(A_ALIGN, 32'h4);
      note($sformatf("%s: lane 2 joined %0d cycles after lane 1's last word, with lane 0 holding %0d words past DESKEW",
                     what, reg_start_cycle - edge_1, words_past(0)));
      wait_request_cycle(edge_1 + 32);
      at = common_cycle(2);
      source[0].add_hold(at, behind[0]);
      while (source[0].cycle <= at) @(negedge vif.core_clk);
      edge_0 = edge_after(last_valid_ps[0]);

      wait_request_cycle(edge_0 + 20);
      reg_write_word(A_ALIGN, 32'h8);
      note($sformatf("%s: lane 3 joined %0d cycles after lane 0's last word, with lane 0 holding %0d words past DESKEW and lane 2 %0d",
                     what, reg_start_cycle - edge_0, words_past(0), words_past(2)));
      expect_first_marks(what, 32'hAA, 32'h0);
      even_sources(behind);
    endtask

    // Lane 1 leaves, takes DESKEW 49 until it holds 49 words, and DESKEW 9 again, and joins at once, with about 40
    // words still to drain. It starts that far behind the others, so its first mark falls between frame steps and
    // it stays pending with misaligned set. While it is still a member lane 3 leaves, drains and joins again. Lane 1
    // holds about 40 credits more than the others, so the group's count must leave it out, and lane 3 must be aligned
    // at its first mark.
    task rejoin_beside_misaligned_lane();
      string what = "lane 3 joined again while lane 1, joined behind, was pending and misaligned";

      join_together(9, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, 136);
      reg_write_word(A_LANE_ENABLE, 32'hD);
      lane_write(1, L_DESKEW, 49);
      wait_cycles(60);
      lane_write(1, L_DESKEW, 9);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      reg_write_word(A_ALIGN, 32'h2);
      note($sformatf("%s: lane 1 joined with %0d words past DESKEW in the model", what, words_past(1)));
      while (!flags_model[5]) @(negedge vif.core_clk);
      wait_request_cycle(step_cycle + 12);
      if (lane_state[1] != PENDING) fail($sformatf("bench: %s, the model does not keep lane 1 pending", what));
      reg_expect(A_LANE_STATE, 32'hA6, {what, ", LANE_STATE at lane 1's first mark"});
      reg_expect(A_LANE_FLAGS, 32'h20, {what, ", LANE_FLAGS at lane 1's first mark"});

      leave_and_drain(4'h8);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h8);
      note($sformatf("%s: lane 1 holds %0d words past DESKEW and lane 0 %0d", what, words_past(1), words_past(0)));
      expect_first_marks(what, 32'hA6, 32'h20);
    endtask

    // The credits that the top counts for a member lane at the end of the cycle after "cycle": the lane's credit
    // reaches adv_ready a cycle after the lane finds it. They are counted from the model's next word, which is
    // the block's while the step waits on a lane whose words have run out.
    function int credits_by(int lane, longint cycle);
      int count = 0;
      while (credit_cycle(lane, count) >= 0 && credit_cycle(lane, count) <= cycle) count++;
      return count;
    endfunction

    // Lanes 2 and 3 leave and drain. Lane 0's source holds for 64 lane cycles, and lane 3 joins while the step waits
    // on it, to sit out the steps that lane 1 has credited. Lane 1's source then holds for 40 lane cycles, and
    // LANE_ENABLE takes lane 0 out, so that the group steps once a cycle on lane 1's credits and lane 3 finishes
    // sitting out at the last of as many steps as it owes. Lane 2's ALIGN write is requested "offset" cycles from the
    // one that the bench reckons makes lane 2's first cycle as a member that cycle. Lane 3 has kept crediting its
    // words, so its credits and the steps it has left are the group's count, while lane 1 holds fewer. Lanes 2 and 3
    // must be aligned at their first mark. Lane 0 then joins again.
    task join_as_sitting_out_ends(int offset);
      string what = $sformatf("lane 2 joined %0d cycles from the end of lane 3's sitting out", offset);
      int behind [4] = '{64, 40, 0, 0};
      int debt;
      longint at, edge_0, edge_1, first_cycle, request;

      leave_and_drain(4'hC);
      reg_write_word(A_LANE_FLAGS, 32'hFF);
      wait_mid_frame(20, 100);
      at = common_cycle(2);
      source[0].add_hold(at, behind[0]);
      while (source[0].cycle <= at) @(negedge vif.core_clk);
      edge_0 = edge_after(last_valid_ps[0]);
      wait_request_cycle(edge_0 + 12);
      reg_write_word(A_ALIGN, 32'h8);
      first_cycle = reg_ack_cycle;

      wait_request_cycle(edge_0 + 20);
      at = common_cycle(2);
      source[1].add_hold(at, behind[1]);
      while (source[1].cycle <= at) @(negedge vif.core_clk);
      edge_1 = edge_after(last_valid_ps[1]);
      debt = credits_by(1, first_cycle);
      wait_request_cycle(edge_1 + 10);
      reg_write_word(A_LANE_ENABLE, 32'hE);
      request = reg_start_cycle;

      // Lane 0 leaves in the cycle after the write's acknowledge, and the group steps from the next. Lane 3 owes
      // "debt" steps and finishes sitting out at the last of them, debt + 2 cycles after the request.
      wait_request_cycle(request + debt + offset);
      reg_write_word(A_ALIGN, 32'h4);
      note($sformatf("%s: lane 3 owed %0d steps, lane 2's first cycle as a member %0d cycles after lane 0's LANE_ENABLE request, with lane 1 holding %0d words past DESKEW and lane 3 %0d",
                     what, debt, reg_ack_cycle - request, words_past(1), words_past(3)));
      expect_first_marks(what, 32'hA8, 32'h0);

      even_sources(behind);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h1);
      expect_first_marks({what, ", lane 0 back"}, 32'hAA, 32'h0);
    endtask

    // Lanes 1 to 3 leave and drain, and lanes 1 and 2 join again beside lane 0 at STEP_TIMEOUT 40. While they are
    // still pending, before the next mark, lane 0's source goes silent. Lane 0 is taken out STEP_TIMEOUT + 3 cycles
    // after its last credit pulse, and lane 3's ALIGN write is requested "offset" cycles from the one that makes
    // lane 3's first cycle as a member that cycle. Until then lane 0 is the only aligned lane, and the group's count
    // lies in the pending lanes 1 and 2. Lanes 1 to 3 must be aligned at their first mark. Then every source holds
    // long enough for lanes 1 and 2 to read the words that they queued while the step waited, and lane 0 joins
    // again.
    task join_as_member_times_out(int offset);
      string what = $sformatf("lane 3 joined %0d cycles from lane 0's timeout", offset);
      int timeout = 40;
      int words = 2 * timeout + 32;
      longint at, pulse, out;

      leave_and_drain(4'hE);
      reg_write_word(A_LANE_FLAGS, 32'hFF);
      reg_write_word(A_STEP_TIMEOUT, timeout);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h6);
      wait_request_cycle(reg_ack_cycle + 8);
      at = common_cycle(2);
      source[0].add_drop(at, words);
      while (source[0].cycle <= at) @(negedge vif.core_clk);
      pulse = edge_after(last_valid_ps[0] + longint'(LANE_PERIOD_NS * 1000.0)) + CREDIT_AFTER_WRITE;
      out = pulse + timeout + 3;
      wait_request_cycle(out - 2 + offset);
      reg_write_word(A_ALIGN, 32'h8);
      note($sformatf("%s: lane 3's first cycle as a member %0d cycles after lane 0's last credit pulse, STEP_TIMEOUT %0d, with lane 1 holding %0d words past DESKEW",
                     what, reg_ack_cycle - pulse, timeout, words_past(1)));
      wait_request_cycle(edge_after(last_valid_ps[0]) + timeout + SILENT_OUT_CYCLES);
      lane_state[0] = OUT;
      flags_model[0] = 1;
      expect_first_marks(what, 32'hA8, 32'h1);

      reg_write_word(A_LANE_FLAGS, 32'hFF);
      reg_write_word(A_STEP_TIMEOUT, 136);
      at = common_cycle(4);
      for (int i = 0; i < 4; i++) source[i].add_hold(at, timeout + 16);
      while (source[0].hold_at.size() > 0 || source[0].hold_left > 0 || source[0].drop_at.size() > 0
             || source[0].drop_left > 0) @(negedge vif.core_clk);
      at = source[0].cycle;
      while (source_cycle_min() < at + lane_model[0].deskew + 8) @(negedge vif.core_clk);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h1);
      expect_first_marks({what, ", lane 0 back"}, 32'hAA, 32'h0);
    endtask

    // The joins above, swept across the cycle in which a lane finishes sitting out and the one in which a silent
    // member is taken out
    task joins_at_cycle_boundaries();
      join_together(9, "joins at cycle boundaries, the four joined together", 1);
      reg_write_word(A_STEP_TIMEOUT, 136);
      note("joins at cycle boundaries: offset 0 of each sweep is the cycle by the bench's count, and the sweep spans two cycles either side of it");
      for (int offset = -2; offset <= 2; offset++) join_as_sitting_out_ends(offset);
      for (int offset = -2; offset <= 2; offset++) join_as_member_times_out(offset);
    endtask

    // Lane 3 leaves and drains, and lane 0's source loses 10 words. Lane 0 then reads 10 words ahead of lanes 1 and
    // 2, so at its next mark, which decides the frame step, both go pending with misaligned set. Lane 0's source
    // holds and LANE_ENABLE takes lane 0 out, and lane 3 joins while no lane is aligned and lanes 1 and 2 still hold
    // the words they credited while the step waited on lane 0. Their count is the group's again, so lane 3 must sit
    // out as many steps and come out at their index, and at the next marks the three must be aligned with no new
    // misaligned bit. A lost word does not move a source, so only lane 0's hold of 64 lane cycles, well inside
    // STEP_TIMEOUT, is evened out before lane 0 joins again.
    task join_beside_lanes_that_disagreed();
      string what = "lane 3 joined beside lanes 1 and 2, pending after lane 0 decided and left";
      int lost = 10;
      int hold = 64;
      int behind [4] = '{hold, 0, 0, 0};
      longint at, edge_0, request;

      join_together(9, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, 136);
      leave_and_drain(4'h8);
      wait_mid_frame(20, 60);
      at = common_cycle(2);
      source[0].add_drop(at, lost);

      // lane 0's mark
      while (!flags_model[5] || !flags_model[6]) @(negedge vif.core_clk);
      wait_request_cycle(step_cycle + 12);
      if (lane_state[1] != PENDING || lane_state[2] != PENDING)
        fail($sformatf("bench: %s, the model does not take lanes 1 and 2 to pending at lane 0's mark", what));
      reg_expect(A_LANE_STATE, 32'h16, {what, ", LANE_STATE at lane 0's mark"});
      reg_expect(A_LANE_FLAGS, 32'h60, {what, ", LANE_FLAGS at lane 0's mark"});

      // lane 0 out, lane 3 joins
      at = common_cycle(2);
      source[0].add_hold(at, hold);
      while (source[0].cycle <= at) @(negedge vif.core_clk);
      edge_0 = edge_after(last_valid_ps[0]);
      wait_request_cycle(edge_0 + 12);
      reg_write_word(A_LANE_ENABLE, 32'hE);
      request = reg_start_cycle;
      reg_write_word(A_ALIGN, 32'h8);
      note($sformatf("%s: lane 3's first cycle as a member %0d cycles after lane 0's last word and %0d after lane 0's LANE_ENABLE request",
                     what, reg_ack_cycle - edge_0, reg_ack_cycle - request));
      expect_first_marks(what, 32'hA8, 32'h60);

      // lane 0 back
      even_sources(behind);
      reg_write_word(A_LANE_FLAGS, 32'hFF);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h1);
      expect_first_marks({what, ", lane 0 back"}, 32'hAA, 32'h0);
    endtask

    // The words of lane "lane" that the top had credited before its last DESKEW write took effect, under the
    // DESKEW before it, and that the model has not read
    function int credits_before_write(int lane);
      int count = 0;
      for (int k = deskew_before[lane]; k < lane_fifo[lane].size(); k++)
        if (edge_after(lane_fifo[lane][k].write_ps) + CREDIT_AFTER_WRITE < deskew_from[lane]) count++;
      return count;
    endfunction

    // At DESKEW 0 lane 0 leaves and drains, and lane 2's source holds for 100 lane cycles, so lanes 1 and 3 keep
    // about 100 credits past it. Lane 1's DESKEW then rises to 192, and lane 0's ALIGN write follows its
    // acknowledge, inside the window in which a join starts off. Lane 1 keeps its credits and the raise counts as
    // 192 more, so lane 0 must sit out near 290 steps, more words than its buffer holds. It overflows, and comes
    // out behind by the raise less the words it lost, so it stays pending with misaligned set at its marks.
    // STEP_TIMEOUT is 7/8 of the limit at DESKEW 0, above the 192 words in which lane 1 gives no credit pulse.
    task join_after_deskew_raise();
      string what = "lane 0 joined at once after lane 1's DESKEW rose from 0 to 192";
      int raise = 192;
      int hold = 100;
      int behind [4] = '{0, 0, hold, 0};
      int credits, count;
      bit [31:0] lost;
      longint at;

      join_together(0, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, timeout_inside_limit(0));
      leave_and_drain(4'h1);
      wait_mid_frame(20, 100);
      at = common_cycle(2);
      source[2].add_hold(at, hold);
      while (source[2].hold_at.size() > 0 || source[2].hold_left > 0) @(negedge vif.core_clk);

      // Lane 0's first word falls in the middle of a frame, so that its first mark does not hang on the few words
      // by which the model's drain trails the block's.
      while (source[0].word != 50) @(negedge vif.core_clk);
      lane_write(1, L_DESKEW, raise);
      reg_write_word(A_ALIGN, 32'h1);
      credits = credits_before_write(1);
      count = credits + raise;
      sit_steps[0] = count;
      buffer_limit = 1;
      note($sformatf("%s: lane 1 held %0d credits and lane 3 %0d words past DESKEW, so lane 0 sits out %0d steps",
                     what, credits, words_past(3), count));
      if (count < BUFFER_WORDS + 16)
        fail($sformatf("bench: %s, a count of %0d leaves no margin over the %0d words of a buffer", what, count,
                       BUFFER_WORDS));

      // lane 0's first mark
      while ((sitting[0] || !flags_model[4]) && lane_state[0] == PENDING) @(negedge vif.core_clk);
      wait_request_cycle(step_cycle + 40);
      if (lane_state[0] != PENDING || words_lost[0] < 32)
        fail($sformatf("bench: %s, the model holds lane 0 in state %0d with %0d words lost", what, lane_state[0],
                       words_lost[0]));
      reg_expect(A_LANE_STATE, 32'hA9, {what, ", LANE_STATE at lane 0's first mark"});
      reg_expect(A_LANE_FLAGS, 32'h10, {what, ", LANE_FLAGS at lane 0's first mark"});
      check_lane_states({what, ", at lane 0's first mark"});
      reg_expect(lane_address(0, L_LANE_STATUS), 1, {what, ", lane 0's overflow bit"}, 32'h1);

      // The model's drain leaves a few more words in lane 0's buffer at the join than the block's, so it loses a
      // few more. The count is held to 24 words of it.
      lane_read(0, L_OVERFLOW_COUNT, lost);
      note($sformatf("%s: lane 0 lost %0d words, the model %0d", what, lost, words_lost[0]));
      if (lost + 24 < words_lost[0] || lost > words_lost[0] + 24)
        fail($sformatf("%s: lane 0 LANE_OVERFLOW_COUNT %0d, the model losing %0d", what, lost, words_lost[0]));
      wait_frames(1);
      wait_mid_frame(20, 20);
      reg_expect(A_LANE_STATE, 32'hA9, {what, ", LANE_STATE a frame later"});
      reg_expect(A_LANE_FLAGS, 32'h10, {what, ", LANE_FLAGS a frame later"});

      // every lane out, the sources even and lane 0's overflow bit cleared, then the four join again at DESKEW 0
      reg_write_word(A_LANE_ENABLE, 32'h0);
      buffer_limit = 0;
      lane_write(0, L_LANE_STATUS, 32'h1);
      reg_expect(lane_address(0, L_LANE_STATUS), 0, {what, ", lane 0's overflow bit cleared"}, 32'h1);
      even_sources(behind);
      join_together(0, {what, ", the four joined again"}, 1);
    endtask

    // Lane 2's DESKEW is lowered from 49 to 33 while it steps, and once it has credited the 16 words, lane 3 leaves
    // and drains. The sources of lanes 0 and 1 then hold for 64 lane cycles, well inside STEP_TIMEOUT, so the step
    // waits on them while lane 2 keeps crediting its words, and lane 3 joins 24 cycles into the hold. Lane 2's
    // credits less the 16 of the cut are the group's count, while lanes 0 and 1 hold fewer, so lane 3 must sit out
    // that many steps and be aligned at its first mark. Lane 2's DESKEW then goes back to 49, the sources are evened
    // and the four join again at DESKEW 0.
    task join_beside_held_lanes_and_lowered_deskew();
      string what = "lane 3 joined while lanes 0 and 1 held the step and lane 2 kept up at DESKEW lowered from 49 to 33";
      int hold = 64;
      int behind [4] = '{hold, hold, 0, 0};
      longint at, last_edge;

      join_together(49, {what, ", the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, 136);
      wait_mid_frame(40, 40);
      lane_write(2, L_DESKEW, 33);
      wait_cycles($rtoi(16.0 / (1.0 - period_ns / LANE_PERIOD_NS)) + 40);
      leave_and_drain(4'h8);

      // lanes 0 and 1 hold, lane 3 joins
      wait_mid_frame(20, 100);
      at = common_cycle(2);
      source[0].add_hold(at, hold);
      source[1].add_hold(at, hold);
      while (source[0].cycle <= at) @(negedge vif.core_clk);
      last_edge = edge_after(last_valid_ps[0]);
      wait_request_cycle(last_edge + 24);
      reg_write_word(A_ALIGN, 32'h8);
      note($sformatf("%s: lane 3 joined %0d cycles after lane 0's last word, with lane 2 holding %0d words past DESKEW and lane 0 %0d",
                     what, reg_start_cycle - last_edge, words_past(2), words_past(0)));
      expect_first_marks(what, 32'hAA, 32'h0);

      // lane 2's DESKEW back, then the four again at DESKEW 0
      even_sources(behind);
      lane_write(2, L_DESKEW, 49);
      wait_frames(1);
      wait_mid_frame(20, 20);
      check_lane_states({what, ", lane 2's DESKEW back at 49"});
      reg_expect(A_LANE_FLAGS, 0, {what, ", LANE_FLAGS with lane 2's DESKEW back at 49"});
      reg_write_word(A_STEP_TIMEOUT, timeout_inside_limit(0));
      join_together(0, {what, ", the four joined again"}, 1);
    endtask

    // Lane 3 leaves, and the sources hold 24 lane cycles while it drains, those of lanes 2 and 3 "lead" cycles longer,
    // so that lanes 0 and 1 send each word a lane cycle before lanes 2 and 3 and hold one credit more than lane 2.
    // Lanes 0 and 1 then stop for "hold" lane cycles, after a word picked so that lane 2's next two credit pulses come
    // in consecutive cycles, "first" and the one after. Lane 3's ALIGN write is requested so that its first cycle as a
    // member is first + "offset". At first lane 2 holds one credit fewer than lanes 0 and 1 and pulses in that cycle
    // and the next, while they pulse in neither, so the count at the pointer edge is lane 2's, one above theirs. At
    // every offset run lanes 0 and 1 give their last credit pulse no later than lane 3's first cycle, so they count
    // no more than lane 2, which keeps up with lane 3, and lane 3 must be aligned at its first mark.
    task join_one_credit_below(int offset, int lead, int hold, inout int met);
      string what = $sformatf("lane 3 joined %0d cycles from lane 2's first credit pulse after lanes 0 and 1 stopped",
                              offset);
      longint at, stop, last, first, second, capture, joined;
      longint lane_ps = longint'(LANE_PERIOD_NS * 1000.0);

      reg_write_word(A_LANE_ENABLE, 32'h7);
      reg_write_word(A_LANE_FLAGS, 32'hFF);
      at = common_cycle(2);
      for (int i = 0; i < 4; i++) source[i].add_hold(at, i < 2 ? 24 : 24 + lead);
      while (source_cycle_min() < at + 24 + lead + 2) @(negedge vif.core_clk);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      wait_mid_frame(20, 100);

      // The word captured at lane 0's next rising edge comes from source cycle source[0].cycle, and the later ones a
      // lane cycle apart. A credit reaches adv_ready a cycle after the lane finds it.
      @(negedge vif.core_clk);
      stop = source[0].cycle + 8;
      forever begin
        capture = last_valid_ps[0] + (stop - 1 - source[0].cycle) * lane_ps;
        first = edge_after(capture + 2 * lane_ps) + CREDIT_AFTER_WRITE + 1;
        second = edge_after(capture + 3 * lane_ps) + CREDIT_AFTER_WRITE + 1;
        if (second == first + 1) break;
        stop++;
      end
      last = edge_after(capture + lane_ps) + CREDIT_AFTER_WRITE + 1;
      source[0].add_hold(stop, hold);
      source[1].add_hold(stop, hold);
      wait_request_cycle(first + offset - 2);
      reg_write_word(A_ALIGN, 32'h8);
      joined = reg_ack_cycle;
      if (last_valid_ps[0] != capture || last_valid_ps[1] != capture || last_valid_ps[2] <= capture
          || (last_valid_ps[2] - capture) % lane_ps != 0)
        fail($sformatf("bench: %s, the last words of lanes 0, 1 and 2 captured at %0d, %0d and %0d ps, where lanes 0 and 1 stop at %0d",
                       what, last_valid_ps[0], last_valid_ps[1], last_valid_ps[2], capture));
      if (joined < last)
        fail($sformatf("bench: %s, lane 3's first cycle as a member comes before the last credit pulse of lanes 0 and 1", what));
      if (joined == first) met++;
      note($sformatf("%s: lane 3's first cycle as a member %0d cycles after the last credit pulse of lanes 0 and 1, %0s, with lane 2 holding %0d words past DESKEW and lane 0 %0d; lane 3 must be aligned",
                     what, joined - last,
                     joined == first ? "lane 2 one credit below them and pulsing in it and the next"
                                     : "lane 2 not one credit below them with two pulses",
                     words_past(2), words_past(0)));
      expect_first_marks(what, 32'hAA, 32'h0);
    endtask

    // Three joins swept across the cycle in which lane 2 holds one credit fewer than the lanes with the most and ends
    // one above them. After each join lanes 0 and 1 are behind by the hold less a word, so the next one leads by
    // the hold.
    task joins_one_credit_below();
      int hold = 24;
      int met = 0;
      join_together(9, "joins one credit below, the four joined together", 1);
      reg_write_word(A_STEP_TIMEOUT, 136);
      for (int offset = -1; offset <= 1; offset++) join_one_credit_below(offset, offset == -1 ? 1 : hold, hold, met);
      if (met == 0) fail("bench: joins one credit below, no join came in the cycle of lane 2's first credit pulse");
      even_sources('{hold, hold, 1, 1});
    endtask

    // Lanes 0 to 2 step at DESKEW 9 with lane 3 out and drained, and lane 2 leaves, drains and joins again three
    // times: after lane 3's DESKEW is raised to 49, after lane 1's HIST_INDEX is written with 120, and after lane 1's
    // DESKEW is read back while the step waits on lane 0. For the last, the sources of lanes 0 and 3 hold for 64
    // lane cycles, well inside STEP_TIMEOUT, so that lane 1 keeps crediting. Lane 3 holds too, since its drain would
    // otherwise pass the next mark before the members do and end the wait for the first marks early. The top follows
    // a lane's DESKEW only from that lane's acknowledged DESKEW writes, so none of these accesses moves a member's
    // count, and lane 2 must be aligned at each first mark.
    task joins_after_other_lane_accesses();
      string what = "lane 2 joined again";
      string attempt;
      int hold = 64;
      int behind [4] = '{hold, 0, 0, hold};
      longint at, last_edge;

      join_together(9, {what, " after other lane accesses, the four joined together"}, 1);
      reg_write_word(A_STEP_TIMEOUT, 136);
      leave_and_drain(4'h8);

      // a DESKEW write to lane 3, out
      attempt = {what, " after lane 3's DESKEW rose from 9 to 49"};
      lane_write(3, L_DESKEW, 49);
      leave_and_drain(4'h4);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h4);
      note($sformatf("%s: lane 0 holds %0d words past DESKEW and lane 1 %0d", attempt, words_past(0), words_past(1)));
      expect_first_marks(attempt, 32'h2A, 32'h0);

      // another register of member lane 1
      attempt = {what, " after a write of 120 to lane 1's HIST_INDEX"};
      lane_write(1, L_HIST_INDEX, 120);
      leave_and_drain(4'h4);
      wait_mid_frame(20, 100);
      reg_write_word(A_ALIGN, 32'h4);
      note($sformatf("%s: lane 0 holds %0d words past DESKEW and lane 1 %0d", attempt, words_past(0), words_past(1)));
      expect_first_marks(attempt, 32'h2A, 32'h0);

      // a read of lane 1's DESKEW while the step waits on lane 0
      attempt = {what, " after a read of lane 1's DESKEW while lane 0 held the step"};
      leave_and_drain(4'h4);
      wait_mid_frame(20, 100);
      at = common_cycle(2);
      source[0].add_hold(at, hold);
      source[3].add_hold(at, hold);
      while (source[0].cycle <= at) @(negedge vif.core_clk);
      last_edge = edge_after(last_valid_ps[0]);
      wait_request_cycle(last_edge + 24);
      lane_read_expect(1, L_DESKEW, 9, {attempt, ", DESKEW"});
      reg_write_word(A_ALIGN, 32'h4);
      note($sformatf("%s: lane 2 joined %0d cycles after lane 0's last word, with lane 1 holding %0d words past DESKEW",
                     attempt, reg_start_cycle - last_edge, words_past(1)));
      expect_first_marks(attempt, 32'h2A, 32'h0);

      // HIST_INDEX back, then the four again at DESKEW 9
      even_sources(behind);
      lane_write(1, L_HIST_INDEX, 0);
      join_together(9, {what, " after other lane accesses, the four joined again"}, 1);
    endtask

    // Lane 0 leaves, drains and joins again at DESKEW 40 beside lanes 1 to 3, whose DESKEW was cut since their
    // join. With lane 0 out they step on until the smallest cut, 8 words, is used up, so each member's credits less
    // its cut leave a count below zero and the group reads past lane 0's drain position. Lane 0 must then read the
    // words up to the group's alone, at its own credits while the others wait, and be aligned at its first mark
    // (LANE_STATE 0xAA, LANE_FLAGS 0x00), with FRAME_NUMBER one up for each frame. With "after_mark" the ALIGN
    // write is requested 2 cycles after the group's step of a mark, so that the mark is among those words and
    // must set no misaligned bit and make no frame step. The bench places that step from the crediting words.
    task rejoin_past_cut_members(string what, bit after_mark);
      string attempt = {what, ", in the middle of a frame"};
      string among;
      bit [31:0] number_before, number;
      int frame_before, mark, queue;
      longint step, capture_edge;

      if (after_mark) attempt = {what, ", just after a frame step"};
      reg_write_word(A_LANE_FLAGS, 32'hFF);
      reg_write_word(A_LANE_ENABLE, 32'hE);
      wait_cycles(200);
      reg_write_word(A_LANE_ENABLE, 32'hF);
      wait_mid_frame(20, 100);
      reg_read_word(A_FRAME_NUMBER, number_before);
      frame_before = latest_frame;

      // the step that reads the next mark, known once its crediting words are in the buffers
      if (after_mark) begin
        do begin
          @(negedge vif.core_clk);
          mark = -1;
          foreach (lane_fifo[1][k])
            if (mark < 0 && lane_fifo[1][k].w.frame == frame_before + 1 && lane_fifo[1][k].w.word == 0) mark = k;
        end while (mark < 0 || !step_at(mark, step, capture_edge, queue));
        wait_request_cycle(step + 2);
      end

      reg_write_word(A_ALIGN, 32'h1);
      wait_cycles(2);
      while (alone_left[0] > 0) @(negedge vif.core_clk);
      among = "";
      if (mark_alone[0]) among = ", a frame mark among them";
      note($sformatf("%s: lane 0 read %0d words alone in the model%s, with lane 2 holding %0d words past DESKEW",
                     attempt, read_alone[0], among, words_past(2)));
      if (read_alone[0] == 0 || mark_alone[0] != after_mark)
        fail($sformatf("bench: %s, the model's lane 0 read %0d words alone%s", attempt, read_alone[0], among));
      expect_first_marks(attempt, 32'hAA, 32'h0);
      reg_read_word(A_FRAME_NUMBER, number);
      if (number[15:0] !== 16'(number_before + latest_frame - frame_before))
        fail($sformatf("%s: FRAME_NUMBER went from %0d to %0d over %0d frames", attempt, number_before[15:0],
                       number[15:0], latest_frame - frame_before));
    endtask

    // The four join at DESKEW 40 and STEP_TIMEOUT 100, and while they step the DESKEW of lanes 1, 2 and 3 is cut to
    // 30, 32 and 28, about 30 cycles apart. Once the cuts are credited the four must still be aligned. Lane 0 then
    // leaves and joins again three times, the last just after a frame step, and the three others go back to
    // DESKEW 40.
    task joins_past_cut_members();
      string what = "lane 0 joined again at DESKEW 40 with the others cut to 30, 32 and 28";
      int cut [4] = '{0, 10, 8, 12};

      join_together(40, {what, ", the four joined together"});
      reg_write_word(A_STEP_TIMEOUT, 100);
      for (int i = 1; i < 4; i++) begin
        if (i > 1) wait_request_cycle(reg_start_cycle + 30);
        lane_write(i, L_DESKEW, 40 - cut[i]);
      end

      // lane 3 credits its 12 words beside the words that keep coming
      wait_cycles($rtoi(12.0 / (1.0 - period_ns / LANE_PERIOD_NS)) + 40);
      wait_frames(1);
      wait_mid_frame(20, 20);
      check_lane_states({what, ", the cuts credited"});
      reg_expect(A_LANE_FLAGS, 0, {what, ", LANE_FLAGS with the cuts credited"});

      rejoin_past_cut_members({what, ", join 1"}, 0);
      rejoin_past_cut_members({what, ", join 2"}, 0);
      rejoin_past_cut_members({what, ", join 3"}, 1);

      // DESKEW back at 40
      for (int i = 1; i < 4; i++) lane_write(i, L_DESKEW, 40);
      wait_frames(1);
      wait_mid_frame(20, 20);
      check_lane_states({what, ", DESKEW back at 40"});
      reg_expect(A_LANE_FLAGS, 0, {what, ", LANE_FLAGS with DESKEW back at 40"});
    endtask

    // Frames of 128 words keep the cases short; the block is stopped, so no lane correlates.
    task membership_at_equal_phases();
      for (int i = 0; i < 4; i++) source[i].frame_words = 128;
      equal_lane_phases();
      rejoin_at_first_mark(3, 0);
      rejoin_at_first_mark(0, 0);
      rejoin_at_first_mark(3, 1);
      silent_members(149, timeout_inside_limit(149), 0);
      silent_members(149, timeout_inside_limit(149), 1);
      silent_members(2, 119, 4);
      join_together(0, "lanes joined together after the silent members", 1);
      join_while_waiting(3, 0, 0);
      join_while_waiting(3, 0, 1);
      join_while_waiting(0, 1, 1);
      join_beside_pending_lane();
      rejoin_beside_lowered_deskew();
      join_beside_sitting_lane();
      rejoin_beside_misaligned_lane();
      joins_at_cycle_boundaries();
      join_beside_lanes_that_disagreed();
      join_after_deskew_raise();
      join_beside_held_lanes_and_lowered_deskew();
      joins_one_credit_below();
      joins_after_other_lane_accesses();
      joins_past_cut_members();
    endtask
