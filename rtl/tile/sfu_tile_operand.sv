// Pass 2 operand

module sfu_tile_operand #(
  parameter int SEGMENTS = 16
) (
  input  logic [6:2]             stage_clk,
  input  logic [SEGMENTS*48-1:0] coefficients,
  input  logic                   mode_s1,
  input  logic                   sign_s2,
  input  logic [7:0]             exponent_s2,
  input  logic [6:0]             fraction_s2,
  input  logic [25:0]            fixed_s2,
  input  logic [15:0]            row_max,
  input  logic [31:0]            row_offset,
  output logic [23:0]            mantissa_s6,
  output logic [9:0]             exponent_s6,
  output logic                   sign_s6,
  output logic                   zero_s6
);

  // Capture the row maximum beside the element
  logic [15:0] row_max_s2;
  logic        mode_s2;

  always_ff @(posedge stage_clk[2]) begin
    row_max_s2 <= row_max;
    mode_s2 <= mode_s1;
  end

  // Measure the softmax distance below the maximum
  logic [15:0] integer_part;
  logic [16:0] lead_full;
  logic [7:0]  lead;

  assign integer_part = fixed_s2[25:10];
  assign lead_full = {row_max_s2[15], row_max_s2} - {integer_part[15], integer_part};

  always_comb begin
    if (lead_full[16]) begin
      lead = 8'd0;
    end else if (lead_full[15:8] != 8'd0) begin
      lead = 8'd255;
    end else begin
      lead = lead_full[7:0];
    end
  end

  // Align the layer-norm element to the row exponent
  logic [7:0]  spread;
  logic [7:0]  element_mantissa;
  logic [30:0] element_magnitude;
  logic [31:0] element;
  logic [31:0] value;

  assign spread = row_max_s2[7:0] - exponent_s2;
  assign element_mantissa = (exponent_s2 == 8'd0) ? 8'd0 : {1'b1, fraction_s2};
  assign element_magnitude = (spread > 8'd30) ? 31'd0 : ({element_mantissa, 23'b0} >> spread[4:0]);
  assign element = sign_s2 ? (32'd0 - {1'b0, element_magnitude}) : {1'b0, element_magnitude};

  // Share one register between the modes
  // Layer norm keeps the aligned element, softmax the distance and the fraction.
  assign value = mode_s2 ? element : {14'b0, lead, fixed_s2[9:0]};

  logic [31:0] value_s3;
  logic        mode_s3;
  logic [31:0] row_offset_s3;

  // Register stage 3 with the row offset
  always_ff @(posedge stage_clk[3]) begin
    value_s3 <= value;
    mode_s3 <= mode_s2;
    row_offset_s3 <= row_offset;
  end

  // Evaluate exp2 of the fraction
  logic [15:0] power_s5;

  sfu_tile_exp2 #(
    .SEGMENTS(SEGMENTS)
  ) u_exp2 (
    .product_clk(stage_clk[4]),
    .sum_clk(stage_clk[5]),
    .coefficients(coefficients),
    .fraction(value_s3[9:0]),
    .power(power_s5)
  );

  // Subtract the row mean
  logic [33:0] difference;
  logic [33:0] value_s4;
  logic        mode_s4;

  assign difference = {{2{value_s3[31]}}, value_s3} - {{2{row_offset_s3[31]}}, row_offset_s3};

  always_ff @(posedge stage_clk[4]) begin
    value_s4 <= mode_s3 ? difference : {26'b0, value_s3[17:10]};
    mode_s4 <= mode_s3;
  end

  // Take the magnitude
  logic        negative;
  logic [33:0] magnitude;
  logic [34:0] value_s5;
  logic        mode_s5;

  assign negative = value_s4[33];
  assign magnitude = negative ? (34'd0 - value_s4) : value_s4;

  always_ff @(posedge stage_clk[5]) begin
    value_s5 <= mode_s4 ? {negative, magnitude} : {27'b0, value_s4[7:0]};
    mode_s5 <= mode_s4;
  end

  // Normalize to a 24-bit mantissa
  logic [23:0] normalized;
  logic [5:0]  count;
  logic        magnitude_zero;

  sfu_tile_normalize #(
    .WIDTH(34),
    .KEEP_BITS(24)
  ) u_normalize (
    .value(value_s5[33:0]),
    .normalized(normalized),
    .count(count),
    .zero(magnitude_zero)
  );

  // Select the mantissa and exponent of the mode
  always_ff @(posedge stage_clk[6]) begin
    if (mode_s5) begin
      mantissa_s6 <= normalized;
      exponent_s6 <= 10'd10 - {4'b0, count};
      sign_s6 <= value_s5[34];
      zero_s6 <= magnitude_zero;
    end else begin
      mantissa_s6 <= {power_s5, 8'b0};
      exponent_s6 <= 10'h3E9 - {2'b0, value_s5[7:0]};
      sign_s6 <= 1'b0;
      zero_s6 <= (power_s5 == 16'd0);
    end
  end

endmodule
