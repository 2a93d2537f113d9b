// ===========================================================================
// filter_part_tb.sv : partition testbench at the limit of its credits
// ===========================================================================
`timescale 1ns / 1ps

module filter_part_tb;

  import whitney_pkg::*;

  localparam int CREDITS     = BANK_QUEUE_DEPTH;
  localparam int RESET_ZEROS = 4;
  localparam int DRAIN_LIMIT = 2000;

  // ===========================================================================
  // Design ports
  // ===========================================================================
  logic                         clk_mesh   = 1'b0;
  logic                         rst_mesh_n = 1'b0;

  logic                         req_hint_valid;
  logic                         req_hint_bank;
  logic [SET_BITS-1:0]          req_hint_set;
  logic [TAG_BITS-1:0]          req_hint_tag;
  logic [SLOT_BITS-1:0]         req_hint_slot;
  logic [TXN_BITS-1:0]          req_hint_txn;

  logic                         req_upd_valid;
  logic                         req_upd_bank;
  logic                         req_upd_op;
  logic [5:0]                   req_upd_core;
  logic [SET_BITS-1:0]          req_upd_set;
  logic [TAG_BITS-1:0]          req_upd_tag;
  logic [TRACKER_ID_BITS-1:0]   req_upd_id;

  logic [1:0]                   rsp_credit;
  logic [1:0]                   rsp_valid;
  logic [2*SLOT_BITS-1:0]       rsp_slot;
  logic [2*TXN_BITS-1:0]        rsp_txn;
  logic [2*SET_BITS-1:0]        rsp_set;
  logic [2*TAG_BITS-1:0]        rsp_tag;
  logic [1:0]                   rsp_llc;
  logic [2*6-1:0]               rsp_target;

  logic [1:0]                   evict_valid;
  logic [1:0]                   evict_victim;
  logic [2*TRACKER_ID_BITS-1:0] evict_id;
  logic [2*SET_BITS-1:0]        evict_set;
  logic [2*TAG_BITS-1:0]        evict_tag;
  logic [2*16-1:0]              evict_sharers;
  logic [2*6-1:0]               evict_owner;

  logic [2*4-1:0]               evt_ecc_corr;
  logic [2*4-1:0]               evt_ecc_uncorr;
  logic                         evt_ready;

  logic [1:0]                   scan_out;

  filter_part dut (
    .clk_mesh         (clk_mesh),
    .rst_mesh_n       (rst_mesh_n),
    .req_hint_valid   (req_hint_valid),
    .req_hint_bank    (req_hint_bank),
    .req_hint_set     (req_hint_set),
    .req_hint_tag     (req_hint_tag),
    .req_hint_slot    (req_hint_slot),
    .req_hint_txn     (req_hint_txn),
    .req_upd_valid    (req_upd_valid),
    .req_upd_bank     (req_upd_bank),
    .req_upd_op       (req_upd_op),
    .req_upd_core     (req_upd_core),
    .req_upd_set      (req_upd_set),
    .req_upd_tag      (req_upd_tag),
    .req_upd_id       (req_upd_id),
    .rsp_credit       (rsp_credit),
    .rsp_valid        (rsp_valid),
    .rsp_slot         (rsp_slot),
    .rsp_txn          (rsp_txn),
    .rsp_set          (rsp_set),
    .rsp_tag          (rsp_tag),
    .rsp_llc          (rsp_llc),
    .rsp_target       (rsp_target),
    .evict_valid      (evict_valid),
    .evict_victim     (evict_victim),
    .evict_id         (evict_id),
    .evict_set        (evict_set),
    .evict_tag        (evict_tag),
    .evict_sharers    (evict_sharers),
    .evict_owner      (evict_owner),
    .cfg_way_disable  ('0),
    .cfg_inject_en    ('0),
    .cfg_inject_set   ('0),
    .cfg_inject_way   ('0),
    .cfg_inject_bit_a ('0),
    .cfg_inject_bit_b ('0),
    .evt_ecc_corr     (evt_ecc_corr),
    .evt_ecc_uncorr   (evt_ecc_uncorr),
    .evt_ready        (evt_ready),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Requests and the reference model
  // ===========================================================================
  typedef enum logic [1:0] {
    KIND_HINT,
    KIND_FILL,
    KIND_EVICT
  } kind_t;

  typedef struct {
    kind_t                      kind;
    logic [TAG_BITS-1:0]        tag;
    logic [5:0]                 core;
    logic [SLOT_BITS-1:0]       slot;
    logic [TXN_BITS-1:0]        txn;
    logic [TRACKER_ID_BITS-1:0] id;
  } request_t;

  typedef struct {
    logic                llc;
    logic [5:0]          target;
    logic                victim;
    logic [TAG_BITS-1:0] victim_tag;
    logic [15:0]         victim_sharers;
    logic [5:0]          victim_owner;
  } outcome_t;

  // Filter contents, indexed by bank * SETS + set
  logic [1:0]          way_state   [2*SETS][WAYS];
  logic [TAG_BITS-1:0] way_tag     [2*SETS][WAYS];
  logic [5:0]          way_owner   [2*SETS][WAYS];
  logic [15:0]         way_sharers [2*SETS][WAYS];
  logic                way_nru     [2*SETS][WAYS];

  // Requests sent and not yet answered, per bank and set in queue order.
  // Evicts have no result at the ports, so each is applied when the next
  // result of its set arrives.
  request_t waiting [2*SETS][$];

  // Operation on one set, as the datasheet's filter behaviour gives it
  function automatic outcome_t apply(int row, request_t request);
    outcome_t        outcome;
    int              hit;
    int              free;
    int              chosen;
    logic [WAYS-1:0] live;
    logic [WAYS-1:0] touched;
    logic [15:0]     group;
    bit              others_used;

    outcome = '{default: '0};
    hit     = -1;
    free    = -1;
    touched = '0;
    group   = 16'(1) << request.core[5:2];
    for (int way = 0; way < WAYS; way++) begin
      live[way] = way_state[row][way] != ST_INVALID;
      if (hit < 0 && live[way] && way_tag[row][way] == request.tag) begin
        hit = way;
      end
      if (free < 0 && !live[way]) begin
        free = way;
      end
    end

    case (request.kind)
      KIND_HINT: begin
        outcome.llc    = hit < 0 || way_state[row][hit] == ST_SHARED;
        outcome.target = outcome.llc ? '0 : way_owner[row][hit];
        if (hit >= 0) begin
          touched[hit] = 1'b1;
        end
      end
      KIND_FILL: begin
        if (hit >= 0) begin
          touched[hit] = 1'b1;
          if (!(way_state[row][hit] == ST_SOLE && way_owner[row][hit] == request.core)) begin
            way_state[row][hit]   = ST_OWNED;
            way_owner[row][hit]   = request.core;
            way_sharers[row][hit] = way_sharers[row][hit] | group;
          end
        end else begin
          chosen = free;
          if (free < 0) begin
            chosen = 0;
            for (int way = WAYS - 1; way >= 0; way--) begin
              if (!way_nru[row][way]) begin
                chosen = way;
              end
            end
            outcome.victim         = 1'b1;
            outcome.victim_tag     = way_tag[row][chosen];
            outcome.victim_sharers = way_sharers[row][chosen];
            outcome.victim_owner   = way_owner[row][chosen];
          end
          touched[chosen]          = 1'b1;
          way_state[row][chosen]   = ST_SOLE;
          way_tag[row][chosen]     = request.tag;
          way_owner[row][chosen]   = request.core;
          way_sharers[row][chosen] = group;
        end
      end
      default: begin
        if (hit >= 0 && way_owner[row][hit] == request.core) begin
          if (way_state[row][hit] == ST_SOLE) begin
            way_state[row][hit] = ST_INVALID;
          end else if (way_state[row][hit] == ST_OWNED) begin
            way_state[row][hit] = ST_SHARED;
          end
        end
      end
    endcase

    // Not-recently-used bits, judged on the ways that were live before
    if (touched != '0) begin
      others_used = 1'b1;
      for (int way = 0; way < WAYS; way++) begin
        if (!(touched[way] || !live[way] || way_nru[row][way])) begin
          others_used = 1'b0;
        end
      end
      for (int way = 0; way < WAYS; way++) begin
        way_nru[row][way] = touched[way] || (way_nru[row][way] && !(live[way] && others_used));
      end
    end
    return outcome;
  endfunction

  // ===========================================================================
  // Run state
  // ===========================================================================
  string       test_name;
  int          seed;
  int          cycle;
  int          errors;
  bit          driving;
  bit          checking;
  int          credits [2];
  int          hints_sent;
  int          fills_sent;
  int          evicts_sent;
  int          results_seen;
  int          victims_seen;
  int          pulse_reuses;
  int          full_cycles;
  int          load_percent;
  int          focus_percent;
  int          hot_count;
  int          hot_percent;
  int          focus_bank;
  logic [SET_BITS-1:0] hot_sets [2][4];
  logic [TXN_BITS-1:0] txn_counter;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic int below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // ===========================================================================
  // Results at the ports
  // ===========================================================================
  function automatic void take_result(int bank, kind_t kind, logic [SET_BITS-1:0] set, ref request_t answered,
                                      ref outcome_t outcome, ref bit found);
    int row;

    row   = bank * SETS + int'(set);
    found = 1'b0;
    while (waiting[row].size() > 0 && waiting[row][0].kind == KIND_EVICT) begin
      void'(apply(row, waiting[row][0]));
      void'(waiting[row].pop_front());
    end
    if (waiting[row].size() == 0 || waiting[row][0].kind != kind) begin
      fail($sformatf("bank %0d gave a %s result for set %0d, which has no such request waiting", bank,
                     kind == KIND_HINT ? "hint" : "fill", set));
      return;
    end
    answered = waiting[row].pop_front();
    outcome  = apply(row, answered);
    found    = 1'b1;
    results_seen++;
  endfunction

  task automatic check_outputs();
    request_t answered;
    outcome_t outcome;
    bit       found;

    for (int bank = 0; bank < 2; bank++) begin
      if (rsp_credit[bank] === 1'b1) begin
        credits[bank]++;
        if (credits[bank] > CREDITS) begin
          fail($sformatf("bank %0d returned a credit that was never spent", bank));
          credits[bank] = CREDITS;
        end
      end else if (rsp_credit[bank] !== 1'b0) begin
        fail($sformatf("rsp_credit[%0d] is %b", bank, rsp_credit[bank]));
      end

      if (rsp_valid[bank] === 1'b1) begin
        take_result(bank, KIND_HINT, rsp_set[bank*SET_BITS +: SET_BITS], answered, outcome, found);
        if (found) begin
          if (rsp_slot[bank*SLOT_BITS +: SLOT_BITS] !== answered.slot
              || rsp_txn[bank*TXN_BITS +: TXN_BITS] !== answered.txn
              || rsp_tag[bank*TAG_BITS +: TAG_BITS] !== answered.tag) begin
            fail($sformatf("bank %0d hint result slot %0d txn %0d tag %h, expected slot %0d txn %0d tag %h",
                           bank, rsp_slot[bank*SLOT_BITS +: SLOT_BITS], rsp_txn[bank*TXN_BITS +: TXN_BITS],
                           rsp_tag[bank*TAG_BITS +: TAG_BITS], answered.slot, answered.txn, answered.tag));
          end
          if (rsp_llc[bank] !== outcome.llc || rsp_target[bank*6 +: 6] !== outcome.target) begin
            fail($sformatf("bank %0d hint txn %0d went to llc %b target %0d, expected llc %b target %0d",
                           bank, answered.txn, rsp_llc[bank], rsp_target[bank*6 +: 6], outcome.llc,
                           outcome.target));
          end
        end
      end else if (rsp_valid[bank] !== 1'b0) begin
        fail($sformatf("rsp_valid[%0d] is %b", bank, rsp_valid[bank]));
      end

      if (evict_valid[bank] === 1'b1) begin
        take_result(bank, KIND_FILL, evict_set[bank*SET_BITS +: SET_BITS], answered, outcome, found);
        if (found) begin
          if (evict_id[bank*TRACKER_ID_BITS +: TRACKER_ID_BITS] !== answered.id
              || evict_victim[bank] !== outcome.victim) begin
            fail($sformatf("bank %0d fill outcome id %0d victim %b, expected id %0d victim %b", bank,
                           evict_id[bank*TRACKER_ID_BITS +: TRACKER_ID_BITS], evict_victim[bank], answered.id,
                           outcome.victim));
          end else if (outcome.victim
                       && (evict_tag[bank*TAG_BITS +: TAG_BITS] !== outcome.victim_tag
                           || evict_sharers[bank*16 +: 16] !== outcome.victim_sharers
                           || evict_owner[bank*6 +: 6] !== outcome.victim_owner)) begin
            fail($sformatf("bank %0d victim tag %h sharers %h owner %0d, expected tag %h sharers %h owner %0d",
                           bank, evict_tag[bank*TAG_BITS +: TAG_BITS], evict_sharers[bank*16 +: 16],
                           evict_owner[bank*6 +: 6], outcome.victim_tag, outcome.victim_sharers,
                           outcome.victim_owner));
          end
          if (outcome.victim) begin
            victims_seen++;
          end
        end
      end else if (evict_valid[bank] !== 1'b0) begin
        fail($sformatf("evict_valid[%0d] is %b", bank, evict_valid[bank]));
      end
    end
  endtask

  // ===========================================================================
  // Requests at the limit of the credits
  // ===========================================================================
  function automatic request_t blank(kind_t kind);
    request_t request;
    request.kind = kind;
    request.tag  = '0;
    request.core = '0;
    request.slot = '0;
    request.txn  = '0;
    request.id   = '0;
    return request;
  endfunction

  function automatic logic [SET_BITS-1:0] pick_set(int bank);
    if (below(100) < hot_percent) begin
      return hot_sets[bank][below(hot_count)];
    end
    return SET_BITS'(below(SETS));
  endfunction

  function automatic int pick_bank();
    if (below(100) < focus_percent) begin
      return focus_bank;
    end
    return below(2);
  endfunction

  function automatic logic [5:0] pick_core();
    if (below(100) < 90) begin
      return 6'(below(8));
    end
    return 6'(below(64));
  endfunction

  // Fourteen tags a set, four more than its ways, so that fills overflow
  function automatic logic [TAG_BITS-1:0] pick_tag(logic [SET_BITS-1:0] set);
    return TAG_BITS'({set, 4'(below(14))}) ^ TAG_BITS'(23'h5a5a5a);
  endfunction

  // A credit whose pulse shows in a cycle is spent in that same cycle, the
  // earliest that the port rule allows
  task automatic drive_requests();
    int from_pulse [2];
    bit hint_want;
    int hint_bank;
    bit update_want;
    int update_bank;
    int kept;

    req_hint_valid = 1'b0;
    req_upd_valid  = 1'b0;
    if (!driving) begin
      return;
    end
    for (int b = 0; b < 2; b++) begin
      from_pulse[b] = (credits[b] == 1 && rsp_credit[b] === 1'b1) ? 1 : 0;
    end

    // A bank queues the hint ahead of an update of the same cycle, but
    // either may take the bank's last credit
    hint_want   = below(100) < load_percent;
    hint_bank   = pick_bank();
    update_want = below(100) < load_percent;
    update_bank = pick_bank();
    kept        = (update_want && update_bank == hint_bank && below(2) == 1) ? 1 : 0;
    send_hint(hint_want, hint_bank, kept, from_pulse);
    send_update(update_want, update_bank, from_pulse);
  endtask

  task automatic send_hint(bit want, int bank, int kept, ref int from_pulse [2]);
    request_t request;

    if (want && credits[bank] <= kept) begin
      full_cycles++;
    end
    if (want && credits[bank] > kept) begin
      request        = blank(KIND_HINT);
      req_hint_set   = pick_set(bank);
      request.tag    = pick_tag(req_hint_set);
      request.slot   = SLOT_BITS'(below(1 << SLOT_BITS));
      request.txn    = txn_counter;
      txn_counter++;
      req_hint_valid = 1'b1;
      req_hint_bank  = 1'(bank);
      req_hint_tag   = request.tag;
      req_hint_slot  = request.slot;
      req_hint_txn   = request.txn;
      waiting[bank * SETS + int'(req_hint_set)].push_back(request);
      if (credits[bank] == 1) begin
        pulse_reuses += from_pulse[bank];
        from_pulse[bank] = 0;
      end
      credits[bank]--;
      hints_sent++;
    end
  endtask

  task automatic send_update(bit want, int bank, ref int from_pulse [2]);
    request_t request;

    if (want && credits[bank] == 0) begin
      full_cycles++;
    end
    if (want && credits[bank] > 0) begin
      request       = blank(below(100) < 60 ? KIND_FILL : KIND_EVICT);
      req_upd_set   = pick_set(bank);
      request.tag   = pick_tag(req_upd_set);
      request.core  = pick_core();
      request.id    = TRACKER_ID_BITS'(below(TRACKER_ENTRIES));
      req_upd_valid = 1'b1;
      req_upd_bank  = 1'(bank);
      req_upd_op    = request.kind == KIND_EVICT;
      req_upd_core  = request.core;
      req_upd_tag   = request.tag;
      req_upd_id    = request.id;
      waiting[bank * SETS + int'(req_upd_set)].push_back(request);
      pulse_reuses += from_pulse[bank];
      from_pulse[bank] = 0;
      credits[bank]--;
      if (request.kind == KIND_FILL) begin
        fills_sent++;
      end else begin
        evicts_sent++;
      end
    end
  endtask

  // Outputs are read and inputs driven at the falling edge, so that a
  // request in the cycle of a credit pulse meets the next rising edge.
  always @(negedge clk_mesh) begin
    if (checking) begin
      check_outputs();
    end
    drive_requests();
  end

  always @(posedge clk_mesh) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Phases
  // ===========================================================================
  task automatic choose_hot_sets();
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 4; index++) begin
        hot_sets[bank][index] = SET_BITS'(below(SETS));
      end
    end
    focus_bank = below(2);
  endtask

  task automatic run_phase(int cycles, int load, int focus, int hot, int hot_share);
    load_percent  = load;
    focus_percent = focus;
    hot_count     = hot;
    hot_percent   = hot_share;
    choose_hot_sets();
    repeat (cycles) begin
      @(posedge clk_mesh);
      if (below(100) == 0) begin
        choose_hot_sets();
      end
    end
  endtask

  task automatic drain();
    int  waited;
    bit  idle;

    driving = 1'b0;
    waited  = 0;
    do begin
      @(posedge clk_mesh);
      waited++;
      idle = credits[0] == CREDITS && credits[1] == CREDITS;
    end while (!idle && waited < DRAIN_LIMIT);
    repeat (8) @(posedge clk_mesh);
    if (!idle) begin
      fail($sformatf("credits %0d and %0d of %0d after %0d idle cycles", credits[0], credits[1], CREDITS,
                     DRAIN_LIMIT));
    end
    for (int row = 0; row < 2 * SETS; row++) begin
      foreach (waiting[row][index]) begin
        if (waiting[row][index].kind != KIND_EVICT) begin
          fail($sformatf("bank %0d set %0d: a %s request got no result", row / SETS, row % SETS,
                         waiting[row][index].kind == KIND_HINT ? "hint" : "fill"));
        end
      end
    end
  endtask

  task automatic watchdog(int limit_ns);
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    $finish;
  endtask

  initial begin
    real period_ns;
    int  half_ps;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "limit";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    void'($urandom(seed));
    half_ps = int'(period_ns * 500.0);
    $display("NOTE test %s seed %0d period %0d ps", test_name, seed, 2 * half_ps);

    cycle       = 0;
    errors      = 0;
    driving     = 1'b0;
    checking    = 1'b0;
    txn_counter = '0;
    for (int bank = 0; bank < 2; bank++) begin
      credits[bank] = CREDITS;
    end
    for (int row = 0; row < 2 * SETS; row++) begin
      for (int way = 0; way < WAYS; way++) begin
        way_state[row][way]   = ST_INVALID;
        way_tag[row][way]     = '0;
        way_owner[row][way]   = '0;
        way_sharers[row][way] = '0;
        way_nru[row][way]     = 1'b0;
      end
    end
    req_hint_valid = 1'b0;
    req_hint_bank  = 1'b0;
    req_hint_set   = '0;
    req_hint_tag   = '0;
    req_hint_slot  = '0;
    req_hint_txn   = '0;
    req_upd_valid  = 1'b0;
    req_upd_bank   = 1'b0;
    req_upd_op     = 1'b0;
    req_upd_core   = '0;
    req_upd_set    = '0;
    req_upd_tag    = '0;
    req_upd_id     = '0;

    fork
      forever begin
        #(half_ps * 1ps);
        clk_mesh = ~clk_mesh;
      end
      watchdog(60000);
    join_none

    // Reset, then the sweep, after which the partition takes requests
    rst_mesh_n = 1'b0;
    repeat (RESET_ZEROS) @(posedge clk_mesh);
    rst_mesh_n <= 1'b1;
    checking = 1'b1;
    repeat (3) @(posedge clk_mesh);
    if (rsp_credit !== 2'b00 || rsp_valid !== 2'b00 || evict_valid !== 2'b00) begin
      fail("outputs active during the sweep");
    end
    while (evt_ready !== 1'b1) begin
      @(posedge clk_mesh);
      if (cycle > 600) begin
        fail("evt_ready never rose");
        break;
      end
    end
    driving = 1'b1;

    case (test_name)
      // Both streams into few sets of one bank, so that its queue stays
      // full and every freed slot is taken again at once
      "limit": begin
        run_phase(6000, 100, 90, 2, 85);
        run_phase(6000, 100, 90, 3, 85);
        run_phase(4000, 100, 50, 4, 85);
      end
      // Both banks over every set, at partial and then full load
      "spread": begin
        run_phase(6000, 60, 0, 1, 0);
        run_phase(6000, 100, 0, 1, 0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("NOTE %0d hints, %0d fills, %0d evicts, %0d results, %0d victims, %0d cycles", hints_sent,
             fills_sent, evicts_sent, results_seen, victims_seen, cycle);
    $display("NOTE %0d requests spent a credit in the cycle of its pulse, %0d waited for a credit",
             pulse_reuses, full_cycles);
    if (test_name == "limit" && pulse_reuses < 1000) begin
      fail($sformatf("only %0d requests used a credit in the cycle of its pulse", pulse_reuses));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
