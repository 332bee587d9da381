Bletilla-GTS interface
======================

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, low active, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, low active, asynchronous assertion
   * - ``prs0_valid``, ``prs0_ready``, ``prs0_data``
     - in, out, in
     - 1, 1, 96
     - west
     - parser command channel 0
   * - ``prs1_valid``, ``prs1_ready``, ``prs1_data``
     - in, out, in
     - 1, 1, 96
     - west
     - parser command channel 1
   * - ``me_fill_valid``, ``me_fill_ready``, ``me_fill_data``
     - in, out, in
     - 1, 1, 64
     - east
     - fill notices
   * - ``me_trig_valid``, ``me_trig_ready``, ``me_trig_data``
     - in, out, in
     - 1, 1, 64
     - east
     - trigger notices
   * - ``me_mkt_state``
     - in
     - 3
     - east
     - market state
   * - ``exp_valid``, ``exp_data``
     - out
     - 1, 96
     - east
     - expiry messages
   * - ``exp_credit``
     - in
     - 1
     - east
     - one returned credit per cycle in which it is high
   * - ``tc_time``
     - in
     - 64
     - south
     - exchange time count, every cycle
   * - ``apb_*``
     - 
     - 
     - north
     - APB slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - south
     - scan shift; ``scan_out`` is driven once chains are stitched

A transfer happens on a channel in each cycle whose clock edge sees ``valid``
and ``ready`` high. Ready is low during reset, during the state clear after
``rst_n`` and until the configuration has been loaded.

Parser command (``prs0_data``, ``prs1_data``)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 95:93
     - opcode
     - 1 arm, 2 modify, 3 cancel; others are rejected
   * - 92:82
     - handle
     - order handle
   * - 81:79
     - gen
     - generation
   * - 78
     - session
     - 1 session expiry, 0 time expiry (arm, modify)
   * - 77:48
     - reserved
     - must be zero, else the command is rejected
   * - 47:0
     - tick
     - expiry tick (arm, modify); ignored by cancel

Fill and trigger notices (``me_fill_data``, ``me_trig_data``)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 63:62
     - kind
     - fill: 0 partial, 1 full; trigger: 0 mark, 1 disarm; 2 and 3 are
       rejected
   * - 61:59
     - gen
     - generation
   * - 58:48
     - handle
     - order handle
   * - 47:0
     - match time
     - tick of the match

A rejected command or notice is accepted at the port, has no effect and is
counted in ``REJECTED``.

