// ============================================================================
// top_scoreboard.sv : per-tag count and held scoreboard
// ============================================================================

module top_scoreboard
  import sched_pkg::*;
#(
  parameter int READS  = 3 * SLOTS,
  parameter int WRITES = SLOTS,
  parameter int CLEARS = TILES + CMPL_TAGS
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [READS-1:0][TAG_W-1:0]     read_tag,
  output logic [READS-1:0][COUNT_W-1:0]   read_count,
  output logic [READS-1:0]                read_held,

  input  logic [WRITES-1:0]               write_valid,
  input  logic [WRITES-1:0][TAG_W-1:0]    write_tag,
  input  logic [WRITES-1:0][COUNT_W-1:0]  write_count,
  input  logic [WRITES-1:0]               write_held,

  input  logic [CLEARS-1:0]               clear_valid,
  input  logic [CLEARS-1:0][TAG_W-1:0]    clear_tag
);

  localparam int TAGS  = 1 << TAG_W;
  localparam int HALF  = TAG_W / 2;
  localparam int GROUP = 1 << HALF;

  logic [TAGS-1:0][COUNT_W-1:0] count_q;
  logic [TAGS-1:0]              held_q;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // Each tag is split into two one-hot halves, so an entry is chosen by a
  // two-level AND-OR instead of a deep mux tree.
  for (genvar p = 0; p < READS; p++) begin : g_read
    logic [GROUP-1:0]                upper;
    logic [GROUP-1:0]                lower;
    logic [GROUP-1:0][COUNT_W-1:0]   group_count;
    logic [GROUP-1:0]                group_held;

    assign upper = GROUP'(1) << read_tag[p][TAG_W-1:HALF];
    assign lower = GROUP'(1) << read_tag[p][HALF-1:0];

    for (genvar g = 0; g < GROUP; g++) begin : g_group
      always_comb begin
        group_count[g] = '0;
        group_held[g]  = 1'b0;
        for (int e = 0; e < GROUP; e++) begin
          group_count[g] = group_count[g] | ({COUNT_W{lower[e]}} & count_q[GROUP*g+e]);
          group_held[g]  = group_held[g] | (lower[e] & held_q[GROUP*g+e]);
        end
      end
    end

    always_comb begin
      read_count[p] = '0;
      read_held[p]  = 1'b0;
      for (int g = 0; g < GROUP; g++) begin
        read_count[p] = read_count[p] | ({COUNT_W{upper[g]}} & group_count[g]);
        read_held[p]  = read_held[p] | (upper[g] & group_held[g]);
      end
    end
  end

  // ==========================================================================
  // Update
  // ==========================================================================

  // Tag decode
  logic [WRITES-1:0][TAGS-1:0] write_hit;
  logic [CLEARS-1:0][TAGS-1:0] clear_hit;

  always_comb begin
    for (int w = 0; w < WRITES; w++) begin
      write_hit[w] = write_valid[w] ? (TAGS'(1) << write_tag[w]) : '0;
    end
    for (int c = 0; c < CLEARS; c++) begin
      clear_hit[c] = clear_valid[c] ? (TAGS'(1) << clear_tag[c]) : '0;
    end
  end

  // Write, then clear, then count down
  for (genvar r = 0; r < TAGS; r++) begin : g_entry
    logic               written;
    logic               cleared;
    logic [COUNT_W-1:0] new_count;
    logic               new_held;

    // At most one writer per tag, so the write data is a plain AND-OR
    always_comb begin
      written   = 1'b0;
      new_count = '0;
      new_held  = 1'b0;
      for (int w = 0; w < WRITES; w++) begin
        written   = written | write_hit[w][r];
        new_count = new_count | ({COUNT_W{write_hit[w][r]}} & write_count[w]);
        new_held  = new_held | (write_hit[w][r] & write_held[w]);
      end
      cleared = 1'b0;
      for (int c = 0; c < CLEARS; c++) begin
        cleared = cleared | clear_hit[c][r];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[r] <= '0;
        held_q[r]  <= 1'b0;
      end else if (written) begin
        count_q[r] <= new_count;
        held_q[r]  <= new_held;
      end else if (cleared) begin
        count_q[r] <= '0;
        held_q[r]  <= 1'b0;
      end else if (count_q[r] != '0) begin
        count_q[r] <= count_q[r] - COUNT_W'(1);
      end
    end
  end

endmodule
