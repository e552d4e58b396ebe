package mdd_pkg;

  // Engine count and what follows from it
  localparam int ENGINES = 3;
  localparam int TAGS = 2 * ENGINES;
  localparam int TAG_W = $clog2(TAGS);
  localparam int ENGINE_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int PEND_PER_ENGINE = 14;
  localparam int PEND_ENTRIES = ENGINES * PEND_PER_ENGINE;
  localparam int PEND_W = $clog2(PEND_ENTRIES);
  localparam int READ_LOG_DEPTH = 32;

  // Dictionary
  localparam int BANKS = 4;
  localparam int KEY_W = 10;
  localparam int BANK_ADDR_W = 8;
  localparam int VALUE_W = 64;

  // Templates and engines
  localparam int MAX_FIELDS = 32;
  localparam int FIELD_W = 5;
  localparam int TEMPLATES = 8;
  localparam int DESC_ADDR_W = 8;
  localparam int DESC_W = 32;
  localparam int OPERAND_SLOTS = 16;
  localparam int OPERAND_W = 4;

  // Ingress buffer
  localparam int BUFFER_WORDS = 256;
  localparam int WORD_ADDR_W = 8;
  localparam int BYTE_ADDR_W = 11;
  localparam int PACKET_BYTES_W = 12;
  localparam int PACKETS_IN_FLIGHT = 6;

  // Records
  localparam int RECORD_W = 190;
  localparam int LINK_RECORD_W = 256;
  localparam int RECORD_QUEUE_DEPTH = 4;

  // Scan chains of the partition: 0 to 7 on clk_core, 8 on clk_mac, 9 on clk_ring
  localparam int SCAN_CHAINS = 10;
  localparam int CLUSTER_SCAN_CHAINS = 13;

  // Descriptor fields
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_COPY = 2'd1;
  localparam logic [1:0] OP_INCREMENT = 2'd2;
  localparam logic [1:0] OP_DELTA = 2'd3;

  localparam logic [1:0] TYPE_UINT = 2'd0;
  localparam logic [1:0] TYPE_INT = 2'd1;
  localparam logic [1:0] TYPE_ASCII = 2'd2;

  localparam logic [1:0] SLOT_A = 2'd0;
  localparam logic [1:0] SLOT_B = 2'd1;
  localparam logic [1:0] SLOT_C = 2'd2;
  localparam logic [1:0] SLOT_NONE = 2'd3;

  typedef struct packed {
    logic [14:0] unused;
    logic last;
    logic [1:0] slot;
    logic [KEY_W-1:0] key;
    logic [1:0] kind;
    logic [1:0] op;
  } descriptor_t;

  // Record error codes
  localparam logic [1:0] ERR_FORMAT = 2'd0;
  localparam logic [1:0] ERR_DROPPED = 2'd1;
  localparam logic [1:0] ERR_OVERSIZE = 2'd2;
  localparam logic [1:0] ERR_EMPTY = 2'd3;

  typedef struct packed {
    logic last;
    logic error;
    logic [1:0] code;
    logic [2:0] template_id;
    logic [8:0] index;
    logic [13:0] length;
    logic [63:0] slot_a;
    logic [63:0] slot_b;
    logic [31:0] slot_c;
  } record_t;

  // A message as the prefix pass hands it to an engine
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic packet_error;
    logic [1:0] packet_code;
    logic header_error;
    logic last;
    logic [6:0] template_id;
    logic [31:0] presence;
    logic [8:0] index;
    logic [13:0] length;
    logic [BYTE_ADDR_W:0] field_bytes;
  } message_t;

  // Ring frame opcode byte
  localparam logic [1:0] RING_NOP = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;
  localparam logic [1:0] RING_FETCH = 2'd3;
  localparam int RING_BROADCAST_BIT = 4;
  localparam int RING_MISSED_BIT = 5;
  localparam int RING_VALID_BIT = 6;
  localparam int RING_DONE_BIT = 7;

  localparam logic [31:0] DECODER_ID = 32'h4D44_0000 | ENGINES;
  localparam logic [31:0] CLUSTER_ID = 32'h4D43_0008;

endpackage
