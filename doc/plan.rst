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
     - two event lanes, oldest channel head first, same-order hold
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
     - four head-table macros, nonempty bitmaps, session and due-list heads,
       walker, find-first-set, cascade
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
harmless while two compared ticks lie within 2^47 of each other. Slot numbers
(``tick >> SLOT_SHIFT``) wrap at 2^(48-SLOT_SHIFT) and are compared by the
sign of their difference in that width, which keeps the same rule for them.
The RTL holds a slot number with bit 47 of the tick left in place and only
the bits below it shifted, so the sign of the 48-bit difference of two slot
numbers is that sign. Every sum on a held slot number carries from its top bit
into bit 47, because the bits between them are set for the add and cleared
after it (the walker's next level 1 period and each bank's level 2 limit).
The level 1 test needs only the low 20 bits, which hold true slot bits for
every ``SLOT_SHIFT`` up to 27.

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
``{level[1:0], slot[7:0]}``: level 0, 1 and 2 are the wheel levels. Level 3
holds the bank's session lists (slots 0 and 1, slot bit 0 is the epoch) and
its due list (slot 2). An insertion writes the new head's ``prev`` as the
node itself, and a pop writes the popped word to zero. A node is the head of
its list exactly when the word of its ``prev`` node does not name it as
``next`` on the same list, so an unlink reads no head table to find out.

Every bank keeps its own lists: 256 level 0 slots, 64 level 1 slots, 64 level
2 slots, two session lists (epochs 0 and 1) and one due list. Lists are
entered and left at the head, so no tails are kept.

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
Fills granted into one bank as each event credit comes back keep an event
queued or arriving in every cycle, so a pop or confirm that has waited while
two events started also starts with one event in the crossbar register
(design review, R3V-4). That event then starts in c7 and is written by c8.
A pop that has read its word gives way when two events would wait behind its
write, two arriving together or one arriving behind one queued (it is read
again later), because it would otherwise push the second of them to c9. A
single arriving event waits one cycle for the pop's write and is still
written by c8. A pop or confirm therefore waits behind at most two events,
or two more after it has given way. A pop that waits for a queue reservation
while a placement is queued is abandoned before any write and tried again
later, so a full queue (a halt, or ``CTRL.RUN`` clear) never stops arms and
modifies.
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
  the next cycle from the same lane register. The lanes' compares with the
  event and commit entries are made one cycle ahead, against the entries as
  that cycle's grants and releases leave them, and kept as one hit bit per
  lane and entry. Every channel head is compared while the lane arbiter
  picks the next heads, and the picks only select the results. The grant
  then needs only the OR of those bits. The commit lane compares in its own
  cycle. What the grant needs of the two lane events alone is registered
  with the lanes in the same way: each lane's bank (one-hot) and whether it
  needs a list credit, and whether the two lanes hold one handle or one
  bank and which of them is older.
- Arrival order. Every event carries the cycle of its acceptance as a 16-bit
  stamp, and a commit the cycle in which the shaper issued it. Events rank by
  stamp and, among equal stamps, by channel: ``prs0``, ``prs1``, fill,
  trigger. Each lane holds its event's channel for this, so the rank does not
  depend on the lane. The lane arbiter holds a head back while a request for
  the same handle that ranks before it waits in another channel, at the head,
  in the skid entry or in the port register. A lane is refused while the
  other lane holds a request for the same handle that ranks before it, and
  while the commit lane holds an older commit for its handle. That test
  compares the lane's handle and stamp with the commit lane's in the grant
  cycle, because the registered hit bits cannot see an entry that the commit
  takes in the same cycle. The commit lane is refused while an older request
  for the same handle waits in a lane or in a channel (head, skid entry or
  port register). A request in a lane or at a channel head also wins a tie
  with the commit. The entries
  behind a head are matched by handle under the head's age bit, so they can
  hold the commit while their head is not younger than it.
- Credits. An event is granted into bank b only if the bank has an event
  credit. Arm and modify also need a list credit of that bank. Credits return
  through the crossbar when the bank issues the event's state read (event
  credit) and when it finishes the list operation (list credit). A credit is
  therefore free for a new grant five cycles after the grant that took it,
  and a granted event still waits behind at most one event that has not
  started. Lane 0 gives way when both lanes hold events for one bank, lane
  1 holds the older one, and the bank's credits let lane 1 be granted alone
  but not both. Without this rule lane 0 would take every credit that the
  bank returns, and a stream of events through lane 0 could hold the older
  event in lane 1 back for as long as the stream lasts (design review,
  EB-3).
- Releases. Each bank releases at most one entry a cycle, by index. Event
  entries are indices 0 to ``LOCK_DEPTH``-1 and commit entries follow.
- Commits. A granted commit whose queue entry is live is confirmed two cycles
  after its grant (the contention window, lookup cycle k to k+2). At the
  confirm the lock table sends the expiry message to the transmit unit and the
  confirm to the bank, which writes the state word free. The bank releases the
  entry after the write. A granted commit whose entry is dead is not entered:
  the shaper returns its token and credit and drops the queue head. The live
  bit is read at the grant, in the cycle in which the head leaves its queue.
  Between grant and release the granted commit, not the queue, holds the
  order's claim to expire.
- Two grants of one cycle spend credits and free entries in lane order, so they
  never take the same credit or entry.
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
     - new tick and kind (a session kind takes the current epoch), and the
       trigger mark stays; place the node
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
(``LATE_FILLS``), and a fill that is rejected is not counted. A session
order is compared with the tick of its arm or modify, not the close tick. A kill clears the live bit of the
queue entry at ``{qid, qidx}`` before the lock is released. A bank's queue
write and its kills reach the queue in order: a kill of an entry whose write
still waits in the bank's push register clears the live bit there, and a kill
and a write of one index in the same cycle leave the entry dead. A rejected arm
or modify returns its list credit too (list credit, below), and so does a
modify of a linked order whose target list is the list that the order is on.
The state pipeline knows three such cases without reading the link word:

- a time order kept in its level 0 slot;
- a time order kept in its level 1 slot (period) while that period lies after
  the period of the time count, as the bank saw the count in the cycle before
  the state write, and no placement of the word waits in the bank's link
  queue. The walker's slot never passes ``now_slot``, so the order was placed
  against a walker slot of an earlier period, and its node is on a level 1
  or level 2 list, which cascades before the period starts;
- a session order kept as a session order of its epoch.

Such a modify changes no list, so the state pipeline queues no placement for
it and the credit goes back in the cycle of its state write. The node stays
on its list, where a pop or a cascade finds it and places it from the new
word as it would place an unmodified order. The walker enters the period
only after the bank has seen the count in it, a cascade pop reaches the
state macro cycles after that, and a placement starts only once the walker's
hold has been low for three cycles, so no pop or placement can have put the
node on a level 0 list by its old tick before that write. A queued placement would insert the node
by the slot that it was queued with, which is why the second case needs none.
Had such a modify waited for the list engine, the walker's hold at each slot
change would keep every bank's credits taken and stall both lanes.

Placing a node (arm and modify). The list operation carries the word, its
tick, kind and epoch, and whether the node was linked. The link engine works
out the target list from the walker's position when it starts the operation.
A node that was not linked is inserted. A linked node whose link word names
another list is unlinked and inserted into the target; one already on the
target list stays. A node that has been popped is left alone until its pop's
state operation and any insertion that it queued have finished, because that
operation places it from the latest state word. The link engine's queue holds
the four credited placements and one insertion of a popped node, so a pop that
may place its node starts only while no other pop's insertion is queued. That
insertion goes ahead of the queued placements, because the next pop's state
operation waits for it (design review, R3V-3). Each word's placements keep
their order, since one queued before the pop is superseded and one queued
after it waits behind the insertion.

Target list of a time order with slot number ``s = tick >> SLOT_SHIFT``,
against the walker's slot ``W``, both compared and subtracted in
``48 - SLOT_SHIFT`` bits (Orders, handles and words):

- ``s < W``: the bank's due list. The walker's slot never passes
  ``now_slot``, so the order's slot has ended and expiring it is never early.
- ``s == W``: level 0 slot ``W mod 256``.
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
     - read the head's link word; write it to zero
   * - unlink
     - write if the node is the head
     - read the node; read ``prev`` and write it back, with ``next``
       changed unless the node is the head; read and write ``next``'s
       ``prev`` unless the node is the head

List engine. Each bank's link engine runs one list operation at a time on
the link port, in the order of its queue, so the hazard rules above hold
between operations. The one access of a later operation that runs early is
the read of the next linked placement's word (next node copy, below). Most of
an operation used to be the head-table round trip of three cycles (request
register, registered grant, registered data), while the link port worked for
less than two cycles of an insert and one of a pop. These rules shorten it:

- Head cache. The engine keeps the last two heads that it read or wrote,
  each with its list id and nonempty bit. The bank is the only writer of
  its own heads, and its reads and writes leave one at a time through its
  request register, so the copy stays exact. A write updates its entry when
  it is loaded into the request register, and a read when its data arrive.
  A read that hits is not sent, and an insertion whose target hits loads its
  head write at once. A miss replaces the entry that was not used last.
  Reset clears the cache.
- Data on arrival. On a miss the head-table data are used in the cycle in
  which they arrive: an insertion writes its new node's link word, a pop
  reads the head's link word, and a move whose unlink is done writes its
  node's new word.
- Move requests. A move sends the read of its target's head from its list
  check on, as soon as the request register is free. It then sends the head
  write of its old list, when the node was the head, and the head write of
  its target, each when the register is free. The unlink works on the link
  port meanwhile, so the target's head has usually arrived when the node's
  new word is written.
- Next node copy. The list check of a node read from the macro leaves the
  link port idle, and so does a move that waits for its target's head. In
  such a cycle the engine reads the word of the next queued linked placement
  into a copy, and updates the copy with every later link write to that
  word, so the copy stays exact. That placement then starts without a read,
  in the last link write of the operation before, and reads ``prev`` in its
  list check. A move of a node inside its list needs eight link accesses,
  so at one move every eight cycles a bank has no other cycle for that read.
- Posted last write. A pop, an insertion or a move ends in the cycle in
  which its last head write is loaded into the request register, and does
  not wait for the grant. A pop hands its node to the state pipeline in that
  cycle. A linked placement held in the copy starts in that cycle too, since
  it needs neither port nor the request register in its first cycle. An
  operation that needs the request register starts only once the register
  is free, and never in the cycle in which a miss's head data arrive for an
  insertion, which would load the register over that insertion's head write.

A pop writes the popped word to zero in the cycle in which it hands the node
over, because the node that it leaves at the head still names it as
``prev``. A pop that is abandoned writes nothing. When a linked placement
reads its own word in that cycle, the write moves to the placement's list
check, ahead of any read of a ``prev``.

A pop whose list hits requests its queue reservation in its first cycle, and
one that misses when its head data arrive. ``insert_busy`` stays high until
the last head write of a placement has been granted, and a drain reports
done only when the pops are finished and no head request is held.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - ``cache_valid``, ``cache_list``, ``cache_head``
     - 2 x (1 + 10 + 9)
     - two cached heads with their list ids and nonempty bits
   * - ``cache_next``
     - 1
     - the entry that the next miss replaces
   * - ``fill_entry``
     - 1
     - the entry that the read in flight fills
   * - ``cached``
     - 1
     - the present operation's head came from the cache
   * - ``phase``
     - 5
     - 17 phases, from ``L_IDLE`` to ``L_POP_RESERVE``
   * - ``copy_valid``, ``copy_word``, ``copy_link``
     - 1 + 8 + 27
     - the next linked placement's node and its link word
   * - ``tgt_read_todo``, ``tgt_wait``, ``read_due``, ``tgt_have``,
       ``tgt_write_todo``, ``unl_write_todo``
     - 6
     - the head requests of a move, to send or in flight
   * - ``prev_linked``
     - 1
     - the unlinked node's ``prev`` names it, so it was not the head
   * - ``mark_late``, ``mark_word``
     - 1 + 8
     - a popped word that the next list check writes to zero

List credit. A placement finishes in one of three cycles:

- the cycle of its list check, when the node is already on its target list,
- the cycle of the new node's link write, when the target list was empty,
- the cycle of the old head's ``prev`` write, otherwise.

A move finishes there only if all of its head writes have been loaded by
then, and otherwise in the cycle in which the last of them is loaded.

Its last head write has been loaded into the request register in that cycle
or earlier, and may be granted later. Call the finishing cycle f. The bank
counts the credit in f and drives ``link_credit`` in f+1, the crossbar
register carries it in f+2, and the lock table counts it at the end of f+2,
so an arm or modify can be granted on it from f+3. A placement skipped
because a pop superseded it counts its credit in the cycle in which it is
skipped, and a refused arm or modify in the cycle of its state write. Credits
counted in one cycle leave the bank one a cycle. A later operation on the
list sees the posted head write through the cache and the order of the
request register, so returning the credit before the grant is safe.

Pop state operation. A popped node's state word is read and:

