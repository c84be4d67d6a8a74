// Bromo-RTE widths and types

package rte_pkg;

  // Sizes
  localparam int CONNECTIONS_PER_SLICE = 256;
  localparam int RING_SLOTS = 8;
  localparam int SACK_BLOCKS = 4;
  localparam int FETCH_WINDOW = 16;
  localparam int BEAT_BYTES = 32;

  // Port data widths
  localparam int ACK_BITS = 304;
  localparam int APP_BITS = 144;
  localparam int DREQ_BITS = 96;
  localparam int DRSP_BITS = 290;
  localparam int SEG_BITS = 352;
  localparam int CPL_BITS = 64;
  localparam int SCAN_CHAINS = 32;

  // Repeat hold-off, in ticks of 256 cycles counted modulo 2^13
  localparam int TICK_SHIFT = 8;
  localparam int STAMP_BITS = 13;
  localparam int HOLDOFF_BITS = 10;
  localparam logic [HOLDOFF_BITS-1:0] HOLDOFF_RESET = 10'd244;

  // Opens and closes of a slice, counted modulo 2^ORDER_BITS. An append's count
  // is never more than 16 ahead of its slice's, so the sign bit of the
  // difference tells whether the slice has issued all of them.
  localparam int ORDER_BITS = 5;

  function automatic logic order_reached(logic [ORDER_BITS-1:0] issued, logic [ORDER_BITS-1:0] order);
    logic [ORDER_BITS-1:0] ahead;
    ahead = issued - order;
    return !ahead[ORDER_BITS-1];
  endfunction

  // Word kinds on the ACK port
  localparam logic KIND_ACK = 1'b0;
  localparam logic KIND_CONFIG = 1'b1;

  // Configuration opcodes
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_OPEN = 4'd2;
  localparam logic [3:0] OP_CLOSE = 4'd3;

  // Completion kinds
  localparam logic [1:0] CPL_COMPLETION = 2'd0;
  localparam logic [1:0] CPL_CONFIG = 2'd1;
  localparam logic [1:0] CPL_ERROR = 2'd2;

  // Configuration response status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd2;
  localparam logic [3:0] STATUS_BAD_CONNECTION = 4'd3;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_HOLDOFF = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DROP_CONNECTION = 8'h10;
  localparam logic [7:0] REG_DROP_CLOSED_ACK = 8'h11;
  localparam logic [7:0] REG_DROP_INVALID_SACK = 8'h12;
  localparam logic [7:0] REG_DROP_CLOSED_APPEND = 8'h13;
  localparam logic [7:0] REG_DROP_NO_RECORD = 8'h14;
  localparam logic [7:0] REG_DROP_DMA_TAG = 8'h15;
  localparam logic [7:0] REG_COVERED_APPEND = 8'h16;
  localparam int COUNTERS = 7;

  // Identification register, NUM_SLICES in the low byte
  localparam logic [23:0] ID_CODE = 24'h425254;

  // Drop and event counters, in register order from 0x10
  localparam int EVENT_CONNECTION = 0;
  localparam int EVENT_CLOSED_ACK = 1;
  localparam int EVENT_INVALID_SACK = 2;
  localparam int EVENT_CLOSED_APPEND = 3;
  localparam int EVENT_NO_RECORD = 4;
  localparam int EVENT_DMA_TAG = 5;
  localparam int EVENT_COVERED_APPEND = 6;

  typedef logic [31:0] seq_t;

  // Left edge in the low half
  typedef struct packed {
    seq_t right;
    seq_t left;
  } sack_block_t;

  // ACK word, bit 0 is kind
  typedef struct packed {
    logic [1:0] reserved;
    sack_block_t [SACK_BLOCKS-1:0] block;
    logic [2:0] block_count;
    seq_t cumulative_ack;
    logic [9:0] connection;
    logic kind;
  } ack_word_t;

  // Configuration word, same port and kind bit
  typedef struct packed {
    logic [208:0] reserved;
    seq_t initial_sequence;
    logic [9:0] connection;
    logic [31:0] write_data;
    logic [7:0] address;
    logic [7:0] tag;
    logic [3:0] opcode;
    logic kind;
  } config_word_t;

  // PDU record, one ring slot
  typedef struct packed {
    logic [43:0] handle;
    logic [15:0] command_id;
    logic valid;
    logic last;
    logic data_digest;
    logic header_digest;
    logic [7:0] header_length;
    logic [23:0] length;
    seq_t start;
  } record_t;

  // Append word
  typedef struct packed {
    logic [5:0] reserved;
    record_t record;
    logic [9:0] connection;
  } append_word_t;

  // DMA fetch request
  typedef struct packed {
    logic [19:0] reserved;
    logic [7:0] tag;
    logic [23:0] length;
    logic [43:0] handle;
  } dreq_word_t;

  // DMA read data beat
  typedef struct packed {
    logic [12:0] reserved;
    logic [5:0] byte_count;
    logic [4:0] first_byte;
    logic last;
    logic first;
    logic [7:0] tag;
    logic [255:0] data;
  } drsp_word_t;

  // Resend segment beat
  typedef struct packed {
    logic [29:0] reserved;
    logic [15:0] command_id;
    logic last;
    logic first;
    logic [5:0] byte_count;
    seq_t first_sequence;
    logic [9:0] connection;
    logic [255:0] data;
  } seg_word_t;

  // Completion word
  typedef struct packed {
    logic [3:0] status;
    logic [31:0] read_data;
    logic [15:0] id;
    logic [9:0] connection;
    logic [1:0] kind;
  } cpl_word_t;

  // Slice ACK operation
  typedef struct packed {
    sack_block_t [SACK_BLOCKS-1:0] block;
    logic [2:0] block_count;
    seq_t cumulative_ack;
    logic [7:0] index;
  } slice_ack_t;

  // Slice append operation
  typedef struct packed {
    logic stale;
    record_t record;
    logic [7:0] index;
  } slice_append_t;

  // Slice open or close operation
  typedef struct packed {
    seq_t initial_sequence;
    logic [7:0] tag;
    logic close;
    logic [7:0] index;
  } slice_config_t;

  // Connection state word, all zero is closed and empty
  typedef struct packed {
    logic [STAMP_BITS-1:0] stamp;
    logic [RING_SLOTS-1:0] resent;
    logic [2:0] block_count;
    logic open;
    logic [3:0] used;
    logic [2:0] tail;
    seq_t cumulative_ack;
  } state_word_t;

  // Slice operation kinds
  localparam logic [1:0] OPERATION_ACK = 2'd0;
  localparam logic [1:0] OPERATION_APPEND = 2'd1;
  localparam logic [1:0] OPERATION_OPEN = 2'd2;
  localparam logic [1:0] OPERATION_CLOSE = 2'd3;

  // Resend request, slice to builder
  typedef struct packed {
    record_t record;
    logic [9:0] connection;
  } resend_t;

endpackage
