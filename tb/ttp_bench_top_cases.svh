// Bench cases of the frame-end slots, the loop's table, the fit's multiplier requests and a restart after a stop

    // Windows that end 11 and 12 words before the frame's end, so the next mark reaches a lane close to
    // the cycle after the frame-end commit, where the result moves from the next slot to the due one. The
    // pulse moves by a sample every frame, so each lane's average restarts in every other frame and the
    // lane gives a result only in the frames between. The odd lanes' pulse stands still for the first
    // frame, which puts them a frame behind the even ones, so every frame has a local time. The frame's records arrive late: during
    // the fit of the next frame at a swept offset, so that the loop's update takes the multiplier while
    // the fit asks for it, and then after the fit, for the oldest of the four local times kept.
    task frames_end_after_commit();
      int last_word [4] = '{501, 501, 500, 500};
      int predict [4];
      int offset = 20;
      int first;
      bit sent [int];

      for (int i = 0; i < 4; i++) begin
        predict[i] = 2 * last_word[i] - 16 + i % 2;
        lane_write(i, L_PREDICT, predict[i]);
        source[i].pulse_drift = 0.0;
      end
      remote_gap_percent = 0;
      start_run();
      first = latest_frame + 2;

      for (int n = 0; n < 26; n++) begin
        int h = latest_frame;
        int late;
        while (latest_frame <= h) @(negedge vif.core_clk);
        h = latest_frame;
        for (int i = 0; i < 4; i++) source[i].pulse_start = predict[i] - ((n + 1 - (i % 2) * (n > 0)) % 2);

        // first 20 frames: the record of frame h - 3 while the fit of h - 1 runs
        if (n < 20) begin
          while (now_ps() < frame_step_ps[h] + longint'(offset) * period_ps()) @(negedge vif.core_clk);
          offset += 3;
          late = h - 3;
        end else begin
          while (now_ps() < frame_step_ps[h] + 150 * period_ps()) @(negedge vif.core_clk);
          late = h - 4;
        end
        if (n != 20 && late >= first && local_time_of.exists(late) && !sent.exists(late)) begin
          send_record(frame_number_of(late), local_time_of[late] + 64'(random.range(-2048, 2048)));
          sent[late] = 1;
        end
      end
      wait_mid_frame(30, 60);
      remote_gap_percent = 20;
      if (sent.num() < 16) fail($sformatf("bench: only %0d late records had a local time to pair with", sent.num()));
      stop_and_check("windows ending at the frame end");
    endtask

    // AVERAGE_COUNT written between a window's last word and its frame's update, on lane 2's full average.
    // The update must subtract the oldest record as the count stood at the window's last word. The model's
    // update runs at its own last word, so the write goes out then and lands a few cycles after the lane's.
    // Lanes 0 and 1 weigh nothing meanwhile, so lane 2 is the reference and its peak time is the local time:
    // as any other lane, it would sit more than 16 samples from the reference and be clamped away.
    task average_count_in_update();
      int writes = 0;
      wait_mid_frame(40, 40);
      reg_write_word(A_WEIGHT, 0);
      reg_write_word(A_WEIGHT + 1, 0);
      for (int i = 0; i < 4; i++) begin
        source[i].pulse_drift = 0.0;
        source[i].pulse_start = lane_model[i].predict;
      end
      for (int f = 0; f < 14; f++) begin
        int g = latest_frame;
        int value;
        while (latest_frame <= g) @(negedge vif.core_clk);
        g = latest_frame;
        record_for_frame(g);
        if (lane_model[2].collecting && !lane_model[2].window_done
            && lane_model[2].count == lane_model[2].average_count) begin
          value = lane_model[2].average_count == 3 ? 2 : 3;
          while (!lane_model[2].window_done && latest_frame == g) @(negedge vif.core_clk);
          if (latest_frame == g) begin
            reg_idle_percent = 0;
            lane_write(2, L_AVERAGE_COUNT, value);
            reg_idle_percent = 30;
            writes++;
          end
        end
        wait_mid_frame(100, 30);
        reg_expect(A_LOCAL_TIME_LO, top_model.read_register(A_LOCAL_TIME_LO), "LOCAL_TIME_LO after AVERAGE_COUNT in the update");
      end
      if (writes < 2) fail($sformatf("bench: lane 2 had a full average for AVERAGE_COUNT in the update only %0d times", writes));
      wait_mid_frame(40, 40);
      reg_write_word(A_WEIGHT, 64);
      reg_write_word(A_WEIGHT + 1, 64);
      check_lane(2, "AVERAGE_COUNT in the update");
    endtask

    // Frames of 62 words, a few cycles longer than the fit at 7.518 ns. Run is cleared early in frame g + 1,
    // so the loop finishes g after the next step and the block stops at the step after that, while the fit
    // may still work on g + 1. Its local time is then dropped, and the loop does not count that frame.
    // CTRL.run is set again as soon as STATUS.stopped shows, but the new run waits for the fit, so its
    // table starts empty: a record for g + 1 waits at the head until the new run's first frame and is then
    // dropped. Whether the fit of g + 1 was still busy at the stop depends on the period, so
    // FRAME_DONE_COUNT, read before the new run finishes a frame, tells the model which case it was.
    task restart_while_fit_busy();
      int g;
      bit [31:0] count;
      for (int i = 0; i < 4; i++) begin
        lane_write(i, L_PREDICT, 40 + 4 * i);
        source[i].pulse_drift = 0.0;
        source[i].pulse_start = 40 + 4 * i + 0.3;
        source[i].frame_words = 62;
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
      if (count[15:0] == 16'(frame_done - 1)) begin
        note($sformatf("the fit of frame %0d was still busy at the stop", g + 1));
        frame_done--;
      end

      wait_frames(3);
      for (int i = 0; i < 4; i++) source[i].frame_words = 512;
      wait_frames(2);
      wait_mid_frame(30, 60);
      stop_and_check("restart while the fit works");
    endtask
