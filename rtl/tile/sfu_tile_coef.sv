// Exp2 coefficient copy

module sfu_tile_coef #(
  parameter int SEGMENTS = 16
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   coef_valid,
  input  logic [4:0]             coef_index,
  input  logic [47:0]            coef_data,
  output logic [SEGMENTS*48-1:0] coefficients
);

  // Store one segment per clock gate
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic        write;
    logic        segment_clk;
    logic [47:0] word;

    assign write = coef_valid & (coef_index == 5'(s));

    sfu_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      word <= coef_data;
    end

    assign coefficients[s*48 +: 48] = word;
  end

endmodule
