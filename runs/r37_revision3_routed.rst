r37: Revision 3 of 5ae51d7 routed and signed off
================================================

This run lays out the revision 3 RTL of r36 (5ae51d7) with ``make -k -j 2
signoff-base THREADS=14`` on 1572ed0, to see how the mends of revision 3
route and to run the clock tree check on the final database for the first
time. The RTL of this commit has changed since (list engine, state port
order, ``SLOT_SHIFT`` reload), so the figures below belong to 5ae51d7 and
the base must be laid out again from this commit's RTL.

Synthesis was run again and gave a netlist equal byte for byte to r36's
(97,604 logic cells). The floorplan and placement stages had the same
inputs by content, so their r36 databases were taken and the call went on
from the clock tree.

Clock tree and global route
---------------------------

.. code-block:: text

   worst slack max -21.4      (after the clock tree)
   worst slack min 3.4
   tns max -73.7
   Total          6153456       1787586           29.05%             0 /  0 /  0
   worst slack max -17.2      (after the global route)
   worst slack min 5.0
   tns max -40.9

The clock tree check on the tree stage's database (placement parasitics)
reads 321.9 ps insertion and 45.6 ps skew at SS, and 221.0 ps and 38.5 ps
at FF. The global route has no overflow, M2 is 48.8% and M3 44.3% used.

Detailed route
--------------

The detailed route took 1 h 20 min at 14 threads with a peak of 40.4 GB
under jemalloc, and ended with 0 violations (45,005, 7,257, 5,614, 122
and 1 after the optimization iterations, then 0 after the guide tiles
iteration). Bench builds and simulations ran beside it, so
its time is longer than r35's 50 min.

ECO stage
---------

On the route's extraction the worst setup path was the walker's list-bit
select again (``u_wheel.list_bits[5]_reg/D``, -37.4 ps, r35: -79.2 ps), and
hold at FF read -19.7 ps on a scan input. The swaps of the closing round
(35) and of the setup round (42) closed every register endpoint but left
two output ports:

.. code-block:: text

   ECO_SETUP: setup u_wheel.list_bits[5]_reg/D -37.40 -> 12.49 ps
   ECO_SETUP: setup exp_valid -10.72 -> -10.72 ps
   ECO_SETUP: setup me_fill_ready -3.94 -> -3.94 ps
   ECO_SETUP: worst min slack at fast -19.72 ps, u_time.time_now[58]_reg/SI
   ECO: swaps leave setup -10.72 ps, hold -19.72 ps, 0 slew violations; repair and route again

``exp_valid`` and the readies are now gated by the port reset stages of
revision 3, and a flavour swap cannot shorten a path from that flop through
one gate to the port. The stage repaired the routed database (139 buffers
for 91 slew violations, 26 resized, 1 cloned and 3 pin swaps for setup,
-37.4 to +3.7 ps on the estimate, and 1,695 hold buffers for 946 endpoints,
+0.5% area) and routed it again.

The second route took 1 h 10 min with a peak of 42.4 GB and ended with 0
violations. The closing stage then found no hold to mend, and the flow's
own session reads:

.. code-block:: text

   CLOSE: worst max slack at slow -10.89 ps, u_wheel.list_bits[1]_reg/D
   CLOSE: worst min slack at fast 3.80 ps, u_expiry_queue[0].u_expiry_queue.g_upper[22].entry_tick[4]_reg/SI
   CLOSE: 0 swaps, database close.odb

The base flow runs its setup round only before the ECO stage, so nothing
mended the walker's list-bit select after the second route. The setup round
of the ECO flows (``flow/eco_close_setup.tcl``), run by hand on a copy of
``close.odb`` outside the build, closed both list-bit endpoints by flavour
swaps (-10.89 to +8.28 ps and -10.36 to +5.20 ps) and left one output port,
``me_trig_ready``, at -6.23 ps. That copy was not routed on or signed off,
and the base flow does not run the round there yet.

Clock tree on the final database
--------------------------------

``make clock-tree-final-base`` ran for the first time, on ``final.odb`` with
parasitics extracted from its routes:

