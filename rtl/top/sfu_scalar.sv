// Scalar moments and Newton unit

module sfu_scalar
  import sfu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               scan_en,
  input  logic               red_valid,
  input  logic               red_mode,
  input  logic [15:0]        red_max,
  input  logic [42:0]        red_s1,
  input  logic [42:0]        red_s2,
  input  logic               red_nan,
  input  logic [11:0]        desc_length,
  input  logic [3:0]         desc_pn,
  input  logic [40:0]        desc_recip_mean,
  input  logic [31:0]        desc_epsilon,
  output logic               seed_read,
  output logic [6:0]         seed_index,
  input  logic [15:0]        seed_data,
  output logic               row_valid,
  output logic               row_mode,
  output logic               row_nan,
  output logic [15:0]        row_max,
  output logic [31:0]        row_offset,
  output logic [24:0]        row_scale_y,
  output logic [9:0]         row_scale_exp
);

  // A row occupies the multiplier from cycle 0 to cycle 15 and leaves at
  // cycle SCALAR_LATENCY. A new row may start SCALAR_INTERVAL cycles after
  // the previous one, so every register is rewritten no sooner than 16
  // cycles after it was loaded.

  logic [SCALAR_LATENCY:1] stage_q;
  logic [15:0]             step;
  logic                    stage_clk;

  logic signed [43:0] moments_a;
  logic signed [26:0] moments_b;
  logic signed [43:0] newton_a;
  logic signed [26:0] newton_b;
  logic               newton_active;
  logic signed [43:0] operand_a;
  logic signed [26:0] operand_b;
  logic signed [70:0] product;

  logic               mode;
  logic               value_valid;
  logic [23:0]        value_mantissa;
  logic signed [10:0] value_exponent;
  logic               value_zero;
  logic signed [9:0]  unit_exponent;
  logic signed [9:0]  scale_exp;

  // Step the row through its cycles. The gate also opens in reset, so
  // that the chain clears while advance is low.
  sfu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[SCALAR_LATENCY-1:1], red_valid};
    end
  end

  assign step = {stage_q[15:1], red_valid};
  assign row_valid = stage_q[SCALAR_LATENCY];

  sfu_moments u_moments (
    .clk(clk),
    .advance(advance),
    .scan_en(scan_en),
    .step(step[10:0]),
    .red_max(red_max),
    .red_s1(red_s1),
    .red_s2(red_s2),
    .red_nan(red_nan),
    .red_mode(red_mode),
    .desc_length(desc_length),
    .desc_pn(desc_pn),
    .desc_recip_mean(desc_recip_mean),
    .desc_epsilon(desc_epsilon),
    .product(product),
    .operand_a(moments_a),
    .operand_b(moments_b),
    .mode(mode),
    .value_valid(value_valid),
    .value_mantissa(value_mantissa),
    .value_exponent(value_exponent),
    .value_zero(value_zero),
    .unit_exponent(unit_exponent),
    .row_max(row_max),
    .row_nan(row_nan),
    .row_mode(row_mode),
    .row_offset(row_offset)
  );

  sfu_newton u_newton (
    .clk(clk),
    .advance(advance),
    .scan_en(scan_en),
    .step(step[15:8]),
    .mode(mode),
    .value_valid(value_valid),
    .value_mantissa(value_mantissa),
    .value_exponent(value_exponent),
    .value_zero(value_zero),
    .unit_exponent(unit_exponent),
    .seed_read(seed_read),
    .seed_index(seed_index),
    .seed_data(seed_data),
    .product(product[51:23]),
    .active(newton_active),
    .operand_a(newton_a),
    .operand_b(newton_b),
    .scale_y(row_scale_y),
    .scale_exp(scale_exp)
  );

  // Share one 44 x 27 signed multiplier
  assign operand_a = newton_active ? newton_a : moments_a;
  assign operand_b = newton_active ? newton_b : moments_b;
  assign product = operand_a * operand_b;

  assign row_scale_exp = scale_exp;

endmodule
