Protocol models
===============

The ordering protocol of the sweeper is checked in two Murphi models, run
with rumur. Both are sized at the smallest configuration in which requests
for one order collide: two orders in one bank, two event lock entries and one
commit entry. ``make model`` builds and runs them (``model/model.mk``),
compiles the generated C with ``cc -O2 -mcx16 -pthread``, runs each verifier
with ``MODEL_THREADS`` threads (four by default) under a 300 s limit, and
fails on any error or timeout.
Logs are in ``build/model/``.

Message model
-------------

``model/murphi/messages.m`` has the parser and matching engine with one
channel head each, two event lanes and the commit lane with arrival ranks,
the lock table (lookup, grant, refusal and retry, credits, releases), the
bank (event FIFO, confirm FIFO, pop state operations, kills, releases), an
abstract link engine, the walker, one expiry queue with live and written
bits, the shaper, the contention window, the transmit unit and the
receiver's credit return. The actors move in any order. A message that its
receiver does not expect stops the run with an error (a confirm for a word
that is not expiring, a kill of an entry that does not name the order, an
unlink of a node on no list, a write to an entry not reserved).

Revision 2 changes no rule that this model sees. Its walker may pop any node
on a list and decides the pop as an expire pop when the order is due, which
is what a due pop of revision 2 does, and its link engine only checks that a
placement meets its node on the list that the ``linked`` bit names. The
list credit's return cycle, the head cache and the session close are in the
pipeline model, where their timing matters.

Checked:

- ownership: at most one lock entry and one granted operation per order,
  and every held entry has its operation in the bank or a release on its way;
- data: an order is ``EXPIRING`` exactly when one claim on its expiry exists
  (a live written entry, or a live write on its way with no kill behind it,
  or a granted commit that the bank has not yet written free);
- order: no expiry message for a generation whose fill, cancel or disarm has
  settled, and no grant ahead of an older waiting request for the same order;
- credits: event and list credits are conserved, the bucket never holds more
  than ``TOKEN_DEPTH`` including the reserved token, and expiry credits are
  conserved through the receiver;
- deadlock: every state with no enabled rule must be the end state (all
  queues empty, no order armed or expiring), checked with
  ``--deadlock-detection stuck``.

Rumur's ``liveness`` property (quiescence reachable from every state) was
tried and ran past the limit, so it is not part of the run. Because every
source has a finite budget, the stuck check covers the same ground except
for livelocks.

Pipeline model
--------------

``model/murphi/bank_pipeline.m`` steps one bank of revision 2 cycle by cycle
with two words. Each cycle the environment may grant up to two events (one
per lane, within the lock, the two event credits and the list credits) and
send a commit confirm for an expiring word. The bank has the crossbar register, the event FIFO, the
confirm path, the state port (event two cycles, confirm one, pop three, a
pop or confirm that has waited while two events started going ahead of one
arriving event, and a pop giving way when two events would wait behind its
write), the release path (sent in c7, registered in c8, lookups from c9),
the link queue (two credited placements and the insertion of a popped node,
which goes ahead of them), the pop FIFO and the count of open pops.

The list engine has the phases of the RTL (List engine in the
specification). A linked placement reads its node's word, or takes it from
the next node copy, and checks its list. A move then reads the word of the
node's ``prev`` and writes it back, with ``next`` changed when that word
names the node on the same list. Otherwise the node is the head. The move
sends its target's head read from the list check on, then the old list's
head write (for a head) and the target's head write, each when the request
register is free. The copy of the next linked placement's word is read in a
list check of a node read from the macro, or while a move waits for its
target's head, and every later link write to that word updates it. A pop
writes its popped word to zero when it hands the node over, or in the list
check of a linked placement that reads its own word in that cycle. The
engine also has the head request register, the registered grant and the
registered read data of the wheel, the two-entry head cache with its
replacement pointer and fill entry, data used on arrival, and the posted
last head write. Link words are concrete, so a head keeps the stale
``prev`` that the pop or move ahead of it left. A placement counts its
list credit in its finishing cycle f, and the credit reaches the lock table
through ``link_credit`` (f+1) and the crossbar register (f+2), so it can be
granted from f+3. The bank has four lists: one wheel list, its due list and
the two session lists. The due list's nonempty copy, the reservation
time-out and the drop of a due pop while a walker drain waits are as in the
specification. A wanted pop takes the next start after a placement, except
while its queue is at the high mark, when it starts only with no placement
queued. The high mark is an input chosen afresh in every cycle in which it
can decide a start. The session side has the close stamp rule (an early bit
taken at the crossbar register), the close window, the draining epoch and
the registered drain-end term with its placement and held-write parts.

