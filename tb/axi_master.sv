// ============================================================================
// axi_master.sv : AXI4-Lite master with register mirror check
// ============================================================================
`timescale 1ns/1ps

module axi_master
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Request queues
  logic [11:0] wr_addr_q [$];
  logic [31:0] wr_data_q [$];
  logic [3:0]  wr_strb_q [$];
  logic [11:0] rd_addr_q [$];

  // Response log, read by the tests
  logic [11:0] log_addr [$];
  logic [31:0] log_data [$];
  logic [1:0]  log_resp [$];
  int          writes_done = 0;
  int          reads_done = 0;
  int          slverr_count = 0;

  // Cycles of ready held low after a response is raised
  int          bready_delay = 0;
  int          rready_delay = 0;

  // Reset values of the interface specification, 5.2. The threshold fields
  // are the narrowest that hold the admission limit.
  localparam int FULL_RESET  = ADMISSION;
  localparam int LEAVE_RESET = 6;
  localparam int FIELD_W     = $clog2(ADMISSION + 1);

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(CREDITS), 8'(ADMISSION), 8'(ENTRIES)};

  // Register mirror
  logic [7:0]  mirror_disable = 8'h00;
  int          mirror_full = FULL_RESET;
  int          mirror_leave = LEAVE_RESET;

  // Channel state
  logic        wr_busy = 1'b0, wr_accepted = 1'b0;
  logic        rd_busy = 1'b0, rd_accepted = 1'b0;
  logic [1:0]  wr_expect_resp;
  logic [1:0]  rd_expect_resp;
  logic [31:0] rd_expect_data;
  logic        rd_expect_known;
  logic [11:0] rd_cur_addr;
  int          b_wait = 0, r_wait = 0;
  logic        aw_fire, ar_fire, b_fire, r_fire;
  logic [31:0] r_fire_data;
  logic [1:0]  r_fire_resp, b_fire_resp;

  initial begin
    awvalid = 1'b0; awaddr = '0; wvalid = 1'b0; wdata = '0; wstrb = '0; bready = 1'b0;
    arvalid = 1'b0; araddr = '0; rready = 1'b0;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void write(input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb = 4'hF);
    wr_addr_q.push_back(addr);
    wr_data_q.push_back(data);
    wr_strb_q.push_back(strb);
  endfunction

  function automatic void read(input logic [11:0] addr);
    rd_addr_q.push_back(addr);
  endfunction

  function automatic bit idle();
    return !wr_busy && !rd_busy && wr_addr_q.size() == 0 && rd_addr_q.size() == 0;
  endfunction

  function automatic void flush();
    wr_addr_q.delete();
    wr_data_q.delete();
    wr_strb_q.delete();
    rd_addr_q.delete();
  endfunction

  function automatic void fail(input string text);
    $display("BENCH FAIL axi %s", text);
    $finish;
  endfunction

  // ==========================================================================
  // Expected responses
  // ==========================================================================

  function automatic logic [1:0] write_resp(input logic [11:0] a);
    return (a == 12'h000 || a == 12'h004 || a == 12'h008) ? 2'b00 : 2'b10;
  endfunction

  task automatic expect_read(input logic [11:0] a);
    rd_expect_known = 1'b1;
    rd_expect_resp = 2'b00;
    rd_expect_data = '0;
    case (a)
      12'h000: rd_expect_data = {24'd0, mirror_disable};
      12'h004: rd_expect_data = 32'(mirror_full);
      12'h008: rd_expect_data = 32'(mirror_leave);
      12'h00C: rd_expect_data = CONFIG_VALUE;
      default: begin
        if (a[1:0] == 2'b00 && a >= 12'h010 && a <= 12'h02C) rd_expect_known = 1'b0;
        else rd_expect_resp = 2'b10;
      end
    endcase
  endtask

  task automatic apply_write(input logic [11:0] a, input logic [31:0] d, input logic [3:0] s);
    int field = int'(d[FIELD_W-1:0]);
    if (!s[0]) return;
    case (a)
      12'h000: mirror_disable = d[7:0];
      12'h004: mirror_full = (field > ADMISSION) ? ADMISSION : field;
      12'h008: mirror_leave = field;
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Channel sequencing
  // ==========================================================================

  always begin
    @(negedge clk);

    if (!axi_rst_n) begin
      awvalid = 1'b0; wvalid = 1'b0; arvalid = 1'b0; bready = 1'b0; rready = 1'b0;
      wr_busy = 1'b0; wr_accepted = 1'b0; rd_busy = 1'b0; rd_accepted = 1'b0;
      mirror_disable = 8'h00; mirror_full = FULL_RESET; mirror_leave = LEAVE_RESET;
      aw_fire = 1'b0; ar_fire = 1'b0; b_fire = 1'b0; r_fire = 1'b0;
      b_wait = 0; r_wait = 0;
    end else if (axi_clk) begin
      // Outcome of the axi_clk edge just passed, read side before write side
      if (ar_fire) begin
        arvalid = 1'b0;
        rd_accepted = 1'b1;
        expect_read(rd_cur_addr);
      end
      if (aw_fire) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        wr_accepted = 1'b1;
        wr_expect_resp = write_resp(awaddr);
        if (wr_expect_resp == 2'b00) apply_write(awaddr, wdata, wstrb);
      end
      if (b_fire) begin
        if (!wr_accepted) fail("write response without a request");
        if (b_fire_resp != wr_expect_resp)
          fail($sformatf("write 0x%03h response %0d, expected %0d", awaddr, b_fire_resp, wr_expect_resp));
        if (b_fire_resp == 2'b10) slverr_count++;
        writes_done++;
        wr_busy = 1'b0;
        wr_accepted = 1'b0;
      end
      if (r_fire) begin
        if (!rd_accepted) fail("read response without a request");
        if (r_fire_resp == 2'b10 && r_fire_data != 0)
          fail($sformatf("read 0x%03h SLVERR with data 0x%08h", rd_cur_addr, r_fire_data));
        if (rd_expect_known && (r_fire_resp != rd_expect_resp || r_fire_data != rd_expect_data))
          fail($sformatf("read 0x%03h returned %0d/0x%08h, expected %0d/0x%08h", rd_cur_addr,
                         r_fire_resp, r_fire_data, rd_expect_resp, rd_expect_data));
        if (r_fire_resp == 2'b10) slverr_count++;
        log_addr.push_back(rd_cur_addr);
        log_data.push_back(r_fire_data);
        log_resp.push_back(r_fire_resp);
        reads_done++;
        rd_busy = 1'b0;
        rd_accepted = 1'b0;
      end

      // New requests
      if (!wr_busy && wr_addr_q.size() > 0) begin
        wr_busy = 1'b1;
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = wr_addr_q.pop_front();
        wdata = wr_data_q.pop_front();
        wstrb = wr_strb_q.pop_front();
      end
      if (!rd_busy && rd_addr_q.size() > 0) begin
        rd_busy = 1'b1;
        arvalid = 1'b1;
        rd_cur_addr = rd_addr_q.pop_front();
        araddr = rd_cur_addr;
      end

      // Response readiness
      b_wait = bvalid ? b_wait + 1 : 0;
      r_wait = rvalid ? r_wait + 1 : 0;
      bready = (bready_delay == 0) || (bvalid && b_wait > bready_delay);
      rready = (rready_delay == 0) || (rvalid && r_wait > rready_delay);
    end

    // Handshakes at the coming axi_clk edge
    #0.4;
    if (!axi_clk) begin
      aw_fire = awvalid && wvalid && awready && wready;
      if (awready != wready) fail("awready and wready differ");
      ar_fire = arvalid && arready;
      b_fire = bvalid && bready;
      b_fire_resp = bresp;
      r_fire = rvalid && rready;
      r_fire_data = rdata;
      r_fire_resp = rresp;
    end
  end

endmodule
