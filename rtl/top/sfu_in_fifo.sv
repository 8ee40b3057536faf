// Input port and FIFO

module sfu_in_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_type,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_credit,

  input  logic         credits_enable,
  input  logic         current_bank,
  output logic [1:0]   bank_in_use,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [1:0]   head_type,
  output logic         head_last,
  output logic         head_first,
  output logic         head_bank,
  input  logic         pop
);

  localparam int DEPTH = sfu_pkg::INPUT_FIFO_WORDS;
  localparam int ENTRY_BITS = 133;

  logic                  port_valid;
  logic [1:0]            port_type;
  logic                  port_last;
  logic [127:0]          port_data;
  logic                  port_clk;

  logic                  row_open;
  logic                  row_bank;
  logic                  word_first;
  logic                  word_bank;
  logic [ENTRY_BITS-1:0] word_entry;

  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      pop_select;
  logic [DEPTH-1:0]      entry_clk;
  logic [DEPTH-1:0]      entry_bank;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic                  popped;

  logic                  credits_started;
  logic                  credits_start;
  logic [3:0]            owed;
  logic [3:0]            owed_total;

  // Register the west port
  sfu_clock_gate u_port_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_type <= in_type;
    port_last <= in_last;
    port_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  // Tag every word of a row with the bank current at its first word
  assign word_first = !row_open;
  assign word_bank = word_first ? current_bank : row_bank;
  assign word_entry = {word_bank, word_first, port_last, port_type, port_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      row_bank <= 1'b0;
    end else if (port_valid) begin
      row_open <= !port_last;
      row_bank <= word_bank;
    end
  end

  // Write and pop
  assign popped = pop && head_valid;

  always_comb begin
    write_select = '0;
    pop_select = '0;
    write_select[write_pointer] = port_valid;
    pop_select[read_pointer] = popped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      valid <= '0;
    end else begin
      write_pointer <= write_pointer + {2'd0, port_valid};
      read_pointer <= read_pointer + {2'd0, popped};
      valid <= (valid & ~pop_select) | write_select;
    end
  end

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [ENTRY_BITS-1:0] stored;

    sfu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_select[index]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= word_entry;
    end

    assign entry[index] = stored;
    assign entry_bank[index] = stored[ENTRY_BITS-1];
  end

  // Head of the FIFO
  assign head_valid = valid[read_pointer];
  assign {head_bank, head_first, head_last, head_type, head_data} = entry[read_pointer];

  // Banks still used by rows in the FIFO
  assign bank_in_use[0] = |(valid & ~entry_bank);
  assign bank_in_use[1] = |(valid & entry_bank);

  // Return the initial credits, then one for each word popped
  assign credits_start = credits_enable && !credits_started;
  assign owed_total = owed + {3'd0, popped} + (credits_start ? 4'd8 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_started <= 1'b0;
      owed <= 4'd0;
      in_credit <= 1'b0;
    end else begin
      credits_started <= credits_enable;
      owed <= owed_total - {3'd0, (owed_total != 4'd0)};
      in_credit <= (owed_total != 4'd0);
    end
  end

endmodule
