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
  localparam int QUEUE_DEPTH = UPD_CREDITS - 1;

  logic                               input_load;
  logic                               input_valid;
  logic [UPDATE_BITS-1:0]             input_update;
  logic                               input_taken;
  logic                               queue_push;
  logic                               queue_pop;
  logic [QUEUE_DEPTH-1:0]             queue_valid;
  logic [QUEUE_DEPTH*UPDATE_BITS-1:0] queue_data;
  logic [UPDATE_BITS-1:0]             head;

  // Input register, with the bank hash ahead of it. It is the queue's
  // newest entry, so an update can leave in the cycle after it arrives.
  assign input_load  = mesh_upd_valid && slice_ready;
  assign input_taken = update_take && !queue_valid[0];
  assign queue_pop   = update_take && queue_valid[0];
  assign queue_push  = input_valid && !input_taken && (!queue_valid[QUEUE_DEPTH-1] || queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_load || (input_valid && !input_taken && !queue_push);
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_update <= {mesh_upd_op, mesh_upd_core, bank_of(mesh_upd_addr),
                       set_of(mesh_upd_addr), tag_of(mesh_upd_addr)};
    end
  end

  // Older updates, one entry per credit beside the input register
  shift_fifo #(
    .WIDTH (UPDATE_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (input_update),
    .pop       (queue_pop),
    .valid     (queue_valid),
    .data      (queue_data)
  );

  // Head: the oldest queued update, else the input register
  assign head         = queue_valid[0] ? queue_data[UPDATE_BITS-1:0] : input_update;
  assign update_valid = queue_valid[0] || input_valid;
  assign {update_op, update_core, update_bank, update_set, update_tag} = head;

  credit_return #(
    .INITIAL (UPD_CREDITS)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .ready  (slice_ready),
    .take   (update_take),
    .credit (mesh_upd_credit)
  );

  // The credits keep the input register free for every arrival
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   input_load |-> (!input_valid || input_taken || queue_push))
    else $error("update_intake: update arrived with the intake full");

endmodule
