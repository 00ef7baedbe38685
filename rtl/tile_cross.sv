// ============================================================================
// tile_cross.sv : crossing candidates of one segment boundary
// ============================================================================

module tile_cross
  import sched_pkg::COUNT_W,
         sched_pkg::PAYLOAD_W,
         sched_pkg::RANK_W;
#(
  parameter int ENTRIES    = sched_pkg::ENTRIES,
  parameter int BOUNDARY   = 1,
  parameter int RANK_WIDTH = RANK_W
) (
  input  logic [ENTRIES-1:0]                 valid,
  input  logic [ENTRIES-1:0]                 held,
  input  logic [ENTRIES-1:0][COUNT_W-1:0]    count,
  input  logic [ENTRIES-1:0][RANK_WIDTH-1:0] rank,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    younger,
  input  logic [ENTRIES-1:0][PAYLOAD_W-1:0]  op,
  input  logic [ENTRIES-1:0][1:0]            hold_src,
  input  logic [1:0]                         go,
  output logic [1:0]                         candidate_valid,
  output logic                               candidate_oldest,
  output logic [ENTRIES-1:0]                 leave,
  output logic [1:0][PAYLOAD_W-1:0]          cross_op,
  output logic [1:0][RANK_WIDTH-1:0]         cross_rank,
  output logic [1:0][RANK_WIDTH-1:0]         cross_rank_less,
  output logic [1:0][ENTRIES-1:0]            cross_younger,
  output logic [1:0][COUNT_W-1:0]            cross_count,
  output logic [1:0][1:0]                    cross_hold_src
);

  logic [ENTRIES-1:0]              eligible;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [1:0][ENTRIES-1:0]         candidate;

  // Eligible entries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = valid[e] && !held[e] && (count[e] <= COUNT_W'(2 * BOUNDARY));
      for (int j = 0; j < ENTRIES; j++) begin
        older[e][j] = (j != e) && (rank[j] < rank[e]);
      end
    end
  end

  // Two oldest eligible
  // The second is the entry with exactly one older eligible entry, which is
  // found beside the first instead of after it.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [ENTRIES-1:0] ahead;
      logic               several;
      ahead   = eligible & older[e];
      several = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        for (int k = j + 1; k < ENTRIES; k++) begin
          several = several | (ahead[j] & ahead[k]);
        end
      end
      candidate[0][e] = eligible[e] && !(|ahead);
      candidate[1][e] = eligible[e] && (|ahead) && !several;
    end
  end

  assign candidate_valid[0] = |candidate[0];
  assign candidate_valid[1] = |candidate[1];
  assign leave              = ({ENTRIES{go[0]}} & candidate[0]) | ({ENTRIES{go[1]}} & candidate[1]);

  // Candidate fields
  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [COUNT_W-1:0] count_now;

    always_comb begin
      cross_op[c]        = '0;
      cross_rank[c]      = '0;
      cross_rank_less[c] = '0;
      cross_younger[c]   = '0;
      count_now          = '0;
      cross_hold_src[c]  = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        cross_op[c]        = cross_op[c]        | ({PAYLOAD_W{candidate[c][e]}} & op[e]);
        cross_rank[c]      = cross_rank[c]      | ({RANK_WIDTH{candidate[c][e]}} & rank[e]);
        cross_rank_less[c] = cross_rank_less[c] | ({RANK_WIDTH{candidate[c][e]}} & (rank[e] - 1'b1));
        cross_younger[c]   = cross_younger[c]   | ({ENTRIES{candidate[c][e]}} & younger[e]);
        count_now          = count_now          | ({COUNT_W{candidate[c][e]}} & count[e]);
        cross_hold_src[c]  = cross_hold_src[c]  | ({2{candidate[c][e]}} & hold_src[e]);
      end
    end

    assign cross_count[c] = (count_now == '0) ? '0 : count_now - 1'b1;
  end

  // Rank 0 may take the kept entry
  always_comb begin
    candidate_oldest = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_oldest = candidate_oldest | (candidate[0][e] && rank[e] == '0);
    end
  end

endmodule
