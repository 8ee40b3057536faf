// Pass 2 rounding to BF16

module sfu_tile_round (
  input  logic        stage11_clk,
  input  logic [35:0] sum_s10,
  input  logic [11:0] sum_exponent_s10,
  input  logic        sum_sign_s10,
  output logic [15:0] result
);

  logic [35:0] sum_s11;
  logic [11:0] sum_exponent_s11;
  logic        sign_s11;

  // Register stage 11
  always_ff @(posedge stage11_clk) begin
    sum_s11 <= sum_s10;
    sum_exponent_s11 <= sum_exponent_s10;
    sign_s11 <= sum_sign_s10;
  end

  // Normalize the exact sum
  // The leading one is implied, so bit 35 is not read
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] normalized;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]  count;
  logic        sum_zero;

  sfu_tile_normalize #(
    .WIDTH(36)
  ) u_normalize (
    .value(sum_s11),
    .normalized(normalized),
    .count(count),
    .zero(sum_zero)
  );

  // Round to nearest even on eight significant bits
  logic       round_bit;
  logic       sticky;
  logic       round_up;
  logic [6:0] mantissa;
  logic       carry;

  assign round_bit = normalized[27];
  assign sticky = (normalized[26:0] != 27'd0);
  assign round_up = round_bit & (sticky | normalized[28]);
  assign mantissa = normalized[34:28] + {6'b0, round_up};
  assign carry = round_up & (normalized[34:28] == 7'h7F);

  // Bias the exponent of the leading bit
  // Bit 35 stands one place above the top bit of the larger operand.
  logic [11:0] biased;

  assign biased = sum_exponent_s11 + 12'd1 - {6'b0, count} + {11'b0, carry};

  // Pack with flush to zero and overflow
  always_comb begin
    if (sum_zero) begin
      result = 16'h0000;
    end else if (biased[11] | (biased == 12'd0)) begin
      result = {sign_s11, 15'b0};
    end else if (biased >= 12'd255) begin
      result = {sign_s11, 8'hFF, 7'b0};
    end else begin
      result = {sign_s11, biased[7:0], mantissa};
    end
  end

endmodule
