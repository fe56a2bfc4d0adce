// ============================================================================
// scan_shift_tb.sv  shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_plan::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  PATTERN   = 128;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run at the shift mode's 100 MHz, in phase.
  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_dut u_dut (
    .core_clk (clk),
    .fab_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [PATTERN-1:0] pattern [CHAINS];
  int                 matched [CHAINS];
  int                 longest;
  int                 failures;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A bit driven at one falling edge enters the first flop at the next rising
  // edge and shows at scan_out at the falling edge LENGTH cycles after it was
  // driven. An SDFH flop stores its SI but drives QN, so each flop inverts:
  // the bit comes out inverted when the chain holds an odd count of inverting
  // stages, which INVERT gives.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      matched[chain] = 0;
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - LENGTH[chain];
        if (sent >= 0 && sent < PATTERN) begin
          expected = pattern[chain][sent] ^ INVERT[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else if (failures < 20) begin
            failures++;
            $error("chain %0d: bit %0d came out as %b, expected %b", chain, sent, scan_out[chain], expected);
          end else begin
            failures++;
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    // ========================================================================
    // Result
    // ========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %5d flops  %0d of %0d bits", chain, LENGTH[chain], matched[chain], PATTERN);
      if (matched[chain] != PATTERN) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan: %0d chains shifted %0d bits each, all as expected", CHAINS, PATTERN);
    end else begin
      $error("scan: %0d chains, %0d mismatches", CHAINS, failures);
    end
    $finish;
  end

endmodule
