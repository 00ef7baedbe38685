// ============================================================================
// top_steer_queue.sv : steer group register and five-group queue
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
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH  = 5;
  localparam int FILL_W = $clog2(DEPTH + 1);

  // The steer group has a register of its own, loaded from the queue's
  // oldest group or straight from the count stage, so the broadcast path
  // and the steering loop start at a flop and not at a slot select.
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [DEPTH-1:0][SLOTS-1:0] valid_q;
  logic [DEPTH-1:0]            first_q;
  logic [FILL_W-1:0]           fill_q;
  logic [WIDTH-1:0]            steer_q;

  logic                        incoming;
  logic                        queued;
  logic                        pop;
  logic                        push;
  logic [DEPTH-1:0]            tail;
  logic [WIDTH-1:0]            first_data;
  logic [SLOTS-1:0]            first_valid;

  assign incoming = |push_valid;
  assign queued   = fill_q != '0;
  assign pop      = advance & queued;
  assign push     = incoming & ~(advance & ~queued);

  // Tail is fill places after the oldest group
  always_comb begin
    logic [DEPTH-1:0] step;
    step = first_q;
    tail = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (fill_q == FILL_W'(k)) begin
        tail = step;
      end
      step = {step[DEPTH-2:0], step[DEPTH-1]};
    end
  end

  // Oldest queued group
  always_comb begin
    first_data  = '0;
    first_valid = '0;
    for (int e = 0; e < DEPTH; e++) begin
      first_data  = first_data | ({WIDTH{first_q[e]}} & data_q[e]);
      first_valid = first_valid | ({SLOTS{first_q[e]}} & valid_q[e]);
    end
  end

  assign next_valid = queued ? first_valid : push_valid;
  assign head_data  = steer_q;

  // A free tail slot is written every cycle, whether a group arrives or not,
  // so the write enables depend on registers alone. The fill count and the
  // valid bits decide what is queued. A full queue has no free slot.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (tail[e] && fill_q != FILL_W'(DEPTH)) begin
        data_q[e]  <= push_data;
        valid_q[e] <= push_valid;
      end
    end
  end

  // Steer group, qualified by the steer stage's remaining bits
  always_ff @(posedge clk) begin
    if (advance) begin
      steer_q <= queued ? first_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= DEPTH'(1);
      fill_q  <= '0;
    end else begin
      if (pop) begin
        first_q <= {first_q[DEPTH-2:0], first_q[DEPTH-1]};
      end
      fill_q <= fill_q - FILL_W'(pop) + FILL_W'(push);
    end
  end

endmodule
