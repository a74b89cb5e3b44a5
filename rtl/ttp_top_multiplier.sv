// Shared multiplier of the fit and the loop
//
// A signed 48-bit operand is multiplied by an unsigned 16-bit gain over three
// register stages: operands, four partial products of one gain nibble each,
// and their sum. The loop issues at fixed phases of its update and always
// wins, so the fit issues only in a cycle the loop leaves free and finds its
// products by the tag that travels with them.
module ttp_top_multiplier (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               loop_issue,
  input  logic signed [47:0] loop_operand,
  input  logic [15:0]        loop_gain,

  input  logic               fit_request,
  input  logic signed [47:0] fit_operand,
  input  logic [15:0]        fit_gain,
  output logic               fit_grant,

  output logic               fit_product_valid,
  output logic               fit_pending,
  output logic signed [63:0] product
);

  logic               operand_fit;
  logic signed [47:0] operand;
  logic [15:0]        gain;
  logic               partial_fit;
  logic signed [52:0] partial [4];
  logic               product_fit;

  logic signed [63:0] partial_wide [4];

  assign fit_grant = fit_request && !loop_issue;

  // operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_fit <= 1'b0;
      operand     <= '0;
      gain        <= '0;
    end else begin
      operand_fit <= fit_grant;
      if (loop_issue) begin
        operand <= loop_operand;
        gain    <= loop_gain;
      end else if (fit_request) begin
        operand <= fit_operand;
        gain    <= fit_gain;
      end
    end
  end

  // partial products, one gain nibble each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_fit <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        partial[i] <= '0;
      end
    end else begin
      partial_fit <= operand_fit;
      for (int i = 0; i < 4; i++) begin
        partial[i] <= operand * $signed({1'b0, gain[4*i +: 4]});
      end
    end
  end

  // sum of the partial products
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      partial_wide[i] = 64'(partial[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_fit <= 1'b0;
      product     <= '0;
    end else begin
      product_fit <= partial_fit;
      product     <= partial_wide[0] + (partial_wide[1] <<< 4) + (partial_wide[2] <<< 8) + (partial_wide[3] <<< 12);
    end
  end

  assign fit_product_valid = product_fit;
  assign fit_pending       = operand_fit || partial_fit || product_fit;

endmodule
