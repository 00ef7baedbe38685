// ============================================================================
// top_dispatch.sv : dispatch input register
// ============================================================================

module top_dispatch
  import sched_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [SLOTS-1:0]                disp_valid,
  input  logic [SLOTS*OP_W-1:0]           disp_op,
  output logic [SLOTS-1:0]                in_valid,
  output logic [SLOTS-1:0][PAYLOAD_W-1:0] in_payload,
  output logic [SLOTS-1:0][COUNT_W-1:0]   in_latency
);

  // Latency limited to the count range
  logic [SLOTS-1:0][COUNT_W-1:0] latency;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (|disp_op[OP_W*i+F_LATENCY+COUNT_W +: 8-COUNT_W]) begin
        latency[i] = '1;
      end else begin
        latency[i] = disp_op[OP_W*i+F_LATENCY +: COUNT_W];
      end
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= disp_valid;
    end
  end

  // Op fields are read only under their valid bit, so they take no reset
  always_ff @(posedge clk) begin
    in_latency <= latency;
    for (int i = 0; i < SLOTS; i++) begin
      in_payload[i] <= disp_op[OP_W*i +: PAYLOAD_W];
    end
  end

endmodule