The run has two start states, which add their state spaces instead of
multiplying them:

- ``ENGINE_RUN``: two time orders, so both words can share a list. Word 0
  has three grants (arm, modify or fill) and word 1 is armed once. The run
  has cascades of the wheel list, the due list, and a time queue that the
  environment may mark full in any cycle. A time order's target (the wheel
  list or the due list) is chosen when its placement reaches the head of the
  link queue.
- ``CLOSE_RUN``: word 0 a time order and word 1 a session order, two grants
  for each, up to two market closes and time orders on the wheel list only.
  After a close the environment decides when the older arms and modifies
  have left the lanes (early arms are granted until then), and the window
  ends at any time from three cycles after the close and one cycle after the
  last early write.

Checked:

- the head cache: a lookup that hits returns exactly the head that the table
  will give, counting a write held in the request register,
- the request register is never loaded over a request that has not been
  granted, nor twice in one cycle,
- a linked placement starts only for a node that is on the list that its
  word names,
- the head test: in the cycle in which the word of ``prev`` is used, the
  node is taken for the head exactly when the table (or a held write) names
  it,
- the next node copy equals the node's word in the macro whenever it is
  valid,
- at every cycle in which the engine rests with no request held, every list
  reached from the table is consistent both ways, every node is on at most
  one list and names it, no link word names the head of its list as
  ``next``, an armed word is on a list or on its way, and an expiring word
  is off the lists,
- list credits are conserved through the queue, the running placement, the
  owed count, ``link_credit`` and the crossbar register,
- the due list's nonempty copy equals the wheel's bit whenever no due write
  is held,
- a wanted pop (walker drain or due pop with room for a pop, or the session
  drain) whose queue is below its high mark sees at most one placement start
  before it, not counting a popped node's insertion while credited
  placements wait, and a walker drain waits behind a due pop's reservation
  for at most its time-out,
- every event is written by c8,
- an arm or modify of the session order is written with the epoch of the
  session in which it was accepted, and a session drain never ends while an
  order of its epoch is armed and not popped, or an early arm or modify is
  unwritten.

Size and run time
-----------------

Both models were run by ``make model`` (four threads) from an empty
``build/model/``. The whole target took 4 min 23 s, compilation included.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time (4 threads)
   * - messages
     - 2 orders, 2+1 entries, 2 event and 2 list credits, queue of 2,
       1 expiry credit, 1 token, 2 commands per order
     - 6,719,722
     - 34,741,339
     - 117 s
   * - bank_pipeline
     - 2 words, 4 lists, 2 event and 2 list credits, link queue of 2+1, 2
       open pops, 2-entry head cache, 3 and 1 grants (engine run) or 2 and 2
       (close run), 2 closes
     - 3,285,104
     - 8,685,690
     - 125 s

An earlier version of the message model with three commands per order did
not finish in five minutes (22 million states), so it was cut to two. The
pipeline model with both groups of features in one start state, with the
wheel's arbiter free to refuse a request once, with five lists and with a
cycle-counted close window did not finish in five minutes (more than 45
million states), which is why it is split and the window is counted only to
its minimum. With the RTL's link engine and two time orders, the engine run
with two grants for each word did not finish either (more than 7.3 million
states after 262 s on four threads), so word 1 of that run is only armed.
Word 0 still makes two linked placements, which is what the next node copy
needs.

What the models leave out
-------------------------

- Partial fills and trigger marks (no state change), and disarm as a separate
  notice in the message model (it takes the bank path of a full fill).
- Session orders, the close drain and the epoch bit in the message model.
  They are in the pipeline model only, for one session order.
- The slot arithmetic, ``walker_hold`` and the cycle in which the target
  compare settles after a new queue head. A placement's target list is
  chosen freely, the message model pops any node on a list, and the
  pipeline model's walker cascades its one wheel list and may also start a
  cascade of that list while it is empty if a due pop waits for a
  reservation.
- The 16-bit stamp wrap, gen checks and kills in the pipeline model, the
  second queue and the APB side.
- The other seven banks. Every head-table request of the modelled bank is
  granted at its first chance, so a posted write is held for exactly two
  cycles.
