// Shifts a pattern through every scan chain and checks it at the far end
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int EXTRA = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > length)
        length = LENGTH[chain];
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  // one pseudo-random sequence a chain, so that a chain that is too short or
  // too long, or swapped with another, shows as a mismatch
  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
  end

  initial begin
    automatic int failed = 0;
    automatic int errors = 0;

    // Edge e (from 1) takes bit e-1 in, and after it the last flop of a
    // chain of length L holds bit e-L.
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edge_count - 1];
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < LENGTH[chain])
          continue;
        if ($isunknown(scan_out[chain]))
          unknowns[chain]++;
        else if (scan_out[chain] !== (pattern[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain]))
          mismatches[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || unknowns[chain]) begin
        failed++;
        if (errors++ < 8)
          $display("chain %0d (%0d flops): %0d wrong and %0d unknown bits of %0d", chain, LENGTH[chain],
                   mismatches[chain], unknowns[chain], CYCLES - LENGTH[chain] + 1);
      end
    end
    if (failed) begin
      $display("FAIL scan_shift: %0d of %0d chains did not deliver the pattern after their length", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("PASS scan_shift: %0d chains delivered %0d bits each after their length, up to %0d flops",
               CHAINS, EXTRA + 1, longest());
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (CYCLES + 100));
    $display("FAIL scan_shift: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
