// ============================================================================
// top_credit.sv : dispatch credit return
// ============================================================================

module top_credit
  import sched_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] place_total,
  output logic [3:0] disp_credit
);

  localparam int START  = 6;
  localparam int RETURN = CREDITS / SLOTS;

  // Cycles since the reset was released, held at the top value
  logic [3:0] since_q;
  logic       initial_return;

  // The timer reads k-1 in cycle R+k, so the pool is shown in cycles R+8 to R+13
  assign initial_return = (since_q >= 4'(START)) && (since_q < 4'(START + RETURN));

  always_ff @(posedge clk) begin
    if (rst) begin
      since_q     <= '0;
      disp_credit <= '0;
    end else begin
      if (since_q != 4'hF) begin
        since_q <= since_q + 4'd1;
      end
      if (initial_return) begin
        disp_credit <= 4'(SLOTS);
      end else begin
        disp_credit <= place_total;
      end
    end
  end

endmodule
