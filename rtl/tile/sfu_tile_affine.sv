// Pass 2 gamma product and beta alignment

module sfu_tile_affine (
  input  logic        stage9_clk,
  input  logic        stage10_clk,
  input  logic [23:0] mantissa_s8,
  input  logic [11:0] exponent_s8,
  input  logic        sign_s8,
  input  logic        zero_s8,
  input  logic [15:0] p2_gamma,
  input  logic [15:0] p2_beta,
  output logic        gamma_special,
  output logic        beta_special,
  output logic [35:0] sum,
  output logic [11:0] sum_exponent,
  output logic        sum_sign
);

  // Capture gamma beside the element
  logic [23:0] mantissa_s9;
  logic [11:0] exponent_s9;
  logic        sign_s9;
  logic        zero_s9;
  logic [15:0] gamma_s9;

  always_ff @(posedge stage9_clk) begin
    mantissa_s9 <= mantissa_s8;
    exponent_s9 <= exponent_s8;
    sign_s9 <= sign_s8;
    zero_s9 <= zero_s8;
    gamma_s9 <= p2_gamma;
  end

  // Multiply by gamma and keep the top bit at 31
  logic [7:0]  gamma_exponent;
  logic [31:0] product;
  logic        top;
  logic [31:0] product_mantissa;
  logic [11:0] product_exponent;

  assign gamma_exponent = gamma_s9[14:7];
  assign gamma_special = (gamma_exponent == 8'hFF);
  assign product = {24'b0, 1'b1, gamma_s9[6:0]} * {8'b0, mantissa_s9};
  assign top = product[31];
  assign product_mantissa = top ? product : {product[30:0], 1'b0};

  // Bias the exponent of bit 31
  // It is xz + (ge - 134) + 31 + 127, less one where the product was shifted up.
  assign product_exponent = exponent_s9 + {4'b0, gamma_exponent} + 12'd23 + {11'b0, top};

  logic [31:0] product_mantissa_s10;
  logic [11:0] product_exponent_s10;
  logic        product_sign_s10;
  logic        product_zero_s10;
  logic [15:0] beta_s10;

  // Register stage 10 with beta
  always_ff @(posedge stage10_clk) begin
    product_mantissa_s10 <= product_mantissa;
    product_exponent_s10 <= product_exponent;
    product_sign_s10 <= sign_s9 ^ gamma_s9[15];
    product_zero_s10 <= zero_s9 | (gamma_exponent == 8'd0);
    beta_s10 <= p2_beta;
  end

  // Order the operands by magnitude
  logic [7:0]  beta_exponent;
  logic        beta_zero;
  logic [31:0] beta_mantissa;
  logic [11:0] gap;
  logic [11:0] gap_reverse;
  logic        product_larger;
  logic        product_reference;
  logic [31:0] reference;
  logic [31:0] other;
  logic [11:0] distance;
  logic [5:0]  distance_clamped;

  assign beta_exponent = beta_s10[14:7];
  assign beta_special = (beta_exponent == 8'hFF);
  assign beta_zero = (beta_exponent == 8'd0);
  assign beta_mantissa = {1'b1, beta_s10[6:0], 24'b0};
  assign gap = product_exponent_s10 - {4'b0, beta_exponent};
  assign gap_reverse = {4'b0, beta_exponent} - product_exponent_s10;
  assign product_larger = ~gap[11] & ((gap != 12'd0) | (product_mantissa_s10[31:24] >= beta_mantissa[31:24]));
  assign product_reference = beta_zero | (~product_zero_s10 & product_larger);
  assign reference = product_reference ? (product_zero_s10 ? 32'd0 : product_mantissa_s10) : beta_mantissa;
  assign other = product_reference ? (beta_zero ? 32'd0 : beta_mantissa) : (product_zero_s10 ? 32'd0 : product_mantissa_s10);
  assign distance = product_reference ? gap : gap_reverse;
  assign distance_clamped = (distance[11] | (distance > 12'd35)) ? 6'd35 : distance[5:0];

  // Align the smaller operand
  // Bits shifted below the window fold into its lowest bit, which keeps the rounding exact.
  logic [69:0] aligned_full;
  logic        sticky;
  logic [34:0] aligned;
  logic [35:0] reference_window;
  logic [35:0] other_window;

  assign aligned_full = {other, 38'b0} >> distance_clamped;
  assign sticky = (aligned_full[34:0] != 35'd0);
  assign aligned = {aligned_full[69:36], aligned_full[35] | sticky};
  assign reference_window = {1'b0, reference, 3'b000};
  assign other_window = {1'b0, aligned};

  // Add or subtract the magnitudes
  assign sum = (product_sign_s10 ^ beta_s10[15]) ? (reference_window - other_window) : (reference_window + other_window);
  assign sum_exponent = product_reference ? product_exponent_s10 : {4'b0, beta_exponent};
  assign sum_sign = product_reference ? product_sign_s10 : beta_s10[15];

endmodule
