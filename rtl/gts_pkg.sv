// Shared types, field positions and encodings of the sweeper.
package gts_pkg;

  // SIZES
  localparam int HANDLE_W    = 11;
  localparam int WORD_W      = 8;          // word index inside a bank
  localparam int BANKS       = 8;
  localparam int GEN_W       = 3;
  localparam int TICK_W      = 48;
  localparam int STAMP_W     = 16;         // arrival stamp, compared with wrap
  localparam int ENTRY_W     = 6;          // lock table entry index, events then commits
  localparam int QIDX_W      = 5;          // expiry queue index
  localparam int QDEPTH      = 32;
  localparam int LIST_W      = 10;         // {level, slot}
  localparam int EXP_CREDITS = 8;          // credits of the expiry receiver after reset

  // EVENT OPCODES
  localparam logic [2:0] OP_NONE    = 3'd0;
  localparam logic [2:0] OP_ARM     = 3'd1;
  localparam logic [2:0] OP_MODIFY  = 3'd2;
  localparam logic [2:0] OP_CANCEL  = 3'd3;
  localparam logic [2:0] OP_FILL    = 3'd4;
  localparam logic [2:0] OP_TRIGGER = 3'd5;

  // ORDER STATES
  localparam logic [2:0] ST_FREE      = 3'd0;
  localparam logic [2:0] ST_ARMED     = 3'd1;
  localparam logic [2:0] ST_FILLED    = 3'd2;
  localparam logic [2:0] ST_CANCELLED = 3'd3;
  localparam logic [2:0] ST_TRIGGERED = 3'd4;
  localparam logic [2:0] ST_EXPIRING  = 3'd5;

  // MARKET STATES
  localparam logic [2:0] MKT_CLOSED   = 3'd0;
  localparam logic [2:0] MKT_PREOPEN  = 3'd1;
  localparam logic [2:0] MKT_OPEN     = 3'd2;
  localparam logic [2:0] MKT_AUCTION  = 3'd3;
  localparam logic [2:0] MKT_HALT     = 3'd4;

  // LIST LEVELS
  localparam logic [1:0] LVL_0       = 2'd0;
  localparam logic [1:0] LVL_1       = 2'd1;
  localparam logic [1:0] LVL_2       = 2'd2;
  localparam logic [1:0] LVL_SESSION = 2'd3;  // slot bit 0 is the epoch, slot bit 1 marks the due list

  // Each bank's list of orders whose slot lay behind the walker's at placement.
  localparam logic [LIST_W-1:0] DUE_LIST = {LVL_SESSION, 8'h02};

  // QUEUE IDS
  localparam logic QID_TIME    = 1'b0;
  localparam logic QID_SESSION = 1'b1;

  // DRAIN KINDS
  localparam logic DRAIN_EXPIRE  = 1'b0;   // level 0 slot, due orders expire
  localparam logic DRAIN_CASCADE = 1'b1;   // level 1 or 2 slot, every order is placed again

  // Decoded event as it travels from ingress to a bank.
  typedef struct packed {
    logic [2:0]          op;
    logic [HANDLE_W-1:0] handle;
    logic [GEN_W-1:0]    gen;
    logic                session;   // arm, modify: session expiry
    logic                full;      // fill: full fill; trigger: disarm
    logic [TICK_W-1:0]   tick;      // arm, modify: expiry tick; fill, trigger: match time
    logic [STAMP_W-1:0]  stamp;     // cycle of acceptance at the port
  } event_t;

  // Commit request from the shaper, built from the queue head.
  typedef struct packed {
    logic                qid;
    logic [HANDLE_W-1:0] handle;
    logic [GEN_W-1:0]    gen;
    logic [TICK_W-1:0]   tick;
    logic                trig;
    logic                live;
    logic [STAMP_W-1:0]  stamp;
  } commit_t;

  // Expiry message fields, from a confirmed commit entry.
  typedef struct packed {
    logic                session;
    logic [HANDLE_W-1:0] handle;
    logic [GEN_W-1:0]    gen;
    logic [TICK_W-1:0]   tick;
    logic                trig;
  } expiry_t;

  // Expiry queue entry written by a bank.
  typedef struct packed {
    logic [QIDX_W-1:0]   idx;
    logic                live;
    logic [HANDLE_W-1:0] handle;
    logic [GEN_W-1:0]    gen;
    logic [TICK_W-1:0]   tick;
    logic                trig;
  } push_t;

  // State word in the state macro.
  typedef struct packed {
    logic                epoch;     // [63] session epoch at arm
    logic [GEN_W-1:0]    gen;       // [62:60]
    logic                qid;       // [59] queue of a pending expiry
    logic [QIDX_W-1:0]   qidx;      // [58:54]
    logic                linked;    // [53] node is on a list or queued to be placed
    logic                trig;      // [52] marked by a trigger
    logic                session;   // [51]
    logic [2:0]          state;     // [50:48]
    logic [TICK_W-1:0]   tick;      // [47:0]
  } state_word_t;

  // Link word in the link macro; bits [31:27] are written zero.
  typedef struct packed {
    logic [LIST_W-1:0]   list;      // [26:17] list that holds the node
    logic                next_valid;// [16]
    logic [WORD_W-1:0]   next;      // [15:8]
    logic [WORD_W-1:0]   prev;      // [7:0] valid only when the node is not the head
  } link_word_t;

endpackage
