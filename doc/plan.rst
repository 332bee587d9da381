Bletilla-GTS specification
==========================

Bletilla-GTS keeps up to 2,048 armed contingent orders of one order-entry
partition and expires them on time. The parser arms, modifies and cancels
orders, the matching engine fills and triggers them, and a three-level timing
wheel sweeps them. An expiry leaves on a credit-based channel to the matching
pipeline once a token-bucket shaper lets it go. The block is one flat level,
``bletilla_gts``, in ASAP7 at 800 MHz (1.25 ns) with 22 SRAM macros.

The port formats, registers and the outcome of every collision are in the
interface specification (``doc/interface.rst``). This document gives the units,
their protocols and the numbers that the RTL and the testbench must agree on.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``gts_ingress`` (4)
     - skid buffer, field decode and checks, arrival stamp; one repeater
       register on the fill and trigger channels
   * - Lanes
     - ``gts_lane_arbiter``
     - two event lanes, oldest channel head first
   * - Lock table
     - ``gts_lock_table``
     - ``LOCK_DEPTH`` event entries, ``COMMIT_DEPTH`` commit entries, three
       lookups and grants a cycle, bank credits, eight releases a cycle
   * - Crossbar
     - ``gts_crossbar``
     - granted operations to the banks, releases and credits back
   * - Bank
     - ``gts_bank`` (8)
     - state pipeline, link engine, one state macro, one link macro
   * - Wheel
     - ``gts_wheel``
     - four head-table macros, nonempty bitmaps, session heads, walker,
       find-first-set, cascade
   * - Expiry queue
     - ``gts_expiry_queue`` (2)
     - time queue and session-close queue, one 32x46 macro each with live,
       written, trigger and upper tick bits in flops
   * - Shaper
     - ``gts_shaper``
     - market state register, token bucket, halt stop, queue choice, commit
       requests
   * - Transmit
     - ``gts_expiry_tx``
     - credit counter, sequence number, output register
   * - Time
     - ``gts_time``
     - time count register, tick, slot number, arrival stamp counter
   * - Registers
     - ``gts_apb_regs``, ``gts_config_sync``, ``gts_counters``
     - APB registers on ``pclk``, handshake crossings, status counters
   * - Wrappers
     - ``gts_sram_sp``, ``gts_sram_2p``, ``gts_clock_gate``, ``gts_sync``,
       ``gts_reset_sync``
     - kit macros, clock gate, synchronizer, reset synchronizer

Parameters: ``LOCK_DEPTH`` (event entries, 24 to 48, default 32) and
``COMMIT_DEPTH`` (commit entries, default 6). Bank credits are fixed at two
events and four list operations for each bank.

Orders, handles and words
-------------------------

A handle is 11 bits. Bits [2:0] select the bank and bits [10:3] the word in
that bank. Times are 48-bit ticks: the tick is ``tc_time[47:0]``. Ticks are
compared by the sign of their 48-bit difference, so a wrap of the count is
harmless while two compared ticks lie within 2^47 of each other.

