// ===========================================================================
// line_buffer.sv : 128 hint lines in two pairs of macros
// ===========================================================================
module line_buffer
  import whitney_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 wr_en,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic [LINE_BITS-1:0] wr_line,
  input  logic                 rd_en,
  input  logic [SLOT_BITS-1:0] rd_slot,
  output logic [LINE_BITS-1:0] rd_line
);

  logic [1:0]           pair_write;
  logic [1:0]           pair_read;
  logic [1:0]           pair_ce;
  logic [1:0][5:0]      pair_addr;
  logic [1:0][511:0]    pair_data;
  logic                 read_pair;

  // Pair A holds slots 0 to 63, pair B slots 64 to 127
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_write[p] = wr_en && (wr_slot[6] == 1'(p));
      pair_read[p]  = rd_en && (rd_slot[6] == 1'(p));
      pair_ce[p]    = pair_write[p] || pair_read[p];
      pair_addr[p]  = pair_write[p] ? wr_slot[5:0] : rd_slot[5:0];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_pair
    sram_64x256 u_low (
      .clk   (clk),
      .ce    (pair_ce[p]),
      .we    (pair_write[p]),
      .addr  (pair_addr[p]),
      .wdata (wr_line[255:0]),
      .rdata (pair_data[p][255:0])
    );
    sram_64x256 u_high (
      .clk   (clk),
      .ce    (pair_ce[p]),
      .we    (pair_write[p]),
      .addr  (pair_addr[p]),
      .wdata (wr_line[511:256]),
      .rdata (pair_data[p][511:256])
    );
  end

  // Read pair, for the data after the edge
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_pair <= rd_slot[6];
    end
  end

  assign rd_line = pair_data[read_pair];

  // The intake places its write away from the pair being read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(pair_write[0] && pair_read[0]) && !(pair_write[1] && pair_read[1]))
    else $error("line_buffer: write and read in one pair");

endmodule
