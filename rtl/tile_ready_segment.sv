// ============================================================================
// tile_ready_segment.sv : entries of segment 0
// ============================================================================

module tile_ready_segment
  import sched_pkg::TILES,
         sched_pkg::CMPL_TAGS,
         sched_pkg::TAG_W,
         sched_pkg::PAYLOAD_W,
         sched_pkg::RANK_W,
         sched_pkg::F_SRC0;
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
  input  logic [1:0][2:0]            arrival_ready,
  input  logic [1:0][PAYLOAD_W-1:0]  cross_op,
  input  logic [1:0][RANK_WIDTH-1:0] cross_rank,
  input  logic [1:0][RANK_WIDTH-1:0] cross_rank_less,
  input  logic [1:0][ENTRIES-1:0]    cross_younger,
  input  logic [1:0][2:0]            cross_ready,

  // Entries
  output logic [ENTRIES-1:0]                 valid,
  output logic [ENTRIES-1:0][RANK_WIDTH-1:0] rank,
  output logic [ENTRIES-1:0][PAYLOAD_W-1:0]  op,
  output logic [ENTRIES-1:0][2:0]            ready_now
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
    logic [2:0]            ready;
    logic [2:0]            hit;
    logic [PAYLOAD_W-1:0]  op_next;
    logic [RANK_WIDTH-1:0] rank_base;
    logic [RANK_WIDTH-1:0] rank_less;
    logic [ENTRIES-1:0]    step_mask;
    logic                  rank_step;
    logic [RANK_WIDTH-1:0] rank_written;
    logic [2:0]            ready_next;

    // Source wakeup
    for (genvar k = 0; k < 3; k++) begin : g_source
      tile_tag_match #(
        .WAKE_TAGS (WAKE_TAGS)
      ) u_match (
        .tag        (op[e][F_SRC0 + TAG_W * k +: TAG_W]),
        .wake_valid (wake_valid),
        .wake_tag   (wake_tag),
        .hit        (hit[k])
      );
    end

    assign ready_now[e] = ready | hit;

    // Next state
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

      ready_next = ({3{write_arrival0[e]}} & arrival_ready[0])
                 | ({3{write_arrival1[e]}} & arrival_ready[1])
                 | ({3{write_cross0[e]}}   & cross_ready[0])
                 | ({3{write_cross1[e]}}   & cross_ready[1])
                 | ({3{!write[e]}}         & ready_now[e]);
    end

    always_ff @(posedge gated_clk) begin
      op[e] <= op_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[e] <= 1'b0;
        rank[e]  <= '0;
        ready    <= '0;
      end else begin
        valid[e] <= write[e] || (valid[e] && !leave[e]);
        rank[e]  <= rank_written;
        ready    <= ready_next;
      end
    end
  end

endmodule
