// ===========================================================================
// filter_bank.sv : one snoop filter bank, queue to write-back
// ===========================================================================
module filter_bank
  import whitney_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Hint request
  input  logic                       hint_valid,
  input  logic [SET_BITS-1:0]        hint_set,
  input  logic [TAG_BITS-1:0]        hint_tag,
  input  logic [SLOT_BITS-1:0]       hint_slot,
  input  logic [TXN_BITS-1:0]        hint_txn,

  // Update request
  input  logic                       upd_valid,
  input  logic                       upd_op,
  input  logic [5:0]                 upd_core,
  input  logic [SET_BITS-1:0]        upd_set,
  input  logic [TAG_BITS-1:0]        upd_tag,
  input  logic [TRACKER_ID_BITS-1:0] upd_id,

  // Settings
  input  logic [WAYS-1:0]            way_disable,
  input  logic                       inject_en,
  input  logic [SET_BITS-1:0]        inject_set,
  input  logic [WAY_BITS-1:0]        inject_way,
  input  logic [5:0]                 inject_bit_a,
  input  logic [5:0]                 inject_bit_b,

  // Queue credit and hint result
  output logic                       rsp_credit,
  output logic                       rsp_valid,
  output logic [SLOT_BITS-1:0]       rsp_slot,
  output logic [TXN_BITS-1:0]        rsp_txn,
  output logic [SET_BITS-1:0]        rsp_set,
  output logic [TAG_BITS-1:0]        rsp_tag,
  output logic                       rsp_llc,
  output logic [5:0]                 rsp_target,

  // Fill outcome
  output logic                       evict_valid,
  output logic                       evict_victim,
  output logic [TRACKER_ID_BITS-1:0] evict_id,
  output logic [SET_BITS-1:0]        evict_set,
  output logic [TAG_BITS-1:0]        evict_tag,
  output logic [15:0]                evict_sharers,
  output logic [5:0]                 evict_owner,

  // Events
  output logic [3:0]                 ecc_corr,
  output logic [3:0]                 ecc_uncorr,
  output logic                       sweep_done
);

  localparam int CHECK_BITS = CODE_BITS - DATA_BITS;
  localparam int INFO_BITS  = SLOT_BITS + TXN_BITS;
  localparam int WORD_BITS  = INFO_BITS + 2 + TAG_BITS + SET_BITS;
  localparam int SRAM_BITS  = ROW_SRAMS * 64;
  localparam int STATE_LSB  = 24;
  localparam int BUSY       = 4;

  // A hint carries {txn, slot} in info, an update {id, core}
  typedef struct packed {
    logic [INFO_BITS-1:0] info;
    logic                 evict;
    logic                 hint;
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
  } request_t;

  function automatic logic [3:0] count_ways(input logic [WAYS-1:0] ways);
    logic [3:0] total;
    total = '0;
    for (int way = 0; way < WAYS; way++) begin
      total = total + 4'(ways[way]);
    end
    return total;
  endfunction

  // ------------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------------
  request_t                 hint_request;
  request_t                 upd_request;
  logic                     issue_allowed;
  logic                     issue_valid;
  request_t                 issue_request;
  logic [BUSY-1:0]          busy_valid;
  logic [BUSY*SET_BITS-1:0] busy_set;

  logic                     read_valid;
  request_t                 read_request;
  logic                     row_valid;
  request_t                 row_request;
  logic                     lookup_valid;
  request_t                 lookup_request;
  logic                     write_valid;
  logic [SET_BITS-1:0]      write_set;
  logic [ROW_BITS-1:0]      write_row;

  always_comb begin
    hint_request.info  = {hint_txn, hint_slot};
    hint_request.evict = 1'b0;
    hint_request.hint  = 1'b1;
    hint_request.tag   = hint_tag;
    hint_request.set   = hint_set;
    upd_request.info   = INFO_BITS'({upd_id, upd_core});
    upd_request.evict  = upd_op;
    upd_request.hint   = 1'b0;
    upd_request.tag    = upd_tag;
    upd_request.set    = upd_set;
  end

  assign busy_valid    = {write_valid, lookup_valid, row_valid, read_valid};
  assign busy_set      = {write_set, lookup_request.set, row_request.set, read_request.set};
  assign issue_allowed = sweep_done && !write_valid;

  bank_queue #(
    .WORD_BITS (WORD_BITS),
    .BUSY      (BUSY)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .first_valid   (hint_valid),
    .first_word    (hint_request),
    .second_valid  (upd_valid),
    .second_word   (upd_request),
    .busy_valid    (busy_valid),
    .busy_set      (busy_set),
    .issue_allowed (issue_allowed),
    .issue_valid   (issue_valid),
    .issue_word    (issue_request)
  );

  // ------------------------------------------------------------------------
  // Sweep after reset
  // ------------------------------------------------------------------------
  logic [SET_BITS-1:0] sweep_count;
  logic                sweeping;

  assign sweeping = rst_n && !sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done  <= 1'b0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 1'b1;
      if (&sweep_count) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // SRAM row
  // ------------------------------------------------------------------------
  logic                 sram_enable;
  logic                 sram_write;
  logic [SET_BITS-1:0]  sram_address;
  logic [SRAM_BITS-1:0] sram_write_data;
  logic [SRAM_BITS-1:0] sram_read_data;

  assign sram_enable = sweeping || write_valid || issue_valid;
  assign sram_write  = sweeping || write_valid;

  always_comb begin
    if (sweeping) begin
      sram_address = sweep_count;
    end else if (write_valid) begin
      sram_address = write_set;
    end else begin
      sram_address = issue_request.set;
    end
  end

  // The sweep writes zero rows, which are invalid entries with valid check
  // bits. Spare bits of the last macro are always written 0.
  always_comb begin
    sram_write_data = '0;
    if (!sweeping) begin
      sram_write_data[ROW_BITS-1:0] = write_row;
    end
  end

  for (genvar index = 0; index < ROW_SRAMS; index++) begin : g_sram
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data[index*64 +: 64]),
      .read_data  (sram_read_data[index*64 +: 64])
    );
  end

  if (SRAM_BITS > ROW_BITS) begin : g_spare
    logic unused_spare_bits;
    assign unused_spare_bits = ^sram_read_data[SRAM_BITS-1:ROW_BITS];
  end

  // ------------------------------------------------------------------------
  // Edge 2: read address taken
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_request <= issue_request;
    end
  end

  // ------------------------------------------------------------------------
  // Edge 3: raw row
  // ------------------------------------------------------------------------
  logic                row_clk;
  logic [ROW_BITS-1:0] row_data;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    row_request <= read_request;
    row_data    <= sram_read_data[ROW_BITS-1:0];
  end

  // ------------------------------------------------------------------------
  // Edge 4: correct every way, compare tags
  // ------------------------------------------------------------------------
  logic [WAYS*DATA_BITS-1:0]  decoded_data;
  logic [WAYS*CHECK_BITS-1:0] decoded_check;
  logic [WAYS-1:0]            decoded_nru;
  logic [WAYS-1:0]            decoded_hit;
  logic [WAYS-1:0]            decoded_corrected;
  logic [WAYS-1:0]            decoded_uncorrectable;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [DATA_BITS-1:0] data;
    logic                 corrected;
    logic                 uncorrectable;

    secded_dec u_dec (
      .codeword      (row_data[way*ENTRY_BITS +: CODE_BITS]),
      .data          (data),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    assign decoded_data[way*DATA_BITS +: DATA_BITS]    = data;
    assign decoded_check[way*CHECK_BITS +: CHECK_BITS] = row_data[way*ENTRY_BITS + DATA_BITS +: CHECK_BITS];
    assign decoded_nru[way]                            = row_data[way*ENTRY_BITS + CODE_BITS];
    assign decoded_corrected[way]                      = corrected;
    assign decoded_uncorrectable[way]                  = uncorrectable;
    assign decoded_hit[way]                            = !uncorrectable && data[STATE_LSB +: 2] != ST_INVALID && data[TAG_BITS-1:0] == row_request.tag;
  end

  logic                       lookup_clk;
  logic [WAYS*DATA_BITS-1:0]  lookup_data;
  logic [WAYS*CHECK_BITS-1:0] lookup_check;
  logic [WAYS-1:0]            lookup_nru;
  logic [WAYS-1:0]            lookup_hit;
  logic [WAYS-1:0]            lookup_corrected;
  logic [WAYS-1:0]            lookup_uncorrectable;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= row_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_request       <= row_request;
    lookup_data          <= decoded_data;
    lookup_check         <= decoded_check;
    lookup_nru           <= decoded_nru;
    lookup_hit           <= decoded_hit;
    lookup_corrected     <= decoded_corrected;
    lookup_uncorrectable <= decoded_uncorrectable;
  end

  // ------------------------------------------------------------------------
  // Edge 5: decide, encode the new row, results out
  // ------------------------------------------------------------------------
  logic                lookup_fill;
  logic                inject;
  logic [ROW_BITS-1:0] new_row;
  logic                llc;
  logic [5:0]          target;
  logic                back_invalidate;
  logic [TAG_BITS-1:0] victim_tag;
  logic [15:0]         victim_sharers;
  logic [5:0]          victim_owner;

  assign lookup_fill = !lookup_request.hint && !lookup_request.evict;
  assign inject      = inject_en && lookup_request.set == inject_set;

  filter_decide u_decide (
    .is_hint           (lookup_request.hint),
    .is_evict          (lookup_request.evict),
    .core              (lookup_request.info[5:0]),
    .tag               (lookup_request.tag),
    .way_data          (lookup_data),
    .way_check         (lookup_check),
    .way_nru           (lookup_nru),
    .way_hit           (lookup_hit),
    .way_uncorrectable (lookup_uncorrectable),
    .way_disable       (way_disable),
    .inject            (inject),
    .inject_way        (inject_way),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .new_row           (new_row),
    .llc               (llc),
    .target            (target),
    .back_invalidate   (back_invalidate),
    .victim_tag        (victim_tag),
    .victim_sharers    (victim_sharers),
    .victim_owner      (victim_owner)
  );

  // The gate also opens in reset, so that the result registers clear
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (lookup_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= lookup_request.set;
    write_row <= new_row;
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      rsp_slot      <= '0;
      rsp_txn       <= '0;
      rsp_set       <= '0;
      rsp_tag       <= '0;
      rsp_llc       <= 1'b0;
      rsp_target    <= '0;
      evict_victim  <= 1'b0;
      evict_id      <= '0;
      evict_set     <= '0;
      evict_tag     <= '0;
      evict_sharers <= '0;
      evict_owner   <= '0;
    end else begin
      if (lookup_request.hint) begin
        rsp_slot   <= lookup_request.info[SLOT_BITS-1:0];
        rsp_txn    <= lookup_request.info[SLOT_BITS +: TXN_BITS];
        rsp_set    <= lookup_request.set;
        rsp_tag    <= lookup_request.tag;
        rsp_llc    <= llc;
        rsp_target <= target;
      end
      if (lookup_fill) begin
        evict_victim  <= back_invalidate;
        evict_id      <= lookup_request.info[6 +: TRACKER_ID_BITS];
        evict_set     <= lookup_request.set;
        evict_tag     <= victim_tag;
        evict_sharers <= victim_sharers;
        evict_owner   <= victim_owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      rsp_valid   <= 1'b0;
      evict_valid <= 1'b0;
      ecc_corr    <= '0;
      ecc_uncorr  <= '0;
      rsp_credit  <= 1'b0;
    end else begin
      write_valid <= lookup_valid;
      rsp_valid   <= lookup_valid && lookup_request.hint;
      evict_valid <= lookup_valid && lookup_fill;
      ecc_corr    <= lookup_valid ? count_ways(lookup_corrected) : '0;
      ecc_uncorr  <= lookup_valid ? count_ways(lookup_uncorrectable) : '0;
      rsp_credit  <= issue_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue_valid && sram_write))
    else $error("read issued while the port writes");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue_valid && !sweep_done))
    else $error("request issued before the sweep ended");

  for (genvar first = 0; first < BUSY; first++) begin : g_busy
    for (genvar second = first + 1; second < BUSY; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          !(busy_valid[first] && busy_valid[second]
            && busy_set[first*SET_BITS +: SET_BITS] == busy_set[second*SET_BITS +: SET_BITS]))
        else $error("two operations in flight on one set");
    end
  end

endmodule
