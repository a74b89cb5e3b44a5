// Scaling and peak search at the end of a window.
// Each sum is shifted right by SUM_SHIFT and saturated to 20 bits, then a
// tree of comparisons finds the lowest lag with the largest scaled sum. The
// tree has room for eight lags, unused leaves never win, and a tie keeps the
// lower lag. It takes three cycles from sums_ready to peak_ready.
module ttp_lane_peak #(
  parameter int LAGS = ttp_lane_pkg::LAGS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sums_ready,
  input  logic [LAGS-1:0][36:0] sums,
  input  logic [4:0]            sum_shift,
  output logic [LAGS-1:0][19:0] scaled,
  output logic                  peak_ready,
  output logic [3:0]            peak_lag,
  output logic                  peak_edge,
  output logic                  active
);

  logic               scaled_ready;
  logic               half_ready;
  logic signed [19:0] leaf_value [8];
  logic               leaf_used  [8];
  logic [3:0][19:0]   half_value;
  logic [3:0][2:0]    half_lag;
  logic               half_used  [4];
  logic signed [19:0] quarter_value [2];
  logic [2:0]         quarter_lag   [2];
  logic               quarter_used  [2];
  logic               take_right;
  logic [2:0]         winner;

  function automatic logic [19:0] saturate(input logic signed [36:0] value, input logic [4:0] shift);
    logic signed [36:0] shifted;
    shifted = value >>> shift;
    if (shifted > 37'sd524287) begin
      return 20'h7ffff;
    end else if (shifted < -37'sd524288) begin
      return 20'h80000;
    end
    return shifted[19:0];
  endfunction

  // scale
  always_ff @(posedge clk) begin
    if (sums_ready) begin
      for (int j = 0; j < LAGS; j++) begin
        scaled[j] <= saturate($signed(sums[j]), sum_shift);
      end
    end
  end

  // first level of the tree
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      leaf_value[j] = (j < LAGS) ? $signed(scaled[j % LAGS]) : 20'sd0;
      leaf_used[j]  = (j < LAGS);
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_ready) begin
      for (int i = 0; i < 4; i++) begin
        if (leaf_used[2*i+1] && (!leaf_used[2*i] || leaf_value[2*i+1] > leaf_value[2*i])) begin
          half_value[i] <= leaf_value[2*i+1];
          half_lag[i]   <= 3'(2*i+1);
        end else begin
          half_value[i] <= leaf_value[2*i];
          half_lag[i]   <= 3'(2*i);
        end
      end
    end
  end

  // last two levels
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      half_used[i] = (2 * i < LAGS);
    end
    for (int i = 0; i < 2; i++) begin
      if (half_used[2*i+1] && (!half_used[2*i] || $signed(half_value[2*i+1]) > $signed(half_value[2*i]))) begin
        quarter_value[i] = half_value[2*i+1];
        quarter_lag[i]   = half_lag[2*i+1];
      end else begin
        quarter_value[i] = half_value[2*i];
        quarter_lag[i]   = half_lag[2*i];
      end
      quarter_used[i] = half_used[2*i];
    end
    take_right = quarter_used[1] && (!quarter_used[0] || quarter_value[1] > quarter_value[0]);
    winner     = take_right ? quarter_lag[1] : quarter_lag[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_ready <= 1'b0;
      half_ready   <= 1'b0;
      peak_ready   <= 1'b0;
      peak_lag     <= '0;
      peak_edge    <= 1'b0;
    end else begin
      scaled_ready <= sums_ready;
      half_ready   <= scaled_ready;
      peak_ready   <= half_ready;
      if (half_ready) begin
        peak_lag  <= {1'b0, winner};
        peak_edge <= (winner == 3'd0) | (winner == 3'(LAGS - 1));
      end
    end
  end

  assign active = scaled_ready | half_ready | peak_ready;

endmodule
