// State pipeline of one bank: events, commit confirms and pops on the state macro.
module gts_bank_state
  import gts_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // EVENTS AND CONFIRMS
  input  logic [1:0]              ev_valid,
  input  event_t [1:0]            ev,
  input  logic [1:0][ENTRY_W-1:0] ev_entry,
  input  logic                    cf_valid,
  input  logic [WORD_W-1:0]       cf_word,
  input  logic [ENTRY_W-1:0]      cf_entry,
  output logic                    rel_valid,
  output logic [ENTRY_W-1:0]      rel_entry,
  output logic                    ev_credit,
  output logic                    late_fill,
  output logic                    reject,
  output logic                    clear_done,

  // EXPIRY QUEUES
  output logic [1:0]              kill_valid,
  output logic [QIDX_W-1:0]       kill_idx,
  output logic [1:0]              push_valid,
  output push_t                   push_data,
  input  logic [1:0]              push_ready,

  // TIME
  input  logic                    cur_epoch,
  input  logic [TICK_W-1:0]       close_tick,
  input  logic                    close_window,
  input  logic [STAMP_W-1:0]      close_stamp,
  input  logic [TICK_W-1:0]       now_tick,
  input  logic [4:0]              slot_shift,
  output logic [TICK_W-1:0]       slot_keep,      // ones from bit SLOT_SHIFT up

  // STATE MACRO
  output logic                    state_ce,
  output logic                    state_we,
  output logic [WORD_W-1:0]       state_addr,
  output state_word_t             state_wdata,
  input  state_word_t             state_rdata,

  // PLACEMENTS TO THE LINK ENGINE
  output logic                    place_write,    // entry data, written past the queue tail
  output logic                    place_valid,    // the entry counts
  output logic [WORD_W-1:0]       place_word,
  output logic [TICK_W-1:0]       place_slot,
  output logic                    place_session,
  output logic                    place_epoch,
  output logic                    place_linked,
  output logic                    place_credit,   // holds a list credit
  output logic                    place_refused,  // arm or modify rejected or not placed, in the write cycle
  output logic [WORD_W-1:0]       probe_word,     // word of the event at the head of the event queue
  input  logic                    word_queued,    // a placement of probe_word waits in the link queue

  // POPS FROM THE LINK ENGINE
  input  logic                    pop_valid,
  input  logic [WORD_W-1:0]       pop_word,
  input  logic                    pop_reserved,   // a queue entry is reserved
  input  logic                    pop_session,    // popped from a draining session list
  input  logic [QIDX_W-1:0]       pop_qidx,
  input  logic                    pop_epoch,
  input  logic                    close_capture,  // a session pop starts
  output logic                    pop_take,
  output logic                    pop_replace,
  output logic                    push_busy,
  input  logic                    replace_queued  // an insertion from a pop waits in the link queue
);

  typedef struct packed {
    logic [2:0]         op;
    logic [WORD_W-1:0]  word;
    logic [GEN_W-1:0]   gen;
    logic               session;
    logic               full;
    logic [TICK_W-1:0]  tick;
    logic [ENTRY_W-1:0] entry;
    logic               early;    // accepted before the close of an open close window
  } bank_event_t;

  typedef struct packed {
    logic [WORD_W-1:0]  word;
    logic [ENTRY_W-1:0] entry;
  } confirm_t;

  typedef enum logic [2:0] {
    S_CLEAR,
    S_IDLE,
    S_EVENT,
    S_POP_READ,
    S_POP_DECIDE
  } phase_t;

  // An event that arrives outside a close window was accepted before any
  // close that can still open one while it waits, so it counts as early.
  function automatic bank_event_t to_bank_event(event_t e, logic [ENTRY_W-1:0] entry);
    bank_event_t        b;
    logic [STAMP_W-1:0] difference;
    difference = e.stamp - close_stamp;
    b.op      = e.op;
    b.word    = e.handle[HANDLE_W-1:3];
    b.gen     = e.gen;
    b.session = e.session;
    b.full    = e.full;
    b.tick    = e.tick;
    b.entry   = entry;
    b.early   = !close_window | difference[STAMP_W-1];
    return b;
  endfunction

  phase_t phase;

  // EVENT FIFO
  // Two entries are enough because the lock table grants at most two events
  // to a bank until their credits come back. Entry 0 is always the head.
  bank_event_t [1:0] ev_fifo;
  logic [1:0]        ev_count;
  logic [1:0]        ev_keep;
  logic [1:0]        ev_arrive;
  logic              ev_take;
  bank_event_t       ev_in_first;
  bank_event_t       ev_in_second;

  assign ev_in_first  = ev_valid[0] ? to_bank_event(ev[0], ev_entry[0]) : to_bank_event(ev[1], ev_entry[1]);
  assign ev_in_second = to_bank_event(ev[1], ev_entry[1]);
  assign ev_arrive    = {1'b0, ev_valid[0]} + {1'b0, ev_valid[1]};
  assign ev_take      = (phase == S_EVENT);
  assign ev_keep      = ev_count - {1'b0, ev_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_count <= '0;
    end else begin
      ev_count <= ev_keep + ev_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_keep == 2'd0 && ev_arrive != 2'd0) begin
      ev_fifo[0] <= ev_in_first;
    end else if (ev_take) begin
      ev_fifo[0] <= ev_fifo[1];
    end
    if (ev_keep == 2'd0 && ev_arrive == 2'd2) begin
      ev_fifo[1] <= ev_in_second;
    end else if (ev_keep == 2'd1 && ev_arrive != 2'd0) begin
      ev_fifo[1] <= ev_in_first;
    end

    // A close held behind a drain opens its window two cycles after the old
    // one ends. An event that waits here across that gap was accepted before
    // the held close, so it is marked early as if it had arrived then.
    if (!close_window) begin
      ev_fifo[0].early <= 1'b1;
      ev_fifo[1].early <= 1'b1;
    end
  end

  // CONFIRM FIFO
  confirm_t [7:0] cf_fifo;
  logic [2:0]     cf_wr_ptr;
  logic [2:0]     cf_rd_ptr;
  logic [3:0]     cf_count;
  logic           cf_take;
  confirm_t       cf_head;

  assign cf_head = cf_fifo[cf_rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_wr_ptr <= '0;
      cf_rd_ptr <= '0;
      cf_count  <= '0;
    end else begin
      if (cf_valid) begin
        cf_wr_ptr <= cf_wr_ptr + 3'd1;
      end
      if (cf_take) begin
        cf_rd_ptr <= cf_rd_ptr + 3'd1;
      end
      cf_count <= cf_count + {3'd0, cf_valid} - {3'd0, cf_take};
    end
  end

  always_ff @(posedge clk) begin
    if (cf_valid) begin
      cf_fifo[cf_wr_ptr].word  <= cf_word;
      cf_fifo[cf_wr_ptr].entry <= cf_entry;
    end
  end

  // PUSH REGISTER
  // A session pop starts only while the register is empty and no other pop
  // is open, so the close tick is taken into it when the pop is made.
  logic  push_full;
  logic  push_qid;
  push_t push_reg;
  logic  push_done;
  logic  push_load;
  logic  push_match;    // event word owns the entry in the push register
  logic  kill_to_push;

  assign push_done = push_full && push_ready[push_qid];

  assign push_valid[0] = push_full && !push_qid;
  assign push_valid[1] = push_full && push_qid;

  // A kill in the cycle the queue takes the entry must still land, so the
  // live bit leaves the bank already cleared.
  always_comb begin
    push_data      = push_reg;
    push_data.live = push_reg.live && !kill_to_push;
  end

  // SCHEDULE
  // A pop that has read its word gives way when two events would wait
  // behind its write, and is read again later. Without that, a pop started
  // in the cycle of a grant would push the second of the two to c9. A single
  // event only loses one cycle and still writes by c8, so the pop goes on.
  // Giving way to every event would starve pops in a bank that takes one
  // every four cycles. A pop also waits while another pop's insertion is
  // queued, which bounds the link queue.
  //
  // A pop or confirm that has waited while two events started no longer
  // waits for an event in the crossbar register. Two event credits granted
  // as they come back keep one event queued or arriving in every cycle, so
  // otherwise no pop or confirm would start for as long as such a stream
  // lasts. The event behind it then starts in c7 and is still written by c8.
  logic       ev_waiting;
  logic       ev_arriving;
  logic       work_held;
  logic [1:0] held_events;    // events started while a pop or confirm waited
  logic       work_first;
  logic       ev_clear;
  logic       start_event;
  logic       start_confirm;
  logic       start_pop;
  logic [WORD_W-1:0] clear_addr;

  assign ev_waiting    = (ev_count != 2'd0);
  assign ev_arriving   = |ev_valid;
  assign work_held     = (cf_count != 4'd0) || (pop_valid && !(pop_reserved && push_full) && !replace_queued);
  assign work_first    = held_events[1] && !(&ev_valid);
  assign ev_clear      = !ev_waiting && (!ev_arriving || work_first);
  assign start_event   = (phase == S_IDLE) && ev_waiting;
  assign start_confirm = (phase == S_IDLE) && ev_clear && (cf_count != 4'd0);
  assign start_pop     = (phase == S_IDLE) && ev_clear && (cf_count == 4'd0)
                         && pop_valid && !(pop_reserved && push_full) && !replace_queued;
  assign cf_take       = start_confirm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_events <= '0;
    end else if (!work_held || start_confirm || pop_take) begin
      held_events <= '0;
    end else if (start_event && !held_events[1]) begin
      held_events <= held_events + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= S_CLEAR;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      case (phase)
        S_CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'hff) begin
            phase      <= S_IDLE;
            clear_done <= 1'b1;
          end
        end
        S_IDLE: begin
          if (start_event) begin
            phase <= S_EVENT;
          end else if (start_pop) begin
            phase <= S_POP_READ;
          end
        end
        S_EVENT: begin
          phase <= S_IDLE;
        end
        S_POP_READ: begin
          phase <= ((&ev_valid) || (ev_waiting && ev_arriving)) ? S_IDLE : S_POP_DECIDE;
        end
        default: begin
          phase <= S_IDLE;
        end
      endcase
    end
  end

  // EVENT DECISION
  bank_event_t event_head;
  state_word_t event_word;
  logic        gen_match;
  logic        was_armed;
  logic        was_expiring;
  logic        was_live;
  logic        is_place_op;
  logic        event_accept;
  logic        event_kill;
  logic        kill_op;

  assign event_head   = ev_fifo[0];
  assign gen_match    = (state_rdata.gen == event_head.gen);
  assign was_armed    = (state_rdata.state == ST_ARMED);
  assign was_expiring = (state_rdata.state == ST_EXPIRING);
  assign was_live     = was_armed || was_expiring;
  assign is_place_op  = (event_head.op == OP_ARM) || (event_head.op == OP_MODIFY);

  // Inside a close window an early arm or modify joins the draining epoch.
  logic event_epoch;

  assign event_epoch = cur_epoch ^ (close_window & event_head.early);

  always_comb begin
    event_accept = 1'b0;
    kill_op      = 1'b0;
    event_word   = state_rdata;
    case (event_head.op)
      OP_ARM: begin
        event_accept = !was_live;
        if (!was_live) begin
          event_word.epoch   = event_epoch;
          event_word.gen     = event_head.gen;
          event_word.linked  = 1'b1;
          event_word.trig    = 1'b0;
          event_word.session = event_head.session;
          event_word.state   = ST_ARMED;
          event_word.tick    = event_head.tick;
        end
      end
      OP_MODIFY: begin
        event_accept = gen_match && was_live;
        kill_op      = 1'b1;
        if (gen_match && was_live) begin
          event_word.epoch   = event_epoch;
          event_word.linked  = 1'b1;
          event_word.session = event_head.session;
          event_word.state   = ST_ARMED;
          event_word.tick    = event_head.tick;
        end
      end
      OP_CANCEL: begin
        event_accept = gen_match && was_live;
        kill_op      = 1'b1;
        if (gen_match && was_live) begin
          event_word.state = ST_CANCELLED;
        end
      end
      OP_FILL: begin
        event_accept = gen_match && was_live;
        kill_op      = event_head.full;
        if (gen_match && was_live && event_head.full) begin
          event_word.state = ST_FILLED;
        end
      end
      OP_TRIGGER: begin
        event_accept = gen_match && was_live;
        kill_op      = event_head.full;
        if (gen_match && was_live && event_head.full) begin
          event_word.state = ST_TRIGGERED;
        end else if (gen_match && was_armed) begin
          event_word.trig = 1'b1;
        end
      end
      default: begin
        event_accept = 1'b0;
      end
    endcase
  end

  assign event_kill   = (phase == S_EVENT) && event_accept && was_expiring && kill_op;
  assign kill_to_push = event_kill && push_match && push_full;
  assign kill_valid[0] = event_kill && !kill_to_push && !state_rdata.qid;
  assign kill_valid[1] = event_kill && !kill_to_push && state_rdata.qid;
  assign kill_idx      = state_rdata.qidx;

  // POP DECISION
  // The due compare is split like the late fill below: halves behind the macro
  // output in the read cycle, joined in the decide cycle. It therefore uses the
  // time of the read cycle, which can only delay an expiry by one cycle.
  // An order is due once its level 0 slot has ended, that is once its tick
  // lies before the start of the slot that holds the time count. A node that
  // a modify has moved to a later slot can meet a drain of its old list
  // before the modify's placement unlinks it, and leaves only at the end of
  // its new slot, not at its tick (Lateness). The slot start is the time
  // count with the low SLOT_SHIFT bits cleared, by a mask that a register
  // keeps, so the macro output meets no new gate.
  localparam int DUE_HALF = TICK_W / 2;

  logic [TICK_W-1:0] now_start;

  always_ff @(posedge clk) begin
    slot_keep <= {TICK_W{1'b1}} << slot_shift;
  end

  assign now_start = now_tick & slot_keep;

  state_word_t         pop_state;
  state_word_t         pop_new;
  logic [DUE_HALF-1:0] due_upper;
  logic [DUE_HALF-1:0] due_upper_borrow;
  logic                due_borrow;
  logic                due_sign;
  logic                due_sign_borrow;
  logic                pop_armed;
  logic                pop_due;
  logic                pop_expire;
  logic                pop_keep;

  assign due_upper        = now_start[TICK_W-1:DUE_HALF] - state_rdata.tick[TICK_W-1:DUE_HALF];
  assign due_upper_borrow = now_start[TICK_W-1:DUE_HALF] + ~state_rdata.tick[TICK_W-1:DUE_HALF];

  always_ff @(posedge clk) begin
    if (phase == S_POP_READ) begin
      pop_state       <= state_rdata;
      due_borrow      <= (now_start[DUE_HALF-1:0] <= state_rdata.tick[DUE_HALF-1:0]);
      due_sign        <= due_upper[DUE_HALF-1];
      due_sign_borrow <= due_upper_borrow[DUE_HALF-1];
    end
  end

  assign pop_due    = !(due_borrow ? due_sign_borrow : due_sign);
  assign pop_armed  = (pop_state.state == ST_ARMED);
  assign pop_expire = pop_reserved && pop_armed
                      && (pop_session ? (pop_state.session && (pop_state.epoch == pop_epoch))
                                      : (!pop_state.session && pop_due));
  assign pop_keep   = pop_armed && !pop_expire;
  assign pop_take   = (phase == S_POP_DECIDE);
  assign pop_replace = pop_keep;

  always_comb begin
    pop_new        = pop_state;
    pop_new.linked = 1'b0;
    if (pop_expire) begin
      pop_new.state = ST_EXPIRING;
      pop_new.qid   = pop_session;
      pop_new.qidx  = pop_qidx;
    end
  end

  // STATE MACRO PORT
  always_comb begin
    state_ce    = 1'b0;
    state_we    = 1'b0;
    state_addr  = event_head.word;
    state_wdata = event_word;
    case (phase)
      S_CLEAR: begin
        state_ce    = 1'b1;
        state_we    = 1'b1;
        state_addr  = clear_addr;
        state_wdata = '0;
      end
      S_IDLE: begin
        if (start_event) begin
          state_ce = 1'b1;
        end else if (start_confirm) begin
          state_ce    = 1'b1;
          state_we    = 1'b1;
          state_addr  = cf_head.word;
          state_wdata = '0;
        end else if (start_pop) begin
          state_ce   = 1'b1;
          state_addr = pop_word;
        end
      end
      S_EVENT: begin
        state_ce = 1'b1;
        state_we = 1'b1;
      end
      S_POP_DECIDE: begin
        state_ce    = !pop_keep;
        state_we    = 1'b1;
        state_addr  = pop_word;
        state_wdata = pop_new;
      end
      default: begin
        state_ce = 1'b0;
      end
    endcase
  end

  // LATE FILL
  // The 48-bit difference is split into halves behind the macro output, with
  // the upper half taken both with and without the borrow of the lower half.
  // The halves are joined in the next cycle.
  localparam int HALF = TICK_W / 2;

  logic [HALF-1:0] upper_diff;
  logic [HALF-1:0] upper_diff_borrow;
  logic            late_check;
  logic            late_borrow;
  logic            late_lower_equal;
  logic            late_sign;
  logic            late_sign_borrow;
  logic            late_zero;
  logic            late_zero_borrow;
  logic            late_upper_sign;
  logic            late_upper_zero;

  assign upper_diff        = event_head.tick[TICK_W-1:HALF] - state_rdata.tick[TICK_W-1:HALF];
  assign upper_diff_borrow = event_head.tick[TICK_W-1:HALF] + ~state_rdata.tick[TICK_W-1:HALF];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_check <= 1'b0;
    end else begin
      late_check <= (phase == S_EVENT) && (event_head.op == OP_FILL) && event_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == S_EVENT) begin
      late_borrow      <= (event_head.tick[HALF-1:0] < state_rdata.tick[HALF-1:0]);
      late_lower_equal <= (event_head.tick[HALF-1:0] == state_rdata.tick[HALF-1:0]);
      late_sign        <= upper_diff[HALF-1];
      late_zero        <= (upper_diff == '0);
      late_sign_borrow <= upper_diff_borrow[HALF-1];
      late_zero_borrow <= (upper_diff_borrow == '0);
    end
  end

  assign late_upper_sign = late_borrow ? late_sign_borrow : late_sign;
  assign late_upper_zero = late_borrow ? late_zero_borrow : late_zero;

  // RELEASE, CREDIT AND COUNTS
  // The event credit goes back when the read is issued. A new grant then lands
  // behind at most one event that has not started, which keeps a fill's write
  // within c8 and gives each credit a five-cycle loop instead of six.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      ev_credit <= 1'b0;
      reject    <= 1'b0;
    end else begin
      rel_valid <= (phase == S_EVENT) || start_confirm;
      ev_credit <= start_event;
      reject    <= (phase == S_EVENT) && !event_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_fill <= 1'b0;
    end else begin
      late_fill <= late_check && !late_upper_sign && !(late_upper_zero && late_lower_equal);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == S_EVENT) begin
      rel_entry <= event_head.entry;
    end else if (start_confirm) begin
      rel_entry <= cf_head.entry;
    end
  end

  // PLACEMENT REQUEST
  // The entry data are written into the queue every event or pop decision,
  // and only the count depends on the macro output.
  logic [TICK_W-1:0] shift_tick;

  // A modify whose target list is the list that the linked order is on
  // changes no list, so it is not placed and its list credit goes back in its
  // write cycle. The three cases:
  // - a time order kept in its level 0 slot, which a pop places from the new
  //   word, whose slot is the same;
  // - a time order kept in its period (level 1 slot) while that period lies
  //   after the time count's. The walker's slot never passes the count, so
  //   the node was placed against an earlier walker period and is on a level
  //   1 or level 2 list, whose cascade places it from the new word. The flag
  //   is taken in the read cycle, and a cascade pop or a placement against a
  //   new walker period starts only cycles after the walker moves. A
  //   placement of the word still queued would insert the node by its old
  //   slot, so none may wait;
  // - a session order kept as a session order of its epoch.
  logic [TICK_W-1:0] period_keep;    // ones from bit SLOT_SHIFT + 8 up
  logic [TICK_W-1:0] head_period;
  logic [TICK_W-1:0] now_period;
  logic              period_ahead;   // the head's period lies after the count's, no placement of its word queued
  logic              slot_same;
  logic              period_same;
  logic              modify_keeps;

  assign period_keep = slot_keep << 8;
  assign probe_word  = event_head.word;
  assign head_period = event_head.tick & period_keep;
  assign now_period  = now_tick & period_keep;

  // sign of head_period - now_period, without the difference
  always_ff @(posedge clk) begin
    if (start_event) begin
      period_ahead <= (head_period != now_period) && !word_queued
                      && !(head_period[TICK_W-1] ^ now_period[TICK_W-1]
                           ^ (head_period[TICK_W-2:0] < now_period[TICK_W-2:0]));
    end
  end

  assign slot_same    = ~|((state_rdata.tick ^ event_head.tick) & slot_keep);
  assign period_same  = ~|((state_rdata.tick ^ event_head.tick) & period_keep);
  assign modify_keeps = (event_head.op == OP_MODIFY) && was_armed && state_rdata.linked
                        && ((!state_rdata.session && !event_head.session && (slot_same || (period_same && period_ahead)))
                            || (state_rdata.session && event_head.session && (state_rdata.epoch == event_epoch)));

  assign shift_tick    = (phase == S_EVENT) ? event_head.tick : pop_state.tick;
  assign place_write   = (phase == S_EVENT) || (phase == S_POP_DECIDE);
  assign place_valid   = ((phase == S_EVENT) && event_accept && is_place_op && !modify_keeps)
                         || ((phase == S_POP_DECIDE) && pop_keep);
  assign place_slot    = {shift_tick[TICK_W-1], shift_tick[TICK_W-2:0] >> slot_shift};
  assign place_word    = (phase == S_EVENT) ? event_head.word : pop_word;
  assign place_session = (phase == S_EVENT) ? event_head.session : pop_state.session;
  assign place_epoch   = (phase == S_EVENT) ? event_epoch : pop_state.epoch;
  assign place_linked  = (phase == S_EVENT) && state_rdata.linked;
  assign place_credit  = (phase == S_EVENT);

  assign place_refused = (phase == S_EVENT) && is_place_op && (!event_accept || modify_keeps);

  // PUSH REGISTER UPDATE
  assign push_load = (phase == S_POP_DECIDE) && pop_reserved;
  assign push_busy = push_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_full <= 1'b0;
    end else if (push_load) begin
      push_full <= 1'b1;
    end else if (push_done) begin
      push_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      push_match <= (push_reg.handle[HANDLE_W-1:3] == event_head.word);
    end
    if (push_load) begin
      push_qid        <= pop_session;
      push_reg.idx    <= pop_qidx;
      push_reg.live   <= pop_expire;
      push_reg.handle <= {pop_word, 3'(BANK)};
      push_reg.gen    <= pop_state.gen;
      push_reg.trig   <= pop_state.trig;
    end else if (kill_to_push) begin
      push_reg.live <= 1'b0;
    end
    if (push_load && !pop_session) begin
      push_reg.tick <= pop_state.tick;
    end else if (close_capture) begin
      push_reg.tick <= close_tick;
    end
  end

endmodule
