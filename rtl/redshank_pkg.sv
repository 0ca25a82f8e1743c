// Redshank-UTC package

package redshank_pkg;

  // sizing
  localparam int LOOKAHEAD_DEPTH = 4;
  localparam int NUM_QUEUES = 8;
  localparam int LINE_TIME_BITS = 24;

  // line timing, in lanes and cycles
  localparam int LEAD_LANES = 192;
  localparam int PHY_LATENCY = 8;
  localparam int XGS_BEAT_CYCLES = 5;

  // code blocks, in 32-bit words
  localparam int XGS_BLOCK_WORDS = 54;
  localparam int XGS_PARITY_WORDS = 8;
  localparam int G50_BLOCK_WORDS = 456;
  localparam int G50_GAP_WORDS = 84;

  // status record kinds
  localparam logic [3:0] STATUS_REPLY = 4'd1;
  localparam logic [3:0] STATUS_REPORT = 4'd2;
  localparam logic [3:0] STATUS_EVENT = 4'd3;
  localparam logic [3:0] STATUS_CREDIT = 4'd4;

  // error event codes
  localparam logic [3:0] ERROR_BAD_QUEUE = 4'd1;
  localparam logic [3:0] ERROR_NO_ROOM = 4'd2;
  localparam logic [3:0] ERROR_FRAME_UNKNOWN = 4'd3;
  localparam logic [3:0] ERROR_LATE = 4'd4;
  localparam logic [3:0] ERROR_GRANT_SMALL = 4'd5;
  localparam logic [3:0] ERROR_BAD_FORMAT = 4'd6;
  localparam logic [3:0] ERROR_OVERLAP = 4'd7;

  typedef struct packed {
    logic [31:0] preamble_pattern;
    logic [7:0]  preamble_words;
    logic [63:0] delimiter;
    logic [3:0]  laser_lead;
    logic [3:0]  laser_lag;
  } profile_t;

  typedef struct packed {
    logic [13:0] alloc_id;
    logic [3:0]  frame;
    logic [19:0] start_time;
    logic [15:0] grant_words;
    logic        ploam;
    logic        dbru;
    logic [1:0]  profile;
    logic [5:0]  reserved;
  } grant_record_t;

  // allocation handed from the scheduler to the fragmenter
  typedef struct packed {
    logic [13:0] alloc_id;
    logic [23:0] start;
    logic [15:0] grant_words;
    logic        ploam;
    logic        dbru;
    logic        mode_50g;
    profile_t    profile;
    logic [23:0] release_time;
    logic        too_small;
  } release_t;

  // burst parameters that travel with the first word of a burst
  typedef struct packed {
    logic [23:0] start;
    logic [15:0] grant_words;
    logic [7:0]  preamble_words;
    logic        mode_50g;
    logic [3:0]  laser_lead;
    logic [3:0]  laser_lag;
    logic [57:0] seed;
  } burst_info_t;

  typedef struct packed {
    logic        enable;
    logic [13:0] alloc_id;
  } queue_alloc_t;

  typedef struct packed {
    logic [8:0] base;
    logic [9:0] size;
  } buffer_window_t;

  typedef struct packed {
    logic [7:0] base;
    logic [8:0] size;
  } ring_window_t;

  // register state that config_regs broadcasts
  typedef struct packed {
    logic                             mode_50g;
    logic [9:0]                       onu_id;
    logic [23:0]                      eqd;
    logic [57:0]                      seed;
    queue_alloc_t [NUM_QUEUES-1:0]    queue_alloc;
    buffer_window_t [NUM_QUEUES-1:0]  buffer_window;
    ring_window_t [NUM_QUEUES-1:0]    ring_window;
    profile_t [3:0]                   profile;
    logic [11:0][31:0]                ploam;
  } config_t;

  // descriptor as held in the ring and returned to the fragmenter
  typedef struct packed {
    logic [13:0] length;
    logic [15:0] port_id;
    logic [9:0]  word_offset;
  } descriptor_t;

endpackage
