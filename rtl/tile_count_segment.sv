// ============================================================================
// tile_count_segment.sv : entries of segments 1 to 3
// ============================================================================

module tile_count_segment
  import sched_pkg::TILES,
         sched_pkg::CMPL_TAGS,
         sched_pkg::TAG_W,
         sched_pkg::COUNT_W,
         sched_pkg::PAYLOAD_W,
         sched_pkg::RANK_W,
         sched_pkg::F_SRC0,
         sched_pkg::F_SRC1,
         sched_pkg::F_SRC2;
#(
  parameter int ENTRIES    = sched_pkg::ENTRIES,
  parameter int RANK_WIDTH = RANK_W,
  parameter int WAKE_TAGS  = 1 + TILES + CMPL_TAGS
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               may_write,
  input  logic [WAKE_TAGS-1:0]               wake_valid,
  input  logic [WAKE_TAGS-1:0][TAG_W-1:0]    wake_tag,
  input  logic [ENTRIES-1:0]                 request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    younger,

  // Writes
  input  logic [ENTRIES-1:0]         write_arrival0,
  input  logic [ENTRIES-1:0]         write_arrival1,
  input  logic [ENTRIES-1:0]         write_cross0,
  input  logic [ENTRIES-1:0]         write_cross1,
  input  logic [ENTRIES-1:0]         leave,
  input  logic [1:0][PAYLOAD_W-1:0]  arrival_op,
  input  logic [1:0][RANK_WIDTH-1:0] arrival_rank,
  input  logic [1:0][RANK_WIDTH-1:0] arrival_rank_less,
  input  logic [1:0][COUNT_W-1:0]    arrival_count,
  input  logic [1:0]                 arrival_held,
  input  logic [1:0]                 arrival_release,
  input  logic [1:0][1:0]            arrival_hold_src,
  input  logic [1:0][PAYLOAD_W-1:0]  cross_op,
  input  logic [1:0][RANK_WIDTH-1:0] cross_rank,
  input  logic [1:0][RANK_WIDTH-1:0] cross_rank_less,
  input  logic [1:0][ENTRIES-1:0]    cross_younger,
  input  logic [1:0][COUNT_W-1:0]    cross_count,
  input  logic [1:0][1:0]            cross_hold_src,

  // Entries
  output logic [ENTRIES-1:0]                 valid,
  output logic [ENTRIES-1:0][RANK_WIDTH-1:0] rank,
  output logic [ENTRIES-1:0][PAYLOAD_W-1:0]  op,
  output logic [ENTRIES-1:0][COUNT_W-1:0]    count,
  output logic [ENTRIES-1:0]                 held,
  output logic [ENTRIES-1:0][1:0]            hold_src
);

  logic [ENTRIES-1:0] write;
  logic               gated_clk;

  assign write = write_arrival0 | write_arrival1 | write_cross0 | write_cross1;

  // Payload clock gate
  clock_gate u_gate (
    .clk         (clk),
    .enable      (may_write || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [TAG_W-1:0]      hold_tag;
    logic                  hold_hit;
    logic [PAYLOAD_W-1:0]  op_next;
    logic [RANK_WIDTH-1:0] rank_base;
    logic [RANK_WIDTH-1:0] rank_less;
    logic [ENTRIES-1:0]    step_mask;
    logic                  rank_step;
    logic [RANK_WIDTH-1:0] rank_written;
    logic [COUNT_W-1:0]    count_base;
    logic                  held_base;
    logic                  release_now;
    logic [COUNT_W-1:0]    count_next;
    logic                  held_next;
    logic [1:0]            hold_src_next;

    // Hold release
    always_comb begin
      case (hold_src[e])
        2'd1:    hold_tag = op[e][F_SRC1 +: TAG_W];
        2'd2:    hold_tag = op[e][F_SRC2 +: TAG_W];
        default: hold_tag = op[e][F_SRC0 +: TAG_W];
      endcase
    end

    tile_tag_match #(
      .WAKE_TAGS (WAKE_TAGS)
    ) u_hold_match (
      .tag        (hold_tag),
      .wake_valid (wake_valid),
      .wake_tag   (wake_tag),
      .hit        (hold_hit)
    );

    // Next state
    // Writes into one entry are exclusive, so plain AND-OR selects are used.
    // The rank loses one when a requester of segment 0 is older than the op
    // written. The requests arrive late, so they meet a ready-made mask in
    // the last gate.
    always_comb begin
      op_next = ({PAYLOAD_W{write_arrival0[e]}} & arrival_op[0])
              | ({PAYLOAD_W{write_arrival1[e]}} & arrival_op[1])
              | ({PAYLOAD_W{write_cross0[e]}}   & cross_op[0])
              | ({PAYLOAD_W{write_cross1[e]}}   & cross_op[1])
              | ({PAYLOAD_W{!write[e]}}         & op[e]);

      rank_base = ({RANK_WIDTH{write_arrival0[e]}} & arrival_rank[0])
                | ({RANK_WIDTH{write_arrival1[e]}} & arrival_rank[1])
                | ({RANK_WIDTH{write_cross0[e]}}   & cross_rank[0])
                | ({RANK_WIDTH{write_cross1[e]}}   & cross_rank[1])
                | ({RANK_WIDTH{!write[e]}}         & rank[e]);

      rank_less = ({RANK_WIDTH{write_arrival0[e]}} & arrival_rank_less[0])
                | ({RANK_WIDTH{write_arrival1[e]}} & arrival_rank_less[1])
                | ({RANK_WIDTH{write_cross0[e]}}   & cross_rank_less[0])
                | ({RANK_WIDTH{write_cross1[e]}}   & cross_rank_less[1])
                | ({RANK_WIDTH{!write[e]}}         & (rank[e] - 1'b1));

      step_mask = ({ENTRIES{write_arrival0[e] | write_arrival1[e]}})
                | ({ENTRIES{write_cross0[e]}} & cross_younger[0])
                | ({ENTRIES{write_cross1[e]}} & cross_younger[1])
                | ({ENTRIES{!write[e]}}       & younger[e]);

      rank_step = |(request & step_mask);

      rank_written = rank_step ? rank_less : rank_base;

      if (write_arrival0[e]) begin
        count_base    = arrival_count[0];
        held_base     = arrival_held[0];
        hold_src_next = arrival_hold_src[0];
      end else if (write_arrival1[e]) begin
        count_base    = arrival_count[1];
        held_base     = arrival_held[1];
        hold_src_next = arrival_hold_src[1];
      end else if (write_cross0[e]) begin
        count_base    = cross_count[0];
        held_base     = 1'b0;
        hold_src_next = cross_hold_src[0];
      end else if (write_cross1[e]) begin
        count_base    = cross_count[1];
        held_base     = 1'b0;
        hold_src_next = cross_hold_src[1];
      end else begin
        count_base    = (held[e] || count[e] == '0) ? count[e] : count[e] - 1'b1;
        held_base     = held[e];
        hold_src_next = hold_src[e];
      end

      // Wakeup release, applied last because the match is late
      release_now = (!write[e] && held[e] && hold_hit)
                 || (write_arrival0[e] && arrival_release[0])
                 || (write_arrival1[e] && arrival_release[1]);
      count_next  = release_now ? '0 : count_base;
      held_next   = held_base && !release_now;
    end

    always_ff @(posedge gated_clk) begin
      op[e] <= op_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[e]    <= 1'b0;
        rank[e]     <= '0;
        count[e]    <= '0;
        held[e]     <= 1'b0;
        hold_src[e] <= '0;
      end else begin
        valid[e]    <= write[e] || (valid[e] && !leave[e]);
        rank[e]     <= rank_written;
        count[e]    <= count_next;
        held[e]     <= held_next;
        hold_src[e] <= hold_src_next;
      end
    end
  end

endmodule
