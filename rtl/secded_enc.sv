// ===========================================================================
// secded_enc.sv : SEC-DED (55,48) check bit encoder
// ===========================================================================
module secded_enc
  import whitney_pkg::*;
(
  input  logic [DATA_BITS-1:0]           data,
  output logic [CODE_BITS-DATA_BITS-1:0] check
);

  localparam int CHECK_BITS = CODE_BITS - DATA_BITS;

  // Hamming position of each data bit, skipping the powers of two
  function automatic int data_position(input int index);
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

  // The last check bit gives the whole codeword even parity. It covers the
  // data bits whose position has an even number of ones.
  function automatic logic [DATA_BITS-1:0] check_mask(input int check_index);
    logic [DATA_BITS-1:0] mask;
    logic [5:0]           position;
    for (int index = 0; index < DATA_BITS; index++) begin
      position = 6'(data_position(index));
      if (check_index < CHECK_BITS - 1) begin
        mask[index] = position[check_index];
      end else begin
        mask[index] = ~^position;
      end
    end
    return mask;
  endfunction

  for (genvar index = 0; index < CHECK_BITS; index++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(index);
    assign check[index] = ^(data & MASK);
  end

endmodule