- The link macro's timing. A link word is read and written in the phase that
  uses it.
- Lists of three nodes. With two words the unlink of a node that has both
  a ``prev`` and a ``next`` never happens, and no stale ``prev`` names the
  node on another list, which is the case that the list compare in the head
  test covers. A run with an error placed at either explored all 3,285,104
  states. The testbench's moves inside lists (``rates``) cover the first.
- The time queue's writes. A reservation is granted in every cycle in which
  the environment has not marked the queue full, and a pop withdraws after
  two cycles without one (ten in the RTL).
- The exact length of the close window. The model may end it from three
  cycles after the close, earlier than the specification's nine cycles, so
  it allows more than the RTL.
- The lane 0 yield, which is a matter of progress, not of safety.
- ECO A (a fill that beats a commit inside its contention window).
- Streams of events. With two words, each lock holds its word from the grant
  to the release, so two events can never arrive in consecutive cycles just
  after a waited pop starts ahead of the first of them. The wider give-way
  of a pop (one event arriving behind one queued) is therefore never used:
  with it narrowed to two events arriving together the run explores the
  same 3,285,104 states without an error. That case rests on the cycle
  count in the plan (Pipeline and latencies). The starvation that the rule
  removes is a matter of progress and is not checked either.

Findings
--------

Each finding below is a counterexample against the rules as they stood
before it. The models carry each rule as a constant, and setting it to false
brings the trace back. The states to the error are those of a run with one
thread.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Error with the rule off
     - States to the error
   * - ``KILL_IN_WRITE_ORDER``
     - messages
     - invariant "data"
     - 28,246
   * - ``POP_CANCELS_PLACE``
     - both
     - unlink of a node that is on no list, list check of a node that is
       on no list
     - 92,272 and 402,440
   * - ``POP_PLACE_SLOT``
     - messages
     - link engine queue overflow
     - 232,309
   * - ``RESERVED_TOKEN_COUNTS``
     - messages
     - invariant "tokens and expiry credits"
     - 19,224
   * - ``POP_GIVES_WAY``
     - bank_pipeline
     - event written after its bound
     - 403,309
   * - ``CACHE_WRITE_AT_LOAD``
     - bank_pipeline
     - head cache hit with a stale head
     - 24,987
   * - ``NO_START_ON_HEAD_DATA``
     - bank_pipeline
     - request register loaded twice in one cycle
     - 12,807
   * - ``POP_CLAIM``
     - bank_pipeline
     - wanted pop passed over by a second placement
     - 47,062
   * - ``DUE_DROP_FOR_DRAIN``
     - bank_pipeline
     - walker drain held by a due pop
     - 530,460
   * - ``CLOSE_WINDOW``
     - bank_pipeline
     - session drain ended with an order of its epoch armed
     - 193
   * - ``DRAIN_END_PLACING``
     - bank_pipeline
     - session drain ended with an order of its epoch armed
     - 12,087
   * - ``DRAIN_END_HELD_WRITE``
     - bank_pipeline
     - none, the run passes
     - none (3,285,038 states, 2 threads)
   * - ``EARLY_AT_CLOSE``
     - bank_pipeline
     - arm or modify written with the epoch of another session
     - 25,912
   * - ``DRAIN_END_POPS``
     - bank_pipeline
     - session drain ended with an order of its epoch armed
     - 1,038,631
   * - ``POP_CLEARS_WORD``
     - bank_pipeline
     - invariant "no link word names a head"
     - 458,559
   * - ``CLEAR_AT_CHECK``
     - bank_pipeline
     - head test disagrees with the head table
     - 545,758
   * - ``COPY_FOLLOWS_WRITES``
     - bank_pipeline
     - invariant "next node copy is exact"
     - 817,583

Kill ahead of the live write. Order A is armed and due, and a fill for A is
in a lane. The walker pops A, and the pop's state operation writes A
expiring with entry q, but the live write of q waits for the queue's write
port. The fill is granted, reads ``EXPIRING`` and kills q, which is not yet
written, so the clear does nothing. The fill settles and A is released. The
live write of q then lands, the shaper commits q, an expiry message leaves
for a filled order, and the confirm writes ``FILLED`` over with free. This
breaks the data and order rules. Proposed rule: a bank's queue writes and
kills go to the queue in one FIFO in issue order, and the bank sends the
release only after its kill has been applied.

