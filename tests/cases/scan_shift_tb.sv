// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // scan_shift_dut.svh is written by scripts/scan_shift.py from the netlist:
  // CHAINS, LENGTH and INVERT as traced, the other ports tied off, and the
  // instance itself.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  `include "scan_shift_dut.svh"

  // Both clocks run at 100 MHz in phase, so chain 8 of the top shifts with
  // the others.
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // patterns
  // After a flush of zeros each chain gets two walking ones, alternating
  // bits and a pseudo-random stretch of its own, then zeros again.
  localparam int LONGEST = max_length();
  localparam int FLUSH = LONGEST + 2;
  localparam int WALK = 16;
  localparam int ALTERNATE = 32;
  localparam int RANDOM = 64;
  localparam int PATTERN = 2 * WALK + ALTERNATE + RANDOM;
  localparam int CYCLES = FLUSH + PATTERN + LONGEST + 2;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  logic pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        int offset = cycle - FLUSH;
        logic bit_value = 1'b0;
        if (offset >= 0 && offset < 2 * WALK) begin
          bit_value = (offset % WALK) == 0;
        end else if (offset >= 2 * WALK && offset < 2 * WALK + ALTERNATE) begin
          bit_value = offset[0] == 1'b0;
        end else if (offset >= 2 * WALK + ALTERNATE && offset < PATTERN) begin
          bit_value = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
        pattern[chain][cycle] = bit_value;
      end
    end
  end

  // shift and compare
  // Inputs change on the falling edge. At falling edge n, scan_out[c] holds
  // the bit driven at edge n - LENGTH[c], inverted where the chain inverts.
  int checked [CHAINS];
  int failed [CHAINS];
  int shown;

  initial begin
    scan_in = '0;
    shown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      failed[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failed[chain]++;
            if (shown < 20) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
              shown++;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", checked[chain], failed[chain]);
    end
    if (failed.sum() != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