- armed time order popped by an expire drain or from the due list, whose
  level 0 slot has ended by the cycle in which its state word is read (its
  tick lies before the start of the slot that holds the time count): state
  expiring with the reserved queue index, unlinked, and the queue entry
  written live. The slot, not the tick, decides, because a node that a
  modify has moved to a later slot can meet a drain of its old list before
  the modify's placement unlinks it, and its tick may already have passed
  while its new slot has not ended (design review, R2-17);
- armed session order of the draining epoch popped from a draining session
  list: expiring in the session queue, with the close tick;
- any other armed order: placed again by the rule above;
- any other state: unlinked, queue entry (if reserved) written dead.

Timing wheel and walker
-----------------------

Level 0 has 256 slots of ``2^SLOT_SHIFT`` ticks, level 1 64 slots of 256 level
0 slots, and level 2 64 slots of 64 level 1 slots. ``SLOT_SHIFT`` is an APB
register (default 10) that accepts 4 to 27. A write outside that range gets an
error response and leaves the register unchanged.

- Lower bound. A link engine starts a placement only after ``walker_hold``
  has been low for the three cycles before the start, and the walker raises
  the hold for about six cycles at every slot that it passes. The bank sees
  the hold and the walker's slot only through its own registers, one cycle
  late, and its target flags follow that copy by one and two cycles more,
  so the first placement after a hold starts in the fourth cycle of the low
  hold. On a slot that holds an order the walker also drains the slot
  before it moves on, and it spends about 19 cycles there in all. A slot
  must therefore last at least 32 ``clk`` cycles at the rate of the time
  count, the first power of two above that cost. With one tick a cycle we
  measured these results in the bench, with 24 arms made while the count
  runs and with one order in each of 300 consecutive slots (run r36):

  .. list-table::
     :header-rows: 1

     * - Cycles a slot
       - Result
     * - 32 (``SLOT_SHIFT`` 5)
       - every order placed and expired on time, also with an order in
         every slot
     * - 16 (``SLOT_SHIFT`` 4)
       - every order placed and expired, but with an order in every slot
         each expiry leaves 3 cycles later than the one before
     * - about 11
       - some orders placed, the others not
     * - 8 (``SLOT_SHIFT`` 3) or fewer
       - no order placed, and the wheel stays stopped after the count stops

  The register refuses 0 to 3, which are too short at one tick a cycle, and
  4 is too short there for a book with an order in every slot. A faster
  count needs a larger value, which integration must choose.
- Upper bound. The three levels reach ``2^(SLOT_SHIFT+20)`` ticks ahead of
  the walker. At 27 that is ``2^47`` ticks, the range within which ticks are
  compared, so a larger value adds no reach and only lengthens every slot.

Head tables. The even banks (handle bit 0 clear) and the odd banks each have
one level 0 table and one table for levels 1 and 2, so two events on
consecutive handles never meet on a head-table port. A word holds eight 8-bit
heads, either two level 0 slots of the four banks of its parity or one level 1
and one level 2 slot of them, and each head is written alone with the bit
mask. Whether a list is empty is kept in flops, one bit for each slot and bank
(2,048 bits at level 0 and 512 at each of levels 1 and 2). The session lists
and the due lists keep their heads and nonempty bits in flops, and the wheel
grants their accesses in the cycle of the request, without a macro port.

Head-table access. A bank presents one request at a time from a register and
holds it until it sees the grant. The wheel arbitrates each port of a parity
among its four banks in the cycle that the request is presented, and registers
the grant, so the bank sees it one cycle later. The read data (head and
nonempty bit) follow one cycle after the grant, also registered. The wheel
ignores a bank's request in the cycle after its grant, because the bank's
register still holds it then. A head access therefore costs the bank three
cycles from request to data. The grant is registered because the banks span
the die, and the round trip from a bank's request register through the
arbitration back to its sequencer did not fit in one cycle after placement.

The walker's slot ``W`` is the level 0 slot that it is processing or waiting
for. A slot is processed once ``now_slot > W``:

1. For each bank whose nonempty bit of level 0 slot ``W mod 256`` is set, the
   walker starts an expire drain. A bank drains by popping the head until the
   list is empty, reserving a time-queue entry before each pop, and reports
   done once every popped node's state operation has finished.
2. Once every bank is done, the walker raises ``walker_hold``. Banks start no
   new placement while it is high, except in its first cycle, which a bank
   sees only one cycle later. A placement started in that cycle raises
   ``insert_busy`` in the next one, the first in which the walker trusts
   that flag. The walker waits for every bank's ``insert_busy`` to fall.
   If slot ``W`` is nonempty again it returns to 1.
3. Otherwise it moves ``W`` to the next nonempty level 0 slot of the same
   level 1 period found by a two-stage find-first-set, but not past
   ``now_slot``. With no nonempty slot left in the period it moves to the
   start of the next period, but only once ``now_slot`` has reached that
   period, so ``W`` never passes ``now_slot``, on which the due list's rule
   that a slot before ``W`` has ended depends. It then drops
   ``walker_hold``.
4. On entering a new period the walker cascades before it processes slot 0:
   at a level 2 boundary level 2 slot ``(W >> 14) mod 64`` first, then level 1
   slot ``(W >> 8) mod 64``. A cascade drain pops every node of that list in
   each bank and places it again by the rule above; it completes under the
   same hold as step 2.

New slot width. ``SLOT_SHIFT`` may change while ``CTRL.RUN`` is set, as long
as no order is armed. The change renumbers ``now_slot``, but ``W`` keeps its
number of the old width, which lies far behind the new numbers after a
smaller value and far ahead of them after a larger one. Left there, the
walker would cross every empty period up to ``now_slot`` at about five cycles
each, and every order placed meanwhile would leave late, or it would wait
for ``now_slot`` to reach ``W`` while every placement went to the due list.
The walker therefore notes the change in the cycle that the core takes it,
raises ``walker_hold`` at its next decision of step 1 (after any open drain
has ended) or in its follow before the first run, and once the hold has
settled takes ``W`` from ``now_slot``. Before it processes slot ``W`` it
then cascades level 2 slot ``(W >> 14) mod 64`` and level 1 slot
``(W >> 8) mod 64``, so that a node placed against the old ``W`` in the
cycles before the hold settled is placed again by the rule above. A node of
another list is dead, since no order was armed, and leaves when the walker
reaches its list. An order that reaches the core before the new value does
is placed with the old width, and the rule that no order is armed at the
change covers it: the host waits for the write to reach the core (a few
``pclk`` cycles, see Configuration and resets in the interface) before it
arms.

Due list. An order whose slot lies strictly before the walker's slot when
its placement starts goes to its bank's due list rather than into slot ``W``.
Slot ``W`` is processed only once ``now_slot`` passes it, and with the time
count standing still that may never happen, although the order's own slot
has ended (design review, far arms). Every bank pops its own due list,
without the walker, whenever all of these hold:

- the wheel runs (``CTRL.RUN`` set and the core ready, the condition under
  which the walker drains level 0), as the bank's own register shows it one
  cycle later,
- no walker drain is open in the bank,
- the link engine may start a pop, with fewer than two pops open.

A due pop reserves a time-queue entry and is decided as a pop of a level 0
expire drain. Due pops go ahead of the session drain. The walker never looks
at the due list, which is not counted in ``wheel_empty`` or the level 0
find-first-set, so it never waits for an overdue order to be placed or
popped. The walker's drains of a bank go first. A due pop that has already
started when a drain starts in its bank delays that drain by its own pop. If
it then waits for a reservation, it is dropped after ten cycles, like a pop
that waits while a placement is queued.

Placements and pops. A stream of arms to one bank at its placement rate
keeps the bank's link queue nonempty for the whole stream, so a pop that
waited for an empty queue would wait as long as the stream lasts. A pop is
wanted when one of these holds:

- a walker drain (expire or cascade) is open in the bank and has not found
  its list empty,
- the due list is nonempty under the conditions above,
- the session drain may pop (no walker drain open, no due pop wanted, no
  pop open and the push register free).

Once a placement has started, the next start goes to a wanted pop, even
while placements are queued. The insertion of a popped node counts as such a
placement only when no credited placement is queued, so one credited
placement runs between two pops that place their nodes again, as a due list
popped before its orders are due does. While two pops are open the claim of
a walker drain or due pop is not made, because the insertion of a popped node
may be what must run before either pop can finish. A wanted pop therefore
waits for at most:

- the operation in progress, one insertion of a popped node and one
  placement after it,
- the grant of a head write still held in the request register,
- while two pops are open (for the session drain, while one is open), until
  one of them ends at its state operation or with the insertion of its node,
  which follows only the operation in progress,
- for a due pop, a walker drain of its bank.

A pop that needs a reservation makes no claim while its queue is at the high
mark (30 of its 32 entries reserved or written, as seen by the bank two
cycles late), and then starts only with no placement queued. Such a pop
would hold the engine while it waits for a free entry, and the placements
behind it would hold their list credits, which stalls arms and modifies of
the bank while the channel drains the queue. Cascade pops need no
reservation and always claim.

A pop that starts while placements are queued meets them as a pop meets
placements queued during its run. A queued placement of the popped node is
superseded at the pop's state operation and returns its credit, and one that
reaches the head of the queue while its node waits in the pop FIFO is
skipped. While the time or session queue is full, a pop that starts with
placements queued is dropped after ten cycles and tried again after the next
placement, so placements into a bank with a wanted pop slow down during a
halt.

Hazards of the due list:

- A modify of an order on the due list unlinks it as from any list and
  places it by the rule above. One whose slot still lies before the walker's
  stays on the due list.
- A cancel, fill or trigger changes only the state word. The due pop then
  finds the order not armed and writes its queue entry dead, as a walker pop
  does, and a fill that races the due pop is ordered at the state port as
  against a walker pop.
- The head cache treats the due list as any other list id.
- ``rst_n`` clears the due lists' nonempty bits with the session bits, and
  each bank's copy of its own bit.
- The due list holds time orders only. A session order never goes there, and
  the session drain's end counts no placement onto the due list, only a due
  pop's state operation, as for every pop.
- When the time count goes back (``STATUS[2]``), an order on the due list may
  not be due when it is popped. It is placed again by the rule above, onto the
  due list while its slot still lies before the walker's, and every such pop
  writes a dead queue entry until the time passes the tick.

Session close. A move of ``me_mkt_state`` from any other state to closed
records the present tick as the close tick, makes the current epoch the
draining epoch and flips the current epoch. Orders armed afterwards use the
new epoch, so they cannot be expired by the earlier close. While draining,
every bank pops its session list of the draining epoch whenever it has no
other list work and a session-queue entry can be reserved. A bank takes the
drain flag and the draining epoch through its own registers, one cycle after
the wheel, so its session pops start one cycle after a close. A pop can
also start in the cycle after the drain has ended. It finds the draining
list empty, because the list was empty when the drain ended and only the
bank's own engine inserts into it, after the pop. It asks for no queue
reservation, because a pop asks for one only once its head read shows the
list nonempty. The drain never
stalls the wheel. It ends when every bank's draining list is empty. A close
that arrives while a drain runs is held until the drain ends. It then takes
effect in the next cycle as a close whose first closed cycle is the last
cycle of the drain. Its tick, its stamp, its window and the epoch flip all
follow from that cycle as for any close, so arms and modifies accepted up to
the last cycle of the drain join the closing session.

An arm or modify belongs to the session in which it was accepted at its
port, but it can wait ahead of the lock table for a list credit and reach its
bank only after the close (design review, EB-3). A close therefore also
records as the close stamp the stamp of the cycle after the first cycle in
which ``me_mkt_state`` reads closed, so that an arm or modify accepted in
that first cycle belongs to the closing session, and opens a close window:

- The window stays open while a parser head, a skid entry or a lane holds an
  arm or modify whose stamp is older than the close stamp, and for eight
  cycles after the last of them has left, which covers its grant and state
  write (c3 to c8).
- Inside the window a bank writes an arm or modify that was accepted before
  the close with the draining epoch, and every later one with the current
  epoch. Outside the window every arm and modify takes the current epoch.
  An event that waits in a bank's event FIFO while no window is open counts
  as accepted before the next close. This matters for a close held behind a
  drain, whose window opens two cycles after the last cycle of that drain,
  and so at least two cycles after the previous window ends.
- The drain ends once the window has closed, every bank's draining list is
  empty, no bank queues or runs a placement onto the draining list and no
  bank holds a popped node whose state operation has not finished. A
  head write that inserts into the draining list and still waits in a
  bank's request register counts as such a placement, because the
  placement ends before that write is granted (list engine, above). A
  popped node counts because a placement of it is skipped while it waits
  in the pop FIFO, and its state operation may then place it onto the
  draining list. The term is registered, so it still covers the write in
  the cycle in which the list's nonempty bit rises.

The window keeps a drain active for at least nine cycles after every close,
also when no session order is armed.

Expiry path
-----------

- Each bank reserves a queue entry before an expiring pop. A queue grants one
  reservation a cycle, in round-robin order, while fewer than 32 entries are
  reserved or held. The bank later writes the entry, live or dead. The queue
  takes one write a cycle, from a write register loaded the cycle before, and
  an entry counts as written only once that write lands.
