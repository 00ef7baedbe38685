// ============================================================================
// tile_rank_step.sv : rank update for the ops of one segment
// ============================================================================

module tile_rank_step #(
  parameter int ENTRIES    = sched_pkg::ENTRIES,
  parameter int RANK_WIDTH = sched_pkg::RANK_W
) (
  input  logic [ENTRIES-1:0][RANK_WIDTH-1:0] rank,
  input  logic [ENTRIES-1:0][RANK_WIDTH-1:0] request_rank,
  input  logic [ENTRIES-1:0]                 request,
  output logic [ENTRIES-1:0][RANK_WIDTH-1:0] rank_next
);

  // An op loses one when any requesting op of segment 0 is older. The
  // oldest requester is the one selected, so the grant is not waited for.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic step;
      step = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        step = step | (request[j] && request_rank[j] < rank[e]);
      end
      rank_next[e] = step ? rank[e] - 1'b1 : rank[e];
    end
  end

endmodule
