-- LEFT OUT
-- The expiry queue (a reservation always succeeds), walker_hold and the
-- slot arithmetic (a placement's target list is chosen freely when the link
-- engine starts it), session lists, gen checks and the timing of the link
-- and head-table macros (a list operation takes one cycle). Cancel and
-- disarm take the path of a full fill.

const
  WORDS:         2;
  LISTS:         2;
  EVENT_CREDITS: 2;
  LIST_CREDITS:  2;
  FILL_BOUND:    4;      -- cycles from the crossbar register (c4) to the write (c8)

  -- Rules proposed for the specification, false gives the text as written
  GRANT_BLOCKS_START: true;
  POP_CANCELS_PLACE:  true;

  LIST_SLOTS: LIST_CREDITS + 1;

type
  word_id: 0..WORDS-1;
  list_id: 0..LISTS-1;
  age_t:   0..FILL_BOUND+1;

  op_t:    enum { ARM, MODIFY, FILL };
  state_t: enum { FREE, ARMED, CLOSED, EXPIRING };
  port_t:  enum { IDLE, EVENT, POP };

  event_t: record
    valid: boolean;
    word:  word_id;
    op:    op_t;
    age:   age_t;        -- cycles since the grant
  end;

  word_t: record
    state:  state_t;
    linked: boolean;
  end;

  link_t: record
    prev:       word_id;
    next:       word_id;
    next_valid: boolean;
    list:       list_id;
  end;

  listop_t: record
    word:   word_id;
    linked: boolean;
    credit: boolean;
    stale:  boolean;
  end;

  -- grant choices: none, or one word and operation for each lane
  choice_t: 0..WORDS*3;

var
  -- PIPELINE
  crossbar:    array[0..1] of event_t;
  fifo:        array[0..EVENT_CREDITS-1] of event_t;
  confirm:     record valid: boolean; word: word_id; end;
  port:        port_t;
  port_stage:  0..2;
  port_event:  event_t;
  port_word:   word_id;
  release_stage: array[word_id] of 0..2;   -- 1 after the write, 2 after the release is sent
  release_op:  array[word_id] of listop_t;
  list_credit: 0..LIST_CREDITS;

  -- LINK ENGINE
  listops:     array[0..LIST_SLOTS-1] of listop_t;
  listop_count: 0..LIST_SLOTS;
  popped:      array[word_id] of boolean;
  links:       array[word_id] of link_t;
  head:        array[list_id] of word_id;
  nonempty:    array[list_id] of boolean;

  -- WALKER
  draining:    boolean;
  drain_list:  list_id;
  expire_drain: boolean;

  -- BOOK
  words:       array[word_id] of word_t;
  member:      array[word_id] of record on: boolean; list: list_id; end;
  lock:        array[word_id] of boolean;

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
  if port = EVENT then n := n + 1; end;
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

procedure push_listop(w: word_id; linked: boolean; credit: boolean);
begin
  if listop_count = LIST_SLOTS then error "link engine queue overflow"; end;
  listops[listop_count].word := w;
  listops[listop_count].linked := linked;
  listops[listop_count].credit := credit;
  listops[listop_count].stale := false;
  listop_count := listop_count + 1;
end;

procedure pop_listop();
begin
  for i: 0..LIST_SLOTS-2 do
    listops[i] := listops[i+1];
  end;
  undefine listops[LIST_SLOTS-1];
  listop_count := listop_count - 1;
end;

procedure insert(w: word_id; l: list_id);
begin
  if member[w].on then error "insert of a node that is on a list"; end;
  undefine links[w];
  links[w].list := l;
  links[w].next_valid := nonempty[l];
  if nonempty[l] then
    links[w].next := head[l];
    links[head[l]].prev := w;
  end;
  head[l] := w;
  nonempty[l] := true;
  member[w].on := true;
  member[w].list := l;
end;

procedure unlink(w: word_id);
var l: list_id;
begin
  if !member[w].on then error "unlink of a node that is on no list"; end;
  l := links[w].list;
  if nonempty[l] & head[l] = w then
    if links[w].next_valid then
      head[l] := links[w].next;
    else
      nonempty[l] := false;
      undefine head[l];
    end;
  else
    links[links[w].prev].next_valid := links[w].next_valid;
    if links[w].next_valid then
      links[links[w].prev].next := links[w].next;
      links[links[w].next].prev := links[w].prev;
    else
      undefine links[links[w].prev].next;
    end;
  end;
  undefine links[w];
  undefine member[w].list;
  member[w].on := false;
end;

