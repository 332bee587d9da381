Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They had the requirements and the plan only. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults that
they could show with a failing case. The plan was then fixed, and the
specification was written from the fixed plan. The fixes changed the
architecture, so the fixed plan was reviewed again in the same way, which
found six more cases (S-1 to S-6). No requirement was eased.

A serious finding breaks a requirement in some case. A minor one lowers a
figure or needs an unusual case to show. Runs are named as in the
specification's verification table (bench runs take ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - The credit was taken after the commit. A commit released its lock with
       no credit free, a fill of the same order then settled, and the expiry
       still left when a credit came back.
     - serious
     - The shaper reserves a token and a credit before it presents a commit,
       and returns both if the entry is dead. The message is built before the
       commit's lock is released.
     - ``race``
   * - DR-02
     - Queue entries kept only the low 32 tick bits. Across a 2^32 boundary,
       or after a halt longer than 2^32 ticks, a commit's tick compared as
       earlier than a later fill. Widening it afterwards needs about a
       thousand flops, far beyond an ECO.
     - serious
     - The upper 16 tick bits of every queue entry are kept in flops, commit
       entries hold the full 48-bit tick and the message carries it. Ticks
       compare by the sign of their 48-bit difference.
     - ``wrap``
   * - DR-03
     - A fill of the node behind a popped head waited for the pop's list
       updates and settled at c12. A cancel's list work in the same bank
       pushed another fill to c9.
     - serious
     - Each bank has a state pipeline and a separate link engine. Events
       never wait for link accesses and go ahead of pops and confirms, while
       accesses to one word keep their order.
     - ``race``
   * - DR-04
     - With 500 session orders and the session queue held, the walker stopped
       at the 33rd pop, and no time expiry left for the whole hold.
     - serious
     - Session lists are popped only while the session queue has room.
       Otherwise the walker goes on sweeping the wheel.
     - ``session``
   * - DR-05
     - With the walker 300 slots behind, an arm 220 slots ahead was placed by
       the present time into the walker's own revolution and expired about
       220 slots early.
     - serious
     - Orders are placed by their distance from the walker's slot. The walker
       compares each popped order's tick with the time and places it again if
       it is not due.
     - ``wrap``
   * - DR-06
     - After ``rst_n`` alone the credit counter restarted full while the
       receiver still held expiries, or at zero while the receiver had no
       credits left to return.
     - serious
     - The count starts at ``EXP_CREDITS`` at the release and counts returned
       credits from the next cycle. The receiver is reset by the same
       ``rst_n``.
     - ``reset_core``
   * - DR-07
     - A toggle crossing saw no edge after an even number of writes, so after
       ``rst_n`` alone the core ran on reset values while APB read back the
       written ones. Status was sampled while it changed.
     - serious
     - Request and acknowledge handshakes both ways, with the word held until
       it is acknowledged. After ``rst_n`` the core asks for a full reload and
       keeps ready low until it arrives. The specification states what
       ``presetn`` alone leaves in the core.
     - ``reset_core``, ``reset_apb``, ``config``
   * - DR-08
     - Lock entries were held from c3 to c11 plus the bank wait. At 2.5
       grants a cycle the table needed about 45 entries, and commits competed
       with events for them.
     - serious
     - The lock is released once the state word is written (c3 to c8).
       Commits have entries of their own. The event credits bound the event
       entries at 24.
     - ``workload``, ``make bench-depth``
   * - DR-09
     - A fill two cycles after a commit's grant, with an earlier match time,
       could only retry and lose, and no entry kept the tick that ECO A must
       compare with.
     - serious
     - Commit entries hold the handle and the full tick. The contention
       window is fixed from the commit's lookup to its confirm.
     - ``race``
   * - DR-10
     - A removal took five link accesses and a modify eight, so removals ran
       at 1.6 a cycle. One head table for levels 1 and 2 served every bank,
       which halved arms into those levels.
     - serious
     - Cancels, fills and triggers change the state word only, and the walker
       drops the node later. A pop takes one link access. Head tables are
       split by bank parity. The rate of each command is stated, with one a
       cycle for a modify that moves its order.
     - ``rates``
   * - DR-11
     - With a hand-built trunk the tree builder does not balance the gated
       branches behind it, and the skew of those branches alone can pass
       80 ps.
     - serious
     - The first tree comes from the stock tree builder at the ``clk`` pin,
       with clock wire parasitics for its layer and macro clock pins joined
       after. A hand trunk only if insertion passes 350 ps, and then every
       gated branch is balanced by hand.
     - the first clock-tree run (insertion delay and skew)
   * - DR-12
     - Credits returned in the first cycles after ``rst_n`` were dropped
       during the 256-cycle clear, and no expiry ever left.
     - minor
     - As DR-06. The receiver also returns credits only for messages received
       after the reset.
     - ``reset_core``
   * - DR-13
     - One level 1 head table took one write a cycle for all banks, so a
       2,048-order cascade took at least 2,048 cycles.
     - minor
     - Head tables are split by parity. A level 1 cascade moves two orders a
       cycle. A level 2 cascade still moves one, because its pops and inserts
       share a macro, and the specification bounds both.
     - ``cascade``
   * - DR-14
     - A pop took five link accesses, so due orders in one bank left at one
       every five cycles.
     - minor
     - A pop takes one link access. The state port now bounds one bank at one
       expiry every four cycles, as stated.
     - ``rates``
   * - DR-15
     - With test enable held at 1 the timer passes no clock edge through the
       kit's clock gate, so the flow repaired no shift hold behind it while
       sign-off times those paths.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only
       the sign-off modes hold them.
     - shift mode of the first full sign-off run
   * - S-1
     - An order armed for the next session after a close went onto the list
       that the close was draining, and expired at a close that came before
       its arm.
     - serious
     - Each bank has two session lists (epochs). A close flips the current
       epoch and drains the old one, and the state word keeps the epoch.
     - ``session``
   * - S-2
     - An order modified from time to session expiry stayed on its wheel list
       and could miss a close. One modified the other way waited on the
       session list until the next close.
     - serious
     - Placement compares the node's list with its target and moves it
       whenever they differ, in either direction.
     - ``session``
   * - S-3
     - Under ECO A a fill could win against a commit whose expiry had already
       left, so an expiry went out for an order that the fill then settled.
     - serious
     - A commit is confirmed two cycles after its grant. The message and the
       state write happen only at the confirm, so a fill that wins inside the
       window always comes before the message.
     - ``race``
   * - S-4
     - Once modifies to later slots also moved nodes, list moves needed twice
       the link bandwidth, the backlog had no bound, and a fill could end up
       waiting behind list work.
     - serious
     - Every arm and modify takes a list credit of its bank at the grant, four
       for each bank. The backlog is bounded, and fills, cancels and triggers
       need no list credit.
     - ``link``
   * - S-5
     - Two commit entries, each held at least seven cycles, carried two
       commits in seven cycles, short of one expiry every two cycles.
     - serious
     - ``COMMIT_DEPTH`` is 6. Four entries carry half a commit a cycle at the
       shortest hold, and two more cover waits ahead of the confirm at the
       bank.
     - ``workload``
   * - S-6
     - A fill refused on a held handle retried from its lane, while a commit
       for the same order issued later found the handle free in the cycle of
       the release and was granted first.
     - serious
     - Every lookup also compares with older requests waiting in the other
       lanes and at every channel head, and the oldest wins.
     - ``collide``

Where the design stands against the table
-----------------------------------------

Every run named above is in the testbench and passes its functional checks.
Four fixes are in the design but their figures still miss the specification,
and each miss is listed in ``signoff/pending`` with its figure:

- DR-10 and DR-14: the list engine runs one operation at a time, and since
  the registered head-table grant of r05 each head access takes three cycles,
  so an insert holds it for six to eight cycles and a pop for seven. Arms
  reach 1.50 a cycle, moving modifies 0.65 and expiries from one bank 0.14.
- DR-13: a level 1 cascade of 2,048 orders takes 3,278 cycles against the
  bound of 1,072, for the same reason.
- S-5: the workload sends 0.33 expiries a cycle against 0.5, while the
  ``rates`` run reaches 0.50 with expiries spread over the banks and no other
  traffic. Under the workload the pops wait behind events at the state port
  and behind placements in the list engine. Whether commit entries also wait
  was not measured.

The protocol models (``doc/protocol_models.rst``) found five further cases
in the first specification: a kill that overtook its own queue write, a
stale placement after a pop, an overfull link queue, an overfull token
bucket and a fill pushed to c9 by a pop. The specification now states a rule
for each, and the RTL follows it. The testbench covers the first four in
``race``, ``link``, ``wrap`` and ``config``, and the last in ``race``.

Weaknesses found and not fixed
------------------------------

These were found by probes, unit benches and reasoning during the first
integration. None is covered by a failing run yet, and each stays open.

- Session drain end. If a session order's insertion into the draining epoch's
  list is granted in the same cycle in which the wheel sees that epoch's
  nonempty bits clear, the drain ends with the order still on the list, and
  it waits for the next close of that epoch. Seen once in eight seeds of the
  wheel's unit bench, not in the top-level bench. Revision 2 ends a drain
  only when no bank queues or runs a placement onto the draining list or
  holds an insertion into it in its request register (specification,
  session close, and R2-2 below). That term is registered and overlaps the
  rise of the list's nonempty bit by one cycle, which covers the case by
  construction. The unit bench was not kept and no top-level run is known
  to reach that cycle, so the case itself is still not run. ``late_arms``,
  which lost two arms that waited in their bank at the close on the routed
  RTL, passes on revision 2.
- ECO A window. The confirm leaves the lock table from flops in cycle k+2, so
  a fill looked up in k+2 can no longer drop the commit without logic after
  those flops. A fill accepted in the commit's issue cycle is looked up first
  in k+2, so a window that ends at k+1 misses the common race. The ECO A
  revision of the specification gates the confirm and the message in k+2.
  Covered under the patch by the ``race`` run (fills looked up in k-2 to
  k+3, with and without a commit that waits beside them).
- ECO A size. A 48-bit compare of the fill's match time with the hit commit
  entry's tick costs about 250 cells for each lane that can carry a fill,
  which with two lanes passes the 300-instance limit of an ECO. The revision
  uses one compare in the lock table, against the confirm register's tick,
  with a select between the two lanes (about 285 cells in all, a small
  margin). The size is measured on the ECO netlist.
- ECO A and the queue index. When a fill wins under ECO A, the commit has
  already removed its queue entry, so the fill's kill at ``{qid, qidx}``
  could clear a newer reservation of that index. In the revision the dropped
  commit's entry keeps the lock until the winning fill is granted, and the
  fill carries a mark that makes the bank skip the kill. Covered under the
  patch by the ``race`` run with the time queue full, so that the index is
  reserved again at once.
- Lock table with one free entry. Lane 1 uses the first free-entry candidate
  only while lane 0 is empty, so with exactly one entry free a lane can be
  refused that could have been granted. Only throughput is affected.
- Transmit credits. The credit counter had no guard against a receiver that
  returns more than the 8 credits it was given. Fixed after freeze: credits
  beyond ``EXP_CREDITS`` are dropped and set ``STATUS[3]`` (bench case in
  ``reset_core``, which failed first).
- Mutants that survive the draw at commit 8e05f9f (28 of 30 and 19 of 20
  caught, one more in each draw proved equivalent): the reset value of a
  head-table read arbiter's pointer (the specification states no order among
  banks on one port), the link queue's bound in ``replace_queued``, and the
  session-empty test in the list engine (a bank that pops an empty list
  loses only time). Each still needs a better test. The commit-entry release
  (``cm_release``) survived the draw at f8da371 and is caught at 8e05f9f by
  ``reset_apb``, and the capture condition of the status crossing stuck at 1
  is caught by ``reset_both``, which reads every status counter back to back
  right after both resets.

Found while fixing the crossing, ``SLOT_SHIFT`` and transmit credits, and
open:

- Short slots. Slots shorter than about 11 ``clk`` cycles stop placement, and
  the wheel can stay stopped after the time count stops. At ``SLOT_SHIFT`` 3
  with one tick a cycle nothing expired. 16 cycles a slot works. The
  register's range (4 to 27) cannot cover a faster time count.
- ``presetn`` alone reloads ``SLOT_SHIFT`` 10 for a moment while orders may be
  armed, against the rule that the slot size changes only with no order
  armed.
- About 140 crossing flops now take an asynchronous reset, so they leave the
  scan chains, and their set and reset ties add tie loads.
- A reset inside the other side's capture window can leave a torn word there
  until the transfer that follows the reset replaces it.
- With flops starting at all ones, the bench flags an expiry in cycle 1,
  before reset has acted, in ``reset_apb``, ``workload`` and ``config``.
- Mutant survivors at commit 1b6cb28: seven (the head arbiter's reset
  pointer, the ``replace_queued`` bound, the session-empty test, the
  ``cm_release`` condition, ``drain_cascade`` inverted, and two in the status
  capture of the crossing). The tests added for the first three did not catch
  them. The first and the third change only timing, which the specification
  does not bound, and the second needs four credited placements and two pop
  insertions in one link queue, which no run reaches.
- Pin order. The pin placer orders the pins inside each edge's region, so
  the south-edge scan pins came out in another order in r20 than in r17.

Found by the own checks and the timing runs, and not fixed at RTL freeze:

- Configuration at power-up. If ``rst_n`` ends before the first ``pclk``
  edge, the ``pclk`` side's configuration request still holds its power-up
  value. The core synchronizes it, loads the unknown held word and counts
  the reload as done. The own four-state check fails in this case (first
  ``pclk`` edge at 9.5 ns) and passed when ``pclk`` started at 6.0 ns. Fixed
  after freeze: the crossing's request, acknowledge and held-word registers
  take their own domain's reset asynchronously. The check now passes at both
  starts, and the bench run ``reset_both`` resets each side with the other's
  clock stopped.
- ``SLOT_SHIFT`` of 2. Arms are accepted but never placed, and nothing
  expires, because the link engine waits for three cycles of a low walker
  hold, which four-tick slots never give. Fixed after freeze: ``SLOT_SHIFT``
  accepts 4 to 27, and any other write gets ``pslverr`` and keeps the old
  value (bench case in ``config``, which failed first).
- Netlists written from the database. The scan-enable buffers are named like
  their nets, which Icarus rejects. The scan-shift check renames them in its
  own copy; a hand-off netlist must be written with distinct names.
- Throughput after r05. The registered head-table grant costs a cycle on
  every head access, so pops, arms and cascades are slower (figures in
  ``signoff/pending``).
- Placed timing in r07 meets the -62 ps target by 0.2 ps, with the lane hit
  registers of the lock table as the worst endpoints.
- Lost reservation (found by the bench run ``collide``, fixed in 3ea6942).
  After r05 a pop used its reservation only once registered, so a grant in
  the cycle that the pop was dropped was lost, and the time queue stopped
  behind an entry that was never written. The request is now withdrawn one
  cycle before the pop is dropped.


ECO A, independent review
-------------------------

