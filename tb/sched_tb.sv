// ============================================================================
// sched_tb.sv : self-checking scheduler testbench
// ============================================================================
`timescale 1ns/1ps

module sched_tb;
  import sched_pkg::*;

  localparam int MAXOP = 1 << 17;
  localparam int NONE  = -1;
  localparam int READY = -2;
  localparam int INT   = 0;
  localparam int MUL   = 1;
  localparam int LOAD  = 2;
  localparam int STORE = 3;
  localparam int NEVER = 1 << 30;
  localparam int READY_LIMIT = 8;

  // ==========================================================================
  // Clocks, pins and instances
  // ==========================================================================

  logic clk = 1'b1;
  logic axi_clk = 1'b0;
  int   cyc = 0;

  // axi_clk rises with every other clk edge, set in the same step to avoid a race
  initial forever begin
    #0.5 clk = 1'b0;
    #0.5 clk = 1'b1;
    axi_clk = !axi_clk;
  end

  always @(posedge clk) cyc++;

  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [7:0]   disp_valid = '0;
  logic [895:0] disp_op = '0;
  logic [3:0]   cmpl_valid = '0;
  logic [31:0]  cmpl_tag = '0;

  // Pin values as the bench sets them
  logic         set_rst_n = 1'b0;
  logic         set_axi_rst_n = 1'b0;
  logic [7:0]   set_disp_valid = '0;
  logic [895:0] set_disp_op = '0;
  logic [3:0]   set_cmpl_valid = '0;
  logic [31:0]  set_cmpl_tag = '0;
  logic         set_scan_en = 1'b0;
  logic         set_test_mode = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [44:0]  scan_in = '0;

  logic         awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready, rvalid, rready;
  logic [11:0]  awaddr, araddr;
  logic [31:0]  wdata, rdata;
  logic [3:0]   wstrb;
  logic [1:0]   bresp, rresp;

  logic [3:0]   dut_credit;
  logic [7:0]   dut_issue_valid;
  logic [831:0] dut_issue_op;
  logic [44:0]  dut_scan_out;

  logic [3:0]   ref_credit;
  logic [7:0]   ref_issue_valid;
  logic [831:0] ref_issue_op;
  logic         ref_awready, ref_wready, ref_bvalid, ref_arready, ref_rvalid;
  logic [1:0]   ref_bresp, ref_rresp;
  logic [31:0]  ref_rdata;

  sched_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .disp_valid    (disp_valid),
    .disp_op       (disp_op),
    .disp_credit   (dut_credit),
    .cmpl_valid    (cmpl_valid),
    .cmpl_tag      (cmpl_tag),
    .issue_valid   (dut_issue_valid),
    .issue_op      (dut_issue_op),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  sched_model u_model (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .disp_valid    (disp_valid),
    .disp_op       (disp_op),
    .disp_credit   (ref_credit),
    .cmpl_valid    (cmpl_valid),
    .cmpl_tag      (cmpl_tag),
    .issue_valid   (ref_issue_valid),
    .issue_op      (ref_issue_op),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (ref_awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (ref_wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (ref_bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (ref_bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (ref_arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (ref_rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (ref_rdata),
    .s_axi_rresp   (ref_rresp)
  );

  axi_master u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (awvalid),
    .awready   (awready),
    .awaddr    (awaddr),
    .wvalid    (wvalid),
    .wready    (wready),
    .wdata     (wdata),
    .wstrb     (wstrb),
    .bvalid    (bvalid),
    .bready    (bready),
    .bresp     (bresp),
    .arvalid   (arvalid),
    .arready   (arready),
    .araddr    (araddr),
    .rvalid    (rvalid),
    .rready    (rready),
    .rdata     (rdata),
    .rresp     (rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  int           seed = 1;
  int           limit_cycles = 40000;
  longint       rng = 64'h9E37_79B9_7F4A_7C15;
  bit           compare_on = 1'b0;

  // Op records
  int           next_id = 0;
  int           number_base = 0;
  logic [111:0] op_word [MAXOP];
  int           op_dep [MAXOP][3];
  int           op_prod [MAXOP][3];
  int           op_class [MAXOP];
  bit           op_has_dest [MAXOP];
  int           op_epoch [MAXOP];
  int           op_state [MAXOP];        // 0 created, 1 dispatched, 2 issued
  int           op_disp [MAXOP];
  int           op_issue [MAXOP];
  int           op_tile [MAXOP];
  int           op_cmpl [MAXOP];
  int           op_cmpl_delay [MAXOP];   // -1 holds the completion tag back
  int           op_max_lat [MAXOP];
  int           op_exact_lat [MAXOP];
  int           op_pending_readers [MAXOP];
  int           op_slot [MAXOP];
  int           op_group [MAXOP];
  int           op_want [MAXOP][4];      // tag asked for by sources 0 to 2 and the destination, -1 for any

  // Renamer
  int           tag_owner [256];
  bit           tag_done [256];
  int           tag_wake [256];
  int           tag_readers [256];
  int           tag_reader_head [256];
  int           node_op [3*MAXOP];
  int           node_next [3*MAXOP];
  int           node_count = 0;
  int           alloc_recent = 0;
  int           reuse_next_cycle = 0;
  int           wish_granted = 0;
  int           wish_missed = 0;

  // Sender
  int           grp_fifo [$];
  int           gb [8];
  int           use_delay = 2;
  int           sender_release = 1 << 30;
  longint       recv_total = 0;
  longint       sent_total = 0;
  longint       recv_cum [16];
  int           groups_sent = 0;
  int           group_limit = CREDITS / SLOTS;
  int           group_inflight [$];
  int           group_back [MAXOP];

  // Completions
  int           cm_id [$];
  int           cm_due [$];
  int           cmpl_min = 2;
  int           cmpl_max = 30;

  // Resets
  int           epoch = 0;
  int           flush_until = -1;
  int           core_release = 0;
  bit           scan_window = 1'b0;

  // Counters
  int           issued_total = 0;
  longint       sent_ops = 0;
  bit           win_on = 1'b0;
  int           win_cycles = 0;
  longint       win_issued = 0;
  longint       win_sent = 0;
  int           win_gaps = 0;
  int           win_cmpl_cycles = 0;
  int           storm_links = 0;
  int           storm_crossed = 0;

  // Ready-op latency
  int           latency_next = 0;
  int           latency_count = 0;
  int           latency_worst = 0;
  int           latency_worst_op = -1;
  int           recent_ops [$];

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic int rand_int(input int lo, input int hi);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return lo + int'((rng >> 8) % (longint'(hi) - longint'(lo) + 64'd1));
  endfunction

  function automatic logic [31:0] rand32();
    return 32'(rand_int(0, 32'h3FFF_FFFF)) ^ (32'(rand_int(0, 3)) << 30);
  endfunction

  // Op number in payload bits 61 to 38
  function automatic int number_id(input logic [23:0] number);
    logic [23:0] id = number - 24'(number_base);
    return int'(id);
  endfunction

  bit failed = 1'b0;

  function automatic void fail(input string text);
    if (!failed) $display("BENCH FAIL cycle %0d %s", cyc, text);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic bit is_long(input int cls);
    return cls == MUL || cls == LOAD;
  endfunction

  // ==========================================================================
  // Renamer
  // ==========================================================================

  function automatic void renamer_reset();
    for (int r = 0; r < 256; r++) begin
      tag_owner[r] = -1;
      tag_done[r] = 1'b1;
      tag_wake[r] = -100;
      tag_readers[r] = 0;
      tag_reader_head[r] = -1;
    end
  endfunction

  function automatic bit tag_free(input int r, input int n);
    return tag_done[r] && tag_readers[r] == 0 && tag_wake[r] < n;
  endfunction

  function automatic int free_tags(input int n);
    int count = 0;
    for (int r = 0; r < 256; r++) if (tag_free(r, n)) count++;
    return count;
  endfunction

  function automatic int alloc_tag(input int n);
    int best = -1;
    if (alloc_recent != 0) begin
      for (int r = 0; r < 256; r++)
        if (tag_free(r, n) && (best < 0 || tag_wake[r] > tag_wake[best])) best = r;
      return best;
    end
    for (int k = 0; k < 32; k++) begin
      int r = rand_int(0, 255);
      if (tag_free(r, n)) return r;
    end
    for (int r = 0, start = rand_int(0, 255); r < 256; r++)
      if (tag_free((start + r) % 256, n)) return (start + r) % 256;
    return -1;
  endfunction

  function automatic int ready_tag(input int n);
    for (int k = 0; k < 64; k++) begin
      int r = rand_int(0, 255);
      if (tag_done[r] && tag_wake[r] <= n - 4) return r;
    end
    for (int r = 0; r < 256; r++)
      if (tag_done[r] && tag_wake[r] <= n - 4) return r;
    return -1;
  endfunction

  // Interface specification 4.5, checked from the op records
  function automatic void check_reuse(input int r, input int n);
    int prev = tag_owner[r];
    if (prev >= 0 && op_epoch[prev] == epoch) begin
      if (op_state[prev] != 2 || op_issue[prev] >= n)
        fail($sformatf("R4 tag %0d reused before its producer op %0d issued", r, prev));
      if (is_long(op_class[prev]) && (op_cmpl[prev] < 0 || op_cmpl[prev] >= n))
        fail($sformatf("R4 tag %0d reused before the completion of op %0d", r, prev));
    end
    for (int node = tag_reader_head[r]; node >= 0; node = node_next[node]) begin
      int reader = node_op[node];
      if (op_epoch[reader] == epoch && (op_state[reader] != 2 || op_issue[reader] >= n))
        fail($sformatf("R4 tag %0d reused before its reader op %0d issued", r, reader));
    end
    if (tag_wake[r] == n - 1) reuse_next_cycle++;
  endfunction

  function automatic void add_reader(input int r, input int id);
    node_op[node_count] = id;
    node_next[node_count] = tag_reader_head[r];
    tag_reader_head[r] = node_count;
    node_count++;
  endfunction

  // ==========================================================================
  // Sender, monitor and tests
  // ==========================================================================

  // The bench code sits in a class because Verilator compiles each class method
  // once, where it would inline every task into one huge coroutine.
  class bench;

    // ------------------------------------------------------------------------
    // Dispatch and completion drive
    // ------------------------------------------------------------------------

    static function void dispatch(input int id, input int n);
      logic [111:0] w = op_word[id];
      for (int s = 0; s < 3; s++) begin
        int p = op_dep[id][s];
        int r = -1;
        if (p == READY) begin
          r = op_want[id][s];
          if (r >= 0 && tag_done[r] && tag_wake[r] <= n - 4) begin
            wish_granted++;
          end else begin
            if (r >= 0) wish_missed++;
            r = ready_tag(n);
          end
          if (r < 0) fail("no ready tag");
          tag_readers[r]++;
        end else if (p >= 0) begin
          if (op_state[p] == 0) fail($sformatf("op %0d dispatched before its producer %0d", id, p));
          r = int'(op_word[p][7:0]);
        end
        if (r >= 0) begin
          w[8 + 8*s +: 8] = 8'(r);
          w[F_SRC_VALID + s] = 1'b1;
          op_prod[id][s] = tag_owner[r];
          add_reader(r, id);
        end else begin
          w[8 + 8*s +: 8] = 8'(rand_int(0, 255));
          w[F_SRC_VALID + s] = 1'b0;
        end
      end
      if (op_has_dest[id]) begin
        int r = op_want[id][3];
        if (r >= 0 && tag_free(r, n)) begin
          wish_granted++;
        end else begin
          if (r >= 0) wish_missed++;
          r = alloc_tag(n);
        end
        if (r < 0) fail("renamer has no free tag");
        check_reuse(r, n);
        tag_owner[r] = id;
        tag_done[r] = 1'b0;
        tag_readers[r] = op_pending_readers[id];
        tag_reader_head[r] = -1;
        w[7:0] = 8'(r);
        w[F_DEST_VALID] = 1'b1;
      end else begin
        w[7:0] = 8'(rand_int(0, 255));
        w[F_DEST_VALID] = 1'b0;
      end
      op_word[id] = w;
      op_state[id] = 1;
      op_disp[id] = n;
    endfunction

    static task drive_step();
      automatic int           n = cyc;
      automatic logic [7:0]   valid = '0;
      automatic logic [895:0] ops;
      automatic longint       avail = 0;
      automatic longint       shown = 0;
      automatic logic [3:0]   cv = '0;
      automatic logic [31:0]  ct;

      for (int i = 0; i < 28; i++) ops[32*i +: 32] = rand32();

      // Sender, eight credits per group whatever its size
      if (n > sender_release && n - use_delay >= sender_release)
        avail = recv_cum[(n - use_delay) % 16] - sent_total;
      if (n - 2 >= sender_release)
        shown = recv_cum[(n - 2) % 16] - sent_total;
      if (n > sender_release && grp_fifo.size() >= 8 && group_inflight.size() < group_limit) begin
        automatic int count = 0;
        automatic int tags = 0;
        for (int i = 0; i < 8; i++) begin
          automatic int id = grp_fifo[i];
          if (id >= 0) begin
            count++;
            if (op_has_dest[id]) tags++;
            for (int s = 0; s < 3; s++) if (op_dep[id][s] == READY) tags++;
          end
        end
        if ((count == 0 || avail >= longint'(SLOTS)) && free_tags(n) >= tags) begin
          for (int i = 0; i < 8; i++) begin
            automatic int id = grp_fifo.pop_front();
            if (id >= 0) begin
              dispatch(id, n);
              op_slot[id] = i;
              op_group[id] = groups_sent;
              valid[i] = 1'b1;
              ops[112*i +: 112] = op_word[id];
            end
          end
          if (count > 0) begin
            sent_total += longint'(SLOTS);
            group_back[groups_sent] = -1;
            group_inflight.push_back(groups_sent);
            groups_sent++;
          end
          sent_ops += longint'(count);
          if (win_on) win_sent += longint'(count);
        end
      end

      // Interface specification 4.1, credits shown at least two cycles before the send
      if (valid != '0 && shown < longint'(SLOTS))
        fail($sformatf("CHECK credits: group sent with %0d credits shown two cycles before", shown));
      set_disp_valid = valid;
      set_disp_op = ops;

      // Completion tags, four lanes in a random order
      ct = rand32();
      for (int lane0 = rand_int(0, 3), k = 0; k < 4; k++) begin
        automatic int lane = (lane0 + k) % 4;
        automatic int best = -1;
        for (int j = 0; j < cm_id.size(); j++)
          if (cm_due[j] <= n && (best < 0 || cm_due[j] < cm_due[best])) best = j;
        if (best >= 0) begin
          automatic int id = cm_id[best];
          automatic int r = int'(op_word[id][7:0]);
          cm_id.delete(best);
          cm_due.delete(best);
          cv[lane] = 1'b1;
          ct[8*lane +: 8] = 8'(r);
          op_cmpl[id] = n;
          if (op_epoch[id] == epoch && tag_owner[r] == id) begin
            tag_done[r] = 1'b1;
            tag_wake[r] = n;
          end
        end
      end
      set_cmpl_valid = cv;
      set_cmpl_tag = ct;
    endtask

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    static function void compare(input string port, input logic [831:0] expected,
                                    input logic [831:0] actual);
      if (expected !== actual)
        fail($sformatf("port %s expected %0h actual %0h", port, expected, actual));
    endfunction

    static function void on_issue(input int k, input logic [103:0] payload, input int x);
      int id = number_id(payload[61:38]);
      if (id >= next_id) fail($sformatf("port %0d issued an unknown op %0h", k, payload));
      if (op_epoch[id] != epoch) begin
        if (x > flush_until) fail($sformatf("op %0d from before the core reset issued on port %0d", id, k));
        return;
      end
      if (op_state[id] == 2) fail($sformatf("op %0d issued twice (cycles %0d and %0d)", id, op_issue[id], x));
      if (op_state[id] != 1) fail($sformatf("op %0d issued before it was dispatched", id));
      if (payload !== op_word[id][103:0]) fail($sformatf("op %0d payload changed on port %0d", id, k));
      op_state[id] = 2;
      op_issue[id] = x;
      op_tile[id] = k;
      issued_total++;

      // Producer wakeups
      for (int s = 0; s < 3; s++) begin
        int p = op_prod[id][s];
        if (p >= 0 && op_epoch[p] == epoch) begin
          if (is_long(op_class[p])) begin
            if (op_cmpl[p] < 0 || x < op_cmpl[p] + 2)
              fail($sformatf("op %0d issued on port %0d before the completion of op %0d (tag cycle %0d)",
                             id, k, p, op_cmpl[p]));
          end else begin
            if (op_state[p] != 2 || x < op_issue[p] + ((op_tile[p] == k) ? 1 : 2))
              fail($sformatf("op %0d issued on port %0d too early after op %0d (cycle %0d, port %0d)",
                             id, k, p, op_issue[p], op_tile[p]));
          end
        end
      end

      // Latency
      if (op_exact_lat[id] > 0 && x - op_disp[id] != op_exact_lat[id])
        fail($sformatf("CHECK latency: op %0d issued %0d cycles after dispatch, expected %0d",
                       id, x - op_disp[id], op_exact_lat[id]));
      if (op_max_lat[id] > 0 && x - op_disp[id] > op_max_lat[id])
        fail($sformatf("CHECK R2: ready op %0d issued %0d cycles after dispatch, limit %0d",
                       id, x - op_disp[id], op_max_lat[id]));

      // Renamer bookkeeping
      for (int s = 0; s < 3; s++)
        if (payload[F_SRC_VALID + s]) tag_readers[payload[8 + 8*s +: 8]]--;
      if (payload[F_DEST_VALID]) begin
        if (!is_long(op_class[id])) begin
          tag_done[payload[7:0]] = 1'b1;
          tag_wake[payload[7:0]] = x;
        end else if (op_cmpl_delay[id] >= 0) begin
          cm_id.push_back(id);
          cm_due.push_back(x + ((op_cmpl_delay[id] < 1) ? 1 : op_cmpl_delay[id]));
        end
      end
    endfunction

    // Names the ops behind an issue mismatch before the failure line
    static function void describe_issue();
      for (int k = 0; k < 8; k++) begin
        int model_id = number_id(ref_issue_op[104*k + 38 +: 24]);
        int dut_id = number_id(dut_issue_op[104*k + 38 +: 24]);
        if (ref_issue_valid[k] && model_id < next_id && (!dut_issue_valid[k] || dut_id != model_id))
          begin
            $display("port %0d: model issues op %0d (dispatched %0d, class %0d, word %h)", k, model_id,
                     op_disp[model_id], op_class[model_id], op_word[model_id]);
            for (int s = 0; s < 3; s++) begin
              int p = op_prod[model_id][s];
              if (p >= 0)
                $display("  source %0d: op %0d class %0d dispatched %0d issued %0d on port %0d, completion %0d",
                         s, p, op_class[p], op_disp[p], op_issue[p], op_tile[p], op_cmpl[p]);
            end
          end
        if (dut_issue_valid[k] && dut_id < next_id && (!ref_issue_valid[k] || dut_id != model_id))
          $display("port %0d: RTL issues op %0d (dispatched %0d, class %0d)", k, dut_id, op_disp[dut_id],
                   op_class[dut_id]);
      end
    endfunction

    static task check_step();
      automatic int n = cyc;

      if (u_model.model_error) fail($sformatf("model: %s", u_model.model_error_text));
      if (compare_on && !scan_window) begin
        compare("disp_credit", 832'(ref_credit), 832'(dut_credit));
        if (ref_issue_valid !== dut_issue_valid || ref_issue_op !== dut_issue_op) describe_issue();
        compare("issue_valid", 832'(ref_issue_valid), 832'(dut_issue_valid));
        compare("issue_op", ref_issue_op, dut_issue_op);
        compare("s_axi_awready", 832'(ref_awready), 832'(awready));
        compare("s_axi_wready", 832'(ref_wready), 832'(wready));
        compare("s_axi_bvalid", 832'(ref_bvalid), 832'(bvalid));
        compare("s_axi_bresp", 832'(ref_bresp), 832'(bresp));
        compare("s_axi_arready", 832'(ref_arready), 832'(arready));
        compare("s_axi_rvalid", 832'(ref_rvalid), 832'(rvalid));
        compare($sformatf("s_axi_rdata (read 0x%03h)", u_axi.rd_cur_addr), 832'(ref_rdata), 832'(rdata));
        compare($sformatf("s_axi_rresp (read 0x%03h)", u_axi.rd_cur_addr), 832'(ref_rresp), 832'(rresp));
        if (dut_credit > 4'd8) fail($sformatf("disp_credit %0d above 8", dut_credit));
        for (int k = 0; k < 8; k++)
          if (!dut_issue_valid[k] && dut_issue_op[104*k +: 104] != '0)
            fail($sformatf("issue_op %0d not zero while idle", k));
      end

      // Credits counted by the sender
      if (n < sender_release) begin
        recv_total = 0;
        sent_total = 0;
        group_inflight.delete();
      end else begin
        recv_total += longint'(dut_credit);
      end
      recv_cum[n % 16] = recv_total;

      // Groups leave steering in order, so every return past the initial pool belongs to the oldest group
      if (n >= sender_release && dut_credit != 4'd0 && recv_total > longint'(CREDITS)) begin
        if (group_inflight.size() == 0) fail("CHECK credits: credits returned with no group in flight");
        group_back[group_inflight.pop_front()] = n;
      end

      // Issued ops, once the reset has cleared the issue registers
      if (compare_on && !scan_window)
        for (int k = 0; k < 8; k++)
          if (dut_issue_valid[k]) on_issue(k, dut_issue_op[104*k +: 104], n);

      if (win_on) begin
        win_cycles++;
        win_issued += $countones(dut_issue_valid);
        if (dut_issue_valid != 8'hFF) win_gaps++;
        if (cmpl_valid != 4'h0) win_cmpl_cycles++;
      end
    endtask

    static task tick();
      @(posedge clk);
      #0.1;
    endtask

    static task ticks(input int n);
      repeat (n) tick();
    endtask

    // ------------------------------------------------------------------------
    // Op creation
    // ------------------------------------------------------------------------

    static function int mk_op(input int cls, input int lat = 0, input int d0 = NONE,
                                 input int d1 = NONE, input int d2 = NONE, input bit has_dest = 1'b1);
      int           id = next_id;
      int           deps [3];
      logic [111:0] w;
      if (id >= MAXOP) fail("op table full");
      next_id++;
      deps[0] = d0;
      deps[1] = d1;
      deps[2] = d2;
      w = {8'(lat), 32'(rand32()), 10'(rand_int(0, 1023)), 24'(id + number_base), 2'(cls), 36'd0};
      w[103:72] = rand32();
      op_word[id] = w;
      op_class[id] = cls;
      op_has_dest[id] = has_dest;
      op_epoch[id] = epoch;
      op_state[id] = 0;
      op_disp[id] = -1;
      op_issue[id] = -1;
      op_tile[id] = -1;
      op_cmpl[id] = -1;
      op_cmpl_delay[id] = rand_int(cmpl_min, cmpl_max);
      op_max_lat[id] = 0;
      op_exact_lat[id] = 0;
      op_pending_readers[id] = 0;
      for (int s = 0; s < 4; s++) op_want[id][s] = -1;
      for (int s = 0; s < 3; s++) begin
        int p = deps[s];
        op_dep[id][s] = p;
        op_prod[id][s] = -1;
        if (p >= 0) begin
          if (!op_has_dest[p] || op_epoch[p] != epoch) fail($sformatf("bench reads op %0d without a live value", p));
          if (op_state[p] == 0) begin
            op_pending_readers[p]++;
          end else begin
            if (tag_owner[op_word[p][7:0]] != p) fail($sformatf("bench reads op %0d after its tag was reused", p));
            tag_readers[op_word[p][7:0]]++;
          end
        end
      end
      return id;
    endfunction

    // An op whose value can still be read
    static function bit live(input int p);
      if (p < 0 || op_epoch[p] != epoch || !op_has_dest[p]) return 1'b0;
      return op_state[p] == 0 || tag_owner[op_word[p][7:0]] == p;
    endfunction

    static function void gb_clear();
      for (int i = 0; i < 8; i++) gb[i] = -1;
    endfunction

    static function void gb_push();
      for (int i = 0; i < 8; i++) grp_fifo.push_back(gb[i]);
      gb_clear();
    endfunction

    static function void release_cmpl(input int id, input int delay);
      op_cmpl_delay[id] = delay;
      if (op_state[id] == 2 && op_cmpl[id] < 0) begin
        cm_id.push_back(id);
        cm_due.push_back(cyc + delay);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    static function void flush_bench();
      grp_fifo.delete();
      cm_id.delete();
      cm_due.delete();
      renamer_reset();
    endfunction

    // Holds rst_n low for length cycles; the sender leaves its reset extra cycles after the block
    static task core_reset(input int length = 16, input int extra = 0, input int release_phase = -1);
      set_rst_n = 1'b0;
      epoch++;
      flush_until = cyc + 3;
      sender_release = 1 << 30;
      flush_bench();
      ticks(length);
      while (release_phase >= 0 && int'(axi_clk) != release_phase) tick();
      set_rst_n = 1'b1;
      core_release = cyc + 1;
      sender_release = core_release + extra;
    endtask

    static task axi_reset(input int length = 16, input int release_phase = -1);
      set_axi_rst_n = 1'b0;
      u_axi.flush();
      ticks(length);
      while (release_phase >= 0 && int'(axi_clk) != release_phase) tick();
      set_axi_rst_n = 1'b1;
    endtask

    static task both_reset(input int release_phase);
      set_rst_n = 1'b0;
      set_axi_rst_n = 1'b0;
      u_axi.flush();
      epoch++;
      flush_until = cyc + 3;
      sender_release = 1 << 30;
      flush_bench();
      ticks(6);

      // Outputs are not judged from the rise of scan_en until both resets end. A stitched
      // netlist shifts its chains while scan_en is high, and the 6 cycles of reset left after
      // it falls are short of the 16-cycle minimum of the interface specification (6.2).
      scan_window = 1'b1;
      set_test_mode = 1'b1;
      set_scan_en = 1'b1;
      ticks(4);
      set_test_mode = 1'b0;
      set_scan_en = 1'b0;
      ticks(6);

      while (int'(axi_clk) != release_phase) tick();
      set_rst_n = 1'b1;
      set_axi_rst_n = 1'b1;
      scan_window = 1'b0;
      core_release = cyc + 1;
      sender_release = core_release;
    endtask

    // ------------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------------

    static task axi_wait();
      while (!u_axi.idle()) tick();
      ticks(2);
    endtask

    static task axi_write(input logic [11:0] addr, input logic [31:0] data);
      u_axi.write(addr, data);
      axi_wait();
    endtask

    static task wait_sent();
      while (grp_fifo.size() > 0) tick();
    endtask

    static task wait_issued(input int id);
      int start = cyc;
      while (op_state[id] != 2) begin
        if (cyc - start > 5000) fail($sformatf("op %0d not issued within 5000 cycles", id));
        tick();
      end
    endtask

    static task wait_all_issued(input int ids [$]);
      foreach (ids[k]) wait_issued(ids[k]);
    endtask

    // Credits come back the cycle after the last op of a group is placed
    static task wait_placed(input int id);
      while (op_state[id] == 0 || group_back[op_group[id]] < 0) tick();
    endtask

    static task only_tile(input int t);
      axi_write(12'h000, 32'(8'hFF ^ (8'd1 << t)));
    endtask

    static function int mk_load(input int cls, input int lat);
      int id = mk_op(cls, lat);
      op_cmpl_delay[id] = -1;
      return id;
    endfunction

    static function void push_ops(input int ids [$]);
      for (int k = 0; k < ids.size(); k += 8) begin
        gb_clear();
        for (int i = 0; i < 8 && k + i < ids.size(); i++) gb[i] = ids[k + i];
        gb_push();
      end
    endfunction

    static function int outstanding();
      int count = 0;
      for (int id = 0; id < next_id; id++)
        if (op_epoch[id] == epoch && op_state[id] != 2) count++;
      return count;
    endfunction

    // Every op of the current epoch must issue and every credit come back
    static task drain(input int limit = 3000);
      int start = cyc;
      for (int id = 0; id < next_id; id++)
        if (op_epoch[id] == epoch && is_long(op_class[id]) && op_cmpl_delay[id] < 0)
          release_cmpl(id, rand_int(1, 8));
      while (grp_fifo.size() > 0 || outstanding() > 0) begin
        if (cyc - start > limit) begin
          for (int id = 0; id < next_id; id++)
            if (op_epoch[id] == epoch && op_state[id] != 2)
              fail($sformatf("drain: op %0d (state %0d, dispatched %0d) never issued", id, op_state[id], op_disp[id]));
          fail("drain: ops left in the sender");
        end
        ticks(10);
      end
      ticks(30);
      if (recv_total - sent_total != longint'(CREDITS))
        fail($sformatf("CHECK credits: sender holds %0d credits after drain, expected %0d",
                       recv_total - sent_total, CREDITS));
      $display("CHECK drain: %0d ops issued, %0d credits back at the sender", issued_total, CREDITS);
      check_ready_latency();
    endtask

    static function int wake_cycle(input int p);
      if (is_long(op_class[p])) return (op_cmpl[p] < 0) ? NEVER : op_cmpl[p];
      return (op_state[p] == 2) ? op_issue[p] : NEVER;
    endfunction

    // Ready ops whose group left steering at once and whose tile had room and at most one older
    // ready op must issue within 8 cycles of dispatch. Checked after a drain, when every older op
    // of the tile has issued.
    static function void check_ready_latency();
      for (int id = latency_next; id < next_id; id++) begin
        automatic int d = op_disp[id];
        automatic int x = op_issue[id];
        automatic int k = op_tile[id];
        automatic int waiting = 0;
        automatic int ahead = 0;
        automatic bit covered;

        if (op_epoch[id] != epoch || op_state[id] != 2) continue;
        covered = group_back[op_group[id]] == d + 4;
        for (int s = 0; s < 3; s++)
          if (op_prod[id][s] >= 0 && op_epoch[op_prod[id][s]] == epoch && wake_cycle(op_prod[id][s]) > d - 2)
            covered = 1'b0;
        if (!covered) continue;

        // Older ops of the same tile
        for (int y = 0; y < next_id; y++)
          if (op_epoch[y] == epoch && op_state[y] == 2 && op_tile[y] == k &&
              (op_disp[y] < d || (op_disp[y] == d && op_slot[y] < op_slot[id]))) begin
            if (op_issue[y] > d + 5) waiting++;
            if (op_issue[y] > d + 6 && op_issue[y] < x) ahead++;
          end
        if (waiting >= ENTRIES - 1 || ahead > 1) continue;

        latency_count++;
        if (x - d > latency_worst) begin
          latency_worst = x - d;
          latency_worst_op = id;
        end
        if (x - d > READY_LIMIT)
          fail($sformatf("CHECK ready latency: op %0d dispatched %0d issued %0d on port %0d, limit %0d",
                         id, d, x, k, READY_LIMIT));
      end
      latency_next = next_id;
    endfunction

    static function int pick_live(input int recent [$]);
      for (int k = 0; k < 6; k++) begin
        int p;
        if (recent.size() == 0) return READY;
        p = recent[rand_int(0, recent.size() - 1)];
        if (live(p)) return p;
      end
      return READY;
    endfunction

    // Random traffic: mixed classes, in-group, previous-group and older dependences
    static task random_traffic(input int groups, input int density = 6, input int long_pct = 25);
      for (int g = 0; g < groups; g++) begin
        while (grp_fifo.size() >= 24) tick();
        gb_clear();
        for (int i = 0; i < 8; i++) begin
          if (rand_int(0, 7) < density) begin
            automatic int cls = (rand_int(0, 99) < long_pct) ? rand_int(1, 2) : (rand_int(0, 3) == 0 ? STORE : INT);
            automatic int lat = (rand_int(0, 7) == 0) ? rand_int(16, 255) : rand_int(0, 15);
            automatic int deps [3];
            for (int s = 0; s < 3; s++) begin
              automatic int roll = rand_int(0, 9);
              deps[s] = (roll < 3) ? NONE : (roll < 5) ? READY : pick_live(recent_ops);
            end
            gb[i] = mk_op(cls, lat, deps[0], deps[1], deps[2], rand_int(0, 5) != 0);
            if (op_has_dest[gb[i]]) begin
              recent_ops.push_back(gb[i]);
              if (recent_ops.size() > 24) void'(recent_ops.pop_front());
            end
          end
        end
        gb_push();
        if (rand_int(0, 9) == 0) ticks(rand_int(1, 12));
      end
    endtask

    static task random_axi(input int accesses);
      logic [11:0] addrs [16] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                  12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h001, 12'h006,
                                  12'h030, 12'hFFC};
      for (int k = 0; k < accesses; k++) begin
        while (u_axi.wr_addr_q.size() + u_axi.rd_addr_q.size() > 1) tick();
        case (rand_int(0, 5))
          0: u_axi.read(addrs[rand_int(0, 15)]);
          1: begin
            automatic logic [11:0] a = addrs[rand_int(0, 15)];
            automatic logic [31:0] d = rand32();
            if (a == 12'h000) d[7:0] = d[7:0] & 8'h7F;
            if (a == 12'h004 && d[4:0] < 5'd4) d[4:0] = 5'd4 + {3'd0, d[1:0]};
            u_axi.write(a, d, 4'(rand_int(0, 15)));
          end
          2: begin
            automatic logic [11:0] a = addrs[rand_int(0, 3)];
            u_axi.write(a, (a == 12'h000) ? {24'd0, 8'(rand_int(0, 127))} : 32'(rand_int(2, 31)), 4'hF);
            u_axi.read(a);
          end
          3: for (int t = 0; t < 8; t++) u_axi.read(12'h010 + 12'(4*t));
          default: u_axi.read(addrs[rand_int(0, 11)]);
        endcase
        if (rand_int(0, 3) == 0) ticks(rand_int(1, 10));
      end
    endtask

    static task restore_registers();
      u_axi.write(12'h000, 32'h0);
      u_axi.write(12'h004, 32'(u_axi.FULL_RESET));
      u_axi.write(12'h008, 32'(u_axi.LEAVE_RESET));
      axi_wait();
    endtask

    // ------------------------------------------------------------------------
    // Tile sequences
    // ------------------------------------------------------------------------

    // Every tile waits on sixteen tags, one for each low nibble, while ops whose
    // destinations differ from them in one bit issue from every tile and
    // complete on every lane. A false set in a ready table lets a consumer
    // issue before its load completes.
    static task table_neighbours();
      int waited [16];
      int loads [16];
      int holders [$];
      int spare [$];
      int neighbours [$];
      int consumers [$];
      int ids [$];
      bit taken [256];

      for (int r = 0; r < 256; r++) taken[r] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        waited[k] = 16 * ((5 * k + rand_int(0, 15)) % 16) + k;
        taken[waited[k]] = 1'b1;
      end
      for (int k = 0; k < 16; k++)
        for (int b = 0; b < 8; b++) begin
          automatic int r = waited[k] ^ (1 << b);
          if (!taken[r]) begin
            neighbours.push_back(r);
            taken[r] = 1'b1;
          end
        end

      for (int r = 0; r < 256; r++) if (!taken[r]) spare.push_back(r);

      // Waited loads
      for (int k = 0; k < 16; k++) begin
        loads[k] = mk_load((k % 2 != 0) ? MUL : LOAD, rand_int(2, 15));
        op_want[loads[k]][3] = waited[k];
        ids.push_back(loads[k]);
      end
      push_ops(ids);
      wait_all_issued(ids);

      // Six consumers per tile behind a holder of the same group, so they wait in segment 3
      // and leave the lower segments to the neighbours. Held ops in segment 1 would take its
      // ordinary entries and stop every younger op until the holder completes.
      for (int t = 0; t < 8; t++) begin
        automatic int holder = mk_load(LOAD, 15);
        op_want[holder][3] = spare[t];
        holders.push_back(holder);
        only_tile(t);
        ids = '{holder};
        for (int j = 0; j < 6; j++)
          ids.push_back(mk_op(j % 2 == 0 ? INT : STORE, 0, holder, loads[(2*j + t) % 16],
                              loads[(2*j + 1 + t) % 16], 1'b0));
        push_ops(ids);
        wait_placed(holder);
        ids.delete(0);
        consumers = {consumers, ids};
      end

      // Neighbours from every tile in turn, then on the completion lanes
      for (int u = 0; u <= 8; u++) begin
        if (u < 8) only_tile(u);
        else axi_write(12'h000, 32'h00);
        ids.delete();
        foreach (neighbours[k]) begin
          automatic int x = (u < 8) ? mk_op((k % 4 == 3) ? STORE : INT, 0) : mk_op((k % 2 != 0) ? MUL : LOAD, 2);
          if (u == 8) op_cmpl_delay[x] = rand_int(1, 6);
          op_want[x][3] = neighbours[k];
          ids.push_back(x);
        end
        push_ops(ids);
        wait_all_issued(ids);
      end
      while (cm_id.size() > 0) tick();
      ticks(4);

      // Released consumers read the table as they cross into segment zero
      foreach (holders[t]) release_cmpl(holders[t], 1);
      ticks(40);

      // Late consumers read the table at entry, held by one waited tag
      for (int t = 0; t < 8; t++) begin
        only_tile(t);
        ids.delete();
        for (int j = 0; j < 4; j++)
          ids.push_back(mk_op(INT, 0, loads[(12 + 2*j + t) % 16], loads[(13 + 2*j + t) % 16], NONE, 1'b0));
        push_ops(ids);
        wait_placed(ids[3]);
      end
      axi_write(12'h000, 32'h00);
      ticks(20);

      for (int k = 0; k < 16; k++) begin
        release_cmpl(loads[(7 * k + 3) % 16], 1);
        ticks(rand_int(0, 3));
      end
      wait_all_issued(consumers);
      $display("CHECK ready table: 48 consumers held in the eight tiles while %0d neighbour tags woke",
               neighbours.size());
    endtask

    // Long-latency ops issue from one tile and wake nobody, but their tags pass
    // the distribution register with the valid bit low. Sixteen of them, one
    // for each high nibble, issue from each tile in turn, and every tile then
    // holds a consumer of each at entry until the completions. A ready table
    // that sets a tag from a lane without its valid bit lets a consumer issue
    // early.
    static task issue_lanes();
      for (int s = 0; s < 8; s++) begin
        int loads [16];
        int ids [$];

        only_tile(s);
        for (int h = 0; h < 16; h++) begin
          loads[h] = mk_load((h % 2 != 0) ? MUL : LOAD, rand_int(2, 15));
          op_want[loads[h]][3] = 16 * h + (5 * s + 3 * h) % 16;
          ids.push_back(loads[h]);
        end
        push_ops(ids);
        wait_all_issued(ids);

        for (int c = 0; c < 8; c++) begin
          ids.delete();
          for (int h = 0; h < 16; h++)
            ids.push_back(mk_op((h % 4 == 3) ? STORE : INT, 0, loads[h], NONE, NONE, 1'b0));
          only_tile(c);
          push_ops(ids);
          wait_placed(ids[15]);
        end
        ticks(4);

        foreach (loads[h]) release_cmpl(loads[h], rand_int(1, 4));
        drain();
      end
      axi_write(12'h000, 32'h00);
      $display("CHECK issue lanes: every tile held consumers of 16 long-latency ops from each tile");
    endtask

    // Pick pairs
    // A held second arrival must keep its hold while the hold tag of slot 2
    // wakes in the pick cycle. Released at entry, it would skip its crossing
    // and issue early.
    static task pick_pairs();
      int hits = 0;

      for (int t = 0; t < 8; t++) begin
        automatic int near_load = mk_load(LOAD, 6);
        automatic int far_load = mk_load((t % 2 != 0) ? MUL : LOAD, rand_int(2, 15));
        automatic int near_deps [3] = '{NONE, NONE, NONE};
        automatic int far_deps [3] = '{READY, READY, READY};
        automatic int first, second, d;

        only_tile(t);
        push_ops({near_load, far_load});
        wait_all_issued({near_load, far_load});
        ticks(4);

        // The hold source of either consumer is the source that reads its load
        near_deps[t % 3] = near_load;
        far_deps[(t + 1) % 3] = far_load;
        first = mk_op(INT, 0, near_deps[0], near_deps[1], near_deps[2]);
        second = mk_op(INT, 0, far_deps[0], far_deps[1], far_deps[2], 1'b0);
        gb_clear();
        gb[2] = first;
        gb[3 + t % 5] = second;
        gb_push();

        // A completion tag on the pins in cycle d + 2 is at the tiles in the pick cycle d + 4
        while (op_state[first] == 0) tick();
        d = op_disp[first];
        release_cmpl(near_load, d + 2 - cyc);
        wait_issued(first);
        wait_placed(first);
        if (op_cmpl[near_load] == d + 2 && group_back[op_group[first]] == d + 4) hits++;

        ticks(12);
        release_cmpl(far_load, 1);
        wait_issued(second);
      end
      axi_write(12'h000, 32'h00);
      if (hits != 8) fail($sformatf("pick pairs: %0d of 8 load tags reached the tile in the pick cycle", hits));
      $display("CHECK pick pairs: in every tile a held second arrival stayed held while slot 2's tag woke");
    endtask

    // Groups of ops held by one load are released together, so up to two cross
    // at every boundary per cycle. All but one or two also wait on a second load
    // and stay in segment zero, which lets the ready ones show their crossing
    // cycle. Older ops that leave first open holes, so the second batch takes
    // the lowest entries. The hole count walks the second oldest op over every
    // entry of the segment. Source 0 reads every row of the ready table in turn.
    static task cross_rounds(input int rounds);
      int lats [4] = '{2, 4, 7, 15};

      for (int t = 0; t < 8; t++) begin
        only_tile(t);
        for (int round = 0; round < rounds; round++) begin
          automatic int lat = lats[round % 4];
          automatic int shape = (round / 4) % 6;
          automatic int hole_count = (shape == 5) ? 1 + rand_int(0, 3) : shape;
          automatic int first_size = (shape == 5) ? 1 : rand_int(2, 3);
          automatic int second_size = rand_int(1, 3);
          automatic int probe = (rand_int(0, 3) == 0) ? 3 % (first_size + second_size) : 1;
          automatic int index = 0;
          automatic int block_load = mk_load(MUL, lat);
          automatic int hole_load = mk_load(LOAD, lat);
          automatic int release_loads [2];
          automatic int ids [$];
          automatic int holes [$];

          // Each batch is held by a load of its own group, so both batches count from the
          // full latency and take the same segment
          repeat (hole_count) holes.push_back(mk_op(STORE, 0, hole_load, NONE, NONE, 1'b0));
          for (int batch = 0; batch < 2; batch++) begin
            automatic int batch_ids [$];
            release_loads[batch] = mk_load(LOAD, lat);
            repeat ((batch == 0) ? first_size : second_size) begin
              automatic bit blocked = index != probe && rand_int(0, 5) != 0;
              automatic int x = mk_op(INT, 0, READY, release_loads[batch], blocked ? block_load : READY,
                                      rand_int(0, 1) != 0);
              op_want[x][0] = 16 * (round % 16) + 7;
              if (!blocked) op_want[x][2] = 16 * ((round + 5) % 16) + 7;
              index++;
              batch_ids.push_back(x);
            end
            if (batch == 0) begin
              push_ops({block_load, hole_load, holes, release_loads[0], batch_ids});
              wait_sent();
              ticks(8);
              release_cmpl(hole_load, 1);
              ticks(rand_int(3, 6));
            end else begin
              push_ops({release_loads[1], batch_ids});
              wait_sent();
              ticks(10);
            end
            ids = {ids, batch_ids};
          end

          release_cmpl(release_loads[0], 1);
          release_cmpl(release_loads[1], 1);
          ticks(rand_int(10, 20));
          release_cmpl(block_load, 1);
          wait_all_issued({holes, ids});
        end
      end
      axi_write(12'h000, 32'h00);
      $display("CHECK crossing: %0d rounds of held ops released together in every tile", rounds);
    endtask

    // Three chained groups in one tile give counts of 8 to 15, which arrive in
    // pairs in segment 3 while the steer stage places two ops per cycle. Later
    // groups wait in the steering queue, so their counts run ahead of the chain.
    // Held fillers and ready ops ahead of the chain move it across the entries.
    static task count_chains();
      for (int variant = 0; variant < 12; variant++)
        for (int t = 0; t < 8; t++) begin
          automatic int filler_load = mk_load(LOAD, 15);
          automatic int chain [$];
          automatic int fillers [$];
          automatic int prev = READY;

          only_tile(t);
          gb_clear();
          gb[0] = filler_load;
          for (int f = 0; f < variant % 4; f++) begin
            gb[f + 1] = mk_op(STORE, 0, filler_load, NONE, NONE, 1'b0);
            fillers.push_back(gb[f + 1]);
          end
          gb_push();
          if (fillers.size() > 0) wait_placed(fillers[0]);
          repeat (variant / 4) chain.push_back(mk_op(INT, 0, READY));
          for (int i = 0; i < 24; i++) begin
            automatic int x = mk_op(INT, 0, prev, (t % 2 == 1 && i % 5 == 4) ? READY : NONE);
            chain.push_back(x);
            prev = x;
          end
          push_ops(chain);
          ticks(30);
          release_cmpl(filler_load, 1);
          wait_all_issued(chain);
          wait_all_issued(fillers);
        end
      axi_write(12'h000, 32'h00);
      $display("CHECK counts: 96 chains of 24 ops with counts up to 15, one tile at a time");
    endtask

    // A full threshold of 1 lets a tile hold one op at a time, so each op of a
    // chain enters alone and ready, still carrying the count of its group. With
    // counts of 4 to 7 it crosses through the kept entries, and a crossing one
    // cycle early or late shows at the issue port.
    static task lone_chains();
      axi_write(12'h004, 32'd1);
      for (int t = 0; t < 8; t++) begin
        automatic int chain [$];
        automatic int prev = READY;

        only_tile(t);
        for (int i = 0; i < 8; i++) begin
          automatic int x = mk_op(INT, 0, prev);
          chain.push_back(x);
          prev = x;
        end
        push_ops(chain);
        wait_all_issued(chain);
      end
      restore_registers();
      $display("CHECK lone chains: eight chains of 8 ops entering one at a time, counts up to 7");
    endtask

    // ------------------------------------------------------------------------
    // Chain storms
    // ------------------------------------------------------------------------

    static function void window_clear();
      win_cycles = 0;
      win_issued = 0;
      win_sent = 0;
      win_gaps = 0;
      win_cmpl_cycles = 0;
    endfunction

    // Opens the window settle cycles after the first op is sent and returns its end
    static function int window_step(input int first, input int settle, input int window, input int win_end);
      if (win_end < 0 && op_state[first] != 0 && cyc >= op_disp[first] + settle) begin
        win_on = 1'b1;
        return cyc + window;
      end
      if (win_end >= 0 && cyc >= win_end) win_on = 1'b0;
      return win_end;
    endfunction

    // Full groups of single-cycle ops in which slot i reads slot i of the group
    // distance groups back. With inner set, slot i also reads slot i - 1 of its
    // own group in about one case in four. Ops sent inside the window must issue
    // exactly seven cycles after dispatch to count as on time.
    static task chain_storm(input int distance, input bit inner, input int settle, input int window,
                            output real rate, output int late, output int fastest, output int slowest);
      int last [3][8];
      int first = next_id;
      int win_end = -1;
      int win_start = -1;
      int g = 0;

      window_clear();
      while (win_end < 0 || win_on) begin
        if (grp_fifo.size() < 16) begin
          gb_clear();
          for (int i = 0; i < 8; i++) begin
            automatic int link = (g >= distance) ? last[g % distance][i] : READY;
            automatic int own = (inner && i > 0 && rand_int(0, 3) == 0) ? gb[i-1] : NONE;
            gb[i] = mk_op((rand_int(0, 3) == 0) ? STORE : INT, 0, link, own);
          end
          for (int i = 0; i < 8; i++) last[g % distance][i] = gb[i];
          gb_push();
          g++;
        end else begin
          tick();
        end
        win_end = window_step(first, settle, window, win_end);
        if (win_on && win_start < 0) win_start = cyc;
      end
      rate = real'(win_issued) / real'(win_cycles);
      drain();

      late = 0;
      fastest = NEVER;
      slowest = 0;
      storm_links = 0;
      storm_crossed = 0;
      for (int id = first; id < next_id; id++)
        if (op_disp[id] >= win_start && op_disp[id] < win_end) begin
          automatic int lat = op_issue[id] - op_disp[id];
          if (lat != 7) late++;
          if (lat < fastest) fastest = lat;
          if (lat > slowest) slowest = lat;
          for (int s = 0; s < 2; s++)
            if (op_prod[id][s] >= first) begin
              storm_links++;
              if (op_tile[op_prod[id][s]] != op_tile[id]) storm_crossed++;
            end
        end
    endtask

    // One op per group in slot 0, each reading the op before. Every link must
    // issue the cycle after its producer, which holds only while the chain stays
    // in its tile.
    static task lone_chain();
      int first = next_id;
      int prev = READY;
      int win_end = -1;
      int win_start = -1;
      int slow = 0;
      int moves = 0;
      int links = 0;
      real rate;

      window_clear();
      while (win_end < 0 || win_on) begin
        if (grp_fifo.size() < 16) begin
          gb_clear();
          gb[0] = mk_op(INT, 0, prev);
          prev = gb[0];
          gb_push();
        end else begin
          tick();
        end
        win_end = window_step(first, 50, 1000, win_end);
        if (win_on && win_start < 0) win_start = cyc;
      end
      rate = real'(win_issued) / real'(win_cycles);
      drain();

      for (int id = first + 1; id < next_id; id++)
        if (op_issue[id] >= win_start && op_issue[id] < win_end) begin
          links++;
          if (op_issue[id] != op_issue[id-1] + 1) slow++;
          if (op_tile[id] != op_tile[id-1]) moves++;
        end
      $display("CHECK lone chain: %0.3f ops per cycle over %0d cycles, %0d of %0d links later than the next cycle, %0d tile changes",
               rate, win_cycles, slow, links, moves);
      if (win_issued != longint'(win_cycles) || slow > 0)
        fail($sformatf("lone chain issued %0.3f ops per cycle, %0d links late", rate, slow));
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    static task test_workload();
      int setup_load [8];
      int chain [3][8];
      int occ_min = 99, occ_max = 0;
      int start_cycle;
      real rate [3];
      real lowest;
      int late, fastest, slowest;
      string fault = "";
      int first_storm;

      // Power runs (+power_storm) take the storm with full tiles alone
      first_storm = $test$plusargs("power_storm") ? 3 : 1;

      // Chain storms one and two groups apart, each from reset values
      for (int distance = first_storm; distance <= 2; distance++) begin
        chain_storm(distance, 1'b0, 300, 3000, rate[distance-1], late, fastest, slowest);
        $display("CHECK storm %0d apart: %0.3f ops per cycle over %0d cycles, %0d ops sent",
                 distance, rate[distance-1], win_cycles, win_sent);
        $display("CHECK storm %0d apart: dispatch to issue %0d to %0d cycles, %0d ops of the window not at 7, %0d of %0d links across tiles",
                 distance, fastest, slowest, late, storm_crossed, storm_links);
        if (fault == "" && rate[distance-1] < 8.0)
          fault = $sformatf("storm %0d apart issued %0.3f ops per cycle", distance, rate[distance-1]);
        if (fault == "" && late > 0)
          fault = $sformatf("storm %0d apart: %0d ops not issued 7 cycles after dispatch", distance, late);
        core_reset(16);
        ticks(14);
      end
      window_clear();

      // Every tile: one load whose tag is held back and 15 ops waiting on it
      gb_clear();
      for (int i = 0; i < 8; i++) begin
        setup_load[i] = mk_op(LOAD, 15);
        op_cmpl_delay[setup_load[i]] = -1;
        gb[i] = setup_load[i];
      end
      gb_push();
      for (int g = 0; g < 15; g++) begin
        for (int i = 0; i < 8; i++) gb[i] = mk_op(STORE, 0, setup_load[(i + g) % 8], NONE, NONE, 1'b0);
        gb_push();
      end
      wait_sent();
      for (int i = 0; i < 8; i++) wait_issued(setup_load[i]);
      ticks(12);

      // Chain storm: slot k of a group reads slot k of the group three back
      for (int g = 0; g < 1300; g++) begin
        while (grp_fifo.size() >= 16) tick();
        gb_clear();
        for (int k = 0; k < 4; k++)
          gb[k] = mk_op(INT, 0, (g >= 3) ? chain[g % 3][k] : READY, READY);
        for (int k = 4; k < 8; k++) begin
          gb[k] = mk_op((k == 5) ? MUL : LOAD, rand_int(4, 15), (g >= 3) ? chain[g % 3][k - 4] : READY);
          op_cmpl_delay[gb[k]] = rand_int(4, 9);
        end
        for (int k = 0; k < 4; k++) chain[g % 3][k] = gb[k];
        gb_push();

        if (g == 100) begin
          win_on = 1'b1;
          start_cycle = cyc;
        end
        if (win_on && u_axi.idle())
          for (int t = 0; t < 8; t++) u_axi.read(12'h010 + 12'(4*t));
        while (u_axi.log_addr.size() > 0) begin
          automatic int v = int'(u_axi.log_data.pop_front());
          void'(u_axi.log_addr.pop_front());
          void'(u_axi.log_resp.pop_front());
          if (win_on) begin
            if (v < occ_min) occ_min = v;
            if (v > occ_max) occ_max = v;
          end
        end
        if (win_on && cyc - start_cycle >= 1000) win_on = 1'b0;
      end
      win_on = 1'b0;

      $display("CHECK R3 credit loop: %0d ops sent in %0d cycles with a registering sender", win_sent, win_cycles);
      $display("CHECK workload: %0d cycles without all eight ports issuing, completion tags in %0d of %0d cycles",
               win_gaps, win_cmpl_cycles, win_cycles);
      $display("CHECK workload: occupancy reads between %0d and %0d", occ_min, occ_max);
      rate[2] = real'(win_issued) / real'(win_cycles);
      $display("CHECK storm 3 apart: %0.3f ops per cycle over %0d cycles", rate[2], win_cycles);

      // The figure is the slowest storm
      lowest = rate[2];
      for (int k = first_storm - 1; k < 2; k++) if (rate[k] < lowest) lowest = rate[k];
      $display("FIGURE issue_rate %0.3f", lowest);
      if (win_cycles < 1000) fail("workload window too short");
      if (occ_min < ADMISSION - 1) fail($sformatf("workload tiles not full, occupancy %0d", occ_min));
      if (win_sent != 8 * win_cycles) fail("R3 sender did not sustain eight ops per cycle");
      if (fault == "" && rate[2] < 8.0) fault = $sformatf("storm 3 apart issued %0.3f ops per cycle", rate[2]);
      drain();
      if (fault != "") fail(fault);
    endtask

    static task test_mixed();
      int x, y, p, c, burst_last;
      int chain [6];
      int loads [8];
      real rate;
      int late, fastest, slowest;

      // Storm one group apart with in-group links, from reset values, measured only
      chain_storm(1, 1'b1, 300, 3000, rate, late, fastest, slowest);
      $display("CHECK mix: %0.3f ops per cycle over %0d cycles, dispatch to issue %0d to %0d cycles, %0d of %0d links across tiles",
               rate, win_cycles, fastest, slowest, storm_crossed, storm_links);

      // Ready op into an idle block
      gb_clear();
      x = mk_op(INT, 0, READY);
      op_exact_lat[x] = 7;
      gb[3] = x;
      gb_push();
      wait_issued(x);
      $display("CHECK latency: ready op issued %0d cycles after dispatch (limit 8)", op_issue[x] - op_disp[x]);
      ticks(10);

      // R5: single-cycle chain in tile 0 behind a burst of ready ops
      axi_write(12'h000, 32'hFE);
      for (int g = 0; g < 6; g++) begin
        gb_clear();
        gb[0] = mk_op(INT, 0, READY);
        gb[1] = mk_op(INT, 0, READY);
        burst_last = gb[1];
        gb_push();
      end
      for (int i = 0; i < 6; i++) begin
        gb_clear();
        chain[i] = mk_op(INT, 0, (i == 0) ? burst_last : chain[i-1]);
        gb[0] = chain[i];
        gb_push();
      end
      wait_issued(chain[5]);
      for (int i = 1; i < 6; i++)
        if (op_issue[chain[i]] != op_issue[chain[i-1]] + 1 || op_tile[chain[i]] != op_tile[chain[0]])
          fail($sformatf("R5 chain op %0d issued in cycle %0d port %0d after cycle %0d port %0d", i,
                         op_issue[chain[i]], op_tile[chain[i]], op_issue[chain[i-1]], op_tile[chain[i-1]]));
      $display("CHECK R5 chain: cycles %0d to %0d consecutive on port %0d", op_issue[chain[0]],
               op_issue[chain[5]], op_tile[chain[0]]);

      // R16: dependent in tile 3 of a producer in tile 2
      axi_write(12'h000, 32'hFB);
      for (int g = 0; g < 8; g++) begin
        gb_clear();
        gb[0] = mk_op(INT, 0, READY);
        gb[1] = mk_op(INT, 0, READY);
        gb_push();
      end
      gb_clear();
      p = mk_op(INT, 0, READY);
      gb[0] = p;
      gb_push();
      wait_sent();
      axi_write(12'h000, 32'hF7);
      gb_clear();
      c = mk_op(INT, 0, p);
      gb[0] = c;
      gb_push();
      wait_issued(c);
      if (op_tile[p] != 2 || op_tile[c] != 3 || op_issue[c] != op_issue[p] + 2)
        fail($sformatf("R16 dependent issued in cycle %0d port %0d, producer cycle %0d port %0d",
                       op_issue[c], op_tile[c], op_issue[p], op_tile[p]));
      $display("CHECK R16 cross-tile: producer cycle %0d port 2, dependent cycle %0d port 3", op_issue[p], op_issue[c]);
      axi_write(12'h000, 32'h00);

      // Same-group and next-group dependences
      for (int g = 0; g < 20; g++) begin
        gb_clear();
        gb[0] = mk_op(INT, 0, READY);
        gb[1] = mk_op(INT, 0, gb[0]);
        gb[2] = mk_op(LOAD, 3, gb[1]);
        gb[3] = mk_op(INT, 0, gb[2], gb[0]);
        gb[5] = mk_op(MUL, 5, READY, gb[1]);
        gb[6] = mk_op(STORE, 0, gb[5], gb[3], gb[1], 1'b0);
        gb[7] = mk_op(INT, 0, gb[0], gb[1]);
        y = gb[7];
        gb_push();
        gb_clear();
        gb[2] = mk_op(INT, 0, y);
        gb[4] = mk_op(INT, 0, y, gb[2]);
        gb_push();
      end
      wait_sent();
      ticks(60);

      // R2: long completion delays with ready ops behind them
      gb_clear();
      for (int i = 0; i < 8; i++) begin
        loads[i] = mk_op((i % 2 != 0) ? MUL : LOAD, 15);
        op_cmpl_delay[loads[i]] = 300 + 10*i;
        gb[i] = loads[i];
      end
      gb_push();
      for (int g = 0; g < 3; g++) begin
        gb_clear();
        for (int i = 0; i < 8; i++) begin
          gb[i] = mk_op(INT, 0, (g == 0) ? loads[i] : chain[i % 6]);
          chain[i % 6] = gb[i];
        end
        gb_push();
      end
      for (int k = 0; k < 60; k++) begin
        gb_clear();
        x = mk_op(INT, 0, READY);
        op_max_lat[x] = 8;
        gb[rand_int(0, 7)] = x;
        gb_push();
        ticks(3);
      end
      wait_sent();
      $display("CHECK R2: 60 ready ops issued within 8 cycles behind loads waiting 300 cycles");
      drain();
    endtask

    static task test_admission();
      int load, occ, placed;
      int older [$];
      int pairs [$];

      // R1: tile 3 alone, two ops per group, all waiting on one load
      axi_write(12'h000, 32'hF7);
      gb_clear();
      load = mk_op(LOAD, 9);
      op_cmpl_delay[load] = -1;
      gb[0] = load;
      gb_push();
      for (int g = 0; g < 30; g++) begin
        gb_clear();
        gb[1] = mk_op(INT, 0, load);
        gb[6] = mk_op(STORE, 0, load, READY, NONE, 1'b0);
        pairs.push_back(gb[1]);
        gb_push();
      end
      ticks(80);
      u_axi.read(12'h01C);
      axi_wait();
      occ = int'(u_axi.log_data[$]);
      if (occ != ADMISSION) fail($sformatf("R1 occupancy of tile 3 is %0d at the limit of %0d", occ, ADMISSION));

      // The limit is odd, so the tile holds the pairs whose credits came back and one op more
      placed = 0;
      foreach (pairs[k])
        if (op_state[pairs[k]] != 0 && group_back[op_group[pairs[k]]] >= 0) placed++;
      if (placed != ADMISSION / 2)
        fail($sformatf("R1 %0d pairs placed in tile 3, expected %0d for a limit of %0d", placed, ADMISSION / 2,
                       ADMISSION));
      if (recv_total - sent_total >= longint'(SLOTS) || grp_fifo.size() == 0)
        fail("R1 sender not stalled on credits behind the full tile");
      $display("CHECK R1 admission: tile 3 holds %0d (%0d pairs and one op), sender stalled with %0d groups in flight",
               occ, placed, group_inflight.size());
      $display("CHECK R1 admission: model steering queue reached %0d of %0d groups", u_model.queue_max,
               u_model.QUEUE_DEPTH);
      release_cmpl(load, 1);
      wait_sent();

      // Ready ops streaming through a tile that sits at the limit
      gb_clear();
      load = mk_op(LOAD, 12);
      op_cmpl_delay[load] = -1;
      gb[0] = load;
      gb_push();
      for (int g = 0; g < ADMISSION / 2; g++) begin
        gb_clear();
        gb[2] = mk_op(INT, 0, load);
        gb[3] = mk_op(INT, 0, gb[2]);
        gb_push();
      end
      for (int g = 0; g < 80; g++) begin
        gb_clear();
        gb[4] = mk_op(INT, 0, READY);
        gb[7] = mk_op(INT, 0, READY);
        gb_push();
      end
      wait_sent();
      ticks(40);
      release_cmpl(load, 1);
      drain();
      axi_write(12'h000, 32'h00);
      $display("CHECK R1 admission: all ops of the full tile issued");
    endtask

    // Reset values, CONFIG and the clamp of FULL_THRESHOLD, from the sizes alone
    static task register_limits();
      int limit = 4 * ENTRIES - 3;
      int values [3] = '{limit + 1, 255, limit - 1};
      int layout, full, leave;
      int stored [3];

      u_axi.read(12'h00C);
      u_axi.read(12'h004);
      u_axi.read(12'h008);
      axi_wait();
      layout = int'(u_axi.log_data[$-2]);
      full = int'(u_axi.log_data[$-1]);
      leave = int'(u_axi.log_data[$]);
      if (layout != {8'd0, 8'd48, 8'(limit), 8'(ENTRIES)})
        fail($sformatf("CONFIG reads 0x%08h, expected %0d entries, limit %0d, 48 credits", layout, ENTRIES, limit));
      if (full != limit) fail($sformatf("FULL_THRESHOLD resets to %0d, expected %0d", full, limit));
      if (leave != u_axi.LEAVE_RESET)
        fail($sformatf("LEAVE_THRESHOLD resets to %0d, expected %0d", leave, u_axi.LEAVE_RESET));

      foreach (values[k]) begin
        axi_write(12'h004, 32'(values[k]));
        u_axi.read(12'h004);
        axi_wait();
        stored[k] = int'(u_axi.log_data[$]);
        if (stored[k] != ((values[k] > limit) ? limit : values[k]))
          fail($sformatf("FULL_THRESHOLD written %0d reads %0d with a limit of %0d", values[k], stored[k], limit));
      end
      axi_write(12'h004, 32'(u_axi.FULL_RESET));
      $display("CHECK registers: CONFIG %0d entries, limit %0d, 48 credits, thresholds reset to %0d and %0d",
               ENTRIES, limit, full, leave);
      $display("CHECK registers: FULL_THRESHOLD written %0d, %0d and %0d reads %0d, %0d and %0d",
               values[0], values[1], values[2], stored[0], stored[1], stored[2]);
    endtask

    static task test_control();
      longint credit_mark;
      register_limits();
      fork
        random_traffic(400);
        begin
          ticks(100);
          axi_write(12'h000, 32'h01);
          ticks(40);
          axi_write(12'h000, 32'h81);
          ticks(40);
          axi_write(12'h008, 32'd0);
          ticks(40);
          axi_write(12'h008, 32'd31);
          ticks(40);
          axi_write(12'h004, 32'd8);
          ticks(40);
          axi_write(12'h004, 32'd30);
          u_axi.read(12'h004);
          ticks(40);
          axi_write(12'h000, 32'hFF);
          ticks(6);
          credit_mark = recv_total;
          ticks(100);
          if (recv_total != credit_mark) fail("ops placed with every tile disabled");
          if (grp_fifo.size() == 0) fail("no traffic waiting while every tile was disabled");
          $display("CHECK control: no op placed in 100 cycles with every tile disabled");
          axi_write(12'h000, 32'h00);
          ticks(40);
          axi_write(12'h004, 32'd0);
          ticks(30);
          axi_write(12'h004, 32'd1);
          ticks(30);
          axi_write(12'h004, 32'(u_axi.FULL_RESET));
          axi_write(12'h008, 32'd1);
          ticks(40);
          axi_write(12'h000, 32'h5A);
          ticks(40);
          restore_registers();
        end
      join
      drain();
      lone_chains();
      drain();
    endtask

    static task occupancy_burst();
      for (int t = 0; t < 8; t++) u_axi.read(12'h010 + 12'(4*t));
    endtask

    static task test_resets();
      int load, waiter, errors, seen;
      int old_ops [$];

      // Core reset alone, release in each axi_clk phase, occupancy read across it
      for (int phase = 0; phase < 2; phase++) begin
        random_traffic(40);
        ticks(rand_int(5, 40));
        errors = u_axi.slverr_count;
        fork
          core_reset(16, 0, phase);
          begin
            ticks(4);
            repeat (3) occupancy_burst();
          end
        join
        occupancy_burst();
        axi_wait();
        seen = 0;
        while (u_axi.log_addr.size() > 0) begin
          void'(u_axi.log_addr.pop_front());
          if (u_axi.log_resp.pop_front() == 2'b00 && u_axi.log_data.pop_front() != 0)
            fail("R7 occupancy not zero after the core reset");
          seen++;
        end
        if (u_axi.slverr_count == errors) fail("R7 no SLVERR during the core reset");
        $display("CHECK R7 occupancy: %0d SLVERR during the core reset, zero after (release phase %0d)",
                 u_axi.slverr_count - errors, phase);
        ticks(14);
      end

      // AXI reset alone in mid-traffic, then an access right after it
      for (int phase = 0; phase < 2; phase++) begin
        fork
          random_traffic(60);
          begin
            ticks(30);
            u_axi.write(12'h008, 32'd7);
            axi_wait();
            axi_reset(16, phase);
            u_axi.read(12'h008);
            u_axi.write(12'h004, 32'd19);
            axi_wait();
            if (u_axi.log_data[$] != 32'(u_axi.LEAVE_RESET))
              fail($sformatf("LEAVE_THRESHOLD not back to %0d after the AXI reset", u_axi.LEAVE_RESET));
            $display("CHECK R9 AXI reset: registers back to reset values, release phase %0d", phase);
          end
        join
        restore_registers();
        drain();
      end

      // Both resets together from mid-traffic
      for (int phase = 0; phase < 2; phase++) begin
        random_traffic(50);
        ticks(rand_int(3, 20));
        u_axi.write(12'h000, 32'h3);
        u_axi.read(12'h000);
        ticks(rand_int(0, 3));
        both_reset(phase);
        u_axi.read(12'h000);
        u_axi.read(12'h010);
        axi_wait();
        $display("CHECK R9 both resets: release phase %0d", phase);
        ticks(14);
      end

      // R8: read response held across a core reset
      u_axi.rready_delay = 30;
      u_axi.read(12'h004);
      ticks(6);
      core_reset(16);
      axi_wait();
      u_axi.rready_delay = 0;
      if (u_axi.log_resp[$] != 2'b00 || u_axi.log_data[$] != 32'(u_axi.FULL_RESET))
        fail("R8 read response lost in the core reset");
      $display("CHECK R8: read response held across the core reset");
      ticks(14);

      // R10: entries in segment zero waiting on a completion tag at the reset
      gb_clear();
      gb[0] = mk_op(LOAD, 2);
      gb[1] = mk_op(LOAD, 2);
      op_cmpl_delay[gb[0]] = 3;
      op_cmpl_delay[gb[1]] = -1;
      load = gb[1];
      for (int i = 2; i < 8; i++) begin
        gb[i] = mk_op(INT, 0, gb[0], load);
        old_ops.push_back(gb[i]);
      end
      gb_push();
      ticks(40);
      for (int i = 0; i < old_ops.size(); i++)
        if (op_state[old_ops[i]] == 2) fail("R10 waiting op issued before the reset");
      core_reset(16, 8);
      ticks(2);
      cm_id.push_back(load);
      cm_due.push_back(cyc);
      op_epoch[load] = epoch;
      op_class[load] = STORE;
      ticks(60);
      $display("CHECK R10: %0d waiting ops did not issue after the reset and their completion tag",
               old_ops.size());

      // R11: sender leaves its reset eight cycles after the block
      random_traffic(60);
      drain();
      core_reset(16, 8);
      ticks(20);
      random_traffic(60);
      drain();
      $display("CHECK R11: sender released 8 cycles after the block, all 48 credits received");
    endtask

    static task test_cmpl_race();
      int load, consumer, q;

      for (int variant = 0; variant < 2; variant++) begin
        for (int offset = -7; offset <= 2; offset++) begin
          gb_clear();
          load = mk_op(LOAD, 6);
          op_cmpl_delay[load] = -1;
          gb[rand_int(0, 7)] = load;
          gb_push();
          wait_issued(load);
          q = cyc + 12;
          cm_id.push_back(load);
          cm_due.push_back(q);
          op_cmpl_delay[load] = 0;
          if (variant == 0) begin
            while (cyc < q + offset) tick();
            gb_clear();
            consumer = mk_op(INT, 0, load, READY);
            gb[rand_int(0, 7)] = consumer;
            gb_push();
          end else begin
            // The consumer waits in the steering queue while the tag passes
            while (cyc < q - 9) tick();
            u_axi.write(12'h004, 32'd0);
            axi_wait();
            for (int g = 0; g < 2; g++) begin
              gb_clear();
              gb[0] = mk_op(INT, 0, READY);
              gb_push();
            end
            gb_clear();
            consumer = mk_op(INT, 0, load);
            gb[5] = consumer;
            gb_push();
            while (cyc < q + 3 + offset) tick();
            u_axi.write(12'h004, 32'(u_axi.FULL_RESET));
          end
          wait_issued(consumer);
          ticks(5);
        end
      end
      if (u_model.entry_wakeups == 0) fail("case 1 no held op met its wakeup in its entry cycle");
      $display("CHECK case 1: consumers issued after completion tags that passed before tile entry");
      $display("CHECK case 1: %0d held ops entered a tile in the cycle of their wakeup", u_model.entry_wakeups);
      drain();
      table_neighbours();
      drain();
      issue_lanes();
      drain();
      pick_pairs();
      drain();
    endtask

    static task test_old_op();
      int load, old, younger;
      axi_write(12'h000, 32'hDF);
      gb_clear();
      load = mk_op(LOAD, 4);
      op_cmpl_delay[load] = -1;
      gb[0] = load;
      gb_push();
      gb_clear();
      old = mk_op(INT, 0, load);
      gb[0] = old;
      gb[1] = mk_op(STORE, 0, old, NONE, NONE, 1'b0);
      gb_push();
      younger = 0;
      for (int g = 0; g < 90; g++) begin
        gb_clear();
        gb[rand_int(0, 3)] = mk_op(INT, 0, READY);
        gb[rand_int(4, 7)] = mk_op(STORE, 0, READY, READY, NONE, 1'b0);
        gb_push();
        younger += 2;
        if (rand_int(0, 3) == 0) ticks(2);
      end
      wait_sent();
      ticks(40);
      if (op_state[old] == 2) fail("case 2 old op issued before its load completed");
      release_cmpl(load, 1);
      wait_issued(old);
      $display("CHECK case 2: old op issued after %0d younger ops passed through tile 5", younger);
      axi_write(12'h000, 32'h00);
      drain();
      cross_rounds(24);
      drain();
    endtask

    static task test_tag_reuse();
      int wrong, producer;
      alloc_recent = 1;
      for (int k = 0; k < 40; k++) begin
        gb_clear();
        wrong = mk_op((k % 3 == 0) ? INT : LOAD, 8);
        op_cmpl_delay[wrong] = rand_int(1, 12);
        gb[rand_int(0, 7)] = wrong;
        gb_push();
        for (int g = 0; g < 12; g++) begin
          while (grp_fifo.size() >= 16) tick();
          gb_clear();
          producer = mk_op((g % 2 != 0) ? LOAD : MUL, 15);
          op_cmpl_delay[producer] = rand_int(20, 80);
          gb[0] = producer;
          gb[1] = mk_op(INT, 0, producer);
          gb[2] = mk_op(INT, 0, READY);
          gb_push();
          gb_clear();
          gb[3] = mk_op(STORE, 0, producer, NONE, NONE, 1'b0);
          gb_push();
        end
      end
      drain();
      if (reuse_next_cycle == 0) fail("R4 no tag was reused one cycle after its final wakeup");
      $display("CHECK R4: %0d tags reused one cycle after their final wakeup, renamer rule held", reuse_next_cycle);
    endtask

    static task test_group_chain();
      int prev_tail;
      lone_chain();
      for (int g = 0; g < 24; g++) begin
        gb_clear();
        for (int i = 0; i < 8; i++) begin
          automatic int cls = (g % 4 == 3 && i == 3) ? MUL : INT;
          automatic int dep = (i > 0) ? gb[i-1] : ((g % 2 == 1) ? prev_tail : READY);
          gb[i] = mk_op(cls, 5, dep);
        end
        prev_tail = gb[7];
        gb_push();
        if (g % 6 == 5) begin
          wait_sent();
          ticks(30);
        end
      end
      wait_sent();
      ticks(60);
      $display("CHECK case 5: eight dependent ops per group compared with the model");
      drain();
      count_chains();
      drain();
    endtask

    static task test_random(input int seed);
      // Numbers of this seed cross bit 23 after 256 ops, so every bit of the field takes both values
      if (seed == 1) number_base = (1 << 23) - 256;
      if (seed % 3 == 2) use_delay = 3;
      cmpl_max = 12 + 12 * (seed % 4);
      fork
        random_traffic(500, rand_int(3, 8), 10 + 5 * (seed % 4));
        begin
          u_axi.bready_delay = seed % 3;
          u_axi.rready_delay = (seed + 1) % 3;
          random_axi(150);
          restore_registers();
        end
      join
      drain();
      $display("CHECK random seed %0d: %0d ops, %0d AXI writes, %0d AXI reads", seed, issued_total,
               u_axi.writes_done, u_axi.reads_done);
    endtask

    static task run();
      gb_clear();

      // Both resets from power-up
      ticks(12);
      compare_on = 1'b1;
      ticks(8);
      set_rst_n = 1'b1;
      set_axi_rst_n = 1'b1;
      core_release = cyc + 1;
      sender_release = core_release;
      ticks(30);

      case (test_name)
        "workload":    test_workload();
        "mixed":       test_mixed();
        "admission":   test_admission();
        "control":     test_control();
        "resets":      test_resets();
        "cmpl_race":   test_cmpl_race();
        "old_op":      test_old_op();
        "tag_reuse":   test_tag_reuse();
        "group_chain": test_group_chain();
        "random":      test_random(seed);
        default:       fail($sformatf("unknown test %s", test_name));
      endcase

      axi_wait();
      ticks(10);
      if (latency_count == 0) fail("CHECK ready latency: no ready op was measured");
      $display("CHECK ready latency: %0d ready ops, largest dispatch to issue %0d cycles (op %0d, limit %0d)",
               latency_count, latency_worst, latency_worst_op, READY_LIMIT);
      if (wish_granted + wish_missed > 0)
        $display("CHECK tags: %0d asked-for tags granted, %0d taken by other ops", wish_granted, wish_missed);
    endtask

  endclass

  // Pins are written here and not from class methods, because a build with
  // --coverage-line in Verilator 5.046 misses the combinational logic that a
  // class method's write should wake.
  always begin
    @(negedge clk);
    bench::drive_step();
    rst_n      = set_rst_n;
    axi_rst_n  = set_axi_rst_n;
    disp_valid = set_disp_valid;
    disp_op    = set_disp_op;
    cmpl_valid = set_cmpl_valid;
    cmpl_tag   = set_cmpl_tag;
    scan_en    = set_scan_en;
    test_mode  = set_test_mode;
    #0.25;
    bench::check_step();
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("group_limit=%d", group_limit));
    rng ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int k = 0; k < 8; k++) void'(rand_int(0, 1));
    renamer_reset();

    fork
      begin
        repeat (limit_cycles) @(posedge clk);
        fail($sformatf("watchdog after %0d cycles in test %s (%0d ops outstanding, %0d queued, %0d free tags, %0d credits, %0d groups in flight)",
                       limit_cycles, test_name, bench::outstanding(), grp_fifo.size() / 8, free_tags(cyc),
                       recv_total - sent_total, group_inflight.size()));
      end
    join_none

    bench::run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