Stale placement after a pop. Order A is armed on a list and a modify for A
is granted. The walker pops A. The modify is written and queues its
placement with ``linked`` set. The pop's state operation runs after it,
finds A armed and not due, and queues an insert. When the link engine starts
the modify's placement, the pop's state operation has finished, so A is no
longer "popped and pending". The placement reads the stale link word and
unlinks a node that is on no list, which corrupts the neighbours it names.
Proposed rule: a pop's state operation cancels every placement of
its node still queued in the link engine, because it places the node from
the latest state word. The "popped and pending" rule stays for placements
that start before the pop's state operation.

Placements from pops have no credit. Two pops re-place their nodes while
two arms hold both list credits, so four operations meet a queue sized for
the credits. Proposed rule: the link engine queue holds the list credits plus
one, and a pop state operation that may place its node starts only while no
other pop's placement is queued.

Reserved token. The shaper reserves the bucket's only token for a commit,
the bucket refills to ``TOKEN_DEPTH`` while the commit waits, and a dead
entry at grant returns the token into a full bucket. Proposed rule: the
bucket refills only while its tokens plus the reserved token are below
``TOKEN_DEPTH``.

Fill bound. A drain pops a node in the cycle in which lane 0 and lane 1 both
grant events into the bank (c3). Nothing is queued in the bank or the
crossbar register yet, so the pop starts in c3 and holds the state port to
c5. The first event is written in c7 and the second in c9, one cycle past
the bound. The specification took the rule that a pop that has read its
word gives way when two events arrive before its write, and the pipeline
model now carries that form. The testbench covers it in ``race``.

Head cache updated at the grant. The time order is armed with an overdue
tick. Its insertion misses on the empty due list, loads its head write and
ends without waiting for the grant. The due list's nonempty copy rises with
that load, so a due pop starts in the next cycle and its lookup hits the
due list's entry. Had the entry been updated only at the grant, it would
still hold the empty head that the insertion read, and the pop would leave
the order on the list. The rule as written (a write updates its entry when
it is loaded) holds.

Start in the cycle of a miss's head data. A session arm accepted before a
close misses on the empty draining list. In the cycle in which its head data
arrive, the insertion ends and loads its head write, and the session drain
wants to start a pop. If the pop were allowed to start, its lookup would hit
the entry that the insertion's read fills only at the end of that cycle,
and its request would take the register in place of the insertion's head
write, so the node would be linked to a list whose head table never names
it. The rule as written holds. The model now stops at the second load of
the register in that cycle.

Due pop behind a stream of placements. The time order is on its due list.
An arm and a modify of the session order are written, and the modify's
placement is queued before the arm's has finished. Without the claim the
due pop, which starts only while the link queue is empty, waits for both,
and a longer stream would hold it for as long as the stream lasts. With the
claim it takes the start after the first placement. The same holds for a
walker drain and for the session drain. With the claim given to the due pop
alone, as revision 2 had it, the check fails on a session drain that waits
behind two placements (46,284 states).

Cascade behind a due pop. The time order is on its due list and the time
queue is full. A due pop starts with nothing queued in the link engine and
waits for its reservation, and the walker starts a cascade in the same bank.
A pop that waits is otherwise withdrawn only when a placement is queued, so
the cascade, which needs no reservation, would wait as long as the queue
stays full. With the drop the due pop is withdrawn after its time-out.

Close window and drain-end placements. With the window off, a session arm
granted in the close cycle is written with the new epoch and the drain ends
in the next cycle. With the placement term off, a session arm written inside
the window with the draining epoch is still queued or running in the link
engine when the window ends, and the drain ends before the node reaches the
draining list. ``late_arms`` covers both.

Held session write. With the held-write term off, no state breaks the drain
rule. The session lists are granted in the cycle of the request, and the
nonempty bit rises in the cycle after the bank sees the grant. Until then
``insert_busy`` is high and the target register still names the session
list, unless the next placement has started. A linked placement cannot
start in the cycle of a miss's head data (the link port writes the new node
then), and an insertion waits for the register, so the target changes at
the earliest in the cycle in which the bank sees the grant, and the
registered term still covers the cycle after. The case in the design review
(R2-2) therefore needs a session write that waits longer for its grant than
the wheel allows. The term stays as a margin.