A reviewer who had only the requirements and the specification with its ECO
A revision worked the cases of the revision through it. Each case of EA-R1 to
EA-R5 was written into the ``race`` run of the patch before its fix. The
cases of EA-R1, EA-R4 and EA-R5 failed on the patch as it stood (25 checks).
The cases of EA-R2 and EA-R3 passed, because the patch already had a won flop
per lane with a synchronous reset and only the specification was wrong. They
fail on a copy of the patch with one won flop for both lanes, and on one with
the won and drop flops left without reset.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EA-R1
     - Lane 1 holds a full fill F1 of the right generation matched before the tick, lane 0 a newer full fill F2 of another generation. The shared compare selects lane 0, F2 fails its generation test, nothing is dropped, and F1 loses to the expiry.
     - major
     - Fixed. The select takes lane 1 when both lanes hold a full fill of the order and lane 1 is older, and the drop needs the selected lane to contend.
     - ``race``, older fill in lane 1
   * - EA-R2
     - Commit C1 is dropped for lane 0 while that fill's bank has no event credit, and C2 is dropped for lane 1 one or two cycles later. The single won-lane flop now names lane 1, lane 0's fill hits C1's entry for good, and the lane and one commit entry are lost.
     - major
     - Fixed in the specification. Each lane has its own won flop, set by its drop and cleared at its grant, as the patch had.
     - ``race``, two drops in a row
   * - EA-R3
     - ``rst_n`` is asserted in k+3 while a won fill waits. The won bit survives the reset, and after the clear the first event of that lane is granted without its hit and age tests.
     - minor
     - Fixed in the specification. The won and drop flops take the lock table's synchronous reset, as the patch had.
     - ``race``, reset with a won fill waiting
   * - EA-R4
     - A full fill and a ``prs0`` cancel of one order are accepted in the same cycle. The lock table orders lane 0 first and the interface orders ``prs0`` first, so the expected outcome is not defined.
     - minor
     - Fixed. In the contention test an equal stamp ranks parser, fill, trigger, taken from the opcode, so the cancel holds the fill and the expiry leaves. The base grant still breaks a tie between the lanes by lane order (listed below).
     - ``race``, fill and ``prs0`` cancel in one cycle
   * - EA-R5
     - A partial fill P and then a full fill F of one order, both matched before the tick, wait in the two lanes. F fails the age test behind P and the expiry leaves, against requirement 12.
     - minor
     - Fixed. Partial fills and marks, in the other lane or at the trigger head, do not hold a full fill. The exclusion is stated in the specification and the interface: the older request then finds the order filled and is rejected.
     - ``race``, full fill behind an older partial fill or mark
   * - EA-R6
     - The interface's rule for requests that meet still says that the older of a fill and a commit wins.
     - minor
     - Fixed. The base row points to ECO A, whose table has rows for the older partial fill or mark and for the tie with a parser command, and the window in port cycles (fills accepted in m-6 to m-4).
     - review of the text
   * - EA-R7
     - The revision counts about 285 cells on the netlist before placement, with 15 cells of margin for legalization, repair buffers and the fixes above.
     - minor
     - Open, listed as ``eco_a_size``. Counted as the limit is worded, on added and moved instances, the r30 final database has 1,260 (r32). The registered drop with a compare for each lane counts 1,326 instances at ``eco_placed`` with every class judged (EA-R12, r28). For the earlier forms: with the fixes above the count by gate is about 325, about 25 over the limit. On the r22 netlists 812 base registers have changed fan-in. With ``fill_wins`` and each bank's ``fill_won`` kept and stated, the changed-register step finds 64 patch points and copies only the inputs of the new flops, and the patch adds 630 cells. The copy of ``fill_wins`` is 372 of them, most of it the 48-bit compare of the match time with the tick behind the lane select. The compare cannot get cheaper and stay exact (specification, ECO A revision, compare form). No base compare takes its operands, and nothing bounds the distance between the match time and the tick, so a compare of fewer than 48 bits is wrong for some fill that the interface allows. On ``close.odb``, after the patch stage's repair steps, ``check-eco-size-eco_a`` with ``ECO_SIZE_STAGE=eco_placed`` fails with 945 (676 added, 254 removed, 9 resized, 6 moved), against 831 without repair on ``eco.odb``. The compare registered in k+1 gave 1,379 (833 added, 542 removed, 4 moved), because the search then copied the cones of 57 endpoints instead of 9, so it is not taken. On a copy of the database with the finish stage's instance names, the sign-off ``equiv`` and ``rtl`` checks prove it equal to the patched netlist and RTL (6 of 6 items each, with scan held off). The stage's own names fail ``equiv``, because the instance ``scan_enable_0_0`` shares its name with a net. A fourth form registers the compare in k+1 for each lane (``tick_ok``, from ``confirm_word`` and the match time that the lane will hold), with every outcome unchanged and an assertion in the lock table that checks both flops against the direct compare at every confirm (it fails on a copy that compares the lanes' present match times, in ``race`` and ``workload``). It is kept as ``eco/trials/eco_a_registered_compare.patch`` and not taken. Each lane's next match time depends on the changed grant and has no base net, so the cones of the two compares rebuild the head select of each lane (611 cells), and the patch-point search leaves 245 endpoints unexplained after five rounds, so 257 endpoints take copied cones. The stage added 2,868 cells and removed 2,064, and its incremental global route stopped with a segmentation fault in ``grt::GlobalRouter::updateDirtyRoutes`` on 4,678 nets. Written by a copy of the stage without that global route, the database counts 4,941 instances (2,736 added, 2,182 removed, 23 moved) and passes the sign-off ``equiv`` and ``rtl`` checks (6 of 6 items each, scan held off). A trial that turns each copied buffer into a wire saves 102 cells and loses 112 ps of setup, so it is not taken either.
     - the patch stage with repair and ``check-eco-size-eco_a`` on ``close.odb``, for the compare in k+2 and in k+1; sign-off ``equiv`` and ``rtl`` on a configuration copy that names a renamed copy of ``eco_placed.odb``; the ``race`` run's cases of wide match times, which fail on a copy of the patch with a compare of the low 40 bits (at 2^40 and at 2^47 - 1 on both sides of the tick), and of a fill that waits in a lane; the patched bench, twelve runs; for the registered form, the patch stage on ``close.odb``, a copy of it without the global route, ``check-eco-size-eco_a`` and sign-off ``equiv`` and ``rtl`` on that copy's database, the ``tick_ok`` assertion and the patched bench, twelve runs
   * - EA-R8
     - The gated confirm path from the lock table to the crossbar confirm registers (110 to 130 um) and the transmit register has no timing budget at SS.
     - minor
     - Fixed by the registered drop, which ends the compare at flops beside the lock table (EA-R11, r28). For the earlier forms: the worst path fails by 12.5 ps at SS without wires, from a lane 1 handle bit through the compare and the gated message valid into the sequence counter. The crossbar confirm registers have +53.7 to +83.4 ps and the transmit register +87.7 ps before wires. The registered drop in k+3 removes the path, but an earlier trial of it missed the ``reset_apb`` bound (375 cycles against 300 for 33 expiries). On ``close.odb`` the patched database misses setup at SS by 1,364.1 ps on placement parasitics before repair, the worst at ``stat_expired[31]_reg/D`` behind the gated confirm. The repair steps end within 10 minutes without completing. ``repair_design`` mends one slew net, setup repair stops in its first pass on GRT-0703 (a net without a route segment at a pin, under the incremental global route) and hold repair stops on RSZ-3009. At the reconnected pins they leave -1,049.5 ps (``u_lock_table.cm_entry_valid[3]_reg/D``) and -1,017.9 ps at ``stat_expired[31]_reg/D``. With the compare registered in k+1 the same steps leave -496.0 ps, but that form is not taken (EA-R7). With the compare registered in k+1 for each lane (``eco/trials/eco_a_registered_compare.patch``, EA-R7), the compare leaves the confirm paths, but the copied next-lane logic becomes the worst path: -2,509.1 ps at ``u_lock_table.tick_ok[1]_reg/D`` before repair, and after repair steps that stop on RSZ-3006, ODB-0370 and RSZ-3009, -2,325.2 ps there, -2,006.6 ps at ``gr_event[102]_reg/D`` and -799.1 ps at ``stat_expired[31]_reg/D``. No completed repair exists.
     - OpenSTA at SS without wires; the patch stage on ``close.odb`` for the compare in k+2, in k+1, and registered in k+1 for each lane
   * - EA-R9
     - The cycle in which a dead commit returns its credit, and the count when ``exp_credit`` and an internal return meet, are assumed, not stated.
     - minor
     - Fixed. The transmit unit's section states both: a dead commit's credit counts at the end of its grant cycle, and a port credit and an internal return in one cycle add two.
     - review of the text

Found while fixing the findings above, and not fixed:

- Far arms ahead of a due order (bench run ``far_arms``, R2-1). Three arms
  of bank 5 with ticks 60,000 ahead are followed by an arm of an order that
  is due at once in the same bank, and the time count steps two slots and
  then stands still. On the routed RTL the due order does not leave within
  4,000 cycles. With one tick every four cycles it leaves 51 cycles after the
  step, 39 ticks after the end of its slot.

  The bank's list engine places one order at a time, so the due order still
  waits in its link queue behind the far arms when the time steps. The walker
  raises its hold in ``START`` at slot 62, and ``settled`` rises as soon as
  the placement in progress ends, because ``insert_busy`` covers only that
  placement and not the two still queued (a far arm and the due order). The
  walker finds slot 62 empty and moves to slot 64, the present slot, twelve
  cycles after the step. The link engine then placed the due order by the
  rule for ``s <= W`` into slot 64, which is processed only once
  ``now_slot`` passes 64. This breaks the Lateness section of the
  specification, by which an order is popped once the time has passed the
  end of its slot and then within the drain time, and with the count
  standing still the order never leaves.

  Revision 2 fixes the placement rule rather than the walker. An order with
  ``s < W`` goes to its bank's due list, which is kept in the wheel's flops
  like a session list, and the bank pops that list itself on the time queue
  while the wheel runs, ahead of its session drain (specification, timing
  wheel and walker, due list). ``W`` never passes ``now_slot``, so such an
  order's slot has ended and expiring it is never early. An order with
  ``s == W`` still goes to slot ``W``, whose time has not ended. The walker
  is unchanged and never waits for an overdue order. An order that reaches
  its link queue only after the walker has moved to ``now_slot`` goes to the
  due list as well, which the earlier walker fix could not cover.

  That earlier fix, ``fix/far_arms.patch``, is not taken. It kept the
  walker's hold low in ``START`` while any bank's link queue held a time
  placement whose slot lay before ``now_slot``, with 40 compares of 44 bits
  estimated at about 5,400 cells from one bank's report logic synthesized
  alone. Counting queued placements in ``insert_busy`` instead would
  deadlock, because banks start no placement while the hold is up. With that
  patch the due order left 42 cycles after the step with its tick in the
  present slot and 54 cycles with its tick in the next slot. On revision 2
  both cases leave after 35 cycles, the second measured on a scratch copy
  with the patch's testbench hunk, which is not in the testbench yet.

  Synthesized whole with the flow's script, the due list takes the count
  from 93,343 to 95,138 logic cells (+1,795, of them 112 flops). That
  difference also holds ABC's new mapping of logic that the change does not
  touch. Synthesized alone with the same script, the link engine grows from
  2,958 to 3,141 cells (+183 in each of eight banks, 4 of them flops) and the
  wheel from 24,270 to 24,664 (+394, 80 of them flops), about 1,860 in all.

  .. list-table::
     :header-rows: 1

     * - Run
       - Routed RTL
       - Revision 2
     * - ``far_arms``, count standing still, due tick in the present slot
       - not within 4,000 cycles
       - 35 cycles after the step
     * - ``far_arms``, count running
       - 51 cycles, 39 ticks after the slot end
       - 35 cycles, 35 ticks after the slot end
     * - ``workload``, events and expiries a cycle
       - 1.355 and 0.327
       - 1.357 and 0.387

  The revision 2 figures also hold the session close fix and the third list
  engine. The steps are compared in the revision 2 section below.

  The ECO A case for the reused queue index arms its orders in the same
  order as ``far_arms``, so on the routed RTL it may pass without the commit
  that it means to drop. On revision 2 it drops its commit (EA-R20).

  ``make -f tb/depth.mk bench-misses`` runs ``far_arms`` and ``late_arms``,
  and both pass on revision 2.
- Base tie order between the lanes. When a parser command takes lane 1
  because lane 0 is busy, and a fill or trigger with the same stamp reaches
  lane 0 later, the base grant takes lane 0 first, against the interface's
  channel order. The outcome differs only in which request is rejected.
- Counter checks. The bench accepts ``REJECTED`` one higher and
  ``LATE_FILLS`` one lower whenever a partial fill or mark is followed
  within the settle bound by a full fill of the order, because the model
  does not know whether a commit was dropped between them.
- Count and mapping. The patch-point search follows the mapping of the
  patched synthesis, so the ECO A count moves by hundreds with logic that a
  change does not touch. The trial with the compare registered in k+1
  changed only the compare, and the search copied the cones of 57
  endpoints, the bank credit registers among them, instead of 9.
- Repair in the patch stage. Under the incremental global route the repair
  steps stop on GRT-0703, RSZ-3006 and RSZ-3009, so the stage gives no
  repaired slack for ECO A.
- Waiting-fill cases. The cases of a fill that waits in a lane, with a
  partial fill of another order behind it, were written for the select of
  the k+1 form, and a copy of that form that always compares the fill
  channel's head fails them. On the kept k+2 form a compare that always
  takes lane 0 passes them, and only the cases of an older fill in lane 1
  catch it.

ECO A with the registered drop, second review
----------------------------------------------

The registered drop, the compare for each lane and the sequence count at the
port change the ECO A revision's architecture, so a second reviewer with
only the requirements, the specification and its ECO A revision worked the
revised text through.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EA-R10
     - A commit waits at the lock behind a partial fill's entry, and a full fill of the order accepted in the commit's issue cycle (so with the commit's stamp) reaches a lane and meets it in one lookup. The base tie rule grants the fill first by lane order, although the interface row says that the commit wins against a fill with a later match time, and the specification that a fill with the commit's stamp comes after it.
     - major
     - Fixed in the text. The interface has a row for a fill that meets a waiting commit of its stamp in one lookup (the fill goes first by lane order, as in the base, and the commit is granted dead later), and the specification limits "the commit goes first" to a commit granted at once. The RTL keeps the base tie rule.
     - not covered: the ``race`` run has no case of a waiting commit that meets a fill of its stamp in one lookup
   * - EA-R11
     - The revision described the drop gating the confirm in k+2 in its cycle table and timing notes, and gave no timing for the registered drop.
     - major
     - Fixed. The cycle table, the timing notes and the forms of the compare now describe the registered drop, and the first form's figures are marked as such. The patch stage meets setup at SS on global routes (+5.6 ps), and the sign-off run of the routed database gives the final figures (r28).
     - run r28
   * - EA-R12
     - The revision's counts disagree: about 510 by gate, about 325 for the first form, and 945 measured. Two cheaper paths are not used: the new message's number is the base count's next state, and the lane select could compare the lanes' handle and generation with the confirm register instead of waiting for the entry hits.
     - minor
     - Open, listed as ``eco_a_size``. The judged figure is ``check-eco-size-eco_a`` on the revision's database (1,326 at ``eco_placed``, r28). The patch-point search copies the count's cone instead of taking the base count's next state, because no cone may take a net after a patch point. A select by handle and generation equals the hit test only while the confirmed entry holds the confirm register's handle, which the equivalence check cannot assume, so it would be an RTL change with its own bench runs. Neither was tried.
     - ``check-eco-size-eco_a`` (r28)
   * - EA-R13
     - Synthesis merges the transmit block's drop flop with the lock table's, so ``exp_valid`` passes a gate fed from a flop that is placed for the lock table, on a port budget of 620 ps from the clock edge.
     - minor
     - Closed, no change. A probe on the r28 routed database read a miss of 55.3 ps at ``exp_valid``, but it had read the constraints before it set the clocks propagated, so the port budget came from the ideal clock. An OpenSTA session that reads the database as the flow does, with the built tree, reads +264.9 ps at SS on the same path, from the merged drop flop with 15 loads and a 210 ps output slew, and sign-off does not flag it (r29). The merged flop stays as synthesis made it.
     - an OpenSTA session on the r28 closed ECO A database with its own extraction and the built tree (r29), and the r28 sign-off ``slack``
   * - EA-R14
     - A partial fill that a winning full fill overtakes is rejected on the filled word, and the reviewer read the base row for late fills as counting it in ``LATE_FILLS`` whatever its outcome.
     - minor
     - No change. A bank counts a fill in ``LATE_FILLS`` only when it accepts the fill, so the rejected partial fill is not counted, as the ECO A row says. The base row is about a fill that takes effect.
     - ``race``, full fill behind an older partial fill
   * - EA-R15
     - The interface row for the winning fill leaves out that the fill must be looked up in a lane by k+2, and the short ECO A paragraph of the specification still reads as if the entry were released at the confirm.
     - minor
     - Fixed in the text. The row states the lookup by two cycles after the commit's grant, and the short paragraph points to the revision.
     - review of the text
   * - EA-R16
     - "The commit lane takes new commits from k+2 on, apart from the hold in k+3" reads as if no commit could be granted in k+1.
     - minor
     - Fixed in the text: a new commit can be granted in every cycle but k+3.
     - review of the text
   * - EA-R17
     - Found by the own scan check on the routed ECO A database, not by the review. The patch point on the output of ``lane_event[65]_reg`` moves the buffers under it to the gated value, and the next flop of chain 3 takes its scan input from one of them, so in shift mode the chain passes through the point's gate and is cut for the check (1,046 flops on no chain).
     - major
     - Fixed. The patch stage takes the scan inputs behind a point's moved buffers back to the old net (two in ECO A), and the own scan check passes on the placed and on the final database, eight chains of 2,319, 2,319, 2,319, 2,319, 2,321, 2,320, 2,315 and 178 flops (r29).
     - ``check-scan-shift`` on the ECO A final database (r28, which fails, and r29, which passes)
   * - EA-R18
     - Found by the closing stage, not by the review. The won-lane flop of lane 1 joins its chain behind a flop with no delay on the scan path and misses hold by 19.0 ps at FF, and lock-grant paths through the patch miss setup by up to 43.9 ps at SS after the route.
     - major
     - Fixed. A probe found that the new logic's long nets carried 30 to 50% more wire capacitance after the route than on the global routes. The patch stage gives the registers after new logic 60 ps more setup margin on the global routes and repairs hold there (r29), which met hold and the lock-grant endpoints, but one base endpoint, ``u_bank[5].u_bank.u_link_engine.cmp_due_reg/D``, still missed setup by 7.3 ps. OpenSTA sessions read it at +17.1 ps on the base's route and +33.8 ps on the patch stage's global routes: two long broadcast stages with the same loads were routed slower. ECO A now takes a repair on its first route's extraction and a second route from the guides, with placed cells kept in place and size, and its setup round also tries the capturing flop (r30). Sign-off reads setup +7.6 ps at SS and hold +4.1 ps at FF.
     - the closing stage and sign-off ``slack`` of r28, r29 and r30

ECO A on revision 2
-------------------

Revision 2 of the base RTL changes the grant and the placement rules under
ECO A, so we worked the revision's cases through it again. The ECO A patch is
made again on revision 2 (R2-9), and its ``race`` cases pass there.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EA-R19
     - Revision 2 makes lane 0 give way to an older event of its bank in lane
       1. A commit of order X in bank 5 is dropped for a full fill in lane 0,
       and in k+3 lane 1 holds an older cancel of another order of bank 5,
       with one event credit left in the bank. The specification granted a
       won fill on its entry and credit alone, and the patch's grant hunk
       no longer applied.
     - minor
     - Fixed. The patch keeps the give-way for a won lane 0, so the cancel
       goes first and the fill one grant later, while the commit entry keeps
       the order's lock. No outcome changes. The specification states it.
     - the twelve runs of the patched bench. No case puts an older event of
       the bank beside a won fill, so that delay is not run
   * - EA-R20
     - The ``race`` cases of the reused queue index and of ``rst_n`` with a
       won fill waiting order their arms around the far arms behaviour of
       the first revision, so they could pass without the drop that they are
       meant to make (far arms item above). Revision 2 places overdue orders
       on the due list, which changes that order.
     - minor
     - Checked, no change. A probe bound into the lock table of a scratch
       copy of the patched revision 2 reports a drop in every case that
       expects the fill to win, these two and both of the two drops in a
       row among them, and none in the cases that expect the expiry. It
       reports no cycle in which a won fill in lane 0 gives way (EA-R19).
       The probe is not kept.
     - ``race`` with the probe, 0 errors
   * - EA-R21
     - The ECO A figures (1,260 instances counted as the limit is worded,
       the slacks of r28 to r30) and the names in the ``[frozen]``
       exceptions of its sign-off configuration (``gr_event*65*_reg``,
       ``gr_event*148*_reg``, ``lane_event*``) come from the first base
       revision. Revision 2 synthesizes to 95,138 logic
       cells against 88,856, so none of them holds for it.
     - minor
     - Open. ECO A must be made again on the routed database of revision 2,
       and the exceptions must be taken from its patched synthesis.
     - not run: revision 2 has no routed database
   * - EA-R22
     - Revision 2 registers the lanes' hits on the commit entries one cycle
       ahead, and a held hit is cleared only by a bank release. In the
       ``race`` case of a full fill behind an older partial fill (offset 0),
       both fills of order 537 hit commit entry 1, the full fill in lane 1
       wins, and its grant frees the entry. No bank release follows a
       dropped commit, so the partial fill in lane 0 keeps its hit on the
       free entry and is never granted. Every later case then has one lane
       fewer, the full fills reach no lane before their confirms, and their
       expiries leave (11 errors, the first at cycle 19,915 for order 554).
     - serious
     - Fixed in the patch: the winning fill's grant also takes the freed
       entry out of the lanes' held hits and out of that cycle's compares
       of the channel heads, as a release does, and ``race`` passes with 0
       errors. Found on the placement timing changes of revision 2 (R2-16),
       which were out of the RTL for a time and are back in it.
     - ``race`` of the patched bench on the retimed RTL

ECO B
-----

The ECO B revision has not had an independent review yet. We found the cases
below while working the revision through and running its bench cases on the
patched RTL and, for comparison, on the base RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EB-1
     - With the new bit beside ``RUN`` in the held configuration word, the
       flop ``u_config_sync.cfg_hold[29]_reg`` changed its meaning, so the
       ECO would have had to rewire a base flop of the routed database.
     - minor
     - The bit is the top bit of the word (``cfg_hold[30]``), and no base
       register changes its name.
     - the synthesis of the patched RTL
   * - EB-2
     - A session-close commit issued just before the hold still leaves during
       it.
     - minor
     - Not withdrawn, by design. At most one such expiry leaves from the
       second cycle of the hold, and the reference model allows exactly one.
     - ``session``, ``reset_core``, ``reset_apb``
   * - EB-3
     - 24 session arms offered back to back to bank 3, and a close 17 cycles
       after the last acceptance. One arm accepted in the second cycle
       waited in lane 1 while every later arm of the bank passed it through
       lane 0, and was granted 128 cycles after its acceptance, after the
       close. Three arms accepted 17 to 29 cycles before the close were
       granted after it for want of list credits. The banks wrote all four
       with the new epoch, so the close did not expire them. Two session
       arms with the close 9 cycles after their acceptance were lost as
       well, because the drain ended at once with every session list still
       empty while their placements waited in the bank.
     - serious
     - Fixed in revision 2. On the routed RTL a bank takes the epoch at the
       state write, which an arm reaches only once it has a list credit, and
       lane 0 takes every credit that the bank returns while lane 1 holds the
       older arm. This breaks requirement 1 (the session-close expiry) and the
       reference model's rule that an arm belongs to the session in which it
       was accepted, which the interface states.

       A close keeps its stamp and opens a window that stays open while an
       arm or modify older than the close waits in a parser head, skid entry
       or lane, and for eight cycles after the last one. Inside the window a
       bank writes such an arm with the draining epoch. The drain ends only
       after the window, and only once no bank queues or runs a placement
       onto the draining list. Lane 0 gives way when lane 1 holds an older
       event of the same bank that could be granted alone but not beside it.
       On the routed RTL with only this fix the workload runs 1.338 events
       and 0.336 expiries a cycle, against 1.355 and 0.327, the lock peak
       falls from 12 to 11, and the other figures of the twelve runs are
       unchanged. Synthesis gives 90,459 logic cells against 88,856.

       The ECO patches were written against the routed RTL. The ECO A patch
       did not apply to revision 2, because its grant hunk meets the lane 0
       yield in the lock table (R2-9, EA-R19).
     - ``late_arms`` (2 arms closed after 9 cycles, 24 arms after 17, 9 and
       40, 6 arms after 12), which fails on the routed RTL and passes on
       revision 2, and the twelve sign-off runs
   * - EB-4
     - The routed base of r17 holds no spare cells (none of its 110,729
       instances). The flow now places the 20 clusters, but every spare flop
       hangs on ``clk``, and two of the three ECO B flops are on ``pclk``.
     - minor
     - The ``pclk`` flops are placed new on a ``pclk`` leaf, or a spare
       flop's clock pin is moved to one. Either way they are listed in the
       frozen exceptions. From the second base revision on, the pool holds
       two ``SDFHx1`` and two ``DFFASRHQNx1`` spares on ``pclk`` and two
       ``SDFHx1`` on ``clk`` at the configuration crossing, and a new
       register takes a spare flop of its own clock (r32).
     - the ECO B size count, when the ECO script exists
   * - EB-5
     - Found on revision 2. A hold keeps the session-close queue full. Bank
       7 still holds session orders of the draining epoch, so its session
       pop waits for a reservation, and no placement is queued in the bank.
       A time order of bank 7 then falls due, and the walker's expire drain
       of bank 7 waits behind that pop for the rest of the hold. The walker
       stops at that slot, so no due time order of any bank leaves, and an
       arm with a tick already past goes to a wheel slot behind the stopped
       walker instead of the due list (23 of 24 due orders not sent within
       800 cycles). The base drops a waiting pop only for a queued
       placement. Without a hold a full session queue empties once the time
       queue has nothing ready, so the walker only waits.
     - serious
     - Fixed in the ECO B patch, in each bank's link engine. While the
       bank's copy of the hold is high, a session pop that has waited ten
       cycles for its reservation is also dropped when a walker drain or a
       due pop waits in its bank, and it is tried again once the bank has no
       other list work. This adds about three gates in each bank. With the
       hold low the base's rule stands, so every base register keeps its
       function. Applied with the hold low as well, the drop changed three
       endpoints of each bank's link engine, and the patch stage on the
       revision 3 base added 827 instances against 86 with the hold term
       (r40).
     - ``session``, held-bank case, which fails on the patch without the fix
   * - EB-6
     - Found on revision 2. In the ``session`` case that clears
       ``AUCTION_HOLD`` during an auction, the count of 120 cycles starts 64
       cycles after the APB write, and the core takes the cleared bit about
       40 cycles after it. The eight credits in hand are spent before the
       count starts. Revision 2 drains the bank faster before the hold, so
       only 21 of the 48 orders were still held, and the count saw the last
       7 of them against at least 8.
     - minor
     - The case arms 64 orders, so that the queue is still full when the
       count starts. The check itself is unchanged.
     - ``session``, which fails with 48 orders on revision 2
   * - EB-7
     - With the fix of EB-5, each walker drain of a bank whose session pop
       waits for a full queue still waits about eleven cycles for that pop
       to be dropped, and the lateness bound charges nothing for it. In the
       held-bank case the worst time expiry, of bank 7, lies 36 cycles over
       the bound's terms against the allowed 41, the largest excess of the
       twelve runs. A hold over more due slots of such a bank could break
       the bound.
     - minor
     - Open. Starting no session pop while the session queue is full would
       remove the wait, but needs the queue's full flag in every bank.
     - ``session`` (``LATENESS`` line)

We also worked these cases through the RTL of revision 2 and found that the
revision holds for them. No run covers the first two, and the held-bank case
of EB-5 arms orders with a tick already past during a hold.

- A close during an auction. A move from auction to closed ends the hold
  before the close applies, and the close stamp and close window are taken
  when the close applies, so they are the base's. A move from closed to
  auction inside the window holds the drain's expiries, while the arms and
  modifies of the window still join the draining list, and they leave in
  queue order once the hold ends.
- Posted head writes. A session pop hands its node on when its head write is
  loaded, after its reservation, so the queue order is the order of the
  pops. A pop that is dropped for its reservation has written nothing, and
  is tried again on the same head.
- Due-list expiries. They reserve time-queue entries and leave as time
  expiries during a hold. While two pops are open a due pop waits, which a
  hold does not change.

Found while fixing EB-3, and not fixed:

- A close that arrives while the drain of the previous one runs is held
  until that drain ends, and arms and modifies accepted until then join the
  closing session. The interface states this. It was found by reading the
  RTL and was not run.
- Lane 0's grant also depends on lane 1's clear and credit terms, on the
  lock table's grant path, whose lane hit registers were the worst
  endpoints at placement in r07. It has not been timed.
- The window keeps a drain active for at least nine cycles after the close,
  even with no session order armed, so ``STATUS[1]`` reads a short drain.

Overlapped list engine, outside this revision
---------------------------------------------

The overlapped link engine was built and measured on a separate branch,
which is not part of this repository, and is not in this revision, because
it synthesizes to 131,118 logic cells against the planned 90,000 and still
misses the workload (1.772 events and 0.427 expiries a cycle), the mix
(1.875) and the level 1 cascade (1,206 cycles against 1,072). Its own review
found 13 faults. The four serious ones are settled there. Two needed RTL
fixes (a lane waits for its bank's credits before it takes a head, and
``SLOT_SHIFT`` is taken only with no order live). In the other two the RTL
already wrote a placed-again pop's entry dead and already ended a drain with
no pop open, so only the specification changed, and their bench cases pass
on the RTL before and after. The same-cycle read and write of one head-table
word is fixed too. Still open there: the session acknowledge at the epoch
boundary, the head-table round trip in the cascade bound, the drain's head-
table writes per pop, ``insert_busy`` counting session lists, the list
credit of a rejected arm, and the tick of a held close.

Found while fixing it, and not fixed:

- The event credit loop grew from four to five cycles, with new logic ahead
  of the lane pick, and its timing has not been run.
- A ``SLOT_SHIFT`` written while orders are live waits until the book is
  empty, which steady traffic may never allow.
- For a few ``pclk`` cycles after ``presetn``, ``SLOT_SHIFT`` reads 10
  whatever the core uses.
- After a ``SLOT_SHIFT`` change, dead nodes stay in the lists until the
  walker reaches them.
- The live-order count assumes that every confirm lands on an expiring word.
- A head-table read can wait behind repeated writes to the same word, and no
  bound on that wait is proved.
- The head-table macro models now return unknown data on a read and write of
  one word in the same cycle, which the netlist simulations also use.

Third list engine
-----------------

The third list engine keeps the frozen engine's one operation at a time and
removes most of its head-table reads with a small cache of heads in each bank.
Revision 2 takes it into the base RTL, and the specification describes it
under bank operations (list engine, list credit). It meets moving modifies,
modifies to an earlier slot and one-bank expiries, and misses the workload,
arms, the mix and both cascades. Alone on the routed RTL it synthesized to
91,219 logic cells, and revision 2 with both other fixes synthesizes to
95,138 against the planned 90,000.

We chose it on a measurement of the frozen engine.
``make -f tb/depth.mk bench-probe-engine`` binds a probe into every
bank's list engine and into the lock table, and sums over the eight banks
the cycles that each kind of operation holds its engine, phase by phase,
from its start to the cycle in
which the next operation may start. The frozen figures, taken on the routed
sources:

.. list-table::
   :header-rows: 1

   * - Operation (run)
     - Cycles held
     - Head read (start, grant, data)
     - Link accesses
     - Rest
   * - insert (``workload``)
     - 5.87
     - 4.22
     - 1.63
     - old head's write 0.04
   * - insert (``rates``)
     - 5.75
     - 4.01
     - 1.74
     - none
   * - moved modify (``rates``)
     - 11.26
     - 2 x 3.0, after a link read and its check (2.0)
     - 4.48
     - unlink head write 0.52
   * - expire pop (``workload``)
     - 6.79
     - 4.28
     - 0.71
     - link data 0.71, reservation 0.32, head write grant 0.76
   * - cascade pop (``cascade``)
     - 7.00
     - 4.02
     - 0.99
     - link data 0.99, head write grant 0.99

The head-table round trip (request register, registered grant, registered
data) is most of every operation, while the link port works for less than two
cycles of an insert and one of a pop. Contention for a head-table port adds
at most 0.3 cycles to a read. The walker hold and the settling of a new
queue head stop queued work for 3.2% and 2.0% of the engine's cycles in the
workload, so the hold rule was left alone. The head-table reads are the wait
to remove.

Design
~~~~~~

The engine still runs one operation at a time, in the order of its queue, so
every hazard rule of the specification holds as before. It adds a head cache,
uses the head-table data in the cycle in which they arrive and posts the last
head write of an operation (specification, list engine). The phases
``L_FINISH``, ``L_POP_LINK_READ`` and ``L_POP_HEAD_WRITE`` are gone, which
leaves 17. The figures below were taken with the probe on a patched copy of
the routed sources, before revision 2.

Budget with the patch
~~~~~~~~~~~~~~~~~~~~~

The same probe on the patched copy:

.. list-table::
   :header-rows: 1

   * - Operation (run)
     - Frozen
     - Patched
     - Where the cycles went
   * - insert (``workload``)
     - 5.87
     - 4.29
     - nearly every head misses, so the read still costs 3.03 cycles
   * - insert (``rates``)
     - 5.75
     - 3.00
     - three heads in four hit, and a hit costs its three link accesses
   * - moved modify (``rates``)
     - 11.26
     - 6.77
     - the old and the target list each hit in three cases of four
   * - expire pop (``workload``)
     - 6.79
     - 3.77
     - drains pop one list, so every pop after the first hits
   * - cascade pop (``cascade``)
     - 7.00
     - 2.69
     - start, data and link read, with the head write sent on the way
   * - insert (``cascade``)
     - 5.80
     - 3.39
     - the targets spread over many lists, and about two in five miss

Results
~~~~~~~

Every one of the twelve bench runs of the sign-off configuration passes on the
patched copy. The first form of the posted insertion let a new operation load
the request register in the cycle in which an insertion into an empty list
sent its head write, so that write was lost. All twelve runs failed with
orders that never expired, and a start now also waits for that cycle to pass.

.. list-table::
   :header-rows: 1

   * - Goal figure
     - Target
     - Frozen
     - Third engine
     - Revision 2
   * - ``bench_events_per_cycle``
     - at least 2.0
     - 1.355
     - 1.358
     - 1.357
   * - ``bench_expiries_per_cycle``
     - at least 0.5
     - 0.327
     - 0.402
     - 0.387
   * - ``bench_rate_arm``
     - at least 1.9
     - 1.497
     - 1.822
     - 1.822
   * - ``bench_rate_modify_keep``
     - at least 1.9
     - 1.962
     - 1.992
     - 1.992
   * - ``bench_rate_modify``
     - at least 0.95
     - 0.649
     - 0.983
     - 0.983
   * - ``bench_rate_modify_earlier``
     - at least 0.95
     - 0.720
     - 1.130
     - 1.130
   * - ``bench_rate_mix``
     - at least 1.9
     - 1.882
     - 1.882
     - 1.882
   * - ``bench_rate_cancel``
     - at least 1.9
     - 2.000
     - 2.000
     - 2.000
   * - ``bench_rate_expire_spread``
     - at least 0.475
     - 0.500
     - 0.500
     - 0.500
   * - ``bench_rate_expire_bank``
     - at least 0.2375
     - 0.143
     - 0.250
     - 0.250
   * - ``bench_cascade_level1_cycles``
     - at most 1,072
     - 3,278
     - 2,649
     - 2,649
   * - ``bench_cascade_level2_cycles``
     - at most 2,096
     - 3,374
     - 2,731
     - 2,731
   * - logic cells (synthesis)
     - plan 90,000
     - 88,856
     - 91,219
     - 95,138

The revision 2 column holds the session close fix and the due list as well,
which move the workload figures a little and no other goal figure. The
engine now meets moving modifies, modifies to an earlier slot and one-bank
expiries, which the frozen engine missed. Kept modifies, cancels and spread
expiries were met before and still are. The other goals are still missed:

- Workload events (1.36). The list engine does not bound them. Over the
  run the two lanes wait for an event credit in 14% and 20% of cycles with
  the frozen engine and in 15% and 22% with the patched one, and for a list
  credit in only 1% and 7 to 8%. The event credit returns at the state read,
  and the state port also serves pops and confirms.
- Workload expiries (0.40). Pops leave the engine sooner and then wait for
  the state port, where popped nodes waited 10,217 bank cycles against 8,631.
- Arms (1.82). An arm holds its engine for 3.0 cycles in ``rates``, but the
  lanes still wait for a list credit in 10% and 13% of cycles (23% and 26%
  before). The loop from a grant to the return of its list credit, not the
  engine alone, now bounds arms. Its length was not measured.
- Mix (1.88). Its modifies keep their list, and a kept node costs the engine
  its link read and check (2 cycles) with either design, so the engine does
  not bound this run.
- Cascades (2,649 and 2,731 cycles). Each order is still popped and then
  inserted by its own bank's engine, one after the other, with the state
  pipeline between them. The level 1 bound allows about 4.2 cycles an order in
  each bank, which needs the pop of one order to overlap the insertion of
  another, as in the second design. The level 2 bound allows 8.2. Here an
  order takes about 10.3 and 10.7 cycles.

Weaknesses found
~~~~~~~~~~~~~~~~

- Timing. On a miss, the head-table data leave the wheel's read register and
  drive the link macro's address and data pins and the unlink's head compare
  in the same cycle. Before, they reached only flops and the pop's phase
  decode. The path crosses the die one way. It was first timed at placement
  on revision 2 (R2-11 and R2-12 below).
- Size. Alone on the routed RTL the engine synthesized to 91,219 logic
  cells, 2,363 more than the frozen RTL. Each bank adds about 295 cells, 40 of
  them flops, for the cache and its multiplexers. On top of the session close
  fix it adds 2,884 (90,459 to 93,343).
- Credit timing. Fixed in the specification (list credit). A placement counts
  its credit in the cycle in which it finishes, which can come before the
  grant of its last head write, and the lock table can grant on it three
  cycles later.
- Coverage. Fixed. The configuration's exclusion of the phase register's
  default arm now gives the 17 named phases as its reason.
- With the session close fix. Fixed (R2-2).
- Review and checks. The engine changes the architecture and has had no
  independent review. Revision 2 was run on the RTL bench runs, synthesis and
  the sign-off function checks, with no netlist simulation, equivalence or
  timing.

Revision 2
----------

Revision 2 of the base RTL takes in three fixes that were kept as patches
beside the routed revision: the session close window (EB-3), the third list
engine, and the due list for overdue placements, which replaces the walker
fix of the far arms item. Each step was committed alone, with the twelve
sign-off bench runs, ``late_arms`` and ``far_arms`` run on it and the whole
design synthesized with the flow's script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed RTL
     - Session close
     - Third engine
     - Due list
   * - logic cells (synthesis)
     - 88,856
     - 90,459
     - 93,343
     - 95,138
   * - ``workload`` events a cycle
     - 1.355
     - 1.338
     - 1.352
     - 1.357
   * - ``workload`` expiries a cycle
     - 0.327
     - 0.336
     - 0.381
     - 0.387
   * - ``workload`` lock peak
     - 12
     - 11
     - 12
     - 12
   * - ``rates`` arms, moving and earlier modifies a cycle
     - 1.497, 0.649, 0.720
     - 1.497, 0.649, 0.720
     - 1.822, 0.983, 1.130
     - 1.822, 0.983, 1.130
   * - ``rates`` expiries from one bank a cycle
     - 0.143
     - 0.143
     - 0.250
     - 0.250
   * - ``cascade`` level 1 and level 2, cycles
     - 3,278 and 3,374
     - 3,278 and 3,374
     - 2,649 and 2,731
     - 2,649 and 2,731
   * - ``late_arms``
     - fails
     - passes
     - passes
     - passes
   * - ``far_arms``
     - fails
     - fails
     - fails
     - passes

The routed RTL's bench figures are those recorded before this revision. The
other rates (kept modifies 1.962 and then 1.992, mix 1.882, cancels 2.000,
spread expiries 0.500) do not move with the due list.

The sign-off function checks on revision 2 (``--only
lock,design,bench,coverage,mutants``) read SIGNOFF PARTIAL, with design,
bench, coverage and mutants passed and no lock to compare with.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 16 of 16 items
   * - ``coverage``
     - lines 100% (1,621 of 1,621), branches 99.8% (660 of 661, the
       ``due`` arm of the walker's ``MOVE``)
   * - ``mutants``
     - 26 of 30 caught over all modules, 19 of 20 in control logic

Five mutants survived that run. Each was worked through again on the
revision 2 bench, and three now fail a sign-off run. Every new case checks
the outcome that the specification gives, through the reference model or an
expected value.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Mutant
     - Caught by
     - Case, or reason for none
   * - Top bit of ``close_stamp`` stuck at 0 in one lane's compare behind
       ``close_wait``
     - ``session``
     - Session arms offered behind moving modifies of their bank still wait
       in the parser heads and lanes at a close 9 to 30 cycles after their
       acceptance. Once the close stamp's top bit is set, the window closes
       while the last arm still waits in the cut lane, and that arm takes the
       current epoch and misses the close. The counts of 7, 8 and 9 arms put
       the last arm in either lane.
   * - ``close_window`` held clear (``rst_n`` stuck at 0 in the condition of
       its reset)
     - ``session``
     - The same cases. With no window every waiting arm takes the current
       epoch. The drawn change keeps the window from ever opening, so it is
       not a lost reset, which would only leave the window open for the
       cycles of the reset.
   * - ``status_capture`` stuck at 1 for ``LOCK_PEAK``
     - ``reset_both``
     - ``rst_n`` asserted with ``clk`` stopped clears the core's status word
       at once, and the pclk side then sees no request, so every status
       register must keep the last word taken. ``LOCK_PEAK`` reads 0 instead
       of 10.
   * - Bit 1 of the pointer of the odd banks' level 1 and 2 read arbiter
       stuck at 1
     - none
     - The pointer stays at 2 or 3, so banks 5 and 7 go ahead of banks 1 and
       3 on that port. The specification leaves the order among the four
       banks of a port open and bounds no bank's wait for it, so no check
       against it can tell the two apart. The mutant is not equivalent,
       because grants and the cycles of later operations move, but nothing
       at the ports is wrong. It stays a survivor.
   * - Bit 0 of ``op_count`` stuck at 0 in one compare of ``replace_queued``
       in bank 6
     - none
     - A pop's state operation may then start while another pop's insertion
       is the last entry of an odd-length link queue, so two insertions of
       popped nodes can be queued at once. On a copy of the RTL with each of
       the three compares that this changes (entries 0, 2 and 4) cut in turn,
       the crowded cascades and the due-list case of ``config`` queued two
       such insertions, with up to three credited placements beside them,
       but never six entries. No placement was lost, and every run passed. A
       lost placement needs all four credited placements queued beside both
       insertions before the engine takes the next entry, for example under
       the walker's hold, and no run is known to reach that. It stays a
       survivor and a weakness of the bench.

The walker's ``MOVE`` with ``due`` low needs the time count to go back in
the cycle between the walker's decision in ``START`` and its move. The
``config`` run now steps the count one slot forward and back again 1 to 24
cycles later, and one of the steps meets that cycle. Every order still leaves
after its tick, and a later order waits for its own slot.

Revision 2 excluded the phase register's default arm from coverage by the
text of its line, which matched reached lines too. Revision 3 has no
exclusion (R3-15).

The check (``signoff run --only lock,design,bench,coverage,mutants``) ran
before the new cases, on the branch point of revision 2, and after them,
on revision 2 with its placement timing steps. A third run, after the
R2-17 fixes (commit 6591f8c with these cases), gave the coverage figures of
the second column and the same mutant results.
The mutants step of the first run built its bench after the first new cases
were written, so it caught the ``close_window`` and ``status_capture``
mutants already. On a copy of the branch point's bench both survive, which
gives the first column.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the cases
     - After the cases
   * - ``bench``
     - 16 of 16 items, 8.1 s of RTL simulation
     - 16 of 16 items. ``session`` runs 39,431 cycles (31,077 before) and
       ``config`` 20,171 (14,474)
   * - ``coverage``
     - lines 100% (1,621 of 1,621), branches 99.8% (660 of 661, the
       ``due`` arm of ``MOVE``), the phase exclusion takes 4 points
     - lines 99.65% (1,690 of 1,696), branches 99.71% (689 of 691), after
       the R2-17 fixes (third run and a coverage run after it). The check
       did not take the narrowed exclusion: an exclusion matches the text of
       a line in the list of uncovered points, not its place, and
       ``rtl/gts_bank_link.sv:791`` matched no point. The exclusion is back
       on ``default: begin`` (3 points, two of them reached). Unreached: the
       ``kill_to_push`` branch of ``gts_bank_state`` and the ``next_pair``
       branch of ``gts_lock_table``
   * - ``mutants``
     - 26 of 30 over all modules, 19 of 20 in control logic, five survivors
     - 26 of 30 over all modules, 20 of 20 in control logic, four survivors
       (the same in the third run)

The timing steps moved the draw. In the second run ``session`` catches the
``close_stamp`` mutant and ``reset_both`` the ``status_capture`` one, and the
``close_window`` mutant is not drawn. ``session`` catches it on a scratch
copy of the same RTL. The head-table arbiter and ``replace_queued`` mutants
survive as above, and two new draws survive with no case written yet:

- bit 4 of the trigger channel's head handle stuck at 1 in the lock
  table's compare behind ``hit_channel``,
- the hold term of the wheel's ``due_bits`` inverted. ``session`` caught
  this one on the branch point and no longer does. On a copy of the RTL
  of 8a35629 with this change, ``config``, ``session``, ``wrap``,
  ``cascade``, ``overdue``, ``overdue_stream`` and ``far_arms`` all pass.
  The wheel's due bit reaches a bank only when the bank reads its due
  list's head from the wheel, after a miss in its head cache, and the bank
  keeps its own copy of the bit from its last head write; a case must make
  an insertion onto, or a pop of, the due list miss the cache, and none is
  written yet.

Both stay survivors and weaknesses of the bench.

Found while checking the survivors, and not fixed:

- In the coverage build of the second run, ``reset_both`` failed at cycle
  2,848. Order 480 was armed in cycle 2,458 and marked by a trigger in cycle
  2,570, and its expiry left without the trigger mark 278 cycles later. The
  cause was the walker's old slot numbering after a ``SLOT_SHIFT`` change
  with ``RUN`` set (R2-17, cause 1), which the coverage build met with its
  own seed. After the R2-17 fixes the third run below passes ``reset_both``
  in the coverage build.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - A due order placed behind three far arms of its bank, with the time
       count stepping two slots and standing still, is placed into the
       walker's slot after the walker has passed its own, and never leaves.
     - serious
     - Fixed. An order whose slot lies strictly before the walker's goes to
       its bank's due list, which the bank pops itself on the time queue
       while the wheel runs (far arms item above).
     - ``far_arms``: 35 cycles after the step with the count standing
       still and the due tick in the present slot (routed RTL: not within
       4,000 cycles), and the same with the tick in the next slot on a
       scratch copy with the far arms patch's testbench hunk
   * - R2-2
     - With the posted last head write, a session insertion can still wait
       for its grant after the next placement has loaded its own target.
       The drain-end term, which looked at the target, then falls early,
       and a drain can end a cycle or two before the draining list's
       nonempty bit rises.
     - serious
     - Fixed. A session insertion into the draining list that is held in a
       bank's request register also keeps the drain open.
     - ``late_arms`` and the twelve runs pass, but no run is known to reach
       that cycle. The pipeline model finds no case with the term removed,
       because the session lists are granted in the cycle of the request
       (protocol models, held session write).
   * - R2-3
     - A stream of arms to one bank at its placement rate keeps the bank's
       link queue nonempty, and a bank starts no pop while a placement is
       queued, so the due list would wait for the whole stream.
     - minor
     - Fixed. After a placement a waiting due pop takes the next start,
       also with placements queued, unless two pops are open. The
       specification lists the waits that remain.
     - pipeline model (``DUE_CLAIM``). No testbench run streams arms with
       past ticks into one bank.
   * - R2-4
     - A due pop that waits for a time-queue reservation with nothing
       queued behind it holds its engine, so a cascade drain of that bank,
       which needs no reservation, could not start while the queue stays
       full.
     - minor
     - Fixed. A due pop that waits for its reservation is also dropped
       after ten cycles when a walker drain waits in its bank.
     - pipeline model (``DUE_DROP_FOR_DRAIN``). No testbench run.
   * - R2-5
     - While the time queue is full and nothing is queued in the bank, a due
       pop waits for its reservation and holds the bank's session drain. On
       the routed RTL the same order sat in slot ``W`` and held the session
       drain only once the walker drained that slot.
     - minor
     - None. A full time queue also holds every expire drain of the walker.
     - not covered
   * - R2-6
     - While the time queue is full (a halt), every second start of a bank
       with a nonempty due list and queued placements is a due pop that is
       dropped after ten cycles, so arms and modifies into that bank slow
       down for the length of the halt.
     - minor
     - None. Arms and modifies still go on, and only banks with overdue
       orders are slowed.
     - not covered
   * - R2-7
     - When the time count goes back (``STATUS[2]``), an order on the due
       list may not be due at its pop. It is placed on the due list again
       and popped again until the time passes its tick, and every pop
       writes a dead queue entry.
     - minor
     - None. The step back is flagged, and the wasted work is bounded by
       the step.
     - ``config``: six due orders of bank 2 popped with the count 20 slots
       back, while moving modifies and arms fill the bank
   * - R2-8
     - Revision 2 synthesizes to 95,138 logic cells, 5.7% over the planned
       90,000 on which the outline was derived. The cell area grows from
       12,032 to 12,812 um2 in the synthesis report.
     - minor
     - None in the RTL. The outline is fixed, so utilization rises, and the
       placed figures must be checked on the first layout of revision 2.
     - synthesis
   * - R2-9
     - The ECO A patch, written against the routed RTL, fails its lock table
       grant hunk on revision 2, where the hunk meets lane 0's yield. The
       ECO B patch still applies.
     - serious
     - Fixed. Both patches are generated again on revision 2, and the ECO A
       grant keeps lane 0's give-way beside the won lane (EA-R19). The ECO B
       patch also changes the link engine (EB-5).
     - the twelve bench runs of each ECO's sign-off configuration on its
       patched copy of revision 2
   * - R2-10
     - The protocol model of one bank's pipeline and link engine describes
       the routed engine, without the head cache, posted writes, the due
       list or the due pop's claim.
     - minor
     - Fixed. The pipeline model follows the third engine, the list credit
       cycle, the due list and the session close of revision 2, and passes
       (4,054,361 states, 100 s with three threads). The message model is
       unchanged and passes.
     - ``make model``
   * - R2-11
     - On a head-table miss, the wheel's read register drives the link
       macro's pins and the unlink's head compare in one cycle, across the
       die. The path starts at ``head_rdata[9b+8:9b]_reg`` of bank b, the
       wheel's read-data register (bit 8 is the nonempty bit). It ends at
       the link macro pins ``addr_in[7:0]``, ``wd_in[16:8]``, ``ce_in`` and
       ``we_in`` of ``u_bank[b].u_bank.u_link.g_256x32.u_macro``, and
       through the head compare at the bank's request registers
       (``head_req_valid``, ``head_req_write``, ``head_req_list``,
       ``head_req_data``, ``head_req_last``), the head cache (``cache_head``,
       ``cache_list``, ``cache_valid``, ``cache_next``, ``fill_entry``,
       ``cached``), ``head_valid`` and ``head_word``, the phase register,
       ``due_nonempty``, ``insert_busy`` and ``rsv_req``. Without wires at
       SS its worst slack on the revision 2 netlist is +250 ps (at
       ``cache_head``), +270 ps at the request registers and +749 ps at the
       macro pins (+342, +403 and +817 ps before the due list).
     - minor
     - Fixed for the head compare. The node is compared with the table head
       and the cached head apart, and the result only selects one of two
       cache lookups prepared from registers (R2-16). The macro pins did not
       fail at placement.
     - OpenSTA at SS on the synthesized netlist, without wires; ``make
       place`` at SS, where the list engine's own group ends at -31.4 ps
   * - R2-12
     - A market close is held while the previous drain runs. An arm of a
       session order accepted after the first close reaches its bank inside
       that close's window, so its early bit is clear, and waits in the
       bank's event FIFO behind other events. The window ends, the drain
       ends a cycle later and the held close applies a cycle after that.
       The arm is written inside the new window with its early bit clear,
       takes the current epoch and is not expired by the second close,
       although it was accepted before it. ``held_close`` shows it on
       revision 2 with the arm accepted 5 cycles after the first close and
       partial fills of the same bank one cycle ahead of it.
     - serious
     - Fixed. Every event that waits in a bank's event FIFO while no close
       window is open has its early bit set. A held close opens its window
       two cycles after the previous window has ended, so an event held
       across that gap is written with the draining epoch, which is the
       proposed rule. The term adds an OR on the two early bits of the
       FIFO, fed by the wheel's ``close_window`` register, and stays off the
       lock grant.
     - ``held_close`` (28 cases, arm 2 to 8 cycles after the first close,
       fills 0 to 3 cycles ahead of it); pipeline model
       (``EARLY_AT_CLOSE``)
   * - R2-13
     - A session order is popped by the drain of one close. Before the
       pop's state operation, a modify of the order accepted after the
       close is written with the new epoch, and its placement is skipped
       because the node waits in the pop FIFO. The drain ends, the second
       close applies, its window passes while events hold the bank's state
       port, and the second drain ends with its list empty. The pop then
       places the order on the list of the second close, which no longer
       drains, so the order waits for a later close. Partial fills of the
       bank, one offered every other cycle, keep the state port busy long
       enough (``pop_across_closes``, every case fails on revision 2).
     - serious
     - Fixed. A bank drives ``sess_placing`` while its pop FIFO holds a
       node, so the drain-end term counts every pop whose state operation
       has not finished. A placement that the operation queues onto the
       draining list is then counted by the existing placement term from
       the next cycle. One OR term of a register in each bank, in front of
       the existing ``sess_placing`` register. The session drain now also
       waits while any bank holds a popped time or cascade node, so a walker
       drain that is running can lengthen it. ``session`` gives the same
       drain figure as before (3,290 cycles).
     - ``pop_across_closes`` (modify 2 to 10 cycles after the first close,
       second close 8 to 20 cycles after it); pipeline model
       (``DRAIN_END_POPS``)
   * - R2-14
     - If a posted head write updated the head cache only at its grant, an
       overdue arm into an empty due list would end with its write held,
       the due list's nonempty copy would start a due pop in the next
       cycle, and the pop's lookup would hit the cached empty head and
       leave the order on the list.
     - serious
     - None needed. Revision 2 updates the entry when the write is loaded
       into the request register.
     - pipeline model (``CACHE_WRITE_AT_LOAD``). No testbench run is known
       to start a due pop in the cycle after an insertion into an empty
       due list.
   * - R2-15
     - If a pop could start in the cycle in which an insertion's head data
       arrive, a session pop starting as a session arm's insertion finds
       the draining list empty would hit the cache entry that the
       insertion's read has not yet filled and load the request register
       over the insertion's head write.
     - serious
     - None needed. Revision 2 starts no operation that needs the request
       register in that cycle.
     - pipeline model (``NO_START_ON_HEAD_DATA``). No testbench run is
       known to reach that cycle.
   * - R2-16
     - The first placement of revision 2 (37d5559) misses setup at SS by
       249.2 ps (TNS -37,940 ps) against the aim of 5% of the period before
       the clock tree (-62.5 ps), and 77f78d6 by 151.5 ps on the same flow.
       In one cycle the list engine decided a start behind the head grant,
       steered the chosen list into the head-cache compare and wrote the
       cache (21 gates in one bank). The walker's slot, its hold, the run
       condition and the session drain flag reached every bank's start
       logic across the die, and the commit grant steered the expiry
       queue's read address.
     - serious
     - Fixed to within the aim, in four steps. The cache is compared for
       every list a load can name from registers and the start only
       selects, and each bank registers the walker's slot and hold, the run
       condition and the drain state. The lanes' pair terms and hits on the
       commit entries are registered, every channel head is compared, and a
       queue whose head waits for its grant reads the next entry. Placed WNS
       after each step: -104.6, -115.6, -226.0 and -48.4 ps (TNS -855.6
       ps). The worst path moved between the channel heads' age order, the
       grant's wire to the far crossbar registers and a bank's start
       decision, by up to 190 ps from one placement to the next on the same
       logic. Synthesis merges the eight banks' copies of the walker state
       into one register set, which now drives bank 7's overdue compare
       (-44.7 ps). The first placement after a walker hold starts one cycle
       later, and due and session pops follow the wheel one cycle late
       (specification). The logic grows from 94,829 to 98,523 cells. The
       steps were taken out once, because with them the coverage run of CI
       failed ``reset_both``. That failure was R2-17, which the RTL without
       the steps had too, and the steps came back after its fix.
     - ``make place`` at SS in the functional mode, the twelve bench runs,
       ``far_arms`` and ``late_arms`` on each step; ``reset_both`` with
       ``+seed=1`` to 60
   * - R2-17
     - ``reset_both`` with ``+seed=N`` other than its sign-off seed: with
       15, 31, 32, 36, 45, 58 and 60 out of 1 to 60 an expiry leaves that
       matches no state of the book (``+seed=58``: order 1203, sequence 16,
       cycle 5,291, after the reset of both domains), late beyond the bound
       (``+seed=31``) or before its slot has ended (``+seed=60``). The
       sign-off seed passes.
     - serious
     - Three causes, each found from a trace of the failing seed. (1) The
       second and third rounds write ``SLOT_SHIFT`` while ``CTRL.RUN`` is
       still set from the round before, with no order armed, which the
       interface allows. The walker kept ``W`` in the numbering of the old
       width, 10, so after the change to 4 to 8 it lay up to 92 periods
       behind ``now_slot`` and crossed them at five cycles each, while the
       orders armed meanwhile were placed against the old ``W``: an expiry
       left without the trigger mark that the book holds (seeds 15, 32, 36,
       45, 58). After a larger value every placement would have gone to the
       due list. Fixed: the walker takes ``W`` from ``now_slot`` under a
       settled hold after a change and cascades the level 2 and level 1
       lists of the new ``W`` first (specification, Timing wheel and walker,
       New slot width). (2) A pop decided an order due from its tick, not
       from the end of its slot: order 145 of seed 60, modified from tick
       0x5f4fc (slot 0xbe9 at ``SLOT_SHIFT`` 7) to 0x5f510 (slot 0xbea), was
       popped by the drain of slot 0xbe9 before the modify's placement
       unlinked it, and left at tick 0x5f524, before its new slot ended.
       Fixed: a pop expires an order only once its slot has ended
       (specification, Pop state operation). (3) The bench ran the count at
       up to four ticks a cycle with ``SLOT_SHIFT`` 4 or 5, slots of 4 to 8
       cycles against the interface's minimum of 16, so the walker fell
       behind (seed 31, 47 periods). Fixed in the bench: at most
       ``2^(SLOT_SHIFT-4)`` ticks a cycle.
     - ``shift_change`` (fails on the RTL before the fix: 32 orders not
       expired after 2,000 cycles at ``SLOT_SHIFT`` 5, and an expiry before
       its slot ended at 13); ``reset_both`` with ``+seed=1`` to 60 on a
       plain build of the bench

Revision 2 verification
-----------------------

The lateness bound of the specification (Lateness) is checked by the
reference model on every expiry of every bench run. We wrote the cases
below from the specification of revision 2 and ran each first on the routed
RTL, where it fails, and then on a copy of the revision 2 RTL, where it
passes unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V2-1
     - The time count stands still and the walker has reached
       ``now_slot``. An arm with a tick 1, 3, 40 or 300 slots back is placed
       into the walker's slot, which is never processed, so the order never
       leaves (routed RTL: none of the five orders within 2,000 cycles, one
       of them behind three far arms of its bank).
     - serious
     - Revision 2 places an order whose slot lies before the walker's on its
       bank's due list, which the bank pops itself. Each order now leaves 25
       cycles after its acceptance, 34 behind the far arms, and the
       ``far_arms`` order 35 cycles after the step of the count.
     - ``overdue``, ``far_arms``
   * - V2-2
     - With the count running at one tick a cycle in 1,024-tick slots,
       bursts of 12 overdue arms into bank 3 wait for the end of the
       walker's slot. On the routed RTL 50 expiries break the bound, the
       worst 687 cycles beyond it, 2,466 cycles after its acceptance.
     - serious
     - The due list (V2-1). The 240 expiries of the run stay at least 20
       cycles inside the bound.
     - ``overdue_stream``
   * - V2-3
     - Session orders of one bank drain while a session arm of the next
       bank waits behind three far arms of its bank, accepted before the
       close. On the routed RTL, from a close 8 cycles after its acceptance
       on, the drain ends before the arm's insertion, the order is left on
       the draining list and a later close of that epoch sends it with the
       wrong close tick. The run ends on the watchdog.
     - serious
     - The drain end of revision 2 waits while a bank queues or runs a
       placement onto the draining list or holds its head write. All 99
       cases pass. A probe bound into the wheel
       (``make -f tb/depth.mk bench-probe-drain``) shows the race of the
       session drain end weakness above at the top level: on the routed RTL
       an insertion onto the draining list is granted in the cycle in which
       every draining list shows empty in four cases (one resident order
       and the close 22 cycles after the arm, two and 9, three and 8, three
       and 14), and the drain ends in all four. On revision 2 the run meets
       that cycle 62 times and the drain is held each time.
     - ``drain_race``
   * - V2-4
     - Arms into later slots of bank 2 are offered back to back while
       orders of bank 2 and of the other banks fall due with the count
       standing still. A walker drain starts only with its bank's link queue
       empty, so the stream holds the drain of bank 2 and, because the walker
       waits for every bank, every later slot. On revision 2 two expiries
       break the bound, the worst by 22 cycles.
     - serious
     - Fixed. Every wanted pop (walker expire and cascade drains, due pop,
       session drain) takes the next start after a placement, as the due pop
       did, so a stream lets at most one placement through between two pops
       of a bank. The run now stays 159 cycles inside the bound.
     - ``place_stream``, after ``link``
   * - V2-5
     - The routed RTL misses the bound in three of the twelve sign-off runs:
       ``collide``, ``session`` and ``wrap``. Its list engine takes longer
       than the 8 cycles an operation and 16 a slot that the bound charges.
     - minor
     - None for the routed RTL, whose engine is replaced. Revision 2 stays at
       least 20 cycles inside the bound in every run, so the bench must land
       with or after the revision 2 RTL.
     - the twelve runs
   * - V2-6
     - ``link`` with ``+seed=2``, ``3`` or ``6``: while modifies arrive at
       full rate on both parser channels, partial fills and marks run at
       0.801 to 0.809 a cycle on revision 2, against the 0.95 that the run
       asks and 1.03 to 1.05 on the routed RTL. The session close fix alone
       keeps 1.03 to 1.05, so the loss comes with the third list engine,
       whose list credits return sooner and let modifies hold both lanes
       more often. The default seed gives 1.079 and passes.
     - minor
     - Open. Not analyzed further. The specification promises that fills,
       cancels and triggers keep their rate while list credits run out.
     - ``link`` with those seeds

Found while writing the check and the cases, and not fixed:

- The check follows ``CTRL.RUN``, ``TOKEN_RATE`` and ``TOKEN_DEPTH`` from
  the bench's own APB writes, and takes a value that lets expiries go sooner
  96 cycles after its write. A crossing slower than that would count too few
  blocked cycles and fail a correct design.
- The terms are generous where the ports show too little. Every event and
  every dead node of the busiest bank is charged, a dead node stays charged
  until an expiry from a later slot shows that the walker has passed it, and
  a cascade is charged for every placement into a period that lay ahead of
  the walker. Under heavy work the bound can therefore hide a delay of a few
  hundred cycles. The far arms, overdue and stream cases are built with
  little other work, so that their misses stand out.
- The reference model lets an arm or modify accepted within its settle
  bound before a close join either session, as the routed RTL needs. A
  ``drain_race`` order lost at the first close is caught only by the second
  close and the final check, not by the close that should have expired it.
- ``place_stream`` fails on revision 2 by 22 cycles only. A longer stream
  would show V2-4 more clearly, but the run keeps to the arms that one bank
  takes in a few hundred cycles.

Review of the revision 2 specification
--------------------------------------

The changed sections of the specification (session close window and drain
end, list engine and list credit, the due list, the lane 0 yield, and
Lateness) were reviewed against the requirements by a reviewer who had no
part in them, as the first review was. The cases were worked by hand, cycle
by cycle and commonest first, with the RTL read only to settle what a
sentence means. Nothing was simulated, so the cycle counts below are hand
estimates. The review stopped at four serious faults and seven minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - The count passes slot W and stands still. Bank 2 holds 8 due orders
       in W, and from then on 200 arms into a later slot of bank 2 arrive
       back to back. With four list credits the bank's link queue is never
       empty when an operation ends, and a walker drain starts a pop only
       with the queue empty, so bank 2's drain and every later slot of every
       bank wait for the whole stream. Session and cascade pops wait the
       same way. In ``cancel_stream`` (64-tick slots, eight orders of bank 0
       due in one slot, 1,500 arms and cancels to bank 0 on both parser
       channels) seven of the eight leave 6,183 to 6,207 cycles after their
       start, 2,899 to 2,977 cycles beyond the bound.
     - serious
     - Fixed by the claim of V2-4. The eight orders now leave 31 to 121
       cycles after their start, at least 249 cycles inside the bound.
       Lateness states the remaining wait: W counts 8 for each arm or
       modify accepted after the start, but no more of them than the
       expiries and dead nodes that it charges to the bank, and the
       reference model sums exactly that. The pipeline model checks that a
       wanted pop sees at most one placement start before it (4,085,913
       states, no error). With the claim given to the due pop alone it
       fails on a session drain after 46,284 states.
     - ``cancel_stream`` and ``place_stream``, after ``link``, and the
       pipeline model
   * - RV-2
     - Under ECO B a hold keeps the session-close queue full, and a session
       pop that waits for its reservation holds its bank's engine. A time
       order of that bank then falls due, the walker's drain waits behind
       the pop, and time expiries of every bank stop for the rest of the
       auction, against the rule that due time orders keep leaving during
       the hold.
     - serious
     - Fixed in the ECO B patch (EB-5): a session pop that has waited ten
       cycles for its reservation is dropped when a walker drain or a due
       pop waits in its bank.
     - ECO B ``session``, held-bank case
   * - RV-3
     - A cancelled handle X still has a dead node in slot W, which the
       walker's drain pops just before a close. X is armed again as a
       session order in the close cycle T and written with the draining
       epoch. Its placement is skipped because its node waits in the pop
       FIFO, and events to the same bank hold the pop's state operation past
       the close window. The drain end term then sees nothing queued, the
       drain ends, and X is placed later onto the old epoch's list, to
       expire only at the close after next. ``rearm_close`` shows it on
       revision 2 in every case.
     - serious
     - Fixed by the drain-end term of R2-13, which counts the walker's pop
       of X until its state operation has queued X's insertion onto the
       draining list. A mark on skipped placements alone, as first
       proposed, would miss R2-13, whose skipped placement named the next
       session's list.
     - ``rearm_close`` (close 4 to 16 ticks after the slot's end). In
       these three runs the reference model assigns an arm or modify to the
       session of its acceptance cycle, so an order re-armed in the close
       cycle must expire with that close.
   * - RV-4
     - 256 orders of bank 0 with ticks beyond the level 2 reach wait in the
       last level 2 slot and are placed again on every pass of it, about
       every ``2^(SLOT_SHIFT+20)`` ticks. An order Z armed into the same
       list is cascaded with them, about 2,700 cycles, against a bound of
       about 101, because term C counts the arms made into a period and not
       the nodes that its cascade moves.
     - serious
     - Open. C must count the nodes of the busiest bank on each cascaded
       list, as the reference model's lists show them, and Lateness must say
       that far orders cost a cascade of their bank on every pass of the
       last level 2 slot.
     - none yet. No run arms orders beyond the level 2 reach.
   * - RV-5
     - The Verification list of the specification says of ``bench-misses``
       that its runs both pass and fail, and still names a patch target that
       is gone.
     - minor
     - Fixed in the text (Verification): ``bench-misses`` holds
       ``place_stream`` alone and ``bench-extra`` the six passing runs
       (``tb/depth.mk``), and no patch target is named.
     - review of the text
   * - RV-6
     - The sentence that defines term P for a step of the count with no
       order armed cannot be parsed, and term W does not say which of the
       bank's expiries count or whether the order's own counts.
     - minor
     - Fixed in the text (Lateness), from the reference model's sums, which
       stay the working definition: P counts from the slot before the
       count's once 64 cycles and 8 a period have passed, and W counts the
       bank's expiries from the start until this one, the order's own not
       counted, and its dead nodes up to the order's slot.
     - review of the text
   * - RV-7
     - After the time count goes back (``STATUS[2]``), an order on the due
       list is popped and placed again until the count passes its tick, and
       each loop blocks that bank's session drain. The bound does not exclude
       this case, and R2-7 counts it as wasted work only.
     - minor
     - Open. Lateness must exclude a count that goes back, or the due pop
       must not place an order again while the count is behind it. The
       bench leaves the bound unchecked in the one case with the count back.
     - ``config`` (R2-7), without the bound
   * - RV-8
     - Walker step 3 does not say that a move to the next period waits until
       ``now_slot`` reaches it, on which the due list's rule that a slot
       before W has ended depends.
     - minor
     - Fixed in the text (Timing wheel and walker, step 3): the move to the
       next period waits until ``now_slot`` reaches it, as the RTL's
       ``candidate_ok`` does.
     - review of the text
   * - RV-9
     - "The present stamp" of a close is ambiguous. Taken from the port
       cycle, an arm accepted in the close cycle would join the next
       session. The RTL takes the stamp one cycle later, which keeps it in
       the closing session.
     - minor
     - Fixed in the text (Timing wheel and walker, Session close): the close stamp is that of the
       cycle after the first cycle that reads closed.
     - ``drain_race``
   * - RV-10
     - The 9 cycles of hold wait inside the constant 41 are not a bound.
       Another bank's placement in flight when the hold rises keeps it high
       for about 11 to 16 cycles.
     - minor
     - Open. The measured excess over the terms is at most 21 cycles in the
       sign-off runs, inside the constant, but the derivation must count the
       longer hold.
     - the bound check on every run

Revision 3
----------

Revision 3 of the base RTL mends the faults that the routed revision 2 showed
on legal input, each at its cause, and the checks that stood weaker than the
requirements. Each fault has a case that fails on revision 2 and passes on
revision 3, and every case runs inside a sign-off run (specification,
*Verification*). The ECO patches are generated again on revision 3 and carry
the same mends where their own code had the fault. Revision 3 has not been
laid out yet beyond placement (r36).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by

   * - R3-1
     - Requests for one order accepted in one cycle were ranked by lane, not
       by channel. Lane 0 won every tie with lane 1, and the lane arbiter
       loads the first head into whichever lane is free. A ``prs0`` cancel,
       a ``prs1`` arm of the next generation and a mark took effect as
       cancel, mark, arm, so the mark was rejected and the expiry carried
       trig 0. Two arms and a full fill let the fill in before the second
       arm, which then armed the filled order with a past tick. With the
       bank's list credits used up, a cancel went before a ``prs0`` modify
       and a disarm before a ``prs1`` arm.
     - serious
     - Fixed. Each lane holds its event's channel, and the lane order bit,
       registered with the lanes as before, ranks equal stamps by channel
       (``prs0``, ``prs1``, fill, trigger). The lane arbiter holds a head
       back while a head of the same order that goes before it waits, so
       the first request of a group reaches a lane first.
     - ``equal_mark``, ``equal_fill``, ``equal_credit``
   * - R3-2
     - Requests in a head buffer's skid entry, or in the port register of
       the fill and trigger channels, were never compared by the lock
       table. A full fill of an order that fell due during a halt, accepted
       behind another fill shortly before the halt ended, lost to the
       younger commit, and the expiry left. Between events, a full fill
       waiting behind two fills was overtaken by a later ``prs0`` arm of
       its order.
     - serious
     - Fixed. The lane arbiter holds a head back while a request of its
       order that goes before it waits in any channel (head, skid entry or
       port register), so a lane never needs to compare with the channels.
       The commit lane compares its handle with the skid entries and port
       registers as well as the heads. The entries behind a head are
       matched by handle under that head's age bit, with no new stamp
       compare, and a port register with no head in its channel never holds
       the commit. The reference model takes a commit granted after a halt of
       64 cycles or more as issued after it. ECO A is generated again on the
       fixed grant.
     - ``hidden_halt``, ``hidden_fill``
   * - R3-3
     - Slot numbers across the 48-bit tick wrap. ``wrap_run``: with
       ``SLOT_SHIFT`` 5 and the count running one tick a cycle from 4,000
       ticks below 2^48, orders due before the wrap leave 31 to 58 ticks
       after their ticks, and those due after it up to 2,958 ticks after
       (order 64, tick 0xff, 2,445 cycles after its start and 1,916 beyond
       the bound). ``wrap_past``: just after a wrap, with the count near
       1,000,000, none of 16 orders armed with ticks 2^20 to 2^35 in the
       past leaves within 40,000 cycles. Slot numbers (``tick >>
       SLOT_SHIFT``) wrap at 2^(48-SLOT_SHIFT), but the walker compared
       ``now_slot`` with ``W`` unsigned, so it stopped when ``now_slot``
       wrapped below ``W``, and each bank took the due sign from bit 47 of
       ``W - s`` and compared the level limits unsigned, so a past tick
       near 2^48 went onto the last level 2 list.
     - serious
     - A slot number keeps bit 47 of the tick in place and shifts only the
       bits below it (``gts_time``, ``gts_bank_state``), so the sign of a
       48-bit difference of two slot numbers is their sign in
       ``48 - SLOT_SHIFT`` bits, and the due test of the banks is unchanged.
       The walker takes the sign of the difference of the upper parts, and
       a move past the last period below bit 47 flips bit 47 and clears the
       rest. Each bank tests the level 2 reach against a limit whose carry
       is taken into bit 47 (bits between set for the add and cleared after
       it), and the level 1 test on the low 20 bits inside that reach.
       After the fix the orders leave 22 to 50 and 19 to 110 ticks after
       their ticks and 16 of 16 past arms leave within 56 cycles, with the
       largest excess over the terms 21 and 13 cycles. The list engine of a
       bank maps to about 330 fewer cells (its ``level1_limit`` is gone).
     - ``wrap_run``, ``wrap_past``
   * - R3-4
     - The reference model ordered slot numbers as plain 48-bit numbers in
       the lateness terms (walker floor, periods entered, dead nodes, the
       walker's catch-up). After a wrap it counted no periods and no slot
       changes, and a past tick near 2^48 raised the walker floor to the top
       of the range, so the bound was wrong from then on. The bench also
       drove ``tc_time[63:48]`` fixed, so a count run across 2^48 went back
       (``STATUS[2]``).
     - minor
     - The model places every tick on the 64-bit count by the sign of its
       difference from the present tick and keeps slots, the walker floor
       and the periods on that count. The bench carries a running count
       into ``tc_time[63:48]``. Both runs set the count with ``RUN`` clear
       and wait for the model's catch-up, so that every expiry is checked
       against a walker floor.
     - ``wrap_run``, ``wrap_past``
   * - R3-5
     - ``presetn`` alone in mid-traffic, with ``SLOT_SHIFT`` 13 and the count
       at 384 ticks a cycle (21 cycles a slot), orders in levels 0 and 1.
       The pending flag sent the reset values after the reset, and the held
       word also cleared to them, so the core took ``SLOT_SHIFT`` 10, under
       three cycles a slot at that count, under an armed book that the host
       may not rewrite. ``SLOT_SHIFT`` read 10 after the reset and orders
       left up to 5,870 cycles past the lateness bound.
     - serious
     - ``presetn`` alone keeps ``SLOT_SHIFT``, so the register reads the
       core's width and the transfer after the reset carries it. The
       register returns to 10 only while the core waits for its reload after
       ``rst_n`` (seen through the reload request's synchronizer, which has
       no reset), so ``rst_n`` must be asserted at least two ``pclk`` cycles
       before ``presetn`` is released for both resets to clear it, and no
       later than ``presetn`` at power-up. The held configuration word has
       no reset and does not load during ``presetn`` (specification, Resets
       and Configuration and status crossing).
     - ``reset_apb_width`` (fails on the RTL before the fix: ``SLOT_SHIFT``
       reads 10, and with five seeds 393 to 668 errors, expiries late by up
       to 7,450 cycles beyond the lateness bound); ``reset_apb``,
       ``reset_both`` with ``+seed=1`` to 20
   * - R3-6
     - ``rst_n`` falls half a cycle before a ``clk`` edge while all four
       channels offer with ready high. The readies and ``exp_valid`` came
       from flops with a synchronous reset, so at that edge all four readies
       were 1 (16 of 16 rounds) and ``exp_valid`` was 1 in every round with
       a message on its way. The senders counted transfers that the block in
       reset did not take. At power-up the same outputs held random values
       until the first edge.
     - minor
     - Each ready and ``exp_valid`` is gated with a reset stage beside its
       ports, one on the west side and one on the east, taken from the unit
       resets and cleared asynchronously, as ``apb_pready`` is. The stages
       keep the gates off the unit reset net, which synthesis merges into
       one flop across the die (R3-14). A gate on that net took
       ``exp_valid`` to 607 ps of its 620 ps budget at placement, before any
       clock latency (r36). The other outputs are data qualified by these or
       by ``apb_pready`` (``exp_data``, ``apb_prdata``, ``apb_pslverr``) or
       tied low (``scan_out``).
     - ``reset_edge`` (fails on the RTL before the fix: readies 1111 at the
       edge in 16 of 16 rounds, ``exp_valid`` in 4 of 4 rounds with a
       message, and with ``+verilator+rand+reset+2`` readies high before the
       first edge in three of three runs)
   * - R3-7
     - ``workload`` printed ``expiries_per_cycle`` (0.410) from a drain with
       every channel stopped and the count at 8 ticks a cycle, so the goal of
       0.5 judged no events at all. Under the mix, counted over the window of
       the events figure, the RTL sends 0.285 expiries a cycle at
       ``SLOT_SHIFT`` 10 and 0.237 at 6.
     - minor
     - Fixed in the bench. The run offers the plan's mix at its rates at
       ``SLOT_SHIFT`` 10 and 6 and counts events and expiries over the same
       8,000 cycles, printing the lower setting. The goals stay open
       (1.290 events and 0.264 expiries a cycle on revision 3, pending rows).
     - ``workload``
   * - R3-8
     - The rate goals sat 5% below the stated rates, and ``rates`` measured
       each batch from its first offer to its last acceptance, so the
       pipeline's fill and drain were charged and the allowance hid real
       losses. The stimuli put 16 arms and moves into one slot and the
       level 2 cascade's orders into four level 1 slots, which the head
       cache favours. On spread lists the RTL reaches 1.595 arms a cycle
       (1.581 at random slots), 0.690 moving and 0.673 earlier modifies, a
       mix of 1.950, and cascades of 2,727 and 2,731 cycles.
     - minor
     - Fixed in the bench and the goals. Each rate is taken from the (n/8)th
       to the (n - n/8)th acceptance or message of a batch on spread lists
       (specification, Verification), the goals stand at the stated rates,
       and the cascades spread their orders over the period. The misses
       stand as pending rows.
     - ``rates``, ``cascade``
   * - R3-9
     - A modify that moves a node from inside its list sent the read of its
       target's head only after the unlink's last link write, so with both
       lists missing the head cache it held its engine 12 cycles against the
       8 link accesses that one move a cycle needs (``rates``: 0.690 moving
       and 0.673 earlier modifies a cycle against 1).
     - minor
     - Partly fixed. The unlink sends the target's read when its own head
       data arrive, and a move of such a node takes 10 cycles (0.719 and
       0.705). The rate of 1 is still missed: the check's data cannot address
       the link macro in the cycle in which they arrive, and the old list's
       head arrives in the fourth cycle, so a node inside its list needs at
       least 9 cycles while the engine runs one operation at a time, and a
       head of its list needs 12 because its head write holds the request
       register before the target's read. Pending rows
       ``bench_rate_modify`` and ``bench_rate_modify_earlier``.
     - ``rates`` (figures ``rate_modify``, ``rate_modify_earlier``)
   * - R3-10
     - Under ECO B on revision 3 a hold keeps the session-close queue full,
       and every wanted pop now takes the next start after a placement. The
       session drain of a bank that still holds session orders then starts a
       pop after each placement, the pop waits about ten cycles for a
       reservation that cannot come and is dropped for the queued placement.
       In ``hold_arms`` 80 arms into bank 2, with 64 session orders held, more
       than the queue takes, took 1,051 cycles during the hold against
       224 with no drain.
     - serious
     - Fixed in the ECO B patch. Each bank's link engine keeps a registered
       copy of the session hold (``sess_held``). While it is set the session
       drain makes no claim on the start after a placement and starts only
       with no placement queued, as before revision 3. This adds eight flops
       and a few gates, and no path into the lock grant.
     - ``hold_arms``, folded into ``session`` (limit twice the cycles with
       no drain), which fails on the patch without the fix and gives 223
       cycles with it
   * - R3-11
     - A cascade drain meets a stream of arms into its bank. With two pops
       open the claim is not made, and the second pop ends only with the
       insertion of its node, which queues behind up to four placements.
       Term C charges 14 cycles for each cascaded node and counts no
       placement accepted after the start.
     - minor
     - Open. The wait is bounded by the link queue, but Lateness does not
       charge it.
     - none yet. No run streams arms during a cascade.
   * - R3-12
     - One order in each of 300 consecutive level 0 slots at ``SLOT_SHIFT``
       4, armed before the count starts, with the count at one tick a cycle.
       Each expiry leaves 3 cycles later after its slot's end than the one
       before, so lateness grows without bound, while term S charged 16
       cycles a slot. The walker spends
       about 19 cycles on a slot that holds an order, on revision 2 and on
       revision 3. At 32 cycles a slot the expiries keep a fixed distance
       from their slots' ends (r36).
     - serious
     - Fixed in the specification. A level 0 slot must last at least 32
       ``clk`` cycles at the rate of the time count, and term S costs 19
       cycles a slot (Timing wheel and walker, lower bound, and Lateness).
       The model charges 19.
     - r36, a measurement on a copy of the bench, not a committed case
   * - R3-13
     - Slot i holds 32 orders, all of bank (i mod 8), for 64 consecutive
       slots at ``SLOT_SHIFT`` 10 with the count at 16 cycles a slot. Each
       slot drains at one expiry every four cycles, the walker waits at
       each slot for that slot's busiest bank, and it falls behind by about
       112 cycles a slot. Term W charged the expiries of one busiest bank
       over the whole interval, so later expiries left beyond the bound.
     - serious
     - Fixed in the specification and the model. W charges, for every slot
       drained from the start to the expiry, 8 cycles for each expiry and
       dead node of that slot's busiest bank. The bound is looser than
       before, so no run that passed fails.
     - the bound check on every run
   * - R3-14
     - Synthesis merges registers of equal function across units. The
       thirteen unit reset stages become one flop whose net crosses the
       die, and the eight banks' copies of the session epoch become one
       flop, from which a path crosses the die into every bank's head
       cache compare (-160.8 ps at placement of the first revision 3
       merge, r36). The plan's local reset stages and registered copies
       of the walker state do not exist in the netlist.
     - serious
     - Fixed. Each copy is declared ``keep``, and synthesis keeps every
       flop that drives a ``keep`` wire before the first ``opt_merge``. The
       netlist holds eight copies of the walker slot and hold, the run
       condition, the session drain state and the queue high marks, and 16
       reset stages. ECO B's copy of the auction hold is declared the same
       way in its patch. The eight walker slot copies and their level 2
       limits cost about 1,360 logic cells. Before this, at placement of
       the RTL of 815a8fe, bank 0's ``sess_active`` reached bank 4's
       ``node_link`` at -162.4 ps (r38).
     - the netlist's flop names, and the placement report (r38, r39)
   * - R3-15
     - The coverage exclusions on the text ``default: begin`` in
       ``gts_bank_link`` and ``gts_wheel_walker`` also matched the walker's
       ``LVL_2`` arm of its start case, which is reached when a level 2 list
       is empty, and two reached defaults of the list engine, in the base
       and both ECO configurations.
     - minor
     - Fixed. No exclusion is left. The unreachable default arms count as
       uncovered, and ``make ci`` on fdcb716 reads 99.54% of lines and
       99.44% of branches.
     - ``coverage``
   * - R3-16
     - The runs of the revision 2 fixes (``far_arms``, ``late_arms``,
       ``overdue``, ``overdue_stream``, ``drain_race``, ``shift_change``) ran
       only under a make target that neither CI nor sign-off called, and
       ``reset_both`` ran one seed there. A change that broke those fixes
       passed CI, the gate-level runs, the mutants and both ECO sign-offs.
     - serious
     - Fixed. Each case runs inside a sign-off run from a fresh start with
       its own seed (Verification, cases folded into the runs), and
       ``reset_both`` runs seeds 60 and 45 as well. Each shortened case
       still fails on the RTL before its fix.
     - the twelve runs
   * - R3-17
     - The ECO B patch did not apply to revision 3. Its hunks for the
       register reset block and the held configuration word met the
       ``SLOT_SHIFT`` kept through ``presetn`` alone and the held word
       without a reset.
     - minor
     - The patch is generated again on revision 3. ``AUCTION_HOLD`` resets
       with ``CTRL.RUN`` and its bit of the held word loads with the others,
       with no reset, under the base's load condition.
     - the twelve bench runs of the ECO B configuration on its patched copy
       of revision 3
   * - R3-18
     - The ``rates`` run moves 1,024 orders from inside their level 0 lists
       to slots 72 to 103 and back to random slots 8 to 71, both lists
       missing the head cache. It measured 0.719 and 0.705 moves a cycle
       against 1.0. A move held its bank's engine 10 cycles, and 12 for the
       head of its list. The unlink read the old list's head to learn
       whether the node was the head, which cost the head-table round trip,
       and the node's own read and list check left the link port idle for
       two cycles of every move.
     - serious
     - The unlink takes the head test from the word of the node's ``prev``.
       An insertion writes ``prev`` as the node itself and a pop writes the
       popped word to zero, so a stale ``prev`` never names the node. The
       move sends its target's head read from its list check. In an idle
       link cycle the engine reads the next linked placement's word into a
       copy, which every later link write to that word updates, and that
       placement starts without a read of its own. The run now gives 1.031
       and 1.085, and its other rates are unchanged. A first form cleared
       the popped word before a pop that was then abandoned for its
       reservation, which lost the rest of the list. ``collide``, ``wrap``
       and four other runs showed it as orders that never expired, and the
       clear now waits for the pop to hand its node over.
     - ``rates`` (``FIGURE rate_modify``, ``FIGURE rate_modify_earlier``)
       and the twelve sign-off runs
   * - R3-19
     - The pipeline model (``bank_pipeline.m``) still has the unlink that
       reads the old list's head, and no copy of the next node's word and no
       clear of a popped word. The head test from ``prev`` rests on the rule
       that no current word names a head as its ``next``, which the model
       has not checked.
     - minor
     - The model's link engine now has the phases of the RTL: the head test
       from the word of ``prev``, the clear of a popped word at the hand-over
       and in the next list check, the move's head requests from its list
       check, the next node copy with its update on every link write, a
       popped node's insertion ahead of the credited placements, and no claim
       at the queue's high mark. Its engine run has two time orders, so both
       words share a list. It checks that no link word names a head when the
       engine rests, that the head test agrees with the head table, and that
       the copy equals the macro's word. It explores 3,285,104 states in
       125 s on four threads with no error, so the RTL rule holds at this
       size. A pop that leaves its word uncleared, a clear that is dropped
       when a placement reads in the hand-over cycle, and a copy that misses
       a write each give a counterexample (``POP_CLEARS_WORD``,
       ``CLEAR_AT_CHECK``, ``COPY_FOLLOWS_WRITES``). The unlink of a node
       with both neighbours and a stale ``prev`` on another list need three
       nodes on one list and are not reached.
     - ``make model`` (``bank_pipeline``)
   * - R3-20
     - With ``prev_linked`` stuck at 1 in bank 0 (a surviving mutant), the
       move of a node that heads its list and has a next node reads that
       node and writes its ``prev`` back. The value written is the moved
       node's own ``prev``, which never names a live node of the list, so
       the lists and every expiry stay as before and the twelve sign-off
       runs pass. Only the move's cost changes, from 6 link accesses to 8,
       and no run timed moves of heads.
     - minor
     - No RTL change. ``head_moves`` moves 96 heads of one bank 0 list,
       newest first on ``prs0``, and fails above 7.0 cycles a move. The RTL
       takes 5.99 and the mutant 7.99.
     - ``link`` (``head_moves``)
   * - R3-21
     - Since every wanted pop took the next start after a placement, the
       workload figure fell from 1.344 to 1.290 events a cycle, and later
       stood at 1.296 at ``SLOT_SHIFT`` 10, below revision 2's 1.354. A
       walker drain is open in most banks
       for most of that run, so placements and pops alternated. The engine
       probe then read each pop as holding the engine for 3.4 of its 6.8
       cycles waiting for a reservation in the time queue, and the lanes as
       waiting mostly for list credits. Those figures came from the probe's
       lost bindings (R3-28). With them mended, a pop holds the engine 5.94
       cycles, 2.76 of them for its reservation, and the lanes wait mostly
       for an event credit of their bank.
     - major
     - A pop whose queue is at its high mark (30 of 32 entries, registered
       in the queue and again beside the engine) makes no claim and starts
       only with no placement queued. ``SLOT_SHIFT`` 10 now gives 1.348
       (1.348 to 1.364 over four seeds, before 1.267 to 1.299), and
       ``SLOT_SHIFT`` 6 stays at 1.313 events and 0.275 expiries. Limiting
       the claim to due pops gave 1.360 and 1.364 events but 0.237 expiries
       at ``SLOT_SHIFT`` 6, and a claim after two or four placements gave
       lower figures on both counts, so the claim stays after one placement
       below the high mark. The workload run fails below 1.34 events at
       ``SLOT_SHIFT`` 10 or 0.27 expiries at either setting, which
       revision 3 before this fix does (1.296 events).
     - ``workload``, ``place_stream``, ``cancel_stream``
   * - R3-22
     - Three of the listed rate and cascade figures came from stimuli kinder
       than the rate table allows. ``rate_arm_random`` (1.581) came from
       1,024 arms behind 1,024 others at one seed, while 2,048 arms into an
       empty wheel at random slots 8 to 71 give 1.437 to 1.589 over seeds 1
       to 41. The cascades spread their ticks evenly and walked the count to
       4 ticks before the boundary, while random ticks, with the count
       running half a tick a cycle and then stepped to 21 ticks past slot 0,
       take 2,458 to 2,471 and 2,883 to 2,892 cycles against 2,432 and
       2,539.
     - minor
     - Fixed in the bench. ``full_arms`` (seed 13) and ``slot_mix`` run
       inside ``rates``, and ``rate_arm_random`` and ``rate_mix`` print the
       lower of the two stimuli. The cascades arm at random ticks from a
       generator with seed 9, the longest of seeds 1 to 16. On those
       seeds the figures are 1.437, 1.950, 2,471 and 2,892; the pending
       rows give the least favourable over seeds 1 to 1,024 (r42): 1.400,
       1.919 with each handle drawn within its bank, 2,476 and 2,900.
     - ``rates``, ``cascade``
   * - R3-23
     - The level 2 cascade bound of 2,096 cycles allows 48 cycles above the
       port limit for the walker's start, hold and pipelines. When the count
       steps from the arming period to past slot 0 of the new level 2
       period, the walker first crosses the 63 empty level 1 periods before
       the boundary at about 5 cycles each, which the bound does not count.
       One set of orders took 2,886 cycles after such a step and 2,571 with
       the count walked to the boundary first.
     - minor
     - Open. The Lateness bound charges every period crossed in P, so no
       expiry misses it. The cascade table must either add the crossing or
       state that the count reaches the period before the boundary first.
     - ``cascade`` (``cascade_level2_cycles``)
   * - R3-24
     - With ``op_count != 3'd0`` stuck at 1 in the walker drain's start term
       of bank 7 (a surviving mutant), a walker drain pop of that bank does
       not start while the time queue is at its high mark, also with no
       placement queued, and waits until the channel takes entries out. The
       ports see other cycles in seven of the twelve sign-off runs (commands
       accepted a cycle earlier in ``workload`` and ``collide``, expiries in
       another order in ``rates``, ``wrap``, ``cascade``, ``reset_apb`` and
       ``config``), but every outcome is one that the specification allows
       and the lateness bound holds, so the runs pass. No run let a bank pop
       at the high mark behind a blocked channel and then looked at the
       popped orders. The due pop and session pop terms beside it were
       untested in the same way.
     - minor
     - No RTL change. ``high_mark`` holds the credits and lets bank 7 pop 31
       orders, from a walker drain, then from its due list and then at a
       session close, which takes each queue one entry past its high mark.
       Every order is then marked, 800 cycles after the pops began (1,600
       for the session drain). With no placement queued the pop at the high
       mark must start, so each order is expiring when its mark arrives and
       no expiry may carry the trigger bit. The RTL gives 0 marked expiries
       in all three parts. The mutant gives 1 in the walker drain part, in
       bank 7 alone and in every bank, and the same term stuck at 1 in
       ``start_due`` or ``start_session`` gives 1 in its own part.
     - ``link`` (``high_mark``)
   * - R3-25
     - In a linked placement's list check, the link macro output decided
       ``same_list``, which steered the link port's address, whose compare
       with ``copy_word`` gave the copy's write enable. That enable fans
       out to all 27 bits of ``copy_link`` and through ``copy_next`` to
       ``node_link`` (-185.4 ps at placement). The same result also gated
       the target's head read ahead of the cache lookup and the head
       request register (-116.2 ps to ``cache_head``, -5.5 ps to
       ``head_req_list``).
     - serious
     - Fixed. The write to the copied word is decoded from the phase and
       five compares of registers. The head loads are formed without the
       check's result and cleared by it last, since the target's head read
       is the only load of that phase. Registers and outputs are proven
       equal to a69b595 by induction.
     - the twelve runs, with the same figures as before
   * - R3-26
     - The replace entry's valid bit selects the head of the operation
       queue and drove about 100 loads ahead of the pending, copy and
       handover compares and of the insertion target's cache lookup
       (-130.3 ps to ``cache_head``).
     - minor
     - Fixed. The compares and the target are formed for both candidate
       entries, and the valid bit picks a result.
     - the twelve runs, and the placement report
   * - R3-27
     - The walker's slot register drove the wheel's list bit multiplexers
       and the eight banks, so it was placed between them (-129.3 ps to
       ``list_bits``).
     - minor
     - Fixed. The walker keeps a slot register for the banks and one for
       the list bit multiplexers, beside its own. All are declared
       ``keep``, because synthesis merged them again otherwise (-183.7 ps
       from the bank copy to ``list_bits``). With the banks' copy alone,
       the walker's own register still drove the multiplexers' 250 select
       loads ahead of its due compare (-89.2 ps to a bank's
       ``drain_start``).
     - the netlist's flop names, and the placement report
   * - R3-28
     - The engine probe named ``bank0`` and ``bank1`` in the lock table and
       ``op_ending`` and ``entry_pending`` in the list engine, which the
       revision 2 placement timing removed. Verilator bound each as an
       implicit one-bit net that reads zero, with no message under
       ``-Wno-lint``. Every lane's event credit was then read from bank 0,
       so the workload run showed the lanes waiting for a list credit in
       5,115 and 6,235 of 25,553 cycles and for an event credit in 1,086 and
       1,324. Bound to each lane's own bank they wait for an event credit in
       5,175 and 5,975 cycles and for a list credit in 400. The last cycle
       of every pop and insertion was also counted, so a pop showed 6.75
       cycles instead of 5.94. The pending workload rows and the trial of a
       drain claim after several placements were planned on the wrong
       reason. That claim gives no gain. With a claim after 2, 4 or 7
       placements, ``SLOT_SHIFT`` 10 gives 1.336 to 1.362 events over five
       seeds (1.348 to 1.367 before), and ``SLOT_SHIFT`` 6 gives 1.328 to
       1.353 events with 0.237 to 0.262 expiries, below the run's floor of
       0.27.
     - minor
     - No RTL change. The probes bind the lock table's ``lane_bank``,
       ``ev_credit_one`` and ``list_credit_one``, the list engine's
       ``fifo_pending`` and the cycles in which a start can follow
       (``phase_insert_end``, ``pop_push``), and count pair waits apart.
       The probe builds make an implicit net an error, and Verilator with
       those flags stops on the former bindings with four errors. The
       pending workload rows now give the event credits as the cause (two
       a bank, each back only once its state read is issued). The pending
       rows for ``rate_arm_random`` and ``rate_mix`` and row R3-21 give
       the figures of the mended probe.
     - ``make -f tb/depth.mk bench-probe-engine``
   * - R3-29
     - No run shows that a session drain takes the start after a placement
       while placements stream into its bank. With ``sess_high`` tied to 1
       in ``gts_bank_link``, or under ECO B with ``sess_held`` inverted in
       the drain's high-mark term (``queue_high[1] || sess_held``), a survivor of the ECO B
       mutant check, a bank's session drain starts only with its link queue
       empty. Eight session orders of a bank that takes a stream of arms and
       moves then leave only after the stream, 3,539 to 3,588 cycles after
       the close against bounds near 1,700, and all twelve runs pass.
     - minor
     - None in the RTL, which claims the start after a placement as the
       plan's list engine section states, also under ECO B with the hold
       low. A bench case now drives the stream.
     - ``session_stream``, in ``session``: eight session orders of bank 6
       are on their list at a close while both parser channels offer 600
       arms and moves into that bank. It prints "worst 83 cycles after the
       close against its bound of 554" and fails unless a channel was held
       back on the bank's commands while its session orders were owed (155
       cycles). With the close probe the drain wanted a pop with placements
       queued in 44 cycles. With ``sess_high`` tied to 1, and under ECO B
       with ``sess_held`` inverted in that term, every one of the eight
       fails with "left 3539 cycles after its start in cycle 723, 2074
       beyond its bound of 41 cycles and its terms" and the like, and the
       ECO B ``session`` run ends in BENCH FAIL with 8 errors. The ECO B
       mutant check inverts the hold copy of bank 5 alone, which a stream
       in bank 6 does not reach, so under ECO B the case runs the stream
       again on bank 5 after a fresh start. There it prints "worst 86
       cycles after the close against its bound of 554", with the channels
       held back in 161 cycles, and the ``session`` run takes 88,761 cycles
       instead of 82,287. With the copy of bank 5 alone inverted, the
       bank 5 pass fails with "left 3497 cycles after its start in cycle
       83007, 2032 beyond its bound of 41 cycles and its terms" and the
       like, and the run ends in BENCH FAIL with 8 errors. The same holds
       for the copy of bank 6 alone. The ECO B mutant check has not been
       run again with this case.

Found while making revision 3, and not fixed:

- A request in a port register with no head loses a tie with the commit's
  stamp, but wins it at a head or behind an older head, because the stamps
  are not compared behind a head. Entries there can also hold a commit that
  they need not hold.
- The reference model takes a commit granted after a halt of 64 cycles or
  more as issued after the halt, which would constrain wrongly a commit that
  waits at the lock through a whole halt.
- The session drain now also waits while any bank holds a popped time or
  cascade node, so a running walker drain can lengthen it, and the bound
  does not count this.
- Both resets at power-up need ``rst_n`` no later than ``presetn`` for
  ``SLOT_SHIFT`` to start at 10. That order is not tested.
- The edge count of ``presetn`` in ``gts_config_sync`` (``reset_edges``)
  has no reset, because it counts while ``prst_n`` is low, and saturates at
  3. From any power-up value it reaches 3 within three ``pclk`` edges, which
  the synchronized reset's four give, so ``SLOT_SHIFT`` starts at 10. A
  four-state simulation cannot count up from an unknown value, though, so
  after both resets at their minimum length the first configuration word
  carries an unknown ``SLOT_SHIFT``, the walker's slot stays unknown after
  the write of 4, and the own four-state check (``make check-xstate``)
  fails with "0 of 4 expiries left" at both ``pclk`` phases. With each of
  the four start values deposited in a scratch copy of its bench, the check
  passes at both phases with 4 expiries. A count that shifts in ones during
  the reset would be known after two edges in simulation as well. The RTL
  is laid out as it stands, and the check stays failing as a listed miss.
- ``STATUS[2]`` compares the 64-bit count unsigned, and a jump of the tick by
  2^47 or more with ``RUN`` set counts as a step back.
- A folded case's seed gives a run of its own that differs from the same
  seed run alone, because the ``pclk`` phase and the bench state after a
  fresh start differ.

Review of the revision 3 specification
--------------------------------------

The changed sections of the specification (lock arrival order, slot numbers
across the wrap, the pop claim and W, the session close, the resets, the
walker's cost, and ECO A's contention and ECO B's hold) were reviewed
against the requirements by a reviewer who had no part in them and read only
the requirements, the plan and the interface. The cases were worked by hand,
and nothing was simulated. The review stopped at six serious and seven minor
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by

   * - R3V-1
     - A partial fill E of order X is granted in cycle 3. The expiry commit C
       of X, issued in cycle 1, waits on E's entry, and a full fill F of X,
       accepted in cycle 2, waits on it in a lane. When E's entry is
       released, the lane's registered compare is clear and C finds no entry
       of X, so both could be granted in cycle 9 and both hold X.
     - serious as read from the text
     - None in the RTL. The lock table already refuses a lane while the
       commit lane holds an older commit for the same handle, by a handle
       and stamp compare in the grant cycle, and ties go to the lane. The
       plan's arrival-order rules did not state that term and now do.
     - ``commit_overtake``, a listed miss (``bench-misses``). It fails 61
       of 120 cases on this RTL, most of them because its check forbids the
       rejection of the partial fill when the halt ends before it, which is
       the specified outcome there. The other failures are not diagnosed,
       and the case has not been seen to fail on an RTL without the term
   * - R3V-2
     - The walker stands in the last slot below tick 2^47 at ``SLOT_SHIFT``
       10, and an order is armed three slots ahead, across 2^47. With bit 47
       held in place, the slot numbers' difference has the right sign but
       not the right size, so the period tests of the target rule could send
       the order to the last level 2 slot.
     - serious as read from the text
     - None in the RTL, whose sums carry into bit 47, and the plan now
       states the carries. The walker's next level 1 period and each bank's
       level 2 limit set the bits between the slot number and bit 47 for
       the add and clear them after it. The level 1 test uses the low 20
       bits, which are true slot bits for ``SLOT_SHIFT`` up to 27. The order
       three slots ahead (tick 2^47+3,008) leaves at 2^47+3,426. The case
       has not been seen to fail on an RTL without the carry, because that
       build did not finish.
     - ``wrap_half``, after ``wrap`` (``SLOT_SHIFT`` 10 and 5, arms 3 slots
       and 1 and 2 level 1 periods ahead across 2^47, and past ticks across
       it)
   * - R3V-3
     - A cascade in one bank while moving modifies of other orders of that
       bank fill its four list credits. A wanted pop claims the start after
       a placement, but a pop that may place its node starts only while no
       other pop's insertion is queued, and that insertion waits behind the
       queued placements. Read literally the engine stops. Read as a claim
       that is passed over, each cascade pop waits for up to four placements,
       which term C does not charge (R3-11).
     - serious
     - The insertion of a popped node waits in an entry of its own and goes
       ahead of the credited placements. Each word's placements keep their
       order, since one queued before the pop is superseded and one queued
       after it waits behind the insertion. The insertion counts for the pop
       claim only when no credited placement is queued. A first form let it
       count always, and in ``config`` a due list popped before its orders
       were due then placed and popped the same nodes while the bank's
       credited placements never started. The level 1 and level 2 cascades
       are unchanged (2,432 and 2,539 cycles).
     - ``cascade_moves``, after ``cascade`` (128 orders of bank 3 cascaded
       while 576 moves of 96 other orders of the bank hold its credits). It
       fails the lateness bound by up to 1,068 cycles before the change
       (94 errors) and passes with 124 cycles to spare after it
   * - R3V-4
     - Back-to-back partial fills of distinct orders of one bank, granted as
       each event credit frees, keep an event queued in the bank or the
       crossbar register in every cycle, so no pop or confirm of that bank
       starts while the stream lasts. W charges 2 cycles for each event, 0.8
       of the stall.
     - serious
     - Fixed in the RTL (``gts_bank_state``). A pop or confirm that has
       waited while two events started also starts with one event in the
       crossbar register, which then starts in c7 and is still written by
       c8. A pop that has read its word gives way when two events would wait
       behind its write. The bank pipeline model carries the rule and finds
       every event written by c8, but with two words its locks keep the
       wider give-way from occurring, so that case rests on the plan's cycle
       count. Eight orders of bank 4 due 200 cycles into a stream of 1,000
       partial fills left 2,314 to 2,342 cycles after their start, up to 339
       beyond the bound, and now leave within 149 cycles of the step.
       ``rearm_close``, ``pop_across_closes`` and ``held_close`` hold a
       popped node with such a stream, which now holds it about 5 cycles, so
       they may no longer reach their races. They pass, and they have not
       been run again on the RTL before their own fixes
     - ``partial_stream``, folded into ``race``, which fails on the RTL
       before the fix
   * - R3V-5
     - Moving modifies send each of 100 consecutive slots' orders to a far
       slot shortly before the walker reaches it, so each slot holds a node
       that is popped and placed again. The walker spends about 19 cycles on
       each, and S counts only slots with an expiry or a dead node.
     - serious
     - Fixed in the specification and the model. The node of a time order
       that a modify moves counts as a dead node of its old slot, in S (19
       cycles) and in W (8 cycles for the slot's busiest bank), because the
       walker spends 24 to 26 cycles on such a slot and S alone leaves
       ``moved_slots`` about 258 cycles beyond the bound. A dead node counts
       in the slot whose list holds it, not in the slot of the count. The
       charge of 27 cycles is close to the 26.4 measured, and it counts
       every old slot of a moved order whether or not the walker still finds
       the node there
     - ``moved_slots``, folded into ``link``. Before the model change its
       orders left up to 2,137 cycles beyond the bound
   * - R3V-6
     - Under ECO B, commits granted in the two cycles before a hold leave in
       its first three cycles, so up to three session-close expiries leave
       after the hold begins, where the interface allows one.
     - serious as read from the text
     - None in the RTL. The shaper issues a commit only while none waits,
       so its grants are at least two cycles apart and at most two
       session-close expiries leave after the hold begins, from its fourth
       cycle on only the commit that waited. The interface's ECO B table and
       the plan's ECO B section now give that number.
     - ``hold_start`` under ECO B, in ``session``. The market moves from
       closed to auction at four offsets against session-close expiries
       that leave one every two cycles. It prints 2 in the first three
       cycles of the hold and none later, or 1 there and 1 in the fourth
       cycle (the commit that was waiting when the hold began), and passes.
       With the hold started one cycle later in the shaper it prints "2 in
       its first 3 cycles, 0 in its fourth and 1 later" at two offsets and
       fails with "3 session expiries left after the hold began, at most 2
       may"
   * - R3V-7
     - Under ECO B a walker drain waits about 11 cycles for each dropped
       session pop (EB-7), which the bound does not charge. With 200 dead
       nodes of a held bank in consecutive slots, about 6,000 cycles against
       a bound of about 5,460.
     - minor
     - The Lateness section's ECO B item charges W 13 cycles for each slot
       drained and for the order's own pop, for a time expiry whose interval
       meets a hold with a session drain active (up to 12 cycles of wait by
       the list engine's phases, at most 11 measured over 98 dropped pops in
       the ECO B ``session`` run). The ECO B model sums it for every
       cycle from its hold start (six cycles after the port change) while a
       drain is open, so a drain that meets only the first six cycles of a
       hold is not charged.
     - ``held_walker`` under ECO B, in ``session``: dead nodes of the held
       bank in 32 consecutive 32-tick slots and eight time orders of other
       banks due in the slot after them. The count steps past them all, so
       every order waits for the 32 walker drains (734 cycles). It prints
       "largest excess over the terms -559 cycles (bound 41)" and passes.
       With the drop of a session pop for a waiting walker drain taken out
       of the link engine no time expiry leaves during the hold, and it
       fails with "left 4636 cycles after its start in cycle 1328, 3262
       beyond its bound". With the model's 13-cycle term set to 0 it still
       passes at -130, so at 32 slots the walker waits too little (about 23
       cycles a slot in all) to show the term is needed
   * - R3V-8
     - Under ECO A an older partial fill and an older mark of the order take
       both lanes, so a younger full fill is first looked up after k+2 and
       the expiry leaves.
     - minor
     - None in the RTL. The lane arbiter holds heads only against channels,
       not lanes. The interface's port rule for ECO A and the plan's list of
       losing fills now name this case. The ECO A model takes either
       outcome for a full fill behind an older partial fill and an older
       mark of its order.
     - ``lane_holds`` under ECO A, in ``race``: the full fill one cycle
       behind the partial fill and the mark, at three offsets in the window
       of a commit held by a mark. It prints "the expiry left in cycle 10,
       REJECTED 0 to 3" and passes. With partial fills contending in the
       lock table it prints "the expiry did not leave" at every offset and
       fails
   * - R3V-9
     - Under ECO A an older cancel with a stale generation holds a full fill
       with the right generation, the expiry leaves and both are rejected.
     - minor
     - None in the RTL. The contention test compares handle and age but not
       generation. The interface's ECO A table has a row for a fill behind
       an older request of another generation. A 3-bit generation compare in
       ``fill_held``, outside the grant path, would mend it in the patch.
     - ``lane_holds`` under ECO A, in ``race``: a ``prs0`` cancel with the
       previous generation, one cycle ahead of the full fill or in its
       cycle, at three offsets. It prints "the expiry left in cycle 10,
       REJECTED 9 to 11" and passes. With the generation compare in
       ``fill_held`` (the mend named above, which the interface's table now
       rules out) it prints "the expiry did not leave" at all six steps and
       fails
   * - R3V-10
     - A close held behind a long drain takes effect when the drain ends,
       but its window is said to open two cycles after the previous window
       ends, and its stamp is not given.
     - minor
     - None in the RTL, which records the held close in the cycle after the
       drain's last cycle, as a close whose first closed cycle is that last
       cycle. Its tick, stamp, window and epoch flip follow from that cycle,
       and the plan and the interface now say so. The reference model now
       joins an arm accepted after the held close's port cycle to it by the
       cycle whose tick it carries.
     - ``held_close`` checks the session of the arms. ``held_close_tick``,
       in ``session``, holds a close behind a drain of three orders while a
       session arm is accepted every cycle, and prints "held close tick
       0x44b of cycle 570" and "16 of 48 arms joined the held close, 0 left
       with the wrong close". With the close probe (``make -f tb/depth.mk
       bench-probe-close``) cycle 570 must be the drain's last, and every
       close's tick, stamp, epochs and window are checked against its first
       closed cycle (32 held closes in ``session``, none wrong). With the
       held close's tick taken one cycle late the sign-off run fails with
       "arm of order 167 accepted in cycle 571 left with the tick 0x4e9,
       expected the tick 0x44c". With the whole held close recorded one
       cycle late the ports agree with themselves, and the probe fails it
       with "held close tick 0x42f, the tick of its first closed cycle is
       0x44b"
   * - R3V-11
     - The interface and the plan give different rules for when
       ``SLOT_SHIFT`` returns to 10, and a ``presetn`` two or three ``pclk``
       cycles after a short ``rst_n`` can still see the reload request high
       after arms were placed at the old width.
     - serious, as found on the RTL
     - The APB side takes the reload request during ``presetn`` only from its
       fourth ``pclk`` edge (``gts_config_sync``). Before it, with ``rst_n``
       at its minimum length and ``presetn`` 25 to 40 ns later, the core had
       taken its reload word at ``SLOT_SHIFT`` 13 and placed arms, the APB
       side still saw the request and returned the register to 10, and the
       orders placed at 13 never left. Both documents now give one rule: the
       width returns to 10 only when ``presetn`` finds the core in reset or
       still waiting for its reload word.
     - ``reload_width`` in ``reset_both``. Before the fix rounds 1 to 5 read
       10 and their orders never leave, and the run stops at the watchdog in
       round 6. After it all eight rounds pass, also with either ECO patch
   * - R3V-12
     - The W term leaves open the end of the event window, which bank the
       placements after the start are capped against, and the interval of
       the session-close charge.
     - minor
     - The Lateness section gives W as one formula with the interval and bank
       of each count, as the reference model sums it.
     - every run (``LATENESS`` line)
   * - R3V-13
     - A session pop that starts in the cycle after a drain ends finds the
       list empty, and the text does not say what becomes of a queue
       reservation that it may have asked for.
     - minor
     - None in the RTL. A pop asks for its reservation only once its head
       read shows the list nonempty, so this pop asks for none. The plan's
       session close says so.
     - ``drain_end_pop``, in ``session``: every bank pops a dead session
       node at a close and a time arm of bank 0 is accepted 0 to 15 cycles
       after it. No expiry leaves and no counter changes. The close probe
       sees three pops start in the cycle after a drain ended, prints
       "found the list empty and did not ask for a reservation" for each,
       and the case fails if it sees none. With such a pop asking for a
       reservation it prints "6 asked for a reservation" and fails. The
       sign-off run has no probe, so there the case checks only the ports

ECO revisions of revision 3
---------------------------

Found while laying out the ECO revisions on the revision 3 base (r42,
r43, r46), each listed with what covers it:

.. list-table::
   :header-rows: 1

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
   * - E3-1
     - Repair on ECO A's global routes upsized the ``exp_valid`` port
       buffer at the core's east edge and shifted it 324 nm west to keep
       it inside; the step that puts base cells back to their own size kept
       the shifted place, over a neighbour, and the stage stopped at its
       placement check (DPL-0033). A shifted base cell that overlaps none
       would have broken the frozen placement unseen until sign-off.
     - major
     - Fixed in the ECO flow: the step puts base cells back in their own
       place as well as their own size.
     - the ECO A patch stage of r43, which passes its placement check
   * - E3-2
     - ECO A's form of f81bacb feeds the drop, which decides late in the
       confirm cycle, straight into the lanes' age bit and the commit
       entries' valid bits, and setup at SS on the patch stage's global
       routes misses by 147 ps at the age bit.
     - major
     - The drop's flops free the entry and set the age bit one cycle later
       (plan, *ECO A revision*, lock handoff).
     - the ECO A patch stage of r43, after which the age bit meets setup
       on the global routes
   * - E3-6
     - With the registered handoff, ECO A's patch stage still misses setup
       at SS on its global routes by 39.2 ps at ``stat_expired[31]_reg/D``:
       the patch builds the count's new increment, which reads the sequence
       field of ``exp_data`` after a drop, as a chain of AND gates behind
       the drop flop and the select of the messages sent.
     - major
     - Open. Keeping the base increment and selecting after it moved the
       worst path to the won-lane flops behind the compares (-144.4 ps,
       r43), because the patch points follow the mapping of the whole cone;
       ECO A is not routed on revision 3. Two forms that keep the base
       increment and step the count back after a drop missed by 104.1 and
       107.0 ps (r44).
     - the ECO A patch stages of r43 and r44
   * - E3-3
     - With the age bit left unset after a drop, so that an older partial
       fill or mark in the other lane is granted before the winning fill,
       the ECO A patched bench still passes ``race``, ``collide``, ``link``,
       ``workload``, ``rates`` and ``session`` (scratch build, r43). The
       ``race`` case of a full fill behind an older partial fill or mark
       does not observe the order of the two grants.
     - minor
     - Fixed in the ECO A bench. The case reads ``REJECTED`` and
       ``LATE_FILLS`` around each of its six commits and needs +1 and +0,
       because the full fill goes first and the older request then finds
       the order filled. Its partial fill is matched one tick after the
       order's tick, so that it would count as late if it went first.
     - ``race`` under the ECO A patch, the full fill behind an older
       partial fill or mark at offsets 0 to 2. With the age bit left unset
       every offset reads ``REJECTED`` +0, the partial fills also read
       ``LATE_FILLS`` +1, and the run fails with 6 errors.
   * - E3-4
     - Each bank takes ECO A's fill mark from a flop of its event head,
       which holds only if the head waits at least one cycle in ``S_IDLE``
       before its ``S_EVENT``. The patched bench passes with it, but no
       assertion or proof checks that wait.
     - minor
     - A probe bound into the patched state pipeline checks the wait on
       the patched bench, and the patch is unchanged. For every event
       taken (``ev_take``) it needs ``start_event`` in the cycle before
       and ``head_won`` equal to ``fill_won``, and a run in which it
       checks no event fails. No assertion in the patch or proof covers
       the wait outside these runs.
     - ``make -f tb/depth.mk bench-probe-eco-a`` runs ``race`` and
       ``workload``. They read "HEAD_WAIT: 3088 events checked, 32 won
       fills, 0 errors" and "28560 events checked, 0 won fills, 0
       errors", and the target fails unless the two see a won fill. Run
       once on all twelve patched runs, the probe saw no error, and only
       ``race`` reached won fills. In a scratch build with two waiting
       events taken back to back (``S_EVENT`` kept while ``ev_count`` is
       2), ``race`` and ``workload`` fail with 20 and 8 errors "event taken
       with no start_event in the cycle before". The bench fails both as
       well, ``race`` on a channel left without ready and ``workload``
       below its rate floors. With ``head_won`` held at 0 the bench still passes
       both runs, and the probe fails ``race`` with 32 errors "event taken
       with head_won 0 and fill_won 1"
   * - E3-5
     - Moves to a later slot and keeping modifies meet their rates on the
       rates run's own seed (1.031 and 2.001) but not on every seed: 0.985
       and 1.999 at the least of seeds 1 to 1,024 (r42). The workload run's
       floors (1.34 events, 0.27 expiries) sit above the least figures of
       its stimulus, and the run fails them on 371 of those seeds.
     - minor
     - Moves to a later slot and keeping modifies are fixed (R3-30 to
       R3-32). The workload run's floors are now 1.32 events and 0.25
       expiries, under the least figures of seeds 1 to 1,024 as their
       comment states. With the floors of 1.34 and 0.27 the sign-off
       command's coverage build failed ``workload`` at 1.338 events on the
       RTL of R3-30 and R3-31, where the bench build of the same seed reads
       1.371 and the RTL before them 1.348 in both builds (r45).
     - r42, r45
   * - E3-7
     - A clean build of 91bdc73 by ``make signoff`` fails ECO B's
       electrical check: 56 pins over the slew limit at SS, the worst
       ``eco_eco_b_cell_849/A2`` at 0.690 ns against 0.32 ns, 49 pins at
       TT and FF, and three more electrical items. On the RTL of that
       commit ECO B's patch takes 106 patch points and 1,297 new cells,
       72 endpoints taking copied cones, against 22 points and 86 cells on
       the r40 base, so new cells load base nets far from their drivers:
       49 new OA211x2 gates about 90 um from the AND2x2 that drives
       ``_098740_``, 769 ps at their inputs on placement parasitics. The
       patch stage held every base instance for repair, and
       ``repair_design`` stopped at the first held load before which it
       would put a buffer (ODB-1211, RSZ-3006). The stage logged the stop
       and went on, so every later net stayed as it was; setup repair
       stopped in the same way (ODB-0370).
     - major
     - Fixed in the ECO flow, not routed. Base cells with an input on a
       net of the new logic stay free in repair and go back to their own
       size after it; ``repair_design`` then runs again with those cells
       held, so it buffers the nets that they drive, and it now keeps the
       base stages' margins. The patch stage counts slew and capacitance
       violations on placement parasitics before and after the patch and
       fails if there are more (``ECO_LIMITS``). ECO B's route and
       sign-off run were not repeated on the mended flow.
     - ``ECO_LIMITS`` in ECO B's patch stage: the old repair's database
       reads 0 -> 56 slew violations and fails, and the mended stage
       reads 0 -> 0 on the base's tree-stage database and on the r46
       closed base (r46)

Modifies and the walker's hold
------------------------------

Found after the revision 3 layout, each with the case that covers it:

.. list-table::
   :header-rows: 1

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
   * - R3-30
     - A modify that keeps its order on its list still needs a list credit
       of its bank, and the credit returns only when the bank's list engine
       has checked the node. The engine starts no placement while the
       walker's hold is high and in the three cycles after it falls, and
       the walker holds at every slot it passes. With the time count
       running one tick a cycle, 2,048 keeping modifies on both parser
       channels took every bank's four credits at the slot change and ran
       at 1.994 a cycle in level 0 and in level 1.
     - serious
     - Fixed. A modify that leaves a linked order of time kind in its slot
       queues no placement, and the state pipeline returns its list credit
       in the write cycle (plan, *Placing a node*). The node stays on its
       list, so the walker's rules and the lateness bound do not change.
     - ``keep_slots``, folded into ``rates``: 1.992 a cycle in both levels
       and a failed run on the RTL before the fix, 2.000 after (r45)
   * - R3-31
     - A linked placement held in the copy could not start in the cycle in
       which a move sent its last head-table request, so the engine lost
       one cycle there. With the lanes taking more events of the even
       banks, banks 4 and 6 needed 7.71 cycles a move on seed 985 of the
       rates run, above what one move a cycle allows, and moves to a later
       slot ran at 0.985 a cycle (9 of 1,024 seeds below 1.0, r42).
     - serious
     - Fixed. That cycle now starts such a placement, which needs neither
       link port nor the request register in its first cycle (plan,
       *Posted last write*).
     - ``move_later``, folded into ``rates`` with the random arms of seed
       985: 0.985 a cycle and a failed run before the fix, 1.048 after
       (r45)
   * - R3-32
     - The rates run counted a batch's rate from its (n/8)th acceptance,
       so a batch taken at two in every cycle read 1535 acceptances in 768
       cycles (1.999) whenever that acceptance was the second of its cycle.
       Keeping modifies read 1.999 on 551 seeds that way (r42).
     - minor
     - Fixed in the bench. The window now starts and ends at the first
       acceptance of a cycle.
     - ``rates``, keeping modifies with the time count still: 2.000 on
       the run's own seed (r45)
   * - R3-33
     - Laid out, the RTL with R3-30 and R3-31 misses setup at SS by 205.5
       ps after placement and 182.5 ps on the global routes, at
       ``u_lock_table.lane1_before_lane0_reg/D``, behind a chain of seven
       buffers from a channel head register through the lock table's
       compares. The revision 3 layout missed by 9.2 ps after placement and
       by 22.6 ps on its global routes (r39).
     - major
     - Fixed in the RTL, not laid out. Each mend synthesized and placed
       alone left the endpoint at -237.0 and -95.3 ps, so the path was long
       in every netlist. The lock table now finds each channel head's stamp
       order against both lanes beside the arbiter's rank, and the head's
       one-hot channel selects it. Placed, that RTL meets setup at the
       endpoint, with the design's worst at -11.0 ps (``me_trig_ready``).
       The layout of r45 was stopped after the ECO stage's swaps (-182.1
       ps), and the new RTL is not routed.
     - r45
   * - R3-34
     - R3-30 returned the list credit in the write cycle only for a time
       order kept in its level 0 slot. Every other modify that keeps its
       order on its list, such as a session order kept as a session order
       of its epoch, or an order on the next period's level 1 list moved to
       another level 0 slot of that period, still waited for its bank's
       list engine to check the node, and the engines wait out the
       walker's hold at each slot change. With the time count running one
       tick a cycle, both forms took every bank's four credits at each slot
       change and ran at 1.992 a cycle.
     - serious
     - Fixed. The state pipeline also keeps a session order modified to a
       session order of its epoch, and a time order kept in its period
       while that period lies after the time count's and no placement of
       its word waits in the bank's link queue, which the link engine finds
       by comparing the word with its queue entries (plan, *Placing a
       node*).
       Such a node is on a level 1 or level 2 list, whose cascade places it
       from the new word before the period starts. The mend adds about
       1,860 logic cells (r47).
     - ``keep_lists``, folded into ``rates``: 1.992 a cycle in all four
       batches and a failed run on the RTL before the fix, 2.000 after on
       the run's own seed and on seeds 1 to 64 (r47). ``bench-probe-keep``
       reads each kept node's link word, and fails on a copy of the RTL
       that keeps a period whatever its position, which passes
       the twelve runs (r47)

