-- LEFT OUT
-- Partial fills and trigger marks (no state change), trigger disarms (the
-- bank path of a full fill), session orders and the close drain, the
-- walker's slot arithmetic (any node on a list may be popped, which also
-- covers cascades), the 16-bit stamp wrap, the second expiry queue and the
-- APB side. Generations are one bit wide and each order gets two commands
-- or notices, which keeps the run near two minutes.

const
  ORDERS:        2;
  LOCK_DEPTH:    2;      -- event entries
  COMMIT_DEPTH:  1;
  EVENT_CREDITS: 2;
  LIST_CREDITS:  2;
  QDEPTH:        2;
  EXP_CREDITS:   1;
  TOKEN_DEPTH:   1;
  BUDGET:        2;      -- commands and notices for each order

  -- Rules proposed for the specification. Setting one to false gives the
  -- specification as written, and the counterexample described in
  -- doc/protocol_models.rst.
  KILL_IN_WRITE_ORDER:   true;
  POP_CANCELS_PLACE:     true;
  POP_PLACE_SLOT:        true;
  RESERVED_TOKEN_COUNTS: true;

  PLACE_SLOTS: LIST_CREDITS + 1;
  ENTRIES:     LOCK_DEPTH + COMMIT_DEPTH;

type
  order_t: scalarset(ORDERS);
  gen_t:   0..1;
  entry_t: 0..ENTRIES-1;
  qidx_t:  0..QDEPTH-1;
  rank_t:  0..4;

  slot_t:  enum { PRS_HEAD, ME_HEAD, LANE0, LANE1, COMMIT_LANE };
  op_t:    enum { ARM, MODIFY, CANCEL, FILL, DISARM, COMMIT };
  state_t: enum { FREE, ARMED, FILLED, CANCELLED, TRIGGERED, EXPIRING };
  qstate_t: enum { EMPTY, RESERVED, WRITTEN };

  request_t: record
    valid: boolean;
    order: order_t;
    op:    op_t;
    gen:   gen_t;
    qidx:  qidx_t;       -- commit only
    rank:  rank_t;       -- 0 is the oldest waiting request
  end;

  lock_t: record
    valid:     boolean;
    order:     order_t;
    releasing: boolean;  -- release sent by the bank, not yet registered
  end;

  event_t: record
    order: order_t;
    op:    op_t;
    gen:   gen_t;
    entry: entry_t;
  end;

  word_t: record
    state:  state_t;
    gen:    gen_t;
    linked: boolean;
    due:    boolean;     -- tick at or before the present tick
    qidx:   qidx_t;      -- EXPIRING only
  end;

  place_t: record
    order:  order_t;
    linked: boolean;     -- linked bit carried from the state word
    credit: boolean;     -- holds a list credit (events only)
    stale:  boolean;
  end;

  qwrite_kind_t: enum { WRITE_LIVE, WRITE_DEAD, KILL };

  qwrite_t: record
    qidx:  qidx_t;
    kind:  qwrite_kind_t;
    order: order_t;
    gen:   gen_t;
  end;

  qentry_t: record
    state: qstate_t;
    order: order_t;
    gen:   gen_t;
    live:  boolean;
  end;

  commit_t: record
    valid: boolean;
    order: order_t;
    gen:   gen_t;
    entry: entry_t;
  end;

var
  -- SOURCES
  budget:   array[order_t] of 0..BUDGET;
  src_gen:  array[order_t] of gen_t;

  -- LANES AND LOCK TABLE
  slots:        array[slot_t] of request_t;
  locks:        array[entry_t] of lock_t;
  event_credit: 0..EVENT_CREDITS;
  list_credit:  0..LIST_CREDITS;

  -- BANK
  events:       array[0..EVENT_CREDITS-1] of event_t;
  event_count:  0..EVENT_CREDITS;
  confirms:     array[0..COMMIT_DEPTH-1] of event_t;
  confirm_count: 0..COMMIT_DEPTH;
  words:        array[order_t] of word_t;
  on_list:      array[order_t] of boolean;
  popped:       array[order_t] of boolean;
  pop_qidx:     array[order_t] of qidx_t;
  places:       array[0..PLACE_SLOTS-1] of place_t;
  place_count:  0..PLACE_SLOTS;
  qwrites:      array[0..ORDERS] of qwrite_t;
  qwrite_count: 0..ORDERS+1;

  -- EXPIRY QUEUE
  queue:        array[qidx_t] of qentry_t;
  queue_head:   qidx_t;
  queue_count:  0..QDEPTH;

  -- SHAPER, WINDOW AND TRANSMIT
  tokens:          0..TOKEN_DEPTH;
  token_reserved:  0..1;
  credits:         0..EXP_CREDITS;
  credit_reserved: 0..1;
  window:          commit_t;
  sending:         commit_t;
  receiver_held:   0..EXP_CREDITS;

  -- GHOSTS
  closed: array[order_t] of array[gen_t] of boolean;

