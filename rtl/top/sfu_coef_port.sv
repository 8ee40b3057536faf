// Coefficient store port

module sfu_coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        store_write,
  input  logic [6:0]  store_index,
  input  logic [63:0] store_data,

  input  logic        seed_read,
  input  logic [6:0]  seed_index,
  output logic [15:0] seed_data,

  output logic        coef_enable,
  output logic        coef_write,
  output logic [6:0]  coef_address,
  output logic [63:0] coef_write_data,
  input  logic [15:0] coef_read_data
);

  logic read;

  // The loader writes only while the pipeline is drained, so it never meets a seed read.
  assign read = advance & seed_read;
  assign coef_enable = store_write | read;
  assign coef_write = store_write;
  assign coef_address = store_write ? store_index : seed_index;
  assign coef_write_data = store_data;

  sfu_read_hold #(.WIDTH(16)) u_seed_hold (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .read(read),
    .macro_data(coef_read_data),
    .data(seed_data)
  );

endmodule
