// Settings banks

module sfu_settings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        settings_req,
  output logic        settings_ack,
  input  logic        settings_mode,
  input  logic [11:0] settings_length,
  input  logic [3:0]  settings_pn,
  input  logic [40:0] settings_recip_mean,
  input  logic [31:0] settings_epsilon,

  input  logic [1:0]  bank_in_use,
  output logic        current_bank,
  output logic        credits_enable,

  input  logic        desc_bank,
  output logic        desc_mode,
  output logic [11:0] desc_length,
  output logic [3:0]  desc_pn,
  output logic [40:0] desc_recip_mean,
  output logic [31:0] desc_epsilon
);

  localparam int SETTINGS_BITS = 90;

  logic                     req_sync;
  logic                     armed;
  logic                     bank_free;
  logic                     take;
  logic [1:0]               bank_write;
  logic [1:0]               bank_clk;
  logic [SETTINGS_BITS-1:0] incoming;
  logic [SETTINGS_BITS-1:0] bank0;
  logic [SETTINGS_BITS-1:0] bank1;
  logic [SETTINGS_BITS-1:0] selected;

  sfu_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(settings_req),
    .q(req_sync)
  );

  // Take a transfer once no row in the input FIFO still uses the bank it replaces
  assign bank_free = !credits_enable || !bank_in_use[!current_bank];
  assign take = rst_n && armed && !settings_ack && req_sync && bank_free;

  // Fill both banks on the first transfer after reset
  assign bank_write[0] = take && (!credits_enable || current_bank);
  assign bank_write[1] = take && (!credits_enable || !current_bank);

  // Wait for the request to fall after reset, because the one seen may belong to an aborted transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      settings_ack <= 1'b0;
      current_bank <= 1'b0;
      credits_enable <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (take) begin
        settings_ack <= 1'b1;
      end else if (!req_sync) begin
        settings_ack <= 1'b0;
      end
      if (take && credits_enable) begin
        current_bank <= !current_bank;
      end
      if (take) begin
        credits_enable <= 1'b1;
      end
    end
  end

  // Banks
  assign incoming = {settings_mode, settings_length, settings_pn, settings_recip_mean, settings_epsilon};

  sfu_clock_gate u_bank0_gate (
    .clk(clk),
    .enable(bank_write[0]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[0])
  );

  sfu_clock_gate u_bank1_gate (
    .clk(clk),
    .enable(bank_write[1]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[1])
  );

  always_ff @(posedge bank_clk[0]) begin
    bank0 <= incoming;
  end

  always_ff @(posedge bank_clk[1]) begin
    bank1 <= incoming;
  end

  // Descriptor of the bank the feeder asks for
  assign selected = desc_bank ? bank1 : bank0;
  assign {desc_mode, desc_length, desc_pn, desc_recip_mean, desc_epsilon} = selected;

endmodule
