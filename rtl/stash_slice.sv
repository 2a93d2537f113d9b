// ===========================================================================
// stash_slice.sv : stash target selector slice, top level
// ===========================================================================
module stash_slice
  import whitney_pkg::*;
(
  // Clocks and resets
  input  logic                       clk_mesh,
  input  logic                       clk_fabric,
  input  logic                       rst_mesh_n,
  input  logic                       rst_fabric_n,

  // Hint intake, west edge
  input  logic                       br_hint_valid,
  output logic                       br_hint_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                br_hint_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0]       br_hint_line,

  // Filter updates in, east edge
  input  logic                       mesh_upd_valid,
  input  logic [5:0]                 mesh_upd_core,
  input  logic                       mesh_upd_op,
  input  logic [ADDR_BITS-1:0]       mesh_upd_addr,
  output logic                       mesh_upd_credit,

  // Back-invalidations out, east edge
  output logic                       mesh_binv_valid,
  output logic [ADDR_BITS-1:0]       mesh_binv_addr,
  output logic [15:0]                mesh_binv_sharers,
  output logic [5:0]                 mesh_binv_owner,
  output logic [TRACKER_ID_BITS-1:0] mesh_binv_id,
  input  logic                       mesh_binv_credit,

  // Acknowledges in, east edge
  input  logic                       mesh_ack_valid,
  input  logic [TRACKER_ID_BITS-1:0] mesh_ack_id,
  output logic                       mesh_ack_credit,

  // Stash requests out, east edge
  output logic                       mesh_stash_valid,
  output logic [5:0]                 mesh_stash_target,
  output logic                       mesh_stash_llc,
  output logic [ADDR_BITS-1:0]       mesh_stash_addr,
  output logic [TXN_BITS-1:0]        mesh_stash_txn,
  output logic [LINE_BITS-1:0]       mesh_stash_data,
  input  logic                       mesh_stash_credit,

  // AHB-Lite slave, south edge
  input  logic                       ahb_hsel,
  input  logic [7:0]                 ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  // Static and scan, south edge
  input  logic [5:0]                 strap_slice_id,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]                 scan_out
);

  localparam int LINE_ID_BITS = 3 + SET_BITS + TAG_BITS;
  localparam int EGRESS_DEPTH = 4;

  // ==========================================================================
  // Resets and ready
  // ==========================================================================

  logic rst_mesh_sync_n;
  logic rst_fabric_sync_n;
  logic rst_part_n;
  logic [PARTS-1:0] part_ready;
  logic [PARTS-1:0] part_ready_q;
  logic settings_valid;
  logic slice_ready;

  reset_sync u_rst_mesh (
    .clk       (clk_mesh),
    .rst_in_n  (rst_mesh_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_mesh_sync_n)
  );

  reset_sync u_rst_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fabric_sync_n)
  );

  always_ff @(posedge clk_mesh) begin
    rst_part_n <= rst_mesh_sync_n;
  end

  // Ready once every bank has swept and the settings have arrived
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_sync_n) begin
      part_ready_q <= '0;
      slice_ready  <= 1'b0;
    end else begin
      part_ready_q <= part_ready;
      slice_ready  <= slice_ready || ((&part_ready_q) && settings_valid);
    end
  end

  // ==========================================================================
  // Settings and counter events
  // ==========================================================================

  logic                 cfg_target_en;
  logic [WAYS-1:0]      cfg_way_disable;
  logic                 cfg_inject_en;
  logic [2:0]           cfg_inject_bank;
  logic [7:0]           cfg_inject_set;
  logic [3:0]           cfg_inject_way;
  logic [5:0]           cfg_inject_bit_a;
  logic [5:0]           cfg_inject_bit_b;
  logic                 target_en;
  logic [WAYS-1:0]      part_way_disable;
  logic [BANKS-1:0]     part_inject_en;
  logic [7:0]           part_inject_set;
  logic [3:0]           part_inject_way;
  logic [5:0]           part_inject_bit_a;
  logic [5:0]           part_inject_bit_b;
  logic [BANKS*4-1:0]   ecc_corr;
  logic [BANKS*4-1:0]   ecc_uncorr;
  logic [BANKS*4-1:0]   ecc_corr_q;
  logic [BANKS*4-1:0]   ecc_uncorr_q;
  logic [7:0]           ecc_corr_sum;
  logic [7:0]           ecc_uncorr_sum;
  logic [7:0]           evt_ecc_corr;
  logic [7:0]           evt_ecc_uncorr;
  logic                 evt_race_wait;
  logic                 evt_ack_stray;

  ahb_regs u_regs (
    .clk_fabric       (clk_fabric),
    .rst_fabric_n     (rst_fabric_sync_n),
    .clk_mesh         (clk_mesh),
    .rst_mesh_n       (rst_mesh_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .settings_valid   (settings_valid),
    .cfg_target_en    (cfg_target_en),
    .cfg_way_disable  (cfg_way_disable),
    .cfg_inject_en    (cfg_inject_en),
    .cfg_inject_bank  (cfg_inject_bank),
    .cfg_inject_set   (cfg_inject_set),
    .cfg_inject_way   (cfg_inject_way),
    .cfg_inject_bit_a (cfg_inject_bit_a),
    .cfg_inject_bit_b (cfg_inject_bit_b),
    .mesh_ready       (slice_ready),
    .evt_ecc_corr     (evt_ecc_corr),
    .evt_ecc_uncorr   (evt_ecc_uncorr),
    .evt_race_wait    (evt_race_wait),
    .evt_ack_stray    (evt_ack_stray)
  );

  // Settings registered ahead of the partitions
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_sync_n) begin
      target_en         <= 1'b1;
      part_way_disable  <= '0;
      part_inject_en    <= '0;
      part_inject_set   <= '0;
      part_inject_way   <= '0;
      part_inject_bit_a <= '0;
      part_inject_bit_b <= '0;
    end else begin
      target_en         <= cfg_target_en;
      part_way_disable  <= cfg_way_disable;
      part_inject_set   <= cfg_inject_set;
      part_inject_way   <= cfg_inject_way;
      part_inject_bit_a <= cfg_inject_bit_a;
      part_inject_bit_b <= cfg_inject_bit_b;
      for (int b = 0; b < BANKS; b++) begin
        part_inject_en[b] <= cfg_inject_en && (cfg_inject_bank == 3'(b));
      end
    end
  end

  // Error counts, registered and summed over the banks
  always_comb begin
    ecc_corr_sum   = '0;
    ecc_uncorr_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      ecc_corr_sum   = ecc_corr_sum + 8'(ecc_corr_q[b*4 +: 4]);
      ecc_uncorr_sum = ecc_uncorr_sum + 8'(ecc_uncorr_q[b*4 +: 4]);
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_sync_n) begin
      ecc_corr_q     <= '0;
      ecc_uncorr_q   <= '0;
      evt_ecc_corr   <= '0;
      evt_ecc_uncorr <= '0;
    end else begin
      ecc_corr_q     <= ecc_corr;
      ecc_uncorr_q   <= ecc_uncorr;
      evt_ecc_corr   <= ecc_corr_sum;
      evt_ecc_uncorr <= ecc_uncorr_sum;
    end
  end

  // ==========================================================================
  // Hint intake and line buffer
  // ==========================================================================

  logic [BANKS-1:0]     bank_open;
  logic                 read_en;
  logic [SLOT_BITS-1:0] read_slot;
  logic [LINE_BITS-1:0] read_line;
  logic                 slot_free;
  logic [SLOT_BITS-1:0] slot_free_id;
  logic                 hint_go;
  logic [2:0]           hint_bank;
  logic [SET_BITS-1:0]  hint_set;
  logic [TAG_BITS-1:0]  hint_tag;
  logic [TXN_BITS-1:0]  hint_txn;
  logic [SLOT_BITS-1:0] hint_slot;
  logic [LINE_BITS-1:0] hint_line;

  hint_intake u_hint_intake (
    .clk            (clk_mesh),
    .rst_n          (rst_mesh_sync_n),
    .scan_en        (scan_en),
    .slice_ready    (slice_ready),
    .br_hint_valid  (br_hint_valid),
    .br_hint_ready  (br_hint_ready),
    .br_hint_header (br_hint_header[51:0]),
    .br_hint_line   (br_hint_line),
    .bank_open      (bank_open),
    .read_en        (read_en),
    .read_pair      (read_slot[6]),
    .slot_free      (slot_free),
    .slot_free_id   (slot_free_id),
    .hint_go        (hint_go),
    .hint_bank      (hint_bank),
    .hint_set       (hint_set),
    .hint_tag       (hint_tag),
    .hint_txn       (hint_txn),
    .hint_slot      (hint_slot),
    .hint_line      (hint_line)
  );

  line_buffer u_line_buffer (
    .clk     (clk_mesh),
    .rst_n   (rst_mesh_sync_n),
    .wr_en   (hint_go),
    .wr_slot (hint_slot),
    .wr_line (hint_line),
    .rd_en   (read_en),
    .rd_slot (read_slot),
    .rd_line (read_line)
  );

  // ==========================================================================
  // Update and acknowledge intake
  // ==========================================================================

  logic                       update_valid;
  logic                       update_op;
  logic [5:0]                 update_core;
  logic [2:0]                 update_bank;
  logic [SET_BITS-1:0]        update_set;
  logic [TAG_BITS-1:0]        update_tag;
  logic                       update_take;
  logic                       ack_valid;
  logic [TRACKER_ID_BITS-1:0] ack_id;

  update_intake u_update_intake (
    .clk             (clk_mesh),
    .rst_n           (rst_mesh_sync_n),
    .slice_ready     (slice_ready),
    .mesh_upd_valid  (mesh_upd_valid),
    .mesh_upd_core   (mesh_upd_core),
    .mesh_upd_op     (mesh_upd_op),
    .mesh_upd_addr   (mesh_upd_addr),
    .mesh_upd_credit (mesh_upd_credit),
    .update_valid    (update_valid),
    .update_op       (update_op),
    .update_core     (update_core),
    .update_bank     (update_bank),
    .update_set      (update_set),
    .update_tag      (update_tag),
    .update_take     (update_take)
  );

  ack_intake u_ack_intake (
    .clk             (clk_mesh),
    .rst_n           (rst_mesh_sync_n),
    .slice_ready     (slice_ready),
    .mesh_ack_valid  (mesh_ack_valid),
    .mesh_ack_id     (mesh_ack_id),
    .mesh_ack_credit (mesh_ack_credit),
    .ack_valid       (ack_valid),
    .ack_id          (ack_id)
  );

  // ==========================================================================
  // Bank routing and partitions
  // ==========================================================================

  logic                       pool_valid;
  logic [TRACKER_ID_BITS-1:0] pool_id;
  logic                       pool_reserve;
  logic [PARTS-1:0]           req_hint_valid;
  logic                       req_hint_bank;
  logic [SET_BITS-1:0]        req_hint_set;
  logic [TAG_BITS-1:0]        req_hint_tag;
  logic [SLOT_BITS-1:0]       req_hint_slot;
  logic [TXN_BITS-1:0]        req_hint_txn;
  logic [PARTS-1:0]           req_upd_valid;
  logic                       req_upd_bank;
  logic                       req_upd_op;
  logic [5:0]                 req_upd_core;
  logic [SET_BITS-1:0]        req_upd_set;
  logic [TAG_BITS-1:0]        req_upd_tag;
  logic [TRACKER_ID_BITS-1:0] req_upd_id;
  logic [BANKS-1:0]           rsp_credit;
  logic [BANKS-1:0]           rsp_valid;
  logic [BANKS*7-1:0]         rsp_slot;
  logic [BANKS*12-1:0]        rsp_txn;
  logic [BANKS*8-1:0]         rsp_set;
  logic [BANKS*23-1:0]        rsp_tag;
  logic [BANKS-1:0]           rsp_llc;
  logic [BANKS*6-1:0]         rsp_target;
  logic [BANKS-1:0]           evict_valid;
  logic [BANKS-1:0]           evict_victim;
  logic [BANKS*5-1:0]         evict_id;
  logic [BANKS*8-1:0]         evict_set;
  logic [BANKS*23-1:0]        evict_tag;
  logic [BANKS*16-1:0]        evict_sharers;
  logic [BANKS*6-1:0]         evict_owner;
  logic                       check_valid;
  logic [2:0]                 check_bank;
  logic [SET_BITS-1:0]        check_set;
  logic [TAG_BITS-1:0]        check_tag;
  logic [TXN_BITS-1:0]        check_txn;
  logic [SLOT_BITS-1:0]       check_slot;
  logic                       check_llc;
  logic [5:0]                 check_target;
  logic                       check_take;

  bank_router u_bank_router (
    .clk            (clk_mesh),
    .rst_n          (rst_mesh_sync_n),
    .hint_go        (hint_go),
    .hint_bank      (hint_bank),
    .hint_set       (hint_set),
    .hint_tag       (hint_tag),
    .hint_txn       (hint_txn),
    .hint_slot      (hint_slot),
    .bank_open      (bank_open),
    .update_valid   (update_valid),
    .update_op      (update_op),
    .update_core    (update_core),
    .update_bank    (update_bank),
    .update_set     (update_set),
    .update_tag     (update_tag),
    .update_take    (update_take),
    .pool_valid     (pool_valid),
    .pool_id        (pool_id),
    .pool_reserve   (pool_reserve),
    .req_hint_valid (req_hint_valid),
    .req_hint_bank  (req_hint_bank),
    .req_hint_set   (req_hint_set),
    .req_hint_tag   (req_hint_tag),
    .req_hint_slot  (req_hint_slot),
    .req_hint_txn   (req_hint_txn),
    .req_upd_valid  (req_upd_valid),
    .req_upd_bank   (req_upd_bank),
    .req_upd_op     (req_upd_op),
    .req_upd_core   (req_upd_core),
    .req_upd_set    (req_upd_set),
    .req_upd_tag    (req_upd_tag),
    .req_upd_id     (req_upd_id),
    .rsp_credit     (rsp_credit),
    .rsp_valid      (rsp_valid),
    .rsp_slot       (rsp_slot),
    .rsp_txn        (rsp_txn),
    .rsp_set        (rsp_set),
    .rsp_tag        (rsp_tag),
    .rsp_llc        (rsp_llc),
    .rsp_target     (rsp_target),
    .check_valid    (check_valid),
    .check_bank     (check_bank),
    .check_set      (check_set),
    .check_tag      (check_tag),
    .check_txn      (check_txn),
    .check_slot     (check_slot),
    .check_llc      (check_llc),
    .check_target   (check_target),
    .check_take     (check_take)
  );

  // Scan chains 8 and 9 are stitched after synthesis
  assign scan_out[9:8] = 2'b00;

  filter_part u_part0 (
    .clk_mesh         (clk_mesh),
    .rst_mesh_n       (rst_part_n),
    .req_hint_valid   (req_hint_valid[0]),
    .req_hint_bank    (req_hint_bank),
    .req_hint_set     (req_hint_set),
    .req_hint_tag     (req_hint_tag),
    .req_hint_slot    (req_hint_slot),
    .req_hint_txn     (req_hint_txn),
    .req_upd_valid    (req_upd_valid[0]),
    .req_upd_bank     (req_upd_bank),
    .req_upd_op       (req_upd_op),
    .req_upd_core     (req_upd_core),
    .req_upd_set      (req_upd_set),
    .req_upd_tag      (req_upd_tag),
    .req_upd_id       (req_upd_id),
    .rsp_credit       (rsp_credit[1:0]),
    .rsp_valid        (rsp_valid[1:0]),
    .rsp_slot         (rsp_slot[13:0]),
    .rsp_txn          (rsp_txn[23:0]),
    .rsp_set          (rsp_set[15:0]),
    .rsp_tag          (rsp_tag[45:0]),
    .rsp_llc          (rsp_llc[1:0]),
    .rsp_target       (rsp_target[11:0]),
    .evict_valid      (evict_valid[1:0]),
    .evict_victim     (evict_victim[1:0]),
    .evict_id         (evict_id[9:0]),
    .evict_set        (evict_set[15:0]),
    .evict_tag        (evict_tag[45:0]),
    .evict_sharers    (evict_sharers[31:0]),
    .evict_owner      (evict_owner[11:0]),
    .cfg_way_disable  (part_way_disable),
    .cfg_inject_en    (part_inject_en[1:0]),
    .cfg_inject_set   (part_inject_set),
    .cfg_inject_way   (part_inject_way),
    .cfg_inject_bit_a (part_inject_bit_a),
    .cfg_inject_bit_b (part_inject_bit_b),
    .evt_ecc_corr     (ecc_corr[7:0]),
    .evt_ecc_uncorr   (ecc_uncorr[7:0]),
    .evt_ready        (part_ready[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  filter_part u_part1 (
    .clk_mesh         (clk_mesh),
    .rst_mesh_n       (rst_part_n),
    .req_hint_valid   (req_hint_valid[1]),
    .req_hint_bank    (req_hint_bank),
    .req_hint_set     (req_hint_set),
    .req_hint_tag     (req_hint_tag),
    .req_hint_slot    (req_hint_slot),
    .req_hint_txn     (req_hint_txn),
    .req_upd_valid    (req_upd_valid[1]),
    .req_upd_bank     (req_upd_bank),
    .req_upd_op       (req_upd_op),
    .req_upd_core     (req_upd_core),
    .req_upd_set      (req_upd_set),
    .req_upd_tag      (req_upd_tag),
    .req_upd_id       (req_upd_id),
    .rsp_credit       (rsp_credit[3:2]),
    .rsp_valid        (rsp_valid[3:2]),
    .rsp_slot         (rsp_slot[27:14]),
    .rsp_txn          (rsp_txn[47:24]),
    .rsp_set          (rsp_set[31:16]),
    .rsp_tag          (rsp_tag[91:46]),
    .rsp_llc          (rsp_llc[3:2]),
    .rsp_target       (rsp_target[23:12]),
    .evict_valid      (evict_valid[3:2]),
    .evict_victim     (evict_victim[3:2]),
    .evict_id         (evict_id[19:10]),
    .evict_set        (evict_set[31:16]),
    .evict_tag        (evict_tag[91:46]),
    .evict_sharers    (evict_sharers[63:32]),
    .evict_owner      (evict_owner[23:12]),
    .cfg_way_disable  (part_way_disable),
    .cfg_inject_en    (part_inject_en[3:2]),
    .cfg_inject_set   (part_inject_set),
    .cfg_inject_way   (part_inject_way),
    .cfg_inject_bit_a (part_inject_bit_a),
    .cfg_inject_bit_b (part_inject_bit_b),
    .evt_ecc_corr     (ecc_corr[15:8]),
    .evt_ecc_uncorr   (ecc_uncorr[15:8]),
    .evt_ready        (part_ready[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  filter_part u_part2 (
    .clk_mesh         (clk_mesh),
    .rst_mesh_n       (rst_part_n),
    .req_hint_valid   (req_hint_valid[2]),
    .req_hint_bank    (req_hint_bank),
    .req_hint_set     (req_hint_set),
    .req_hint_tag     (req_hint_tag),
    .req_hint_slot    (req_hint_slot),
    .req_hint_txn     (req_hint_txn),
    .req_upd_valid    (req_upd_valid[2]),
    .req_upd_bank     (req_upd_bank),
    .req_upd_op       (req_upd_op),
    .req_upd_core     (req_upd_core),
    .req_upd_set      (req_upd_set),
    .req_upd_tag      (req_upd_tag),
    .req_upd_id       (req_upd_id),
    .rsp_credit       (rsp_credit[5:4]),
    .rsp_valid        (rsp_valid[5:4]),
    .rsp_slot         (rsp_slot[41:28]),
    .rsp_txn          (rsp_txn[71:48]),
    .rsp_set          (rsp_set[47:32]),
    .rsp_tag          (rsp_tag[137:92]),
    .rsp_llc          (rsp_llc[5:4]),
    .rsp_target       (rsp_target[35:24]),
    .evict_valid      (evict_valid[5:4]),
    .evict_victim     (evict_victim[5:4]),
    .evict_id         (evict_id[29:20]),
    .evict_set        (evict_set[47:32]),
    .evict_tag        (evict_tag[137:92]),
    .evict_sharers    (evict_sharers[95:64]),
    .evict_owner      (evict_owner[35:24]),
    .cfg_way_disable  (part_way_disable),
    .cfg_inject_en    (part_inject_en[5:4]),
    .cfg_inject_set   (part_inject_set),
    .cfg_inject_way   (part_inject_way),
    .cfg_inject_bit_a (part_inject_bit_a),
    .cfg_inject_bit_b (part_inject_bit_b),
    .evt_ecc_corr     (ecc_corr[23:16]),
    .evt_ecc_uncorr   (ecc_uncorr[23:16]),
    .evt_ready        (part_ready[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  filter_part u_part3 (
    .clk_mesh         (clk_mesh),
    .rst_mesh_n       (rst_part_n),
    .req_hint_valid   (req_hint_valid[3]),
    .req_hint_bank    (req_hint_bank),
    .req_hint_set     (req_hint_set),
    .req_hint_tag     (req_hint_tag),
    .req_hint_slot    (req_hint_slot),
    .req_hint_txn     (req_hint_txn),
    .req_upd_valid    (req_upd_valid[3]),
    .req_upd_bank     (req_upd_bank),
    .req_upd_op       (req_upd_op),
    .req_upd_core     (req_upd_core),
    .req_upd_set      (req_upd_set),
    .req_upd_tag      (req_upd_tag),
    .req_upd_id       (req_upd_id),
    .rsp_credit       (rsp_credit[7:6]),
    .rsp_valid        (rsp_valid[7:6]),
    .rsp_slot         (rsp_slot[55:42]),
    .rsp_txn          (rsp_txn[95:72]),
    .rsp_set          (rsp_set[63:48]),
    .rsp_tag          (rsp_tag[183:138]),
    .rsp_llc          (rsp_llc[7:6]),
    .rsp_target       (rsp_target[47:36]),
    .evict_valid      (evict_valid[7:6]),
    .evict_victim     (evict_victim[7:6]),
    .evict_id         (evict_id[39:30]),
    .evict_set        (evict_set[63:48]),
    .evict_tag        (evict_tag[183:138]),
    .evict_sharers    (evict_sharers[127:96]),
    .evict_owner      (evict_owner[47:36]),
    .cfg_way_disable  (part_way_disable),
    .cfg_inject_en    (part_inject_en[7:6]),
    .cfg_inject_set   (part_inject_set),
    .cfg_inject_way   (part_inject_way),
    .cfg_inject_bit_a (part_inject_bit_a),
    .cfg_inject_bit_b (part_inject_bit_b),
    .evt_ecc_corr     (ecc_corr[31:24]),
    .evt_ecc_uncorr   (ecc_uncorr[31:24]),
    .evt_ready        (part_ready[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // ==========================================================================
  // Race tracker and mesh egress
  // ==========================================================================

  logic [BANKS-1:0]                         write_valid;
  logic [BANKS-1:0]                         write_victim;
  logic [BANKS*TRACKER_ID_BITS-1:0]         write_id;
  logic [BANKS*LINE_ID_BITS-1:0]            write_line;
  logic [BANKS*16-1:0]                      write_sharers;
  logic [BANKS*6-1:0]                       write_owner;
  logic [TRACKER_ENTRIES*LINE_ID_BITS-1:0]  entry_line;
  logic [TRACKER_ENTRIES-1:0]               binv_pending;
  logic [LINE_ID_BITS-1:0]                  check_line;
  logic                                     check_match;
  logic                                     store_space;
  logic                                     release_valid;
  logic [LINE_ID_BITS-1:0]                  release_line;
  logic [TXN_BITS-1:0]                      release_txn;
  logic [SLOT_BITS-1:0]                     release_slot;
  logic                                     release_take;
  logic [EGRESS_DEPTH-1:0]                  path_queued;
  logic [EGRESS_DEPTH*LINE_ID_BITS-1:0]     path_line;
  logic                                     path_sent;
  logic                                     path_hold;
  logic [3+SET_BITS+TAG_BITS-1:0]           path_sent_line;
  logic                                     path_pop;
  logic                                     path_offer_append;
  logic                                     path_offer_direct;
  logic                                     path_offer_release;

  // Bank, set and tag name a line of this slice exactly, so the tracker
  // compares them in place of the rebuilt 40-bit address.
  assign check_line = {check_bank, check_set, check_tag};

  race_tracker u_race_tracker (
    .clk           (clk_mesh),
    .rst_n         (rst_mesh_sync_n),
    .evict_valid   (evict_valid),
    .evict_victim  (evict_victim),
    .evict_id      (evict_id),
    .evict_set     (evict_set),
    .evict_tag     (evict_tag),
    .evict_sharers (evict_sharers),
    .evict_owner   (evict_owner),
    .write_valid   (write_valid),
    .write_victim  (write_victim),
    .write_id      (write_id),
    .write_line    (write_line),
    .write_sharers (write_sharers),
    .write_owner   (write_owner),
    .entry_line    (entry_line),
    .binv_pending  (binv_pending),
    .pool_valid    (pool_valid),
    .pool_id       (pool_id),
    .pool_reserve  (pool_reserve),
    .check_valid   (check_valid),
    .check_line    (check_line),
    .check_txn     (check_txn),
    .check_slot    (check_slot),
    .check_match   (check_match),
    .store_space   (store_space),
    .release_valid (release_valid),
    .release_line  (release_line),
    .release_txn   (release_txn),
    .release_slot  (release_slot),
    .release_take  (release_take),
    .ack_valid     (ack_valid),
    .ack_id        (ack_id),
    .evt_race_wait (evt_race_wait),
    .evt_ack_stray (evt_ack_stray)
  );

  stash_egress #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_stash_egress (
    .clk                (clk_mesh),
    .rst_n              (rst_mesh_sync_n),
    .scan_en            (scan_en),
    .strap_slice_id     (strap_slice_id),
    .target_en          (target_en),
    .check_valid        (check_valid),
    .check_line         (check_line),
    .check_txn          (check_txn),
    .check_slot         (check_slot),
    .check_llc          (check_llc),
    .check_target       (check_target),
    .check_match        (check_match),
    .store_space        (store_space),
    .check_take         (check_take),
    .release_valid      (release_valid),
    .release_line       (release_line),
    .release_txn        (release_txn),
    .release_slot       (release_slot),
    .release_take       (release_take),
    .read_en            (read_en),
    .read_slot          (read_slot),
    .read_line          (read_line),
    .slot_free          (slot_free),
    .slot_free_id       (slot_free_id),
    .path_queued        (path_queued),
    .path_line          (path_line),
    .path_sent          (path_sent),
    .path_hold          (path_hold),
    .path_sent_line     (path_sent_line),
    .path_pop           (path_pop),
    .path_offer_append  (path_offer_append),
    .path_offer_direct  (path_offer_direct),
    .path_offer_release (path_offer_release),
    .mesh_stash_valid   (mesh_stash_valid),
    .mesh_stash_target  (mesh_stash_target),
    .mesh_stash_llc     (mesh_stash_llc),
    .mesh_stash_addr    (mesh_stash_addr),
    .mesh_stash_txn     (mesh_stash_txn),
    .mesh_stash_data    (mesh_stash_data),
    .mesh_stash_credit  (mesh_stash_credit)
  );

  binv_egress #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_binv_egress (
    .clk                (clk_mesh),
    .rst_n              (rst_mesh_sync_n),
    .strap_slice_id     (strap_slice_id),
    .write_valid        (write_valid),
    .write_victim       (write_victim),
    .write_id           (write_id),
    .write_line         (write_line),
    .write_sharers      (write_sharers),
    .write_owner        (write_owner),
    .entry_line         (entry_line),
    .binv_pending       (binv_pending),
    .path_queued        (path_queued),
    .path_line          (path_line),
    .path_sent          (path_sent),
    .path_hold          (path_hold),
    .path_sent_line     (path_sent_line),
    .path_pop           (path_pop),
    .path_offer_append  (path_offer_append),
    .path_offer_direct  (path_offer_direct),
    .path_offer_release (path_offer_release),
    .release_line       (release_line),
    .check_line         (check_line),
    .mesh_binv_valid    (mesh_binv_valid),
    .mesh_binv_addr     (mesh_binv_addr),
    .mesh_binv_sharers  (mesh_binv_sharers),
    .mesh_binv_owner    (mesh_binv_owner),
    .mesh_binv_id       (mesh_binv_id),
    .mesh_binv_credit   (mesh_binv_credit)
  );

endmodule
