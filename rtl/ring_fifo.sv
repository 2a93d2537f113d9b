// ===========================================================================
// ring_fifo.sv : register queue that writes every push in place
// ===========================================================================
module ring_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic [POINTER_BITS:0]       next_count;

  // A pop with the queue empty takes the push of the same cycle, which is
  // still written so that the entries never wait for the pop.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign next_count = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  // The head flag is a register of its own, so that a consumer's choice
  // among several queues starts from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count      <= next_count;
      head_valid <= next_count != '0;
    end
  end

  assign head = entry[read_pointer];

  // Queue discipline
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> (head_valid || push))
    else $error("ring_fifo: pop from an empty queue");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> ((count != (POINTER_BITS+1)'(DEPTH)) || pop))
    else $error("ring_fifo: push into a full queue");

endmodule
