// Lane tile

module sfu_tile #(
  parameter int EXP2_SEGMENTS = sfu_pkg::EXP2_SEGMENTS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,
  input  logic        p1_valid,
  input  logic        p1_lane_valid,
  input  logic        p1_first,
  input  logic        p1_last,
  input  logic        p1_mode,
  input  logic [15:0] p1_x,
  output logic        part_valid,
  output logic [15:0] part_max,
  output logic [39:0] part_s1,
  output logic [39:0] part_s2,
  output logic        part_nan,
  output logic        part_empty,
  input  logic        p2_valid,
  input  logic        p2_lane_valid,
  input  logic        p2_mode,
  input  logic        p2_nan,
  input  logic [15:0] p2_x,
  input  logic [15:0] row_max,
  input  logic [31:0] row_offset,
  input  logic [24:0] row_scale_y,
  input  logic [9:0]  row_scale_exp,
  input  logic [15:0] p2_gamma,
  input  logic [15:0] p2_beta,
  output logic        y_valid,
  output logic [15:0] y_data,
  input  logic        coef_valid,
  input  logic [4:0]  coef_index,
  input  logic [47:0] coef_data
);

  logic [EXP2_SEGMENTS*48-1:0] coefficients;

  // Tie the scan outputs
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // Hold the coefficient copy
  // The loader writes it whatever advance does.
  sfu_tile_coef #(
    .SEGMENTS(EXP2_SEGMENTS)
  ) u_coef (
    .clk(clk),
    .scan_en(scan_en),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data),
    .coefficients(coefficients)
  );

  // Reduce in pass 1
  sfu_tile_pass1 #(
    .SEGMENTS(EXP2_SEGMENTS)
  ) u_pass1 (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .coefficients(coefficients),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x),
    .part_valid(part_valid),
    .part_max(part_max),
    .part_s1(part_s1),
    .part_s2(part_s2),
    .part_nan(part_nan),
    .part_empty(part_empty)
  );

  // Normalize in pass 2
  sfu_tile_pass2 #(
    .SEGMENTS(EXP2_SEGMENTS)
  ) u_pass2 (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .coefficients(coefficients),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x),
    .row_max(row_max),
    .row_offset(row_offset),
    .row_scale_y(row_scale_y),
    .row_scale_exp(row_scale_exp),
    .p2_gamma(p2_gamma),
    .p2_beta(p2_beta),
    .y_valid(y_valid),
    .y_data(y_data)
  );

endmodule
