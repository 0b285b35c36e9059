// Shifts a known pattern through every scan chain of a final netlist and checks what leaves each one.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_setup.svh"

  logic clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  `include "scan_dut.svh"

  // Every chain is filled once and then emptied once, so each of its
  // flops passes at least one full chain length of pattern.
  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > length)
        length = LENGTH[chain];
    return length;
  endfunction

  localparam int CYCLES = 2 * longest() + 16;
  localparam real HALF_PERIOD = 5.0;      // SHCLK, 100 MHz

  // PATTERN
  // A 32-bit xorshift per chain, seeded from its port, one bit a cycle
  bit pattern [CHAINS][CYCLES];

  initial begin
    foreach (PORT[chain]) begin
      automatic int unsigned state = 32'h9E37_79B9 ^ (PORT[chain] * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // SHIFT
  // A bit is driven while SHCLK is low and taken at its rising edge. After
  // edge t the last flop of a chain of length L holds bit t - L + 1, and
  // scan_out shows it, inverted where the chain has an odd number of
  // inverting stages, until the next edge.
  int wrong [CHAINS];
  int checked [CHAINS];
  int first_wrong [CHAINS];
  int failures = FAILED_BEFORE;

  initial begin
    foreach (wrong[chain]) begin
      wrong[chain] = 0;
      checked[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (PORT[chain])
        scan_in[PORT[chain]] = pattern[chain][cycle];
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      foreach (PORT[chain]) begin
        automatic int sent = cycle - LENGTH[chain] + 1;
        if (sent >= 0) begin
          checked[chain]++;
          if (scan_out[PORT[chain]] !== (pattern[chain][sent] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
      end
    end

    // RESULTS
    foreach (PORT[chain]) begin
      if (wrong[chain] == 0 && checked[chain] > 0) begin
        $display("PASS %s.scan_shift.chain_%0d  %0d flops, %0d bits out %s after %0d cycles",
                 LEVEL, PORT[chain], LENGTH[chain], checked[chain], INVERTED[chain] ? "inverted" : "as sent", LENGTH[chain]);
      end else begin
        failures++;
        $display("FAIL %s.scan_shift.chain_%0d  %0d flops, %0d of %0d bits wrong, the first at cycle %0d",
                 LEVEL, PORT[chain], LENGTH[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end
    end
    if (failures > 0)
      $display("scan_shift check of %s: %0d items failed", LEVEL, failures);
    else
      $display("scan_shift check of %s: every item passed", LEVEL);
    $finish;
  end

endmodule
