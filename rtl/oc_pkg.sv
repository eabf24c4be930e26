package oc_pkg;

  // sizing
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SLOT_WORDS = 4096 / SLOTS;
  localparam int WORD_BITS = $clog2(SLOT_WORDS);
  localparam int SLOT_ROWS = 1024 / SLOTS;

  // timers, core cycles
  localparam int ACTIVE_CYCLES = 206000;
  localparam int LOSS_TIMEOUT_RESET = SLOTS * 768;
  localparam int RESTART_RUN = 4;

  typedef logic [31:0] seq_t;
  typedef logic [23:0] stamp_t;
  typedef logic [10:0] line_t;
  typedef logic [10:0] pixel_t;

  // receive word, beat 0 in bits 63:48
  // dropped and cut are read only with the first word of a packet
  localparam int DROP_BITS = 8;

  typedef struct packed {
    logic [63:0]          data;
    logic                 first;
    logic                 last;
    logic [1:0]           beats;
    logic [DROP_BITS-1:0] dropped;
    logic                 cut;
  } rx_word_t;

  // slot tag
  typedef struct packed {
    logic               valid;
    seq_t               seq;
    logic [WORD_BITS:0] words;
    stamp_t             stamp;
    line_t              line;
    logic               two_rows;
  } tag_t;

  // packet header, valid with the first payload word
  typedef struct packed {
    line_t       line;
    pixel_t      offset;
    logic [11:0] length;
    logic        two_rows;
    logic [11:0] length2;
    logic        discard;
  } play_head_t;

  // payload word, first payload byte in bits 63:56
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [3:0]  bytes;
    logic [63:0] data;
  } play_word_t;

  // video formats
  localparam logic [1:0] FORMAT_1080I = 2'd0;
  localparam logic [1:0] FORMAT_1080P = 2'd1;
  localparam logic [1:0] FORMAT_720P = 2'd2;

endpackage
