r35: Revision 2 of the base with the R2-17 fixes, placed and routed
===================================================================

The revision 2 RTL of r34 failed ``reset_both`` with 7 of 60 seeds other
than its sign-off seed, and with its placement timing steps the coverage
build of CI failed the same run (design review, R2-16 and R2-17). Traces of
the failing seeds, with displays added to a scratch copy of the RTL, gave
three causes: the walker kept ``W`` in the numbering of the old slot width
after a ``SLOT_SHIFT`` change with ``RUN`` set, a pop decided an order due
from its tick rather than from the end of its slot, and the bench ran the
time count at up to four ticks a cycle in slots of 16 or 32 ticks. The first
two were fixed in the RTL (385c408, 5f0d19c) and the third in the bench
(5456ee9), and the
placement timing steps came back on top (8a35629). This run lays that RTL
into the outline of the first revision, as r34 did, and routes it.

Function before the build
-------------------------

On plain Verilator builds of the bench (``tb/depth.mk``), at the commits
named:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL before the fixes (52f3484)
     - Fixes without the timing steps (5f0d19c)
     - Fixes with the timing steps (8a35629)
   * - ``reset_both``, ``+seed=1`` to 60
     - 53 of 60 pass (15, 31, 32, 36, 45, 58, 60 fail)
     - 60 of 60
     - 60 of 60
   * - twelve sign-off runs
     - pass
     - pass
     - pass
   * - ``far_arms``, ``late_arms``, ``overdue``, ``overdue_stream``,
       ``drain_race``
     - pass
     - pass
     - pass
   * - ``shift_change`` (new)
     - fails: 32 orders not expired after 2,000 cycles at ``SLOT_SHIFT``
       5, an expiry before its slot ended at 13
     - pass
     - pass
   * - ``place_stream`` (listed miss)
     - fails
     - fails
     - fails

With the walker fix alone (a scratch build), seeds 31 and 60 still failed:
31 on the bench's short slots and 60 on the pop's due test, each fixed by
its own commit. The workload reads 1.354 events and 0.410 expiries a cycle
with the timing steps, as in r34, and the rate, cascade and link figures are
unchanged.

The check of CI's function steps (``signoff run --only
lock,design,bench,coverage,mutants``) on 8a35629 with the survivor cases
merged passed the bench (16 of 16 items) and the mutants (26 of 30, and 20
of 20 in control logic). Its coverage step failed on an exclusion that named
a line number, which the check does not take. With the exclusion back on
its text, a coverage run read 99.65% of lines and 99.71% of branches.

Placement
---------

``make -k -j 2 signoff-base THREADS=14`` from synthesis, in the build folder
of the earlier revision, at 5c80f90 (RTL of 8a35629).

.. code-block:: text

   logic         98172      13224.2
   utilization_pct 48.7
   mode func corner slow
   wns_ps -49.0
   tns_ps -907.9
   cells 110444 slvt_pct 1.5
   start unit -> end unit                        paths  worst_ps
   u_bank.u_link_engine -> u_bank.u_link_engine     18     -49.0  sess_active_reg/QN, u_bank[5] cache_head[14]_reg/D
   top -> top                                       15     -41.8  gr_event[88]_reg/QN, gr_event[101]_reg/D
   top -> u_lock_table                               8     -40.5  gr_event[3]_reg/QN, lane1_before_lane0_reg/D
   u_bank.u_link_engine -> u_bank                    2     -35.6  walker_slot[1]_reg/QN, u_bank[7] drain_start_reg/D

The placed WNS at SS, -49.0 ps, lies within the aim of 5% of the period
(-62.5 ps). The worst paths are those of r34's pipelined placement, which
read -48.4 ps. The two fixes add little logic: 98,172 logic cells against
98,523 in r34, and 48.7% at the floorplan as before, outside the
utilization check (pending row).

Clock tree and global route
---------------------------

.. code-block:: text

   worst slack max -57.4      (after the clock tree)
   worst slack min 1.5
   tns max -603.0
   Total          6153324       1772396           28.80%             0 /  0 /  0
   worst slack max -15.1      (after the global route)
   worst slack min 5.0
   tns max -34.5

The global route has no overflow, and its setup miss of 15.1 ps is smaller
than r34's 20.1 ps, so the detailed route followed in the same call. M2 is
48.6% and M3 44.3% used.

Detailed route
--------------

The detailed route took 50 min at 14 threads, with a peak of 40.5 GB under
jemalloc, and ended with 0 violations after four optimization iterations
(45,445, 7,320, then 117 before the last).

ECO stage and closing stage
---------------------------

The ECO stage first closed the route by flavour swaps on its own extraction
(r33). The routed database read -79.2 ps at SS, on the walker's list-bit
select (``u_wheel.list_bits[7]_reg/D``) and the banks' drain start, where
the global route had estimated -15.1 ps. 29 swaps of the closing round and
27 of the setup round left:

.. code-block:: text

   ECO_SETUP: setup u_wheel.list_bits[7]_reg/D -79.16 -> -20.15 ps
   ECO_SETUP: setup u_wheel.list_bits[5]_reg/D -43.42 -> -20.03 ps
   ECO_SETUP: setup u_bank[7].u_bank.drain_start_reg/D -37.72 -> -19.95 ps
   ECO_SETUP: worst max slack at slow -20.03 ps, u_wheel.list_bits[5]_reg/D
   ECO_SETUP: worst min slack at fast -1.69 ps, u_bank[3].u_bank.u_link_engine.cached_reg/SE
   ECO: swaps leave setup -20.03 ps, hold -1.69 ps, 0 slew violations; repair and route again