Expiry message (``exp_data``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:64
     - sequence number, from 0 after ``rst_n``, one more for each message
   * - 63:53
     - handle
   * - 52:50
     - gen
   * - 49
     - 1 for a session-close expiry
   * - 48
     - 1 if a trigger marked the order
   * - 47:0
     - expiry tick, or the close tick for a session-close expiry (for a
       close held for a running drain, the tick in the last cycle of that
       drain)

``exp_valid`` is high for one cycle per message. A message is sent only with a
credit in hand. The block holds ``EXP_CREDITS`` = 8 credits after ``rst_n`` and
gains one in each cycle in which ``exp_credit`` is high, up to 8. A credit
returned while every message that the block has sent since ``rst_n`` already
has its credit back is dropped and sets ``STATUS[3]``.

Market state (``me_mkt_state``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Value
     - State
   * - 0
     - closed
   * - 1
     - pre-open
   * - 2
     - open
   * - 3
     - auction
   * - 4
     - halt
   * - 5 to 7
     - taken as open

A move from any other state to closed is a session close.

Registers
---------

APB accesses take no wait states while ``presetn`` is released. An access to
an address not listed sets ``apb_pslverr`` and reads zero. Bits that a
register does not list read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - [0] RUN: the walker and the shaper work
   * - 0x004
     - SLOT_SHIFT
     - rw
     - 10, kept by ``presetn`` alone
     - [4:0] log2 of the level 0 slot width in ticks, 4 to 27. The range
       applies to bits [4:0], and the other bits are ignored.
   * - 0x008
     - TOKEN_RATE
     - rw
     - 0x0080
     - [15:0] tokens added each cycle, in 1/256 units
   * - 0x00C
     - TOKEN_DEPTH
     - rw
     - 16
     - [7:0] bucket size in tokens
   * - 0x010
     - STATUS
     - ro
     - 
     - [0] ready, [1] session drain active, [2] time count went back, [3]
       credit returned beyond ``EXP_CREDITS``
   * - 0x014
     - EXPIRED
     - ro
     - 0
     - expiry messages sent
   * - 0x018
     - REJECTED
     - ro
     - 0
     - commands and notices rejected
   * - 0x01C
     - LATE_FILLS
     - ro
     - 0
     - fills with the order's generation on an armed or expiring order
       whose match time is later than the order's tick (for a session order,
       the tick of its arm or modify, not the close tick). A fill that is
       rejected is not counted.
   * - 0x020
     - LOCK_PEAK
     - ro
     - 0
     - [5:0] highest number of event entries valid at a clock edge

Status registers show the core's values with a delay of a few ``pclk`` cycles.
``STATUS[2]`` and ``STATUS[3]`` hold until ``rst_n``.

``SLOT_SHIFT`` may be changed only while no order is armed, with ``CTRL.RUN``
set or clear. Arms for the new width should follow only once the write has
reached the core, a few ``pclk`` cycles later. A write of a value
outside 4 to 27 sets ``apb_pslverr`` and leaves the register unchanged, and no
configuration transfer follows it. A level 0 slot must also last at least 32
``clk`` cycles at the rate of the time count (``SLOT_SHIFT`` 5 or more at one
tick a cycle), as the specification's timing wheel section explains.

``presetn`` alone leaves ``SLOT_SHIFT`` as it is, so the register still reads
the width that the core uses for the orders that it holds, and the transfer
after the reset carries that width. ``SLOT_SHIFT`` returns to 10 only when
``presetn`` finds the core in reset or still waiting for its reload word after
``rst_n``, and so holding no order. This is the case when ``rst_n`` is
asserted at least two ``pclk`` cycles before ``presetn`` is released and the
core has not taken a configuration word since ``rst_n``. The core takes none
during ``presetn``, apart from a word already on its way when ``presetn`` is
asserted. A core that has taken its reload word keeps its width, also when its
ports become ready during ``presetn``.

Configuration and resets
------------------------

The APB registers reach the core as one word, a few ``pclk`` cycles after each
write and after every reload that ``rst_n`` asks for. The core keeps ready low
until it has taken a word after ``rst_n``, so ``pclk`` need not run while
``rst_n`` is released. Ready then rises only once ``presetn`` has ended and
``pclk`` has carried a word. Each reset must still be held for its minimum
length with its own clock running. The other clock may be stopped meanwhile.

Requests that meet
------------------

Every outcome below is decided by the lock table's arrival order (the cycle
in which each request was accepted at its port) and by the state word that
the winner finds. Requests on different orders never affect each other's
outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two commands or notices for one order in one cycle (two lanes, or two
       channels)
     - They take effect in arrival order. Among equal arrivals the lower
       channel goes first: ``prs0``, ``prs1``, fill, trigger.
   * - A fill, cancel or disarm against the walker's pop of the same order
     - The event wins whichever of the two writes first. If the event's
       state write comes first the pop drops the order. If the pop has
       written the order expiring, the event kills the queued expiry and no
       expiry leaves.
   * - A trigger mark against the walker's pop of the same order
     - The mark takes effect only if it reaches the state word first.
       Otherwise it finds the order expiring, changes nothing, and the expiry
       carries 0 in its trigger bit (bit 48).
   * - A fill, cancel or disarm against an expiry commit of the same order
     - Whichever is older at the lock wins. If the commit wins, the expiry
       leaves and the later event finds the order free and is rejected. If
       the event wins, the commit is dropped and its token and credit are
       returned. Under ECO A a younger full fill can also win (ECO A below).
   * - A modify of an expiring order
     - The queued expiry is killed and the order is armed again with the new
       tick.
   * - An arm of an armed or expiring order
     - Rejected and counted.
   * - A command with a stale generation
     - Rejected and counted, no change.
   * - A fill whose match time is later than the order's tick
     - Takes effect as any fill, and is counted in ``LATE_FILLS`` unless it
       is rejected.
   * - An APB write while the core runs
     - The core takes the whole configuration word at once, a few cycles
       after the write. Orders already placed keep their lists.
   * - Credits at ``rst_n``
     - The block holds 8 credits after ``rst_n`` and counts ``exp_credit``
       from the next cycle. The receiver must be reset by the same ``rst_n``.
   * - More credits returned than messages sent
     - Each excess credit is dropped, the block still sends at most 8
       messages ahead of the receiver, and ``STATUS[3]`` is set until
       ``rst_n``.
   * - Halt at session close
     - The close drain goes on filling the session-close queue, and time
       expiries keep queueing behind the same stop. The halt applies from the
       cycle after the ``clk`` edge at which the port first reads halt.
       Commits that the shaper issued before it are not withdrawn, so at most
       two expiries leave after the halt begins, and from its fifth cycle on
       at most one, a commit that waited at the lock.
   * - Session close while arms and modifies are on their way
     - An arm or modify belongs to the session in which it was accepted at
       its port, however long it then waits for its bank. One accepted in
       the cycle in which ``me_mkt_state`` first reads closed, or earlier, is
       expired by that close. One accepted later belongs to the next session
       and is never expired by this close, also when it waits for list
       credits.
   * - Session close while the previous close still drains
     - The new close takes effect when the drain ends, as if the market had
       first read closed in the last cycle of the drain. Arms and modifies
       accepted up to that cycle are expired by the new close.

ECO B
-----

The ECO B revision adds one bit to ``CTRL``. Every other port, field and
register stays as given above.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - [0] RUN: the walker and the shaper work; [1] AUCTION_HOLD: session-close
       expiries wait while the market state reads auction

Bits [31:2] of ``CTRL`` read zero and ignore writes. ``AUCTION_HOLD`` is held
on ``pclk`` and reaches the core inside the configuration word, together with
``RUN`` and the other configuration registers, so it needs no crossing of its
own. The core takes it a few cycles after the write, as it takes any
configuration write.

