// Lane word source: framed samples with a shaped pulse, noise, gaps and lost words
package ttp_source_pkg;

  import ttp_model_pkg::*;

  // one word as driven on a lane, with what the bench knows about it
  typedef struct {
    bit          valid;
    bit [25:0]   data;
    int          frame;
    int          word;
  } lane_word_t;

  class ttp_lane_source;
    int          lane;
    ttp_random   random;
    bit          enabled;
    longint      cycle;          // lane cycles since the source started
    longint      skew;           // idle cycles before the first word

    // frame layout; a new length takes effect at the next frame
    int          frame_words;
    int          frame;
    int          word;
    int          current_words;

    // pulse: its fitted position in frame g is start + drift * g samples
    real         pulse_start;
    real         pulse_drift;
    real         pulse_height;
    real         pulse_sigma;
    real         template_centre;
    int          noise;
    int          dark_from, dark_to;

    // holds keep the stream waiting, drops lose its words
    longint      hold_at[$];
    int          hold_length[$];
    longint      drop_at[$];
    int          drop_length[$];
    int          hold_left;
    int          drop_left;

    // random holds: one per block, of a length drawn alike on every lane
    ttp_random   shared;
    int          gap_block;
    int          gap_max;
    longint      gap_cycle;
    int          gap_length;

    function new(int lane_number, longint seed);
      lane = lane_number;
      random = new(seed * 7 + lane_number * 1013 + 5);
      shared = new(seed * 3 + 11);
      enabled = 0;
      cycle = 0;
      skew = 0;
      frame_words = 512;
      frame = 0;
      word = 0;
      current_words = 512;
      pulse_start = 100.0;
      pulse_drift = 0.0;
      pulse_height = 1500.0;
      pulse_sigma = 2.5;
      template_centre = 0.0;
      noise = 0;
      dark_from = -1;
      dark_to = -1;
      hold_left = 0;
      drop_left = 0;
      gap_block = 0;
      gap_max = 0;
      gap_cycle = -1;
      gap_length = 0;
    endfunction

    // a new stream from a frame mark at first_frame, after start_cycle
    function void restart(longint start_cycle, int first_frame, int words);
      enabled = 1;
      skew = start_cycle;
      frame = first_frame;
      word = 0;
      frame_words = words;
      current_words = words;
      hold_left = 0;
      drop_left = 0;
      hold_at.delete();
      hold_length.delete();
      drop_at.delete();
      drop_length.delete();
      gap_block = 0;
      dark_from = -1;
      dark_to = -1;
    endfunction

    function void add_hold(longint at_cycle, int length);
      hold_at.push_back(at_cycle);
      hold_length.push_back(length);
    endfunction

    function void add_drop(longint at_cycle, int length);
      drop_at.push_back(at_cycle);
      drop_length.push_back(length);
    endfunction

    function real true_position(int frame_number);
      return pulse_start + pulse_drift * frame_number;
    endfunction

    function int sample(int frame_number, int index);
      real centre, distance, value;
      int level;
      if (frame_number >= dark_from && frame_number < dark_to) return 0;
      centre = true_position(frame_number) + template_centre;
      distance = real'(index) - centre;
      value = 0.0;
      if (distance < 8.0 * pulse_sigma && distance > -8.0 * pulse_sigma)
        value = pulse_height * $exp(-(distance * distance) / (2.0 * pulse_sigma * pulse_sigma));
      level = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5) + random.noise(noise);
      if (level > 2047) level = 2047;
      if (level < -2048) level = -2048;
      return level;
    endfunction

    function void advance();
      word++;
      if (word == current_words) begin
        word = 0;
        frame++;
        current_words = frame_words;
      end
    endfunction

    // the word for the next lane cycle
    function lane_word_t step();
      lane_word_t w;
      w = '{default: 0};
      w.data[25] = random.next() % 2;
      w.data[23:0] = 24'(random.next());
      w.data[24] = 1'b0;
      cycle++;
      if (!enabled || cycle <= skew) return w;
      while (hold_at.size() > 0 && hold_at[0] <= cycle) begin
        if (hold_at[0] == cycle) hold_left += hold_length[0];
        void'(hold_at.pop_front());
        void'(hold_length.pop_front());
      end
      while (drop_at.size() > 0 && drop_at[0] <= cycle) begin
        if (drop_at[0] == cycle) drop_left += drop_length[0];
        void'(drop_at.pop_front());
        void'(drop_length.pop_front());
      end
      if (gap_block > 0 && cycle % gap_block == 0) begin
        gap_length = shared.range(1, gap_max);
        gap_cycle = cycle + random.range(0, gap_block - gap_length - 1);
      end
      if (cycle == gap_cycle) hold_left += gap_length;
      if (hold_left > 0) begin
        hold_left--;
        return w;
      end
      if (drop_left > 0) begin
        drop_left--;
        advance();
        return w;
      end
      w.valid = 1;
      w.frame = frame;
      w.word = word;
      w.data[11:0] = 12'(sample(frame, 2 * word));
      w.data[23:12] = 12'(sample(frame, 2 * word + 1));
      w.data[24] = 1'b1;
      w.data[25] = (word == 0);
      advance();
      return w;
    endfunction
  endclass

endpackage
