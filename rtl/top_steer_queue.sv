// ============================================================================
// top_steer_queue.sv : two-group steering queue
// ============================================================================

module top_steer_queue #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] push_data,
  output logic             occupied,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 2;

  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic                        read_ptr_q;
  logic                        write_ptr_q;
  logic [1:0]                  fill_q;

  assign occupied  = fill_q != 2'd0;
  assign head_data = data_q[read_ptr_q];

  // Entries load only from the count stage, so each one is a plain enable
  always_ff @(posedge clk) begin
    if (rst) begin
      data_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && write_ptr_q == 1'(e)) begin
          data_q[e] <= push_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q  <= 1'b0;
      write_ptr_q <= 1'b0;
      fill_q      <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      fill_q <= fill_q + 2'(push) - 2'(pop);
    end
  end

endmodule
