// ===========================================================================
// secded_dec.sv : SEC-DED (55,48) decoder and corrector
// ===========================================================================
module secded_dec
  import whitney_pkg::*;
(
  input  logic [CODE_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  localparam int CHECK_BITS = CODE_BITS - DATA_BITS;

  // Hamming position of each data bit, as in the encoder
  function automatic int bit_position(input int index);
    int position;
    int count;
    position = 0;
    count    = 0;
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  logic [CHECK_BITS-1:0] expected;
  logic [CHECK_BITS-2:0] syndrome;
  logic                  parity;
  logic                  unused_overall;

  // Syndrome
  secded_enc u_enc (
    .data  (codeword[DATA_BITS-1:0]),
    .check (expected)
  );

  assign syndrome       = expected[CHECK_BITS-2:0] ^ codeword[DATA_BITS +: CHECK_BITS-1];
  assign parity         = ^codeword;
  assign unused_overall = expected[CHECK_BITS-1];

  // Single-bit correction
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_correct
    localparam logic [CHECK_BITS-2:0] POSITION = 6'(bit_position(index));
    assign data[index] = codeword[index] ^ (parity && syndrome == POSITION);
  end

  // A syndrome of 55 to 63 with odd parity names no bit. It means three or
  // more flipped bits.
  assign corrected     = parity && syndrome < 6'(CODE_BITS);
  assign uncorrectable = parity ? syndrome >= 6'(CODE_BITS) : syndrome != '0;

endmodule
