// Cashel-SFU top-level testbench

`timescale 1ns/1fs

module cashel_sfu_tb;

  localparam int EVENT_MAX = 65536;
  localparam int OUTPUT_MAX = 65536;
  localparam int WORD_MAX = 65536;
  localparam int ROW_MAX = 8192;
  localparam int QUEUE_MAX = 131072;
  localparam int REQUEST_MAX = 4096;
  localparam int FIFO_WORDS = 8;
  localparam int ROW_WORDS_MAX = 256;
  localparam int LATENCY_BOUND = 64;
  localparam int ROW_CYCLES_BOUND = 256;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int ERROR_LIMIT = 8;
  localparam real RESET_NS = 40.0;
  localparam real CFG_PERIOD_NS = 10.0;

  localparam logic [31:0] ID_VALUE = 32'h5346_5531;
  localparam logic [31:0] MODE_DEFAULT = 32'h0000_0000;
  localparam logic [31:0] LENGTH_DEFAULT = 32'd2048;
  localparam logic [31:0] EPSILON_DEFAULT = 32'h3727_C5AC;
  localparam logic [31:0] RECIP_N_DEFAULT = 32'h0100_0000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MODE = 8'h04;
  localparam logic [7:0] ADDR_LENGTH = 8'h08;
  localparam logic [7:0] ADDR_EPSILON = 8'h0C;
  localparam logic [7:0] ADDR_RECIP_N = 8'h10;
  localparam logic [7:0] ADDR_COEF_INDEX = 8'h14;
  localparam logic [7:0] ADDR_COEF_LOW = 8'h18;
  localparam logic [7:0] ADDR_COEF_HIGH = 8'h1C;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_UNMAPPED = 8'h24;

  localparam int RESET_NONE = 0;
  localparam int RESET_COMPUTE = 1;
  localparam int RESET_CONFIG = 2;
  localparam int RESET_BOTH = 3;

  localparam int KIND_DATA = 0;
  localparam int KIND_GAMMA = 1;
  localparam int KIND_BETA = 2;

  localparam int RANDOM_SETUP = 0;
  localparam int RANDOM_UPSTREAM = 1;
  localparam int RANDOM_DOWNSTREAM = 2;
  localparam int RANDOM_REGISTER = 3;
  localparam int RANDOM_RESET = 4;

  // Ports
  logic clk;
  logic rst_n;
  logic clk_cfg;
  logic rst_cfg_n;
  logic in_valid;
  logic [1:0] in_type;
  logic in_last;
  logic [127:0] in_data;
  logic in_credit;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic out_credit;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [sfu_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [sfu_pkg::SCAN_CHAINS-1:0] scan_out;

  cashel_sfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(in_valid),
    .in_type(in_type),
    .in_last(in_last),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_credit(out_credit),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string cases_dir;
  int seed;
  real period_ns;
  real clk_half_ns;
  real cfg_phase_ns;
  real cfg_phase_wanted;
  real cfg_early_ns;
  real cfg_late_ns;
  int gap_percent;
  int gap_length_max;
  bit drive_junk;
  bit credit_noise;
  int noise_quarters;
  int hold_phase_base;
  int hold_phase_spread;
  int free_phase_base;
  int free_phase_spread;
  int downstream_buffer;
  int first_credit_delay;
  bit single_first_credit;
  int reset_kind;

  // Random streams
  int unsigned random_state [5];

  function automatic int unsigned random_next(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_next(stream) % limit);
  endfunction

  function automatic logic [127:0] random_word(int stream);
    logic [127:0] value;
    for (int k = 0; k < 4; k++) begin
      value[32*k +: 32] = random_next(stream);
    end
    return value;
  endfunction

  // Errors
  int error_count;
  int error_limit;
  bit run_finished;

  task automatic finish_fail(string reason);
    $display("[%0.1f ns] %s", $realtime, reason);
    $display("BENCH FAIL");
    $fatal(1, "cashel_sfu_tb: %s", reason);
  endtask

  task automatic report_error(string message);
    error_count++;
    $display("[%0.1f ns] ERROR: %s", $realtime, message);
    if (error_count >= error_limit) begin
      finish_fail($sformatf("stopped after %0d errors", error_count));
    end
  endtask

  // Case files
  logic [143:0] events [EVENT_MAX];
  logic [143:0] outputs [OUTPUT_MAX];
  int event_count;
  int output_count;

  int event_word [EVENT_MAX];
  int expected_after [EVENT_MAX];
  logic [31:0] shadow_mode [EVENT_MAX];
  logic [31:0] shadow_length [EVENT_MAX];
  logic [31:0] shadow_epsilon [EVENT_MAX];
  logic [6:0] shadow_coef_index [EVENT_MAX];
  logic [31:0] shadow_coef_low [EVENT_MAX];

  logic [127:0] word_data [WORD_MAX];
  logic [1:0] word_type [WORD_MAX];
  bit word_last [WORD_MAX];
  bit word_first [WORD_MAX];
  int word_row [WORD_MAX];
  int word_count;

  int row_first_event [ROW_MAX];
  int row_last_event [ROW_MAX];
  int row_words [ROW_MAX];
  int row_kind [ROW_MAX];
  bit row_closed [ROW_MAX];
  int row_out_first [ROW_MAX];
  int row_out_count [ROW_MAX];
  int row_prev_data [ROW_MAX];
  bit row_blocked_before [ROW_MAX];
  int row_epoch [ROW_MAX];
  int row_mode [ROW_MAX];
  int row_barrier [ROW_MAX];
  int row_count;
  int data_row_count;
  int output_row [OUTPUT_MAX];
  int output_position [OUTPUT_MAX];

  // Probe rows of the reset sweep
  localparam int VARIANTS = 4;
  localparam int VARIANT_SOFTMAX = 0;
  localparam int VARIANT_REPLACED = 1;
  localparam int VARIANT_LAYER_NORM = 2;
  localparam int VARIANT_SHORT = 3;
  localparam int PROBE_LINES = 64;

  logic [143:0] probe_lines [PROBE_LINES];
  logic [127:0] probe_input [2];
  logic [127:0] variant_data [VARIANTS][2];
  logic variant_last [VARIANTS][2];
  logic [6:0] probe_segment;
  logic [63:0] segment_word [2];
  int probe_short_length;
  int row_variants [ROW_MAX];
  int row_variants_left [ROW_MAX];
  bit row_lost [ROW_MAX];
  bit credits_in_reset;
  bit credit_third_edge;
  string credit_note;
  bit hold_request_in_reset;

  function automatic string case_path(string suffix);
    return {cases_dir, "/", case_name, suffix};
  endfunction

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      finish_fail($sformatf("case file %s is missing", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string events_path;
    string outputs_path;
    events_path = case_path(".events.hex");
    outputs_path = case_path(".out.hex");
    require_file(events_path);
    require_file(outputs_path);

    // Clear the tables, which a gate-level run may fill at random
    for (int i = 0; i < EVENT_MAX; i++) begin
      events[i] = '0;
    end
    for (int i = 0; i < OUTPUT_MAX; i++) begin
      outputs[i] = '0;
    end
    $readmemh(events_path, events);
    $readmemh(outputs_path, outputs);

    event_count = -1;
    for (int i = 0; i < EVENT_MAX; i++) begin
      if ($isunknown(events[i][143:140])) begin
        finish_fail($sformatf("%s: event %0d is unknown or the end marker is missing", events_path, i));
      end
      if (events[i][143:140] == 4'd0) begin
        event_count = i;
        break;
      end
    end
    if (event_count < 0) begin
      finish_fail($sformatf("%s: no end marker within %0d events", events_path, EVENT_MAX));
    end

    output_count = -1;
    for (int i = 0; i < OUTPUT_MAX; i++) begin
      if ($isunknown(outputs[i][143:140])) begin
        finish_fail($sformatf("%s: word %0d is unknown or the end marker is missing", outputs_path, i));
      end
      if (outputs[i][143:140] == 4'd0) begin
        output_count = i;
        break;
      end
      if (outputs[i][143:140] != 4'd1) begin
        finish_fail($sformatf("%s: word %0d has tag %0h", outputs_path, i, outputs[i][143:140]));
      end
    end
    if (output_count < 0) begin
      finish_fail($sformatf("%s: no end marker within %0d words", outputs_path, OUTPUT_MAX));
    end
    $display("case %s: %0d events, %0d output words", case_name, event_count, output_count);
  endtask

  // Split events into words and rows
  task automatic parse_case();
    bit in_row;
    int row;
    int outputs_so_far;
    int last_data_row;
    bit blocked;
    bit compute_held;
    bit config_held;
    int epoch;
    int barrier;
    logic [31:0] mode;
    logic [31:0] length;
    logic [31:0] epsilon;
    logic [6:0] coef_index;
    logic [31:0] coef_low;
    logic [143:0] event_value;
    logic [3:0] opcode;
    logic [7:0] address;

    in_row = 0;
    row = -1;
    word_count = 0;
    row_count = 0;
    data_row_count = 0;
    outputs_so_far = 0;
    last_data_row = -1;
    blocked = 1;
    compute_held = 0;
    config_held = 0;
    epoch = 0;
    barrier = -1;
    mode = MODE_DEFAULT;
    length = LENGTH_DEFAULT;
    epsilon = EPSILON_DEFAULT;
    coef_index = 7'd0;
    coef_low = 32'd0;

    for (int i = 0; i <= event_count; i++) begin
      event_value = events[i];
      opcode = event_value[143:140];
      address = event_value[39:32];
      shadow_mode[i] = mode;
      shadow_length[i] = length;
      shadow_epsilon[i] = epsilon;
      shadow_coef_index[i] = coef_index;
      shadow_coef_low[i] = coef_low;
      event_word[i] = -1;

      case (opcode)
        4'd0: begin
        end
        4'd1: begin
          if (word_count >= WORD_MAX) begin
            finish_fail("case has too many stream words");
          end
          if (!in_row) begin
            if (row_count >= ROW_MAX) begin
              finish_fail("case has too many rows");
            end
            row = row_count;
            row_count++;
            in_row = 1;
            row_first_event[row] = i;
            row_words[row] = 0;
            row_closed[row] = 0;
            row_out_count[row] = 0;
            row_out_first[row] = outputs_so_far;
            row_blocked_before[row] = blocked;
            row_epoch[row] = epoch;
            row_barrier[row] = barrier;
            row_variants[row] = 0;
            row_mode[row] = int'(mode[0]);
            case (event_value[129:128])
              2'b01: row_kind[row] = KIND_GAMMA;
              2'b10: row_kind[row] = KIND_BETA;
              default: row_kind[row] = KIND_DATA;
            endcase
            row_prev_data[row] = last_data_row;
            word_first[word_count] = 1;
            blocked = 0;
          end else begin
            word_first[word_count] = 0;
          end
          word_data[word_count] = event_value[127:0];
          word_type[word_count] = event_value[129:128];
          word_last[word_count] = event_value[130];
          word_row[word_count] = row;
          event_word[i] = word_count;
          word_count++;
          row_words[row]++;
          if (event_value[130]) begin
            in_row = 0;
            row_closed[row] = 1;
            row_last_event[row] = i;
            if (row_kind[row] == KIND_DATA) begin
              row_out_count[row] = (row_words[row] > ROW_WORDS_MAX) ? ROW_WORDS_MAX : row_words[row];
              for (int k = 0; k < row_out_count[row]; k++) begin
                if (outputs_so_far + k < OUTPUT_MAX) begin
                  output_row[outputs_so_far + k] = row;
                  output_position[outputs_so_far + k] = k;
                end
              end
              outputs_so_far += row_out_count[row];
              last_data_row = row;
              data_row_count++;
            end
          end
        end
        4'd2: begin
          if (address == ADDR_COEF_HIGH || address == ADDR_STATUS) begin
            blocked = 1;
          end
          if (!event_value[40]) begin
            case (address)
              ADDR_MODE: mode = event_value[31:0];
              ADDR_LENGTH: length = event_value[31:0];
              ADDR_EPSILON: epsilon = event_value[31:0];
              ADDR_COEF_INDEX: coef_index = event_value[6:0];
              ADDR_COEF_LOW: coef_low = event_value[31:0];
              ADDR_COEF_HIGH: coef_index = coef_index + 7'd1;
              default: begin
              end
            endcase
          end
        end
        4'd3: begin
          if (address == ADDR_STATUS) begin
            blocked = 1;
          end
        end
        4'd4, 4'd5: begin
          blocked = 1;
        end
        4'd6: begin
          blocked = 1;
          barrier = i;
          if (event_value[0] && !compute_held) begin
            in_row = 0;
            epoch++;
          end
          if (event_value[1] && !config_held) begin
            mode = MODE_DEFAULT;
            length = LENGTH_DEFAULT;
            epsilon = EPSILON_DEFAULT;
            coef_index = 7'd0;
            coef_low = 32'd0;
          end
          compute_held = event_value[0];
          config_held = event_value[1];
        end
        default: begin
          finish_fail($sformatf("event %0d has unknown opcode %0h", i, opcode));
        end
      endcase
      expected_after[i] = outputs_so_far;
    end

    // Match expected words to rows
    if (outputs_so_far != output_count) begin
      finish_fail($sformatf("case files disagree: the events give %0d output words, the output file holds %0d",
                            outputs_so_far, output_count));
    end
    for (int i = 0; i < output_count; i++) begin
      row = output_row[i];
      if (outputs[i][128] != (output_position[i] == row_out_count[row] - 1)) begin
        finish_fail($sformatf("case files disagree: output word %0d (row %0d, word %0d) has last = %0b",
                              i, row, output_position[i], outputs[i][128]));
      end
    end
    $display("case %s: %0d rows (%0d data rows), %0d stream words", case_name, row_count, data_row_count, word_count);
  endtask

  // Clocks, started once their periods are known
  task automatic run_clk();
    forever begin
      #(clk_half_ns);
      clk = 1'b1;
      #(clk_half_ns);
      clk = 1'b0;
    end
  endtask

  // A phase set in cfg_phase_wanted stretches the next low half of clk_cfg, so that its rising edge falls that long
  // after a clk rising edge. The clock is only ever slowed, by less than one clk period, and its later edges follow
  // the new one at the full period. cfg_phase_ns always holds the time of an edge that the later ones follow.
  task automatic run_clk_cfg();
    real rise;
    #(cfg_phase_ns);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b0;
      rise = $realtime + CFG_PERIOD_NS / 2.0;
      if (cfg_phase_wanted >= 0.0) begin
        rise = rise + cfg_phase_wanted - clk_phase(rise);
        if (rise < $realtime + CFG_PERIOD_NS / 2.0) begin
          rise = rise + period_ns;
        end
        cfg_phase_ns = rise;
        cfg_phase_wanted = -1.0;
      end
      #(rise - $realtime);
    end
  endtask

  // Check that clk runs at exactly the period given
  task automatic check_clk_period();
    real first_rise;
    real measured;
    @(posedge clk);
    first_rise = $realtime;
    @(posedge clk);
    measured = $realtime - first_rise;
    if (measured - period_ns > 0.5e-6 || period_ns - measured > 0.5e-6) begin
      finish_fail($sformatf("clk rising edges are %0.6f ns apart, not the %0.6f ns given", measured, period_ns));
    end
    $display("[%0.1f ns] clk rising edges %0.6f ns apart", $realtime, measured);
  endtask

  function automatic real edge_distance(real time_ns, real first_edge, real period);
    real offset;
    offset = time_ns - first_edge;
    offset = offset - period * $floor(offset / period);
    return (offset < period - offset) ? offset : period - offset;
  endfunction

  // Time since the last clk rising edge, which is 0 on the edge itself
  function automatic real clk_phase(real time_ns);
    real offset;
    offset = time_ns - clk_half_ns;
    offset = offset - period_ns * $floor(offset / period_ns);
    return (offset > period_ns - 1.0e-6) ? 0.0 : offset;
  endfunction

  // Print a time to the fs, with at least three decimals
  function automatic string time_text(real time_ns);
    string text;
    text = $sformatf("%0.6f", time_ns);
    while (text[text.len() - 1] == "0" && text[text.len() - 4] != ".") begin
      text = text.substr(0, text.len() - 2);
    end
    return text;
  endfunction

  // Place a reset clear of clock edges at both ends
  function automatic real reset_start_time(real earliest);
    real candidate;
    candidate = earliest;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      candidate = earliest + 0.05 * attempt;
      if (edge_distance(candidate, clk_half_ns, period_ns) > 0.1
          && edge_distance(candidate + RESET_NS, clk_half_ns, period_ns) > 0.1
          && edge_distance(candidate, cfg_phase_ns, CFG_PERIOD_NS) > 0.5) begin
        return candidate;
      end
    end
    return candidate;
  endfunction

  // Event sequencer state
  int sequence_index;
  bit sequence_holding;
  int reset_row;
  int reset_hold_event;
  bit reset_finished;
  bit reset_applied;
  bit cfg_reset_applied;

  // Clock-domain bookkeeping
  longint cycle;
  int reset_edges;
  int release_edges;

  // Upstream model
  int send_queue [QUEUE_MAX];
  int queue_tail;
  int queue_head;
  int queue_accepted;
  int last_first_position;
  int upstream_credits;
  int credits_since_reset;
  longint first_credit_cycle;
  int first_word_gap;
  bit compute_ready;
  bit hold_new_rows;
  int gap_timer;
  bit first_word_pending;
  bit word_in_flight;
  int word_in_flight_number;

  // Downstream model
  int block_credits;
  int downstream_owed;
  longint zero_credit_edges;
  longint last_zero_credit_cycle;
  int out_index;
  int noise_mode;
  int noise_timer;
  int phase_timer;
  bit noise_phase;
  int trickle_gap;
  int trickle_timer;
  int credits_returned;
  int accepted_outputs;
  real traffic_start_ns;
  real traffic_end_ns;
  bit word_since_reset;
  logic [127:0] port_data;
  logic port_last;
  bit port_seen;

  // Row records
  longint row_last_in [ROW_MAX];
  longint row_first_out [ROW_MAX];
  longint row_last_out [ROW_MAX];
  longint row_first_in [ROW_MAX];
  bit row_seen_first [ROW_MAX];
  bit row_seen_last [ROW_MAX];
  bit row_seen_out_first [ROW_MAX];
  bit row_seen_out_last [ROW_MAX];
  bit row_free [ROW_MAX];
  int row_latency [ROW_MAX];
  bit row_latency_valid [ROW_MAX];

  int latency_worst;
  int latency_rows;

  // Figures of each mode
  localparam int LATENCY_BINS = 128;
  int mode_rows [2];
  int mode_latency_worst [2];
  int mode_latency_count [2][LATENCY_BINS];
  int mode_arrival_worst [2];
  int mode_arrival_count [2][LATENCY_BINS];
  int mode_pairs [2];
  longint mode_pair_total [2];
  int mode_pair_worst [2];
  int withheld_rows;
  int withheld_latency_worst;
  int withheld_pairs;
  int withheld_pair_worst;
  longint pair_cycles_total;
  int pair_count;
  int pair_worst;
  int rows_done;

  task automatic clear_row_records(int from_row);
    for (int r = from_row; r < row_count; r++) begin
      row_seen_first[r] = 0;
      row_seen_last[r] = 0;
      row_seen_out_first[r] = 0;
      row_seen_out_last[r] = 0;
      row_free[r] = 0;
      row_latency_valid[r] = 0;
    end
  endtask

  // A stall holds back every row still queued behind it, so the window reaches back three rows
  function automatic bit credits_were_free(int row);
    longint window_start;
    window_start = cycle - 800;
    for (int q = (row >= 3) ? row - 3 : 0; q <= row; q++) begin
      if (row_seen_first[q]) begin
        if (row_first_in[q] < window_start) begin
          window_start = row_first_in[q];
        end
        break;
      end
    end
    return row_seen_first[row] && last_zero_credit_cycle < window_start;
  endfunction

  // Record first output and latency
  task automatic note_first_output(int row);
    longint start;
    longint ahead;
    int previous;
    string origin;
    string kind;
    int arrival;
    row_first_out[row] = cycle;
    row_seen_out_first[row] = 1;
    row_free[row] = credits_were_free(row);
    if (!row_seen_last[row]) begin
      report_error($sformatf("row %0d: first output word before its last input word", row));
      return;
    end
    // Find the end of the work ahead of the row
    previous = row_prev_data[row];
    ahead = 0;
    origin = "";
    if (previous >= 0 && row_seen_out_last[previous]) begin
      ahead = row_last_out[previous];
      origin = $sformatf(" row %0d last out %0d;", previous, ahead);
    end

    // Add the gamma and beta rows in between. Each is written one word per cycle, once the work before
    // it has ended and its own last word is in.
    for (int r = previous + 1; r < row; r++) begin
      if (row_kind[r] != KIND_DATA && row_seen_last[r]) begin
        if (row_last_in[r] > ahead) begin
          ahead = row_last_in[r];
        end
        ahead += row_words[r];
        kind = (row_kind[r] == KIND_GAMMA) ? "gamma" : "beta";
        origin = $sformatf("%s %s row %0d last in %0d, %0d words, ends %0d;", origin, kind, r, row_last_in[r],
                           row_words[r], ahead);
      end
    end

    // Count from the later of its last word in and that end
    start = row_last_in[row];
    if (ahead > start) begin
      start = ahead;
    end
    origin = $sformatf("%s own last in %0d", origin, row_last_in[row]);
    row_latency[row] = int'(cycle - start);
    row_latency_valid[row] = 1;
    if (row_free[row]) begin
      latency_rows++;
      if (row_latency[row] > latency_worst) begin
        latency_worst = row_latency[row];
      end
      mode_rows[row_mode[row]]++;
      if (row_latency[row] > mode_latency_worst[row_mode[row]]) begin
        mode_latency_worst[row_mode[row]] = row_latency[row];
      end
      mode_latency_count[row_mode[row]][(row_latency[row] < LATENCY_BINS) ? row_latency[row] : LATENCY_BINS - 1]++;

      // Keep the delay from the row's own last word as well, which back-to-back rows hide behind the row before
      arrival = int'(cycle - row_last_in[row]);
      if (arrival > mode_arrival_worst[row_mode[row]]) begin
        mode_arrival_worst[row_mode[row]] = arrival;
      end
      mode_arrival_count[row_mode[row]][(arrival < LATENCY_BINS) ? arrival : LATENCY_BINS - 1]++;
    end else begin
      withheld_rows++;
      if (row_latency[row] > withheld_latency_worst) begin
        withheld_latency_worst = row_latency[row];
      end
      if (row_latency[row] > LATENCY_BOUND) begin
        report_error($sformatf("row %0d: latency %0d cycles with credits available, bound %0d, first out %0d, reference %0d from%s",
                               row, row_latency[row], LATENCY_BOUND, cycle, start, origin));
      end
    end

    // Row interval of a back-to-back pair
    if (row > 0 && previous == row - 1 && !row_blocked_before[row] && !(row_free[row] && row_free[previous])
        && row_seen_out_first[previous] && row_words[row] == ROW_WORDS_MAX && row_words[previous] == ROW_WORDS_MAX) begin
      withheld_pairs++;
      if (int'(cycle - row_first_out[previous]) > withheld_pair_worst) begin
        withheld_pair_worst = int'(cycle - row_first_out[previous]);
      end
    end
    if (row > 0 && previous == row - 1 && !row_blocked_before[row] && row_free[row] && row_free[previous]
        && row_seen_out_first[previous] && row_words[row] == ROW_WORDS_MAX && row_words[previous] == ROW_WORDS_MAX) begin
      pair_count++;
      pair_cycles_total += cycle - row_first_out[previous];
      if (int'(cycle - row_first_out[previous]) > pair_worst) begin
        pair_worst = int'(cycle - row_first_out[previous]);
      end
      mode_pairs[row_mode[row]]++;
      mode_pair_total[row_mode[row]] += cycle - row_first_out[previous];
      if (int'(cycle - row_first_out[previous]) > mode_pair_worst[row_mode[row]]) begin
        mode_pair_worst[row_mode[row]] = int'(cycle - row_first_out[previous]);
      end
    end
  endtask

  // Narrow a probe row's variants
  task automatic check_variant_word(int row, int position);
    int left;
    string expected;
    left = 0;
    expected = "";
    for (int v = 0; v < VARIANTS; v++) begin
      if (row_variants_left[row][v]) begin
        expected = {expected, $sformatf(" variant %0d %032h;", v, variant_data[v][position])};
        if (out_data === variant_data[v][position] && out_last === variant_last[v][position]) begin
          left |= 1 << v;
        end
      end
    end
    if (left == 0) begin
      report_error($sformatf("probe row %0d word %0d matches no variant left: got %032h last %b, expected%s",
                             row, position, out_data, out_last, expected));

      // Follow the variant that the word does match, so that later cases start from what the block holds
      for (int v = 0; v < VARIANTS; v++) begin
        if (out_data === variant_data[v][position] && out_last === variant_last[v][position]) begin
          left |= 1 << v;
        end
      end
    end
    row_variants_left[row] = left;
  endtask

  function automatic bit next_word_matches(logic [127:0] data, logic last);
    int row;
    int position;
    row = output_row[out_index];
    position = output_position[out_index];
    if (row_variants[row] == 0) begin
      return data === outputs[out_index][127:0] && last === outputs[out_index][128];
    end
    for (int v = 0; v < VARIANTS; v++) begin
      if (row_variants_left[row][v] && data === variant_data[v][position] && last === variant_last[v][position]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic check_output_word();
    int row;
    int position;
    logic [127:0] expected_data;
    logic expected_last;
    string lanes;
    if (out_index >= output_count) begin
      report_error($sformatf("unexpected output word %032h (last %0b) after all %0d expected words",
                             out_data, out_last, output_count));
      return;
    end
    row = output_row[out_index];
    position = output_position[out_index];
    expected_data = outputs[out_index][127:0];
    expected_last = outputs[out_index][128];
    if (row_variants[row] != 0) begin
      check_variant_word(row, position);
    end else if (out_data !== expected_data || out_last !== expected_last) begin
      lanes = "";
      for (int k = 0; k < 8; k++) begin
        if (out_data[16*k +: 16] !== expected_data[16*k +: 16]) begin
          lanes = {lanes, $sformatf(" lane %0d expected %04h got %04h;", k, expected_data[16*k +: 16], out_data[16*k +: 16])};
        end
      end
      report_error($sformatf("output word %0d (row %0d, word %0d of %0d) differs:%s last expected %0b got %0b",
                             out_index, row, position, row_out_count[row], lanes, expected_last, out_last));
    end
    if (position == 0) begin
      note_first_output(row);
    end
    if (position == row_out_count[row] - 1) begin
      row_last_out[row] = cycle;
      row_seen_out_last[row] = 1;
      rows_done++;
      if (row_latency_valid[row] && row_free[row]) begin
        $display("[%0.1f ns] row %0d done: %0d words, latency %0d", $realtime, row, row_out_count[row],
                 row_latency[row]);
      end else if (row_latency_valid[row]) begin
        $display("[%0.1f ns] row %0d done: %0d words, latency %0d with credits withheld", $realtime, row,
                 row_out_count[row], row_latency[row]);
      end else begin
        $display("[%0.1f ns] row %0d done: %0d words", $realtime, row, row_out_count[row]);
      end
    end
    out_index++;
  endtask

  // Decide this cycle's output credit
  function automatic bit credit_allowed();
    if (!credit_noise) begin
      return 1;
    end
    // Phases run only while result words are owed, so that idle stretches do not use them up
    if (accepted_outputs <= out_index || out_index * 4 >= output_count * noise_quarters) begin
      return 1;
    end
    if (phase_timer == 0) begin
      noise_phase = !noise_phase;
      phase_timer = noise_phase ? hold_phase_base + random_below(RANDOM_DOWNSTREAM, hold_phase_spread)
                                : free_phase_base + random_below(RANDOM_DOWNSTREAM, free_phase_spread);
      noise_timer = 0;
    end
    phase_timer--;
    if (!noise_phase) begin
      return 1;
    end
    if (noise_timer == 0) begin
      noise_mode = random_below(RANDOM_DOWNSTREAM, 3);
      case (noise_mode)
        0: noise_timer = 10 + random_below(RANDOM_DOWNSTREAM, 200);
        1: noise_timer = 20 + random_below(RANDOM_DOWNSTREAM, 100);
        default: noise_timer = 5 + random_below(RANDOM_DOWNSTREAM, 40);
      endcase
      trickle_gap = 1 + random_below(RANDOM_DOWNSTREAM, 8);
      trickle_timer = 0;
    end
    noise_timer--;
    case (noise_mode)
      0: return 0;
      1: begin
        if (trickle_timer == 0) begin
          trickle_timer = trickle_gap;
          return 1;
        end
        trickle_timer--;
        return 0;
      end
      default: return 1;
    endcase
  endfunction

  // Stream ports
  always @(posedge clk) begin
    int number;
    bit send;
    bit allow;
    cycle <= cycle + 1;
    if (!reset_applied) begin
      in_valid <= 1'b0;
      out_credit <= 1'b0;
    end else if (rst_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 2 && rst_n === 1'b0) begin
        if (out_valid !== 1'b0) begin
          report_error($sformatf("out_valid is %b while rst_n is low", out_valid));
        end
        if (in_credit !== 1'b0) begin
          report_error($sformatf("in_credit is %b while rst_n is low", in_credit));
        end
        if (out_last !== 1'b0) begin
          report_error($sformatf("out_last is %b while rst_n is low", out_last));
        end
      end
      in_valid <= 1'b0;
      out_credit <= credits_in_reset;
      upstream_credits = 0;
      credits_since_reset = 0;
      compute_ready = 0;
      word_in_flight = 0;
      gap_timer = 0;
      first_word_pending = 1;
      block_credits = 0;
      downstream_owed = downstream_buffer;
      credits_returned = 0;
      word_since_reset = 0;
      port_seen = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
      if (release_edges == 1) begin
        $display("[%0.1f ns] rst_n released", $realtime);
      end
      if ($isunknown(out_valid) || $isunknown(in_credit)) begin
        report_error($sformatf("unknown control output after reset: out_valid %b in_credit %b", out_valid, in_credit));
      end

      // Accept the word driven last cycle
      if (word_in_flight) begin
        number = word_in_flight_number;
        queue_accepted++;
        if (queue_accepted == 1) begin
          traffic_start_ns = $realtime;
        end
        if (word_first[number]) begin
          row_first_in[word_row[number]] = cycle;
          row_seen_first[word_row[number]] = 1;
        end
        if (word_last[number]) begin
          row_last_in[word_row[number]] = cycle;
          row_seen_last[word_row[number]] = 1;
          if (row_kind[word_row[number]] == KIND_DATA) begin
            accepted_outputs += row_out_count[word_row[number]];
          end
        end
        word_in_flight = 0;
      end

      // Count input credits
      if (in_credit === 1'b1) begin
        upstream_credits++;
        credits_since_reset++;
        if (credits_since_reset == 1) begin
          first_credit_cycle = cycle;
          $display("[%0.1f ns] first input credit, %0d cycles after rst_n", $realtime, release_edges);
        end
        if (credits_since_reset <= FIFO_WORDS && cycle != first_credit_cycle + longint'(credits_since_reset) - 1) begin
          report_error($sformatf("initial input credit %0d came %0d cycles after the first, not in consecutive cycles",
                                 credits_since_reset, cycle - first_credit_cycle));
        end
        if (credits_since_reset == FIFO_WORDS) begin
          compute_ready = 1;
        end
        if (upstream_credits > FIFO_WORDS) begin
          report_error($sformatf("input credits exceed the FIFO: the sender holds %0d", upstream_credits));
        end
      end

      // The port register holds its word, so it may change only to the next word to send
      if (port_seen && !$isunknown({out_data, out_last}) && (out_data !== port_data || out_last !== port_last)
          && out_valid !== 1'b1) begin
        if (out_index >= output_count) begin
          report_error($sformatf("out_data changed to %032h with no word left to send", out_data));
        end else if (!next_word_matches(out_data, out_last)) begin
          report_error($sformatf("out_data changed to %032h (last %b) while out_valid is low, not to the next word %032h",
                                 out_data, out_last, outputs[out_index][127:0]));
        end
      end
      port_data = out_data;
      port_last = out_last;
      port_seen = 1;

      // Check the output word
      if (out_valid === 1'b1) begin
        if (block_credits == 0) begin
          report_error({"out_valid while the block holds no output credit", credit_note});
        end
        check_output_word();
        traffic_end_ns = $realtime;
        downstream_owed++;
        word_since_reset = 1;
      end
      if (block_credits == 0) begin
        zero_credit_edges++;
        last_zero_credit_cycle = cycle;
      end
      block_credits = block_credits + ((out_credit === 1'b1 && release_edges >= 3) ? 1 : 0) - ((out_valid === 1'b1) ? 1 : 0);

      // Return output credits. A lone first credit hangs the run if the block loses it.
      allow = credit_allowed();
      if (single_first_credit && credits_returned >= 1 && !word_since_reset) begin
        allow = 0;
      end
      if (release_edges >= first_credit_delay && downstream_owed > 0 && allow) begin
        out_credit <= 1'b1;
        downstream_owed--;
        credits_returned++;
      end else if (release_edges == 1 || (credits_in_reset && release_edges < (credit_third_edge ? 3 : 2))) begin
        // Return a credit at the second edge after rst_n, which the block must lose. It is not counted here, so
        // a block that keeps it sends a word too many after a lone first credit.
        out_credit <= 1'b1;
      end else begin
        out_credit <= 1'b0;
      end

      // Send the next word
      send = 0;
      if (gap_timer > 0) begin
        gap_timer--;
      end else if (gap_percent > 0 && !first_word_pending && random_below(RANDOM_UPSTREAM, 100) < gap_percent) begin
        gap_timer = random_below(RANDOM_UPSTREAM, gap_length_max);
      end else if (upstream_credits > 0 && queue_head < queue_tail) begin
        number = send_queue[queue_head];
        send = !(word_first[number] && hold_new_rows);
      end
      if (send) begin
        in_valid <= 1'b1;
        in_type <= word_type[number];
        in_last <= word_last[number];
        in_data <= word_data[number];
        upstream_credits--;
        queue_head++;
        if (first_word_pending) begin
          first_word_gap = int'(cycle - first_credit_cycle);
          $display("[%0.1f ns] first word after rst_n sent %0d cycles after the first credit", $realtime,
                   first_word_gap);
        end
        first_word_pending = 0;
        word_in_flight = 1;
        word_in_flight_number = number;
      end else begin
        in_valid <= 1'b0;
        if (drive_junk) begin
          in_type <= 2'(random_next(RANDOM_UPSTREAM));
          in_last <= 1'(random_next(RANDOM_UPSTREAM));
          in_data <= random_word(RANDOM_UPSTREAM);
        end
      end
    end
  end

  // Register requests
  int request_start_edge;
  bit request_write [REQUEST_MAX];
  logic [7:0] request_address [REQUEST_MAX];
  logic [31:0] request_data [REQUEST_MAX];
  logic [31:0] request_expect_data [REQUEST_MAX];
  bit request_expect_error [REQUEST_MAX];
  bit request_check [REQUEST_MAX];
  bit request_acked [REQUEST_MAX];
  bit request_ack_error [REQUEST_MAX];
  logic [31:0] request_ack_data [REQUEST_MAX];
  int request_head;
  int request_tail;
  bit request_busy;
  int request_wait;
  int request_current;
  int cfg_reset_edges;
  int cfg_release_edges;
  bit previous_ack;
  int request_gap;
  logic [2:0] status_may_be_set;
  logic [2:0] status_may_be_clear;

  task automatic push_request(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] expect_data,
                              bit expect_error, bit check);
    int slot;
    slot = request_tail % REQUEST_MAX;
    request_write[slot] = write;
    request_address[slot] = address;
    request_data[slot] = data;
    request_expect_data[slot] = expect_data;
    request_expect_error[slot] = expect_error;
    request_check[slot] = check;
    request_acked[slot] = 0;
    request_tail++;
  endtask

  // Find accesses acknowledged in the second cycle
  function automatic bit local_access(bit write, logic [7:0] address);
    if (!write) begin
      return 1;
    end
    case (address)
      ADDR_MODE, ADDR_LENGTH, ADDR_EPSILON, ADDR_COEF_HIGH: return 0;
      default: return 1;
    endcase
  endfunction

  task automatic check_response(int slot);
    logic [2:0] expected_status;
    logic [2:0] got_status;
    logic [2:0] differ;
    if ($isunknown(cfg_error) || (!request_write[slot] && $isunknown(cfg_rdata))) begin
      report_error($sformatf("register %s of %02h: unknown response rdata %h error %b",
                             request_write[slot] ? "write" : "read", request_address[slot], cfg_rdata, cfg_error));
      return;
    end
    if (!request_check[slot]) begin
      return;
    end
    if (cfg_error !== request_expect_error[slot]) begin
      report_error($sformatf("register %s of %02h (data %08h): cfg_error %b, expected %b",
                             request_write[slot] ? "write" : "read", request_address[slot], request_data[slot],
                             cfg_error, request_expect_error[slot]));
    end
    if (request_write[slot]) begin
      if (request_address[slot] == ADDR_STATUS && !request_expect_error[slot]) begin
        status_may_be_set = status_may_be_set & ~request_data[slot][2:0];
        status_may_be_clear = status_may_be_clear & ~request_data[slot][2:0];
      end
      return;
    end
    if (request_address[slot] == ADDR_STATUS) begin
      // After a reset the sticky bits may differ from the model's, only in the direction that reset explains
      expected_status = request_expect_data[slot][2:0];
      got_status = cfg_rdata[2:0];
      differ = expected_status ^ got_status;
      if (cfg_rdata[31:3] !== request_expect_data[slot][31:3]
          || (differ & got_status & ~status_may_be_set) != 3'b000
          || (differ & expected_status & ~status_may_be_clear) != 3'b000) begin
        report_error($sformatf("register read of STATUS: %08h, expected %08h", cfg_rdata, request_expect_data[slot]));
      end
      return;
    end
    if (cfg_rdata !== request_expect_data[slot]) begin
      report_error($sformatf("register read of %02h: %08h, expected %08h", request_address[slot], cfg_rdata,
                             request_expect_data[slot]));
    end
  endtask

  task automatic start_request();
    int slot;
    slot = request_head % REQUEST_MAX;
    cfg_req <= 1'b1;
    cfg_write <= request_write[slot];
    cfg_addr <= request_address[slot];
    cfg_wdata <= request_data[slot];
    request_current = slot;
    request_busy = 1;
    request_wait = 0;
  endtask

  // Register port
  always @(posedge clk_cfg) begin
    bit ready;
    if (!cfg_reset_applied) begin
      cfg_req <= 1'b0;
    end else if (rst_cfg_n !== 1'b1) begin
      cfg_reset_edges++;
      cfg_release_edges = 0;
      request_gap = 0;
      if (cfg_reset_edges >= 2 && rst_cfg_n === 1'b0 && cfg_ack !== 1'b0) begin
        report_error($sformatf("cfg_ack is %b while rst_cfg_n is low", cfg_ack));
      end
      if (cfg_reset_edges >= 2 && rst_cfg_n === 1'b0 && (cfg_rdata !== 32'd0 || cfg_error !== 1'b0)) begin
        report_error($sformatf("cfg_rdata %08h, cfg_error %b while rst_cfg_n is low", cfg_rdata, cfg_error));
      end
      if (request_busy && !hold_request_in_reset) begin
        $display("[%0.1f ns] register access to %02h dropped by rst_cfg_n", $realtime, request_address[request_current]);
        request_busy = 0;
      end
      if (!hold_request_in_reset) begin
        cfg_req <= 1'b0;
      end
      previous_ack = 0;
    end else begin
      cfg_reset_edges = 0;
      cfg_release_edges++;
      if ($isunknown(cfg_ack)) begin
        report_error("unknown cfg_ack after reset");
      end
      if (cfg_ack !== 1'b1 && (cfg_rdata !== 32'd0 || cfg_error !== 1'b0)) begin
        report_error($sformatf("cfg_rdata %08h, cfg_error %b while cfg_ack is low", cfg_rdata, cfg_error));
      end
      if (cfg_ack === 1'b1 && request_busy && request_write[request_current] && cfg_rdata !== 32'd0) begin
        report_error($sformatf("cfg_rdata %08h on a write acknowledge", cfg_rdata));
      end
      if (request_busy) begin
        request_wait++;
        if (cfg_ack === 1'b1) begin
          if (previous_ack) begin
            report_error("cfg_ack high for two cycles");
          end
          if (request_wait != 2 && request_wait_checked()) begin
            report_error($sformatf("register %s of %02h acknowledged after %0d cycles, expected 2",
                                   request_write[request_current] ? "write" : "read",
                                   request_address[request_current], request_wait));
          end
          check_response(request_current);
          request_acked[request_current] = 1;
          request_ack_error[request_current] = cfg_error;
          request_ack_data[request_current] = cfg_rdata;
          request_busy = 0;
          request_head++;
        end else if (request_wait > 20000) begin
          finish_fail($sformatf("register access to %02h never acknowledged", request_address[request_current]));
        end
      end else if (cfg_ack === 1'b1) begin
        report_error("cfg_ack without a request");
      end
      previous_ack = (cfg_ack === 1'b1);

      // Start the next access
      if (!request_busy) begin
        ready = request_head < request_tail;
        // A coefficient load that must succeed waits until the compute domain is surely out of reset
        if (ready && request_address[request_head % REQUEST_MAX] == ADDR_COEF_HIGH && request_write[request_head % REQUEST_MAX]
            && !request_expect_error[request_head % REQUEST_MAX]) begin
          ready = compute_ready;
        end
        if (ready && request_gap > 0) begin
          request_gap--;
          ready = 0;
        end
        if (ready) begin
          start_request();
          request_start_edge = cfg_release_edges;
          request_gap = (random_below(RANDOM_REGISTER, 4) == 0) ? random_below(RANDOM_REGISTER, 4) : 0;
        end else begin
          cfg_req <= 1'b0;
          if (drive_junk) begin
            cfg_write <= 1'(random_next(RANDOM_REGISTER));
            cfg_addr <= 8'(random_next(RANDOM_REGISTER));
            cfg_wdata <= random_next(RANDOM_REGISTER);
          end
        end
      end
    end
  end

  // Check acknowledge time away from resets
  function automatic bit request_wait_checked();
    return local_access(request_write[request_current], request_address[request_current])
           && request_start_edge > 4 && rst_n === 1'b1;
  endfunction

  // Watchdog
  longint progress_cycle;
  int watched_accepted;
  int watched_outputs;
  int watched_requests;
  longint idle_until;

  always @(posedge clk) begin
    if (queue_accepted != watched_accepted || out_index != watched_outputs || request_head != watched_requests
        || rst_n !== 1'b1 || cycle < idle_until || run_finished) begin
      watched_accepted = queue_accepted;
      watched_outputs = out_index;
      watched_requests = request_head;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > longint'(WATCHDOG_CYCLES)) begin
      finish_fail($sformatf("no progress for %0d cycles: event %0d, words released %0d sent %0d accepted %0d, input credits %0d, output %0d of %0d, output credits %0d, register requests %0d of %0d",
                            WATCHDOG_CYCLES, sequence_index, queue_tail, queue_head, queue_accepted, upstream_credits,
                            out_index, output_count, block_credits, request_head, request_tail));
    end
  end

  // Event sequencer
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_words_accepted();
    while (queue_accepted < queue_tail) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_outputs(int count);
    while (out_index < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_requests_done();
    while (request_head < request_tail || request_busy) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_fifo_empty();
    while (upstream_credits < FIFO_WORDS || !compute_ready) begin
      @(posedge clk);
    end
  endtask

  // Run consecutive register accesses
  task automatic run_register_batch();
    int last;
    bit coefficient_load;
    bit status_access;
    logic [143:0] event_value;
    last = sequence_index;
    coefficient_load = 0;
    status_access = 0;
    while (last < event_count && (events[last][143:140] == 4'd2 || events[last][143:140] == 4'd3)) begin
      if (events[last][143:140] == 4'd2 && events[last][39:32] == ADDR_COEF_HIGH) begin
        coefficient_load = 1;
      end
      if (events[last][39:32] == ADDR_STATUS) begin
        status_access = 1;
      end
      last++;
    end

    // Settings writes may overlap the current row, because they apply from the next first word on
    if (coefficient_load || status_access) begin
      wait_words_accepted();
    end else begin
      while (queue_accepted <= last_first_position) begin
        @(posedge clk);
      end
    end
    if (status_access) begin
      wait_outputs(expected_after[sequence_index]);
      if (rst_n === 1'b1) begin
        wait_fifo_empty();
      end
      wait_cycles(150);
    end

    for (int i = sequence_index; i < last; i++) begin
      event_value = events[i];
      push_request(event_value[143:140] == 4'd2, event_value[39:32], event_value[31:0], event_value[31:0],
                   event_value[40], 1);
    end
    wait_requests_done();
    if (last - sequence_index > 8) begin
      $display("[%0.1f ns] %0d register accesses done", $realtime, last - sequence_index);
    end
    sequence_index = last;
  endtask

  // Find a time clear of clock edges
  function automatic real clear_time(real earliest);
    real candidate;
    candidate = earliest;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      candidate = earliest + 0.05 * attempt;
      if (edge_distance(candidate, clk_half_ns, period_ns) > 0.1
          && edge_distance(candidate, cfg_phase_ns, CFG_PERIOD_NS) > 0.5) begin
        return candidate;
      end
    end
    return candidate;
  endfunction

  real compute_reset_start;
  real config_reset_start;

  // Drop what the upstream still holds, since the link resets with rst_n
  task automatic drop_upstream();
    queue_head = queue_tail;
    queue_accepted = queue_tail;
  endtask

  // Apply reset levels from the case
  task automatic run_reset_event();
    bit compute;
    bit config_domain;
    bit assert_compute;
    bit assert_config;
    bit release_compute;
    bit release_config;
    real start;
    real release_time;
    compute = events[sequence_index][0];
    config_domain = events[sequence_index][1];
    assert_compute = compute && rst_n === 1'b1;
    assert_config = config_domain && rst_cfg_n === 1'b1;
    release_compute = !compute && rst_n !== 1'b1;
    release_config = !config_domain && rst_cfg_n !== 1'b1;

    // Let the rows before a compute reset finish, and leave the unfinished one in flight
    if (assert_compute) begin
      wait_words_accepted();
      wait_outputs(expected_after[sequence_index]);
      wait_cycles(random_below(RANDOM_RESET, 60));
    end
    if (assert_compute || assert_config) begin
      wait_requests_done();
      start = reset_start_time($realtime + 0.05);
      #(start - $realtime);
      if (assert_compute) begin
        rst_n = 1'b0;
        compute_reset_start = start;
        drop_upstream();
      end
      if (assert_config) begin
        rst_cfg_n = 1'b0;
        config_reset_start = start;
      end
      $display("[%0.1f ns] case asserts %s", $realtime,
               reset_names((assert_compute && assert_config) ? RESET_BOTH : assert_compute ? RESET_COMPUTE : RESET_CONFIG));
    end

    // Release no earlier than the minimum length
    if (release_compute || release_config) begin
      wait_requests_done();
      release_time = $realtime;
      if (release_compute && release_time < compute_reset_start + RESET_NS) begin
        release_time = compute_reset_start + RESET_NS;
      end
      if (release_config && release_time < config_reset_start + RESET_NS) begin
        release_time = config_reset_start + RESET_NS;
      end
      if (!(release_compute && release_config && compute_reset_start == config_reset_start
            && release_time == compute_reset_start + RESET_NS)) begin
        release_time = clear_time(release_time);
      end
      #(release_time - $realtime);
      if (release_compute) begin
        rst_n = 1'b1;
      end
      if (release_config) begin
        rst_cfg_n = 1'b1;
      end
      $display("[%0.1f ns] case releases %s", $realtime,
               reset_names((release_compute && release_config) ? RESET_BOTH : release_compute ? RESET_COMPUTE : RESET_CONFIG));
      if (release_compute && rst_cfg_n === 1'b1) begin
        push_read(ADDR_ID, ID_VALUE);
      end
    end
    sequence_index++;
  endtask

  task automatic run_events();
    logic [3:0] opcode;
    int number;
    forever begin
      if (reset_kind != RESET_NONE && !reset_finished && sequence_index == reset_hold_event) begin
        sequence_holding = 1;
        wait (reset_finished);
        sequence_holding = 0;
        continue;
      end
      opcode = events[sequence_index][143:140];
      case (opcode)
        4'd0: begin
          return;
        end
        4'd1: begin
          number = event_word[sequence_index];
          if (word_first[number]) begin
            last_first_position = queue_tail;
          end
          send_queue[queue_tail] = number;
          queue_tail++;
          if (queue_tail >= QUEUE_MAX) begin
            finish_fail("send queue overflow");
          end
          sequence_index++;
        end
        4'd2, 4'd3: begin
          run_register_batch();
        end
        4'd4: begin
          wait_words_accepted();
          idle_until = cycle + longint'(events[sequence_index][31:0]) + 2;
          wait_cycles(events[sequence_index][31:0]);
          sequence_index++;
        end
        4'd5: begin
          wait_words_accepted();
          wait_outputs(expected_after[sequence_index]);
          sequence_index++;
        end
        4'd6: begin
          run_reset_event();
        end
        default: begin
          finish_fail($sformatf("event %0d has unknown opcode %0h", sequence_index, opcode));
        end
      endcase
    end
  endtask

  // Reset in mid-traffic. A compute reset loses the rows in flight, so they are sent again from the first
  // unfinished one, after the settings and the last stored gamma and beta rows are restored.
  function automatic int first_incomplete_row(int from_row);
    int last_complete_data;
    last_complete_data = -1;
    for (int r = from_row; r < row_count; r++) begin
      if (row_kind[r] == KIND_DATA && row_seen_out_last[r]) begin
        last_complete_data = r;
      end
    end
    for (int r = from_row; r < row_count; r++) begin
      if (!row_closed[r]) begin
        continue;
      end
      if (row_kind[r] == KIND_DATA && !row_seen_out_last[r]) begin
        return r;
      end
      if (row_kind[r] != KIND_DATA && r > last_complete_data) begin
        return r;
      end
    end
    return row_count;
  endfunction

  task automatic queue_row(int row);
    int first_word;
    first_word = event_word[row_first_event[row]];
    for (int k = 0; k < row_words[row]; k++) begin
      if (word_first[first_word + k]) begin
        last_first_position = queue_tail;
      end
      send_queue[queue_tail] = first_word + k;
      queue_tail++;
    end
  endtask

  task automatic push_setting(logic [7:0] address, logic [31:0] value);
    push_request(1, address, value, 32'd0, 0, 1);
  endtask

  task automatic push_read(logic [7:0] address, logic [31:0] value);
    push_request(0, address, 32'd0, value, 0, 1);
  endtask

  // Restore the register file to an event's state
  task automatic restore_registers(int index, bit from_defaults, int from);
    logic [31:0] mode;
    logic [31:0] length;
    logic [31:0] epsilon;
    logic [6:0] coef_index;
    logic [31:0] coef_low;
    mode = from_defaults ? MODE_DEFAULT : shadow_mode[from];
    length = from_defaults ? LENGTH_DEFAULT : shadow_length[from];
    epsilon = from_defaults ? EPSILON_DEFAULT : shadow_epsilon[from];
    coef_index = from_defaults ? 7'd0 : shadow_coef_index[from];
    coef_low = from_defaults ? 32'd0 : shadow_coef_low[from];
    if (shadow_mode[index] != mode) begin
      push_setting(ADDR_MODE, shadow_mode[index]);
    end
    if (shadow_length[index] != length) begin
      push_setting(ADDR_LENGTH, shadow_length[index]);
    end
    if (shadow_epsilon[index] != epsilon) begin
      push_setting(ADDR_EPSILON, shadow_epsilon[index]);
    end
    if (shadow_coef_index[index] != coef_index) begin
      push_setting(ADDR_COEF_INDEX, {25'd0, shadow_coef_index[index]});
    end
    if (shadow_coef_low[index] != coef_low) begin
      push_setting(ADDR_COEF_LOW, shadow_coef_low[index]);
    end
  endtask

  // Choose the bench reset point
  task automatic choose_reset_point();
    int candidates [ROW_MAX];
    int candidate_count;
    int last_row;
    bit near_reset;
    bit next_follows;
    candidate_count = 0;
    for (int pass = 0; pass < 3 && candidate_count == 0; pass++) begin
      for (int r = 1; r < row_count; r++) begin
        next_follows = (r + 1 < row_count && row_closed[r + 1] && row_first_event[r + 1] == row_last_event[r] + 1);
        last_row = next_follows ? r + 1 : r;
        near_reset = (events[row_last_event[last_row] + 1][143:140] == 4'd6);
        if (row_kind[r] == KIND_DATA && row_closed[r] && !near_reset && (next_follows || pass == 2)
            && (row_barrier[r] < 0 || row_first_event[r - 1] > row_barrier[r])
            && (pass >= 1 || (r >= row_count / 4 && r <= (3 * row_count) / 4))) begin
          candidates[candidate_count] = r;
          candidate_count++;
        end
      end
    end
    if (candidate_count == 0) begin
      finish_fail("the case has no data row to reset under");
    end
    reset_row = candidates[random_below(RANDOM_RESET, candidate_count)];
    next_follows = (reset_row + 1 < row_count && row_closed[reset_row + 1]
                    && row_first_event[reset_row + 1] == row_last_event[reset_row] + 1);
    reset_hold_event = row_last_event[next_follows ? reset_row + 1 : reset_row] + 1;
    $display("bench reset point: under row %0d, the sequence holds at event %0d", reset_row, reset_hold_event);
  endtask

  function automatic string reset_names(int kind);
    case (kind)
      RESET_COMPUTE: return "rst_n";
      RESET_CONFIG: return "rst_cfg_n";
      default: return "rst_n and rst_cfg_n";
    endcase
  endfunction

  task automatic mid_traffic_reset();
    int delay;
    int first_row;
    int resume_row;
    int resume_event;
    int gamma_row;
    int beta_row;
    int restore_end;
    real start;
    bit compute;
    bit config_domain;

    compute = (reset_kind == RESET_COMPUTE || reset_kind == RESET_BOTH);
    config_domain = (reset_kind == RESET_CONFIG || reset_kind == RESET_BOTH);
    resume_row = row_count;
    resume_event = 0;

    // Rows before the case's last reset must be out, since they cannot be sent again
    first_row = 0;
    if (row_barrier[reset_row] >= 0) begin
      while (first_row < row_count && row_first_event[first_row] < row_barrier[reset_row]) begin
        first_row++;
      end
    end

    // Wait for the chosen row to enter, then up to its length and latency more
    wait (row_seen_first[reset_row]);
    delay = random_below(RANDOM_RESET, row_words[reset_row] + LATENCY_BOUND);
    wait_cycles(delay);
    wait (sequence_holding);
    if (row_barrier[reset_row] >= 0) begin
      wait_outputs(expected_after[row_barrier[reset_row]]);
    end

    // Hold new rows and choose the row to resume from. For rst_n alone, restore its settings before the
    // reset, since only held rows can see them. For rst_cfg_n alone, leave a refused read in its first cycle,
    // and otherwise a write of the current value in flight.
    hold_new_rows = 1;
    if (compute) begin
      resume_row = first_incomplete_row(first_row);
      resume_event = (resume_row < row_count) ? row_first_event[resume_row] : sequence_index;
    end
    restore_end = request_tail;
    if (compute && !config_domain) begin
      restore_registers(resume_event, 0, sequence_index);
    end
    if (reset_kind == RESET_CONFIG) begin
      push_request(0, ADDR_UNMAPPED, 32'd0, 32'd0, 1, 1);
      wait (request_busy && request_address[request_current] == ADDR_UNMAPPED && request_wait == 0);
    end else begin
      if (request_tail == restore_end) begin
        push_setting(ADDR_MODE, shadow_mode[sequence_index]);
      end
      restore_end = request_tail;
      wait_cycles(random_below(RANDOM_RESET, 40));
    end

    start = reset_start_time($realtime + 0.05);
    #(start - $realtime);
    $display("[%0.1f ns] bench asserts %s for %0.1f ns, %0d cycles after row %0d entered, at output word %0d of %0d",
             $realtime, reset_names(reset_kind), RESET_NS, delay, reset_row, out_index, output_count);
    if (compute) begin
      rst_n = 1'b0;
    end
    if (config_domain) begin
      rst_cfg_n = 1'b0;
      request_head = request_tail;
    end
    if (compute) begin
      drop_upstream();
      $display("[%0.1f ns] rows from %0d on will be sent again", $realtime, resume_row);
    end
    #(start + RESET_NS - $realtime);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("[%0.1f ns] bench releases %s", $realtime, reset_names(reset_kind));

    if (config_domain) begin
      // Read the reset values back, then load the state that the case expects
      push_read(ADDR_MODE, MODE_DEFAULT);
      push_read(ADDR_LENGTH, LENGTH_DEFAULT);
      push_read(ADDR_EPSILON, EPSILON_DEFAULT);
      push_read(ADDR_RECIP_N, RECIP_N_DEFAULT);
      push_read(ADDR_COEF_INDEX, 32'd0);
      push_read(ADDR_COEF_LOW, 32'd0);
      push_read(ADDR_ID, ID_VALUE);
      status_may_be_clear = 3'b111;
      restore_registers(compute ? resume_event : sequence_index, 1, 0);
      restore_end = request_tail;
    end else begin
      push_read(ADDR_ID, ID_VALUE);
      push_read(ADDR_MODE, shadow_mode[resume_event]);
    end

    if (compute) begin
      // Store the last gamma and beta rows again, since their valid flags were cleared
      gamma_row = -1;
      beta_row = -1;
      for (int r = first_row; r < resume_row; r++) begin
        if (row_epoch[r] == row_epoch[reset_row] && row_kind[r] == KIND_GAMMA && row_closed[r]) begin
          gamma_row = r;
        end
        if (row_epoch[r] == row_epoch[reset_row] && row_kind[r] == KIND_BETA && row_closed[r]) begin
          beta_row = r;
        end
      end
      clear_row_records(resume_row);
      if (gamma_row >= 0 && beta_row >= 0 && beta_row < gamma_row) begin
        queue_row(beta_row);
        queue_row(gamma_row);
      end else begin
        if (gamma_row >= 0) begin
          queue_row(gamma_row);
        end
        if (beta_row >= 0) begin
          queue_row(beta_row);
        end
      end
      if (gamma_row >= 0 || beta_row >= 0) begin
        $display("[%0.1f ns] gamma row %0d and beta row %0d sent again", $realtime, gamma_row, beta_row);
      end
      status_may_be_set = 3'b111;
      out_index = (resume_row < row_count) ? row_out_first[resume_row] : output_count;
      accepted_outputs = out_index;
      sequence_index = resume_event;
    end

    // New rows wait for the restored settings, but not for the reads
    while (request_head < restore_end) begin
      @(posedge clk);
    end
    hold_new_rows = 0;
    reset_finished = 1;
    $display("[%0.1f ns] traffic resumes at event %0d", $realtime, sequence_index);
  endtask

  // Reset sweep across the clock-domain transfers
  // The windows are counted in clk cycles at 1.176 ns. Each transfer waits on clk_cfg flops, so at a shorter clk
  // period their far ends move out in proportion, and at a longer one they stay.
  localparam real WINDOW_PERIOD_NS = 1.176;
  localparam int SETTINGS_FIRST = 47;
  localparam int SETTINGS_LAST = 11;
  localparam int COEFFICIENT_FIRST = 38;
  localparam int COEFFICIENT_LAST = 2;
  localparam int STATUS_LAST = 58;
  localparam int STATUS_SETTLE_CYCLES = 40;

  localparam int COEF_WORDS = 128;

  int sweep_length;
  int sweep_table;
  int sweep_cases;
  real sweep_reset_start;
  int outcome_counts [string];
  logic [63:0] coef_table [COEF_WORDS];
  int marker_word;
  int readback_cases;

  function automatic int window_cycles(int cycles);
    int scaled;
    scaled = int'($ceil(cycles * WINDOW_PERIOD_NS / period_ns - 1.0e-6));
    return (scaled > cycles) ? scaled : cycles;
  endfunction

  task automatic load_probe();
    string path;
    int inputs;
    int words [VARIANTS];
    int variant;
    bit have_segment;
    bit have_length;
    path = case_path(".probe.hex");
    require_file(path);
    for (int i = 0; i < PROBE_LINES; i++) begin
      probe_lines[i] = '0;
    end
    $readmemh(path, probe_lines);

    inputs = 0;
    have_segment = 0;
    have_length = 0;
    for (int v = 0; v < VARIANTS; v++) begin
      words[v] = 0;
    end
    for (int i = 0; i < PROBE_LINES; i++) begin
      if ($isunknown(probe_lines[i][143:140])) begin
        finish_fail($sformatf("%s: line %0d is unknown or the end marker is missing", path, i));
      end
      if (probe_lines[i][143:140] == 4'd0) begin
        break;
      end
      case (probe_lines[i][143:140])
        4'd1: begin
          variant = int'(probe_lines[i][139:136]);
          if (variant >= VARIANTS || words[variant] >= 2) begin
            finish_fail($sformatf("%s: line %0d gives a word too many for variant %0d", path, i, variant));
          end
          variant_data[variant][words[variant]] = probe_lines[i][127:0];
          variant_last[variant][words[variant]] = probe_lines[i][128];
          words[variant]++;
        end
        4'd2: begin
          if (inputs >= 2) begin
            finish_fail($sformatf("%s: line %0d gives a third probe word", path, i));
          end
          probe_input[inputs] = probe_lines[i][127:0];
          inputs++;
        end
        4'd3: begin
          probe_segment = probe_lines[i][134:128];
          segment_word[0] = probe_lines[i][127:64];
          segment_word[1] = probe_lines[i][63:0];
          have_segment = 1;
        end
        4'd4: begin
          probe_short_length = int'(probe_lines[i][31:0]);
          have_length = 1;
        end
        default: begin
          finish_fail($sformatf("%s: line %0d has tag %0h", path, i, probe_lines[i][143:140]));
        end
      endcase
    end
    if (inputs != 2 || !have_segment || !have_length) begin
      finish_fail($sformatf("%s: the probe row, segment or short length is missing", path));
    end
    for (int v = 0; v < VARIANTS; v++) begin
      if (words[v] != 2) begin
        finish_fail($sformatf("%s: variant %0d has %0d words", path, v, words[v]));
      end
    end
    $display("probe: segment %0d, words %016h and %016h, short length %0d", probe_segment, segment_word[0],
             segment_word[1], probe_short_length);
  endtask

  function automatic int length_variant(int length);
    return (length == int'(LENGTH_DEFAULT)) ? VARIANT_LAYER_NORM : VARIANT_SHORT;
  endfunction

  function automatic int table_variant(int table_number);
    return (table_number != 0) ? VARIANT_REPLACED : VARIANT_SOFTMAX;
  endfunction

  function automatic int row_result(int row);
    if (!row_seen_out_last[row]) begin
      return -1;
    end
    for (int v = 0; v < VARIANTS; v++) begin
      if (row_variants_left[row][v]) begin
        return v;
      end
    end
    return -1;
  endfunction

  function automatic string variant_name(int variant);
    case (variant)
      VARIANT_SOFTMAX: return "softmax, standard table";
      VARIANT_REPLACED: return "softmax, replaced segment";
      VARIANT_LAYER_NORM: return "layer norm, length 2048";
      VARIANT_SHORT: return "layer norm, short length";
      default: return "lost";
    endcase
  endfunction

  // Queue a probe row
  task automatic add_probe_row(logic [1:0] row_type, int mask, output int row);
    int first_variant;
    if (row_count >= ROW_MAX || word_count + 2 > WORD_MAX || output_count + 2 > OUTPUT_MAX) begin
      finish_fail("the reset sweep ran out of row records");
    end
    first_variant = 0;
    while (!mask[first_variant]) begin
      first_variant++;
    end
    row = row_count;
    row_count++;
    data_row_count++;
    row_kind[row] = KIND_DATA;
    row_words[row] = 2;
    row_closed[row] = 1;
    row_out_count[row] = 2;
    row_out_first[row] = output_count;
    row_prev_data[row] = -1;
    row_blocked_before[row] = 1;
    row_epoch[row] = 0;
    row_barrier[row] = -1;
    row_first_event[row] = -1;
    row_last_event[row] = -1;
    row_mode[row] = 0;
    row_variants[row] = mask;
    row_variants_left[row] = mask;
    row_lost[row] = 0;
    clear_row_records(row);
    for (int k = 0; k < 2; k++) begin
      word_data[word_count] = probe_input[k];
      word_type[word_count] = row_type;
      word_last[word_count] = (k == 1);
      word_first[word_count] = (k == 0);
      word_row[word_count] = row;
      output_row[output_count] = row;
      output_position[output_count] = k;
      outputs[output_count] = {4'h1, 11'd0, variant_last[first_variant][k], variant_data[first_variant][k]};
      output_count++;
      if (k == 0) begin
        last_first_position = queue_tail;
      end
      send_queue[queue_tail] = word_count;
      queue_tail++;
      word_count++;
    end
  endtask

  task automatic expect_row_done(int row, string what);
    if (!row_seen_out_last[row]) begin
      report_error($sformatf("%s: probe row %0d never completed", what, row));
    end
  endtask

  task automatic wait_idle();
    wait_words_accepted();
    wait_outputs(output_count);
    wait_requests_done();
    wait_fifo_empty();
    wait_cycles(8);
  endtask

  task automatic count_outcome(string outcome);
    if (outcome_counts.exists(outcome)) begin
      outcome_counts[outcome]++;
    end else begin
      outcome_counts[outcome] = 1;
    end
  endtask

  function automatic string case_label(string transfer, int kind, int offset, int half);
    string label;
    label = $sformatf("%s, %s, offset %0d", transfer, reset_names(kind), offset);
    if (half == 0) begin
      label = {label, ", early phase"};
    end else if (half == 1) begin
      label = {label, ", late phase"};
    end
    return label;
  endfunction

  // Start an access now
  task automatic start_access_now(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] expect_data,
                                  bit expect_error, bit check, output int slot);
    slot = request_tail % REQUEST_MAX;
    push_request(write, address, data, expect_data, expect_error, check);
    start_request();
    request_start_edge = 0;
  endtask

  // Move the next clk_cfg edge but one to the chosen half of a clk cycle, a quarter period into the high half or
  // seven eighths into the low half, and return at the edge before it
  task automatic place_clk_cfg(bit late_half);
    @(posedge clk_cfg);
    cfg_phase_wanted = late_half ? cfg_late_ns : cfg_early_ns;
  endtask

  // Start an access for a clk_cfg edge placed in the chosen half of a clk cycle, and return at that edge.
  // An access started at one phase reaches its clk-side request a fixed number of clk edges later, so offsets
  // counted from it step through the transfer one clk cycle at a time. The two halves between them reach every
  // cycle, whichever phase the request crossing rounds at.
  task automatic start_in_phase(bit late_half, bit write, logic [7:0] address, logic [31:0] data, output int slot);
    place_clk_cfg(late_half);
    #(0.1);
    start_access_now(write, address, data, 32'd0, 0, 0, slot);
    @(posedge clk_cfg);
  endtask

  // Assert a reset three quarters into this clk cycle, after a clk_cfg edge placed in the early half and before one
  // placed in the late half, and clear of clk_cfg edges. A compute reset loses the rows in flight.
  task automatic sweep_assert(int kind);
    real delay;
    delay = 0.75 * period_ns - clk_phase($realtime);
    if (delay <= 0.0) begin
      delay = delay + period_ns;
    end
    if (edge_distance($realtime + delay, cfg_phase_ns, CFG_PERIOD_NS) < 0.1) begin
      delay = delay - 0.2;
    end
    #(delay);
    if (kind != RESET_CONFIG) begin
      rst_n = 1'b0;
      drop_upstream();
      for (int r = 0; r < row_count; r++) begin
        if (row_variants[r] != 0 && !row_seen_out_last[r]) begin
          row_lost[r] = 1;
        end
      end
      out_index = output_count;
      accepted_outputs = output_count;
    end
    if (kind != RESET_COMPUTE) begin
      rst_cfg_n = 1'b0;
      request_head = request_tail;
    end
    sweep_reset_start = $realtime;
    $display("[%0.1f ns] sweep asserts %s", $realtime, reset_names(kind));
  endtask

  // Release at the minimum length. The first access after rst_cfg_n is either raised in the reset and held, or
  // raised for the first clk_cfg edge after the release.
  task automatic sweep_release(int kind, bit held, bit write, logic [7:0] address, logic [31:0] data,
                               logic [31:0] expect_data, bit check, output int slot);
    slot = -1;
    if (kind != RESET_COMPUTE && held) begin
      @(posedge clk_cfg);
      #(0.1);
      start_access_now(write, address, data, expect_data, 0, check, slot);
      hold_request_in_reset = 1;
    end
    #(sweep_reset_start + RESET_NS - $realtime);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    hold_request_in_reset = 0;
    if (kind != RESET_COMPUTE && !held) begin
      start_access_now(write, address, data, expect_data, 0, check, slot);
    end
  endtask

  // Sweep one LENGTH write
  task automatic sweep_settings(int kind, int offset, bit late_half);
    int target;
    int old_variant;
    int new_variant;
    int slot;
    int first_slot;
    int row;
    int post_row;
    int mask;
    bit acked_before;
    bit held;
    string outcome;
    string label;

    held = (offset % 2 == 1);
    label = case_label("settings", kind, offset, late_half);
    target = (sweep_length == int'(LENGTH_DEFAULT)) ? probe_short_length : int'(LENGTH_DEFAULT);
    old_variant = length_variant(sweep_length);
    new_variant = length_variant(target);
    start_in_phase(late_half, 1, ADDR_LENGTH, 32'(target), slot);
    repeat (offset) @(posedge clk);
    acked_before = request_acked[slot];
    sweep_assert(kind);

    // Send a row while rst_cfg_n alone is low, which may see the old, the new or the reset settings
    row = -1;
    post_row = -1;
    if (kind == RESET_CONFIG) begin
      mask = (1 << new_variant) | (1 << VARIANT_SOFTMAX);
      if (!acked_before) begin
        mask |= 1 << old_variant;
      end
      add_probe_row(2'b00, mask, row);
    end
    fork
      begin
        if (kind == RESET_COMPUTE) begin
          wait_requests_done();
          add_probe_row(2'b00, 1 << new_variant, post_row);
        end
      end
      begin
        sweep_release(kind, held, 1, ADDR_MODE, 32'd1, 32'd0, 1, first_slot);
      end
    join

    // Check the settings that stand
    wait_requests_done();
    if (kind == RESET_COMPUTE) begin
      if (!request_acked[slot] || request_ack_error[slot]) begin
        report_error($sformatf("%s: the LENGTH write was %s under rst_n", label,
                               request_acked[slot] ? "refused" : "never acknowledged"));
      end
      push_read(ADDR_LENGTH, 32'(target));
      sweep_length = target;
      outcome = acked_before ? "acknowledged before the reset" : "acknowledged during the reset";
    end else begin
      push_read(ADDR_LENGTH, LENGTH_DEFAULT);
      push_read(ADDR_MODE, 32'd1);
      wait_requests_done();
      add_probe_row(2'b00, 1 << VARIANT_LAYER_NORM, post_row);
      sweep_length = int'(LENGTH_DEFAULT);
      outcome = acked_before ? "acknowledged before the reset" : "dropped";
    end
    wait_idle();
    expect_row_done(post_row, label);
    if (row >= 0) begin
      expect_row_done(row, {label, ", row during the reset"});
      if (row_result(row) == old_variant) begin
        outcome = {outcome, ", row during the reset used the old settings"};
      end else if (row_result(row) == new_variant) begin
        outcome = {outcome, ", row during the reset used the new settings"};
      end else begin
        outcome = {outcome, ", row during the reset used the reset settings"};
      end
    end
    count_outcome($sformatf("settings, %s: %s", reset_names(kind), outcome));
    $display("[%0.1f ns] sweep: %s: %s", $realtime, label, outcome);
  endtask

  // Read back the coefficient registers after a swept COEF_DATA_HI write
  task automatic check_coef_registers(string label, string expected, logic [31:0] high, logic [31:0] low,
                                      logic [6:0] index);
    int first;
    int slot;
    logic [7:0] addresses [3];
    logic [31:0] values [3];
    string names [3];
    addresses[0] = ADDR_COEF_HIGH;
    addresses[1] = ADDR_COEF_LOW;
    addresses[2] = ADDR_COEF_INDEX;
    values[0] = high;
    values[1] = low;
    values[2] = {25'd0, index};
    names[0] = "COEF_DATA_HI";
    names[1] = "COEF_DATA_LO";
    names[2] = "COEF_INDEX";
    first = request_tail;
    for (int i = 0; i < 3; i++) begin
      push_request(0, addresses[i], 32'd0, 32'd0, 0, 0);
    end
    wait_requests_done();
    for (int i = 0; i < 3; i++) begin
      slot = (first + i) % REQUEST_MAX;
      if (!request_acked[slot] || request_ack_error[slot]) begin
        report_error($sformatf("%s: the read of %s was %s", label, names[i],
                               request_acked[slot] ? "refused" : "never acknowledged"));
      end else if (request_ack_data[slot] !== values[i]) begin
        report_error($sformatf("%s: %s reads %08h, expected %s, %08h", label, names[i], request_ack_data[slot],
                               expected, values[i]));
      end
    end
    readback_cases++;
  endtask

  // Sweep one coefficient load
  task automatic sweep_coefficient(int kind, int offset, bit late_half);
    int target;
    int slot;
    int first_slot;
    int row;
    int post_row;
    int both;
    int result;
    bit acked_before;
    bit held;
    string outcome;
    string label;

    held = (offset % 2 == 1);
    label = case_label("coefficient", kind, offset, late_half);
    target = 1 - sweep_table;
    both = (1 << VARIANT_SOFTMAX) | (1 << VARIANT_REPLACED);

    // Rewrite another word with its own value first, so that COEF_DATA_HI holds a value other than the swept one.
    // Both probe words have the same high half, and without this a refused write could not be told from a load.
    push_setting(ADDR_COEF_INDEX, 32'(marker_word));
    push_setting(ADDR_COEF_LOW, coef_table[marker_word][31:0]);
    push_setting(ADDR_COEF_HIGH, coef_table[marker_word][63:32]);
    push_setting(ADDR_COEF_INDEX, {25'd0, probe_segment});
    push_setting(ADDR_COEF_LOW, segment_word[target][31:0]);
    wait_requests_done();
    start_in_phase(late_half, 1, ADDR_COEF_HIGH, segment_word[target][63:32], slot);
    repeat (offset) @(posedge clk);
    acked_before = request_acked[slot] && !request_ack_error[slot];
    sweep_assert(kind);

    // A row sent while rst_cfg_n alone is low starts only once the load is done or dropped
    row = -1;
    post_row = -1;
    if (kind == RESET_CONFIG) begin
      add_probe_row(2'b00, acked_before ? (1 << table_variant(target)) : both, row);
    end
    fork
      begin
        if (kind == RESET_COMPUTE) begin
          wait_requests_done();
          add_probe_row(2'b00, both, post_row);
        end else if (kind == RESET_BOTH) begin
          add_probe_row(2'b00, acked_before ? (1 << table_variant(target)) : both, post_row);
        end
      end
      begin
        sweep_release(kind, held, 0, ADDR_COEF_INDEX, 32'd0, 32'd0, 1, first_slot);
      end
    join

    // Check the index and table
    wait_requests_done();
    if (kind == RESET_COMPUTE) begin
      if (!request_acked[slot]) begin
        report_error({label, ": the COEF_DATA_HI write was never acknowledged"});
      end
      push_read(ADDR_COEF_INDEX, {25'd0, probe_segment + 7'(request_ack_error[slot] ? 0 : 1)});
      outcome = !request_acked[slot] ? "not acknowledged" : request_ack_error[slot] ? "refused" : "loaded";

      // Read back the new word after an acknowledge, and the last value written after a refusal
      if (request_acked[slot] && request_ack_error[slot]) begin
        check_coef_registers({label, ", write refused"}, "the last value written",
                             coef_table[marker_word][63:32], segment_word[target][31:0], probe_segment);
      end else if (request_acked[slot]) begin
        check_coef_registers({label, ", write acknowledged"}, "the new word", segment_word[target][63:32],
                             segment_word[target][31:0], probe_segment + 7'd1);
      end
    end else begin
      // Expect the reset values whether the write was acknowledged or dropped
      check_coef_registers({label, acked_before ? ", write acknowledged" : ", write dropped"},
                           "the reset value", 32'd0, 32'd0, 7'd0);
      if (kind == RESET_CONFIG) begin
        add_probe_row(2'b00, both, post_row);
      end
      outcome = acked_before ? "loaded before the reset" : "dropped";
    end
    wait_idle();
    expect_row_done(post_row, label);
    result = row_result(post_row);

    // A refused write must leave the table as it was, and an acknowledged one must have replaced the word
    if (kind == RESET_COMPUTE && request_acked[slot] && result >= 0) begin
      if (request_ack_error[slot] && result == table_variant(target)) begin
        report_error({label, ": COEF_DATA_HI was refused and COEF_INDEX kept, but the rows use the new word"});
      end
      if (!request_ack_error[slot] && result != table_variant(target)) begin
        report_error({label, ": COEF_DATA_HI was acknowledged, but the rows use the old word"});
      end
    end
    if (row >= 0) begin
      expect_row_done(row, {label, ", row during the reset"});
      if (row_result(row) != result) begin
        report_error($sformatf("%s: the row during the reset used the %s, the row after it the %s", label,
                               variant_name(row_result(row)), variant_name(result)));
      end
    end
    if (result >= 0) begin
      sweep_table = (result == VARIANT_REPLACED) ? 1 : 0;
    end
    if (sweep_table == target) begin
      outcome = {outcome, ", rows use the new word"};
    end else begin
      outcome = {outcome, ", rows use the old word"};
    end
    count_outcome($sformatf("coefficient, %s: %s", reset_names(kind), outcome));
    $display("[%0.1f ns] sweep: %s: %s", $realtime, label, outcome);
  endtask

  // STATUS events of a reserved row, which sets type_error and, at the reset length, length_error
  task automatic sweep_status(int kind, int offset, bit late_half);
    int row;
    int post_row;
    int read_slot;
    int refused_slot;
    logic [31:0] status;
    bit held;
    string outcome;
    string label;

    held = (offset % 2 == 1);
    label = case_label("status", kind, offset, late_half);

    push_setting(ADDR_STATUS, 32'd7);
    push_read(ADDR_STATUS, 32'd0);
    if (kind == RESET_COMPUTE) begin
      push_setting(ADDR_COEF_INDEX, {25'd0, probe_segment});
      push_setting(ADDR_COEF_LOW, segment_word[1 - sweep_table][31:0]);
    end
    wait_requests_done();
    place_clk_cfg(late_half);
    @(posedge clk_cfg);
    add_probe_row(2'b11, 1 << table_variant(sweep_table), row);
    wait (row_seen_first[row]);
    repeat (offset) @(posedge clk);
    sweep_assert(kind);

    // Under rst_n alone, write COEF_DATA_HI once the register file has seen the reset, which must be refused
    post_row = -1;
    read_slot = -1;
    fork
      begin
        if (kind == RESET_COMPUTE) begin
          @(posedge clk_cfg);
          @(posedge clk_cfg);
          #(0.1);
          start_access_now(1, ADDR_COEF_HIGH, segment_word[1 - sweep_table][63:32], 32'd0, 1, 1, refused_slot);
        end
        if (kind != RESET_CONFIG) begin
          add_probe_row(2'b11, 1 << table_variant(sweep_table), post_row);
        end
      end
      begin
        sweep_release(kind, held, 0, ADDR_STATUS, 32'd0, 32'd0, 0, read_slot);
      end
    join

    // Read what the event left, then see that a new event still sets both bits
    wait_requests_done();
    if (kind == RESET_COMPUTE) begin
      read_slot = request_tail % REQUEST_MAX;
      push_request(0, ADDR_STATUS, 32'd0, 32'd0, 0, 0);
      push_read(ADDR_COEF_INDEX, {25'd0, probe_segment});
      wait_requests_done();
    end
    status = request_ack_data[read_slot];
    if (!request_acked[read_slot] || request_ack_error[read_slot] || status[31:2] != 30'd0) begin
      report_error($sformatf("%s: the first STATUS read gave %08h, error %b", label, status,
                             request_ack_error[read_slot]));
    end
    if (kind == RESET_CONFIG) begin
      add_probe_row(2'b11, 1 << table_variant(sweep_table), post_row);
    end
    wait_idle();
    wait_cycles(STATUS_SETTLE_CYCLES);
    push_read(ADDR_STATUS, 32'd3);
    wait_requests_done();
    expect_row_done(post_row, label);
    if (kind == RESET_CONFIG) begin
      expect_row_done(row, {label, ", row in flight"});
    end
    outcome = $sformatf("STATUS %02b after the reset", status[1:0]);
    if (row_lost[row]) begin
      outcome = {outcome, ", event row lost"};
    end else begin
      outcome = {outcome, ", event row completed"};
    end
    count_outcome($sformatf("status, %s: %s", reset_names(kind), outcome));
    $display("[%0.1f ns] sweep: %s: %s", $realtime, label, outcome);
  endtask

  // Return output credits at the first three edges after rst_n, of which the block loses the first two and counts
  // the third
  task automatic sweep_early_credits();
    int slot;
    int row;
    wait_idle();
    credit_third_edge = 1;
    credit_note = ", after a credit returned at the third edge after rst_n";
    @(posedge clk);
    sweep_assert(RESET_COMPUTE);
    add_probe_row(2'b00, 1 << table_variant(sweep_table), row);
    sweep_release(RESET_COMPUTE, 0, 0, 8'h00, 32'd0, 32'd0, 0, slot);
    wait_idle();
    expect_row_done(row, "credits at the first three edges after rst_n");
    credit_third_edge = 0;
    credit_note = "";
    $display("[%0.1f ns] sweep: output credits returned at the first three edges after rst_n", $realtime);
  endtask

  // Time an undisturbed transfer
  task automatic measure_transfer(logic [7:0] address, logic [31:0] data, output int cycles);
    int slot;
    wait_requests_done();
    start_in_phase(0, 1, address, data, slot);
    cycles = 0;
    while (!request_acked[slot]) begin
      @(posedge clk);
      cycles++;
    end
    wait_idle();
  endtask

  task automatic reset_transfer_sweep();
    int cycles;
    int row;
    int first;
    int last;
    int kinds [3];
    kinds[0] = RESET_COMPUTE;
    kinds[1] = RESET_CONFIG;
    kinds[2] = RESET_BOTH;
    load_probe();
    load_coef_table();
    sweep_length = int'(LENGTH_DEFAULT);
    sweep_table = 0;
    sweep_cases = 0;
    readback_cases = 0;
    sweep_early_credits();

    // Choose a standard word whose high half differs from the probe words' and from the reset value
    marker_word = -1;
    for (int i = 0; i < COEF_WORDS && marker_word < 0; i++) begin
      if (i != int'(probe_segment) && coef_table[i][63:32] != segment_word[0][63:32]
          && coef_table[i][63:32] != segment_word[1][63:32] && coef_table[i][63:32] != 32'd0) begin
        marker_word = i;
      end
    end
    if (marker_word < 0) begin
      finish_fail("the coefficient table has no word to set COEF_DATA_HI apart from the probe words");
    end
    $display("sweep: word %0d (%016h) is rewritten before each coefficient case", marker_word, coef_table[marker_word]);

    // Sweep the settings write in layer norm, from both clock phases
    push_setting(ADDR_MODE, 32'd1);
    measure_transfer(ADDR_LENGTH, 32'(probe_short_length), cycles);
    sweep_length = probe_short_length;
    first = cycles - window_cycles(SETTINGS_FIRST);
    last = cycles - SETTINGS_LAST;
    $display("sweep: LENGTH write acknowledged %0d cycles after its start, offsets %0d to %0d", cycles, first, last);
    for (int k = 0; k < 3; k++) begin
      for (int half = 0; half < 2; half++) begin
        for (int offset = first; offset <= last; offset++) begin
          wait_idle();
          sweep_settings(kinds[k], offset, half == 1);
          sweep_cases++;
        end
      end
    end

    // Sweep the STATUS events in softmax at the reset length, from both clock phases
    wait_idle();
    push_setting(ADDR_MODE, 32'd0);
    push_setting(ADDR_LENGTH, LENGTH_DEFAULT);
    wait_requests_done();
    sweep_length = int'(LENGTH_DEFAULT);
    last = window_cycles(STATUS_LAST);
    $display("sweep: STATUS events, offsets 0 to %0d", last);
    for (int k = 0; k < 3; k++) begin
      for (int half = 0; half < 2; half++) begin
        for (int offset = 0; offset <= last; offset++) begin
          wait_idle();
          sweep_status(kinds[k], offset, half == 1);
          sweep_cases++;
        end
      end
    end

    // Sweep the coefficient load, from both clock phases
    wait_idle();
    push_setting(ADDR_COEF_INDEX, {25'd0, probe_segment});
    push_setting(ADDR_COEF_LOW, segment_word[1][31:0]);
    measure_transfer(ADDR_COEF_HIGH, segment_word[1][63:32], cycles);
    add_probe_row(2'b00, 1 << VARIANT_REPLACED, row);
    wait_idle();
    expect_row_done(row, "coefficient load without a reset");
    sweep_table = 1;
    first = (cycles > window_cycles(COEFFICIENT_FIRST)) ? cycles - window_cycles(COEFFICIENT_FIRST) : 0;
    last = cycles - COEFFICIENT_LAST;
    $display("sweep: COEF_DATA_HI write acknowledged %0d cycles after its start, offsets %0d to %0d", cycles, first, last);
    for (int k = 0; k < 3; k++) begin
      for (int half = 0; half < 2; half++) begin
        for (int offset = first; offset <= last; offset++) begin
          wait_idle();
          sweep_coefficient(kinds[k], offset, half == 1);
          sweep_cases++;
        end
      end
    end

    // Restore the standard word
    wait_idle();
    if (sweep_table != 0) begin
      push_setting(ADDR_COEF_INDEX, {25'd0, probe_segment});
      push_setting(ADDR_COEF_LOW, segment_word[0][31:0]);
      push_setting(ADDR_COEF_HIGH, segment_word[0][63:32]);
      wait_requests_done();
    end
    add_probe_row(2'b00, 1 << VARIANT_SOFTMAX, row);
    wait_idle();
    expect_row_done(row, "standard table after the sweep");

    // Report the outcomes
    foreach (outcome_counts[outcome]) begin
      $display("sweep outcome: %0d x %s", outcome_counts[outcome], outcome);
    end
    $display("sweep: coefficient registers read back after %0d COEF_DATA_HI cases", readback_cases);
    $display("FIGURE reset_cases %0d", sweep_cases);
  endtask

  // Resets at their minimum length from a random start state
  localparam int REDRAW_SEED_OFFSET = 1000;

  string start_signature;
  int probe_rows;
  int random_phases;
  longint phase_start_cycle;

  function automatic logic [31:0] recip_n_value(int length);
    int lead;
    lead = 0;
    for (int b = 0; b < 12; b++) begin
      if (length[b]) begin
        lead = b;
      end
    end
    return 32'((64'd1 << (24 + lead)) / 64'(length));
  endfunction

  task automatic load_coef_table();
    string path;
    path = {cases_dir, "/coef_table.hex"};
    require_file(path);
    for (int i = 0; i < COEF_WORDS; i++) begin
      coef_table[i] = 'x;
    end
    $readmemh(path, coef_table);
    for (int i = 0; i < COEF_WORDS; i++) begin
      if ($isunknown(coef_table[i])) begin
        finish_fail($sformatf("%s: word %0d is missing", path, i));
      end
    end
    if (coef_table[probe_segment] !== segment_word[0]) begin
      finish_fail($sformatf("%s: word %0d is %016h, the probe's standard segment word is %016h", path, probe_segment,
                            coef_table[probe_segment], segment_word[0]));
    end
  endtask

  // Print the block's state before any reset, at the ports and inside
  // The internal values are printed only in the random-start build, because a netlist has other names.
  task automatic report_start_state(string when);
    string signature;
    signature = $sformatf("out_data %032h out_last %b cfg_rdata %08h cfg_error %b", out_data, out_last, cfg_rdata,
                          cfg_error);
    $display("[%0.1f ns] start state %s: %s", $realtime, when, signature);
`ifdef REDRAW_STATE
    $display("[%0.1f ns] start state %s: coefficient store words 0 and 127 %016h %016h", $realtime, when,
             dut.u_coef.u_macro.memory[0], dut.u_coef.u_macro.memory[127]);
    $display("[%0.1f ns] start state %s: row buffer 0 word 0 %032h, row buffer 2 word 255 %032h", $realtime, when,
             dut.u_rowbuf0.u_macro.memory[0], dut.u_rowbuf2.u_macro.memory[255]);
    $display("[%0.1f ns] start state %s: gamma word 0 %032h, beta word 255 %032h", $realtime, when,
             dut.u_gamma.u_macro.memory[0], dut.u_beta.u_macro.memory[255]);
    $display("[%0.1f ns] start state %s: tile 0 and tile 7 segment 0 copies %012h %012h", $realtime, when,
             dut.u_tile0.u_coef.coefficients[47:0], dut.u_tile7.u_coef.coefficients[47:0]);
    $display("[%0.1f ns] start state %s: register file LENGTH %03h COEF_INDEX %02h, output credit count %0d", $realtime,
             when, dut.u_regfile.settings_length, dut.u_regfile.coef_index, dut.u_advance.count);

    // Fail a start that is unknown or cleared, which would hide what the resets leave behind
    if ($isunknown({out_data, cfg_rdata, dut.u_coef.u_macro.memory[0], dut.u_gamma.u_macro.memory[0],
                    dut.u_tile0.u_coef.coefficients[47:0]})) begin
      report_error({"the start state ", when, " has unknown values, so the random start did not take"});
    end
    if (out_data == '0 && dut.u_coef.u_macro.memory[0] == '0 && dut.u_rowbuf0.u_macro.memory[0] == '0) begin
      report_error({"the start state ", when, " is zero, so the random start did not take"});
    end
    if (signature == start_signature) begin
      report_error({"the start state ", when, " repeats the first one"});
    end
`endif
    if (start_signature == "") begin
      start_signature = signature;
    end
  endtask

  task automatic push_coef_table();
    push_setting(ADDR_COEF_INDEX, 32'd0);
    for (int i = 0; i < COEF_WORDS; i++) begin
      push_setting(ADDR_COEF_LOW, coef_table[i][31:0]);
      push_setting(ADDR_COEF_HIGH, coef_table[i][63:32]);
    end
    push_read(ADDR_COEF_INDEX, 32'd0);
    push_read(ADDR_COEF_HIGH, coef_table[COEF_WORDS - 1][63:32]);
    wait_requests_done();
    $display("[%0.1f ns] coefficient table loaded, %0d words", $realtime, COEF_WORDS);
  endtask

  task automatic push_reset_reads();
    push_read(ADDR_ID, ID_VALUE);
    push_read(ADDR_MODE, MODE_DEFAULT);
    push_read(ADDR_LENGTH, LENGTH_DEFAULT);
    push_read(ADDR_EPSILON, EPSILON_DEFAULT);
    push_read(ADDR_RECIP_N, RECIP_N_DEFAULT);
    push_read(ADDR_COEF_INDEX, 32'd0);
    push_read(ADDR_COEF_LOW, 32'd0);
    push_read(ADDR_COEF_HIGH, 32'd0);
  endtask

  task automatic probe_row(int variant, string what);
    int row;
    add_probe_row(2'b00, 1 << variant, row);
    wait_idle();
    expect_row_done(row, what);
    probe_rows++;
  endtask

  // Send a probe row and return a few cycles after its first word is in
  task automatic probe_in_flight(int variant, int spread, output int row, output int delay);
    add_probe_row(2'b00, 1 << variant, row);
    while (!row_seen_first[row]) begin
      @(posedge clk);
    end
    delay = random_below(RANDOM_RESET, spread);
    wait_cycles(delay);
  endtask

  task automatic check_first_word(int row, string what);
    if (!row_seen_first[row] || first_word_pending) begin
      report_error({what, ": the first input word after rst_n was never sent"});
    end else if (first_word_gap != 0) begin
      report_error($sformatf("%s: the first input word went %0d cycles after the first credit, not with it", what,
                             first_word_gap));
    end
  endtask

  task automatic check_slot(int slot, string what);
    if (slot < 0 || !request_acked[slot]) begin
      report_error({what, ": the first register access after the release was never acknowledged"});
    end else begin
      $display("[%0.1f ns] reset_random: %s: first access, %s of %02h, acknowledged with %08h, error %b", $realtime,
               what, request_write[slot] ? "write" : "read", request_address[slot], request_ack_data[slot],
               request_ack_error[slot]);
    end
  endtask

  task automatic end_phase(string name);
    random_phases++;
    count_outcome(name);
    $display("[%0.1f ns] reset_random: %s done in %0d cycles", $realtime, name, cycle - phase_start_cycle);
    phase_start_cycle = cycle;
  endtask

  // Load the table after a random start, then check the defaults, the settings and the STATUS events
  task automatic probe_series(string phase);
    // Let events that the start state raised before the reset cross first
    wait_cycles(2 * STATUS_SETTLE_CYCLES);
    push_setting(ADDR_STATUS, 32'd7);
    push_read(ADDR_STATUS, 32'd0);
    push_coef_table();

    // Check softmax at the reset settings, where a 2-word row sets length_error
    probe_row(VARIANT_SOFTMAX, {phase, ", softmax at the reset settings"});
    wait_cycles(STATUS_SETTLE_CYCLES);
    push_read(ADDR_STATUS, 32'd1);
    push_setting(ADDR_STATUS, 32'd1);

    // Check layer norm, which must use gamma 1 and beta 0 whatever the stores hold
    push_setting(ADDR_MODE, 32'd1);
    wait_requests_done();
    probe_row(VARIANT_LAYER_NORM, {phase, ", layer norm with the default gamma and beta"});
    wait_cycles(STATUS_SETTLE_CYCLES);
    push_read(ADDR_STATUS, 32'd1);
    push_setting(ADDR_STATUS, 32'd1);

    // Check a short length, whose 2-word row raises no event
    push_setting(ADDR_LENGTH, 32'(probe_short_length));
    push_read(ADDR_RECIP_N, recip_n_value(probe_short_length));
    wait_requests_done();
    probe_row(VARIANT_SHORT, {phase, ", layer norm at the short length"});
    wait_cycles(STATUS_SETTLE_CYCLES);
    push_read(ADDR_STATUS, 32'd0);
    wait_requests_done();
  endtask

  task automatic reset_random_run();
    int slot;
    int refused_slot;
    int read_slot;
    int row;
    int next_row;
    int delay;
    bit held;
    string name;

`ifdef REDRAW_STATE
    $display("reset_random: every flop and SRAM word of the block starts random, and is drawn again before the last reset");
`else
    $display("reset_random: the block starts from the simulator's own initial values, with no random start or redraw");
`endif
    case_name = "reset_transfers";
    load_probe();
    load_coef_table();
    held = (seed % 2 == 1);
    probe_rows = 0;
    random_phases = 0;
    phase_start_cycle = cycle;

    // Reset the register file alone from the random start, with the compute domain left as it came up. Only local
    // registers are read, because settings writes and STATUS need the compute domain, which no reset has cleared.
    @(posedge clk);
    sweep_assert(RESET_CONFIG);
    cfg_reset_applied = 1;
    sweep_release(RESET_CONFIG, held, 0, ADDR_ID, 32'd0, ID_VALUE, 1, slot);
    push_reset_reads();
    push_request(0, ADDR_UNMAPPED, 32'd0, 32'd0, 1, 1);
    push_request(0, 8'h06, 32'd0, 32'd0, 1, 1);
    push_request(1, ADDR_ID, 32'd0, 32'd0, 1, 1);
    push_request(1, ADDR_RECIP_N, 32'd1, 32'd0, 1, 1);
    push_request(1, ADDR_LENGTH, 32'd0, 32'd0, 1, 1);
    push_request(1, ADDR_LENGTH, 32'd2049, 32'd0, 1, 1);
    push_request(1, ADDR_EPSILON, 32'h8000_0000, 32'd0, 1, 1);
    push_request(1, ADDR_EPSILON, 32'h7F80_0000, 32'd0, 1, 1);
    push_setting(ADDR_COEF_INDEX, 32'h0000_0085);
    push_setting(ADDR_COEF_LOW, 32'h1234_5678);
    push_read(ADDR_COEF_INDEX, 32'h0000_0005);
    push_read(ADDR_COEF_LOW, 32'h1234_5678);
    push_read(ADDR_LENGTH, LENGTH_DEFAULT);
    push_read(ADDR_EPSILON, EPSILON_DEFAULT);
    push_read(ADDR_RECIP_N, RECIP_N_DEFAULT);
    wait_requests_done();
    check_slot(slot, "rst_cfg_n alone from the start state");
    end_phase("rst_cfg_n alone from the start state");

    // Reset the compute domain alone from the state it came up in. A COEF_DATA_HI write that the register file
    // sees during the reset must be refused and must write nothing.
    @(posedge clk);
    sweep_assert(RESET_COMPUTE);
    reset_applied = 1;
    fork
      begin
        @(posedge clk_cfg);
        @(posedge clk_cfg);
        #(0.1);
        start_access_now(1, ADDR_COEF_HIGH, 32'hA5A5_5A5A, 32'd0, 1, 1, refused_slot);
      end
      begin
        sweep_release(RESET_COMPUTE, 0, 0, 8'h00, 32'd0, 32'd0, 0, slot);
      end
    join
    read_slot = request_tail % REQUEST_MAX;
    push_request(0, ADDR_COEF_HIGH, 32'd0, 32'd0, 0, 0);
    push_read(ADDR_COEF_INDEX, 32'h0000_0005);
    push_read(ADDR_MODE, MODE_DEFAULT);
    push_read(ADDR_LENGTH, LENGTH_DEFAULT);
    wait_requests_done();
    if (!request_ack_error[refused_slot]) begin
      report_error("rst_n alone from the start state: a COEF_DATA_HI write during the reset was not refused");
    end else if (request_ack_data[read_slot] !== 32'd0) begin
      report_error($sformatf("rst_n alone from the start state: COEF_DATA_HI reads %08h after its write was refused during the reset, expected the last value written, 00000000",
                             request_ack_data[read_slot]));
    end
    wait_fifo_empty();
    probe_series("rst_n alone from the start state");
    end_phase("rst_n alone from the start state");

    // Reset the compute domain under a row, and send the next row at the first credit. Register accesses go on.
    probe_in_flight(VARIANT_SHORT, 2 + LATENCY_BOUND, row, delay);
    @(posedge clk);
    sweep_assert(RESET_COMPUTE);
    add_probe_row(2'b00, 1 << VARIANT_SHORT, next_row);
    fork
      begin
        @(posedge clk_cfg);
        #(0.1);
        start_access_now(0, ADDR_LENGTH, 32'd0, 32'(probe_short_length), 0, 1, read_slot);
      end
      begin
        sweep_release(RESET_COMPUTE, 0, 0, 8'h00, 32'd0, 32'd0, 0, slot);
      end
    join
    wait_idle();
    expect_row_done(next_row, "rst_n alone under a row, row at the first credit");
    check_first_word(next_row, "rst_n alone under a row");
    check_slot(read_slot, "rst_n alone under a row, read during the reset");
    push_read(ADDR_MODE, 32'd1);
    push_read(ADDR_RECIP_N, recip_n_value(probe_short_length));
    wait_requests_done();
    name = row_seen_out_last[row] ? "rst_n alone after the row" : "rst_n alone under the row";
    $display("[%0.1f ns] reset_random: rst_n %0d cycles after the first word, the row %s", $realtime, delay,
             row_seen_out_last[row] ? "had left" : "was lost");
    end_phase(name);

    // Reset the register file under a row, which completes with its own settings, and access it in the first
    // cycle the release allows
    probe_in_flight(VARIANT_SHORT, 8, row, delay);
    @(posedge clk);
    sweep_assert(RESET_CONFIG);
    sweep_release(RESET_CONFIG, held, 0, ADDR_MODE, 32'd0, MODE_DEFAULT, 1, slot);
    push_reset_reads();
    push_read(ADDR_STATUS, 32'd0);
    push_setting(ADDR_MODE, MODE_DEFAULT);
    wait_requests_done();
    check_slot(slot, "rst_cfg_n alone under a row");
    wait_idle();
    expect_row_done(row, "rst_cfg_n alone, row in flight");
    probe_row(VARIANT_SOFTMAX, "rst_cfg_n alone, row at the reset settings");
    wait_cycles(STATUS_SETTLE_CYCLES);
    push_read(ADDR_STATUS, 32'd1);
    wait_requests_done();
    end_phase("rst_cfg_n alone under a row");

    // Reset both under a row, then access the register file and send a row in the first cycles allowed
    push_setting(ADDR_MODE, 32'd1);
    push_setting(ADDR_LENGTH, 32'(probe_short_length));
    push_setting(ADDR_STATUS, 32'd7);
    wait_requests_done();
    probe_in_flight(VARIANT_SHORT, 2 + LATENCY_BOUND, row, delay);
    @(posedge clk);
    sweep_assert(RESET_BOTH);
    add_probe_row(2'b00, 1 << VARIANT_SOFTMAX, next_row);
    sweep_release(RESET_BOTH, !held, 0, ADDR_LENGTH, 32'd0, LENGTH_DEFAULT, 1, slot);
    push_reset_reads();
    wait_requests_done();
    check_slot(slot, "both resets under a row");
    wait_idle();
    expect_row_done(next_row, "both resets under a row, row at the first credit");
    check_first_word(next_row, "both resets under a row");
    wait_cycles(STATUS_SETTLE_CYCLES);
    push_read(ADDR_STATUS, 32'd1);
    wait_requests_done();
    end_phase(row_seen_out_last[row] ? "both resets after the row" : "both resets under the row");

    // Draw a new random state for both domains, as at power-up, and reset both together. The bench ignores the
    // ports until the resets, as it does at the start.
    wait_idle();
    reset_applied = 0;
    cfg_reset_applied = 0;
    @(posedge clk);
    #(0.2);
`ifdef REDRAW_STATE
    `REDRAW_STATE(seed + REDRAW_SEED_OFFSET);
    #(0.01);
    report_start_state("after the redraw");
`endif
    wait_cycles(2 + random_below(RANDOM_SETUP, 3));
    @(posedge clk);
    sweep_assert(RESET_BOTH);
    reset_applied = 1;
    cfg_reset_applied = 1;
    sweep_release(RESET_BOTH, held, 0, ADDR_ID, 32'd0, ID_VALUE, 1, slot);
    push_reset_reads();
    wait_requests_done();
    check_slot(slot, "both resets from a second start state");
    wait_fifo_empty();
    probe_series("both resets from a second start state");
    end_phase("both resets from a second start state");

    foreach (outcome_counts[outcome]) begin
      $display("reset_random outcome: %0d x %s", outcome_counts[outcome], outcome);
    end
    $display("FIGURE reset_random_phases %0d", random_phases);
    $display("FIGURE reset_random_probe_rows %0d", probe_rows);
  endtask

  // Report the figures of each mode
  task automatic report_mode_figures();
    string name;
    string histogram;
    string arrivals;
    for (int m = 0; m < 2; m++) begin
      name = (m == 0) ? "softmax" : "layer_norm";
      histogram = "";
      arrivals = "";
      for (int b = 0; b < LATENCY_BINS; b++) begin
        if (mode_latency_count[m][b] != 0) begin
          histogram = {histogram, $sformatf(" %0d x %0d;", b, mode_latency_count[m][b])};
        end
        if (mode_arrival_count[m][b] != 0) begin
          arrivals = {arrivals, $sformatf(" %0d x %0d;", b, mode_arrival_count[m][b])};
        end
      end
      $display("FIGURE %s_free_rows %0d", name, mode_rows[m]);
      $display("FIGURE %s_latency_worst %0d", name, mode_latency_worst[m]);
      $display("FIGURE %s_from_last_word_worst %0d", name, mode_arrival_worst[m]);
      $display("FIGURE %s_pairs %0d", name, mode_pairs[m]);
      if (mode_pairs[m] > 0) begin
        $display("FIGURE %s_row_cycles %0.2f", name, real'(mode_pair_total[m]) / mode_pairs[m]);
        $display("FIGURE %s_row_cycles_worst %0d", name, mode_pair_worst[m]);
      end
      $display("latency histogram, %s rows with credits available (cycles x rows):%s", name, histogram);
      $display("first word out after the row's own last word, %s rows with credits available (cycles x rows):%s", name,
               arrivals);
      if (mode_rows[m] == 0 || mode_pairs[m] == 0) begin
        report_error($sformatf("no %s row or back-to-back pair of full rows ran with credits available", name));
      end else if (mode_pair_total[m] > longint'(ROW_CYCLES_BOUND) * mode_pairs[m]) begin
        report_error($sformatf("%s rows ran slower than one per %0d cycles with credits available", name, ROW_CYCLES_BOUND));
      end
    end
    $display("FIGURE withheld_rows %0d", withheld_rows);
    $display("FIGURE withheld_latency_worst %0d", withheld_latency_worst);
    $display("FIGURE withheld_pairs %0d", withheld_pairs);
    $display("FIGURE withheld_row_cycles_worst %0d", withheld_pair_worst);
  endtask

  // Report the steady-state row rate
  task automatic report_row_rate();
    int second;
    int last;
    int seen;
    bit full_rows;
    real mean;
    second = -1;
    last = -1;
    seen = 0;
    full_rows = 1;
    for (int r = 0; r < row_count; r++) begin
      if (row_kind[r] == KIND_DATA && row_seen_out_first[r]) begin
        seen++;
        if (seen == 2) begin
          second = r;
        end
        last = r;
      end
    end
    if (seen < 3) begin
      report_error("the workload needs at least three data rows to measure the row rate");
      return;
    end
    for (int r = second; r <= last; r++) begin
      if (row_words[r] != ROW_WORDS_MAX || (r > second && row_blocked_before[r])) begin
        full_rows = 0;
      end
    end
    mean = real'(row_first_out[last] - row_first_out[second]) / (last - second);
    $display("FIGURE row_cycles %0.2f", mean);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
    $display("row rate: %0.2f cycles per row from row %0d to row %0d", mean, second, last);
    if (!full_rows) begin
      $display("row rate: the span holds short rows, drains or loads, so the bound is not applied");
    end else if (mean > ROW_CYCLES_BOUND) begin
      report_error($sformatf("sustained rows ran at %0.2f cycles per row, bound %0d", mean, ROW_CYCLES_BOUND));
    end
  endtask

  // Reset both domains between cases
  task automatic reset_both_domains();
    real start;
    start = reset_start_time($realtime + 0.05);
    #(start - $realtime);
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    reset_applied = 1;
    cfg_reset_applied = 1;
    #(RESET_NS);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("[%0.1f ns] both resets released after %0.1f ns", $realtime, RESET_NS);
  endtask

  task automatic run_case();
    queue_tail = 0;
    queue_head = 0;
    queue_accepted = 0;
    last_first_position = -1;
    out_index = 0;
    accepted_outputs = 0;
    sequence_index = 0;
    sequence_holding = 0;
    reset_finished = 0;
    load_case();
    parse_case();
    clear_row_records(0);
    if (reset_kind != RESET_NONE) begin
      choose_reset_point();
    end
    reset_both_domains();

    fork
      begin
        if (reset_kind != RESET_NONE) begin
          mid_traffic_reset();
        end
      end
      begin
        run_events();
      end
    join

    // Drain and check the credits
    wait_words_accepted();
    wait_outputs(output_count);
    wait_requests_done();
    for (int i = 0; i < 2000 && upstream_credits < FIFO_WORDS; i++) begin
      @(posedge clk);
    end
    wait_cycles(200);
    if (out_index != output_count) begin
      report_error($sformatf("%0d of %0d output words seen", out_index, output_count));
    end
    if (upstream_credits != FIFO_WORDS) begin
      report_error($sformatf("the sender holds %0d input credits at the end, expected %0d", upstream_credits, FIFO_WORDS));
    end
    if (reset_kind != RESET_NONE && !reset_finished) begin
      report_error("the bench reset point was never reached");
    end
    $display("[%0.1f ns] case %s done, %0d output words checked", $realtime, case_name, out_index);
  endtask

  // Run
  initial begin
    int plus_seed;
    real plus_period;
    string plus_cases;
    string case_list [8];
    int plus_passes;
    int case_total;

    clk = 1'b0;
    clk_cfg = 1'b0;
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    in_valid = 1'b0;
    in_type = 2'b00;
    in_last = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    reset_edges = 0;
    release_edges = 0;
    queue_tail = 0;
    queue_head = 0;
    queue_accepted = 0;
    last_first_position = -1;
    upstream_credits = 0;
    credits_since_reset = 0;
    first_credit_cycle = 0;
    compute_ready = 0;
    hold_new_rows = 0;
    gap_timer = 0;
    first_word_pending = 1;
    word_in_flight = 0;
    word_in_flight_number = 0;
    block_credits = 0;
    downstream_owed = 0;
    zero_credit_edges = 0;
    last_zero_credit_cycle = -1;
    out_index = 0;
    noise_mode = 0;
    noise_timer = 0;
    phase_timer = 0;
    noise_phase = 0;
    trickle_gap = 1;
    trickle_timer = 0;
    credits_returned = 0;
    accepted_outputs = 0;
    traffic_start_ns = 0.0;
    traffic_end_ns = 0.0;
    word_since_reset = 0;
    port_data = '0;
    port_last = 1'b0;
    port_seen = 0;
    single_first_credit = 0;
    latency_worst = 0;
    latency_rows = 0;
    withheld_rows = 0;
    withheld_latency_worst = 0;
    withheld_pairs = 0;
    withheld_pair_worst = 0;
    for (int m = 0; m < 2; m++) begin
      mode_rows[m] = 0;
      mode_latency_worst[m] = 0;
      mode_arrival_worst[m] = 0;
      mode_pairs[m] = 0;
      mode_pair_total[m] = 0;
      mode_pair_worst[m] = 0;
      for (int b = 0; b < LATENCY_BINS; b++) begin
        mode_latency_count[m][b] = 0;
        mode_arrival_count[m][b] = 0;
      end
    end
    pair_cycles_total = 0;
    pair_count = 0;
    pair_worst = 0;
    rows_done = 0;
    request_head = 0;
    request_tail = 0;
    request_busy = 0;
    request_wait = 0;
    request_current = 0;
    request_start_edge = 0;
    request_gap = 0;
    cfg_reset_edges = 0;
    cfg_release_edges = 0;
    previous_ack = 0;
    status_may_be_set = 3'b000;
    status_may_be_clear = 3'b000;
    progress_cycle = 0;
    watched_accepted = 0;
    watched_outputs = 0;
    watched_requests = 0;
    idle_until = 0;
    sequence_index = 0;
    sequence_holding = 0;
    reset_row = -1;
    reset_hold_event = -1;
    reset_finished = 0;
    reset_applied = 0;
    cfg_reset_applied = 0;
    compute_reset_start = 0.0;
    config_reset_start = 0.0;
    error_count = 0;
    error_limit = ERROR_LIMIT;
    run_finished = 0;
    credits_in_reset = 0;
    credit_third_edge = 0;
    credit_note = "";
    hold_request_in_reset = 0;

    // Read plusargs
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    plus_seed = 1;
    if ($value$plusargs("seed=%d", plus_seed)) begin
    end
    seed = plus_seed;
    plus_period = 1.176;
    if ($value$plusargs("period_ns=%f", plus_period)) begin
    end
    period_ns = plus_period;
    plus_cases = "tests/cases";
    if ($value$plusargs("cases=%s", plus_cases)) begin
    end
    cases_dir = plus_cases;

    for (int s = 0; s < 5; s++) begin
      random_state[s] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(s + 1) * 32'h85EB_CA6B);
      if (random_state[s] == 0) begin
        random_state[s] = 32'h1234_5678;
      end
      void'(random_next(s));
    end

    // Set clock periods and the two placed clk_cfg phases, each to the fs
    clk_half_ns = $floor(period_ns * 5.0e5 + 0.5) / 1.0e6;
    if (clk_half_ns <= 0.0 || 2.0 * clk_half_ns - period_ns > 1.0e-9 || period_ns - 2.0 * clk_half_ns > 1.0e-9) begin
      finish_fail($sformatf("period_ns %0.9f is not a whole number of fs in each half", period_ns));
    end
    period_ns = 2.0 * clk_half_ns;
    cfg_early_ns = $floor(period_ns * 0.25e6 + 0.5) / 1.0e6;
    cfg_late_ns = $floor(period_ns * 0.875e6 + 0.5) / 1.0e6;
    cfg_phase_wanted = -1.0;
    cfg_phase_ns = (1 + random_below(RANDOM_SETUP, 9999)) / 1000.0;
    fork
      run_clk();
      run_clk_cfg();
      check_clk_period();
    join_none

    // Choose the run
    gap_percent = 8;
    gap_length_max = 12;
    drive_junk = 1;
    credit_noise = 0;
    downstream_buffer = 12;
    first_credit_delay = 3 + random_below(RANDOM_SETUP, 4);
    single_first_credit = 1;
    hold_phase_base = 200;
    hold_phase_spread = 300;
    free_phase_base = 100;
    free_phase_spread = 300;
    reset_kind = RESET_NONE;
    case_list[0] = test_name;
    case_total = 1;
    case (test_name)
      "workload": begin
        gap_percent = 0;
        drive_junk = 0;
        downstream_buffer = 16;
        first_credit_delay = 3;
        single_first_credit = 0;
      end
      "credits": begin
        gap_percent = 0;
        credit_noise = 1;
        downstream_buffer = 8;
        first_credit_delay = 3;
        single_first_credit = 0;
        case_list[1] = "workload";
        case_total = 2;
      end
      "acceptance": begin
        // Withhold credits over every pass, with free phases long enough for a few rows each
        gap_percent = 0;
        drive_junk = 0;
        credit_noise = 1;
        downstream_buffer = 8;
        first_credit_delay = 3;
        single_first_credit = 0;
        hold_phase_base = 100;
        hold_phase_spread = 400;
        free_phase_base = 300;
        free_phase_spread = 1700;
        plus_passes = 6;
        if ($value$plusargs("passes=%d", plus_passes)) begin
        end
        case_total = (plus_passes < 1) ? 1 : (plus_passes > 8) ? 8 : plus_passes;
        for (int c = 0; c < case_total; c++) begin
          case_list[c] = "workload";
        end
      end
      "settings", "coef_reload", "gamma_beta", "short_rows", "special", "registers": begin
      end
      "reset_compute": begin
        case_list[0] = "reset";
        reset_kind = RESET_COMPUTE;
      end
      "reset_config": begin
        case_list[0] = "reset";
        reset_kind = RESET_CONFIG;
      end
      "reset_both": begin
        case_list[0] = "reset";
        reset_kind = RESET_BOTH;
      end
      "reset_random": begin
        gap_percent = 0;
        downstream_buffer = 1;
        first_credit_delay = 3;
        single_first_credit = 0;
        credits_in_reset = 1;
        error_limit = 64;
      end
      "reset_transfers": begin
        gap_percent = 0;
        downstream_buffer = 1;
        first_credit_delay = 3;
        single_first_credit = 0;
        credits_in_reset = 1;
        error_limit = 64;
      end
      default: begin
        finish_fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("test %s, seed %0d, clk period %s ns, clk_cfg phase %0.3f ns", test_name, seed, time_text(period_ns),
             cfg_phase_ns);

    if (test_name == "reset_random") begin
      #(0.1);
      report_start_state("at time 0");
    end
    #(2.0 + random_below(RANDOM_SETUP, 3000) / 1000.0);
    // Withhold credits through the credits case, then over the first quarter of the workload, so that
    // its later back-to-back rows run free
    for (int c = 0; c < case_total && test_name != "reset_random"; c++) begin
      case_name = case_list[c];
      noise_quarters = (c == 0 || test_name == "acceptance") ? 4 : 1;
      run_case();
      if (test_name == "workload") begin
        report_row_rate();
      end
      if (test_name == "reset_transfers") begin
        reset_transfer_sweep();
      end
    end
    if (test_name == "reset_random") begin
      reset_random_run();
    end
    run_finished = 1;

    // Print figures
    $display("FIGURE cycles %0d", cycle);
    if (latency_rows > 0) begin
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("latency: worst %0d cycles over %0d rows with credits available", latency_worst, latency_rows);
    end else if (test_name != "reset_transfers" && test_name != "reset_random") begin
      report_error("no row had its output credits available, so no latency was measured");
    end
    if (test_name == "credits" || test_name == "acceptance") begin
      if (test_name == "acceptance") begin
        report_mode_figures();
      end
      if (pair_count == 0) begin
        report_error("no back-to-back pair of full rows ran with credits available");
      end else begin
        $display("FIGURE row_cycles %0.2f", real'(pair_cycles_total) / pair_count);
        $display("row interval: mean %0.2f, worst %0d cycles over %0d pairs with credits available",
                 real'(pair_cycles_total) / pair_count, pair_worst, pair_count);
        if (pair_cycles_total > longint'(ROW_CYCLES_BOUND) * pair_count) begin
          report_error($sformatf("rows ran slower than one per %0d cycles with credits available", ROW_CYCLES_BOUND));
        end
      end
    end

    if (error_count > 0) begin
      finish_fail($sformatf("%0d errors", error_count));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