- A queue entry holds handle, gen and tick[31:0] in the macro, and tick[47:32],
  the trigger mark, a live bit and a written bit in flops.
- The shaper drops dead written heads at once. For a live head it needs a token
  and a credit, reserves both, and presents the head as a commit. At its grant
  the head is removed from its queue. While the commit waits for its grant,
  the queue reads the entry after the head in every cycle, because the grant
  comes too late in the cycle to steer the macro's read address. The commit
  already holds the head's fields and the wait ends only with the grant, so
  the next entry is on the macro output one cycle after the pop, as after a
  dead head's drop.
- Token bucket: the bucket holds tokens in 1/256 units, gains ``TOKEN_RATE``
  each cycle up to ``TOKEN_DEPTH`` tokens, and a commit takes one token. The
  bucket refills only while its tokens and a token reserved by a waiting
  commit stay below ``TOKEN_DEPTH``, so a token returned by a dead commit
  never overfills it. The
  shaper issues nothing while ``CTRL.RUN`` is clear or the market state reads
  halt.
- The time queue goes first when both heads are ready.
- The transmit unit sends the message in the cycle after the confirm, numbers
  expiries in the order they leave, and counts credits. The credit count is
  ``EXP_CREDITS`` (8) after ``rst_n`` and counts returned credits from the
  next cycle on. The receiver must be reset by the same ``rst_n``.
- A credit at ``exp_credit`` is registered and reaches the credit count one
  cycle after the port. A dead commit returns its credit in its grant cycle,
  and the count takes it at the end of that cycle, so an issue can use it
  from the next cycle. The token follows one cycle later. In a cycle with a
  credit from the port, an internal return and an issue, the count gains two
  and loses one. At most one internal return falls in a cycle.
- The transmit unit also counts the messages that the receiver still holds.
  A credit that arrives while that count is zero is dropped, so the credit
  count never exceeds ``EXP_CREDITS``, and it sets ``STATUS[3]`` until the
  next ``rst_n``. Taking such credits would let the block send more than
  ``EXP_CREDITS`` messages ahead of the receiver.

Throughput
----------

Rates are given on spread handles, where consecutive requests fall in
different banks and no two requests meet on one handle. Each operation costs
the shared ports as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Capacity
     - Cost
   * - Input channels
     - one transfer a cycle each
     - arm, modify and cancel arrive on ``prs0`` and ``prs1``, fills and
       triggers on one channel each
   * - Event lanes
     - two events a cycle
     - one lane for each event
   * - Commit lane
     - one commit a cycle
     - one lookup for each expiry
   * - State port of a bank
     - one cycle of work a cycle
     - event 2, confirm 1, pop 3
   * - Link port of a bank
     - one access a cycle
     - insert 3, pop 2, unlink 4 (2 for the head or the last node of its
       list), read of a linked placement's node 1
   * - Head-table macro
     - one read and one write a cycle, shared by the four banks of one parity
     - insert and pop one read and one write each, unlink a write if the node
       is the head
   * - Queue reservations
     - one a cycle for each queue
     - one for each pop of a drain

Each command alone runs at the rate below.

.. list-table::
   :header-rows: 1

   * - Commands
     - Events a cycle
     - Limit
   * - arm
     - 2
     - The event lanes. At two arms a cycle each link port is three quarters
       busy and each state port half busy. Arms into level 0 also keep the
       level 0 head table of each parity fully busy (one insert a cycle).
   * - cancel, modify that leaves the order on its list
     - 2
     - The event lanes.
   * - modify that moves the order (to an earlier or a later slot, another
       level or the other kind)
     - 1
     - The link ports. A move of a node inside its list takes 8 link
       accesses (node read 1, unlink 4, insert 3), so each bank takes one
       every 8 cycles, and only with its node's word read in an idle cycle
       of the operation before. A move also needs two or three head-table
       requests, which leave the bank's request register one at a time.
   * - fill alone, trigger alone
     - 1
     - Its own channel.
   * - fills and triggers together, any mix of parser and engine events
     - 2
     - The event lanes.

Expiries on spread handles leave at one every two cycles, which is the default
``TOKEN_RATE`` (0x0080, half a token a cycle). The walker can pop two orders a
cycle (one for each parity), each queue reserves one entry a cycle
and the commit lane takes one commit a cycle, so none of these limits the
rate. Expiries that all fall in one bank leave at one every four cycles,
because each costs the bank's state port a pop (3 cycles) and a confirm (1
cycle).

Commit entries. A commit holds its entry from its grant in cycle k until its
release is registered in k+6 or later: confirm in k+2, crossbar register in
k+3, state write in k+4, release sent in k+5. That is at least seven cycles, so
one commit every two cycles needs four entries at the shortest hold.
``COMMIT_DEPTH`` is 6, which carries half a commit a cycle with a mean hold of
12 cycles and so leaves 5 cycles for events and a pop ahead of the confirm at
its bank. With prompt credits and a high ``TOKEN_RATE`` the six entries cap the
expiry rate at six every seven cycles.

Sustained load. Over its life an order on the wheel costs its bank five cycles
of the state port (arm 2, pop 3) and five link accesses (arm 3, pop 2), and
one read and one write of the level 0 head table for the insert and again for
the pop. Cancelled, filled and disarmed orders stay on their lists until the
walker pops them, so they pay for the pop too. Two events and half an expiry a
cycle can therefore be sustained only with at most one arm a cycle, where each
level 0 head table does one read a cycle, and with at least half an event a
cycle that leaves its order armed (a partial fill, a trigger mark or a modify
that keeps its list). The workload run offers this mix on spread handles:

.. list-table::
   :header-rows: 1

   * - Source
     - Commands a cycle
   * - ``prs0`` and ``prs1`` together
     - 0.6 arms into level 0, 0.1 cancels, 0.3 modifies that keep the list
   * - ``me_fill``
     - 0.5 partial fills
   * - ``me_trig``
     - 0.5 trigger marks
   * - expiries
     - 0.5 (every arm that is not cancelled)

At this mix each state port is about 79% busy (events 4.0, pops 1.8 and
confirms 0.5 cycles of work a cycle over eight banks), each link port about
34% and each level 0 head table 60% of its reads.

Lock-table occupancy. An event holds its entry from its grant in c3 until its
release is registered in c8, six cycles, plus its wait at the bank. It waits
for at most one other event (the event credits) and for a pop or confirm that
had already started. At the workload mix we expect a mean wait of one to two
cycles, so two events a cycle hold 14 to 16 event entries on average. Half a
commit a cycle holds another 3.5 commit entries in their own pool, and the 2.5
grants a cycle hold about 18 to 20 entries in all. The credits also bound the
event entries outright. A bank holds at most two events with credits and at
most one more whose credit has come back while its release is still on its
way, because its state writes are at least two cycles apart and the release
follows the write by two cycles. At most 24 event entries are ever held, so
``LOCK_PEAK`` never exceeds 24. ``LOCK_DEPTH`` 24 therefore never refuses an
event for want of an entry, 32 leaves 8 entries of margin and 48 costs only
area.

Lateness
--------

An armed time order is due from the first cycle in which the time count, as
seen at ``tc_time``, lies past the end of its level 0 slot. This is up to one
slot width (``2^SLOT_SHIFT`` ticks) after its tick. The order's start is the
later of that cycle and the acceptance of the arm or modify that placed it,
so an order armed with a tick in the past starts at its acceptance. A
session-close expiry starts at its close, the first cycle in which
``me_mkt_state`` reads closed. Every expiry appears at ``exp_valid`` no later
than

    start + 41 + B + E + 19 S + W + 8 P + 14 C

cycles, whether the time count runs or stands still, wherever the order's
slot lies against the walker's, and for arms and modifies in any cycle
around a close. The terms are counted from the start to the expiry, from
the ports and the book that the commands have built:

.. list-table::
   :header-rows: 1

   * - Term
     - Counts
   * - B
     - cycles in which the channel is blocked: the market reads halt, RUN is
       clear or was set less than 96 cycles before, every credit is out, or
       the token bucket holds fewer than two tokens. A session-close expiry
       also counts the cycles in which the market reads auction.
   * - E
     - other expiries sent
   * - S
     - slots that the walker drains: each time expiry from a slot after every
       slot expired before it, and each slot that holds a dead node (below).
       Each costs 19 cycles, the walker's measured time on a slot that holds
       an order (Timing wheel and walker, lower bound).
   * - W
     - the work of the banks, summed as given below
   * - P
     - level 1 periods that the walker enters, from the latest slot expired
       before the start to the slot of the time count at the expiry. After
       a step of the count while no order lies on the wheel, the walker is
       taken to stand at the slot before the count's once 64 cycles, and 8
       more for each level 1 period of the step, have passed, and P counts
       from that slot.
   * - C
     - for each of those periods, and each level 2 period entered, the most
       arms and modifies of one bank into it while it lay ahead of the walker

A dead node is the node of an order that was cancelled, filled or disarmed
while armed. It stays on its list until a drain pops it, so it costs a pop
like an expiry but shows at no port. A dead node counts in the slot whose
list holds it, also when that slot has already ended.

The node of a time order that a modify moves to another slot or to a session
list also counts as a dead node of its old slot. It stays there until the
modify's placement unlinks it, and a drain that reaches the slot first pops
it and places it again (design review, R3V-5). We measured 24 to 26 cycles
of the walker on such a slot, depending on when the modify lands. S and W
together charge 27 cycles for it, while S alone would charge 19.

W is summed as the reference model sums it. For an order that starts in
cycle s and whose expiry appears at ``exp_valid`` in cycle m, each bank b
has these counts:

- E(b), the commands and notices for bank b accepted in cycles s-128 to
  m-1, apart from those rejected for their opcode, kind or reserved bits,
- A(b), the arms and modifies among them accepted up to cycle s,
- L(b), the arms and modifies for bank b accepted in cycles s+1 to m-1,
- X(b), the expiries of bank b of either kind sent in cycles s to m-1, so
  the order's own expiry is not counted,
- D(b), the dead nodes of bank b of the order's kind that were made before
  cycle m and not yet drained at s. For a time expiry only those count whose
  slot (of their tick, or of the count when they died if that is later) is
  not past the count's slot in cycle m.

The work of bank b is

    V(b) = 2 E(b) + 8 A(b) + 8 min(L(b), X(b) + D(b))

and W is

    W = max over b of V(b) + 8 (sum over slots n of max over b of (T(b, n) + D(b, n)))

for a time expiry, where T(b, n) counts the time expiries among X(b) and
D(b, n) the dead nodes among D(b) whose slot is n, because the walker waits
at each slot for its busiest bank. For a session-close expiry

    W = max over b of (V(b) + 24 (X(b) + D(b)))

because a session pop starts only once the one before it has finished.

The 41 cycles are the path of an order with no other work ahead of it. An
arm with a tick in the past is a list operation in its bank in c6 (parser
commands are one cycle ahead of the table above). Its placement waits at most
9 cycles for ``walker_hold`` (up to six cycles high and three low), and the
insertion onto the due list takes 4, because the due list's head and
nonempty bit are flops. The due pop may then wait for one placement that
started after the insertion (8). From the start of the pop the expiry takes
14 cycles: head and reservation 3, state operation 3, queue write and
landing 2, shaper issue 1, commit grant, confirm and transmit 4, and one
cycle of margin. An order that falls due on the wheel takes 18 cycles on the
same path: ``now_slot`` and the walker's due compare are registered, and the
drain starts two cycles later. The twelve sign-off runs measure at most 21
cycles above the terms on revision 2.

The terms cover the special cases as follows:

- A halt, ``CTRL.RUN`` clear, missing credits and an empty token bucket stop
  the shaper, and every cycle of them is in B. The bench follows RUN and
  the bucket from its own register writes and takes a value that lets
  expiries go sooner 96 cycles after its write, which covers the crossing.
- A full time queue stops the pops that wait for a reservation. It fills
  only while the channel is blocked or busy with other expiries, so its
  wait is in B and E. The placements that run ahead of a pop while the
  queue is at its high mark are not counted apart. The high mark lies two
  entries below full, so these placements run while the queue drains
  towards the entry that the pop needs, and the model checks the bound
  with them in every run.
- Other expiries ahead on the channel cost one cycle each in E (one commit a
  cycle), and their pops in the busiest bank 8 cycles each in W.
- The walker visits the due slots one at a time and waits for every bank at
  each, so one slow bank delays the others (W, S).
- Events take the state port ahead of pops (2 cycles each), and a pop or
  confirm waits behind at most two of them at a time (Pipeline and
  latencies). A wanted pop waits for at most one placement that started
  after the pop before it in its bank, so of the placements accepted after
  the start W counts one for each earlier pop of the busiest bank. The one
  that the order's own pop may wait for is in the 41 cycles.
- A cascade pops and places every node of its list before the walker goes
  on (C), and each period costs the walker its own move and checks (P).
- Under ECO B, session-close expiries wait while the hold is on, which B
  counts for them alone. Time expiries are not held, but a walker drain or a
  due pop waits for a session pop of its bank that waits for the full, held
  session queue until that pop is dropped, up to 12 cycles. For a time
  expiry with a cycle between its start and its expiry in which the hold is
  on and a session drain is active, W also counts 13 for each slot n of its
  sum and 13 for the order's own pop.
