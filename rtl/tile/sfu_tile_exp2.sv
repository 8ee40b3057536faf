// Quadratic exp2 evaluator

module sfu_tile_exp2 #(
  parameter int SEGMENTS = 16
) (
  input  logic                   product_clk,
  input  logic                   sum_clk,
  input  logic [SEGMENTS*48-1:0] coefficients,
  input  logic [9:0]             fraction,
  output logic [15:0]            power
);

  localparam int INDEX_BITS = $clog2(SEGMENTS);
  localparam int OFFSET_BITS = 10 - INDEX_BITS;

  logic [INDEX_BITS-1:0]     index;
  logic [OFFSET_BITS-1:0]    offset;
  logic [47:0]               segment;
  logic [2*OFFSET_BITS-1:0]  square;
  logic [15:0]               c0_product;
  logic [15:0]               c1_product;
  logic [15:0]               c2_product;
  logic [OFFSET_BITS-1:0]    offset_product;
  logic [2*OFFSET_BITS-1:0]  square_product;
  logic [14:0]               linear;
  logic [14:0]               quadratic;
  logic [15:0]               c0_sum;
  logic [14:0]               linear_sum;
  logic [14:0]               quadratic_sum;
  logic [16:0]               total;

  // Select the segment
  assign index = fraction[9 -: INDEX_BITS];
  assign offset = fraction[OFFSET_BITS-1:0];
  assign segment = coefficients[index * 48 +: 48];
  assign square = {{OFFSET_BITS{1'b0}}, offset} * {{OFFSET_BITS{1'b0}}, offset};

  // Register the product stage
  always_ff @(posedge product_clk) begin
    c0_product <= segment[15:0];
    c1_product <= segment[31:16];
    c2_product <= segment[47:32];
    offset_product <= offset;
    square_product <= square;
  end

  // Form the linear and quadratic terms
  assign linear = 15'(({{OFFSET_BITS{1'b0}}, c1_product} * {16'b0, offset_product}) >> (OFFSET_BITS + 1));
  assign quadratic = 15'(({{2*OFFSET_BITS{1'b0}}, c2_product} * {16'b0, square_product}) >> (2 * OFFSET_BITS + 1));

  // Register the sum stage
  always_ff @(posedge sum_clk) begin
    c0_sum <= c0_product;
    linear_sum <= linear;
    quadratic_sum <= quadratic;
  end

  // Add and saturate
  assign total = {1'b0, c0_sum} + {2'b0, linear_sum} + {2'b0, quadratic_sum};
  assign power = total[16] ? 16'hFFFF : total[15:0];

endmodule
