// ============================================================================
// tile_select.sv : oldest-ready select and issue register
// ============================================================================

module tile_select
  import sched_pkg::PAYLOAD_W,
         sched_pkg::RANK_W,
         sched_pkg::F_DEST_VALID,
         sched_pkg::F_CLASS,
         sched_pkg::CLASS_INT,
         sched_pkg::CLASS_BRANCH;
#(
  parameter int ENTRIES    = sched_pkg::ENTRIES,
  parameter int RANK_WIDTH = RANK_W
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic [ENTRIES-1:0]                 valid,
  input  logic [ENTRIES-1:0][2:0]            ready_now,
  input  logic [ENTRIES-1:0][RANK_WIDTH-1:0] rank,
  input  logic [ENTRIES-1:0][PAYLOAD_W-1:0]  op,
  output logic [ENTRIES-1:0]                 request,
  output logic [ENTRIES-1:0]                 grant,
  output logic                               issue_valid,
  output logic [PAYLOAD_W-1:0]               issue_op,
  output logic                               issue_wake_valid
);

  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              wakes;
  logic [PAYLOAD_W-1:0]            op_next;
  logic                            wake_next;

  // Age compare
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        older[e][j] = (j != e) && (rank[j] < rank[e]);
      end
    end
  end

  // Oldest request
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request[e] = valid[e] && (&ready_now[e]);
      wakes[e]   = op[e][F_DEST_VALID] && (op[e][F_CLASS +: 2] == CLASS_INT || op[e][F_CLASS +: 2] == CLASS_BRANCH);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      grant[e] = request[e] && !(|(request & older[e])) && !reset;
    end
  end

  // Payload mux
  always_comb begin
    op_next       = '0;
    wake_next     = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      op_next       = op_next       | ({PAYLOAD_W{grant[e]}} & op[e]);
      wake_next     = wake_next     | (grant[e] && wakes[e]);
    end
  end

  // Issue register
  // Grants are held low in reset, which clears this register without a
  // reset term on each of the 104 payload bits.
  always_ff @(posedge clk) begin
    issue_valid      <= |grant;
    issue_op         <= op_next;
    issue_wake_valid <= wake_next;
  end

endmodule
