// Output collector

module sfu_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         p2_valid,
  input  logic         p2_last,

  input  logic [7:0]   y_valid,
  input  logic [127:0] y_data,

  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,

  output logic         word_valid,
  output logic         next_word_valid,

  output logic         empty
);

  localparam int DELAY = sfu_pkg::TILE_P2_LATENCY;

  logic [DELAY-1:0] side_valid;
  logic [DELAY-1:0] side_last;

  logic             result_valid;
  logic             spine1_valid;
  logic             spine1_last;
  logic [127:0]     spine1_data;
  logic             spine2_valid;
  logic             spine2_last;
  logic [127:0]     spine2_data;
  logic             spine1_clk;
  logic             spine2_clk;
  logic             port_clk;

  // Carry the row framing beside the tiles' pass 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else if (advance) begin
      side_valid <= {side_valid[DELAY-2:0], p2_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      side_last <= {side_last[DELAY-2:0], p2_last};
    end
  end

  // Gather the eight lanes
  assign result_valid = &y_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine1_valid <= 1'b0;
      spine2_valid <= 1'b0;
      word_valid <= 1'b0;
    end else if (advance) begin
      spine1_valid <= result_valid;
      spine2_valid <= spine1_valid;
      word_valid <= spine2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      spine1_last <= side_last[DELAY-1];
      spine2_last <= spine1_last;
    end
  end

  sfu_clock_gate u_spine1_gate (
    .clk(clk),
    .enable(advance & result_valid),
    .test_enable(scan_en),
    .gated_clk(spine1_clk)
  );

  sfu_clock_gate u_spine2_gate (
    .clk(clk),
    .enable(advance & spine1_valid),
    .test_enable(scan_en),
    .gated_clk(spine2_clk)
  );

  // Open the port gate in reset too, so that out_last is known from reset on
  sfu_clock_gate u_port_gate (
    .clk(clk),
    .enable((advance & spine2_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge spine1_clk) begin
    spine1_data <= y_data;
  end

  always_ff @(posedge spine2_clk) begin
    spine2_data <= spine1_data;
  end

  // East port register
  always_ff @(posedge port_clk) begin
    out_data <= spine2_data;
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else begin
      out_last <= spine2_last;
    end
  end

  // Drop out_valid as soon as the reset is asserted, ahead of the next edge.
  assign out_valid = word_valid & advance & rst_n;
  assign next_word_valid = spine2_valid;

  assign empty = !(|side_valid) && !spine1_valid && !spine2_valid && !word_valid;

endmodule
