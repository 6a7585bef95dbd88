// Scan shift bench: random bits into every chain, checked at each scan output
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  bit pattern [CHAINS][CYCLES];
  int shifted [CHAINS];
  int mismatches [CHAINS];

  initial begin
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = $urandom_range(1);
    foreach (shifted[chain]) begin
      shifted[chain] = -1;
      mismatches[chain] = 0;
    end

    // Inputs change and outputs are sampled on the falling edge, half a
    // period away from the rising edge that shifts.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifted[chain] < 0 && !$isunknown(scan_out[chain]))
          shifted[chain] = cycle;
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]))
          mismatches[chain]++;
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d mismatches %0d", chain, shifted[chain], mismatches[chain]);
    $display("SCAN done");
    $finish;
  end

endmodule
