// Row moments and normalization

module sfu_moments (
  input  logic               clk,
  input  logic               advance,
  input  logic               scan_en,
  input  logic [10:0]        step,
  input  logic [15:0]        red_max,
  input  logic [42:0]        red_s1,
  input  logic [42:0]        red_s2,
  input  logic               red_nan,
  input  logic               red_mode,
  input  logic [11:0]        desc_length,
  input  logic [3:0]         desc_pn,
  input  logic [40:0]        desc_recip_mean,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        desc_epsilon,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [70:0] product,
  output logic signed [43:0] operand_a,
  output logic signed [26:0] operand_b,
  output logic               mode,
  output logic               value_valid,
  output logic [23:0]        value_mantissa,
  output logic signed [10:0] value_exponent,
  output logic               value_zero,
  output logic signed [9:0]  unit_exponent,
  output logic [15:0]        row_max,
  output logic               row_nan,
  output logic               row_mode,
  output logic [31:0]        row_offset
);

  // Cycle 0 captures the row and starts S1*S1 from the high part of S1.
  // Cycles 1 to 3 accumulate D = N*S2*2^30 - S1*S1 exactly, cycle 4
  // normalizes D (or S), cycles 5 and 6 divide by N twice, cycle 7 adds
  // epsilon. The mean is summed at cycles 8 and 9 and shifted at cycle 10,
  // late enough that the offset holds until the row leaves at cycle 24.

  logic [42:0]        s1_q;
  logic [42:0]        s2_q;
  logic [15:0]        max_q;
  logic               nan_q;
  logic               mode_q;
  logic [11:0]        length_q;
  logic [3:0]         pn_q;
  logic [40:0]        recip_q;
  logic [24:0]        recip_n;
  logic [7:0]         eps_exponent_q;
  logic [22:0]        eps_fraction_q;
  logic signed [70:0] product_q;
  logic signed [85:0] sum_q;
  logic [23:0]        norm_mantissa_q;
  logic [6:0]         norm_position_q;
  logic               norm_zero_q;
  logic [23:0]        quotient_q;
  logic [23:0]        var_mantissa_q;
  logic signed [10:0] var_exponent_q;

  logic               capture_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               norm_clk;
  logic               quotient_clk;
  logic               var_clk;
  logic               row_clk;
  logic               offset_clk;

  logic               subtract;
  logic               shift_after;
  logic signed [85:0] term;
  logic signed [85:0] sum_base;
  logic signed [85:0] sum_next;
  logic [84:0]        magnitude;
  logic               magnitude_zero;
  logic [127:0]       norm_input;
  logic [6:0]         leading_index;
  logic [23:0]        quotient_second;
  logic [1:0]         quotient_shift;
  logic signed [10:0] var_exponent_base;
  logic signed [10:0] eps_exponent;
  logic signed [11:0] exponent_difference;
  logic               eps_present;
  logic               var_present;
  logic               var_high;
  logic [23:0]        eps_mantissa;
  logic [23:0]        high_mantissa;
  logic [23:0]        low_mantissa;
  logic signed [10:0] high_exponent;
  logic [11:0]        distance;
  logic [23:0]        low_aligned;
  logic [24:0]        mantissa_sum;
  logic [31:0]        mean;

  // Find the leading one of a 128-bit word by a tree of halves
  function automatic logic [6:0] leading_one(input logic [127:0] word);
    logic [127:0]      any;
    logic [127:0][6:0] index;
    for (int i = 0; i < 128; i++) begin
      any[i] = word[i];
      index[i] = 7'd0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = any[2*i+1] ? (index[2*i+1] | 7'(1 << (level - 1))) : index[2*i];
        any[i] = any[2*i+1] | any[2*i];
      end
    end
    return index[0];
  endfunction

  // Shift the leading one to the top and keep 24 bits
  function automatic logic [23:0] top_bits(input logic [127:0] word, input logic [6:0] index);
    return 24'((word << (~index)) >> 104);
  endfunction

  // Capture the row and its descriptor
  sfu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(advance & step[0]),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    s1_q <= red_s1;
    s2_q <= red_s2;
    max_q <= red_max;
    nan_q <= red_nan;
    mode_q <= red_mode;
    length_q <= desc_length;
    pn_q <= desc_pn;
    recip_q <= desc_recip_mean;
    eps_exponent_q <= desc_epsilon[30:23];
    eps_fraction_q <= desc_epsilon[22:0];
  end

  assign mode = mode_q;
  assign recip_n = recip_q[40:16];

  // Select the operands of the shared multiplier
  always_comb begin
    operand_a = {s1_q[42], s1_q};
    operand_b = {2'b00, recip_n};
    if (step[0]) begin
      operand_a = {red_s1[42], red_s1};
      operand_b = {{10{red_s1[42]}}, red_s1[42:26]};
    end
    if (step[1]) begin
      operand_a = {1'b0, s2_q};
      operand_b = {11'd0, length_q, 4'd0};
    end
    if (step[2]) begin
      operand_b = {1'b0, s1_q[25:0]};
    end
    if (step[5]) begin
      operand_a = {20'd0, norm_mantissa_q};
    end
    if (step[6]) begin
      operand_a = {20'd0, quotient_q};
    end
    if (step[7]) begin
      operand_b = {12'd0, recip_q[40:26]};
    end
    if (step[8]) begin
      operand_b = {1'b0, recip_q[25:0]};
    end
  end

  // Hold the partial products of D and of the mean
  sfu_clock_gate u_product_gate (
    .clk(clk),
    .enable(advance & (step[0] | step[1] | step[2] | step[7] | step[8])),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product;
  end

  // Accumulate D as ((16*N*S2 - S1*h) * 2^26) - S1*l, then the mean
  // product in the same way, or load S in softmax
  assign subtract = step[1] | step[3];
  assign shift_after = step[2] | step[8];
  assign term = 86'(product_q);
  assign sum_base = (step[1] | step[8]) ? 86'sd0 : sum_q;
  assign sum_next = sum_base + (term ^ {86{subtract}}) + 86'(subtract);

  sfu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(advance & (step[1] | step[2] | step[3] | step[8] | step[9])),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (step[3] && !mode_q) begin
      sum_q <= {43'd0, s1_q};
    end else if (shift_after) begin
      sum_q <= sum_next <<< 26;
    end else begin
      sum_q <= sum_next;
    end
  end

  // Normalize D to 24 bits. A negative D only sets the zero flag, which
  // masks the mantissa and position wherever they are used.
  assign magnitude = sum_q[84:0];
  assign magnitude_zero = sum_q[85] | (magnitude == 85'd0);
  assign norm_input = {magnitude, 43'd0};
  assign leading_index = leading_one(norm_input);

  sfu_clock_gate u_norm_gate (
    .clk(clk),
    .enable(advance & step[4]),
    .test_enable(scan_en),
    .gated_clk(norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_mantissa_q <= top_bits(norm_input, leading_index);
    norm_position_q <= leading_index - 7'd43;
    norm_zero_q <= magnitude_zero;
  end

  // Divide by N twice
  sfu_clock_gate u_quotient_gate (
    .clk(clk),
    .enable(advance & step[5]),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient_q <= product[47:24];
  end

  assign quotient_second = product[47:24];
  assign quotient_shift = quotient_second[23] ? 2'd0 : quotient_second[22] ? 2'd1 : 2'd2;
  assign var_exponent_base = 11'(norm_position_q) + 11'({max_q[7:0], 1'b0}) - 11'({pn_q, 1'b0}) - 11'sd314;

  sfu_clock_gate u_var_gate (
    .clk(clk),
    .enable(advance & step[6]),
    .test_enable(scan_en),
    .gated_clk(var_clk)
  );

  // Keep the variance exponent as w = xvar + 23
  always_ff @(posedge var_clk) begin
    var_mantissa_q <= quotient_second << quotient_shift;
    var_exponent_q <= var_exponent_base - 11'(quotient_shift);
  end

  // Add epsilon
  assign eps_present = (eps_exponent_q != 8'd0);
  assign var_present = ~norm_zero_q;
  assign eps_mantissa = {1'b1, eps_fraction_q};
  assign eps_exponent = 11'(eps_exponent_q) - 11'sd127;
  assign exponent_difference = 12'(var_exponent_q) - 12'(eps_exponent);
  assign var_high = var_present & (~eps_present | ~exponent_difference[11]);
  assign high_mantissa = var_high ? var_mantissa_q : eps_mantissa;
  assign low_mantissa = var_high ? eps_mantissa : var_mantissa_q;
  assign high_exponent = var_high ? var_exponent_q : eps_exponent;
  assign distance = var_high ? exponent_difference : -exponent_difference;
  assign low_aligned = (var_present & eps_present & (distance < 12'd24)) ? (low_mantissa >> distance[4:0]) : 24'd0;
  assign mantissa_sum = {1'b0, high_mantissa} + {1'b0, low_aligned};

  // Hand the value to the Newton unit at cycle 7
  assign value_valid = step[7];

  always_comb begin
    if (mode_q) begin
      value_mantissa = mantissa_sum[24] ? mantissa_sum[24:1] : mantissa_sum[23:0];
      value_exponent = high_exponent + 11'(mantissa_sum[24]);
      value_zero = ~var_present & ~eps_present;
    end else begin
      value_mantissa = norm_mantissa_q;
      value_exponent = 11'(norm_position_q);
      value_zero = norm_zero_q;
    end
  end

  assign unit_exponent = 10'(max_q[7:0]) - 10'sd157;

  // Load the row fields
  sfu_clock_gate u_row_gate (
    .clk(clk),
    .enable(advance & step[8]),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_max <= max_q;
    row_nan <= nan_q;
    row_mode <= mode_q;
  end

  // Form the mean floor(S1 * recip_mean / 2^(40 + pn))
  assign mean = 32'(sum_q >>> (6'd40 + 6'(pn_q)));

  sfu_clock_gate u_offset_gate (
    .clk(clk),
    .enable(advance & step[10]),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    row_offset <= mode_q ? mean : 32'd0;
  end

endmodule
