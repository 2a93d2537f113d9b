// ===========================================================================
// stash_egress.sv : stash requests with their lines, east edge
// ===========================================================================
module stash_egress
  import whitney_pkg::*;
#(
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [5:0]                                    strap_slice_id,
  input  logic                                          target_en,

  // Hint in the result register and its race check
  input  logic                                          check_valid,
  input  logic [3+SET_BITS+TAG_BITS-1:0]                check_line,
  input  logic [TXN_BITS-1:0]                           check_txn,
  input  logic [SLOT_BITS-1:0]                          check_slot,
  input  logic                                          check_llc,
  input  logic [5:0]                                    check_target,
  input  logic                                          check_match,
  input  logic                                          store_space,
  output logic                                          check_take,

  // Waiting hint released by the tracker
  input  logic                                          release_valid,
  input  logic [3+SET_BITS+TAG_BITS-1:0]                release_line,
  input  logic [TXN_BITS-1:0]                           release_txn,
  input  logic [SLOT_BITS-1:0]                          release_slot,
  output logic                                          release_take,

  // Line buffer read
  output logic                                          read_en,
  output logic [SLOT_BITS-1:0]                          read_slot,
  input  logic [LINE_BITS-1:0]                          read_line,
  output logic                                          slot_free,
  output logic [SLOT_BITS-1:0]                          slot_free_id,

  // Stash path, for the back-invalidation order
  output logic [EGRESS_DEPTH-1:0]                       path_queued,
  output logic [EGRESS_DEPTH*(3+SET_BITS+TAG_BITS)-1:0] path_line,
  output logic                                          path_sent,
  output logic                                          path_hold,
  output logic [3+SET_BITS+TAG_BITS-1:0]                path_sent_line,
  output logic                                          path_pop,
  output logic                                          path_offer_append,
  output logic                                          path_offer_direct,
  output logic                                          path_offer_release,

  // East edge
  output logic                                          mesh_stash_valid,
  output logic [5:0]                                    mesh_stash_target,
  output logic                                          mesh_stash_llc,
  output logic [ADDR_BITS-1:0]                          mesh_stash_addr,
  output logic [TXN_BITS-1:0]                           mesh_stash_txn,
  output logic [LINE_BITS-1:0]                          mesh_stash_data,
  input  logic                                          mesh_stash_credit
);

  localparam int LINE_ID_BITS = 3 + SET_BITS + TAG_BITS;
  localparam int QUEUE_BITS   = LINE_ID_BITS + TXN_BITS + SLOT_BITS + 1 + 6;
  localparam int CREDIT_BITS  = 4;

  logic [CREDIT_BITS-1:0]             credit;
  logic                               credit_back;
  logic                               credit_ok;
  logic                               new_valid;
  logic                               offer_valid;
  logic                               path_direct;
  logic                               path_append;
  logic [QUEUE_BITS-1:0]              new_entry;
  logic                               queue_any;
  logic [EGRESS_DEPTH-1:0]            queue_valid;
  logic [EGRESS_DEPTH*QUEUE_BITS-1:0] queue_data;
  logic [QUEUE_BITS-1:0]              queue_head;
  logic                               head_issue;
  logic                               accept;
  logic                               issue;
  logic [QUEUE_BITS-1:0]              issue_entry;
  logic                               send;
  logic                               stage_free;
  logic                               stash_valid;

  logic                               sent_valid;
  logic [LINE_ID_BITS-1:0]            sent_line;
  logic [TXN_BITS-1:0]                sent_txn;
  logic                               sent_llc;
  logic [5:0]                         sent_target;
  logic                               data_clk;

  logic [2:0]                         out_bank;
  logic [SET_BITS-1:0]                out_set;
  logic [TAG_BITS-1:0]                out_tag;

  // New entry to the stash path: a released hint first, else a hint that passed
  assign new_valid = release_valid || (check_valid && !check_match);
  assign new_entry = release_valid ? {release_line, release_txn, release_slot, 1'b1, 6'd0}
                                   : {check_line, check_txn, check_slot, check_llc || !target_en, check_target};

  // The read stage holds the next stash with its line until a credit is
  // free, so that a returned credit sends it at the next edge. The credit
  // registered at the port counts at once.
  assign credit_ok  = (credit != '0) || credit_back;
  assign send       = sent_valid && credit_ok;
  assign stage_free = !sent_valid || send;

  // Issue to the read stage from the queue head, else straight from the new entry
  assign queue_any    = queue_valid[0];
  assign queue_head   = queue_data[QUEUE_BITS-1:0];
  assign head_issue   = queue_any && stage_free;
  assign path_direct  = !queue_any && stage_free && new_valid;
  assign path_append  = new_valid && !path_direct && (!queue_valid[EGRESS_DEPTH-1] || head_issue);
  assign path_pop     = head_issue;
  assign accept       = path_direct || path_append;
  assign issue        = head_issue || path_direct;
  assign issue_entry  = head_issue ? queue_head : new_entry;

  // The same choice before the race check, for the wait masks of the
  // back-invalidations. A hint that then waits leaves a mask bit on a
  // position that stays empty or takes a younger stash, which only delays.
  assign offer_valid       = release_valid || check_valid;
  assign path_offer_direct = !queue_any && stage_free && offer_valid;
  assign path_offer_append = offer_valid && !path_offer_direct && (!queue_valid[EGRESS_DEPTH-1] || head_issue);
  assign path_offer_release = release_valid;

  assign release_take = release_valid && accept;
  assign check_take   = check_valid && (check_match ? store_space : (!release_valid && accept));

  shift_fifo #(
    .WIDTH (QUEUE_BITS),
    .DEPTH (EGRESS_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (path_append),
    .push_data (new_entry),
    .pop       (path_pop),
    .valid     (queue_valid),
    .data      (queue_data)
  );

  assign path_queued    = queue_valid;
  assign path_sent      = sent_valid;
  assign path_hold      = sent_valid && !send;
  assign path_sent_line = sent_line;

  always_comb begin
    for (int k = 0; k < EGRESS_DEPTH; k++) begin
      path_line[k*LINE_ID_BITS +: LINE_ID_BITS] = queue_data[k*QUEUE_BITS + QUEUE_BITS - 1 -: LINE_ID_BITS];
    end
  end

  // Line buffer read, from registered state only. A hint that fails its
  // check is read anyway, so that the read never waits for the match. The
  // macros keep the word of their last read while the stage waits, since
  // no other read comes until it moves.
  assign read_en   = stage_free && (queue_any || release_valid || check_valid);
  assign read_slot = queue_any     ? queue_head[7 +: SLOT_BITS]
                   : release_valid ? release_slot
                   :                 check_slot;

  assign slot_free    = issue;
  assign slot_free_id = issue_entry[7 +: SLOT_BITS];

  // Stash credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= 1'b0;
      credit      <= CREDIT_BITS'(STASH_CREDITS);
    end else begin
      credit_back <= mesh_stash_credit;
      credit      <= credit + CREDIT_BITS'(credit_back) - CREDIT_BITS'(send);
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else if (stage_free) begin
      sent_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      {sent_line, sent_txn} <= issue_entry[QUEUE_BITS-1 -: LINE_ID_BITS + TXN_BITS];
      {sent_llc, sent_target} <= issue_entry[6:0];
    end
  end

  // East edge registers
  assign {out_bank, out_set, out_tag} = sent_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid       <= 1'b0;
      mesh_stash_target <= '0;
      mesh_stash_llc    <= 1'b0;
      mesh_stash_addr   <= '0;
      mesh_stash_txn    <= '0;
    end else begin
      stash_valid <= send;
      if (send) begin
        mesh_stash_target <= sent_llc ? 6'd0 : sent_target;
        mesh_stash_llc    <= sent_llc;
        mesh_stash_addr   <= addr_of(strap_slice_id, out_bank, out_set, out_tag);
        mesh_stash_txn    <= sent_txn;
      end
    end
  end

  // The line register loads only for a stash, and once in reset to clear it
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      mesh_stash_data <= '0;
    end else begin
      mesh_stash_data <= read_line;
    end
  end

  // The valid falls as soon as the reset is asserted, ahead of the edge
  assign mesh_stash_valid = stash_valid && rst_n;

  // Stash credits stay within the mesh stop queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit <= CREDIT_BITS'(STASH_CREDITS))
    else $error("stash_egress: stash credits overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue |-> stage_free)
    else $error("stash_egress: read stage overwritten");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (release_take && check_valid) |-> !check_take || check_match)
    else $error("stash_egress: two entries into the stash path in one cycle");

endmodule
