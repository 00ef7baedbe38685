// ============================================================================
// reset_sync.sv : two-flop reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  // Both edges of the reset pass the two stages, so assertion is synchronous too
  always_ff @(posedge clk) begin
    stage1_n <= reset_n;
    stage2_n <= stage1_n;
  end

  // Scan controls the reset straight from the port
  assign reset = test_mode ? ~reset_n : ~stage2_n;

endmodule
