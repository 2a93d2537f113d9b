// ===========================================================================
// filter_part.sv : hardened partition with two filter banks
// ===========================================================================
module filter_part
  import whitney_pkg::*;
(
  input  logic                         clk_mesh,
  input  logic                         rst_mesh_n,

  // Hint requests
  input  logic                         req_hint_valid,
  input  logic                         req_hint_bank,
  input  logic [SET_BITS-1:0]          req_hint_set,
  input  logic [TAG_BITS-1:0]          req_hint_tag,
  input  logic [SLOT_BITS-1:0]         req_hint_slot,
  input  logic [TXN_BITS-1:0]          req_hint_txn,

  // Update requests
  input  logic                         req_upd_valid,
  input  logic                         req_upd_bank,
  input  logic                         req_upd_op,
  input  logic [5:0]                   req_upd_core,
  input  logic [SET_BITS-1:0]          req_upd_set,
  input  logic [TAG_BITS-1:0]          req_upd_tag,
  input  logic [TRACKER_ID_BITS-1:0]   req_upd_id,

  // Credits and hint results
  output logic [1:0]                   rsp_credit,
  output logic [1:0]                   rsp_valid,
  output logic [2*SLOT_BITS-1:0]       rsp_slot,
  output logic [2*TXN_BITS-1:0]        rsp_txn,
  output logic [2*SET_BITS-1:0]        rsp_set,
  output logic [2*TAG_BITS-1:0]        rsp_tag,
  output logic [1:0]                   rsp_llc,
  output logic [2*6-1:0]               rsp_target,

  // Fill outcomes
  output logic [1:0]                   evict_valid,
  output logic [1:0]                   evict_victim,
  output logic [2*TRACKER_ID_BITS-1:0] evict_id,
  output logic [2*SET_BITS-1:0]        evict_set,
  output logic [2*TAG_BITS-1:0]        evict_tag,
  output logic [2*16-1:0]              evict_sharers,
  output logic [2*6-1:0]               evict_owner,

  // Settings
  input  logic [WAYS-1:0]              cfg_way_disable,
  input  logic [1:0]                   cfg_inject_en,
  input  logic [SET_BITS-1:0]          cfg_inject_set,
  input  logic [WAY_BITS-1:0]          cfg_inject_way,
  input  logic [5:0]                   cfg_inject_bit_a,
  input  logic [5:0]                   cfg_inject_bit_b,

  // Events
  output logic [2*4-1:0]               evt_ecc_corr,
  output logic [2*4-1:0]               evt_ecc_uncorr,
  output logic                         evt_ready,

  // Scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out
);

  // ------------------------------------------------------------------------
  // Reset register
  // ------------------------------------------------------------------------
  logic rst_n;

  always_ff @(posedge clk_mesh) begin
    rst_n <= rst_mesh_n;
  end

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  logic                       hint_valid;
  logic                       hint_bank;
  logic [SET_BITS-1:0]        hint_set;
  logic [TAG_BITS-1:0]        hint_tag;
  logic [SLOT_BITS-1:0]       hint_slot;
  logic [TXN_BITS-1:0]        hint_txn;
  logic                       upd_valid;
  logic                       upd_bank;
  logic                       upd_op;
  logic [5:0]                 upd_core;
  logic [SET_BITS-1:0]        upd_set;
  logic [TAG_BITS-1:0]        upd_tag;
  logic [TRACKER_ID_BITS-1:0] upd_id;

  always_ff @(posedge clk_mesh) begin
    if (!rst_n) begin
      hint_valid <= 1'b0;
      upd_valid  <= 1'b0;
    end else begin
      hint_valid <= req_hint_valid;
      upd_valid  <= req_upd_valid;
    end
  end

  // The payload loads every cycle and only the registered valid qualifies
  // it. An enable here would put a mux behind every pin and leave no room
  // for the hold buffers that the short pin-to-register paths need.
  always_ff @(posedge clk_mesh) begin
    hint_bank <= req_hint_bank;
    hint_set  <= req_hint_set;
    hint_tag  <= req_hint_tag;
    hint_slot <= req_hint_slot;
    hint_txn  <= req_hint_txn;
  end

  always_ff @(posedge clk_mesh) begin
    upd_bank <= req_upd_bank;
    upd_op   <= req_upd_op;
    upd_core <= req_upd_core;
    upd_set  <= req_upd_set;
    upd_tag  <= req_upd_tag;
    upd_id   <= req_upd_id;
  end

  // ------------------------------------------------------------------------
  // Settings register
  // ------------------------------------------------------------------------
  logic [WAYS-1:0]     way_disable;
  logic [1:0]          inject_en;
  logic [SET_BITS-1:0] inject_set;
  logic [WAY_BITS-1:0] inject_way;
  logic [5:0]          inject_bit_a;
  logic [5:0]          inject_bit_b;

  always_ff @(posedge clk_mesh) begin
    if (!rst_n) begin
      way_disable  <= '0;
      inject_en    <= '0;
      inject_set   <= '0;
      inject_way   <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
    end else begin
      way_disable  <= cfg_way_disable;
      inject_en    <= cfg_inject_en;
      inject_set   <= cfg_inject_set;
      inject_way   <= cfg_inject_way;
      inject_bit_a <= cfg_inject_bit_a;
      inject_bit_b <= cfg_inject_bit_b;
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  logic [1:0] sweep_done;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    filter_bank u_bank (
      .clk           (clk_mesh),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .hint_valid    (hint_valid && hint_bank == 1'(bank)),
      .hint_set      (hint_set),
      .hint_tag      (hint_tag),
      .hint_slot     (hint_slot),
      .hint_txn      (hint_txn),
      .upd_valid     (upd_valid && upd_bank == 1'(bank)),
      .upd_op        (upd_op),
      .upd_core      (upd_core),
      .upd_set       (upd_set),
      .upd_tag       (upd_tag),
      .upd_id        (upd_id),
      .way_disable   (way_disable),
      .inject_en     (inject_en[bank]),
      .inject_set    (inject_set),
      .inject_way    (inject_way),
      .inject_bit_a  (inject_bit_a),
      .inject_bit_b  (inject_bit_b),
      .rsp_credit    (rsp_credit[bank]),
      .rsp_valid     (rsp_valid[bank]),
      .rsp_slot      (rsp_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .rsp_txn       (rsp_txn[bank*TXN_BITS +: TXN_BITS]),
      .rsp_set       (rsp_set[bank*SET_BITS +: SET_BITS]),
      .rsp_tag       (rsp_tag[bank*TAG_BITS +: TAG_BITS]),
      .rsp_llc       (rsp_llc[bank]),
      .rsp_target    (rsp_target[bank*6 +: 6]),
      .evict_valid   (evict_valid[bank]),
      .evict_victim  (evict_victim[bank]),
      .evict_id      (evict_id[bank*TRACKER_ID_BITS +: TRACKER_ID_BITS]),
      .evict_set     (evict_set[bank*SET_BITS +: SET_BITS]),
      .evict_tag     (evict_tag[bank*TAG_BITS +: TAG_BITS]),
      .evict_sharers (evict_sharers[bank*16 +: 16]),
      .evict_owner   (evict_owner[bank*6 +: 6]),
      .ecc_corr      (evt_ecc_corr[bank*4 +: 4]),
      .ecc_uncorr    (evt_ecc_uncorr[bank*4 +: 4]),
      .sweep_done    (sweep_done[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Ready and scan
  // ------------------------------------------------------------------------
  always_ff @(posedge clk_mesh) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= &sweep_done;
    end
  end

  // Chains are stitched in the layout, so the RTL leaves them open
  logic unused_scan;

  assign unused_scan = ^{scan_mode, scan_in};
  assign scan_out    = '0;

endmodule
