// ============================================================================
// tile_arrival.sv : hold check and target segment of a picked op
// ============================================================================

module tile_arrival
  import sched_pkg::*;
#(
  parameter int WAKE_TAGS = 1 + TILES + CMPL_TAGS
) (
  input  logic [2:0][TAG_W-1:0]           source_tag,
  input  logic [2:0]                      source_valid,
  input  logic [COUNT_W-1:0]              count,
  input  logic                            held,
  input  logic [1:0]                      hold_src,
  input  logic [(1 << TAG_W)-1:0]         ready_table,
  input  logic [WAKE_TAGS-1:0]            wake_valid,
  input  logic [WAKE_TAGS-1:0][TAG_W-1:0] wake_tag,
  output logic [2:0]                      ready,
  output logic [COUNT_W-1:0]              count_out,
  output logic                            held_out,
  output logic                            released,
  output logic [1:0]                      target
);

  logic [2:0] seen;
  logic       hold_seen;
  logic [1:0] segment;

  tile_source_check #(
    .WAKE_TAGS (WAKE_TAGS)
  ) u_check (
    .source_tag  (source_tag),
    .ready_table (ready_table),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .seen        (seen)
  );

  assign ready = ~source_valid | seen;

  // Hold check
  always_comb begin
    case (hold_src)
      2'd0:    hold_seen = seen[0];
      2'd1:    hold_seen = seen[1];
      2'd2:    hold_seen = seen[2];
      default: hold_seen = 1'b0;
    endcase
  end

  assign released  = held && hold_seen;
  assign count_out = released ? '0 : count;
  assign held_out  = held && !released;

  // Target segment while still held
  // A released op always targets segment 0. The target is given for the
  // unreleased case only, so placement can start before the late wakeup
  // match has settled.
  assign segment = (count >= COUNT_W'(6)) ? 2'd3 : count[2:1];
  assign target  = (held && segment == 2'd0) ? 2'd1 : segment;

endmodule
