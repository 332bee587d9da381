-- LEFT OUT
-- The expiry queues (a reservation is granted in any cycle in which the
-- environment has not marked the time queue full, and queue writes are not
-- modelled), the slot arithmetic and walker_hold (the target of a time order
-- is chosen when its placement reaches the head of the link queue), gen
-- checks, kills, the other seven banks (the wheel grants each head-table
-- request at its first chance) and the link macro's timing (a link word is
-- read and written in the phase that uses it). Cancel and disarm take the
-- path of a full fill. A pop waits two cycles for its reservation before
-- it is withdrawn. The target compare's settling cycle after a new queue
-- head is not modelled. With two words no list holds three nodes, so the
-- unlink never writes a next node's prev.
--
-- The two start states split the run. ENGINE_RUN has two time orders, so
-- both words can share a list, the due list, cascades of one wheel list and
-- a time queue that may pass its high mark and fill. CLOSE_RUN has a time
-- order (word 0) and a session order (word 1), up to two market closes, and
-- places time orders on the wheel list only. The close window lasts at least
-- WINDOW_MIN cycles and ends at any time once no early arm or modify is left
-- unwritten.

const
  WORDS:         2;
  EVENT_CREDITS: 2;
  LIST_CREDITS:  2;
  POP_MAX:       2;
  FILL_BOUND:    4;      -- cycles from the crossbar register (c4) to the write (c8)
  RSV_TIMEOUT:   2;
  WINDOW_MIN:    3;      -- the specification's window lasts at least nine cycles
  ENGINE_BUDGET: 3;      -- grants for word 0, word 1 is armed once
  CLOSE_BUDGET:  2;      -- grants for each word
  CLOSES:        2;

  -- Rules of the specification. Setting one false gives the counterexample
  -- recorded in the protocol models document.
  POP_GIVES_WAY:         true;
  WAITED_WORK_FIRST:     true;
  POP_CANCELS_PLACE:     true;
  CACHE_WRITE_AT_LOAD:   true;
  NO_START_ON_HEAD_DATA: true;
  POP_CLAIM:             true;
  DUE_DROP_FOR_DRAIN:    true;
  CLOSE_WINDOW:          true;
  DRAIN_END_PLACING:     true;
  DRAIN_END_HELD_WRITE:  true;
  EARLY_AT_CLOSE:        true;
  DRAIN_END_POPS:        true;
  POP_CLEARS_WORD:       true;
  CLEAR_AT_CHECK:        true;
  COPY_FOLLOWS_WRITES:   true;

  OPS:       LIST_CREDITS;
  LISTS:     4;
  SLOT_LIST: 0;          -- a wheel list, drained by cascades
  DUE_LIST:  1;
  SESSION0:  2;          -- session list of epoch 0, epoch 1 follows
  TIME_WORD: 0;
  SESSION_WORD: 1;

type
  word_id: 0..WORDS-1;
  list_id: 0..LISTS-1;
  age_t:   0..FILL_BOUND+1;
  epoch_t: 0..1;

  mode_t:    enum { ENGINE_RUN, CLOSE_RUN };
  op_t:      enum { ARM, MODIFY, FILL };
  state_t:   enum { FREE, ARMED, CLOSED, EXPIRING };
  port_t:    enum { S_IDLE, S_EVENT, S_POP_READ, S_POP_DECIDE };
  phase_t:   enum { L_IDLE, L_CHECK, L_PREV_READ, L_PREV_DATA, L_UNLINK_DECIDE,
                    L_UNLINK_NEXT_WRITE, L_MOVE_WRITE, L_MOVE_POST,
                    L_INSERT_HEAD_READ, L_INSERT_HEAD_DATA, L_INSERT_WRITE,
                    L_INSERT_OLD_READ, L_INSERT_OLD_WRITE,
                    L_POP_HEAD_READ, L_POP_HEAD_DATA,
                    L_POP_LINK_DATA, L_POP_RESERVE };

  event_t: record
    valid: boolean;
    word:  word_id;
    op:    op_t;
    age:   age_t;        -- cycles since the grant
    old:   boolean;      -- accepted before the last close
    early: boolean;      -- bank's view, taken at the crossbar register
  end;

  word_t: record
    state:  state_t;
    linked: boolean;
    due:    boolean;
    epoch:  epoch_t;     -- session word only
  end;

  -- A cleared word is list 0 with no next and prev 0, as the macro holds it.
  link_t: record
    prev:       word_id;
    next:       word_id;
    next_valid: boolean;
    list:       list_id;
  end;

  head_t: record
    valid: boolean;      -- nonempty
    word:  word_id;
  end;

  place_t: record
    word:   word_id;
    linked: boolean;
    credit: boolean;
    dead:   boolean;
    target: list_id;     -- time word: chosen at the head of the queue
    picked: boolean;
  end;

  pop_t: record
    word:     word_id;
    reserved: boolean;
    session:  boolean;
    epoch:    epoch_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    list:  list_id;
    data:  head_t;
    last:  boolean;
  end;

  cache_t: record
    valid: boolean;
    list:  list_id;
    head:  head_t;
  end;

  -- grant choices: none, or one word and operation for each lane
  choice_t: 0..WORDS*3;

var
  -- STATE PIPELINE
  crossbar:      array[0..1] of event_t;
  fifo:          array[0..EVENT_CREDITS-1] of event_t;
  confirm:       record valid: boolean; word: word_id; end;
  port:          port_t;
  port_event:    event_t;
  held_events:   0..2;     -- events started while a pop or confirm waited
  release_stage: array[word_id] of 0..2;
  list_credit:   0..LIST_CREDITS;
  credit_owed:   0..3;
  link_credit:   boolean;
  xbar_credit:   boolean;

  -- LINK QUEUE AND POPS
  ops:        array[0..OPS-1] of place_t;   -- credited placements
  op_count:   0..OPS;
  replace:       place_t;   -- insertion of a popped node, ahead of ops
  replace_valid: boolean;
  op_shift:      boolean;
  shift_replace: boolean;
  pop_fifo:   array[0..POP_MAX-1] of pop_t;
  pop_count:  0..POP_MAX;
  pops_open:  0..POP_MAX;

  -- LIST ENGINE
  phase:      phase_t;
  op_word:    word_id;
  op_credit:  boolean;
  op_target:  list_id;
  from_copy:  boolean;
  node_link:  link_t;
  head_reg:   head_t;    -- head of the present list, or the move's target
  cached:     boolean;
  prev_linked: boolean;
  cache:      array[0..1] of cache_t;
  cache_next: 0..1;
  fill_entry: 0..1;
  insert_busy: boolean;
  place_last: boolean;
  due_nonempty: boolean;
  sess_placing: boolean;

  -- MOVE REQUESTS
  tgt_read_todo:  boolean;
  tgt_wait:       boolean;
  read_due:       boolean;
  tgt_have:       boolean;
  tgt_write_todo: boolean;
  unl_write_todo: boolean;

  -- POPPED WORD CLEAR AND NEXT NODE COPY
  mark_late:  boolean;
  mark_word:  word_id;
  copy_fill:  boolean;
  copy_valid: boolean;
  copy_word:  word_id;
  copy_link:  link_t;

  -- POP IN PROGRESS
  pop_list:    list_id;
  pop_reserve: boolean;
  pop_session: boolean;
  pop_due:     boolean;
  pop_epoch:   epoch_t;
  rsv_req:     boolean;
  rsv_have:    boolean;
  rsv_wait:    0..RSV_TIMEOUT;
  withdrawn:   boolean;

  -- DRAINS
  drain_active:  boolean;
  drain_empty:   boolean;
  drain_cascade: boolean;
  drain_list:    list_id;
  sess_empty:    boolean;

  -- HEAD TABLE AND WHEEL
  request:    request_t;
  head_gnt:   boolean;
  rdata:      head_t;
  table:      array[list_id] of head_t;
  links:      array[word_id] of link_t;
  sess_drain_active: boolean;
  sess_drain_epoch:  epoch_t;
  cur_epoch:     epoch_t;
  close_pending: boolean;
  close_window:  boolean;
  close_wait:    boolean;
  early_written: boolean;   -- an early arm or modify was written in the last cycle
  window_age:    0..WINDOW_MIN;

  -- ENVIRONMENT INPUTS
  queue_full:    boolean;
  drain_request: 0..2;      -- 2 asks for a cascade
  early_waiting: boolean;   -- an arm or modify older than the close waits ahead of the lock table

  -- BOOK
  mode:       mode_t;
  budget:     array[word_id] of 0..ENGINE_BUDGET;
  closes:     0..CLOSES;
  words:      array[word_id] of word_t;
  lock:       array[word_id] of boolean;
  pop_passes: 0..2;
  due_hold:   0..RSV_TIMEOUT+2;

