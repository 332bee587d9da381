package gts_ref_model;
  import gts_pkg::*;

  localparam int ORDERS       = 2048;
  localparam int ERROR_PRINTS = 40;
  localparam int NO_DEADLINE  = -1;

  // CHANNELS
  localparam int CH_PRS0 = 0;
  localparam int CH_PRS1 = 1;
  localparam int CH_FILL = 2;
  localparam int CH_TRIG = 3;

  // One command or notice as accepted at its port.
  typedef struct {
    bit [2:0]  op;
    bit [10:0] handle;
    bit [2:0]  gen;
    bit        session;
    bit        full;         // fill: full fill; trigger: disarm
    bit [47:0] value;        // arm, modify: tick; fill, trigger: match time
    int        channel;
    longint    accepted;
    longint    deadline;     // last cycle in which an expiry may still leave ahead of it
    int        session_lo;   // session that an arm or modify joins, a range near a close
    int        session_hi;
  } command_t;

  // State word of one order as the bank would hold it.
  typedef struct {
    bit [2:0]  state;
    bit [2:0]  gen;
    bit        session;
    bit [47:0] tick;
    int        session_lo;
    int        session_hi;
    bit        marked;       // a mark may have reached the order
    longint    mark_settled; // deadline of the earliest mark on this arm or modify
    longint    placed;       // acceptance of the arm or modify
  } word_t;

  typedef struct {
    word_t word;
    int    rejected;
    int    late;
  } outcome_t;

  typedef struct {
    longint    cycle;
    int        index;
    bit        pinned;
    bit        held;         // came while the previous drain ran, so it takes effect later
    bit [47:0] tick;
  } close_t;

  // TICK ARITHMETIC
  function automatic bit tick_reached(bit [47:0] now, bit [47:0] tick);
    bit [47:0] difference;
    difference = now - tick;
    return !difference[47];
  endfunction

  function automatic bit tick_later(bit [47:0] a, bit [47:0] b);
    bit [47:0] difference;
    difference = a - b;
    return !difference[47] && difference != 0;
  endfunction

  function automatic bit [47:0] slot_end(bit [47:0] tick, int shift);
    bit [47:0] slot;
    slot = tick >> shift;
    return (slot + 48'd1) << shift;
  endfunction

  function automatic string state_name(bit [2:0] state);
    case (state)
      ST_FREE:      return "free";
      ST_ARMED:     return "armed";
      ST_FILLED:    return "filled";
      ST_CANCELLED: return "cancelled";
      ST_TRIGGERED: return "triggered";
      ST_EXPIRING:  return "expiring";
      default:      return "invalid";
    endcase
  endfunction

  function automatic string op_name(bit [2:0] op, bit full);
    case (op)
      OP_ARM:     return "arm";
      OP_MODIFY:  return "modify";
      OP_CANCEL:  return "cancel";
      OP_FILL:    return full ? "full fill" : "partial fill";
      OP_TRIGGER: return full ? "disarm" : "mark";
      default:    return "none";
    endcase
  endfunction

  class gts_model;

    // BOOK
    word_t     base[ORDERS];        // state after every command that no expiry can precede
    command_t  pending[ORDERS][$];  // later commands, in acceptance order
    word_t     current[ORDERS];     // base with the pending commands applied
    bit        listed[ORDERS];
    int        touched[$];

    // TIME AND CREDITS
    bit [47:0] tick_at[$];          // bench tick by cycle
    bit [63:0] time_now = '0;       // the whole count of tc_time in the latest cycle
    longint    cycle;
    longint    credit_ready[$];     // first cycle in which each credit can be used
    longint    excess_credits;
    int        slot_shift;
    bit        slot_known;

    // ORDERING RULES
    bit        strict;              // events are channel heads 2 (parser) or 3 cycles after acceptance
    int        bound;               // settle bound after acceptance
    bit        exact_close;         // an arm or modify joins the session of its acceptance cycle
    longint    halt_first = -1;     // first and last cycle of the latest halt
    longint    halt_last = -1;

    // SESSIONS
    int        session_count;
    close_t    closes[$];
    bit        drain_open;          // a close whose drain has not been reported finished

    // COUNTERS
    longint    rejected;
    longint    rejected_below;
    longint    rejected_above;
    longint    late_fills;
    longint    expired;
    longint    session_expired;

    // RESULTS
    longint    errors;
    longint    max_lateness;
    longint    max_time_lateness;
    longint    last_lateness;
    bit        trace;

    function new();
      strict = 1;
      bound = 8;
      exact_close = 0;
      slot_shift = 10;
      slot_known = 1;
      cycle = 0;
      errors = 0;
      trace = 0;
      max_lateness = 0;
      max_time_lateness = 0;
      last_lateness = 0;
      tick_at.push_back(48'd0);
      session_count = 0;
      clear_book();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_PRINTS)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function word_t free_word(bit [2:0] gen);
      word_t word;
      word.state = ST_FREE;
      word.gen = gen;
      word.session = 0;
      word.tick = '0;
      word.session_lo = 0;
      word.session_hi = 0;
      word.marked = 0;
      word.mark_settled = NO_DEADLINE;
      word.placed = 0;
      return word;
    endfunction

    function void clear_book();
      for (int h = 0; h < ORDERS; h++) begin
        base[h] = free_word(3'd0);
        current[h] = base[h];
        pending[h].delete();
        listed[h] = 0;
      end
      touched.delete();
      credit_ready.delete();
      excess_credits = 0;
      closes.delete();
      drain_open = 0;
      rejected = 0;
      rejected_below = 0;
      rejected_above = 0;
      late_fills = 0;
      expired = 0;
      session_expired = 0;
    endfunction

    // rst_n clears the book, the queues, the counters and the credits.
    function void reset_core();
      clear_book();
      lateness_reset();
    endfunction

    function void core_ready(longint at);
      credit_ready.delete();
      for (int i = 0; i < EXP_CREDITS; i++)
        credit_ready.push_back(at);
    endfunction

    // A credit returned while every credit is back is dropped by the block.
    function void credit_returned(longint at);
      if (credit_ready.size() >= EXP_CREDITS)
        excess_credits++;
      else
        credit_ready.push_back(at + 1);
    endfunction

    // A 48-bit tick placed on the whole count by the sign of its difference
    // from the present tick, so that slot numbers compare plainly across a
    // wrap of the tick.
    function bit [63:0] wide_tick(bit [47:0] tick);
      bit [47:0] difference;
      difference = tick - time_now[47:0];
      return time_now + {{16{difference[47]}}, difference};
    endfunction

    function bit [47:0] tick_of(longint at);
      if (at < 0)
        return tick_at[0];
      if (at >= tick_at.size())
        return tick_at[tick_at.size() - 1];
      return tick_at[at];
    endfunction

    // CYCLE
    function void record_market(bit halted);
      if (!halted)
        return;
      if (halt_last != cycle - 1)
        halt_first = cycle;
      halt_last = cycle;
    endfunction

    function void record_cycle(longint at, bit [63:0] time_count);
      cycle = at;
      tick_at.push_back(time_count[47:0]);
      time_now = time_count;
      if (at % 8 == 0)
        settle(at);
    endfunction

    // Fold commands whose deadline has passed into the base word.
    function void settle(longint at);
      int keep[$];
      foreach (touched[i]) begin
        int h;
        h = touched[i];
        while (pending[h].size() > 0 && pending[h][0].deadline < at) begin
          outcome_t outcome;
          outcome = apply(base[h], pending[h][0]);
          if (trace && outcome.rejected)
            $display("TRACE %0d model rejects %s of order %0d accepted in cycle %0d", at,
                     op_name(pending[h][0].op, pending[h][0].full), h, pending[h][0].accepted);
          base[h] = outcome.word;
          rejected += outcome.rejected;
          late_fills += outcome.late;
          void'(pending[h].pop_front());
        end
        if (pending[h].size() > 0)
          keep.push_back(h);
        else
          listed[h] = 0;
      end
      touched = keep;
    endfunction

    function void settle_all();
      settle(64'h7fff_ffff_ffff_ffff);
      for (int h = 0; h < ORDERS; h++)
        current[h] = base[h];
    endfunction

    // BANK OPERATIONS
    function outcome_t apply(word_t word, command_t command);
      outcome_t outcome;
      bit live;
      outcome.word = word;
      outcome.rejected = 0;
      outcome.late = 0;
      live = word.state == ST_ARMED || word.state == ST_EXPIRING;
      case (command.op)
        OP_ARM: begin
          if (live) begin
            outcome.rejected = 1;
          end else begin
            outcome.word.state = ST_ARMED;
            outcome.word.gen = command.gen;
            outcome.word.session = command.session;
            outcome.word.tick = command.value;
            outcome.word.session_lo = command.session_lo;
            outcome.word.session_hi = command.session_hi;
            outcome.word.marked = 0;
            outcome.word.mark_settled = NO_DEADLINE;
            outcome.word.placed = command.accepted;
          end
        end
        OP_MODIFY: begin
          if (!live || command.gen != word.gen) begin
            outcome.rejected = 1;
          end else begin
            if (command.session) begin
              outcome.word.session_lo = command.session_lo;
              outcome.word.session_hi = command.session_hi;
            end
            outcome.word.state = ST_ARMED;
            outcome.word.session = command.session;
            outcome.word.tick = command.value;
            outcome.word.placed = command.accepted;
            // A mark that met the expiring word left no trace, so only marks after this modify must show.
            outcome.word.mark_settled = NO_DEADLINE;
          end
        end
        OP_CANCEL: begin
          if (!live || command.gen != word.gen)
            outcome.rejected = 1;
          else
            outcome.word.state = ST_CANCELLED;
        end
        OP_FILL: begin
          if (!live || command.gen != word.gen) begin
            outcome.rejected = 1;
          end else begin
            if (tick_later(command.value, word.tick))
              outcome.late = 1;
            if (command.full)
              outcome.word.state = ST_FILLED;
          end
        end
        OP_TRIGGER: begin
          if (!live || command.gen != word.gen) begin
            outcome.rejected = 1;
          end else if (command.full) begin
            outcome.word.state = ST_TRIGGERED;
          end else begin
            outcome.word.marked = 1;
            if (outcome.word.mark_settled == NO_DEADLINE || command.deadline < outcome.word.mark_settled)
              outcome.word.mark_settled = command.deadline;
          end
        end
        default: outcome.rejected = 1;
      endcase
      return outcome;
    endfunction

    function outcome_t replay(word_t word, int h, int first, int last);
      outcome_t total;
      total.word = word;
      total.rejected = 0;
      total.late = 0;
      for (int i = first; i < last; i++) begin
        outcome_t step;
        step = apply(total.word, pending[h][i]);
        total.word = step.word;
        total.rejected += step.rejected;
        total.late += step.late;
      end
      return total;
    endfunction

    function void refresh(int h);
      current[h] = replay(base[h], h, 0, pending[h].size()).word;
    endfunction

    // ACCEPTANCE
    function void accept(int channel, bit [95:0] data, longint at);
      command_t command;
      command.channel = channel;
      command.accepted = at;
      command.full = 0;
      command.session = 0;
      if (channel <= CH_PRS1) begin
        command.op = data[95:93];
        command.handle = data[92:82];
        command.gen = data[81:79];
        command.session = data[78];
        command.value = data[47:0];
        if (!(command.op inside {OP_ARM, OP_MODIFY, OP_CANCEL}) || data[77:48] != '0) begin
          rejected++;
          return;
        end
        if (command.op == OP_CANCEL)
          command.session = 0;
      end else begin
        command.op = channel == CH_FILL ? OP_FILL : OP_TRIGGER;
        command.gen = data[61:59];
        command.handle = data[58:48];
        command.value = data[47:0];
        if (data[63:62] > 2'd1) begin
          rejected++;
          return;
        end
        command.full = data[62];
      end
      command.session_lo = session_count;
      command.session_hi = session_count;
      if (exact_close && closes.size() > 0 && closes[$].cycle == at)
        command.session_hi = session_count - 1;
      if (closes.size() > 0 && closes[$].cycle >= at - (exact_close ? 0 : 4))
        command.session_lo = session_count - 1;
      if (exact_close && held_open(at))
        command.session_lo = session_count - 1;
      command.deadline = at + bound;
      if (pending[command.handle].size() > 0) begin
        longint previous;
        previous = pending[command.handle][$].deadline;
        if (previous >= at && previous + bound > command.deadline)
          command.deadline = previous + bound;
      end
      count_work(command, at);
      pending[command.handle].push_back(command);
      if (!listed[command.handle]) begin
        listed[command.handle] = 1;
        touched.push_back(command.handle);
      end
      refresh(command.handle);
    endfunction

    // SESSION CLOSE
    // The close is seen by the core one to three cycles after the port changes, so commands
    // accepted just before it may still join the session that it drains. With exact_close
    // they join the session of their acceptance cycle, as the close stamp decides. A close
    // that comes while the previous drain runs takes effect, and takes its tick, when that
    // drain ends, as if the port had first read closed in the drain's last cycle. An arm or
    // modify accepted after the port's close may join either session until the first
    // expiry of the held close gives its tick, and so that cycle.
    function void close(longint at);
      close_t record;
      record.cycle = at;
      record.index = session_count;
      record.pinned = 0;
      record.held = drain_open;
      record.tick = '0;
      closes.push_back(record);
      drain_open = 1;
      if (!exact_close) begin
        foreach (touched[i]) begin
          int h;
          h = touched[i];
          foreach (pending[h][j]) begin
            if (pending[h][j].accepted < at && pending[h][j].deadline >= at
                && pending[h][j].session_hi == session_count)
              pending[h][j].session_hi = session_count + 1;
          end
          refresh(h);
        end
      end
      session_count++;
    endfunction

    // The close that a session expiry belongs to. The drain that holds a
    // close back sends its expiries first, with a tick from before the held
    // close's port cycle, and the held close takes a tick from after it.
    function int close_of(bit [47:0] tick);
      int last;
      last = closes.size() - 1;
      if (last >= 1 && closes[last].held && !closes[last].pinned && tick_later(tick_of(closes[last].cycle), tick))
        return last - 1;
      return last;
    endfunction

    // Cycles in which the bench drove the tick, the first and the last, or -1.
    function void cycles_of_tick(bit [47:0] tick, output longint first, output longint last);
      first = -1;
      last = -1;
      for (longint c = tick_at.size() - 1; c >= 0; c--) begin
        if (tick_at[c] == tick) begin
          if (last < 0)
            last = c;
          first = c;
        end else if (last >= 0) begin
          break;
        end
      end
    endfunction

    // A held close whose drain is open and whose first closed cycle may still come at or after the cycle given.
    function bit held_open(longint at);
      longint first;
      longint last;
      if (closes.size() == 0 || !closes[$].held || !drain_open || closes[$].cycle >= at)
        return 0;
      if (!closes[$].pinned)
        return 1;
      cycles_of_tick(closes[$].tick, first, last);
      return last < 0 || at <= last;
    endfunction

    // The cycles whose tick is that of the held close that the word may
    // join, once the close has sent an expiry.
    function bit held_cycles(word_t word, output longint first, output longint last);
      first = -1;
      last = -1;
      foreach (closes[i])
        if (closes[i].index == word.session_lo && closes[i].held && closes[i].pinned) begin
          cycles_of_tick(closes[i].tick, first, last);
          return last >= 0;
        end
      return 0;
    endfunction

    // Whether a word accepted after a held close's port cycle belongs to the
    // drained session, by its acceptance against the held close's first
    // closed cycle.
    function bit joins_held(word_t word, int drained);
      longint first;
      longint last;
      if (!held_cycles(word, first, last))
        return 1;
      return drained == word.session_lo ? word.placed <= last : word.placed > first;
    endfunction

    function void drain_finished();
      longint first;
      longint last;
      for (int h = 0; h < ORDERS; h++) begin
        if (exact_close && base[h].session && base[h].session_lo < base[h].session_hi
            && base[h].state inside {ST_ARMED, ST_EXPIRING} && held_cycles(base[h], first, last)
            && base[h].placed <= first)
          fail($sformatf("session order %0d accepted in cycle %0d, up to its held close's first closed cycle, was not expired by it",
                         h, base[h].placed));
        if (base[h].session && base[h].session_lo < base[h].session_hi
            && base[h].session_lo < session_count && base[h].state inside {ST_ARMED, ST_EXPIRING})
          base[h].session_lo = base[h].session_hi;
        refresh(h);
      end
      session_nodes_drained();
      drain_open = 0;
    endfunction

    // EXPIRY MESSAGES
    function bit mark_must_show(word_t word, bit session, longint close_cycle);
      if (!word.marked || word.mark_settled == NO_DEADLINE)
        return 0;
      if (session)
        return word.mark_settled < close_cycle;
      return !tick_reached(tick_of(word.mark_settled), word.tick);
    endfunction

    // First cycle from which the walker may process the order's slot.
    function longint processable(word_t word);
      bit [47:0] edge_tick;
      longint low;
      longint high;
      edge_tick = slot_end(word.tick, slot_shift);
      low = word.placed;
      high = tick_at.size() - 1;
      if (low < 0)
        low = 0;
      if (low > high)
        return high;
      if (tick_reached(tick_at[low], edge_tick))
        return low;
      while (high - low > 1) begin
        longint middle;
        middle = (low + high) / 2;
        if (tick_reached(tick_at[middle], edge_tick))
          high = middle;
        else
          low = middle;
      end
      return high;
    endfunction

    function string describe(int h);
      string text;
      text = $sformatf("order %0d is %s gen %0d %s tick 0x%0h", h, state_name(base[h].state), base[h].gen,
                       base[h].session ? "session" : "time", base[h].tick);
      foreach (pending[h][i])
        text = {text, $sformatf("; then %s gen %0d value 0x%0h accepted %0d", op_name(pending[h][i].op, pending[h][i].full),
                                pending[h][i].gen, pending[h][i].value, pending[h][i].accepted)};
      return text;
    endfunction

    function bit expiry(longint at, bit [95:0] data);
      int        h;
      bit [2:0]  gen;
      bit        session;
      bit        mark;
      bit [47:0] tick;
      bit [47:0] now;
      longint    avail;
      longint    close_cycle;
      int        drained;
      int        which;
      outcome_t  prefix;
      int        chosen;
      int        chosen_rejects;
      int        lowest;
      int        highest;
      int        size;
      word_t     matched;
      longint    issued_after;

      h = data[63:53];
      gen = data[52:50];
      session = data[49];
      mark = data[48];
      tick = data[47:0];
      now = tick_of(at);
      avail = credit_ready.size() > 0 ? credit_ready.pop_front() : -1;
      expired++;

      // Time: never ahead of the tick or of the slot's processing.
      close_cycle = 0;
      drained = -1;
      if (!session) begin
        if (!tick_reached(now, tick)) begin
          fail($sformatf("expiry of order %0d for tick 0x%0h left at tick 0x%0h, before its tick", h, tick, now));
          return 0;
        end
        if (slot_known && !tick_reached(now, slot_end(tick, slot_shift))) begin
          fail($sformatf("expiry of order %0d for tick 0x%0h left at tick 0x%0h, before its slot ended (SLOT_SHIFT %0d)",
                         h, tick, now, slot_shift));
          return 0;
        end
      end else begin
        if (closes.size() == 0) begin
          fail($sformatf("session expiry of order %0d with no session close", h));
          return 0;
        end
        which = close_of(tick);
        close_cycle = closes[which].cycle;
        drained = closes[which].index;
        if (closes[which].pinned) begin
          if (tick != closes[which].tick)
            fail($sformatf("session expiry of order %0d carries close tick 0x%0h, earlier ones 0x%0h", h, tick, closes[which].tick));
        end else begin
          if (!tick_reached(tick, tick_of(close_cycle - 2))
              || !tick_reached(tick_of(closes[which].held ? at : close_cycle + 8), tick))
            fail($sformatf("session expiry of order %0d carries close tick 0x%0h, the close came at tick 0x%0h",
                           h, tick, tick_of(close_cycle)));
          closes[which].pinned = 1;
          closes[which].tick = tick;
        end
      end

      // A commit granted after a long halt was issued after it, two cycles
      // after the last halted cycle at the earliest. Every request accepted
      // before then is older and goes first wherever it waits. One accepted
      // in that cycle may tie, and a fill in its port register loses a tie. A
      // commit issued before the halt would have had to wait at the lock for
      // the whole halt, which the rule takes as impossible.
      issued_after = -1;
      if (halt_last >= 0 && halt_last - halt_first >= 63 && at - 3 >= halt_last + 3)
        issued_after = halt_last + 2;

      // Linearize the commit among the order's pending commands.
      size = pending[h].size();
      prefix.word = base[h];
      prefix.rejected = 0;
      prefix.late = 0;
      chosen = -1;
      chosen_rejects = 0;
      lowest = 1 << 30;
      highest = -1;
      for (int p = 0; p <= size; p++) begin
        word_t word;
        bit fits;
        if (p > 0) begin
          outcome_t step;
          // A command accepted this late was not granted before the commit's grant.
          if (pending[h][p-1].accepted > at - 4)
            break;
          step = apply(prefix.word, pending[h][p-1]);
          prefix.word = step.word;
          prefix.rejected += step.rejected;
          prefix.late += step.late;
        end
        word = prefix.word;
        fits = word.state inside {ST_ARMED, ST_EXPIRING} && word.gen == gen && word.session == session;
        if (fits && !session)
          fits = word.tick == tick;
        if (fits && session)
          fits = word.session_lo <= drained && drained <= word.session_hi;
        if (fits && session && exact_close && word.session_lo < word.session_hi)
          fits = joins_held(word, drained);
        if (fits)
          fits = mark ? word.marked : !mark_must_show(word, session, close_cycle);
        if (fits && p < size) begin
          if (pending[h][p].deadline < at)
            fits = 0;
          if (strict && avail >= 0 && pending[h][p].accepted + (pending[h][p].channel <= CH_PRS1 ? 2 : 3) <= avail)
            fits = 0;
          if (pending[h][p].accepted < issued_after)
            fits = 0;
        end
        if (fits) begin
          int total;
          total = prefix.rejected + replay(free_word(word.gen), h, p, size).rejected;
          if (total < lowest)
            lowest = total;
          if (total > highest)
            highest = total;
          chosen = p;
          chosen_rejects = total;
          matched = word;
        end
      end

      if (chosen < 0) begin
        fail($sformatf("expiry seq %0d of order %0d gen %0d %s tick 0x%0h trig %0d does not match the book: %s",
                       data[95:64], h, gen, session ? "session" : "time", tick, mark, describe(h)));
        return 0;
      end

      rejected_below += chosen_rejects - lowest;
      rejected_above += highest - chosen_rejects;
      begin
        outcome_t head;
        head = replay(base[h], h, 0, chosen);
        rejected += head.rejected;
        late_fills += head.late;
      end
      for (int i = 0; i < chosen; i++)
        void'(pending[h].pop_front());
      base[h] = free_word(matched.gen);
      refresh(h);

      if (session) begin
        session_expired++;
        last_lateness = at - close_cycle;
      end else begin
        longint from;
        from = processable(matched);
        last_lateness = at - from;
        if (last_lateness < 0)
          last_lateness = 0;
        if (last_lateness > max_time_lateness)
          max_time_lateness = last_lateness;
      end
      if (last_lateness > max_lateness)
        max_lateness = last_lateness;
      lateness_check(at, h, session, tick, session ? close_cycle : processable(matched));
      return 1;
    endfunction

    // LATENESS BOUND
    // Every expiry must leave within late_constant cycles of its start, plus
    // the cycles in which the channel was blocked and a charge for the work
    // that could stand ahead of it. The sums below are kept by cycle, so any
    // interval of the run can be summed.
    int        late_constant = 41;
    int        late_event_cost = 2;      // state port cycles of an event in the order's bank
    int        late_place_cost = 8;      // list engine cycles of a placement in the order's bank
    int        late_pop_cost = 8;        // list engine and state port cycles of a pop in the order's bank
    int        late_session_pop_cost = 24; // a session pop, which starts only once the one before has finished
    int        late_slot_cost = 19;      // walker cycles for each other slot drained
    int        late_period_cost = 8;     // walker cycles for each level 1 period entered
    int        late_cascade_cost = 14;   // cycles for each node cascaded in the busiest bank
    int        late_window = 128;        // work accepted this long before the start is still charged
    bit        late_check = 1;
    bit        late_trace = 0;

    typedef struct {
      bit        session;
      bit [63:0] slot;                   // latest slot whose drain may pop the node
      bit [63:0] list_slot;              // slot whose list holds the node
      longint    added;
      longint    removed;                // cycle by which a drain surely popped it, -1 before
    } dead_node_t;

    longint     blocked_sum[$];          // blocked cycles before each cycle
    longint     session_blocked_sum[$];
    longint     sent_sum[$];             // expiries sent before each cycle
    longint     slot_change_sum[$];      // time expiries from a slot above every slot expired before
    longint     bank_sent_sum[BANKS][$];
    longint     bank_event_sum[BANKS][$];
    longint     bank_place_sum[BANKS][$];
    bit [63:0]  floor_at[$];             // lowest slot that the walker may stand at, by cycle
    dead_node_t dead_nodes[BANKS][$];

    typedef struct {
      longint    at;
      int        bank;
      bit [63:0] slot;
    } sent_time_t;
    sent_time_t sent_times[$];           // time expiries in the order sent
    int         placed_level1[longint];  // placements by level 1 period and bank
    int         placed_level2[longint];  // placements by level 2 period and bank

    longint     blocked_total = 0;
    longint     session_blocked_total = 0;
    longint     sent_total = 0;
    longint     slot_change_total = 0;
    longint     bank_sent_total[BANKS] = '{default: 0};
    longint     bank_event_total[BANKS] = '{default: 0};
    longint     bank_place_total[BANKS] = '{default: 0};
    bit [63:0]  walker_floor = '0;
    bit         time_slot_seen = 0;

    longint     late_checked = 0;
    longint     late_bound_last;         // bound of the latest expiry checked, in cycles after its start
    longint     late_excess_max = -1000000;
    string      late_excess_case;

    // With no order on the wheel the walker follows the time count, one
    // level 1 period in about eight cycles, so from the given cycle on it
    // stands at least at the slot before the count's.
    bit [63:0]  catch_slot;
    longint     catch_from = -1;

    function void walker_catches_up(bit [47:0] now, longint at);
      bit [63:0] slot;
      slot = wide_tick(now) >> slot_shift;
      if (slot <= walker_floor)
        return;
      catch_slot = slot - 48'd1;
      catch_from = at + 64 + 8 * ((slot >> 8) - (walker_floor >> 8) > 1000 ? 1000 : longint'((slot >> 8) - (walker_floor >> 8)));
    endfunction

    function void lateness_reset();
      walker_floor = '0;
      catch_from = -1;
      time_slot_seen = 0;
      for (int b = 0; b < BANKS; b++)
        dead_nodes[b].delete();
      placed_level1.delete();
      placed_level2.delete();
    endfunction

    // Called once a cycle after record_cycle, with the channel's state in that cycle.
    function void record_channel(bit blocked, bit session_blocked);
      if (sent_sum.size() == 0)
        for (longint c = 0; c < cycle; c++) begin
          sent_sum.push_back(0);
          slot_change_sum.push_back(0);
          blocked_sum.push_back(0);
          session_blocked_sum.push_back(0);
          for (int b = 0; b < BANKS; b++) begin
            bank_sent_sum[b].push_back(0);
            bank_event_sum[b].push_back(0);
            bank_place_sum[b].push_back(0);
          end
          floor_at.push_back('0);
        end
      sent_sum.push_back(sent_total);
      slot_change_sum.push_back(slot_change_total);
      blocked_sum.push_back(blocked_total);
      session_blocked_sum.push_back(session_blocked_total);
      for (int b = 0; b < BANKS; b++) begin
        bank_sent_sum[b].push_back(bank_sent_total[b]);
        bank_event_sum[b].push_back(bank_event_total[b]);
        bank_place_sum[b].push_back(bank_place_total[b]);
      end
      if (catch_from >= 0 && cycle >= catch_from) begin
        if (catch_slot > walker_floor)
          walker_floor = catch_slot;
        catch_from = -1;
      end
      floor_at.push_back(walker_floor);
      if (blocked)
        blocked_total++;
      if (blocked || session_blocked)
        session_blocked_total++;
    endfunction

    function longint summed(ref longint sums[$], input longint from, input longint upto);
      longint low;
      longint high;
      if (sums.size() == 0)
        return 0;
      low = from < 0 ? 0 : (from >= sums.size() ? sums.size() - 1 : from);
      high = upto >= sums.size() ? sums.size() - 1 : upto;
      if (high <= low)
        return 0;
      return sums[high] - sums[low];
    endfunction

    // An event costs its bank's state port, and an arm or modify also its list engine.
    // A cancel, full fill or disarm of an armed order leaves a node that a drain must pop.
    // So may a modify that moves a time order: its node stays in the old slot until the
    // placement unlinks it, and a drain that finds it there pops it and places it again.
    function void count_work(command_t command, longint at);
      int        b;
      bit        moves;
      bit [63:0] old_slot;
      bit [63:0] new_slot;
      b = command.handle % BANKS;
      old_slot = wide_tick(current[command.handle].tick) >> slot_shift;
      new_slot = wide_tick(command.value) >> slot_shift;
      moves = command.op == OP_MODIFY && !current[command.handle].session && (command.session || new_slot != old_slot);
      bank_event_total[b]++;
      if (command.op inside {OP_ARM, OP_MODIFY}) begin
        bank_place_total[b]++;
        if (!command.session) begin
          bit [63:0] slot;
          slot = wide_tick(command.value) >> slot_shift;
          if ((slot >> 8) > (walker_floor >> 8))
            placed_level1[longint'(slot >> 8) * BANKS + b]++;
          if ((slot >> 14) > (walker_floor >> 14))
            placed_level2[longint'(slot >> 14) * BANKS + b]++;
        end
      end
      if (is_live(command.handle) && command.gen == current[command.handle].gen
          && (command.op == OP_CANCEL || moves || (command.op inside {OP_FILL, OP_TRIGGER} && command.full))) begin
        dead_node_t node;
        bit [63:0]  now_slot;
        node.session = current[command.handle].session;
        node.slot = old_slot;
        node.list_slot = old_slot;
        node.added = at;
        node.removed = -1;
        now_slot = wide_tick(tick_of(at)) >> slot_shift;
        if (now_slot > node.slot)
          node.slot = now_slot;
        dead_nodes[b].push_back(node);
      end
    endfunction

    function void prune_dead(bit session, longint at);
      for (int b = 0; b < BANKS; b++) begin
        dead_node_t keep[$];
        foreach (dead_nodes[b][i]) begin
          dead_node_t node;
          node = dead_nodes[b][i];
          if (node.removed < 0 && node.session == session && (session || node.slot < walker_floor))
            node.removed = at;
          if (node.removed < 0 || node.removed > at - 50000)
            keep.push_back(node);
        end
        dead_nodes[b] = keep;
      end
    endfunction

    function void session_nodes_drained();
      prune_dead(1, cycle);
    endfunction

    // Placements into the periods after first_period, up to last_period, in
    // the busiest bank of each period. A cascade moves at most these nodes.
    function void busiest_by_period(int placed, longint key, bit [63:0] first_period, bit [63:0] last_period,
                                    ref longint busiest[longint]);
      if (key >= longint'(first_period + 1) * BANKS && key < longint'(last_period + 1) * BANKS)
        if (!busiest.exists(key / BANKS) || placed > busiest[key / BANKS])
          busiest[key / BANKS] = placed;
    endfunction

    function longint cascaded_nodes(int level, bit [63:0] first_period, bit [63:0] last_period);
      longint busiest[longint];
      longint total;
      if (last_period <= first_period)
        return 0;
      if (level == 1)
        foreach (placed_level1[key])
          busiest_by_period(placed_level1[key], key, first_period, last_period, busiest);
      else
        foreach (placed_level2[key])
          busiest_by_period(placed_level2[key], key, first_period, last_period, busiest);
      total = 0;
      foreach (busiest[period])
        total += busiest[period];
      return total;
    endfunction

    function void lateness_check(longint at, int h, bit session, bit [47:0] tick, longint start);
      string     kind;
      int        busiest;
      longint    late;
      longint    blocked;
      longint    others;
      longint    slots;
      longint    work;
      longint    bank_work;
      longint    dead;
      longint    periods;
      longint    cascaded;
      longint    allowed;
      longint    excess;
      longint    dead_slots[longint];
      longint    slot_pops[bit [66:0]];  // pops by slot and bank
      longint    slot_most[bit [63:0]];  // pops of each slot's busiest bank
      longint    drained;
      bit [63:0] first_slot;
      bit [63:0] last_slot;
      bit [63:0] slot;

      if (session)
        kind = "session";
      else
        kind = "time";
      late = at - start;
      blocked = session ? summed(session_blocked_sum, start, at) : summed(blocked_sum, start, at);
      others = summed(sent_sum, start, at);
      slots = summed(slot_change_sum, start, at);
      last_slot = wide_tick(tick_of(at)) >> slot_shift;

      // the walker waits for the slowest bank
      work = 0;
      busiest = h % BANKS;
      for (int k = 0; k < BANKS; k++) begin
        longint nodes;
        longint pops;
        longint placed_after;
        nodes = 0;
        foreach (dead_nodes[k][i]) begin
          dead_node_t node;
          node = dead_nodes[k][i];
          if (node.added < at && (node.removed < 0 || node.removed >= start) && node.session == session
              && (session || node.slot <= last_slot)) begin
            nodes++;
            dead_slots[longint'(node.list_slot)] = 1;
            if (!session)
              slot_pops[{node.list_slot, 3'(k)}]++;
          end
        end
        pops = summed(bank_sent_sum[k], start, at) + nodes;
        placed_after = summed(bank_place_sum[k], start + 1, at);
        bank_work = late_event_cost * summed(bank_event_sum[k], start - late_window, at)
                    + late_place_cost * summed(bank_place_sum[k], start - late_window, start + 1)
                    + late_place_cost * (placed_after < pops ? placed_after : pops)
                    + (session ? late_session_pop_cost * pops : 0);
        if (bank_work > work) begin
          work = bank_work;
          busiest = k;
          dead = nodes;
        end
      end
      slots += dead_slots.size();

      // each slot drained waits for that slot's busiest bank
      drained = 0;
      if (!session) begin
        for (int i = sent_times.size() - 1; i >= 0 && sent_times[i].at >= start; i--)
          if (sent_times[i].at < at)
            slot_pops[{sent_times[i].slot, 3'(sent_times[i].bank)}]++;
        foreach (slot_pops[key])
          if (!slot_most.exists(key[66:3]) || slot_pops[key] > slot_most[key[66:3]])
            slot_most[key[66:3]] = slot_pops[key];
        foreach (slot_most[key])
          drained += slot_most[key];
        work += late_pop_cost * drained;
      end

      first_slot = start < floor_at.size() ? floor_at[start] : walker_floor;
      periods = 0;
      cascaded = 0;
      if ((last_slot >> 8) > (first_slot >> 8)) begin
        periods = longint'((last_slot >> 8) - (first_slot >> 8));
        if (periods > 1_000_000)
          periods = 1_000_000;
        cascaded = cascaded_nodes(1, first_slot >> 8, last_slot >> 8) + cascaded_nodes(2, first_slot >> 14, last_slot >> 14);
      end
      allowed = blocked + others + late_slot_cost * slots + work + late_period_cost * periods
                + late_cascade_cost * cascaded;
      excess = late - allowed;
      late_bound_last = allowed + late_constant;
      late_checked++;
      if (excess > late_excess_max) begin
        late_excess_max = excess;
        late_excess_case = $sformatf("%s expiry of order %0d in cycle %0d, %0d cycles after its start: blocked %0d, %0d other expiries, %0d slots, bank %0d work %0d with %0d dead nodes, %0d periods, %0d nodes cascaded",
                                     kind, h, at, late, blocked, others, slots, busiest, work,
                                     dead, periods, cascaded);
      end
      if (late_trace)
        $display("LATENESS %0d order %0d %s late %0d excess %0d blocked %0d others %0d slots %0d bank %0d work %0d dead %0d periods %0d cascaded %0d",
                 at, h, kind, late, excess, blocked, others, slots, busiest, work, dead,
                 periods, cascaded);
      if (late_check && excess > late_constant)
        fail($sformatf("%s expiry of order %0d (tick 0x%0h) left %0d cycles after its start in cycle %0d, %0d beyond its bound of %0d cycles and its terms",
                       kind, h, tick, late, start, excess - late_constant, late_constant));

      // the expiry's own counts
      sent_total++;
      bank_sent_total[h % BANKS]++;
      if (!session) begin
        slot = wide_tick(tick) >> slot_shift;
        sent_times.push_back('{at, h % BANKS, slot});
        if (time_slot_seen && slot > walker_floor)
          slot_change_total++;
        time_slot_seen = 1;
        if (slot > walker_floor) begin
          walker_floor = slot;
          prune_dead(0, at);
        end
      end
    endfunction

    // QUERIES
    function bit is_live(int h);
      return current[h].state inside {ST_ARMED, ST_EXPIRING};
    endfunction

    function int live_count();
      int count;
      count = 0;
      for (int h = 0; h < ORDERS; h++)
        if (is_live(h))
          count++;
      return count;
    endfunction

    // Orders that must still leave: time orders whose slot has ended and session orders of a drained session.
    function int owed(bit [47:0] now, bit with_sessions);
      int count;
      count = 0;
      for (int h = 0; h < ORDERS; h++) begin
        if (!is_live(h))
          continue;
        if (!current[h].session) begin
          if (tick_reached(now, slot_end(current[h].tick, slot_shift)))
            count++;
        end else if (with_sessions && current[h].session_hi < session_count) begin
          count++;
        end
      end
      return count;
    endfunction

    // END OF RUN
    function void final_check(bit [47:0] now, bit sessions_done);
      settle_all();
      for (int h = 0; h < ORDERS; h++) begin
        if (!(base[h].state inside {ST_ARMED, ST_EXPIRING}))
          continue;
        if (!base[h].session && tick_reached(now, slot_end(base[h].tick, slot_shift))) begin
          fail($sformatf("order %0d (gen %0d, tick 0x%0h) never expired; time is 0x%0h", h, base[h].gen, base[h].tick, now));
        end else if (base[h].session && sessions_done && base[h].session_hi < session_count) begin
          fail($sformatf("session order %0d (gen %0d, session %0d) was not expired by its close", h, base[h].gen, base[h].session_hi));
        end
      end
    endfunction

  endclass

endpackage
