// ============================================================================
// top_steer.sv : steer stage, tile choice and steering counts
// ============================================================================

module top_steer
  import sched_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [SLOTS-1:0]                group_valid,
  input  logic [SLOTS-1:0][PAYLOAD_W-1:0] group_payload,
  input  logic [SLOTS-1:0][COUNT_W-1:0]   group_count,
  input  logic [SLOTS-1:0]                group_held,
  input  logic [SLOTS-1:0][1:0]           group_hold_src,
  input  logic [SLOTS-1:0]                group_pref_valid,
  input  logic [SLOTS-1:0][2:0]           group_pref_index,

  input  logic [TILES-1:0]                tile_disable,
  input  logic [4:0]                      full_threshold,
  input  logic [4:0]                      leave_threshold,
  input  logic [TILES-1:0]                tile_issued,

  output logic [SLOTS-1:0]                place_valid,
  output logic [SLOTS-1:0][2:0]           place_tile,
  output logic [SLOTS-1:0][PAYLOAD_W-1:0] place_payload,
  output logic [SLOTS-1:0][COUNT_W-1:0]   place_count,
  output logic [SLOTS-1:0]                place_held,
  output logic [SLOTS-1:0][1:0]           place_hold_src,
  output logic [3:0]                      place_total,
  output logic [TILES-1:0][RANK_W-1:0]    occupancy
);

  localparam int TILE_W  = 3;
  localparam int PLACES  = 2 * TILES;

  // Record of one op in the steer register and the queue
  localparam int R_COUNT      = PAYLOAD_W;
  localparam int R_HELD       = R_COUNT + COUNT_W;
  localparam int R_HOLD_SRC   = R_HELD + 1;
  localparam int R_PREF_VALID = R_HOLD_SRC + 2;
  localparam int R_PREF_INDEX = R_PREF_VALID + 1;
  localparam int RECORD_W     = R_PREF_INDEX + 3;
  localparam int GROUP_W      = SLOTS * (RECORD_W + 1);

  // ==========================================================================
  // Count-stage group and queue
  // ==========================================================================

  logic [SLOTS-1:0][RECORD_W-1:0] group_record;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      group_record[i] = {group_pref_index[i], group_pref_valid[i], group_hold_src[i],
                         group_held[i], group_count[i], group_payload[i]};
    end
  end

  logic                           all_placed;
  logic                           queue_occupied;
  logic [GROUP_W-1:0]             queue_head;
  logic                           queue_push;
  logic                           queue_pop;

  // A group goes straight to the steer register only past an empty queue
  assign queue_pop  = all_placed & queue_occupied;
  assign queue_push = (|group_valid) & ~(all_placed & ~queue_occupied);

  top_steer_queue #(
    .WIDTH (GROUP_W)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_push),
    .pop       (queue_pop),
    .push_data ({group_valid, group_record}),
    .occupied  (queue_occupied),
    .head_data (queue_head)
  );

  logic [SLOTS-1:0]               next_valid;
  logic [SLOTS-1:0][RECORD_W-1:0] next_record;

  assign {next_valid, next_record} = queue_occupied ? queue_head : {group_valid, group_record};

  // ==========================================================================
  // Steer register and state
  // ==========================================================================

  logic [SLOTS-1:0]               remain_q;
  logic [SLOTS-1:0][RECORD_W-1:0] record_q;
  logic [TILES-1:0][RANK_W-1:0]   occupancy_q;
  logic [TILE_W-1:0]              rotate_q;
  logic [SLOTS-1:0][TILE_W-1:0]   prev_tile_q;
  logic [SLOTS-1:0][TILE_W-1:0]   this_tile_q;

  logic [SLOTS-1:0]               pref_valid;
  logic [SLOTS-1:0][TILE_W-1:0]   pref_index;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pref_valid[i]     = record_q[i][R_PREF_VALID];
      pref_index[i]     = record_q[i][R_PREF_INDEX +: 3];
      place_payload[i]  = record_q[i][PAYLOAD_W-1:0];
      place_count[i]    = record_q[i][R_COUNT +: COUNT_W];
      place_held[i]     = record_q[i][R_HELD];
      place_hold_src[i] = record_q[i][R_HOLD_SRC +: 2];
    end
  end

  assign occupancy = occupancy_q;

  // ==========================================================================
  // Capacity and affinity check
  // ==========================================================================

  // The threshold register never holds more than the admission limit
  logic [TILES-1:0] enabled;
  logic [TILES-1:0] cap_one;
  logic [TILES-1:0] cap_two;
  logic [TILES-1:0] keep;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      enabled[t] = ~tile_disable[t];
      cap_one[t] = enabled[t] && (full_threshold > occupancy_q[t]);
      cap_two[t] = enabled[t] && ({1'b0, full_threshold} > {1'b0, occupancy_q[t]} + 6'd1);
    end

    // Distance to the least enabled count, tested against every enabled tile
    for (int t = 0; t < TILES; t++) begin
      keep[t] = enabled[t];
      for (int u = 0; u < TILES; u++) begin
        if (enabled[u] && ({1'b0, occupancy_q[t]} >= {1'b0, occupancy_q[u]} + {1'b0, leave_threshold})) begin
          keep[t] = 1'b0;
        end
      end
    end
  end

  // Every remaining op finds a place exactly when they fit the total capacity
  logic [3:0] remain_total;
  logic [4:0] cap_total;

  always_comb begin
    remain_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      remain_total = remain_total + 4'(remain_q[i]);
    end
    cap_total = '0;
    for (int t = 0; t < TILES; t++) begin
      cap_total = cap_total + 5'(cap_one[t]) + 5'(cap_two[t]);
    end
  end

  assign all_placed = {1'b0, remain_total} <= cap_total;

  // A group holds eight credits however many ops it carries, and frees them when it leaves
  assign place_total = (|remain_q && all_placed) ? 4'(SLOTS) : 4'd0;

  // ==========================================================================
  // First pass
  // ==========================================================================

  logic [SLOTS-1:0][TILE_W-1:0] pref_tile;
  logic [SLOTS-1:0][TILES-1:0]  pref_onehot;
  logic [SLOTS-1:0]             granted;
  logic [TILES-1:0]             grant_one;
  logic [TILES-1:0]             grant_two;

  always_comb begin
    logic [TILES-1:0] older_one;
    logic [TILES-1:0] older_two;
    logic [TILES-1:0] room;
    logic [TILES-1:0] grant;

    for (int i = 0; i < SLOTS; i++) begin
      pref_tile[i] = prev_tile_q[pref_index[i]];
      if (remain_q[i] && pref_valid[i] && keep[pref_tile[i]]) begin
        pref_onehot[i] = TILES'(1) << pref_tile[i];
      end else begin
        pref_onehot[i] = '0;
      end
    end

    older_one = '0;
    older_two = '0;
    grant_one = '0;
    grant_two = '0;
    for (int i = 0; i < SLOTS; i++) begin
      room       = (cap_one & ~older_one) | (cap_two & ~older_two);
      granted[i] = |(pref_onehot[i] & room);
      older_two  = older_two | (older_one & pref_onehot[i]);
      older_one  = older_one | pref_onehot[i];

      grant      = granted[i] ? pref_onehot[i] : '0;
      grant_two  = grant_two | (grant_one & grant);
      grant_one  = grant_one | grant;
    end
  end

  // ==========================================================================
  // Slot list and second pass
  // ==========================================================================

  logic [TILES-1:0]                 free_first;
  logic [TILES-1:0]                 free_second;
  logic [PLACES-1:0]                place_free;
  logic [SLOTS-1:0]                 waiting;
  logic [SLOTS-1:0][TILES-1:0]      second_onehot;
  logic [SLOTS-1:0]                 second_found;

  always_comb begin
    logic [PLACES-1:0][4:0] place_rank;
    logic [SLOTS-1:0][4:0]  wait_rank;

    free_first  = (cap_one & ~grant_one) | (cap_two & ~grant_two);
    free_second = cap_two & ~grant_one;

    // List order starts at the rotation pointer
    for (int q = 0; q < TILES; q++) begin
      place_free[q]         = free_first[TILE_W'(rotate_q + TILE_W'(q))];
      place_free[TILES + q] = free_second[TILE_W'(rotate_q + TILE_W'(q))];
    end

    // Rank of each free place and each waiting op
    place_rank = '0;
    for (int q = 1; q < PLACES; q++) begin
      place_rank[q] = place_rank[q-1] + 5'(place_free[q-1]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      waiting[i] = remain_q[i] & ~granted[i];
    end
    wait_rank = '0;
    for (int i = 1; i < SLOTS; i++) begin
      wait_rank[i] = wait_rank[i-1] + 5'(waiting[i-1]);
    end

    // The n-th waiting op takes the n-th free place
    for (int i = 0; i < SLOTS; i++) begin
      logic [TILES-1:0] list_hit;

      list_hit = '0;
      for (int q = 0; q < PLACES; q++) begin
        list_hit[q % TILES] = list_hit[q % TILES] | (place_free[q] && place_rank[q] == wait_rank[i]);
      end
      for (int t = 0; t < TILES; t++) begin
        second_onehot[i][t] = waiting[i] & list_hit[TILE_W'(TILE_W'(t) - rotate_q)];
      end
      second_found[i] = |second_onehot[i];
    end
  end

  // ==========================================================================
  // Placement
  // ==========================================================================

  logic [SLOTS-1:0]            placed;
  logic [SLOTS-1:0][TILES-1:0] tile_onehot;

  always_comb begin
    logic older_ready;

    older_ready = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      logic found;

      found          = granted[i] | second_found[i];
      placed[i]      = remain_q[i] & found & older_ready;
      older_ready    = older_ready & (~remain_q[i] | found);
      tile_onehot[i] = granted[i] ? pref_onehot[i] : second_onehot[i];

      place_tile[i] = '0;
      for (int t = 0; t < TILES; t++) begin
        place_tile[i] = place_tile[i] | ({TILE_W{tile_onehot[i][t]}} & TILE_W'(t));
      end
    end
  end

  assign place_valid = placed;

  // ==========================================================================
  // Updates
  // ==========================================================================

  logic [TILE_W-1:0]             rotate_step;
  logic [TILES-1:0][RANK_W-1:0]  occupancy_next;
  logic [SLOTS-1:0][TILE_W-1:0]  group_tile;

  always_comb begin
    logic [TILES-1:0] got_one;
    logic [TILES-1:0] got_two;
    logic [TILES-1:0] got;

    rotate_step = '0;
    got_one     = '0;
    got_two     = '0;
    for (int i = 0; i < SLOTS; i++) begin
      rotate_step = rotate_step + TILE_W'(placed[i] && !granted[i]);
      got         = placed[i] ? tile_onehot[i] : '0;
      got_two     = got_two | (got_one & got);
      got_one     = got_one | got;
    end

    for (int t = 0; t < TILES; t++) begin
      occupancy_next[t] = occupancy_q[t] + {3'b000, got_two[t], got_one[t] & ~got_two[t]}
                          - RANK_W'(tile_issued[t]);
    end

    for (int i = 0; i < SLOTS; i++) begin
      group_tile[i] = placed[i] ? place_tile[i] : this_tile_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remain_q    <= '0;
      record_q    <= '0;
      occupancy_q <= '0;
      rotate_q    <= '0;
      prev_tile_q <= '0;
      this_tile_q <= '0;
    end else begin
      occupancy_q <= occupancy_next;
      rotate_q    <= rotate_q + rotate_step;
      this_tile_q <= group_tile;

      // The tiles of a finished group serve the next group's affinity
      if (all_placed) begin
        remain_q    <= next_valid;
        record_q    <= next_record;
        prev_tile_q <= group_tile;
      end else begin
        remain_q    <= remain_q & ~placed;
      end
    end
  end

endmodule
