// Row scale, offset and maximum register

module sfu_row_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        row_valid,
  input  logic [15:0] row_max,
  input  logic [31:0] row_offset,
  input  logic [24:0] row_scale_y,
  input  logic [9:0]  row_scale_exp,
  input  logic [1:0]  result_buffer,

  input  logic        p2_valid,
  input  logic        p2_first,
  input  logic [1:0]  p2_buffer,
  input  logic        p2_use_gamma,
  input  logic        p2_use_beta,

  output logic [15:0] tile_row_max,
  output logic [31:0] tile_row_offset,
  output logic [24:0] tile_row_scale_y,
  output logic [9:0]  tile_row_scale_exp,

  output logic        gamma_read_valid,
  output logic        gamma_read_first,
  output logic        gamma_read_use,
  output logic        beta_read_valid,
  output logic        beta_read_first,
  output logic        beta_read_use,

  output logic        idle
);

  // Stages are counted in cycles after the element is at the tiles, and a store read takes two cycles to reach them.
  localparam int PARAM_READ_LATENCY = 2;
  localparam int MAX_STAGE = sfu_pkg::ROW_MAX_OFFSET - 1;
  localparam int OFFSET_STAGE = sfu_pkg::ROW_OFFSET_OFFSET - 1;
  localparam int SCALE_STAGE = sfu_pkg::ROW_SCALE_OFFSET - 1;
  localparam int GAMMA_STAGE = sfu_pkg::GAMMA_OFFSET - PARAM_READ_LATENCY;
  localparam int BETA_STAGE = sfu_pkg::BETA_OFFSET - PARAM_READ_LATENCY;
  localparam int STAGES = BETA_STAGE + 1;

  logic [15:0]       result_max [3];
  logic [31:0]       result_offset [3];
  logic [24:0]       result_scale_y [3];
  logic [9:0]        result_scale_exp [3];
  logic [2:0]        result_clk;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [1:0]        stage_buffer [STAGES];
  logic [STAGES-1:0] stage_use_gamma;
  logic [STAGES-1:0] stage_use_beta;

  logic [15:0]       max_source;
  logic [31:0]       offset_source;
  logic [34:0]       scale_source;
  logic              load_max;
  logic              load_offset;
  logic              load_scale;
  logic              max_clk;
  logic              offset_clk;
  logic              scale_clk;

  // Keep each row's results until its replay
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_result
    sfu_clock_gate u_result_gate (
      .clk(clk),
      .enable(advance & row_valid & (result_buffer == 2'(buffer))),
      .test_enable(scan_en),
      .gated_clk(result_clk[buffer])
    );

    logic [15:0] entry_max;
    logic [31:0] entry_offset;
    logic [24:0] entry_scale_y;
    logic [9:0]  entry_scale_exp;

    always_ff @(posedge result_clk[buffer]) begin
      entry_max <= row_max;
      entry_offset <= row_offset;
      entry_scale_y <= row_scale_y;
      entry_scale_exp <= row_scale_exp;
    end

    assign result_max[buffer] = entry_max;
    assign result_offset[buffer] = entry_offset;
    assign result_scale_y[buffer] = entry_scale_y;
    assign result_scale_exp[buffer] = entry_scale_exp;
  end

  // Follow the first element of a row through the tile stages
  assign stage_valid[0] = p2_valid;
  assign stage_first[0] = p2_first;
  assign stage_buffer[0] = p2_buffer;
  assign stage_use_gamma[0] = p2_use_gamma;
  assign stage_use_beta[0] = p2_use_beta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[STAGES-1:1] <= '0;
    end else if (advance) begin
      stage_valid[STAGES-1:1] <= stage_valid[STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_first[STAGES-1:1] <= stage_first[STAGES-2:0];
      stage_use_gamma[STAGES-1:1] <= stage_use_gamma[STAGES-2:0];
      stage_use_beta[STAGES-1:1] <= stage_use_beta[STAGES-2:0];
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (advance) begin
        stage_buffer[stage] <= stage_buffer[stage-1];
      end
    end
  end

  // Load each field as the new row's first element reaches the stage that uses it
  assign load_max = advance & stage_valid[MAX_STAGE] & stage_first[MAX_STAGE];
  assign load_offset = advance & stage_valid[OFFSET_STAGE] & stage_first[OFFSET_STAGE];
  assign load_scale = advance & stage_valid[SCALE_STAGE] & stage_first[SCALE_STAGE];

  sfu_clock_gate u_max_gate (
    .clk(clk),
    .enable(load_max),
    .test_enable(scan_en),
    .gated_clk(max_clk)
  );

  sfu_clock_gate u_offset_gate (
    .clk(clk),
    .enable(load_offset),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  sfu_clock_gate u_scale_gate (
    .clk(clk),
    .enable(load_scale),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_comb begin
    case (stage_buffer[MAX_STAGE])
      2'd1: max_source = result_max[1];
      2'd2: max_source = result_max[2];
      default: max_source = result_max[0];
    endcase
    case (stage_buffer[OFFSET_STAGE])
      2'd1: offset_source = result_offset[1];
      2'd2: offset_source = result_offset[2];
      default: offset_source = result_offset[0];
    endcase
    case (stage_buffer[SCALE_STAGE])
      2'd1: scale_source = {result_scale_y[1], result_scale_exp[1]};
      2'd2: scale_source = {result_scale_y[2], result_scale_exp[2]};
      default: scale_source = {result_scale_y[0], result_scale_exp[0]};
    endcase
  end

  always_ff @(posedge max_clk) begin
    tile_row_max <= max_source;
  end

  always_ff @(posedge offset_clk) begin
    tile_row_offset <= offset_source;
  end

  always_ff @(posedge scale_clk) begin
    {tile_row_scale_y, tile_row_scale_exp} <= scale_source;
  end

  // Time the gamma and beta reads
  assign gamma_read_valid = stage_valid[GAMMA_STAGE];
  assign gamma_read_first = stage_first[GAMMA_STAGE];
  assign gamma_read_use = stage_use_gamma[GAMMA_STAGE];
  assign beta_read_valid = stage_valid[BETA_STAGE];
  assign beta_read_first = stage_first[BETA_STAGE];
  assign beta_read_use = stage_use_beta[BETA_STAGE];

  // Report when no store read is still to come
  assign idle = !(|stage_valid);

endmodule
