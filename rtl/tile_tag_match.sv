// ============================================================================
// tile_tag_match.sv : tag compare against the wakeup tags
// ============================================================================

module tile_tag_match
  import sched_pkg::*;
#(
  parameter int WAKE_TAGS = 1 + TILES + CMPL_TAGS
) (
  input  logic [TAG_W-1:0]                tag,
  input  logic [WAKE_TAGS-1:0]            wake_valid,
  input  logic [WAKE_TAGS-1:0][TAG_W-1:0] wake_tag,
  output logic                            hit
);

  logic [WAKE_TAGS-1:0] equal;

  always_comb begin
    for (int i = 0; i < WAKE_TAGS; i++) begin
      equal[i] = wake_valid[i] && (wake_tag[i] == tag);
    end
  end

  assign hit = |equal;

endmodule
