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

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CTRL       = 8'h04;
  localparam logic [7:0] REG_WAYDIS     = 8'h08;
  localparam logic [7:0] REG_INJECT     = 8'h0C;
  localparam logic [7:0] REG_STATUS     = 8'h10;
  localparam logic [7:0] REG_ECC_CORR   = 8'h14;
  localparam logic [7:0] REG_ECC_UNCORR = 8'h18;
  localparam logic [7:0] REG_RACE_WAIT  = 8'h1C;
  localparam logic [7:0] REG_ACK_STRAY  = 8'h20;
  localparam logic [31:0] ID_VALUE      = {8'h57, 8'h53, 8'(WAYS), 8'h01};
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
  // The design's own assertions judge it from its first reset on. Before
  // that its registers hold their power-up values, and the partitions'
  // registered reset is one of them, so the assertions stay off until both
  // resets have been held for their minimum length.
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
  task automatic mesh_side_reset();
    quiet_until         = cycle + 3;
    update_driving      = 1'b0;
    update_credits      = 0;
    update_pulses       = 0;
    ack_credits         = 0;
    ack_pulses          = 0;
    stash_credits_slice = STASH_CREDITS;
    binv_credits_slice  = BINV_CREDITS;
    stash_returns       = 0;
    binv_returns        = 0;
    ready_seen          = 1'b0;
    race_wait_expected  = 0;
    race_wait_doubtful  = 0;
    stray_expected      = 0;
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

    // A live tracker entry sends the hint to the LLC after its acknowledge
    expect_item.need_acks = 0;
    if (live_line.exists(addr)) begin
      expect_item.llc_a     = 1'b1;
      expect_item.target_a  = '0;
      expect_item.llc_b     = 1'b1;
      expect_item.target_b  = '0;
      expect_item.need_acks = live_line[addr] + (acks_line.exists(addr) ? acks_line[addr] : 0);
      race_wait_expected++;
    end else if (acks_line.exists(addr) && line_clear_at.exists(addr) && cycle < line_clear_at[addr]) begin
      race_wait_doubtful++;
    end
    if (target_loose) begin
      loose_serial[expect_item.serial] = 1'b1;
    end
    pending_stash.push_back(expect_item);
    if (trace) begin
      $display("TRACE %0d hint line %h txn %h expect %0d:%0d %0d:%0d waits %0d", cycle, addr,
               expect_item.txn, expect_item.llc_a, expect_item.target_a, expect_item.llc_b,
               expect_item.target_b, expect_item.need_acks);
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
    stash_seen_at[item.serial] = cycle;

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
    if (binv_credits_slice == 0) begin
      fail("back-invalidation sent without a credit");
    end else begin
      binv_credits_slice--;
    end
    binv_returns++;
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
    // older entry of the line goes to the LLC, and may be passed.
    foreach (pending_stash[i]) begin
      if (pending_stash[i].addr == addr && pending_stash[i].seq < item.seq &&
          pending_stash[i].need_acks == 0) begin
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
    have   = 1'b0;
    wanted = update_queue.size() > 0 ||
             (update_mode != TRAFFIC_OFF && rng.chance(update_percent));
    if (wanted && update_credits == 0) begin
      update_stalls++;
    end
    if (wanted && update_credits > 0) begin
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
    if (ack_credits > 0) begin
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
    mesh_ack_valid <= 1'b1;
    mesh_ack_id    <= 5'(id);
    if (id_outstanding[id]) begin
      id_outstanding[id] = 1'b0;
      ack_sent_at[id]    = cycle;
      acks_line[id_line[id]] = acks_line.exists(id_line[id]) ? acks_line[id_line[id]] + 1 : 1;
      line_clear_at[id_line[id]] = cycle + ORDER_GUARD;
      live_line_release(id_line[id]);
    end
    if (id == trigger_ack_id) begin
      trigger_ack_id = -1;
      hint_queue.push_front('{addr: trigger_hint_addr, data: rng.line(), serial: trigger_hint_serial});
    end
  endtask

  task automatic drive_credit_returns();
    if (!stash_hold && stash_returns > 0) begin
      stash_returns--;
      stash_credits_slice++;
      mesh_stash_credit <= 1'b1;
    end else begin
      mesh_stash_credit <= 1'b0;
    end
    if (!binv_hold && binv_returns > 0) begin
      binv_returns--;
      binv_credits_slice++;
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
          fail($sformatf("mesh output high during mesh reset: ready %b stash %b binv %b upd_credit %b ack_credit %b",
                         br_hint_ready, mesh_stash_valid, mesh_binv_valid, mesh_upd_credit,
                         mesh_ack_credit));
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

  task automatic start_up();
    rst_mesh_n   = 1'b0;
    rst_fabric_n = 1'b0;
    #(20 * FABRIC_PS * 1ps);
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
  // Test: workload
  // ===========================================================================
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

    // The same with up to three stashes queued ahead of the held one, and
    // acknowledges held so that each round takes another tracker entry. With
    // more ahead, the held hint can meet its race check only after the
    // entry is written, and then waits and goes to the LLC.
    ack_hold = 1'b1;
    for (int round = 0; round < 8; round++) begin
      bank   = rng.below(BANKS);
      set    = rng.below(SETS);
      victim = new_line(bank, set);
      send_update(6'(rng.below(64)), 1'b0, victim);
      wait_quiet();
      stash_hold = 1'b1;
      for (int i = 0; i < STASH_CREDITS + round % 4; i++) begin
        void'(send_hint(new_line((bank + 1 + i % (BANKS - 1)) % BANKS, rng.below(SETS))));
      end
      held_hint = send_hint(victim);
      wait_quiet();
      binv_base = binvs_seen;
      send_update(6'(rng.below(64)), 1'b0, new_line(bank, set));
      mesh_cycles(200);
      if (binvs_seen != binv_base) begin
        fail($sformatf("back-invalidation left ahead of an older stash of its line, %0d stashes ahead",
                       round % 4));
      end
      stash_hold = 1'b0;
      wait_binvs(binv_base + 1);
      wait_quiet();
      if (!seen(held_hint)) begin
        fail("held stash missing after the credits returned");
      end
    end
    release_all_acks();
    ack_hold = 1'b0;
    drain();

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
  // samples the outputs clearly before or after the reset.
  task automatic reset_at_random(bit mesh, bit fabric);
    int delay_ps;
    int phase_ps;
    @(posedge clk_fabric);
    delay_ps = rng.below(FABRIC_PS - 80) + 20;
    phase_ps = (int'($realtime * 1000.0) + delay_ps - (mesh_ps - mesh_ps / 2)) % mesh_ps;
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

    start_up();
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
    access_expect(1'b0, 8'h24, 32'h0, 3'd2, 1'b1);
    access_expect(1'b0, 8'h80, 32'h0, 3'd2, 1'b1);
    access_expect(1'b0, 8'hFC, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, REG_ID, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, REG_STATUS, 32'h0, 3'd2, 1'b1);
    access_expect(1'b1, REG_ECC_CORR, 32'h5, 3'd2, 1'b1);
    access_expect(1'b1, REG_ECC_UNCORR, 32'h5, 3'd2, 1'b1);
    access_expect(1'b1, REG_RACE_WAIT, 32'h5, 3'd2, 1'b1);
    access_expect(1'b1, REG_ACK_STRAY, 32'h5, 3'd2, 1'b1);

    access_expect(1'b1, 8'h24, 32'hFFFF_FFFF, 3'd2, 1'b1);
    access_expect(1'b1, 8'h80, 32'hFFFF_FFFF, 3'd2, 1'b1);
    access_expect(1'b1, 8'hFC, 32'hFFFF_FFFF, 3'd2, 1'b1);
    access_expect(1'b1, REG_WAYDIS, 32'h0000_0001, 3'd1, 1'b1);
    access_expect(1'b0, REG_WAYDIS, 32'h0, 3'd0, 1'b1);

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
      if (value != 0) begin
        fail($sformatf("ECC_CORR is %0d at the end of a run without injection", value));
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
      "credits":  test_credits();
      "mixed":    test_mixed();
      "xcheck":   test_xcheck();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    // Closing checks
    check_all_tracked();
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
