// ===========================================================================
// binv_egress.sv : back-invalidations, ordered behind older stashes
// ===========================================================================
module binv_egress
  import whitney_pkg::*;
#(
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic [5:0]                                       strap_slice_id,

  // Registered fill outcomes
  input  logic [BANKS-1:0]                                 write_valid,
  input  logic [BANKS-1:0]                                 write_victim,
  input  logic [BANKS*TRACKER_ID_BITS-1:0]                 write_id,
  input  logic [BANKS*(3+SET_BITS+TAG_BITS)-1:0]           write_line,
  input  logic [BANKS*16-1:0]                              write_sharers,
  input  logic [BANKS*6-1:0]                               write_owner,
  input  logic [TRACKER_ENTRIES*(3+SET_BITS+TAG_BITS)-1:0] entry_line,
  output logic [TRACKER_ENTRIES-1:0]                       binv_pending,

  // Stash path
  input  logic [EGRESS_DEPTH-1:0]                          path_queued,
  input  logic [EGRESS_DEPTH*(3+SET_BITS+TAG_BITS)-1:0]    path_line,
  input  logic                                             path_sent,
  input  logic                                             path_hold,
  input  logic [3+SET_BITS+TAG_BITS-1:0]                   path_sent_line,
  input  logic                                             path_pop,
  input  logic                                             path_offer_append,
  input  logic                                             path_offer_direct,
  input  logic                                             path_offer_release,
  input  logic [3+SET_BITS+TAG_BITS-1:0]                   release_line,
  input  logic [3+SET_BITS+TAG_BITS-1:0]                   check_line,

  // East edge
  output logic                                             mesh_binv_valid,
  output logic [ADDR_BITS-1:0]                             mesh_binv_addr,
  output logic [15:0]                                      mesh_binv_sharers,
  output logic [5:0]                                       mesh_binv_owner,
  output logic [TRACKER_ID_BITS-1:0]                       mesh_binv_id,
  input  logic                                             mesh_binv_credit
);

  localparam int LINE_ID_BITS = 3 + SET_BITS + TAG_BITS;
  localparam int PATH_BITS    = EGRESS_DEPTH + 1;
  localparam int CREDIT_BITS  = 3;

  // Bit EGRESS_DEPTH of a wait mask is the read stage, the others are
  // positions of the egress queue.
  logic [TRACKER_ENTRIES-1:0][PATH_BITS-1:0] wait_mask;
  logic [TRACKER_ENTRIES-1:0][15:0]          sharers;
  logic [TRACKER_ENTRIES-1:0][5:0]           owner;
  logic [BANKS-1:0][EGRESS_DEPTH-1:0]        same_queued;
  logic [BANKS-1:0]                          same_stage;
  logic [BANKS-1:0]                          same_release;
  logic [BANKS-1:0]                          same_check;
  logic [BANKS-1:0]                          same_new;
  logic [BANKS-1:0][PATH_BITS-1:0]           written_mask;
  logic [EGRESS_DEPTH-1:0]                   after_pop;
  logic [EGRESS_DEPTH-1:0]                   append_at;
  logic [PATH_BITS-1:0]                      occupied;
  logic [TRACKER_ENTRIES-1:0]                eligible;
  logic [TRACKER_ENTRIES-1:0]                ahead;
  logic [TRACKER_ENTRIES-1:0]                candidates;
  logic [TRACKER_ENTRIES-1:0]                choice;
  logic [TRACKER_ENTRIES-1:0]                grant_next;
  logic [TRACKER_ENTRIES-1:0]                grant;
  logic [LINE_ID_BITS-1:0]                   send_line;
  logic [15:0]                               send_sharers;
  logic [5:0]                                send_owner;
  logic                                      send;
  logic [TRACKER_ID_BITS-1:0]                send_id;
  logic [CREDIT_BITS-1:0]                    credit;
  logic                                      credit_back;
  logic                                      credit_ok;
  logic                                      binv_valid;
  logic [2:0]                                send_bank;
  logic [SET_BITS-1:0]                       send_set;
  logic [TAG_BITS-1:0]                       send_tag;

  // Where the new stash-path entry lands
  always_comb begin
    for (int k = 0; k < EGRESS_DEPTH; k++) begin
      if (path_pop && k < EGRESS_DEPTH - 1) begin
        after_pop[k] = path_queued[k+1];
      end else if (path_pop) begin
        after_pop[k] = 1'b0;
      end else begin
        after_pop[k] = path_queued[k];
      end
    end
    for (int k = 0; k < EGRESS_DEPTH; k++) begin
      if (k == 0) begin
        append_at[k] = path_offer_append && !after_pop[k];
      end else begin
        append_at[k] = path_offer_append && !after_pop[k] && after_pop[k-1];
      end
    end
  end

  // Wait mask of each fill outcome, over the stash path after this edge
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < EGRESS_DEPTH; k++) begin
        same_queued[b][k] = path_queued[k]
                            && path_line[k*LINE_ID_BITS +: LINE_ID_BITS] == write_line[b*LINE_ID_BITS +: LINE_ID_BITS];
      end
      same_stage[b]   = path_sent_line == write_line[b*LINE_ID_BITS +: LINE_ID_BITS];
      same_release[b] = release_line == write_line[b*LINE_ID_BITS +: LINE_ID_BITS];
      same_check[b]   = check_line == write_line[b*LINE_ID_BITS +: LINE_ID_BITS];
      same_new[b]     = path_offer_release ? same_release[b] : same_check[b];
      for (int k = 0; k < EGRESS_DEPTH; k++) begin
        if (path_pop && k < EGRESS_DEPTH - 1) begin
          written_mask[b][k] = same_queued[b][k+1] || (append_at[k] && same_new[b]);
        end else if (path_pop) begin
          written_mask[b][k] = append_at[k] && same_new[b];
        end else begin
          written_mask[b][k] = same_queued[b][k] || (append_at[k] && same_new[b]);
        end
      end
      written_mask[b][EGRESS_DEPTH] = (path_pop && same_queued[b][0]) || (path_offer_direct && same_new[b])
                                      || (path_hold && same_stage[b]);
    end
  end

  // Per-entry wait masks follow their stashes down the path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_mask    <= '0;
      binv_pending <= '0;
    end else begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        for (int k = 0; k < EGRESS_DEPTH; k++) begin
          if (path_pop && k < EGRESS_DEPTH - 1) begin
            wait_mask[e][k] <= wait_mask[e][k+1];
          end else if (path_pop) begin
            wait_mask[e][k] <= 1'b0;
          end
        end
        wait_mask[e][EGRESS_DEPTH] <= (path_pop && wait_mask[e][0]) || (path_hold && wait_mask[e][EGRESS_DEPTH]);
        if (send && send_id == TRACKER_ID_BITS'(e)) begin
          binv_pending[e] <= 1'b0;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (write_valid[b] && write_victim[b]
              && write_id[b*TRACKER_ID_BITS +: TRACKER_ID_BITS] == TRACKER_ID_BITS'(e)) begin
            wait_mask[e]    <= written_mask[b];
            binv_pending[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_valid[b] && write_victim[b]
            && write_id[b*TRACKER_ID_BITS +: TRACKER_ID_BITS] == TRACKER_ID_BITS'(e)) begin
          sharers[e] <= write_sharers[b*16 +: 16];
          owner[e]   <= write_owner[b*6 +: 6];
        end
      end
    end
  end

  // Round-robin pick of a pending entry whose older stashes have left: the
  // lowest eligible entry after the last one sent, else the lowest
  assign occupied = {path_sent, path_queued};

  // Bits at or below each position, in five levels
  function automatic logic [TRACKER_ENTRIES-1:0] at_or_below(logic [TRACKER_ENTRIES-1:0] bits);
    logic [TRACKER_ENTRIES-1:0] spread;
    spread = bits;
    for (int step = 1; step < TRACKER_ENTRIES; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // The pick is registered a cycle ahead as a one-hot grant, so that a send
  // only selects the granted entry's fields. An entry stays eligible until it
  // is sent, except that a younger stash may take a position in its wait
  // mask, so the grant is checked again when it is sent.
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      eligible[e] = binv_pending[e] && ((wait_mask[e] & occupied) == '0);
    end
    send       = credit_ok && ((grant & eligible) != '0);
    candidates = eligible & ~(send ? grant : '0);
    choice     = ((candidates & ahead) != '0) ? (candidates & ahead) : candidates;
    grant_next = choice & ~(at_or_below(choice) << 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      ahead <= '1;
    end else begin
      grant <= grant_next;
      if (send) begin
        ahead <= at_or_below(grant) << 1;
      end
    end
  end

  // Fields of the granted entry
  always_comb begin
    send_id      = '0;
    send_line    = '0;
    send_sharers = '0;
    send_owner   = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (grant[e]) begin
        send_id      = send_id | TRACKER_ID_BITS'(e);
        send_line    = send_line | entry_line[e*LINE_ID_BITS +: LINE_ID_BITS];
        send_sharers = send_sharers | sharers[e];
        send_owner   = send_owner | owner[e];
      end
    end
  end

  // Back-invalidation credits. The credit registered at the port counts at
  // once, so that it sends at the next edge.
  assign credit_ok = (credit != '0) || credit_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= 1'b0;
      credit      <= CREDIT_BITS'(BINV_CREDITS);
    end else begin
      credit_back <= mesh_binv_credit;
      credit      <= credit + CREDIT_BITS'(credit_back) - CREDIT_BITS'(send);
    end
  end

  // East edge registers
  assign {send_bank, send_set, send_tag} = send_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binv_valid        <= 1'b0;
      mesh_binv_addr    <= '0;
      mesh_binv_sharers <= '0;
      mesh_binv_owner   <= '0;
      mesh_binv_id      <= '0;
    end else begin
      binv_valid <= send;
      if (send) begin
        mesh_binv_addr    <= addr_of(strap_slice_id, send_bank, send_set, send_tag);
        mesh_binv_sharers <= send_sharers;
        mesh_binv_owner   <= send_owner;
        mesh_binv_id      <= send_id;
      end
    end
  end

  // The valid falls as soon as the reset is asserted, ahead of the edge
  assign mesh_binv_valid = binv_valid && rst_n;

  // Credits and order
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit <= CREDIT_BITS'(BINV_CREDITS))
    else $error("binv_egress: back-invalidation credits overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant))
    else $error("binv_egress: more than one entry granted");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> binv_pending[send_id] && (wait_mask[send_id] & occupied) == '0)
    else $error("binv_egress: back-invalidation sent ahead of an older stash");

  // One cycle after an entry is written, every queued stash of its line is
  // in its wait mask. Stashes that joined later are younger.
  for (genvar b = 0; b < BANKS; b++) begin : gen_order
    for (genvar k = 0; k < EGRESS_DEPTH; k++) begin : gen_position
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                       (write_valid[b] && write_victim[b]) |=>
                       (!path_queued[k]
                        || path_line[k*LINE_ID_BITS +: LINE_ID_BITS] != $past(write_line[b*LINE_ID_BITS +: LINE_ID_BITS])
                        || wait_mask[$past(write_id[b*TRACKER_ID_BITS +: TRACKER_ID_BITS])][k]))
        else $error("binv_egress: queued stash of the line missing from the wait mask");
    end
  end

endmodule
