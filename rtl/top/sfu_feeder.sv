// Input feeder

module sfu_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [1:0]   head_type,
  input  logic         head_last,
  input  logic         head_first,
  input  logic         head_bank,
  output logic         pop,

  output logic         desc_bank,
  input  logic         desc_mode,
  input  logic [11:0]  desc_length,
  input  logic [3:0]   desc_pn,
  input  logic [40:0]  desc_recip_mean,
  input  logic [31:0]  desc_epsilon,

  input  logic         hold_rows,
  input  logic [2:0]   buffer_busy,
  input  logic         store_idle,

  output logic         allocate,
  output logic [1:0]   allocate_buffer,
  output logic         allocate_gamma,
  output logic         allocate_beta,
  output logic         complete,
  output logic [1:0]   complete_buffer,
  output logic         complete_mode,
  output logic [11:0]  complete_length,
  output logic [7:0]   complete_last_index,

  output logic [2:0]   buffer_write,
  output logic [7:0]   buffer_address,
  output logic [127:0] buffer_data,

  output logic         direct_gamma_start,
  output logic         direct_beta_start,
  output logic         direct_gamma,
  output logic         direct_beta,

  output logic         p1_valid,
  output logic [7:0]   p1_lane_valid,
  output logic         p1_first,
  output logic         p1_last,
  output logic         p1_mode,
  output logic [127:0] p1_x,

  output logic         reduce_mode,
  output logic [11:0]  reduce_length,
  output logic [3:0]   reduce_pn,
  output logic [40:0]  reduce_recip_mean,
  output logic [31:0]  reduce_epsilon,

  output logic         length_error_pulse,
  output logic         type_error_pulse
);

  localparam int INTERVAL_BITS = $clog2(sfu_pkg::SCALAR_INTERVAL);
  localparam logic [INTERVAL_BITS-1:0] INTERVAL_RELOAD = INTERVAL_BITS'(sfu_pkg::SCALAR_INTERVAL - 1);

  logic                     row_gamma;
  logic                     row_beta;
  logic                     row_direct;
  logic                     row_mode;
  logic [11:0]              row_length;
  logic [3:0]               row_pn;
  logic [40:0]              row_recip_mean;
  logic [31:0]              row_epsilon;
  logic [8:0]               row_index;
  logic [1:0]               fill_buffer;
  logic [INTERVAL_BITS-1:0] start_interval;
  logic [INTERVAL_BITS-1:0] interval;

  logic                     word_gamma;
  logic                     word_beta;
  logic                     word_data;
  logic                     word_direct;
  logic                     word_mode;
  logic [11:0]              word_length;
  logic [8:0]               word_index;
  logic                     word_stored;
  logic [8:0]               full_words;
  logic [7:0]               partial_lanes;
  logic [7:0]               first_lanes;
  logic [7:0]               later_lanes;
  logic [7:0]               expected_last;
  logic [7:0]               word_lanes;
  logic                     fill_busy;
  logic                     start_blocked;
  logic                     end_blocked;
  logic                     take_first;
  logic                     take_last;

  logic                     stage_p1_valid;
  logic [7:0]               stage_lanes;
  logic                     stage_first;
  logic                     stage_last;
  logic                     stage_mode;
  logic                     stage_write;
  logic                     stage_end;
  logic                     stage_gamma;
  logic                     stage_beta;
  logic [7:0]               stage_address;
  logic [1:0]               stage_buffer;
  logic [127:0]             stage_data;
  logic                     row_clk;
  logic                     stage_clk;
  logic                     spine_clk;
  logic                     reduce_clk;

  // Classify the head word
  assign word_gamma = head_first ? (head_type == sfu_pkg::TYPE_GAMMA) : row_gamma;
  assign word_beta = head_first ? (head_type == sfu_pkg::TYPE_BETA) : row_beta;
  assign word_data = !word_gamma && !word_beta;

  // Write a gamma or beta row straight into its store when no earlier row can still read the store. It then takes
  // no row buffer and no replay, so that a short row behind it does not wait for the replay of a long one.
  assign word_direct = head_first ? ((word_gamma || word_beta) && store_idle) : row_direct;
  assign word_mode = head_first ? desc_mode : row_mode;
  assign word_length = head_first ? desc_length : row_length;
  assign word_index = head_first ? 9'd0 : row_index;
  assign word_stored = !word_index[8];
  assign desc_bank = head_bank;

  // Compute lane validity from the row length. A first word takes its own short path, to keep the FIFO head short.
  assign first_lanes = (desc_length[11:3] != 9'd0) ? 8'hFF : ~(8'hFF << desc_length[2:0]);
  assign full_words = row_length[11:3];
  assign partial_lanes = ~(8'hFF << row_length[2:0]);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign later_lanes[lane] = (row_index < full_words) || ((row_index == full_words) && partial_lanes[lane]);
  end

  assign word_lanes = head_first ? first_lanes : later_lanes;

  // Start a row only into a free buffer, while no load is pending and the last data row start is far enough back
  always_comb begin
    case (fill_buffer)
      2'd1: fill_busy = buffer_busy[1];
      2'd2: fill_busy = buffer_busy[2];
      default: fill_busy = buffer_busy[0];
    endcase
  end

  assign start_blocked = head_first && (hold_rows || (fill_busy && !word_direct) || (word_data && (start_interval != '0)));

  // Space the ends of data rows as well, because a long row followed by a short one would bring two results to the
  // scalar unit closer than its interval even with the starts spaced.
  assign end_blocked = head_last && word_data && (interval != '0);

  assign pop = advance && head_valid && !start_blocked && !end_blocked;
  assign take_first = pop && head_first;
  assign take_last = pop && head_last;

  // Latch the descriptor at the first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_gamma <= 1'b0;
      row_beta <= 1'b0;
      row_direct <= 1'b0;
    end else if (take_first) begin
      row_gamma <= word_gamma;
      row_beta <= word_beta;
      row_direct <= word_direct;
    end
  end

  sfu_clock_gate u_row_gate (
    .clk(clk),
    .enable(take_first),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_mode <= desc_mode;
    row_length <= desc_length;
    row_pn <= desc_pn;
    row_recip_mean <= desc_recip_mean;
    row_epsilon <= desc_epsilon;
  end

  // Count words, saturating past the last stored one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_index <= 9'd0;
    end else if (pop) begin
      row_index <= word_index + {8'd0, word_stored};
    end
  end

  // Move to the next buffer after each row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 2'd0;
    end else if (take_last && !word_direct) begin
      fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
    end
  end

  // Count down the spacing after each data row start and end
  // Gamma and beta rows never reach the scalar unit, so they neither wait for nor restart the spacing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_interval <= '0;
    end else if (take_first && word_data) begin
      start_interval <= INTERVAL_RELOAD;
    end else if (advance && (start_interval != '0)) begin
      start_interval <= start_interval - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (take_last && word_data) begin
      interval <= INTERVAL_RELOAD;
    end else if (advance && (interval != '0)) begin
      interval <= interval - 1'b1;
    end
  end

  // Flag the row type and length
  assign expected_last = 8'((word_length - 12'd1) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_error_pulse <= 1'b0;
      type_error_pulse <= 1'b0;
    end else begin
      length_error_pulse <= take_last && (!word_stored || (word_index[7:0] != expected_last));
      type_error_pulse <= take_first && (head_type == 2'b11);
    end
  end

  // Present the word to the buffer write and the first spine stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_p1_valid <= 1'b0;
      stage_write <= 1'b0;
      stage_end <= 1'b0;
      stage_gamma <= 1'b0;
      stage_beta <= 1'b0;
    end else if (advance) begin
      stage_p1_valid <= pop && word_data && (word_stored || head_last);
      stage_write <= pop && word_stored && !word_direct;
      stage_end <= take_last && !word_direct;
      stage_gamma <= pop && word_stored && word_direct && word_gamma;
      stage_beta <= pop && word_stored && word_direct && word_beta;
    end
  end

  sfu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // A row longer than the buffer ends on a word with no valid lane, so that pass 1 still sees its last word.
  always_ff @(posedge stage_clk) begin
    stage_lanes <= word_stored ? word_lanes : 8'd0;
    stage_first <= head_first;
    stage_last <= head_last;
    stage_mode <= word_mode;
    stage_address <= word_index[7:0];
    stage_buffer <= fill_buffer;
    stage_data <= head_data;
  end

  // Hand the buffer to the replay
  assign allocate = take_first && !word_direct;
  assign allocate_buffer = fill_buffer;
  assign allocate_gamma = word_gamma;
  assign allocate_beta = word_beta;
  assign complete = advance && stage_end;
  assign complete_buffer = stage_buffer;
  assign complete_mode = row_mode;
  assign complete_length = row_length;
  assign complete_last_index = stage_write ? stage_address : 8'd255;

  // Write the row buffer
  assign buffer_write[0] = advance && stage_write && (stage_buffer == 2'd0);
  assign buffer_write[1] = advance && stage_write && (stage_buffer == 2'd1);
  assign buffer_write[2] = advance && stage_write && (stage_buffer == 2'd2);
  assign buffer_address = stage_address;
  assign buffer_data = stage_data;

  // Write a direct row to its store, at the same address and from the same register
  assign direct_gamma_start = take_first && word_direct && word_gamma;
  assign direct_beta_start = take_first && word_direct && word_beta;
  assign direct_gamma = advance && stage_gamma;
  assign direct_beta = advance && stage_beta;

  // Spine register to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= stage_p1_valid;
    end
  end

  sfu_clock_gate u_spine_gate (
    .clk(clk),
    .enable(advance & stage_p1_valid),
    .test_enable(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    p1_lane_valid <= stage_lanes;
    p1_first <= stage_first;
    p1_last <= stage_last;
    p1_mode <= stage_mode;
    p1_x <= stage_data;
  end

  // Hold the descriptor for the reduction and the scalar unit from the row's last word
  sfu_clock_gate u_reduce_gate (
    .clk(clk),
    .enable(take_last & word_data),
    .test_enable(scan_en),
    .gated_clk(reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    reduce_mode <= word_mode;
    reduce_length <= word_length;
    reduce_pn <= head_first ? desc_pn : row_pn;
    reduce_recip_mean <= head_first ? desc_recip_mean : row_recip_mean;
    reduce_epsilon <= head_first ? desc_epsilon : row_epsilon;
  end

endmodule
