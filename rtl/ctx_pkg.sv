// Thermal-CTX shared encodings and widths
package ctx_pkg;

  // sizes
  localparam int KEY_W = 28;
  localparam int TAG_W = 10;
  localparam int OP_W = 4;
  localparam int STATUS_W = 3;
  localparam int FRAME_W = 52;
  localparam int FLAGS_W = 8;
  localparam int ADDR_W = 42;
  localparam int SET_W = 8;
  localparam int BTAG_W = 13;
  localparam int BANK_W = 3;
  localparam int WALK_ID_W = 5;
  localparam int BEAT_W = 512;
  localparam int SLOT_W = 112;
  localparam int NUM_BANKS = 8;
  localparam int BANK_CHAINS = 14;
  localparam int TOP_CHAINS = 19;
  localparam int SCAN_W = TOP_CHAINS + NUM_BANKS * BANK_CHAINS;

  // request opcodes
  localparam logic [OP_W-1:0] OP_LOOKUP = 4'd0;
  localparam logic [OP_W-1:0] OP_SET_BASE_LO = 4'd1;
  localparam logic [OP_W-1:0] OP_SET_BASE_HI = 4'd2;
  localparam logic [OP_W-1:0] OP_SET_SIZE = 4'd3;
  localparam logic [OP_W-1:0] OP_SET_SEED = 4'd4;
  localparam logic [OP_W-1:0] OP_SET_CHAIN_LIMIT = 4'd5;
  localparam logic [OP_W-1:0] OP_INVALIDATE_KEY = 4'd6;
  localparam logic [OP_W-1:0] OP_INVALIDATE_ALL = 4'd7;
  localparam logic [OP_W-1:0] OP_FENCE = 4'd8;

  // response status
  localparam logic [STATUS_W-1:0] ST_HIT = 3'd0;
  localparam logic [STATUS_W-1:0] ST_NOT_FOUND = 3'd1;
  localparam logic [STATUS_W-1:0] ST_CHAIN_LIMIT = 3'd2;
  localparam logic [STATUS_W-1:0] ST_BUS_ERROR = 3'd3;
  localparam logic [STATUS_W-1:0] ST_DONE = 3'd4;
  localparam logic [STATUS_W-1:0] ST_BAD_OP = 3'd5;

  // bank request opcode
  localparam logic BANK_OP_LOOKUP = 1'b0;
  localparam logic BANK_OP_INVALIDATE = 1'b1;

  // configuration reset values and ranges
  localparam logic [4:0] SIZE_RESET = 5'd3;
  localparam logic [4:0] SIZE_MIN = 5'd3;
  localparam logic [4:0] SIZE_MAX = 5'd24;
  localparam logic [2:0] CHAIN_LIMIT_RESET = 3'd4;
  localparam logic [2:0] CHAIN_LIMIT_MAX = 3'd4;

  // slot fields, bit positions inside a 112-bit slot
  localparam int SLOT_KEY_LSB = 0;
  localparam int SLOT_FLAGS_LSB = 28;
  localparam int SLOT_FRAME_LSB = 36;
  localparam int SLOT_VALID_BIT = 88;

  // link word at beat bits 511:448
  localparam int LINK_LSB = 448;
  localparam int LINK_VALID_BIT = 448;
  localparam int LINK_ADDR_LSB = 454;

  // bank queues and credits
  localparam int BANK_REQ_CREDITS = 8;
  localparam int BANK_RSP_CREDITS = 8;
  localparam int BANK_AR_CREDITS = 2;
  localparam int BANK_RSP_QUEUE = 4;
  localparam int BANK_MISS_QUEUE = 8;
  localparam int BANK_TAG_WAITERS = 4;
  localparam int BANK_KEYED_WAITERS = 2;
  // new requests that may pass a waiting walk outcome before the bank holds them
  localparam int BANK_OUTCOME_PASSES = 8;

  // second hash stage, a bijection on 28 bits
  function automatic logic [KEY_W-1:0] hash_mix(input logic [KEY_W-1:0] m);
    logic [KEY_W-1:0] rot5;
    logic [KEY_W-1:0] rot13;
    rot5 = {m[KEY_W-6:0], m[KEY_W-1:KEY_W-5]};
    rot13 = {m[KEY_W-14:0], m[KEY_W-1:KEY_W-13]};
    return m ^ rot5 ^ rot13;
  endfunction

endpackage
