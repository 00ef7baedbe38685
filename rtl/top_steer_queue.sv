// ============================================================================
// top_steer_queue.sv : steer group and five-group queue storage
// ============================================================================

module top_steer_queue #(
  parameter int WIDTH = 1,
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  input  logic [SLOTS-1:0] push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic [SLOTS-1:0] next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH  = 6;
  localparam int FILL_W = $clog2(DEPTH);

  // The steer group sits at the head slot and the queued groups follow it,
  // so a group is written once and never copied between registers.
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [DEPTH-1:0][SLOTS-1:0] valid_q;
  logic [DEPTH-1:0]            head_q;
  logic [FILL_W-1:0]           fill_q;

  logic                        incoming;
  logic [DEPTH-1:0]            after_head;
  logic [DEPTH-1:0]            tail;

  assign incoming   = |push_valid;
  assign after_head = {head_q[DEPTH-2:0], head_q[DEPTH-1]};

  // Tail is the slot fill + 1 places after the head
  always_comb begin
    logic [DEPTH-1:0] step;
    step = after_head;
    tail = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (fill_q == FILL_W'(k)) begin
        tail = step;
      end
      step = {step[DEPTH-2:0], step[DEPTH-1]};
    end
  end

  // Head read, and the group that follows it
  always_comb begin
    head_data  = '0;
    next_valid = push_valid;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | ({WIDTH{head_q[e]}} & data_q[e]);
    end
    next_data  = push_data;
    if (fill_q != '0) begin
      next_valid = '0;
      next_data  = '0;
      for (int e = 0; e < DEPTH; e++) begin
        next_valid = next_valid | ({SLOTS{after_head[e]}} & valid_q[e]);
        next_data  = next_data | ({WIDTH{after_head[e]}} & data_q[e]);
      end
    end
  end

  // Slot write, no reset because the steer valid bits qualify every slot
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (incoming && tail[e]) begin
        data_q[e]  <= push_data;
        valid_q[e] <= push_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= DEPTH'(1);
      fill_q <= '0;
    end else begin
      if (advance) begin
        head_q <= after_head;
        if (fill_q != '0) begin
          fill_q <= fill_q - FILL_W'(1) + FILL_W'(incoming);
        end
      end else begin
        fill_q <= fill_q + FILL_W'(incoming);
      end
    end
  end

endmodule
