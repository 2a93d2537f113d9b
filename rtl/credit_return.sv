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
  logic [BITS-1:0] owed;
  logic            pulse;
  logic            credit_q;

  // A take pulses its credit at the next edge unless older credits are owed
  always_comb begin
    if (ready && !granted) begin
      owed = BITS'(INITIAL) + BITS'(take);
    end else begin
      owed = pending + BITS'(take);
    end
    pulse = owed != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted  <= 1'b0;
      pending  <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= pulse;
      pending  <= owed - BITS'(pulse);
      if (ready) begin
        granted <= 1'b1;
      end
    end
  end

  // The pulse falls as soon as the reset is asserted, ahead of the edge
  assign credit = credit_q && rst_n;

  // Credits owed never exceed the receiver's queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending <= BITS'(INITIAL))
    else $error("credit_return: more credits owed than queue entries");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> granted)
    else $error("credit_return: transfer taken before any credit was given");

endmodule