-- HELPERS

function choice_word(c: choice_t): word_id;
begin
  return (c - 1) / 3;
end;

function choice_op(c: choice_t): op_t;
begin
  switch (c - 1) % 3
  case 0: return ARM;
  case 1: return MODIFY;
  else return FILL;
  end;
end;

function placing(p: phase_t): boolean;
begin
  return p != L_IDLE & p != L_POP_HEAD_READ & p != L_POP_HEAD_DATA
         & p != L_POP_LINK_DATA & p != L_POP_RESERVE;
end;

function is_session(w: word_id): boolean;
begin
  return mode = CLOSE_RUN & w = SESSION_WORD;
end;

function op_any(): boolean;
begin
  return replace_valid | op_count > 0;
end;

function op_head(): place_t;
begin
  if replace_valid then return replace; end;
  return ops[0];
end;

-- The high mark of a queue is taken afresh in every cycle, and only while
-- it can decide a start: a pop of that queue is wanted and a placement is
-- queued.
function mark_used(): boolean;
begin
  return op_any()
         & ((drain_active & !drain_empty & !drain_cascade) | (due_nonempty & !drain_active)
            | (sess_drain_active & !sess_empty));
end;

function head_picked(): boolean;
begin
  if replace_valid then return replace.picked; end;
  return op_count = 0 | ops[0].picked;
end;

function same_link(a: link_t; b: link_t): boolean;
begin
  if a.list != b.list | a.prev != b.prev | a.next_valid != b.next_valid then
    return false;
  end;
  return !a.next_valid | a.next = b.next;
end;

function session_list(e: epoch_t): list_id;
begin
  return SESSION0 + e;
end;

function events_held(): 0..6;
var n: 0..6;
begin
  n := 0;
  for i: 0..1 do
    if crossbar[i].valid then n := n + 1; end;
  end;
  for i: 0..EVENT_CREDITS-1 do
    if fifo[i].valid then n := n + 1; end;
  end;
  if port = S_EVENT then n := n + 1; end;
  return n;
end;