- A session pop starts only once the one before it has finished, so a
  bank's session drain costs about 20 cycles an order, charged as 24.

The bench checks the bound on every expiry of every run, through the
reference model, and fails the run on a violation. It also reports the
largest excess over the terms (``LATENESS`` line at the end of a run). The
bound takes a count that never goes back, so it is not checked in the case
of the ``config`` run that pops a due list with the count back.

A cascade moves every order of one list into the lists below it before the
walker processes the first slot of the new period, so every order due in that
slot is late by the length of the cascade. Each order is popped and inserted
again by its own bank's link engine, which costs 4 link accesses. The eight
banks work in parallel, each with at most 256 orders, so the link ports need
1,024 cycles for 2,048 orders. The four banks of one parity share the head
tables, so each head-table macro sees up to 1,024 pops or inserts.

- Level 1 into level 0. The pops use the level 1 and 2 table and the inserts
  the level 0 table, one each a cycle for each parity, so 2,048 orders take
  1,024 cycles.
- Level 2 into level 1. Pops and inserts share the level 1 and 2 table of their
  parity, so each order takes two of its reads and two of its writes, and
  2,048 orders take 2,048 cycles. Orders of the new level 1 period go straight
  to level 0, so no order moves twice at one boundary.

The cascade run checks the bound below, measured from the first cycle in which
``tc_time`` lies past the end of slot 0 of the new period to ``exp_valid`` of
the first expiry from that slot. The orders are armed while the count runs at
half a tick a cycle in the first level 1 period of a level 2 slot. The count
then steps to 21 ticks past the end of slot 0, so that the cascade starts
late. The run keeps the token bucket full, returns each credit one cycle
after its message and sends no other traffic. In the level 1 case one order
is 3 ticks into slot 0 and the others lie at random ticks over the new
period. In the level 2 case one order is in slot 0 and the others lie at
random ticks in level 1 slots 1 to 63 of the new level 2 period. The ticks
come from the seed that gave the longest cascades of a sweep. In the level 2
case the step also takes the walker across the 63 empty level 1 periods
before the boundary, which adds about 320 cycles to the figure.

.. list-table::
   :header-rows: 1

   * - Cascade of 2,048 orders
     - Port limit
     - Bound
   * - level 1 into level 0
     - 1,024 cycles
     - 1,072 cycles
   * - level 2 into level 1
     - 2,048 cycles
     - 2,096 cycles

The 48 cycles above the port limit cover the walker's start and hold, the
pipelines of the first and the last move, the first pop of the drain, and the
commit and transmit of its expiry. These add up to about 30 cycles. Arms and
modifies during a cascade add their own list work to these ports.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage synchronizer, so
it must be held for at least two cycles of its own clock. The synchronized
core reset feeds one reset register in each unit (each bank, each queue, the
wheel, the lock table, the ingress side and the control side), which clears
at once with it and releases one cycle after it, so every unit leaves reset
in the same cycle. Every other flop has a synchronous reset or none.

After ``rst_n`` is released every bank writes all 256 state words to free
(256 cycles) and the core asks the APB side for a full configuration reload.
Ready stays low at every port until both are done.

After ``presetn`` alone ``CTRL``, ``TOKEN_RATE`` and ``TOKEN_DEPTH`` return
to their reset values and ``SLOT_SHIFT`` keeps its value, because the book may
hold orders placed at that width. The APB side then sends the registers to the
core, so the core's configuration always equals the APB registers once the
transfer completes. The book, the queues and the counters are left as they
are. During ``presetn`` alone the channels keep taking commands.

``SLOT_SHIFT`` returns to 10 only when ``presetn`` finds the core in reset or
still waiting for its reload word after ``rst_n``, with no order in the book.
The APB side sees this through the synchronized reload request, and only from
the fourth ``pclk`` edge of ``presetn``. The configuration request, which
``presetn`` clears, has then been low for over a ``pclk`` cycle when the
reload request was sampled. A word that the core took just before ``presetn``
therefore shows as taken, and the width stays that of the orders which the
core may place during ``presetn``. For the width to return to 10, ``rst_n``
must be asserted at least two ``pclk`` cycles before ``presetn`` is released,
and the core must take no configuration word in between. Both resets
asserted together at power-up meet this.

Minimum lengths. The reset synchronizer needs two edges of its own clock, and
the synchronized reset stays low for two more cycles after the release, so
every flop with a synchronous reset sees at least two edges in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held low for at least
     - Clock that must run meanwhile
   * - ``rst_n``
     - 2 ``clk`` cycles (2.5 ns)
     - ``clk``
   * - ``presetn``
     - 2 ``pclk`` cycles (20 ns)
     - ``pclk``

The handshakes between the domains need no longer reset, because of the rule
given under the configuration crossing. The 256-cycle clear starts after the
synchronized release of ``rst_n``, so ready stays low for at least 256 cycles
after it. The testbench offers a transfer in the first cycle in which ready is
high.

No port accepts a transfer while the logic behind it is in reset. The four
channels hold ready low as stated above, ``exp_valid`` is low, and
``apb_pready`` is low while the APB side is in reset, so an APB access is held
until that reset ends. Each of these outputs is gated with its unit's reset,
which clears asynchronously, so it falls with the reset and not at the next
clock edge.

``rst_n`` alone resets every flop of the ``clk`` domain:

- The lanes, lock table, crossbar, banks, wheel, queues, shaper and transmit
  unit are empty. A command accepted before the reset that had not reached its
  bank is lost, and so is an expiry that had not left.
- The book is cleared in the 256 cycles after the release. The current epoch
  is 0, no session drain runs, and the market state register reads closed, so
  a closed market at the release is not a session close.
- The credit count is ``EXP_CREDITS`` and the next sequence number is 0. The
  counters and ``LOCK_PEAK`` are zero and reach the APB side with the next
  status transfer.
- The APB registers keep their values, and the reload carries them to the
  core.

``rst_n`` and ``presetn`` together clear the core as ``rst_n`` alone does and
return the APB registers to their reset values, ``SLOT_SHIFT`` under the
condition above. The reload therefore brings
``CTRL.RUN`` = 0, and the walker and shaper stay idle until it is written. The
two resets may be released in either order. Ready rises only after
``presetn`` has also been released, because the reload needs the APB side.

Expiry receiver. The receiver in the matching pipeline must be reset by the
same ``rst_n`` as this block. It leaves reset with its ``EXP_CREDITS`` buffer
entries free and returns a credit only for a message that it received
after the reset. No credit can then arrive during the clear, and the block's
count and the receiver's buffer agree from the release on.

Configuration and status crossing
---------------------------------

Configuration crosses from ``pclk`` to ``clk`` as one word, held stable from the
request until the acknowledge. A request follows every configuration write and
every reload request from the core. Status (counters, peak occupancy, flags)
crosses back the same way, continuously.

Each side raises its request only while it sees the other side's acknowledge
low, and a receiver takes a word only on a request that it has seen rise. A
side in reset holds its request and acknowledge low. After a reset of either
side the pair returns to idle by itself, and a word cut off by the reset is
either taken whole or not at all, because it was held stable from its request.

Reset of the crossing. The request and acknowledge registers of both
handshakes and the held status word take their own side's reset
asynchronously. A reset of one side clears them at once, even while that
side's clock is stopped, and the other side then sees an idle pair. The held
status word clears to zero, which is the value that the next status transfer
after ``rst_n`` carries. The held configuration word has no reset and does not
load while ``presetn`` is asserted, so a word cut off by ``presetn`` and still
taken by the core is the word that was sent, with the width of the book. The
synchronizer flops keep a synchronous reset, because only their own side reads
them. The reload request's synchronizer has none, because the APB side reads
it during ``presetn``.

We rely on this in three cases:

- At power-up ``rst_n`` may end before the first ``pclk`` edge. The core
  then sees no request, waits for the first configuration word, and keeps
  ready low until ``presetn`` has ended and that word has arrived.
- ``rst_n`` alone while ``pclk`` is stopped. The reload waits for ``pclk``,
  so ready stays low until ``pclk`` runs again, unless a word was already in
  flight. That word equals the APB registers, because no write can follow it
  without ``pclk``.
- ``presetn`` while ``pclk`` is stopped. The core can no longer take the word
  that was in flight, so a later ``rst_n`` waits for the APB side to leave
  reset and loads its reset values.

``presetn`` alone while ``clk`` is stopped needs nothing more. The APB side
leaves reset and takes accesses, and the core takes the registers and any
later writes once ``clk`` runs.

Integration must assert both resets at power-up, ``rst_n`` no later than
``presetn``, and hold each for its minimum length with its own clock running,
as the reset section gives. It need not
start ``pclk`` before ``rst_n`` ends.

Note that ``rst_n`` landing within a setup window of the ``pclk`` capture
edge can leave a torn status word on the APB side. The transfer that always
follows that reset replaces it within a few ``pclk`` cycles, and status words
are read by software only. ``presetn`` cannot tear a configuration word,
because the held word does not change with it.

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

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes, met at
the SS and FF corners.

Clock tree. The ``clk`` pin is on the west edge at the south end of the
parser's pins, where the chip's spine drops at the southwest corner. The
farthest registers, in the channels of the north row and at the east edge, lie
about 310 um of Manhattan distance from it. The tree must meet these limits at
every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - insertion delay, ``clk`` pin to any register
     - at most 350 ps
   * - skew between registers
     - at most 80 ps

Insertion delay is counted from the ``clk`` pin. The SDC gives every input,
``clk`` among them, a ``BUFx2`` driving cell that stands for the chip's
spine, and the arrival at the pin after that cell (45 ps at SS with the stock
tree) is subtracted from every sink's arrival. The own clock check prints both
figures.

The first tree is built by the stock tree builder from the pin, to the
registers and clock gates. Its clock wire parasitics are those of M5, the
lowest clock layer that passes over the macros, in place of the kit's generic
clock values, which are more than twice as resistive as any of the clock
layers M4 to M7. The macros' clock pins are joined to the nearest leaves after
the tree is built. A hand-placed trunk of four ``BUFx24`` SLVT buffers from the pin
to the centre of the sinks, with double-width wires and the tree built below
it, was tried three ways (runs/r18). Each gave a longer insertion delay than
the stock tree (357 to 378 ps against 329 ps from the pin at SS), because the
tree below the trunk still needs eight levels over the whole die and the
trunk's own stages cost as much as the stock tree's path from the pin. The
stock tree is kept, and the trunk stays in the flow for comparison
(``CLOCK_TRUNK=1``).
The first clock-tree run records insertion delay and skew, measured by the
project's own script. ``pclk`` reaches only the APB registers and the
``pclk`` side of the crossing near the north edge, and has no limit beyond
timing.

SRAM models. The 22 macros have typical-only Liberty views, so their delays
carry a 10% derate at every corner (late 1.10, early 0.90). Every figure that
rests on them is an estimate: the one-cycle access of each macro in the
pipeline, the paths into and out of the macros, the insertion delay at the
macro clock pins and the timing of the Liberty views handed off.

Floorplan
---------

The core is a rectangle of 1.6:1 at 46% utilization, where utilization counts
cells and macros against the core area. The utilization is low because the
block is wire-bound. The cell area is the plan's estimate of 5,500 um2 until
the first synthesis. At RTL freeze the synthesized area replaces it, and the
outline is derived again by the same steps. The floorplan script reads both
areas from the netlist.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - state
     - 8
     - 16.72 x 42.0
     - 5,617.9
   * - ``fakeram7_256x32``
     - link
     - 8
     - 8.36 x 42.0
     - 2,809.0
   * - ``fakeregfile_128x64``
     - level 0 heads
     - 2
     - 8.36 x 33.6
     - 561.8
   * - ``fakeregfile_64x64``
     - level 1 and 2 heads
     - 2
     - 8.36 x 28.0
     - 468.2
   * - ``fakeregfile_32x46``
     - expiry queues
     - 2
     - 6.08 x 16.8
     - 204.3
   * - total
     -
     - 22
     -
     - 9,661.1

Outline at the estimate:

- core area (5,500 + 9,661) / 0.46 = 32,959 um2
- height sqrt(32,959 / 1.6) = 143.5 um, rounded to 532 rows of 0.27 um, which
  is 143.64 um
- width 1.6 x 143.64 = 229.82 um, on the 0.054 um site grid
- utilization 15,161 / 33,012 = 45.9%
- die 231.98 x 145.80 um, with 1.08 um on each side for the pins

Outline at RTL freeze (commit 3ea6942, run r08). The synthesized cell area is
12,678 um2 in the library's footprints, 88,835 logic cells and 9,126 buffers:

- core area (12,678 + 9,661) / 0.46 = 48,563 um2
- height sqrt(48,563 / 1.6) = 174.22 um, rounded to 645 rows of 0.27 um, which
  is 174.15 um
