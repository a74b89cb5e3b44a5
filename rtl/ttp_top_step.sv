// Common step of the lanes and their membership
//
// We count the credits of every member lane and raise a lane's adv_step for
// one cycle whenever each settled member holds one, so the members read their
// elastic buffers in lockstep. A lane that joins a group already stepping
// first sits out as many steps as the group had credited and not yet read
// when the lane's pointers were set, or, when the group has read past the
// lane's first word, reads those words alone while the group holds, so that
// it reads the same sample index.
// The frame marks that return on adv_frame decide the frame step and move
// lanes between pending and aligned. A lane leaves the step when it is
// disabled, in reset or without a credit pulse for longer than the timeout.
// The timeout counters, the flags, the frame number and the join count's
// inputs change only on a missing credit, a mark, a join or a write, so they
// run on a clock of their own.
module ttp_top_step (
  input  logic        clk,
  input  logic        event_clk,
  input  logic        rst_n,
  output logic        event_load,

  // lanes
  input  logic [3:0]  adv_ready,
  input  logic [3:0]  adv_frame,
  input  logic [3:0]  adv_reset,
  output logic [3:0]  adv_step,
  output logic [3:0]  adv_member,

  // registers
  input  logic [3:0]  lane_enable,
  input  logic [15:0] step_timeout,
  input  logic        align_write,
  input  logic        flags_write,
  input  logic        frame_number_write,
  input  logic [15:0] write_data,
  input  logic [3:0]  deskew_write,
  input  logic [7:0]  deskew_value,
  input  logic        run_settled,

  output logic [3:0]  aligned,
  output logic [7:0]  lane_state,
  output logic [7:0]  lane_flags,
  output logic [15:0] frame_number,

  // frame step, and the lanes whose results for the frame just ended are used
  output logic        frame_step,
  output logic [3:0]  frame_use
);

  logic [3:0] frame_seen;
  logic [3:0] reset_seen;
  logic [3:0] credit_nonzero;
  logic [3:0] has_credit;
  logic [3:0] settled;
  logic [3:0] settle;
  logic [3:0] leading;
  logic [3:0] lead_take;
  logic [3:0] lead_step;
  logic [3:0] lead_mark;
  logic [3:0] take;
  logic       step_next;
  logic signed [11:0] lane_count [4];
  logic [3:0] sitting;
  logic [3:0] joining_lanes;
  logic [3:0] strayed;
  logic [3:0] debt_source;
  logic signed [11:0] source_count [4];
  logic signed [11:0] count_low;
  logic signed [11:0] count_high;
  logic signed [11:0] most_count;
  logic [3:0] at_most;
  logic [3:0] below_most;
  logic signed [11:0] most_seen;
  logic       counted_seen;
  logic [3:0] at_most_seen;
  logic [3:0] below_most_seen;
  logic [3:0] ready_seen;
  logic       stepped;
  logic       group_stepped;
  logic       two_more;
  logic       one_more;
  logic signed [12:0] debt_base;
  logic signed [12:0] debt_option [4];
  logic [3:0] option_done;
  logic [3:0] option_ahead;
  logic [1:0] debt_pick;
  logic [10:0] group_left;
  logic       group_done;
  logic       group_ahead;
  logic [3:0] expired;
  logic [3:0] missing;
  logic [3:0] counting;

  logic [3:0] marks;
  logic       reference_mark;
  logic [3:0] disagree;
  logic [3:0] promote;
  logic [3:0] stray;
  logic [3:0] leave;
  logic [3:0] enter;
  logic [3:0] member_next;
  logic [3:0] aligned_next;
  logic [3:0] armed;

  // Step: the late adv_ready passes one OR and one AND before the register.
  // While a lane reads ahead alone the group holds, and that lane steps on
  // each of its own credits.
  assign has_credit = credit_nonzero | adv_ready;
  assign step_next  = (leading == 4'd0) && (settled != 4'd0) && ((has_credit | ~settled) == 4'hF);
  assign lead_take  = leading & has_credit;
  assign take       = ({4{step_next}} & settled) | lead_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_step      <= '0;
      group_stepped <= 1'b0;
    end else begin
      adv_step      <= take;
      group_stepped <= step_next;
    end
  end

  // In the joining lane's second cycle its pointers are set, and the group
  // has credited and not yet read as many words as a member whose credits
  // keep up with the joining lane's holds in the counter and in flight. A
  // member that the step waits on holds fewer, so we take the largest count.
  // A lane still sitting out counts the steps it has left, and a lane whose
  // DESKEW was written since its join counts as at its old DESKEW, since the
  // write moves its credits and not its read position. A lane reading ahead
  // alone counts the words it still has to read as below zero. While a lane is
  // aligned, a lane whose mark has shown that it reads another index is left
  // out; with none aligned, the lanes that disagreed may hold the group's
  // index again. The largest count is found a cycle early, in the joining
  // cycle, to keep the compare tree off the late adv_ready. The cycle's step
  // lowers every count by one, and the pulses of both cycles can raise the
  // lanes that held the most, or one less, by up to two. A lane left out
  // takes the lowest count, since the members' counts can all be below zero.
  assign debt_source = (settled | sitting) & ~(strayed & {4{aligned != 4'd0}});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source_count[i] = debt_source[i] ? lane_count[i] : -12'sd2048;
    end
  end

  assign count_low  = (source_count[0] >= source_count[1]) ? source_count[0] : source_count[1];
  assign count_high = (source_count[2] >= source_count[3]) ? source_count[2] : source_count[3];
  assign most_count = (count_low >= count_high) ? count_low : count_high;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      at_most[i]    = debt_source[i] && (lane_count[i] == most_count);
      below_most[i] = debt_source[i] && (lane_count[i] == most_count - 12'sd1);
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      most_seen       <= '0;
      counted_seen    <= 1'b0;
      at_most_seen    <= '0;
      below_most_seen <= '0;
    end else begin
      most_seen       <= most_count;
      counted_seen    <= (debt_source != 4'd0);
      at_most_seen    <= at_most;
      below_most_seen <= below_most;
    end
  end

  // At the pointer edge the four counts that the pulses and the cycle's step
  // can leave are summed from registers, and the late adv_ready only picks
  // one. A count of zero sits out no step. A count below zero means the
  // group has read that many words past the joining lane's first word, as it
  // does once every counted member's DESKEW is below the one it joined at,
  // so the lane reads them alone.
  assign stepped   = group_stepped;
  assign two_more  = (at_most_seen & ready_seen & adv_ready) != 4'd0;
  assign one_more  = ((at_most_seen & (ready_seen | adv_ready)) != 4'd0) ||
                     ((below_most_seen & ready_seen & adv_ready) != 4'd0);
  assign debt_base = 13'(most_seen) - 13'(stepped);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      debt_option[i]  = debt_base + 13'(i) - 13'sd1;
      option_done[i]  = debt_option[i] <= 13'sd0;
      option_ahead[i] = debt_option[i] < 13'sd0;
    end
  end

  assign debt_pick   = (two_more ? 2'd3 : {1'b0, one_more} + 2'd1) - {1'b0, step_next};
  assign group_left  = debt_option[debt_pick][10:0];
  assign group_done  = option_done[debt_pick];
  assign group_ahead = option_ahead[debt_pick] && counted_seen && (settled != 4'd0);

  // lanes whose marks disagreed since they joined or were aligned
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      strayed <= '0;
    end else begin
      strayed <= ~enter & ~promote & (strayed | disagree | stray);
    end
  end

  // A member settles at once when no lane is settled, as in a bootstrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      settled <= member_next & (settled | settle | {4{settled == 4'd0}});
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [8:0]  credits;
    logic [8:0]  credits_next;
    logic        nonzero;
    logic        credit_seen;
    logic [15:0] idle_cycles;
    logic        joining;
    logic        pointers_set;
    logic        skipping;
    logic signed [10:0] debt;
    logic signed [10:0] debt_left;
    logic        lead_done;
    logic [3:0]  lead_marks;
    logic [7:0]  deskew;
    logic signed [8:0] deskew_change;

    // credits, 0 to 511
    always_comb begin
      credits_next = credits;
      if (adv_ready[lane] && !take[lane] && credits != 9'd511) begin
        credits_next = credits + 9'd1;
      end else if (!adv_ready[lane] && take[lane]) begin
        credits_next = credits - 9'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits <= '0;
        nonzero <= 1'b0;
      end else if (!adv_member[lane]) begin
        credits <= '0;
        nonzero <= 1'b0;
      end else begin
        credits <= credits_next;
        nonzero <= (credits_next != 9'd0);
      end
    end

    assign credit_nonzero[lane] = nonzero;

    // Steps to sit out after a join, or below zero the words to read alone.
    // The lane's read and credit pointers are set at the drain position at
    // the end of its first cycle as a member, while the group's read pointers
    // trail their credit pointers by the group's debt. Some member has no
    // credit when that debt is zero, so no step can come in the cycle the
    // lane settles.
    assign skipping     = adv_member[lane] && !settled[lane] && !joining && !pointers_set;
    assign debt_left    = pointers_set ? group_left : debt - 11'(step_next);
    assign settle[lane] = pointers_set ? group_done : (skipping && (debt_left == 11'sd0));
    assign lead_done    = lead_take[lane] && (debt == -11'sd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        joining      <= 1'b0;
        pointers_set <= 1'b0;
      end else begin
        joining      <= member_next[lane] && !adv_member[lane];
        pointers_set <= member_next[lane] && joining;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        debt <= '0;
      end else if (pointers_set || skipping) begin
        debt <= debt_left;
      end else if (lead_take[lane]) begin
        debt <= debt + 11'sd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leading[lane] <= 1'b0;
      end else begin
        leading[lane] <= member_next[lane] && ((pointers_set && group_ahead) || (leading[lane] && !lead_done));
      end
    end

    // The marks of the words read alone come back four cycles after their
    // steps and are not the group's, so they are dropped.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lead_step[lane] <= 1'b0;
        lead_marks      <= '0;
      end else begin
        lead_step[lane] <= lead_take[lane];
        lead_marks      <= {lead_marks[2:0], lead_step[lane]};
      end
    end

    assign lead_mark[lane] = lead_marks[3];

    assign sitting[lane]       = skipping;
    assign joining_lanes[lane] = joining;

    // the lane's DESKEW, and how far it moved since the lane joined
    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        deskew        <= '0;
        deskew_change <= '0;
      end else begin
        if (deskew_write[lane]) begin
          deskew <= deskew_value;
        end
        if (enter[lane]) begin
          deskew_change <= '0;
        end else if (deskew_write[lane]) begin
          deskew_change <= deskew_change + 9'(deskew_value) - 9'(deskew);
        end
      end
    end

    assign lane_count[lane] = 12'(credits) + ((skipping || leading[lane]) ? 12'(debt) : 12'sd0) + 12'(deskew_change);

    // Consecutive cycles without a credit pulse, seen one cycle late. A credit
    // held in the counter does not count, so members that fall silent together
    // time out together.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_seen <= 1'b0;
      end else begin
        credit_seen <= adv_ready[lane];
      end
    end

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_cycles <= '0;
      end else begin
        if (!adv_member[lane] || credit_seen) begin
          idle_cycles <= '0;
        end else if (!expired[lane]) begin
          idle_cycles <= idle_cycles + 16'd1;
        end
      end
    end

    assign ready_seen[lane] = credit_seen;
    assign missing[lane]    = adv_member[lane] && !credit_seen;
    assign counting[lane]   = (idle_cycles != 16'd0);
    assign expired[lane]    = missing[lane] && (idle_cycles >= step_timeout);
  end

  // frame marks, 4 cycles after their step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= '0;
      reset_seen <= '0;
    end else begin
      frame_seen <= adv_frame;
      reset_seen <= adv_reset;
    end
  end

  assign marks = frame_seen & adv_member & ~lead_mark;

  // the lowest aligned lane decides
  always_comb begin
    if (aligned[0]) begin
      reference_mark = marks[0];
    end else if (aligned[1]) begin
      reference_mark = marks[1];
    end else if (aligned[2]) begin
      reference_mark = marks[2];
    end else begin
      reference_mark = marks[3];
    end
  end

  assign frame_step = (aligned != 4'd0) ? reference_mark : (marks != 4'd0);
  assign disagree   = aligned & (marks ^ {4{reference_mark}});
  assign promote    = marks & ~aligned & {4{frame_step}};
  assign stray      = marks & ~aligned & {4{!frame_step}};

  // membership
  assign leave        = ~lane_enable | reset_seen | expired;
  assign enter        = {4{align_write}} & write_data[3:0] & lane_enable & ~adv_member;
  assign member_next  = ~leave & (adv_member | enter);
  assign aligned_next = ~leave & adv_member & ((aligned & ~disagree) | promote);
  assign frame_use    = armed & aligned & marks & ~leave;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_member <= '0;
      aligned    <= '0;
      armed      <= '0;
    end else begin
      adv_member <= member_next;
      aligned    <= aligned_next;
      armed      <= aligned_next & {4{run_settled}} & (armed | {4{frame_step}});
    end
  end

  // flags: a set wins over a clear in the same cycle
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_flags <= '0;
    end else if (flags_write) begin
      lane_flags <= (lane_flags & ~write_data[7:0]) | {disagree | stray, expired};
    end else begin
      lane_flags <= lane_flags | {disagree | stray, expired};
    end
  end

  // frame number
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (frame_number_write) begin
      frame_number <= write_data;
    end else if (frame_step) begin
      frame_number <= frame_number + 16'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_state[2*i +: 2] = {aligned[i], adv_member[i] && !aligned[i]};
    end
  end

  // Event clock: a member without a credit or a counter to clear, a mark (the
  // frame step, a disagreement or a stray mark), a joining lane's first cycle,
  // or a write of the flags, the frame number, ALIGN or a lane's DESKEW.
  assign event_load = (missing != 4'd0) || (counting != 4'd0) || (marks != 4'd0) || flags_write || frame_number_write ||
                      align_write || (deskew_write != 4'd0) || (joining_lanes != 4'd0);

endmodule
