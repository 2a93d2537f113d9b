// ===========================================================================
// filter_decide.sv : filter decision, replacement and new row
// ===========================================================================
module filter_decide
  import whitney_pkg::*;
(
  // Operation
  input  logic                                  is_hint,
  input  logic                                  is_evict,
  input  logic [5:0]                            core,
  input  logic [TAG_BITS-1:0]                   tag,

  // Corrected row
  input  logic [WAYS*DATA_BITS-1:0]             way_data,
  input  logic [WAYS*(CODE_BITS-DATA_BITS)-1:0] way_check,
  input  logic [WAYS-1:0]                       way_nru,
  input  logic [WAYS-1:0]                       way_hit,
  input  logic [WAYS-1:0]                       way_uncorrectable,
  input  logic [WAYS-1:0]                       way_disable,

  // Error injection
  input  logic                                  inject,
  input  logic [WAY_BITS-1:0]                   inject_way,
  input  logic [5:0]                            inject_bit_a,
  input  logic [5:0]                            inject_bit_b,

  output logic [ROW_BITS-1:0]                   new_row,
  output logic                                  llc,
  output logic [5:0]                            target,
  output logic                                  back_invalidate,
  output logic [TAG_BITS-1:0]                   victim_tag,
  output logic [15:0]                           victim_sharers,
  output logic [5:0]                            victim_owner
);

  localparam int CHECK_BITS  = CODE_BITS - DATA_BITS;
  localparam int STATE_LSB   = 24;
  localparam int OWNER_LSB   = 26;
  localparam int SHARERS_LSB = 32;

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    logic [WAYS-1:0] first;
    logic            below;
    below = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      first[way] = ways[way] && !below;
      below      = below || ways[way];
    end
    return first;
  endfunction

  // ------------------------------------------------------------------------
  // Way fields and classes
  // ------------------------------------------------------------------------
  logic [1:0]  way_state   [WAYS];
  logic [5:0]  way_owner   [WAYS];
  logic [15:0] way_sharers [WAYS];
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] live;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] stale;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_state[way]   = way_data[way*DATA_BITS + STATE_LSB +: 2];
      way_owner[way]   = way_data[way*DATA_BITS + OWNER_LSB +: 6];
      way_sharers[way] = way_data[way*DATA_BITS + SHARERS_LSB +: 16];
      way_valid[way]   = way_state[way] != ST_INVALID;
    end
  end

  assign candidate = ~way_disable & ~way_uncorrectable;
  assign live      = candidate & way_valid;
  assign free      = candidate & ~way_valid;
  assign stale     = candidate & ~way_nru;

  // ------------------------------------------------------------------------
  // Hit, allocation and victim
  // ------------------------------------------------------------------------
  logic            is_fill;
  logic            hit_any;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] victim_way;
  logic            allocate;
  logic [WAYS-1:0] allocate_way;
  logic [WAYS-1:0] touched;

  assign is_fill    = !is_hint && !is_evict;
  assign hit_any    = |way_hit;
  assign hit_way    = lowest(way_hit);
  assign victim_way = |stale ? lowest(stale) : lowest(candidate);
  assign allocate   = is_fill && !hit_any;

  always_comb begin
    allocate_way = '0;
    if (allocate) begin
      allocate_way = |free ? lowest(free) : victim_way;
    end
  end

  assign touched = (is_evict ? '0 : hit_way) | allocate_way;

  // ------------------------------------------------------------------------
  // Not-recently-used bits
  // ------------------------------------------------------------------------
  logic            others_used;
  logic [WAYS-1:0] new_nru;

  assign others_used = &(touched | ~live | way_nru) && |touched;
  assign new_nru     = touched | (way_nru & ~(live & {WAYS{others_used}}));

  // ------------------------------------------------------------------------
  // Hint result
  // ------------------------------------------------------------------------
  logic [1:0] hit_state;
  logic [5:0] hit_owner;

  always_comb begin
    hit_state = '0;
    hit_owner = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit_way[way]) begin
        hit_state = hit_state | way_state[way];
        hit_owner = hit_owner | way_owner[way];
      end
    end
  end

  assign llc    = !hit_any || hit_state == ST_SHARED;
  assign target = llc ? '0 : hit_owner;

  // ------------------------------------------------------------------------
  // Back-invalidation
  // ------------------------------------------------------------------------
  logic [15:0] core_group;

  assign core_group      = 16'(1) << core[5:2];
  assign back_invalidate = allocate && !(|free);

  // With no enabled usable way the filled line itself is back-invalidated
  always_comb begin
    victim_tag     = tag;
    victim_sharers = core_group;
    victim_owner   = core;
    if (|candidate) begin
      victim_tag     = '0;
      victim_sharers = '0;
      victim_owner   = '0;
      for (int way = 0; way < WAYS; way++) begin
        if (victim_way[way]) begin
          victim_tag     = victim_tag | way_data[way*DATA_BITS +: TAG_BITS];
          victim_sharers = victim_sharers | way_sharers[way];
          victim_owner   = victim_owner | way_owner[way];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // New row
  // ------------------------------------------------------------------------
  logic [DATA_BITS-1:0] fresh_entry;
  logic [CODE_BITS-1:0] flip;

  assign fresh_entry = {core_group, core, ST_SOLE, 1'b0, tag};
  assign flip        = (CODE_BITS'(1) << inject_bit_a) | (CODE_BITS'(1) << inject_bit_b);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [DATA_BITS-1:0]  data;
    logic [CHECK_BITS-1:0] encoded;
    logic [CHECK_BITS-1:0] check;
    logic [CODE_BITS-1:0]  codeword;
    logic                  sole_by_core;
    logic                  owned_by_core;

    assign sole_by_core  = way_state[way] == ST_SOLE && way_owner[way] == core;
    assign owned_by_core = way_state[way] == ST_OWNED && way_owner[way] == core;

    always_comb begin
      data = way_data[way*DATA_BITS +: DATA_BITS];
      if (allocate_way[way]) begin
        data = fresh_entry;
      end else if (hit_way[way] && is_fill && !sole_by_core) begin
        data[SHARERS_LSB +: 16] = way_sharers[way] | core_group;
        data[OWNER_LSB +: 6]    = core;
        data[STATE_LSB +: 2]    = ST_OWNED;
      end else if (hit_way[way] && is_evict && sole_by_core) begin
        data[STATE_LSB +: 2] = ST_INVALID;
      end else if (hit_way[way] && is_evict && owned_by_core) begin
        data[STATE_LSB +: 2] = ST_SHARED;
      end
    end

    secded_enc u_enc (
      .data  (data),
      .check (encoded)
    );

    // Uncorrectable ways go back with their raw bits
    assign check    = way_uncorrectable[way] ? way_check[way*CHECK_BITS +: CHECK_BITS] : encoded;
    assign codeword = {check, data} ^ (inject && inject_way == WAY_BITS'(way) ? flip : '0);

    assign new_row[way*ENTRY_BITS +: ENTRY_BITS] = {new_nru[way], codeword};
  end

endmodule
