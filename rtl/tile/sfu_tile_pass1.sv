// Pass 1 reduction lane

module sfu_tile_pass1 #(
  parameter int SEGMENTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   scan_en,
  input  logic [SEGMENTS*48-1:0] coefficients,
  input  logic                   p1_valid,
  input  logic                   p1_lane_valid,
  input  logic                   p1_first,
  input  logic                   p1_last,
  input  logic                   p1_mode,
  input  logic [15:0]            p1_x,
  output logic                   part_valid,
  output logic [15:0]            part_max,
  output logic [39:0]            part_s1,
  output logic [39:0]            part_s2,
  output logic                   part_nan,
  output logic                   part_empty
);

  logic       control_clk;
  logic [7:1] valid;
  logic [7:1] stage_enable;
  logic [7:1] stage_clk;
  logic       last_s5;
  logic       last_s6;
  logic       last_s7;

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
      part_valid <= 1'b0;
    end else begin
      valid <= {valid[6:1], p1_valid};
      part_valid <= valid[7] & last_s7;
    end
  end

  // Gate each stage clock
  // A stage loads only when a word moves into it.
  assign stage_enable = advance ? {valid[6:1], p1_valid} : 7'd0;

  for (genvar j = 1; j <= 7; j++) begin : g_stage
    sfu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[j]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[j])
    );
  end

  // Capture the lane inputs
  logic [15:0] x_s1;
  logic        first_s1;
  logic        last_s1;
  logic        lane_s1;
  logic        mode_s1;

  always_ff @(posedge stage_clk[1]) begin
    x_s1 <= p1_x;
    first_s1 <= p1_first;
    last_s1 <= p1_last;
    lane_s1 <= p1_lane_valid;
    mode_s1 <= p1_mode;
  end

  // Scale the element by log2(e)
  logic        sign_s2;
  logic [7:0]  exponent_s2;
  logic [6:0]  fraction_s2;
  logic        special_s2;
  logic [25:0] fixed_s2;
  logic        first_s2;
  logic        last_s2;
  logic        lane_s2;
  logic        mode_s2;

  sfu_tile_scaler #(
    .TAG_BITS(4)
  ) u_scaler (
    .stage_clk(stage_clk[2]),
    .x(x_s1),
    .tag({first_s1, last_s1, lane_s1, mode_s1}),
    .tag_s2({first_s2, last_s2, lane_s2, mode_s2}),
    .sign(sign_s2),
    .exponent(exponent_s2),
    .fraction(fraction_s2),
    .special(special_s2),
    .fixed(fixed_s2)
  );

  // Choose the maximum key and the layer-norm mantissa
  logic        zero_s2;
  logic [15:0] key;
  logic [7:0]  mantissa;
  logic        nan;

  assign zero_s2 = (exponent_s2 == 8'd0);
  assign key = mode_s2 ? {8'b0, (special_s2 ? 8'd0 : exponent_s2)} : fixed_s2[25:10];
  assign mantissa = (zero_s2 | special_s2) ? 8'd0 : {1'b1, fraction_s2};
  assign nan = special_s2 & (mode_s2 | ~sign_s2 | (fraction_s2 != 7'd0));

  logic [15:0] key_s3;
  logic [9:0]  fixed_fraction_s3;
  logic [7:0]  mantissa_s3;
  logic        sign_s3;
  logic        nan_s3;
  logic        first_s3;
  logic        last_s3;
  logic        lane_s3;
  logic        mode_s3;

  // Register stage 3
  always_ff @(posedge stage_clk[3]) begin
    key_s3 <= key;
    fixed_fraction_s3 <= fixed_s2[9:0];
    mantissa_s3 <= mantissa;
    sign_s3 <= sign_s2;
    nan_s3 <= nan;
    first_s3 <= first_s2;
    last_s3 <= last_s2;
    lane_s3 <= lane_s2;
    mode_s3 <= mode_s2;
  end

  // Evaluate exp2 of the fraction
  logic [15:0] power_s5;

  sfu_tile_exp2 #(
    .SEGMENTS(SEGMENTS)
  ) u_exp2 (
    .product_clk(stage_clk[4]),
    .sum_clk(stage_clk[5]),
    .coefficients(coefficients),
    .fraction(fixed_fraction_s3),
    .power(power_s5)
  );

  logic [15:0] key_s4;
  logic [7:0]  mantissa_s4;
  logic        sign_s4;
  logic        nan_s4;
  logic        first_s4;
  logic        last_s4;
  logic        lane_s4;
  logic        mode_s4;

  // Register stage 4
  always_ff @(posedge stage_clk[4]) begin
    key_s4 <= key_s3;
    mantissa_s4 <= mantissa_s3;
    sign_s4 <= sign_s3;
    nan_s4 <= nan_s3;
    first_s4 <= first_s3;
    last_s4 <= last_s3;
    lane_s4 <= lane_s3;
    mode_s4 <= mode_s3;
  end

  // Accumulate the maximum and the sums
  logic [39:0] sum;
  logic [39:0] square_sum;
  logic [15:0] maximum_s7;
  logic        have_s7;
  logic        nan_s7;
  logic        mode_s7;

  sfu_tile_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .stage5_clk(stage_clk[5]),
    .stage6_clk(stage_clk[6]),
    .stage7_clk(stage_clk[7]),
    .valid_s4(valid[4]),
    .first_s4(first_s4),
    .lane_s4(lane_s4),
    .mode_s4(mode_s4),
    .key_s4(key_s4),
    .nan_s4(nan_s4),
    .sign_s4(sign_s4),
    .mantissa_s4(mantissa_s4),
    .power_s5(power_s5),
    .valid_s6(valid[6]),
    .sum(sum),
    .square_sum(square_sum),
    .maximum_s7(maximum_s7),
    .have_s7(have_s7),
    .nan_s7(nan_s7),
    .mode_s7(mode_s7)
  );

  // Carry the last-word flag to the part registers
  always_ff @(posedge stage_clk[5]) begin
    last_s5 <= last_s4;
  end

  always_ff @(posedge stage_clk[6]) begin
    last_s6 <= last_s5;
  end

  always_ff @(posedge stage_clk[7]) begin
    last_s7 <= last_s6;
  end

  // Register the part results
  // An empty lane gives zeros.
  logic part_clk;

  sfu_clock_gate u_gate_part (
    .clk(clk),
    .enable(advance & valid[7] & last_s7),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_max <= maximum_s7;
    part_s1 <= have_s7 ? sum : 40'd0;
    part_s2 <= (have_s7 & mode_s7) ? square_sum : 40'd0;
    part_nan <= nan_s7;
    part_empty <= ~have_s7;
  end

endmodule
