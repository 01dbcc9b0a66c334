package ecmp_pkg;

  // descriptor
  localparam int DESC_W = 160;
  localparam int KEY_W = 104;
  localparam int GROUP_W = 8;
  localparam int LENGTH_W = 14;
  localparam int HANDLE_W = 32;

  localparam int KEY_LSB = 0;
  localparam int GROUP_LSB = 104;
  localparam int LENGTH_LSB = 112;
  localparam int HANDLE_LSB = 126;

  typedef struct packed {
    logic [1:0]          spare;
    logic [HANDLE_W-1:0] handle;
    logic [LENGTH_W-1:0] length;
    logic [GROUP_W-1:0]  group;
    logic [KEY_W-1:0]    key;
  } desc_t;

  // result
  localparam int RESULT_W = 56;
  localparam int MEMBER_W = 6;

  localparam int RES_HANDLE_LSB = 0;
  localparam int RES_MEMBER_LSB = 32;
  localparam int RES_LENGTH_LSB = 38;
  localparam int RES_INVALID_BIT = 52;
  localparam int RES_MOVED_BIT = 53;

  typedef struct packed {
    logic [1:0]          spare;
    logic                moved;
    logic                invalid;
    logic [LENGTH_W-1:0] length;
    logic [MEMBER_W-1:0] member;
    logic [HANDLE_W-1:0] handle;
  } result_t;

  // group table entry
  localparam int GROUPS = 256;
  localparam int BIN_W = 11;
  localparam int BINS = 2048;
  localparam int BIN_COUNT_W = 12;
  localparam int SET_W = 3;

  localparam int ENTRY_BASE_LSB = 0;
  localparam int ENTRY_COUNT_LSB = 11;
  localparam int ENTRY_SET_LSB = 23;

  typedef struct packed {
    logic [5:0]             reserved;
    logic [SET_W-1:0]       set;
    logic [BIN_COUNT_W-1:0] count;
    logic [BIN_W-1:0]       base;
  } group_entry_t;

  // bin counter word, two bins a word
  localparam int BYTES_W = 24;
  localparam int STAMP_W = 8;
  localparam int WORD_W = 64;
  localparam int WORD_ADDR_W = 10;
  localparam int COUNTER_MACROS = 8;
  localparam int MAP_MACROS = 2;
  localparam int MACRO_WORDS = 128;

  typedef struct packed {
    logic [STAMP_W-1:0] stamp;
    logic [BYTES_W-1:0] count;
  } bin_count_t;

  localparam logic [STAMP_W-1:0] STAMP_IDLE = 8'd255;
  localparam logic [BYTES_W-1:0] BYTES_MAX = 24'hFFFFFF;
  localparam int STAMP_AGE_LIMIT = 128;

  // ticks count modulo 255
  function automatic logic [STAMP_W-1:0] tick_minus(input logic [STAMP_W-1:0] tick, input logic [STAMP_W-1:0] ticks);
    logic [STAMP_W:0] diff;
    diff = {1'b0, tick} - {1'b0, ticks};
    if (diff[STAMP_W]) begin
      diff = diff + 9'd255;
    end
    return diff[STAMP_W-1:0];
  endfunction

  // stamp set in the ticks from low to tick
  function automatic logic stamp_recent(input logic [STAMP_W-1:0] stamp, input logic [STAMP_W-1:0] low, input logic [STAMP_W-1:0] tick);
    logic in_window;
    if (low <= tick) begin
      in_window = (stamp >= low) && (stamp <= tick);
    end else begin
      in_window = (stamp >= low) || (stamp <= tick);
    end
    return in_window && (stamp != STAMP_IDLE);
  endfunction

  // macro fail index
  localparam int BIST_GROUP = 0;
  localparam int BIST_MAP0 = 1;
  localparam int BIST_COUNTER0 = 3;
  localparam int BIST_MACROS = 11;

  // table request
  localparam logic [1:0] TBL_GROUP_READ = 2'd0;
  localparam logic [1:0] TBL_GROUP_WRITE = 2'd1;
  localparam logic [1:0] TBL_MAP_READ = 2'd2;
  localparam logic [1:0] TBL_MAP_WRITE = 2'd3;

  // operation riding a pipeline position
  typedef enum logic [2:0] {
    OP_NONE,
    OP_GROUP_READ,
    OP_GROUP_WRITE,
    OP_MAP_READ,
    OP_MAP_WRITE,
    OP_CHECK,
    OP_COMMIT,
    OP_SCAN
  } op_t;

endpackage