State word (64 bits, ``state_word_t``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - epoch
     - session epoch at arm (session orders)
   * - 62:60
     - gen
     - generation given by the parser at arm
   * - 59
     - qid
     - queue of a pending expiry (0 time, 1 session close)
   * - 58:54
     - qidx
     - queue index of a pending expiry
   * - 53
     - linked
     - the node is on a list, or an operation to place it is queued
   * - 52
     - trig
     - the order was marked by a trigger
   * - 51
     - session
     - session expiry (1) or time expiry (0)
   * - 50:48
     - state
     - 0 free, 1 armed, 2 filled, 3 cancelled, 4 triggered, 5 expiring
   * - 47:0
     - tick
     - expiry tick

Link word (32 bits, ``link_word_t``): ``prev`` [7:0], ``next`` [15:8],
``next_valid`` [16], ``list`` [26:17] and zero in [31:27]. A list id is
``{level[1:0], slot[7:0]}``: level 0, 1 and 2 are the wheel levels and level 3
is a session list whose slot bit 0 is the epoch. ``prev`` is meaningful only
when the node is not the head of its list. Whether a node is the head is read
from the head table.

Every bank keeps its own lists: 256 level 0 slots, 64 level 1 slots, 64 level
2 slots and two session lists (epochs 0 and 1). Lists are entered and left at
the head, so no tails are kept.

Pipeline and latencies
----------------------

Cycles count from the cycle c0 in which a fill is accepted at its port
(``valid`` and ``ready`` high at the clock edge that ends c0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - c1
     - ingress register at the east edge, decode
   * - c2
     - repeater register; the event is a channel head and a lane is chosen
   * - c3
     - lane register; lock lookup and grant
   * - c4
     - crossbar register at the bank
   * - c5
     - state read issued
   * - c6
     - read data; new state word written at the end of the cycle
   * - c7
     - release sent from the bank, list operation queued
   * - c8
     - release registered at the lock table; the entry is free for lookups
       from c9

Parser events have no repeater register, so each stage is one cycle earlier.

A bank runs one state operation at a time. An event takes two cycles of the
state port (read, then write), a commit confirm one (write) and a pop three
(read, decide, write). Events go ahead of confirms and pops: a pop or confirm
starts only when no event is queued in the bank or in the crossbar register.
The lock table grants an event to a bank only while the bank holds fewer than
two events (event credits), so a granted event waits behind at most one other
event. A fill is therefore written by the end of c8 at the latest, and has
settled within 8 cycles of its acceptance whenever no other request holds its
order's lock.

Lock table and ordering
-----------------------

- Three lookups a cycle: lane 0, lane 1 and the commit lane. Each compares its
  handle with every valid entry. A miss is granted and allocates a free entry
  of its kind in the same cycle. A hit is refused, and the request retries in
  the next cycle from the same lane register.
- Arrival order. Every event carries the cycle of its acceptance as a 16-bit
  stamp, and a commit the cycle in which the shaper issued it. A request is also
  refused while an older request for the same handle waits in another lane or
  at the head of any channel. Among requests for one handle in one cycle the
  oldest wins, and lane 0 wins a tie with lane 1, which wins a tie with the
  commit lane.
- Credits. An event is granted into bank b only if the bank has an event
  credit. Arm and modify also need a list credit of that bank. Credits return
  through the crossbar when the bank finishes the state operation (event
  credit) and the list operation (list credit).
- Releases. Each bank releases at most one entry a cycle, by index. Event
  entries are indices 0 to ``LOCK_DEPTH``-1 and commit entries follow.
- Commits. A granted commit whose queue entry is live is confirmed two cycles
  after its grant (the contention window, lookup cycle k to k+2). At the
  confirm the lock table sends the expiry message to the transmit unit and the
  confirm to the bank, which writes the state word free. The bank releases the
  entry after the write. A granted commit whose entry is dead is not entered:
  the shaper returns its token and credit and drops the queue head.
- The table records its highest occupancy of event entries since reset
  (``LOCK_PEAK``).

Bank operations
---------------

State operations, on the order's state word. ``gen`` must equal the word's
generation for every command but arm, else the command is rejected (counted,
no change).

.. list-table::
   :header-rows: 1

   * - Command
     - Armed
     - Expiring
     - Free, filled, cancelled, triggered
   * - arm
     - rejected
     - rejected
     - armed with the new tick, kind, gen and epoch; place the node
   * - modify
     - new tick and kind; place the node
     - kill the queued expiry, armed with the new tick; place the node
     - rejected
   * - cancel
     - cancelled
     - kill, cancelled
     - rejected
   * - fill, full
     - filled
     - kill, filled
     - rejected
   * - fill, partial
     - no change
     - no change
     - rejected
   * - trigger, disarm
     - triggered
     - kill, triggered
     - rejected
   * - trigger, mark
     - trig set
     - no change
     - rejected

A fill whose match time is later than the order's tick is counted
(``LATE_FILLS``) whatever its other outcome. A kill clears the live bit of the
queue entry at ``{qid, qidx}`` before the lock is released.

Placing a node (arm and modify). The list operation carries the word, its
tick, kind and epoch, and whether the node was linked. The link engine works
out the target list from the walker's position when it starts the operation.
A node that was not linked is inserted. A linked node whose link word names
another list is unlinked and inserted into the target; one already on the
target list stays. A node that has been popped and waits for its pop's state
operation is left alone, because that operation places it from the latest
state word.

Target list of a time order with slot number ``s = tick >> SLOT_SHIFT``,
against the walker's slot ``W``:

- ``s <= W``: level 0 slot ``W mod 256`` (due at the walker's slot).
- ``s >> 8 == W >> 8``: level 0 slot ``s mod 256``.
- ``(s >> 8) - (W >> 8) < 64``: level 1 slot ``(s >> 8) mod 64``.
- ``(s >> 14) - (W >> 14) < 64``: level 2 slot ``(s >> 14) mod 64``.
- otherwise level 2 slot ``((W >> 14) + 63) mod 64``, placed again when that
  slot cascades.

A session order goes to the session list of its epoch.

List operations, on the link macro and the head table:

.. list-table::
   :header-rows: 1

   * - Operation
     - Head table
     - Link accesses
   * - insert at head
     - read, write
     - write new node; read and write the old head's ``prev``
   * - pop head
     - read, write
     - read the head's link word
   * - unlink
     - read, and write if the node is the head
     - read the node; read and write ``prev``'s ``next``; read and write
       ``next``'s ``prev``

Pop state operation. A popped node's state word is read and:

- armed time order popped by an expire drain, tick at or before the present
  tick: state expiring with the reserved queue index, unlinked, and the queue
  entry written live;
- armed session order of the draining epoch popped from a draining session
  list: expiring in the session queue, with the close tick;
- any other armed order: placed again by the rule above;
- any other state: unlinked, queue entry (if reserved) written dead.

Timing wheel and walker
-----------------------

Level 0 has 256 slots of ``2^SLOT_SHIFT`` ticks, level 1 64 slots of 256 level
0 slots, and level 2 64 slots of 64 level 1 slots. ``SLOT_SHIFT`` is an APB
register (default 10).

The walker's slot ``W`` is the level 0 slot that it is processing or waiting
for. A slot is processed once ``now_slot > W``:

1. For each bank whose nonempty bit of level 0 slot ``W mod 256`` is set, the
   walker starts an expire drain. A bank drains by popping the head until the
   list is empty, reserving a time-queue entry before each pop, and reports
   done once every popped node's state operation has finished.
2. Once every bank is done, the walker raises ``walker_hold``. Banks start no
   new placement while it is high, and the walker waits for every bank's
   ``insert_busy`` to fall. If slot ``W`` is nonempty again it returns to 1.
3. Otherwise it moves ``W`` to the next nonempty level 0 slot of the same
   level 1 period found by a two-stage find-first-set, but not past
   ``now_slot``. With no nonempty slot left in the period it moves to the
   start of the next period. It then drops ``walker_hold``.
4. On entering a new period the walker cascades before it processes slot 0:
   at a level 2 boundary level 2 slot ``(W >> 14) mod 64`` first, then level 1
   slot ``(W >> 8) mod 64``. A cascade drain pops every node of that list in
   each bank and places it again by the rule above; it completes under the
   same hold as step 2.

Session close. A move of ``me_mkt_state`` from any other state to closed
records the present tick as the close tick, makes the current epoch the
draining epoch and flips the current epoch. Orders armed afterwards use the
new epoch, so they cannot be expired by the earlier close. While draining,
every bank pops its session list of the draining epoch whenever it has no
other list work and a session-queue entry can be reserved. The drain never
stalls the wheel. It ends when every bank's draining list is empty. A close
that arrives while a drain runs is held until the drain ends.

Expiry path
-----------

- Each bank reserves a queue entry before an expiring pop. A queue grants one
  reservation a cycle, in round-robin order, while fewer than 32 entries are
  reserved or held. The bank later writes the entry, live or dead. The queue
  takes one write a cycle.
- A queue entry holds handle, gen and tick[31:0] in the macro, and tick[47:32],
  the trigger mark, a live bit and a written bit in flops.
- The shaper drops dead written heads at once. For a live head it needs a token
  and a credit, reserves both, and presents the head as a commit. At its grant
  the head is removed from its queue.
- Token bucket: the bucket holds tokens in 1/256 units, gains ``TOKEN_RATE``
  each cycle up to ``TOKEN_DEPTH`` tokens, and a commit takes one token. The
  shaper issues nothing while ``CTRL.RUN`` is clear or the market state reads
  halt.
- The time queue goes first when both heads are ready.
- The transmit unit sends the message in the cycle after the confirm, numbers
  expiries in the order they leave, and counts credits. The credit count is
  ``EXP_CREDITS`` (8) after ``rst_n`` and counts returned credits from the
  next cycle on. The receiver must be reset by the same ``rst_n``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage synchronizer, so
it must be held for at least two cycles of its own clock. Every other flop has
a synchronous reset or none.

After ``rst_n`` is released every bank writes all 256 state words to free
(256 cycles) and the core asks the APB side for a full configuration reload.
Ready stays low at every port until both are done.

After ``presetn`` alone the APB registers return to their reset values and the
APB side sends them to the core, so the core's configuration always equals the
APB registers once the transfer completes. The book, the queues and the
counters are left as they are.

Configuration and status crossing
---------------------------------

Configuration crosses from ``pclk`` to ``clk`` as one word, held stable from the
request until the acknowledge. A request follows every configuration write and
every reload request from the core. Status (counters, peak occupancy, flags)
crosses back the same way, continuously.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - everything but the APB registers
   * - ``pclk``
     - 10 ns
     - APB registers, asynchronous to ``clk``

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, with
``scan_en`` and ``test_mode`` at 1.
