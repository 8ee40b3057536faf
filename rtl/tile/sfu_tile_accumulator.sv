// Pass 1 running maximum and block-floating sums

module sfu_tile_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        stage5_clk,
  input  logic        stage6_clk,
  input  logic        stage7_clk,
  input  logic        valid_s4,
  input  logic        first_s4,
  input  logic        lane_s4,
  input  logic        mode_s4,
  input  logic [15:0] key_s4,
  input  logic        nan_s4,
  input  logic        sign_s4,
  input  logic [7:0]  mantissa_s4,
  input  logic [15:0] power_s5,
  input  logic        valid_s6,
  output logic [39:0] sum,
  output logic [39:0] square_sum,
  output logic [15:0] maximum_s7,
  output logic        have_s7,
  output logic        nan_s7,
  output logic        mode_s7
);

  logic        maximum_clk;
  logic [15:0] maximum;
  logic        row_clk;
  logic        have;
  logic        row_nan;
  logic        fresh;
  logic [16:0] rise_full;
  logic [16:0] fall_full;
  logic        rising;
  logic        take_key;
  logic [5:0]  rise;
  logic [5:0]  rise_twice;
  logic [5:0]  fall;
  logic [5:0]  amount_sum;
  logic [5:0]  amount_square;
  logic [5:0]  distance;
  logic [15:0] maximum_next;
  logic        have_next;
  logic        nan_next;
  logic [15:0] row_maximum;

  // Compare the element with the running maximum
  assign fresh = first_s4 | ~have;
  assign rise_full = {key_s4[15], key_s4} - {maximum[15], maximum};
  assign fall_full = {maximum[15], maximum} - {key_s4[15], key_s4};
  assign rising = fall_full[16];
  assign take_key = fresh | rising;

  // Saturate the shift amounts
  // Any amount above 40 clears a 40-bit sum, so 63 stands for all of them.
  assign rise = (rise_full[16:6] != '0) ? 6'd63 : rise_full[5:0];
  assign rise_twice = (rise_full[16:5] != '0) ? 6'd63 : {rise_full[4:0], 1'b0};
  assign fall = (fall_full[16:6] != '0) ? 6'd63 : fall_full[5:0];

  // Start a fresh row by shifting the old sums out
  assign amount_sum = fresh ? 6'd63 : (rising ? rise : 6'd0);
  assign amount_square = fresh ? 6'd63 : (rising ? rise_twice : 6'd0);
  assign distance = take_key ? 6'd0 : fall;
  assign maximum_next = take_key ? key_s4 : maximum;

  // Update the maximum on valid elements
  sfu_clock_gate u_gate_maximum (
    .clk(clk),
    .enable(advance & valid_s4 & lane_s4),
    .test_enable(scan_en),
    .gated_clk(maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    maximum <= maximum_next;
  end

  // Track the row state of this lane
  assign have_next = (~first_s4 & have) | lane_s4;
  assign nan_next = (~first_s4 & row_nan) | (lane_s4 & nan_s4);

  sfu_clock_gate u_gate_row (
    .clk(clk),
    .enable((advance & valid_s4) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      have <= 1'b0;
      row_nan <= 1'b0;
    end else begin
      have <= have_next;
      row_nan <= nan_next;
    end
  end

  // Keep the maximum as it stands after this word
  always_comb begin
    if (!have_next) begin
      row_maximum = '0;
    end else if (lane_s4) begin
      row_maximum = maximum_next;
    end else begin
      row_maximum = maximum;
    end
  end

  // Register stage 5
  logic        lane_s5;
  logic        mode_s5;
  logic        sign_s5;
  logic [7:0]  mantissa_s5;
  logic [5:0]  distance_s5;
  logic [5:0]  amount_sum_s5;
  logic [5:0]  amount_square_s5;
  logic        fresh_s5;
  logic [15:0] maximum_s5;
  logic        have_s5;
  logic        nan_s5;

  always_ff @(posedge stage5_clk) begin
    lane_s5 <= lane_s4;
    mode_s5 <= mode_s4;
    sign_s5 <= sign_s4;
    mantissa_s5 <= mantissa_s4;
    distance_s5 <= distance;
    amount_sum_s5 <= amount_sum;
    amount_square_s5 <= amount_square;
    fresh_s5 <= fresh;
    maximum_s5 <= row_maximum;
    have_s5 <= have_next;
    nan_s5 <= nan_next;
  end

  // Align the contribution to the new maximum
  logic [31:0] operand;
  logic [31:0] aligned;
  logic [39:0] addend_sum;
  logic [15:0] mantissa_square;
  logic [31:0] addend_square;

  assign operand = mode_s5 ? {1'b0, mantissa_s5, 23'b0} : {power_s5, 16'b0};
  assign aligned = distance_s5[5] ? 32'd0 : (operand >> distance_s5[4:0]);
  assign addend_sum = (mode_s5 & sign_s5) ? (40'd0 - {8'b0, aligned}) : {8'b0, aligned};

  assign mantissa_square = {8'b0, mantissa_s5} * {8'b0, mantissa_s5};
  assign addend_square = (distance_s5[5:4] != 2'b00) ? 32'd0 : ({mantissa_square, 16'b0} >> {distance_s5[3:0], 1'b0});

  // Register stage 6
  logic        lane_s6;
  logic        mode_s6;
  logic        fill_s6;
  logic [39:0] addend_sum_s6;
  logic [31:0] addend_square_s6;
  logic [5:0]  amount_sum_s6;
  logic [5:0]  amount_square_s6;
  logic [15:0] maximum_s6;
  logic        have_s6;
  logic        nan_s6;

  always_ff @(posedge stage6_clk) begin
    lane_s6 <= lane_s5;
    mode_s6 <= mode_s5;
    fill_s6 <= mode_s5 & ~fresh_s5;
    addend_sum_s6 <= addend_sum;
    addend_square_s6 <= addend_square;
    amount_sum_s6 <= amount_sum_s5;
    amount_square_s6 <= amount_square_s5;
    maximum_s6 <= maximum_s5;
    have_s6 <= have_s5;
    nan_s6 <= nan_s5;
  end

  // Shift and add in one cycle
  // Stages 4 and 5 prepare the amounts and the aligned addends, so the loop holds only the shift by the rise and the add.
  logic        sum_clk;
  logic        square_clk;
  logic [40:0] sum_extended;
  logic [39:0] sum_shifted;
  logic [39:0] sum_next;
  logic [39:0] square_next;

  assign sum_extended = {fill_s6 & sum[39], sum};
  assign sum_shifted = 40'($signed(sum_extended) >>> amount_sum_s6);
  assign sum_next = sum_shifted + addend_sum_s6;
  assign square_next = (square_sum >> amount_square_s6) + {8'b0, addend_square_s6};

  sfu_clock_gate u_gate_sum (
    .clk(clk),
    .enable(advance & valid_s6 & lane_s6),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  sfu_clock_gate u_gate_square (
    .clk(clk),
    .enable(advance & valid_s6 & lane_s6 & mode_s6),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_sum <= square_next;
  end

  // Carry the row state beside the sums
  always_ff @(posedge stage7_clk) begin
    maximum_s7 <= maximum_s6;
    have_s7 <= have_s6;
    nan_s7 <= nan_s6;
    mode_s7 <= mode_s6;
  end

endmodule