- width 1.6 x 174.15 = 278.64 um, on the 0.054 um site grid
- utilization 22,339 / 48,525 = 46.0%
- die 280.80 x 176.31 um (49,508 um2), with 1.08 um on each side for the pins
- channels (278.64 - 133.12) / 5 = 29.10 um
- each macro is moved off the core edge by up to 47 nm, so that its M4 pins
  sit on the M4 tracks

This outline is fixed for every later netlist and for both ECOs, and the
floorplan script states it as numbers. The sign-off limits hold the die to
49,500 to 49,510 um2 and its aspect to 1.55 to 1.65.

Planned size. The requirements estimated about 48,000 cells. The first
synthesis gave 91,795 logic cells at ``LOCK_DEPTH`` 32 and 88,835 at 24, with
every unit at full function, because the eight banks hold about 46,000 cells
(3,596 link-engine and 2,784 state-pipeline register bits) and the wheel
bitmaps 3,072 flops. The planned size is therefore 90,000 logic cells, the
figure that the sign-off limits carry.

The RTL was frozen at commit 7290e38 (run r07) and changed once after that, in
3ea6942, because the bench run ``collide`` found a reservation lost when a pop
was dropped. A later RTL change needs a reason from a report, a review finding
or a failing test. The outline is derived again when the synthesized area
moves, and it did not move with that change.

Revision 2 reopened the RTL for three such reasons, while the outline,
macro and pin placement, power grid and clock trunk stay as they are. The
routed revision failed ``late_arms``, in which session orders accepted before
a close were left for the next close, so the session close window went in.
It failed ``far_arms``, in which an order placed behind the walker never
left with the time count standing still, so overdue placements now go to a
due list in each bank. Its list engine missed the moving-modify,
earlier-modify and one-bank expiry rates, so the third list engine went in.
The first placement of these changes missed setup at SS by 249 ps, and the
list engine and lock grant were pipelined further (design review, R2-16).
``reset_both`` with other seeds then found that the walker kept the old slot
numbering after a ``SLOT_SHIFT`` change and that a pop decided an order due
from its tick, both fixed (R2-17). Revision 2 synthesizes to 98,172 logic
cells, 9.1% over the planned 90,000, and fills the outline to 48.7% at the
floorplan against the 46% from which the outline was derived (r35). The
outline was kept, because its limits are locked and the placement still
meets its timing aim. The base of this RTL (8a35629) is routed and its
sign-off run reads SIGNOFF OPEN with only the goals open (r35). The RTL
freezes at that commit once both ECOs have been made and signed off on its
routed database, which the README will name.

Macro rows. The macros sit in two rows, flush with the north and south core
edges. The rows are 42 um tall, so the middle band is the core height less 84
um (59.6 um at the estimate) and holds the lanes, lock table, crossbar and
wheel logic.

- North row, west to east: bank 0, bank 2, the head tables of the even banks,
  bank 4, bank 6, the time-expiry queue.
- South row: bank 1, bank 3, the head tables of the odd banks, bank 5, bank 7,
  the session-close queue.
- A bank is a pair with its state macro to the west and its link macro to the
  east, and a channel between them. The head tables pair the same way, level 0
  to the west. Pairs abut back to back, so all the free width of a row goes to
  the channels.
- A row holds 123.12 um of macros, a margin of 4 um at the west end and 6 um
  at the east end. The five channels share the rest equally, (229.82 - 133.12)
  / 5 = 19.34 um at the estimate, and must be at least 14 um wide.
- Every macro has a placement halo of 2 um.

The kit macros have every signal pin on M4 along their west edge in R0, with
the clock pins near the top edge. Mirroring the west macro of a pair makes the
two pin edges face each other across the channel. The north row is also
flipped top to bottom, which brings its clock pins next to the middle band.
The queues are mirrored like the west macros, so their pins face east toward
the transmit logic.

.. list-table::
   :header-rows: 1

   * - Row
     - West macro of a pair, queue
     - East macro of a pair
   * - north
     - R180
     - MX
   * - south
     - MY
     - R0

Logic placement. The lock table and lanes are at the centre of the middle
band, between the two head-table pairs, with the wheel's bitmaps, find-first-set
and walker beside them toward the head tables. Each bank's sequencer (crossbar
register, state pipeline and link engine) is placed in its channel and at the
channel's mouth in the middle band. Parser ingress is at the west end of the
band, and fill, trigger, shaper and transmit logic at the east end. The APB
registers and the ``pclk`` side of the crossing are in the north-west of the
band, and the time unit in the south-west.

Pins. Pins on the north and south edges use M5, which passes over the macros,
because the macros block M1 to M4 only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Range
   * - west
     - ``clk`` and ``rst_n`` at the south end, then ``prs0_*`` and ``prs1_*``
     - M4
     - the middle band
   * - east
     - ``me_*``, ``exp_*``
     - M4
     - the middle band
   * - south
     - ``tc_time``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5
     - the west 45% of the edge
   * - north
     - ``apb_*``, ``pclk``, ``presetn``
     - M5
     - the west 45% of the edge

Signals route on M2 to M7 and the clock on M4 to M7. M1 keeps the cell pins
and rails. SLVT cells are at most
32% of the instances.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018, every row
   * - M5
     - straps over the core
     - 0.12 every 5.4
   * - M5
     - straps over each macro, joined to its M4 supply stripes
     - 0.12 every 2.7
   * - M6
     - straps
     - 0.288 every 5.4
   * - M7
     - straps that are the block's supply pins
     - 0.544 every 10.8

The macros draw 52 mW: 24 mW for the eight 256x64 state macros at 3 mW each,
and 28 mW for the fourteen smaller macros (eight link macros, four head tables
and two queues) at 2 mW each. These are fixed figures from the requirements,
not model results. The cells' power comes from the workload run's activity on
the final netlist.

The static drop must stay within 3% on each rail (VDD and VSS), with the block
fed only at its M7 supply pins. At the typical corner's 0.7 V that is 21 mV.
The figure of each run is recorded in ``runs/``.

Scan and test
-------------

Every flop but the reset synchronizers' is swapped for a scan flop (``SDFH``)
before placement and stitched by location after it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
   * - 7
     - ``pclk``
     - ``scan_in[7]``, ``scan_out[7]``

- The seven ``clk`` chains are balanced in length. Every chain holds flops of
  one clock only, so no lockup latch is needed.
- The reset synchronizer flops stay out of the chains. With ``test_mode`` at 1
  the synchronizers are bypassed and ``rst_n`` and ``presetn`` reach the flops
  directly, so the tester controls reset.
- Clock gates take ``scan_en`` on their test enable, so every gated flop
  shifts.
- The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
  shift paths behind the clock gates are timed and repaired. Only the sign-off
  modes hold them by case analysis.
- A shift simulation runs a pattern through every chain of the stitched
  netlist.

ECO provisions
--------------

After netlist freeze the macro placement and the clock tree stay as they are.
Each ECO is a script that starts from the base revision's routed database, so
either ECO can be taken alone. It adds or moves at most 300 instances, counted
from its own report. New flops join existing clock leaves and the scan chain
of their clock. The ECO is proved equivalent to its changed RTL, a patch in
``eco/`` that make applies to a copy, and is signed off again under its own
configuration with the same limits.

The ECO figures below (sizes, slacks and the ECO runs) were measured on the
routed database of the first base revision. Revision 2 of the base RTL has
not been laid out, so both ECOs must be made and measured again on its
database. Their patches are generated on revision 2, and only their bench runs
have been run on it.

Spare cells are placed after global placement, before the clock tree. The
first revision's routed database holds 20 clusters of 30 cells (4
``SDFHx1``, 6 ``NAND2x1``, 6 ``NOR2x1``, 6 ``INVx1``, 4 ``XOR2x1`` and 4
``AO22x1``): four beside the lock table, two beside the shaper, two at the
configuration crossing, one in each bank channel and four across the middle
band. ECO A took 69 of them, because its mapping uses mostly other kinds
and buffers.

From the second revision on, the pool is sized from ECO A's mapping and
holds 1,533 spares in RVT: the gates that ECO A used most, over the lock
grant, the commit entries and the expiry port; buffers on a 20 um grid over
the free core for repair and hold fixing; and spare flops on ``clk`` at the
lock grant and the crossing and on ``pclk`` at the crossing for ECO B. The
implementation flow notes (*Spare cells*) derive its kinds, numbers and
places. An ECO takes a spare of a cell's footprint within reach before it
adds an instance, and a taken spare is rewired in place. Spare inputs are
tied off, and spare flops join a chain only when an ECO uses them. Cells
that an ECO cannot take from a spare are placed new in the free space,
which the low utilization leaves.

ECO A. When a fill meets a commit for the same order inside the commit's
contention window (lookup in k to k+2), the fill wins if its match time is at
or before the commit entry's tick, by the sign of their 48-bit difference.
The commit is then dropped at its confirm. No message is sent and no state
is written, its entry is released, and the shaper gets its token and credit
back. The change sits in the one-cycle lock grant and is the larger of the two
ECOs, with a 48-bit compare for each lane (*ECO A revision* below). Note that the commit
removed its queue entry at its grant, so the winning fill must not clear the
live bit at the order's ``{qid, qidx}``, which may already belong to a new
reservation.

ECO B. A new bit of ``CTRL``, ``AUCTION_HOLD``, also holds session-close
expiries in the shaper while the market state register reads auction. Held
expiries stay in the session-close queue in their order and keep their
sequence, and time expiries keep leaving. The bit and its crossing are given
in the interface specification. The ECO B revision changes the shaper as
follows.

- The core's copy of ``AUCTION_HOLD`` reaches the shaper beside ``CTRL.RUN``.
  The session hold is high in every cycle in which that copy is 1 and the
  market state register reads auction (3). It is formed from two flops, so it
  adds no path from a port.
- While the session hold is high, the live head of the session-close queue is
  not a candidate for a commit. The time queue is chosen exactly as before,
  and still goes first when both heads are ready.
- A held head reserves neither a token nor a credit, so during a hold every
  token and credit goes to time expiries.
- Dead written heads of both queues are still dropped at once, because they
  send no message. A fill, cancel, disarm or modify of an order whose
  session-close expiry is held kills the queued entry as in the base
  revision.
- A commit that the shaper issued before the hold began is not withdrawn. The
  shaper issues a commit only while none waits for its grant, so its grants
  are at least two cycles apart, and a granted commit leaves three cycles
  after its grant. Those granted in the three cycles before the hold leave in
  its first three cycles, and the one that waited leaves later, so at most
  two session-close expiries leave after the hold begins, and from its
  fourth cycle on only the one that waited.
- The session-close queue keeps its entries in the order of their
  reservations. Once it is full, a bank's session pop waits for its
  reservation and holds the bank's link engine. The base drops such a pop
  only for a queued placement, because a full session queue drains again as
  soon as the time queue has nothing ready. A hold keeps it full for as long
  as the auction lasts, and the walker would then stop at the first slot with
  a due order in that bank. While the bank's copy of the hold is high, the
  revision therefore also drops a session pop that has waited ten cycles
  when a walker drain or a due pop waits in its bank. With the hold low the
  base's rule stands. The pop is tried again once the bank has no other list work, so the
  walker goes on sweeping the wheel and every bank pops its due list. Each
  walker drain of such a bank still waits up to 12 cycles for the pop to be
  dropped, which W charges (Lateness).
- While the session hold is high, the session drain takes no start from the
  placements of its bank and starts only when no placement is queued. Each
  bank's link engine keeps a registered copy of the hold for this. A pop
  that claimed the start after every placement would wait for a reservation
  that cannot come and be dropped, so the bank's arms and modifies would be
  placed about five times slower than with no drain.
- Expiries from a due list are time expiries and keep leaving during a hold.
- While a draining list still holds orders the drain stays active for the
  whole hold, and a move to closed then waits for it.
- The hold ends in the first cycle in which either condition is false. A move
  from auction to halt keeps both queues stopped, and a move from auction to
  closed ends the hold and is a session close.

The market state register samples ``me_mkt_state`` at every ``clk`` edge, so
the hold applies to commits issued from the cycle after the edge at which the
port first reads auction. ``rst_n`` clears the core's copy of the bit, and the
reload after the reset brings back the APB value. Held expiries are lost with
the rest of the queues, as any queued expiry is. ``presetn`` alone clears the
APB register, and the transfer that follows clears the core's copy together
with ``CTRL.RUN``.

The bit is the top bit of the held configuration word, so every base register
keeps its name. We synthesized the patched RTL once with the base synthesis
script, before the withheld session claim was added. It added three flops and
renamed none. The claim adds one flop in each bank's link engine:

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock
     - Chain
   * - ``apb_auction_hold_reg`` (``CTRL`` bit)
     - ``pclk``
     - 7
   * - ``u_config_sync.cfg_hold[30]_reg`` (held word)
     - ``pclk``
     - 7
   * - ``cfg_auction_hold_reg`` (core copy)
     - ``clk``
     - the ``clk`` chain nearest the crossing
   * - ``u_link_engine.sess_held_reg`` of each bank (copy of the hold)
     - ``clk``
     - the chain of the bank's other flops

