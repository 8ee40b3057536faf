// Reset unknown-state testbench

`timescale 1ns/1fs

module reset_check_tb;

  localparam realtime CLK_PERIOD = 1.176ns;
  localparam realtime CFG_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int SYNC_EDGES = 2;
  localparam int CFG_CYCLES = 400;
  localparam int ACK_LIMIT = 200;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic         in_valid = 1'b0;
  logic [1:0]   in_type = 'x;
  logic         in_last = 'x;
  logic [127:0] in_data = 'x;
  logic         in_credit;
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic         out_credit = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 'x;
  logic [7:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic         cfg_ack;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic [sfu_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [sfu_pkg::SCAN_CHAINS-1:0] scan_out;

  cashel_sfu u_dut (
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
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  // Check that clk runs at exactly CLK_PERIOD
  initial begin
    realtime first_rise;
    realtime measured;
    @(posedge clk);
    first_rise = $realtime;
    @(posedge clk);
    measured = $realtime - first_rise;
    $display("reset: clk rising edges %0.6f ns apart", measured / 1ns);
    if ((measured - CLK_PERIOD) / 1fs > 0.5 || (CLK_PERIOD - measured) / 1fs > 0.5) begin
      $error("reset: clk runs at %0.6f ns, not at the %0.6f ns set, FAIL", measured / 1ns, CLK_PERIOD / 1ns);
    end
  end

  // Both resets at their shortest, from time 0
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // Edges of each clock since its reset was released
  int compute_edges = 0;
  int config_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      compute_edges <= compute_edges + 1;
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n === 1'b1) begin
      config_edges <= config_edges + 1;
    end
  end

  // Unknown outputs, counted by name
  string names [7] = '{"in_credit", "out_valid", "out_last", "out_data", "cfg_ack", "cfg_error", "cfg_rdata"};
  int unknown [7] = '{default: 0};
  int compute_checks = 0;
  int config_checks = 0;
  int faults = 0;
  logic traffic_done = 1'b0;

  function automatic void note(int index, logic known);
    if (!known) begin
      if (unknown[index] < REPORT_LIMIT) begin
        $display("reset: %s unknown at %0.3f ns", names[index], $realtime);
      end
      unknown[index]++;
    end
  endfunction

  // Sample the outputs in the middle of every cycle after release
  always @(negedge clk) begin
    if (compute_edges >= SYNC_EDGES) begin
      compute_checks++;
      note(0, !$isunknown(in_credit));
      note(1, !$isunknown(out_valid));
      note(2, !$isunknown(out_last));
      note(3, out_valid !== 1'b1 || !$isunknown(out_data));
    end
  end

  always @(negedge clk_cfg) begin
    if (config_edges >= SYNC_EDGES) begin
      config_checks++;
      note(4, !$isunknown(cfg_ack));
      note(5, !$isunknown(cfg_error));
      note(6, cfg_ack !== 1'b1 || !$isunknown(cfg_rdata));
    end
  end

  // One register access, with the address and data unknown around it
  task automatic access(logic write, logic [7:0] address, logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 'x;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (cfg_ack !== 1'b1) begin
      $display("reset: no cfg_ack for the %s of 0x%02h", write ? "write" : "read", address);
      faults++;
    end else begin
      $display("reset: %s of 0x%02h acknowledged, cfg_error %b, cfg_rdata 0x%08h",
               write ? "write" : "read", address, cfg_error, cfg_rdata);
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  // Credits returned on in_credit
  int credits = 0;

  always @(posedge clk) begin
    if (in_credit === 1'b1) begin
      credits <= credits + 1;
    end
  end

  // A short gamma row once credits are back
  task automatic send_gamma_row(int words);
    int sent;
    sent = 0;
    while (sent < words) begin
      @(negedge clk);
      if (credits > sent) begin
        in_valid = 1'b1;
        in_type = 2'b01;
        in_last = sent == words - 1;
        in_data = {8{16'h3F80 + 16'(sent)}};
        sent++;
      end else begin
        in_valid = 1'b0;
        in_type = 'x;
        in_last = 'x;
        in_data = 'x;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_type = 'x;
    in_last = 'x;
    in_data = 'x;
  endtask

  // Output credits, the first well after the fourth edge
  task automatic return_output_credits(int count);
    repeat (count) begin
      repeat (7) @(negedge clk);
      out_credit = 1'b1;
      @(negedge clk);
      out_credit = 1'b0;
    end
  endtask

  // Traffic on both ports
  initial begin
    int failed;
    $display("reset: both resets low for %0.1f ns, clk %0.3f ns, clk_cfg %0.1f ns",
             RESET_LENGTH / 1ns, CLK_PERIOD / 1ns, CFG_PERIOD / 1ns);
    wait (config_edges >= SYNC_EDGES + 2 && compute_edges >= SYNC_EDGES + 4);
    $display("reset: both domains released at %0.3f ns, starting traffic", $realtime);

    fork
      begin
        fork
          begin
            access(1'b0, 8'h00, 'x);
            access(1'b1, 8'h04, 32'd1);
            access(1'b0, 8'h04, 'x);
            access(1'b1, 8'h08, 32'd16);
            access(1'b0, 8'h10, 'x);
            access(1'b1, 8'h14, 32'd3);
            access(1'b1, 8'h18, 32'h1234_5678);
            access(1'b1, 8'h1C, 32'h0000_9ABC);
            access(1'b0, 8'h14, 'x);
            access(1'b1, 8'h0C, 32'hBF80_0000);
            access(1'b0, 8'h24, 'x);
            access(1'b1, 8'h20, 32'd7);
            access(1'b0, 8'h20, 'x);
            $display("reset: register accesses and a coefficient load done at %0.3f ns", $realtime);
          end
          begin
            return_output_credits(4);
            send_gamma_row(2);
            $display("reset: gamma row sent at %0.3f ns, %0d input credits seen", $realtime, credits);
          end
        join
        traffic_done = 1'b1;
      end
    join_none

    // Run on to the end, whether the traffic has finished or not
    wait (config_edges >= CFG_CYCLES);
    disable fork;

    failed = 0;
    if (faults != 0 || !traffic_done) begin
      failed++;
      $display("reset: traffic %s, %0d register accesses not acknowledged, FAIL",
               traffic_done ? "finished" : "unfinished", faults);
    end else begin
      $display("reset: traffic finished and every register access acknowledged, pass");
    end
    foreach (names[index]) begin
      if (unknown[index] == 0) begin
        $display("reset: %s known in every checked cycle, pass", names[index]);
      end else begin
        failed++;
        $display("reset: %s unknown in %0d checked cycles, FAIL", names[index], unknown[index]);
      end
    end
    $display("reset: %0d clk and %0d clk_cfg cycles checked", compute_checks, config_checks);
    $display("reset: %0d passed, %0d failed", $size(names) + 1 - failed, failed);
    if (failed != 0 || compute_checks == 0 || config_checks == 0) begin
      $error("reset: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
