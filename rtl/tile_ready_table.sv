// ============================================================================
// tile_ready_table.sv : one ready bit per tag
// ============================================================================

module tile_ready_table
  import sched_pkg::*;
#(
  parameter int WAKE_TAGS = 1 + TILES + CMPL_TAGS
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [WAKE_TAGS-1:0]            wake_valid,
  input  logic [WAKE_TAGS-1:0][TAG_W-1:0] wake_tag,
  input  logic [SLOTS-1:0]                clear_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]     clear_tag,
  output logic [(1 << TAG_W)-1:0]         ready_table
);

  localparam int TAGS  = 1 << TAG_W;
  localparam int HALF  = TAG_W / 2;
  localparam int GROUP = 1 << HALF;

  logic [GROUP-1:0][WAKE_TAGS-1:0] set_high;
  logic [GROUP-1:0][WAKE_TAGS-1:0] set_low;
  logic [GROUP-1:0][SLOTS-1:0]     clear_high;
  logic [GROUP-1:0][SLOTS-1:0]     clear_low;
  logic [TAGS-1:0]                 set;
  logic [TAGS-1:0]                 clear;

  // Nibble predecode
  always_comb begin
    for (int n = 0; n < GROUP; n++) begin
      for (int i = 0; i < WAKE_TAGS; i++) begin
        set_high[n][i] = wake_valid[i] && wake_tag[i][TAG_W-1:HALF] == HALF'(n);
        set_low[n][i]  = wake_tag[i][HALF-1:0] == HALF'(n);
      end
      for (int i = 0; i < SLOTS; i++) begin
        clear_high[n][i] = clear_valid[i] && clear_tag[i][TAG_W-1:HALF] == HALF'(n);
        clear_low[n][i]  = clear_tag[i][HALF-1:0] == HALF'(n);
      end
    end
  end

  // Tag decodes
  for (genvar r = 0; r < TAGS; r++) begin : g_tag
    assign set[r]   = |(set_high[r / GROUP] & set_low[r % GROUP]);
    assign clear[r] = |(clear_high[r / GROUP] & clear_low[r % GROUP]);
  end

  // Set, then clear
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_table <= '1;
    end else begin
      ready_table <= (ready_table | set) & ~clear;
    end
  end

endmodule
