// Shared radix-4 divider of the fit
//
// The caller loads the upper part of the dividend as the first remainder,
// which must be below the divisor, and the lower 20 bits to shift in. Every
// cycle we compare the shifted remainder with one, two and three times the
// divisor in parallel and retire two quotient bits, so the 20-bit quotient is
// complete after 10 iterations. A new load may coincide with the last one.
module ttp_top_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [29:0] load_remainder,
  input  logic [19:0] load_dividend,
  input  logic [29:0] load_divisor,
  input  logic [31:0] load_divisor3,

  output logic        busy,
  output logic        last,
  output logic [19:0] quotient
);

  logic [3:0]  remaining;
  logic [29:0] remainder;
  logic [19:0] dividend;
  logic [29:0] divisor;
  logic [31:0] divisor3;

  // the remainder after a successful subtraction fits in 30 bits
  logic [31:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] minus1;
  logic [32:0] minus2;
  logic [32:0] minus3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [29:0] remainder_next;

  assign busy = (remaining != 4'd0);
  assign last = (remaining == 4'd1);

  // trial subtractions
  assign trial  = {remainder, dividend[19:18]};
  assign minus1 = {1'b0, trial} - {3'b000, divisor};
  assign minus2 = {1'b0, trial} - {2'b00, divisor, 1'b0};
  assign minus3 = {1'b0, trial} - {1'b0, divisor3};

  // quotient digit
  always_comb begin
    if (!minus3[32]) begin
      digit          = 2'd3;
      remainder_next = minus3[29:0];
    end else if (!minus2[32]) begin
      digit          = 2'd2;
      remainder_next = minus2[29:0];
    end else if (!minus1[32]) begin
      digit          = 2'd1;
      remainder_next = minus1[29:0];
    end else begin
      digit          = 2'd0;
      remainder_next = trial[29:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      remainder <= '0;
      dividend  <= '0;
      divisor   <= '0;
      divisor3  <= '0;
      quotient  <= '0;
    end else begin
      if (busy) begin
        quotient <= {quotient[17:0], digit};
      end
      if (load) begin
        remaining <= 4'd10;
        remainder <= load_remainder;
        dividend  <= load_dividend;
        divisor   <= load_divisor;
        divisor3  <= load_divisor3;
      end else if (busy) begin
        remaining <= remaining - 4'd1;
        remainder <= remainder_next;
        dividend  <= {dividend[17:0], 2'b00};
      end
    end
  end

endmodule
