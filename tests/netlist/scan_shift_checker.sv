// Scan shift checker

`timescale 1ns/1ps

module scan_shift_checker
  import scan_expect_pkg::*;
#(
  parameter int COMPARE_BITS = 256,
  parameter int SEARCH = 64,
  parameter int PROGRESS_CYCLES = 1000
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Compare the output with the pattern delayed by a chain length. seen[j] was sampled after
  // the (j+1)-th shift edge, and sent[k] was taken at the first, so a chain of N flops gives
  // sent[k] back as seen[k + N - 1]. An X always counts as a difference.
  function automatic int differences(int chain, int length, bit inverting, output int unknown);
    int count;
    logic expected;
    logic actual;
    count = 0;
    unknown = 0;
    for (int index = 0; index < COMPARE_BITS; index++) begin
      expected = sent[chain][index] ^ inverting;
      actual = seen[chain][index + length - 1];
      if ($isunknown(actual)) unknown++;
      if (actual !== expected) count++;
    end
    return count;
  endfunction

  // find a length and polarity near the expected ones that match every bit
  function automatic string seen_as(int chain);
    int unknown;
    for (int length = LENGTH[chain] - SEARCH; length <= LENGTH[chain] + SEARCH; length++) begin
      if (length < 1) continue;
      for (int inverting = 0; inverting < 2; inverting++) begin
        if (differences(chain, length, inverting, unknown) == 0) begin
          return $sformatf("seen as length %0d %s", length, inverting ? "inverting" : "non-inverting");
        end
      end
    end
    return $sformatf("no length within %0d of it matches", SEARCH);
  endfunction

  int longest;
  int cycles;
  int count;
  int unknown;
  int failed_chains;
  string polarity;

  initial begin
    scan_in = '0;
    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    cycles = longest + COMPARE_BITS + SEARCH;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles, %0d bits compared a chain",
             CHAINS, longest, cycles, COMPARE_BITS);

    // shift a random pattern in and record what comes out
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      if (cycle % PROGRESS_CYCLES == 0) $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);

    // compare each chain at its expected length and polarity
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = INVERTING[chain] ? "inverting" : "non-inverting";
      count = differences(chain, LENGTH[chain], INVERTING[chain], unknown);
      if (count == 0) begin
        $display("scan shift: chain %0d length %0d %s PASS", chain, LENGTH[chain], polarity);
      end else begin
        $display("scan shift: chain %0d length %0d %s FAIL, %0d of %0d bits differ (%0d X), %s",
                 chain, LENGTH[chain], polarity, count, COMPARE_BITS, unknown, seen_as(chain));
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("scan shift PASS");
    end else begin
      $display("scan shift FAIL");
      $error("%0d of %0d chains failed", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
