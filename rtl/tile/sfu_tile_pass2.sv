// Pass 2 normalization lane

module sfu_tile_pass2 #(
  parameter int SEGMENTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   scan_en,
  input  logic [SEGMENTS*48-1:0] coefficients,
  input  logic                   p2_valid,
  input  logic                   p2_lane_valid,
  input  logic                   p2_mode,
  input  logic                   p2_nan,
  input  logic [15:0]            p2_x,
  input  logic [15:0]            row_max,
  input  logic [31:0]            row_offset,
  input  logic [24:0]            row_scale_y,
  input  logic [9:0]             row_scale_exp,
  input  logic [15:0]            p2_gamma,
  input  logic [15:0]            p2_beta,
  output logic                   y_valid,
  output logic [15:0]            y_data
);

  localparam logic [15:0] QUIET_NAN = 16'h7FC0;

  logic        control_clk;
  logic [11:1] valid;
  logic [12:1] stage_enable;
  logic [12:1] stage_clk;

  // Pipe the word valid bits
  // This gate also opens in reset, so the bits clear whatever advance does.
  sfu_clock_gate u_gate_control (
    .clk(clk),
    .enable(advance | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid <= '0;
      y_valid <= 1'b0;
    end else begin
      valid <= {valid[10:1], p2_valid};
      y_valid <= valid[11];
    end
  end

  // Gate each stage clock
  // A stage loads only when a word moves into it.
  assign stage_enable = advance ? {valid[11:1], p2_valid} : 12'd0;

  for (genvar j = 1; j <= 12; j++) begin : g_stage
    sfu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[j]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[j])
    );
  end

  // Capture the lane inputs
  logic [15:0] x_s1;
  logic        lane_s1;
  logic        mode_s1;
  logic        nan_s1;

  always_ff @(posedge stage_clk[1]) begin
    x_s1 <= p2_x;
    lane_s1 <= p2_lane_valid;
    mode_s1 <= p2_mode;
    nan_s1 <= p2_nan;
  end

  // Decide the forced results
  // Invalid lanes give +0 and NaN rows the quiet NaN, without the arithmetic.
  logic        forced;
  logic        forced_nan;

  assign forced = ~lane_s1 | nan_s1;
  assign forced_nan = lane_s1;

  // Scale the element by log2(e)
  logic        sign_s2;
  logic [7:0]  exponent_s2;
  logic [6:0]  fraction_s2;
  // Leave the special flag unread, since a NaN row arrives flagged
  // verilator lint_off UNUSEDSIGNAL
  logic        special_s2;
  // verilator lint_on UNUSEDSIGNAL
  logic [25:0] fixed_s2;
  logic        forced_s [2:11];
  logic        forced_nan_s [2:11];

  sfu_tile_scaler #(
    .TAG_BITS(2)
  ) u_scaler (
    .stage_clk(stage_clk[2]),
    .x(x_s1),
    .tag({forced, forced_nan}),
    .tag_s2({forced_s[2], forced_nan_s[2]}),
    .sign(sign_s2),
    .exponent(exponent_s2),
    .fraction(fraction_s2),
    .special(special_s2),
    .fixed(fixed_s2)
  );

  // Form the operand v
  logic [23:0] mantissa_s6;
  logic [9:0]  exponent_s6;
  logic        sign_s6;
  logic        zero_s6;

  sfu_tile_operand #(
    .SEGMENTS(SEGMENTS)
  ) u_operand (
    .stage_clk(stage_clk[6:2]),
    .coefficients(coefficients),
    .mode_s1(mode_s1),
    .sign_s2(sign_s2),
    .exponent_s2(exponent_s2),
    .fraction_s2(fraction_s2),
    .fixed_s2(fixed_s2),
    .row_max(row_max),
    .row_offset(row_offset),
    .mantissa_s6(mantissa_s6),
    .exponent_s6(exponent_s6),
    .sign_s6(sign_s6),
    .zero_s6(zero_s6)
  );

  // Apply the row scale
  logic [23:0] scaled_mantissa;
  logic [11:0] scaled_exponent;
  logic        scaled_sign;
  logic        scaled_zero;

  sfu_tile_scale u_scale (
    .stage7_clk(stage_clk[7]),
    .stage8_clk(stage_clk[8]),
    .mantissa_s6(mantissa_s6),
    .exponent_s6(exponent_s6),
    .sign_s6(sign_s6),
    .zero_s6(zero_s6),
    .row_scale_y(row_scale_y),
    .row_scale_exp(row_scale_exp),
    .mantissa(scaled_mantissa),
    .exponent(scaled_exponent),
    .sign_s8(scaled_sign),
    .zero(scaled_zero)
  );

  // Apply gamma and align beta
  logic        gamma_special;
  logic        beta_special;
  logic [35:0] sum;
  logic [11:0] sum_exponent;
  logic        sum_sign;

  sfu_tile_affine u_affine (
    .stage9_clk(stage_clk[9]),
    .stage10_clk(stage_clk[10]),
    .mantissa_s8(scaled_mantissa),
    .exponent_s8(scaled_exponent),
    .sign_s8(scaled_sign),
    .zero_s8(scaled_zero),
    .p2_gamma(p2_gamma),
    .p2_beta(p2_beta),
    .gamma_special(gamma_special),
    .beta_special(beta_special),
    .sum(sum),
    .sum_exponent(sum_exponent),
    .sum_sign(sum_sign)
  );

  // Round to BF16
  logic [15:0] result;

  sfu_tile_round u_round (
    .stage11_clk(stage_clk[11]),
    .sum_s10(sum),
    .sum_exponent_s10(sum_exponent),
    .sum_sign_s10(sum_sign),
    .result(result)
  );

  // Carry the forced results
  // A gamma or beta that is infinite or NaN forces the quiet NaN on the way.
  for (genvar j = 3; j <= 11; j++) begin : g_forced
    logic        forced_in;
    logic        forced_nan_in;
    logic        forced_q;
    logic        forced_nan_q;

    if (j == 10) begin : g_gamma
      assign forced_in = forced_s[j-1] | gamma_special;
      assign forced_nan_in = forced_s[j-1] ? forced_nan_s[j-1] : 1'b1;
    end else if (j == 11) begin : g_beta
      assign forced_in = forced_s[j-1] | beta_special;
      assign forced_nan_in = forced_s[j-1] ? forced_nan_s[j-1] : 1'b1;
    end else begin : g_carry
      assign forced_in = forced_s[j-1];
      assign forced_nan_in = forced_nan_s[j-1];
    end

    always_ff @(posedge stage_clk[j]) begin
      forced_q <= forced_in;
      forced_nan_q <= forced_nan_in;
    end

    assign forced_s[j] = forced_q;
    assign forced_nan_s[j] = forced_nan_q;
  end

  // Register the result
  always_ff @(posedge stage_clk[12]) begin
    y_data <= forced_s[11] ? (forced_nan_s[11] ? QUIET_NAN : 16'h0000) : result;
  end

endmodule
