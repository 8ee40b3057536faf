// Status event crossing

module sfu_status_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       length_error_pulse,
  input  logic       type_error_pulse,
  input  logic       nan_row_pulse,

  input  logic       clk_cfg,
  output logic [2:0] status_set
);

  logic [2:0] events;
  logic [2:0] idle;
  logic [2:0] pending;
  logic [2:0] request;
  logic [2:0] request_sync;
  logic [2:0] acknowledge;
  logic [2:0] acknowledge_sync;

  // Collect events while a request is out, then raise the next one
  // A toggle per event is not used, because two events within one clk_cfg cycle would cancel.
  assign events = {nan_row_pulse, type_error_pulse, length_error_pulse};
  assign idle = ~request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
      request <= 3'd0;
    end else begin
      request <= (request & ~acknowledge_sync) | (idle & (pending | events));
      pending <= ~idle & (pending | events);
    end
  end

  sfu_sync #(.WIDTH(3)) u_request_sync (
    .clk(clk_cfg),
    .d(request),
    .q(request_sync)
  );

  // Return each request, and set the status bit at its rising edge
  always_ff @(posedge clk_cfg) begin
    acknowledge <= request_sync;
  end

  assign status_set = request_sync & ~acknowledge;

  sfu_sync #(.WIDTH(3)) u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

endmodule
