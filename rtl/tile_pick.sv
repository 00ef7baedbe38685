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
  output logic [1:0]                         pick_hold_ready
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

  // Pick register
  for (genvar a = 0; a < 2; a++) begin : g_arrival
    logic [PAYLOAD_W-1:0] op_next;
    logic [COUNT_W-1:0]   count_next;
    logic                 held_next;
    logic [1:0]           hold_src_next;
    logic [TAG_W-1:0]     tag_next;
    logic [GROUP-1:0]     high_next;
    logic [GROUP-1:0]     low_next;
    logic                 table_bit;
    logic                 set_hit;
    logic [SLOTS-1:0]     clear_equal;
    logic                 hold_ready_next;

    always_comb begin
      op_next         = '0;
      count_next      = '0;
      held_next       = 1'b0;
      hold_src_next   = '0;
      tag_next        = '0;
      high_next       = '0;
      low_next        = '0;
      for (int i = 0; i < SLOTS; i++) begin
        op_next         = op_next         | ({PAYLOAD_W{take[a][i]}} & grp_op[i]);
        count_next      = count_next      | ({COUNT_W{take[a][i]}} & grp_count[i]);
        held_next       = held_next       | (take[a][i] & grp_held[i]);
        hold_src_next   = hold_src_next   | ({2{take[a][i]}} & grp_hold_src[i]);
        tag_next        = tag_next        | ({TAG_W{take[a][i]}} & slot_tag[i]);
        high_next       = high_next       | ({GROUP{take[a][i]}} & slot_high[i]);
        low_next        = low_next        | ({GROUP{take[a][i]}} & slot_low[i]);
      end
    end

    // Hold source ready bit
    // The bit is read here as the ready table will hold it in the entry
    // cycle, from its present state with this cycle's sets and clears, so
    // that placement in the entry cycle starts from a register.
    always_comb begin
      table_bit = 1'b0;
      for (int n = 0; n < GROUP; n++) begin
        table_bit = table_bit | (high_next[n] & (|(ready_table[GROUP*n +: GROUP] & low_next)));
      end
      for (int i = 0; i < SLOTS; i++) begin
        clear_equal[i] = clear_valid[i] && (clear_tag[i] == tag_next);
      end
    end

    tile_tag_match #(
      .WAKE_TAGS (WAKE_TAGS)
    ) u_set (
      .tag        (tag_next),
      .wake_valid (wake_valid),
      .wake_tag   (wake_tag),
      .hit        (set_hit)
    );

    assign hold_ready_next = (table_bit | set_hit) & ~(|clear_equal);

    always_ff @(posedge clk) begin
      pick_op[a]         <= op_next;
      pick_hold_ready[a] <= hold_ready_next;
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
