// Readout formats and sizes

package readout_pkg;

  // board sizes
  localparam int LINKS = 4;
  localparam int CHIPS = 8;
  localparam int SLOTS = 8;
  localparam int OUT_LINKS = 2;
  localparam int RX_LANES = 3;
  localparam int TX_LANES = 7;

  // time base
  localparam int SEQ_BITS = 16;
  localparam int BXID_BITS = 12;
  localparam int ORBIT_BX = 3564;
  localparam int EE_MAX_STEP = 448;
  localparam int STALL_BX = 160;
  localparam int ALIGN_COLUMNS = 64;

  // 8b/10b control symbols, as {k, byte}
  localparam logic [8:0] K28_0 = {1'b1, 8'h1C};
  localparam logic [8:0] K28_1 = {1'b1, 8'h3C};
  localparam logic [8:0] K28_2 = {1'b1, 8'h5C};
  localparam logic [8:0] K28_3 = {1'b1, 8'h7C};
  localparam logic [8:0] K28_4 = {1'b1, 8'h9C};
  localparam logic [8:0] K28_5 = {1'b1, 8'hBC};
  localparam logic [8:0] K28_6 = {1'b1, 8'hDC};
  localparam logic [8:0] K23_7 = {1'b1, 8'hF7};
  localparam logic [8:0] K27_7 = {1'b1, 8'hFB};
  localparam logic [8:0] K29_7 = {1'b1, 8'hFD};
  localparam logic [8:0] K30_7 = {1'b1, 8'hFE};

  localparam logic [8:0] SYM_IDLE = K28_5;
  localparam logic [8:0] SYM_ALIGN = K28_1;
  localparam logic [8:0] SYM_EE = K28_2;
  localparam logic [8:0] SYM_SYNC = K28_1;

  // link period and output framing
  localparam int RX_PERIOD_SYMBOLS = 33;
  localparam int SYNC_PERIOD_COLUMNS = 512;
  localparam int FRAME_WORDS = 8;

  // super-pixel word on the front-end link
  typedef struct packed {
    logic       chip;
    logic [8:0] bxid_low;
    logic [6:0] column;
    logic [5:0] row;
    logic [7:0] hitmap;
    logic       isolated;
  } sp_word_t;

  // end-event payload
  typedef struct packed {
    logic [9:0]  reserved;
    logic        closing;
    logic        epoch;
    logic [11:0] bxid;
  } ee_payload_t;

  // decoded word from a receiver, core side of the CDC FIFO
  typedef enum logic [1:0] {
    WORD_SP = 2'd0,
    WORD_EE = 2'd1,
    WORD_DROP = 2'd2
  } word_kind_t;

  typedef struct packed {
    word_kind_t  kind;
    logic [31:0] data;
  } rx_word_t;

  // BX record from the timing unit
  typedef struct packed {
    logic [15:0] seq;
    logic [11:0] bxid;
    logic        epoch_start;
    logic        flywheel;
  } bx_record_t;

  // super-pixel inside the core, after flip mirroring
  typedef struct packed {
    logic [2:0] chip;
    logic [6:0] column;
    logic [5:0] row;
    logic [7:0] hitmap;
    logic       isolated;
  } sp_t;

  // event descriptor handed to a slot
  typedef struct packed {
    logic [15:0]        seq;
    logic [11:0]        bxid;
    logic [3:0]         missing;
    logic               lost;
    logic               epoch_start;
    logic [1:0]         ftype;
    logic [15:0]        close_time;
    logic [CHIPS*6-1:0] chip_count;
    logic [CHIPS*9-1:0] chip_start;
  } descriptor_t;

  // per-event summary from a slot, ahead of its clusters
  typedef struct packed {
    logic [15:0] seq;
    logic [11:0] bxid;
    logic [9:0]  count;
    logic [1:0]  ftype;
    logic [3:0]  missing;
    logic        lost;
    logic        evicted;
    logic        epoch_start;
    logic [15:0] close_time;
  } event_summary_t;

  // output words
  typedef struct packed {
    logic [11:0] bxid;
    logic [9:0]  fsize;
    logic [1:0]  ftype;
    logic        truncated;
    logic [3:0]  missing;
    logic        lost;
    logic        evicted;
    logic        epoch_start;
  } header_word_t;

  typedef struct packed {
    logic [2:0] chip;
    logic [9:0] x;
    logic [9:0] y;
    logic [4:0] size;
    logic       isolated;
    logic       double_cluster;
    logic       window_edge;
    logic       evicted;
  } cluster_word_t;

  localparam logic [1:0] FTYPE_DATA = 2'd0;
  localparam logic [1:0] FTYPE_NO_LINK = 2'd1;

  // spy form of an end-event word
  function automatic logic [31:0] spy_ee(input logic epoch, input logic closing, input logic [11:0] bxid);
    return 32'hFFC0_0000 | (32'(epoch) << 21) | (32'(bxid) << 9) | 32'(closing);
  endfunction

endpackage
