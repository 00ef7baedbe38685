// ============================================================================
// tile_rank_step.sv : age compare against segment 0
// ============================================================================

module tile_rank_step #(
  parameter int ENTRIES    = sched_pkg::ENTRIES,
  parameter int RANK_WIDTH = sched_pkg::RANK_W
) (
  input  logic [ENTRIES-1:0][RANK_WIDTH-1:0] rank,
  input  logic [ENTRIES-1:0][RANK_WIDTH-1:0] request_rank,
  output logic [ENTRIES-1:0][ENTRIES-1:0]    younger
);

  // Bit j is set when entry j of segment 0 is older
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        younger[e][j] = request_rank[j] < rank[e];
      end
    end
  end

endmodule