function fifo_count(): 0..EVENT_CREDITS;
var n: 0..EVENT_CREDITS;
begin
  n := 0;
  for i: 0..EVENT_CREDITS-1 do
    if fifo[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- The head of a list as the bank's next request will find it: the table,
-- or a write still held in the request register.
function effective_head(l: list_id): head_t;
begin
  if request.valid & request.write & request.list = l then
    return request.data;
  end;
  return table[l];
end;

function on_list(w: word_id; l: list_id): boolean;
var h: head_t; n: word_id; found: boolean; steps: 0..WORDS;
begin
  h := effective_head(l);
  if !h.valid then return false; end;
  n := h.word;
  found := false;
  steps := 0;
  while steps < WORDS do
    if n = w then found := true; end;
    steps := steps + 1;
    if !links[n].next_valid then steps := WORDS;
    else n := links[n].next;
    end;
  end;
  return found;
end;

function list_length(l: list_id): 0..WORDS+1;
var h: head_t; n: word_id; count: 0..WORDS+1;
begin
  h := effective_head(l);
  if !h.valid then return 0; end;
  n := h.word;
  count := 1;
  while links[n].next_valid & count <= WORDS do
    n := links[n].next;
    count := count + 1;
  end;
  return count;
end;

function on_any_list(w: word_id): boolean;
begin
  return exists l: list_id do on_list(w, l) end;
end;

-- The word of w names the head of the list that it names.
function names_head(w: word_id): boolean;
var h: head_t;
begin
  if isundefined(links[w].list) then return false; end;
  if !links[w].next_valid then return false; end;
  h := effective_head(links[w].list);
  return h.valid & h.word = links[w].next;
end;

function popped(w: word_id): boolean;
begin
  return exists i: 0..POP_MAX-1 do i < pop_count & pop_fifo[i].word = w end;
end;

function session_queued(): boolean;
var found: boolean;
begin
  found := false;
  for i: 0..OPS-1 do
    if i < op_count then
      if is_session(ops[i].word) & !ops[i].dead
         & ops[i].target = session_list(sess_drain_epoch) then
        found := true;
      end;
    end;
  end;
  if replace_valid then
    if is_session(replace.word) & replace.target = session_list(sess_drain_epoch) then
      found := true;
    end;
  end;
  return found;
end;

-- A session pop carries its epoch, so its decision does not need the drain.
function session_popped(w: word_id; e: epoch_t): boolean;
begin
  return exists i: 0..POP_MAX-1 do
    i < pop_count & pop_fifo[i].word = w & pop_fifo[i].session & pop_fifo[i].epoch = e
  end;
end;

function old_place_in_flight(): boolean;
begin
  return (exists i: 0..1 do crossbar[i].valid & crossbar[i].op != FILL & crossbar[i].old end)
    | (exists i: 0..EVENT_CREDITS-1 do fifo[i].valid & fifo[i].op != FILL & fifo[i].old end)
    | (port = S_EVENT & port_event.op != FILL & port_event.old);
end;

-- Cleared only once the shift of its start has been applied.
function replace_queued(): boolean;
begin
  return replace_valid | (op_shift & shift_replace);
end;

function credits_held(): 0..12;
var n: 0..12;
begin
  n := credit_owed;
  if link_credit then n := n + 1; end;
  if xbar_credit then n := n + 1; end;
  for i: 0..1 do
    if crossbar[i].valid & crossbar[i].op != FILL then n := n + 1; end;
  end;
  for i: 0..EVENT_CREDITS-1 do
    if fifo[i].valid & fifo[i].op != FILL then n := n + 1; end;
  end;
  if port = S_EVENT & port_event.op != FILL then n := n + 1; end;
  for i: 0..OPS-1 do
    if i < op_count then
      if ops[i].credit then n := n + 1; end;
    end;
  end;
  if placing(phase) then
    if op_credit then n := n + 1; end;
  end;
  return n;
end;

procedure push_op(w: word_id; linked: boolean; credit: boolean);
var p: place_t;
begin
  p.word := w;
  p.linked := linked;
  p.credit := credit;
  p.dead := false;
  if is_session(w) then
    p.target := session_list(words[w].epoch);
    p.picked := true;
  else
    undefine p.target;
    p.picked := false;
  end;
  if !credit then
    if replace_valid then error "second insertion of a popped node queued"; end;
    replace := p;
    replace_valid := true;
  else
    if op_count = OPS then error "link queue overflow"; end;
    ops[op_count] := p;
    op_count := op_count + 1;
  end;
end;

procedure drop_op();
begin
  for i: 0..OPS-2 do
    ops[i] := ops[i+1];
  end;
  undefine ops[OPS-1];
  op_count := op_count - 1;
end;

-- Every link write passes the copy, which keeps it exact.
procedure link_write(a: word_id; v: link_t);
begin
  links[a] := v;
  if (copy_valid | copy_fill) & COPY_FOLLOWS_WRITES then
    if copy_word = a then copy_link := v; end;
  end;
end;

procedure clear_word(a: word_id);
var v: link_t;
begin
  v.list := 0;
  v.next_valid := false;
  undefine v.next;
  v.prev := 0;
  link_write(a, v);
end;

-- START

ruleset m: mode_t do
startstate
begin
  mode := m;
  for i: 0..1 do
    undefine crossbar[i];
    crossbar[i].valid := false;
  end;
  for i: 0..EVENT_CREDITS-1 do
    undefine fifo[i];
    fifo[i].valid := false;
  end;
  undefine confirm;
  confirm.valid := false;
  port := S_IDLE;
  undefine port_event;
  held_events := 0;
  list_credit := LIST_CREDITS;
  credit_owed := 0;
  link_credit := false;
  xbar_credit := false;

  undefine ops;
  op_count := 0;
  undefine replace;
  replace_valid := false;
  op_shift := false;
  shift_replace := false;
  undefine pop_fifo;
  pop_count := 0;
  pops_open := 0;

  phase := L_IDLE;
  undefine op_word;
  undefine op_credit;
  undefine op_target;
  undefine from_copy;
  undefine node_link;
  undefine head_reg;
  undefine cached;
  undefine prev_linked;
  tgt_read_todo := false;
  tgt_wait := false;
  read_due := false;
  tgt_have := false;
  tgt_write_todo := false;
  unl_write_todo := false;
  mark_late := false;
  undefine mark_word;
  copy_fill := false;
  copy_valid := false;
  undefine copy_word;
  undefine copy_link;
  for i: 0..1 do
    undefine cache[i];
    cache[i].valid := false;
  end;
  cache_next := 0;
  undefine fill_entry;
  insert_busy := false;
  place_last := false;
  due_nonempty := false;
  sess_placing := false;

  undefine pop_list;
  undefine pop_reserve;
  undefine pop_session;
  undefine pop_due;
  undefine pop_epoch;
  rsv_req := false;
  rsv_have := false;
  rsv_wait := 0;
  withdrawn := false;

  drain_active := false;
  drain_empty := false;
  undefine drain_cascade;
  undefine drain_list;
  sess_empty := false;

  undefine request;
  request.valid := false;
  head_gnt := false;
  undefine rdata;
  for l: list_id do
    undefine table[l];
    table[l].valid := false;
  end;
  undefine links;
  sess_drain_active := false;
  sess_drain_epoch := 0;
  cur_epoch := 0;
  close_pending := false;
  close_window := false;
  close_wait := false;
  early_written := false;
  window_age := 0;

  queue_full := false;
  drain_request := 0;
  early_waiting := false;

  closes := CLOSES;
  for w: word_id do
    if m = CLOSE_RUN then
      budget[w] := CLOSE_BUDGET;
    elsif w = 0 then
      budget[w] := ENGINE_BUDGET;
    else
      budget[w] := 1;
    end;
    release_stage[w] := 0;
    words[w].state := FREE;
    words[w].linked := false;
    words[w].due := false;
    undefine words[w].epoch;
    lock[w] := false;
  end;
  pop_passes := 0;
  due_hold := 0;
end;
end;

-- ENVIRONMENT

rule "time queue fills or empties"
  mode = ENGINE_RUN & (rsv_req | queue_full)
==>
begin
  queue_full := !queue_full;
end;


ruleset w: word_id do
  rule "time passes"
    mode = ENGINE_RUN & !is_session(w) & words[w].state = ARMED & !words[w].due
  ==>
  begin
    words[w].due := true;
  end;
end;

-- A cascade of an empty list may also start while a due pop waits for its
-- reservation, standing for a cascade of another wheel list.
rule "walker starts a cascade"
  mode = ENGINE_RUN & drain_request = 0 & !drain_active
  & (table[SLOT_LIST].valid | (phase = L_POP_RESERVE & pop_due))
==>
begin
  drain_request := 2;
end;

rule "market closes"
  mode = CLOSE_RUN & !close_pending & closes > 0
==>
begin
  close_pending := true;
  closes := closes - 1;
end;

rule "early arms leave the lanes"
  early_waiting
==>
begin
  early_waiting := false;
end;

-- The window stays open for eight cycles after the last early arm or modify
-- has left the lanes, which covers its grant and state write (c3 to c8) and
-- at least four cycles more. The model closes it at any time from the cycle
-- after that write.
rule "close window ends"
  close_window & !close_wait & !early_waiting & !old_place_in_flight() & !early_written
  & window_age = WINDOW_MIN
==>
begin
  close_window := false;
  window_age := 0;
end;

ruleset l: list_id do
  rule "target of the head placement"
    op_any() & !head_picked() & l < SESSION0 & (mode = ENGINE_RUN | l = SLOT_LIST)
  ==>
  begin
    if replace_valid then
      replace.target := l;
      replace.picked := true;
    else
      ops[0].target := l;
      ops[0].picked := true;
    end;
  end;
end;

-- CYCLE

-- hi is the bank's copy of the high mark of the queue that the run pops
-- into, the time queue in ENGINE_RUN and the session queue in CLOSE_RUN.
ruleset g0: choice_t; g1: choice_t; cf: 0..WORDS; hi: boolean do
rule "cycle"
  -- grants obey the lock, credits and lane order
  (g1 = 0 | (g0 != 0 & choice_word(g0) != choice_word(g1)))
  & (g0 = 0 | choice_word(g0) = TIME_WORD | choice_op(g0) != FILL)
  & (g1 = 0 | choice_word(g1) = TIME_WORD | choice_op(g1) != FILL)
  & (g0 = 0 | (!lock[choice_word(g0)] & budget[choice_word(g0)] > 0))
  & (g1 = 0 | (!lock[choice_word(g1)] & budget[choice_word(g1)] > 0))
  & events_held() + (g0 != 0 ? 1 : 0) + (g1 != 0 ? 1 : 0) <= EVENT_CREDITS
  & list_credit >= (g0 != 0 & choice_op(g0) != FILL ? 1 : 0)
                   + (g1 != 0 & choice_op(g1) != FILL ? 1 : 0)
  -- a confirm comes for an expiring word whose lock is free
  & (cf = 0 | (!confirm.valid & !lock[cf-1] & words[cf-1].state = EXPIRING
               & (g0 = 0 | choice_word(g0) != cf-1)
               & (g1 = 0 | choice_word(g1) != cf-1)))
  -- the head placement's target is known before it can start
  & head_picked()
  & (!hi | mark_used())
==>
var
  w: word_id;
  e: epoch_t;
  ev_waiting: boolean;
  ev_arriving: boolean;
  release_now: array[word_id] of boolean;

  -- head table
  head_idle: boolean;
  grant_now: boolean;
  head_in: head_t;
  tgt_head: head_t;
  ins_ready: boolean;
  data_due: boolean;
  link_read: link_t;
  same_list: boolean;
  prev_names_node: boolean;
  truly_head: boolean;
  v: link_t;

  -- starts
  head: place_t;
  any_op: boolean;
  phase_idle: boolean;
  phase_insert_end: boolean;
  free_start: boolean;
  fifo_pending: boolean;
  copy_hit: boolean;
  op_skip: boolean;
  pop_room: boolean;
  due_wanted: boolean;
  drain_wanted: boolean;
  sess_wanted: boolean;
  drain_high: boolean;
  due_high: boolean;
  claim_drain: boolean;
  claim_due: boolean;
  claim_sess: boolean;
  pop_claim: boolean;
  pop_after: boolean;
  place_ready: boolean;
  start_read: boolean;
  start_copied: boolean;
  start_linked: boolean;
  start_insert: boolean;
  start_place: boolean;
  place_counts: boolean;
  start_drain: boolean;
  start_due: boolean;
  start_session: boolean;
  start_pop: boolean;
  pop_ready: boolean;
  pop_push: boolean;
  pop_withdraw: boolean;
  pop_abandon: boolean;
  place_target: list_id;

  -- move requests and next node copy
  move_todo: boolean;
  move_read: boolean;
  move_unl: boolean;
  move_tgt_write: boolean;
  todo_left: boolean;
  move_waits: boolean;
  prefetch: boolean;

  -- sequencer
  seq_load: boolean;
  seq_write: boolean;
  seq_last: boolean;
  start_load: boolean;
  load_list: list_id;
  load_data: head_t;
  insert_read: boolean;
  op_finish: boolean;
  want_read: boolean;
  hit: boolean;
  hit_entry: 0..1;
  head_load: boolean;
  load_write: boolean;
  load_last: boolean;
  load_entry: 0..1;
  fill: boolean;
  next_phase: phase_t;
  place_open: boolean;
  last_open: boolean;
  sess_queued: boolean;
  write_held: boolean;
  op_release: boolean;
  credits_new: 0..4;

  -- state pipeline
  pop_take: boolean;
  pop_keep: boolean;
  refused: boolean;
  pushes: 0..3;
  push_word: array[0..2] of word_id;
  push_linked: array[0..2] of boolean;
  push_credit: array[0..2] of boolean;
  front: pop_t;
  drain_end: boolean;
  close_apply: boolean;
  port_was_event_old: boolean;
  port_idle: boolean;
  work_held: boolean;
  work_first: boolean;
  work_start: boolean;
  table_head: head_t;
  hit_head: head_t;
  n: 0..EVENT_CREDITS;
begin
  ev_waiting := fifo[0].valid;
  ev_arriving := crossbar[0].valid | crossbar[1].valid;
  pushes := 0;
  refused := false;
  pop_take := false;
  pop_keep := false;
  port_idle := port = S_IDLE;
  port_was_event_old := port = S_EVENT & port_event.old;
  close_apply := close_pending & !sess_drain_active;
  drain_end := !table[session_list(sess_drain_epoch)].valid
               & (!CLOSE_WINDOW | !close_window) & !sess_placing;

  -- HEAD TABLE PORT
  head_idle := !request.valid | head_gnt;
  grant_now := request.valid & !head_gnt;
  undefine head_in;
  if phase = L_INSERT_HEAD_DATA | phase = L_POP_HEAD_DATA then
    if cached then head_in := head_reg; else head_in := rdata; end;
  end;
  data_due := read_due;
  ins_ready := tgt_have | read_due;
  undefine tgt_head;
  if tgt_have then
    tgt_head := head_reg;
  elsif read_due then
    tgt_head := rdata;
  end;

  -- LIST CHECK AND HEAD TEST
  -- A node is not the head of its list exactly when the word of its prev
  -- names it as next on the same list.
  same_list := false;
  prev_names_node := false;
  undefine link_read;
  if phase = L_CHECK then
    same_list := node_link.list = op_target;
  end;
  if phase = L_PREV_DATA then
    link_read := links[node_link.prev];
    prev_names_node := link_read.list = node_link.list & link_read.next_valid
                       & link_read.next = op_word;
    table_head := effective_head(node_link.list);
    truly_head := table_head.valid & table_head.word = op_word;
    if prev_names_node = truly_head then
      error "head test disagrees with the head table";
    end;
  end;

  -- POP HAND-OVER
  pop_ready := false;
  if phase = L_POP_LINK_DATA | phase = L_POP_RESERVE then
    pop_ready := !pop_reserve | rsv_have;
  end;
  pop_push := (phase = L_POP_LINK_DATA | phase = L_POP_RESERVE) & pop_ready & head_idle;

  -- MOVE REQUESTS
  -- The target's head read goes first, then the old list's head write when
  -- the node was its head, then the target's head write.
  move_todo := tgt_read_todo | unl_write_todo | tgt_write_todo;
  move_read := tgt_read_todo & head_idle & !(phase = L_CHECK & same_list);
  move_unl := !tgt_read_todo & unl_write_todo & head_idle;
  move_tgt_write := !tgt_read_todo & !unl_write_todo & (tgt_write_todo | read_due) & head_idle;
  todo_left := (tgt_read_todo & !move_read) | (unl_write_todo & !move_unl)
               | ((tgt_write_todo | read_due) & !move_tgt_write);

  -- STARTS
  any_op := op_any();
  undefine head;
  if any_op then head := op_head(); end;
  fifo_pending := any_op & popped(head.word);
  copy_hit := any_op & copy_valid & copy_word = head.word;
  phase_idle := phase = L_IDLE;
  phase_insert_end := (phase = L_INSERT_WRITE & !head_reg.valid)
                      | (phase = L_INSERT_OLD_WRITE & !move_todo)
                      | (!NO_START_ON_HEAD_DATA & phase = L_INSERT_HEAD_DATA & !head_in.valid);
  free_start := (phase_idle | phase_insert_end) & !op_shift;
  op_skip := phase_idle & !op_shift & any_op & (head.dead | fifo_pending);
  pop_room := pops_open < POP_MAX;

  due_wanted := due_nonempty & !drain_active;
  drain_wanted := drain_active & !drain_empty;
  sess_wanted := !drain_active & !due_wanted & sess_drain_active & !sess_empty & pops_open = 0 & !pop_push;
  drain_high := hi & drain_active & !drain_cascade;
  due_high := hi;
  claim_drain := drain_wanted & !drain_high & pop_room;
  claim_due := due_wanted & !due_high & pop_room;
  claim_sess := sess_wanted & !hi;
  pop_claim := POP_CLAIM & place_last & (claim_drain | claim_due | claim_sess);
  pop_after := !any_op | (POP_CLAIM & place_last);

  place_ready := !op_shift & any_op & !head.dead & !fifo_pending & !pop_claim;
  start_read := place_ready & head.linked & !copy_hit
                & (phase_idle | (pop_push & head_reg.word != head.word));
  start_copied := place_ready & head.linked & copy_hit
                  & (phase_idle | phase_insert_end | (pop_push & head_reg.word != head.word));
  start_linked := start_read | start_copied;
  start_insert := place_ready & !head.linked & (phase_idle | phase_insert_end) & head_idle;
  start_place := start_linked | start_insert;
  start_drain := free_start & head_idle & pop_after & !(drain_high & any_op)
                 & drain_wanted & pop_room & !start_place;
  start_due := free_start & head_idle & pop_after & !(due_high & any_op)
               & due_wanted & pop_room & !start_place;
  start_session := free_start & head_idle & pop_after & !(hi & any_op)
                   & sess_wanted & !start_place;
  start_pop := start_drain | start_session | start_due;
  if start_place then place_target := head.target; else undefine place_target; end;
  place_counts := start_place & (head.credit | op_count = 0);

  -- The node of a linked placement is on the list that its word names.
  if start_linked then
    if isundefined(links[head.word].list) then
      error "list check of a node that is on no list";
    elsif !on_list(head.word, links[head.word].list) then
      error "list check of a node that is on no list";
    end;
  end;

  -- RESERVATION TIME-OUT
  pop_withdraw := phase = L_POP_RESERVE & rsv_wait = RSV_TIMEOUT & !pop_ready
                  & (any_op | (DUE_DROP_FOR_DRAIN & pop_due & drain_active));
  pop_abandon := phase = L_POP_RESERVE & withdrawn & !pop_ready;

  -- NEXT NODE COPY
  -- A list check of a node read from the macro, and a move that waits for
  -- its target's head, leave the link port free for the next queued linked
  -- placement's word.
  move_waits := (phase = L_UNLINK_DECIDE & !(prev_linked & node_link.next_valid) & !ins_ready)
                | (phase = L_MOVE_WRITE & !ins_ready) | phase = L_MOVE_POST;
  prefetch := ((phase = L_CHECK & !(from_copy & !same_list) & !mark_late) | move_waits)
              & op_count > 0;
  if prefetch then
    prefetch := ops[0].linked & !((copy_valid | copy_fill) & copy_word = ops[0].word);
  end;

  -- SEQUENCER
  seq_load := false;
  seq_write := false;
  seq_last := false;
  insert_read := false;
  op_finish := false;
  undefine load_list;
  undefine load_data;
  switch phase
  case L_CHECK:
    op_finish := same_list;
  case L_UNLINK_DECIDE:
    op_finish := !(prev_linked & node_link.next_valid) & ins_ready & !tgt_head.valid & !todo_left;
  case L_MOVE_WRITE:
    op_finish := ins_ready & !tgt_head.valid & !todo_left;
  case L_MOVE_POST:
    op_finish := !todo_left;
  case L_INSERT_HEAD_DATA:
    seq_load := true;
    seq_write := true;
    seq_last := true;
    load_list := op_target;
    load_data.valid := true;
    load_data.word := op_word;
    op_finish := !head_in.valid;
  case L_INSERT_WRITE:
    op_finish := !head_reg.valid;
  case L_INSERT_OLD_WRITE:
    op_finish := !todo_left;
  case L_POP_LINK_DATA, L_POP_RESERVE:
    if pop_push then
      seq_load := true;
      seq_write := true;
      load_list := pop_list;
      v := links[head_reg.word];
      load_data.valid := v.next_valid;
      if v.next_valid then load_data.word := v.next; else undefine load_data.word; end;
    end;
  else
  end;
  if move_read then
    seq_load := true;
    insert_read := true;
    load_list := op_target;
    load_data.valid := true;
    load_data.word := op_word;
  elsif move_unl then
    seq_load := true;
    seq_write := true;
    seq_last := true;
    load_list := node_link.list;
    load_data.valid := node_link.next_valid;
    if node_link.next_valid then load_data.word := node_link.next; else undefine load_data.word; end;
  elsif move_tgt_write then
    seq_load := true;
    seq_write := true;
    seq_last := true;
    load_list := op_target;
    load_data.valid := true;
    load_data.word := op_word;
  end;

  -- Starts come only in phases that load nothing themselves.
  start_load := start_insert | start_pop;
  if start_load & seq_load then
    error "request register loaded twice in one cycle";
  end;
  if start_insert then
    seq_load := true;
    seq_write := false;
    load_list := place_target;
    load_data.valid := true;
    load_data.word := head.word;
    insert_read := true;
  elsif start_drain then
    seq_load := true;
    seq_write := false;
    load_list := drain_list;
    undefine load_data;
  elsif start_session then
    seq_load := true;
    seq_write := false;
    load_list := session_list(sess_drain_epoch);
    undefine load_data;
  elsif start_due then
    seq_load := true;
    seq_write := false;
    load_list := DUE_LIST;
    undefine load_data;
  end;

  -- A read that hits is not sent, and an insertion or a move sends its head
  -- write in its place.
  want_read := seq_load & !seq_write;
  hit := false;
  hit_entry := 0;
  if want_read then
    for i: 0..1 do
      if cache[i].valid & cache[i].list = load_list then
        hit := true;
        hit_entry := i;
      end;
    end;
  end;
  if hit then
    head_load := insert_read;
  else
    head_load := seq_load;
  end;
  load_write := hit | seq_write;
  load_last := hit | seq_last;
  if hit then load_entry := hit_entry; else load_entry := cache_next; end;
  if head_load & load_write then
    for i: 0..1 do
      if cache[i].valid & cache[i].list = load_list then load_entry := i; end;
    end;
  end;
  fill := ((phase = L_INSERT_HEAD_DATA | phase = L_POP_HEAD_DATA) & !cached) | read_due;

  -- The cached copy must be the head that the table will give.
  if hit then
    hit_head := cache[hit_entry].head;
    table_head := effective_head(load_list);
    if cache[hit_entry].head.valid != table_head.valid
       | (table_head.valid & cache[hit_entry].head.word != table_head.word) then
      error "head cache hit with a stale head";
    end;
  end;
  if head_load & request.valid & !head_gnt then
    error "request register loaded over a request not yet granted";
  end;

  -- PHASE
  next_phase := phase;
  switch phase
  case L_CHECK:
    if same_list then next_phase := L_IDLE;
    elsif from_copy then next_phase := L_PREV_DATA;
    else next_phase := L_PREV_READ;
    end;
  case L_PREV_READ:
    next_phase := L_PREV_DATA;
  case L_PREV_DATA:
    next_phase := L_UNLINK_DECIDE;
  case L_UNLINK_DECIDE:
    if prev_linked & node_link.next_valid then next_phase := L_UNLINK_NEXT_WRITE;
    elsif ins_ready then
      if tgt_head.valid then next_phase := L_INSERT_OLD_READ;
      elsif todo_left then next_phase := L_MOVE_POST;
      else next_phase := L_IDLE;
      end;
    else next_phase := L_MOVE_WRITE;
    end;
  case L_UNLINK_NEXT_WRITE:
    next_phase := L_MOVE_WRITE;
  case L_MOVE_WRITE:
    if ins_ready then
      if tgt_head.valid then next_phase := L_INSERT_OLD_READ;
      elsif todo_left then next_phase := L_MOVE_POST;
      else next_phase := L_IDLE;
      end;
    end;
  case L_MOVE_POST:
    if !todo_left then next_phase := L_IDLE; end;
  case L_INSERT_HEAD_READ:
    if head_gnt then next_phase := L_INSERT_HEAD_DATA; end;
  case L_INSERT_HEAD_DATA:
    if head_in.valid then next_phase := L_INSERT_OLD_READ; else next_phase := L_IDLE; end;
  case L_INSERT_WRITE:
    if head_reg.valid then next_phase := L_INSERT_OLD_READ; else next_phase := L_IDLE; end;
  case L_INSERT_OLD_READ:
    next_phase := L_INSERT_OLD_WRITE;
  case L_INSERT_OLD_WRITE:
    if todo_left then next_phase := L_MOVE_POST; else next_phase := L_IDLE; end;
  case L_POP_HEAD_READ:
    if head_gnt then next_phase := L_POP_HEAD_DATA; end;
  case L_POP_HEAD_DATA:
    if head_in.valid then next_phase := L_POP_LINK_DATA; else next_phase := L_IDLE; end;
  case L_POP_LINK_DATA:
    if pop_push then next_phase := L_IDLE; else next_phase := L_POP_RESERVE; end;
  case L_POP_RESERVE:
    if pop_abandon | pop_push then next_phase := L_IDLE; end;
  else
  end;
  if start_linked then
    next_phase := L_CHECK;
  elsif start_insert then
    if hit then next_phase := L_INSERT_WRITE; else next_phase := L_INSERT_HEAD_READ; end;
  elsif start_pop then
    if hit then next_phase := L_POP_HEAD_DATA; else next_phase := L_POP_HEAD_READ; end;
  end;

  -- INSERT BUSY AND SESSION PLACEMENTS
  switch phase
  case L_CHECK:
    place_open := !same_list;
  case L_PREV_READ, L_PREV_DATA, L_UNLINK_DECIDE, L_UNLINK_NEXT_WRITE,
       L_MOVE_WRITE, L_MOVE_POST, L_INSERT_HEAD_READ:
    place_open := true;
  else
    place_open := move_todo;
  end;
  last_open := (request.valid & request.last & !head_gnt) | (head_load & load_last);
  write_held := DRAIN_END_HELD_WRITE & request.valid & request.write & request.data.valid
                & request.list = session_list(sess_drain_epoch);
  sess_queued := write_held | session_queued();
  if insert_busy & !isundefined(op_target) then
    if op_target >= SESSION0 then sess_queued := true; end;
  end;
  if !DRAIN_END_PLACING then sess_queued := write_held; end;
  if DRAIN_END_POPS & pop_count > 0 then sess_queued := true; end;

  -- LIST CREDITS
  -- A placement counts its credit when it finishes, before its last head
  -- write is granted.
  op_release := (op_finish & !op_credit) | (op_skip & !head.credit);
  credits_new := credit_owed;
  if op_finish & op_credit then credits_new := credits_new + 1; end;
  if op_skip & head.credit then credits_new := credits_new + 1; end;

  -- LINK PORT
  switch phase
  case L_CHECK:
    if mark_late then clear_word(mark_word); end;
  case L_PREV_DATA:
    if prev_names_node then
      v := link_read;
      v.next_valid := node_link.next_valid;
      if node_link.next_valid then v.next := node_link.next; else undefine v.next; end;
      link_write(node_link.prev, v);
    end;
  case L_UNLINK_DECIDE, L_MOVE_WRITE:
    if (phase = L_MOVE_WRITE | !(prev_linked & node_link.next_valid)) & ins_ready then
      v.list := op_target;
      v.next_valid := tgt_head.valid;
      if tgt_head.valid then v.next := tgt_head.word; else undefine v.next; end;
      v.prev := op_word;
      link_write(op_word, v);
    end;
  case L_UNLINK_NEXT_WRITE:
    v := links[node_link.next];
    v.prev := node_link.prev;
    link_write(node_link.next, v);
  case L_INSERT_HEAD_DATA:
    v.list := op_target;
    v.next_valid := head_in.valid;
    if head_in.valid then v.next := head_in.word; else undefine v.next; end;
    v.prev := op_word;
    link_write(op_word, v);
  case L_INSERT_WRITE:
    v.list := op_target;
    v.next_valid := head_reg.valid;
    if head_reg.valid then v.next := head_reg.word; else undefine v.next; end;
    v.prev := op_word;
    link_write(op_word, v);
  case L_INSERT_OLD_WRITE:
    v := links[head_reg.word];
    v.prev := op_word;
    link_write(head_reg.word, v);
  case L_POP_LINK_DATA, L_POP_RESERVE:
    -- A linked placement that reads its word in this cycle moves the clear
    -- to its list check.
    if pop_push & POP_CLEARS_WORD & !start_read then clear_word(head_reg.word); end;
  else
  end;
  if copy_fill then
    copy_fill := false;
    copy_valid := true;
  end;
  if prefetch then
    copy_word := ops[0].word;
    copy_link := links[ops[0].word];
    copy_fill := true;
    copy_valid := false;
  end;
  mark_late := pop_push & start_read & POP_CLEARS_WORD & CLEAR_AT_CHECK;
  if mark_late then mark_word := head_reg.word; else undefine mark_word; end;

  -- STATE PIPELINE
  -- An event takes the port for two cycles, a confirm one and a pop three.
  -- A pop that has read its word gives way when two events would wait
  -- behind its write.
  for v: word_id do
    release_now[v] := false;
    if release_stage[v] = 1 then
      release_stage[v] := 2;
      release_now[v] := true;
    end;
  end;

  switch port
  case S_EVENT:
    w := port_event.word;
    if port_event.age > FILL_BOUND then
      error "event written after its bound";
    end;
    if is_session(w) then
      if CLOSE_WINDOW then
        e := (close_window & port_event.early) ? 1 - cur_epoch : cur_epoch;
      else
        e := cur_epoch;
      end;
    end;
    switch port_event.op
    case ARM, MODIFY:
      if (port_event.op = ARM) = (words[w].state = ARMED | words[w].state = EXPIRING) then
        refused := true;
      else
        if is_session(w) then
          if e != (port_event.old ? 1 - cur_epoch : cur_epoch) then
            error "arm or modify written with the epoch of another session";
          end;
          words[w].epoch := e;
        end;
        push_word[pushes] := w;
        push_linked[pushes] := words[w].linked;
        push_credit[pushes] := true;
        pushes := pushes + 1;
        words[w].state := ARMED;
        words[w].linked := true;
        words[w].due := false;
      end;
    case FILL:
      if words[w].state = ARMED | words[w].state = EXPIRING then
        words[w].state := CLOSED;
        words[w].due := false;
      end;
    end;
    release_stage[w] := 1;
    port := S_IDLE;
    undefine port_event;
  case S_POP_READ:
    if POP_GIVES_WAY & ((crossbar[0].valid & crossbar[1].valid) | (ev_waiting & ev_arriving)) then
      port := S_IDLE;
    else
      port := S_POP_DECIDE;
    end;
  case S_POP_DECIDE:
    front := pop_fifo[0];
    w := front.word;
    pop_take := true;
    if POP_CANCELS_PLACE then
      for i: 0..OPS-1 do
        if i < op_count then
          if ops[i].word = w then ops[i].dead := true; end;
        end;
      end;
    end;
    if words[w].state = ARMED & front.reserved
       & (front.session ? (is_session(w) & words[w].epoch = front.epoch)
                        : (!is_session(w) & words[w].due)) then
      words[w].state := EXPIRING;
      words[w].linked := false;
      words[w].due := false;
    elsif words[w].state = ARMED then
      pop_keep := true;
      push_word[pushes] := w;
      push_linked[pushes] := false;
      push_credit[pushes] := false;
      pushes := pushes + 1;
    else
      words[w].linked := false;
    end;
    port := S_IDLE;
  else
  end;

  -- Events go first. A pop or confirm starts only while no event waits in
  -- the FIFO or the crossbar register, or once it has waited while two
  -- events started, ahead of a single event in the crossbar register.
  work_held := confirm.valid | (pop_count > 0 & !replace_queued());
  work_first := WAITED_WORK_FIRST & held_events = 2 & !(crossbar[0].valid & crossbar[1].valid);
  work_start := false;
  if port_idle & ev_waiting then
    port := S_EVENT;
    port_event := fifo[0];
    for i: 0..EVENT_CREDITS-2 do
      fifo[i] := fifo[i+1];
    end;
    undefine fifo[EVENT_CREDITS-1];
    fifo[EVENT_CREDITS-1].valid := false;
    if work_held & held_events < 2 then held_events := held_events + 1; end;
  elsif port_idle & (!ev_arriving | work_first) & confirm.valid then
    work_start := true;
    w := confirm.word;
    if words[w].state != EXPIRING then error "confirm for a word that is not expiring"; end;
    words[w].state := FREE;
    words[w].linked := false;
    undefine words[w].epoch;
    release_stage[w] := 1;
    undefine confirm;
    confirm.valid := false;
  elsif port_idle & (!ev_arriving | work_first) & pop_count > 0 & !replace_queued() then
    port := S_POP_READ;
  end;
  if !work_held | work_start | pop_take then held_events := 0; end;
  if refused then credits_new := credits_new + 1; end;

  if port = S_EVENT then
    if port_event.age <= FILL_BOUND then port_event.age := port_event.age + 1; end;
  end;
  for i: 0..EVENT_CREDITS-1 do
    if fifo[i].valid then
      if fifo[i].age <= FILL_BOUND then fifo[i].age := fifo[i].age + 1; end;
    end;
  end;

  -- CROSSBAR TO FIFO
  -- The bank marks an event early when no close window is open, or when its
  -- stamp is older than the close stamp.
  for i: 0..1 do
    if crossbar[i].valid then
      n := fifo_count();
      fifo[n] := crossbar[i];
      fifo[n].age := crossbar[i].age + 1;
      fifo[n].early := !close_window | crossbar[i].old;
      undefine crossbar[i];
      crossbar[i].valid := false;
    end;
  end;

  -- GHOST CHECKS
  -- A pop that is wanted, and whose queue is below its high mark, waits for
  -- at most one placement, not counting the insertion of a popped node
  -- while credited placements wait. A walker drain waits behind a due
  -- pop's reservation for at most its time-out.
  if !(claim_drain | claim_due | claim_sess) | start_pop then
    pop_passes := 0;
  elsif start_place & place_counts then
    if pop_passes = 1 then error "wanted pop passed over by a second placement"; end;
    pop_passes := pop_passes + 1;
  end;
  if drain_active & phase = L_POP_RESERVE & pop_due then
    if due_hold = RSV_TIMEOUT + 2 then error "walker drain held by a due pop"; end;
    due_hold := due_hold + 1;
  else
    due_hold := 0;
  end;

  -- LINK QUEUE
  -- A copied placement can start in the cycle of the last link write of the
  -- operation before, which may write its node.
  op_shift := op_skip | start_place;
  shift_replace := (op_skip | start_place) & replace_valid;
  if start_place then
    op_word := head.word;
    op_credit := head.credit;
    op_target := place_target;
    if start_copied then
      node_link := copy_link;
      from_copy := true;
    elsif start_read then
      node_link := links[head.word];
      from_copy := false;
    else
      undefine node_link;
      undefine from_copy;
    end;
  end;
  if op_skip | start_place then
    if replace_valid then
      undefine replace;
      replace_valid := false;
    else
      drop_op();
    end;
  end;
  for i: 0..2 do
    if i < pushes then push_op(push_word[i], push_linked[i], push_credit[i]); end;
  end;

  -- POP FIFO AND OPEN POPS
  if pop_take then
    for i: 0..POP_MAX-2 do
      pop_fifo[i] := pop_fifo[i+1];
    end;
    undefine pop_fifo[POP_MAX-1];
    pop_count := pop_count - 1;
  end;
  if pop_push then
    pop_fifo[pop_count].word := head_reg.word;
    pop_fifo[pop_count].reserved := pop_reserve;
    pop_fifo[pop_count].session := pop_session;
    if pop_session then
      pop_fifo[pop_count].epoch := pop_epoch;
    else
      undefine pop_fifo[pop_count].epoch;
    end;
    pop_count := pop_count + 1;
  end;
  pops_open := pops_open + (pop_push ? 1 : 0) - ((pop_take & !pop_keep) ? 1 : 0)
               - (op_release ? 1 : 0);

  -- RESERVATION
  if start_pop then
    pop_reserve := !start_drain | !drain_cascade;
    pop_session := start_session;
    pop_due := start_due;
    if start_drain then pop_list := drain_list;
    elsif start_session then pop_list := session_list(sess_drain_epoch);
    else pop_list := DUE_LIST;
    end;
    if start_session then pop_epoch := sess_drain_epoch; else undefine pop_epoch; end;
  end;
  if rsv_req & !queue_full then
    rsv_have := true;
  elsif pop_push then
    rsv_have := false;
  end;
  if start_pop & hit & hit_head.valid & (!start_drain | !drain_cascade) then
    rsv_req := true;
  elsif phase = L_POP_HEAD_DATA & !cached & rdata.valid & pop_reserve then
    rsv_req := true;
  elsif pop_withdraw then
    rsv_req := false;
  elsif !queue_full then
    rsv_req := false;
  end;
  if phase != L_POP_RESERVE then
    rsv_wait := 0;
  elsif rsv_wait < RSV_TIMEOUT then
    rsv_wait := rsv_wait + 1;
  end;
  withdrawn := pop_withdraw;
  if !rsv_req then queue_full := false; end;

  -- DRAINS
  if drain_request != 0 then
    drain_active := true;
    drain_empty := false;
    drain_cascade := drain_request = 2;
    drain_list := SLOT_LIST;
    drain_request := 0;
  elsif phase = L_POP_HEAD_DATA & !head_in.valid & !pop_session & !pop_due then
    drain_empty := true;
  elsif drain_active & drain_empty & pops_open = 0 & !request.valid then
    drain_active := false;
    drain_empty := false;
    undefine drain_cascade;
    undefine drain_list;
  end;
  if !sess_drain_active
     | (request.valid & head_gnt & request.write & request.data.valid
        & request.list >= SESSION0) then
    sess_empty := false;
  elsif phase = L_POP_HEAD_DATA & !head_in.valid & pop_session then
    sess_empty := true;
  end;

  -- HEAD CACHE
  if head_load then
    cache[load_entry].valid := true;
    cache[load_entry].list := load_list;
    cache_next := 1 - load_entry;
    if !load_write then fill_entry := load_entry; end;
  elsif hit then
    cache_next := 1 - hit_entry;
  end;
  if fill then
    cache[fill_entry].head := rdata;
    undefine fill_entry;
  end;
  if head_load & load_write & CACHE_WRITE_AT_LOAD then
    cache[load_entry].head := load_data;
  end;
  if head_gnt & request.write & !CACHE_WRITE_AT_LOAD then
    for i: 0..1 do
      if cache[i].valid & cache[i].list = request.list then
        cache[i].head := request.data;
      end;
    end;
  end;
  if hit then
    head_reg := hit_head;
  elsif fill then
    head_reg := rdata;
  end;
  if want_read then cached := hit; end;

  -- MOVE REQUEST FLAGS
  if move_tgt_write then
    tgt_write_todo := false;
  elsif read_due then
    tgt_write_todo := true;
  end;
  if move_unl then
    unl_write_todo := false;
  elsif phase = L_PREV_DATA & !prev_names_node then
    unl_write_todo := true;
  end;
  if phase = L_PREV_DATA then prev_linked := prev_names_node; end;
  if start_linked then
    tgt_have := false;
  elsif (move_read & hit) | read_due then
    tgt_have := true;
  end;
  read_due := tgt_wait & request.valid & head_gnt & !request.write;
  if move_read & !hit then
    tgt_wait := true;
  elsif data_due then
    tgt_wait := false;
  end;
  if start_linked then
    tgt_read_todo := true;
  elsif move_read | (phase = L_CHECK & same_list) then
    tgt_read_todo := false;
  end;

  -- DUE LIST COPY AND PLACE_LAST
  -- The insertion of a popped node does not count as a placement while
  -- credited placements wait.
  if head_load & load_write & load_list = DUE_LIST then
    due_nonempty := load_data.valid;
  end;
  if start_place then place_last := place_counts;
  elsif start_pop then place_last := false;
  end;

  -- HEAD TABLE
  -- A granted write reaches the table in the cycle in which the bank sees
  -- the grant, and a read samples the table in its grant cycle.
  if grant_now & !request.write then
    rdata := table[request.list];
  end;
  if head_gnt & request.valid then
    if request.write then table[request.list] := request.data; end;
    request.valid := false;
  end;
  if (phase = L_INSERT_HEAD_DATA | phase = L_POP_HEAD_DATA | data_due)
     & !(grant_now & !request.write) then
    undefine rdata;
  end;
  head_gnt := grant_now;
  if head_load then
    request.valid := true;
    request.write := load_write;
    request.list := load_list;
    if load_write then request.data := load_data; else undefine request.data; end;
    request.last := load_last;
  elsif !request.valid then
    undefine request;
    request.valid := false;
  end;
  insert_busy := start_place | place_open | last_open;
  sess_placing := sess_queued;
  if (next_phase = L_IDLE | start_pop) & !start_place then
    undefine op_word;
    undefine op_credit;
    undefine node_link;
    if !insert_busy then undefine op_target; end;
  end;
  if next_phase = L_IDLE & !start_pop then
    undefine head_reg;
    undefine cached;
  end;
  if next_phase = L_IDLE | start_insert | start_pop then tgt_have := false; end;
  if next_phase != L_UNLINK_DECIDE then undefine prev_linked; end;
  if next_phase != L_CHECK then undefine from_copy; end;
  if pop_push | pop_abandon | (phase = L_POP_HEAD_DATA & !head_in.valid) then
    undefine pop_list;
    undefine pop_reserve;
    undefine pop_session;
    undefine pop_due;
    undefine pop_epoch;
  end;
  phase := next_phase;
  if !placing(phase) & !insert_busy then undefine op_target; end;

  -- LIST CREDIT RETURN
  -- One credit a cycle leaves the bank, and the crossbar register carries it
  -- to the lock table a cycle later.
  if xbar_credit then list_credit := list_credit + 1; end;
  xbar_credit := link_credit;
  link_credit := credits_new > 0;
  credit_owed := credits_new - (credits_new > 0 ? 1 : 0);

  -- SESSION CLOSE
  if close_apply then
    sess_drain_active := true;
    sess_drain_epoch := cur_epoch;
    cur_epoch := 1 - cur_epoch;
    close_pending := false;
    early_waiting := true;
    close_window := true;
    window_age := 0;
    for i: 0..1 do
      if crossbar[i].valid then crossbar[i].old := true; end;
    end;
    for i: 0..EVENT_CREDITS-1 do
      if fifo[i].valid then
        fifo[i].old := true;
        if EARLY_AT_CLOSE then fifo[i].early := true; end;
      end;
    end;
    if port = S_EVENT then
      port_event.old := true;
      if EARLY_AT_CLOSE then port_event.early := true; end;
    end;
  end;
  if !close_apply & sess_drain_active & drain_end then
    if (words[SESSION_WORD].state = ARMED & words[SESSION_WORD].epoch = sess_drain_epoch
        & !session_popped(SESSION_WORD, sess_drain_epoch))
       | old_place_in_flight() then
      error "session drain ended with an order of its epoch armed";
    end;
    sess_drain_active := false;
  end;
  close_wait := early_waiting;
  if close_window & !close_apply & window_age < WINDOW_MIN then window_age := window_age + 1; end;
  early_written := port_was_event_old;

  -- LOCK RELEASES
  for v: word_id do
    if release_stage[v] = 2 & !release_now[v] then
      lock[v] := false;
      release_stage[v] := 0;
    end;
  end;

  -- GRANTS AND CONFIRMS
  if g0 != 0 then
    crossbar[0].valid := true;
    crossbar[0].word := choice_word(g0);
    crossbar[0].op := choice_op(g0);
    crossbar[0].age := 0;
    crossbar[0].old := (early_waiting | close_apply) & choice_op(g0) != FILL;
    undefine crossbar[0].early;
    lock[choice_word(g0)] := true;
    budget[choice_word(g0)] := budget[choice_word(g0)] - 1;
    if choice_op(g0) != FILL then list_credit := list_credit - 1; end;
  end;
  if g1 != 0 then
    crossbar[1].valid := true;
    crossbar[1].word := choice_word(g1);
    crossbar[1].op := choice_op(g1);
    crossbar[1].age := 0;
    crossbar[1].old := (early_waiting | close_apply) & choice_op(g1) != FILL;
    undefine crossbar[1].early;
    lock[choice_word(g1)] := true;
    budget[choice_word(g1)] := budget[choice_word(g1)] - 1;
    if choice_op(g1) != FILL then list_credit := list_credit - 1; end;
  end;
  if cf != 0 then
    confirm.valid := true;
    confirm.word := cf - 1;
    lock[cf - 1] := true;
  end;
end;
end;

-- PROPERTIES

invariant "list credits"
  list_credit + credits_held() = LIST_CREDITS;

invariant "lists are consistent when the engine rests"
  (phase = L_IDLE & !request.valid) ->
    forall l: list_id do
      list_length(l) <= WORDS
      & forall w: word_id do
          on_list(w, l) ->
            (links[w].list = l
             & (links[w].next_valid -> links[links[w].next].prev = w)
             & forall m: list_id do m = l | !on_list(w, m) end)
        end
    end;

invariant "armed words are on a list or on their way"
  (phase = L_IDLE & !request.valid) ->
    forall w: word_id do
      words[w].state = ARMED ->
        (on_any_list(w) | popped(w)
         | exists i: 0..OPS-1 do i < op_count & ops[i].word = w & !ops[i].dead end
         | (replace_valid & replace.word = w))
    end;

invariant "expiring words are off the lists"
  (phase = L_IDLE & !request.valid) ->
    forall w: word_id do
      words[w].state = EXPIRING -> (!on_any_list(w) & !popped(w))
    end;

invariant "due list copy"
  !(request.valid & request.write & request.list = DUE_LIST)
  -> due_nonempty = table[DUE_LIST].valid;

-- The head test reads the word of a node's prev and takes the node for the
-- head unless that word names it, so no word may name a head as its next.
invariant "no link word names a head"
  (phase = L_IDLE & !request.valid) ->
    forall w: word_id do
      !names_head(w)
    end;

invariant "next node copy is exact"
  copy_valid -> same_link(copy_link, links[copy_word]);
