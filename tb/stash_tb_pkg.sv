// ===========================================================================
// stash_tb_pkg.sv : random source and filter reference model
// ===========================================================================
package stash_tb_pkg;

  import whitney_pkg::WAYS;
  import whitney_pkg::SETS;
  import whitney_pkg::BANKS;
  import whitney_pkg::TAG_BITS;
  import whitney_pkg::CODE_BITS;
  import whitney_pkg::DATA_BITS;
  import whitney_pkg::ADDR_BITS;
  import whitney_pkg::LINE_BITS;
  import whitney_pkg::ST_INVALID;
  import whitney_pkg::ST_SOLE;
  import whitney_pkg::ST_OWNED;
  import whitney_pkg::ST_SHARED;

  // ===========================================================================
  // Random source
  // ===========================================================================
  // A generator of its own keeps the traffic the same in every simulator.
  class random_source;

    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h2545_F491_4F6C_DD1D;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next();
      return int'((value >> 11) % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [LINE_BITS-1:0] line();
      logic [LINE_BITS-1:0] value;
      for (int i = 0; i < LINE_BITS / 64; i++) begin
        value[i*64 +: 64] = next();
      end
      return value;
    endfunction

  endclass

  // ===========================================================================
  // Address fields
  // ===========================================================================
  function automatic int line_bank(logic [ADDR_BITS-1:0] addr);
    return int'(addr[16:14] ^ addr[19:17] ^ addr[2:0]);
  endfunction

  function automatic int line_set(logic [ADDR_BITS-1:0] addr);
    return int'(addr[7:0]);
  endfunction

  function automatic logic [TAG_BITS-1:0] line_tag(logic [ADDR_BITS-1:0] addr);
    return addr[39:17];
  endfunction

  function automatic logic [5:0] line_slice(logic [ADDR_BITS-1:0] addr);
    return addr[13:8] ^ addr[25:20];
  endfunction

  function automatic logic [ADDR_BITS-1:0] line_address(logic [5:0] slice, int bank, int set,
                                                        logic [TAG_BITS-1:0] tag);
    logic [ADDR_BITS-1:0] addr;
    addr[39:17] = tag;
    addr[7:0]   = 8'(set);
    addr[16:14] = 3'(bank) ^ addr[19:17] ^ addr[2:0];
    addr[13:8]  = slice ^ addr[25:20];
    return addr;
  endfunction

  // ===========================================================================
  // Entry code
  // ===========================================================================
  // Data bit i takes the i-th Hamming position from 3 up that is not a power
  // of two, check bit j takes position 2^j and the overall parity bit 0, so
  // positions 0 to 54 each name one codeword bit and 55 to 63 name none.
  localparam int ECC_CLEAN         = 0;
  localparam int ECC_CORRECTED     = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  function automatic int code_position(int index);
    int count;
    if (index == CODE_BITS - 1) begin
      return 0;
    end
    if (index >= DATA_BITS) begin
      return 1 << (index - DATA_BITS);
    end
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int code_index(int position);
    for (int index = 0; index < CODE_BITS; index++) begin
      if (code_position(index) == position) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int code_syndrome(bit [CODE_BITS-1:0] flips);
    int syndrome;
    syndrome = 0;
    for (int index = 0; index < CODE_BITS; index++) begin
      if (flips[index]) begin
        syndrome = syndrome ^ code_position(index);
      end
    end
    return syndrome;
  endfunction

  // Outcome of reading a codeword with the given bits flipped. Odd parity
  // with a syndrome that names a bit flips that bit, which corrects one
  // flipped bit and miscorrects three whose positions add up to a fourth.
  // data_error gives the data bits in which the decoder's output is wrong.
  function automatic int code_outcome(bit [CODE_BITS-1:0] flips, output bit [DATA_BITS-1:0] data_error);
    int                 syndrome;
    bit [CODE_BITS-1:0] residual;
    syndrome = code_syndrome(flips);
    residual = flips;
    if (^flips && syndrome < CODE_BITS) begin
      residual[code_index(syndrome)] = !residual[code_index(syndrome)];
    end
    data_error = residual[DATA_BITS-1:0];
    if (^flips) begin
      return syndrome < CODE_BITS ? ECC_CORRECTED : ECC_UNCORRECTABLE;
    end
    return syndrome == 0 ? ECC_CLEAN : ECC_UNCORRECTABLE;
  endfunction

  // ===========================================================================
  // Filter reference model
  // ===========================================================================
  class filter_model;

    bit [TAG_BITS-1:0] tag     [BANKS][SETS][WAYS];
    bit [1:0]          state   [BANKS][SETS][WAYS];
    bit [5:0]          owner   [BANKS][SETS][WAYS];
    bit [15:0]         sharers [BANKS][SETS][WAYS];
    bit                nru     [BANKS][SETS][WAYS];
    bit                broken  [BANKS][SETS][WAYS];

    bit                target_en;
    bit [WAYS-1:0]     way_disable;
    bit [5:0]          slice;
    int unsigned       uncorrectable_reads;

    function new();
      target_en         = 1'b1;
      way_disable       = '0;
      slice             = '0;
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            tag[b][s][w]     = '0;
            state[b][s][w]   = ST_INVALID;
            owner[b][s][w]   = '0;
            sharers[b][s][w] = '0;
            nru[b][s][w]     = 1'b0;
            broken[b][s][w]  = 1'b0;
          end
        end
      end
      uncorrectable_reads = 0;
    endfunction

    // Element by element, because whole-array copies of this size compile slowly
    function void copy_from(filter_model other);
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            tag[b][s][w]     = other.tag[b][s][w];
            state[b][s][w]   = other.state[b][s][w];
            owner[b][s][w]   = other.owner[b][s][w];
            sharers[b][s][w] = other.sharers[b][s][w];
            nru[b][s][w]     = other.nru[b][s][w];
            broken[b][s][w]  = other.broken[b][s][w];
          end
        end
      end
      target_en           = other.target_en;
      way_disable         = other.way_disable;
      slice               = other.slice;
      uncorrectable_reads = other.uncorrectable_reads;
    endfunction

    // A read of way w with the given codeword bits flipped. An uncorrectable
    // way stays broken, and a corrected or undetected error leaves the
    // decoder's data in the entry, which the write-back encodes afresh.
    function int read_flipped(int b, int s, int w, bit [CODE_BITS-1:0] flips);
      bit [DATA_BITS-1:0] data_error;
      int                 outcome;
      outcome = code_outcome(flips, data_error);
      broken[b][s][w] = outcome == ECC_UNCORRECTABLE;
      if (outcome != ECC_UNCORRECTABLE) begin
        tag[b][s][w]     = tag[b][s][w] ^ data_error[TAG_BITS-1:0];
        state[b][s][w]   = state[b][s][w] ^ data_error[25:24];
        owner[b][s][w]   = owner[b][s][w] ^ data_error[31:26];
        sharers[b][s][w] = sharers[b][s][w] ^ data_error[47:32];
      end
      return outcome;
    endfunction

    // Way predicates
    function bit usable(int b, int s, int w);
      return !broken[b][s][w];
    endfunction

    function bit enabled(int w);
      return !way_disable[w];
    endfunction

    function bit valid(int b, int s, int w);
      return state[b][s][w] != ST_INVALID;
    endfunction

    function int find_hit(int b, int s, bit [TAG_BITS-1:0] line_tag);
      for (int w = 0; w < WAYS; w++) begin
        if (valid(b, s, w) && usable(b, s, w) && tag[b][s][w] == line_tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function void count_reads(int b, int s);
      for (int w = 0; w < WAYS; w++) begin
        if (broken[b][s][w]) begin
          uncorrectable_reads++;
        end
      end
    endfunction

    // Replacement
    function void touch(int b, int s, int w);
      bit all_set;
      nru[b][s][w] = 1'b1;
      all_set = 1'b1;
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && enabled(v) && usable(b, s, v) && valid(b, s, v) && !nru[b][s][v]) begin
          all_set = 1'b0;
        end
      end
      if (all_set) begin
        for (int v = 0; v < WAYS; v++) begin
          if (v != w && enabled(v) && usable(b, s, v) && valid(b, s, v)) begin
            nru[b][s][v] = 1'b0;
          end
        end
      end
    endfunction

    function int free_way(int b, int s);
      for (int w = 0; w < WAYS; w++) begin
        if (enabled(w) && usable(b, s, w) && !valid(b, s, w)) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int victim_way(int b, int s);
      int first;
      first = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (enabled(w) && usable(b, s, w)) begin
          if (first < 0) begin
            first = w;
          end
          if (!nru[b][s][w]) begin
            return w;
          end
        end
      end
      return first;
    endfunction

    function logic [ADDR_BITS-1:0] line_of(int b, int s, int w);
      return line_address(slice, b, s, tag[b][s][w]);
    endfunction

    // Hint lookup
    function void hint(input logic [ADDR_BITS-1:0] addr, output bit llc,
                       output bit [5:0] target);
      int b;
      int s;
      int w;
      b = line_bank(addr);
      s = line_set(addr);
      count_reads(b, s);
      w = find_hit(b, s, line_tag(addr));
      llc    = 1'b1;
      target = '0;
      if (w >= 0) begin
        if (target_en && (state[b][s][w] == ST_SOLE || state[b][s][w] == ST_OWNED)) begin
          llc    = 1'b0;
          target = owner[b][s][w];
        end
        touch(b, s, w);
      end
    endfunction

    // Fill or evict
    function void update(input bit [5:0] core, input bit op, input logic [ADDR_BITS-1:0] addr,
                         output bit binv, output logic [ADDR_BITS-1:0] binv_addr,
                         output bit [15:0] binv_sharers, output bit [5:0] binv_owner);
      int b;
      int s;
      int w;
      bit [15:0] group_bit;
      b = line_bank(addr);
      s = line_set(addr);
      group_bit = 16'(1) << core[5:2];
      binv         = 1'b0;
      binv_addr    = '0;
      binv_sharers = '0;
      binv_owner   = '0;
      count_reads(b, s);
      w = find_hit(b, s, line_tag(addr));

      // Evict, which leaves every nru bit as it was
      if (op) begin
        if (w >= 0 && owner[b][s][w] == core) begin
          if (state[b][s][w] == ST_SOLE) begin
            state[b][s][w] = ST_INVALID;
          end else if (state[b][s][w] == ST_OWNED) begin
            state[b][s][w] = ST_SHARED;
          end
        end
        return;
      end

      // Fill that hits
      if (w >= 0) begin
        if (!(state[b][s][w] == ST_SOLE && owner[b][s][w] == core)) begin
          owner[b][s][w]   = core;
          sharers[b][s][w] = sharers[b][s][w] | group_bit;
          state[b][s][w]   = ST_OWNED;
        end
        touch(b, s, w);
        return;
      end

      // Fill that allocates
      w = free_way(b, s);
      if (w < 0) begin
        w = victim_way(b, s);
        if (w < 0) begin
          binv         = 1'b1;
          binv_addr    = addr;
          binv_sharers = group_bit;
          binv_owner   = core;
          return;
        end
        binv         = 1'b1;
        binv_addr    = line_of(b, s, w);
        binv_sharers = sharers[b][s][w];
        binv_owner   = owner[b][s][w];
      end
      tag[b][s][w]     = line_tag(addr);
      state[b][s][w]   = ST_SOLE;
      owner[b][s][w]   = core;
      sharers[b][s][w] = group_bit;
      touch(b, s, w);
    endfunction

    // Whether core still counts as a possible holder of the line
    function bit tracks(logic [ADDR_BITS-1:0] addr, bit [5:0] core);
      int b;
      int s;
      int w;
      b = line_bank(addr);
      s = line_set(addr);
      w = find_hit(b, s, line_tag(addr));
      if (w < 0) begin
        return 1'b0;
      end
      if ((state[b][s][w] == ST_SOLE || state[b][s][w] == ST_OWNED) && owner[b][s][w] == core) begin
        return 1'b1;
      end
      return sharers[b][s][w][core[5:2]];
    endfunction

    function bit present(logic [ADDR_BITS-1:0] addr);
      return find_hit(line_bank(addr), line_set(addr), line_tag(addr)) >= 0;
    endfunction

    function int occupancy(int b, int s);
      int count;
      count = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (valid(b, s, w)) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
