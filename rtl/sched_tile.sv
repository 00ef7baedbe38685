// ============================================================================
// sched_tile.sv : hardened scheduler tile
// ============================================================================

module sched_tile
  import sched_pkg::SLOTS,
         sched_pkg::TILES,
         sched_pkg::CMPL_TAGS,
         sched_pkg::TAG_W,
         sched_pkg::COUNT_W,
         sched_pkg::PAYLOAD_W,
         sched_pkg::SCAN_TILE,
         sched_pkg::F_DEST,
         sched_pkg::F_SRC0,
         sched_pkg::F_DEST_VALID,
         sched_pkg::F_SRC_VALID;
#(
  parameter int ENTRIES = sched_pkg::ENTRIES
) (
  input  logic                       clk,
  input  logic                       rst_in,
  input  logic [2:0]                 tile_id,
  input  logic [SLOTS-1:0]           grp_valid,
  input  logic [3*SLOTS-1:0]         grp_tile,
  input  logic [PAYLOAD_W*SLOTS-1:0] grp_op,
  input  logic [COUNT_W*SLOTS-1:0]   grp_count,
  input  logic [SLOTS-1:0]           grp_held,
  input  logic [2*SLOTS-1:0]         grp_hold_src,
  input  logic [TILES-1:0]           wake_issue_valid,
  input  logic [TAG_W*TILES-1:0]     wake_issue_tag,
  input  logic [CMPL_TAGS-1:0]       wake_cmpl_valid,
  input  logic [TAG_W*CMPL_TAGS-1:0] wake_cmpl_tag,
  output logic                       issue_valid,
  output logic [PAYLOAD_W-1:0]       issue_op,
  output logic                       issue_wake_valid,
  output logic [TAG_W-1:0]           issue_wake_tag,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_TILE-1:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_TILE-1:0]       scan_out
);

  localparam int WAKE_TAGS  = 1 + TILES + CMPL_TAGS;
  localparam int RANK_WIDTH = $clog2(4 * ENTRIES - 3);
  localparam int TAGS       = 1 << TAG_W;
  localparam int GROUP      = 1 << (TAG_W / 2);

  // ==========================================================================
  // Reset and wakeup tags
  // ==========================================================================

  logic reset_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_q <= rst_in;
  end

  assign reset = test_mode ? rst_in : reset_q;

  logic [WAKE_TAGS-1:0]            wake_valid;
  logic [WAKE_TAGS-1:0][TAG_W-1:0] wake_tag;

  assign wake_valid = {wake_cmpl_valid, wake_issue_valid, issue_wake_valid};
  assign wake_tag   = {wake_cmpl_tag, wake_issue_tag, issue_wake_tag};

  assign scan_out = '0;

  // ==========================================================================
  // Ready table
  // ==========================================================================

  logic [SLOTS-1:0][PAYLOAD_W-1:0] group_op;
  logic [SLOTS-1:0]                clear_valid;
  logic [SLOTS-1:0][TAG_W-1:0]     clear_tag;
  logic [TAGS-1:0]                 ready_table;

  assign group_op = grp_op;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      clear_valid[i] = grp_valid[i] && group_op[i][F_DEST_VALID];
      clear_tag[i]   = group_op[i][F_DEST +: TAG_W];
    end
  end

  tile_ready_table #(
    .WAKE_TAGS (WAKE_TAGS)
  ) u_ready_table (
    .clk         (clk),
    .reset       (reset),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .clear_valid (clear_valid),
    .clear_tag   (clear_tag),
    .ready_table (ready_table)
  );

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [1:0]                pick_valid;
  logic [1:0][PAYLOAD_W-1:0] pick_op;
  logic [1:0][COUNT_W-1:0]   pick_count;
  logic [1:0]                pick_held;
  logic [1:0][1:0]           pick_hold_src;
  logic [1:0][GROUP-1:0]     pick_hold_row;
  logic [1:0][GROUP-1:0]     pick_hold_low;
  logic [1:0]                pick_hold_set;
  logic [1:0]                pick_hold_clear;

  tile_pick #(
    .WAKE_TAGS (WAKE_TAGS)
  ) u_pick (
    .clk              (clk),
    .reset            (reset),
    .tile_id          (tile_id),
    .grp_valid        (grp_valid),
    .grp_tile         (grp_tile),
    .grp_op           (grp_op),
    .grp_count        (grp_count),
    .grp_held         (grp_held),
    .grp_hold_src     (grp_hold_src),
    .ready_table      (ready_table),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag),
    .clear_valid      (clear_valid),
    .clear_tag        (clear_tag),
    .pick_valid       (pick_valid),
    .pick_op          (pick_op),
    .pick_count       (pick_count),
    .pick_held        (pick_held),
    .pick_hold_src    (pick_hold_src),
    .pick_hold_row    (pick_hold_row),
    .pick_hold_low    (pick_hold_low),
    .pick_hold_set    (pick_hold_set),
    .pick_hold_clear  (pick_hold_clear)
  );

  // ==========================================================================
  // Entry
  // ==========================================================================

  logic [1:0][2:0]            arrival_ready;
  logic [1:0][COUNT_W-1:0]    arrival_count;
  logic [1:0]                 arrival_held;
  logic [1:0]                 arrival_release;
  logic [1:0][1:0]            arrival_target;
  logic [1:0][RANK_WIDTH-1:0] arrival_rank;
  logic [1:0][RANK_WIDTH-1:0] arrival_rank_less;

  for (genvar a = 0; a < 2; a++) begin : g_arrival
    tile_arrival #(
      .WAKE_TAGS (WAKE_TAGS)
    ) u_arrival (
      .source_tag   (pick_op[a][F_SRC0 +: 3 * TAG_W]),
      .source_valid (pick_op[a][F_SRC_VALID +: 3]),
      .count        (pick_count[a]),
      .held         (pick_held[a]),
      .hold_src     (pick_hold_src[a]),
      .hold_row     (pick_hold_row[a]),
      .hold_low     (pick_hold_low[a]),
      .hold_set     (pick_hold_set[a]),
      .hold_clear   (pick_hold_clear[a]),
      .ready_table  (ready_table),
      .wake_valid   (wake_valid),
      .wake_tag     (wake_tag),
      .ready        (arrival_ready[a]),
      .count_out    (arrival_count[a]),
      .held_out     (arrival_held[a]),
      .wake_release (arrival_release[a]),
      .target       (arrival_target[a])
    );
  end

  // Segment state
  logic [3:0][ENTRIES-1:0]                 seg_valid;
  logic [3:0][ENTRIES-1:0][RANK_WIDTH-1:0] seg_rank;
  logic [3:0][ENTRIES-1:0][PAYLOAD_W-1:0]  seg_op;
  logic [3:1][ENTRIES-1:0][COUNT_W-1:0]    seg_count;
  logic [3:1][ENTRIES-1:0]                 seg_held;
  logic [3:1][ENTRIES-1:0][1:0]            seg_hold_src;
  logic [ENTRIES-1:0][2:0]                 seg_ready_now;

  // Arrival ranks
  logic [RANK_WIDTH-1:0]                occupancy;
  logic [ENTRIES-1:0]                   request;
  logic [3:0][ENTRIES-1:0][ENTRIES-1:0] seg_younger;

  always_comb begin
    occupancy = '0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        occupancy = occupancy + RANK_WIDTH'(seg_valid[k][e]);
      end
    end
  end

  // Arrivals take n + a here and lose one in the segment when an op is
  // selected, like every other rank, to keep the select off this adder.
  assign arrival_rank[0]      = occupancy;
  assign arrival_rank[1]      = occupancy + 1'b1;
  assign arrival_rank_less[0] = occupancy - 1'b1;
  assign arrival_rank_less[1] = occupancy;

  // ==========================================================================
  // Crossing and placement
  // ==========================================================================

  logic [3:1][1:0]                 candidate_valid;
  logic [3:1]                      candidate_oldest;
  logic [3:1][1:0]                 cross_go;
  logic [3:1][ENTRIES-1:0]         cross_leave;
  logic [3:1][1:0][PAYLOAD_W-1:0]  cross_op;
  logic [3:1][1:0][RANK_WIDTH-1:0] cross_rank;
  logic [3:1][1:0][RANK_WIDTH-1:0] cross_rank_less;
  logic [3:1][1:0][ENTRIES-1:0]    cross_younger;
  // Count fields of boundary 1 go unused because segment 0 keeps ready bits.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:1][1:0][COUNT_W-1:0]    cross_count;
  logic [3:1][1:0][1:0]            cross_hold_src;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][2:0]                 cross_ready;

  for (genvar s = 1; s < 4; s++) begin : g_boundary
    tile_cross #(
      .ENTRIES    (ENTRIES),
      .BOUNDARY   (s),
      .RANK_WIDTH (RANK_WIDTH)
    ) u_cross (
      .valid            (seg_valid[s]),
      .held             (seg_held[s]),
      .count            (seg_count[s]),
      .rank             (seg_rank[s]),
      .op               (seg_op[s]),
      .hold_src         (seg_hold_src[s]),
      .younger          (seg_younger[s]),
      .go               (cross_go[s]),
      .candidate_valid  (candidate_valid[s]),
      .candidate_oldest (candidate_oldest[s]),
      .leave            (cross_leave[s]),
      .cross_op         (cross_op[s]),
      .cross_rank       (cross_rank[s]),
      .cross_rank_less  (cross_rank_less[s]),
      .cross_younger    (cross_younger[s]),
      .cross_count      (cross_count[s]),
      .cross_hold_src   (cross_hold_src[s])
    );
  end

  // Ready bits for segment 0
  for (genvar c = 0; c < 2; c++) begin : g_cross_ready
    logic [2:0] table_bit;
    logic [2:0] hit;

    tile_source_check #(
      .WAKE_TAGS (WAKE_TAGS)
    ) u_check (
      .source_tag  (cross_op[1][c][F_SRC0 +: 3 * TAG_W]),
      .ready_table (ready_table),
      .wake_valid  (wake_valid),
      .wake_tag    (wake_tag),
      .table_bit   (table_bit),
      .hit         (hit)
    );

    assign cross_ready[c] = ~cross_op[1][c][F_SRC_VALID +: 3] | table_bit | hit;
  end

  logic [3:0][ENTRIES-1:0] free;
  logic [2:0]              kept_free;
  logic [3:0][ENTRIES-1:0] write_arrival0;
  logic [3:0][ENTRIES-1:0] write_arrival1;
  logic [2:0][ENTRIES-1:0] write_cross0;
  logic [2:0][ENTRIES-1:0] write_cross1;

  // Entry 0 of segments 0 to 2 is kept
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free[k] = ~seg_valid[k];
    end
    for (int k = 0; k < 3; k++) begin
      kept_free[k] = !seg_valid[k][0];
      free[k][0]   = 1'b0;
    end
  end

  tile_place #(
    .ENTRIES (ENTRIES)
  ) u_place (
    .arrival_valid    (pick_valid),
    .arrival_target   (arrival_target),
    .free             (free),
    .kept_free        (kept_free),
    .candidate_valid  (candidate_valid),
    .candidate_oldest (candidate_oldest),
    .write_arrival0   (write_arrival0),
    .write_arrival1   (write_arrival1),
    .write_cross0     (write_cross0),
    .write_cross1     (write_cross1),
    .cross_go         (cross_go)
  );

  // ==========================================================================
  // Segments
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_rank_step
    tile_rank_step #(
      .ENTRIES    (ENTRIES),
      .RANK_WIDTH (RANK_WIDTH)
    ) u_rank_step (
      .rank         (seg_rank[k]),
      .request_rank (seg_rank[0]),
      .younger      (seg_younger[k])
    );
  end

  logic [ENTRIES-1:0] grant;

  // Segment clock gates open on any arrival or any entry in the segment
  // above, both read from flops. The exact write enables come from 880 ps
  // of logic, and the gate is clocked ahead of the registers that launch
  // them. Unwritten entries keep their value through their own multiplexer.
  logic [3:0] may_write;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      may_write[k] = |pick_valid;
      if (k < 3) begin
        may_write[k] = may_write[k] | (|seg_valid[k+1]);
      end
    end
  end

  tile_ready_segment #(
    .ENTRIES    (ENTRIES),
    .RANK_WIDTH (RANK_WIDTH),
    .WAKE_TAGS  (WAKE_TAGS)
  ) u_segment0 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .may_write         (may_write[0]),
    .wake_valid        (wake_valid),
    .wake_tag          (wake_tag),
    .request           (request),
    .younger           (seg_younger[0]),
    .write_arrival0    (write_arrival0[0]),
    .write_arrival1    (write_arrival1[0]),
    .write_cross0      (write_cross0[0]),
    .write_cross1      (write_cross1[0]),
    .leave             (grant),
    .arrival_op        (pick_op),
    .arrival_rank      (arrival_rank),
    .arrival_rank_less (arrival_rank_less),
    .arrival_ready     (arrival_ready),
    .cross_op          (cross_op[1]),
    .cross_rank        (cross_rank[1]),
    .cross_rank_less   (cross_rank_less[1]),
    .cross_younger     (cross_younger[1]),
    .cross_ready       (cross_ready),
    .valid             (seg_valid[0]),
    .rank              (seg_rank[0]),
    .op                (seg_op[0]),
    .ready_now         (seg_ready_now)
  );

  for (genvar k = 1; k < 4; k++) begin : g_segment
    logic [ENTRIES-1:0]         write_cross0_k;
    logic [ENTRIES-1:0]         write_cross1_k;
    logic [1:0][PAYLOAD_W-1:0]  cross_op_k;
    logic [1:0][RANK_WIDTH-1:0] cross_rank_k;
    logic [1:0][RANK_WIDTH-1:0] cross_rank_less_k;
    logic [1:0][ENTRIES-1:0]    cross_younger_k;
    logic [1:0][COUNT_W-1:0]    cross_count_k;
    logic [1:0][1:0]            cross_hold_src_k;

    // Segment 3 has no segment above it
    if (k < 3) begin : g_upper
      assign write_cross0_k    = write_cross0[k];
      assign write_cross1_k    = write_cross1[k];
      assign cross_op_k        = cross_op[k+1];
      assign cross_rank_k      = cross_rank[k+1];
      assign cross_rank_less_k = cross_rank_less[k+1];
      assign cross_younger_k   = cross_younger[k+1];
      assign cross_count_k     = cross_count[k+1];
      assign cross_hold_src_k  = cross_hold_src[k+1];
    end else begin : g_top
      assign write_cross0_k    = '0;
      assign write_cross1_k    = '0;
      assign cross_op_k        = '0;
      assign cross_rank_k      = '0;
      assign cross_rank_less_k = '0;
      assign cross_younger_k   = '0;
      assign cross_count_k     = '0;
      assign cross_hold_src_k  = '0;
    end

    tile_count_segment #(
      .ENTRIES    (ENTRIES),
      .RANK_WIDTH (RANK_WIDTH),
      .WAKE_TAGS  (WAKE_TAGS)
    ) u_segment (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .may_write         (may_write[k]),
      .wake_valid        (wake_valid),
      .wake_tag          (wake_tag),
      .request           (request),
      .younger           (seg_younger[k]),
      .write_arrival0    (write_arrival0[k]),
      .write_arrival1    (write_arrival1[k]),
      .write_cross0      (write_cross0_k),
      .write_cross1      (write_cross1_k),
      .leave             (cross_leave[k]),
      .arrival_op        (pick_op),
      .arrival_rank      (arrival_rank),
      .arrival_rank_less (arrival_rank_less),
      .arrival_count     (arrival_count),
      .arrival_held      (arrival_held),
      .arrival_release   (arrival_release),
      .arrival_hold_src  (pick_hold_src),
      .cross_op          (cross_op_k),
      .cross_rank        (cross_rank_k),
      .cross_rank_less   (cross_rank_less_k),
      .cross_younger     (cross_younger_k),
      .cross_count       (cross_count_k),
      .cross_hold_src    (cross_hold_src_k),
      .valid             (seg_valid[k]),
      .rank              (seg_rank[k]),
      .op                (seg_op[k]),
      .count             (seg_count[k]),
      .held              (seg_held[k]),
      .hold_src          (seg_hold_src[k])
    );
  end

  // ==========================================================================
  // Select and issue
  // ==========================================================================

  tile_select #(
    .ENTRIES    (ENTRIES),
    .RANK_WIDTH (RANK_WIDTH)
  ) u_select (
    .clk              (clk),
    .reset            (reset),
    .valid            (seg_valid[0]),
    .ready_now        (seg_ready_now),
    .rank             (seg_rank[0]),
    .op               (seg_op[0]),
    .request          (request),
    .grant            (grant),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_wake_valid (issue_wake_valid)
  );

  assign issue_wake_tag = issue_op[F_DEST +: TAG_W];

endmodule
