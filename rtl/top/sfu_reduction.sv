// Cross-tile reduction

module sfu_reduction (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             scan_en,
  input  logic             part_valid,
  input  logic             mode,
  input  logic [7:0][15:0] part_max,
  input  logic [7:0][39:0] part_s1,
  input  logic [7:0][39:0] part_s2,
  input  logic [7:0]       part_nan,
  input  logic [7:0]       part_empty,
  output logic             red_valid,
  output logic             red_mode,
  output logic [15:0]      red_max,
  output logic [42:0]      red_s1,
  output logic [42:0]      red_s2,
  output logic             red_nan
);

  // Two node units serve the seven nodes of the tree. The tiles' results
  // are first captured beside the units, because the tiles stand up to two
  // tile widths away. Cycle 1 then forms (0,1) and (2,3), cycle 2 (4,5)
  // and (6,7), cycle 3 the second level and cycle 4 the root. The units
  // are busy for four cycles after the capture, so part_valid pulses must
  // be at least five advancing cycles apart.

  logic        level1_q;
  logic        level2_q;
  logic        level3_q;
  logic        level4_q;
  logic        valid_q;
  logic        mode_q;

  logic [15:0] root_max_q;
  logic [42:0] root_s1_q;
  logic [42:0] root_s2_q;
  logic        root_nan_q;
  logic        root_empty_q;
  logic [15:0] upper_max_q;
  logic [41:0] upper_s1_q;
  logic [41:0] upper_s2_q;
  logic        upper_nan_q;
  logic        upper_empty_q;
  logic [15:0] pair45_max_q;
  logic [40:0] pair45_s1_q;
  logic [40:0] pair45_s2_q;
  logic        pair45_nan_q;
  logic        pair45_empty_q;
  logic [15:0] pair67_max_q;
  logic [40:0] pair67_s1_q;
  logic [40:0] pair67_s2_q;
  logic        pair67_nan_q;
  logic        pair67_empty_q;
  logic [15:0] odd_max_q [4];
  logic [40:0] odd_s1_q [4];
  logic [40:0] odd_s2_q [4];
  logic [3:0]  odd_nan_q;
  logic [3:0]  odd_empty_q;

  logic [15:0] first_a_max;
  logic [41:0] first_a_s1;
  logic [41:0] first_a_s2;
  logic        first_a_nan;
  logic        first_a_empty;
  logic [15:0] first_b_max;
  logic [41:0] first_b_s1;
  logic [41:0] first_b_s2;
  logic        first_b_nan;
  logic        first_b_empty;
  logic [15:0] first_max;
  logic [42:0] first_s1;
  logic [42:0] first_s2;
  logic        first_nan;
  logic        first_empty;

  logic [15:0] second_a_max;
  logic [40:0] second_a_s1;
  logic [40:0] second_a_s2;
  logic        second_a_nan;
  logic        second_a_empty;
  logic [15:0] second_b_max;
  logic [40:0] second_b_s1;
  logic [40:0] second_b_s2;
  logic        second_b_nan;
  logic        second_b_empty;
  logic [15:0] second_max;
  logic [41:0] second_s1;
  logic [41:0] second_s2;
  logic        second_nan;
  logic        second_empty;

  logic        root_clk;
  logic        upper_clk;
  logic        pair_clk;
  logic        odd_clk;

  // Step the levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_q <= 1'b0;
      level2_q <= 1'b0;
      level3_q <= 1'b0;
      level4_q <= 1'b0;
      valid_q <= 1'b0;
    end else if (advance) begin
      level1_q <= part_valid;
      level2_q <= level1_q;
      level3_q <= level2_q;
      level4_q <= level3_q;
      valid_q <= level4_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && part_valid) begin
      mode_q <= mode;
    end
  end

  // Select the first unit's operands
  always_comb begin
    if (level1_q) begin
      first_a_max = root_max_q;
      first_a_s1 = root_s1_q[41:0];
      first_a_s2 = root_s2_q[41:0];
      first_a_nan = root_nan_q;
      first_a_empty = root_empty_q;
      first_b_max = odd_max_q[0];
      first_b_s1 = {mode_q & odd_s1_q[0][40], odd_s1_q[0]};
      first_b_s2 = {1'b0, odd_s2_q[0]};
      first_b_nan = odd_nan_q[0];
      first_b_empty = odd_empty_q[0];
    end else if (level2_q) begin
      first_a_max = pair45_max_q;
      first_a_s1 = {mode_q & pair45_s1_q[40], pair45_s1_q};
      first_a_s2 = {1'b0, pair45_s2_q};
      first_a_nan = pair45_nan_q;
      first_a_empty = pair45_empty_q;
      first_b_max = odd_max_q[2];
      first_b_s1 = {mode_q & odd_s1_q[2][40], odd_s1_q[2]};
      first_b_s2 = {1'b0, odd_s2_q[2]};
      first_b_nan = odd_nan_q[2];
      first_b_empty = odd_empty_q[2];
    end else begin
      first_a_max = root_max_q;
      first_a_s1 = root_s1_q[41:0];
      first_a_s2 = root_s2_q[41:0];
      first_a_nan = root_nan_q;
      first_a_empty = root_empty_q;
      first_b_max = upper_max_q;
      first_b_s1 = upper_s1_q;
      first_b_s2 = upper_s2_q;
      first_b_nan = upper_nan_q;
      first_b_empty = upper_empty_q;
    end
  end

  // Select the second unit's operands
  always_comb begin
    if (level1_q) begin
      second_a_max = upper_max_q;
      second_a_s1 = upper_s1_q[40:0];
      second_a_s2 = upper_s2_q[40:0];
      second_a_nan = upper_nan_q;
      second_a_empty = upper_empty_q;
      second_b_max = odd_max_q[1];
      second_b_s1 = odd_s1_q[1];
      second_b_s2 = odd_s2_q[1];
      second_b_nan = odd_nan_q[1];
      second_b_empty = odd_empty_q[1];
    end else if (level2_q) begin
      second_a_max = pair67_max_q;
      second_a_s1 = pair67_s1_q;
      second_a_s2 = pair67_s2_q;
      second_a_nan = pair67_nan_q;
      second_a_empty = pair67_empty_q;
      second_b_max = odd_max_q[3];
      second_b_s1 = odd_s1_q[3];
      second_b_s2 = odd_s2_q[3];
      second_b_nan = odd_nan_q[3];
      second_b_empty = odd_empty_q[3];
    end else begin
      second_a_max = pair45_max_q;
      second_a_s1 = pair45_s1_q;
      second_a_s2 = pair45_s2_q;
      second_a_nan = pair45_nan_q;
      second_a_empty = pair45_empty_q;
      second_b_max = pair67_max_q;
      second_b_s1 = pair67_s1_q;
      second_b_s2 = pair67_s2_q;
      second_b_nan = pair67_nan_q;
      second_b_empty = pair67_empty_q;
    end
  end

  sfu_reduce_node #(
    .WIDTH(42)
  ) u_first (
    .mode(mode_q),
    .a_max(first_a_max),
    .a_s1(first_a_s1),
    .a_s2(first_a_s2),
    .a_nan(first_a_nan),
    .a_empty(first_a_empty),
    .b_max(first_b_max),
    .b_s1(first_b_s1),
    .b_s2(first_b_s2),
    .b_nan(first_b_nan),
    .b_empty(first_b_empty),
    .y_max(first_max),
    .y_s1(first_s1),
    .y_s2(first_s2),
    .y_nan(first_nan),
    .y_empty(first_empty)
  );

  sfu_reduce_node #(
    .WIDTH(41)
  ) u_second (
    .mode(mode_q),
    .a_max(second_a_max),
    .a_s1(second_a_s1),
    .a_s2(second_a_s2),
    .a_nan(second_a_nan),
    .a_empty(second_a_empty),
    .b_max(second_b_max),
    .b_s1(second_b_s1),
    .b_s2(second_b_s2),
    .b_nan(second_b_nan),
    .b_empty(second_b_empty),
    .y_max(second_max),
    .y_s1(second_s1),
    .y_s2(second_s2),
    .y_nan(second_nan),
    .y_empty(second_empty)
  );

  // Gate the node registers
  sfu_clock_gate u_root_gate (
    .clk(clk),
    .enable(advance & (part_valid | level1_q | level3_q | level4_q)),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  sfu_clock_gate u_upper_gate (
    .clk(clk),
    .enable(advance & (part_valid | level1_q | level3_q)),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  sfu_clock_gate u_pair_gate (
    .clk(clk),
    .enable(advance & (part_valid | level2_q)),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  sfu_clock_gate u_odd_gate (
    .clk(clk),
    .enable(advance & part_valid),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  // Hold tile 0, then the pair (0,1), the four (0 to 3) and the root
  always_ff @(posedge root_clk) begin
    if (level1_q | level3_q | level4_q) begin
      root_max_q <= first_max;
      root_s1_q <= first_s1;
      root_s2_q <= first_s2;
      root_nan_q <= first_nan;
      root_empty_q <= first_empty;
    end else begin
      root_max_q <= part_max[0];
      root_s1_q <= {{3{mode & part_s1[0][39]}}, part_s1[0]};
      root_s2_q <= {3'b0, part_s2[0]};
      root_nan_q <= part_nan[0];
      root_empty_q <= part_empty[0];
    end
  end

  // Hold tile 2, then the pair (2,3) and the four (4 to 7)
  always_ff @(posedge upper_clk) begin
    if (level1_q | level3_q) begin
      upper_max_q <= second_max;
      upper_s1_q <= second_s1;
      upper_s2_q <= second_s2;
      upper_nan_q <= second_nan;
      upper_empty_q <= second_empty;
    end else begin
      upper_max_q <= part_max[2];
      upper_s1_q <= {{2{mode & part_s1[2][39]}}, part_s1[2]};
      upper_s2_q <= {2'b0, part_s2[2]};
      upper_nan_q <= part_nan[2];
      upper_empty_q <= part_empty[2];
    end
  end

  // Hold tiles 4 and 6, then the pairs (4,5) and (6,7)
  always_ff @(posedge pair_clk) begin
    if (level2_q) begin
      pair45_max_q <= first_max;
      pair45_s1_q <= first_s1[40:0];
      pair45_s2_q <= first_s2[40:0];
      pair45_nan_q <= first_nan;
      pair45_empty_q <= first_empty;
      pair67_max_q <= second_max;
      pair67_s1_q <= second_s1[40:0];
      pair67_s2_q <= second_s2[40:0];
      pair67_nan_q <= second_nan;
      pair67_empty_q <= second_empty;
    end else begin
      pair45_max_q <= part_max[4];
      pair45_s1_q <= {mode & part_s1[4][39], part_s1[4]};
      pair45_s2_q <= {1'b0, part_s2[4]};
      pair45_nan_q <= part_nan[4];
      pair45_empty_q <= part_empty[4];
      pair67_max_q <= part_max[6];
      pair67_s1_q <= {mode & part_s1[6][39], part_s1[6]};
      pair67_s2_q <= {1'b0, part_s2[6]};
      pair67_nan_q <= part_nan[6];
      pair67_empty_q <= part_empty[6];
    end
  end

  // Hold tiles 1, 3, 5 and 7
  always_ff @(posedge odd_clk) begin
    for (int k = 0; k < 4; k++) begin
      odd_max_q[k] <= part_max[2*k+1];
      odd_s1_q[k] <= {mode & part_s1[2*k+1][39], part_s1[2*k+1]};
      odd_s2_q[k] <= {1'b0, part_s2[2*k+1]};
      odd_nan_q[k] <= part_nan[2*k+1];
      odd_empty_q[k] <= part_empty[2*k+1];
    end
  end

  // Drive the result
  assign red_valid = valid_q;
  assign red_mode = mode_q;
  assign red_max = root_max_q;
  assign red_s1 = root_s1_q;
  assign red_s2 = root_s2_q;
  assign red_nan = root_nan_q;

endmodule