While the core's copy of ``AUCTION_HOLD`` is 1 and ``me_mkt_state`` reads
auction (3), no session-close expiry is sent. Time expiries are sent as in the
base revision. Once either condition ends, the held session-close expiries
leave in the order in which they were queued, and their sequence numbers
follow the last message without a gap. ``me_mkt_state`` is registered, so the
hold applies from the cycle after the ``clk`` edge at which the port first
reads 3.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The hold begins while a session-close commit waits for its grant
     - That commit is not withdrawn and its expiry leaves. Commits granted in
       the three cycles before the hold also leave, in its first three
       cycles. The block grants expiry commits at least two cycles apart, so
       at most two session-close expiries leave after the hold begins, and
       from its fourth cycle on at most the one that waited.
   * - ``AUCTION_HOLD`` is cleared while the market reads auction
     - The held expiries leave once the core has taken the new word.
   * - The market moves from auction to halt, or back
     - Nothing leaves while it reads halt but a commit issued before it, as
       at a halt without the hold. Back in auction, time expiries
       leave again and session-close expiries stay held.
   * - The market moves from auction to closed
     - The hold ends, and the move is a session close. Its drain starts once
       the held drain has ended.
   * - The session-close queue is full during a hold
     - The session drain pauses and stays active in ``STATUS``, and due time
       orders keep leaving. Arms and modifies of every bank are taken at
       close to the rate with no drain.
   * - A fill, cancel, disarm or modify of an order whose expiry is held
     - The queued expiry is killed as in the base revision, and no message is
       sent for it.
   * - ``rst_n`` alone during a hold
     - The held expiries are lost with the rest of the queues, and the
       sequence number restarts at 0. The reload brings back the APB value of
       ``AUCTION_HOLD``, so the hold applies again.
   * - ``presetn`` alone during a hold
     - ``CTRL`` returns to 0 and the core takes it with the reload, so
       ``RUN`` and ``AUCTION_HOLD`` are both clear in the core. A later write
       of ``RUN`` alone lets the held expiries leave even while the market
       reads auction.

ECO A
-----

Under ECO A a full fill can win against an expiry commit that the lock table
granted first. The row of the table above for a fill against a commit then
reads as below for fills, and cancels, disarms and modifies keep the base
outcome. The order's generation and the commit's expiry tick (the close tick
for a session-close expiry) decide, and ticks compare by the sign of their
48-bit difference.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A fill older than the commit at the lock
     - The fill goes first, as in the base revision.
   * - A fill with the commit's stamp that meets the commit in one lookup,
       while the commit waits at the lock
     - The fill goes first by lane order, as in the base revision, and the
       commit is granted dead later.
   * - A full fill with the order's generation and a match time at or before
       the expiry tick, accepted at ``me_fill`` no later than the cycle before
       the commit's grant, first looked up no later than two cycles after
       that grant, and not held behind an older request for the order
     - The fill wins. No message is sent and ``EXPIRED`` does not count one.
       The credit and the token stay with the block for the next expiry.
       The order is filled, and the fill is not counted in ``REJECTED``.
   * - The same fill behind an older partial fill or mark of the order
     - The fill still wins, and takes effect before the partial fill or
       mark. That request then finds the order filled and is counted in
       ``REJECTED``, and a partial fill is not counted in ``LATE_FILLS``.
   * - The same fill and an arm, modify or cancel of the order accepted in
       the same cycle
     - The parser command is older by the channel order of the first table,
       so it holds the fill and the commit wins. A trigger accepted in the
       same cycle is younger than the fill and does not hold it.
   * - The same fill behind an older cancel, disarm, modify, arm or full fill
       of the order with another generation
     - The older request holds the fill whatever its generation, so the
       commit wins and the message is sent. The older request and then the
       fill find the order free and are both rejected.
   * - The same fill with a later match time, or a partial fill
     - The commit wins. The message is sent, and the fill then finds the
       order free and is counted in ``REJECTED``.
   * - A fill accepted in the commit's grant cycle or later
     - The commit wins, as in the base revision.

Seen at the ports, the commit of a message in ``exp_valid`` at cycle m was
granted in m-3. A fill accepted at ``me_fill`` in cycle a is first looked up
in a+3, so the window of the commit (lookups in m-3 to m-1) takes fills
accepted in m-6 to m-4. A fill accepted earlier and older than the commit
goes first as in the base revision. A full fill with the order's generation
and a match time at or before the message's tick, accepted in m-4 or
earlier, must therefore not be followed by that message, unless an older
cancel, disarm, modify, arm or full fill of the order held it. The rule does
not hold for a fill that waited at its channel head because both lanes were
taken, also when an older partial fill and an older mark of the order take
them.

Under ECO A the transmit register still loads a commit that a fill drops,
and the drop holds it off ``exp_valid`` one cycle later. ``exp_data`` can
therefore change while ``exp_valid`` is low, and it holds the fields of the
last confirmed commit, sent or dropped. The sequence number still runs on
without a gap. ``EXPIRED`` counts a message in the cycle in which it appears
at ``exp_valid``, as in the base revision, and never counts a dropped one.