Early bit taken at the bank. A close is held while the previous drain runs.
An arm of the session order accepted after the first close reaches its bank
inside that close's window, so its early bit is clear. It waits in the event
FIFO behind a modify of the time order. The window ends, the drain ends in
the next cycle, and the held close applies in the cycle after. The arm is
then written inside the new window with its early bit still clear, so it
takes the current epoch although it was accepted before the second close,
and that close never expires it. Rule: when a close applies, every event in a
bank's event FIFO or starting its state operation counts as early. The RTL
sets the early bit of every event that waits in the FIFO while no window is
open, which has the same effect, because a held close opens its window two
cycles after the previous one has ended. ``held_close`` covers it.

Session pop across two closes. The session order is on the draining list of
a close and the drain pops it. Before the pop's state operation, a modify of
the order accepted after the close is written with the new epoch, and its
placement is skipped because the node waits in the pop FIFO. The drain ends
(the list is empty and nothing is queued), the held second close applies,
and its window ends while the pop still waits for the state port behind
events. The second drain ends with nothing on its list. The pop's state
operation then finds the order armed in the other epoch and places it on the
list of the second close, after that close's drain has ended. In the model
the window lasts three cycles. With the specification's nine, the pop must
wait that long behind events at the state port, which a steady stream of
events to the bank can cause because a pop starts only while no event waits
or arrives. Rule: the drain-end term also counts every pop of the bank
whose state operation has not finished. The same gap lets a walker pop of a
dead node place a handle armed again in the close cycle onto the draining
list after the drain has ended. ``pop_across_closes`` and ``rearm_close``
cover the two.

Popped word and the head test. Word 1 is armed onto the due list ahead of
word 0, so its word names word 0 as next. A due pop takes word 1 and hands
it over, and word 0 becomes the head with word 1 still as its ``prev``. If
the pop left word 1's word in place, that word would still name the head
when the engine rests, and a move of word 0 would take it for a node behind
word 1, change word 1's ``next`` and send no head write. With the clear no
state breaks the rule.

Clear in the list check. In the same trace, the modify of word 0 starts in
the cycle in which the pop hands word 1 over and reads its own word, which
takes the link port from the clear. Had the clear been dropped there, the
move would read word 1's old word as its ``prev`` and take word 0 for a node
behind it, against the table. The clear moved to the list check, ahead of
the read of ``prev``, holds.

Copy and later writes. Word 0 is moved from the wheel list to the due list,
and while the move waits for its last head write the order's next modify is
queued and its word is read into the copy. A due pop then takes word 0 and
clears its word. A copy kept only from its read would still name the due
list, and the next linked placement of the order would start from it.
With every link write passed to the copy it stays equal to the macro's word.

Decisions
---------

These are points that the plan leaves open. The models take the choice
below, and the plan should state it.

- A commit whose entry is dead at its grant is not entered, and the lock
  table frees the commit entry that the lookup allocated in the same cycle.
- The live bit is read at the grant, and the head is removed then. The
  shaper does not drop a head while its commit is in the commit lane. If it
  did, the entry index could be reserved again and the late grant would
  remove another order's live entry.
- A rejected arm or modify returns its list credit with its event credit,
  because no list operation follows.
- Within one lookup cycle, credits and free entries are spent in lane order,
  so two grants into one bank cannot take the same credit.
- A pop's own placement is an insert, because the node is off its list.
- A session pop carries its epoch and reservation in the pop FIFO, so its
  state operation expires the order with that close also after the drain
  has ended. The drain-end check therefore accepts an order of the draining
  epoch that waits in the pop FIFO as a pop of that epoch.
- A granted head write reaches the table and the nonempty bits in the cycle
  in which the bank sees the grant, and a read samples the table in its
  grant cycle. The specification gives the read's latency but not when a
  write lands. With these times the bank's next read, granted a cycle after
  the write's grant is seen, always finds the write.
- The due pop's wait is checked only while the due list is nonempty, no
  walker drain is open in the bank and a pop can start, because the
  specification lets a walker drain and two open pops delay it further.
- The early bit of an event that reaches its bank outside a close window is
  set, because it was accepted before any close that can open a window while
  it waits. This is the rule that the early-bit finding above breaks for an
  event that reaches its bank inside a window.
- Between the grant and the confirm the order is expiring with no queue
  entry, so the data rule counts a granted commit as the claim until the
  bank writes the word free.

Arrival order, ownership, event and expiry credit conservation and deadlock
freedom held in every state explored, including a refused request that
waits against a younger commit.
