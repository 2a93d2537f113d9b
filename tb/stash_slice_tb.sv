// ===========================================================================
// stash_slice_tb.sv : self-checking testbench of the stash slice
// ===========================================================================
`timescale 1ns / 1ps

module stash_slice_tb;

  import whitney_pkg::*;
  import stash_tb_pkg::*;

  // ===========================================================================
  // Design ports
  // ===========================================================================
  // Start values hold from time zero, whatever the simulator fills in, so
  // that no clock edge and no test mode comes before the power-on reset
  logic                  clk_mesh     = 1'b0;
  logic                  clk_fabric   = 1'b0;
  logic                  rst_mesh_n   = 1'b1;
  logic                  rst_fabric_n = 1'b1;

  logic                  br_hint_valid;
  logic                  br_hint_ready;
  logic [63:0]           br_hint_header;
  logic [LINE_BITS-1:0]  br_hint_line;

  logic                  mesh_upd_valid;
  logic [5:0]            mesh_upd_core;
  logic                  mesh_upd_op;
  logic [ADDR_BITS-1:0]  mesh_upd_addr;
  logic                  mesh_upd_credit;

  logic                  mesh_binv_valid;
  logic [ADDR_BITS-1:0]  mesh_binv_addr;
  logic [15:0]           mesh_binv_sharers;
  logic [5:0]            mesh_binv_owner;
  logic [4:0]            mesh_binv_id;
  logic                  mesh_binv_credit;

  logic                  mesh_ack_valid;
  logic [4:0]            mesh_ack_id;
  logic                  mesh_ack_credit;

  logic                  mesh_stash_valid;
  logic [5:0]            mesh_stash_target;
  logic                  mesh_stash_llc;
  logic [ADDR_BITS-1:0]  mesh_stash_addr;
  logic [TXN_BITS-1:0]   mesh_stash_txn;
  logic [LINE_BITS-1:0]  mesh_stash_data;
  logic                  mesh_stash_credit;

  logic                  ahb_hsel;
  logic [7:0]            ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  logic [5:0]            strap_slice_id;
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [9:0]            scan_in;
  logic [9:0]            scan_out;

  stash_slice dut (
    .clk_mesh          (clk_mesh),
    .clk_fabric        (clk_fabric),
    .rst_mesh_n        (rst_mesh_n),
    .rst_fabric_n      (rst_fabric_n),
    .br_hint_valid     (br_hint_valid),
    .br_hint_ready     (br_hint_ready),
    .br_hint_header    (br_hint_header),
    .br_hint_line      (br_hint_line),
    .mesh_upd_valid    (mesh_upd_valid),
    .mesh_upd_core     (mesh_upd_core),
    .mesh_upd_op       (mesh_upd_op),
    .mesh_upd_addr     (mesh_upd_addr),
    .mesh_upd_credit   (mesh_upd_credit),
    .mesh_binv_valid   (mesh_binv_valid),
    .mesh_binv_addr    (mesh_binv_addr),
    .mesh_binv_sharers (mesh_binv_sharers),
    .mesh_binv_owner   (mesh_binv_owner),
    .mesh_binv_id      (mesh_binv_id),
    .mesh_binv_credit  (mesh_binv_credit),
    .mesh_ack_valid    (mesh_ack_valid),
    .mesh_ack_id       (mesh_ack_id),
    .mesh_ack_credit   (mesh_ack_credit),
    .mesh_stash_valid  (mesh_stash_valid),
    .mesh_stash_target (mesh_stash_target),
    .mesh_stash_llc    (mesh_stash_llc),
    .mesh_stash_addr   (mesh_stash_addr),
    .mesh_stash_txn    (mesh_stash_txn),
    .mesh_stash_data   (mesh_stash_data),
    .mesh_stash_credit (mesh_stash_credit),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .strap_slice_id    (strap_slice_id),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int FABRIC_PS      = 1666;
  localparam int AHB_SKEW_PS    = 100;
  localparam int AHB_SAMPLE_PS  = 600;
  localparam int RESET_CYCLES   = 8;
  localparam int SETTLE_CYCLES  = 36;
  localparam int ACK_DELAY      = 48;
  localparam int ORDER_GUARD    = 24;
  localparam int RATE_WINDOW    = 4000;
  localparam int LATENCY_LIMIT  = 9;
  localparam int LATENCY_ALONE  = 9;
  localparam int RATE_LIMIT     = 99;
  localparam int SET_KEYS       = BANKS * SETS;
  localparam int IN_FLIGHT_HINTS = LINE_SLOTS + STASH_CREDITS + 16;
  localparam int SINGLE_BITS    = 12;
  localparam int STREAM_GAP     = 14;
  localparam int TAKEN_IN_RESET_WAIT = 64;

  // Mesh stop distance allowed on each credit loop, the slice's own part
  // of a loop, and the rates that the credit counts then carry
  localparam int MESH_STOP_LIMIT = 6;
  localparam int ACK_FAST        = 2;
  localparam int SLICE_PART_MAX  = 2;
  localparam int FULL_RATE_PM    = 990;
  localparam int HALF_RATE_PM    = 490;
  localparam int LOOP_WARM       = 300;
  localparam int LOOP_WINDOW     = 2000;
  localparam int HELD_LINES      = 9;

  // A read returns the cleared count from 64 fabric cycles after the CLEAR
  // data phase. Events around a clear are placed in mesh cycles from a
  // fabric edge, and the clear is written CLEAR_LEAD fabric cycles later.
  localparam int CLEAR_BOUND    = 64;
  localparam int CLEAR_LEAD     = 8;
  localparam int CLEAR_SWEEP    = 48;
  localparam int TRAFFIC_MARGIN = 100;

  // Hints that hold a line slot: up to 8 a bank from the intake to the
  // top's result queue, the result register and its spare, the tracker's
  // 8 waiting hints and the 4 in the stash egress queue. The egress's read
  // stage holds one more hint while no stash credit is free, whose slot is
  // already free.
  localparam int BANK_HINTS       = 8;
  localparam int WAITING_HINTS    = 8;
  localparam int EGRESS_HINTS     = 4;
  localparam int READ_STAGE_HINTS = 1;
  localparam int SLOTS_HELD_MAX = BANKS * BANK_HINTS + 2 + WAITING_HINTS + EGRESS_HINTS;
  localparam int PAIR_SLOTS     = LINE_SLOTS / 2;

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CTRL       = 8'h04;
  localparam logic [7:0] REG_WAYDIS     = 8'h08;
  localparam logic [7:0] REG_INJECT     = 8'h0C;
  localparam logic [7:0] REG_STATUS     = 8'h10;
  localparam logic [7:0] REG_ECC_CORR   = 8'h14;
  localparam logic [7:0] REG_ECC_UNCORR = 8'h18;
  localparam logic [7:0] REG_RACE_WAIT  = 8'h1C;
  localparam logic [7:0] REG_ACK_STRAY  = 8'h20;
  localparam logic [7:0] REG_CLEAR      = 8'h24;
  localparam logic [31:0] ID_VALUE      = {8'h57, 8'h53, 8'(WAYS), 8'h02};
  localparam logic [WAYS-1:0] ALL_WAYS  = '1;
  localparam logic [WAYS-1:0] WAY0_ONLY = ALL_WAYS & ~WAYS'(1);
  localparam logic [WAYS-1:0] LOW_FOUR  = WAYS'(4'hF);
  localparam logic [31:0] INJECT_PROBE  = 32'h0012_3456;

  // Traffic kinds
  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_ROUND  = 2;
  localparam int TRAFFIC_ONE_BANK  = 3;
  localparam int TRAFFIC_BUNCH     = 4;
  localparam int TRAFFIC_FILL      = 5;

  // ===========================================================================
  // Scoreboard records
  // ===========================================================================
  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
    int unsigned          serial;
  } hint_request_t;

  typedef struct packed {
    logic [5:0]           core;
    logic                 op;
    logic [ADDR_BITS-1:0] addr;
  } update_request_t;

  typedef struct packed {
    int unsigned          seq;
    int unsigned          serial;
    logic [ADDR_BITS-1:0] addr;
    logic [TXN_BITS-1:0]  txn;
    logic [LINE_BITS-1:0] data;
    logic                 llc_a;
    logic [5:0]           target_a;
    logic                 llc_b;
    logic [5:0]           target_b;
    int                   accepted;
    int                   need_acks;
  } stash_expect_t;

  typedef struct packed {
    int unsigned          seq;
    logic [ADDR_BITS-1:0] addr_a;
    logic [15:0]          sharers_a;
    logic [5:0]           owner_a;
    logic [ADDR_BITS-1:0] addr_b;
    logic [15:0]          sharers_b;
    logic [5:0]           owner_b;
    logic                 present_a;
    logic                 present_b;
    int                   made;
  } binv_expect_t;

  typedef struct packed {
    logic [4:0] id;
    int         due;
  } ack_request_t;

  // ===========================================================================
  // Bench state
  // ===========================================================================
  string         test_name;
  int            seed;
  int            mesh_ps;
  int            fabric_phase_ps;
  int            slice_number;
  random_source  rng;

  // Two copies of the reference model, equal except while the bench cannot
  // know which of two settings words the mesh side holds. The copy that
  // disagrees with the design is retired, then made equal to the other.
  filter_model   model [2];
  bit            alive [2];

  int            cycle;
  int            fabric_cycle;
  int            errors;
  int            quiet_until;
  int unsigned   op_seq;
  int unsigned   hint_serial;
  logic [TXN_BITS-1:0] txn_counter;

  // Hint driver
  hint_request_t hint_queue [$];
  hint_request_t hint_now;
  bit            hint_driving;
  int            hint_key_now;
  int            hint_mode;
  int            hint_percent;
  int            hint_round_bank;
  int            hint_key_last;
  logic [BANKS-1:0] hint_banks;
  logic [BANKS-1:0] update_banks;
  bit            ready_seen;
  int            ready_rise_cycle;
  int            first_accept_cycle;
  int            hint_refused;

  // Update driver
  update_request_t update_queue [$];
  update_request_t update_now;
  bit            update_driving;
  int            update_mode;
  int            update_percent;
  int            update_round_bank;
  int            update_credits;
  int            update_pulses;
  int            update_stalls;
  int            update_sent_keys [$];
  int            full_sets [$];

  // Traffic bunched on one bank: hints to sets 0 to 3, set 0 hot, and
  // fills to sets 4 and 5
  int            bunch_bank;
  int            bunch_sets [6];
  logic [ADDR_BITS-1:0] bunch_lines [$];

  // Order windows per bank and set
  int            update_busy [SET_KEYS];
  int            update_clear_at [SET_KEYS];
  int            hint_clear_at [SET_KEYS];

  // Acknowledges
  ack_request_t  ack_queue [$];
  int            ack_credits;
  int            ack_pulses;
  int            ack_delay;
  bit            ack_hold;
  int            held_ids [$];
  bit            id_outstanding [TRACKER_ENTRIES];
  logic [ADDR_BITS-1:0] id_line [TRACKER_ENTRIES];
  int            ack_sent_at [TRACKER_ENTRIES];
  int            trigger_ack_id;
  logic [ADDR_BITS-1:0] trigger_hint_addr;
  int            trigger_hint_serial;

  // Outbound credits held by the slice, and returns
  int            stash_credits_slice;
  int            binv_credits_slice;
  int            stash_returns;
  int            binv_returns;
  bit            stash_hold;
  bit            binv_hold;
  int            stash_release;
  int            binv_release;

  // Mesh stop answer distances in cycles: from a stash or back-invalidation
  // to the credit that it returns, and from a credit pulse to the update or
  // acknowledge that it allows. Distance 1 answers in the next cycle.
  int            stash_distance;
  int            binv_distance;
  int            update_distance;
  int            ack_distance;
  int            stash_due [$];
  int            binv_due [$];
  int            update_usable [$];
  int            ack_usable [$];

  // Cycles of single transfers, for the slice's part of each credit loop
  int            update_sent_at;
  int            update_credit_at;
  int            ack_driven_at;
  int            ack_credit_at;
  int            stash_credit_at;
  int            binv_credit_at;
  int            stash_issued_at;
  int            binv_issued_at;
  int            acks_sent;
  int            binv_ways [$];

  // Race check: hints that the model holds in the tracker's waiting
  // places, the hint held at the check while they are full, and the hints
  // whose check comes after it
  int unsigned   store_serials [$];
  int unsigned   behind_serials [$];
  int            check_held;
  bit            race_loose [int unsigned];
  bit            stash_llc_seen [int unsigned];
  logic [5:0]    stash_target_seen [int unsigned];

  // Hints taken at an edge with the mesh reset asserted
  int unsigned   reset_taken [$];

  // Expectations
  stash_expect_t pending_stash [$];
  binv_expect_t  pending_binv [$];
  int            live_line [logic [ADDR_BITS-1:0]];
  int            acks_line [logic [ADDR_BITS-1:0]];
  int            line_clear_at [logic [ADDR_BITS-1:0]];
  int unsigned   llc_last_seq [logic [ADDR_BITS-1:0]];
  int            stash_seen_at [int unsigned];
  int            binv_seen_at [logic [ADDR_BITS-1:0]];
  bit            target_loose;
  bit            loose_serial [int unsigned];
  int            loose_llc;
  bit            lost_line [logic [ADDR_BITS-1:0]];

  // Core models
  bit [63:0]     holders [logic [ADDR_BITS-1:0]];
  int            held_index [logic [ADDR_BITS-1:0]];
  logic [ADDR_BITS-1:0] held_list [BANKS][$];

  // Trace of transfers, printing only
  bit            trace;

  // Statistics
  int            measure_from;
  int            measure_to;
  int            hints_measured;
  int            updates_measured;
  int            hints_accepted;
  int            updates_sent;
  int            stashes_seen;
  int            binvs_seen;
  int            latency_max;
  int            latency_off;
  int            race_wait_expected;
  int            race_wait_doubtful;
  int            stray_expected;
  int            corrected_expected;
  int            mesh_reset_edges;
  int            hints_in_flight_max;
  logic [4:0]    last_binv_id;
  logic [ADDR_BITS-1:0] last_binv_addr;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The design's own assertions judge it from its first reset on. A
  // partition takes the mesh reset through two registers, one at the top
  // and one of its own, so for the first two mesh edges after power-on its
  // banks see the power-up value of that reset. From an all-ones start it
  // reads as released while every stage of a bank holds set 255, and the
  // bank's same-set and queue checks fire at those two edges. Four-state
  // simulation starts the reset unknown, which disables them, so the
  // assertions stay off until the power-on reset has been held for its
  // length and then judge every cycle.
  initial $assertoff;

  task automatic mesh_clock();
    int high_ps;
    high_ps = mesh_ps / 2;
    clk_mesh = 1'b0;
    forever begin
      #((mesh_ps - high_ps) * 1ps);
      clk_mesh = 1'b1;
      #(high_ps * 1ps);
      clk_mesh = 1'b0;
    end
  endtask

  task automatic fabric_clock();
    clk_fabric = 1'b0;
    #(fabric_phase_ps * 1ps);
    forever begin
      clk_fabric = 1'b1;
      #((FABRIC_PS / 2) * 1ps);
      clk_fabric = 1'b0;
      #((FABRIC_PS - FABRIC_PS / 2) * 1ps);
    end
  endtask

  // ===========================================================================
  // Core models
  // ===========================================================================
  function automatic void hold_add(logic [ADDR_BITS-1:0] addr, logic [5:0] core);
    int bank;
    bank = line_bank(addr);
    if (!holders.exists(addr)) begin
      holders[addr]    = '0;
      held_index[addr] = held_list[bank].size();
      held_list[bank].push_back(addr);
    end
    holders[addr][core] = 1'b1;
  endfunction

  function automatic void hold_drop_line(logic [ADDR_BITS-1:0] addr);
    int bank;
    int index;
    logic [ADDR_BITS-1:0] moved;
    if (!holders.exists(addr)) begin
      return;
    end
    bank  = line_bank(addr);
    index = held_index[addr];
    moved = held_list[bank][held_list[bank].size() - 1];
    held_list[bank][index] = moved;
    held_index[moved]      = index;
    void'(held_list[bank].pop_back());
    holders.delete(addr);
    held_index.delete(addr);
  endfunction

  function automatic void hold_remove(logic [ADDR_BITS-1:0] addr, logic [5:0] core);
    if (!holders.exists(addr)) begin
      return;
    end
    holders[addr][core] = 1'b0;
    if (holders[addr] == '0) begin
      hold_drop_line(addr);
    end
  endfunction

  function automatic bit holds(logic [ADDR_BITS-1:0] addr, logic [5:0] core);
    if (!holders.exists(addr)) begin
      return 1'b0;
    end
    return holders[addr][core];
  endfunction

  function automatic logic [5:0] some_holder(logic [ADDR_BITS-1:0] addr);
    int count;
    int pick;
    count = $countones(holders[addr]);
    pick  = rng.below(count);
    for (int c = 0; c < 64; c++) begin
      if (holders[addr][c]) begin
        if (pick == 0) begin
          return 6'(c);
        end
        pick--;
      end
    end
    return '0;
  endfunction

  // Never less: every line that a core holds is tracked, or its
  // back-invalidation is still on its way.
  function automatic bit binv_expected_for(logic [ADDR_BITS-1:0] addr, int variant);
    foreach (pending_binv[i]) begin
      if (variant == 0 ? pending_binv[i].present_a && pending_binv[i].addr_a == addr
                       : pending_binv[i].present_b && pending_binv[i].addr_b == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_tracked(logic [ADDR_BITS-1:0] addr, logic [5:0] core);
    bit covered;
    if (lost_line.exists(addr)) begin
      return;
    end
    covered = 1'b0;
    for (int m = 0; m < 2; m++) begin
      if (alive[m] && (model[m].tracks(addr, core) || binv_expected_for(addr, m))) begin
        covered = 1'b1;
      end
    end
    if (!covered) begin
      fail($sformatf("core %0d holds line %h that the filter no longer tracks", core, addr));
    end
  endfunction

  function automatic void check_all_tracked();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < held_list[b].size(); i++) begin
        for (int c = 0; c < 64; c++) begin
          if (holders[held_list[b][i]][c]) begin
            check_tracked(held_list[b][i], 6'(c));
          end
        end
      end
    end
  endfunction

  // ===========================================================================
  // Addresses
  // ===========================================================================
  function automatic int key_of(logic [ADDR_BITS-1:0] addr);
    return line_bank(addr) * SETS + line_set(addr);
  endfunction

  function automatic logic [ADDR_BITS-1:0] new_line(int bank, int set);
    logic [TAG_BITS-1:0] tag;
    logic [ADDR_BITS-1:0] addr;
    for (int attempt = 0; attempt < 64; attempt++) begin
      tag  = TAG_BITS'(rng.next());
      addr = line_address(6'(slice_number), bank, set, tag);
      if (!model[0].present(addr) && !holders.exists(addr) && !live_line.exists(addr)) begin
        return addr;
      end
    end
    return addr;
  endfunction

  function automatic bit hint_allowed(logic [ADDR_BITS-1:0] addr);
    int key;
    key = key_of(addr);
    return update_busy[key] == 0 && cycle >= update_clear_at[key];
  endfunction

  function automatic bit update_allowed(logic [ADDR_BITS-1:0] addr, bit op);
    int key;
    key = key_of(addr);
    if (hint_driving && hint_key_now == key) begin
      return 1'b0;
    end
    if (cycle < hint_clear_at[key]) begin
      return 1'b0;
    end
    if (!op && live_line.exists(addr)) begin
      return 1'b0;
    end
    if (!op && line_clear_at.exists(addr) && cycle < line_clear_at[addr]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Traffic generators
  // ===========================================================================
  function automatic bit pick_hint(output logic [ADDR_BITS-1:0] addr);
    int bank;
    int set;
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (hint_mode == TRAFFIC_BUNCH) begin
        set = rng.chance(70) ? bunch_sets[0] : bunch_sets[1 + rng.below(3)];
        if (set == bunch_sets[0] && bunch_lines.size() > 0 && rng.chance(70)) begin
          addr = bunch_lines[rng.below(bunch_lines.size())];
        end else begin
          addr = line_address(6'(slice_number), bunch_bank, set, TAG_BITS'(rng.next()));
        end
        if (hint_allowed(addr)) begin
          return 1'b1;
        end
        continue;
      end
      if (hint_mode == TRAFFIC_ROUND) begin
        bank = hint_round_bank;
      end else begin
        bank = rng.below(BANKS);
      end
      if (!hint_banks[bank]) begin
        continue;
      end
      if (held_list[bank].size() > 0 && rng.chance(85)) begin
        addr = held_list[bank][rng.below(held_list[bank].size())];
      end else begin
        addr = line_address(6'(slice_number), bank, rng.below(SETS), TAG_BITS'(rng.next()));
      end
      if (hint_allowed(addr)) begin
        hint_round_bank = (hint_round_bank + 1) % BANKS;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit pick_update(output update_request_t request);
    int bank;
    logic [ADDR_BITS-1:0] addr;
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (update_mode == TRAFFIC_FILL) begin
        request.addr = new_line(rng.below(BANKS), rng.below(SETS));
        request.op   = 1'b0;
        request.core = 6'(rng.below(64));
        if (update_allowed(request.addr, request.op)) begin
          return 1'b1;
        end
        continue;
      end
      if (update_mode == TRAFFIC_BUNCH) begin
        request.addr = new_line(bunch_bank, bunch_sets[4 + rng.below(2)]);
        request.op   = 1'b0;
        request.core = 6'(rng.below(64));
        if (update_allowed(request.addr, request.op)) begin
          return 1'b1;
        end
        continue;
      end
      if (update_mode == TRAFFIC_ROUND) begin
        bank = update_round_bank;
      end else if (update_mode == TRAFFIC_ONE_BANK) begin
        bank = BANKS - 1;
      end else begin
        bank = rng.below(BANKS);
      end
      if (!update_banks[bank]) begin
        continue;
      end
      if (held_list[bank].size() > 0 && rng.chance(50)) begin
        addr         = held_list[bank][rng.below(held_list[bank].size())];
        request.addr = addr;
        request.op   = 1'b1;
        request.core = some_holder(addr);
      end else if (held_list[bank].size() > 0 && rng.chance(15)) begin
        addr         = held_list[bank][rng.below(held_list[bank].size())];
        request.addr = addr;
        request.op   = 1'b0;
        request.core = 6'(rng.below(64));
      end else if (full_sets.size() > 0 && update_mode != TRAFFIC_ROUND && rng.chance(30) &&
                   update_banks[full_sets[0] / SETS]) begin
        bank         = full_sets[rng.below(full_sets.size())];
        bank         = update_banks[bank / SETS] ? bank : full_sets[0];
        request.addr = new_line(bank / SETS, bank % SETS);
        request.op   = 1'b0;
        request.core = 6'(rng.below(64));
      end else begin
        request.addr = new_line(bank, rng.below(SETS));
        request.op   = 1'b0;
        request.core = 6'(rng.below(64));
      end
      if (update_allowed(request.addr, request.op)) begin
        update_round_bank = (update_round_bank + 1) % BANKS;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Mesh reset of the bench side
  // ===========================================================================
  // Ports are judged from the first edge of a mesh reset, except at power-on,
  // where the first two edges may come before the reset has reached every
  // register from its random or all-ones start
  task automatic mesh_side_reset();
    check_taken_in_reset();
    quiet_until         = cycle == 0 ? 3 : cycle;
    update_driving      = 1'b0;
    update_credits      = 0;
    update_pulses       = 0;
    ack_credits         = 0;
    ack_pulses          = 0;
    stash_credits_slice = STASH_CREDITS;
    binv_credits_slice  = BINV_CREDITS;
    stash_returns       = 0;
    binv_returns        = 0;
    stash_release       = 0;
    binv_release        = 0;
    stash_due.delete();
    binv_due.delete();
    update_usable.delete();
    ack_usable.delete();
    store_serials.delete();
    behind_serials.delete();
    check_held          = -1;
    ready_seen          = 1'b0;
    race_wait_expected  = 0;
    race_wait_doubtful  = 0;
    stray_expected      = 0;
    corrected_expected  = 0;
    first_accept_cycle  = -1;
    trigger_ack_id      = -1;
    hint_key_last       = -1;
    update_sent_keys.delete();
    full_sets.delete();
    update_queue.delete();
    ack_queue.delete();
    held_ids.delete();
    pending_stash.delete();
    pending_binv.delete();
    live_line.delete();
    acks_line.delete();
    line_clear_at.delete();
    llc_last_seq.delete();
    lost_line.delete();
    holders.delete();
    held_index.delete();
    for (int b = 0; b < BANKS; b++) begin
      held_list[b].delete();
    end
    for (int k = 0; k < SET_KEYS; k++) begin
      update_busy[k]     = 0;
      update_clear_at[k] = 0;
      hint_clear_at[k]   = 0;
    end
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      id_outstanding[i] = 1'b0;
      ack_sent_at[i]    = -1;
    end
    for (int m = 0; m < 2; m++) begin
      model[m].clear();
    end
    mesh_upd_valid    <= 1'b0;
    mesh_ack_valid    <= 1'b0;
    mesh_stash_credit <= 1'b0;
    mesh_binv_credit  <= 1'b0;
  endtask

  always @(negedge rst_mesh_n) begin
    if (model[0] != null) begin
      mesh_side_reset();
    end
  end

  // ===========================================================================
  // Hint acceptance
  // ===========================================================================
  function automatic void accept_hint();
    stash_expect_t expect_item;
    bit            llc;
    logic [5:0]    target;
    int            key;
    logic [ADDR_BITS-1:0] addr;

    addr = hint_now.addr;
    op_seq++;
    expect_item.seq      = op_seq;
    expect_item.serial   = hint_now.serial;
    expect_item.addr     = addr;
    expect_item.txn      = br_hint_header[51:40];
    expect_item.data     = hint_now.data;
    expect_item.accepted = cycle;
    model[0].hint(addr, llc, target);
    expect_item.llc_a    = llc;
    expect_item.target_a = target;
    model[1].hint(addr, llc, target);
    expect_item.llc_b    = llc;
    expect_item.target_b = target;

    expect_item.need_acks = 0;
    if (target_loose) begin
      loose_serial[expect_item.serial] = 1'b1;
    end
    pending_stash.push_back(expect_item);

    // A hint behind one held at the race check meets the check only later
    if (check_held >= 0 || behind_serials.size() > 0) begin
      behind_serials.push_back(expect_item.serial);
    end else begin
      race_check(pending_stash.size() - 1, 1'b0);
    end
    if (trace) begin
      expect_item = pending_stash[pending_stash.size() - 1];
      $display("TRACE %0d hint line %h txn %h expect %0d:%0d %0d:%0d waits %0d%s", cycle, addr,
               expect_item.txn, expect_item.llc_a, expect_item.target_a, expect_item.llc_b,
               expect_item.target_b, expect_item.need_acks,
               check_held == int'(expect_item.serial) ? ", held at the check" :
               behind_serials.size() > 0 ? ", behind the held check" : "");
    end

    key = key_of(addr);
    hint_clear_at[key] = cycle + ORDER_GUARD;
    hint_key_last      = key;
    hints_accepted++;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    if (cycle >= measure_from && cycle < measure_to) begin
      hints_measured++;
    end
    if (pending_stash.size() > hints_in_flight_max) begin
      hints_in_flight_max = pending_stash.size();
    end
    if (pending_stash.size() > IN_FLIGHT_HINTS) begin
      fail($sformatf("%0d hints taken and not issued, more than the slots and queues hold",
                     pending_stash.size()));
    end
    hint_driving = 1'b0;
  endfunction

  // ===========================================================================
  // Race check model
  // ===========================================================================
  function automatic int pending_index(int unsigned serial);
    foreach (pending_stash[i]) begin
      if (pending_stash[i].serial == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit is_behind(int unsigned serial);
    foreach (behind_serials[i]) begin
      if (behind_serials[i] == serial) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit acks_done(int index);
    logic [ADDR_BITS-1:0] addr;
    addr = pending_stash[index].addr;
    return pending_stash[index].need_acks == 0 ||
           (acks_line.exists(addr) && acks_line[addr] >= pending_stash[index].need_acks);
  endfunction

  // A hint whose line has a live entry waits for every acknowledge of the
  // line and then goes to the LLC. It takes one of the tracker's waiting
  // places, or stays at the check while all of them are in use.
  function automatic void race_check(int index, bit deferred);
    logic [ADDR_BITS-1:0] addr;
    int unsigned          serial;
    addr   = pending_stash[index].addr;
    serial = pending_stash[index].serial;

    // A check that comes late may meet an entry that a fill to the set is
    // still making, so either outcome is right there
    if (deferred) begin
      if (!hint_allowed(addr)) begin
        loose_serial[serial] = 1'b1;
        race_loose[serial]   = 1'b1;
        race_wait_doubtful++;
        hint_clear_at[key_of(addr)] = cycle + ORDER_GUARD;
        return;
      end
      hint_clear_at[key_of(addr)] = cycle + ORDER_GUARD;
    end

    if (live_line.exists(addr)) begin
      pending_stash[index].llc_a     = 1'b1;
      pending_stash[index].target_a  = '0;
      pending_stash[index].llc_b     = 1'b1;
      pending_stash[index].target_b  = '0;
      pending_stash[index].need_acks = live_line[addr] + (acks_line.exists(addr) ? acks_line[addr] : 0);
      race_wait_expected++;
      if (store_serials.size() < WAITING_HINTS) begin
        store_serials.push_back(serial);
      end else begin
        check_held = int'(serial);
      end
    end else if (acks_line.exists(addr) && line_clear_at.exists(addr) && cycle < line_clear_at[addr]) begin
      race_wait_doubtful++;
    end
  endfunction

  // Waiting hints leave once every acknowledge that they wait for is sent.
  // A freed place takes the held hint, and the hints behind it then meet
  // the check in order.
  function automatic void race_store_update();
    int index;
    bit moving;
    for (int i = store_serials.size() - 1; i >= 0; i--) begin
      index = pending_index(store_serials[i]);
      if (index < 0 || acks_done(index)) begin
        store_serials.delete(i);
      end
    end
    moving = 1'b1;
    while (moving) begin
      if (check_held >= 0 && store_serials.size() < WAITING_HINTS) begin
        index      = pending_index(int'(check_held));
        check_held = -1;
        if (index >= 0 && !acks_done(index)) begin
          store_serials.push_back(pending_stash[index].serial);
        end
      end else if (check_held < 0 && behind_serials.size() > 0) begin
        index = pending_index(behind_serials.pop_front());
        if (index >= 0) begin
          race_check(index, 1'b1);
        end
      end else begin
        moving = 1'b0;
      end
    end
  endfunction

  // The design has issued a hint that the model still holds
  function automatic void race_issued(int unsigned serial);
    foreach (store_serials[i]) begin
      if (store_serials[i] == serial) begin
        store_serials.delete(i);
        break;
      end
    end
    foreach (behind_serials[i]) begin
      if (behind_serials[i] == serial) begin
        behind_serials.delete(i);
        loose_serial[serial] = 1'b1;
        break;
      end
    end
    if (check_held == int'(serial)) begin
      check_held = -1;
    end
    race_store_update();
  endfunction

  // ===========================================================================
  // Update transfer
  // ===========================================================================
  function automatic void apply_update();
    binv_expect_t         expect_item;
    bit                   binv [2];
    logic [ADDR_BITS-1:0] binv_addr [2];
    logic [15:0]          binv_sharers [2];
    logic [5:0]           binv_owner [2];

    op_seq++;
    for (int m = 0; m < 2; m++) begin
      model[m].update(update_now.core, update_now.op, update_now.addr,
                      binv[m], binv_addr[m], binv_sharers[m], binv_owner[m]);
    end
    if (trace) begin
      $display("TRACE %0d update core %0d op %0d line %h binv %0d:%h %0d:%h", cycle, update_now.core,
               update_now.op, update_now.addr, binv[0], binv_addr[0], binv[1], binv_addr[1]);
    end
    if (binv[0] || binv[1]) begin
      expect_item.seq       = op_seq;
      expect_item.addr_a    = binv_addr[0];
      expect_item.sharers_a = binv_sharers[0];
      expect_item.owner_a   = binv_owner[0];
      expect_item.addr_b    = binv_addr[1];
      expect_item.sharers_b = binv_sharers[1];
      expect_item.owner_b   = binv_owner[1];
      expect_item.present_a = binv[0];
      expect_item.present_b = binv[1];
      expect_item.made      = cycle;
      pending_binv.push_back(expect_item);
      if (binv[0]) begin
        live_line[binv_addr[0]] = live_line.exists(binv_addr[0]) ? live_line[binv_addr[0]] + 1 : 1;
      end
      if (binv[1] && (!binv[0] || binv_addr[1] != binv_addr[0])) begin
        live_line[binv_addr[1]] = live_line.exists(binv_addr[1]) ? live_line[binv_addr[1]] + 1 : 1;
      end
    end

    if (update_now.op) begin
      hold_remove(update_now.addr, update_now.core);
    end else begin
      hold_add(update_now.addr, update_now.core);
    end
    if (cycle >= measure_from && cycle < measure_to) begin
      updates_measured++;
    end
    update_driving = 1'b0;
  endfunction

  function automatic void live_line_release(logic [ADDR_BITS-1:0] addr);
    if (live_line.exists(addr)) begin
      live_line[addr]--;
      if (live_line[addr] == 0) begin
        live_line.delete(addr);
      end
    end
  endfunction

  // ===========================================================================
  // Stash requests
  // ===========================================================================
  function automatic void observe_stash();
    int            index;
    stash_expect_t item;
    bit            match [2];
    logic [ADDR_BITS-1:0] addr;

    addr = mesh_stash_addr;
    stashes_seen++;
    if (trace) begin
      $display("TRACE %0d stash line %h txn %h llc %0d target %0d", cycle, addr, mesh_stash_txn,
               mesh_stash_llc, mesh_stash_target);
    end
    if (stash_credits_slice == 0) begin
      fail("stash request sent without a credit");
    end else begin
      stash_credits_slice--;
    end
    stash_returns++;
    stash_due.push_back(cycle + stash_distance - 1);

    if ($isunknown({mesh_stash_target, mesh_stash_llc, mesh_stash_addr, mesh_stash_txn})) begin
      fail("stash request fields unknown");
      return;
    end

    index = -1;
    foreach (pending_stash[i]) begin
      if (pending_stash[i].addr == addr) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("unexpected stash to line %h txn %h", addr, mesh_stash_txn));
      return;
    end
    item = pending_stash[index];
    pending_stash.delete(index);
    stash_seen_at[item.serial]     = cycle;
    stash_llc_seen[item.serial]    = mesh_stash_llc;
    stash_target_seen[item.serial] = mesh_stash_target;
    stash_issued_at                = cycle - 1;
    race_issued(item.serial);

    if (mesh_stash_txn != item.txn) begin
      fail($sformatf("stash for line %h out of order: txn %h, expected %h", addr,
                     mesh_stash_txn, item.txn));
    end
    if (mesh_stash_data !== item.data) begin
      fail($sformatf("stash data of line %h txn %h differs", addr, item.txn));
    end
    if (mesh_stash_llc && mesh_stash_target != 0) begin
      fail($sformatf("stash to the LLC with target %0d", mesh_stash_target));
    end
    match[0] = mesh_stash_llc == item.llc_a && (item.llc_a || mesh_stash_target == item.target_a);
    match[1] = mesh_stash_llc == item.llc_b && (item.llc_b || mesh_stash_target == item.target_b);

    // A hint taken while CTRL.target_en changes may go to the LLC
    if (loose_serial.exists(item.serial)) begin
      loose_serial.delete(item.serial);
      if (mesh_stash_llc && !(match[0] && match[1])) begin
        loose_llc++;
        match[0] = 1'b1;
        match[1] = 1'b1;
      end
    end
    if (!(alive[0] && match[0]) && !(alive[1] && match[1])) begin
      fail($sformatf("stash for line %h txn %h: llc %0d target %0d, expected llc %0d target %0d",
                     addr, item.txn, mesh_stash_llc, mesh_stash_target, item.llc_a, item.target_a));
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (alive[m] && !match[m]) begin
          alive[m] = 1'b0;
          $display("NOTE cycle %0d: reference model %0d retired by a stash target", cycle, m);
        end
      end
    end
    if (item.need_acks > 0) begin
      if (!acks_line.exists(addr) || acks_line[addr] < item.need_acks) begin
        fail($sformatf("stash for line %h left before the acknowledge that it waits for", addr));
      end
    end

    // Latency counts from the accepting edge to the edge that raised valid
    if (cycle - 1 - item.accepted > latency_max) begin
      latency_max = cycle - 1 - item.accepted;
    end
    if (cycle - 1 - item.accepted != LATENCY_ALONE) begin
      latency_off++;
    end

    // Stashes to one line take effect in order at the core or the LLC
    if (mesh_stash_llc || !holds(addr, mesh_stash_target)) begin
      if (llc_last_seq.exists(addr) && llc_last_seq[addr] > item.seq) begin
        fail($sformatf("LLC took stashes of line %h out of order", addr));
      end
      llc_last_seq[addr] = item.seq;
    end
  endfunction

  // ===========================================================================
  // Back-invalidations
  // ===========================================================================
  function automatic void observe_binv();
    int           index;
    binv_expect_t item;
    bit           match [2];
    logic [ADDR_BITS-1:0] addr;
    logic [ADDR_BITS-1:0] other;
    int           id;

    addr = mesh_binv_addr;
    id   = int'(mesh_binv_id);
    binvs_seen++;
    if (trace) begin
      $display("TRACE %0d binv line %h id %0d sharers %h owner %0d", cycle, addr, id,
               mesh_binv_sharers, mesh_binv_owner);
    end
    last_binv_id   = mesh_binv_id;
    last_binv_addr = addr;
    binv_seen_at[addr] = cycle;
    binv_issued_at = cycle - 1;
    if (binv_credits_slice == 0) begin
      fail("back-invalidation sent without a credit");
    end else begin
      binv_credits_slice--;
    end
    binv_returns++;
    binv_due.push_back(cycle + binv_distance - 1);
    if ($isunknown({mesh_binv_addr, mesh_binv_sharers, mesh_binv_owner, mesh_binv_id})) begin
      fail("back-invalidation fields unknown");
      return;
    end
    if (line_slice(addr) != 6'(slice_number)) begin
      fail($sformatf("back-invalidation address %h is not of slice %0d", addr, slice_number));
    end

    index = -1;
    foreach (pending_binv[i]) begin
      if ((alive[0] && pending_binv[i].present_a && pending_binv[i].addr_a == addr) ||
          (alive[1] && pending_binv[i].present_b && pending_binv[i].addr_b == addr)) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("unexpected back-invalidation of line %h id %0d", addr, id));
      return;
    end
    item = pending_binv[index];
    pending_binv.delete(index);
    match[0] = item.present_a && item.addr_a == addr && item.sharers_a == mesh_binv_sharers && item.owner_a == mesh_binv_owner;
    match[1] = item.present_b && item.addr_b == addr && item.sharers_b == mesh_binv_sharers && item.owner_b == mesh_binv_owner;
    if (!(alive[0] && match[0]) && !(alive[1] && match[1])) begin
      fail($sformatf("back-invalidation of line %h: sharers %h owner %0d, expected %h owner %0d",
                     addr, mesh_binv_sharers, mesh_binv_owner, item.sharers_a, item.owner_a));
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (alive[m] && !match[m]) begin
          alive[m] = 1'b0;
          $display("NOTE cycle %0d: reference model %0d retired by a victim choice", cycle, m);
        end
      end
    end
    if (item.present_a && item.present_b) begin
      other = item.addr_a == addr ? item.addr_b : item.addr_a;
      if (other != addr) begin
        live_line_release(other);
      end
    end

    // Every older stash of the line has left. A hint still waiting on an
    // older entry of the line, or behind a hint held at the race check, is
    // not yet a stash request, and may be passed.
    foreach (pending_stash[i]) begin
      if (pending_stash[i].addr == addr && pending_stash[i].seq < item.seq &&
          pending_stash[i].need_acks == 0 && !is_behind(pending_stash[i].serial) &&
          !race_loose.exists(pending_stash[i].serial)) begin
        fail($sformatf("back-invalidation of line %h passed an older stash (txn %h)", addr,
                       pending_stash[i].txn));
        break;
      end
    end

    // Tracker entry
    if (id_outstanding[id]) begin
      fail($sformatf("tracker id %0d reused before its acknowledge", id));
    end
    id_outstanding[id] = 1'b1;
    id_line[id]        = addr;
    if (ack_hold) begin
      held_ids.push_back(id);
    end else begin
      ack_queue.push_back('{id: 5'(id), due: cycle + ack_delay});
    end

    // The mesh stop invalidates every core of the named groups
    for (int g = 0; g < 16; g++) begin
      if (mesh_binv_sharers[g]) begin
        for (int c = 4 * g; c < 4 * g + 4; c++) begin
          hold_remove(addr, 6'(c));
        end
      end
    end
    if (holders.exists(addr)) begin
      for (int c = 0; c < 64; c++) begin
        if (holders[addr][c]) begin
          check_tracked(addr, 6'(c));
        end
      end
    end
  endfunction

  // ===========================================================================
  // Credits into the mesh stop
  // ===========================================================================
  function automatic void take_update_credit();
    int key;
    update_credits++;
    update_pulses++;
    update_credit_at = cycle - 1;
    update_usable.push_back(cycle + update_distance - 1);
    if (update_credits > UPD_CREDITS) begin
      fail($sformatf("update credits reached %0d, more than the slice queue holds", update_credits));
    end
    if (update_pulses > UPD_CREDITS && update_sent_keys.size() > 0) begin
      key = update_sent_keys.pop_front();
      update_busy[key]--;
      update_clear_at[key] = cycle + ORDER_GUARD;
    end
  endfunction

  function automatic void take_ack_credit();
    ack_credits++;
    ack_pulses++;
    ack_credit_at = cycle - 1;
    ack_usable.push_back(cycle + ack_distance - 1);
    if (ack_credits > ACK_CREDITS) begin
      fail($sformatf("acknowledge credits reached %0d, more than the slice queue holds", ack_credits));
    end
  endfunction

  // ===========================================================================
  // Drivers
  // ===========================================================================
  task automatic drive_hint();
    logic [ADDR_BITS-1:0] addr;
    bit                   have;
    if (!hint_driving) begin
      have = 1'b0;
      if (hint_queue.size() > 0) begin
        hint_now = hint_queue.pop_front();
        have     = 1'b1;
      end else if (hint_mode != TRAFFIC_OFF && rng.chance(hint_percent)) begin
        if (pick_hint(addr)) begin
          hint_serial++;
          hint_now.addr   = addr;
          hint_now.data   = rng.line();
          hint_now.serial = hint_serial;
          have            = 1'b1;
        end
      end
      if (have) begin
        hint_driving = 1'b1;
        hint_key_now = key_of(hint_now.addr);
        txn_counter  = txn_counter + 1'b1;
        br_hint_header <= {12'(rng.next()), txn_counter, hint_now.addr};
        br_hint_line   <= hint_now.data;
      end
    end
    br_hint_valid <= hint_driving;
  endtask

  task automatic drive_update();
    update_request_t request;
    bit              have;
    bit              wanted;
    int              key;
    bit              usable;
    have   = 1'b0;
    wanted = update_queue.size() > 0 ||
             (update_mode != TRAFFIC_OFF && rng.chance(update_percent));
    usable = update_credits > 0 && update_usable.size() > 0 && update_usable[0] <= cycle;
    if (wanted && !usable) begin
      update_stalls++;
    end
    if (wanted && usable) begin
      if (update_queue.size() > 0) begin
        request = update_queue.pop_front();
        have    = 1'b1;
      end else begin
        have = pick_update(request);
      end
    end
    if (have) begin
      update_now     = request;
      update_driving = 1'b1;
      update_credits--;
      void'(update_usable.pop_front());
      update_sent_at = cycle;
      updates_sent++;
      key = key_of(request.addr);
      update_busy[key]++;
      update_sent_keys.push_back(key);
      mesh_upd_valid <= 1'b1;
      mesh_upd_core  <= request.core;
      mesh_upd_op    <= request.op;
      mesh_upd_addr  <= request.addr;
    end else begin
      mesh_upd_valid <= 1'b0;
    end
  endtask

  task automatic drive_ack();
    int index;
    int id;
    index = -1;
    if (ack_credits > 0 && ack_usable.size() > 0 && ack_usable[0] <= cycle) begin
      foreach (ack_queue[i]) begin
        if (ack_queue[i].due <= cycle) begin
          index = i;
          break;
        end
      end
    end
    if (index < 0) begin
      mesh_ack_valid <= 1'b0;
      return;
    end
    id = int'(ack_queue[index].id);
    ack_queue.delete(index);
    ack_credits--;
    void'(ack_usable.pop_front());
    ack_driven_at = cycle;
    acks_sent++;
    mesh_ack_valid <= 1'b1;
    mesh_ack_id    <= 5'(id);
    if (id_outstanding[id]) begin
      id_outstanding[id] = 1'b0;
      ack_sent_at[id]    = cycle;
      acks_line[id_line[id]] = acks_line.exists(id_line[id]) ? acks_line[id_line[id]] + 1 : 1;
      line_clear_at[id_line[id]] = cycle + ORDER_GUARD;
      live_line_release(id_line[id]);
      race_store_update();
    end
    if (id == trigger_ack_id) begin
      trigger_ack_id = -1;
      hint_queue.push_front('{addr: trigger_hint_addr, data: rng.line(), serial: trigger_hint_serial});
    end
  endtask

  // A held return goes back early when the test releases it alone
  task automatic drive_credit_returns();
    if ((!stash_hold || stash_release > 0) && stash_returns > 0 && stash_due[0] <= cycle) begin
      stash_returns--;
      stash_credits_slice++;
      void'(stash_due.pop_front());
      stash_release   = stash_hold ? stash_release - 1 : stash_release;
      stash_credit_at = cycle;
      mesh_stash_credit <= 1'b1;
    end else begin
      mesh_stash_credit <= 1'b0;
    end
    if ((!binv_hold || binv_release > 0) && binv_returns > 0 && binv_due[0] <= cycle) begin
      binv_returns--;
      binv_credits_slice++;
      void'(binv_due.pop_front());
      binv_release   = binv_hold ? binv_release - 1 : binv_release;
      binv_credit_at = cycle;
      mesh_binv_credit <= 1'b1;
    end else begin
      mesh_binv_credit <= 1'b0;
    end
  endtask

  // ===========================================================================
  // Mesh clock process
  // ===========================================================================
  function automatic void check_mesh_controls_known();
    if ($isunknown({br_hint_ready, mesh_stash_valid, mesh_binv_valid, mesh_upd_credit,
                    mesh_ack_credit})) begin
      fail($sformatf("control output unknown: ready %b stash %b binv %b upd_credit %b ack_credit %b",
                     br_hint_ready, mesh_stash_valid, mesh_binv_valid, mesh_upd_credit,
                     mesh_ack_credit));
    end
  endfunction

  // A hint taken at an edge in reset must still be issued as a stash
  function automatic void check_taken_in_reset();
    int index;
    foreach (reset_taken[i]) begin
      index = pending_index(reset_taken[i]);
      if (index >= 0) begin
        fail($sformatf("hint to line %h txn %h taken at cycle %0d with rst_mesh_n low never issued",
                       pending_stash[index].addr, pending_stash[index].txn,
                       pending_stash[index].accepted));
        pending_stash.delete(index);
        race_issued(reset_taken[i]);
      end
    end
    reset_taken.delete();
  endfunction

  // Data fields too, from the edge at which the synchronous reset acts
  function automatic void check_outputs_in_reset();
    if (mesh_reset_edges >= 2 &&
        {mesh_binv_addr, mesh_binv_sharers, mesh_binv_owner, mesh_binv_id, mesh_stash_target,
         mesh_stash_llc, mesh_stash_addr, mesh_stash_txn, mesh_stash_data} !== '0) begin
      fail("mesh output field not low during mesh reset");
    end
  endfunction

  always @(negedge rst_mesh_n) begin
    mesh_reset_edges = 0;
  end

  always @(posedge clk_mesh) begin
    cycle++;
    if (model[0] != null && cycle >= quiet_until) begin
      check_mesh_controls_known();
      if (!rst_mesh_n) begin
        mesh_reset_edges++;
        check_outputs_in_reset();
        if (br_hint_ready === 1'b1 || mesh_stash_valid === 1'b1 || mesh_binv_valid === 1'b1 ||
            mesh_upd_credit === 1'b1 || mesh_ack_credit === 1'b1) begin
          fail($sformatf("mesh output high at edge %0d of a mesh reset: ready %b stash %b binv %b upd_credit %b ack_credit %b",
                         mesh_reset_edges, br_hint_ready, mesh_stash_valid, mesh_binv_valid,
                         mesh_upd_credit, mesh_ack_credit));
        end

        // The bridge has handed over a hint that the slice took in reset
        if (hint_driving && br_hint_ready === 1'b1) begin
          reset_taken.push_back(hint_now.serial);
          accept_hint();
          first_accept_cycle = -1;
        end
        mesh_upd_valid    <= 1'b0;
        mesh_ack_valid    <= 1'b0;
        mesh_stash_credit <= 1'b0;
        mesh_binv_credit  <= 1'b0;
        drive_hint();
      end else begin
        // Transfers at this edge, hint first
        if (br_hint_ready === 1'b1 && !ready_seen) begin
          ready_seen       = 1'b1;
          ready_rise_cycle = cycle;
        end
        if (reset_taken.size() > 0 && ready_seen && cycle >= ready_rise_cycle + TAKEN_IN_RESET_WAIT) begin
          check_taken_in_reset();
        end
        if (hint_driving && br_hint_ready === 1'b1) begin
          accept_hint();
        end else if (hint_driving) begin
          hint_refused++;
        end

        // While ready is low the last hint may still sit in the intake register
        if (br_hint_ready !== 1'b1 && hint_key_last >= 0) begin
          hint_clear_at[hint_key_last] = cycle + ORDER_GUARD;
        end
        if (update_driving) begin
          apply_update();
        end

        // Outputs of the slice
        if (mesh_stash_valid === 1'b1) begin
          observe_stash();
        end
        if (mesh_binv_valid === 1'b1) begin
          observe_binv();
        end
        if (mesh_upd_credit === 1'b1) begin
          take_update_credit();
        end
        if (mesh_ack_credit === 1'b1) begin
          take_ack_credit();
        end

        // Next cycle
        drive_hint();
        drive_update();
        drive_ack();
        drive_credit_returns();
        if ((cycle % 2048) == 0) begin
          check_all_tracked();
        end
      end
    end else begin
      br_hint_valid <= hint_driving;
    end
  end

  // ===========================================================================
  // Fabric clock process
  // ===========================================================================
  int fabric_reset_edges;

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (!rst_fabric_n) begin
      fabric_reset_edges++;
    end
    if (model[0] != null && fabric_cycle > 4) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("AHB control output unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (!rst_fabric_n && fabric_reset_edges > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("AHB slave not idle during fabric reset");
      end
    end
  end

  always @(negedge rst_fabric_n) begin
    fabric_reset_edges = 0;
  end

  // ===========================================================================
  // AHB master
  // ===========================================================================
  // Drive a little after each edge and sample late in the cycle, so that
  // the master never races the slave's registers or its paths from hwdata.
  task automatic fabric_edge();
    @(posedge clk_fabric);
    #(AHB_SKEW_PS * 1ps);
  endtask

  task automatic ahb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int  waits;
    int  allowed;
    int  error_cycles;
    bit  torn;

    // Only a word write to WAYDIS may take a wait state, while its data is checked
    allowed = (write && addr == REG_WAYDIS && size == 3'd2) ? 1 : 0;

    fabric_edge();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    fabric_edge();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    #(AHB_SAMPLE_PS * 1ps);

    // Wait states, then the response
    waits        = 0;
    error_cycles = 0;
    torn         = 1'b0;
    while (ahb_hreadyout !== 1'b1 && waits + error_cycles <= 16) begin
      if (ahb_hresp === 1'b1) begin
        error_cycles++;
      end else if (error_cycles > 0) begin
        torn = 1'b1;
      end else begin
        waits++;
      end
      fabric_edge();
      #(AHB_SAMPLE_PS * 1ps);
    end
    if (waits + error_cycles > 16) begin
      fail($sformatf("AHB access to %h never completes", addr));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (trace) begin
      $display("TRACE %0d AHB %s %h size %0d data %h: %s after %0d wait states", cycle,
               write ? "write" : "read", addr, size, write ? wdata : rdata,
               error ? "ERROR" : "OKAY", waits);
    end
    if (!error && (waits != allowed || error_cycles != 0)) begin
      fail($sformatf("AHB %s of %h took %0d wait states, expected %0d", write ? "write" : "read",
                     addr, waits + error_cycles, allowed));
    end
    if (error && (torn || error_cycles != 1 || waits > allowed)) begin
      fail($sformatf("AHB ERROR to %h is not the two-cycle response (%0d wait states, %0d ERROR cycles)",
                     addr, waits, error_cycles));
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error;
    ahb_access(1'b1, addr, data, 3'd2, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("write of %h to %h: %s, expected %s", data, addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    ahb_access(1'b0, addr, 32'h0, 3'd2, data, error);
    if (error != expect_error) begin
      fail($sformatf("read of %h: %s, expected %s", addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
    end
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // Counters and settings cross the clocks within 32 fabric cycles
  task automatic settle_settings();
    fabric_cycles(SETTLE_CYCLES);
  endtask

  task automatic set_way_disable(logic [WAYS-1:0] value);
    reg_write(REG_WAYDIS, 32'(value));
    settle_settings();
    for (int m = 0; m < 2; m++) begin
      model[m].way_disable = value;
    end
  endtask

  task automatic set_target_enable(bit value);
    reg_write(REG_CTRL, 32'(value));
    settle_settings();
    for (int m = 0; m < 2; m++) begin
      model[m].target_en = value;
    end
  endtask

  task automatic set_inject(logic [31:0] value);
    reg_write(REG_INJECT, value);
    settle_settings();
  endtask

  // ===========================================================================
  // Test helpers
  // ===========================================================================
  task automatic mesh_cycles(int count);
    repeat (count) @(negedge clk_mesh);
  endtask

  function automatic int send_hint(logic [ADDR_BITS-1:0] addr);
    hint_serial++;
    hint_queue.push_back('{addr: addr, data: rng.line(), serial: hint_serial});
    return int'(hint_serial);
  endfunction

  function automatic void send_update(logic [5:0] core, bit op, logic [ADDR_BITS-1:0] addr);
    update_queue.push_back('{core: core, op: op, addr: addr});
  endfunction

  function automatic void release_ack(int id);
    foreach (held_ids[i]) begin
      if (held_ids[i] == id) begin
        held_ids.delete(i);
        break;
      end
    end
    ack_queue.push_back('{id: 5'(id), due: cycle});
  endfunction

  function automatic void release_all_acks();
    while (held_ids.size() > 0) begin
      release_ack(held_ids[0]);
    end
  endfunction

  function automatic bit seen(int unsigned serial);
    return stash_seen_at.exists(serial);
  endfunction

  function automatic bit traffic_idle();
    return hint_queue.size() == 0 && !hint_driving && update_queue.size() == 0 && !update_driving;
  endfunction

  // A back-invalidation that only one model predicts, and that has not come
  // long after it was due, retires that model.
  function automatic void prune_binv();
    for (int i = pending_binv.size() - 1; i >= 0; i--) begin
      if (pending_binv[i].present_a != pending_binv[i].present_b && !stash_hold && !binv_hold &&
          !ack_hold && cycle - pending_binv[i].made > 1000) begin
        if (pending_binv[i].present_a && alive[0] && alive[1]) begin
          alive[0] = 1'b0;
        end else if (pending_binv[i].present_b && alive[0] && alive[1]) begin
          alive[1] = 1'b0;
        end
      end
      if (!(alive[0] && pending_binv[i].present_a) && !(alive[1] && pending_binv[i].present_b)) begin
        if (pending_binv[i].present_a) begin
          live_line_release(pending_binv[i].addr_a);
        end
        if (pending_binv[i].present_b && pending_binv[i].addr_b != pending_binv[i].addr_a) begin
          live_line_release(pending_binv[i].addr_b);
        end
        pending_binv.delete(i);
      end
    end
  endfunction

  // Make a retired copy of the model equal to the one that agreed
  function automatic void merge_models();
    int keep;
    keep = alive[0] ? 0 : 1;
    prune_binv();
    model[1 - keep].copy_from(model[keep]);
    alive[0] = 1'b1;
    alive[1] = 1'b1;
  endfunction

  function automatic bit all_done();
    foreach (id_outstanding[i]) begin
      if (id_outstanding[i]) begin
        return 1'b0;
      end
    end
    return traffic_idle() && pending_stash.size() == 0 && pending_binv.size() == 0 &&
           ack_queue.size() == 0 && held_ids.size() == 0 && stash_returns == 0 && binv_returns == 0;
  endfunction

  // Wait until the queues are empty and everything sent has come back
  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      mesh_cycles(1);
      prune_binv();
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("no progress: %0d stashes, %0d back-invalidations outstanding, %0d updates queued",
                     pending_stash.size(), pending_binv.size(), update_queue.size()));
      foreach (pending_stash[i]) begin
        if (i < 4) begin
          $display("  waiting stash line %h txn %h taken at cycle %0d", pending_stash[i].addr,
                   pending_stash[i].txn, pending_stash[i].accepted);
        end
      end
      foreach (pending_binv[i]) begin
        if (i < 4) begin
          $display("  waiting back-invalidation of line %h made at cycle %0d", pending_binv[i].addr_a,
                   pending_binv[i].made);
        end
      end
      return;
    end
    mesh_cycles(24);
    if (update_credits != UPD_CREDITS || ack_credits != ACK_CREDITS ||
        stash_credits_slice != STASH_CREDITS || binv_credits_slice != BINV_CREDITS) begin
      fail($sformatf("credits after drain: update %0d ack %0d stash %0d binv %0d",
                     update_credits, ack_credits, stash_credits_slice, binv_credits_slice));
    end
  endtask

  task automatic wait_until_ready(int limit = 3000);
    int waited;
    waited = 0;
    while ((update_pulses < UPD_CREDITS || ack_pulses < ACK_CREDITS) && waited < limit) begin
      mesh_cycles(1);
      waited++;
    end
    if (update_pulses < UPD_CREDITS || ack_pulses < ACK_CREDITS) begin
      fail($sformatf("slice not ready: %0d update and %0d acknowledge credits", update_pulses,
                     ack_pulses));
    end
  endtask

  task automatic start_up(int length = 20);
    rst_mesh_n   = 1'b0;
    rst_fabric_n = 1'b0;
    #(length * FABRIC_PS * 1ps);
    $asserton;
    #((rng.below(FABRIC_PS)) * 1ps);
    rst_fabric_n = 1'b1;
    #((rng.below(2 * FABRIC_PS)) * 1ps);
    rst_mesh_n = 1'b1;
    wait_until_ready();
  endtask

  // Fill one set of a bank, every way, each line by a random core
  task automatic fill_set(int bank, int set, output logic [ADDR_BITS-1:0] lines [WAYS]);
    full_sets.push_back(bank * SETS + set);
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = new_line(bank, set);
      send_update(6'(rng.below(64)), 1'b0, lines[w]);
    end
    while (!traffic_idle()) begin
      mesh_cycles(1);
    end

    // One busy set serves an operation about every five cycles, so the
    // last fill can still be in its bank well after the ports are idle.
    mesh_cycles(ORDER_GUARD + 6 * WAYS);
  endtask

  function automatic logic [5:0] owner_in_model(logic [ADDR_BITS-1:0] addr);
    int b;
    int s;
    int w;
    b = line_bank(addr);
    s = line_set(addr);
    w = model[0].find_hit(b, s, line_tag(addr));
    return w < 0 ? 6'd0 : model[0].owner[b][s][w];
  endfunction

  function automatic int way_in_model(logic [ADDR_BITS-1:0] addr);
    return model[0].find_hit(line_bank(addr), line_set(addr), line_tag(addr));
  endfunction

  task automatic wait_quiet(int count = ORDER_GUARD);
    while (!traffic_idle()) begin
      mesh_cycles(1);
    end
    mesh_cycles(count);
  endtask

  task automatic wait_binvs(int count, int limit = 2000);
    int waited;
    waited = 0;
    while (binvs_seen < count && waited < limit) begin
      mesh_cycles(1);
      waited++;
    end
    if (binvs_seen < count) begin
      fail($sformatf("expected back-invalidation %0d did not arrive", count));
    end
  endtask

  task automatic read_counter(logic [7:0] addr, output logic [31:0] value);
    fabric_cycles(36);
    reg_read(addr, value);
  endtask

  // ===========================================================================
  // Mesh stop
  // ===========================================================================
  function automatic void mesh_stop_distances(int stash, int update, int ack, int binv);
    stash_distance  = stash;
    update_distance = update;
    ack_distance    = ack;
    binv_distance   = binv;
  endfunction

  // ===========================================================================
  // Test: workload
  // ===========================================================================
  // The mesh stop answers at the integration notes' limits on the update
  // and stash loops, and the acknowledge and back-invalidation loops take
  // the same 6 cycles, within the 8 that their queues cover at 0.5 a cycle.
  task automatic test_workload();
    int start;
    int hint_rate;
    int update_rate;

    start_up();

    // Preload every way of every set, banks in turn
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          send_update(6'(rng.below(64)), 1'b0, new_line(b, s));
        end
      end
      while (update_queue.size() > 0) begin
        mesh_cycles(16);
      end
    end
    drain();

    // One hint and one update offered every cycle
    mesh_stop_distances(MESH_STOP_LIMIT, MESH_STOP_LIMIT, MESH_STOP_LIMIT, MESH_STOP_LIMIT);
    $display("NOTE mesh stop answers in the %0dth cycle on the stash, update, acknowledge and back-invalidation loops",
             MESH_STOP_LIMIT);
    ack_delay      = ACK_DELAY;
    start          = cycle;
    measure_from   = start + 5000 - RATE_WINDOW;
    measure_to     = start + 5000;
    hint_percent   = 100;
    update_percent = 100;
    hint_mode      = TRAFFIC_RANDOM;
    update_mode    = TRAFFIC_RANDOM;
    mesh_cycles(5000);
    hint_mode   = TRAFFIC_OFF;
    update_mode = TRAFFIC_OFF;
    drain();

    hint_rate   = hints_measured * 100 / RATE_WINDOW;
    update_rate = updates_measured * 100 / RATE_WINDOW;
    $display("FIGURE hint_rate_pct %0d", hint_rate);
    $display("FIGURE update_rate_pct %0d", update_rate);
    $display("NOTE back-invalidations %0d, stashes %0d, most hints in flight %0d", binvs_seen,
             stashes_seen, hints_in_flight_max);
    if (hint_rate < RATE_LIMIT) begin
      fail($sformatf("hint rate %0d per 100 cycles, below %0d", hint_rate, RATE_LIMIT));
    end
    if (update_rate < RATE_LIMIT) begin
      fail($sformatf("update rate %0d per 100 cycles, below %0d", update_rate, RATE_LIMIT));
    end
  endtask

  // ===========================================================================
  // Owner's evict in every way
  // ===========================================================================
  // In one empty set of each bank, a first core fills a line into every way
  // and a second core fills it again, so every way holds an OWNED line of
  // the second core. The evict of that core turns each line SHARED, and the
  // hint that follows must go to the LLC.
  task automatic owned_evict_sweep();
    int                   sets [BANKS];
    int                   start;
    int                   way;
    logic [ADDR_BITS-1:0] lines [BANKS][WAYS];
    logic [5:0]           first_core [BANKS][WAYS];
    logic [5:0]           owner_core [BANKS][WAYS];
    int unsigned          owned_serials [BANKS][WAYS];
    int unsigned          shared_serials [BANKS][WAYS];

    // One empty set per bank
    start = rng.below(SETS);
    for (int b = 0; b < BANKS; b++) begin
      sets[b] = -1;
      for (int i = 0; i < SETS && sets[b] < 0; i++) begin
        if (model[0].occupancy(b, (start + i) % SETS) == 0 &&
            model[1].occupancy(b, (start + i) % SETS) == 0) begin
          sets[b] = (start + i) % SETS;
        end
      end
      if (sets[b] < 0) begin
        fail($sformatf("owned evict sweep: bank %0d has no empty set", b));
        return;
      end
    end

    // First fill, one line a way
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        lines[b][w]      = new_line(b, sets[b]);
        first_core[b][w] = 6'(rng.below(64));
        owner_core[b][w] = first_core[b][w] + 6'(1 + rng.below(63));
        send_update(first_core[b][w], 1'b0, lines[b][w]);
      end
    end
    wait_quiet(ORDER_GUARD + 6 * WAYS);
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        way = way_in_model(lines[b][w]);
        if (way != w) begin
          fail($sformatf("owned evict sweep: line %h of bank %0d set %0d in way %0d, not %0d",
                         lines[b][w], b, sets[b], way, w));
        end
      end
    end

    // Second core's fill and a hint to it
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        send_update(owner_core[b][w], 1'b0, lines[b][w]);
      end
    end
    wait_quiet(ORDER_GUARD + 6 * WAYS);
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        owned_serials[b][w] = send_hint(lines[b][w]);
      end
    end
    wait_quiet(ORDER_GUARD + 6 * WAYS);

    // Owner's evict, then a hint to the LLC
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        send_update(owner_core[b][w], 1'b1, lines[b][w]);
      end
    end
    wait_quiet(ORDER_GUARD + 6 * WAYS);
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        shared_serials[b][w] = send_hint(lines[b][w]);
      end
    end
    drain();

    // Targets at the stash port
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (!seen(owned_serials[b][w]) || !seen(shared_serials[b][w])) begin
          fail($sformatf("owned evict sweep: no stash for line %h of bank %0d way %0d",
                         lines[b][w], b, w));
          continue;
        end
        if (stash_llc_seen[owned_serials[b][w]] ||
            stash_target_seen[owned_serials[b][w]] != owner_core[b][w]) begin
          fail($sformatf("OWNED line %h of bank %0d way %0d: llc %0d target %0d, expected core %0d",
                         lines[b][w], b, w, stash_llc_seen[owned_serials[b][w]],
                         stash_target_seen[owned_serials[b][w]], owner_core[b][w]));
        end
        if (!stash_llc_seen[shared_serials[b][w]]) begin
          fail($sformatf("line %h of bank %0d way %0d went to core %0d after its owner's evict, not to the LLC",
                         lines[b][w], b, w, stash_target_seen[shared_serials[b][w]]));
        end
      end
    end
    $display("NOTE owned evict sweep: %0d banks, %0d ways each, owner's evict then hint to the LLC",
             BANKS, WAYS);
  endtask

  // ===========================================================================
  // Test: spread
  // ===========================================================================
  task automatic test_spread();
    int refused;
    int stalls;
    start_up();
    mesh_cycles(16);
    refused        = hint_refused;
    stalls         = update_stalls;
    hint_percent   = 100;
    update_percent = 100;
    update_round_bank = BANKS / 2;
    hint_mode      = TRAFFIC_ROUND;
    update_mode    = TRAFFIC_ROUND;
    mesh_cycles(3000);
    hint_mode   = TRAFFIC_OFF;
    update_mode = TRAFFIC_OFF;
    refused = hint_refused - refused;
    stalls  = update_stalls - stalls;
    drain();
    $display("NOTE spread: %0d hints, %0d updates, %0d hint cycles refused, %0d update cycles without credit",
             hints_accepted, updates_sent, refused, stalls);
    if (refused != 0 || stalls != 0) begin
      fail($sformatf("spread traffic not taken in its cycle: %0d hints, %0d updates held", refused,
                     stalls));
    end

    // Directed check after the traffic, so that its random draws stay as they were
    owned_evict_sweep();
  endtask

  // ===========================================================================
  // Test: latency
  // ===========================================================================
  task automatic test_latency();
    logic [ADDR_BITS-1:0] lines [64];
    int serial;
    start_up();
    for (int i = 0; i < 64; i++) begin
      lines[i] = new_line(i % BANKS, rng.below(SETS));
      send_update(6'(rng.below(64)), 1'b0, lines[i]);
    end
    drain();
    latency_max = 0;
    latency_off = 0;
    for (int i = 0; i < 96; i++) begin
      if (i < 64) begin
        serial = send_hint(lines[i]);
      end else begin
        serial = send_hint(new_line(i % BANKS, rng.below(SETS)));
      end
      while (!seen(serial)) begin
        mesh_cycles(1);
      end
      mesh_cycles(1 + rng.below(4));
    end
    drain();
    $display("FIGURE stash_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("stash latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
    end

    // Each hint here travels alone, so each takes exactly the uncontended time
    if (latency_off > 0) begin
      fail($sformatf("%0d of 96 hints sent alone took other than %0d cycles (largest %0d)",
                     latency_off, LATENCY_ALONE, latency_max));
    end
  endtask

  // ===========================================================================
  // Test: race
  // ===========================================================================
  task automatic test_race();
    logic [ADDR_BITS-1:0] lines [WAYS];
    logic [ADDR_BITS-1:0] pool_lines [TRACKER_ENTRIES + 2];
    logic [ADDR_BITS-1:0] victim;
    logic [ADDR_BITS-1:0] first_new;
    logic [ADDR_BITS-1:0] second_new;
    logic [31:0]          race_count;
    int                   bank;
    int                   set;
    int                   waiting [3];
    int                   late;
    int                   entry_first;
    int                   entry_refill;
    int                   entry_second;
    int                   binv_base;
    int                   hint_before;
    int                   hint_between;

    start_up();
    ack_hold = 1'b1;

    // Three hints wait on one entry, a fourth follows the acknowledge
    bank = rng.below(BANKS);
    set  = rng.below(SETS);
    fill_set(bank, set, lines);
    binv_base = binvs_seen;
    first_new = new_line(bank, set);
    send_update(6'(rng.below(64)), 1'b0, first_new);
    wait_binvs(binv_base + 1);
    victim      = last_binv_addr;
    entry_first = int'(last_binv_id);
    mesh_cycles(ORDER_GUARD);
    for (int i = 0; i < 3; i++) begin
      waiting[i] = send_hint(victim);
      mesh_cycles(1 + rng.below(3));
    end
    mesh_cycles(200);
    for (int i = 0; i < 3; i++) begin
      if (seen(waiting[i])) begin
        fail("hint left the tracker before the acknowledge of its line");
      end
    end
    hint_serial++;
    late                = int'(hint_serial);
    trigger_hint_addr   = victim;
    trigger_hint_serial = hint_serial;
    trigger_ack_id      = entry_first;
    release_ack(entry_first);
    drain();

    // A line evicted, refilled and evicted again with its first entry live
    set_way_disable(WAY0_ONLY);
    bank = rng.below(BANKS);
    set  = rng.below(SETS);
    victim = new_line(bank, set);
    send_update(6'd5, 1'b0, victim);
    wait_quiet();
    binv_base = binvs_seen;
    first_new = new_line(bank, set);
    send_update(6'd40, 1'b0, first_new);
    wait_binvs(binv_base + 1);
    entry_first = int'(last_binv_id);
    if (last_binv_addr != victim) begin
      fail("first back-invalidation is not of the line in the only enabled way");
    end
    wait_quiet();
    send_update(6'd5, 1'b0, victim);
    wait_binvs(binv_base + 2);
    entry_refill = int'(last_binv_id);
    wait_quiet();
    hint_before = send_hint(victim);
    wait_quiet();
    second_new = new_line(bank, set);
    send_update(6'd41, 1'b0, second_new);
    wait_quiet();
    hint_between = send_hint(victim);
    mesh_cycles(200);
    if (seen(hint_before) || seen(hint_between)) begin
      fail("hint left while an entry of its line was live");
    end
    release_ack(entry_first);
    wait_binvs(binv_base + 3);
    entry_second = int'(last_binv_id);
    if (last_binv_addr != victim) begin
      fail("third back-invalidation is not of the refilled line");
    end
    mesh_cycles(150);
    if (!seen(hint_before)) begin
      fail("hint that waited on the first entry did not leave after its acknowledge");
    end
    if (seen(hint_between)) begin
      fail("hint left before the acknowledge of the second entry of its line");
    end
    release_ack(entry_second);
    release_ack(entry_refill);
    ack_hold = 1'b0;
    drain();
    set_way_disable('0);

    // Every tracker entry live, and two more fills that need one. Only way
    // 0 is enabled, so the second fill to each set takes a victim.
    set_way_disable(WAY0_ONLY);
    ack_hold = 1'b1;
    set = rng.below(SETS);
    for (int i = 0; i < TRACKER_ENTRIES + 2; i++) begin
      while (model[0].occupancy(i % BANKS, set) != 0) begin
        set = (set + 1) % SETS;
      end
      pool_lines[i] = new_line(i % BANKS, set);
      send_update(6'(rng.below(64)), 1'b0, pool_lines[i]);
      set = (set + 1) % SETS;
    end
    wait_quiet();
    binv_base = binvs_seen;
    for (int i = 0; i < TRACKER_ENTRIES + 2; i++) begin
      send_update(6'(rng.below(64)), 1'b0, new_line(i % BANKS, line_set(pool_lines[i])));
    end
    mesh_cycles(600);
    if (binvs_seen != binv_base + TRACKER_ENTRIES) begin
      fail($sformatf("%0d back-invalidations with every acknowledge held, expected %0d",
                     binvs_seen - binv_base, TRACKER_ENTRIES));
    end
    release_all_acks();
    ack_hold = 1'b0;
    drain();
    if (binvs_seen != binv_base + TRACKER_ENTRIES + 2) begin
      fail("fills that waited for a tracker entry did not follow");
    end
    set_way_disable('0);

    // A hint held at the check while the waiting places are full
    set_way_disable(WAY0_ONLY);
    race_held_case(1'b0);
    race_held_case(1'b1);
    set_way_disable('0);

    // Race counter: the late hint may or may not have met the entry
    read_counter(REG_RACE_WAIT, race_count);
    if (race_count < race_wait_expected || race_count > race_wait_expected + race_wait_doubtful) begin
      fail($sformatf("RACE_WAIT is %0d, expected %0d to %0d", race_count, race_wait_expected,
                     race_wait_expected + race_wait_doubtful));
    end
    if (!seen(late)) begin
      fail("hint after the acknowledge was lost");
    end
  endtask

  // ===========================================================================
  // Race check held while the waiting places are full
  // ===========================================================================
  function automatic int entry_of(logic [ADDR_BITS-1:0] addr);
    foreach (id_outstanding[i]) begin
      if (id_outstanding[i] && id_line[i] == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit sets_empty(int bank, int first, int count);
    for (int s = first; s < first + count; s++) begin
      if (model[0].occupancy(bank, s) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Only way 0 is enabled. Nine lines of one bank, in sets of their own,
  // are back-invalidated with their acknowledges held, and hints to them
  // follow 3 cycles apart: eight take the tracker's waiting places and the
  // ninth is held at the check.
  //
  // Case A acknowledges the held hint's own entry first. Case B also has a
  // line L of another bank, owned by core 5, hinted behind the held check
  // and then victimized. One acknowledge frees a waiting place, which the
  // held hint takes, so the hint to L reaches the check while L's entry is
  // live and is held there in turn. L's acknowledge comes while it is held.
  task automatic race_held_case(bit case_b);
    logic [ADDR_BITS-1:0] lines [HELD_LINES];
    int                   ids [HELD_LINES];
    int                   serials [HELD_LINES];
    logic [ADDR_BITS-1:0] other;
    int                   other_serial;
    int                   other_id;
    int                   bank;
    int                   other_bank;
    int                   first_set;
    int                   other_set;
    int                   binv_base;
    int                   expected;
    int                   doubtful;
    int                   built_for;
    logic [31:0]          count_before;
    logic [31:0]          count_after;
    string                name;

    name = case_b ? "B" : "A";
    bank = rng.below(BANKS);
    first_set = 10;
    while (!sets_empty(bank, first_set, HELD_LINES)) begin
      first_set = (first_set + HELD_LINES) % (SETS - HELD_LINES);
    end
    other_bank = (bank + 1 + rng.below(BANKS - 1)) % BANKS;
    other_set  = rng.below(SETS);
    while (model[0].occupancy(other_bank, other_set) != 0) begin
      other_set = (other_set + 1) % SETS;
    end
    read_counter(REG_RACE_WAIT, count_before);
    expected = race_wait_expected;
    doubtful = race_wait_doubtful;

    // Lines in way 0, then one new line into each set with acknowledges held
    for (int i = 0; i < HELD_LINES; i++) begin
      lines[i] = new_line(bank, first_set + i);
      send_update(6'(i), 1'b0, lines[i]);
    end
    if (case_b) begin
      other = new_line(other_bank, other_set);
      send_update(6'd5, 1'b0, other);
    end
    wait_quiet();
    ack_hold  = 1'b1;
    binv_base = binvs_seen;
    for (int i = 0; i < HELD_LINES; i++) begin
      send_update(6'(20 + i), 1'b0, new_line(bank, first_set + i));
    end
    wait_binvs(binv_base + HELD_LINES);
    for (int i = 0; i < HELD_LINES; i++) begin
      ids[i] = entry_of(lines[i]);
      if (ids[i] < 0) begin
        fail($sformatf("case %s: line %h was not back-invalidated", name, lines[i]));
        ids[i] = 0;
      end
    end
    mesh_cycles(ORDER_GUARD);

    // Hints, 3 cycles apart
    for (int i = 0; i < HELD_LINES; i++) begin
      serials[i] = send_hint(lines[i]);
      mesh_cycles(3);
    end

    // The hint to L, then the fill that victimizes L
    if (case_b) begin
      mesh_cycles(60);
      other_serial = send_hint(other);
      mesh_cycles(ORDER_GUARD + 26);
      send_update(6'd40, 1'b0, new_line(other_bank, other_set));
      wait_binvs(binv_base + HELD_LINES + 1);
      other_id = entry_of(other);
      if (other_id < 0) begin
        fail($sformatf("case B: line L %h was not back-invalidated", other));
        other_id = 0;
      end
    end
    mesh_cycles(100);
    for (int i = 0; i < HELD_LINES; i++) begin
      if (seen(serials[i])) begin
        fail($sformatf("case %s: hint to line %h left before the acknowledge of its entry", name,
                       lines[i]));
      end
    end

    // Acknowledges
    if (!case_b) begin
      release_ack(ids[HELD_LINES - 1]);
      mesh_cycles(100);
      for (int i = 0; i < HELD_LINES - 1; i++) begin
        release_ack(ids[i]);
      end
    end else begin
      release_ack(ids[0]);
      mesh_cycles(100);
      release_ack(other_id);
      mesh_cycles(100);
      for (int i = 1; i < HELD_LINES; i++) begin
        release_ack(ids[i]);
      end
    end
    ack_hold = 1'b0;
    drain();

    // Every hint counted once, and the hint to L sent to the LLC
    read_counter(REG_RACE_WAIT, count_after);
    expected  = race_wait_expected - expected;
    doubtful  = race_wait_doubtful - doubtful;
    built_for = case_b ? HELD_LINES + 1 : HELD_LINES;
    $display("NOTE race case %s: RACE_WAIT rose by %0d, expected %0d", name, count_after - count_before,
             expected);
    if (expected != built_for || doubtful != 0) begin
      fail($sformatf("case %s: the model expects RACE_WAIT to rise by %0d (%0d doubtful), the case is built for %0d",
                     name, expected, doubtful, built_for));
    end
    if (count_after - count_before != 32'(expected)) begin
      fail($sformatf("case %s: RACE_WAIT rose by %0d, expected %0d", name, count_after - count_before,
                     expected));
    end
    if (case_b) begin
      if (!seen(other_serial)) begin
        fail("case B: hint to line L lost");
      end else if (!stash_llc_seen[other_serial]) begin
        fail($sformatf("case B: hint to line L %h, live in the tracker at its check, went to core %0d and not to the LLC",
                       other, stash_target_seen[other_serial]));
      end else begin
        $display("NOTE race case B: hint to line L went to the LLC");
      end
    end
  endtask

  // ===========================================================================
  // Test: overflow
  // ===========================================================================
  task automatic test_overflow();
    logic [ADDR_BITS-1:0] lines [WAYS];
    int                   set_keys [BANKS];
    logic [ADDR_BITS-1:0] victim;
    logic [31:0]          stray_count;
    int                   bank;
    int                   set;
    int                   stray_id;
    int                   binv_base;
    int                   held_hint;
    int                   other_bank;
    int                   waited;
    logic [ADDR_BITS-1:0] kept [BANKS];
    logic [ADDR_BITS-1:0] filler;
    logic [ADDR_BITS-1:0] expected;
    logic [WAYS-1:0]      mask;
    int                   used [$];
    logic [ADDR_BITS-1:0] queued_lines [EGRESS_HINTS];
    int                   queued_banks [EGRESS_HINTS];
    int                   queued_sets [EGRESS_HINTS];
    int                   queued_hints [EGRESS_HINTS];
    int                   filler_bank;

    start_up();
    ack_delay = ACK_DELAY;

    // Full sets with shared lines, then overflowing fills
    for (int i = 0; i < 6; i++) begin
      bank = (i * 3) % BANKS;
      set  = rng.below(SETS);
      fill_set(bank, set, lines);
      send_update(6'(rng.below(64)), 1'b0, lines[1]);
      send_update(6'(rng.below(64)), 1'b0, lines[2]);
      wait_quiet();
      send_update(owner_in_model(lines[2]), 1'b1, lines[2]);
      wait_quiet();
      for (int k = 0; k < 3; k++) begin
        send_update(6'(rng.below(64)), 1'b0, new_line(bank, set));
        wait_quiet(4);
      end
      void'(send_hint(lines[1]));
      void'(send_hint(lines[2]));
    end
    drain();

    // Stray acknowledges, one of an entry already acknowledged
    stray_id = int'(last_binv_id);
    ack_queue.push_back('{id: 5'(stray_id), due: cycle});
    for (int id = 0; id < TRACKER_ENTRIES; id++) begin
      if (id != stray_id) begin
        ack_queue.push_back('{id: 5'(id), due: cycle});
        break;
      end
    end
    drain();
    stray_expected = 2;
    read_counter(REG_ACK_STRAY, stray_count);
    if (stray_count != 2) begin
      fail($sformatf("ACK_STRAY is %0d, expected 2", stray_count));
    end

    // Stash credits withheld while the line's back-invalidation is due
    set_way_disable(WAY0_ONLY);
    bank   = rng.below(BANKS);
    set    = rng.below(SETS);
    victim = new_line(bank, set);
    send_update(6'd9, 1'b0, victim);
    wait_quiet();
    stash_hold = 1'b1;
    for (int i = 0; i < STASH_CREDITS; i++) begin
      void'(send_hint(new_line((bank + 1 + i) % BANKS, rng.below(SETS))));
    end
    wait_quiet();
    held_hint = send_hint(victim);
    wait_quiet();
    binv_base = binvs_seen;
    send_update(6'd50, 1'b0, new_line(bank, set));
    for (int i = 0; i < 20; i++) begin
      void'(send_hint(new_line((bank + 1 + i) % BANKS, rng.below(SETS))));
    end
    mesh_cycles(1000);
    if (binvs_seen != binv_base) begin
      fail("back-invalidation left ahead of an older stash of its line");
    end
    stash_hold = 1'b0;
    drain();
    if (binvs_seen != binv_base + 1 || !seen(held_hint)) begin
      fail("held stash or its back-invalidation missing after the credits returned");
    end

    // Every tracker entry waits behind a stash of its line at each position
    // of the stash egress queue. A round spends the stash credits, holds one
    // more stash in the read stage and queues one victim line's stash at each
    // position behind it, then evicts the four lines. Acknowledges are held
    // over eight rounds, so that the rounds write entries 0 to 31 in turn,
    // and the positions rotate from one group of rounds to the next.
    for (int group = 0; group < EGRESS_HINTS; group++) begin
      ack_hold = 1'b1;
      for (int round = 0; round < TRACKER_ENTRIES / EGRESS_HINTS; round++) begin

        // Victim lines, each alone in its set
        for (int v = 0; v < EGRESS_HINTS; v++) begin
          queued_banks[v] = (round + v) % BANKS;
          do begin
            queued_sets[v] = rng.below(SETS);
          end while (model[0].occupancy(queued_banks[v], queued_sets[v]) != 0);
          queued_lines[v] = new_line(queued_banks[v], queued_sets[v]);
          send_update(6'(rng.below(64)), 1'b0, queued_lines[v]);
        end
        wait_quiet();

        // Stashes on the credits and in the read stage
        stash_hold = 1'b1;
        for (int i = 0; i < STASH_CREDITS + READ_STAGE_HINTS; i++) begin
          filler_bank = (round + EGRESS_HINTS + i % (BANKS - EGRESS_HINTS)) % BANKS;
          void'(send_hint(new_line(filler_bank, rng.below(SETS))));
        end
        wait_quiet();

        // Victim stashes into the queue one at a time. Results of different
        // banks that wait together for the egress are granted by bank, not by
        // age, so a victim sent close behind another could take its position.
        for (int position = 0; position < EGRESS_HINTS; position++) begin
          queued_hints[(position + group) % EGRESS_HINTS] =
            send_hint(queued_lines[(position + group) % EGRESS_HINTS]);
          wait_quiet(2);
        end
        wait_quiet();

        // Evictions while the stashes wait
        binv_base = binvs_seen;
        for (int v = 0; v < EGRESS_HINTS; v++) begin
          send_update(6'(rng.below(64)), 1'b0, new_line(queued_banks[v], queued_sets[v]));
        end
        wait_quiet();
        if (binvs_seen != binv_base) begin
          fail($sformatf("back-invalidation left ahead of an older stash of its line, group %0d round %0d",
                         group, round));
        end
        stash_hold = 1'b0;
        wait_binvs(binv_base + EGRESS_HINTS);
        wait_quiet();
        for (int v = 0; v < EGRESS_HINTS; v++) begin
          if (!seen(queued_hints[v])) begin
            fail($sformatf("queued stash of line %h missing after the credits returned", queued_lines[v]));
          end
        end
      end
      release_all_acks();
      ack_hold = 1'b0;
      drain();
    end

    // A back-invalidation with no older stash of its line must not wait for
    // a younger stash of another line. The line's own stash takes the last
    // stash credit, and the back-invalidation waits for a credit of its own
    // while a younger stash queues behind the spent stash credits.
    bank       = rng.below(BANKS);
    set        = rng.below(SETS);
    other_bank = (bank + 1) % BANKS;
    victim     = new_line(bank, set);
    send_update(6'd9, 1'b0, victim);
    wait_quiet();
    binv_hold = 1'b1;
    binv_base = binvs_seen;
    for (int i = 0; i < BINV_CREDITS; i++) begin
      filler = new_line(other_bank, rng.below(SETS));
      send_update(6'(rng.below(64)), 1'b0, filler);
      wait_quiet(4);
      send_update(6'(rng.below(64)), 1'b0, new_line(other_bank, line_set(filler)));
      wait_quiet(4);
    end
    wait_binvs(binv_base + BINV_CREDITS);
    stash_hold = 1'b1;
    for (int i = 0; i < STASH_CREDITS - 1; i++) begin
      void'(send_hint(new_line(other_bank, rng.below(SETS))));
    end
    wait_quiet();
    held_hint = send_hint(victim);
    wait_quiet();
    if (!seen(held_hint)) begin
      fail("stash on the last stash credit not issued");
    end
    send_update(6'd50, 1'b0, new_line(bank, set));
    wait_quiet();
    void'(send_hint(new_line(other_bank, rng.below(SETS))));
    wait_quiet();
    binv_hold = 1'b0;
    waited    = 0;
    while (!binv_seen_at.exists(victim) && waited < 200) begin
      mesh_cycles(1);
      waited++;
    end
    if (!binv_seen_at.exists(victim)) begin
      fail($sformatf("back-invalidation of line %h waited for a younger stash of another line", victim));
    end
    stash_hold = 1'b0;
    drain();
    set_way_disable('0);

    // Replacement order over twice the ways, in one set of every bank
    for (int b = 0; b < BANKS; b++) begin
      fill_set(b, rng.below(SETS), lines);
      set_keys[b] = full_sets[full_sets.size() - 1];
    end
    for (int k = 0; k < 2 * WAYS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        send_update(6'(rng.below(64)), 1'b0, new_line(b, set_keys[b] % SETS));
      end
    end
    drain();

    // Victim when every enabled way has nru set. Ways 1 and 7 stay enabled
    // and both are recently used, so way 1 is the victim.
    for (int b = 0; b < BANKS; b++) begin
      do begin
        set = rng.below(SETS);
      end while (model[0].valid(b, set, 0) || model[0].valid(b, set, 1) || model[0].valid(b, set, 7));
      fill_set(b, set, lines);
      set_keys[b] = set;
      kept[b]     = model[0].line_of(b, set, 1);
      void'(send_hint(kept[b]));
    end
    wait_quiet();
    set_way_disable(ALL_WAYS & ~WAYS'('h82));
    for (int b = 0; b < BANKS; b++) begin
      if (!model[0].nru[b][set_keys[b]][1] || !model[0].nru[b][set_keys[b]][7]) begin
        fail($sformatf("bank %0d set %0d: ways 1 and 7 not both recently used", b, set_keys[b]));
      end
      binv_base = binvs_seen;
      send_update(6'(rng.below(64)), 1'b0, new_line(b, set_keys[b]));
      wait_binvs(binv_base + 1);
      if (last_binv_addr != kept[b]) begin
        fail($sformatf("bank %0d: victim %h with ways 1 and 7 recently used, expected way 1 line %h", b,
                       last_binv_addr, kept[b]));
      end
    end
    drain();
    set_way_disable('0);

    // The same over a chain of enable masks in fresh sets. A fill into an
    // empty set leaves every way but 0 recently used, and each mask enables
    // only ways that are still so, first the lowest and the highest.
    for (int b = 0; b < BANKS; b++) begin
      do begin
        set = rng.below(SETS);
      end while (model[0].occupancy(b, set) != 0);
      fill_set(b, set, lines);
      set_keys[b] = set;
    end
    wait_quiet();
    for (int step = 0; step < 5; step++) begin
      used.delete();
      for (int w = 0; w < WAYS; w++) begin
        if (model[0].nru[0][set_keys[0]][w]) begin
          used.push_back(w);
        end
      end
      if (used.size() < 2) begin
        break;
      end
      mask = '0;
      if (step == 0) begin
        mask[used[0]]               = 1'b1;
        mask[used[used.size() - 1]] = 1'b1;
      end
      while ($countones(mask) < 2) begin
        foreach (used[i]) begin
          mask[used[i]] = mask[used[i]] | rng.chance(40);
        end
      end
      set_way_disable(ALL_WAYS & ~mask);
      for (int b = 0; b < BANKS; b++) begin
        expected = '0;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (mask[w]) begin
            expected = model[0].line_of(b, set_keys[b], w);
            if (!model[0].nru[b][set_keys[b]][w]) begin
              fail($sformatf("bank %0d set %0d: enabled way %0d not recently used", b, set_keys[b], w));
            end
          end
        end
        binv_base = binvs_seen;
        send_update(6'(rng.below(64)), 1'b0, new_line(b, set_keys[b]));
        wait_binvs(binv_base + 1);
        if (last_binv_addr != expected) begin
          fail($sformatf("bank %0d: victim %h with ways %b enabled and recently used, expected %h", b,
                         last_binv_addr, mask, expected));
        end
      end
      drain();
    end
    set_way_disable('0);
  endtask

  // ===========================================================================
  // Test: ecc
  // ===========================================================================
  function automatic logic [31:0] inject_word(int bank, int set, int way, int bit_a, int bit_b);
    return {1'b1, 4'b0, 3'(bank), 8'(set), 4'(way), 6'(bit_b), 6'(bit_a)};
  endfunction

  // Refill most ways from a core of another group, some from a third, and
  // evict a few of them again, so that states, owners and sharers vary
  task automatic vary_set(int bank, int set);
    logic [ADDR_BITS-1:0] line;
    logic [5:0]           first;
    logic [5:0]           second;
    logic [5:0]           third;
    for (int w = 0; w < WAYS; w++) begin
      if (w % 4 == 1) begin
        continue;
      end
      line   = model[0].line_of(bank, set, w);
      first  = model[0].owner[bank][set][w];
      second = {4'(first[5:2] + 1 + rng.below(15)), 2'(rng.below(4))};
      send_update(second, 1'b0, line);
      if (w % 3 == 0) begin
        third = {4'(second[5:2] + 1 + rng.below(14)), 2'(rng.below(4))};
        send_update(third, 1'b0, line);
        second = third;
      end
      if (w % 5 == 3) begin
        send_update(second, 1'b1, line);
      end
    end
  endtask

  // Single errors over every way of a set, with a new setting written about
  // once per settings transfer and hints to the set meanwhile. Every setting
  // flips one bit and every read corrects the previous flip, so no codeword
  // holds two flipped bits, and each hint result is the model's whichever
  // write-backs a setting meets. A setting that a slower crossing overtakes
  // leaves its bit untested.
  task automatic single_error_sweep(int bank, int set, output int hints);
    bit done;
    int way;
    int bit_a;
    int bit_b;
    done  = 1'b0;
    way   = 0;
    hints = 0;
    fork
      begin
        for (int w = 0; w < WAYS; w++) begin
          for (int j = 0; j <= SINGLE_BITS; j++) begin
            if (j < SINGLE_BITS) begin
              bit_a = (4 * j + bank / 2 + w) % DATA_BITS;
            end else begin
              bit_a = DATA_BITS + (bank + w) % (CODE_BITS - DATA_BITS);
            end
            bit_b = j % 2 == 0 ? bit_a : CODE_BITS + j % 9;
            reg_write(REG_INJECT, inject_word(bank, set, w, bit_a, bit_b));
            fabric_cycles(STREAM_GAP);
          end
        end
        set_inject(32'h0);
        done = 1'b1;
      end
      begin
        while (!done) begin
          void'(send_hint(model[0].line_of(bank, set, way)));
          way = (way + 1) % WAYS;
          hints++;
          mesh_cycles(6);
        end
      end
    join
  endtask

  // Double errors over every way of a set. Each setting stays for exactly
  // two write-backs: the first breaks the way, and the second reads it as
  // uncorrectable and writes its raw bits back flipped again, which repairs
  // it. Even ways are read by a hint to their own line, odd ways by a fill
  // that must pass them over.
  task automatic double_error_sweep(int bank, int set);
    logic [ADDR_BITS-1:0] line;
    int                   serial;
    int                   bit_a;
    int                   bit_b;
    int                   binv_base;
    for (int w = 0; w < WAYS; w++) begin
      bit_a = rng.below(CODE_BITS);
      bit_b = (bit_a + 1 + rng.below(CODE_BITS - 1)) % CODE_BITS;
      set_inject(inject_word(bank, set, w, bit_a, bit_b));
      serial = send_hint(model[0].line_of(bank, set, (w + WAYS - 1) % WAYS));
      while (!seen(serial)) begin
        mesh_cycles(1);
      end

      // Way w now holds two flipped bits
      line = model[0].line_of(bank, set, w);
      lost_line[line] = 1'b1;
      for (int m = 0; m < 2; m++) begin
        model[m].broken[bank][set][w] = 1'b1;
      end
      if (w % 2 == 0) begin
        serial = send_hint(line);
        while (!seen(serial)) begin
          mesh_cycles(1);
        end
      end else begin
        binv_base = binvs_seen;
        send_update(6'(rng.below(64)), 1'b0, new_line(bank, set));
        wait_binvs(binv_base + 1);
      end
      for (int m = 0; m < 2; m++) begin
        model[m].broken[bank][set][w] = 1'b0;
      end
      lost_line.delete(line);
    end
    set_inject(32'h0);
  endtask

  // Overflowing fills until no line of the sets is left, so that every
  // way's tag, owner and sharers come out in a back-invalidation
  task automatic victim_sweep(int sets [BANKS]);
    logic [ADDR_BITS-1:0] old_lines [BANKS][WAYS];
    int                   left;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        old_lines[b][w] = model[0].line_of(b, sets[b], w);
      end
    end
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < WAYS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          send_update(6'(rng.below(64)), 1'b0, new_line(b, sets[b]));
        end
      end
      drain();
      left = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (model[0].present(old_lines[b][w])) begin
            left++;
          end
        end
      end
      if (left == 0) begin
        break;
      end
    end
    if (left != 0) begin
      fail($sformatf("%0d lines still in their sets after three rounds of fills", left));
    end
  endtask

  task automatic hint_and_wait(logic [ADDR_BITS-1:0] line);
    int serial;
    serial = send_hint(line);
    while (!seen(serial)) begin
      mesh_cycles(1);
    end
  endtask

  function automatic bit [CODE_BITS-1:0] flips_of(int bits [3]);
    bit [CODE_BITS-1:0] flips;
    flips = '0;
    for (int i = 0; i < 3; i++) begin
      flips[bits[i]] = 1'b1;
    end
    return flips;
  endfunction

  // Way w of the model breaks, and its line is no longer tracked
  function automatic void break_way(int bank, int set, int way);
    logic [ADDR_BITS-1:0] line;
    line = model[0].line_of(bank, set, way);
    for (int m = 0; m < 2; m++) begin
      model[m].broken[bank][set][way] = 1'b1;
    end
    lost_line[line] = 1'b1;
    hold_drop_line(line);
  endfunction

  // The read of way w with three flipped bits, in both models
  function automatic int read_three(int bank, int set, int way, int bits [3]);
    int outcome;
    for (int m = 0; m < 2; m++) begin
      outcome = model[m].read_flipped(bank, set, way, flips_of(bits));
    end
    $display("NOTE bank %0d set %0d way %0d: bits %0d %0d %0d, syndrome %0d, %s", bank, set, way,
             bits[0], bits[1], bits[2], code_syndrome(flips_of(bits)),
             outcome == ECC_UNCORRECTABLE ? "uncorrectable" : "miscorrected");
    return outcome;
  endfunction

  // Three flipped bits in every way of a set, each triple drawn so that its
  // syndrome names no bit. A way takes two bits at one write-back and the
  // third at the next, when it is uncorrectable and goes back raw. A hint
  // to the way's own line then reads the three, and its write-back sets the
  // first two bits of the next way.
  task automatic triple_error_sweep(int bank, int set);
    logic [ADDR_BITS-1:0] line;
    int                   bits [WAYS][3];
    bit [DATA_BITS-1:0]   data_error;
    for (int w = 0; w < WAYS; w++) begin
      do begin
        bits[w][0] = rng.below(CODE_BITS);
        bits[w][1] = (bits[w][0] + 1 + rng.below(CODE_BITS - 1)) % CODE_BITS;
        do begin
          bits[w][2] = rng.below(CODE_BITS);
        end while (bits[w][2] == bits[w][0] || bits[w][2] == bits[w][1]);
      end while (code_outcome(flips_of(bits[w]), data_error) != ECC_UNCORRECTABLE);
    end
    set_inject(inject_word(bank, set, 0, bits[0][0], bits[0][1]));
    hint_and_wait(new_line(bank, set));
    for (int w = 0; w < WAYS; w++) begin
      line = model[0].line_of(bank, set, w);
      break_way(bank, set, w);
      set_inject(inject_word(bank, set, w, bits[w][2], bits[w][2]));
      hint_and_wait(new_line(bank, set));
      if (w + 1 < WAYS) begin
        set_inject(inject_word(bank, set, w + 1, bits[w + 1][0], bits[w + 1][1]));
      end else begin
        set_inject(32'h0);
      end
      void'(read_three(bank, set, w, bits[w]));
      hint_and_wait(line);
    end
  endtask

  // Three flipped bits that the decoder takes for one. The entry keeps the
  // decoder's wrong tag, so its own line misses and the line with that tag
  // hits and goes to the recorded owner.
  task automatic triple_miscorrection(int bank, int set, int way, int bits [3]);
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] alias_line;
    int                   outcome;
    line = model[0].line_of(bank, set, way);
    set_inject(inject_word(bank, set, way, bits[0], bits[1]));
    hint_and_wait(new_line(bank, set));
    break_way(bank, set, way);
    set_inject(inject_word(bank, set, way, bits[2], bits[2]));
    hint_and_wait(new_line(bank, set));
    set_inject(32'h0);
    outcome = read_three(bank, set, way, bits);
    if (outcome != ECC_CORRECTED) begin
      fail($sformatf("bits %0d %0d %0d are not a miscorrection in the model", bits[0], bits[1], bits[2]));
    end
    alias_line = model[0].line_of(bank, set, way);
    hint_and_wait(line);
    hint_and_wait(alias_line);
    if (model[0].find_hit(bank, set, line_tag(alias_line)) != way || model[0].present(line)) begin
      fail("miscorrected entry does not hold the tag that the model gives");
    end
  endtask

  task automatic test_ecc();
    logic [ADDR_BITS-1:0] lines [WAYS];
    logic [ADDR_BITS-1:0] broken_line;
    logic [ADDR_BITS-1:0] fresh;
    logic [31:0]          value;
    logic [31:0]          corrected_before;
    int                   sets [BANKS];
    int                   bank;
    int                   set;
    int                   way;
    int                   serial;
    int                   binv_base;
    int                   hints;
    int                   stream_hints;
    bit                   clean;

    start_up();
    ack_delay = ACK_DELAY;

    // Double error in a tag
    bank = rng.below(BANKS);
    set  = rng.below(SETS);
    fill_set(bank, set, lines);
    broken_line = lines[3];
    way = way_in_model(broken_line);
    set_inject(inject_word(bank, set, way, 3, 17));
    void'(send_hint(lines[0]));
    wait_quiet();
    set_inject(32'h0);
    for (int m = 0; m < 2; m++) begin
      model[m].broken[bank][set][way] = 1'b1;
    end
    lost_line[broken_line] = 1'b1;
    hold_drop_line(broken_line);
    void'(send_hint(broken_line));
    wait_quiet();
    void'(send_hint(lines[WAYS - 2]));
    drain();
    read_counter(REG_ECC_UNCORR, value);
    if (value != 2) begin
      fail($sformatf("ECC_UNCORR is %0d after two reads of a broken way, expected 2", value));
    end
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail("STATUS.ecc_error not set by an uncorrectable way");
    end

    // Single error, corrected and counted once
    bank = (bank + 1) % BANKS;
    set  = rng.below(SETS);
    fill_set(bank, set, lines);
    way = way_in_model(lines[WAYS - 1]);
    set_inject(inject_word(bank, set, way, 9, 9));
    void'(send_hint(lines[0]));
    wait_quiet();
    set_inject(32'h0);
    serial = send_hint(lines[WAYS - 1]);
    wait_quiet();
    void'(send_hint(lines[WAYS - 1]));
    drain();
    read_counter(REG_ECC_CORR, value);
    if (value != 1) begin
      fail($sformatf("ECC_CORR is %0d after one corrected codeword, expected 1", value));
    end

    // Only one enabled way, and it is uncorrectable
    bank = (bank + 2) % BANKS;
    set  = rng.below(SETS);
    set_inject(inject_word(bank, set, 0, 1, 30));
    void'(send_hint(new_line(bank, set)));
    wait_quiet();
    set_inject(32'h0);
    for (int m = 0; m < 2; m++) begin
      model[m].broken[bank][set][0] = 1'b1;
    end
    set_way_disable(WAY0_ONLY);
    binv_base = binvs_seen;
    fresh = new_line(bank, set);
    send_update(6'd22, 1'b0, fresh);
    wait_binvs(binv_base + 1);
    if (last_binv_addr != fresh) begin
      fail("fill with no usable enabled way did not back-invalidate the filled line");
    end
    drain();
    set_way_disable('0);

    // One fresh set in every bank, with states and sharers varied
    for (int b = 0; b < BANKS; b++) begin
      do begin
        sets[b] = rng.below(SETS);
        clean   = model[0].occupancy(b, sets[b]) == 0;
        for (int w = 0; w < WAYS; w++) begin
          clean = clean && !model[0].broken[b][sets[b]][w];
        end
      end while (!clean);
      fill_set(b, sets[b], lines);
    end
    for (int b = 0; b < BANKS; b++) begin
      vary_set(b, sets[b]);
    end
    wait_quiet(ORDER_GUARD + 12 * WAYS);

    // Single errors in every way of every bank
    read_counter(REG_ECC_CORR, corrected_before);
    stream_hints = 0;
    for (int b = 0; b < BANKS; b++) begin
      single_error_sweep(b, sets[b], hints);
      stream_hints += hints;
    end
    drain();
    read_counter(REG_ECC_CORR, value);
    $display("NOTE single errors: ECC_CORR rose by %0d over %0d hints", value - corrected_before,
             stream_hints);
    if (value == corrected_before || value - corrected_before > stream_hints) begin
      fail($sformatf("ECC_CORR rose by %0d over %0d hints with single errors", value - corrected_before,
                     stream_hints));
    end

    // Double errors in every way of every bank, then every way a victim
    for (int b = 0; b < BANKS; b++) begin
      double_error_sweep(b, sets[b]);
    end
    victim_sweep(sets);
    read_counter(REG_ECC_UNCORR, value);
    if (value != model[0].uncorrectable_reads) begin
      fail($sformatf("ECC_UNCORR is %0d, the model counts %0d", value, model[0].uncorrectable_reads));
    end

    // Three flipped bits in every way of a fresh set of every bank, where
    // the syndrome names no bit. Each read counts as uncorrectable only.
    for (int b = 0; b < BANKS; b++) begin
      do begin
        sets[b] = rng.below(SETS);
        clean   = model[0].occupancy(b, sets[b]) == 0;
        for (int w = 0; w < WAYS; w++) begin
          clean = clean && !model[0].broken[b][sets[b]][w];
        end
      end while (!clean);
      fill_set(b, sets[b], lines);
    end
    read_counter(REG_ECC_CORR, corrected_before);
    for (int b = 0; b < BANKS; b++) begin
      triple_error_sweep(b, sets[b]);
    end
    drain();
    read_counter(REG_ECC_CORR, value);
    if (value != corrected_before) begin
      fail($sformatf("ECC_CORR rose by %0d over three-bit errors that name no bit", value - corrected_before));
    end
    read_counter(REG_ECC_UNCORR, value);
    if (value != model[0].uncorrectable_reads) begin
      fail($sformatf("ECC_UNCORR is %0d after three-bit errors, the model counts %0d", value,
                     model[0].uncorrectable_reads));
    end

    // Two triples in the tag that the decoder miscorrects: the syndrome
    // names tag bit 10 (bits 0, 1, 4), or the parity bit (bits 0, 1, 2)
    bank = rng.below(BANKS);
    do begin
      set   = rng.below(SETS);
      clean = model[0].occupancy(bank, set) == 0;
      for (int w = 0; w < WAYS; w++) begin
        clean = clean && !model[0].broken[bank][set][w];
      end
    end while (!clean);
    fill_set(bank, set, lines);
    read_counter(REG_ECC_CORR, corrected_before);
    triple_miscorrection(bank, set, rng.below(WAYS / 2), '{0, 1, 4});
    triple_miscorrection(bank, set, WAYS / 2 + rng.below(WAYS / 2), '{2, 0, 1});
    drain();
    read_counter(REG_ECC_CORR, value);
    if (value != corrected_before + 2) begin
      fail($sformatf("ECC_CORR rose by %0d over two miscorrected codewords, expected 2",
                     value - corrected_before));
    end
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================
  // Hold a reset low for exactly its minimum length, from a random point
  task automatic pulse_reset(bit mesh, bit fabric);
    if (mesh) begin
      rst_mesh_n = 1'b0;
    end
    if (fabric) begin
      rst_fabric_n = 1'b0;
    end
    #(RESET_CYCLES * FABRIC_PS * 1ps);
    if (mesh) begin
      rst_mesh_n = 1'b1;
    end
    if (fabric) begin
      rst_fabric_n = 1'b1;
    end
  endtask

  // Start a reset at a random point within the next fabric cycle. A point
  // within 20 ps of a mesh rising edge is moved off it, so that the edge
  // samples the outputs clearly before or after the reset. The time is taken
  // as $realtime / 1ps, because Verilator rounds $realtime * 1000.0 to whole
  // nanoseconds.
  task automatic reset_at_random(bit mesh, bit fabric);
    @(posedge clk_fabric);
    reset_after(mesh, fabric, rng.below(FABRIC_PS - 80) + 20);
  endtask

  task automatic reset_after(bit mesh, bit fabric, int delay_ps);
    int phase_ps;
    phase_ps = (int'($realtime / 1ps) + delay_ps - (mesh_ps - mesh_ps / 2)) % mesh_ps;
    if (phase_ps < 20 || phase_ps > mesh_ps - 20) begin
      delay_ps += 40;
    end
    #(delay_ps * 1ps);
    pulse_reset(mesh, fabric);
  endtask

  // Access during a mesh reset: ERROR for all but ID and STATUS
  task automatic access_in_mesh_reset(bit read_id = 1'b0);
    fabric_cycles(4);
    if (read_id) begin
      reg_expect(REG_ID, ID_VALUE);
    end else begin
      reg_write(REG_WAYDIS, 32'h01, 1'b1);
    end
  endtask

  // The fabric side may answer ERROR for up to 3 of its cycles after the
  // mesh reset ends, so the first write may go either way. The read behind
  // it is sampled more than 3 cycles after the release and must complete.
  task automatic access_after_mesh_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    @(posedge rst_mesh_n);
    ahb_access(1'b1, REG_INJECT, INJECT_PROBE, 3'd2, rdata, error);
    reg_read(REG_INJECT, value);
    if (value !== (error ? 32'h0 : INJECT_PROBE)) begin
      fail($sformatf("INJECT reads %h after a write answered %s in the first cycle after a mesh reset",
                     value, error ? "ERROR" : "OKAY"));
    end
    reg_write(REG_INJECT, 32'h0);
  endtask

  // The fabric domain leaves reset two edges after the pin, through its
  // synchronizer; the access then starts in the next cycle.
  task automatic access_after_fabric_reset();
    @(posedge rst_fabric_n);
    @(posedge clk_fabric);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic traffic_on(int percent);
    hint_percent   = percent;
    update_percent = percent;
    hint_mode      = TRAFFIC_RANDOM;
    update_mode    = TRAFFIC_RANDOM;
  endtask

  task automatic traffic_off();
    hint_mode   = TRAFFIC_OFF;
    update_mode = TRAFFIC_OFF;
  endtask

  task automatic check_first_transfers();
    if (first_accept_cycle != ready_rise_cycle) begin
      fail($sformatf("first hint after reset taken at cycle %0d, ready rose at %0d",
                     first_accept_cycle, ready_rise_cycle));
    end
  endtask

  task automatic test_resets();
    logic [ADDR_BITS-1:0] lines [WAYS];
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] probe_line;
    logic [WAYS-1:0]      only_a;
    logic [WAYS-1:0]      only_b;
    int                   serial;
    int                   bank;
    int                   set;
    int                   way_a;
    int                   way_b;
    int                   binv_base;
    bit                   expect_core;
    bit                   mesh;
    bit                   fabric;

    // Power-on reset of the minimum length, from whatever state the
    // simulator starts in (all ones or random in the sign-off's runs)
    start_up(RESET_CYCLES);
    ack_delay = ACK_DELAY;

    // Mesh reset alone in mid-traffic, with a hint held ready for the restart
    traffic_on(60);
    mesh_cycles(300 + rng.below(200));
    fork
      reset_at_random(1'b1, 1'b0);
      access_in_mesh_reset();
      access_after_mesh_reset();
    join
    hint_mode = TRAFFIC_RANDOM;
    send_update(6'd3, 1'b0, new_line(rng.below(BANKS), rng.below(SETS)));
    wait_until_ready();
    check_first_transfers();
    reg_expect(REG_WAYDIS, 32'h0);
    mesh_cycles(300);

    // Fabric reset alone in mid-traffic, first access right after it
    fork
      reset_at_random(1'b0, 1'b1);
      access_after_fabric_reset();
    join
    mesh_cycles(300);

    // Both together
    fork
      reset_at_random(1'b1, 1'b1);
      access_after_fabric_reset();
    join
    wait_until_ready();
    check_first_transfers();
    mesh_cycles(300);
    traffic_off();
    drain();

    // Resets in each cycle of a settings transfer
    for (int kind = 0; kind < 3; kind++) begin
      mesh   = kind != 1;
      fabric = kind != 0;
      for (int offset = 0; offset < 12; offset++) begin
        reg_write(REG_CTRL, 32'h0);
        fabric_cycles(offset);
        fork
          reset_at_random(mesh, fabric);
          begin
            if (fabric) begin
              access_after_fabric_reset();
            end else begin
              access_in_mesh_reset(offset % 2 == 1);
            end
          end
          begin
            if (!fabric) begin
              access_after_mesh_reset();
            end
          end
        join
        if (mesh) begin
          wait_until_ready();
        end
        settle_settings();

        // A fabric reset restores target_en, a mesh reset fetches it again
        expect_core = fabric;
        for (int m = 0; m < 2; m++) begin
          model[m].target_en = expect_core;
        end
        line = new_line(rng.below(BANKS), rng.below(SETS));
        send_update(6'(rng.below(64)), 1'b0, line);
        wait_quiet();
        serial = send_hint(line);
        drain();
        reg_expect(REG_CTRL, 32'(expect_core));
        if (!expect_core) begin
          set_target_enable(1'b1);
        end
      end
    end

    // Fabric reset in each cycle of a transfer, with the mesh copy probed
    // while the reset is held. The word before the transfer enables only
    // way a and the transfer only way b, so two fills into a full set name
    // the word that the mesh side holds. Targets stay off in both, and the
    // fabric reset word would turn them on.
    bank = rng.below(BANKS);
    set  = rng.below(SETS);
    fill_set(bank, set, lines);
    way_a  = rng.below(WAYS);
    way_b  = (way_a + 1 + rng.below(WAYS - 1)) % WAYS;
    only_a = ALL_WAYS & ~(WAYS'(1) << way_a);
    only_b = ALL_WAYS & ~(WAYS'(1) << way_b);
    probe_line = lines[0];
    foreach (lines[w]) begin
      if (way_in_model(lines[w]) != way_a && way_in_model(lines[w]) != way_b) begin
        probe_line = lines[w];
      end
    end
    for (int offset = 0; offset < 12; offset++) begin
      set_target_enable(1'b0);
      set_way_disable(only_a);
      binv_base = binvs_seen;
      reg_write(REG_WAYDIS, 32'(only_b));
      fabric_cycles(offset);
      @(posedge clk_fabric);
      #((rng.below(FABRIC_PS - 40) + 20) * 1ps);
      rst_fabric_n = 1'b0;
      model[1].way_disable = only_b;

      fabric_cycles(RESET_CYCLES);
      void'(send_hint(probe_line));
      send_update(6'(rng.below(64)), 1'b0, new_line(bank, set));
      send_update(6'(rng.below(64)), 1'b0, new_line(bank, set));
      wait_binvs(binv_base + 2);
      drain();
      merge_models();

      // Reset values on both sides after the release
      rst_fabric_n = 1'b1;
      @(posedge clk_fabric);
      reg_expect(REG_WAYDIS, 32'h0);
      reg_expect(REG_CTRL, 32'h1);
      settle_settings();
      for (int m = 0; m < 2; m++) begin
        model[m].way_disable = '0;
        model[m].target_en   = 1'b1;
      end
    end
  endtask

  // ===========================================================================
  // Test: regs
  // ===========================================================================
  task automatic access_expect(bit write, logic [7:0] addr, logic [31:0] data, logic [2:0] size,
                               bit expect_error);
    logic [31:0] rdata;
    bit          error;
    ahb_access(write, addr, data, size, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("%s of %h size %0d: %s, expected %s", write ? "write" : "read", addr, size,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic test_regs();
    logic [ADDR_BITS-1:0] lines [WAYS];
    logic [ADDR_BITS-1:0] spread [BANKS];
    logic [ADDR_BITS-1:0] extra;
    logic [31:0]          value;
    int                   bank;
    int                   set;
    int                   binv_base;

    start_up();
    ack_delay = ACK_DELAY;
    fabric_cycles(40);

    // Reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_WAYDIS, 32'h0);
    reg_expect(REG_INJECT, 32'h0);
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_ECC_CORR, 32'h0);
    reg_expect(REG_ECC_UNCORR, 32'h0);
    reg_expect(REG_RACE_WAIT, 32'h0);
    reg_expect(REG_ACK_STRAY, 32'h0);

    // Read-write registers and their unused bits
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1);
    reg_write(REG_WAYDIS, 32'hFFFF_FF0F);
    reg_expect(REG_WAYDIS, 32'hFFFF_FF0F & 32'(ALL_WAYS));
    reg_write(REG_WAYDIS, 32'h55);
    reg_expect(REG_WAYDIS, 32'h55);
    reg_write(REG_WAYDIS, 32'(ALL_WAYS), 1'b1);
    reg_expect(REG_WAYDIS, 32'h55);
    reg_write(REG_WAYDIS, 32'h0);
    reg_write(REG_INJECT, 32'h07FF_FFFF);
    reg_expect(REG_INJECT, 32'h07FF_FFFF);
    reg_write(REG_INJECT, 32'h7800_0000);
    reg_expect(REG_INJECT, 32'h0);

    // ERROR cases, each leaving the registers as they were
    access_expect(1'b0, 8'h05, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, 8'h06, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, REG_CTRL, 32'h0, 3'd0, 1'b1);
    access_expect(1'b1, REG_CTRL, 32'h0, 3'd1, 1'b1);
    access_expect(1'b0, REG_ID, 32'h0, 3'd1, 1'b1);
    access_expect(1'b0, REG_ID, 32'h0, 3'd3, 1'b1);
    access_expect(1'b0, 8'h28, 32'h0, 3'd2, 1'b1);
    access_expect(1'b0, 8'h80, 32'h0, 3'd2, 1'b1);
    access_expect(1'b0, 8'hFC, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, REG_ID, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, REG_STATUS, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, REG_ECC_CORR, 32'h5, 3'd2, 1'b1);
    access_expect(1'b1, REG_ECC_UNCORR, 32'h5, 3'd2, 1'b1);
    access_expect(1'b1, REG_RACE_WAIT, 32'h5, 3'd2, 1'b1);
    access_expect(1'b1, REG_ACK_STRAY, 32'h5, 3'd2, 1'b1);

    access_expect(1'b1, 8'h28, 32'hFFFF_FFFF, 3'd2, 1'b1);
    access_expect(1'b1, 8'h80, 32'hFFFF_FFFF, 3'd2, 1'b1);
    access_expect(1'b1, 8'hFC, 32'hFFFF_FFFF, 3'd2, 1'b1);
    access_expect(1'b1, REG_WAYDIS, 32'h0000_0001, 3'd1, 1'b1);
    access_expect(1'b0, REG_WAYDIS, 32'h0, 3'd0, 1'b1);

    // CLEAR reads 0 and takes a word write
    reg_expect(REG_CLEAR, 32'h0);
    access_expect(1'b1, REG_CLEAR, 32'hFFFF_FFFF, 3'd2, 1'b0);

    // An idle transfer is ignored
    fabric_edge();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr  = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    fabric_edge();
    ahb_hsel   = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0;
    #(AHB_SAMPLE_PS * 1ps);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("idle transfer not answered OKAY without wait");
    end
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_WAYDIS, 32'h0);
    reg_expect(REG_INJECT, 32'h0);
    reg_expect(REG_ECC_CORR, 32'h0);
    reg_expect(REG_ACK_STRAY, 32'h0);

    // Disabled ways are compared and updated, never allocated
    bank = rng.below(BANKS);
    set  = rng.below(SETS);
    for (int w = 0; w < 4; w++) begin
      lines[w] = new_line(bank, set);
      send_update(6'(w), 1'b0, lines[w]);
    end
    wait_quiet();
    set_way_disable(LOW_FOUR);
    for (int w = 4; w < WAYS; w++) begin
      lines[w] = new_line(bank, set);
      send_update(6'(8 + w), 1'b0, lines[w]);
    end
    wait_quiet();
    for (int w = 0; w < WAYS; w++) begin
      if (way_in_model(lines[w]) != w) begin
        fail("reference model placed a line in a disabled way");
      end
      void'(send_hint(lines[w]));
    end
    wait_quiet();
    send_update(6'd33, 1'b0, lines[1]);
    wait_quiet();
    send_update(6'd0, 1'b1, lines[0]);
    send_update(6'd33, 1'b1, lines[1]);
    wait_quiet();
    binv_base = binvs_seen;
    for (int k = 0; k < 3; k++) begin
      extra = new_line(bank, set);
      send_update(6'(20 + k), 1'b0, extra);
      wait_quiet(4);
      void'(send_hint(extra));
      wait_quiet(4);
    end
    void'(send_hint(lines[1]));
    drain();
    if (binvs_seen != binv_base + 3) begin
      fail("fills beside a free disabled way did not take victims");
    end

    // The all-ones write is refused and the set still overflows
    reg_write(REG_WAYDIS, 32'(ALL_WAYS), 1'b1);
    settle_settings();
    send_update(6'd21, 1'b0, new_line(bank, set));
    drain();
    set_way_disable('0);
    send_update(6'd23, 1'b0, new_line(bank, set));
    drain();

    // Hints with targets off go to the LLC and still age the set
    set_target_enable(1'b0);
    for (int w = 4; w < WAYS; w++) begin
      void'(send_hint(lines[w]));
    end
    wait_quiet();
    set_target_enable(1'b1);
    send_update(6'd24, 1'b0, new_line(bank, set));
    for (int w = 4; w < WAYS; w++) begin
      void'(send_hint(lines[w]));
    end
    drain();

    // With no transfer open, a CTRL write opens one that holds its own
    // value, even when a second write follows at once. The hints streamed
    // over both writes must then see target_en at 0 for a while.
    for (int b = 0; b < BANKS; b++) begin
      spread[b] = new_line(b, rng.below(SETS));
      send_update(6'(8 + b), 1'b0, spread[b]);
    end
    wait_quiet();
    for (int trial = 0; trial < 6; trial++) begin
      settle_settings();
      fabric_cycles(trial * 5);
      target_loose = 1'b1;
      loose_llc    = 0;
      for (int k = 0; k < 128; k++) begin
        void'(send_hint(spread[k % BANKS]));
      end
      mesh_cycles(16);
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      wait_quiet();
      target_loose = 1'b0;
      drain();
      if (loose_llc == 0) begin
        fail($sformatf("CTRL written to 0 and back to 1 (trial %0d): no hint saw target_en at 0", trial));
      end
    end
    read_counter(REG_ACK_STRAY, value);
    if (value != 0) begin
      fail($sformatf("ACK_STRAY is %0d with no stray acknowledge", value));
    end
  endtask

  // ===========================================================================
  // Test: clear register
  // ===========================================================================
  typedef struct packed {
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic        ecc_error;
    logic [31:0] race_waits;
    logic [31:0] stray_acks;
  } counts_t;

  // Event sources: a full set whose fills each take a victim with its
  // acknowledge held, and an empty set with one uncorrectable way and one
  // way that holds a single flipped bit after each arming
  int                   race_bank;
  int                   race_set;
  logic [ADDR_BITS-1:0] race_line;
  int                   ecc_bank;
  int                   ecc_set;
  int                   ecc_way;
  bit                   ecc_flip;

  task automatic read_counts(output counts_t counts);
    logic [31:0] status;
    reg_read(REG_ECC_CORR, counts.corrected);
    reg_read(REG_ECC_UNCORR, counts.uncorrectable);
    reg_read(REG_STATUS, status);
    reg_read(REG_RACE_WAIT, counts.race_waits);
    reg_read(REG_ACK_STRAY, counts.stray_acks);
    counts.ecc_error = status[1];
  endtask

  function automatic string counts_text(counts_t counts);
    return $sformatf("ECC_CORR %0d ECC_UNCORR %0d ecc_error %0d RACE_WAIT %0d ACK_STRAY %0d", counts.corrected,
                     counts.uncorrectable, counts.ecc_error, counts.race_waits, counts.stray_acks);
  endfunction

  function automatic counts_t expected_counts();
    counts_t counts;
    counts.corrected     = 32'(corrected_expected);
    counts.uncorrectable = 32'(model[0].uncorrectable_reads);
    counts.ecc_error     = model[0].uncorrectable_reads != 0;
    counts.race_waits    = 32'(race_wait_expected);
    counts.stray_acks    = 32'(stray_expected);
    return counts;
  endfunction

  // With no event in flight, once the snapshot has settled
  task automatic expect_counts(string what);
    counts_t counts;
    counts_t expected;
    fabric_cycles(SETTLE_CYCLES);
    read_counts(counts);
    expected = expected_counts();
    if (counts.race_waits > expected.race_waits &&
        counts.race_waits <= expected.race_waits + 32'(race_wait_doubtful)) begin
      expected.race_waits = counts.race_waits;
    end
    if (counts !== expected) begin
      fail($sformatf("%s: %s, expected %s", what, counts_text(counts), counts_text(expected)));
    end
  endtask

  // The bench's counts restart where the slice clears its counters
  function automatic void forget_counts(logic [2:0] mask);
    if (mask[0]) begin
      corrected_expected = 0;
      for (int m = 0; m < 2; m++) begin
        model[m].uncorrectable_reads = 0;
      end
    end
    if (mask[1]) begin
      race_wait_expected = 0;
      race_wait_doubtful = 0;
    end
    if (mask[2]) begin
      stray_expected = 0;
    end
  endfunction

  // Counts read after a case whose outcome is free, once judged
  function automatic void take_counts(counts_t counts);
    corrected_expected = int'(counts.corrected);
    for (int m = 0; m < 2; m++) begin
      model[m].uncorrectable_reads = int'(counts.uncorrectable);
    end
    race_wait_expected = int'(counts.race_waits);
    race_wait_doubtful = 0;
    stray_expected     = int'(counts.stray_acks);
  endfunction

  // Gives the fabric edge that ends the data phase
  task automatic write_clear(logic [31:0] data, output int data_end);
    reg_write(REG_CLEAR, data);
    data_end = fabric_cycle + 1;
  endtask

  task automatic wait_fabric_cycle(int target);
    while (fabric_cycle < target) begin
      fabric_edge();
    end
  endtask

  task automatic clear_and_expect(logic [31:0] data, string what);
    int data_end;
    write_clear(data, data_end);
    forget_counts(data[2:0]);
    wait_fabric_cycle(data_end + CLEAR_BOUND);
    expect_counts(what);
  endtask

  function automatic void send_stray_ack();
    int id;
    do begin
      id = rng.below(TRACKER_ENTRIES);
    end while (id_outstanding[id]);
    ack_queue.push_back('{id: 5'(id), due: cycle});
    stray_expected++;
  endfunction

  task automatic ecc_read();
    hint_and_wait(new_line(ecc_bank, ecc_set));
    if (ecc_flip) begin
      corrected_expected++;
    end
    ecc_flip = 1'b0;
  endtask

  task automatic prepare_event_sets();
    logic [ADDR_BITS-1:0] lines [WAYS];
    int                   broken_way;
    int                   bit_a;
    ack_hold  = 1'b1;
    race_bank = rng.below(BANKS);
    do begin
      race_set = rng.below(SETS);
    end while (model[0].occupancy(race_bank, race_set) != 0);
    fill_set(race_bank, race_set, lines);

    // Two flipped bits break a way for good, because the write-back keeps its raw bits
    ecc_bank = (race_bank + 1 + rng.below(BANKS - 1)) % BANKS;
    do begin
      ecc_set = rng.below(SETS);
    end while (model[0].occupancy(ecc_bank, ecc_set) != 0);
    ecc_way    = rng.below(WAYS);
    broken_way = (ecc_way + 1 + rng.below(WAYS - 1)) % WAYS;
    bit_a      = rng.below(CODE_BITS);
    ecc_flip   = 1'b0;
    set_inject(inject_word(ecc_bank, ecc_set, broken_way, bit_a, (bit_a + 1 + rng.below(CODE_BITS - 1)) % CODE_BITS));
    ecc_read();
    set_inject(32'h0);
    for (int m = 0; m < 2; m++) begin
      model[m].broken[ecc_bank][ecc_set][broken_way] = 1'b1;
    end
  endtask

  // One event or more on every counter: a race wait on a new victim of the
  // full set, two uncorrectable reads and a corrected one, and a stray
  // acknowledge. The single flip is written again by the second read.
  task automatic arm_events();
    int bit_a;
    int binv_base;
    release_all_acks();
    drain();
    binv_base = binvs_seen;
    send_update(6'(rng.below(64)), 1'b0, new_line(race_bank, race_set));
    wait_binvs(binv_base + 1);
    race_line = last_binv_addr;
    wait_quiet();
    void'(send_hint(race_line));
    bit_a = rng.below(CODE_BITS);
    set_inject(inject_word(ecc_bank, ecc_set, ecc_way, bit_a, bit_a));
    ecc_read();
    ecc_flip = 1'b1;
    ecc_read();
    ecc_flip = 1'b1;
    set_inject(32'h0);
    send_stray_ack();
    wait_quiet();
  endtask

  // Hints stream while CLEAR is written and CTRL is written to 0 and back to 1
  // right behind it. Gives the number of hints that saw target_en at 0.
  task automatic ctrl_pulse_behind_clear(logic [31:0] data, output int loose);
    logic [ADDR_BITS-1:0] spread [BANKS];
    int                   data_end;
    for (int b = 0; b < BANKS; b++) begin
      spread[b] = new_line(b, rng.below(SETS));
      send_update(6'(8 + b), 1'b0, spread[b]);
    end
    wait_quiet();
    settle_settings();
    target_loose = 1'b1;
    loose_llc    = 0;
    for (int k = 0; k < 128; k++) begin
      void'(send_hint(spread[k % BANKS]));
    end
    mesh_cycles(16);
    write_clear(data, data_end);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_quiet();
    target_loose = 1'b0;
    drain();
    wait_fabric_cycle(data_end + CLEAR_BOUND);
    forget_counts(data[2:0]);
    loose = loose_llc;
  endtask

  // An acknowledge sent soon may reach the tracker ahead of a hint's check
  function automatic bit ack_due_soon(logic [ADDR_BITS-1:0] addr);
    foreach (ack_queue[i]) begin
      if (id_line[ack_queue[i].id] == addr && ack_queue[i].due < cycle + ORDER_GUARD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Hints to lines with a live tracker entry, while traffic runs. Half the
  // tracker's waiting places at most, because a hint that finds them full
  // meets its check only after the acknowledge.
  task automatic hint_live_lines();
    logic [ADDR_BITS-1:0] addr;
    int                   waiting;
    while (hint_mode != TRAFFIC_OFF) begin
      mesh_cycles(8 + rng.below(16));
      waiting = 0;
      foreach (pending_stash[i]) begin
        waiting += pending_stash[i].need_acks > 0 ? 1 : 0;
      end
      if (waiting < WAITING_HINTS / 2 && live_line.first(addr)) begin
        repeat (rng.below(live_line.num())) begin
          void'(live_line.next(addr));
        end
        if (hint_allowed(addr) && !ack_due_soon(addr) && hint_queue.size() == 0) begin
          void'(send_hint(addr));
        end
      end
    end
  endtask

  // Mixed traffic with a clear of every group in its middle and one way
  // disabled, which the clear's transfer must keep. Hints taken more than
  // TRAFFIC_MARGIN mesh cycles before the write have met the tracker before
  // it, and those taken as long after the bound have met it after the clear.
  task automatic clear_in_traffic();
    logic [ADDR_BITS-1:0] lines [WAYS];
    logic [31:0]          value;
    int                   data_end;
    int                   counted_before;
    int                   counted_after;
    int                   lowest;
    int                   highest;
    for (int i = 0; i < 24; i++) begin
      fill_set(i % BANKS, rng.below(SETS), lines);
    end
    set_way_disable(WAYS'(1) << rng.below(WAYS));
    ack_delay = 4 * ACK_DELAY;
    traffic_on(70);
    fork
      hint_live_lines();
    join_none
    mesh_cycles(600 + rng.below(400));
    counted_before = race_wait_expected;
    mesh_cycles(TRAFFIC_MARGIN);
    write_clear(32'h7, data_end);
    wait_fabric_cycle(data_end + CLEAR_BOUND);
    mesh_cycles(TRAFFIC_MARGIN);
    counted_after = race_wait_expected + race_wait_doubtful;
    mesh_cycles(1000);
    traffic_off();
    drain();
    ack_delay = ACK_DELAY;
    if (binvs_seen == 0) begin
      fail("mixed traffic sent no back-invalidation");
    end
    lowest  = race_wait_expected > counted_after ? race_wait_expected - counted_after : 0;
    highest = race_wait_expected + race_wait_doubtful - counted_before;
    read_counter(REG_RACE_WAIT, value);
    $display("NOTE clear in traffic: RACE_WAIT %0d after the clear, %0d to %0d expected, %0d before", value, lowest,
             highest, counted_before);
    if (value < lowest || value > highest) begin
      fail($sformatf("RACE_WAIT is %0d after a clear in traffic, expected %0d to %0d", value, lowest, highest));
    end
    race_wait_expected = int'(value);
    race_wait_doubtful = 0;
    expect_counts("clear in traffic");
    set_way_disable('0);
  endtask

  // Events at each offset around a clear of every group. Each event is lost
  // or counted, never the count from before, and one uncorrectable and one
  // corrected codeword in one read go together with ecc_error. Per counter,
  // events are lost up to some offset and counted from the next on.
  task automatic clear_sweep(output int counted_from [3]);
    counts_t counts;
    bit      outcome [3][CLEAR_SWEEP];
    string   names [3];
    int      data_end;
    names = '{"ACK_STRAY", "RACE_WAIT", "ECC"};
    for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
      arm_events();
      expect_counts($sformatf("events armed for offset %0d", offset));
      fabric_edge();
      fork
        begin
          fabric_cycles(CLEAR_LEAD);
          write_clear(32'h7, data_end);
        end
        begin
          mesh_cycles(offset);
          send_stray_ack();
          void'(send_hint(race_line));
          void'(send_hint(new_line(ecc_bank, ecc_set)));
        end
      join
      wait_quiet();
      wait_fabric_cycle(data_end + CLEAR_BOUND);
      fabric_cycles(SETTLE_CYCLES);
      read_counts(counts);
      if (counts.stray_acks > 1 || counts.race_waits > 1 || counts.corrected > 1 || counts.uncorrectable > 1 ||
          counts.corrected != counts.uncorrectable || counts.ecc_error != (counts.uncorrectable != 0)) begin
        fail($sformatf("clear with one event per counter at offset %0d: %s", offset, counts_text(counts)));
      end
      outcome[0][offset] = counts.stray_acks != 0;
      outcome[1][offset] = counts.race_waits != 0;
      outcome[2][offset] = counts.uncorrectable != 0;
      take_counts(counts);
      ecc_flip = 1'b0;
    end
    for (int c = 0; c < 3; c++) begin
      counted_from[c] = -1;
      for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
        if (outcome[c][offset] && counted_from[c] < 0) begin
          counted_from[c] = offset;
        end
        if (!outcome[c][offset] && counted_from[c] >= 0) begin
          fail($sformatf("%s event at offset %0d lost after one at offset %0d was counted", names[c], offset,
                         counted_from[c]));
        end
      end
      if (counted_from[c] <= 0) begin
        fail($sformatf("%s events around a clear were %s", names[c], counted_from[c] < 0 ? "all lost" : "all counted"));
      end
    end
    $display("NOTE clear beside events: counted from mesh offset %0d (ACK_STRAY), %0d (RACE_WAIT), %0d (ECC)",
             counted_from[0], counted_from[1], counted_from[2]);
  endtask

  // Reads of one register right behind a clear of every group. Gives the
  // offset from the data phase of the first read that showed the clear.
  task automatic read_behind_clear(logic [7:0] addr, output int first_cleared);
    logic [31:0] previous;
    logic [31:0] cleared;
    logic [31:0] value;
    int          data_end;
    int          offset;
    reg_read(addr, previous);
    cleared = addr == REG_STATUS ? 32'h1 : 32'h0;
    fabric_cycles(rng.below(8));
    write_clear(32'h7, data_end);
    forget_counts(3'b111);
    first_cleared = -1;
    do begin
      reg_read(addr, value);
      offset = fabric_cycle - 1 - data_end;
      if (value === cleared && first_cleared < 0) begin
        first_cleared = offset;
      end
      if (value !== cleared && (value !== previous || offset >= CLEAR_BOUND)) begin
        fail($sformatf("read of %h %0d fabric cycles after a CLEAR data phase: %h, before it %h, cleared %h",
                       addr, offset, value, previous, cleared));
      end
    end while (offset < CLEAR_BOUND + 4);
  endtask

  task automatic test_clear();
    counts_t              counts;
    logic [31:0]          rdata;
    logic [7:0]           read_order [5];
    logic [2:0]           mask;
    logic [2:0]           other;
    logic [2:0]           order [7];
    int                   counted_from [3];
    int                   data_end;
    int                   loose;
    int                   first_cleared;
    int                   latest;
    int                   applied;
    int                   offset;
    int                   pick;
    bit                   error;

    start_up();
    ack_delay = ACK_DELAY;
    clear_in_traffic();
    prepare_event_sets();

    // Reads give 0, a word write takes no wait state
    arm_events();
    expect_counts("events armed");
    reg_expect(REG_CLEAR, 32'h0);
    clear_and_expect(32'h7, "CLEAR of every group");
    reg_expect(REG_CLEAR, 32'h0);

    // Each group alone, in pairs and together, with bits 31:3 set at random
    order = '{3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    for (int i = 6; i > 0; i--) begin
      pick        = rng.below(i + 1);
      mask        = order[i];
      order[i]    = order[pick];
      order[pick] = mask;
    end
    foreach (order[i]) begin
      arm_events();
      expect_counts($sformatf("events armed for mask %0d", order[i]));
      clear_and_expect({29'(rng.next()), order[i]}, $sformatf("CLEAR of mask %0d", order[i]));
    end

    // Bits 2:0 at zero clear nothing
    arm_events();
    expect_counts("events armed for empty masks");
    clear_and_expect(32'h0, "CLEAR of 0");
    clear_and_expect(32'hFFFF_FFF8, "CLEAR of bits 31:3 only");
    reg_expect(REG_CLEAR, 32'h0);

    // Such a write opens no transfer, so a CTRL write right behind it opens
    // one with its own value. One with a bit set opens one with the current
    // settings, and CTRL written behind it rides the next.
    release_all_acks();
    ctrl_pulse_behind_clear(32'hFFFF_FFF8, loose);
    if (loose == 0) begin
      fail("CTRL written to 0 and back to 1 behind an empty CLEAR: no hint saw target_en at 0");
    end
    ctrl_pulse_behind_clear(32'h4, loose);
    if (loose != 0) begin
      fail($sformatf("CTRL written to 0 and back to 1 behind a CLEAR: %0d hints saw target_en at 0", loose));
    end
    expect_counts("CTRL written behind CLEAR");

    // ERROR for other sizes and for addresses within the word, with no effect
    arm_events();
    expect_counts("events armed for ERROR accesses");
    access_expect(1'b1, REG_CLEAR, 32'h7, 3'd0, 1'b1);
    access_expect(1'b1, REG_CLEAR, 32'h7, 3'd1, 1'b1);
    access_expect(1'b1, REG_CLEAR, 32'h7, 3'd3, 1'b1);
    access_expect(1'b1, REG_CLEAR + 8'h1, 32'h7, 3'd2, 1'b1);
    access_expect(1'b1, REG_CLEAR + 8'h2, 32'h7, 3'd1, 1'b1);
    access_expect(1'b1, REG_CLEAR + 8'h3, 32'h7, 3'd0, 1'b1);
    access_expect(1'b0, REG_CLEAR, 32'h0, 3'd1, 1'b1);
    access_expect(1'b0, REG_CLEAR + 8'h2, 32'h0, 3'd2, 1'b1);
    fabric_cycles(CLEAR_BOUND);
    expect_counts("CLEAR accesses answered ERROR");

    // A clear in the cycle of an event
    clear_sweep(counted_from);

    // CLEAR while a transfer is open. A stray acknowledge just after that
    // transfer applies, as placed by the sweep, is cleared by the next one.
    arm_events();
    expect_counts("events armed for a CLEAR behind a settings write");
    fabric_edge();
    fork
      begin
        fabric_cycles(CLEAR_LEAD);
        reg_write(REG_CTRL, 32'(model[0].target_en));
        write_clear(32'h4, data_end);
      end
      begin
        mesh_cycles(counted_from[0] + 2);
        send_stray_ack();
      end
    join
    wait_fabric_cycle(data_end + CLEAR_BOUND);
    forget_counts(3'b100);
    send_stray_ack();
    expect_counts("CLEAR while a transfer was open");

    // Two writes before the next transfer, applied once. Events after them
    // stay through a later transfer.
    arm_events();
    expect_counts("events armed for two CLEAR writes");
    mask  = 3'(1) << rng.below(3);
    other = 3'(1) << ((int'($clog2(mask)) + 1 + rng.below(2)) % 3);
    reg_write(REG_CTRL, 32'(model[0].target_en));
    write_clear(32'(mask), data_end);
    write_clear(32'(other), data_end);
    forget_counts(mask | other);
    wait_fabric_cycle(data_end + CLEAR_BOUND);
    expect_counts($sformatf("CLEAR of %0d and of %0d behind a settings write", mask, other));
    send_stray_ack();
    void'(send_hint(race_line));
    ecc_read();
    wait_quiet();
    reg_write(REG_CTRL, 32'(model[0].target_en));
    fabric_cycles(CLEAR_BOUND);
    expect_counts("events after two CLEAR writes, then a settings transfer");

    // Read soon after the clear
    read_order = '{REG_ECC_CORR, REG_ECC_UNCORR, REG_STATUS, REG_RACE_WAIT, REG_ACK_STRAY};
    latest = 0;
    for (int trial = 0; trial < 10; trial++) begin
      arm_events();
      expect_counts("events armed for reads behind a clear");
      read_behind_clear(read_order[trial % 5], first_cleared);
      latest = first_cleared > latest ? first_cleared : latest;
    end
    $display("NOTE reads showed a clear at most %0d fabric cycles after its data phase, %0d allowed", latest,
             CLEAR_BOUND);
    expect_counts("reads behind a clear");

    // Fabric reset alone changes no counter. A write while it is held is
    // ignored, and a clear owed behind an open transfer is dropped.
    arm_events();
    expect_counts("events armed for a fabric reset");
    reg_write(REG_CTRL, 32'(model[0].target_en));
    write_clear(32'h7, data_end);
    fabric_edge();
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        fabric_cycles(2);
        reg_write(REG_CLEAR, 32'h7);
      end
    join
    fabric_cycles(CLEAR_BOUND);
    expect_counts("fabric reset with a clear owed");

    // A write in the first cycle after a fabric reset is applied
    mask = 3'(1 + rng.below(7));
    fork
      reset_at_random(1'b0, 1'b1);
      begin
        @(posedge rst_fabric_n);
        @(posedge clk_fabric);
        write_clear(32'(mask), data_end);
      end
    join
    forget_counts(mask);
    wait_fabric_cycle(data_end + CLEAR_BOUND);
    expect_counts($sformatf("CLEAR of %0d in the first cycle after a fabric reset", mask));

    // Fabric reset at six points of each cycle of a clear's transfer, which
    // clears every group or none
    applied = 0;
    for (int trial = 0; trial < 48; trial++) begin
      offset = trial / 6;
      arm_events();
      expect_counts($sformatf("events armed for a fabric reset %0d cycles after a CLEAR", offset));
      write_clear(32'h7, data_end);
      fabric_cycles(offset);
      @(posedge clk_fabric);
      reset_after(1'b0, 1'b1, 20 + (trial % 6) * 260);
      fabric_cycles(CLEAR_BOUND);
      fabric_cycles(SETTLE_CYCLES);
      read_counts(counts);
      if (counts == 0) begin
        applied++;
      end else if (counts !== expected_counts()) begin
        fail($sformatf("fabric reset %0d cycles after a CLEAR of every group: %s, from before %s", offset,
                       counts_text(counts), counts_text(expected_counts())));
      end
      take_counts(counts);
    end
    $display("NOTE fabric reset in a clear's transfer: applied %0d times in 48", applied);

    // Mesh reset alone, with a clear owed behind an open transfer. Accesses
    // get ERROR during it, the counters are cleared, and an event after it
    // stays through the next transfer. The first write after it may be refused.
    arm_events();
    expect_counts("events armed for a mesh reset");
    reg_write(REG_CTRL, 32'(model[0].target_en));
    write_clear(32'h7, data_end);
    fork
      reset_at_random(1'b1, 1'b0);
      begin
        fabric_cycles(4);
        reg_write(REG_CLEAR, 32'h7, 1'b1);
      end
      begin
        @(posedge rst_mesh_n);
        ahb_access(1'b1, REG_CLEAR, 32'h7, 3'd2, rdata, error);
        reg_expect(REG_CLEAR, 32'h0);
      end
    join
    wait_until_ready();
    expect_counts("after a mesh reset");
    send_stray_ack();
    wait_quiet();
    reg_write(REG_CTRL, 32'(model[0].target_en));
    fabric_cycles(CLEAR_BOUND);
    expect_counts("an event after a mesh reset, then a settings transfer");

    // A read during a mesh reset, then both resets with a clear owed when
    // they start and the first write after them, which may be refused
    fork
      reset_at_random(1'b1, 1'b0);
      begin
        fabric_cycles(4);
        access_expect(1'b0, REG_CLEAR, 32'h0, 3'd2, 1'b1);
      end
    join
    wait_until_ready();
    reg_write(REG_CTRL, 32'(model[0].target_en));
    write_clear(32'h7, data_end);
    fork
      reset_at_random(1'b1, 1'b1);
      begin
        @(posedge rst_fabric_n);
        @(posedge clk_fabric);
        ahb_access(1'b1, REG_CLEAR, 32'h7, 3'd2, rdata, error);
      end
    join
    wait_until_ready();
    expect_counts("after both resets");
    send_stray_ack();
    wait_quiet();
    reg_write(REG_CTRL, 32'(model[0].target_en));
    fabric_cycles(CLEAR_BOUND);
    expect_counts("an event after both resets, then a settings transfer");
    release_all_acks();
    ack_hold = 1'b0;
    drain();
  endtask

  // ===========================================================================
  // Test: credits
  // ===========================================================================
  task automatic test_credits();
    logic [ADDR_BITS-1:0] lines [WAYS];
    int                   most_in_flight;
    int                   set;
    bit                   fresh;

    start_up();
    ack_delay = 2;
    for (int i = 0; i < 16; i++) begin
      fill_set(BANKS / 2 + i % (BANKS / 2), rng.below(SETS), lines);
    end

    // Under back-pressure a hint may reach its bank queue long after it was
    // taken, so hints and updates use separate banks here.
    hint_banks   = 8'h0F;
    update_banks = 8'hF0;

    // Stash credits held back until the line buffer fills
    stash_hold = 1'b1;
    traffic_on(100);
    mesh_cycles(400);
    most_in_flight = pending_stash.size();
    if (br_hint_ready === 1'b1) begin
      fail("hint intake still ready with every stash credit held back");
    end
    $display("NOTE %0d hints in flight with stash credits held", most_in_flight);
    stash_hold = 1'b0;
    mesh_cycles(300);

    // Back-invalidation credits held back
    binv_hold = 1'b1;
    mesh_cycles(400);
    binv_hold = 1'b0;
    mesh_cycles(300);

    // Both at once, then acknowledges in bursts
    stash_hold = 1'b1;
    binv_hold  = 1'b1;
    mesh_cycles(300);
    stash_hold = 1'b0;
    binv_hold  = 1'b0;
    ack_delay  = 0;
    mesh_cycles(300);

    // Updates clustered on one bank
    update_mode = TRAFFIC_ONE_BANK;
    mesh_cycles(400);
    traffic_off();
    drain();

    // Hints and fills bunched on six sets of one bank, each bank in turn.
    // Most hints go to one set, so the bank queue fills with requests that
    // wait for it, and requests to the other sets pass them.
    for (int b = 0; b < BANKS; b++) begin
      bunch_bank = b;
      for (int k = 0; k < 6; k++) begin
        do begin
          set   = rng.below(SETS);
          fresh = 1'b1;
          for (int j = 0; j < k; j++) begin
            fresh = fresh && bunch_sets[j] != set;
          end
        end while (!fresh);
        bunch_sets[k] = set;
      end
      bunch_lines.delete();
      for (int i = 0; i < 4; i++) begin
        bunch_lines.push_back(new_line(b, bunch_sets[0]));
        send_update(6'(rng.below(64)), 1'b0, bunch_lines[i]);
      end
      wait_quiet(ORDER_GUARD + 6 * 4);
      traffic_on(100);
      hint_mode   = TRAFFIC_BUNCH;
      update_mode = TRAFFIC_BUNCH;
      mesh_cycles(300);
      traffic_off();
      drain();
    end

    // Line slots
    hint_banks   = '1;
    update_banks = '1;
    test_line_slots();

    // Credit loops against a slower mesh stop
    test_credit_loops();
  endtask

  // ===========================================================================
  // Credit loops
  // ===========================================================================
  task automatic loop_rate(string what, int count, int floor_pm);
    int rate_pm;
    rate_pm = count * 1000 / LOOP_WINDOW;
    $display("NOTE credit loop, %s: %0d.%03d a cycle, at least %0d.%03d", what, rate_pm / 1000,
             rate_pm % 1000, floor_pm / 1000, floor_pm % 1000);
    if (rate_pm < floor_pm) begin
      fail($sformatf("credit loop, %s: %0d.%03d a cycle, below %0d.%03d", what, rate_pm / 1000,
                     rate_pm % 1000, floor_pm / 1000, floor_pm % 1000));
    end
  endtask

  task automatic loop_part(string what, int cycles, int waited);
    if (waited >= 100) begin
      fail($sformatf("%s: no transfer within 100 cycles", what));
      return;
    end
    $display("NOTE slice part of the %s: %0d cycles, at most %0d", what, cycles, SLICE_PART_MAX);
    if (cycles < 0 || cycles > SLICE_PART_MAX) begin
      fail($sformatf("slice part of the %s is %0d cycles, more than %0d", what, cycles, SLICE_PART_MAX));
    end
  endtask

  // Stray acknowledges, one offered in every cycle
  task automatic stray_ack_rate(int distance, int floor_pm);
    int base;
    int count;
    mesh_stop_distances(1, 1, distance, 1);
    base = acks_sent;
    for (int i = 0; i < LOOP_WARM + LOOP_WINDOW + 64; i++) begin
      ack_queue.push_back('{id: 5'(i), due: cycle});
    end
    mesh_cycles(LOOP_WARM);
    count = acks_sent;
    mesh_cycles(LOOP_WINDOW);
    count = acks_sent - count;
    ack_queue.delete();
    mesh_cycles(2 * distance + 8);
    stray_expected += acks_sent - base;
    loop_rate($sformatf("acknowledges, each sent in the %0d%s cycle after its credit", distance,
                        distance == 2 ? "nd" : "th"), count, floor_pm);
  endtask

  // Each channel alone at full load, with the mesh stop answering in a
  // fixed cycle, then one transfer alone on each loop. Cycle n is the one
  // that starts at rising edge n, and a loop part runs from the cycle of
  // one transfer or pulse at the port to the cycle of the one that it
  // allows.
  task automatic test_credit_loops();
    int                   base;
    int                   count;
    int                   binv_base;
    int                   start;
    int                   waited;

    // Hints to random lines, stash credits in the 6th cycle after the stash
    mesh_stop_distances(MESH_STOP_LIMIT, 1, 1, 1);
    hint_percent = 100;
    hint_mode    = TRAFFIC_RANDOM;
    mesh_cycles(LOOP_WARM);
    base = hints_accepted;
    mesh_cycles(LOOP_WINDOW);
    count     = hints_accepted - base;
    hint_mode = TRAFFIC_OFF;
    drain();
    loop_rate("hints, each stash credit in the 6th cycle after its stash", count, FULL_RATE_PM);

    // Fills of new lines, each update in the 6th cycle after its credit
    mesh_stop_distances(1, MESH_STOP_LIMIT, 1, 1);
    ack_delay      = 2;
    update_percent = 100;
    update_mode    = TRAFFIC_FILL;
    mesh_cycles(LOOP_WARM);
    base = updates_sent;
    mesh_cycles(LOOP_WINDOW);
    count       = updates_sent - base;
    update_mode = TRAFFIC_OFF;
    drain();
    loop_rate("updates, each sent in the 6th cycle after its credit", count, FULL_RATE_PM);

    // Acknowledges of no live entry, counted in ACK_STRAY
    stray_ack_rate(ACK_FAST, FULL_RATE_PM);
    stray_ack_rate(MESH_STOP_LIMIT, HALF_RATE_PM);
    drain();

    // Only way 0 enabled and one line in each of 64 sets of every bank,
    // then fills of new lines into those sets, so that each fill
    // back-invalidates. Back-invalidation credits in the 6th cycle.
    set_way_disable(WAY0_ONLY);
    binv_ways.delete();
    for (int k = 0; k < 64; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        binv_ways.push_back(b * SETS + 4 * k + b % 4);
        send_update(6'(rng.below(64)), 1'b0, new_line(b, 4 * k + b % 4));
      end
    end
    drain();
    mesh_stop_distances(1, 1, 1, MESH_STOP_LIMIT);
    for (int i = 0; i < 2 * (LOOP_WARM + LOOP_WINDOW); i++) begin
      send_update(6'(rng.below(64)), 1'b0,
                  new_line(binv_ways[i % binv_ways.size()] / SETS, binv_ways[i % binv_ways.size()] % SETS));
    end
    mesh_cycles(LOOP_WARM);
    base = binvs_seen;
    mesh_cycles(LOOP_WINDOW);
    count = binvs_seen - base;
    update_queue.delete();
    drain();
    loop_rate("back-invalidations, each credit in the 6th cycle after its back-invalidation", count,
              HALF_RATE_PM);

    // Update at the port to its credit pulse
    mesh_stop_distances(1, 1, 1, 1);
    update_credit_at = -1;
    start            = cycle;
    send_update(6'(rng.below(64)), 1'b0, new_line(rng.below(BANKS), rng.below(SETS)));
    waited = 0;
    while ((update_credit_at < 0 || update_sent_at < start) && waited < 100) begin
      mesh_cycles(1);
      waited++;
    end
    loop_part("update loop, update at the port to its credit pulse", update_credit_at - update_sent_at,
              waited);
    drain();

    // Acknowledge at the port to its credit pulse
    ack_credit_at = -1;
    start         = cycle;
    ack_queue.push_back('{id: 5'(rng.below(TRACKER_ENTRIES)), due: cycle});
    stray_expected++;
    waited = 0;
    while ((ack_credit_at < 0 || ack_driven_at < start) && waited < 100) begin
      mesh_cycles(1);
      waited++;
    end
    loop_part("acknowledge loop, acknowledge at the port to its credit pulse", ack_credit_at - ack_driven_at,
              waited);
    drain();

    // Back-invalidation credit pulse to the back-invalidation waiting for it
    binv_hold = 1'b1;
    binv_base = binvs_seen;
    for (int i = 0; i <= BINV_CREDITS; i++) begin
      send_update(6'(rng.below(64)), 1'b0, new_line(binv_ways[i] / SETS, binv_ways[i] % SETS));
    end
    wait_binvs(binv_base + BINV_CREDITS);
    mesh_cycles(100);
    if (binvs_seen != binv_base + BINV_CREDITS) begin
      fail($sformatf("%0d back-invalidations with %0d credits", binvs_seen - binv_base, BINV_CREDITS));
    end
    binv_issued_at = -1;
    binv_release   = 1;
    waited         = 0;
    while (binv_issued_at < 0 && waited < 100) begin
      mesh_cycles(1);
      waited++;
    end
    loop_part("back-invalidation loop, credit pulse to the next back-invalidation",
              binv_issued_at - binv_credit_at, waited);
    binv_hold = 1'b0;
    drain();
    set_way_disable('0);

    // Stash credit pulse to the stash waiting for it
    stash_hold = 1'b1;
    base       = stashes_seen;
    for (int i = 0; i <= STASH_CREDITS; i++) begin
      void'(send_hint(new_line(i % BANKS, rng.below(SETS))));
    end
    wait_quiet(100);
    if (stashes_seen != base + STASH_CREDITS) begin
      fail($sformatf("%0d stashes with %0d stash credits", stashes_seen - base, STASH_CREDITS));
    end
    stash_issued_at = -1;
    stash_release   = 1;
    waited          = 0;
    while (stash_issued_at < 0 && waited < 100) begin
      mesh_cycles(1);
      waited++;
    end
    loop_part("stash loop, credit pulse to the next stash", stash_issued_at - stash_credit_at, waited);
    stash_hold = 1'b0;
    drain();
  endtask

  // ===========================================================================
  // Line slots
  // ===========================================================================
  // A tracker entry kept live with its acknowledge held, from a fill into a
  // full set
  task automatic hold_live_entry(output logic [ADDR_BITS-1:0] victim);
    logic [ADDR_BITS-1:0] lines [WAYS];
    int                   bank;
    int                   set;
    int                   binv_base;
    ack_hold = 1'b1;
    bank = rng.below(BANKS);
    do begin
      set = rng.below(SETS);
    end while (model[0].occupancy(bank, set) != 0);
    fill_set(bank, set, lines);
    binv_base = binvs_seen;
    send_update(6'(rng.below(64)), 1'b0, new_line(bank, set));
    wait_binvs(binv_base + 1);
    victim = last_binv_addr;
    mesh_cycles(ORDER_GUARD);
  endtask

  // Hints to the held line, one at a time, each into pair A of the line
  // buffer, until the tracker holds all it can
  task automatic fill_waiting_hints(logic [ADDR_BITS-1:0] victim);
    for (int i = 0; i < WAITING_HINTS; i++) begin
      void'(send_hint(victim));
      mesh_cycles(30);
    end
  endtask

  // Spend the slice's stash credits with their returns held, and fill the
  // egress's read stage, which then waits for a credit
  task automatic spend_stash_credits();
    int serial;
    int staged;
    stash_hold = 1'b1;
    for (int i = 0; i < STASH_CREDITS; i++) begin
      serial = send_hint(new_line(i % BANKS, rng.below(SETS)));
    end
    while (!seen(serial)) begin
      mesh_cycles(1);
    end
    for (int i = 0; i < READ_STAGE_HINTS; i++) begin
      staged = send_hint(new_line(i % BANKS, rng.below(SETS)));
    end
    mesh_cycles(ORDER_GUARD);
    if (stash_credits_slice != 0) begin
      fail($sformatf("slice holds %0d stash credits, expected none", stash_credits_slice));
    end
    if (seen(staged)) begin
      fail("stash issued with every stash credit spent");
    end
  endtask

  function automatic int slot_hints_pending(logic [ADDR_BITS-1:0] lines [$], int bank);
    int count;
    count = 0;
    foreach (pending_stash[i]) begin
      foreach (lines[j]) begin
        if (pending_stash[i].addr == lines[j] && (bank < 0 || line_bank(lines[j]) == bank)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic check_intake_stopped(int taken, int expected, string what);
    if (taken != expected) begin
      fail($sformatf("%s: the intake took %0d hints, expected %0d", what, taken, expected));
    end
    repeat (64) begin
      mesh_cycles(1);
      if (br_hint_ready !== 1'b0 || br_hint_valid !== 1'b1) begin
        fail($sformatf("%s: intake ready while it has no slot for the hint", what));
        break;
      end
    end
  endtask

  task automatic test_line_slots();
    logic [ADDR_BITS-1:0] victim;
    logic [ADDR_BITS-1:0] fillers [$];
    int                   base;
    int                   taken;
    int                   stuck;
    int                   room [BANKS];
    int                   bank;
    int                   serial;

    // Most slots in use: stash credits held back, the tracker's waiting
    // places full and hints to every bank in turn until no bank takes one
    hold_live_entry(victim);
    fill_waiting_hints(victim);
    spend_stash_credits();
    base = hints_accepted;
    for (int i = 0; i < SLOTS_HELD_MAX + 8; i++) begin
      void'(send_hint(new_line(i % BANKS, rng.below(SETS))));
    end
    mesh_cycles(200);
    taken = hints_accepted - base;
    $display("NOTE %0d line slots in use with stash credits held, %0d at most",
             WAITING_HINTS + taken - 1, SLOTS_HELD_MAX);
    check_intake_stopped(taken, SLOTS_HELD_MAX - WAITING_HINTS + 1, "stash credits held");

    // Restart when the credits come back, then when the acknowledge does
    stash_hold = 1'b0;
    mesh_cycles(100);
    if (hint_queue.size() != 0) begin
      fail("intake did not restart after the stash credits returned");
    end
    release_all_acks();
    ack_hold = 1'b0;
    drain();

    // Pair A full while the read goes to pair B. The waiting hints and the
    // fillers take pair A, because no read is due while the stash credits
    // are spent. The next hint to the held line finds pair A full and takes
    // pair B.
    hold_live_entry(victim);
    fill_waiting_hints(victim);
    spend_stash_credits();
    fillers.delete();
    for (int i = 0; i < PAIR_SLOTS - WAITING_HINTS; i++) begin
      fillers.push_back(new_line(i % BANKS, rng.below(SETS)));
      void'(send_hint(fillers[i]));
    end
    wait_quiet(100);
    if (slot_hints_pending(fillers, -1) != PAIR_SLOTS - WAITING_HINTS) begin
      fail("hint issued with every stash credit held");
    end
    serial = send_hint(victim);
    wait_quiet(50);

    // With the credits back, the fillers ahead of that hint leave, and it
    // stops at the tracker check, whose line buffer read goes to pair B in
    // every cycle. New hints then take pair A until it is full.
    stash_hold = 1'b0;
    mesh_cycles(400);
    stuck = slot_hints_pending(fillers, -1);
    for (int b = 0; b < BANKS; b++) begin
      room[b] = BANK_HINTS - 1 - slot_hints_pending(fillers, b);
    end
    base = hints_accepted;
    bank = 0;
    for (int i = 0; i < PAIR_SLOTS - WAITING_HINTS - stuck + 3; i++) begin
      while (room[bank] == 0 && i < PAIR_SLOTS - WAITING_HINTS - stuck) begin
        bank = (bank + 1) % BANKS;
      end
      room[bank] = room[bank] > 0 ? room[bank] - 1 : 0;
      void'(send_hint(new_line(bank, rng.below(SETS))));
      bank = (bank + 1) % BANKS;
    end
    mesh_cycles(200);
    taken = hints_accepted - base;
    $display("NOTE pair A full after %0d hints, %0d fillers held behind the waiting hint", taken - 1,
             stuck);
    check_intake_stopped(taken, PAIR_SLOTS - WAITING_HINTS - stuck + 1, "pair A full, pair B read");
    if (seen(serial)) begin
      fail("hint to the held line left before its acknowledge");
    end

    // The acknowledge frees the waiting places and the intake goes on
    release_all_acks();
    ack_hold = 1'b0;
    mesh_cycles(200);
    if (hint_queue.size() != 0) begin
      fail("intake did not restart after the acknowledge");
    end
    drain();
  endtask

  // ===========================================================================
  // Test: mixed traffic for a given slice number
  // ===========================================================================
  task automatic test_mixed();
    logic [ADDR_BITS-1:0] lines [WAYS];
    start_up();
    ack_delay = ACK_DELAY;
    for (int i = 0; i < 24; i++) begin
      fill_set(i % BANKS, rng.below(SETS), lines);
    end
    traffic_on(70);
    mesh_cycles(2000);
    traffic_off();
    drain();
    if (binvs_seen == 0) begin
      fail("mixed traffic sent no back-invalidation");
    end
  endtask

  // ===========================================================================
  // Test: four-state check after reset
  // ===========================================================================
  task automatic test_xcheck();
    start_up();
    traffic_on(50);
    mesh_cycles(200);
    traffic_off();
    drain();
  endtask

  // ===========================================================================
  // Counters at the end of every run
  // ===========================================================================
  task automatic check_counters();
    logic [31:0] value;
    read_counter(REG_ECC_UNCORR, value);
    if (value != model[0].uncorrectable_reads) begin
      fail($sformatf("ECC_UNCORR is %0d at the end, the model counts %0d", value,
                     model[0].uncorrectable_reads));
    end
    if (test_name != "ecc") begin
      reg_read(REG_ECC_CORR, value);
      if (value != corrected_expected) begin
        fail($sformatf("ECC_CORR is %0d at the end, expected %0d", value, corrected_expected));
      end
    end
    reg_read(REG_STATUS, value);
    if (value !== {30'h0, model[0].uncorrectable_reads != 0, 1'b1}) begin
      fail($sformatf("STATUS is %h at the end", value));
    end
    reg_read(REG_RACE_WAIT, value);
    if (value < race_wait_expected || value > race_wait_expected + race_wait_doubtful) begin
      fail($sformatf("RACE_WAIT is %0d at the end, expected %0d to %0d", value, race_wait_expected,
                     race_wait_expected + race_wait_doubtful));
    end
    reg_read(REG_ACK_STRAY, value);
    if (value != stray_expected) begin
      fail($sformatf("ACK_STRAY is %0d at the end, expected %0d", value, stray_expected));
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  task automatic watchdog(int limit_ns);
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    $finish;
  endtask

  initial begin
    real period_ns;
    int  limit_ns;

    // Run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    rng = new(longint'(seed));
    if (!$value$plusargs("slice=%d", slice_number)) begin
      slice_number = rng.below(64);
    end
    mesh_ps = int'(period_ns * 1000.0);
    do begin
      fabric_phase_ps = 20 + rng.below(FABRIC_PS - 40);
    end while ((fabric_phase_ps % mesh_ps) < 30 || (fabric_phase_ps % mesh_ps) > mesh_ps - 30);
    $display("NOTE test %s seed %0d slice %0d mesh %0d ps fabric phase %0d ps", test_name, seed,
             slice_number, mesh_ps, fabric_phase_ps);

    // Bench state
    trace = $test$plusargs("trace");
    for (int m = 0; m < 2; m++) begin
      model[m] = new();
      model[m].slice = 6'(slice_number);
      alive[m] = 1'b1;
    end
    cycle          = 0;
    errors         = 0;
    hint_mode      = TRAFFIC_OFF;
    update_mode    = TRAFFIC_OFF;
    hint_percent   = 0;
    update_percent = 0;
    ack_delay      = ACK_DELAY;
    measure_from   = -1;
    measure_to     = -1;
    txn_counter    = '0;
    hint_driving   = 1'b0;
    hint_banks     = '1;
    update_banks   = '1;
    stash_hold     = 1'b0;
    binv_hold      = 1'b0;
    mesh_stop_distances(1, 1, 1, 1);
    mesh_side_reset();

    // Inputs at rest
    clk_mesh       = 1'b0;
    clk_fabric     = 1'b0;
    rst_mesh_n     = 1'b1;
    rst_fabric_n   = 1'b1;
    br_hint_valid  = 1'b0;
    br_hint_header = '0;
    br_hint_line   = '0;
    mesh_upd_core  = '0;
    mesh_upd_op    = 1'b0;
    mesh_upd_addr  = '0;
    mesh_ack_id    = '0;
    ahb_hsel       = 1'b0;
    ahb_haddr      = '0;
    ahb_htrans     = 2'b00;
    ahb_hwrite     = 1'b0;
    ahb_hsize      = 3'd2;
    ahb_hwdata     = '0;
    strap_slice_id = 6'(slice_number);
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;

    // Power-on reset
    // The clocks rest low and the resets fall just after time zero, before
    // the clocks start, so that every register with an asynchronous reset
    // sees the edge and no clock edge comes before it, whatever value each
    // starts from.
    #1ps;
    rst_mesh_n     = 1'b0;
    rst_fabric_n   = 1'b0;

    case (test_name)
      "workload": limit_ns = 60000;
      "resets":   limit_ns = 60000;
      "ecc":      limit_ns = 80000;
      "clear":    limit_ns = 150000;
      "credits":  limit_ns = 40000;
      default:    limit_ns = 25000;
    endcase
    fork
      mesh_clock();
      fabric_clock();
      watchdog(limit_ns);
    join_none

    case (test_name)
      "workload": test_workload();
      "spread":   test_spread();
      "latency":  test_latency();
      "race":     test_race();
      "overflow": test_overflow();
      "ecc":      test_ecc();
      "resets":   test_resets();
      "regs":     test_regs();
      "clear":    test_clear();
      "credits":  test_credits();
      "mixed":    test_mixed();
      "xcheck":   test_xcheck();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    // Closing checks
    check_all_tracked();
    check_taken_in_reset();
    if (rst_mesh_n === 1'b1 && ready_seen) begin
      check_counters();
    end
    if (!alive[0] && !alive[1]) begin
      fail("no reference model agrees with the design");
    end
    $display("NOTE %0d hints, %0d updates, %0d stashes, %0d back-invalidations, %0d cycles",
             hints_accepted, updates_sent, stashes_seen, binvs_seen, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
