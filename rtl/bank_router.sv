// ===========================================================================
// bank_router.sv : bank credits, dispatch and result collection
// ===========================================================================
module bank_router
  import whitney_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Hint leaving the intake register
  input  logic                          hint_go,
  input  logic [2:0]                    hint_bank,
  input  logic [SET_BITS-1:0]           hint_set,
  input  logic [TAG_BITS-1:0]           hint_tag,
  input  logic [TXN_BITS-1:0]           hint_txn,
  input  logic [SLOT_BITS-1:0]          hint_slot,
  output logic [BANKS-1:0]              bank_open,

  // Head of the update queue
  input  logic                          update_valid,
  input  logic                          update_op,
  input  logic [5:0]                    update_core,
  input  logic [2:0]                    update_bank,
  input  logic [SET_BITS-1:0]           update_set,
  input  logic [TAG_BITS-1:0]           update_tag,
  output logic                          update_take,

  // Tracker pool
  input  logic                          pool_valid,
  input  logic [TRACKER_ID_BITS-1:0]    pool_id,
  output logic                          pool_reserve,

  // Requests to the partitions
  output logic [PARTS-1:0]              req_hint_valid,
  output logic                          req_hint_bank,
  output logic [SET_BITS-1:0]           req_hint_set,
  output logic [TAG_BITS-1:0]           req_hint_tag,
  output logic [SLOT_BITS-1:0]          req_hint_slot,
  output logic [TXN_BITS-1:0]           req_hint_txn,
  output logic [PARTS-1:0]              req_upd_valid,
  output logic                          req_upd_bank,
  output logic                          req_upd_op,
  output logic [5:0]                    req_upd_core,
  output logic [SET_BITS-1:0]           req_upd_set,
  output logic [TAG_BITS-1:0]           req_upd_tag,
  output logic [TRACKER_ID_BITS-1:0]    req_upd_id,

  // Results from the eight banks
  input  logic [BANKS-1:0]              rsp_credit,
  input  logic [BANKS-1:0]              rsp_valid,
  input  logic [BANKS*SLOT_BITS-1:0]    rsp_slot,
  input  logic [BANKS*TXN_BITS-1:0]     rsp_txn,
  input  logic [BANKS*SET_BITS-1:0]     rsp_set,
  input  logic [BANKS*TAG_BITS-1:0]     rsp_tag,
  input  logic [BANKS-1:0]              rsp_llc,
  input  logic [BANKS*6-1:0]            rsp_target,

  // Result register ahead of the race check
  output logic                          check_valid,
  output logic [2:0]                    check_bank,
  output logic [SET_BITS-1:0]           check_set,
  output logic [TAG_BITS-1:0]           check_tag,
  output logic [TXN_BITS-1:0]           check_txn,
  output logic [SLOT_BITS-1:0]          check_slot,
  output logic                          check_llc,
  output logic [5:0]                    check_target,
  input  logic                          check_take
);

  localparam int RESULT_DEPTH = 8;
  localparam int RESULT_BITS  = SLOT_BITS + TXN_BITS + SET_BITS + TAG_BITS + 1 + 6;
  localparam int COUNT_BITS   = 4;

  logic [BANKS-1:0][COUNT_BITS-1:0]          queue_credit;
  logic [BANKS-1:0][COUNT_BITS-1:0]          outstanding;
  logic [BANKS-1:0]                          credit_back;
  logic [BANKS-1:0]                          hint_sent;
  logic [BANKS-1:0]                          update_sent;
  logic                                      update_credit_ok;
  logic                                      hint_same_bank;

  logic [BANKS-1:0][RESULT_BITS-1:0]         result_in;
  logic [BANKS-1:0]                          offered;
  logic [BANKS-1:0][RESULT_BITS-1:0]         result_head;
  logic [BANKS-1:0]                          first_offered;
  logic [BANKS-1:0]                          grant;
  logic [2:0]                                grant_bank;
  logic [BANKS-1:0]                          first_banks;
  logic                                      check_load;
  logic                                      check_move;
  logic                                      spare_valid;
  logic [2+RESULT_BITS:0]                    spare_result;
  logic [RESULT_BITS-1:0]                    granted_result;

  // Hint dispatch
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = (queue_credit[b] != '0) && (outstanding[b] != COUNT_BITS'(RESULT_DEPTH));
      hint_sent[b] = hint_go && (hint_bank == 3'(b));
    end
  end

  assign req_hint_bank = hint_bank[0];
  assign req_hint_set  = hint_set;
  assign req_hint_tag  = hint_tag;
  assign req_hint_slot = hint_slot;
  assign req_hint_txn  = hint_txn;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      req_hint_valid[p] = hint_go && (hint_bank[2:1] == 2'(p));
    end
  end

  // Update dispatch. A hint in the same cycle and bank takes the first credit.
  assign hint_same_bank   = hint_go && (hint_bank == update_bank);
  assign update_credit_ok = hint_same_bank ? (queue_credit[update_bank][COUNT_BITS-1:1] != '0)
                                           : (queue_credit[update_bank] != '0);
  assign update_take      = update_valid && update_credit_ok && (update_op || pool_valid);
  assign pool_reserve     = update_take && !update_op;

  assign req_upd_bank = update_bank[0];
  assign req_upd_op   = update_op;
  assign req_upd_core = update_core;
  assign req_upd_set  = update_set;
  assign req_upd_tag  = update_tag;
  assign req_upd_id   = pool_id;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      req_upd_valid[p] = update_take && (update_bank[2:1] == 2'(p));
    end
    for (int b = 0; b < BANKS; b++) begin
      update_sent[b] = update_take && (update_bank == 3'(b));
    end
  end

  // Queue credits and hints outstanding per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
    end else begin
      credit_back <= rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        queue_credit[b] <= COUNT_BITS'(BANK_QUEUE_DEPTH);
        outstanding[b]  <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        queue_credit[b] <= queue_credit[b] + COUNT_BITS'(credit_back[b])
                           - COUNT_BITS'(hint_sent[b]) - COUNT_BITS'(update_sent[b]);
        outstanding[b]  <= outstanding[b] + COUNT_BITS'(hint_sent[b]) - COUNT_BITS'(grant[b]);
      end
    end
  end

  // Result queues, one per bank. Every result is written at the edge after
  // it leaves its partition, and the pick below reads only queue heads, so
  // the route from the far partitions ends at a register.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      result_in[b] = {rsp_slot[b*SLOT_BITS +: SLOT_BITS],
                      rsp_txn[b*TXN_BITS +: TXN_BITS],
                      rsp_set[b*SET_BITS +: SET_BITS],
                      rsp_tag[b*TAG_BITS +: TAG_BITS],
                      rsp_llc[b],
                      rsp_target[b*6 +: 6]};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_result
    ring_fifo #(
      .WIDTH (RESULT_BITS),
      .DEPTH (RESULT_DEPTH)
    ) u_results (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (rsp_valid[b]),
      .push_data  (result_in[b]),
      .pop        (grant[b]),
      .head_valid (offered[b]),
      .head       (result_head[b])
    );
  end

  // Round-robin pick of one result a cycle. first_banks marks the banks
  // after the last grant, which go first. The pick waits only for the spare
  // register, so that the race check never reaches the result queues.
  assign check_load    = !spare_valid;
  assign first_offered = offered & first_banks;

  always_comb begin
    grant = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (offered[b]) begin
        grant    = '0;
        grant[b] = 1'b1;
      end
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (first_offered[b]) begin
        grant    = '0;
        grant[b] = 1'b1;
      end
    end
    if (!check_load) begin
      grant = '0;
    end
    grant_bank = '0;
    granted_result = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant_bank     = grant_bank | (grant[b] ? 3'(b) : 3'd0);
      granted_result = granted_result | (grant[b] ? result_head[b] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_banks <= '1;
    end else if (grant != '0) begin
      for (int b = 0; b < BANKS; b++) begin
        first_banks[b] <= b > int'(grant_bank);
      end
    end
  end

  // Result register, with a spare behind it
  assign check_move = !check_valid || check_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (check_move) begin
      check_valid <= spare_valid || (grant != '0);
      spare_valid <= 1'b0;
    end else if (grant != '0) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_move && spare_valid) begin
      {check_bank, check_slot, check_txn, check_set, check_tag, check_llc, check_target} <= spare_result;
    end else if (check_move && grant != '0) begin
      {check_bank, check_slot, check_txn, check_set, check_tag, check_llc, check_target} <= {grant_bank, granted_result};
    end
  end

  always_ff @(posedge clk) begin
    if (!check_move && grant != '0) begin
      spare_result <= {grant_bank, granted_result};
    end
  end

  // Credit counters stay within the bank queue depth
  for (genvar b = 0; b < BANKS; b++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_credit[b] <= COUNT_BITS'(BANK_QUEUE_DEPTH))
      else $error("bank_router: bank %0d queue credits overflow", b);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     (COUNT_BITS'(hint_sent[b]) + COUNT_BITS'(update_sent[b])) <= queue_credit[b])
      else $error("bank_router: bank %0d sent without a queue credit", b);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) outstanding[b] <= COUNT_BITS'(RESULT_DEPTH))
      else $error("bank_router: bank %0d has more hints out than result entries", b);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant[b] |-> (outstanding[b] != '0))
      else $error("bank_router: bank %0d returned a result that was not sent", b);
  end

endmodule