In the link engine the copy of the hold joins the session queue's high mark
in a kept net (``sess_blocked``), which the claim and the session start
read. The high-mark flop keeps its base name (``sess_high_reg``), and the
ECO gates that flop's output with the hold in each bank, because synthesis
cannot fold the kept OR into the gates after it (r48).

The flat netlist has 88,901 logic cells against 88,835, but ABC maps the whole
design afresh and moves thousands of cells between types, so that difference
is not the size of the ECO. Synthesized alone, the three changed modules
differ by a few cells:

.. list-table::
   :header-rows: 1

   * - Module
     - Base cells
     - ECO B cells
   * - ``gts_shaper``
     - 859
     - 850
   * - ``gts_apb_regs``
     - 341
     - 347
   * - ``gts_config_sync``
     - 1,157
     - 1,165

We expect the ECO script to add the three flops and about ten gates, and in
each bank's link engine one flop for the copy of the hold and about five gates
for the dropped session pop and the withheld claim, about 60 cells in all and
far below the limit of 300 instances. The counts above come
from the first base revision. On revision 2 only the link engine was
synthesized alone with the flow's mapping, which gives 3,372 cells against
3,358 and the same 621 flops. ABC maps the engine afresh around the change,
so that difference is not its size. The gates can come from spares beside the crossing, the shaper
and the bank sequencers. Spare flops hang on ``clk``, so the core copy can be a
spare flop, while the two ``pclk`` flops are placed new on a ``pclk`` leaf, or
are spare flops whose clock pin is moved to one.

The ECO B cases run inside the existing bench runs:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO B case
   * - ``session``
     - The market enters auction in the middle of a close drain, with the bit
       set and with it clear, and the bit is set and cleared while the market
       reads auction. Time expiries fall due during the hold and keep leaving.
       The market moves from auction to halt and back. Held expiries of one
       bank, armed one every ten cycles, leave in the reverse order of their
       arms, because a list is entered and left at its head, and the sequence
       numbers run on without a gap. In one case the held list and due time
       orders share a bank, so that its session pop waits for a full queue,
       and arms with a tick already past go to that bank's due list during
       the hold. Every due time order leaves during the hold. A burst of 80
       arms into a bank whose held drain is beyond a full queue must be taken
       in at most twice the cycles of the same burst with no drain
       (``hold_arms``). The hold begins at four offsets against session-close
       expiries that leave one every two cycles, and at most two may leave
       after it begins, none after its fourth cycle (``hold_start``, design
       review R3V-6). Dead nodes of a held bank lie in 32 consecutive slots,
       so that each walker drain waits for the dropped session pop, and every
       time expiry must meet the lateness bound (``held_walker``, R3V-7).
       ``session_stream`` runs its stream in bank 5 as well as bank 6,
       because each bank has its own copy of the hold in the drain's start
       rule.
   * - ``reset_core``
     - ``rst_n`` alone during a hold, with a command on each channel offered
       through the reset and taken in the first cycle of ready. The reload
       restores the hold.
   * - ``reset_apb``
     - ``presetn`` alone during a hold. The first access after it reads
       ``CTRL`` as 0, and ``RUN`` written alone then lets the held expiries
       go while the market still reads auction.
   * - ``config``
     - Field widths and reset value of ``CTRL`` with the new bit.

ECO A revision
~~~~~~~~~~~~~~

When a full fill meets an expiry commit of the same order inside the commit's
contention window, the fill wins if its match time is at or before the commit
entry's tick, by the sign of their 48-bit difference. The commit is then
dropped at its confirm. No message is sent, no sequence number is used and
no state is written, and the shaper gets its token and credit back. Every
other meeting of requests keeps the base rules of this document, so outside
this case the lock table still grants by arrival. Where this revision and the
sketch above differ, the revision holds: the tick comes from the confirm
register rather than from a select of the hit entry, and the entry is freed
one cycle after the drop.

Window. A commit granted in cycle k is confirmed in k+2. Under ECO A the
window covers the fill lookups of k to k+2, and the decision is made in k+2,
the cycle in which the confirm register holds the commit. We drop the
confirm rather than end the window at k+1 for two reasons:

- A fill accepted in the cycle in which the shaper issues the commit has the
  commit's stamp, so a commit granted at once goes first. A commit that waits
  at the lock and meets such a fill in one lookup is ordered by the base tie
  rule, which grants the fill first by lane order, and the fill then takes
  effect before the commit, which is granted dead later. That fill is still at the fill
  channel's head in k+1 and is looked up first in k+2. This is the common
  race, and a window that ends at k+1 would reach only fills that already
  waited in a lane beside a waiting commit.
- In k+2 every fill that can contend sits in a lane, and the commit's tick is
  in the confirm register. One compare then needs only a select between the
  two lanes, and no select of the six commit entries.

The decision comes late in k+2, after the entry hits, the contention tests
and the compare, while the confirm paths cross the block to the eight banks
and end in the 32-bit sequence count. The confirm therefore leaves the lock
table as in the base revision, and the drop acts one cycle later from flops:

- The drop flop (``cm_dropped``) returns the credit and the token to the
  shaper. At each bank it also clears the confirm's valid bit before the
  confirm FIFO, so the bank never takes the dropped confirm.
- The lock grant is not held in the cycle of the drop. Where a dead commit
  returns its credit in that cycle, the shaper keeps the drop's return for
  the next cycle without one. The commit lane grants one commit a cycle and
  a drop follows its grant by three cycles, so at most three drops wait
  (``drops_waiting``).
- The transmit register loads the message as in the base revision, and a
  flop of the drop in the transmit block holds it off ``exp_valid``.
  ``exp_data`` then keeps the dropped message's fields while ``exp_valid`` is
  low. This flop sits beside the count and is kept apart from the drop flop.
- The sequence count and the credits owed take a message at its load, as
  in the base revision, and give a dropped one back in the next cycle. In
  that cycle the messages sent are read from the sequence field of
  ``exp_data``, which still holds the dropped message's number, and the
  credits owed are read one lower. The numbers run on without a gap and
  ``EXPIRED`` never steps back. With no drop the port computes as in the
  base, so the patch can reach it through the drop flop alone.
- The winning fill is marked by its session bit, which fills leave clear.
  The lane arbiter sets the bit in the fill's lane register in the confirm
  cycle, and the lane holds the fill until its grant.
- Each bank takes the fill's mark from a flop of the event head, which waits
  at least one cycle in ``S_IDLE`` before its ``S_EVENT``. The kill then
  keeps the base logic, gated by a new flop.

The compare then ends at the lane registers and drop flops beside the lock
table, and the lookup and grant keep their one-cycle timing. In the first form of
this revision the drop gated ``cf_valid`` and ``msg_valid`` in k+2, and the
patch stage measured setup missed by 983 ps at the top bit of the sequence
count, whose carry starts at the confirm (run r28).

Contention. In k+2 a lane contends when all of these hold:

- it holds a full fill,
- its handle hits the commit entry that is being confirmed,
- its generation equals that entry's generation,
- no older request for the same handle waits in the other lane, apart from
  partial fills and marks. None can wait in a channel, because the lane
  arbiter holds the fill's head back until they have left. The test takes
  no generation, so an older cancel with a stale generation also holds the
  fill, and both are rejected after the expiry.

Age is the arrival stamp. Among equal stamps the channels rank as in the lane
arbiter and the interface specification: ``prs0``, ``prs1``, fill, trigger.
The lanes carry their events' channels, so an arm, modify or cancel with the
fill's stamp is older than the fill, and a trigger with its stamp is younger,
in either lane, as in the base grant.

A partial fill or a mark never holds a full fill back, because neither ends
the order and requirement 12 asks the full fill to win against the expiry.
The winning fill is then granted ahead of the older partial fill or mark,
which finds the order filled and is rejected (counted in ``REJECTED``, and a
partial fill is not counted in ``LATE_FILLS``). Apart from the dropped commit
itself, this is the only request that a winning fill overtakes. A cancel,
disarm, modify or arm still holds the fill, and so does an older full fill.

The contending fill wins when its match time is at or before the entry's tick.
At most one lane contends, because two full fills of one handle are ordered by
age. These fills lose, and the base outcome holds (the expiry leaves and the
fill later finds the order free):

- a fill whose match time is later than the tick,
- a fill first looked up in k+3 or later, as one that waits at its channel
  head while an older partial fill and an older mark of the order hold both
  lanes,
- a partial fill, because the order stays armed after it and its expiry must
  leave anyway. Dropping the commit for it would need a new queue reservation
  and a placement, which no ECO of this size can add.
- a fill of another generation, which the bank would reject,
- a fill that waits behind an older request for the order, other than a
  partial fill or a mark.

Seen at the ports, a message in ``exp_valid`` at cycle m was granted in m-3. A
full fill with the order's generation and a match time at or before the
message's tick, accepted at ``me_fill`` in m-4 or earlier, must have dropped
that commit unless it was held by an older request for the order or by full
lanes. The reference model under the patch applies this rule in its strict
mode, and takes either outcome for a fill behind an older partial fill and
an older mark of the order, which may hold both lanes.

Compare. The lane select takes lane 0 when lane 0 holds a full fill whose
handle hits the confirmed entry, unless lane 1 holds one too and is older,
and else lane 1. The age bit comes from the stamp compare that the lanes
already have, so the select can only pick the fill that may contend, and the
drop needs the selected lane to contend and its compare to pass. The lanes'
hits on the commit entries and the age bit are registers, so the select is
known early in the confirm cycle. One 48-bit compare then follows it, which
subtracts the selected match time from the confirm register's tick and takes
the sign. The borrow ripples through blocks of 16 bits, and the two upper
blocks ripple for both borrows in. In the first form of the revision the
hits were compared in the confirm cycle, so the hits, the select and the
compare were in series, and after sizing the drop arrived 1,165 ps after
the clock edge at SS (run r28). Cells, with the select and the compare as
the patched synthesis maps them, the rest counted by gate:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - select of the lane's match time and one compare by the sign of the
       48-bit difference
     - about 235
   * - contention tests of both lanes, lane select
     - about 35
   * - drop and drop flops, the dropped entry's flops, release and age-bit
       changes, fill mark in the lane register
     - about 40
   * - credit return and drops waiting in the shaper, kill flop and gate and
       confirm gate in each of eight banks
     - about 50
   * - gate at ``exp_valid``, select of the messages sent (three gates a
       bit), credits owed
     - about 130
   * - equal-stamp compare (16 bits), rank and exclusion terms, older-fill
       select
     - about 40
   * - total
     - about 530

The revision does not fit the limit of 300 instances by this count, and the
patch adds more, because the comparison also patches base logic that
synthesis folded the new flops into (the banks' kill and the lanes' commit
hits among them). The patch stage offers every new cell to the spare
cells, which take part of them (``doc/flow.rst``, *ECO A through fewer
nets*, and ``eco_a_size`` in signoff/pending).

Compare form. The compare gives the sign of the whole 48-bit difference. We
worked through three cheaper forms, and none of them makes the ECO smaller:

- Reuse of a compare of the base. No compare in the base netlist takes these
  operands. The lock table compares handles and stamps only. The state
  pipelines compare a fill's match time with the state word's tick for
  ``LATE_FILLS``, but only once the fill reaches its bank after its grant,
  which comes after the confirm. Their tick is not the commit entry's tick
  for a session-close expiry either, which carries the close tick. No base
  net holds the result in k+2, so there is nothing to reuse.
- The low K bits compared by the sign of their K-bit difference. This is
  exact only while the match time and the tick lie within 2^(K-1) of each
  other, and nothing bounds their distance. The match time is whatever
  48-bit value the matching engine sends. An arm may carry any tick within
  2^47 of the time count, and one in the past is due at once. A halt keeps
  due expiries for as long as it lasts, and the time count may go back
  (``STATUS[2]``). For example, an order armed at tick T leaves at once, and
  a full fill matched at T + 2^K has the low K bits of T, so a K-bit compare
  would let it win against requirement 12. The form is not used at any K
  below 48.
- The compare registered in k+1. The window gives this cycle. A full fill of
  the order that waits in a lane in k+1 hits the new commit entry, so it
  still waits in k+2, and it is older than any fill behind it on the fill
  channel. Without one, the only fill that can reach a lane for k+2 is the
  fill channel's head. One compare of the tick that the confirm register is
  loading, with a select between the older waiting fill and the head, gives
  the sign one cycle early, and the grant stays in one cycle. It costs a
  second 48-bit select (about 50 cells) and one flop.

We built the third form, which passes the twelve runs of the patched bench,
and ran the patch stage on ``close.odb``. The worst
setup slack at SS after the stage's repair steps went from -1,049.5 ps to
-496.0 ps. The patched synthesis then mapped the grant differently, though,
and the patch-point search copied the cones of 57 endpoints (the bank credit
registers among them) instead of 9. The count rose from 945 to 1,379. The
revision therefore keeps the compare in k+2, since the instance count is the
limit that it misses by most. With the drop registered (above) the compare
no longer sits on the confirm paths, which removes the reason for this form.