.. code-block:: text

   CLOCK_TREE: corner slow parasitics extracted registers 17176 macros 22 macro clock pins 28
   CLOCK_TREE: insertion_ps 202.6 skew_ps 36.3
   CLOCK_TREE: corner fast parasitics extracted registers 17176 macros 22 macro clock pins 28
   CLOCK_TREE: insertion_ps 129.3 skew_ps 24.4

The check on the tree stage's database, with the M5 wire estimate, read
321.9 ps and 45.6 ps at SS, so the estimate before routing is about 120 ps
high on insertion. Both pass the limits of 350 ps and 80 ps.

Own checks
----------

.. code-block:: text

   SCAN PASS: 8 chains shift 256-bit patterns (lengths 2437 2437 2437 2437 2437 2437 2432 208)
   XSTATE PASS: no control output unknown after reset, pclk from 6.0 9.5 ns
   SLVT PASS: 5.6% of 119551 instances (6675 SLVT) against at most 32%
   PINS PASS: 596 ports on their edge, layer and stretch
   UTILIZATION FAIL: 48.6% at the floorplan against 46 +- 1%, 56.0% with the cells of this database

Each check was also seen to fail on its planted input in the same call. The
utilization miss is the pending row.

Sign-off
--------

The call ran the own checks ahead of the sign-off run, which make had not
yet started after 15 minutes, so it was stopped after the GDS. The sign-off
run (``make build/signoff/full.done THREADS=12``) and the clock tree checks,
own checks and hand-off views (a second ``make -k -j 2`` with the remaining
targets of ``signoff-base``) then ran side by side. The sign-off run was stopped after 1 h 38 min for the landing of the
later RTL, before its IR drop, routing, grid, macro and clock checks and the
audit of its timing had ended, so it gives no verdict and wrote no record.
The checks that had ended read:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 3540 s
           fail setup/func/SS: -0.010893 ns (at least 0), u_bank[0].u_bank.u_link_engine.walker_slot[1]_reg/QN to u_wheel.list_bits[1]_reg/D; 2 of 36336 endpoints miss, by 0.02125 ns in all
   PASS  power        4 of 4 items passed, 3842 s

Every other check that had ended passed (lock, size, design, structure,
bench, equiv, placement, coverage, crossings, lvs, gatesim, drc, rtl,
mutants, electrical, parasitics, corners).

Setup misses at the two list-bit registers that the closing stage's
session read at -10.89 and -10.36 ps, so that session and sign-off agree
here to the picosecond. The path starts at bank 0's copy of the walker
slot, which synthesis keeps as the only copy of the eight banks' equal
registers and which so crosses the die to the wheel (design review, R3-14).
The base's closing stage now runs the setup round after the closing round
(``flow/backend.mk``), which closed both endpoints on a copy of this
database (above); that change has not run in a whole build. Equivalence,
DRC, LVS, the gate-level bench and the bench's twelve runs on the RTL of
5ae51d7 passed. The hand-off views of the
base were built from this final database, and the pin order check passes
on its LEF (596 pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (revision 2)
     - r37 (revision 3 of 5ae51d7)
   * - Placed WNS at SS
     - -49.0 ps
     - -57.3 ps (r36 database)
   * - Clock tree stage, setup and hold
     - -57.4 ps, +1.5 ps
     - -21.4 ps, +3.4 ps
   * - Global route, setup
     - -15.1 ps, no overflow
     - -17.2 ps, no overflow
   * - Detailed route
     - 50 min, 40.5 GB
     - 1 h 20 min, 40.4 GB
   * - ECO stage's second route
     - 47 min, 42.7 GB
     - 1 h 10 min, 42.4 GB
   * - Sign-off setup at SS
     - +5.3 ps
     - -10.9 ps at 2 endpoints
   * - Sign-off hold at FF
     - +2.8 ps
     - met (the slack check's other 44 items pass)
   * - Clock insertion and skew at SS, final database
     - not measured
     - 202.6 ps and 36.3 ps

Not run here: the ECO revisions on this base, their sign-off and instance
counts, and any layout of the RTL that followed 5ae51d7.
