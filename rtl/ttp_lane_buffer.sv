// Elastic buffer read side and the common step, on the free-running core clock.
// The synchronized write pointer feeds the credit pointer, which pulses
// adv_ready once per word that is more than DESKEW words old. A member lane
// reads one word at each adv_step, and the word reaches the correlator input
// register two cycles later. A lane that is not a member drains with its read
// port disabled: its read pointer moves one word a cycle until it is DESKEW
// words behind the write pointer, so its Gray code never changes more than one
// bit at a time. Only the frame mark of each word is needed while the
// correlator is stopped, so the sample bits are loaded on a clock of their
// own. The word register takes the read data with no logic in front of it:
// each half has a clock gate that opens for the load alone. The lost-word
// count runs on the settings branch's clock, opened by drop_event.
module ttp_lane_buffer (
  input  logic        clk,
  input  logic        word_clk,
  input  logic        status_clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // from the lane clock
  input  logic [8:0]  write_gray,
  input  logic [3:0]  drop_gray,
  input  logic        write_live,
  output logic [8:0]  read_gray,

  // buffer read port
  output logic        read_en,
  output logic [7:0]  read_addr,
  input  logic [24:0] read_data,

  // common step
  input  logic        adv_member,
  input  logic        adv_step,
  output logic        adv_ready,
  output logic        adv_frame,
  output logic        adv_reset,
  input  logic [7:0]  deskew,
  output logic        member,

  // correlator input
  output logic        word_valid,
  output logic [24:0] word,

  // status
  output logic        underflow_set,
  output logic [3:0]  drop_delta,
  output logic        drop_event
);

  logic [8:0] write_sync;
  logic [3:0] drop_sync;
  logic       live_sync;
  logic       lane_down;
  logic [8:0] write_bin;
  logic [8:0] read_bin;
  logic [8:0] credit_bin;
  logic [8:0] credit_ahead;
  logic [8:0] held;
  logic       drain;
  logic [8:0] read_rest;
  logic [8:0] read_inc;
  logic [8:0] read_next;
  logic       credit;
  logic       step;
  logic       empty;
  logic       step_d1;
  logic       step_d2;
  logic       mark_clk;
  logic       sample_clk;
  logic [3:0] drop_bin;
  logic [3:0] drop_seen;
  logic [3:0] drop_now;

  function automatic logic [8:0] gray_to_bin9(input logic [8:0] gray);
    logic [8:0] bin;
    bin[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // synchronizers
  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    ttp_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_sync[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_drop_sync
    ttp_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_gray[i]),
      .q     (drop_sync[i])
    );
  end

  ttp_sync u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_live),
    .q     (live_sync)
  );

  assign lane_down = ~live_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_reset <= 1'b1;
      member    <= 1'b0;
    end else begin
      adv_reset <= lane_down;
      member    <= adv_member;
    end
  end

  // pointers in binary, the read pointer being held in Gray code only
  assign write_bin = gray_to_bin9(write_sync);
  assign read_bin  = gray_to_bin9(read_gray);

  // credits
  assign credit_ahead = write_bin - credit_bin;
  assign credit = member & ~lane_down & (credit_ahead <= 9'd256) & (credit_ahead > {1'b0, deskew});

  // Drain one word a cycle. The jump to zero in a lane reset comes while the
  // lane side's synchronizer of this pointer is itself held in reset.
  assign held      = write_bin - read_bin;
  assign drain     = !member && (held > {1'b0, deskew});
  assign read_inc  = read_bin + 9'd1;
  assign read_rest = lane_down ? 9'd0 : (drain ? read_inc : read_bin);

  // The step arrives late from the top, so it only selects the last mux.
  assign step      = adv_step & member;
  assign read_en   = step;
  assign read_addr = read_bin[7:0];
  assign read_next = step ? read_inc : read_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray  <= '0;
      credit_bin <= '0;
      adv_ready  <= 1'b0;
    end else begin
      read_gray <= read_next ^ (read_next >> 1);
      adv_ready <= credit;
      if (lane_down || !member) begin
        credit_bin <= read_rest;
      end else if (credit) begin
        credit_bin <= credit_bin + 9'd1;
      end
    end
  end

  // underflow
  assign empty = (read_gray == write_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_set <= 1'b0;
    end else begin
      underflow_set <= step & empty & ~lane_down;
    end
  end

  // read data to the correlator input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_d1   <= 1'b0;
      step_d2   <= 1'b0;
      adv_frame <= 1'b0;
    end else begin
      step_d1   <= step & ~lane_down;
      step_d2   <= step_d1;
      adv_frame <= step_d2 & word[24];
    end
  end

  // The buffer's read data arrives late in the cycle at 6.25 ns, so the word's
  // clocks open for the load instead of a multiplexer in front of its D pins.
  ttp_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (step_d1),
    .test_enable (test_enable),
    .gated_clk   (mark_clk)
  );

  ttp_clock_gate u_sample_gate (
    .clk         (word_clk),
    .enable      (step_d1),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge mark_clk) begin
    word[24] <= read_data[24];
  end

  always_ff @(posedge sample_clk) begin
    word[23:0] <= read_data[23:0];
  end

  assign word_valid = step_d2;

  // Lost words: the count path has one more register than the reset flag,
  // so the jump of the lane counter to zero in a lane reset is never counted.
  assign drop_now   = gray_to_bin4(drop_sync);
  assign drop_event = (drop_now != drop_bin) | (drop_bin != drop_seen) | (drop_delta != 4'd0);

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_bin   <= '0;
      drop_seen  <= '0;
      drop_delta <= '0;
    end else begin
      drop_bin   <= drop_now;
      drop_seen  <= drop_bin;
      drop_delta <= lane_down ? 4'd0 : drop_bin - drop_seen;
    end
  end

endmodule
