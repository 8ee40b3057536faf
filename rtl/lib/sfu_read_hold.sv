// SRAM read capture

module sfu_read_hold #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             scan_en,
  input  logic             read,
  input  logic [WIDTH-1:0] macro_data,
  output logic [WIDTH-1:0] data
);

  logic             issued;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;

  // Mark the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= read;
    end
  end

  // Keep the word when the pipeline is frozen in that cycle, because the macro output is not held.
  sfu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(issued & ~advance),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= macro_data;
  end

  // Take the macro directly in the cycle after the read
  assign data = issued ? macro_data : hold;

endmodule