function on_list(w: word_id; l: list_id): boolean;
var n: word_id; found: boolean; steps: 0..WORDS;
begin
  if !nonempty[l] then return false; end;
  n := head[l];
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
var n: word_id; count: 0..WORDS+1;
begin
  if !nonempty[l] then return 0; end;
  n := head[l];
  count := 1;
  while links[n].next_valid & count <= WORDS do
    n := links[n].next;
    count := count + 1;
  end;
  return count;
end;

-- START

startstate
begin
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
  port := IDLE;
  port_stage := 0;
  undefine port_event;
  undefine port_word;
  list_credit := LIST_CREDITS;
  undefine listops;
  listop_count := 0;
  undefine links;
  undefine head;
  for l: list_id do nonempty[l] := false; end;
  draining := false;
  undefine drain_list;
  undefine expire_drain;
  for w: word_id do
    release_stage[w] := 0;
    undefine release_op[w];
    popped[w] := false;
    words[w].state := FREE;
    words[w].linked := false;
    member[w].on := false;
    undefine member[w].list;
    lock[w] := false;
  end;
end;

-- CYCLE

ruleset g0: choice_t; g1: choice_t; cf: 0..WORDS; drain: 0..LISTS;
        target: list_id; due: boolean; link_pops: boolean do
rule "cycle"
  -- grants obey the lock, credits and lane order
  (g1 = 0 | (g0 != 0 & choice_word(g0) != choice_word(g1)))
  & (g0 = 0 | !lock[choice_word(g0)])
  & (g1 = 0 | !lock[choice_word(g1)])
  & events_held() + (g0 != 0 ? 1 : 0) + (g1 != 0 ? 1 : 0) <= EVENT_CREDITS
  & list_credit >= (g0 != 0 & choice_op(g0) != FILL ? 1 : 0)
                   + (g1 != 0 & choice_op(g1) != FILL ? 1 : 0)
  -- a confirm comes for an expiring word whose lock is free
  & (cf = 0 | (!confirm.valid & !lock[cf-1] & words[cf-1].state = EXPIRING
               & (g0 = 0 | choice_word(g0) != cf-1)
               & (g1 = 0 | choice_word(g1) != cf-1)))
  & (drain = 0 | (!draining & nonempty[drain-1]))
  & (link_pops -> (draining & nonempty[drain_list]))
==>
var
  start: boolean;
  granting: boolean;
  op: listop_t;
  w: word_id;
  n: 0..EVENT_CREDITS;
  release_now: array[word_id] of boolean;
