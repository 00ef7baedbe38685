// ============================================================================
// top_count.sv : count stage with in-group count chain
// ============================================================================

module top_count
  import sched_pkg::*;
#(
  parameter int SOURCES = 3,
  parameter int THERM_W = (1 << COUNT_W) - 1
) (
  input  logic                                       clk,
  input  logic                                       rst,

  input  logic [SLOTS-1:0][1:0]                      cs_class,
  input  logic [SLOTS-1:0][TAG_W-1:0]                cs_dest,
  input  logic [SLOTS-1:0][COUNT_W-1:0]              cs_latency,
  input  logic [SLOTS-1:0][THERM_W-1:0]              cs_fixed_count,
  input  logic [SLOTS-1:0][SOURCES-1:0]              cs_fixed_held,
  input  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]   cs_group_source,
  input  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]   cs_prev_source,
  input  logic [SLOTS-1:0][SLOTS-1:0]                cs_affinity_group,
  input  logic [SLOTS-1:0][SLOTS-1:0]                cs_affinity_prev,
  input  logic [SLOTS-1:0]                           cs_write,

  output logic [SLOTS-1:0][COUNT_W-1:0]              op_count,
  output logic [SLOTS-1:0]                           op_held,
  output logic [SLOTS-1:0][1:0]                      op_hold_src,
  output logic [SLOTS-1:0]                           op_pref_valid,
  output logic [SLOTS-1:0][2:0]                      op_pref_index,

  output logic [SLOTS-1:0]                           write_valid,
  output logic [SLOTS-1:0][TAG_W-1:0]                write_tag,
  output logic [SLOTS-1:0][COUNT_W-1:0]              write_count,
  output logic [SLOTS-1:0]                           write_held
);

  // ==========================================================================
  // Thermometer helpers
  // ==========================================================================

  // Counts run as thermometer codes, so a max is an OR and +1 is a shift
  function automatic logic [THERM_W-1:0] therm_inc(input logic [THERM_W-2:0] value);
    return {value, 1'b1};
  endfunction

  function automatic logic [THERM_W-1:0] therm_from(input logic [COUNT_W-1:0] value);
    logic [THERM_W-1:0] code;
    for (int n = 0; n < THERM_W; n++) begin
      code[n] = value > COUNT_W'(n);
    end
    return code;
  endfunction

  function automatic logic [COUNT_W-1:0] therm_to(input logic [THERM_W-1:0] code);
    logic [COUNT_W-1:0] value;
    value = '0;
    for (int b = 0; b < COUNT_W; b++) begin
      for (int n = 0; n < THERM_W; n++) begin
        // Bit b is set over every run of 2**b values that starts at an odd multiple
        if (((n + 1) >> b) % 2 == 1 && ((n + 1) % (1 << b)) == 0) begin
          if (n + (1 << b) < THERM_W) begin
            value[b] = value[b] | (code[n] & ~code[n + (1 << b)]);
          end else begin
            value[b] = value[b] | code[n];
          end
        end
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Previous group record
  // ==========================================================================

  logic [SLOTS-1:0][THERM_W-1:0] prev_count_q;
  logic [SLOTS-1:0]              prev_held_q;

  // ==========================================================================
  // Count chain
  // ==========================================================================

  logic [SLOTS-1:0][THERM_W-1:0] op_count_therm;
  logic [SLOTS-1:0][SLOTS-1:0]   op_pref;
  logic [SLOTS-1:0][THERM_W-1:0] dest_count;
  logic [SLOTS-1:0]              dest_held;

  always_comb begin
    logic [SLOTS-1:0]              single;
    logic [SLOTS-1:0][THERM_W-1:0] count;
    logic [SLOTS-1:0]              held;
    logic [SLOTS-1:0][SLOTS-1:0]   pref;

    held = '0;
    for (int i = 0; i < SLOTS; i++) begin
      logic [SOURCES-1:0] source_held;
      logic [SLOTS-1:0]   group_any;
      logic [SLOTS-1:0]   prev_any;

      single[i] = (cs_class[i] != CLASS_MUL) && (cs_class[i] != CLASS_LOAD);

      group_any = '0;
      prev_any  = '0;
      for (int s = 0; s < SOURCES; s++) begin
        group_any = group_any | cs_group_source[i][s];
        prev_any  = prev_any | cs_prev_source[i][s];
      end

      // Count
      count[i] = cs_fixed_count[i];
      for (int k = 0; k < SLOTS; k++) begin
        count[i] = count[i] | ({THERM_W{prev_any[k]}} & prev_count_q[k]);
      end
      for (int j = 0; j < i; j++) begin
        count[i] = count[i] | ({THERM_W{group_any[j]}} & therm_inc(count[j][THERM_W-2:0]));
      end

      // Held and hold source
      for (int s = 0; s < SOURCES; s++) begin
        source_held[s] = cs_fixed_held[i][s];
        for (int k = 0; k < SLOTS; k++) begin
          source_held[s] = source_held[s] | (cs_prev_source[i][s][k] & prev_held_q[k]);
        end
        for (int j = 0; j < i; j++) begin
          source_held[s] = source_held[s] | (cs_group_source[i][s][j] & held[j]);
        end
      end
      held[i] = |source_held;
      if (source_held[0]) begin
        op_hold_src[i] = 2'd0;
      end else if (source_held[1]) begin
        op_hold_src[i] = 2'd1;
      end else if (source_held[2]) begin
        op_hold_src[i] = 2'd2;
      end else begin
        op_hold_src[i] = 2'd0;
      end

      // Values left for readers of the destination
      if (single[i]) begin
        dest_count[i] = therm_inc(count[i][THERM_W-2:0]);
        dest_held[i]  = held[i];
      end else begin
        dest_count[i] = therm_from(cs_latency[i]);
        dest_held[i]  = 1'b1;
      end

      // Preferred tile follows the in-group chain back to its root
      pref[i] = cs_affinity_prev[i];
      for (int j = 0; j < i; j++) begin
        pref[i] = pref[i] | ({SLOTS{cs_affinity_group[i][j]}} & pref[j]);
      end
    end

    op_count_therm = count;
    op_held        = held;
    op_pref        = pref;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      op_count[i]      = therm_to(op_count_therm[i]);
      op_pref_valid[i] = |op_pref[i];
      op_pref_index[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        op_pref_index[i] = op_pref_index[i] | ({3{op_pref[i][k]}} & 3'(k));
      end

      write_valid[i] = cs_write[i];
      write_tag[i]   = cs_dest[i];
      write_count[i] = therm_to(dest_count[i]);
      write_held[i]  = dest_held[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_count_q <= '0;
      prev_held_q  <= '0;
    end else begin
      prev_count_q <= dest_count;
      prev_held_q  <= dest_held;
    end
  end

endmodule
