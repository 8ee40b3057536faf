// Cashel-SFU top

module cashel_sfu (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clk_cfg,
  input  logic                           rst_cfg_n,

  input  logic                           in_valid,
  input  logic [1:0]                     in_type,
  input  logic                           in_last,
  input  logic [127:0]                   in_data,
  output logic                           in_credit,

  output logic                           out_valid,
  output logic                           out_last,
  output logic [127:0]                   out_data,
  input  logic                           out_credit,

  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [7:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic                           cfg_error,
  output logic [31:0]                    cfg_rdata,

  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [sfu_pkg::SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [sfu_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_CHAINS = sfu_pkg::LANES * sfu_pkg::TILE_SCAN_CHAINS;

  // Resets
  logic                rst_sync_n;
  logic                rst_cfg_sync_n;

  // Register port and settings
  logic                settings_req;
  logic                settings_ack;
  logic                settings_mode;
  logic [11:0]         settings_length;
  logic [3:0]          settings_pn;
  logic [40:0]         settings_recip_mean;
  logic [31:0]         settings_epsilon;
  logic                coef_load_req;
  logic                coef_load_ack;
  logic [6:0]          coef_load_index;
  logic [63:0]         coef_load_data;
  logic [2:0]          status_set;
  logic                current_bank;
  logic [1:0]          bank_in_use;
  logic                credits_enable;
  logic                desc_bank;
  logic                desc_mode;
  logic [11:0]         desc_length;
  logic [3:0]          desc_pn;
  logic [40:0]         desc_recip_mean;
  logic [31:0]         desc_epsilon;

  // Input FIFO and feeder
  logic                head_valid;
  logic [127:0]        head_data;
  logic [1:0]          head_type;
  logic                head_last;
  logic                head_first;
  logic                head_bank;
  logic                pop;
  logic                length_error_pulse;
  logic                type_error_pulse;
  logic                nan_row_pulse;

  // Coefficient loads
  logic                hold_rows;
  logic                pipeline_empty;
  logic                replay_empty;
  logic                row_register_idle;
  logic                store_idle;
  logic                collector_empty;
  logic                store_write;
  logic [6:0]          store_index;
  logic [63:0]         store_data;
  logic                coef_valid;
  logic [4:0]          coef_index;
  logic [47:0]         coef_data;
  logic                coef_enable;
  logic                coef_write;
  logic [6:0]          coef_address;
  logic [63:0]         coef_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]         coef_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                seed_read;
  logic [6:0]          seed_index;
  logic [15:0]         seed_data;

  // Row buffers
  logic                allocate;
  logic [1:0]          allocate_buffer;
  logic                allocate_gamma;
  logic                allocate_beta;
  logic                complete;
  logic [1:0]          complete_buffer;
  logic                complete_mode;
  logic [11:0]         complete_length;
  logic [7:0]          complete_last_index;
  logic [2:0]          buffer_busy;
  logic [2:0]          buffer_write;
  logic [7:0]          buffer_write_address;
  logic [127:0]        buffer_write_data;
  logic [2:0]          buffer_read;
  logic [7:0]          buffer_read_address;
  logic [127:0]        buffer0_data;
  logic [127:0]        buffer1_data;
  logic [127:0]        buffer2_data;

  // Pass 1 and the reduction
  logic                advance;
  logic                p1_valid;
  logic [7:0]          p1_lane_valid;
  logic                p1_first;
  logic                p1_last;
  logic                p1_mode;
  logic [127:0]        p1_x;
  logic [7:0]          part_valid;
  logic [7:0][15:0]    part_max;
  logic [7:0][39:0]    part_s1;
  logic [7:0][39:0]    part_s2;
  logic [7:0]          part_nan;
  logic [7:0]          part_empty;
  logic                reduce_mode;
  logic [11:0]         reduce_length;
  logic [3:0]          reduce_pn;
  logic [40:0]         reduce_recip_mean;
  logic [31:0]         reduce_epsilon;
  logic                red_valid;
  logic                red_mode;
  logic [15:0]         red_max;
  logic [42:0]         red_s1;
  logic [42:0]         red_s2;
  logic                red_nan;

  // Scalar results and the row register
  logic                row_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic                row_mode;
  // verilator lint_on UNUSEDSIGNAL
  logic                row_nan;
  logic [15:0]         row_max;
  logic [31:0]         row_offset;
  logic [24:0]         row_scale_y;
  logic [9:0]          row_scale_exp;
  logic [1:0]          result_buffer;
  logic [15:0]         tile_row_max;
  logic [31:0]         tile_row_offset;
  logic [24:0]         tile_row_scale_y;
  logic [9:0]          tile_row_scale_exp;

  // Pass 2
  logic                p2_valid;
  logic [7:0]          p2_lane_valid;
  logic                p2_mode;
  logic                p2_nan;
  logic [127:0]        p2_x;
  logic                p2_first;
  logic                p2_last;
  logic [1:0]          p2_buffer;
  logic                p2_use_gamma;
  logic                p2_use_beta;
  logic                store_gamma;
  logic                store_beta;
  logic [127:0]        p2_gamma;
  logic [127:0]        p2_beta;

  // Gamma and beta stores
  logic                gamma_stored;
  logic                beta_stored;
  logic                gamma_start;
  logic                beta_start;
  logic                direct_gamma_start;
  logic                direct_beta_start;
  logic                direct_gamma;
  logic                direct_beta;
  logic                gamma_read_valid;
  logic                gamma_read_first;
  logic                gamma_read_use;
  logic                beta_read_valid;
  logic                beta_read_first;
  logic                beta_read_use;
  logic                gamma_enable;
  logic                gamma_write;
  logic [7:0]          gamma_address;
  logic [127:0]        gamma_write_data;
  logic [127:0]        gamma_read_data;
  logic                beta_enable;
  logic                beta_write;
  logic [7:0]          beta_address;
  logic [127:0]        beta_write_data;
  logic [127:0]        beta_read_data;

  // Output
  logic [7:0]          y_valid;
  logic [127:0]        y_data;
  logic                word_valid;
  logic                next_word_valid;

  // Reset synchronizers
  sfu_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(rst_sync_n)
  );

  sfu_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .async_rst_n(rst_cfg_n),
    .sync_rst_n(rst_cfg_sync_n)
  );

  // Register port
  sfu_regfile u_regfile (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_sync_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .compute_rst_n(rst_sync_n),
    .status_set(status_set),
    .settings_req(settings_req),
    .settings_ack(settings_ack),
    .settings_mode(settings_mode),
    .settings_length(settings_length),
    .settings_pn(settings_pn),
    .settings_recip_mean(settings_recip_mean),
    .settings_epsilon(settings_epsilon),
    .coef_load_req(coef_load_req),
    .coef_load_ack(coef_load_ack),
    .coef_load_index(coef_load_index),
    .coef_load_data(coef_load_data)
  );

  sfu_status_sync u_status_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .length_error_pulse(length_error_pulse),
    .type_error_pulse(type_error_pulse),
    .nan_row_pulse(nan_row_pulse),
    .clk_cfg(clk_cfg),
    .status_set(status_set)
  );

  sfu_settings u_settings (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .settings_req(settings_req),
    .settings_ack(settings_ack),
    .settings_mode(settings_mode),
    .settings_length(settings_length),
    .settings_pn(settings_pn),
    .settings_recip_mean(settings_recip_mean),
    .settings_epsilon(settings_epsilon),
    .bank_in_use(bank_in_use),
    .current_bank(current_bank),
    .credits_enable(credits_enable),
    .desc_bank(desc_bank),
    .desc_mode(desc_mode),
    .desc_length(desc_length),
    .desc_pn(desc_pn),
    .desc_recip_mean(desc_recip_mean),
    .desc_epsilon(desc_epsilon)
  );

  // Input stream
  sfu_in_fifo u_in_fifo (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_type(in_type),
    .in_last(in_last),
    .in_data(in_data),
    .in_credit(in_credit),
    .credits_enable(credits_enable),
    .current_bank(current_bank),
    .bank_in_use(bank_in_use),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_type(head_type),
    .head_last(head_last),
    .head_first(head_first),
    .head_bank(head_bank),
    .pop(pop)
  );

  sfu_feeder u_feeder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_type(head_type),
    .head_last(head_last),
    .head_first(head_first),
    .head_bank(head_bank),
    .pop(pop),
    .desc_bank(desc_bank),
    .desc_mode(desc_mode),
    .desc_length(desc_length),
    .desc_pn(desc_pn),
    .desc_recip_mean(desc_recip_mean),
    .desc_epsilon(desc_epsilon),
    .hold_rows(hold_rows),
    .buffer_busy(buffer_busy),
    .store_idle(store_idle),
    .allocate(allocate),
    .allocate_buffer(allocate_buffer),
    .allocate_gamma(allocate_gamma),
    .allocate_beta(allocate_beta),
    .complete(complete),
    .complete_buffer(complete_buffer),
    .complete_mode(complete_mode),
    .complete_length(complete_length),
    .complete_last_index(complete_last_index),
    .buffer_write(buffer_write),
    .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data),
    .direct_gamma_start(direct_gamma_start),
    .direct_beta_start(direct_beta_start),
    .direct_gamma(direct_gamma),
    .direct_beta(direct_beta),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x),
    .reduce_mode(reduce_mode),
    .reduce_length(reduce_length),
    .reduce_pn(reduce_pn),
    .reduce_recip_mean(reduce_recip_mean),
    .reduce_epsilon(reduce_epsilon),
    .length_error_pulse(length_error_pulse),
    .type_error_pulse(type_error_pulse)
  );

  // Row buffers
  sfu_sram_256x128 u_rowbuf0 (
    .clk(clk),
    .enable(buffer_write[0] | buffer_read[0]),
    .write(buffer_write[0]),
    .address(buffer_write[0] ? buffer_write_address : buffer_read_address),
    .write_data(buffer_write_data),
    .read_data(buffer0_data)
  );

  sfu_sram_256x128 u_rowbuf1 (
    .clk(clk),
    .enable(buffer_write[1] | buffer_read[1]),
    .write(buffer_write[1]),
    .address(buffer_write[1] ? buffer_write_address : buffer_read_address),
    .write_data(buffer_write_data),
    .read_data(buffer1_data)
  );

  sfu_sram_256x128 u_rowbuf2 (
    .clk(clk),
    .enable(buffer_write[2] | buffer_read[2]),
    .write(buffer_write[2]),
    .address(buffer_write[2] ? buffer_write_address : buffer_read_address),
    .write_data(buffer_write_data),
    .read_data(buffer2_data)
  );
  // Coefficient store
  sfu_coef_loader u_coef_loader (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .coef_load_req(coef_load_req),
    .coef_load_ack(coef_load_ack),
    .coef_load_index(coef_load_index),
    .coef_load_data(coef_load_data),
    .hold_rows(hold_rows),
    .pipeline_empty(pipeline_empty),
    .store_write(store_write),
    .store_index(store_index),
    .store_data(store_data),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_coef_port u_coef_port (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .store_write(store_write),
    .store_index(store_index),
    .store_data(store_data),
    .seed_read(seed_read),
    .seed_index(seed_index),
    .seed_data(seed_data),
    .coef_enable(coef_enable),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_write_data(coef_write_data),
    .coef_read_data(coef_read_data[15:0])
  );

  sfu_sram_128x64 u_coef (
    .clk(clk),
    .enable(coef_enable),
    .write(coef_write),
    .address(coef_address),
    .write_data(coef_write_data),
    .read_data(coef_read_data)
  );

  assign pipeline_empty = replay_empty & collector_empty;

  // Lane tiles
  sfu_tile u_tile0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[0]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[15:0]),
    .part_valid(part_valid[0]),
    .part_max(part_max[0]),
    .part_s1(part_s1[0]),
    .part_s2(part_s2[0]),
    .part_nan(part_nan[0]),
    .part_empty(part_empty[0]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[0]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[15:0]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[15:0]),
    .p2_beta(p2_beta[15:0]),
    .y_valid(y_valid[0]),
    .y_data(y_data[15:0]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_tile u_tile1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[31:16]),
    .scan_out(scan_out[31:16]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[1]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[31:16]),
    .part_valid(part_valid[1]),
    .part_max(part_max[1]),
    .part_s1(part_s1[1]),
    .part_s2(part_s2[1]),
    .part_nan(part_nan[1]),
    .part_empty(part_empty[1]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[1]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[31:16]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[31:16]),
    .p2_beta(p2_beta[31:16]),
    .y_valid(y_valid[1]),
    .y_data(y_data[31:16]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_tile u_tile2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[2]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[47:32]),
    .part_valid(part_valid[2]),
    .part_max(part_max[2]),
    .part_s1(part_s1[2]),
    .part_s2(part_s2[2]),
    .part_nan(part_nan[2]),
    .part_empty(part_empty[2]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[2]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[47:32]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[47:32]),
    .p2_beta(p2_beta[47:32]),
    .y_valid(y_valid[2]),
    .y_data(y_data[47:32]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_tile u_tile3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[63:48]),
    .scan_out(scan_out[63:48]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[3]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[63:48]),
    .part_valid(part_valid[3]),
    .part_max(part_max[3]),
    .part_s1(part_s1[3]),
    .part_s2(part_s2[3]),
    .part_nan(part_nan[3]),
    .part_empty(part_empty[3]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[3]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[63:48]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[63:48]),
    .p2_beta(p2_beta[63:48]),
    .y_valid(y_valid[3]),
    .y_data(y_data[63:48]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_tile u_tile4 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[79:64]),
    .scan_out(scan_out[79:64]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[4]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[79:64]),
    .part_valid(part_valid[4]),
    .part_max(part_max[4]),
    .part_s1(part_s1[4]),
    .part_s2(part_s2[4]),
    .part_nan(part_nan[4]),
    .part_empty(part_empty[4]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[4]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[79:64]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[79:64]),
    .p2_beta(p2_beta[79:64]),
    .y_valid(y_valid[4]),
    .y_data(y_data[79:64]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_tile u_tile5 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[95:80]),
    .scan_out(scan_out[95:80]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[5]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[95:80]),
    .part_valid(part_valid[5]),
    .part_max(part_max[5]),
    .part_s1(part_s1[5]),
    .part_s2(part_s2[5]),
    .part_nan(part_nan[5]),
    .part_empty(part_empty[5]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[5]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[95:80]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[95:80]),
    .p2_beta(p2_beta[95:80]),
    .y_valid(y_valid[5]),
    .y_data(y_data[95:80]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_tile u_tile6 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[111:96]),
    .scan_out(scan_out[111:96]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[6]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[111:96]),
    .part_valid(part_valid[6]),
    .part_max(part_max[6]),
    .part_s1(part_s1[6]),
    .part_s2(part_s2[6]),
    .part_nan(part_nan[6]),
    .part_empty(part_empty[6]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[6]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[111:96]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[111:96]),
    .p2_beta(p2_beta[111:96]),
    .y_valid(y_valid[6]),
    .y_data(y_data[111:96]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  sfu_tile u_tile7 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .scan_in(scan_in[127:112]),
    .scan_out(scan_out[127:112]),
    .p1_valid(p1_valid),
    .p1_lane_valid(p1_lane_valid[7]),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_mode(p1_mode),
    .p1_x(p1_x[127:112]),
    .part_valid(part_valid[7]),
    .part_max(part_max[7]),
    .part_s1(part_s1[7]),
    .part_s2(part_s2[7]),
    .part_nan(part_nan[7]),
    .part_empty(part_empty[7]),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid[7]),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x[127:112]),
    .row_max(tile_row_max),
    .row_offset(tile_row_offset),
    .row_scale_y(tile_row_scale_y),
    .row_scale_exp(tile_row_scale_exp),
    .p2_gamma(p2_gamma[127:112]),
    .p2_beta(p2_beta[127:112]),
    .y_valid(y_valid[7]),
    .y_data(y_data[127:112]),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );
  // Cross-tile reduction and scalar unit
  sfu_reduction u_reduction (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .part_valid(&part_valid),
    .mode(reduce_mode),
    .part_max(part_max),
    .part_s1(part_s1),
    .part_s2(part_s2),
    .part_nan(part_nan),
    .part_empty(part_empty),
    .red_valid(red_valid),
    .red_mode(red_mode),
    .red_max(red_max),
    .red_s1(red_s1),
    .red_s2(red_s2),
    .red_nan(red_nan)
  );

  sfu_scalar u_scalar (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .red_valid(red_valid),
    .red_mode(red_mode),
    .red_max(red_max),
    .red_s1(red_s1),
    .red_s2(red_s2),
    .red_nan(red_nan),
    .desc_length(reduce_length),
    .desc_pn(reduce_pn),
    .desc_recip_mean(reduce_recip_mean),
    .desc_epsilon(reduce_epsilon),
    .row_valid(row_valid),
    .row_mode(row_mode),
    .row_nan(row_nan),
    .row_max(row_max),
    .row_offset(row_offset),
    .row_scale_y(row_scale_y),
    .row_scale_exp(row_scale_exp),
    .seed_read(seed_read),
    .seed_index(seed_index),
    .seed_data(seed_data)
  );

  assign nan_row_pulse = advance & red_valid & red_nan;

  // Replay, row register and parameter stores
  sfu_replay u_replay (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .allocate(allocate),
    .allocate_buffer(allocate_buffer),
    .allocate_gamma(allocate_gamma),
    .allocate_beta(allocate_beta),
    .complete(complete),
    .complete_buffer(complete_buffer),
    .complete_mode(complete_mode),
    .complete_length(complete_length),
    .complete_last_index(complete_last_index),
    .buffer_busy(buffer_busy),
    .red_valid(red_valid),
    .row_valid(row_valid),
    .row_nan(row_nan),
    .result_buffer(result_buffer),
    .gamma_stored(gamma_stored),
    .beta_stored(beta_stored),
    .gamma_start(gamma_start),
    .beta_start(beta_start),
    .buffer_read(buffer_read),
    .buffer_address(buffer_read_address),
    .buffer0_data(buffer0_data),
    .buffer1_data(buffer1_data),
    .buffer2_data(buffer2_data),
    .p2_valid(p2_valid),
    .p2_lane_valid(p2_lane_valid),
    .p2_mode(p2_mode),
    .p2_nan(p2_nan),
    .p2_x(p2_x),
    .p2_first(p2_first),
    .p2_last(p2_last),
    .p2_buffer(p2_buffer),
    .p2_use_gamma(p2_use_gamma),
    .p2_use_beta(p2_use_beta),
    .store_gamma(store_gamma),
    .store_beta(store_beta),
    .empty(replay_empty)
  );

  sfu_row_register u_row_register (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_max(row_max),
    .row_offset(row_offset),
    .row_scale_y(row_scale_y),
    .row_scale_exp(row_scale_exp),
    .result_buffer(result_buffer),
    .p2_valid(p2_valid),
    .p2_first(p2_first),
    .p2_buffer(p2_buffer),
    .p2_use_gamma(p2_use_gamma),
    .p2_use_beta(p2_use_beta),
    .tile_row_max(tile_row_max),
    .tile_row_offset(tile_row_offset),
    .tile_row_scale_y(tile_row_scale_y),
    .tile_row_scale_exp(tile_row_scale_exp),
    .gamma_read_valid(gamma_read_valid),
    .gamma_read_first(gamma_read_first),
    .gamma_read_use(gamma_read_use),
    .beta_read_valid(beta_read_valid),
    .beta_read_first(beta_read_first),
    .beta_read_use(beta_read_use),
    .idle(row_register_idle)
  );

  assign store_idle = replay_empty & row_register_idle;

  sfu_param_store u_param_store (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .gamma_start(gamma_start),
    .beta_start(beta_start),
    .direct_gamma_start(direct_gamma_start),
    .direct_beta_start(direct_beta_start),
    .gamma_stored(gamma_stored),
    .beta_stored(beta_stored),
    .gamma_read_valid(gamma_read_valid),
    .gamma_read_first(gamma_read_first),
    .gamma_read_use(gamma_read_use),
    .beta_read_valid(beta_read_valid),
    .beta_read_first(beta_read_first),
    .beta_read_use(beta_read_use),
    .store_gamma(store_gamma),
    .store_beta(store_beta),
    .store_first(p2_first),
    .store_data(p2_x),
    .direct_gamma(direct_gamma),
    .direct_beta(direct_beta),
    .direct_index(buffer_write_address),
    .direct_data(buffer_write_data),
    .gamma_enable(gamma_enable),
    .gamma_write(gamma_write),
    .gamma_address(gamma_address),
    .gamma_write_data(gamma_write_data),
    .gamma_read_data(gamma_read_data),
    .beta_enable(beta_enable),
    .beta_write(beta_write),
    .beta_address(beta_address),
    .beta_write_data(beta_write_data),
    .beta_read_data(beta_read_data),
    .p2_gamma(p2_gamma),
    .p2_beta(p2_beta)
  );

  sfu_sram_256x128 u_gamma (
    .clk(clk),
    .enable(gamma_enable),
    .write(gamma_write),
    .address(gamma_address),
    .write_data(gamma_write_data),
    .read_data(gamma_read_data)
  );

  sfu_sram_256x128 u_beta (
    .clk(clk),
    .enable(beta_enable),
    .write(beta_write),
    .address(beta_address),
    .write_data(beta_write_data),
    .read_data(beta_read_data)
  );

  // Output collector and the stall
  sfu_collector u_collector (
    .clk(clk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .scan_en(scan_en),
    .p2_valid(p2_valid),
    .p2_last(p2_last),
    .y_valid(y_valid),
    .y_data(y_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .word_valid(word_valid),
    .next_word_valid(next_word_valid),
    .empty(collector_empty)
  );

  sfu_advance u_advance (
    .clk(clk),
    .rst_n(rst_sync_n),
    .out_credit(out_credit),
    .word_valid(word_valid),
    .next_word_valid(next_word_valid),
    .advance(advance)
  );

  // Tie the top's own chains low until stitching
  assign scan_out[sfu_pkg::SCAN_CHAINS-1:TILE_CHAINS] = '0;

endmodule
