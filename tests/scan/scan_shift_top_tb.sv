// ============================================================================
// scan_shift_top_tb.sv : gate-level scan shift bench of the top
// ============================================================================
`timescale 1ns/1ps

module scan_shift_top_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  // Each chain fills once, then a chain length and more of fresh bits is compared
  localparam int CYCLES = 2 * MAX_LENGTH + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  int   seed = 1;
  int   progress = 0;
  int   cycles = CYCLES;
  bit   pattern [CHAINS][CYCLES];
  int   checked [CHAINS];
  int   errors [CHAINS];
  int   total_errors = 0;
  int   failing = 0;
  logic expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("progress=%d", progress));
    void'($urandom(seed));

    // A shorter run only measures speed, and it never passes
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > CYCLES) cycles = CYCLES;

    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < CYCLES; t++) pattern[k][t] = $urandom % 2;
      checked[k] = 0;
      errors[k] = 0;
    end

    // Shift, comparing each output in the low phase before driving the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (progress > 0 && cycle % progress == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end

      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTHS[32*k +: 32]) begin
          expected = pattern[k][cycle - LENGTHS[32*k +: 32]] ^ INVERT[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 5)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            errors[k]++;
          end
        end
        scan_in[k] = pattern[k][cycle];
      end

      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // Summary
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, inverts %0d, %0d bits compared, %0d wrong", k, LENGTHS[32*k +: 32], INVERT[k],
               checked[k], errors[k]);
      total_errors += errors[k];
      if (errors[k] > 0 || checked[k] == 0) failing++;
    end
    $display("shift: %0d cycles of %0.1f ns", cycles, PERIOD);
    if (cycles < CYCLES) $display("SCAN SHIFT INCOMPLETE %0d of %0d cycles", cycles, CYCLES);
    else if (failing == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL %0d chains, %0d wrong bits", failing, total_errors);
    $finish;
  end

endmodule
