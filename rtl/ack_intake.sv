// ===========================================================================
// ack_intake.sv : acknowledge receiver, east edge
// ===========================================================================
module ack_intake
  import whitney_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       slice_ready,

  // East edge
  input  logic                       mesh_ack_valid,
  input  logic [TRACKER_ID_BITS-1:0] mesh_ack_id,
  output logic                       mesh_ack_credit,

  // To the tracker, one a cycle
  output logic                       ack_valid,
  output logic [TRACKER_ID_BITS-1:0] ack_id
);

  // The tracker takes an acknowledge in the cycle after it arrives, so the
  // input register is the whole queue and never holds more than one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= mesh_ack_valid && slice_ready;
    end
  end

  always_ff @(posedge clk) begin
    ack_id <= mesh_ack_id;
  end

  credit_return #(
    .INITIAL (ACK_CREDITS)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .ready  (slice_ready),
    .take   (ack_valid),
    .credit (mesh_ack_credit)
  );

endmodule
