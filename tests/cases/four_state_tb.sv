// ============================================================================
// four_state_tb.sv : four-state reset check of sched_top
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b1;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [7:0]   disp_valid = '0;
  logic [895:0] disp_op = '0;
  logic [3:0]   cmpl_valid = '0;
  logic [31:0]  cmpl_tag = '0;
  logic         awvalid = 1'b0, wvalid = 1'b0, arvalid = 1'b0;
  logic         bready = 1'b1, rready = 1'b1;
  logic [11:0]  awaddr = '0, araddr = '0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic [44:0]  scan_in = '0;

  wire  [3:0]   disp_credit;
  wire  [7:0]   issue_valid;
  wire  [831:0] issue_op;
  wire          awready, wready, bvalid, arready, rvalid;
  wire  [1:0]   bresp, rresp;
  wire  [31:0]  rdata;
  wire  [44:0]  scan_out;

  int           cycle = 0;
  int           errors = 0;

  sched_top dut (
    .clk (clk), .axi_clk (axi_clk), .rst_n (rst_n), .axi_rst_n (axi_rst_n),
    .disp_valid (disp_valid), .disp_op (disp_op), .disp_credit (disp_credit),
    .cmpl_valid (cmpl_valid), .cmpl_tag (cmpl_tag),
    .issue_valid (issue_valid), .issue_op (issue_op),
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (wstrb),
    .s_axi_bvalid (bvalid), .s_axi_bready (bready), .s_axi_bresp (bresp),
    .s_axi_arvalid (arvalid), .s_axi_arready (arready), .s_axi_araddr (araddr),
    .s_axi_rvalid (rvalid), .s_axi_rready (rready), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Clocks
  always begin
    #0.5 clk = 1'b0;
    #0.5 clk = 1'b1;
    axi_clk = !axi_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Both resets sampled low from edge 1 to edge 16, so the tiles are clear from cycle 4
  initial begin
    #0.1;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    #0.1;
    $display("four-state check: %0d unknown values", errors);
    $display("FOUR_STATE_END");
    $finish;
  end

  // Sample halfway through each cycle
  always @(negedge clk) begin
    if (cycle >= 5) begin
      if ($isunknown({disp_credit, issue_valid, awready, wready, bvalid, bresp, arready, rvalid, rresp})) begin
        $display("X on a control output in cycle %0d: credit %b valid %b aw %b w %b b %b/%b ar %b r %b/%b",
                 cycle, disp_credit, issue_valid, awready, wready, bvalid, bresp, arready, rvalid, rresp);
        errors++;
      end
      if ($isunknown(issue_op) || $isunknown(rdata)) begin
        $display("X on issue_op or s_axi_rdata in cycle %0d", cycle);
        errors++;
      end
    end
  end

endmodule
