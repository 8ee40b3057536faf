// Gamma and beta stores

module sfu_param_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         gamma_start,
  input  logic         beta_start,
  input  logic         direct_gamma_start,
  input  logic         direct_beta_start,
  output logic         gamma_stored,
  output logic         beta_stored,

  input  logic         gamma_read_valid,
  input  logic         gamma_read_first,
  input  logic         gamma_read_use,
  input  logic         beta_read_valid,
  input  logic         beta_read_first,
  input  logic         beta_read_use,

  input  logic         store_gamma,
  input  logic         store_beta,
  input  logic         store_first,
  input  logic [127:0] store_data,

  input  logic         direct_gamma,
  input  logic         direct_beta,
  input  logic [7:0]   direct_index,
  input  logic [127:0] direct_data,

  output logic         gamma_enable,
  output logic         gamma_write,
  output logic [7:0]   gamma_address,
  output logic [127:0] gamma_write_data,
  input  logic [127:0] gamma_read_data,
  output logic         beta_enable,
  output logic         beta_write,
  output logic [7:0]   beta_address,
  output logic [127:0] beta_write_data,
  input  logic [127:0] beta_read_data,

  output logic [127:0] p2_gamma,
  output logic [127:0] p2_beta
);

  localparam logic [127:0] GAMMA_DEFAULT = {8{16'h3F80}};
  localparam logic [127:0] BETA_DEFAULT = '0;

  logic         write_gamma;
  logic         write_beta;
  logic [7:0]   write_index;
  logic [7:0]   write_next;
  logic         direct;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  logic         gamma_read;
  logic [7:0]   gamma_index;
  logic [7:0]   gamma_next;
  logic         gamma_valid1;
  logic         gamma_use1;
  logic [127:0] gamma_hold_data;
  logic         gamma_lane_clk;

  logic         beta_read;
  logic [7:0]   beta_index;
  logic [7:0]   beta_next;
  logic         beta_valid1;
  logic         beta_use1;
  logic [127:0] beta_hold_data;
  logic         beta_lane_clk;

  // Set the valid flags as the first row of each kind replays after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gamma_stored <= 1'b0;
      beta_stored <= 1'b0;
    end else begin
      if (gamma_start || direct_gamma_start) begin
        gamma_stored <= 1'b1;
      end
      if (beta_start || direct_beta_start) begin
        beta_stored <= 1'b1;
      end
    end
  end

  // Step the read addresses with the words of the row
  assign gamma_read = advance & gamma_read_valid & gamma_read_use;
  assign gamma_next = gamma_read_first ? 8'd0 : gamma_index;
  assign beta_read = advance & beta_read_valid & beta_read_use;
  assign beta_next = beta_read_first ? 8'd0 : beta_index;

  always_ff @(posedge clk) begin
    if (advance && gamma_read_valid) begin
      gamma_index <= gamma_next + 8'd1;
    end
    if (advance && beta_read_valid) begin
      beta_index <= beta_next + 8'd1;
    end
  end

  // Write gamma and beta rows as they replay
  assign write_gamma = advance & store_gamma;
  assign write_beta = advance & store_beta;
  assign write_next = store_first ? 8'd0 : write_index;

  // Take a direct row from the feeder, which writes only while the replay is idle
  assign direct = direct_gamma | direct_beta;
  assign write_address = direct ? direct_index : write_next;
  assign write_data = direct ? direct_data : store_data;

  always_ff @(posedge clk) begin
    if (write_gamma || write_beta) begin
      write_index <= write_next + 8'd1;
    end
  end

  // Store ports
  assign gamma_enable = write_gamma | direct_gamma | gamma_read;
  assign gamma_write = write_gamma | direct_gamma;
  assign gamma_address = (write_gamma | direct_gamma) ? write_address : gamma_next;
  assign gamma_write_data = write_data;
  assign beta_enable = write_beta | direct_beta | beta_read;
  assign beta_write = write_beta | direct_beta;
  assign beta_address = (write_beta | direct_beta) ? write_address : beta_next;
  assign beta_write_data = write_data;

  // Capture the reads
  sfu_read_hold #(.WIDTH(128)) u_gamma_hold (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .read(gamma_read),
    .macro_data(gamma_read_data),
    .data(gamma_hold_data)
  );

  sfu_read_hold #(.WIDTH(128)) u_beta_hold (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .read(beta_read),
    .macro_data(beta_read_data),
    .data(beta_hold_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gamma_valid1 <= 1'b0;
      beta_valid1 <= 1'b0;
    end else if (advance) begin
      gamma_valid1 <= gamma_read_valid;
      beta_valid1 <= beta_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      gamma_use1 <= gamma_read_use;
      beta_use1 <= beta_read_use;
    end
  end

  // Lane registers to the tiles, with the defaults where the store is not used
  sfu_clock_gate u_gamma_lane_gate (
    .clk(clk),
    .enable(advance & gamma_valid1),
    .test_enable(scan_en),
    .gated_clk(gamma_lane_clk)
  );

  sfu_clock_gate u_beta_lane_gate (
    .clk(clk),
    .enable(advance & beta_valid1),
    .test_enable(scan_en),
    .gated_clk(beta_lane_clk)
  );

  always_ff @(posedge gamma_lane_clk) begin
    p2_gamma <= gamma_use1 ? gamma_hold_data : GAMMA_DEFAULT;
  end

  always_ff @(posedge beta_lane_clk) begin
    p2_beta <= beta_use1 ? beta_hold_data : BETA_DEFAULT;
  end

endmodule
