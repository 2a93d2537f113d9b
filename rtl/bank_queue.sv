// ===========================================================================
// bank_queue.sv : bank request queue, port arbiter, set-conflict hold
// ===========================================================================
module bank_queue
  import whitney_pkg::*;
#(
  parameter int WORD_BITS = 52,
  parameter int BUSY      = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Requests from the input register, the first one older. The set is in
  // the low bits of each word.
  input  logic                     first_valid,
  input  logic [WORD_BITS-1:0]     first_word,
  input  logic                     second_valid,
  input  logic [WORD_BITS-1:0]     second_word,

  // Operations issued and not yet written back
  input  logic [BUSY-1:0]          busy_valid,
  input  logic [BUSY*SET_BITS-1:0] busy_set,

  input  logic                     issue_allowed,
  output logic                     issue_valid,
  output logic [WORD_BITS-1:0]     issue_word
);

  localparam int DEPTH      = BANK_QUEUE_DEPTH;
  localparam int CANDIDATES = DEPTH + 2;

  // Entries stay packed from slot 0 in age order
  logic [DEPTH-1:0]     entry_valid;
  logic [WORD_BITS-1:0] entry_word [DEPTH];

  // ------------------------------------------------------------------------
  // Candidates, oldest first
  // ------------------------------------------------------------------------
  logic [CANDIDATES-1:0] candidate_valid;
  logic [WORD_BITS-1:0]  candidate_word [CANDIDATES];

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      candidate_valid[index] = entry_valid[index];
      candidate_word[index]  = entry_word[index];
    end
    candidate_valid[DEPTH]     = first_valid;
    candidate_word[DEPTH]      = first_word;
    candidate_valid[DEPTH + 1] = second_valid;
    candidate_word[DEPTH + 1]  = second_word;
  end

  // ------------------------------------------------------------------------
  // Set-conflict hold and oldest-first pick
  // ------------------------------------------------------------------------
  logic [CANDIDATES-1:0] blocked;
  logic [CANDIDATES-1:0] eligible;
  logic [CANDIDATES-1:0] pick;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      blocked[index] = 1'b0;
      for (int older = 0; older < index; older++) begin
        if (candidate_valid[older] && candidate_word[older][SET_BITS-1:0] == candidate_word[index][SET_BITS-1:0]) begin
          blocked[index] = 1'b1;
        end
      end
      for (int stage = 0; stage < BUSY; stage++) begin
        if (busy_valid[stage] && busy_set[stage*SET_BITS +: SET_BITS] == candidate_word[index][SET_BITS-1:0]) begin
          blocked[index] = 1'b1;
        end
      end
    end
  end

  assign eligible = candidate_valid & ~blocked & {CANDIDATES{issue_allowed}};

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      pick[index] = eligible[index];
      for (int older = 0; older < index; older++) begin
        if (eligible[older]) begin
          pick[index] = 1'b0;
        end
      end
    end
  end

  assign issue_valid = |eligible;

  always_comb begin
    issue_word = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (pick[index]) begin
        issue_word = issue_word | candidate_word[index];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Removal, shift down and append
  // ------------------------------------------------------------------------
  logic [DEPTH-1:0]     shift;
  logic [DEPTH-1:0]     kept_valid;
  logic [WORD_BITS-1:0] kept_word [DEPTH];
  logic                 first_stays;
  logic                 second_stays;
  logic                 append_valid;
  logic [WORD_BITS-1:0] append_word;
  logic                 append_second;
  logic [DEPTH-1:0]     next_valid;
  logic [DEPTH-1:0]     load;
  logic [WORD_BITS-1:0] next_word [DEPTH];
  logic                 overflow;

  always_comb begin
    logic removed;
    removed = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      removed      = removed || pick[index];
      shift[index] = removed;
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      kept_valid[index] = shift[index] ? entry_valid[index + 1] : entry_valid[index];
      kept_word[index]  = shift[index] ? entry_word[index + 1] : entry_word[index];
    end
    kept_valid[DEPTH - 1] = entry_valid[DEPTH - 1] && !shift[DEPTH - 1];
    kept_word[DEPTH - 1]  = entry_word[DEPTH - 1];
  end

  assign first_stays   = first_valid && !pick[DEPTH];
  assign second_stays  = second_valid && !pick[DEPTH + 1];
  assign append_valid  = first_stays || second_stays;
  assign append_word   = first_stays ? first_word : second_word;
  assign append_second = first_stays && second_stays;

  // The first free slot takes the older new request, the one above it the
  // younger
  logic [DEPTH-1:0] kept_below;
  logic [DEPTH-1:0] kept_two_below;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;

  assign kept_below     = {kept_valid[DEPTH-2:0], 1'b1};
  assign kept_two_below = {kept_valid[DEPTH-3:0], 2'b11};
  assign first_free     = ~kept_valid & kept_below;
  assign second_free    = ~kept_valid & ~kept_below & kept_two_below;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      next_valid[index] = kept_valid[index];
      next_word[index]  = kept_word[index];
      load[index]       = shift[index];
      if (first_free[index]) begin
        next_valid[index] = append_valid;
        next_word[index]  = append_word;
        load[index]       = append_valid;
      end
      if (second_free[index]) begin
        next_valid[index] = append_second;
        next_word[index]  = second_word;
        load[index]       = append_second;
      end
    end
  end

  assign overflow = (append_valid && kept_valid[DEPTH - 1]) || (append_second && kept_valid[DEPTH - 2]);

  // ------------------------------------------------------------------------
  // Entry registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (load[index]) begin
        entry_word[index] <= next_word[index];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !overflow)
    else $error("bank queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (entry_valid & (entry_valid + 1'b1)) == '0)
    else $error("bank queue entries not packed from slot 0");

endmodule
