// Correlator: LAGS sums of the frame's samples against the stored template.
// Within the window, each step reads one template word and multiplies its two
// coefficients with LAGS + 1 neighbouring samples, so every step adds two
// terms to every sum. An odd template length runs as the next even one with a
// leading zero, so every window ends on the second sample of a pair. Each
// multiply takes two stages (6-bit slices, then their sum) before the accumulate.
module ttp_lane_correlator #(
  parameter int LAGS = ttp_lane_pkg::LAGS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // lane state and settings
  input  logic                  enable,
  input  logic [15:0]           predict,
  input  logic [9:0]            template_length,

  // words from the buffer
  input  logic                  word_valid,
  input  logic [24:0]           word,

  // template SRAM, whose read data the lane registers
  output logic                  template_read,
  output logic [7:0]            template_addr,
  output logic                  template_load,
  input  logic [31:0]           template_word,

  // sums and frame events
  output logic [LAGS-1:0][36:0] sums,
  output logic                  sums_ready,
  output logic                  window_last,
  output logic                  window_end,
  output logic                  frame_done,
  output logic [15:0]           frame_predict,
  output logic                  short_set,
  output logic                  active
);

  localparam int HALF = LAGS / 2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WINDOW,
    DONE
  } state_t;

  state_t             state;
  logic [15:0]        word_index;
  logic [15:0]        word_index_next;
  logic [16:0]        align_sum;
  logic [15:0]        first_word;
  logic               shifted;
  logic [8:0]         pair_count;
  logic [15:0]        window_predict;
  logic               window_odd;
  logic               frame_shifted;
  logic               frame_odd;
  logic [8:0]         frame_count;
  logic [8:0]         pair_index;
  logic [8:0]         pairs_read;
  logic               mark;
  logic               starts;
  logic               continues;
  logic               consume;
  logic               last;

  // stage 1: word after the template read
  logic               s1_valid;
  logic               s1_consume;
  logic               s1_first;
  logic               s1_last;
  logic [11:0]        s1_a;
  logic [11:0]        s1_b;

  // stage 2: operands
  logic [LAGS-1:0][11:0] line;
  logic [LAGS+1:0][11:0] line_next;
  logic [LAGS:0][11:0]   sample;
  // Synthesis folded the selection into each of the eight multipliers that
  // read a coefficient, at about 9,000 um2, so the selected values stay nets.
  (* keep *) logic signed [15:0] coef_a;
  (* keep *) logic signed [15:0] coef_b;
  logic signed [15:0] template_low;
  logic signed [15:0] template_high;
  logic signed [15:0] high_before;
  logic               operand_odd;
  logic               operand_first;
  logic               before_clk;
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;

  // stage 3: partial products
  logic [LAGS-1:0][21:0] part_ah;
  logic [LAGS-1:0][21:0] part_al;
  logic [LAGS-1:0][21:0] part_bh;
  logic [LAGS-1:0][21:0] part_bl;
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;

  // stage 4: pair sums
  logic [LAGS-1:0][28:0] pair_sum;
  logic               s4_valid;
  logic               s4_first;
  logic               s4_last;

  assign mark = word[24];

  // Window placement from the live settings, one cycle late. The frame keeps
  // the same registered p and length parity, so a write in the cycle before
  // the window opens cannot split them.
  assign align_sum = {1'b0, predict} + 17'(HALF) - 17'(template_length[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word     <= '0;
      shifted        <= 1'b0;
      pair_count     <= 9'd1;
      window_predict <= '0;
      window_odd     <= 1'b0;
    end else begin
      first_word     <= align_sum[16:1];
      shifted        <= ~align_sum[0];
      pair_count     <= 9'((11'(template_length) + 11'd1) >> 1);
      window_predict <= predict;
      window_odd     <= template_length[0];
    end
  end

  // word numbering and window control
  assign word_index_next = mark ? 16'd0 : ((word_index == 16'hffff) ? word_index : word_index + 16'd1);
  assign starts          = word_valid & enable & (mark | (state == WAIT)) & (word_index_next == first_word);
  assign continues       = word_valid & enable & ~mark & (state == WINDOW);
  assign consume         = starts | continues;
  assign pair_index      = starts ? 9'd0 : pairs_read;
  assign last            = (pair_index + 9'd1) == (starts ? pair_count : frame_count);
  assign frame_done      = word_valid & enable & mark & (state == DONE);

  assign template_read = consume;
  assign template_addr = pair_index[7:0];
  assign window_last   = consume & last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      word_index      <= '0;
      pairs_read      <= '0;
      frame_shifted   <= 1'b0;
      frame_odd       <= 1'b0;
      frame_count     <= 9'd1;
      frame_predict   <= '0;
      short_set       <= 1'b0;
    end else begin
      short_set <= word_valid & enable & mark & ((state == WAIT) | (state == WINDOW));
      if (!enable) begin
        state <= IDLE;
      end else if (word_valid) begin
        word_index <= word_index_next;
        if (consume && last) begin
          state <= DONE;
        end else if (starts) begin
          state <= WINDOW;
        end else if (mark) begin
          state <= WAIT;
        end
      end
      if (consume) begin
        pairs_read <= pair_index + 9'd1;
      end
      if (starts) begin
        frame_shifted <= shifted;
        frame_odd     <= window_odd;
        frame_count   <= pair_count;
        frame_predict <= window_predict;
      end
    end
  end

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_consume <= 1'b0;
      s1_first   <= 1'b0;
      s1_last    <= 1'b0;
    end else begin
      s1_valid   <= word_valid;
      s1_consume <= consume;
      s1_first   <= starts;
      s1_last    <= window_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      s1_a <= word[11:0];
      s1_b <= word[23:12];
    end
  end

  assign window_end = s1_last;

  // stage 2: sample line, operand window and coefficients
  always_comb begin
    line_next[0] = s1_b;
    line_next[1] = s1_a;
    for (int i = 2; i < LAGS + 2; i++) begin
      line_next[i] = line[i-2];
    end
  end

  // The line is reset because a window may start on samples older than the
  // first word seen, which are then multiplied by a zero coefficient.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (s1_valid) begin
      line <= line_next[LAGS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_consume) begin
      for (int i = 0; i <= LAGS; i++) begin
        sample[i] <= frame_shifted ? line_next[i+1] : line_next[i];
      end
    end
  end

  // The template word arrives late in the cycle at 6.25 ns, so the lane takes
  // it straight into a register that the register port shares, and the
  // coefficient selection follows that register. A port read may load it
  // between two words of a window, so the high half that an odd template
  // needs from the word before is kept once the word has been multiplied.
  assign template_load = s1_consume;
  assign template_low  = template_word[15:0];
  assign template_high = template_word[31:16];

  always_ff @(posedge clk) begin
    if (s1_consume) begin
      operand_odd   <= frame_odd;
      operand_first <= s1_first;
    end
  end

  ttp_clock_gate u_before_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_enable),
    .gated_clk   (before_clk)
  );

  always_ff @(posedge before_clk) begin
    high_before <= template_high;
  end

  assign coef_a = operand_odd ? (operand_first ? 16'sd0 : high_before) : template_low;
  assign coef_b = operand_odd ? template_low : template_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_consume;
      s2_first <= s1_first;
      s2_last  <= s1_last;
    end
  end

  // stage 3: partial products on 6-bit slices of the samples
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int j = 0; j < LAGS; j++) begin
        part_ah[j] <= 22'(coef_a) * 22'($signed(sample[LAGS-j][11:6]));
        part_al[j] <= 22'(coef_a) * 22'($signed({1'b0, sample[LAGS-j][5:0]}));
        part_bh[j] <= 22'(coef_b) * 22'($signed(sample[LAGS-1-j][11:6]));
        part_bl[j] <= 22'(coef_b) * 22'($signed({1'b0, sample[LAGS-1-j][5:0]}));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last  <= s2_last;
    end
  end

  // stage 4: both products of each lag
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      for (int j = 0; j < LAGS; j++) begin
        pair_sum[j] <= (29'($signed(part_ah[j])) <<< 6) + 29'($signed(part_al[j]))
                       + (29'($signed(part_bh[j])) <<< 6) + 29'($signed(part_bl[j]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid   <= 1'b0;
      s4_first   <= 1'b0;
      s4_last    <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      s4_valid   <= s3_valid;
      s4_first   <= s3_first;
      s4_last    <= s3_last;
      sums_ready <= s4_valid & s4_last;
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      for (int j = 0; j < LAGS; j++) begin
        sums[j] <= (s4_first ? 37'sd0 : $signed(sums[j])) + 37'($signed(pair_sum[j]));
      end
    end
  end

  // Words that pass while stopped only shift the line, so they do not hold the clock.
  assign active = s1_consume | s2_valid | s3_valid | s4_valid | sums_ready | short_set;

endmodule
