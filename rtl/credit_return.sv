// ===========================================================================
// credit_return.sv : inbound credit pulses after ready
// ===========================================================================
module credit_return #(
  parameter int INITIAL = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic take,
  output logic credit
);

  localparam int BITS = $clog2(INITIAL + 1);

  logic            granted;
  logic [BITS-1:0] pending;
  logic            pulse;

  assign pulse = pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      pending <= '0;
      credit  <= 1'b0;
    end else begin
      credit <= pulse;
      if (ready && !granted) begin
        granted <= 1'b1;
        pending <= BITS'(INITIAL) + BITS'(take) - BITS'(pulse);
      end else begin
        pending <= pending + BITS'(take) - BITS'(pulse);
      end
    end
  end

  // Credits owed never exceed the receiver's queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending <= BITS'(INITIAL))
    else $error("credit_return: more credits owed than queue entries");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> granted)
    else $error("credit_return: transfer taken before any credit was given");

endmodule
