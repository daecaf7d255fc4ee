// Shared widths, encodings and register addresses

package ioc_pkg;

  // address split
  localparam int LINE_ADDR_W = 46;
  localparam int SET_W = 7;
  localparam int TAG_W = 39;
  localparam int WAYS = 4;
  localparam int SETS = 128;

  // request fields
  localparam int DEV_ID_W = 8;
  localparam int PASID_W = 20;
  localparam int VPN_W = 45;
  localparam int LINE_BITS = 512;
  localparam int LINE_BYTES = 64;

  // tag word: {zeros[10:0], check[6:0], pointer[4:0], dirty, pending, tag[38:0]}
  localparam int XLAT_PTR_W = 5;
  localparam int TAG_PAYLOAD_W = TAG_W + 2 + XLAT_PTR_W;
  localparam int TAG_CHECK_W = 7;
  localparam int TAG_WORD_W = 64;

  // tag word fields
  localparam int TAG_PENDING_BIT = 39;
  localparam int TAG_DIRTY_BIT = 40;
  localparam int TAG_POINTER_LSB = 41;
  localparam int TAG_CODEWORD_W = TAG_PAYLOAD_W + TAG_CHECK_W;

  // Hsiao check rows over the 46 payload bits: the 35 weight-3 columns, then
  // the first 11 weight-5 columns, so every column has odd weight
  localparam logic [TAG_CHECK_W-1:0][TAG_PAYLOAD_W-1:0] TAG_CHECK_ROWS = {
    46'h3e07fff00000,
    46'h01f7c00ffc00,
    46'h3dec3c0f03f0,
    46'h3bda2388e38e,
    46'h37b912649a6d,
    46'h2f788952555b,
    46'h1ef844b12cb7
  };

  // pipeline op kinds
  typedef enum logic [2:0] {
    OP_DEVICE = 3'd0,
    OP_FILL = 3'd1,
    OP_SNOOP = 3'd2,
    OP_CORRECT = 3'd3,
    OP_WALK = 3'd4
  } op_kind_t;

  // snoop decisions at P2
  typedef enum logic [2:0] {
    SNOOP_RETRY = 3'd0,
    SNOOP_HOLD = 3'd1,
    SNOOP_ANSWER_MISS = 3'd2,
    SNOOP_ANSWER_CLEAN = 3'd3,
    SNOOP_DIRTY = 3'd4,
    SNOOP_CONVERT = 3'd5
  } snoop_outcome_t;

  // data buffers
  localparam int FILL_BUFFERS = 2;
  localparam int WRITEBACK_BUFFERS = 2;
  localparam int QUEUE_ENTRIES = 4;
  localparam int LIVE_COUNT_W = 10;

  // host side
  localparam int TRACKER_ENTRIES = 8;
  localparam int HOST_TAG_W = 4;
  localparam int SNOOP_ID_W = 4;

  // device opcodes
  localparam logic [1:0] DEV_OP_LOAD = 2'd0;
  localparam logic [1:0] DEV_OP_STORE = 2'd1;

  // device response status
  localparam logic [1:0] DEV_STATUS_OKAY = 2'd0;
  localparam logic [1:0] DEV_STATUS_HOST_ERROR = 2'd1;
  localparam logic [1:0] DEV_STATUS_OP_ERROR = 2'd2;
  localparam logic [1:0] DEV_STATUS_RETRANSLATE = 2'd3;

  // host request opcodes
  localparam logic [1:0] HOST_OP_READ_LINE = 2'd0;
  localparam logic [1:0] HOST_OP_WRITE_LINE = 2'd1;
  localparam logic [1:0] HOST_OP_SNOOP_WRITE = 2'd2;

  // host response opcodes
  localparam logic HOST_RSP_FILL = 1'b0;
  localparam logic HOST_RSP_WRITE_ACK = 1'b1;

  // snoop response status
  localparam logic [1:0] SNOOP_MISS = 2'd0;
  localparam logic [1:0] SNOOP_CLEAN = 2'd1;

  // register addresses (byte addresses of 32-bit registers)
  localparam logic [7:0] CSR_ID = 8'h00;
  localparam logic [7:0] CSR_CONTROL = 8'h04;
  localparam logic [7:0] CSR_STATUS = 8'h08;
  localparam logic [7:0] CSR_TAG_ERROR_LOG = 8'h0C;
  localparam logic [7:0] CSR_HIT_COUNT = 8'h10;
  localparam logic [7:0] CSR_MISS_COUNT = 8'h14;
  localparam logic [7:0] CSR_WRITEBACK_COUNT = 8'h18;
  localparam logic [7:0] CSR_SNOOP_COUNT = 8'h1C;
  localparam logic [7:0] CSR_SHOOTDOWN_COUNT = 8'h20;
  localparam logic [7:0] CSR_CORRECTED_COUNT = 8'h24;
  localparam logic [7:0] CSR_UNCORRECTABLE_COUNT = 8'h28;
  localparam logic [7:0] CSR_DROPPED_RESPONSE_COUNT = 8'h2C;
  localparam logic [7:0] CSR_LOST_STORE_COUNT = 8'h30;

  localparam logic [31:0] IOC_ID_VALUE = 32'h494F_4301;

endpackage
