// ============================================================================
// top_broadcast.sv : broadcast register copies by tile column
// ============================================================================

module top_broadcast
  import sched_pkg::*;
#(
  parameter int COLUMNS = 3
) (
  input  logic                                          clk,
  input  logic                                          rst,

  input  logic [SLOTS-1:0]                              place_valid,
  input  logic [SLOTS-1:0][2:0]                         place_tile,
  input  logic [SLOTS-1:0][PAYLOAD_W-1:0]               place_payload,
  input  logic [SLOTS-1:0][COUNT_W-1:0]                 place_count,
  input  logic [SLOTS-1:0]                              place_held,
  input  logic [SLOTS-1:0][1:0]                         place_hold_src,

  output logic [COLUMNS-1:0][SLOTS-1:0]                 grp_valid,
  output logic [COLUMNS-1:0][3*SLOTS-1:0]               grp_tile,
  output logic [COLUMNS-1:0][PAYLOAD_W*SLOTS-1:0]       grp_op,
  output logic [COLUMNS-1:0][COUNT_W*SLOTS-1:0]         grp_count,
  output logic [COLUMNS-1:0][SLOTS-1:0]                 grp_held,
  output logic [COLUMNS-1:0][2*SLOTS-1:0]               grp_hold_src
);

  // Each tile column has its own copy, placed among its tiles, because one
  // register could not reach the far tiles' grp_ pins within their budget.
  // Synthesis keeps the copies apart.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_copy
    logic [SLOTS-1:0]           valid_q;
    logic [3*SLOTS-1:0]         tile_q;
    logic [PAYLOAD_W*SLOTS-1:0] op_q;
    logic [COUNT_W*SLOTS-1:0]   count_q;
    logic [SLOTS-1:0]           held_q;
    logic [2*SLOTS-1:0]         hold_src_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= place_valid;
      end
    end

    // Tiles read a slot only while its grp_valid bit is set
    always_ff @(posedge clk) begin
      tile_q     <= place_tile;
      op_q       <= place_payload;
      count_q    <= place_count;
      held_q     <= place_held;
      hold_src_q <= place_hold_src;
    end

    assign grp_valid[c]    = valid_q;
    assign grp_tile[c]     = tile_q;
    assign grp_op[c]       = op_q;
    assign grp_count[c]    = count_q;
    assign grp_held[c]     = held_q;
    assign grp_hold_src[c] = hold_src_q;
  end

endmodule
