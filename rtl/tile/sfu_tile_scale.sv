// Pass 2 row scale

module sfu_tile_scale (
  input  logic        stage7_clk,
  input  logic        stage8_clk,
  input  logic [23:0] mantissa_s6,
  input  logic [9:0]  exponent_s6,
  input  logic        sign_s6,
  input  logic        zero_s6,
  input  logic [24:0] row_scale_y,
  input  logic [9:0]  row_scale_exp,
  output logic [23:0] mantissa,
  output logic [11:0] exponent,
  output logic        sign_s8,
  output logic        zero
);

  // Capture the scale beside the element
  // The operand waits here one stage, because the scale arrives six cycles after the element.
  logic [23:0] mantissa_s7;
  logic [9:0]  exponent_s7;
  logic        sign_s7;
  logic        zero_s7;
  logic [24:0] scale_y_s7;
  logic [9:0]  scale_exp_s7;

  always_ff @(posedge stage7_clk) begin
    mantissa_s7 <= mantissa_s6;
    exponent_s7 <= exponent_s6;
    sign_s7 <= sign_s6;
    zero_s7 <= zero_s6;
    scale_y_s7 <= row_scale_y;
    scale_exp_s7 <= row_scale_exp;
  end

  // Multiply by the scale
  logic [48:0] product;
  logic [11:0] base;

  assign product = {25'b0, mantissa_s7} * {24'b0, scale_y_s7};
  assign base = {{2{exponent_s7[9]}}, exponent_s7} + {{2{scale_exp_s7[9]}}, scale_exp_s7} - 12'd47;

  logic [48:0] product_s8;
  logic [11:0] base_s8;
  logic        zero_s8;

  // Register stage 8
  always_ff @(posedge stage8_clk) begin
    product_s8 <= product;
    base_s8 <= base;
    sign_s8 <= sign_s7;
    zero_s8 <= zero_s7;
  end

  // Normalize the product to 24 bits
  logic [23:0] normalized;
  logic [5:0]  count;
  logic        product_zero;

  sfu_tile_normalize #(
    .WIDTH(49),
    .KEEP_BITS(24)
  ) u_normalize (
    .value(product_s8),
    .normalized(normalized),
    .count(count),
    .zero(product_zero)
  );

  assign mantissa = normalized;
  assign exponent = base_s8 + 12'd48 - {6'b0, count};
  assign zero = zero_s8 | product_zero;

endmodule
