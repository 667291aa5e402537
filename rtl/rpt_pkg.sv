// Shared sizes, formats and the key hash of the connection tracker.
package rpt_pkg;

  // SIZES
  localparam int GROUPS = 4;
  localparam int BANKS_PER_GROUP = 4;
  localparam int WAYS = 4;
  localparam int BUCKET_BITS = 8;
  localparam int SIGNATURE_BITS = 20;
  localparam int BACKEND_BITS = 10;
  localparam int TAG_BITS = 16;
  localparam int TIME_BITS = 10;
  localparam int KEY_BITS = 98;
  localparam int DESCRIPTOR_BITS = 128;
  localparam int INPUT_DEPTH = 8;
  localparam int EGRESS_SLOTS = 16;
  localparam int SCAN_CHAINS = 16;
  localparam int RESET_STAGES = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int EVENT_CREDITS = 6;             // counter event FIFO entries per group

  // DESCRIPTOR FIELDS
  localparam int SRC_ADDR_LSB = 0;
  localparam int DST_ADDR_LSB = 32;
  localparam int SRC_PORT_LSB = 64;
  localparam int DST_PORT_LSB = 80;
  localparam int CLASS_LSB = 96;
  localparam int SYN_BIT = 98;
  localparam int ACK_BIT = 99;
  localparam int FIN_BIT = 100;
  localparam int RST_BIT = 101;
  localparam int BACKEND_LSB = 102;
  localparam int TAG_LSB = 112;

  localparam logic [1:0] CLASS_TCP = 2'd0;

  // ENTRY
  typedef enum logic [1:0] {
    STATE_FREE = 2'd0,
    STATE_ACTIVE = 2'd1,
    STATE_IDLE = 2'd2,
    STATE_CLOSING = 2'd3
  } entry_state_t;

  typedef struct packed {
    entry_state_t state;
    logic [BACKEND_BITS-1:0] backend;
    logic [SIGNATURE_BITS-1:0] signature;
  } entry_t;

  typedef entry_t [WAYS-1:0] bucket_t;

  // REQUEST AND RESULT
  typedef enum logic [1:0] {
    OP_LOOKUP = 2'd0,
    OP_OPEN = 2'd1,
    OP_CLOSE = 2'd2
  } request_op_t;

  typedef struct packed {
    logic [TIME_BITS-1:0] stamp;
    logic [SIGNATURE_BITS-1:0] signature;
    logic [BUCKET_BITS-1:0] bucket;
    logic [1:0] bank;                     // bank within the group
    request_op_t op;
    logic [BACKEND_BITS-1:0] backend;     // proposed, or the miss value
    logic [TAG_BITS-1:0] tag;
  } request_t;

  typedef struct packed {
    logic closed;
    logic full;
    logic is_new;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [TAG_BITS-1:0] tag;
  } result_t;

  // COUNTER EVENTS AND STREAM
  typedef struct packed {
    logic evict;                          // scanner eviction, for statistics
    logic decrement;
    logic [BACKEND_BITS-1:0] backend;
  } count_event_t;

  localparam int STREAM_CLEAR_BIT = 26;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h008;
  localparam logic [11:0] REG_AGE_PERIOD = 12'h00C;
  localparam logic [11:0] REG_FWD_LOOKUPS = 12'h010;
  localparam logic [11:0] REG_EVICTIONS = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h5250_5401;
  localparam logic [31:0] AGE_PERIOD_RESET = 32'h0100_0000;
  localparam int STATISTICS = 8;

  // HASH
  // CRC-32 (0x04C11DB7), zero start, key MSB first; every output bit is one XOR tree
  function automatic logic [31:0] key_hash(input logic [KEY_BITS-1:0] key);
    logic [31:0] crc;
    logic feedback;
    crc = '0;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    key_hash = crc;
  endfunction

  // Unsigned x < y as a comparison tree, so that no carry chain is built
  function automatic logic less_than(input logic [TIME_BITS-2:0] x, input logic [TIME_BITS-2:0] y);
    logic [15:0] less;
    logic [15:0] equal;
    less = '0;
    equal = '1;
    for (int i = 0; i < TIME_BITS - 1; i++) begin
      less[i] = !x[i] && y[i];
      equal[i] = x[i] == y[i];
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        less[i] = less[i + span] || (equal[i + span] && less[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    less_than = less[0];
  endfunction

  // Port-time order: a is older than b when (b - a) mod 2^TIME_BITS lies in 1 .. 2^(TIME_BITS-1) - 1
  function automatic logic time_before(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    if (a[TIME_BITS-1] == b[TIME_BITS-1])
      time_before = less_than(a[TIME_BITS-2:0], b[TIME_BITS-2:0]);
    else
      time_before = less_than(b[TIME_BITS-2:0], a[TIME_BITS-2:0]);
  endfunction

endpackage