Registered compare, not taken. A fourth form computes the compare of each
lane in k+1 and registers it (``tick_ok[r]``), with the inverted sign of
``confirm_word.tick`` minus the match time that lane r will hold in k+2. The
confirm register loads ``confirm_word`` on the edge after
``confirm_pending``, and each lane loads the arbiter's head select or holds,
so in k+2 the flop equals the direct compare in every cycle, and the drop
selects one of the two flops. An assertion in the lock table checks both
flops against the direct compare at every confirm. The form is exact and
takes the compare off the confirm paths, but the lane's next match time
depends on the changed grant and has no base net, so the ECO rebuilds each
lane's head select and the patch-point search copies the cones of 257
endpoints. It counted 4,941 instances on ``close.odb`` with setup at SS
missed by 2,325 ps after repair, so the revision keeps the compare in k+2.
The patch is kept as ``eco/trials/eco_a_registered_compare.patch``.

One synthesis of the patched RTL with the flow's own script gave these counts
against the base netlist of the same sources. The net difference is far below
the estimate, because ABC maps the logic around the change differently, so it
does not bound the ECO's size.

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - ECO A
     - Difference
   * - gates, without buffers and ties
     - 72,222
     - 72,164
     - -58
   * - flops
     - 16,553
     - 16,556
     - +3
   * - buffers
     - 9,108
     - 9,174
     - +66
   * - logic in all (cells, flops, clock gates)
     - 88,856
     - 88,801
     - -55

Compared instance by instance, the two netlists differ in far more than 300
cells. By cell type, 1,233 cells of the patched netlist have no counterpart
of their type in the base and 1,222 base cells are gone. The function-based
comparison of the ECO flow (``eco_diff.py``) finds 810 base registers whose
fan-in changed, 6 registers added and 3 removed, with 8,988 cells in the new
cones. A resynthesized cone therefore cannot be copied onto the routed base.
The ECO has to add the logic of the table above by hand at the lanes' grant,
and ``check-eco-size-eco_a`` on its database gives the count that is judged.

The function changes reach every register behind the lanes' grant, because a
lane that won takes its grant from a new flop. No net of the base netlist
keeps the name of the grant, the hit, the confirm or the credit return, so
the ECO has to find the nets where it joins by their function.

For the first form, in which the drop gated the confirm in k+2, a quick
OpenSTA run at SS on the patched netlist, without wires and with the
functional constraints, gave a worst setup slack of -12.5 ps, against
+210.1 ps on the base netlist of the same sources. The worst path starts at
a handle bit of lane 1 and runs through the hit on the commit
entries, the lane select, the 48-bit compare and the gated message valid into
the carry chain of the transmit unit's sequence counter. The other gated
endpoints met without wires:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack at SS, no wires (ps)
   * - sequence counter (``stat_expired[27]``)
     - -12.5
   * - crossbar confirm word (``bk_cf_word[40]``)
     - +53.7
   * - bank confirm valid (``u_bank[5].u_bank.cf_valid``)
     - +83.4
   * - transmit register (``exp_valid``)
     - +87.7
   * - won flops
     - +204.3

The crossbar confirm registers sit 110 to 130 um from the lock table, so the
placed design lost far more of this margin. Sending the whole confirm in k+3
also removes the path, but in a trial of it the ``reset_apb`` run missed its
bound of 300 cycles for 33 expiries (375 cycles). The revision therefore
sends the confirm in k+2 and registers only the drop, and the twelve runs
pass on it (run r28).

Dropped commit. The drop is registered, and in k+3 the register returns the
credit and the token through the shaper, on the same path as the return of a
dead commit. The credit counts at the end of k+3 and can be taken by an issue
from k+4. The commit lane gets no grant in k+3, so a dead commit's return
never falls in the same cycle, because the transmit unit adds at most one
internal return a cycle. The token reaches the bucket one cycle later, capped
at ``TOKEN_DEPTH`` as any returned token. ``EXPIRED`` and the sequence number
do not move, and the bank sees no confirm.

Lock handoff. No bank release comes for a dropped commit, so the drop flops
free its entry at the end of k+3 and take it out of the hits that both
lanes load or hold, as a bank release does. The drop decides late in k+2,
so it reaches these registers, which sit on the grant's paths, only from
its flops; in k+3 the entry still holds the order against both lanes.
When the other lane holds a request for the same order, the drop flops also
set the lanes' age bit so that the winning fill goes first. That request can
only be an older partial fill or mark, which then waits for the fill as for any older request and hits
its event entry after the grant. A request for the order that reaches a lane
later is younger than the fill. From k+4 the fill is granted by the base
rules alone, so the grant logic is that of the base revision, and a won fill
in lane 0 still gives way to an older event of another order of its bank in
lane 1. Each lane has its own won flop, set by a drop for that lane and
cleared at that lane's grant, which marks the fill for the bank (queue index
below). A winning fill can wait for a bank credit while the next commit is
dropped for the other lane, so one flop for both lanes would lose the first
mark. The won flops and the drop flops take the lock table's synchronous
reset, from its own reset register. The fill is granted in k+4 at the
earliest. It contends with a commit, so the 8-cycle settle bound, which holds
without contention, does not apply to it. The commit lane takes a new commit
in every cycle but k+3.

Queue index. The commit removed its queue entry at its grant in k. The order's
state word still reads expiring, and its ``{qid, qidx}`` may already belong to
a new reservation of that queue. The handoff makes the winning fill the first
operation on the word after the drop, and the lock table has checked its
generation, so the bank accepts it. The lock table sets the fill's ``session``
bit, which fills otherwise leave clear, and the bank writes such a fill's word
filled without the kill. No other request can reach the expiring word before
it, so no kill is ever sent to the stale index. ``LATE_FILLS`` counts the fill
as before, against the state word's tick.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Under ECO A, the fill winning
   * - k
     - commit granted, queue head removed
   * - k+1
     - confirm pending, commit entry read into the confirm register
   * - k+2
     - fill lookup refused on the commit's hit; compare; confirm and message
       leave the lock table; drop and won lane recorded
   * - k+3
     - bank confirm valid and ``exp_valid`` cleared by the drop; credit and
       token returned, commit lane held; fill lookup refused on the commit's
       hit; commit entry freed and age bit set at the end of the cycle
   * - k+4
     - fill granted at the earliest
   * - k+5 on
     - fill in the bank as any fill, written filled without a kill

Tests under the patch, added to the ``race`` run:

- a fill matched before, at and after the tick, with the fill in k+2,
- a fill matched 2^16, 2^32 and 2^40 after the tick, and 2^47 - 1 after it,
  which must lose, and one matched 2^16 - 1, 2^32 - 1, 2^40 - 1 and
  2^47 - 1 before it, which must win, so that a compare of fewer than 48 bits
  fails on one of each pair,
- a fill that waits in a lane before the confirm and one that reaches its
  lane in k+2, each matched one tick before and one tick after the tick, with
  a partial fill of another order of the opposite outcome behind a waiting
  fill on the fill channel,
- a fill whose first lookup falls in each cycle of the window and one cycle
  outside it on both ends, the commit waiting behind a partial fill's lock so
  that fills can wait beside it,
- a fill and a commit with no credit free, and a partial fill in the window,
- the credit and token returned (a second order leaves on them),
- the queue index of the dropped commit reserved again by a later expiry,
  which must still leave,
- a fill that loses, which must be rejected after the expiry,
- a full fill behind an older partial fill or mark of the order in the other
  lane, which must win,
- an older full fill in lane 1 with a newer fill of another generation in
  lane 0, which must win in every lane order,
- a full fill and a ``prs0`` cancel accepted in one cycle, also with the
  fill in lane 0 and the cancel in lane 1, where the expiry must leave,
- two commits dropped in a row while the first fill waits for a bank credit,
  after which both orders must be armed and expire again,
- ``rst_n`` in k+3 while a won fill waits, after which the first event of
  lane 0 must follow the base rules,
- a full fill one cycle behind an older partial fill and an older mark of
  the order, which take both lanes, and a full fill in the cycle of or one
  cycle after a ``prs0`` cancel of the order with the previous generation.
  The expiry must leave, and ``REJECTED`` must count every request of the
  order (``lane_holds``, design review R3V-8 and R3V-9).

Verification
------------

