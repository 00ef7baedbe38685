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
  output logic [SLOTS-1:0][SLOTS-1:0]                op_pref,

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
  // In-group links
  // ==========================================================================

  // The count chain is evaluated as paths rather than step by step. Path
  // matrices come from the registered links only, so the counts themselves
  // pass through just one shift and one wide OR.
  logic [SLOTS-1:0]                        single;
  logic [SLOTS-1:0][SLOTS-1:0]             link;
  logic [SLOTS-1:0][SLOTS-1:0][SLOTS-1:0]  path;
  logic [SLOTS-1:0][SLOTS-1:0]             reach;
  logic [SLOTS-1:0][SLOTS-1:0]             root;

  // Producers are always older, which keeps every matrix strictly lower
  logic [SLOTS-1:0][SLOTS-1:0]             older;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      older[i] = (SLOTS'(1) << i) - SLOTS'(1);
    end
  end

  function automatic logic [SLOTS-1:0][SLOTS-1:0] product(input logic [SLOTS-1:0][SLOTS-1:0] left,
                                                          input logic [SLOTS-1:0][SLOTS-1:0] right);
    logic [SLOTS-1:0][SLOTS-1:0] result;
    for (int i = 0; i < SLOTS; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        result[i][k] = 1'b0;
        for (int j = 0; j < SLOTS; j++) begin
          result[i][k] = result[i][k] | (left[i][j] & right[j][k]);
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    logic [SLOTS-1:0][SLOTS-1:0] closure;

    for (int i = 0; i < SLOTS; i++) begin
      single[i] = (cs_class[i] != CLASS_MUL) && (cs_class[i] != CLASS_LOAD);
      link[i]   = '0;
      for (int s = 0; s < SOURCES; s++) begin
        link[i] = link[i] | (cs_group_source[i][s] & older[i]);
      end
    end

    // path[d][i][k]: op k reaches op i over exactly d links
    for (int i = 0; i < SLOTS; i++) begin
      path[0][i] = SLOTS'(1) << i;
    end
    path[1] = link;
    path[2] = product(link, link);
    path[3] = product(path[2], link);
    path[4] = product(path[2], path[2]);
    path[5] = product(path[4], link);
    path[6] = product(path[4], path[2]);
    path[7] = product(path[4], path[3]);

    reach = '0;
    for (int d = 0; d < SLOTS; d++) begin
      reach = reach | path[d];
    end

    // Affinity roots by repeated squaring of the reflexive link matrix
    for (int i = 0; i < SLOTS; i++) begin
      closure[i] = (cs_affinity_group[i] & older[i]) | (SLOTS'(1) << i);
    end
    closure = product(closure, closure);
    closure = product(closure, closure);
    closure = product(closure, closure);
    root    = closure;
  end

  // ==========================================================================
  // Counts and holds
  // ==========================================================================

  logic [SLOTS-1:0][THERM_W-1:0] op_count_therm;
  logic [SLOTS-1:0][THERM_W-1:0] dest_count;
  logic [SLOTS-1:0]              dest_held;
  logic [SLOTS-1:0][THERM_W-1:0] next_count;

  always_comb begin
    logic [SLOTS-1:0][THERM_W-1:0]              base_count;
    logic [SLOTS-1:0][SOURCES-1:0]              base_source_held;
    logic [SLOTS-1:0]                           base_held;
    logic [SLOTS-1:0][THERM_W-1:0]              count;
    logic [SLOTS-1:0]                           held;

    // Values that do not come through an in-group single-cycle producer
    for (int i = 0; i < SLOTS; i++) begin
      base_count[i] = cs_fixed_count[i];
      for (int s = 0; s < SOURCES; s++) begin
        base_source_held[i][s] = cs_fixed_held[i][s];
        for (int k = 0; k < SLOTS; k++) begin
          base_count[i]          = base_count[i] | ({THERM_W{cs_prev_source[i][s][k]}} & prev_count_q[k]);
          base_source_held[i][s] = base_source_held[i][s] | (cs_prev_source[i][s][k] & prev_held_q[k]);
        end
      end
      base_held[i] = |base_source_held[i];
    end

    // Each link adds one to the count, so d links shift in d ones
    for (int i = 0; i < SLOTS; i++) begin
      count[i] = '0;
      held[i]  = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        held[i] = held[i] | (reach[i][k] & base_held[k]);
        for (int d = 0; d < SLOTS; d++) begin
          count[i] = count[i] | ({THERM_W{path[d][i][k]}} & ((base_count[k] << d) | ((THERM_W'(1) << d) - THERM_W'(1))));
        end
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      logic [SOURCES-1:0] source_held;

      for (int s = 0; s < SOURCES; s++) begin
        source_held[s] = base_source_held[i][s] | |(cs_group_source[i][s] & older[i] & held);
      end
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

      // Preferred tile of the affinity root
      op_pref[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        op_pref[i] = op_pref[i] | ({SLOTS{root[i][k]}} & cs_affinity_prev[k]);
      end
    end

    op_count_therm = count;
    op_held        = held;
  end

  // Readers in later groups reach this stage a cycle or more later, so the
  // previous-group record and the scoreboard take the count one lower
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      next_count[i] = dest_count[i] >> 1;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      op_count[i]      = therm_to(op_count_therm[i]);
      write_valid[i] = cs_write[i];
      write_tag[i]   = cs_dest[i];
      write_count[i] = therm_to(next_count[i]);
      write_held[i]  = dest_held[i];
    end
  end

  // Read only through a previous-group match, which needs a valid op
  always_ff @(posedge clk) begin
    prev_count_q <= next_count;
    prev_held_q  <= dest_held;
  end

endmodule
