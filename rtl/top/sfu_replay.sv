// Replay scheduler

module sfu_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         allocate,
  input  logic [1:0]   allocate_buffer,
  input  logic         allocate_gamma,
  input  logic         allocate_beta,
  input  logic         complete,
  input  logic [1:0]   complete_buffer,
  input  logic         complete_mode,
  input  logic [11:0]  complete_length,
  input  logic [7:0]   complete_last_index,
  output logic [2:0]   buffer_busy,

  input  logic         red_valid,
  input  logic         row_valid,
  input  logic         row_nan,
  output logic [1:0]   result_buffer,

  input  logic         gamma_stored,
  input  logic         beta_stored,
  output logic         gamma_start,
  output logic         beta_start,

  output logic [2:0]   buffer_read,
  output logic [7:0]   buffer_address,
  input  logic [127:0] buffer0_data,
  input  logic [127:0] buffer1_data,
  input  logic [127:0] buffer2_data,

  output logic         p2_valid,
  output logic [7:0]   p2_lane_valid,
  output logic         p2_mode,
  output logic         p2_nan,
  output logic [127:0] p2_x,

  output logic         p2_first,
  output logic         p2_last,
  output logic [1:0]   p2_buffer,
  output logic         p2_use_gamma,
  output logic         p2_use_beta,
  output logic         store_gamma,
  output logic         store_beta,

  output logic         empty
);

  // The first word must reach the tiles one cycle after row_valid, and the decision comes a cycle before the read.
  localparam int READ_LATENCY = 2;
  localparam int READY_DELAY = sfu_pkg::SCALAR_LATENCY - READ_LATENCY - 1;

  // Gamma and beta rows are written to their store from the spine register, ahead of the stage at which data
  // rows read it. Such a row waits for the last read of the rows before it, and the rows after it need no wait.
  localparam int PARAM_READ_LATENCY = 2;
  localparam logic [2:0] GAMMA_WAIT = 3'(sfu_pkg::GAMMA_OFFSET - PARAM_READ_LATENCY - 1);
  localparam logic [2:0] BETA_WAIT = 3'(sfu_pkg::BETA_OFFSET - PARAM_READ_LATENCY - 1);

  logic [2:0]             busy;
  logic [2:0]             stored;
  logic [2:0]             ready;
  logic [2:0]             row_is_gamma;
  logic [2:0]             row_is_beta;
  logic                   row_mode [3];
  logic [2:0]             row_nan_flag;
  logic [11:0]            row_length [3];
  logic [7:0]             row_last_index [3];
  logic [2:0]             table_clk;

  logic [READY_DELAY-1:0] ready_line;
  logic                   ready_pulse;
  logic [2:0]             waiting;
  logic [1:0]             ready_target;
  logic [1:0]             next1;
  logic [1:0]             next2;

  logic                   active;
  logic [1:0]             pointer;
  logic [7:0]             index;
  logic [7:0]             last_index;
  logic                   final_word;
  logic                   current_gamma;
  logic                   current_beta;
  logic                   current_mode;
  logic [11:0]            current_length;
  logic                   current_use_gamma;
  logic                   current_use_beta;
  logic [2:0]             gamma_wait;
  logic [2:0]             beta_wait;

  logic                   ending;
  logic                   slot_free;
  logic [1:0]             candidate;
  logic                   candidate_gamma;
  logic                   candidate_beta;
  logic                   candidate_mode;
  logic [11:0]            candidate_length;
  logic [7:0]             candidate_last_index;
  logic                   gamma_blocked;
  logic                   beta_blocked;
  logic                   candidate_ready;
  logic                   start;
  logic [8:0]             full_words;
  logic [7:0]             partial_lanes;
  logic [7:0]             lanes;

  logic                   stage1_valid;
  logic                   stage1_first;
  logic                   stage1_last;
  logic [1:0]             stage1_buffer;
  logic [7:0]             stage1_lanes;
  logic                   stage1_mode;
  logic                   stage1_gamma;
  logic                   stage1_beta;
  logic                   stage1_use_gamma;
  logic                   stage1_use_beta;
  logic                   stage1_nan;

  logic [127:0]           macro_data;
  logic [127:0]           read_data;
  logic                   spine_clk;

  // Select one of the three buffers
  function automatic logic pick(input logic [2:0] bits, input logic [1:0] buffer);
    case (buffer)
      2'd1: pick = bits[1];
      2'd2: pick = bits[2];
      default: pick = bits[0];
    endcase
  endfunction

  assign next1 = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  assign next2 = (next1 == 2'd2) ? 2'd0 : next1 + 2'd1;

  // Predict row_valid from red_valid, since the scalar latency is fixed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_line <= '0;
    end else if (advance) begin
      ready_line <= {ready_line[READY_DELAY-2:0], red_valid};
    end
  end

  assign ready_pulse = advance && ready_line[READY_DELAY-1];

  // Give the prediction to the oldest data row still waiting for one
  assign waiting = busy & ~row_is_gamma & ~row_is_beta & ~ready;

  always_comb begin
    if (pick(waiting, pointer)) begin
      ready_target = pointer;
    end else if (pick(waiting, next1)) begin
      ready_target = next1;
    end else begin
      ready_target = next2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_buffer <= 2'd0;
    end else if (ready_pulse) begin
      result_buffer <= ready_target;
    end
  end

  // Choose the next row to replay
  assign ending = active && final_word;
  assign slot_free = !active || ending;
  assign candidate = active ? next1 : pointer;
  always_comb begin
    case (candidate)
      2'd1: begin
        candidate_mode = row_mode[1];
        candidate_length = row_length[1];
        candidate_last_index = row_last_index[1];
      end
      2'd2: begin
        candidate_mode = row_mode[2];
        candidate_length = row_length[2];
        candidate_last_index = row_last_index[2];
      end
      default: begin
        candidate_mode = row_mode[0];
        candidate_length = row_length[0];
        candidate_last_index = row_last_index[0];
      end
    endcase
  end

  assign candidate_gamma = pick(row_is_gamma, candidate);
  assign candidate_beta = pick(row_is_beta, candidate);
  assign gamma_blocked = (gamma_wait != 3'd0) || (active && current_use_gamma);
  assign beta_blocked = (beta_wait != 3'd0) || (active && current_use_beta);
  assign candidate_ready = candidate_gamma ? !gamma_blocked : (candidate_beta ? !beta_blocked : pick(ready, candidate));
  assign start = advance && slot_free && pick(busy, candidate) && pick(stored, candidate) && candidate_ready;

  // Row table
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_table
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[buffer] <= 1'b0;
        stored[buffer] <= 1'b0;
        ready[buffer] <= 1'b0;
        row_is_gamma[buffer] <= 1'b0;
        row_is_beta[buffer] <= 1'b0;
      end else begin
        if (allocate && (allocate_buffer == 2'(buffer))) begin
          busy[buffer] <= 1'b1;
          row_is_gamma[buffer] <= allocate_gamma;
          row_is_beta[buffer] <= allocate_beta;
        end else if (advance && ending && (pointer == 2'(buffer))) begin
          busy[buffer] <= 1'b0;
        end
        if (complete && (complete_buffer == 2'(buffer))) begin
          stored[buffer] <= 1'b1;
        end else if (advance && ending && (pointer == 2'(buffer))) begin
          stored[buffer] <= 1'b0;
        end
        if (ready_pulse && (ready_target == 2'(buffer))) begin
          ready[buffer] <= 1'b1;
        end else if (advance && ending && (pointer == 2'(buffer))) begin
          ready[buffer] <= 1'b0;
        end
      end
    end

    logic        entry_mode;
    logic [11:0] entry_length;
    logic [7:0]  entry_last_index;

    sfu_clock_gate u_table_gate (
      .clk(clk),
      .enable(complete && (complete_buffer == 2'(buffer))),
      .test_enable(scan_en),
      .gated_clk(table_clk[buffer])
    );

    always_ff @(posedge table_clk[buffer]) begin
      entry_mode <= complete_mode;
      entry_length <= complete_length;
      entry_last_index <= complete_last_index;
    end

    assign row_mode[buffer] = entry_mode;
    assign row_length[buffer] = entry_length;
    assign row_last_index[buffer] = entry_last_index;

    always_ff @(posedge clk) begin
      if (advance && row_valid && (result_buffer == 2'(buffer))) begin
        row_nan_flag[buffer] <= row_nan;
      end
    end
  end

  assign buffer_busy = busy;

  // Replay state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pointer <= 2'd0;
      index <= 8'd0;
      final_word <= 1'b0;
      gamma_wait <= 3'd0;
      beta_wait <= 3'd0;
    end else if (advance) begin
      if (start) begin
        active <= 1'b1;
        index <= 8'd0;
        final_word <= candidate_last_index == 8'd0;
      end else if (ending) begin
        active <= 1'b0;
      end else if (active) begin
        index <= index + 8'd1;
        final_word <= (index + 8'd1) == last_index;
      end
      if (ending) begin
        pointer <= next1;
      end
      if (ending && current_use_gamma) begin
        gamma_wait <= GAMMA_WAIT;
      end else if (gamma_wait != 3'd0) begin
        gamma_wait <= gamma_wait - 3'd1;
      end
      if (ending && current_use_beta) begin
        beta_wait <= BETA_WAIT;
      end else if (beta_wait != 3'd0) begin
        beta_wait <= beta_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_index <= candidate_last_index;
      current_gamma <= candidate_gamma;
      current_beta <= candidate_beta;
      current_mode <= candidate_mode;
      current_length <= candidate_length;
      current_use_gamma <= candidate_mode && gamma_stored && !candidate_gamma && !candidate_beta;
      current_use_beta <= candidate_mode && beta_stored && !candidate_gamma && !candidate_beta;
    end
  end

  // Mark the stores valid as their rows start, so that every later row reads them.
  assign gamma_start = start && candidate_gamma;
  assign beta_start = start && candidate_beta;

  // Read the row buffer
  assign buffer_read[0] = advance && active && (pointer == 2'd0);
  assign buffer_read[1] = advance && active && (pointer == 2'd1);
  assign buffer_read[2] = advance && active && (pointer == 2'd2);
  assign buffer_address = index;

  assign full_words = current_length[11:3];

  assign partial_lanes = ~(8'hFF << current_length[2:0]);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lanes[lane] = ({1'b0, index} < full_words) || (({1'b0, index} == full_words) && partial_lanes[lane]);
  end

  // Word control along the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      p2_valid <= 1'b0;
      store_gamma <= 1'b0;
      store_beta <= 1'b0;
    end else if (advance) begin
      stage1_valid <= active;
      p2_valid <= stage1_valid && !stage1_gamma && !stage1_beta;
      store_gamma <= stage1_valid && stage1_gamma;
      store_beta <= stage1_valid && stage1_beta;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_first <= index == 8'd0;
      stage1_last <= final_word;
      stage1_buffer <= pointer;
      stage1_lanes <= lanes;
      stage1_mode <= current_mode;
      stage1_gamma <= current_gamma;
      stage1_beta <= current_beta;
      stage1_use_gamma <= current_use_gamma;
      stage1_use_beta <= current_use_beta;
      p2_first <= stage1_first;
      p2_last <= stage1_last;
      p2_buffer <= stage1_buffer;
      p2_lane_valid <= stage1_lanes;
      p2_mode <= stage1_mode;
      p2_use_gamma <= stage1_use_gamma;
      p2_use_beta <= stage1_use_beta;
      p2_nan <= stage1_nan;
    end
  end

  // Take the nan flag as it arrives when the row replays at once.
  assign stage1_nan = (row_valid && (result_buffer == stage1_buffer)) ? row_nan : pick(row_nan_flag, stage1_buffer);

  // Capture the read word
  always_comb begin
    case (stage1_buffer)
      2'd1: macro_data = buffer1_data;
      2'd2: macro_data = buffer2_data;
      default: macro_data = buffer0_data;
    endcase
  end

  sfu_read_hold #(.WIDTH(128)) u_read_hold (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .read(advance & active),
    .macro_data(macro_data),
    .data(read_data)
  );

  // Spine register to the tiles and to the gamma and beta stores
  sfu_clock_gate u_spine_gate (
    .clk(clk),
    .enable(advance & stage1_valid),
    .test_enable(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    p2_x <= read_data;
  end

  assign empty = !(|busy) && !active && !stage1_valid && !p2_valid && !store_gamma && !store_beta;

endmodule
