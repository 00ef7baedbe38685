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
  input  logic [(1 << (TAG_W / 2))-1:0]   hold_row,
  input  logic [(1 << (TAG_W / 2))-1:0]   hold_low,
  input  logic                            hold_set,
  input  logic                            hold_clear,
  input  logic [(1 << TAG_W)-1:0]         ready_table,
  input  logic [WAKE_TAGS-1:0]            wake_valid,
  input  logic [WAKE_TAGS-1:0][TAG_W-1:0] wake_tag,
  output logic [2:0]                      ready,
  output logic [COUNT_W-1:0]              count_out,
  output logic                            held_out,
  output logic                            wake_release,
  output logic [1:0]                      target
);

  logic [2:0] table_bit;
  logic [2:0] hit;
  logic       hold_ready;
  logic       hold_hit;
  logic       released;
  logic [1:0] segment;

  tile_source_check #(
    .WAKE_TAGS (WAKE_TAGS)
  ) u_check (
    .source_tag  (source_tag),
    .ready_table (ready_table),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .table_bit   (table_bit),
    .hit         (hit)
  );

  assign ready = ~source_valid | table_bit | hit;

  // Hold source bit of the ready table, completed from the pick cycle
  assign hold_ready = ((|(hold_row & hold_low)) | hold_set) & ~hold_clear;

  // Hold source match
  always_comb begin
    case (hold_src)
      2'd1:    hold_hit = hit[1];
      2'd2:    hold_hit = hit[2];
      default: hold_hit = hit[0];
    endcase
  end

  // Target segment
  // Only the ready-table bit releases the op here. A wakeup match in the
  // same cycle clears the stored held bit and count but leaves the target
  // alone, because the wakeup tags arrive too late for placement.
  assign released = held && hold_ready;
  assign segment  = (count >= COUNT_W'(6)) ? 2'd3 : count[2:1];

  always_comb begin
    if (released) begin
      target = 2'd0;
    end else if (held && segment == 2'd0) begin
      target = 2'd1;
    end else begin
      target = segment;
    end
  end

  // Stored count and held bit
  assign held_out     = held && !hold_ready;
  assign count_out    = released ? '0 : count;
  assign wake_release = held_out && hold_hit;

endmodule
