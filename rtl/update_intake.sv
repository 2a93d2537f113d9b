// ===========================================================================
// update_intake.sv : filter update receiver, east edge
// ===========================================================================
module update_intake
  import whitney_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 slice_ready,

  // East edge
  input  logic                 mesh_upd_valid,
  input  logic [5:0]           mesh_upd_core,
  input  logic                 mesh_upd_op,
  input  logic [ADDR_BITS-1:0] mesh_upd_addr,
  output logic                 mesh_upd_credit,

  // Head of the queue
  output logic                 update_valid,
  output logic                 update_op,
  output logic [5:0]           update_core,
  output logic [2:0]           update_bank,
  output logic [SET_BITS-1:0]  update_set,
  output logic [TAG_BITS-1:0]  update_tag,
  input  logic                 update_take
);

  localparam int UPDATE_BITS = 1 + 6 + 3 + SET_BITS + TAG_BITS;

  logic                               input_valid;
  logic [UPDATE_BITS-1:0]             input_update;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [UPD_CREDITS-1:0]             queue_valid;
  logic [UPD_CREDITS*UPDATE_BITS-1:0] queue_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Input register, with the bank hash ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= mesh_upd_valid && slice_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_update <= {mesh_upd_op, mesh_upd_core, bank_of(mesh_upd_addr),
                     set_of(mesh_upd_addr), tag_of(mesh_upd_addr)};
  end

  // Queue of one entry per credit
  shift_fifo #(
    .WIDTH (UPDATE_BITS),
    .DEPTH (UPD_CREDITS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid),
    .push_data (input_update),
    .pop       (update_take),
    .valid     (queue_valid),
    .data      (queue_data)
  );

  assign update_valid = queue_valid[0];
  assign {update_op, update_core, update_bank, update_set, update_tag} = queue_data[UPDATE_BITS-1:0];

  credit_return #(
    .INITIAL (UPD_CREDITS)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .ready  (slice_ready),
    .take   (update_take),
    .credit (mesh_upd_credit)
  );

endmodule
