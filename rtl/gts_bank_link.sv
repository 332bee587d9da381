// List engine of one bank: placements, pops and drains on the link macro and the head table.
module gts_bank_link
  import gts_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // PLACEMENTS FROM THE STATE PIPELINE
  input  logic                    place_write,
  input  logic                    place_valid,
  input  logic [WORD_W-1:0]       place_word,
  input  logic [TICK_W-1:0]       place_slot,
  input  logic                    place_session,
  input  logic                    place_epoch,
  input  logic                    place_linked,
  input  logic                    place_credit,
  input  logic                    place_refused,
  output logic                    link_credit,
  input  logic [WORD_W-1:0]       probe_word,     // word of the state pipeline's head event
  output logic                    word_queued,    // a placement of probe_word waits in the queue

  // POPS TO THE STATE PIPELINE
  output logic                    pop_valid,
  output logic [WORD_W-1:0]       pop_word,
  output logic                    pop_reserved,
  output logic                    pop_session,
  output logic [QIDX_W-1:0]       pop_qidx,
  output logic                    pop_epoch,
  output logic                    close_capture,
  input  logic                    pop_take,
  input  logic                    pop_replace,
  input  logic                    push_busy,
  output logic                    replace_queued,

  // HEAD TABLE
  output logic                    head_req_valid,
  output logic                    head_req_write,
  output logic [LIST_W-1:0]       head_req_list,
  output logic [WORD_W:0]         head_req_data,
  input  logic                    head_gnt,
  input  logic [WORD_W:0]         head_rdata,

  // DRAINS AND WALKER
  input  logic                    drain_start,
  input  logic [LIST_W-1:0]       drain_list,
  input  logic                    drain_kind,
  output logic                    drain_done,
  input  logic                    sess_drain_active,
  input  logic                    sess_drain_epoch,
  input  logic                    walker_hold,
  input  logic                    wheel_run,
  output logic                    insert_busy,
  output logic                    sess_placing,   // a placement onto the draining session list, or a pop, is queued or running
  input  logic [TICK_W-1:0]       walker_slot,
  input  logic [TICK_W-1:0]       slot_keep,

  // QUEUE RESERVATIONS
  output logic [1:0]              rsv_req,
  input  logic [1:0]              rsv_gnt,
  input  logic [1:0][QIDX_W-1:0]  rsv_idx,
  input  logic [1:0]              rsv_high,

  // LINK MACRO
  output logic                    link_ce,
  output logic                    link_we,
  output logic [WORD_W-1:0]       link_addr,
  output logic [31:0]             link_wdata,
  input  logic [31:0]             link_rdata
);

  localparam int OPS     = 4;   // one entry for each list credit
  localparam int POP_MAX = 2;

  typedef struct packed {
    logic               dead;     // superseded by a pop of the same word
    logic [WORD_W-1:0]  word;
    logic [TICK_W-1:0]  slot;
    logic               session;
    logic               epoch;
    logic               linked;
    logic               credit;
  } place_t;

  typedef struct packed {
    logic [WORD_W-1:0]  word;
    logic               reserved;
    logic               session;
    logic [QIDX_W-1:0]  qidx;
    logic               epoch;
  } pop_entry_t;

  typedef enum logic [4:0] {
    L_IDLE,
    L_CHECK,
    L_PREV_READ,
    L_PREV_DATA,
    L_UNLINK_DECIDE,
    L_UNLINK_NEXT_WRITE,
    L_MOVE_WRITE,
    L_MOVE_POST,
    L_INSERT_HEAD_READ,
    L_INSERT_HEAD_DATA,
    L_INSERT_WRITE,
    L_INSERT_OLD_READ,
    L_INSERT_OLD_WRITE,
    L_POP_HEAD_READ,
    L_POP_HEAD_DATA,
    L_POP_LINK_DATA,
    L_POP_RESERVE
  } link_phase_t;

  link_phase_t phase;
  link_word_t  link_read;

  assign link_read = link_rdata[26:0];

  // OPERATION QUEUE
  // Entry 0 is the head of the credited placements. The insertion of a
  // popped node waits in its own entry and goes ahead of them, because the
  // next pop's state operation waits for it and a cascade would otherwise
  // pop one node for every four placements. A placement of the same word
  // queued before the pop is dropped and one queued after it waits, so the
  // order of each word's placements still holds.
  place_t [OPS-1:0] op_queue;
  logic [2:0]       queue_count;    // credited placements queued
  logic [2:0]       op_count;       // with the popped node's insertion
  logic [2:0]       op_keep;
  logic             op_dequeue;
  logic             op_shift;       // dequeue, applied one cycle later
  logic             shift_replace;  // that dequeue took the popped node's insertion
  place_t           op_head;
  place_t           op_new;
  logic [OPS-1:0]   op_superseded;
  logic             replace_valid;
  place_t           replace_entry;

  assign op_head        = replace_valid ? replace_entry : op_queue[0];
  assign op_count       = queue_count + {2'd0, replace_valid};
  assign op_keep        = queue_count - {2'd0, op_shift && !shift_replace};
  assign replace_queued = replace_valid;

  always_comb begin
    op_new.dead    = 1'b0;
    op_new.word    = place_word;
    op_new.slot    = place_slot;
    op_new.session = place_session;
    op_new.epoch   = place_epoch;
    op_new.linked  = place_linked;
    op_new.credit  = place_credit;
  end

  // A pop's state operation places the node from the latest state word, so
  // every placement of that word queued before it is dropped.
  always_comb begin
    for (int i = 0; i < OPS; i++) begin
      op_superseded[i] = pop_take && (op_queue[i].word == pop_word) && op_queue[i].credit;
    end
  end

  // The shift is registered to keep the hold and skip decisions off the
  // enables of the whole queue. The head is stale for that one cycle, and
  // nothing is started from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count   <= '0;
      op_shift      <= 1'b0;
      shift_replace <= 1'b0;
      replace_valid <= 1'b0;
    end else begin
      queue_count   <= op_keep + {2'd0, place_valid && place_credit};
      op_shift      <= op_dequeue;
      shift_replace <= op_dequeue && replace_valid;
      if (place_valid && !place_credit) begin
        replace_valid <= 1'b1;
      end else if (op_shift && shift_replace) begin
        replace_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_write && !place_credit) begin
      replace_entry <= op_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OPS; i++) begin
      if (place_write && place_credit && op_keep == 3'(i)) begin
        op_queue[i] <= op_new;
      end else if (op_shift && !shift_replace && i < OPS - 1) begin
        op_queue[i]      <= op_queue[(i + 1) % OPS];
        op_queue[i].dead <= op_queue[(i + 1) % OPS].dead || op_superseded[(i + 1) % OPS];
      end else begin
        op_queue[i].dead <= op_queue[i].dead || op_superseded[i];
      end
    end
  end

  // QUEUED WORD
  // A modify may leave an order on its level 1 or level 2 list only while no
  // placement of its word is queued, since that placement would insert the
  // node by its old slot.
  always_comb begin
    word_queued = replace_valid && (replace_entry.word == probe_word);
    for (int i = 0; i < OPS; i++) begin
      word_queued = word_queued || ((3'(i) < queue_count) && (op_queue[i].word == probe_word));
    end
  end

  // POP FIFO
  pop_entry_t [POP_MAX-1:0] pop_fifo;
  logic [1:0]               pop_count;
  logic [1:0]               pop_keep;
  logic                     pop_push;
  pop_entry_t               pop_in;

  assign pop_keep     = pop_count - {1'b0, pop_take};
  assign pop_valid    = (pop_count != 2'd0);
  assign pop_word     = pop_fifo[0].word;
  assign pop_reserved = pop_fifo[0].reserved;
  assign pop_session  = pop_fifo[0].session;
  assign pop_qidx     = pop_fifo[0].qidx;
  assign pop_epoch    = pop_fifo[0].epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_count <= '0;
    end else begin
      pop_count <= pop_keep + {1'b0, pop_push};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_push && pop_keep == 2'd0) begin
      pop_fifo[0] <= pop_in;
    end else if (pop_take) begin
      pop_fifo[0] <= pop_fifo[1];
    end
    if (pop_push && pop_keep == 2'd1) begin
      pop_fifo[1] <= pop_in;
    end
  end

  // OUTSTANDING POPS
  // Counts pops from their head write until the state pipeline drops or
  // expires the node, or its placement again has finished. It bounds the
  // operation queue and tells when a drain is complete.
  logic [1:0] pops_open;
  logic       op_finish;
  logic       op_skip;
  logic       op_credit;
  logic       op_release;

  assign op_release = (op_finish && !op_credit) || (op_skip && !op_head.credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pops_open <= '0;
    end else begin
      pops_open <= pops_open + {1'b0, pop_push} - {1'b0, pop_take && !pop_replace} - {1'b0, op_release};
    end
  end

  // LIST CREDIT RETURN
  logic [2:0] credit_owed;
  logic [2:0] credit_sum;

  assign credit_sum = credit_owed + {2'd0, place_refused} + {2'd0, op_finish && op_credit}
                      + {2'd0, op_skip && op_head.credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      link_credit <= 1'b0;
    end else begin
      link_credit <= (credit_sum != 3'd0);
      credit_owed <= credit_sum - {2'd0, credit_sum != 3'd0};
    end
  end

  // WALKER POSITION
  // The walker's slot and hold cross the die, so the bank takes its own copy
  // of both first. The limits and the compare flags are registered from the
  // copy, so a placement starts only once the hold was low in the three
  // cycles before. The copy, the limits and the flags are then those of the
  // walker's present slot. A placement can start in the first cycle of a
  // hold, and the walker sees it in insert_busy one cycle later, before it
  // trusts that flag. The copies carry keep, because synthesis would merge
  // the eight banks' equal copies into one flop far from most of them.
  (* keep *) logic [2:0]        walker_hold_q;
  (* keep *) logic [TICK_W-1:0] walker_copy;    // W, one cycle old
  logic [TICK_W-15:0]  level2_limit;   // (W >> 14) + 64
  logic [5:0]          level2_last;    // (W >> 14) + 63 mod 64
  logic [TICK_W-16:0]  reach_gap;      // bits of W[46:14] above the slot number
  logic [TICK_W-15:0]  reach_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_hold_q <= 3'b111;
    end else begin
      walker_hold_q <= {walker_hold_q[1:0], walker_hold};
    end
  end

  // The carry out of the slot number must reach bit 47, so the bits between
  // them are set for the add and cleared after it.
  always_comb begin
    for (int k = 0; k <= TICK_W - 16; k++) begin
      reach_gap[k] = ~slot_keep[TICK_W-16-k];
    end
  end

  assign reach_sum = {walker_copy[TICK_W-1], walker_copy[TICK_W-2:14] | reach_gap} + (TICK_W-14)'(64);

  always_ff @(posedge clk) begin
    walker_copy  <= walker_slot;
    level2_limit <= {reach_sum[TICK_W-15], reach_sum[TICK_W-16:0] & ~reach_gap};
    level2_last  <= walker_copy[19:14] - 6'd1;
  end

  // TARGET COMPARE
  logic [TICK_W-1:0]  due_diff;
  logic [TICK_W-15:0] reach_diff;
  logic [11:0]        period_diff;
  logic              cmp_due;
  logic              cmp_overdue;    // the slot lies strictly before the walker's
  logic              cmp_period;
  logic              cmp_level1;
  logic              cmp_level2;
  logic              head_settled;   // the flags belong to the present head

  // Inside the level 2 reach a slot lies less than 2^20 slots ahead of W, so
  // the low 20 bits decide the level 1 test.
  assign due_diff    = walker_copy - op_head.slot;
  assign reach_diff  = op_head.slot[TICK_W-1:14] - level2_limit;
  assign period_diff = op_head.slot[19:8] - walker_copy[19:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_settled <= 1'b0;
    end else begin
      head_settled <= !op_shift && !(place_write && ((op_keep == 3'd0) || !place_credit));
    end
  end

  always_ff @(posedge clk) begin
    cmp_due     <= !due_diff[TICK_W-1];
    cmp_overdue <= !due_diff[TICK_W-1] && (due_diff != '0);
    cmp_period  <= (op_head.slot[TICK_W-1:8] == walker_copy[TICK_W-1:8]);
    cmp_level1  <= (period_diff[11:6] == '0) && reach_diff[TICK_W-15];
    cmp_level2  <= reach_diff[TICK_W-15];
  end

  // CURRENT OPERATION
  logic [WORD_W-1:0] op_word;
  logic [LIST_W-1:0] op_target;
  logic [LIST_W-1:0] target;
  link_word_t        node_link;    // link word of the node being placed
  logic              from_copy;    // the node's word came from the copy, not from a read
  logic              head_valid;   // registered head table data
  logic [WORD_W-1:0] head_word;
  logic              same_list;
  logic              head_idle;
  logic              cached;       // head registers were loaded from the head cache
  logic [WORD_W:0]   head_in;      // head of the current list, from the table or the cache

  // The target is found for both candidate entries, so the cache lookup of
  // an insertion compares lists that do not wait for the replace entry's
  // valid bit.
  logic [LIST_W-1:0] target_queue;
  logic [LIST_W-1:0] target_replace;

  function automatic logic [LIST_W-1:0] target_of(
    input place_t            entry,
    input logic              overdue,
    input logic              due,
    input logic              period,
    input logic              level1,
    input logic              level2,
    input logic [7:0]        walker_low,
    input logic [5:0]        last
  );
    if (entry.session) begin
      return {LVL_SESSION, 7'd0, entry.epoch};
    end else if (overdue) begin
      return DUE_LIST;
    end else if (due) begin
      return {LVL_0, walker_low};
    end else if (period) begin
      return {LVL_0, entry.slot[7:0]};
    end else if (level1) begin
      return {LVL_1, 2'd0, entry.slot[13:8]};
    end else if (level2) begin
      return {LVL_2, 2'd0, entry.slot[19:14]};
    end
    return {LVL_2, 2'd0, last};
  endfunction

  assign target_queue   = target_of(op_queue[0], cmp_overdue, cmp_due, cmp_period, cmp_level1, cmp_level2,
                                    walker_copy[7:0], level2_last);
  assign target_replace = target_of(replace_entry, cmp_overdue, cmp_due, cmp_period, cmp_level1, cmp_level2,
                                    walker_copy[7:0], level2_last);
  assign target         = replace_valid ? target_replace : target_queue;

  assign head_in    = cached ? {head_valid, head_word} : head_rdata;
  assign same_list  = from_copy ? (node_link.list == op_target) : (link_read.list == op_target);
  assign head_idle  = !head_req_valid || head_gnt;

  // HEAD TEST
  // A node is not the head of its list exactly when its prev node's word
  // names it as next on the same list. An insertion writes prev as the node
  // itself and a pop writes the popped word to zero, so a stale prev never
  // passes the test and the unlink needs no head-table read.
  logic prev_names_node;
  logic prev_linked;    // registered result for the node being unlinked

  assign prev_names_node = (link_read.list == node_link.list) && link_read.next_valid && (link_read.next == op_word);

  // DRAINS
  logic              drain_active;
  logic              drain_empty;
  logic              drain_cascade;
  logic [LIST_W-1:0] drain_list_q;
  logic              sess_empty;
  logic              sess_epoch_q;

  // POP IN PROGRESS
  logic [LIST_W-1:0] pop_list;
  logic              pop_reserve;
  logic              pop_from_session;
  logic              pop_from_due;
  logic              pop_list_epoch;
  logic              rsv_have;
  logic [QIDX_W-1:0] rsv_index;
  logic              pop_ready;

  // WHEEL STATE
  // Taken again beside the bank, because the wheel's registers and the
  // ready term of every bank cross the die. Due pops then follow the run
  // condition one cycle late, and session pops start one cycle after a
  // close. A session pop can also start in the cycle after the drain has
  // ended. It finds the draining list empty, because only this engine
  // inserts into it, after the pop. These copies carry keep as well.
  (* keep *) logic run_copy;
  (* keep *) logic sess_active;
  (* keep *) logic sess_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_copy    <= 1'b0;
      sess_active <= 1'b0;
      sess_epoch  <= 1'b0;
    end else begin
      run_copy    <= wheel_run;
      sess_active <= sess_drain_active;
      sess_epoch  <= sess_drain_epoch;
    end
  end

  // START OF WORK
  // The next operation may start in the last cycle of the one before, when
  // that cycle leaves the ports it needs free:
  // - an idle engine starts any operation,
  // - the last link write of an insertion or a move starts an insertion, a
  //   pop, or a linked placement whose word is held in the copy, because
  //   that placement uses neither port in its first cycle,
  // - the last cycle of a move that sends its last head request, or of a
  //   pop, which loads its head write, starts only a linked placement whose
  //   word is held in the copy (after a pop also one that reads its word),
  //   since neither needs the request register in its first cycle.
  // The list check of a linked node is not such a cycle, so that the macro
  // output only steers its own operation, and the cycle in which an
  // insertion's head data arrive starts nothing. Every start is an AND of
  // registered terms with the grant, which arrives late from the wheel.
  logic fifo_pending;
  logic pending_queue;
  logic pending_replace;
  logic handover_same;  // the pop hands over the node at the head of the queue
  logic phase_idle;
  logic phase_insert_end;
  logic phase_move_end;   // a move sends its last head request
  logic phase_pop;
  logic free_start;     // an insertion or a pop may start if the request register is free
  logic place_ready;
  logic start_place;
  logic start_linked;
  logic start_insert;
  logic start_drain;
  logic start_session;
  logic start_due;
  logic start_pop;
  logic pop_room;
  logic due_nonempty;   // copy of the due list's nonempty bit, taken when its head write is sent
  logic due_wanted;
  logic drain_wanted;
  logic sess_wanted;
  logic pop_claim;      // a wanted pop takes the next start from the placements
  (* keep *) logic [1:0] queue_high; // copy of each expiry queue's high mark
  logic drain_high;
  logic due_high;
  logic sess_high;
  logic pop_after;      // a pop may start with placements queued
  logic place_last;     // the last operation started was a placement
  logic start_read;     // a linked placement that reads its word
  logic start_copied;   // a linked placement whose word is in the copy
  logic copy_hit;

  // MOVE REQUESTS
  // A move sends its target's head read from its list check on and posts
  // the head writes of its old and its new list, each when the request
  // register is free. It ends only once all of them are loaded.
  logic tgt_read_todo;  // the target's head read is still to be sent
  logic tgt_wait;       // the target's head read is in flight
  logic read_due;       // its data arrive in this cycle
  logic tgt_have;       // head_valid and head_word hold the target's head
  logic tgt_write_todo; // the target's head write is still to be sent
  logic unl_write_todo; // the old list's head write is still to be sent
  logic move_todo;
  logic move_read;
  logic read_early;     // move_read unless the list check finds the node on its list
  logic check_hold;     // the list check finds the node on its target list
  logic move_unl;
  logic move_tgt_write;
  logic todo_left;      // a move request stays unsent after this cycle
  logic ins_ready;      // the move can write its node's new word
  logic [WORD_W:0] tgt_head;

  // The head's word is compared with both candidate entries at once, and
  // the replace entry's valid bit then picks a result, so the compares do
  // not wait for that bit's fanout.
  always_comb begin
    pending_queue   = 1'b0;
    pending_replace = 1'b0;
    for (int i = 0; i < POP_MAX; i++) begin
      if (pop_count > 2'(i) && pop_fifo[i].word == op_queue[0].word) begin
        pending_queue = 1'b1;
      end
      if (pop_count > 2'(i) && pop_fifo[i].word == replace_entry.word) begin
        pending_replace = 1'b1;
      end
    end
  end

  assign fifo_pending  = replace_valid ? pending_replace : pending_queue;
  assign handover_same = replace_valid ? (head_word == replace_entry.word) : (head_word == op_queue[0].word);

  assign phase_idle       = (phase == L_IDLE);
  assign phase_insert_end = ((phase == L_INSERT_WRITE) && !head_valid) || ((phase == L_INSERT_OLD_WRITE) && !move_todo);
  assign phase_move_end   = ((phase == L_INSERT_OLD_WRITE) || (phase == L_MOVE_POST)) && !todo_left;
  assign phase_pop        = (phase == L_POP_LINK_DATA) || (phase == L_POP_RESERVE);
  assign free_start       = (phase_idle || phase_insert_end) && !op_shift;

  assign op_skip  = phase_idle && !op_shift && (op_count != 3'd0) && (op_head.dead || fifo_pending);
  assign pop_room = (pops_open < 2'(POP_MAX));

  // The due list is popped only while the wheel runs and no walker drain is
  // open in the bank, and ahead of the session drain. After a placement any
  // wanted pop (walker drain, due list or session drain) takes the next
  // start even while placements are queued, so a stream of placements lets
  // at most one of them through between two pops. The claim waits while two
  // pops are open, because their placements again may be what must run
  // before either can finish. No claim is made during a pop, because
  // place_last is clear then.
  // A pop whose queue is at its high mark makes no claim and starts only
  // with no placement queued. It would wait there for its reservation while
  // holding the engine, and the queued placements their list credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_high <= '0;
    end else begin
      queue_high <= rsv_high;
    end
  end

  assign due_wanted    = run_copy && due_nonempty && !drain_active;
  assign drain_wanted  = drain_active && !drain_empty;
  assign sess_wanted   = sess_active && !sess_empty && !drain_active && !due_wanted && (pops_open == 2'd0) && !push_busy;
  assign drain_high    = queue_high[0] && !drain_cascade;
  assign due_high      = queue_high[0];
  assign sess_high     = queue_high[1];
  assign pop_claim     = place_last && ((pop_room && ((drain_wanted && !drain_high) || (due_wanted && !due_high)))
                                        || (sess_wanted && !sess_high));
  assign pop_after     = (op_count == 3'd0) || place_last;
  assign place_ready   = !op_shift && head_settled && (op_count != 3'd0) && !op_head.dead && !fifo_pending
                         && (walker_hold_q == 3'b000) && !pop_claim;
  // The node that a pop hands over in its last cycle counts as pending too.
  assign start_read    = place_ready && op_head.linked && !copy_hit
                         && (phase_idle || (pop_push && !handover_same));
  assign start_copied  = place_ready && op_head.linked && copy_hit
                         && (phase_idle || phase_insert_end || phase_move_end || (pop_push && !handover_same));
  assign start_linked  = start_read || start_copied;
  assign start_insert  = place_ready && !op_head.linked && (phase_idle || phase_insert_end) && head_idle;
  assign start_place   = start_linked || start_insert;
  assign start_drain   = free_start && head_idle && (pop_after && !(drain_high && op_count != 3'd0)) && drain_wanted && pop_room;
  assign start_due     = free_start && head_idle && (pop_after && !(due_high && op_count != 3'd0)) && due_wanted && pop_room;
  assign start_session = free_start && head_idle && (pop_after && !(sess_high && op_count != 3'd0)) && sess_wanted;
  assign start_pop     = start_drain || start_session || start_due;
  assign op_dequeue    = op_skip || start_place;
  assign close_capture = start_session;
  assign pop_in.word     = head_word;
  assign pop_in.reserved = pop_reserve;
  assign pop_in.session  = pop_from_session;
  assign pop_in.qidx     = rsv_index;
  assign pop_in.epoch    = pop_list_epoch;
  assign pop_push        = phase_pop && pop_ready && head_idle;

  // The insertion of a popped node does not count as a placement while
  // credited placements wait, so one of them runs before the next claim.
  // Pops that place their nodes again (a due list popped before its orders
  // are due) would otherwise hold the credited placements back for good.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_last <= 1'b0;
    end else if (start_place) begin
      place_last <= op_head.credit || (queue_count == 3'd0);
    end else if (start_pop) begin
      place_last <= 1'b0;
    end
  end

  // HEAD CACHE
  // The bank is the only writer of its own heads, and its reads and writes
  // leave one at a time through its request register, so a copy of the last
  // two heads that it read or wrote stays exact. A read that hits is not sent,
  // which saves the head-table round trip.
  logic [1:0]             cache_valid;
  logic [1:0][LIST_W-1:0] cache_list;
  logic [1:0][WORD_W:0]   cache_head;
  logic                   cache_next;     // entry taken by the next new list
  logic                   lookup_hit;
  logic [WORD_W:0]        lookup_head;
  logic                   want_read;      // the sequencer needs a head this cycle
  logic                   read_hit;
  logic                   want_early;     // the three terms before the list check's result
  logic                   hit_early;
  logic                   load_early;
  logic                   insert_read;    // the head is that of an insertion target
  logic                   fill;
  logic                   fill_entry;     // entry that a read in flight will fill
  logic                   load_entry;

  // SEQUENCER
  logic seq_load;
  logic seq_write;
  logic seq_last;
  logic start_load;     // an insertion or a pop starts and loads the request register
  logic [WORD_W:0]   phase_data;
  logic head_load;
  logic head_load_write;
  logic [LIST_W-1:0] head_load_list;
  logic [WORD_W:0]   head_load_data;
  logic head_load_last;
  logic pop_abandon;
  logic [2:0] rsv_wait;

  // The reservation grant is used only once registered in rsv_have, because it
  // comes from a queue arbiter across the die.
  assign pop_ready = !pop_reserve || rsv_have;

  // A pop that waits for its reservation is dropped before any write when a
  // placement is queued, and the drain tries it again later. A full queue (a
  // halt) would otherwise hold back arms and modifies, whose list credits
  // only return once they are placed. The round-robin grant reaches every
  // bank within eight requests, so ten without a grant mean the queue is full.
  // The request is withdrawn one cycle before the pop is dropped. A grant that
  // meets the withdrawal is then seen in rsv_have, and the pop goes on. A due
  // pop is also dropped when a walker drain waits, so that the walker, whose
  // cascades need no reservation, is never held by a due pop for longer.
  logic pop_withdraw;
  logic withdrawn;

  assign pop_withdraw = (phase == L_POP_RESERVE) && (&rsv_wait) && !pop_ready
                        && ((op_count != 3'd0) || (pop_from_due && drain_active));
  assign pop_abandon  = (phase == L_POP_RESERVE) && withdrawn && !pop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else begin
      withdrawn <= pop_withdraw;
    end
  end

  always_ff @(posedge clk) begin
    if (phase != L_POP_RESERVE) begin
      rsv_wait <= '0;
    end else if (!(&rsv_wait)) begin
      rsv_wait <= rsv_wait + 3'd1;
    end
  end

  // MOVE REQUEST ORDER
  // The target's head read goes first, because its data decide when the
  // node's new word can be written. In the list check of a node read from
  // the macro, the macro output gates that read.
  assign move_todo      = tgt_read_todo || unl_write_todo || tgt_write_todo;
  assign check_hold     = (phase == L_CHECK) && same_list;
  assign read_early     = tgt_read_todo && head_idle;
  assign move_read      = read_early && !check_hold;
  assign move_unl       = !tgt_read_todo && unl_write_todo && head_idle;
  assign move_tgt_write = !tgt_read_todo && !unl_write_todo && (tgt_write_todo || read_due) && head_idle;
  assign todo_left      = (tgt_read_todo && !move_read) || (unl_write_todo && !move_unl)
                          || ((tgt_write_todo || read_due) && !move_tgt_write);
  assign ins_ready      = tgt_have || read_due;
  assign tgt_head       = tgt_have ? {head_valid, head_word} : head_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tgt_read_todo  <= 1'b0;
      tgt_wait       <= 1'b0;
      read_due       <= 1'b0;
      tgt_have       <= 1'b0;
      tgt_write_todo <= 1'b0;
      unl_write_todo <= 1'b0;
    end else begin
      read_due <= tgt_wait && head_req_valid && head_gnt && !head_req_write;
      if (start_linked) begin
        tgt_read_todo <= 1'b1;
      end else if (move_read || check_hold) begin
        tgt_read_todo <= 1'b0;
      end
      if (move_read && !read_hit) begin
        tgt_wait <= 1'b1;
      end else if (read_due) begin
        tgt_wait <= 1'b0;
      end
      if (start_linked) begin
        tgt_have <= 1'b0;
      end else if ((move_read && read_hit) || read_due) begin
        tgt_have <= 1'b1;
      end
      if (move_tgt_write) begin
        tgt_write_todo <= 1'b0;
      end else if (read_due) begin
        tgt_write_todo <= 1'b1;
      end
      if (move_unl) begin
        unl_write_todo <= 1'b0;
      end else if ((phase == L_PREV_DATA) && !prev_names_node) begin
        unl_write_todo <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == L_PREV_DATA) begin
      prev_linked <= prev_names_node;
    end
  end

  // Loads that the present phase asks for. No insertion or pop starts in a
  // phase that loads the request register, so the starts below never meet
  // these loads.
  always_comb begin
    seq_load    = 1'b0;
    seq_write   = 1'b0;
    phase_data  = {1'b1, op_word};
    seq_last    = 1'b0;
    op_finish   = 1'b0;
    insert_read = 1'b0;
    case (phase)
      L_CHECK: begin
        op_finish = same_list;
      end
      L_UNLINK_DECIDE: begin
        op_finish = !(prev_linked && node_link.next_valid) && ins_ready && !tgt_head[WORD_W] && !todo_left;
      end
      L_MOVE_WRITE: begin
        op_finish = ins_ready && !tgt_head[WORD_W] && !todo_left;
      end
      L_MOVE_POST: begin
        op_finish = !todo_left;
      end
      L_INSERT_HEAD_DATA: begin
        seq_load  = 1'b1;
        seq_write = 1'b1;
        seq_last  = 1'b1;
        op_finish = !head_in[WORD_W];
      end
      L_INSERT_WRITE: begin
        op_finish = !head_valid;
      end
      L_INSERT_OLD_WRITE: begin
        op_finish = !todo_left;
      end
      L_POP_LINK_DATA, L_POP_RESERVE: begin
        if (pop_ready && head_idle) begin
          seq_load   = 1'b1;
          seq_write  = 1'b1;
          phase_data = {link_read.next_valid, link_read.next};
        end
      end
      default: begin
        seq_load = 1'b0;
      end
    endcase

    if (read_early) begin
      seq_load    = 1'b1;
      insert_read = 1'b1;
    end else if (move_unl) begin
      seq_load   = 1'b1;
      seq_write  = 1'b1;
      seq_last   = 1'b1;
      phase_data = {node_link.next_valid, node_link.next};
    end else if (move_tgt_write) begin
      seq_load  = 1'b1;
      seq_write = 1'b1;
      seq_last  = 1'b1;
    end
  end

  // CACHE LOOKUP
  // Each list that a load can name is compared with both entries at once,
  // from registers, while the start or the move's next request is decided.
  // That decision then only picks one of the results, which keeps the
  // compare off the paths of the grant and of the head-table data.
  localparam int SOURCES = 8;   // insertion start from the queue, drain, session, due list, target,
                                // unlinked head, pop, insertion start from the replace entry

  logic [SOURCES-1:0]             source;
  logic [SOURCES-1:0][LIST_W-1:0] source_list;
  logic [SOURCES-1:0]             source_hit;
  logic [SOURCES-1:0]             source_entry;   // entry that the load takes
  logic [SOURCES-1:0][WORD_W:0]   source_head;

  assign source_list[0] = target_queue;
  assign source_list[1] = drain_list_q;
  assign source_list[2] = {LVL_SESSION, 7'd0, sess_epoch};
  assign source_list[3] = DUE_LIST;
  assign source_list[4] = op_target;
  assign source_list[5] = node_link.list;
  assign source_list[6] = pop_list;
  assign source_list[7] = target_replace;

  assign source[0] = start_insert && !replace_valid;
  assign source[1] = start_drain;
  assign source[2] = start_session;
  assign source[3] = start_due;
  assign source[4] = read_early || move_tgt_write || (phase == L_INSERT_HEAD_DATA);
  assign source[5] = move_unl;
  assign source[6] = phase_pop;
  assign source[7] = start_insert && replace_valid;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      logic [1:0] match;
      for (int i = 0; i < 2; i++) begin
        match[i] = cache_valid[i] && (cache_list[i] == source_list[k]);
      end
      source_hit[k]   = |match;
      source_entry[k] = (|match) ? match[1] : cache_next;
      source_head[k]  = match[1] ? cache_head[1] : cache_head[0];
    end
  end

  always_comb begin
    lookup_hit     = 1'b0;
    load_entry     = 1'b0;
    lookup_head    = '0;
    head_load_list = '0;
    for (int k = 0; k < SOURCES; k++) begin
      lookup_hit     = lookup_hit | (source[k] & source_hit[k]);
      load_entry     = load_entry | (source[k] & source_entry[k]);
      lookup_head    = lookup_head | ({(WORD_W+1){source[k]}} & source_head[k]);
      head_load_list = head_load_list | ({LIST_W{source[k]}} & source_list[k]);
    end
  end

  // A read that hits is not sent. An insertion then sends its head write in
  // its place, since that write needs only the new node.
  // The target's head read is the only load that the list check can send,
  // so its result from the macro output clears the three terms last.
  assign start_load      = start_insert || start_pop;
  assign want_early      = start_load || (seq_load && !seq_write);
  assign hit_early       = want_early && lookup_hit;
  assign load_early      = hit_early ? (start_insert || insert_read) : (start_load || seq_load);
  assign want_read       = want_early && !check_hold;
  assign read_hit        = hit_early && !check_hold;
  assign head_load       = load_early && !check_hold;
  assign head_load_write = hit_early || seq_write;
  assign head_load_last  = hit_early || seq_last;
  assign head_load_data  = start_insert ? {1'b1, op_head.word} : phase_data;

  // CACHE UPDATE
  // A request takes its list's entry, or the older one on a miss, when it is
  // sent. A write stores its data at once and a read when the data arrive. A
  // write sent in the cycle of a fill is newer and wins.
  assign fill = (!cached && (phase == L_INSERT_HEAD_DATA || phase == L_POP_HEAD_DATA)) || read_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_next  <= 1'b0;
    end else if (head_load) begin
      cache_valid[load_entry] <= 1'b1;
      cache_next              <= !load_entry;
    end else if (read_hit) begin
      cache_next <= !load_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      cache_list[load_entry] <= head_load_list;
    end
    if (head_load && !head_load_write) begin
      fill_entry <= load_entry;
    end
    if (fill) begin
      cache_head[fill_entry] <= head_rdata;
    end
    if (head_load && head_load_write) begin
      cache_head[load_entry] <= head_load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= L_IDLE;
    end else begin
      case (phase)
        L_IDLE: begin
          phase <= L_IDLE;
        end
        L_CHECK: begin
          if (same_list) begin
            phase <= L_IDLE;
          end else if (from_copy) begin
            phase <= L_PREV_DATA;
          end else begin
            phase <= L_PREV_READ;
          end
        end
        L_PREV_READ: begin
          phase <= L_PREV_DATA;
        end
        L_PREV_DATA: begin
          phase <= L_UNLINK_DECIDE;
        end
        L_UNLINK_DECIDE: begin
          if (prev_linked && node_link.next_valid) begin
            phase <= L_UNLINK_NEXT_WRITE;
          end else if (ins_ready) begin
            phase <= tgt_head[WORD_W] ? L_INSERT_OLD_READ : (todo_left ? L_MOVE_POST : L_IDLE);
          end else begin
            phase <= L_MOVE_WRITE;
          end
        end
        L_UNLINK_NEXT_WRITE: begin
          phase <= L_MOVE_WRITE;
        end
        L_MOVE_WRITE: begin
          if (ins_ready) begin
            phase <= tgt_head[WORD_W] ? L_INSERT_OLD_READ : (todo_left ? L_MOVE_POST : L_IDLE);
          end
        end
        L_MOVE_POST: begin
          if (!todo_left) begin
            phase <= L_IDLE;
          end
        end
        L_INSERT_HEAD_READ: begin
          if (head_gnt) begin
            phase <= L_INSERT_HEAD_DATA;
          end
        end
        L_INSERT_HEAD_DATA: begin
          phase <= head_in[WORD_W] ? L_INSERT_OLD_READ : L_IDLE;
        end
        L_INSERT_WRITE: begin
          phase <= head_valid ? L_INSERT_OLD_READ : L_IDLE;
        end
        L_INSERT_OLD_READ: begin
          phase <= L_INSERT_OLD_WRITE;
        end
        L_INSERT_OLD_WRITE: begin
          phase <= todo_left ? L_MOVE_POST : L_IDLE;
        end
        L_POP_HEAD_READ: begin
          if (head_gnt) begin
            phase <= L_POP_HEAD_DATA;
          end
        end
        L_POP_HEAD_DATA: begin
          if (!head_in[WORD_W]) begin
            phase <= L_IDLE;
          end else begin
            phase <= L_POP_LINK_DATA;
          end
        end
        L_POP_LINK_DATA: begin
          phase <= (pop_ready && head_idle) ? L_IDLE : L_POP_RESERVE;
        end
        L_POP_RESERVE: begin
          if (pop_abandon || (pop_ready && head_idle)) begin
            phase <= L_IDLE;
          end
        end
        default: begin
          phase <= L_IDLE;
        end
      endcase
      if (start_linked) begin
        phase <= L_CHECK;
      end else if (start_insert) begin
        phase <= read_hit ? L_INSERT_WRITE : L_INSERT_HEAD_READ;
      end else if (start_pop) begin
        phase <= read_hit ? L_POP_HEAD_DATA : L_POP_HEAD_READ;
      end
    end
  end

  // POPPED WORD CLEAR
  logic              mark_late;    // the popped word is cleared in the list check after the pop
  logic [WORD_W-1:0] mark_word;

  always_ff @(posedge clk) begin
    if (pop_push) begin
      mark_word <= head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_late <= 1'b0;
    end else begin
      mark_late <= pop_push && start_read;
    end
  end

  // NEXT NODE COPY
  // The list check of a node read from the macro leaves the link port free,
  // and so does a move that waits for its target's head. The next queued
  // linked placement's word is read then. Every later link write to that
  // word is copied too, which keeps the copy exact, and that placement then
  // starts without its own read and check cycle.
  logic              prefetch;
  logic              prefetch_check;
  logic              prefetch_wait;
  logic              move_waits;
  place_t            prefetch_entry;
  logic              copy_fill;
  logic              copy_valid;
  logic [WORD_W-1:0] copy_word;
  link_word_t        copy_link;
  link_word_t        copy_next;   // the copy with this cycle's write to it
  logic              copy_write;
  logic              write_op_word;
  logic              write_head_word;

  assign move_waits     = ((phase == L_UNLINK_DECIDE) && !(prev_linked && node_link.next_valid) && !ins_ready)
                          || ((phase == L_MOVE_WRITE) && !ins_ready) || (phase == L_MOVE_POST);
  assign prefetch_check = (phase == L_CHECK) && !(from_copy && !same_list) && !mark_late && (queue_count > 3'd1);
  assign prefetch_wait  = move_waits && (queue_count != 3'd0);
  assign prefetch_entry = (phase == L_CHECK) ? op_queue[1] : op_queue[0];
  assign prefetch       = (prefetch_check || prefetch_wait) && prefetch_entry.linked
                          && !((copy_valid || copy_fill) && (copy_word == prefetch_entry.word));
  assign copy_hit   = copy_valid && (replace_valid ? (copy_word == replace_entry.word) : (copy_word == op_queue[0].word));

  // The write to the copied word is found from registers, one compare for
  // each write address, and not from the link port's address. In the list
  // check the macro output steers that address, and the write enable of the
  // copy fans out to every bit of it.
  assign write_op_word   = ((phase == L_UNLINK_DECIDE) && !(prev_linked && node_link.next_valid) && ins_ready)
                           || ((phase == L_MOVE_WRITE) && ins_ready)
                           || (phase == L_INSERT_HEAD_DATA) || (phase == L_INSERT_WRITE);
  assign write_head_word = (phase == L_INSERT_OLD_WRITE) || (pop_push && !start_read);
  assign copy_write      = (write_op_word && (op_word == copy_word))
                           || (write_head_word && (head_word == copy_word))
                           || ((phase == L_PREV_DATA) && (node_link.prev == copy_word))
                           || ((phase == L_UNLINK_NEXT_WRITE) && (node_link.next == copy_word))
                           || ((phase == L_CHECK) && mark_late && (mark_word == copy_word));
  assign copy_next  = copy_write ? link_word_t'(link_wdata[26:0]) : copy_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_fill  <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      copy_fill <= prefetch;
      if (prefetch) begin
        copy_valid <= 1'b0;
      end else if (copy_fill) begin
        copy_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      copy_word <= prefetch_entry.word;
    end
    if (copy_write) begin
      copy_link <= link_wdata[26:0];
    end else if (copy_fill) begin
      copy_link <= link_read;
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (start_place) begin
      op_word   <= op_head.word;
      op_credit <= op_head.credit;
      op_target <= target;
      from_copy <= start_copied;
    end
    // A copied placement can start in the cycle of the last link write of
    // the operation before, which may write its node.
    if (start_copied) begin
      node_link <= copy_next;
    end else if ((phase == L_CHECK) && !from_copy) begin
      node_link <= link_read;
    end
    if (read_hit) begin
      head_valid <= lookup_head[WORD_W];
      head_word  <= lookup_head[WORD_W-1:0];
    end else if (fill) begin
      head_valid <= head_rdata[WORD_W];
      head_word  <= head_rdata[WORD_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (want_read) begin
      cached <= read_hit;
    end
  end

  // HEAD TABLE REQUEST
  logic head_req_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_req_valid <= 1'b0;
    end else if (head_load) begin
      head_req_valid <= 1'b1;
    end else if (head_gnt) begin
      head_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_req_write <= head_load_write;
      head_req_list  <= head_load_list;
      head_req_data  <= head_load_data;
      head_req_last  <= head_load_last;
    end
  end

  // INSERT BUSY
  // A placement ends without waiting for the grant of its last head write,
  // and the next one may start before that grant, so the flag covers both a
  // placement that has not sent its last write and a last write not granted.
  logic place_open;       // placement that will still send its last head write
  logic last_open;        // last head write of a placement not yet granted

  always_comb begin
    case (phase)
      L_CHECK:             place_open = !same_list;
      L_PREV_READ,
      L_PREV_DATA,
      L_UNLINK_DECIDE,
      L_UNLINK_NEXT_WRITE,
      L_MOVE_WRITE,
      L_MOVE_POST,
      L_INSERT_HEAD_READ:  place_open = 1'b1;
      default:             place_open = move_todo;
    endcase
  end

  assign last_open = (head_req_valid && head_req_last && !head_gnt) || (head_load && head_load_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_busy <= 1'b0;
    end else begin
      insert_busy <= start_place || place_open || last_open;
    end
  end

  // SESSION PLACEMENTS
  // Registered, so it still shows the last head write in the cycle after
  // its grant, and it falls as the nonempty bit rises. The last write of an
  // insertion is posted, and the next placement may already have loaded its
  // own target, so a session write still held in the request register counts
  // on its own.
  logic sess_queued;
  logic sess_write_held;

  assign sess_write_held = head_req_valid && head_req_write && head_req_data[WORD_W]
                           && (head_req_list == {LVL_SESSION, 7'd0, sess_drain_epoch});

  always_comb begin
    sess_queued = sess_write_held || (insert_busy && (op_target[LIST_W-1:LIST_W-2] == LVL_SESSION) && !op_target[1]);
    for (int i = 0; i < OPS; i++) begin
      if (queue_count > 3'(i) && op_queue[i].session && !op_queue[i].dead
          && op_queue[i].epoch == sess_drain_epoch) begin
        sess_queued = 1'b1;
      end
    end
    if (replace_valid && replace_entry.session && replace_entry.epoch == sess_drain_epoch) begin
      sess_queued = 1'b1;
    end

    // A popped node waits in the pop FIFO with its own placement skipped,
    // and its state operation may place it onto the draining list, so every
    // pop counts until that operation has finished.
    if (pop_valid) begin
      sess_queued = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sess_placing <= 1'b0;
    end else begin
      sess_placing <= sess_queued;
    end
  end

  // POP CONTROL
  always_ff @(posedge clk) begin
    if (start_drain) begin
      pop_list         <= drain_list_q;
      pop_reserve      <= !drain_cascade;
      pop_from_session <= 1'b0;
      pop_from_due     <= 1'b0;
      pop_list_epoch   <= 1'b0;
    end else if (start_session) begin
      pop_list         <= {LVL_SESSION, 7'd0, sess_epoch};
      pop_reserve      <= 1'b1;
      pop_from_session <= 1'b1;
      pop_from_due     <= 1'b0;
      pop_list_epoch   <= sess_epoch;
    end else if (start_due) begin
      pop_list         <= DUE_LIST;
      pop_reserve      <= 1'b1;
      pop_from_session <= 1'b0;
      pop_from_due     <= 1'b1;
      pop_list_epoch   <= 1'b0;
    end
  end

  // DUE LIST
  // The bank is the only writer of its due list, so the nonempty bit of its
  // last head write for that list is exact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_nonempty <= 1'b0;
    end else if (head_load && head_load_write && (head_load_list == DUE_LIST)) begin
      due_nonempty <= head_load_data[WORD_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsv_req  <= '0;
      rsv_have <= 1'b0;
    end else begin
      if (start_pop && read_hit && lookup_head[WORD_W] && (start_session || start_due || !drain_cascade)) begin
        rsv_req[start_session] <= 1'b1;
      end else if (phase == L_POP_HEAD_DATA && !cached && head_rdata[WORD_W] && pop_reserve) begin
        rsv_req[pop_from_session] <= 1'b1;
      end else if (pop_withdraw) begin
        rsv_req <= '0;
      end else begin
        rsv_req <= rsv_req & ~rsv_gnt;
      end
      if (|(rsv_gnt & rsv_req)) begin
        rsv_have <= 1'b1;
      end else if (pop_push) begin
        rsv_have <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsv_gnt[0] && rsv_req[0]) begin
      rsv_index <= rsv_idx[0];
    end else if (rsv_gnt[1] && rsv_req[1]) begin
      rsv_index <= rsv_idx[1];
    end
  end

  // DRAIN CONTROL
  logic sess_insert;

  assign sess_insert = head_req_valid && head_gnt && head_req_write && head_req_data[WORD_W]
                       && (head_req_list[LIST_W-1:LIST_W-2] == LVL_SESSION) && !head_req_list[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_empty  <= 1'b0;
      drain_done   <= 1'b0;
      sess_empty   <= 1'b0;
      sess_epoch_q <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_empty  <= 1'b0;
      end else if (phase == L_POP_HEAD_DATA && !head_in[WORD_W] && !pop_from_session && !pop_from_due) begin
        drain_empty <= 1'b1;
      end else if (drain_active && drain_empty && pops_open == 2'd0 && !head_req_valid) begin
        drain_active <= 1'b0;
        drain_done   <= 1'b1;
      end
      sess_epoch_q <= sess_epoch;
      if (!sess_active || sess_epoch != sess_epoch_q || sess_insert) begin
        sess_empty <= 1'b0;
      end else if (phase == L_POP_HEAD_DATA && !head_in[WORD_W] && pop_from_session) begin
        sess_empty <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_list_q  <= drain_list;
      drain_cascade <= drain_kind;
    end
  end

  // LINK MACRO PORT
  always_comb begin
    link_ce    = 1'b0;
    link_we    = 1'b0;
    link_addr  = op_word;
    link_wdata = '0;
    case (phase)
      L_CHECK: begin
        if (mark_late) begin
          link_ce    = 1'b1;
          link_we    = 1'b1;
          link_addr  = mark_word;
          link_wdata = '0;
        end else if (from_copy && !same_list) begin
          link_ce   = 1'b1;
          link_addr = node_link.prev;
        end else if (prefetch) begin
          link_ce   = 1'b1;
          link_addr = prefetch_entry.word;
        end
      end
      L_PREV_READ: begin
        link_ce   = 1'b1;
        link_addr = node_link.prev;
      end
      // The prev node's word goes back unchanged when it does not name the
      // node, so only the next field waits for the head test.
      L_PREV_DATA: begin
        link_ce    = 1'b1;
        link_we    = 1'b1;
        link_addr  = node_link.prev;
        link_wdata = link_rdata;
        if (prev_names_node) begin
          link_wdata[16:8] = {node_link.next_valid, node_link.next};
        end
      end
      L_UNLINK_DECIDE: begin
        if (prev_linked && node_link.next_valid) begin
          link_ce   = 1'b1;
          link_addr = node_link.next;
        end else if (ins_ready) begin
          link_ce    = 1'b1;
          link_we    = 1'b1;
          link_addr  = op_word;
          link_wdata = {5'd0, op_target, tgt_head, op_word};
        end else begin
          link_ce   = prefetch;
          link_addr = prefetch_entry.word;
        end
      end
      L_UNLINK_NEXT_WRITE: begin
        link_ce    = 1'b1;
        link_we    = 1'b1;
        link_addr  = node_link.next;
        link_wdata = {link_rdata[31:8], node_link.prev};
      end
      L_MOVE_WRITE: begin
        link_ce    = ins_ready || prefetch;
        link_we    = ins_ready;
        link_addr  = ins_ready ? op_word : prefetch_entry.word;
        link_wdata = {5'd0, op_target, tgt_head, op_word};
      end
      L_MOVE_POST: begin
        link_ce   = prefetch;
        link_addr = prefetch_entry.word;
      end
      L_INSERT_HEAD_DATA: begin
        link_ce    = 1'b1;
        link_we    = 1'b1;
        link_addr  = op_word;
        link_wdata = {5'd0, op_target, head_in, op_word};
      end
      L_INSERT_WRITE: begin
        link_ce    = 1'b1;
        link_we    = 1'b1;
        link_addr  = op_word;
        link_wdata = {5'd0, op_target, head_valid, head_word, op_word};
      end
      L_INSERT_OLD_READ: begin
        link_ce   = 1'b1;
        link_addr = head_word;
      end
      L_INSERT_OLD_WRITE: begin
        link_ce    = 1'b1;
        link_we    = 1'b1;
        link_addr  = head_word;
        link_wdata = {link_rdata[31:8], op_word};
      end
      L_POP_HEAD_DATA: begin
        link_ce   = head_in[WORD_W];
        link_addr = head_in[WORD_W-1:0];
      end
      // The popped word is cleared when the pop hands the node over, so a
      // node that it leaves at the head never takes it for a prev node. A
      // linked placement that reads its own word in this cycle moves the
      // clear to its list check. A pop that is abandoned writes nothing,
      // since it will read the word again.
      L_POP_LINK_DATA, L_POP_RESERVE: begin
        link_ce    = pop_push;
        link_we    = 1'b1;
        link_addr  = head_word;
        link_wdata = '0;
      end
      default: begin
        link_ce = 1'b0;
      end
    endcase
    if (start_read) begin
      link_ce   = 1'b1;
      link_we   = 1'b0;
      link_addr = op_head.word;
    end
  end

endmodule
