// ===========================================================================
// hint_intake.sv : west hint intake and line slot allocation
// ===========================================================================
module hint_intake
  import whitney_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 slice_ready,

  // West edge. Header bits 63:52 are reserved.
  input  logic                 br_hint_valid,
  output logic                 br_hint_ready,
  input  logic [51:0]          br_hint_header,
  input  logic [LINE_BITS-1:0] br_hint_line,

  // Bank queues that can take a hint
  input  logic [BANKS-1:0]     bank_open,

  // Line buffer read of the next edge
  input  logic                 read_en,
  input  logic                 read_pair,

  // Slots read out by the stash egress
  input  logic                 slot_free,
  input  logic [SLOT_BITS-1:0] slot_free_id,

  // Intake register, moving on to a bank
  output logic                 hint_go,
  output logic [2:0]           hint_bank,
  output logic [SET_BITS-1:0]  hint_set,
  output logic [TAG_BITS-1:0]  hint_tag,
  output logic [TXN_BITS-1:0]  hint_txn,
  output logic [SLOT_BITS-1:0] hint_slot,
  output logic [LINE_BITS-1:0] hint_line
);

  logic                 hint_valid;
  logic                 transfer;
  logic                 line_clk;
  logic [LINE_SLOTS-1:0] slot_open;
  logic                 candidate_a_valid;
  logic                 candidate_b_valid;
  logic [5:0]           candidate_a;
  logic [5:0]           candidate_b;
  logic                 use_pair_b;
  logic                 slot_ok;
  logic [63:0]          remaining_a;
  logic [63:0]          remaining_b;
  logic                 next_a_valid;
  logic                 next_b_valid;
  logic [5:0]           next_a;
  logic [5:0]           next_b;
  logic [6:0]           keep_a;
  logic [6:0]           keep_b;
  logic [6:0]           take_a;
  logic [6:0]           take_b;

  // Slot choice away from the pair read at the next edge
  assign use_pair_b = read_en ? !read_pair : !candidate_a_valid;
  assign slot_ok    = use_pair_b ? candidate_b_valid : candidate_a_valid;
  assign hint_go    = hint_valid && bank_open[hint_bank] && slot_ok;
  assign hint_slot  = {use_pair_b, use_pair_b ? candidate_b : candidate_a};

  // Handshake. Ready falls as soon as the reset is asserted, since the
  // intake register is cleared at the next edge.
  assign br_hint_ready = rst_n && slice_ready && (!hint_valid || hint_go);
  assign transfer      = br_hint_valid && br_hint_ready;

  // Intake register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= 1'b0;
    end else if (transfer) begin
      hint_valid <= 1'b1;
    end else if (hint_go) begin
      hint_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      hint_bank <= bank_of(br_hint_header[39:0]);
      hint_set  <= set_of(br_hint_header[39:0]);
      hint_tag  <= tag_of(br_hint_header[39:0]);
      hint_txn  <= br_hint_header[51:40];
    end
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    hint_line <= br_hint_line;
  end

  // Free slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '1;
    end else begin
      for (int s = 0; s < LINE_SLOTS; s++) begin
        if (slot_free && slot_free_id == SLOT_BITS'(s)) begin
          slot_open[s] <= 1'b1;
        end else if (hint_go && hint_slot == SLOT_BITS'(s)) begin
          slot_open[s] <= 1'b0;
        end
      end
    end
  end

  // Lowest open slot of a pair: the lowest group of eight with an open
  // slot, and the lowest open slot of each group, found side by side
  function automatic logic [6:0] first_open(logic [63:0] open);
    logic [7:0]      group_any;
    logic [7:0][2:0] offset;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |open[g*8 +: 8];
      offset[g]    = '0;
      for (int m = 7; m >= 0; m--) begin
        if (open[g*8 + m]) begin
          offset[g] = 3'(m);
        end
      end
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {|group_any, group, offset[group]};
  endfunction

  // Next candidates, from the open slots less the one taken now. Both
  // outcomes are searched ahead of the take, which comes late in the cycle.
  // A slot freed in this cycle becomes a candidate one cycle later.
  always_comb begin
    remaining_a = slot_open[63:0];
    remaining_b = slot_open[127:64];
    remaining_a[candidate_a] = 1'b0;
    remaining_b[candidate_b] = 1'b0;
    keep_a = first_open(slot_open[63:0]);
    keep_b = first_open(slot_open[127:64]);
    take_a = first_open(remaining_a);
    take_b = first_open(remaining_b);
    {next_a_valid, next_a} = (hint_go && !use_pair_b) ? take_a : keep_a;
    {next_b_valid, next_b} = (hint_go && use_pair_b) ? take_b : keep_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_a_valid <= 1'b0;
      candidate_b_valid <= 1'b0;
      candidate_a       <= '0;
      candidate_b       <= '0;
    end else begin
      candidate_a_valid <= next_a_valid;
      candidate_b_valid <= next_b_valid;
      candidate_a       <= next_a;
      candidate_b       <= next_b;
    end
  end

  // Slot bookkeeping
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_free |-> !slot_open[slot_free_id])
    else $error("hint_intake: a free slot was released again");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hint_go |-> slot_open[hint_slot])
    else $error("hint_intake: a slot in use was allocated");

endmodule
