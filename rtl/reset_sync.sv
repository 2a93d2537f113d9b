// ===========================================================================
// reset_sync.sv : asynchronous assert, synchronized release
// ===========================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode holds the reset released. A bypass from the pin would let
  // the raw reset reach data pins once synthesis merges the mux into the
  // logic behind it, and the chains initialize the flops instead.
  assign rst_out_n = stage2 | scan_mode;

endmodule
