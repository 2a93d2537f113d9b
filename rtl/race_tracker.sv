// ===========================================================================
// race_tracker.sv : in-flight back-invalidations and waiting hints
// ===========================================================================
module race_tracker
  import whitney_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,

  // Fill outcomes from the eight banks
  input  logic [BANKS-1:0]                                 evict_valid,
  input  logic [BANKS-1:0]                                 evict_victim,
  input  logic [BANKS*TRACKER_ID_BITS-1:0]                 evict_id,
  input  logic [BANKS*SET_BITS-1:0]                        evict_set,
  input  logic [BANKS*TAG_BITS-1:0]                        evict_tag,
  input  logic [BANKS*16-1:0]                              evict_sharers,
  input  logic [BANKS*6-1:0]                               evict_owner,

  // Registered fill outcomes, for the back-invalidation egress
  output logic [BANKS-1:0]                                 write_valid,
  output logic [BANKS-1:0]                                 write_victim,
  output logic [BANKS*TRACKER_ID_BITS-1:0]                 write_id,
  output logic [BANKS*(3+SET_BITS+TAG_BITS)-1:0]           write_line,
  output logic [BANKS*16-1:0]                              write_sharers,
  output logic [BANKS*6-1:0]                               write_owner,
  output logic [TRACKER_ENTRIES*(3+SET_BITS+TAG_BITS)-1:0] entry_line,
  input  logic [TRACKER_ENTRIES-1:0]                       binv_pending,

  // Pool of free entries
  output logic                                             pool_valid,
  output logic [TRACKER_ID_BITS-1:0]                       pool_id,
  input  logic                                             pool_reserve,

  // Hint in the result register
  input  logic                                             check_valid,
  input  logic [3+SET_BITS+TAG_BITS-1:0]                   check_line,
  input  logic [TXN_BITS-1:0]                              check_txn,
  input  logic [SLOT_BITS-1:0]                             check_slot,
  output logic                                             check_match,
  output logic                                             store_space,

  // Waiting hint released to the LLC
  output logic                                             release_valid,
  output logic [3+SET_BITS+TAG_BITS-1:0]                   release_line,
  output logic [TXN_BITS-1:0]                              release_txn,
  output logic [SLOT_BITS-1:0]                             release_slot,
  input  logic                                             release_take,

  // Acknowledges
  input  logic                                             ack_valid,
  input  logic [TRACKER_ID_BITS-1:0]                       ack_id,

  // Counter events
  output logic                                             evt_race_wait,
  output logic                                             evt_ack_stray
);

  localparam int LINE_ID_BITS = 3 + SET_BITS + TAG_BITS;
  localparam int WAIT_SLOTS   = 8;
  localparam int HINT_BITS    = LINE_ID_BITS + TXN_BITS + SLOT_BITS;

  localparam logic [1:0] ENTRY_FREE     = 2'd0;
  localparam logic [1:0] ENTRY_RESERVED = 2'd1;
  localparam logic [1:0] ENTRY_LIVE     = 2'd2;

  logic [TRACKER_ENTRIES-1:0][1:0]              state;
  logic [TRACKER_ENTRIES-1:0]                   acked;
  logic [TRACKER_ENTRIES-1:0][LINE_ID_BITS-1:0] line;
  logic [TRACKER_ENTRIES-1:0]                   live;
  logic [TRACKER_ENTRIES-1:0]                   awaiting;
  logic [TRACKER_ENTRIES-1:0]                   matched;
  logic [TRACKER_ENTRIES-1:0]                   named;
  logic [TRACKER_ENTRIES-1:0]                   release_entry;
  logic [TRACKER_ENTRIES-1:0]                   open_entries;
  logic                                         next_pool_valid;
  logic [TRACKER_ID_BITS-1:0]                   next_pool_id;
  logic                                         ack_good;

  logic [WAIT_SLOTS-1:0]                        wait_valid;
  logic [WAIT_SLOTS-1:0][HINT_BITS-1:0]         wait_hint;
  logic [WAIT_SLOTS-1:0][TRACKER_ENTRIES-1:0]   wait_mask;
  logic [WAIT_SLOTS-1:0]                        eligible;
  logic                                         leave;
  logic [$clog2(WAIT_SLOTS)-1:0]                leave_index;
  logic                                         store_add;
  logic [WAIT_SLOTS-1:0]                        kept_valid;
  logic [WAIT_SLOTS-1:0][HINT_BITS-1:0]         kept_hint;
  logic [WAIT_SLOTS-1:0][TRACKER_ENTRIES-1:0]   kept_mask;
  logic [WAIT_SLOTS-1:0]                        place;

  // Fill outcomes registered at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_victim  <= evict_victim;
    write_id      <= evict_id;
    write_sharers <= evict_sharers;
    write_owner   <= evict_owner;
    for (int b = 0; b < BANKS; b++) begin
      write_line[b*LINE_ID_BITS +: LINE_ID_BITS] <= {3'(b), evict_set[b*SET_BITS +: SET_BITS],
                                                     evict_tag[b*TAG_BITS +: TAG_BITS]};
    end
  end

  // Entry views
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      live[e]         = state[e] == ENTRY_LIVE;
      awaiting[e]     = live[e] && !acked[e];
      matched[e]      = live[e] && (line[e] == check_line);
      open_entries[e] = state[e] == ENTRY_FREE;
      entry_line[e*LINE_ID_BITS +: LINE_ID_BITS] = line[e];
    end
  end

  assign check_match = check_valid && (matched != '0);

  // Acknowledges, taken one a cycle
  assign ack_good = ack_valid && live[ack_id] && !binv_pending[ack_id] && !acked[ack_id];

  // Waiting hints that may leave, oldest first
  always_comb begin
    for (int i = 0; i < WAIT_SLOTS; i++) begin
      eligible[i] = wait_valid[i] && ((wait_mask[i] & awaiting) == '0);
    end
    leave       = 1'b0;
    leave_index = '0;
    for (int i = WAIT_SLOTS - 1; i >= 0; i--) begin
      if (eligible[i] && (!release_valid || release_take)) begin
        leave       = 1'b1;
        leave_index = 3'(i);
      end
    end
  end

  assign store_space = !wait_valid[WAIT_SLOTS-1];
  assign store_add   = check_match && store_space;

  // Entries that a hint in the tracker still names after this edge: one in
  // a waiting place, or one at the check, stored or held there while the
  // places are full
  always_comb begin
    named = check_valid ? matched : '0;
    for (int i = 0; i < WAIT_SLOTS; i++) begin
      if (wait_valid[i] && !(leave && leave_index == 3'(i))) begin
        named = named | wait_mask[i];
      end
    end
    release_entry = live & acked & ~named;
  end

  // Entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        state[e] <= ENTRY_FREE;
        acked[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (pool_reserve && pool_id == TRACKER_ID_BITS'(e)) begin
          state[e] <= ENTRY_RESERVED;
        end
        if (release_entry[e]) begin
          state[e] <= ENTRY_FREE;
        end
        if (ack_good && ack_id == TRACKER_ID_BITS'(e)) begin
          acked[e] <= 1'b1;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (write_valid[b] && write_id[b*TRACKER_ID_BITS +: TRACKER_ID_BITS] == TRACKER_ID_BITS'(e)) begin
            state[e] <= write_victim[b] ? ENTRY_LIVE : ENTRY_FREE;
            acked[e] <= 1'b0;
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
          line[e] <= write_line[b*LINE_ID_BITS +: LINE_ID_BITS];
        end
      end
    end
  end

  // Next free entry, from the pool less the one reserved now.
  // An entry freed in this cycle is offered one cycle later.
  always_comb begin
    next_pool_valid = 1'b0;
    next_pool_id    = '0;
    for (int e = TRACKER_ENTRIES - 1; e >= 0; e--) begin
      if (open_entries[e] && !(pool_reserve && pool_id == TRACKER_ID_BITS'(e))) begin
        next_pool_valid = 1'b1;
        next_pool_id    = TRACKER_ID_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= 1'b0;
      pool_id    <= '0;
    end else begin
      pool_valid <= next_pool_valid;
      pool_id    <= next_pool_id;
    end
  end

  // Store of waiting hints in age order, compacted as hints leave
  always_comb begin
    for (int i = 0; i < WAIT_SLOTS; i++) begin
      if (leave && i >= int'(leave_index) && i < WAIT_SLOTS - 1) begin
        kept_valid[i] = wait_valid[i+1];
        kept_hint[i]  = wait_hint[i+1];
        kept_mask[i]  = wait_mask[i+1];
      end else if (leave && i >= int'(leave_index)) begin
        kept_valid[i] = 1'b0;
        kept_hint[i]  = wait_hint[i];
        kept_mask[i]  = wait_mask[i];
      end else begin
        kept_valid[i] = wait_valid[i];
        kept_hint[i]  = wait_hint[i];
        kept_mask[i]  = wait_mask[i];
      end
    end
    for (int i = 0; i < WAIT_SLOTS; i++) begin
      if (i == 0) begin
        place[i] = store_add && !kept_valid[i];
      end else begin
        place[i] = store_add && !kept_valid[i] && kept_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= kept_valid | place;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WAIT_SLOTS; i++) begin
      if (place[i]) begin
        wait_hint[i] <= {check_line, check_txn, check_slot};
        wait_mask[i] <= matched;
      end else begin
        wait_hint[i] <= kept_hint[i];
        wait_mask[i] <= kept_mask[i];
      end
    end
  end

  // Released hint, waiting for the stash egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if (leave) begin
      release_valid <= 1'b1;
    end else if (release_take) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      {release_line, release_txn, release_slot} <= wait_hint[leave_index];
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_race_wait <= 1'b0;
      evt_ack_stray <= 1'b0;
    end else begin
      evt_race_wait <= store_add;
      evt_ack_stray <= ack_valid && !ack_good;
    end
  end

  // Pool and entry discipline
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   pool_reserve |-> (pool_valid && state[pool_id] == ENTRY_FREE))
    else $error("race_tracker: entry reserved while not free");
  for (genvar b = 0; b < BANKS; b++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     write_valid[b] |-> (state[write_id[b*TRACKER_ID_BITS +: TRACKER_ID_BITS]] == ENTRY_RESERVED))
      else $error("race_tracker: fill outcome for an entry that was not reserved");
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (wait_mask[0] != '0) || !wait_valid[0])
    else $error("race_tracker: waiting hint names no entry");

endmodule
