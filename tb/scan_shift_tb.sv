// Scan shift testbench

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam realtime PERIOD = 10ns;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int longest;
  int segment;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];

  scan_shift_dut u_dut (
    .clock(clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stream of one chain: alternating bits, a walking one, a walking zero
  // Each chain's stream is offset by its number, so that swapped or joined
  // chains do not pass.
  function automatic logic stimulus(int chain, int cycle);
    int place;
    place = 1 + chain % 16;
    if (cycle < segment) begin
      return logic'((cycle + chain) % 2);
    end
    if (cycle < 2 * segment) begin
      return cycle - segment == place;
    end
    return cycle - 2 * segment != place;
  endfunction

  // Compare every chain's output with its input of a chain length earlier
  // The output seen before the edge of cycle N holds the input of cycle
  // N - length, inverted once for every flop.
  task automatic check_outputs(int cycle);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < 3 * segment) begin
        expected = stimulus(chain, cycle - LENGTH[chain]) ^ logic'(LENGTH[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
            first_seen[chain] = scan_out[chain];
            first_expected[chain] = expected;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int total;
    int failed;

    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      mismatches[chain] = 0;
    end
    segment = longest + 16;
    total = 3 * segment + longest;
    $display("scan: %0d chains, the longest %0d flops, %0d shift cycles of %0.1f ns",
             CHAINS, longest, total, PERIOD / 1ns);

    // Shift with scan_en held high from the unknown start
    for (int cycle = 0; cycle <= total; cycle++) begin
      check_outputs(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      if (cycle == segment || cycle == 2 * segment || cycle == 3 * segment) begin
        $display("scan: %0d of %0d cycles shifted", cycle, total);
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan: chain %0d, %0d flops, pass", chain, LENGTH[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d, %0d flops, FAIL: %0d cycles wrong, first at cycle %0d (%b, expected %b)",
                 chain, LENGTH[chain], mismatches[chain], first_mismatch[chain],
                 first_seen[chain], first_expected[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
