// Peak fit of the four lanes and their weighted local peak time
//
// The lane results are latched into a holding bank in the cycle they are
// presented. The lanes with a result then pass one after another through two
// setup stages and the shared divider, which gives each lane's offset, and
// every peak time is weighted against the first valid lane on the shared
// multiplier. A last division by the weight sum gives the local peak time,
// which waits here until the loop takes it.
module ttp_top_fit (
  input  logic               clk,
  input  logic               rst_n,

  // lane results
  input  logic               capture,
  input  logic [3:0]         capture_use,
  input  logic [15:0]        capture_frame,
  input  logic [3:0]         fit_valid,
  input  logic [63:0]        fit_position,
  input  logic [111:0]       fit_sum_early,
  input  logic [111:0]       fit_sum_peak,
  input  logic [111:0]       fit_sum_late,
  input  logic [31:0]        weight,

  // shared multiplier
  output logic               mul_request,
  output logic signed [47:0] mul_operand,
  output logic [15:0]        mul_gain,
  input  logic               mul_grant,
  input  logic               mul_product_valid,
  input  logic               mul_pending,
  input  logic signed [31:0] mul_product,

  // local peak time to the loop
  output logic               local_ready,
  output logic               local_valid,
  output logic signed [33:0] local_time,
  output logic [15:0]        local_frame,
  input  logic               local_taken,

  output logic               busy
);

  typedef enum logic [2:0] {
    IDLE,
    LANES,
    NORMALISE,
    RESULT,
    HANDOFF
  } state_t;

  state_t state;

  // holding bank
  logic [3:0]         bank_pick;
  logic [15:0]        bank_position [4];
  logic signed [27:0] bank_early [4];
  logic signed [27:0] bank_peak [4];
  logic signed [27:0] bank_late [4];
  logic [7:0]         bank_weight [4];

  // first setup stage
  logic [1:0]         pick_lane;
  logic               pick;
  logic signed [29:0] early_wide;
  logic signed [29:0] peak_wide;
  logic signed [29:0] late_wide;
  logic               s1_valid;
  logic signed [28:0] s1_n;
  logic signed [29:0] s1_d;
  logic [15:0]        s1_position;
  logic [7:0]         s1_weight;
  logic               s1_advance;

  // second setup stage
  logic               s2_valid;
  logic [27:0]        s2_abs_n;
  logic [28:0]        s2_abs_d;
  logic [30:0]        s2_triple_d;
  logic               s2_saturate;
  logic               s2_negative;
  logic [15:0]        s2_position;
  logic [7:0]         s2_weight;
  logic               s2_advance;
  logic [31:0]        not_d;
  logic signed [30:0] n_plus_d;
  logic signed [30:0] d_minus_n;
  logic               saturate_next;

  // lane in the divider, and the one just out of it
  logic               lane_load;
  logic               normalise_load;
  logic               divider_load;
  logic [29:0]        divider_remainder;
  logic [19:0]        divider_dividend;
  logic [29:0]        divider_divisor;
  logic [31:0]        divider_divisor3;
  logic               divider_busy;
  logic               divider_last;
  logic [19:0]        quotient;
  logic [15:0]        run_position;
  logic               run_saturate;
  logic               run_negative;
  logic [7:0]         run_weight;
  logic               post_valid;
  logic [15:0]        post_position;
  logic               post_saturate;
  logic               post_negative;
  logic [7:0]         post_weight;

  // peak time and weighting
  logic [15:0]        magnitude;
  logic signed [33:0] peak_time;
  logic               time_valid;
  logic signed [33:0] time_current;
  logic [7:0]         time_weight;
  logic               have_reference;
  logic signed [33:0] time_reference;
  logic signed [34:0] difference;
  logic signed [20:0] difference_clamped;
  logic               request_valid;
  logic signed [20:0] request_difference;
  logic [7:0]         request_weight;
  logic signed [31:0] weighted_sum;
  logic [9:0]         weight_sum;
  logic               lanes_done;

  // normalisation
  logic [29:0]        abs_sum;
  logic [11:0]        triple_weight;
  logic signed [33:0] local_time_next;

  assign busy        = (state != IDLE);
  assign local_ready = (state == HANDOFF);

  // holding bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pick   <= '0;
      local_frame <= '0;
      for (int i = 0; i < 4; i++) begin
        bank_position[i] <= '0;
        bank_early[i]    <= '0;
        bank_peak[i]     <= '0;
        bank_late[i]     <= '0;
        bank_weight[i]   <= '0;
      end
    end else if (capture && state == IDLE) begin
      local_frame <= capture_frame;
      for (int i = 0; i < 4; i++) begin
        bank_pick[i]     <= capture_use[i] && fit_valid[i] && (weight[8*i +: 8] != 8'd0);
        bank_position[i] <= fit_position[16*i +: 16];
        bank_early[i]    <= fit_sum_early[28*i +: 28];
        bank_peak[i]     <= fit_sum_peak[28*i +: 28];
        bank_late[i]     <= fit_sum_late[28*i +: 28];
        bank_weight[i]   <= weight[8*i +: 8];
      end
    end else if (pick) begin
      bank_pick[pick_lane] <= 1'b0;
    end
  end

  // lowest lane still to fit
  always_comb begin
    if (bank_pick[0]) begin
      pick_lane = 2'd0;
    end else if (bank_pick[1]) begin
      pick_lane = 2'd1;
    end else if (bank_pick[2]) begin
      pick_lane = 2'd2;
    end else begin
      pick_lane = 2'd3;
    end
  end

  assign lane_load      = (state == LANES) && s2_valid && (!divider_busy || divider_last);
  assign normalise_load = (state == LANES) && lanes_done && have_reference;
  assign divider_load   = lane_load || normalise_load;
  assign s2_advance     = !s2_valid || lane_load;
  assign s1_advance     = !s1_valid || s2_advance;
  assign pick           = (state == LANES) && (bank_pick != 4'd0) && s1_advance;

  // setup 1: slope and curvature
  assign early_wide = 30'(bank_early[pick_lane]);
  assign peak_wide  = 30'(bank_peak[pick_lane]);
  assign late_wide  = 30'(bank_late[pick_lane]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_n        <= '0;
      s1_d        <= '0;
      s1_position <= '0;
      s1_weight   <= '0;
    end else if (s1_advance) begin
      s1_valid <= pick;
      if (pick) begin
        s1_n        <= early_wide[28:0] - late_wide[28:0];
        s1_d        <= early_wide + late_wide - (peak_wide <<< 1);
        s1_position <= bank_position[pick_lane];
        s1_weight   <= bank_weight[pick_lane];
      end
    end
  end

  // setup 2: magnitudes, three times the divisor, saturation
  assign not_d         = ~32'(s1_d);
  assign n_plus_d      = 31'(s1_n) + 31'(s1_d);
  assign d_minus_n     = 31'(s1_d) - 31'(s1_n);
  assign saturate_next = s1_n[28] ? (d_minus_n >= 0) : (n_plus_d >= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_abs_n    <= '0;
      s2_abs_d    <= '0;
      s2_triple_d <= '0;
      s2_saturate <= 1'b0;
      s2_negative <= 1'b0;
      s2_position <= '0;
      s2_weight   <= '0;
    end else if (s2_advance) begin
      s2_valid <= s1_valid && s1_d[29];
      if (s1_valid) begin
        s2_abs_n    <= 28'(s1_n[28] ? -s1_n : s1_n);
        s2_abs_d    <= 29'(-s1_d);
        s2_triple_d <= 31'(not_d + {not_d[30:0], 1'b0} + 32'd3);
        s2_saturate <= saturate_next;
        s2_negative <= s1_n[28];
        s2_position <= s1_position;
        s2_weight   <= s1_weight;
      end
    end
  end

  // divider operands: lane offset, or the weighted sum over the weight sum
  assign abs_sum       = weighted_sum[31] ? 30'(-weighted_sum) : weighted_sum[29:0];
  assign triple_weight = {2'b00, weight_sum} + {1'b0, weight_sum, 1'b0};

  always_comb begin
    if (s2_valid) begin
      divider_remainder = {7'd0, s2_abs_n[27:5]};
      divider_dividend  = {s2_abs_n[4:0], 15'd0};
      divider_divisor   = {1'b0, s2_abs_d};
      divider_divisor3  = {1'b0, s2_triple_d};
    end else begin
      divider_remainder = {20'd0, abs_sum[29:20]};
      divider_dividend  = abs_sum[19:0];
      divider_divisor   = {20'd0, weight_sum};
      divider_divisor3  = {20'd0, triple_weight};
    end
  end

  ttp_top_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (divider_load),
    .load_remainder (divider_remainder),
    .load_dividend  (divider_dividend),
    .load_divisor   (divider_divisor),
    .load_divisor3  (divider_divisor3),
    .busy           (divider_busy),
    .last           (divider_last),
    .quotient       (quotient)
  );

  // lane in the divider, then its quotient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_position  <= '0;
      run_saturate  <= 1'b0;
      run_negative  <= 1'b0;
      run_weight    <= '0;
      post_valid    <= 1'b0;
      post_position <= '0;
      post_saturate <= 1'b0;
      post_negative <= 1'b0;
      post_weight   <= '0;
    end else begin
      if (lane_load) begin
        run_position <= s2_position;
        run_saturate <= s2_saturate;
        run_negative <= s2_negative;
        run_weight   <= s2_weight;
      end
      post_valid <= (state == LANES) && divider_last;
      if (divider_last) begin
        post_position <= run_position;
        post_saturate <= run_saturate;
        post_negative <= run_negative;
        post_weight   <= run_weight;
      end
    end
  end

  // peak time: the offset has the sign opposite to the slope
  assign magnitude = post_saturate ? 16'h8000 : quotient[15:0];
  assign peak_time = post_negative ? $signed({2'b00, post_position, 16'd0}) + $signed({18'd0, magnitude})
                                   : $signed({2'b00, post_position, 16'd0}) - $signed({18'd0, magnitude});

  // difference to the reference lane, clamped
  assign difference = 35'(time_current) - 35'(time_reference);

  always_comb begin
    if (difference > 35'sd1048575) begin
      difference_clamped = 21'sd1048575;
    end else if (difference < -35'sd1048575) begin
      difference_clamped = -21'sd1048575;
    end else begin
      difference_clamped = difference[20:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid         <= 1'b0;
      time_current       <= '0;
      time_weight        <= '0;
      have_reference     <= 1'b0;
      time_reference     <= '0;
      request_valid      <= 1'b0;
      request_difference <= '0;
      request_weight     <= '0;
    end else begin
      time_valid <= post_valid;
      if (post_valid) begin
        time_current <= peak_time;
        time_weight  <= post_weight;
      end
      if (capture && state == IDLE) begin
        have_reference <= 1'b0;
      end else if (post_valid && !have_reference) begin
        have_reference <= 1'b1;
        time_reference <= peak_time;
      end
      if (time_valid) begin
        request_valid      <= 1'b1;
        request_difference <= difference_clamped;
        request_weight     <= time_weight;
      end else if (mul_grant) begin
        request_valid <= 1'b0;
      end
    end
  end

  assign mul_request = request_valid;
  assign mul_operand = 48'(request_difference);
  assign mul_gain    = {8'd0, request_weight};

  // sums of the weighted differences and of the weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_sum <= '0;
      weight_sum   <= '0;
    end else if (capture && state == IDLE) begin
      weighted_sum <= '0;
      weight_sum   <= '0;
    end else begin
      if (mul_product_valid) begin
        weighted_sum <= weighted_sum + mul_product;
      end
      if (s2_advance && s1_valid && s1_d[29]) begin
        weight_sum <= weight_sum + 10'(s1_weight);
      end
    end
  end

  assign lanes_done = (bank_pick == 4'd0) && !s1_valid && !s2_valid && !divider_busy && !post_valid && !time_valid && !request_valid && !mul_pending;

  // local peak time
  assign local_time_next = weighted_sum[31] ? time_reference - $signed({14'd0, quotient}) : time_reference + $signed({14'd0, quotient});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      local_valid <= 1'b0;
      local_time  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= LANES;
          end
        end
        LANES: begin
          if (lanes_done) begin
            local_valid <= have_reference;
            if (have_reference) begin
              state <= NORMALISE;
            end else begin
              state <= HANDOFF;
            end
          end
        end
        NORMALISE: begin
          if (divider_last) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          local_time <= local_time_next;
          state      <= HANDOFF;
        end
        default: begin
          if (local_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
