// ===========================================================================
// shift_fifo.sv : register queue with the head at position 0
// ===========================================================================
module shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [DEPTH-1:0]       valid,
  output logic [DEPTH*WIDTH-1:0] data
);

  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH*WIDTH-1:0] shifted_data;
  logic [DEPTH-1:0]       place;

  // Shift on pop, then place the push at the first free position
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop && k < DEPTH - 1) begin
        shifted_valid[k]              = valid[k+1];
        shifted_data[k*WIDTH +: WIDTH] = data[(k+1)*WIDTH +: WIDTH];
      end else if (pop) begin
        shifted_valid[k]              = 1'b0;
        shifted_data[k*WIDTH +: WIDTH] = data[k*WIDTH +: WIDTH];
      end else begin
        shifted_valid[k]              = valid[k];
        shifted_data[k*WIDTH +: WIDTH] = data[k*WIDTH +: WIDTH];
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (k == 0) begin
        place[k] = push && !shifted_valid[k];
      end else begin
        place[k] = push && !shifted_valid[k] && shifted_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | place;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (place[k]) begin
        data[k*WIDTH +: WIDTH] <= push_data;
      end else begin
        data[k*WIDTH +: WIDTH] <= shifted_data[k*WIDTH +: WIDTH];
      end
    end
  end

  // Queue discipline
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> valid[0])
    else $error("shift_fifo: pop from an empty queue");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (!valid[DEPTH-1] || pop))
    else $error("shift_fifo: push into a full queue");

endmodule
