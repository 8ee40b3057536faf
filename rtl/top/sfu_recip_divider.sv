// Row length reciprocal

module sfu_recip_divider (
  input  logic        clk_cfg,
  input  logic        clear,
  input  logic        start,
  input  logic [11:0] length,
  output logic        busy,
  output logic [40:0] recip_mean,
  output logic [3:0]  pn
);

  logic [3:0]  lead;
  logic [11:0] divisor;
  logic [11:0] remainder;
  logic [12:0] doubled;
  logic [12:0] difference;
  logic [5:0]  steps;

  // Find the leading one of the new length
  always_comb begin
    lead = 4'd0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (length[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
  end

  // Trial subtraction of one quotient bit
  assign doubled = {remainder, 1'b0};
  assign difference = doubled - {1'b0, divisor};

  // Divide 2^51 by the length shifted to 12 bits, one quotient bit a cycle
  always_ff @(posedge clk_cfg) begin
    if (clear) begin
      busy <= 1'b0;
      steps <= 6'd0;
      recip_mean <= 41'h100_0000_0000;
      pn <= 4'd11;
    end else if (start) begin
      busy <= 1'b1;
      steps <= 6'd40;
      divisor <= length << (4'd11 - lead);
      remainder <= 12'd1024;
      recip_mean <= 41'd0;
      pn <= lead;
    end else if (busy) begin
      busy <= (steps != 6'd0);
      steps <= steps - 6'd1;
      remainder <= difference[12] ? doubled[11:0] : difference[11:0];
      recip_mean <= {recip_mean[39:0], ~difference[12]};
    end
  end

endmodule
