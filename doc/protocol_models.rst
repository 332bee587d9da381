Protocol models
===============

The ordering protocol of the sweeper is checked in two Murphi models, run
with rumur. Both are sized at the smallest configuration in which requests
for one order collide: two orders in one bank, two event lock entries and one
commit entry. ``make model`` builds and runs them (``model/model.mk``),
compiles the generated C with ``cc -O2 -mcx16 -pthread``, runs each verifier
with four threads under a 300 s limit, and fails on any error or timeout.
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

``model/murphi/bank_pipeline.m`` steps one bank cycle by cycle with two
words and two lists. Each cycle the environment may grant up to two events
(one per lane, within the lock, the two event credits and the list credits),
send a commit confirm for an expiring word, and start an expire drain on
list 0 or a cascade drain on list 1. The bank has the crossbar register, the
event FIFO, the confirm FIFO, the state port (event two cycles, confirm one,
pop three), the release path (sent in c7, registered in c8, lookups from
c9) and the link engine with real head table and link words. Events go ahead
of pops and confirms as the plan states.

Checked:

- the head table's nonempty bits and heads agree with the nodes;
- every linked node is on exactly one list, and ``next`` and ``prev`` agree;
- an armed word is on a list, popped, or has a placement on its way, and an
  expiring word is on no list;
- every event is written by c8 (4 cycles after the crossbar register).

Size and run time
-----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time (4 threads)
   * - messages
     - 2 orders, 2+1 entries, 2 event and 2 list credits, queue of 2,
       1 expiry credit, 1 token, 2 commands per order
     - 6,719,722
     - 135 s
   * - bank_pipeline
     - 2 words, 2 lists, 2 event and 2 list credits, 1 confirm
     - 169,625
     - 63 s

An earlier version of the message model with three commands per order did
not finish in five minutes (22 million states), so it was cut to two.

What the models leave out
-------------------------

- Partial fills and trigger marks (no state change), and disarm as a separate
  notice in the message model (it takes the bank path of a full fill).
- Session orders, the close drain and the epoch bit.
- The slot arithmetic and ``walker_hold``. A placement's target list is
  free, and any node on a list may be popped.
- The 16-bit stamp wrap, gen checks in the pipeline model, the second queue
  and the APB side.
- The link and head-table macro timing. A list operation takes one cycle.
- ECO A (a fill that beats a commit inside its contention window).

Findings
--------

Each finding below is a counterexample against the rules as written. The
models carry each proposed rule as a constant, and setting it to false
brings the trace back.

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
     - unlink of a node that is on no list
     - 92,272 and 41,613
   * - ``POP_PLACE_SLOT``
     - messages
     - link engine queue overflow
     - 232,309
   * - ``RESERVED_TOKEN_COUNTS``
     - messages
     - invariant "tokens and expiry credits"
     - 19,224
   * - ``GRANT_BLOCKS_START``
     - bank_pipeline
     - event written after its bound
     - 16,671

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
the bound. Proposed rule: a pop or confirm does not start in a cycle in which
the lock table grants an event into its bank. The alternative is to state the
bound as c9.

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
- Between the grant and the confirm the order is expiring with no queue
  entry, so the data rule counts a granted commit as the claim until the
  bank writes the word free.

Arrival order, ownership, event and expiry credit conservation and deadlock
freedom held in every state explored, including a refused request that
waits against a younger commit.
