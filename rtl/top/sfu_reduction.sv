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

  // Two node units serve the seven nodes of the tree. Cycle 0 forms
  // (0,1) and (2,3) from the tiles and holds tiles 4 to 7, cycle 1 forms
  // (4,5) and (6,7), cycle 2 the second level and cycle 3 the root. The
  // units are busy for all four cycles, so part_valid pulses must be at
  // least four advancing cycles apart.

  logic        level1_q;
  logic        level2_q;
  logic        level3_q;
  logic        valid_q;
  logic        mode_q;
  logic        node_mode;
  logic        take_capture;
  logic        take_tree;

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
  logic [15:0] tile5_max_q;
  logic [40:0] tile5_s1_q;
  logic [40:0] tile5_s2_q;
  logic        tile5_nan_q;
  logic        tile5_empty_q;
  logic [15:0] pair67_max_q;
  logic [40:0] pair67_s1_q;
  logic [40:0] pair67_s2_q;
  logic        pair67_nan_q;
  logic        pair67_empty_q;
  logic [15:0] tile7_max_q;
  logic [40:0] tile7_s1_q;
  logic [40:0] tile7_s2_q;
  logic        tile7_nan_q;
  logic        tile7_empty_q;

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
  logic        tile_clk;

  // Step the levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_q <= 1'b0;
      level2_q <= 1'b0;
      level3_q <= 1'b0;
      valid_q <= 1'b0;
    end else if (advance) begin
      level1_q <= part_valid;
      level2_q <= level1_q;
      level3_q <= level2_q;
      valid_q <= level3_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && part_valid) begin
      mode_q <= mode;
    end
  end

  assign take_capture = level1_q;
  assign take_tree = level2_q | level3_q;
  assign node_mode = (level1_q | take_tree) ? mode_q : mode;

  // Select the first unit's operands
  always_comb begin
    if (take_tree) begin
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
    end else if (take_capture) begin
      first_a_max = pair45_max_q;
      first_a_s1 = {node_mode & pair45_s1_q[40], pair45_s1_q};
      first_a_s2 = {1'b0, pair45_s2_q};
      first_a_nan = pair45_nan_q;
      first_a_empty = pair45_empty_q;
      first_b_max = tile5_max_q;
      first_b_s1 = {node_mode & tile5_s1_q[40], tile5_s1_q};
      first_b_s2 = {1'b0, tile5_s2_q};
      first_b_nan = tile5_nan_q;
      first_b_empty = tile5_empty_q;
    end else begin
      first_a_max = part_max[0];
      first_a_s1 = {{2{node_mode & part_s1[0][39]}}, part_s1[0]};
      first_a_s2 = {2'b0, part_s2[0]};
      first_a_nan = part_nan[0];
      first_a_empty = part_empty[0];
      first_b_max = part_max[1];
      first_b_s1 = {{2{node_mode & part_s1[1][39]}}, part_s1[1]};
      first_b_s2 = {2'b0, part_s2[1]};
      first_b_nan = part_nan[1];
      first_b_empty = part_empty[1];
    end
  end

  // Select the second unit's operands
  always_comb begin
    if (take_tree) begin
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
    end else if (take_capture) begin
      second_a_max = pair67_max_q;
      second_a_s1 = pair67_s1_q;
      second_a_s2 = pair67_s2_q;
      second_a_nan = pair67_nan_q;
      second_a_empty = pair67_empty_q;
      second_b_max = tile7_max_q;
      second_b_s1 = tile7_s1_q;
      second_b_s2 = tile7_s2_q;
      second_b_nan = tile7_nan_q;
      second_b_empty = tile7_empty_q;
    end else begin
      second_a_max = part_max[2];
      second_a_s1 = {node_mode & part_s1[2][39], part_s1[2]};
      second_a_s2 = {1'b0, part_s2[2]};
      second_a_nan = part_nan[2];
      second_a_empty = part_empty[2];
      second_b_max = part_max[3];
      second_b_s1 = {node_mode & part_s1[3][39], part_s1[3]};
      second_b_s2 = {1'b0, part_s2[3]};
      second_b_nan = part_nan[3];
      second_b_empty = part_empty[3];
    end
  end

  sfu_reduce_node #(
    .WIDTH(42)
  ) u_first (
    .mode(node_mode),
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
    .mode(node_mode),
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
    .enable(advance & (part_valid | take_tree)),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  sfu_clock_gate u_upper_gate (
    .clk(clk),
    .enable(advance & (part_valid | level2_q)),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  sfu_clock_gate u_pair_gate (
    .clk(clk),
    .enable(advance & (part_valid | take_capture)),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  sfu_clock_gate u_tile_gate (
    .clk(clk),
    .enable(advance & part_valid),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // Store the first unit's result
  always_ff @(posedge root_clk) begin
    root_max_q <= first_max;
    root_s1_q <= first_s1;
    root_s2_q <= first_s2;
    root_nan_q <= first_nan;
    root_empty_q <= first_empty;
  end

  // Store the second unit's result
  always_ff @(posedge upper_clk) begin
    upper_max_q <= second_max;
    upper_s1_q <= second_s1;
    upper_s2_q <= second_s2;
    upper_nan_q <= second_nan;
    upper_empty_q <= second_empty;
  end

  // Hold tiles 4 and 6, then the pairs (4,5) and (6,7)
  always_ff @(posedge pair_clk) begin
    if (take_capture) begin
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

  // Hold tiles 5 and 7
  always_ff @(posedge tile_clk) begin
    tile5_max_q <= part_max[5];
    tile5_s1_q <= {mode & part_s1[5][39], part_s1[5]};
    tile5_s2_q <= {1'b0, part_s2[5]};
    tile5_nan_q <= part_nan[5];
    tile5_empty_q <= part_empty[5];
    tile7_max_q <= part_max[7];
    tile7_s1_q <= {mode & part_s1[7][39], part_s1[7]};
    tile7_s2_q <= {1'b0, part_s2[7]};
    tile7_nan_q <= part_nan[7];
    tile7_empty_q <= part_empty[7];
  end

  // Drive the result
  assign red_valid = valid_q;
  assign red_mode = mode_q;
  assign red_max = root_max_q;
  assign red_s1 = root_s1_q;
  assign red_s2 = root_s2_q;
  assign red_nan = root_nan_q;

endmodule
