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

    // With h = {-1, 0} every sum is minus one sample, s[j] = -x[p - 2 + j], so a pulse near p makes all four sums
    // negative. Lanes 0 and 2 centre the pulse exactly between p - 1 and p, so s[3] equals s[0] and beats s[2]:
    // the tie goes to lag 0, and a height is picked whose s[3] has bit 4 clear. Lanes 1 and 3 centre it 0.2 sample
    // earlier, so the right half of the tree wins with a small negative value.
    task lane_cases_peak();
      int first;
      int p [4];
      bit [31:0] unused;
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
          while (((-source[i].sample(0, p[i] + 1)) & 16) != 0) source[i].pulse_height += 1.0;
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
          if (lane_result[i][g].scaled[3] != lane_result[i][g].scaled[0] || lane_result[i][g].peak_lag != 0
              || (lane_result[i][g].scaled[3] & 16) != 0)
            fail($sformatf("bench: lane %0d frame %0d is not a tie of lags 0 and 3 (lag %0d)", i, g,
                           lane_result[i][g].peak_lag));
        end else if (lane_result[i][g].peak_lag != 3 || lane_result[i][g].scaled[3] >= 0) begin
          fail($sformatf("bench: lane %0d frame %0d does not peak at lag 3 below zero", i, g));
        end
      end
    endtask

    // Lane 1 correlates a flat top of 257 samples at 2,047 with 256 coefficients of -32,768 and one of -6,000.
    // S[1] is -17,183,762,576, so with SUM_SHIFT 4 its shifted value is just below -2^30 and saturates to -2^19,
    // as do the other lags. The four scaled sums tie and the frame peaks at lag 0.
    task lane_cases_saturation();
      int first, g;
      int p = 300;
      int length = 257;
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
      else if (lane_result[1][g].sums[1] >>> 4 >= -(longint'(1) <<< 30) || lane_result[1][g].sums[1] >>> 4 < -(longint'(1) <<< 30) - (1 << 19)
               || lane_result[1][g].peak_lag != 0)
        fail($sformatf("bench: lane 1 frame %0d has S[1] %0d and lag %0d", g, lane_result[1][g].sums[1],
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

    // Lane 3's template write to word 5 is cut by a core reset at swept points, from before the lane takes it to
    // after its acknowledge. Word 5 then holds its old or its new value, and word 0 keeps its own.
    task lane_cases_reset_in_template_write();
      bit [31:0] value;
      for (int point = 0; point < 8; point++) begin
        bit [31:0] word_zero = random.next();
        bit [31:0] old = random.next();
        bit [31:0] fresh = ~old;
        lane_write(3, 0, word_zero);
        lane_write(3, 5, old);
        wait_cycles(4);
        hold_ports = 1;
        @(negedge vif.core_clk);
        vif.reg_req = 1'b1;
        vif.reg_write = 1'b1;
        vif.reg_addr = lane_address(3, 5);
        vif.reg_wdata = fresh;
        repeat (1 + point / 2) @(posedge vif.core_clk);
        #(period_ns * ((point % 2) ? 0.7 : 0.2));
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
        if (value !== old && value !== fresh)
          fail($sformatf("template word 5 is %08h after a core reset cut its write, point %0d (old %08h, new %08h)",
                         value, point, old, fresh));
        lane_model[3].template_words[5] = value;
      end
    endtask
