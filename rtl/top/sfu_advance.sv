// Output credits and advance

module sfu_advance (
  input  logic clk,
  input  logic rst_n,

  input  logic out_credit,
  input  logic word_valid,
  input  logic next_word_valid,

  output logic advance
);

  localparam int COUNT_BITS = 12;

  logic                  credit;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  word_sent;
  logic                  valid_next;
  logic                  credits_next;

  // Count credits
  // The credit count is count plus the credit of the last cycle, kept apart in its own register, so that out_credit,
  // which arrives late from the east port, reaches no adder and only selects the answer below.
  assign word_sent = advance & word_valid;
  assign count_next = count + COUNT_BITS'(credit) - COUNT_BITS'(word_sent);
  assign valid_next = advance ? next_word_valid : word_valid;
  assign credits_next = out_credit ? !(&count_next) : (count_next != '0);

  // Keep advance high in reset, so that every gated register sees the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      count <= '0;
      advance <= 1'b1;
    end else begin
      credit <= out_credit;
      count <= count_next;
      advance <= credits_next || !valid_next;
    end
  end

endmodule
