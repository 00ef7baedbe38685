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
  input  logic [SLOTS-1:0][SLOTS-1:0]     group_pref,

  input  logic [TILES-1:0]                ctrl_disable,
  input  logic [RANK_W-1:0]               ctrl_full,
  input  logic [RANK_W-1:0]               ctrl_leave,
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

  localparam int TILE_W = 3;

  localparam logic [RANK_W-1:0] FULL_RESET  = RANK_W'(ADMISSION);
  localparam logic [RANK_W-1:0] LEAVE_RESET = RANK_W'(6);
  localparam int                WIDE        = RANK_W + 1;

  // Record of one op in the steer group and the queue
  localparam int R_COUNT      = PAYLOAD_W;
  localparam int R_HELD       = R_COUNT + COUNT_W;
  localparam int R_HOLD_SRC   = R_HELD + 1;
  localparam int R_PREF       = R_HOLD_SRC + 2;
  localparam int RECORD_W     = R_PREF + SLOTS;

  // Batcher's odd-even merge sort of eight bits, six stages deep. Pairs with
  // equal ends are empty.
  localparam int SORT_HIGH [6][4] = '{'{0, 2, 4, 6}, '{0, 1, 4, 5}, '{1, 5, 0, 0},
                                      '{0, 1, 2, 3}, '{2, 3, 0, 0}, '{1, 3, 5, 0}};
  localparam int SORT_LOW  [6][4] = '{'{1, 3, 5, 7}, '{2, 3, 6, 7}, '{2, 6, 0, 0},
                                      '{4, 5, 6, 7}, '{4, 5, 0, 0}, '{2, 4, 6, 0}};

  // ==========================================================================
  // Thermometer counts
  // ==========================================================================

  // Counts in the steering loop are thermometer codes (bit k set for a count
  // above k), built by a sorting network, because binary adders and
  // comparators there mapped to long XOR chains.
  function automatic logic [7:0] count_ones(input logic [7:0] bits);
    logic [7:0] v;
    v = bits;
    for (int stage = 0; stage < 6; stage++) begin
      for (int pair = 0; pair < 4; pair++) begin
        int high;
        int low;
        high = SORT_HIGH[stage][pair];
        low  = SORT_LOW[stage][pair];
        if (high != low) begin
          {v[high], v[low]} = {v[high] | v[low], v[high] & v[low]};
        end
      end
    end
    return v;
  endfunction

  // Sum of two thermometer codes of up to eight
  function automatic logic [15:0] add_counts(input logic [7:0] a, input logic [7:0] b);
    logic [16:0] a_at_least;
    logic [16:0] b_at_least;
    logic [15:0] sum;
    a_at_least = {9'd0, a, 1'b1};
    b_at_least = {9'd0, b, 1'b1};
    for (int k = 1; k <= 16; k++) begin
      sum[k-1] = 1'b0;
      for (int j = 0; j <= k && j <= 8; j++) begin
        sum[k-1] = sum[k-1] | (a_at_least[j] & b_at_least[k-j]);
      end
    end
    return sum;
  endfunction

  // ==========================================================================
  // Group storage
  // ==========================================================================

  logic [SLOTS-1:0][RECORD_W-1:0] group_record;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      group_record[i] = {group_pref[i], group_hold_src[i], group_held[i], group_count[i],
                         group_payload[i]};
    end
  end

  logic                           all_placed;
  logic [SLOTS-1:0]               next_valid;
  logic [SLOTS-1:0][RECORD_W-1:0] next_record;
  logic [SLOTS-1:0][RECORD_W-1:0] record;

  top_steer_queue #(
    .WIDTH (SLOTS * RECORD_W),
    .SLOTS (SLOTS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .advance    (all_placed),
    .push_valid (group_valid),
    .push_data  (group_record),
    .next_valid (next_valid),
    .next_data  (next_record),
    .head_data  (record)
  );

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      place_payload[i]  = record[i][PAYLOAD_W-1:0];
      place_count[i]    = record[i][R_COUNT +: COUNT_W];
      place_held[i]     = record[i][R_HELD];
      place_hold_src[i] = record[i][R_HOLD_SRC +: 2];
    end
  end

  // ==========================================================================
  // Steer state
  // ==========================================================================

  logic [SLOTS-1:0]               remain_q;
  logic [TILES-1:0][RANK_W-1:0]   occupancy_q;
  logic [TILES-1:0]               enabled_q;
  logic [RANK_W-1:0]              leave_q;
  logic [TILES-1:0]               keep_q;
  logic [TILES-1:0]               cap_one_q;
  logic [TILES-1:0]               cap_two_q;
  logic [TILES-1:0]               rotate_q;
  logic [SLOTS-1:0][SLOTS-1:0]    pref_q;
  logic [SLOTS-1:0][TILES-1:0]    prev_tile_q;
  logic [SLOTS-1:0][TILES-1:0]    this_tile_q;

  assign occupancy = occupancy_q;

  // ==========================================================================
  // Affinity check
  // ==========================================================================

  // The check reads the counts of the cycle before, so it is registered and
  // stays out of the loop through the steering counts.
  logic [TILES-1:0] keep;
  logic [TILES-1:0] keep_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      keep_next[t] = enabled_q[t];
      for (int u = 0; u < TILES; u++) begin
        if (enabled_q[u] && ({1'b0, occupancy_q[t]} >= {1'b0, occupancy_q[u]} + {1'b0, leave_q})) begin
          keep_next[t] = 1'b0;
        end
      end
    end
  end

  assign keep = keep_q;

  // Every remaining op finds a place exactly when they fit the total capacity
  logic [7:0]  remain_total;
  logic [15:0] cap_total;

  assign remain_total = count_ones(remain_q);
  assign cap_total    = add_counts(count_ones(cap_one_q), count_ones(cap_two_q));
  assign all_placed   = ~|({8'd0, remain_total} & ~cap_total);

  // A group holds eight credits however many ops it carries
  assign place_total = (|remain_q && all_placed) ? 4'(SLOTS) : 4'd0;

  // ==========================================================================
  // First pass
  // ==========================================================================

  // Older ops with the same raw preference do not depend on the counts, and
  // the affinity check is per tile, so only the final AND sees the counts.
  // Preferences and tiles are one-hot, and the older-op masks are flat ORs
  // rather than a chain through the group.
  logic [SLOTS-1:0][TILES-1:0] pref_onehot;
  logic [SLOTS-1:0]            pref_first;
  logic [SLOTS-1:0]            pref_second;
  logic [TILES-1:0]            pref_one;
  logic [TILES-1:0]            pref_two;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pref_onehot[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        pref_onehot[i] = pref_onehot[i] | ({TILES{remain_q[i] & pref_q[i][k]}} & prev_tile_q[k]);
      end
    end

    for (int i = 0; i <= SLOTS; i++) begin
      logic [TILES-1:0] older_one;
      logic [TILES-1:0] older_two;

      older_one = '0;
      older_two = '0;
      for (int j = 0; j < i; j++) begin
        older_one = older_one | pref_onehot[j];
        for (int k = j + 1; k < i; k++) begin
          older_two = older_two | (pref_onehot[j] & pref_onehot[k]);
        end
      end

      if (i < SLOTS) begin
        pref_first[i]  = ~|(pref_onehot[i] & older_one);
        pref_second[i] = |(pref_onehot[i] & older_one) & ~|(pref_onehot[i] & older_two);
      end else begin
        pref_one = older_one;
        pref_two = older_two;
      end
    end
  end

  logic [SLOTS-1:0] granted;
  logic [TILES-1:0] grant_one;
  logic [TILES-1:0] grant_two;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      granted[i] = |(pref_onehot[i] & keep & ((cap_one_q & {TILES{pref_first[i]}})
                                            | (cap_two_q & {TILES{pref_second[i]}})));
    end
    grant_one = keep & cap_one_q & pref_one;
    grant_two = keep & cap_two_q & pref_two;
  end

  // ==========================================================================
  // Slot list and second pass
  // ==========================================================================

  logic [TILES-1:0]            free_first;
  logic [TILES-1:0]            free_second;
  logic [TILES-1:0][TILES-1:0] list_before;
  logic [TILES-1:0][7:0]       rank_first;
  logic [TILES-1:0][15:0]      rank_second;
  logic [7:0]                  total_first;
  logic [15:0]                 total_free;

  assign free_first  = (cap_one_q & ~grant_one) | (cap_two_q & ~grant_two);
  assign free_second = cap_two_q & ~grant_one;

  // Ranks are counted in tile order against a mask of the tiles that come
  // earlier in the rotated list, so no data path passes through a rotator.
  // The masks of each rotation are constants selected by the one-hot pointer.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int u = 0; u < TILES; u++) begin
        list_before[t][u] = 1'b0;
        for (int r = 0; r < TILES; r++) begin
          logic [TILE_W-1:0] place_u;
          logic [TILE_W-1:0] place_t;
          place_u = TILE_W'(u - r);
          place_t = TILE_W'(t - r);
          if (place_u < place_t) begin
            list_before[t][u] = list_before[t][u] | rotate_q[r];
          end
        end
      end
    end

    total_first = count_ones(free_first);
    total_free  = add_counts(total_first, count_ones(free_second));
    for (int t = 0; t < TILES; t++) begin
      rank_first[t]  = count_ones(free_first & list_before[t]);
      rank_second[t] = add_counts(total_first, count_ones(free_second & list_before[t]));
    end
  end

  logic [SLOTS-1:0]            waiting;
  logic [SLOTS-1:0][7:0]       wait_rank;
  logic [7:0]                  wait_total;
  logic [SLOTS-1:0][TILES-1:0] second_onehot;

  always_comb begin
    waiting = remain_q & ~granted;
    for (int i = 0; i < SLOTS; i++) begin
      wait_rank[i] = count_ones(waiting & SLOTS'((1 << i) - 1));
    end
    wait_total = count_ones(waiting);

    // The n-th waiting op takes the n-th free place
    for (int i = 0; i < SLOTS; i++) begin
      for (int t = 0; t < TILES; t++) begin
        second_onehot[i][t] = waiting[i] & ((free_first[t] && rank_first[t] == wait_rank[i])
                                          | (free_second[t] && rank_second[t] == {8'd0, wait_rank[i]}));
      end
    end
  end

  // ==========================================================================
  // Group that does not fit
  // ==========================================================================

  // When the remaining ops outnumber the places, the first pass is skipped
  // and the oldest ops take the places in list order, so every place is
  // used. The placements, tiles and counts of such a cycle then depend on
  // the registers alone and stay out of the steering loop.
  logic [SLOTS-1:0][7:0]       remain_rank;
  logic [TILES-1:0][7:0]       cap_rank_first;
  logic [TILES-1:0][15:0]      cap_rank_second;
  logic [7:0]                  cap_total_first;
  logic [SLOTS-1:0]            short_placed;
  logic [SLOTS-1:0][TILES-1:0] short_onehot;

  always_comb begin
    cap_total_first = count_ones(cap_one_q);
    for (int t = 0; t < TILES; t++) begin
      cap_rank_first[t]  = count_ones(cap_one_q & list_before[t]);
      cap_rank_second[t] = add_counts(cap_total_first, count_ones(cap_two_q & list_before[t]));
    end

    for (int i = 0; i < SLOTS; i++) begin
      remain_rank[i]  = count_ones(remain_q & SLOTS'((1 << i) - 1));
      short_placed[i] = remain_q[i] && |(cap_total & ~{8'd0, remain_rank[i]});
      for (int t = 0; t < TILES; t++) begin
        short_onehot[i][t] = (cap_one_q[t] && cap_rank_first[t] == remain_rank[i])
                           | (cap_two_q[t] && cap_rank_second[t] == {8'd0, remain_rank[i]});
      end
    end
  end

  // ==========================================================================
  // Placement
  // ==========================================================================

  // A group that fits is placed whole
  logic [SLOTS-1:0]            placed;
  logic [SLOTS-1:0][TILES-1:0] tile_onehot;
  logic [SLOTS-1:0][TILES-1:0] group_tile;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (all_placed) begin
        placed[i]      = remain_q[i];
        tile_onehot[i] = granted[i] ? pref_onehot[i] : second_onehot[i];
      end else begin
        placed[i]      = short_placed[i];
        tile_onehot[i] = short_onehot[i];
      end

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

  logic [TILE_W-1:0]            rotate_step;
  logic [TILES-1:0]             rotate_next;
  logic [TILES-1:0][1:0]        base_count;
  logic [TILES-1:0]             used_first;
  logic [TILES-1:0]             used_second;

  // Ops placed per tile are counted from the places rather than from each
  // op's tile. In a group that fits, a free place is used when its rank is
  // below the number of waiting ops, and every grant is placed.
  always_comb begin
    logic [7:0] second_total;

    // Ops placed in the second pass
    second_total = all_placed ? wait_total : cap_total[7:0];
    rotate_step  = '0;
    for (int k = 1; k <= TILES; k++) begin
      if (second_total[k-1]) begin
        rotate_step = TILE_W'(k);
      end
    end

    // The pointer is one-hot, so an advance is a rotation
    rotate_next = (rotate_q << rotate_step) | (rotate_q >> (TILE_W'(TILES) - rotate_step));

    for (int t = 0; t < TILES; t++) begin
      used_first[t]  = all_placed && free_first[t] && |(wait_total & ~rank_first[t]);
      used_second[t] = all_placed && free_second[t] && |({8'd0, wait_total} & ~rank_second[t]);
      if (all_placed) begin
        base_count[t] = {grant_two[t], grant_one[t] & ~grant_two[t]};
      end else begin
        base_count[t] = {cap_two_q[t], cap_one_q[t] & ~cap_two_q[t]};
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      group_tile[i] = placed[i] ? tile_onehot[i] : this_tile_q[i];
    end
  end

  // Capacities and counts for the next cycle are worked out for each
  // number of used free places in advance, and the used places, the last
  // signals of the loop, only select among them. A tile's second free place
  // is used only after its first, so the number is 0, 1 or 2.
  logic [TILES-1:0]             enabled_next;
  logic [RANK_W-1:0]            full_next;
  logic [TILES-1:0][6:0]        below_full;
  logic [TILES-1:0]             cap_one_next;
  logic [TILES-1:0]             cap_two_next;
  logic [TILES-1:0][RANK_W-1:0] occupancy_next;

  assign enabled_next = ~ctrl_disable;
  assign full_next    = ctrl_full;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [2:0]                  change;
      logic [2:0]                  cap_one_choice;
      logic [2:0]                  cap_two_choice;
      logic [2:0][RANK_W-1:0]      occupancy_choice;

      for (int k = 0; k < 7; k++) begin
        below_full[t][k] = {1'b0, occupancy_q[t]} + WIDE'(k) < {1'b0, full_next} + WIDE'(1);
      end

      // Count change plus one, from 0 (issue only) to 3 (two ops placed)
      for (int extra = 0; extra < 3; extra++) begin
        change                  = {1'b0, base_count[t]} + 3'(extra) + 3'd1 - 3'(tile_issued[t]);
        cap_one_choice[extra]   = enabled_next[t] & below_full[t][change];
        cap_two_choice[extra]   = enabled_next[t] & below_full[t][change + 3'd1];
        case (change)
          3'd0:    occupancy_choice[extra] = occupancy_q[t] - RANK_W'(1);
          3'd1:    occupancy_choice[extra] = occupancy_q[t];
          3'd2:    occupancy_choice[extra] = occupancy_q[t] + RANK_W'(1);
          default: occupancy_choice[extra] = occupancy_q[t] + RANK_W'(2);
        endcase
      end

      if (used_second[t]) begin
        cap_one_next[t]   = cap_one_choice[2];
        cap_two_next[t]   = cap_two_choice[2];
        occupancy_next[t] = occupancy_choice[2];
      end else if (used_first[t]) begin
        cap_one_next[t]   = cap_one_choice[1];
        cap_two_next[t]   = cap_two_choice[1];
        occupancy_next[t] = occupancy_choice[1];
      end else begin
        cap_one_next[t]   = cap_one_choice[0];
        cap_two_next[t]   = cap_two_choice[0];
        occupancy_next[t] = occupancy_choice[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remain_q    <= '0;
      occupancy_q <= '0;
      enabled_q   <= '1;
      leave_q     <= LEAVE_RESET;
      keep_q      <= '1;
      cap_one_q   <= {TILES{FULL_RESET > RANK_W'(0)}};
      cap_two_q   <= {TILES{FULL_RESET > RANK_W'(1)}};
      rotate_q    <= TILES'(1);
      pref_q      <= '0;
      prev_tile_q <= {SLOTS{TILES'(1)}};
      this_tile_q <= {SLOTS{TILES'(1)}};
    end else begin
      occupancy_q <= occupancy_next;
      enabled_q   <= enabled_next;
      leave_q     <= ctrl_leave;
      keep_q      <= keep_next;
      cap_one_q   <= cap_one_next;
      cap_two_q   <= cap_two_next;
      rotate_q    <= rotate_next;
      this_tile_q <= group_tile;

      // The tiles of a finished group serve the next group's affinity
      if (all_placed) begin
        remain_q    <= next_valid;
        prev_tile_q <= group_tile;
        for (int i = 0; i < SLOTS; i++) begin
          pref_q[i] <= next_record[i][R_PREF +: SLOTS];
        end
      end else begin
        remain_q    <= remain_q & ~placed;
      end
    end
  end

endmodule
