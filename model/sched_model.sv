// ============================================================================
// sched_model.sv : cycle-level reference model of the scheduler
// ============================================================================

`timescale 1ns/1ps

module sched_model
  import sched_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic [7:0]   disp_valid,
  input  logic [895:0] disp_op,
  output logic [3:0]   disp_credit,
  input  logic [3:0]   cmpl_valid,
  input  logic [31:0]  cmpl_tag,
  output logic [7:0]   issue_valid,
  output logic [831:0] issue_op,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // ==========================================================================
  // Types and helpers
  // ==========================================================================

  localparam int KEPT        = ENTRIES - 1;
  localparam int QUEUE_DEPTH = 5;
  localparam int LEAVE_RESET = 6;

  typedef struct packed {
    logic         valid;
    logic [103:0] payload;
    logic [3:0]   count;
    logic         held;
    logic [1:0]   hold_src;
    logic         pref_valid;
    logic [2:0]   pref_slot;
  } slot_t;

  typedef struct packed {
    logic         valid;
    logic [103:0] payload;
    logic [RANK_W-1:0] rank;
    logic [3:0]   count;
    logic         held;
    logic [1:0]   hold_src;
    logic [2:0]   ready;
  } entry_t;

  function automatic logic [7:0] op_dest(input logic [103:0] p);
    return p[7:0];
  endfunction

  function automatic logic [7:0] op_src(input logic [103:0] p, input int s);
    return p[8 + 8*s +: 8];
  endfunction

  function automatic logic op_src_valid(input logic [103:0] p, input int s);
    return p[F_SRC_VALID + s];
  endfunction

  function automatic logic op_long(input logic [103:0] p);
    return p[37:36] == CLASS_MUL || p[37:36] == CLASS_LOAD;
  endfunction

  function automatic logic [3:0] op_latency(input logic [111:0] op);
    return (op[111:104] > 8'd15) ? 4'd15 : op[107:104];
  endfunction

  function automatic logic [3:0] inc_sat(input logic [3:0] c);
    return (c == 4'd15) ? 4'd15 : c + 4'd1;
  endfunction

  function automatic logic [3:0] dec_sat(input logic [3:0] c);
    return (c == 4'd0) ? 4'd0 : c - 4'd1;
  endfunction

  function automatic int seg_of(input logic [3:0] c);
    return (c >= 4'd6) ? 3 : int'(c) / 2;
  endfunction

  function automatic bit is_ordinary(input int s, input int e);
    return s == 3 || e != KEPT;
  endfunction

  // ==========================================================================
  // Core state
  // ==========================================================================

  // Reset synchronizer and tile reset stage
  logic rst_stage1, rst_stage2, tile_rst;

  // Input register
  logic [7:0]   in_valid;
  logic [111:0] in_op [8];

  // Resolve register, read by the count stage
  logic         rs_any;
  logic [7:0]   rs_valid;
  logic [111:0] rs_op      [8];
  logic [1:0]   rs_kind    [8][3];   // 0 unused, 1 in-group, 2 previous group, 3 scoreboard
  logic [2:0]   rs_index   [8][3];
  logic [3:0]   rs_sb_cnt  [8][3];
  logic         rs_sb_held [8][3];
  logic [1:0]   rs_aff_kind  [8];    // 0 none, 1 in-group, 2 previous group
  logic [2:0]   rs_aff_index [8];

  // Values written by the group last in the count stage
  logic [3:0]   prev_dcnt  [8];
  logic         prev_dheld [8];

  // Steer stage and steering queue
  logic         st_busy;
  slot_t [7:0]  st_group;
  logic [7:0]   st_remain;
  logic [2:0]   st_pref_tile [8];
  slot_t [7:0]  queue [$:QUEUE_DEPTH-1];
  int           queue_max = 0;
  logic [2:0]   last_tile [8];

  // Steering counts, rotation pointer, credits
  logic [RANK_W-1:0] steer_cnt [8];
  bit           steer_keep [8];
  logic [2:0]   rotate;
  logic [3:0]   credit_reg;
  logic [3:0]   since_reset;

  // Broadcast register
  logic [7:0]   bc_valid;
  logic [2:0]   bc_tile     [8];
  logic [103:0] bc_payload  [8];
  logic [3:0]   bc_count    [8];
  logic         bc_held     [8];
  logic [1:0]   bc_hold_src [8];

  // Completion pin register and distribution register
  logic [3:0]   cp_valid;
  logic [7:0]   cp_tag [4];
  logic [7:0]   ds_wake_valid;
  logic [7:0]   ds_wake_tag [8];
  logic [7:0]   ds_issue_valid;
  logic [3:0]   ds_cmpl_valid;
  logic [7:0]   ds_cmpl_tag [4];

  // Scoreboard
  logic [3:0]   sb_cnt  [256];
  logic         sb_held [256];

  // Control values copied into the core domain
  logic [7:0]   core_disable;
  logic [RANK_W-1:0] core_full;
  logic [RANK_W-1:0] core_leave;

  // Values published to the control domain
  logic [RANK_W-1:0] pub_cnt [8];
  logic         pub_rst;

  // ==========================================================================
  // Tile state
  // ==========================================================================

  entry_t       ent [8][4][ENTRIES];
  logic [255:0] ready_table [8];
  logic [1:0]   pick_valid   [8];
  logic [103:0] pick_payload [8][2];
  logic [3:0]   pick_count   [8][2];
  logic         pick_held    [8][2];
  logic [1:0]   pick_hsrc    [8][2];
  logic         iss_valid      [8];
  logic [103:0] iss_payload    [8];
  logic         iss_wake_valid [8];
  logic [7:0]   iss_wake_tag   [8];

  // ==========================================================================
  // Control state
  // ==========================================================================

  logic         axi_stage1, axi_stage2;
  logic [7:0]   reg_disable;
  logic [RANK_W-1:0] reg_full;
  logic [RANK_W-1:0] reg_leave;
  logic         wr_pending, rd_pending;
  logic [1:0]   wr_resp, rd_resp;
  logic [31:0]  rd_data;
  logic         bvalid_q, rvalid_q;
  logic [1:0]   bresp_q, rresp_q;
  logic [31:0]  rdata_q;

  // Loop bound and coverage
  int           tile_total = TILES;
  int           entry_wakeups = 0;

  // Model consistency
  logic         model_error;
  string        model_error_text;

  initial begin
    rst_stage1 = 1'b0; rst_stage2 = 1'b0; tile_rst = 1'b1;
    axi_stage1 = 1'b0; axi_stage2 = 1'b0;
    core_disable = '0; core_full = RANK_W'(ADMISSION); core_leave = RANK_W'(LEAVE_RESET);
    reg_disable = '0; reg_full = RANK_W'(ADMISSION); reg_leave = RANK_W'(LEAVE_RESET);
    model_error = 1'b0;
    reset_top();
    reset_tiles();
    reset_axi();
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_top();
    in_valid = '0;
    rs_any = 1'b0;
    rs_valid = '0;
    for (int i = 0; i < 8; i++) begin
      in_op[i] = '0;
      rs_op[i] = '0;
      rs_aff_kind[i] = '0;
      rs_aff_index[i] = '0;
      prev_dcnt[i] = '0;
      prev_dheld[i] = 1'b0;
      st_pref_tile[i] = '0;
      last_tile[i] = '0;
      steer_cnt[i] = '0;
      steer_keep[i] = 1'b1;
      bc_tile[i] = '0;
      bc_payload[i] = '0;
      bc_count[i] = '0;
      bc_held[i] = 1'b0;
      bc_hold_src[i] = '0;
      ds_wake_tag[i] = '0;
      for (int s = 0; s < 3; s++) begin
        rs_kind[i][s] = '0;
        rs_index[i][s] = '0;
        rs_sb_cnt[i][s] = '0;
        rs_sb_held[i][s] = 1'b0;
      end
    end
    st_busy = 1'b0;
    st_group = '0;
    st_remain = '0;
    queue.delete();
    rotate = '0;
    credit_reg = '0;
    since_reset = '0;
    bc_valid = '0;
    cp_valid = '0;
    ds_wake_valid = '0;
    ds_issue_valid = '0;
    ds_cmpl_valid = '0;
    for (int j = 0; j < 4; j++) begin
      cp_tag[j] = '0;
      ds_cmpl_tag[j] = '0;
    end
    for (int r = 0; r < 256; r++) begin
      sb_cnt[r] = '0;
      sb_held[r] = 1'b0;
    end
  endtask

  task automatic reset_tiles();
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < ENTRIES; e++)
          ent[t][s][e] = '0;
      ready_table[t] = '1;
      pick_valid[t] = '0;
      for (int a = 0; a < 2; a++) begin
        pick_payload[t][a] = '0;
        pick_count[t][a] = '0;
        pick_held[t][a] = 1'b0;
        pick_hsrc[t][a] = '0;
      end
      iss_valid[t] = 1'b0;
      iss_payload[t] = '0;
      iss_wake_valid[t] = 1'b0;
      iss_wake_tag[t] = '0;
    end
  endtask

  task automatic reset_axi();
    wr_pending = 1'b0;
    rd_pending = 1'b0;
    wr_resp = '0;
    rd_resp = '0;
    rd_data = '0;
    bvalid_q = 1'b0;
    rvalid_q = 1'b0;
    bresp_q = '0;
    rresp_q = '0;
    rdata_q = '0;
  endtask

  task automatic flag(input string text);
    if (!model_error) begin
      model_error = 1'b1;
      model_error_text = text;
    end
  endtask

  // ==========================================================================
  // Tile cycle
  // ==========================================================================

  function automatic entry_t count_step(input entry_t x, input logic [255:0] match);
    entry_t y = x;
    if (x.held) begin
      if (match[op_src(x.payload, int'(x.hold_src))]) begin
        y.held = 1'b0;
        y.count = '0;
      end
    end else if (x.count != 0) begin
      y.count = x.count - 4'd1;
    end
    return y;
  endfunction

  function automatic logic [2:0] ready_bits(input logic [103:0] p, input logic [255:0] table_bits,
                                             input logic [255:0] match);
    logic [2:0] r;
    for (int s = 0; s < 3; s++)
      r[s] = !op_src_valid(p, s) || table_bits[op_src(p, s)] || match[op_src(p, s)];
    return r;
  endfunction

  task automatic tile_step(input int t, input logic [255:0] global_match);
    logic [255:0] match;
    entry_t       cur [4][ENTRIES];
    entry_t       nxt [4][ENTRIES];
    bit           taken [4][ENTRIES];
    int           free_ord [4];
    int           arrived [4];
    int           n_valid, sel_slot, sel_rank, arrivals;
    bit           ok;

    match = global_match;
    if (iss_wake_valid[t]) match[iss_wake_tag[t]] = 1'b1;

    n_valid = 0;
    for (int s = 0; s < 4; s++) begin
      free_ord[s] = 0;
      arrived[s] = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        cur[s][e] = ent[t][s][e];
        taken[s][e] = 1'b0;
        if (cur[s][e].valid) n_valid++;
        else if (is_ordinary(s, e)) free_ord[s]++;
      end
    end

    // Select in segment zero
    sel_slot = -1;
    sel_rank = 99;
    for (int e = 0; e < ENTRIES; e++) begin
      if (cur[0][e].valid) begin
        ok = 1'b1;
        for (int s = 0; s < 3; s++)
          if (!cur[0][e].ready[s] && !match[op_src(cur[0][e].payload, s)]) ok = 1'b0;
        if (ok && int'(cur[0][e].rank) < sel_rank) begin
          sel_rank = int'(cur[0][e].rank);
          sel_slot = e;
        end
      end
    end

    // Staying entries: counts, holds, ready bits and ranks
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        nxt[s][e] = cur[s][e];
        if (cur[s][e].valid) begin
          if (s == 0) begin
            for (int k = 0; k < 3; k++)
              if (match[op_src(cur[s][e].payload, k)]) nxt[s][e].ready[k] = 1'b1;
          end else begin
            nxt[s][e] = count_step(cur[s][e], match);
          end
          if (sel_slot >= 0 && int'(cur[s][e].rank) > sel_rank)
            nxt[s][e].rank = cur[s][e].rank - RANK_W'(1);
        end
      end
    end
    if (sel_slot >= 0) nxt[0][sel_slot].valid = 1'b0;

    // Entry of picked ops, older first
    arrivals = 0;
    for (int a = 0; a < 2; a++) begin
      if (pick_valid[t][a]) begin
        automatic logic [103:0] p = pick_payload[t][a];
        automatic logic [3:0]   c = pick_count[t][a];
        automatic logic         h = pick_held[t][a];
        automatic logic [7:0]   hold_tag = op_src(p, int'(pick_hsrc[t][a]));
        automatic int           target, chosen, slot;
        if (h && ready_table[t][hold_tag]) begin
          h = 1'b0;
          c = '0;
        end
        target = seg_of(c);
        if (h && target < 1) target = 1;
        chosen = -1;
        for (int s = target; s < 4 && chosen < 0; s++)
          if (free_ord[s] - arrived[s] > 0) chosen = s;
        for (int s = target - 1; s >= 0 && chosen < 0; s--)
          if (free_ord[s] - arrived[s] > 0) chosen = s;
        if (chosen < 0) begin
          flag($sformatf("tile %0d has no free entry for an arrival", t));
        end else begin
          slot = -1;
          for (int e = 0; e < ENTRIES && slot < 0; e++)
            if (is_ordinary(chosen, e) && !cur[chosen][e].valid && !taken[chosen][e]) slot = e;
          taken[chosen][slot] = 1'b1;
          arrived[chosen]++;
          nxt[chosen][slot].valid = 1'b1;
          nxt[chosen][slot].payload = p;
          nxt[chosen][slot].rank = RANK_W'(n_valid - (sel_slot >= 0 ? 1 : 0) + arrivals);
          nxt[chosen][slot].count = c;
          nxt[chosen][slot].held = h;
          nxt[chosen][slot].hold_src = pick_hsrc[t][a];
          nxt[chosen][slot].ready = (chosen == 0) ? ready_bits(p, ready_table[t], match) : 3'b000;

          // A same-cycle wakeup of the hold source releases the stored op but not the segment choice
          if (h && match[hold_tag]) begin
            entry_wakeups++;
            nxt[chosen][slot].held = 1'b0;
            nxt[chosen][slot].count = '0;
          end
          if (chosen == 0) begin
            nxt[chosen][slot].count = '0;
            nxt[chosen][slot].held = 1'b0;
            nxt[chosen][slot].hold_src = '0;
          end
          arrivals++;
        end
      end
    end

    // Crossing, oldest eligible entries first
    for (int s = 1; s < 4; s++) begin
      automatic int room = free_ord[s-1] - arrived[s-1];
      automatic bit kept_free = !cur[s-1][KEPT].valid;
      automatic int crossed = 0;
      automatic bit done [ENTRIES];
      for (int e = 0; e < ENTRIES; e++) done[e] = 1'b0;
      for (int pass = 0; pass < ENTRIES && crossed < 2; pass++) begin
        automatic int pick = -1;
        for (int e = 0; e < ENTRIES; e++)
          if (cur[s][e].valid && !cur[s][e].held && int'(cur[s][e].count) <= 2*s && !done[e])
            if (pick < 0 || cur[s][e].rank < cur[s][pick].rank) pick = e;
        if (pick >= 0) begin
          automatic int dst = -1;
          done[pick] = 1'b1;
          if (cur[s][pick].rank == 0 && kept_free) begin
            dst = KEPT;
            kept_free = 1'b0;
          end else if (room > 0) begin
            for (int e = 0; e < ENTRIES && dst < 0; e++)
              if (is_ordinary(s-1, e) && !cur[s-1][e].valid && !taken[s-1][e]) dst = e;
            room--;
          end
          if (dst >= 0) begin
            automatic entry_t moved = nxt[s][pick];
            crossed++;
            taken[s-1][dst] = 1'b1;
            nxt[s][pick].valid = 1'b0;
            if (s == 1) begin
              moved.ready = ready_bits(moved.payload, ready_table[t], match);
              moved.count = '0;
              moved.held = 1'b0;
              moved.hold_src = '0;
            end
            nxt[s-1][dst] = moved;
          end
        end
      end
    end

    // Commit entries
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < ENTRIES; e++)
        ent[t][s][e] = nxt[s][e];

    // Ready table: set by wakeups, then cleared by arriving destinations
    ready_table[t] = ready_table[t] | match;
    for (int i = 0; i < 8; i++)
      if (bc_valid[i] && bc_payload[i][F_DEST_VALID]) ready_table[t][op_dest(bc_payload[i])] = 1'b0;

    // Issue register
    if (sel_slot >= 0) begin
      iss_valid[t] = 1'b1;
      iss_payload[t] = cur[0][sel_slot].payload;
      iss_wake_valid[t] = !op_long(cur[0][sel_slot].payload) && cur[0][sel_slot].payload[F_DEST_VALID];
      iss_wake_tag[t] = op_dest(cur[0][sel_slot].payload);
    end else begin
      iss_valid[t] = 1'b0;
      iss_payload[t] = '0;
      iss_wake_valid[t] = 1'b0;
      iss_wake_tag[t] = '0;
    end

    // Pick register
    pick_valid[t] = '0;
    for (int i = 0, a = 0; i < 8; i++) begin
      if (bc_valid[i] && int'(bc_tile[i]) == t) begin
        if (a >= 2) begin
          flag($sformatf("tile %0d offered more than two ops", t));
        end else begin
          pick_valid[t][a] = 1'b1;
          pick_payload[t][a] = bc_payload[i];
          pick_count[t][a] = bc_count[i];
          pick_held[t][a] = bc_held[i];
          pick_hsrc[t][a] = bc_hold_src[i];
        end
        a++;
      end
    end

    // Ranks must stay a permutation of 0 to n-1
    begin
      automatic int n = 0;
      automatic bit [63:0] seen = '0;
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < ENTRIES; e++)
          if (ent[t][s][e].valid) begin
            n++;
            seen[ent[t][s][e].rank] = 1'b1;
          end
      if (seen != (64'(1) << n) - 64'd1) flag($sformatf("tile %0d ranks are inconsistent", t));
    end
  endtask

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  always @(posedge clk) begin
    automatic logic         top_rst = !rst_stage2;
    automatic logic [255:0] global_match = '0;
    automatic logic [7:0]   tile_wake_valid;
    automatic logic [7:0]   tile_wake_tag [8];
    automatic logic [7:0]   tile_issue_valid;
    automatic logic [7:0]   placed = '0;
    automatic logic [2:0]   place_tile [8];
    automatic logic [7:0]   by_second = '0;
    automatic slot_t [7:0]  count_out = '0;
    automatic logic         count_any = 1'b0;
    automatic logic [3:0]   dcnt [8];
    automatic logic         dheld [8];
    automatic logic         all_placed;
    automatic logic         group_done;
    automatic logic         group_enters = 1'b0;

    // Wakeup tags at the distribution register
    for (int t = 0; t < 8; t++)
      if (ds_wake_valid[t]) global_match[ds_wake_tag[t]] = 1'b1;
    for (int j = 0; j < 4; j++)
      if (ds_cmpl_valid[j]) global_match[ds_cmpl_tag[j]] = 1'b1;

    for (int t = 0; t < 8; t++) begin
      tile_wake_valid[t] = iss_wake_valid[t];
      tile_wake_tag[t] = iss_wake_tag[t];
      tile_issue_valid[t] = iss_valid[t];
      place_tile[t] = '0;
    end

    // Tiles, with a variable bound so that Verilator keeps one copy of the tile cycle
    for (int t = 0; t < tile_total; t++) tile_step(t, global_match);
    if (tile_rst) reset_tiles();

    // ------------------------------------------------------------------------
    // Steer stage
    // ------------------------------------------------------------------------
    begin
      automatic int  cap [8];
      automatic int  rem [8];
      automatic int  least = 99;
      automatic int  limit = (int'(core_full) < ADMISSION) ? int'(core_full) : ADMISSION;
      automatic bit  prefers [8];
      automatic bit  has_tile [8];
      automatic int  place_pos = 0;
      automatic int  places = 0;
      automatic int  remaining = 0;

      for (int t = 0; t < 8; t++) begin
        automatic int room = limit - int'(steer_cnt[t]);
        if (room < 0) room = 0;
        cap[t] = core_disable[t] ? 0 : (room < 2 ? room : 2);
        if (!core_disable[t] && int'(steer_cnt[t]) < least) least = int'(steer_cnt[t]);
      end

      // A group with more remaining ops than places skips the first pass
      for (int t = 0; t < 8; t++) places += cap[t];
      for (int i = 0; i < 8; i++) if (st_busy && st_remain[i]) remaining++;

      // Affinity check from the counts of the cycle before, and first pass
      for (int i = 0; i < 8; i++) begin
        automatic int p = int'(st_pref_tile[i]);
        has_tile[i] = 1'b0;
        prefers[i] = st_busy && st_remain[i] && st_group[i].pref_valid && steer_keep[p]
                     && remaining <= places;
      end
      for (int t = 0; t < 8; t++) begin
        steer_keep[t] = !core_disable[t] && (int'(steer_cnt[t]) - least < int'(core_leave));
      end
      for (int t = 0; t < 8; t++) rem[t] = cap[t];
      for (int i = 0; i < 8; i++) begin
        if (prefers[i]) begin
          automatic int p = int'(st_pref_tile[i]);
          automatic int older = 0;
          for (int j = 0; j < i; j++)
            if (prefers[j] && st_pref_tile[j] == st_pref_tile[i]) older++;
          if (older < cap[p]) begin
            has_tile[i] = 1'b1;
            place_tile[i] = st_pref_tile[i];
            rem[p]--;
          end
        end
      end

      // Second pass over the slot list
      for (int i = 0; i < 8; i++) begin
        if (st_busy && st_remain[i] && !has_tile[i]) begin
          while (place_pos < 16 && !has_tile[i]) begin
            automatic int t = (int'(rotate) + place_pos) % 8;
            automatic bit free = (place_pos < 8) ? (rem[t] >= 1) : (rem[t] == 2);
            if (free) begin
              has_tile[i] = 1'b1;
              by_second[i] = 1'b1;
              place_tile[i] = 3'(t);
            end
            place_pos++;
          end
        end
      end

      // Placement keeps program order
      for (int i = 0; i < 8; i++) begin
        if (st_busy && st_remain[i]) begin
          if (!has_tile[i]) break;
          placed[i] = 1'b1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Count stage
    // ------------------------------------------------------------------------
    for (int i = 0; i < 8; i++) begin
      dcnt[i] = '0;
      dheld[i] = 1'b0;
      if (rs_valid[i]) begin
        automatic logic [3:0] c = '0;
        automatic logic       h = 1'b0;
        automatic logic [1:0] hs = '0;
        count_any = 1'b1;
        for (int s = 0; s < 3; s++) begin
          automatic logic [3:0] cs = '0;
          automatic logic       hsv = 1'b0;
          automatic int         j = int'(rs_index[i][s]);
          case (rs_kind[i][s])
            2'd1: begin
              if (op_long(rs_op[j][103:0])) begin
                cs = op_latency(rs_op[j]);
                hsv = 1'b1;
              end else begin
                cs = inc_sat(count_out[j].count);
                hsv = count_out[j].held;
              end
            end
            2'd2: begin
              cs = prev_dcnt[j];
              hsv = prev_dheld[j];
            end
            2'd3: begin
              cs = dec_sat(rs_sb_cnt[i][s]);
              hsv = rs_sb_held[i][s];
            end
            default: ;
          endcase
          if (rs_kind[i][s] != 2'd0) begin
            if (cs > c) c = cs;
            if (hsv && !h) hs = 2'(s);
            h = h | hsv;
          end
        end
        count_out[i].valid = 1'b1;
        count_out[i].payload = rs_op[i][103:0];
        count_out[i].count = c;
        count_out[i].held = h;
        count_out[i].hold_src = hs;
        if (op_long(rs_op[i][103:0])) begin
          dcnt[i] = op_latency(rs_op[i]);
          dheld[i] = 1'b1;
        end else begin
          dcnt[i] = inc_sat(c);
          dheld[i] = h;
        end
      end
    end

    // Affinity roots
    for (int i = 0; i < 8; i++) begin
      if (rs_valid[i]) begin
        automatic int root = i;
        while (rs_aff_kind[root] == 2'd1) root = int'(rs_aff_index[root]);
        if (rs_aff_kind[root] == 2'd2) begin
          count_out[i].pref_valid = 1'b1;
          count_out[i].pref_slot = rs_aff_index[root];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Resolve stage
    // ------------------------------------------------------------------------
    begin
      automatic logic [1:0] kind [8][3];
      automatic logic [2:0] index [8][3];
      automatic logic [3:0] sbc [8][3];
      automatic logic       sbh [8][3];
      automatic logic [1:0] aff_kind [8];
      automatic logic [2:0] aff_index [8];
      automatic logic       prev_any = rs_any;

      for (int i = 0; i < 8; i++) begin
        aff_kind[i] = '0;
        aff_index[i] = '0;
        for (int s = 0; s < 3; s++) begin
          automatic logic [7:0] src = op_src(in_op[i][103:0], s);
          automatic int         found = -1;
          automatic logic       single = 1'b0;
          kind[i][s] = '0;
          index[i][s] = '0;
          sbc[i][s] = sb_cnt[src];
          sbh[i][s] = sb_held[src];
          if (in_valid[i] && op_src_valid(in_op[i][103:0], s)) begin
            for (int j = 0; j < i; j++)
              if (in_valid[j] && in_op[j][F_DEST_VALID] && op_dest(in_op[j][103:0]) == src) found = j;
            if (found >= 0) begin
              kind[i][s] = 2'd1;
              index[i][s] = 3'(found);
              single = !op_long(in_op[found][103:0]);
            end else begin
              if (prev_any)
                for (int k = 0; k < 8; k++)
                  if (rs_valid[k] && rs_op[k][F_DEST_VALID] && op_dest(rs_op[k][103:0]) == src) found = k;
              if (found >= 0) begin
                kind[i][s] = 2'd2;
                index[i][s] = 3'(found);
                single = !op_long(rs_op[found][103:0]);
              end else begin
                kind[i][s] = 2'd3;
              end
            end
            if (single && aff_kind[i] == 2'd0) begin
              aff_kind[i] = kind[i][s];
              aff_index[i] = index[i][s];
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Scoreboard update
      // ----------------------------------------------------------------------
      for (int r = 0; r < 256; r++) begin
        if (global_match[r]) begin
          sb_cnt[r] = '0;
          sb_held[r] = 1'b0;
        end else if (sb_cnt[r] != 0) begin
          sb_cnt[r] = sb_cnt[r] - 4'd1;
        end
      end
      for (int i = 0; i < 8; i++)
        if (rs_valid[i] && rs_op[i][F_DEST_VALID]) begin
          sb_cnt[op_dest(rs_op[i][103:0])] = dec_sat(dcnt[i]);
          sb_held[op_dest(rs_op[i][103:0])] = dheld[i];
        end

      // ----------------------------------------------------------------------
      // Steer stage updates and group movement
      // ----------------------------------------------------------------------
      for (int i = 0; i < 8; i++) begin
        bc_valid[i] = placed[i];
        bc_tile[i] = placed[i] ? place_tile[i] : 3'd0;
        bc_payload[i] = placed[i] ? st_group[i].payload : '0;
        bc_count[i] = placed[i] ? st_group[i].count : '0;
        bc_held[i] = placed[i] ? st_group[i].held : 1'b0;
        bc_hold_src[i] = placed[i] ? st_group[i].hold_src : '0;
        if (placed[i]) last_tile[i] = place_tile[i];
      end
      for (int t = 0; t < 8; t++) begin
        automatic int n = int'(steer_cnt[t]);
        for (int i = 0; i < 8; i++) if (placed[i] && int'(place_tile[i]) == t) n++;
        if (ds_issue_valid[t]) n--;
        steer_cnt[t] = RANK_W'(n);
      end
      begin
        automatic int advance = 0;
        for (int i = 0; i < 8; i++) if (placed[i] && by_second[i]) advance++;
        rotate = 3'(int'(rotate) + advance);
      end
      group_done = st_busy && st_remain != 0 && (st_remain & ~placed) == 0;
      st_remain = st_remain & ~placed;
      all_placed = !st_busy || st_remain == 0;

      if (all_placed) begin
        if (queue.size() > 0) begin
          st_group = queue.pop_front();
          group_enters = 1'b1;
          if (count_any) queue.push_back(count_out);
        end else if (count_any) begin
          st_group = count_out;
          group_enters = 1'b1;
        end else begin
          st_busy = 1'b0;
        end
      end else if (count_any) begin
        if (queue.size() >= QUEUE_DEPTH) begin
          flag($sformatf("steering queue overflow, a group leaves the count stage with %0d groups queued",
                         queue.size()));
        end else begin
          queue.push_back(count_out);
        end
      end
      if (queue.size() > queue_max) queue_max = queue.size();
      if (group_enters) begin
        st_busy = 1'b1;
        for (int i = 0; i < 8; i++) begin
          st_remain[i] = st_group[i].valid;
          st_pref_tile[i] = last_tile[st_group[i].pref_slot];
        end
      end

      // Credits
      if (since_reset >= 4'd6 && since_reset <= 4'd11) credit_reg = 4'd8;
      else credit_reg = group_done ? 4'(SLOTS) : 4'd0;
      if (since_reset != 4'd15) since_reset = since_reset + 4'd1;

      // Previous group values for the next count stage
      for (int i = 0; i < 8; i++) begin
        prev_dcnt[i] = dec_sat(dcnt[i]);
        prev_dheld[i] = dheld[i];
      end

      // Resolve register
      rs_any = 1'b0;
      for (int i = 0; i < 8; i++) begin
        rs_valid[i] = in_valid[i];
        rs_op[i] = in_op[i];
        if (in_valid[i]) rs_any = 1'b1;
        rs_aff_kind[i] = aff_kind[i];
        rs_aff_index[i] = aff_index[i];
        for (int s = 0; s < 3; s++) begin
          rs_kind[i][s] = kind[i][s];
          rs_index[i][s] = index[i][s];
          rs_sb_cnt[i][s] = sbc[i][s];
          rs_sb_held[i][s] = sbh[i][s];
        end
      end
    end

    // Input, completion pin and distribution registers
    for (int i = 0; i < 8; i++) begin
      in_valid[i] = disp_valid[i];
      in_op[i] = disp_op[112*i +: 112];
    end
    for (int j = 0; j < 4; j++) begin
      ds_cmpl_valid[j] = cp_valid[j];
      ds_cmpl_tag[j] = cp_tag[j];
      cp_valid[j] = cmpl_valid[j];
      cp_tag[j] = cmpl_tag[8*j +: 8];
    end
    for (int t = 0; t < 8; t++) begin
      ds_wake_valid[t] = tile_wake_valid[t];
      ds_wake_tag[t] = tile_wake_tag[t];
      ds_issue_valid[t] = tile_issue_valid[t];
    end

    if (top_rst) reset_top();

    // Control values into the core domain
    core_disable = reg_disable;
    core_full = reg_full;
    core_leave = reg_leave;

    // Reset pipeline
    tile_rst = top_rst;
    rst_stage2 = rst_stage1;
    rst_stage1 = rst_n;

    for (int t = 0; t < 8; t++) pub_cnt[t] <= steer_cnt[t];
    pub_rst <= !rst_stage2;
  end

  // ==========================================================================
  // Control port
  // ==========================================================================

  logic axi_rst;
  assign axi_rst = !axi_stage2;

  assign s_axi_awready = !axi_rst && s_axi_awvalid && s_axi_wvalid && !wr_pending && !bvalid_q;
  assign s_axi_wready  = s_axi_awready;
  assign s_axi_arready = !axi_rst && !rd_pending && !rvalid_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bvalid_q ? bresp_q : 2'b00;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rvalid_q ? rresp_q : 2'b00;
  assign s_axi_rdata   = rvalid_q ? rdata_q : 32'd0;

  always @(posedge axi_clk) begin
    automatic logic        accept_wr = s_axi_awready;
    automatic logic        accept_rd = s_axi_arready && s_axi_arvalid;
    automatic logic [11:0] wa = s_axi_awaddr;
    automatic logic [11:0] ra = s_axi_araddr;
    automatic logic        in_reset = !axi_stage2;

    // The reset is taken from the synchronizer as it stood at the edge,
    // ahead of the stage updates at the end of this block.
    if (in_reset) begin
      reset_axi();
      reg_disable <= '0;
      reg_full <= RANK_W'(ADMISSION);
      reg_leave <= RANK_W'(LEAVE_RESET);
    end else begin
      // Write channel
      if (bvalid_q && s_axi_bready) bvalid_q = 1'b0;
      if (wr_pending) begin
        bvalid_q = 1'b1;
        bresp_q = wr_resp;
        wr_pending = 1'b0;
      end

      // Read channel
      if (rvalid_q && s_axi_rready) rvalid_q = 1'b0;
      if (rd_pending) begin
        rvalid_q = 1'b1;
        rresp_q = rd_resp;
        rdata_q = rd_data;
        rd_pending = 1'b0;
      end

      // Read decode sees the registers before a write at the same edge
      if (accept_rd) begin
        rd_pending = 1'b1;
        rd_resp = 2'b10;
        rd_data = '0;
        if (ra[1:0] == 2'b00) begin
          case (ra)
            12'h000: begin rd_resp = 2'b00; rd_data = {24'd0, reg_disable}; end
            12'h004: begin rd_resp = 2'b00; rd_data = 32'(reg_full); end
            12'h008: begin rd_resp = 2'b00; rd_data = 32'(reg_leave); end
            12'h00C: begin rd_resp = 2'b00; rd_data = {8'd0, 8'(CREDITS), 8'(ADMISSION), 8'(ENTRIES)}; end
            default: begin
              if (ra >= 12'h010 && ra <= 12'h02C && !pub_rst) begin
                rd_resp = 2'b00;
                rd_data = 32'(pub_cnt[3'((ra - 12'h010) >> 2)]);
              end
            end
          endcase
        end
      end

      if (accept_wr) begin
        wr_pending = 1'b1;
        wr_resp = 2'b10;
        if (wa[1:0] == 2'b00 && (wa == 12'h000 || wa == 12'h004 || wa == 12'h008)) begin
          wr_resp = 2'b00;
          if (s_axi_wstrb[0]) begin
            case (wa)
              12'h000: reg_disable <= s_axi_wdata[7:0];
              12'h004: reg_full <= (s_axi_wdata[RANK_W-1:0] > RANK_W'(ADMISSION)) ? RANK_W'(ADMISSION) : s_axi_wdata[RANK_W-1:0];
              default: reg_leave <= s_axi_wdata[RANK_W-1:0];
            endcase
          end
        end
      end
    end

    axi_stage2 = axi_stage1;
    axi_stage1 = axi_rst_n;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign disp_credit = credit_reg;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      issue_valid[t] = iss_valid[t];
      issue_op[104*t +: 104] = iss_valid[t] ? iss_payload[t] : '0;
    end
  end

endmodule
