// ============================================================================
// tile_source_check.sv : ready-table read and wakeup match per source
// ============================================================================

module tile_source_check
  import sched_pkg::*;
#(
  parameter int WAKE_TAGS = 1 + TILES + CMPL_TAGS
) (
  input  logic [2:0][TAG_W-1:0]           source_tag,
  input  logic [(1 << TAG_W)-1:0]         ready_table,
  input  logic [WAKE_TAGS-1:0]            wake_valid,
  input  logic [WAKE_TAGS-1:0][TAG_W-1:0] wake_tag,
  output logic [2:0]                      table_bit,
  output logic [2:0]                      hit
);

  localparam int HALF  = TAG_W / 2;
  localparam int GROUP = 1 << HALF;

  for (genvar k = 0; k < 3; k++) begin : g_source
    logic [GROUP-1:0] high;
    logic [GROUP-1:0] low;
    logic [GROUP-1:0] row;

    // Table read by row and column
    always_comb begin
      for (int n = 0; n < GROUP; n++) begin
        high[n] = source_tag[k][TAG_W-1:HALF] == HALF'(n);
        low[n]  = source_tag[k][HALF-1:0] == HALF'(n);
      end
      for (int n = 0; n < GROUP; n++) begin
        row[n] = |(ready_table[GROUP*n +: GROUP] & low);
      end
    end

    assign table_bit[k] = |(row & high);

    tile_tag_match #(
      .WAKE_TAGS (WAKE_TAGS)
    ) u_match (
      .tag        (source_tag[k]),
      .wake_valid (wake_valid),
      .wake_tag   (wake_tag),
      .hit        (hit[k])
    );
  end

endmodule
