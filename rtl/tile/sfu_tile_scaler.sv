// Log2(e) scaler

module sfu_tile_scaler #(
  parameter int TAG_BITS = 1
) (
  input  logic                stage_clk,
  input  logic [15:0]         x,
  input  logic [TAG_BITS-1:0] tag,
  output logic [TAG_BITS-1:0] tag_s2,
  output logic                sign,
  output logic [7:0]          exponent,
  output logic [6:0]          fraction,
  output logic                special,
  output logic [25:0]         fixed
);

  localparam logic [23:0] LOG2E = 24'd47274;

  logic [23:0] product;
  logic [4:0]  distance;
  logic        over;
  logic        under;
  logic [23:0] product_s2;
  logic [4:0]  shift_s2;
  logic        over_s2;
  logic        under_s2;
  logic [25:0] shifted;
  logic [24:0] magnitude;
  logic        negative;

  // Scale the significand by log2(e)
  assign product = {16'b0, 1'b1, x[6:0]} * LOG2E;

  // Find the binary point from the exponent
  // The shift is 141 - e modulo 32, because every smaller exponent clears the product anyway.
  assign distance = 5'd13 - x[11:7];
  assign over = (x[14:7] > 8'd141);
  assign under = (x[14:7] < 8'd116);

  // Register stage 2
  always_ff @(posedge stage_clk) begin
    sign <= x[15];
    exponent <= x[14:7];
    fraction <= x[6:0];
    special <= (x[14:7] == 8'hFF);
    product_s2 <= product;
    shift_s2 <= distance;
    over_s2 <= over;
    under_s2 <= under;
    tag_s2 <= tag;
  end

  // Align and saturate the magnitude
  assign shifted = {product_s2, 2'b00} >> shift_s2;

  always_comb begin
    if (under_s2) begin
      magnitude = '0;
    end else if (over_s2 | shifted[25]) begin
      magnitude = '1;
    end else begin
      magnitude = shifted[24:0];
    end
  end

  // Apply the sign
  // Infinities and NaN take the most negative t.
  assign negative = sign | special;
  assign fixed = negative ? (26'd0 - {1'b0, magnitude}) : {1'b0, magnitude};

endmodule
