// ============================================================================
// scan_shift_tb.sv : gate-level scan shift bench
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  // Each chain fills once, then a chain length and more of fresh bits is compared
  localparam int CYCLES = 2 * MAX_LENGTH + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  int    power_cycles = 200;
  int    seed = 1;
  string vcd;
  bit    pattern [CHAINS][CYCLES];
  int    checked [CHAINS];
  int    errors [CHAINS];
  int    total_errors = 0;
  logic  expected;

  initial begin
    void'($value$plusargs("power_cycles=%d", power_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < CYCLES; t++) pattern[k][t] = $urandom % 2;
      checked[k] = 0;
      errors[k] = 0;
    end

    // Shift, comparing each output in the low phase before driving the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($value$plusargs("vcd=%s", vcd) && cycle == CYCLES - power_cycles) begin
        $dumpfile(vcd);
        $dumpvars(0, dut);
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

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, inverts %0d, %0d bits compared, %0d wrong", k, LENGTHS[32*k +: 32], INVERT[k],
               checked[k], errors[k]);
      total_errors += errors[k];
    end
    $display("shift: %0d cycles of %0.1f ns", CYCLES, PERIOD);
    if (total_errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL %0d wrong bits", total_errors);
    $finish;
  end

endmodule
