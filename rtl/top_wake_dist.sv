// ============================================================================
// top_wake_dist.sv : completion pin and wakeup distribution registers
// ============================================================================

module top_wake_dist
  import sched_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic [CMPL_TAGS-1:0]           cmpl_valid,
  input  logic [TAG_W*CMPL_TAGS-1:0]     cmpl_tag,
  input  logic [TILES-1:0]               tile_issue_valid,
  input  logic [TILES-1:0]               tile_wake_valid,
  input  logic [TAG_W*TILES-1:0]         tile_wake_tag,

  output logic [TILES-1:0]               wake_issue_valid,
  output logic [TAG_W*TILES-1:0]         wake_issue_tag,
  output logic [CMPL_TAGS-1:0]           wake_cmpl_valid,
  output logic [TAG_W*CMPL_TAGS-1:0]     wake_cmpl_tag,
  output logic [TILES-1:0]               issued
);

  logic [CMPL_TAGS-1:0]       pin_valid_q;
  logic [TAG_W*CMPL_TAGS-1:0] pin_tag_q;

  // Completion pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= '0;
    end else begin
      pin_valid_q <= cmpl_valid;
    end
  end

  // Distribution register
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_issue_valid <= '0;
      wake_cmpl_valid  <= '0;
      issued           <= '0;
    end else begin
      wake_issue_valid <= tile_wake_valid;
      wake_cmpl_valid  <= pin_valid_q;
      issued           <= tile_issue_valid;
    end
  end

  // Tags are used only under their valid bits
  always_ff @(posedge clk) begin
    pin_tag_q      <= cmpl_tag;
    wake_issue_tag <= tile_wake_tag;
    wake_cmpl_tag  <= pin_tag_q;
  end

endmodule
