// Newton reciprocal and reciprocal square root

module sfu_newton (
  input  logic               clk,
  input  logic               advance,
  input  logic               scan_en,
  input  logic [15:8]        step,
  input  logic               mode,
  input  logic               value_valid,
  input  logic [23:0]        value_mantissa,
  input  logic signed [10:0] value_exponent,
  input  logic               value_zero,
  input  logic signed [9:0]  unit_exponent,
  output logic               seed_read,
  output logic [6:0]         seed_index,
  input  logic [15:0]        seed_data,
  input  logic [51:23]       product,
  output logic               active,
  output logic signed [43:0] operand_a,
  output logic signed [26:0] operand_b,
  output logic [24:0]        scale_y,
  output logic signed [9:0]  scale_exp
);

  // The value is m * 2^(w - 23) with m in [2^23, 2^24). Softmax takes
  // 1/S in cycles 10 to 13, layer norm 1/sqrt(v) in cycles 10 to 15, one
  // product per cycle on the shared multiplier. The seed word is read
  // in cycle 8 and arrives in cycle 9.

  localparam logic [25:0] RECIP_ONE = 26'h2000000;
  localparam logic [25:0] RSQRT_THREE = 26'h3000000;
  localparam logic [24:0] SCALE_MAX = 25'h1ffffff;

  logic [24:0]        a_q;
  logic [24:0]        y_q;
  logic [25:0]        t_q;
  logic signed [10:0] w_q;
  logic               zero_q;
  logic [6:0]         seed_index_q;
  logic signed [9:0]  exp_q;

  logic               value_clk;
  logic               exp_clk;
  logic               y_clk;
  logic               t_clk;

  logic               odd;
  logic               square;
  logic               error;
  logic               update;
  logic               final_update;
  logic [25:0]        error_base;
  logic [27:0]        estimate;
  logic [25:0]        error_next;
  logic [26:0]        y_raw;
  logic [24:0]        y_next;

  // Latch the value and issue the seed read
  assign odd = value_exponent[0];

  sfu_clock_gate u_value_gate (
    .clk(clk),
    .enable(advance & value_valid),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (mode) begin
      a_q <= odd ? {value_mantissa, 1'b0} : {1'b0, value_mantissa};
      seed_index_q <= {1'b1, odd, value_mantissa[22:18]};
    end else begin
      a_q <= {1'b0, value_mantissa};
      seed_index_q <= {2'b01, value_mantissa[22:18]};
    end
    w_q <= value_exponent;
    zero_q <= value_zero;
  end

  assign seed_read = step[8];
  assign seed_index = seed_index_q;

  // Form the scale exponent
  sfu_clock_gate u_exp_gate (
    .clk(clk),
    .enable(advance & step[8]),
    .test_enable(scan_en),
    .gated_clk(exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    if (zero_q) begin
      exp_q <= 10'sd0;
    end else if (mode) begin
      exp_q <= unit_exponent - 10'(w_q >>> 1);
    end else begin
      exp_q <= 10'sd31 - 10'(w_q);
    end
  end

  // Decode the iteration steps
  assign square = mode & (step[10] | step[13]);
  assign error = mode ? (step[11] | step[14]) : (step[10] | step[12]);
  assign update = mode ? (step[12] | step[15]) : (step[11] | step[13]);
  assign final_update = mode ? step[15] : step[13];
  assign active = |step[15:10];

  assign operand_a = error ? {19'd0, a_q} : {19'd0, y_q};
  assign operand_b = (square | (error & ~mode)) ? {2'b00, y_q} : {1'b0, t_q};

  // Form the error term e = K - a*y (or K - a*y*y), floored at zero
  assign error_base = mode ? RSQRT_THREE : RECIP_ONE;
  assign estimate = product[50:23];
  assign error_next = (estimate >= {2'b00, error_base}) ? 26'd0 : (error_base - estimate[25:0]);

  sfu_clock_gate u_t_gate (
    .clk(clk),
    .enable(advance & (square | error)),
    .test_enable(scan_en),
    .gated_clk(t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_q <= square ? product[49:24] : error_next;
  end

  // Form the new estimate y * e, capped at 25 bits
  assign y_raw = mode ? product[51:25] : product[50:24];
  assign y_next = (y_raw[26:25] != 2'b00) ? SCALE_MAX : y_raw[24:0];

  sfu_clock_gate u_y_gate (
    .clk(clk),
    .enable(advance & (step[9] | update)),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    if (step[9]) begin
      y_q <= {1'b0, seed_data, 8'd0};
    end else if (final_update && zero_q) begin
      y_q <= SCALE_MAX;
    end else begin
      y_q <= y_next;
    end
  end

  assign scale_y = y_q;
  assign scale_exp = exp_q;

endmodule
