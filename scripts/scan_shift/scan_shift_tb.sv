// Shifts a pattern through every chain of a stitched netlist and checks it at scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int HALF = LONGEST + 16;
  localparam int PATTERN_LENGTH = 2 * HALF;
  localparam int CYCLES = PATTERN_LENGTH + LONGEST + 1;

  // CLOCK AND PORTS
  // Every clock port is driven from one 100 MHz clock, as in the shift mode.
  logic scan_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  always #5 scan_clock = ~scan_clock;

  `include "scan_dut.svh"

  // PATTERN
  // Alternating bits, then a single one that lands at a place of its own in
  // each chain, so that a chain one flop short or long is seen.
  function automatic bit pattern_bit(int chain, int cycle);
    if (cycle < HALF) begin
      return bit'((cycle + chain) % 2);
    end
    if (cycle < PATTERN_LENGTH) begin
      return cycle == HALF + 8 + 3 * chain;
    end
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  bit failed;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge scan_clock);
      #1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[CHAIN_NUMBER[chain]] = pattern_bit(chain, cycle);
      end

      #7;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int sent;
        logic expected;
        logic seen;
        sent = cycle - CHAIN_DELAY[chain];
        if (sent >= 0 && sent < PATTERN_LENGTH) begin
          expected = pattern_bit(chain, sent) ^ CHAIN_INVERTS[chain];
          seen = scan_out[CHAIN_NUMBER[chain]];
          compared[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", CHAIN_NUMBER[chain], cycle, seen, expected);
            end
          end
        end
      end
    end

    // REPORT
    failed = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("SCAN chain %0d delay %0d compared %0d mismatches %0d",
               CHAIN_NUMBER[chain], CHAIN_DELAY[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_LENGTH) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift mismatches");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