The testbench is self-checking against the reference model and selects a run
with ``+test=NAME``. Every run checks every outcome that it causes against
this specification and the interface specification.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - The sustained mix above, offered at its rates (half a command a cycle
       on each channel, catching up after a stall) with the count running
       one tick a cycle, once at ``SLOT_SHIFT`` 10 with ticks 1 to 2 slots
       ahead and once at 6 with ticks 20 to 28 slots ahead. Events and
       expiries are counted over the same 8,000 cycles after 3,000 cycles of
       the mix. Prints the lower of the two settings as
       ``FIGURE events_per_cycle`` (at least 2.0) and
       ``FIGURE expiries_per_cycle`` (at least 0.5), and ``LOCK_PEAK`` (at
       most 24), and gives the activity for power. The run fails below 1.32
       events a cycle at ``SLOT_SHIFT`` 10 or 0.25 expiries a cycle at
       either setting, floors just under the least figures of this
       stimulus over seeds 1 to 1,024.
   * - ``rates``
     - Each command of the rate table alone on spread handles at
       ``SLOT_SHIFT`` 10, with every list in the walker's level 1 period so
       that the head cache rarely holds a target: arms 8 to 71 slots ahead
       (a bank's consecutive arms 37 slots apart, then at random slots),
       modifies that move orders from inside their lists to slots 72 to 103
       and back to random slots, modifies that keep their slot, fills and
       triggers alone and together, 4,000 keeping modifies, partial fills
       and marks on all four channels, cancels, and expiries spread over the
       banks or all in one bank. Each rate is taken from the (n/8)th to the
       (n - n/8)th acceptance or message of its batch, so the pipeline's
       fill and drain stay out, and is printed as a figure for its goal at
       the stated rate. An acceptance window starts and ends at the first
       acceptance of a cycle, so a batch taken at two in every cycle reads
       2.000. The random arms, the mix, the moves to later slots and the
       keeping modifies are measured again by ``full_arms``, ``slot_mix``,
       ``move_later`` and ``keep_slots``, and their figures give the lower
       rate. ``move_later`` repeats the later moves on the draw of random
       arms of seed 985, and ``keep_slots`` gives 2,048 keeping modifies in
       level 0 and in level 1 while the time count runs one tick a cycle, so
       that the walker passes a slot inside the batch. ``keep_lists`` gives,
       with the count running the same way, two batches of 2,048 modifies
       that keep session orders of their epoch and two that move orders on
       the next period's level 1 list to other level 0 slots of that period.
       All three fail below the stated rate.
   * - ``race``
     - A fill against a commit of the same order at each cycle of its window,
       and while the commit waits for a credit. A fill racing a walker pop on
       the same list, and a fill into a bank loaded at one event every four
       cycles. The fill settles within 8 cycles and no expiry leaves after it.
   * - ``wrap``
     - Expiry ticks across a 2^32 boundary, a halt longer than 2^32 ticks,
       and a walker held back for longer than a level 0 revolution with arms
       and modifies meanwhile. No expiry leaves before its tick, and every
       message carries the full 48-bit tick.
   * - ``cascade``
     - The two cascades of 2,048 orders in the lateness table, each within its
       bound.
   * - ``session``
     - Closes with 500 session orders and the session queue held or slow
       while time expiries are due, which keep leaving. Orders armed after a
       close survive it. Orders modified between time and session expiry
       around a close expire by their new kind. Session arms offered behind
       moving modifies of their bank still wait in the parser heads and
       lanes at a close 9 to 30 cycles after their acceptance, and all of
       them expire with it. These closes come once as the 16-bit arrival
       stamp's top bit rises and once with it set.
   * - ``collide``
     - Requests for one handle from several channels and the commit lane in
       one cycle and in consecutive cycles, including a refused fill and a
       later commit. The oldest wins, and every outcome follows the operation
       table.
   * - ``link``
     - Arms and moving modifies beyond the link ports' rate, with fills,
       cancels and triggers mixed in. List credits run out, fills still
       settle within 8 cycles, and fills, cancels and triggers keep their
       rate.
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length in mid-traffic and in each cycle
       of a transfer between the clocks, with the receiver reset with it,
       after odd and even numbers of configuration writes. Credits, sequence
       numbers and the core's configuration are as stated, and a transfer is
       taken in the first cycle of ready.
   * - ``reset_apb``
     - ``presetn`` alone at its minimum length in mid-traffic and in each
       cycle of a transfer. The core's configuration equals the APB registers
       once the transfer completes, ``SLOT_SHIFT`` reads the core's width, and
       the book is untouched.
   * - ``reset_both``
     - Both resets at their minimum lengths from a random start state,
       released in either order. ``rst_n`` asserted while ``clk`` is stopped
       leaves every status register at the last word taken, until the core
       sends again after the release.
   * - ``config``
     - Configuration writes and status reads in every cycle of the
       handshakes while traffic runs. The time count steps a slot forward
       and back again 1 to 24 cycles later, and orders on a due list are
       popped with the count back before their ticks while moving modifies
       and arms fill the same bank. No order leaves before its tick and every
       one leaves once the count passes it.

Each run above goes on with the cases that the testbench lists against it
(``folded_cases``), each from power-on with both resets and with its own
seed, and passes only if all of them pass. Each case also runs alone as
``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases that follow it
   * - ``race``
     - ``equal_mark``, ``equal_fill``, ``equal_credit``, ``hidden_halt``,
       ``hidden_fill``, ``partial_stream``
   * - ``wrap``
     - ``overdue``, ``overdue_stream``, ``wrap_run``, ``wrap_past``,
       ``wrap_half``
   * - ``rates``
     - ``full_arms`` with seed 13, ``slot_mix``
   * - ``cascade``
     - ``cascade_moves``
   * - ``session``
     - ``late_arms``, ``drain_race``, ``rearm_close``,
       ``pop_across_closes``, ``held_close``, ``drain_end_pop``,
       ``held_close_tick``, ``session_stream``
   * - ``link``
     - ``far_arms``, ``place_stream``, ``cancel_stream``, ``moved_slots``,
       ``head_moves``, ``high_mark``
   * - ``reset_core``
     - ``reset_edge``
   * - ``reset_apb``
     - ``reset_apb_width``
   * - ``reset_both``
     - ``reset_both`` with seeds 60 and 45, ``reload_width``
   * - ``config``
     - ``shift_change``

The other cases drive and check the following:

- ``far_arms``: a due order armed behind three far arms of its bank, with
  its tick in the present slot and in the next one, must leave within its
  slot's drain time.
- ``late_arms``: session arms offered back to back to one bank, 2 with the
  close 9 cycles after the last acceptance and 24 with the close 17 and 40
  cycles after it, must all expire with that close.
- ``overdue``: with the time count standing still and the walker at
  ``now_slot``, orders armed with ticks 1, 3, 40 and 300 slots back, and one
  behind three far arms of its bank, must each leave within the lateness
  bound. An order of the present slot must not leave until the count passes
  it.
- ``overdue_stream``: six bursts of 12 arms with ticks already past, into
  one bank, while the count runs in 1,024-tick slots and 96 orders of the
  other banks fall due. Every order leaves within the lateness bound.
- ``drain_race``: session orders of one bank are drained while a session arm
  of the next bank, behind three far arms, is accepted 2 cycles after the
  close or 0, 4, 9, 16 or 30 cycles before it, with one to three resident
  orders. Every order expires with the close that its acceptance gives it,
  and a second close finds none left behind.
- ``shift_change``: with ``CTRL.RUN`` set and no order armed,
  ``SLOT_SHIFT`` is written to 5 and then to 13, the count running at a
  rate that keeps a slot 32 cycles long, and 32 arms due within eight slots
  follow each write. Every order leaves at the end of its slot within
  the lateness bound (design review, R2-17).
- ``wrap_run``: with ``SLOT_SHIFT`` 5 and the count at one tick a cycle from
  about 4,000 ticks below 2^48 across the wrap of the tick, 120 orders due
  every 60 ticks on both sides of the wrap. Every order leaves within the
  lateness bound (design review, R3-3).
- ``wrap_past``: just after a wrap, with the count near 1,000,000, 16 orders
  armed with ticks 2^20 to 2^35 behind it. Each starts at its acceptance
  and leaves within the lateness bound.
- ``wrap_half``: the count runs at one tick a cycle across tick 2^47, at
  ``SLOT_SHIFT`` 10 and then 5, with 16 orders due on both sides of it.
  While the walker is in the last slot below 2^47, orders are armed three
  slots, one level 1 period and two level 1 periods ahead across it, and
  after the crossing four orders are armed with ticks 1 tick to 2^20 ticks
  behind 2^47. Every order leaves within the lateness bound, and the orders
  armed ahead of their slots leave in slot order (design review, R3V-2).
- ``full_arms``: at ``SLOT_SHIFT`` 10 with the count at the start of a
  level 1 period, 2,048 arms on handles 0 to 2,047 into an empty wheel, the
  even handles on ``prs0`` and the odd ones on ``prs1``, at random slots 8
  to 71 ahead. The rate depends on the seed, and the rates run takes the
  seed with the lowest rate of a sweep.
- ``slot_mix``: the 4,000 requests of the mix in the rates run on 2,048
  orders armed with handle h in level 0 slot h mod 64.
- ``cascade_moves``: in 16-tick slots, bank 3 takes a level 1 cascade of
  128 orders due in slot 0 of the new period, while both parser channels
  move 96 other orders of the bank between the second and third periods
  after it, six times each, so the bank's list credits stay taken. Every
  expiry must meet the lateness bound (design review, R3V-3).
- ``place_stream``: 16 orders fall due with the count standing still, half
  of them in bank 2, while 200 arms into later slots of bank 2 are offered
  back to back. Every order must leave within the lateness bound (design
  review, V2-4).
- ``cancel_stream``: in 64-tick slots, eight orders of bank 0 fall due in
  one slot while both parser channels offer 1,500 arms into later slots and
  cancels of them to bank 0 at the bank's rate. The count steps past the
  slot after the first 64 commands and stands still. Every order must leave
  within the lateness bound (design review, RV-1).
- ``moved_slots``: in 32-tick slots, one order in each of 96 consecutive
  slots over all banks and eight orders in the slot after them. The count
  steps past them all and stands still, and a modify moves each of the 96
  to a far slot shortly before the walker reaches it, one every 24 cycles,
  so the walker pops and places every one of them again. The eight orders
  must leave within the lateness bound (design review, R3V-5).
- ``head_moves``: bank 0 takes 96 arms into one level 0 slot, and ``prs0``
  then moves them to a later slot newest first, one modify a cycle, so that
  each move takes the head of its list with a next node. The run fails
  above 7.0 cycles a move over the middle three quarters of the batch
  (design review, R3-20).
- ``high_mark``: with the receiver's credits held, bank 7 pops 31 orders
  from a walker drain, then from its due list and then at a session close,
  which takes each queue one entry past its high mark with no placement
  queued. A mark of every order sent after the pops must find it expiring,
  so no expiry may carry trig 1.
- ``reset_apb_width``: ``SLOT_SHIFT`` 13 with the count at 384 ticks a cycle
  (21 cycles a slot) and traffic on all four channels, orders in levels 0
  and 1. After 3,000 to 5,000 cycles ``presetn`` alone for two or three
  ``pclk`` cycles, with no arm or modify in flight, then ``CTRL.RUN`` is
  written 1 and traffic goes on. ``SLOT_SHIFT`` must read 13, and every
  order must leave. Three rounds.
- ``reload_width``: ``rst_n`` at its minimum length at ``SLOT_SHIFT`` 13,
  then ``presetn`` 15 to 40 ns later for 48 ``pclk`` cycles, or, with
  ``pclk`` stopped through ``rst_n`` and the state clear, ``presetn`` for two
  ``pclk`` cycles from 0 to 3 cycles after the first ready cycle. Arms are
  taken as soon as the ports are ready. If they became ready during
  ``presetn``, ``SLOT_SHIFT`` must read 13 after it, else 10, and every order
  must leave within the lateness bound (design review, R3V-11).
- ``reset_edge``: ``rst_n`` falls half a cycle before a ``clk`` edge while all
  four channels offer with ready high and expiries leave. No ready and no
  ``exp_valid`` may be high at that edge. Sixteen rounds.
- ``rearm_close``: partial fills keep one bank's state port busy while the
  walker pops the dead node of a cancelled handle, and the handle is armed
  again as a session order in the close cycle, 4 to 16 ticks after the
  slot's end. The order must expire with that close (design review, RV-3).
- ``pop_across_closes``: under the same fills a session order is popped by
  the drain of a close, a modify accepted 2 to 10 cycles after the close
  moves it to the next session, and a second close follows 8 to 20 cycles
  after the first. The second close must expire it (design review, R2-13).
- ``held_close``: a second close comes while the first one's drain runs,
  and a session arm accepted 2 to 8 cycles after the first close reaches
  its bank behind partial fills near the end of the first window. The held
  close must expire it (design review, R2-12).
- ``drain_end_pop``: every bank holds one dead session node at a close, and
  a time arm of bank 0 is accepted 0 to 15 cycles after it, so that bank
  0's last try of its draining list starts in the cycle after the drain
  has ended in some rounds. No expiry may leave and ``EXPIRED``,
  ``REJECTED`` and ``LATE_FILLS`` must not change. With the close probe
  the case also fails unless such a pop was seen, and each one must find
  its list empty and ask for no queue reservation (design review, R3V-13).
- ``held_close_tick``: three session orders of bank 5 keep a close's drain
  running while a second close comes 12 cycles later, and from the next
  cycle a session arm of another bank is accepted in every cycle for 48
  cycles, with the count at one tick a cycle. The held close's tick names
  the drain's last cycle L. Every arm accepted up to L must expire with
  that tick and every later one only with a third close. With the close
  probe, L must be the last cycle in which the drain was active (design
  review, R3V-10).
- ``session_stream``: eight session orders of bank 6 are on their list
  when the market closes, while both parser channels offer 600 arms into
  later slots of that bank and moves of them at the bank's rate, from 24
  commands before the close. The session drain must take the start after
  each placement rather than wait for the stream to end, and every
  session-close expiry must meet the lateness bound. The case fails unless
  a channel was held back on a command of the bank while its session orders
  were owed. With the close probe it also fails unless the drain wanted a
  pop while placements were queued.

- ``equal_mark``: a ``prs0`` cancel, a ``prs1`` arm of the next generation
  and a trigger mark of that generation are accepted for one order in one
  cycle. They take effect in channel order, so the mark is not rejected and
  the expiry carries trig 1 (design review, R3-1).
- ``equal_fill``: two arms of one order, the second with a past tick, and a
  full fill are accepted in one cycle. The first arm takes effect, the
  second is rejected and the fill fills the order, so no expiry leaves.
- ``equal_credit``: with the bank's list credits used up by 6 to 11 arms, a
  ``prs0`` modify and a ``prs1`` cancel, and a ``prs1`` arm and a trigger
  disarm, are each accepted in one cycle. Each pair takes effect in
  channel order.
- ``hidden_halt``: an order falls due during a halt, and a full fill of it
  waits behind another fill 1 to 4 cycles before the halt ends, while every
  channel carries requests for other banks. The fill is older than the
  expiry commit and wins, so no expiry leaves (design review, R3-2).
- ``hidden_fill``: arms of two other banks hold both lanes, so a full fill
  waits two deep in the fill channel, and a later ``prs0`` arm of its order
  must take effect after it.
- ``partial_stream``: 1,000 partial fills of 16 far orders of bank 4 are
  offered back to back, so each event credit is granted again as it comes
  back, and eight orders of bank 4 fall due 200 cycles into the stream.
  They must leave within the lateness bound, not after the stream (design
  review, R3V-4).
- ``commit_overtake``: an order of bank 1, 4 or 6 falls due during a halt,
  and a partial fill of it holds its lock entry while the halt ends and a
  full fill is accepted 1 to 5 cycles after the partial fill, so the commit
  and the full fill retry in one cycle. Exactly one of them takes effect. A
  full fill accepted before the commit's issue wins, one accepted after it
  is rejected, and the orders queued behind it or falling due meanwhile each
  expire once (design review, R3V-1). It is a listed miss, run by ``make -f
  tb/depth.mk bench-misses`` and not folded into a run, because some of its
  own checks are wrong.

The reference model assigns each arm or modify of ``rearm_close``,
``pop_across_closes``, ``held_close``, ``drain_end_pop`` and
``held_close_tick`` to the session of its acceptance cycle, as the close
stamp does. An arm or modify accepted after a held close reached the port
joins the held close if it was accepted up to the cycle whose tick that
close carries, and the next session otherwise. The model attributes a
session expiry whose tick lies before the held close's port cycle to the
drain that held it. In the other runs it accepts either session for one
accepted within the settle bound before a close or four cycles after it.

``make bench-depth`` runs ``workload`` with ``LOCK_DEPTH`` 24 and 48, and both
must meet the figures of ``workload``.

``make -f tb/depth.mk bench-probe-drain`` runs ``drain_race`` with a probe
bound into the wheel. It reports each cycle in which an insertion onto the
draining session list is granted while every draining list shows empty, and
whether the drain ended there.

``make -f tb/depth.mk bench-probe-close`` runs ``drain_end_pop``,
``held_close_tick`` and ``session_stream`` with a probe bound into the wheel
and into every bank's list engine. For every close it checks the tick,
stamp, epochs and window against the cycle in which the close takes effect,
it follows every session pop that starts in the cycle after a drain has
ended, and it counts the cycles in which the session drain wants a pop while
placements are queued. The three cases read its counts and fail when their situation was not reached or the rule
was broken. The sign-off runs leave the probe out, because the testbench
does not reach inside the block.

``make model`` runs the Murphi models ``model/murphi/messages.m`` (the
messages between lanes, lock table, banks, walker and shaper) and
``model/murphi/bank_pipeline.m`` (one bank's state pipeline and link engine
cycle by cycle). Each model states what it leaves out, and a counterexample
from either becomes a case of the testbench.
