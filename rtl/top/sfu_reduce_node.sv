// Reduction tree node

module sfu_reduce_node #(
  parameter int WIDTH = 40
) (
  input  logic             mode,
  input  logic [15:0]      a_max,
  input  logic [WIDTH-1:0] a_s1,
  input  logic [WIDTH-1:0] a_s2,
  input  logic             a_nan,
  input  logic             a_empty,
  input  logic [15:0]      b_max,
  input  logic [WIDTH-1:0] b_s1,
  input  logic [WIDTH-1:0] b_s2,
  input  logic             b_nan,
  input  logic             b_empty,
  output logic [15:0]      y_max,
  output logic [WIDTH:0]   y_s1,
  output logic [WIDTH:0]   y_s2,
  output logic             y_nan,
  output logic             y_empty
);

  logic signed [16:0] a_minus_b;
  logic signed [16:0] b_minus_a;
  logic               a_larger;
  logic               b_kept;
  logic [16:0]        difference;
  logic               difference_small;
  logic [5:0]         shift_s1;
  logic [5:0]         shift_s2;
  logic [WIDTH-1:0]   kept_s1;
  logic [WIDTH-1:0]   kept_s2;
  logic [WIDTH-1:0]   aligned_s1_in;
  logic [WIDTH-1:0]   aligned_s2_in;
  logic signed [WIDTH:0] kept_s1_wide;
  logic signed [WIDTH:0] aligned_s1_wide;
  logic signed [WIDTH:0] shifted_s1;
  logic signed [WIDTH:0] aligned_s1;
  logic [WIDTH:0]     aligned_s2;
  logic               kill;

  // Compare the two maxima
  assign a_minus_b = {a_max[15], a_max} - {b_max[15], b_max};
  assign b_minus_a = {b_max[15], b_max} - {a_max[15], a_max};
  assign a_larger = ~a_minus_b[16];

  // Keep the larger side unshifted, and let an empty side give way
  assign b_kept = a_empty | (~b_empty & ~a_larger);
  assign kill = a_empty | b_empty;
  assign y_max = b_kept ? b_max : a_max;
  assign kept_s1 = b_kept ? b_s1 : a_s1;
  assign kept_s2 = b_kept ? b_s2 : a_s2;
  assign aligned_s1_in = b_kept ? a_s1 : b_s1;
  assign aligned_s2_in = b_kept ? a_s2 : b_s2;

  // Saturate the shift at 63, which clears every width used here
  assign difference = a_larger ? a_minus_b : b_minus_a;
  assign difference_small = (difference[16:6] == 11'd0) & (difference[5:0] != 6'd63);
  assign shift_s1 = difference_small ? difference[5:0] : 6'd63;
  assign shift_s2 = (difference[16:5] == 12'd0) ? {difference[4:0], 1'b0} : 6'd63;

  // Align the smaller side, sign-filled in layer norm
  assign kept_s1_wide = {mode & kept_s1[WIDTH-1], kept_s1};
  assign aligned_s1_wide = {mode & aligned_s1_in[WIDTH-1], aligned_s1_in};
  assign shifted_s1 = aligned_s1_wide >>> shift_s1;
  assign aligned_s1 = kill ? '0 : shifted_s1;
  assign aligned_s2 = kill ? '0 : ({1'b0, aligned_s2_in} >> shift_s2);

  // Add
  assign y_s1 = kept_s1_wide + aligned_s1;
  assign y_s2 = {1'b0, kept_s2} + aligned_s2;
  assign y_nan = a_nan | b_nan;
  assign y_empty = a_empty & b_empty;

endmodule
