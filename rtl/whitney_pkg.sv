// ===========================================================================
// whitney_pkg.sv : sizes, entry states and address hashes
// ===========================================================================
package whitney_pkg;

  // Filter geometry
  localparam int WAYS        = 10;
  localparam int SETS        = 256;
  localparam int SET_BITS    = 8;
  localparam int TAG_BITS    = 23;
  localparam int ENTRY_BITS  = 56;
  localparam int CODE_BITS   = 55;
  localparam int DATA_BITS   = 48;
  localparam int ROW_BITS    = WAYS * ENTRY_BITS;
  localparam int ROW_SRAMS   = (ROW_BITS + 63) / 64;
  localparam int WAY_BITS    = 4;

  // Slice resources
  localparam int BANKS           = 8;
  localparam int PARTS           = 4;
  localparam int TRACKER_ENTRIES = 32;
  localparam int TRACKER_ID_BITS = 5;
  localparam int LINE_SLOTS      = 128;
  localparam int SLOT_BITS       = 7;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int TXN_BITS        = 12;
  localparam int ADDR_BITS       = 40;
  localparam int LINE_BITS       = 512;

  // Credits after a mesh reset
  localparam int UPD_CREDITS   = 8;
  localparam int ACK_CREDITS   = 4;
  localparam int STASH_CREDITS = 8;
  localparam int BINV_CREDITS  = 4;

  // Entry states
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_SOLE    = 2'd1;
  localparam logic [1:0] ST_OWNED   = 2'd2;
  localparam logic [1:0] ST_SHARED  = 2'd3;

  // Address fields
  function automatic logic [SET_BITS-1:0] set_of(input logic [ADDR_BITS-1:0] addr);
    return addr[7:0];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [ADDR_BITS-1:0] addr);
    return addr[39:17];
  endfunction

  function automatic logic [2:0] bank_of(input logic [ADDR_BITS-1:0] addr);
    return addr[16:14] ^ addr[19:17] ^ addr[2:0];
  endfunction

  function automatic logic [5:0] slice_of(input logic [ADDR_BITS-1:0] addr);
    return addr[13:8] ^ addr[25:20];
  endfunction

  // Rebuild a line address from slice, bank, set and tag
  function automatic logic [ADDR_BITS-1:0] addr_of(input logic [5:0]          slice,
                                                   input logic [2:0]          bank,
                                                   input logic [SET_BITS-1:0] set,
                                                   input logic [TAG_BITS-1:0] tag);
    logic [ADDR_BITS-1:0] addr;
    addr[39:17] = tag;
    addr[7:0]   = set;
    addr[16:14] = bank ^ tag[2:0] ^ set[2:0];
    addr[13:8]  = slice ^ tag[8:3];
    return addr;
  endfunction

endpackage
