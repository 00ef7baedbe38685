// ============================================================================
// top_resolve.sv : producer match and count-stage register
// ============================================================================

module top_resolve
  import sched_pkg::*;
#(
  parameter int SOURCES = 3,
  parameter int THERM_W = (1 << COUNT_W) - 1
) (
  input  logic                                       clk,
  input  logic                                       rst,

  input  logic [SLOTS-1:0]                           in_valid,
  input  logic [SLOTS-1:0][PAYLOAD_W-1:0]            in_payload,
  input  logic [SLOTS-1:0][COUNT_W-1:0]              in_latency,
  input  logic [SLOTS*SOURCES-1:0][COUNT_W-1:0]      board_count,
  input  logic [SLOTS*SOURCES-1:0]                   board_held,
  input  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]   group_equal,
  input  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]   prev_equal,

  output logic [SLOTS-1:0]                           cs_valid,
  output logic [SLOTS-1:0][PAYLOAD_W-1:0]            cs_payload,
  output logic [SLOTS-1:0][COUNT_W-1:0]              cs_latency,
  output logic [SLOTS-1:0][THERM_W-1:0]              cs_fixed_count,
  output logic [SLOTS-1:0][SOURCES-1:0]              cs_fixed_held,
  output logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]   cs_group_source,
  output logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]   cs_prev_source,
  output logic [SLOTS-1:0][SLOTS-1:0]                cs_affinity_group,
  output logic [SLOTS-1:0][SLOTS-1:0]                cs_affinity_prev,
  output logic [SLOTS-1:0]                           cs_write
);

  // ==========================================================================
  // Op fields
  // ==========================================================================

  logic [SLOTS-1:0]                        writer;
  logic [SLOTS-1:0][TAG_W-1:0]             dest;
  logic [SLOTS-1:0]                        single;
  logic [SLOTS-1:0]                        prev_writer;
  logic [SLOTS-1:0]                        prev_single;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      writer[i]      = in_valid[i] & in_payload[i][F_DEST_VALID];
      dest[i]        = in_payload[i][F_DEST +: TAG_W];
      single[i]      = (in_payload[i][F_CLASS +: 2] != CLASS_MUL) && (in_payload[i][F_CLASS +: 2] != CLASS_LOAD);
      prev_writer[i] = cs_valid[i] & cs_payload[i][F_DEST_VALID];
      prev_single[i] = (cs_payload[i][F_CLASS +: 2] != CLASS_MUL) && (cs_payload[i][F_CLASS +: 2] != CLASS_LOAD);
    end
  end

  // ==========================================================================
  // Producer match
  // ==========================================================================

  logic [SLOTS-1:0][THERM_W-1:0]            fixed_count;
  logic [SLOTS-1:0][SOURCES-1:0]            fixed_held;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] group_source;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] prev_source;
  logic [SLOTS-1:0][SLOTS-1:0]              affinity_group;
  logic [SLOTS-1:0][SLOTS-1:0]              affinity_prev;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic affinity_found;

      fixed_count[i]    = '0;
      affinity_found    = 1'b0;
      affinity_group[i] = '0;
      affinity_prev[i]  = '0;

      for (int s = 0; s < SOURCES; s++) begin
        logic [TAG_W-1:0]   tag;
        logic               live;
        logic [SLOTS-1:0]   group_match;
        logic [SLOTS-1:0]   group_hit;
        logic [SLOTS-1:0]   prev_match;
        logic [SLOTS-1:0]   prev_hit;
        logic               younger;
        logic               long_hit;
        logic [COUNT_W-1:0] long_latency;
        logic [COUNT_W-1:0] value;
        logic               aged;

        tag  = in_payload[i][F_SRC0 + TAG_W*s +: TAG_W];
        live = in_valid[i] & in_payload[i][F_SRC_VALID + s];

        // Youngest older writer in the group
        for (int j = 0; j < SLOTS; j++) begin
          group_match[j] = writer[j] && group_equal[i][s][j];
        end
        younger = 1'b0;
        for (int j = SLOTS - 1; j >= 0; j--) begin
          group_hit[j] = live & group_match[j] & ~younger;
          younger      = younger | group_match[j];
        end

        // Youngest writer of the previous group
        for (int k = 0; k < SLOTS; k++) begin
          prev_match[k] = prev_writer[k] && prev_equal[i][s][k];
        end
        younger = |group_match;
        for (int k = SLOTS - 1; k >= 0; k--) begin
          prev_hit[k] = live & prev_match[k] & ~younger;
          younger     = younger | prev_match[k];
        end

        // A long-latency producer in the group gives its latency, held
        long_hit     = |(group_hit & ~single);
        long_latency = '0;
        for (int j = 0; j < SLOTS; j++) begin
          long_latency = long_latency | ({COUNT_W{group_hit[j]}} & in_latency[j]);
        end

        group_source[i][s] = group_hit & single;
        prev_source[i][s]  = prev_hit;

        // A scoreboard value is used a cycle after it is read, one lower
        aged = 1'b0;
        if (long_hit) begin
          value            = long_latency;
          fixed_held[i][s] = 1'b1;
        end else if (live && !(|group_match) && !(|prev_match)) begin
          value            = board_count[SOURCES*i+s];
          aged             = 1'b1;
          fixed_held[i][s] = board_held[SOURCES*i+s];
        end else begin
          value            = '0;
          fixed_held[i][s] = 1'b0;
        end

        for (int n = 0; n < THERM_W; n++) begin
          fixed_count[i][n] = fixed_count[i][n] | (aged ? value > COUNT_W'(n + 1) : value > COUNT_W'(n));
        end

        // Affinity: lowest source fed by a single-cycle producer
        if (!affinity_found && |(group_hit & single)) begin
          affinity_found    = 1'b1;
          affinity_group[i] = group_hit & single;
        end else if (!affinity_found && |(prev_hit & prev_single)) begin
          affinity_found    = 1'b1;
          affinity_prev[i]  = prev_hit & prev_single;
        end
      end
    end
  end

  // Youngest writer of each tag updates the scoreboard
  logic [SLOTS-1:0] last_writer;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic overwritten;

      overwritten = 1'b0;
      for (int j = i + 1; j < SLOTS; j++) begin
        overwritten = overwritten | (writer[j] && dest[j] == dest[i]);
      end
      last_writer[i] = writer[i] & ~overwritten;
    end
  end

  // ==========================================================================
  // Count-stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cs_valid <= '0;
      cs_write <= '0;
    end else begin
      cs_valid <= in_valid;
      cs_write <= last_writer;
    end
  end

  // Op data is qualified by cs_valid, so it takes no reset
  always_ff @(posedge clk) begin
    cs_payload        <= in_payload;
    cs_latency        <= in_latency;
    cs_fixed_count    <= fixed_count;
    cs_fixed_held     <= fixed_held;
    cs_group_source   <= group_source;
    cs_prev_source    <= prev_source;
    cs_affinity_group <= affinity_group;
    cs_affinity_prev  <= affinity_prev;
  end

endmodule
