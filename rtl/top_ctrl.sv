// ============================================================================
// top_ctrl.sv : AXI4-Lite control registers
// ============================================================================

module top_ctrl
  import sched_pkg::*;
(
  input  logic                         rst,
  input  logic                         axi_clk,
  input  logic                         axi_rst,

  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:0]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:0]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  input  logic [TILES-1:0][RANK_W-1:0] occupancy,
  output logic [TILES-1:0]             ctrl_disable,
  output logic [RANK_W-1:0]            ctrl_full,
  output logic [RANK_W-1:0]            ctrl_leave
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] WORD_DISABLE = 10'h000;
  localparam logic [9:0] WORD_FULL    = 10'h001;
  localparam logic [9:0] WORD_LEAVE   = 10'h002;
  localparam logic [9:0] WORD_CONFIG  = 10'h003;
  localparam logic [9:0] WORD_OCCUPY  = 10'h004;

  // A chain issuing every cycle keeps five ops in flight in its tile's
  // steering count, so six is the least that keeps it in its tile
  localparam logic [RANK_W-1:0] FULL_RESET  = RANK_W'(ADMISSION);
  localparam logic [RANK_W-1:0] LEAVE_RESET = RANK_W'(6);

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(CREDITS), 8'(ADMISSION), 8'(ENTRIES)};

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic [TILES-1:0] disable_q;
  logic [RANK_W-1:0] full_q;
  logic [RANK_W-1:0] leave_q;

  // Fields sit in byte 0, so the upper data and strobe bits are not used
  logic unused_write_bits;
  assign unused_write_bits = ^{s_axi_wdata[31:8], s_axi_wstrb[3:1]};

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic       write_pending_q;
  logic       write_error_q;
  logic       write_accept;
  logic       write_error;
  logic [9:0] write_word;

  assign write_accept  = s_axi_awvalid & s_axi_wvalid & ~write_pending_q & ~s_axi_bvalid & ~axi_rst;
  assign s_axi_awready = write_accept;
  assign s_axi_wready  = write_accept;

  assign write_word  = s_axi_awaddr[11:2];
  assign write_error = (|s_axi_awaddr[1:0])
                       | ~(write_word == WORD_DISABLE || write_word == WORD_FULL || write_word == WORD_LEAVE);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      disable_q <= '0;
      full_q    <= FULL_RESET;
      leave_q   <= LEAVE_RESET;
    end else if (write_accept && !write_error && s_axi_wstrb[0]) begin
      if (write_word == WORD_DISABLE) begin
        disable_q <= s_axi_wdata[TILES-1:0];
      end
      if (write_word == WORD_FULL) begin
        full_q <= (s_axi_wdata[RANK_W-1:0] > FULL_RESET) ? FULL_RESET : s_axi_wdata[RANK_W-1:0];
      end
      if (write_word == WORD_LEAVE) begin
        leave_q <= s_axi_wdata[RANK_W-1:0];
      end
    end
  end

  // The response rises one edge after the accepting edge
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_pending_q <= 1'b0;
      write_error_q   <= 1'b0;
      s_axi_bvalid    <= 1'b0;
      s_axi_bresp     <= RESP_OKAY;
    end else begin
      write_pending_q <= write_accept;
      if (write_accept) begin
        write_error_q <= write_error;
      end
      if (write_pending_q) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_error_q ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        s_axi_bresp  <= RESP_OKAY;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic                         read_pending_q;
  logic                         read_error_q;
  logic                         read_occupancy_q;
  logic [2:0]                   read_tile_q;
  logic [31:0]                  read_value_q;
  logic [TILES-1:0][RANK_W-1:0] occupancy_q;
  logic                         core_reset_q;

  logic                         read_accept;
  logic [9:0]                   read_word;
  logic                         read_occupancy;
  logic                         read_error;
  logic [31:0]                  read_value;

  assign s_axi_arready = ~read_pending_q & ~s_axi_rvalid & ~axi_rst;
  assign read_accept   = s_axi_arvalid & s_axi_arready;

  assign read_word      = s_axi_araddr[11:2];
  assign read_occupancy = (read_word >= WORD_OCCUPY) && (read_word < WORD_OCCUPY + 10'(TILES));
  assign read_error     = (|s_axi_araddr[1:0]) | ~(read_word <= WORD_CONFIG || read_occupancy);

  // Control values are taken before a write at the same edge
  always_comb begin
    case (read_word)
      WORD_DISABLE: read_value = 32'(disable_q);
      WORD_FULL:    read_value = 32'(full_q);
      WORD_LEAVE:   read_value = 32'(leave_q);
      WORD_CONFIG:  read_value = CONFIG_VALUE;
      default:      read_value = '0;
    endcase
  end

  // Counts and core reset are sampled at every edge, so the copy taken at the
  // accepting edge is the one that the response uses one edge later.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      occupancy_q  <= '0;
      core_reset_q <= 1'b0;
    end else begin
      occupancy_q  <= occupancy;
      core_reset_q <= rst;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_pending_q   <= 1'b0;
      read_error_q     <= 1'b0;
      read_occupancy_q <= 1'b0;
      read_tile_q      <= '0;
      read_value_q     <= '0;
      s_axi_rvalid     <= 1'b0;
      s_axi_rresp      <= RESP_OKAY;
      s_axi_rdata      <= '0;
    end else begin
      read_pending_q <= read_accept;
      if (read_accept) begin
        read_error_q     <= read_error;
        read_occupancy_q <= read_occupancy;
        read_tile_q      <= 3'(read_word - WORD_OCCUPY);
        read_value_q     <= read_value;
      end

      if (read_pending_q) begin
        s_axi_rvalid <= 1'b1;
        if (read_error_q || (read_occupancy_q && core_reset_q)) begin
          s_axi_rresp <= RESP_SLVERR;
          s_axi_rdata <= '0;
        end else begin
          s_axi_rresp <= RESP_OKAY;
          s_axi_rdata <= read_occupancy_q ? 32'(occupancy_q[read_tile_q]) : read_value_q;
        end
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        s_axi_rresp  <= RESP_OKAY;
        s_axi_rdata  <= '0;
      end
    end
  end

  // The steer stage keeps the core-domain copies
  assign ctrl_disable = disable_q;
  assign ctrl_full    = full_q;
  assign ctrl_leave   = leave_q;

endmodule