so the swaps could not close it, and the stage repaired the routed database
and routed it again from its guides (``flow/eco.tcl``): 164 buffers for 106
slew violations, 31 resized and 6 cloned cells for setup (WNS -78.7 to
+11.0 ps, 15 endpoints), and 1,480 hold buffers (+0.4% area, hold -14.3 to
+5.0 ps, mostly at the state macros' write data). The second route took 47
min, peaked at 42.7 GB, and ended with 0 violations; the whole ECO stage
took 66 min. The closing stage then made 7 hold swaps on the new route's
extraction:

.. code-block:: text

   CLOSE: worst max slack at slow -3.12 ps, u_expiry_queue[1].u_expiry_queue.live[1]_reg/D
   CLOSE: worst min slack at fast 2.78 ps, cm[67]_reg/SI
   CLOSE: 7 swaps, database close.odb

The flow's own session reads setup 3.1 ps short at one expiry-queue
endpoint after the second route. Sign-off judges setup on its own
extraction (below).

From synthesis to GDS the call took 2 h 46 min (00:50 to 03:36 on the
machine's clock).

Sign-off, own checks and hand-off views
---------------------------------------

The same call then ran the sign-off run with ``--record`` beside the
hand-off views and the own checks (``-j 2``). From synthesis to its end it
took 4 h 9 min.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2349 s
   PASS  routing      6 of 6 items passed, 4695 s
   PASS  lvs          7 of 7 items passed, 4154 s
   OPEN  goals        10 of 16 items passed, 0 s
   SIGNOFF OPEN bletilla_gts (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.005332 ns (at least 0), cfg_slot_shift[1]_reg/QN to u_bank[0].u_bank.u_link_engine.op_queue[68]_reg/D
   slack hold/func/FF 0.002779 ns (at least 0), ch_head[294]_reg/QN to cm[67]_reg/SI
   ir drop/VDD 1.9009 % (at most 3), 13.3 mV at u_expiry_queue[1].u_expiry_queue.u_store.g_32x46.u_macro
   ir drop/VSS 1.6679 % (at most 3), 11.7 mV at u_expiry_queue[0].u_expiry_queue.u_store.g_32x46.u_macro
   electrical slew/func/SS 0 pins over; worst rel_entry[22]_reg/D 0.2878 ns (at most 0.32)

The open goals are the six throughput rows of ``signoff/pending``. Sign-off
setup at SS is met by 5.3 ps on its own extraction, where the flow's session
had read -3.1 ps, and hold at FF by 2.8 ps. Power is 154.6 mW.

Own checks (``make own-checks``, ``make clock-tree-check`` and ``make
check-pin-order HANDOFF_REVS=base``), each also seen to fail on its planted
bad input in the same call:

.. code-block:: text

   XSTATE PASS: no control output unknown after reset, pclk from 6.0 9.5 ns
   UTILIZATION FAIL: 48.7% at the floorplan against 46 +- 1%, 56.1% with the cells of this database
   SLVT PASS: 5.2% of 119930 instances (6216 SLVT) against at most 32%
   PINS PASS: 596 ports on their edge, layer and stretch
   SCAN PASS: 8 chains shift 256-bit patterns (lengths 2441 2441 2441 2441 2441 2441 2438 178)
   CLOCK_TREE: insertion_ps 323.0 skew_ps 41.3
   CLOCK_TREE PASS slow
   CLOCK_TREE: insertion_ps 221.8 skew_ps 38.8
   CLOCK_TREE PASS fast
   PIN_ORDER base PASS: 596 signal pins of build/handoff/base/bletilla_gts.lef in the committed order

The utilization check fails as the pending row says, so the call ended with
make's status 2 after every other step had finished. The base hand-off
views (GDS, netlists, LEF, SPEF, Liberty per mode and corner, SDC) were
written from the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1 (r27)
     - Revision 2 (r35)
   * - logic cells at synthesis
     - 88,856
     - 98,172
   * - placed WNS at SS
     - +39.9 ps (r32)
     - -49.0 ps
   * - global route WNS, overflow
     - -9.0 ps, 0
     - -15.1 ps, 0
   * - detailed route
     - 64 min, 38.4 GB, 0 violations
     - 50 min, 40.5 GB, 0 violations
   * - ECO stage
     - repair and second route
     - swaps left -20.0 ps, so repair and second route (47 min, 42.7 GB)
   * - sign-off setup at SS, hold at FF
     - +7.5 ps, +3.9 ps
     - +5.3 ps, +2.8 ps
   * - insertion delay and skew at SS
     - 319.7 ps, 37.4 ps
     - 323.0 ps, 41.3 ps
   * - IR drop VDD, VSS; power
     - 1.90%, 1.67%; 152.2 mW
     - 1.90%, 1.67%; 154.6 mW
   * - sign-off verdict
     - SIGNOFF OPEN, goals only
     - SIGNOFF OPEN, goals only

ECO B patch stage
-----------------

While the sign-off run ran, ``make build/bletilla_gts_eco_b/eco_placed.done``
took the ECO B patch onto the r35 ``close.odb``: 135 endpoints changed on
127 registers and 3 registers added, 18 patch points with 204 cells, 43 of
201 mapped cells on spares within 20 um, and 41 repair buffers, 14 of them
on spares. The slew repair stopped at a load that is ``dont_touch``
(RSZ-3006 on ``u_expiry_tx.credit_count[0]_reg/D``), and after the setup and
hold repair the stage's own session still reads setup -127.3 ps at
``credit_avail_reg/D`` (9 endpoints) and hold -22.1 ps at ``cm[67]_reg/SI``
on its global-route estimate. 468 nets wait for the route. The ECO B route,
closing stage and sign-off, and every stage of ECO A, were not run, so
this miss has not been judged after a route.

Not run: the ECO revisions' routes and sign-off on revision 2.
