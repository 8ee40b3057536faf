// Leading-one normalizer

module sfu_tile_normalize #(
  parameter int WIDTH = 32,
  parameter int KEEP_BITS = WIDTH,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [KEEP_BITS-1:0]  normalized,
  output logic [COUNT_BITS-1:0] count,
  output logic                  zero
);

  localparam int SPAN = 1 << COUNT_BITS;

  logic [SPAN-1:0] padded;

  // Pad below, which leaves the count of a nonzero value as it is
  assign padded = {value, {(SPAN - WIDTH){1'b0}}};

  // Count leading zeros by a tree of group counts
  for (genvar level = 1; level <= COUNT_BITS; level++) begin : g_level
    localparam int GROUPS = SPAN >> level;
    logic [GROUPS-1:0] group_zero;
    logic [level-1:0]  group_count [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic high_zero;
      logic low_zero;

      if (level == 1) begin : g_pair
        assign high_zero = ~padded[2*g+1];
        assign low_zero = ~padded[2*g];
        assign group_count[g] = high_zero;
      end else begin : g_merge
        assign high_zero = g_level[level-1].group_zero[2*g+1];
        assign low_zero = g_level[level-1].group_zero[2*g];
        assign group_count[g] = high_zero ? {1'b1, g_level[level-1].group_count[2*g]} : {1'b0, g_level[level-1].group_count[2*g+1]};
      end

      assign group_zero[g] = high_zero & low_zero;
    end
  end

  assign count = g_level[COUNT_BITS].group_count[0];
  assign zero = g_level[COUNT_BITS].group_zero[0];

  // Shift the leading one to the top
  assign normalized = KEEP_BITS'((value << count) >> (WIDTH - KEEP_BITS));

endmodule
