package gts_bench_pkg;
  import gts_pkg::*;

  // REGISTERS
  localparam bit [11:0] REG_CTRL        = 12'h000;
  localparam bit [11:0] REG_SLOT_SHIFT  = 12'h004;
  localparam bit [11:0] REG_TOKEN_RATE  = 12'h008;
  localparam bit [11:0] REG_TOKEN_DEPTH = 12'h00C;
  localparam bit [11:0] REG_STATUS      = 12'h010;
  localparam bit [11:0] REG_EXPIRED     = 12'h014;
  localparam bit [11:0] REG_REJECTED    = 12'h018;
  localparam bit [11:0] REG_LATE_FILLS  = 12'h01C;
  localparam bit [11:0] REG_LOCK_PEAK   = 12'h020;

  // RESET VALUES
  localparam bit [31:0] RESET_SLOT_SHIFT  = 32'd10;
  localparam bit [31:0] RESET_TOKEN_RATE  = 32'h0080;
  localparam bit [31:0] RESET_TOKEN_DEPTH = 32'd16;

  // SLOT_SHIFT RANGE
  localparam int SLOT_SHIFT_MIN = 4;
  localparam int SLOT_SHIFT_MAX = 27;

  // CREDIT RETURN
  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_HOLD   = 1;
  localparam int CREDIT_SLOW   = 2;
  localparam int CREDIT_LAGGED = 3;   // each credit one to three cycles after its message

  // BANKS OF GENERATED OFFERS
  localparam int BANKS_ANY   = 0;  // a random handle
  localparam int BANKS_NEXT  = 1;  // another bank than the channel's last offer
  localparam int BANKS_TURN  = 2;  // new offers of all channels take the banks in turn
  localparam int BANKS_APART = 3;  // as BANKS_NEXT, and apart from the other channels' offers

  // PROBE RESULTS
  // Written only by the close probe of make bench-probe-close, which the
  // sign-off bench leaves out, so -1 means that no probe is bound.
  int        probe_closes = -1;
  int        probe_held_closes = -1;
  int        probe_close_errors = -1;
  bit [47:0] probe_held_tick = '0;        // tick of the first closed cycle of the latest held close
  int        probe_late_pops = -1;        // session pops started in the cycle after a drain ended
  int        probe_late_reserves = -1;    // those that asked for a queue reservation
  int        probe_late_nonempty = -1;    // those that found their list nonempty
  int        probe_claim_waits = -1;      // cycles with a session pop wanted and placements queued

  // PORT WORDS
  function automatic bit [95:0] parser_word(bit [2:0] op, bit [10:0] handle, bit [2:0] gen, bit session,
                                            bit [47:0] tick, bit [29:0] reserved = '0);
    return {op, handle, gen, session, reserved, tick};
  endfunction

  function automatic bit [95:0] notice_word(bit [1:0] kind, bit [2:0] gen, bit [10:0] handle, bit [47:0] match);
    return {32'd0, kind, gen, handle, match};
  endfunction

  // Xorshift generator, so that a run repeats whatever the simulator does with $urandom.
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
