// ============================================================================
// sched_pkg.sv : scheduler sizes and op field positions
// ============================================================================

package sched_pkg;

  // Sizes
  parameter int ENTRIES    = 6;
  parameter int TILES      = 8;
  parameter int SLOTS      = 8;
  parameter int CMPL_TAGS  = 4;
  parameter int TAG_W      = 8;
  parameter int COUNT_W    = 4;
  parameter int PAYLOAD_W  = 104;
  parameter int OP_W       = 112;
  parameter int CREDITS    = 48;
  parameter int ADMISSION  = 4 * ENTRIES - 3;
  parameter int RANK_W     = $clog2(ADMISSION + 1);
  parameter int SCAN_TILE  = 4;
  parameter int SCAN_TOP   = 45;

  // Op fields
  parameter int F_DEST       = 0;
  parameter int F_SRC0       = 8;
  parameter int F_SRC1       = 16;
  parameter int F_SRC2       = 24;
  parameter int F_DEST_VALID = 32;
  parameter int F_SRC_VALID  = 33;
  parameter int F_CLASS      = 36;
  parameter int F_LATENCY    = 104;

  // Op classes
  parameter logic [1:0] CLASS_INT    = 2'd0;
  parameter logic [1:0] CLASS_MUL    = 2'd1;
  parameter logic [1:0] CLASS_LOAD   = 2'd2;
  parameter logic [1:0] CLASS_BRANCH = 2'd3;

endpackage
