// ============================================================================
// top_broadcast.sv : broadcast register driving every tile
// ============================================================================

module top_broadcast
  import sched_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [SLOTS-1:0]                place_valid,
  input  logic [SLOTS-1:0][2:0]           place_tile,
  input  logic [SLOTS-1:0][PAYLOAD_W-1:0] place_payload,
  input  logic [SLOTS-1:0][COUNT_W-1:0]   place_count,
  input  logic [SLOTS-1:0]                place_held,
  input  logic [SLOTS-1:0][1:0]           place_hold_src,

  output logic [SLOTS-1:0]                grp_valid,
  output logic [3*SLOTS-1:0]              grp_tile,
  output logic [PAYLOAD_W*SLOTS-1:0]      grp_op,
  output logic [COUNT_W*SLOTS-1:0]        grp_count,
  output logic [SLOTS-1:0]                grp_held,
  output logic [2*SLOTS-1:0]              grp_hold_src
);

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= '0;
    end else begin
      grp_valid <= place_valid;
    end
  end

  // Tiles read a slot only while its grp_valid bit is set
  always_ff @(posedge clk) begin
    grp_tile     <= place_tile;
    grp_op       <= place_payload;
    grp_count    <= place_count;
    grp_held     <= place_held;
    grp_hold_src <= place_hold_src;
  end

endmodule