begin
  granting := g0 != 0 | g1 != 0;

  -- RELEASE SENT AND LIST OPERATION QUEUED (c7)
  for v: word_id do
    release_now[v] := false;
    if release_stage[v] = 1 then
      if !isundefined(release_op[v].word) then
        push_listop(release_op[v].word, release_op[v].linked, true);
        undefine release_op[v];
      end;
      release_stage[v] := 2;
      release_now[v] := true;
    end;
  end;

  -- STATE PORT
  -- The port takes a new operation only in a cycle that it starts idle.
  start := port = IDLE;
  if port != IDLE then
    port_stage := port_stage + 1;
  end;

  if port = EVENT & port_stage = 1 then
    -- write at the end of the second cycle
    w := port_event.word;
    if port_event.age > FILL_BOUND then
      error "event written after its bound";
    end;
    switch port_event.op
    case ARM:
      if words[w].state = ARMED | words[w].state = EXPIRING then
        list_credit := list_credit + 1;
      else
        release_op[w].word := w;
        release_op[w].linked := words[w].linked;
        release_op[w].credit := true;
        release_op[w].stale := false;
        words[w].state := ARMED;
        words[w].linked := true;
      end;
    case MODIFY:
      if words[w].state = ARMED | words[w].state = EXPIRING then
        release_op[w].word := w;
        release_op[w].linked := words[w].linked;
        release_op[w].credit := true;
        release_op[w].stale := false;
        words[w].state := ARMED;
        words[w].linked := true;
      else
        list_credit := list_credit + 1;
      end;
    case FILL:
      if words[w].state = ARMED | words[w].state = EXPIRING then
        words[w].state := CLOSED;
      end;
    end;
    release_stage[w] := 1;
    port := IDLE;
    undefine port_event;
    port_stage := 0;
  elsif port = POP & port_stage = 2 then
    w := port_word;
    if POP_CANCELS_PLACE then
      for i: 0..LIST_SLOTS-1 do
        if i < listop_count then
          if listops[i].word = w then listops[i].stale := true; end;
        end;
      end;
    end;
    if words[w].state = ARMED & due & expire_drain then
      words[w].state := EXPIRING;
      words[w].linked := false;
    elsif words[w].state = ARMED then
      push_listop(w, false, false);
    else
      words[w].linked := false;
    end;
    popped[w] := false;
    port := IDLE;
    undefine port_word;
    port_stage := 0;
  end;

  -- LINK ENGINE
  if link_pops then
    w := head[drain_list];
    if links[w].next_valid then
      head[drain_list] := links[w].next;
    else
      nonempty[drain_list] := false;
      undefine head[drain_list];
    end;
    undefine member[w].list;
    member[w].on := false;
    popped[w] := true;
  elsif listop_count > 0 then
    op := listops[0];
    pop_listop();
    w := op.word;
    if op.stale | popped[w] then
      -- left alone: the pop's state operation places the node
    elsif !op.linked then
      insert(w, target);
    elsif links[w].list != target then
      unlink(w);
      insert(w, target);
    end;
    if op.credit then list_credit := list_credit + 1; end;
  end;

  -- WALKER
  if drain != 0 then
    draining := true;
    drain_list := drain - 1;
    expire_drain := drain = 1;
  elsif draining & !nonempty[drain_list] & !link_pops
        & (forall v: word_id do !popped[v] end) then
    draining := false;
    undefine drain_list;
    undefine expire_drain;
  end;

  -- START OF THE NEXT STATE OPERATION
  -- Events go first. A pop or confirm waits while an event is in the FIFO or
  -- the crossbar register.
  if start & fifo[0].valid then
    port := EVENT;
    port_event := fifo[0];
    for i: 0..EVENT_CREDITS-2 do
      fifo[i] := fifo[i+1];
    end;
    undefine fifo[EVENT_CREDITS-1];
    fifo[EVENT_CREDITS-1].valid := false;
    port_stage := 0;
  elsif start & !crossbar[0].valid & !crossbar[1].valid
        & !(GRANT_BLOCKS_START & granting) then
    if confirm.valid then
      -- one cycle, written as it starts
      w := confirm.word;
      if words[w].state != EXPIRING then error "confirm for a word that is not expiring"; end;
      words[w].state := FREE;
      words[w].linked := false;
      release_stage[w] := 1;
      undefine confirm;
      confirm.valid := false;
    else
      for v: word_id do
        if port = IDLE & popped[v] then
          port := POP;
          port_word := v;
          port_stage := 0;
        end;
      end;
    end;
  end;

  -- Ages count cycles since the grant for the fill bound.
  if port = EVENT then
    if port_event.age <= FILL_BOUND then port_event.age := port_event.age + 1; end;
  end;
  for i: 0..EVENT_CREDITS-1 do
    if fifo[i].valid then
      if fifo[i].age <= FILL_BOUND then fifo[i].age := fifo[i].age + 1; end;
    end;
  end;

  -- CROSSBAR TO FIFO
  for i: 0..1 do
    if crossbar[i].valid then
      n := fifo_count();
      fifo[n] := crossbar[i];
      fifo[n].age := crossbar[i].age + 1;
      undefine crossbar[i];
      crossbar[i].valid := false;
    end;
  end;

  -- LOCK RELEASES
  -- The entry is registered free at the end of c8 and can be granted in c9.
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
    lock[choice_word(g0)] := true;
    if choice_op(g0) != FILL then list_credit := list_credit - 1; end;
  end;
  if g1 != 0 then
    crossbar[1].valid := true;
    crossbar[1].word := choice_word(g1);
    crossbar[1].op := choice_op(g1);
    crossbar[1].age := 0;
    lock[choice_word(g1)] := true;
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

invariant "head table agrees with the nodes"
  forall l: list_id do
    nonempty[l] -> (member[head[l]].on & member[head[l]].list = l)
  end;

invariant "every linked node is on exactly one list"
  forall w: word_id do
    forall l: list_id do
      on_list(w, l) = (member[w].on & member[w].list = l)
    end
  end;

invariant "lists are consistent both ways"
  forall l: list_id do
    list_length(l) <= WORDS
    & (nonempty[l] -> forall w: word_id do
         (on_list(w, l) & links[w].next_valid) ->
           (links[links[w].next].prev = w & links[w].list = l)
       end)
  end;

invariant "armed words are on a list or on their way"
  forall w: word_id do
    words[w].state = ARMED ->
      (member[w].on | popped[w] | (port = POP & port_word = w)
       | !isundefined(release_op[w].word)
       | exists i: 0..LIST_SLOTS-1 do
           i < listop_count & listops[i].word = w & !listops[i].stale
         end)
  end;

invariant "expiring words are off the lists"
  forall w: word_id do
    words[w].state = EXPIRING -> (!member[w].on & !popped[w])
  end;
