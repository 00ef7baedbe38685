// ============================================================================
// sched_top.sv : Tideland-IQ scheduler top level
// ============================================================================

module sched_top
  import sched_pkg::*;
(
  input  logic                           clk,
  input  logic                           axi_clk,
  input  logic                           rst_n,
  input  logic                           axi_rst_n,

  input  logic [SLOTS-1:0]               disp_valid,
  input  logic [SLOTS*OP_W-1:0]          disp_op,
  output logic [3:0]                     disp_credit,
  input  logic [CMPL_TAGS-1:0]           cmpl_valid,
  input  logic [TAG_W*CMPL_TAGS-1:0]     cmpl_tag,
  output logic [TILES-1:0]               issue_valid,
  output logic [PAYLOAD_W*TILES-1:0]     issue_op,

  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,

  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [SCAN_TOP-1:0]            scan_in,
  output logic [SCAN_TOP-1:0]            scan_out
);

  localparam int SOURCES = 3;
  localparam int THERM_W = (1 << COUNT_W) - 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic axi_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // Top scan chains are stitched after placement
  assign scan_out[SCAN_TOP-1:SCAN_TILE*TILES] = '0;

  logic unused_inputs;
  assign unused_inputs = ^scan_in[SCAN_TOP-1:SCAN_TILE*TILES];

  // ==========================================================================
  // Input register and resolve
  // ==========================================================================

  logic [SLOTS-1:0]                         in_valid;
  logic [SLOTS-1:0][PAYLOAD_W-1:0]          in_payload;
  logic [SLOTS-1:0][COUNT_W-1:0]            in_latency;
  logic [SLOTS*SOURCES-1:0][15:0]           read_upper;
  logic [SLOTS*SOURCES-1:0][15:0]           read_lower;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] group_equal;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] prev_equal;

  top_dispatch u_dispatch (
    .clk         (clk),
    .rst         (core_reset),
    .disp_valid  (disp_valid),
    .disp_op     (disp_op),
    .in_valid    (in_valid),
    .in_payload  (in_payload),
    .in_latency  (in_latency),
    .read_upper  (read_upper),
    .read_lower  (read_lower),
    .group_equal (group_equal),
    .prev_equal  (prev_equal)
  );

  logic [SLOTS*SOURCES-1:0][COUNT_W-1:0]    board_count;
  logic [SLOTS*SOURCES-1:0]                 board_held;

  logic [SLOTS-1:0]                         cs_valid;
  logic [SLOTS-1:0][PAYLOAD_W-1:0]          cs_payload;
  logic [SLOTS-1:0][COUNT_W-1:0]            cs_latency;
  logic [SLOTS-1:0][THERM_W-1:0]            cs_fixed_count;
  logic [SLOTS-1:0][SOURCES-1:0]            cs_fixed_held;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] cs_group_source;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] cs_prev_source;
  logic [SLOTS-1:0][SLOTS-1:0]              cs_affinity_group;
  logic [SLOTS-1:0][SLOTS-1:0]              cs_affinity_prev;
  logic [SLOTS-1:0]                         cs_write;

  top_resolve u_resolve (
    .clk               (clk),
    .rst               (core_reset),
    .in_valid          (in_valid),
    .in_payload        (in_payload),
    .in_latency        (in_latency),
    .board_count       (board_count),
    .board_held        (board_held),
    .group_equal       (group_equal),
    .prev_equal        (prev_equal),
    .cs_valid          (cs_valid),
    .cs_payload        (cs_payload),
    .cs_latency        (cs_latency),
    .cs_fixed_count    (cs_fixed_count),
    .cs_fixed_held     (cs_fixed_held),
    .cs_group_source   (cs_group_source),
    .cs_prev_source    (cs_prev_source),
    .cs_affinity_group (cs_affinity_group),
    .cs_affinity_prev  (cs_affinity_prev),
    .cs_write          (cs_write)
  );

  // ==========================================================================
  // Count stage and scoreboard
  // ==========================================================================

  logic [SLOTS-1:0][1:0]                    cs_class;
  logic [SLOTS-1:0][TAG_W-1:0]              cs_dest;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      cs_class[i] = cs_payload[i][F_CLASS +: 2];
      cs_dest[i]  = cs_payload[i][F_DEST +: TAG_W];
    end
  end

  logic [SLOTS-1:0][COUNT_W-1:0]            op_count;
  logic [SLOTS-1:0]                         op_held;
  logic [SLOTS-1:0][1:0]                    op_hold_src;
  logic [SLOTS-1:0][SLOTS-1:0]              op_pref;
  logic [SLOTS-1:0]                         write_valid;
  logic [SLOTS-1:0][TAG_W-1:0]              write_tag;
  logic [SLOTS-1:0][COUNT_W-1:0]            write_count;
  logic [SLOTS-1:0]                         write_held;

  top_count u_count (
    .clk               (clk),
    .cs_class          (cs_class),
    .cs_dest           (cs_dest),
    .cs_latency        (cs_latency),
    .cs_fixed_count    (cs_fixed_count),
    .cs_fixed_held     (cs_fixed_held),
    .cs_group_source   (cs_group_source),
    .cs_prev_source    (cs_prev_source),
    .cs_affinity_group (cs_affinity_group),
    .cs_affinity_prev  (cs_affinity_prev),
    .cs_write          (cs_write),
    .op_count          (op_count),
    .op_held           (op_held),
    .op_hold_src       (op_hold_src),
    .op_pref           (op_pref),
    .write_valid       (write_valid),
    .write_tag         (write_tag),
    .write_count       (write_count),
    .write_held        (write_held)
  );

  logic [TILES-1:0]                         wake_issue_valid;
  logic [TAG_W*TILES-1:0]                   wake_issue_tag;
  logic [CMPL_TAGS-1:0]                     wake_cmpl_valid;
  logic [TAG_W*CMPL_TAGS-1:0]               wake_cmpl_tag;
  logic [TILES-1:0]                         tile_issued;
  logic [CMPL_TAGS-1:0]                     cmpl_pin_valid;
  logic [TAG_W*CMPL_TAGS-1:0]               cmpl_pin_tag;
  logic [TILES-1:0]                         tile_wake_valid;
  logic [TAG_W*TILES-1:0]                   tile_wake_tag;

  top_scoreboard u_scoreboard (
    .clk         (clk),
    .rst         (core_reset),
    .read_upper  (read_upper),
    .read_lower  (read_lower),
    .read_count  (board_count),
    .read_held   (board_held),
    .write_valid (write_valid),
    .write_tag   (write_tag),
    .write_count (write_count),
    .write_held  (write_held),
    .clear_valid ({cmpl_pin_valid, tile_wake_valid}),
    .clear_tag   ({cmpl_pin_tag, tile_wake_tag})
  );

  // ==========================================================================
  // Steer stage and broadcast
  // ==========================================================================

  logic [TILES-1:0]                         ctrl_disable;
  logic [RANK_W-1:0]                        ctrl_full;
  logic [RANK_W-1:0]                        ctrl_leave;

  logic [SLOTS-1:0]                         place_valid;
  logic [SLOTS-1:0][2:0]                    place_tile;
  logic [SLOTS-1:0][PAYLOAD_W-1:0]          place_payload;
  logic [SLOTS-1:0][COUNT_W-1:0]            place_count;
  logic [SLOTS-1:0]                         place_held;
  logic [SLOTS-1:0][1:0]                    place_hold_src;
  logic [3:0]                               place_total;
  logic [TILES-1:0][RANK_W-1:0]             occupancy;

  top_steer u_steer (
    .clk              (clk),
    .rst              (core_reset),
    .group_valid      (cs_valid),
    .group_payload    (cs_payload),
    .group_count      (op_count),
    .group_held       (op_held),
    .group_hold_src   (op_hold_src),
    .group_pref       (op_pref),
    .ctrl_disable     (ctrl_disable),
    .ctrl_full        (ctrl_full),
    .ctrl_leave       (ctrl_leave),
    .tile_issued      (tile_issued),
    .place_valid      (place_valid),
    .place_tile       (place_tile),
    .place_payload    (place_payload),
    .place_count      (place_count),
    .place_held       (place_held),
    .place_hold_src   (place_hold_src),
    .place_total      (place_total),
    .occupancy        (occupancy)
  );

  // Broadcast copies: column A (tiles 0 and 1), column B (2 and 3) and the
  // west column (4 to 7)
  localparam int COLUMNS = 3;

  logic [COLUMNS-1:0][SLOTS-1:0]            grp_valid;
  logic [COLUMNS-1:0][3*SLOTS-1:0]          grp_tile;
  logic [COLUMNS-1:0][PAYLOAD_W*SLOTS-1:0]  grp_op;
  logic [COLUMNS-1:0][COUNT_W*SLOTS-1:0]    grp_count;
  logic [COLUMNS-1:0][SLOTS-1:0]            grp_held;
  logic [COLUMNS-1:0][2*SLOTS-1:0]          grp_hold_src;

  top_broadcast #(
    .COLUMNS (COLUMNS)
  ) u_broadcast (
    .clk            (clk),
    .rst            (core_reset),
    .place_valid    (place_valid),
    .place_tile     (place_tile),
    .place_payload  (place_payload),
    .place_count    (place_count),
    .place_held     (place_held),
    .place_hold_src (place_hold_src),
    .grp_valid      (grp_valid),
    .grp_tile       (grp_tile),
    .grp_op         (grp_op),
    .grp_count      (grp_count),
    .grp_held       (grp_held),
    .grp_hold_src   (grp_hold_src)
  );

  top_credit u_credit (
    .clk         (clk),
    .rst         (core_reset),
    .place_total (place_total),
    .disp_credit (disp_credit)
  );

  // ==========================================================================
  // Wakeup distribution
  // ==========================================================================

  logic [TILES-1:0][TILES-1:0]              copy_issue_valid;
  logic [TILES-1:0][TAG_W*TILES-1:0]        copy_issue_tag;
  logic [TILES-1:0][CMPL_TAGS-1:0]          copy_cmpl_valid;
  logic [TILES-1:0][TAG_W*CMPL_TAGS-1:0]    copy_cmpl_tag;

  top_wake_dist u_wake_dist (
    .clk              (clk),
    .rst              (core_reset),
    .cmpl_valid       (cmpl_valid),
    .cmpl_tag         (cmpl_tag),
    .tile_issue_valid (issue_valid),
    .tile_wake_valid  (tile_wake_valid),
    .tile_wake_tag    (tile_wake_tag),
    .wake_issue_valid (wake_issue_valid),
    .wake_issue_tag   (wake_issue_tag),
    .wake_cmpl_valid  (wake_cmpl_valid),
    .wake_cmpl_tag    (wake_cmpl_tag),
    .issued           (tile_issued),
    .pin_valid        (cmpl_pin_valid),
    .pin_tag          (cmpl_pin_tag),
    .copy_issue_valid (copy_issue_valid),
    .copy_issue_tag   (copy_issue_tag),
    .copy_cmpl_valid  (copy_cmpl_valid),
    .copy_cmpl_tag    (copy_cmpl_tag)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  top_ctrl u_ctrl (
    .rst             (core_reset),
    .axi_clk         (axi_clk),
    .axi_rst         (axi_reset),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .occupancy       (occupancy),
    .ctrl_disable    (ctrl_disable),
    .ctrl_full       (ctrl_full),
    .ctrl_leave      (ctrl_leave)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  sched_tile u_tile0 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd0),
    .grp_valid        (grp_valid[0]),
    .grp_tile         (grp_tile[0]),
    .grp_op           (grp_op[0]),
    .grp_count        (grp_count[0]),
    .grp_held         (grp_held[0]),
    .grp_hold_src     (grp_hold_src[0]),
    .wake_issue_valid (copy_issue_valid[0]),
    .wake_issue_tag   (copy_issue_tag[0]),
    .wake_cmpl_valid  (copy_cmpl_valid[0]),
    .wake_cmpl_tag    (copy_cmpl_tag[0]),
    .issue_valid      (issue_valid[0]),
    .issue_op         (issue_op[PAYLOAD_W*0 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[0]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*0 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*0 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*0 +: SCAN_TILE])
  );

  sched_tile u_tile1 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd1),
    .grp_valid        (grp_valid[0]),
    .grp_tile         (grp_tile[0]),
    .grp_op           (grp_op[0]),
    .grp_count        (grp_count[0]),
    .grp_held         (grp_held[0]),
    .grp_hold_src     (grp_hold_src[0]),
    .wake_issue_valid (copy_issue_valid[1]),
    .wake_issue_tag   (copy_issue_tag[1]),
    .wake_cmpl_valid  (copy_cmpl_valid[1]),
    .wake_cmpl_tag    (copy_cmpl_tag[1]),
    .issue_valid      (issue_valid[1]),
    .issue_op         (issue_op[PAYLOAD_W*1 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[1]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*1 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*1 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*1 +: SCAN_TILE])
  );

  sched_tile u_tile2 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd2),
    .grp_valid        (grp_valid[1]),
    .grp_tile         (grp_tile[1]),
    .grp_op           (grp_op[1]),
    .grp_count        (grp_count[1]),
    .grp_held         (grp_held[1]),
    .grp_hold_src     (grp_hold_src[1]),
    .wake_issue_valid (copy_issue_valid[2]),
    .wake_issue_tag   (copy_issue_tag[2]),
    .wake_cmpl_valid  (copy_cmpl_valid[2]),
    .wake_cmpl_tag    (copy_cmpl_tag[2]),
    .issue_valid      (issue_valid[2]),
    .issue_op         (issue_op[PAYLOAD_W*2 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[2]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*2 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*2 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*2 +: SCAN_TILE])
  );

  sched_tile u_tile3 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd3),
    .grp_valid        (grp_valid[1]),
    .grp_tile         (grp_tile[1]),
    .grp_op           (grp_op[1]),
    .grp_count        (grp_count[1]),
    .grp_held         (grp_held[1]),
    .grp_hold_src     (grp_hold_src[1]),
    .wake_issue_valid (copy_issue_valid[3]),
    .wake_issue_tag   (copy_issue_tag[3]),
    .wake_cmpl_valid  (copy_cmpl_valid[3]),
    .wake_cmpl_tag    (copy_cmpl_tag[3]),
    .issue_valid      (issue_valid[3]),
    .issue_op         (issue_op[PAYLOAD_W*3 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[3]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*3 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*3 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*3 +: SCAN_TILE])
  );

  sched_tile u_tile4 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd4),
    .grp_valid        (grp_valid[2]),
    .grp_tile         (grp_tile[2]),
    .grp_op           (grp_op[2]),
    .grp_count        (grp_count[2]),
    .grp_held         (grp_held[2]),
    .grp_hold_src     (grp_hold_src[2]),
    .wake_issue_valid (copy_issue_valid[4]),
    .wake_issue_tag   (copy_issue_tag[4]),
    .wake_cmpl_valid  (copy_cmpl_valid[4]),
    .wake_cmpl_tag    (copy_cmpl_tag[4]),
    .issue_valid      (issue_valid[4]),
    .issue_op         (issue_op[PAYLOAD_W*4 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[4]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*4 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*4 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*4 +: SCAN_TILE])
  );

  sched_tile u_tile5 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd5),
    .grp_valid        (grp_valid[2]),
    .grp_tile         (grp_tile[2]),
    .grp_op           (grp_op[2]),
    .grp_count        (grp_count[2]),
    .grp_held         (grp_held[2]),
    .grp_hold_src     (grp_hold_src[2]),
    .wake_issue_valid (copy_issue_valid[5]),
    .wake_issue_tag   (copy_issue_tag[5]),
    .wake_cmpl_valid  (copy_cmpl_valid[5]),
    .wake_cmpl_tag    (copy_cmpl_tag[5]),
    .issue_valid      (issue_valid[5]),
    .issue_op         (issue_op[PAYLOAD_W*5 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[5]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*5 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*5 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*5 +: SCAN_TILE])
  );

  sched_tile u_tile6 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd6),
    .grp_valid        (grp_valid[2]),
    .grp_tile         (grp_tile[2]),
    .grp_op           (grp_op[2]),
    .grp_count        (grp_count[2]),
    .grp_held         (grp_held[2]),
    .grp_hold_src     (grp_hold_src[2]),
    .wake_issue_valid (copy_issue_valid[6]),
    .wake_issue_tag   (copy_issue_tag[6]),
    .wake_cmpl_valid  (copy_cmpl_valid[6]),
    .wake_cmpl_tag    (copy_cmpl_tag[6]),
    .issue_valid      (issue_valid[6]),
    .issue_op         (issue_op[PAYLOAD_W*6 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[6]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*6 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*6 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*6 +: SCAN_TILE])
  );

  sched_tile u_tile7 (
    .clk              (clk),
    .rst_in           (core_reset),
    .tile_id          (3'd7),
    .grp_valid        (grp_valid[2]),
    .grp_tile         (grp_tile[2]),
    .grp_op           (grp_op[2]),
    .grp_count        (grp_count[2]),
    .grp_held         (grp_held[2]),
    .grp_hold_src     (grp_hold_src[2]),
    .wake_issue_valid (copy_issue_valid[7]),
    .wake_issue_tag   (copy_issue_tag[7]),
    .wake_cmpl_valid  (copy_cmpl_valid[7]),
    .wake_cmpl_tag    (copy_cmpl_tag[7]),
    .issue_valid      (issue_valid[7]),
    .issue_op         (issue_op[PAYLOAD_W*7 +: PAYLOAD_W]),
    .issue_wake_valid (tile_wake_valid[7]),
    .issue_wake_tag   (tile_wake_tag[TAG_W*7 +: TAG_W]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SCAN_TILE*7 +: SCAN_TILE]),
    .scan_out         (scan_out[SCAN_TILE*7 +: SCAN_TILE])
  );

endmodule
