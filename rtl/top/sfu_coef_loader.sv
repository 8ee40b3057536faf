// Coefficient loader

module sfu_coef_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        coef_load_req,
  output logic        coef_load_ack,
  input  logic [6:0]  coef_load_index,
  input  logic [63:0] coef_load_data,

  output logic        hold_rows,
  input  logic        pipeline_empty,

  output logic        store_write,
  output logic [6:0]  store_index,
  output logic [63:0] store_data,

  output logic        coef_valid,
  output logic [4:0]  coef_index,
  output logic [47:0] coef_data
);

  localparam int SEGMENTS = sfu_pkg::EXP2_SEGMENTS;

  logic       req_sync;
  logic       armed;
  logic       idle;
  logic       holding;
  logic       capture;
  logic       capture_clk;
  logic [1:0] hold_cycles;
  logic       drained;

  sfu_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(coef_load_req),
    .q(req_sync)
  );

  // Decode the state from its flags, each output being a register of its own
  assign idle = armed && !hold_rows && !coef_load_ack;
  assign holding = hold_rows && !store_write;
  assign capture = idle && req_sync;

  // Ignore pipeline_empty for two cycles after hold_rows rises, so that a row started in that cycle is seen
  assign drained = pipeline_empty && (hold_cycles == 2'd2);

  // Sequence the load
  // After reset the request must be seen low first, because a high one may belong to an aborted load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      hold_cycles <= 2'd0;
      hold_rows <= 1'b0;
      store_write <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end

      if (!holding) begin
        hold_cycles <= 2'd0;
      end else if (hold_cycles != 2'd2) begin
        hold_cycles <= hold_cycles + 2'd1;
      end

      if (capture) begin
        hold_rows <= 1'b1;
      end else if (store_write || (holding && !req_sync)) begin
        hold_rows <= 1'b0;
      end

      store_write <= holding && req_sync && drained;
      coef_valid <= holding && req_sync && drained && (32'(store_index) < SEGMENTS);
    end
  end

  // Acknowledge every word that was written, through rst_n too
  // The store and the tiles take a word at the edge where rst_n arrives, so the acknowledge of that word must
  // survive the reset, or the register file would refuse a word that was written. It falls with the request.
  always_ff @(posedge clk) begin
    if (store_write) begin
      coef_load_ack <= 1'b1;
    end else if (!req_sync) begin
      coef_load_ack <= 1'b0;
    end
  end

  // Capture the word when the request arrives
  sfu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    store_index <= coef_load_index;
    store_data <= coef_load_data;
  end

  assign coef_index = store_index[4:0];
  assign coef_data = store_data[47:0];

endmodule
