// Reference model of the time-transfer processor, bit-exact at its registers and steering word
package ttp_model_pkg;

  localparam int LAGS      = ttp_lane_pkg::LAGS;
  localparam int HALF_LAGS = LAGS / 2;
  localparam int LANES     = 4;

  // LANE_STATUS bits
  localparam int ST_OVERFLOW  = 0;
  localparam int ST_UNDERFLOW = 1;
  localparam int ST_CLAMP     = 2;
  localparam int ST_EDGE      = 3;
  localparam int ST_SHORT     = 4;
  localparam int ST_REJECTED  = 5;
  localparam int ST_DESKEW_CLAMPED = 6;

  // arithmetic
  function automatic longint sign_extend(longint value, int bits);
    longint mask = (longint'(1) <<< bits) - 1;
    longint v = value & mask;
    if (v[bits-1]) v = v - (longint'(1) <<< bits);
    return v;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int sign_of(longint value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  // mul(x, K) of the loop: x saturated to 48 bits, K unsigned 16 bits
  function automatic longint loop_mul(longint x, int unsigned gain);
    longint xs = saturate(x, 48);
    longint product = xs * longint'(gain & 16'hFFFF);
    return product >>> 16;
  endfunction

  // q and t of one lane; returns whether the lane is valid
  function automatic bit lane_peak_time(int position, longint early, longint peak, longint late,
                                         int weight, output longint time_value);
    longint d = early - 2 * peak + late;
    longint n = early - late;
    longint quotient;
    longint q;
    time_value = 0;
    if (!(d < 0) || weight == 0) return 1'b0;
    quotient = (magnitude(n) <<< 16) / (2 * magnitude(d));
    if (quotient > 32768) quotient = 32768;
    q = -longint'(sign_of(n)) * quotient;
    time_value = longint'(position) * 65536 + q;
    return 1'b1;
  endfunction

  // L over the valid lanes; returns whether any lane was valid
  function automatic bit local_peak_time(bit valid[LANES], longint times[LANES], int weights[LANES],
                                          output longint local_time);
    int reference = -1;
    longint total_weight = 0;
    longint weighted = 0;
    local_time = 0;
    for (int i = 0; i < LANES; i++)
      if (valid[i] && reference < 0) reference = i;
    if (reference < 0) return 1'b0;
    for (int i = 0; i < LANES; i++) begin
      longint d;
      if (!valid[i]) continue;
      d = times[i] - times[reference];
      if (d > (1 << 20) - 1) d = (1 << 20) - 1;
      if (d < -((1 << 20) - 1)) d = -((1 << 20) - 1);
      total_weight += weights[i];
      weighted += longint'(weights[i]) * d;
    end
    local_time = times[reference] + longint'(sign_of(weighted)) * (magnitude(weighted) / total_weight);
    return 1'b1;
  endfunction

  // Small deterministic generator (xorshift64*), so runs repeat from a seed in every simulator
  class ttp_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // uniform in low..high, both included
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    // roughly Gaussian, sum of four uniforms
    function int noise(int amplitude);
      int sum = 0;
      if (amplitude <= 0) return 0;
      for (int i = 0; i < 4; i++) sum += range(-amplitude, amplitude);
      return sum / 2;
    endfunction
  endclass

  // What one lane gives at the end of a frame
  typedef struct {
    bit          done;          // a frame-end update ran
    bit          short_frame;
    bit          result;
    bit          edge_lag;
    int          position;
    longint      early, peak, late;
    longint      sums[LAGS];
    int          scaled[LAGS];
    int          peak_lag;
    int          predict_used;
    int          frame_index;   // FRAME_INDEX after the frame
    bit          record_written;
    int          record_address;
    bit [63:0]   record;
  } lane_frame_t;

  // One lane: correlator, scaling, peak, averaging and history
  class ttp_lane_model;
    // registers
    int          deskew;
    int          template_length;
    int          predict;
    int          average_count;
    int          sum_shift;
    int          frame_words;
    bit [31:0]   template_words[256];
    bit [6:0]    status;
    int          hist_index;

    // averaging state
    int          centre;
    int          count;
    longint      sum_early, sum_peak, sum_late;
    bit [63:0]   history[256];
    bit          history_known[256];
    bit [63:0]   history_before[256];     // each record as it stood before its latest write
    bit          history_before_known[256];
    int          frame_index;

    // presented result
    bit          fit_valid;
    int          fit_position;
    longint      fit_early, fit_peak, fit_late;

    // frame being collected; the update runs once its window is complete
    bit          collecting;
    bit          window_done;
    lane_frame_t window_result;
    int          samples[$];
    int          frame_predict;
    int          window_end;
    bit          clamp_before_update;

    function new();
      reset();
    endfunction

    function void reset();
      deskew = 0;
      template_length = 2;
      predict = 256;
      average_count = 1;
      sum_shift = 0;
      frame_words = 512;
      status = 0;
      clamp_before_update = 0;
      hist_index = 0;
      centre = 0;
      count = 0;
      sum_early = 0;
      sum_peak = 0;
      sum_late = 0;
      frame_index = 0;
      fit_valid = 0;
      fit_position = 0;
      fit_early = 0;
      fit_peak = 0;
      fit_late = 0;
      collecting = 0;
      window_done = 0;
      samples.delete();
      foreach (history_known[i]) history_known[i] = 0;
      foreach (history_before_known[i]) history_before_known[i] = 0;
    endfunction

    // register writes, clamped on the whole 32-bit value
    function void write_deskew(bit [31:0] value);
      if (value > 192) status[ST_DESKEW_CLAMPED] = 1;
      deskew = value > 192 ? 192 : int'(value);
    endfunction

    // sticky bits, cleared by a one
    function void write_status(bit [31:0] value);
      status &= ~value[6:0];
    endfunction

    function void write_template_length(bit [31:0] value);
      template_length = value < 2 ? 2 : (value > 512 ? 512 : int'(value));
    endfunction

    function void write_average_count(bit [31:0] value);
      average_count = value < 1 ? 1 : (value > 256 ? 256 : int'(value));
      count = 0;
    endfunction

    function void write_sum_shift(bit [31:0] value);
      sum_shift = value > 17 ? 17 : int'(value);
    endfunction

    function void write_frame_words(bit [31:0] value);
      frame_words = value < 512 ? 512 : (value > 32768 ? 32768 : int'(value));
    endfunction

    // a write to PREDICT replaces p at once and restarts the average
    function void write_predict(bit [31:0] value);
      if (value < predict_low()) predict = predict_low();
      else if (value > 65535) predict = 65535;
      else predict = int'(value);
      count = 0;
    endfunction

    // A PREDICT write between a window's last sample and its update leaves the update's arithmetic alone and
    // wins over what it commits. It also keeps that frame's clamp from setting the clamp bit.
    function void write_predict_in_update(bit [31:0] value);
      status[ST_CLAMP] = clamp_before_update;
      write_predict(value);
    endfunction

    function int coefficient(int n);
      bit [31:0] word = template_words[n / 2];
      return (n % 2) ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
    endfunction

    // the first 32 samples after a mark are a guard band
    function int predict_low();
      return HALF_LAGS + 32;
    endfunction

    function int predict_high();
      return 2 * frame_words - template_length - HALF_LAGS + 1;
    endfunction

    // p moves or is clamped; any change restarts the average
    function void set_predict(int value);
      int clamped = value;
      if (clamped < predict_low()) clamped = predict_low();
      if (clamped > predict_high()) clamped = predict_high();
      if (clamped != value) status[ST_CLAMP] = 1;
      if (clamped != predict) count = 0;
      predict = clamped;
    endfunction

    // a frame starts at a mark word; correlating says whether the lane correlates it
    function void start_frame(bit correlating);
      collecting = correlating;
      window_done = 0;
      samples.delete();
      frame_predict = predict;
      window_end = predict + HALF_LAGS + template_length - 2;
    endfunction

    function void abandon_frame();
      collecting = 0;
      window_done = 0;
      samples.delete();
    endfunction

    function void push_sample(int value);
      if (!collecting || window_done) return;
      samples.push_back(value);
      if (samples.size() > window_end) begin
        window_result = '{default: 0};
        window_result.predict_used = frame_predict;
        correlate(samples, frame_predict, window_result.sums);
        update(window_result);
        window_done = 1;
      end
    endfunction

    function void correlate(int frame_samples[$], int p, output longint sums[LAGS]);
      for (int j = 0; j < LAGS; j++) begin
        longint acc = 0;
        for (int n = 0; n < template_length; n++)
          acc += longint'(frame_samples[p - HALF_LAGS + j + n]) * longint'(coefficient(n));
        sums[j] = sign_extend(acc, 37);
      end
    endfunction

    // the frame ends at the next mark; returns what the lane presents for it
    function lane_frame_t end_frame();
      lane_frame_t r;
      r = '{default: 0};
      r.predict_used = frame_predict;
      if (!collecting) return r;
      collecting = 0;
      if (!window_done) begin
        status[ST_SHORT] = 1;
        fit_valid = 0;
        r.short_frame = 1;
        return r;
      end
      window_done = 0;
      return window_result;
    endfunction

    // scaling, peak, and the averaging steps in order
    function void update(ref lane_frame_t r);
      int best = 0;
      bit moved = 0;
      int address;
      bit [63:0] record;

      r.done = 1;
      clamp_before_update = status[ST_CLAMP];
      for (int j = 0; j < LAGS; j++)
        r.scaled[j] = int'(saturate(r.sums[j] >>> sum_shift, 20));
      for (int j = 1; j < LAGS; j++)
        if (r.scaled[j] > r.scaled[best]) best = j;
      r.peak_lag = best;
      r.edge_lag = (best == 0 || best == LAGS - 1);
      if (r.edge_lag) status[ST_EDGE] = 1;

      // step 1: choose the centre, or move p toward an edge peak
      if (count == 0) begin
        if (r.edge_lag) begin
          set_predict(predict + (best == 0 ? -1 : 1));
          r.frame_index = frame_index;
          fit_valid = 0;
          return;
        end
        centre = best;
      end

      // step 2: record and running sums
      address = frame_index & 8'hFF;
      record = {4'(centre), 20'(r.scaled[centre + 1]), 20'(r.scaled[centre]), 20'(r.scaled[centre - 1])};
      if (count == 0) begin
        sum_early = 0;
        sum_peak = 0;
        sum_late = 0;
      end
      sum_early += r.scaled[centre - 1];
      sum_peak  += r.scaled[centre];
      sum_late  += r.scaled[centre + 1];
      if (count == average_count) begin
        bit [63:0] oldest = history[(address - average_count) & 8'hFF];
        sum_early -= sign_extend(longint'(oldest[19:0]), 20);
        sum_peak  -= sign_extend(longint'(oldest[39:20]), 20);
        sum_late  -= sign_extend(longint'(oldest[59:40]), 20);
      end else begin
        count++;
      end
      history_before[address] = history[address];
      history_before_known[address] = history_known[address];
      history[address] = record;
      history_known[address] = 1;
      r.record_written = 1;
      r.record_address = address;
      r.record = record;
      frame_index = (frame_index + 1) & 16'hFFFF;
      r.frame_index = frame_index;

      // step 3: tracking
      if (sum_early > sum_peak || sum_late > sum_peak) begin
        int direction = (sum_early >= sum_late) ? -1 : 1;
        int next_centre = centre + direction;
        if (next_centre == 0 || next_centre == LAGS - 1) set_predict(predict + direction);
        else centre = next_centre;
        count = 0;
        moved = 1;
      end

      // step 4: the clamp holds p in range even when no step moved it
      set_predict(predict);

      if (!r.edge_lag && !moved) begin
        fit_valid = 1;
        fit_position = frame_predict - HALF_LAGS + centre;
        fit_early = sum_early;
        fit_peak = sum_peak;
        fit_late = sum_late;
        r.result = 1;
        r.position = fit_position;
        r.early = sum_early;
        r.peak = sum_peak;
        r.late = sum_late;
      end else begin
        fit_valid = 0;
      end
    endfunction

    function bit [31:0] centre_register();
      return {15'd0, 9'(count), 4'd0, 4'(centre)};
    endfunction
  endclass

  // A local peak time kept for pairing
  typedef struct {
    int     frame_number;
    longint local_time;
    bit     used;
  } local_entry_t;

  // Top: pairing table, remote queue, loop and steering word
  class ttp_top_model;
    int          weights[LANES];
    int unsigned gain_offset, gain_rate, gain_freq_offset, gain_freq_rate;
    longint      freq_base;

    bit          running;
    bit          judging;
    bit          first_update;
    longint      theta, rho, tau_prev;
    longint      last_local_time;
    bit          finished_any;
    int          newest_finished;

    local_entry_t table_entries[$];
    bit [63:0]   queue[$];

    int          accepted, used, dropped, discarded, flushed, steer_count;
    bit [79:0]   steer_expected[$];
    string       failure;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (weights[i]) weights[i] = 64;
      gain_offset = 0;
      gain_rate = 0;
      gain_freq_offset = 0;
      gain_freq_rate = 0;
      freq_base = 0;
      running = 0;
      judging = 0;
      first_update = 1;
      theta = 0;
      rho = 0;
      tau_prev = 0;
      last_local_time = 0;
      finished_any = 0;
      newest_finished = 0;
      table_entries.delete();
      queue.delete();
      accepted = 0;
      used = 0;
      dropped = 0;
      discarded = 0;
      flushed = 0;
      steer_count = 0;
      steer_expected.delete();
      failure = "";
    endfunction

    // run rises: the loop restarts, queue and table empty
    function void start();
      running = 1;
      judging = 1;
      first_update = 1;
      finished_any = 0;
      queue.delete();
      table_entries.delete();
    endfunction

    // the stop: records still queued are discarded
    function void stop();
      running = 0;
      judging = 0;
      discarded += queue.size();
      flushed += queue.size();
      queue.delete();
    endfunction

    // the loop's done event for a frame, with its local peak time if it gave one
    function void finish_frame(int frame_number, bit has_local, longint local_time);
      if (has_local) begin
        local_entry_t entry;
        entry.frame_number = frame_number & 16'hFFFF;
        entry.local_time = local_time;
        entry.used = 0;
        last_local_time = local_time;
        if (table_entries.size() == 4) void'(table_entries.pop_front());
        table_entries.push_back(entry);
      end
      finished_any = 1;
      newest_finished = frame_number & 16'hFFFF;
      void'(judge());
    endfunction

    // a record moved at the remote port
    function void accept(bit [63:0] record);
      if (!running) begin
        discarded++;
        return;
      end
      if (queue.size() >= 4) failure = "a record was taken while four records were queued";
      accepted++;
      queue.push_back(record);
      if (judging) service();
    endfunction

    // one judgement of the head: a match updates, a record for a later frame stays, any other is dropped;
    // returns whether the head moved
    function bit judge();
      bit [63:0] record;
      int number;
      int match = -1;
      if (queue.size() == 0) return 0;
      record = queue[0];
      number = record[63:48];
      foreach (table_entries[i])
        if (table_entries[i].frame_number == number && !table_entries[i].used) match = i;
      if (match >= 0) begin
        table_entries[match].used = 1;
        void'(queue.pop_front());
        used++;
        update(table_entries[match].local_time, sign_extend(longint'(record[47:0]), 48));
        return 1;
      end
      if (!finished_any || $signed(16'(number - newest_finished)) > 0) return 0;
      void'(queue.pop_front());
      dropped++;
      return 1;
    endfunction

    // the idle loop judges the head until it stays; after a clear of run nothing is judged past the done event
    function void service();
      if (!judging) return;
      while (judge()) ;
    endfunction

    function void update(longint local_time, longint remote_time);
      longint tau = (local_time + remote_time) >>> 1;
      longint delta = (local_time - remote_time) >>> 1;
      longint freq;
      if (first_update) begin
        theta = delta;
        rho = 0;
        tau_prev = tau;
        first_update = 0;
      end else begin
        theta = sign_extend(theta + loop_mul(delta - theta, gain_offset), 48);
        rho = saturate(rho + loop_mul((tau - tau_prev) - rho, gain_rate), 32);
        tau_prev = tau;
      end
      freq = freq_base + loop_mul(theta, gain_freq_offset) + loop_mul(rho, gain_freq_rate);
      steer_expected.push_back({48'(freq), 32'(theta)});
      steer_count++;
    endfunction

    function bit [31:0] read_register(int address);
      case (address)
        12'h010, 12'h011, 12'h012, 12'h013: return weights[address - 12'h010];
        12'h018: return gain_offset;
        12'h019: return gain_rate;
        12'h01A: return gain_freq_offset;
        12'h01B: return gain_freq_rate;
        12'h020: return freq_base[31:0];
        12'h021: return {16'd0, freq_base[47:32]};
        12'h028: return last_local_time[31:0];
        12'h029: return {{30{last_local_time[33]}}, last_local_time[33:32]};
        12'h02A: return theta[31:0];
        12'h02B: return {{16{theta[47]}}, theta[47:32]};
        12'h02C: return rho[31:0];
        12'h030: return accepted & 16'hFFFF;
        12'h031: return used & 16'hFFFF;
        12'h032: return dropped & 16'hFFFF;
        12'h033: return discarded & 16'hFFFF;
        12'h034: return steer_count & 16'hFFFF;
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