-- HELPERS

function waiting_count(): 0..5;
var n: 0..5;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid then n := n + 1; end;
  end;
  return n;
end;

procedure add_request(s: slot_t; o: order_t; op: op_t; g: gen_t);
begin
  assert !slots[s].valid "request into a full slot";
  slots[s].rank := waiting_count();
  slots[s].valid := true;
  slots[s].order := o;
  slots[s].op := op;
  slots[s].gen := g;
end;

procedure remove_request(s: slot_t);
var r: rank_t;
begin
  r := slots[s].rank;
  undefine slots[s];
  slots[s].valid := false;
  for t: slot_t do
    if slots[t].valid then
      if slots[t].rank > r then slots[t].rank := slots[t].rank - 1; end;
    end;
  end;
end;

function lock_hit(o: order_t): boolean;
begin
  return exists e: entry_t do locks[e].valid & locks[e].order = o end;
end;

function older_waiting(s: slot_t): boolean;
begin
  return exists t: slot_t do
    t != s & slots[t].valid & slots[t].order = slots[s].order
    & slots[t].rank < slots[s].rank
  end;
end;

function free_entry(commit: boolean): boolean;
begin
  return exists e: entry_t do
    !locks[e].valid & (commit = (e >= LOCK_DEPTH))
  end;
end;

function grantable(s: slot_t): boolean;
var op: op_t;
begin
  if !slots[s].valid then return false; end;
  if lock_hit(slots[s].order) | older_waiting(s) then return false; end;
  op := slots[s].op;
  if op = COMMIT then return free_entry(true); end;
  if event_credit = 0 | !free_entry(false) then return false; end;
  if (op = ARM | op = MODIFY) & list_credit = 0 then return false; end;
  return true;
end;

procedure push_qwrite(q: qidx_t; kind: qwrite_kind_t; o: order_t; g: gen_t);
begin
  assert qwrite_count <= ORDERS "queue write FIFO overflow";
  qwrites[qwrite_count].qidx := q;
  qwrites[qwrite_count].kind := kind;
  qwrites[qwrite_count].order := o;
  qwrites[qwrite_count].gen := g;
  qwrite_count := qwrite_count + 1;
end;

procedure push_place(o: order_t; linked: boolean; credit: boolean);
begin
  if place_count = PLACE_SLOTS
     | (!POP_PLACE_SLOT & place_count = LIST_CREDITS) then
    error "link engine queue overflow";
  end;
  places[place_count].order := o;
  places[place_count].linked := linked;
  places[place_count].credit := credit;
  places[place_count].stale := false;
  place_count := place_count + 1;
end;

procedure kill(o: order_t);
var q: qidx_t;
begin
  q := words[o].qidx;
  if queue[q].state = EMPTY | queue[q].order != o then
    error "kill of a queue entry that does not name the order";
  end;
  if KILL_IN_WRITE_ORDER then
    push_qwrite(q, KILL, o, words[o].gen);
  else
    queue[q].live := false;
  end;
end;

-- The bank's release waits for its kill to reach the queue.
function kill_pending(o: order_t): boolean;
begin
  return exists i: 0..ORDERS do
    i < qwrite_count & qwrites[i].kind = KILL & qwrites[i].order = o
  end;
end;

procedure settle(o: order_t; s: state_t);
begin
  words[o].state := s;
  if s = FILLED | s = CANCELLED | s = TRIGGERED then
    closed[o][words[o].gen] := true;
  end;
end;

