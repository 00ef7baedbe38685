// ============================================================================
// tile_place.sv : entry choice for arrivals and crossings
// ============================================================================

module tile_place #(
  parameter int ENTRIES = sched_pkg::ENTRIES
) (
  input  logic [1:0]              arrival_valid,
  input  logic [1:0][1:0]         arrival_target,
  input  logic [3:0][ENTRIES-1:0] free,
  input  logic [2:0]              kept_free,
  input  logic [3:1][1:0]         candidate_valid,
  input  logic [3:1]              candidate_oldest,
  output logic [3:0][ENTRIES-1:0] write_arrival0,
  output logic [3:0][ENTRIES-1:0] write_arrival1,
  output logic [2:0][ENTRIES-1:0] write_cross0,
  output logic [2:0][ENTRIES-1:0] write_cross1,
  output logic [3:1][1:0]         cross_go
);

  logic [3:0][3:0][ENTRIES-1:0] nth_free;
  logic [3:0][4:1]              at_least;
  logic [3:0]                   avail0;
  logic [3:0]                   avail1;
  logic [3:0]                   segment0;
  logic [3:0]                   segment1;

  // First segment with room, from the target up, then down
  function automatic logic [3:0] search(input logic [1:0] target, input logic [3:0] avail);
    logic [3:0] found;
    logic       done;
    found = '0;
    done  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (k >= int'(target) && avail[k] && !done) begin
        found[k] = 1'b1;
        done     = 1'b1;
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (k < int'(target) && avail[k] && !done) begin
        found[k] = 1'b1;
        done     = 1'b1;
      end
    end
    return found;
  endfunction

  // Free ordinary entries in index order
  // Counts are kept as one-hot and thermometer codes, which are much
  // shallower here than an adder chain.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0] below;
      below = 5'b00001;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int m = 0; m < 4; m++) begin
          nth_free[k][m][e] = free[k][e] && below[m];
        end
        if (free[k][e]) begin
          below = {below[4] | below[3], below[2:0], 1'b0};
        end
      end
      for (int m = 1; m <= 4; m++) begin
        at_least[k][m] = |(below >> m);
      end
    end
  end

  // Arrival segments
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      avail0[k] = at_least[k][1];
    end
    segment0 = arrival_valid[0] ? search(arrival_target[0], avail0) : 4'b0;
    for (int k = 0; k < 4; k++) begin
      avail1[k] = segment0[k] ? at_least[k][2] : at_least[k][1];
    end
    segment1 = arrival_valid[1] ? search(arrival_target[1], avail1) : 4'b0;
  end

  // Arrival entries
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_arrival0[k] = {ENTRIES{segment0[k]}} & nth_free[k][0];
      write_arrival1[k] = {ENTRIES{segment1[k]}} & (segment0[k] ? nth_free[k][1] : nth_free[k][0]);
    end
  end

  // Crossings into segment s - 1, after the arrivals
  for (genvar s = 1; s < 4; s++) begin : g_boundary
    logic [1:0] taken;
    logic       room1;
    logic       room2;
    logic       use_kept;
    logic       ordinary0;

    assign taken          = {1'b0, segment0[s-1]} + {1'b0, segment1[s-1]};
    assign room1          = at_least[s-1][int'(taken) + 1];
    assign room2          = at_least[s-1][int'(taken) + 2];
    assign use_kept       = candidate_valid[s][0] && candidate_oldest[s] && kept_free[s-1];
    assign cross_go[s][0] = candidate_valid[s][0] && (use_kept || room1);
    assign ordinary0      = cross_go[s][0] && !use_kept;
    assign cross_go[s][1] = candidate_valid[s][1] && (ordinary0 ? room2 : room1);

    always_comb begin
      write_cross0[s-1]    = {ENTRIES{ordinary0}} & nth_free[s-1][taken];
      write_cross0[s-1][0] = write_cross0[s-1][0] | use_kept;
      write_cross1[s-1]    = {ENTRIES{cross_go[s][1]}} & nth_free[s-1][taken + {1'b0, ordinary0}];
    end
  end

endmodule
