// ============================================================================
// tile_pick.sv : pick register for the tile's own ops
// ============================================================================

module tile_pick
  import sched_pkg::*;
#(
  parameter int WAKE_TAGS = 1 + TILES + CMPL_TAGS
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic [2:0]                         tile_id,
  input  logic [SLOTS-1:0]                   grp_valid,
  input  logic [SLOTS-1:0][2:0]              grp_tile,
  input  logic [SLOTS-1:0][PAYLOAD_W-1:0]    grp_op,
  input  logic [SLOTS-1:0][COUNT_W-1:0]      grp_count,
  input  logic [SLOTS-1:0]                   grp_held,
  input  logic [SLOTS-1:0][1:0]              grp_hold_src,
  input  logic [(1 << TAG_W)-1:0]            ready_table,
  input  logic [WAKE_TAGS-1:0]               wake_valid,
  input  logic [WAKE_TAGS-1:0][TAG_W-1:0]    wake_tag,
  input  logic [SLOTS-1:0]                   clear_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]        clear_tag,
  output logic [1:0]                         pick_valid,
  output logic [1:0][PAYLOAD_W-1:0]          pick_op,
  output logic [1:0][COUNT_W-1:0]            pick_count,
  output logic [1:0]                         pick_held,
  output logic [1:0][1:0]                    pick_hold_src,
  output logic [1:0][(1 << (TAG_W / 2))-1:0] pick_hold_row,
  output logic [1:0][(1 << (TAG_W / 2))-1:0] pick_hold_low,
  output logic [1:0]                         pick_hold_set,
  output logic [1:0]                         pick_hold_clear
);

  localparam int HALF  = TAG_W / 2;
  localparam int GROUP = 1 << HALF;

  logic [SLOTS-1:0]      mine;
  logic [SLOTS-1:0]      older_none;
  logic [SLOTS-1:0]      older_one;
  logic [1:0][SLOTS-1:0] take;

  // Slot order
  always_comb begin
    logic none;
    logic one;
    none = 1'b1;
    one  = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      mine[i]       = grp_valid[i] && (grp_tile[i] == tile_id);
      older_none[i] = none;
      older_one[i]  = one;
      one           = (one && !mine[i]) || (none && mine[i]);
      none          = none && !mine[i];
    end
    take[0] = mine & older_none;
    take[1] = mine & older_one;
  end

  // Hold source tag per slot
  logic [SLOTS-1:0][TAG_W-1:0] slot_tag;
  logic [SLOTS-1:0][GROUP-1:0] slot_high;
  logic [SLOTS-1:0][GROUP-1:0] slot_low;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      case (grp_hold_src[i])
        2'd1:    slot_tag[i] = grp_op[i][F_SRC1 +: TAG_W];
        2'd2:    slot_tag[i] = grp_op[i][F_SRC2 +: TAG_W];
        default: slot_tag[i] = grp_op[i][F_SRC0 +: TAG_W];
      endcase
      for (int n = 0; n < GROUP; n++) begin
        slot_high[i][n] = slot_tag[i][TAG_W-1:HALF] == HALF'(n);
        slot_low[i][n]  = slot_tag[i][HALF-1:0] == HALF'(n);
      end
    end
  end

  // Sets and clears of each slot's hold tag
  // The ready table's bit for a hold tag is read half here and half in the
  // entry cycle. This cycle selects the tag's row of the table from its
  // present state and notes whether the tag is set or cleared at the end
  // of the cycle, so the entry cycle needs only the column select to have
  // the bit that the table then holds. The tags are compared per slot, ahead
  // of the slot choice, which comes late from the tile number compares.
  logic [SLOTS-1:0] slot_set;
  logic [SLOTS-1:0] slot_clear;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [SLOTS-1:0] clear_equal;

    tile_tag_match #(
      .WAKE_TAGS (WAKE_TAGS)
    ) u_set (
      .tag        (slot_tag[i]),
      .wake_valid (wake_valid),
      .wake_tag   (wake_tag),
      .hit        (slot_set[i])
    );

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        clear_equal[j] = clear_valid[j] && (clear_tag[j] == slot_tag[i]);
      end
    end

    assign slot_clear[i] = |clear_equal;
  end

  // Pick register
  for (genvar a = 0; a < 2; a++) begin : g_arrival
    logic [PAYLOAD_W-1:0] op_next;
    logic [COUNT_W-1:0]   count_next;
    logic                 held_next;
    logic [1:0]           hold_src_next;
    logic [GROUP-1:0]     high_next;
    logic [GROUP-1:0]     low_next;
    logic [GROUP-1:0]     row_next;
    logic                 set_next;
    logic                 clear_next;

    always_comb begin
      op_next         = '0;
      count_next      = '0;
      held_next       = 1'b0;
      hold_src_next   = '0;
      high_next       = '0;
      low_next        = '0;
      set_next        = 1'b0;
      clear_next      = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        op_next         = op_next         | ({PAYLOAD_W{take[a][i]}} & grp_op[i]);
        count_next      = count_next      | ({COUNT_W{take[a][i]}} & grp_count[i]);
        held_next       = held_next       | (take[a][i] & grp_held[i]);
        hold_src_next   = hold_src_next   | ({2{take[a][i]}} & grp_hold_src[i]);
        high_next       = high_next       | ({GROUP{take[a][i]}} & slot_high[i]);
        low_next        = low_next        | ({GROUP{take[a][i]}} & slot_low[i]);
        set_next        = set_next        | (take[a][i] & slot_set[i]);
        clear_next      = clear_next      | (take[a][i] & slot_clear[i]);
      end
    end

    // Row of the hold tag's high half
    always_comb begin
      row_next = '0;
      for (int n = 0; n < GROUP; n++) begin
        row_next = row_next | ({GROUP{high_next[n]}} & ready_table[GROUP*n +: GROUP]);
      end
    end

    always_ff @(posedge clk) begin
      pick_op[a]         <= op_next;
      pick_hold_row[a]   <= row_next;
      pick_hold_low[a]   <= low_next;
      pick_hold_set[a]   <= set_next;
      pick_hold_clear[a] <= clear_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pick_valid[a]    <= 1'b0;
        pick_count[a]    <= '0;
        pick_held[a]     <= 1'b0;
        pick_hold_src[a] <= '0;
      end else begin
        pick_valid[a]    <= |take[a];
        pick_count[a]    <= count_next;
        pick_held[a]     <= held_next;
        pick_hold_src[a] <= hold_src_next;
      end
    end
  end

endmodule
