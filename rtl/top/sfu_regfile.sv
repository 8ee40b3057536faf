// Configuration register file

module sfu_regfile (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  input  logic        compute_rst_n,
  input  logic [2:0]  status_set,

  output logic        settings_req,
  input  logic        settings_ack,
  output logic        settings_mode,
  output logic [11:0] settings_length,
  output logic [3:0]  settings_pn,
  output logic [40:0] settings_recip_mean,
  output logic [31:0] settings_epsilon,

  output logic        coef_load_req,
  input  logic        coef_load_ack,
  output logic [6:0]  coef_load_index,
  output logic [63:0] coef_load_data
);

  localparam logic [31:0] ID_VALUE = 32'h53465531;
  localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_MODE = 6'd1;
  localparam logic [5:0] WORD_LENGTH = 6'd2;
  localparam logic [5:0] WORD_EPSILON = 6'd3;
  localparam logic [5:0] WORD_RECIP_N = 6'd4;
  localparam logic [5:0] WORD_COEF_INDEX = 6'd5;
  localparam logic [5:0] WORD_COEF_LO = 6'd6;
  localparam logic [5:0] WORD_COEF_HI = 6'd7;
  localparam logic [5:0] WORD_STATUS = 6'd8;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_SETTINGS_WAIT,
    ACCESS_SETTINGS_DIVIDE,
    ACCESS_SETTINGS_SEND,
    ACCESS_COEF_WAIT,
    ACCESS_COEF_SEND
  } access_state_t;

  access_state_t access_state;

  logic        reset;
  logic        compute_in_reset;
  logic        settings_ack_sync;
  logic        coef_ack_sync;
  logic        compute_rst_sync_n;

  logic        settings_req_delayed;
  logic        coef_req_delayed;
  logic        settings_quiet;
  logic        coef_quiet;
  logic        settings_pending;
  logic        clear_data;

  logic        divider_busy;
  logic        divider_start;

  logic [2:0]  status;
  logic [6:0]  coef_index;
  logic [31:0] coef_low;
  logic [31:0] coef_high;
  logic [31:0] coef_high_sent;

  logic [5:0]  word;
  logic        address_valid;
  logic        access_start;
  logic        length_valid;
  logic        epsilon_valid;
  logic        write_refused;
  logic        settings_write;
  logic        coef_write;
  logic [31:0] read_value;

  logic        settings_write_now;
  logic        settings_send;
  logic        settings_done;
  logic        coef_send;
  logic        coef_done;
  logic        coef_abort;
  logic        compute_reset_seen;
  logic        local_done;
  logic        local_error;
  logic        access_done;
  logic        access_error;

  assign reset = ~rst_cfg_n;

  // Synchronize the compute side
  sfu_sync #(.WIDTH(1)) u_compute_reset_sync (
    .clk(clk_cfg),
    .d(compute_rst_n),
    .q(compute_rst_sync_n)
  );

  sfu_sync #(.WIDTH(1)) u_settings_ack_sync (
    .clk(clk_cfg),
    .d(settings_ack),
    .q(settings_ack_sync)
  );

  sfu_sync #(.WIDTH(1)) u_coef_ack_sync (
    .clk(clk_cfg),
    .d(coef_load_ack),
    .q(coef_ack_sync)
  );

  assign compute_in_reset = ~compute_rst_sync_n;

  // Give a coefficient word's acknowledge one cycle more than the compute reset
  // The acknowledge of a word written as rst_n arrives rises up to one clk cycle after the reset, so it can
  // reach this domain one cycle later than the reset does.
  always_ff @(posedge clk_cfg) begin
    compute_reset_seen <= compute_in_reset;
  end

  // Decode the access
  assign word = cfg_addr[7:2];
  assign address_valid = (cfg_addr[1:0] == 2'b00) && (word <= WORD_STATUS);
  assign access_start = cfg_req && !cfg_ack && (access_state == ACCESS_IDLE);
  assign length_valid = (cfg_wdata != 32'd0) && (cfg_wdata <= 32'd2048);
  assign epsilon_valid = !cfg_wdata[31] && (cfg_wdata[30:23] != 8'hFF);

  always_comb begin
    write_refused = !address_valid;
    case (word)
      WORD_ID: write_refused = 1'b1;
      WORD_LENGTH: write_refused = write_refused || !length_valid;
      WORD_EPSILON: write_refused = write_refused || !epsilon_valid;
      WORD_RECIP_N: write_refused = 1'b1;
      default: ;
    endcase
  end

  assign settings_write = cfg_write && !write_refused && ((word == WORD_MODE) || (word == WORD_LENGTH) || (word == WORD_EPSILON));
  assign coef_write = cfg_write && !write_refused && (word == WORD_COEF_HI) && !compute_in_reset;

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_MODE: read_value = {31'd0, settings_mode};
      WORD_LENGTH: read_value = {20'd0, settings_length};
      WORD_EPSILON: read_value = settings_epsilon;
      WORD_RECIP_N: read_value = {7'd0, settings_recip_mean[40:16]};
      WORD_COEF_INDEX: read_value = {25'd0, coef_index};
      WORD_COEF_LO: read_value = coef_low;
      WORD_COEF_HI: read_value = coef_high;
      WORD_STATUS: read_value = {29'd0, status};
      default: ;
    endcase
    if (!address_valid) begin
      read_value = 32'd0;
    end
  end

  // Hold the data a cycle past each request so that the compute side never samples it while it changes
  assign settings_quiet = !settings_req && !settings_req_delayed && !settings_ack_sync;
  assign coef_quiet = !coef_load_req && !coef_req_delayed && !coef_ack_sync;
  assign clear_data = reset && !settings_req && !settings_req_delayed && !coef_load_req && !coef_req_delayed;

  // Sequence the accesses
  assign settings_write_now = (access_state == ACCESS_SETTINGS_WAIT) && settings_quiet && !divider_busy;
  assign divider_start = settings_write_now && (word == WORD_LENGTH);
  assign settings_done = (access_state == ACCESS_SETTINGS_SEND) && (compute_in_reset || (!settings_pending && !settings_req));
  assign coef_send = (access_state == ACCESS_COEF_WAIT) && coef_quiet && !compute_in_reset;
  assign coef_done = (access_state == ACCESS_COEF_SEND) && coef_ack_sync;
  assign coef_abort = compute_in_reset && ((access_state == ACCESS_COEF_WAIT) || ((access_state == ACCESS_COEF_SEND) && compute_reset_seen && !coef_ack_sync));
  assign local_done = access_start && !settings_write && !coef_write;
  assign local_error = cfg_write ? (write_refused || (word == WORD_COEF_HI)) : !address_valid;
  assign access_done = local_done || settings_done || coef_done || coef_abort;
  assign access_error = (local_done && local_error) || coef_abort;

  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start && settings_write) begin
            access_state <= ACCESS_SETTINGS_WAIT;
          end else if (access_start && coef_write) begin
            access_state <= ACCESS_COEF_WAIT;
          end
        end
        ACCESS_SETTINGS_WAIT: begin
          if (settings_write_now) begin
            access_state <= (word == WORD_LENGTH) ? ACCESS_SETTINGS_DIVIDE : ACCESS_SETTINGS_SEND;
          end
        end
        ACCESS_SETTINGS_DIVIDE: begin
          if (!divider_busy) begin
            access_state <= ACCESS_SETTINGS_SEND;
          end
        end
        ACCESS_SETTINGS_SEND: begin
          if (settings_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_COEF_WAIT: begin
          if (coef_abort) begin
            access_state <= ACCESS_IDLE;
          end else if (coef_send) begin
            access_state <= ACCESS_COEF_SEND;
          end
        end
        ACCESS_COEF_SEND: begin
          if (coef_done || coef_abort) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  // Drive the acknowledge for one cycle
  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= access_done;
      cfg_error <= access_error;
      cfg_rdata <= (local_done && !cfg_write) ? read_value : 32'd0;
    end
  end

  // Send settings to the compute side
  assign settings_send = settings_pending && settings_quiet && !compute_in_reset && !divider_busy && !settings_write_now;

  always_ff @(posedge clk_cfg) begin
    settings_req_delayed <= settings_req;
    coef_req_delayed <= coef_load_req;
  end

  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      settings_req <= 1'b0;
      settings_pending <= 1'b1;
    end else if (settings_send) begin
      settings_req <= 1'b1;
      settings_pending <= 1'b0;
    end else if (settings_req && settings_ack_sync) begin
      settings_req <= 1'b0;
    end else if (settings_req && compute_in_reset) begin
      settings_req <= 1'b0;
      settings_pending <= 1'b1;
    end else if (settings_write_now || compute_in_reset) begin
      settings_pending <= 1'b1;
    end
  end

  // Settings registers
  always_ff @(posedge clk_cfg) begin
    if (clear_data) begin
      settings_mode <= 1'b0;
      settings_length <= 12'd2048;
      settings_epsilon <= EPSILON_RESET;
    end else if (settings_write_now && !reset) begin
      case (word)
        WORD_MODE: settings_mode <= cfg_wdata[0];
        WORD_LENGTH: settings_length <= cfg_wdata[11:0];
        WORD_EPSILON: settings_epsilon <= cfg_wdata;
        default: ;
      endcase
    end
  end

  sfu_recip_divider u_recip_divider (
    .clk_cfg(clk_cfg),
    .clear(clear_data),
    .start(divider_start && !reset),
    .length(cfg_wdata[11:0]),
    .busy(divider_busy),
    .recip_mean(settings_recip_mean),
    .pn(settings_pn)
  );

  // Request coefficient loads
  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      coef_load_req <= 1'b0;
    end else if (coef_send) begin
      coef_load_req <= 1'b1;
    end else if (coef_done || coef_abort) begin
      coef_load_req <= 1'b0;
    end
  end

  // Coefficient registers
  always_ff @(posedge clk_cfg) begin
    if (clear_data) begin
      coef_index <= 7'd0;
      coef_low <= 32'd0;
      coef_high <= 32'd0;
      coef_high_sent <= 32'd0;
    end else if (!reset) begin
      if (local_done && cfg_write && !write_refused && (word == WORD_COEF_INDEX)) begin
        coef_index <= cfg_wdata[6:0];
      end else if (coef_done) begin
        coef_index <= coef_index + 7'd1;
      end
      if (local_done && cfg_write && !write_refused && (word == WORD_COEF_LO)) begin
        coef_low <= cfg_wdata;
      end
      // Read back a COEF_DATA_HI word only once the store has taken it, since a refused write changes nothing
      if (access_start && coef_write) begin
        coef_high_sent <= cfg_wdata;
      end
      if (coef_done) begin
        coef_high <= coef_high_sent;
      end
    end
  end

  assign coef_load_index = coef_index;
  assign coef_load_data = {coef_high_sent, coef_low};

  // Status bits, set from the compute side and cleared by writing ones
  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      status <= 3'd0;
    end else begin
      status <= (status & ~((local_done && cfg_write && !write_refused && (word == WORD_STATUS)) ? cfg_wdata[2:0] : 3'd0)) | status_set;
    end
  end

endmodule