function granted_ops(o: order_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: 0..EVENT_CREDITS-1 do
    if i < event_count then
      if events[i].order = o then n := n + 1; end;
    end;
  end;
  for i: 0..COMMIT_DEPTH-1 do
    if i < confirm_count then
      if confirms[i].order = o then n := n + 1; end;
    end;
  end;
  if window.valid then
    if window.order = o then n := n + 1; end;
  end;
  return n;
end;

function write_pending(q: qidx_t; kind: qwrite_kind_t): boolean;
begin
  return exists i: 0..ORDERS do
    i < qwrite_count & qwrites[i].qidx = q & qwrites[i].kind = kind
  end;
end;

-- Places where an order's pending expiry can be: a live queue entry or a
-- live write on its way to the queue, with no kill behind it, or a granted
-- commit that the bank has not yet written free.
function expiry_claims(o: order_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for q: qidx_t do
    if queue[q].state != EMPTY then
      if queue[q].order = o & !write_pending(q, KILL)
         & (write_pending(q, WRITE_LIVE) | (queue[q].state = WRITTEN & queue[q].live)) then
        n := n + 1;
      end;
    end;
  end;
  if window.valid then
    if window.order = o then n := n + 1; end;
  end;
  for i: 0..COMMIT_DEPTH-1 do
    if i < confirm_count then
      if confirms[i].order = o then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Placements from pops hold no list credit, so the link engine keeps one
-- spare slot for them and a pop waits while another pop's is queued.
function pop_place_queued(): boolean;
begin
  return exists i: 0..PLACE_SLOTS-1 do i < place_count & !places[i].credit end;
end;

function list_credits_held(): 0..LIST_CREDITS*4;
var n: 0..LIST_CREDITS*4;
begin
  n := 0;
  for i: 0..PLACE_SLOTS-1 do
    if i < place_count then
      if places[i].credit then n := n + 1; end;
    end;
  end;
  for i: 0..EVENT_CREDITS-1 do
    if i < event_count then
      if events[i].op = ARM | events[i].op = MODIFY then n := n + 1; end;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return waiting_count() = 0 & event_count = 0 & confirm_count = 0
    & place_count = 0 & qwrite_count = 0 & queue_count = 0
    & !window.valid & !sending.valid & receiver_held = 0
    & (forall e: entry_t do !locks[e].valid end)
    & (forall o: order_t do
         budget[o] = 0 & !popped[o] & !on_list[o]
         & words[o].state != ARMED & words[o].state != EXPIRING
       end);
end;

-- START

startstate
begin
  for o: order_t do
    budget[o] := BUDGET;
    src_gen[o] := 0;
    words[o].state := FREE;
    words[o].gen := 0;
    words[o].linked := false;
    words[o].due := false;
    undefine words[o].qidx;
    on_list[o] := false;
    popped[o] := false;
    undefine pop_qidx[o];
    for g: gen_t do closed[o][g] := false; end;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
  end;
  for e: entry_t do
    undefine locks[e];
    locks[e].valid := false;
  end;
  event_credit := EVENT_CREDITS;
  list_credit := LIST_CREDITS;
  undefine events;
  event_count := 0;
  undefine confirms;
  confirm_count := 0;
  undefine places;
  place_count := 0;
  undefine qwrites;
  qwrite_count := 0;
  for q: qidx_t do
    undefine queue[q];
    queue[q].state := EMPTY;
  end;
  queue_head := 0;
  queue_count := 0;
  tokens := TOKEN_DEPTH;
  token_reserved := 0;
  credits := EXP_CREDITS;
  credit_reserved := 0;
  undefine window;
  window.valid := false;
  undefine sending;
  sending.valid := false;
  receiver_held := 0;
end;

-- PARSER AND MATCHING ENGINE

ruleset o: order_t do
  rule "parser arm"
    budget[o] > 0 & !slots[PRS_HEAD].valid
  ==>
  begin
    src_gen[o] := 1 - src_gen[o];
    add_request(PRS_HEAD, o, ARM, src_gen[o]);
    budget[o] := budget[o] - 1;
  end;

  ruleset op: op_t do
    rule "parser modify or cancel"
      (op = MODIFY | op = CANCEL) & budget[o] > 0 & !slots[PRS_HEAD].valid
    ==>
    begin
      add_request(PRS_HEAD, o, op, src_gen[o]);
      budget[o] := budget[o] - 1;
    end;

    rule "engine fill"
      op = FILL & budget[o] > 0 & !slots[ME_HEAD].valid
    ==>
    begin
      add_request(ME_HEAD, o, op, src_gen[o]);
      budget[o] := budget[o] - 1;
    end;
  end;
end;

-- LANE ARBITER

ruleset lane: slot_t do
  rule "lane takes oldest channel head"
    (lane = LANE0 | lane = LANE1) & !slots[lane].valid
    & (slots[PRS_HEAD].valid | slots[ME_HEAD].valid)
  ==>
  var head: slot_t;
  begin
    if !slots[ME_HEAD].valid then
      head := PRS_HEAD;
    elsif !slots[PRS_HEAD].valid then
      head := ME_HEAD;
    elsif slots[PRS_HEAD].rank < slots[ME_HEAD].rank then
      head := PRS_HEAD;
    else
      head := ME_HEAD;
    end;
    slots[lane] := slots[head];
    undefine slots[head];
    slots[head].valid := false;
  end;
end;

-- LOCK TABLE LOOKUP

-- One lookup cycle for lane 0, lane 1 and the commit lane. Same-handle
-- requests are kept apart by the older-request rule, so granting in lane
-- order gives the same result as the parallel compare.
rule "lookup"
  grantable(LANE0) | grantable(LANE1) | grantable(COMMIT_LANE)
==>
var
  grant: array[slot_t] of boolean;
  e: entry_t;
  found: boolean;
  q: qidx_t;
begin
  for s: slot_t do
    grant[s] := (s = LANE0 | s = LANE1 | s = COMMIT_LANE) & grantable(s);
  end;

  -- Credits and free entries are counted in lane order, so two grants into
  -- one bank in one cycle never spend the same credit.
  for s: slot_t do
    if grant[s] then grant[s] := grantable(s); end;
    if grant[s] then
      assert !older_waiting(s) "granted ahead of an older request";
      found := false;
      for i: entry_t do
        if !found & !locks[i].valid & ((slots[s].op = COMMIT) = (i >= LOCK_DEPTH)) then
          e := i;
          found := true;
        end;
      end;
      assert found "no free entry at grant";
      locks[e].valid := true;
      locks[e].order := slots[s].order;
      locks[e].releasing := false;

      if slots[s].op = COMMIT then
        q := slots[s].qidx;
        assert q = queue_head & queue[q].state = WRITTEN "commit is not the queue head";
        if queue[q].live then
          window.valid := true;
          window.order := slots[s].order;
          window.gen := slots[s].gen;
          window.entry := e;
        else
          -- Dead entry: token and credit go back, and the entry the lookup
          -- allocated is freed at once.
          if tokens + token_reserved > TOKEN_DEPTH then
            error "token returned to a full bucket";
          end;
          tokens := tokens + token_reserved;
          token_reserved := 0;
          credits := credits + credit_reserved;
          credit_reserved := 0;
          undefine locks[e];
          locks[e].valid := false;
        end;
        undefine queue[q];
        queue[q].state := EMPTY;
        queue_head := (queue_head + 1) % QDEPTH;
        queue_count := queue_count - 1;
      else
        event_credit := event_credit - 1;
        if slots[s].op = ARM | slots[s].op = MODIFY then
          list_credit := list_credit - 1;
        end;
        events[event_count].order := slots[s].order;
        events[event_count].op := slots[s].op;
        events[event_count].gen := slots[s].gen;
        events[event_count].entry := e;
        event_count := event_count + 1;
      end;
      remove_request(s);
    end;
  end;
end;

ruleset e: entry_t do
  rule "release registered"
    locks[e].valid & locks[e].releasing & !kill_pending(locks[e].order)
  ==>
  begin
    undefine locks[e];
    locks[e].valid := false;
  end;
end;

-- BANK STATE OPERATIONS

rule "event state operation"
  event_count > 0 & qwrite_count <= ORDERS
==>
var
  ev: event_t;
  o: order_t;
  st: state_t;
  reject: boolean;
begin
  ev := events[0];
  o := ev.order;
  st := words[o].state;
  reject := ev.op != ARM & ev.gen != words[o].gen;

  if !reject then
    switch ev.op
    case ARM:
      if st = ARMED | st = EXPIRING then
        reject := true;
      else
        push_place(o, words[o].linked, true);
        words[o].state := ARMED;
        words[o].gen := ev.gen;
        words[o].due := false;
        words[o].linked := true;
        closed[o][ev.gen] := false;
      end;
    case MODIFY:
      if st = ARMED | st = EXPIRING then
        if st = EXPIRING then
          kill(o);
          undefine words[o].qidx;
        end;
        push_place(o, words[o].linked, true);
        words[o].state := ARMED;
        words[o].due := false;
        words[o].linked := true;
      else
        reject := true;
      end;
    case CANCEL, FILL, DISARM:
      if st = ARMED | st = EXPIRING then
        if st = EXPIRING then
          kill(o);
          undefine words[o].qidx;
        end;
        settle(o, ev.op = CANCEL ? CANCELLED : (ev.op = FILL ? FILLED : TRIGGERED));
      else
        reject := true;
      end;
    else
      error "commit in the event FIFO";
    end;
  end;

  -- A rejected arm or modify has no list operation, so its list credit
  -- returns with the event credit.
  if reject & (ev.op = ARM | ev.op = MODIFY) then
    list_credit := list_credit + 1;
  end;

  event_credit := event_credit + 1;
  locks[ev.entry].releasing := true;
  for i: 0..EVENT_CREDITS-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENT_CREDITS-1];
  event_count := event_count - 1;
end;

rule "confirm state operation"
  event_count = 0 & confirm_count > 0
==>
var o: order_t;
begin
  o := confirms[0].order;
  if words[o].state != EXPIRING then
    error "confirm for an order that is not expiring";
  end;
  words[o].state := FREE;
  undefine words[o].qidx;
  words[o].linked := false;
  locks[confirms[0].entry].releasing := true;
  for i: 0..COMMIT_DEPTH-1 do
    if i < COMMIT_DEPTH-1 then confirms[i] := confirms[i+1]; end;
  end;
  undefine confirms[COMMIT_DEPTH-1];
  confirm_count := confirm_count - 1;
end;

ruleset o: order_t do
  rule "pop state operation"
    event_count = 0 & popped[o] & qwrite_count <= ORDERS
    & (!POP_PLACE_SLOT | !pop_place_queued())
  ==>
  var q: qidx_t;
  begin
    q := pop_qidx[o];

    -- Place operations of this node still queued were decided from an
    -- older state word. They are dropped because this operation places the
    -- node from the latest one.
    if POP_CANCELS_PLACE then
      for i: 0..PLACE_SLOTS-1 do
        if i < place_count then
          if places[i].order = o then places[i].stale := true; end;
        end;
      end;
    end;

    if words[o].state = ARMED & words[o].due then
      words[o].state := EXPIRING;
      words[o].qidx := q;
      words[o].linked := false;
      push_qwrite(q, WRITE_LIVE, o, words[o].gen);
    elsif words[o].state = ARMED then
      push_place(o, false, false);
      push_qwrite(q, WRITE_DEAD, o, words[o].gen);
    else
      words[o].linked := false;
      push_qwrite(q, WRITE_DEAD, o, words[o].gen);
    end;
    popped[o] := false;
    undefine pop_qidx[o];
  end;

  rule "time passes"
    words[o].state = ARMED & !words[o].due
  ==>
  begin
    words[o].due := true;
  end;
end;

-- LINK ENGINE

rule "list operation"
  place_count > 0
==>
var p: place_t;
begin
  p := places[0];
  if p.stale | popped[p.order] then
    -- left alone: the pop's state operation places the node
  elsif !p.linked then
    if on_list[p.order] then error "insert of a node that is on a list"; end;
    on_list[p.order] := true;
  else
    if !on_list[p.order] then error "unlink of a node that is on no list"; end;
  end;
  if p.credit then list_credit := list_credit + 1; end;
  for i: 0..PLACE_SLOTS-2 do
    places[i] := places[i+1];
  end;
  undefine places[PLACE_SLOTS-1];
  place_count := place_count - 1;
end;

-- WALKER

ruleset o: order_t do
  rule "walker pops node"
    on_list[o] & !popped[o] & queue_count < QDEPTH
  ==>
  var q: qidx_t;
  begin
    q := (queue_head + queue_count) % QDEPTH;
    queue[q].state := RESERVED;
    queue[q].order := o;
    queue[q].live := false;
    queue_count := queue_count + 1;
    on_list[o] := false;
    popped[o] := true;
    pop_qidx[o] := q;
  end;
end;

-- EXPIRY QUEUE

rule "queue write"
  qwrite_count > 0
==>
var w: qwrite_t;
begin
  w := qwrites[0];
  switch w.kind
  case KILL:
    if queue[w.qidx].state != WRITTEN then error "kill of an unwritten entry"; end;
    queue[w.qidx].live := false;
  else
    if queue[w.qidx].state != RESERVED then error "write of an entry not reserved"; end;
    queue[w.qidx].state := WRITTEN;
    queue[w.qidx].gen := w.gen;
    queue[w.qidx].live := (w.kind = WRITE_LIVE);
  end;
  for i: 0..ORDERS-1 do
    qwrites[i] := qwrites[i+1];
  end;
  undefine qwrites[ORDERS];
  qwrite_count := qwrite_count - 1;
end;

-- SHAPER

rule "shaper drops dead head"
  queue_count > 0 & !slots[COMMIT_LANE].valid
  & queue[queue_head].state = WRITTEN & !queue[queue_head].live
==>
begin
  undefine queue[queue_head];
  queue[queue_head].state := EMPTY;
  queue_head := (queue_head + 1) % QDEPTH;
  queue_count := queue_count - 1;
end;

rule "shaper issues commit"
  queue_count > 0 & !slots[COMMIT_LANE].valid
  & queue[queue_head].state = WRITTEN & queue[queue_head].live
  & tokens > 0 & credits > 0
==>
begin
  tokens := tokens - 1;
  token_reserved := 1;
  credits := credits - 1;
  credit_reserved := 1;
  add_request(COMMIT_LANE, queue[queue_head].order, COMMIT, queue[queue_head].gen);
  slots[COMMIT_LANE].qidx := queue_head;
end;

rule "token refill"
  tokens + (RESERVED_TOKEN_COUNTS ? token_reserved : 0) < TOKEN_DEPTH
==>
begin
  tokens := tokens + 1;
end;

-- CONFIRM AND TRANSMIT

rule "confirm after window"
  window.valid & !sending.valid & confirm_count < COMMIT_DEPTH
==>
begin
  sending := window;
  confirms[confirm_count].order := window.order;
  confirms[confirm_count].op := COMMIT;
  confirms[confirm_count].gen := window.gen;
  confirms[confirm_count].entry := window.entry;
  confirm_count := confirm_count + 1;
  token_reserved := 0;
  undefine window;
  window.valid := false;
end;

rule "expiry message sent"
  sending.valid
==>
begin
  if closed[sending.order][sending.gen] then
    error "expiry message after the order settled";
  end;
  credit_reserved := 0;
  receiver_held := receiver_held + 1;
  undefine sending;
  sending.valid := false;
end;

rule "receiver returns credit"
  receiver_held > 0
==>
begin
  receiver_held := receiver_held - 1;
  credits := credits + 1;
end;

-- END OF WORK

rule "idle"
  quiescent()
==>
begin
end;

-- PROPERTIES

invariant "ownership"
  forall o: order_t do
    granted_ops(o) <= 1
    & (forall e: entry_t do forall f: entry_t do
         e = f | !locks[e].valid | !locks[f].valid | locks[e].order != o
         | locks[f].order != o
       end end)
  end;

invariant "data"
  forall o: order_t do
    expiry_claims(o) <= 1
    & ((words[o].state = EXPIRING) = (expiry_claims(o) = 1))
  end;

invariant "event credits"
  event_credit + event_count = EVENT_CREDITS;

invariant "list credits"
  list_credit + list_credits_held() = LIST_CREDITS;

invariant "tokens and expiry credits"
  tokens + token_reserved <= TOKEN_DEPTH
  & credits + credit_reserved + receiver_held = EXP_CREDITS
  & (token_reserved = 1 -> (slots[COMMIT_LANE].valid | window.valid))
  & (credit_reserved = 1 -> (slots[COMMIT_LANE].valid | window.valid | sending.valid));

invariant "wheel"
  forall o: order_t do
    (words[o].state = ARMED -> (on_list[o] | popped[o]
       | exists i: 0..PLACE_SLOTS-1 do i < place_count & places[i].order = o end
       | exists i: 0..EVENT_CREDITS-1 do i < event_count & events[i].order = o end))
    & !(on_list[o] & popped[o])
  end;

-- Every held entry has its operation in the bank or the window, or a
-- release on its way, so no entry can leak.
invariant "no orphan entry"
  forall e: entry_t do
    locks[e].valid ->
      (locks[e].releasing
       | (window.valid & window.entry = e)
       | (exists i: 0..EVENT_CREDITS-1 do i < event_count & events[i].entry = e end)
       | (exists i: 0..COMMIT_DEPTH-1 do i < confirm_count & confirms[i].entry = e end))
  end;
