r34: Revision 2 of the base placed
==================================

Revision 2 of the base RTL takes in the session close window, the third list
engine and the due list for overdue placements, and its bench runs pass
(design review, *Revision 2*). This run lays it into the fixed outline of the
first revision with the revision 2 spare pool, to judge it before any route.
Each placement was ``make place global-route THREADS=8`` from an empty build
folder, at the commit named.

The first placement, of 169376f (the three changes and the spare pool),
missed the aim of 5% of the period at SS before the clock tree (-62.5 ps) by
89 ps. The worst paths started and ended inside the list engines:

.. code-block:: text

   start unit -> end unit                           paths  worst_ps
   u_bank.u_link_engine -> u_bank.u_link_engine        67    -151.5
   u_bank -> u_bank.u_link_engine                      52    -120.4
   top -> u_expiry_queue.u_store                        9     -95.0
   u_bank -> top                                       20     -88.0
   u_bank.u_link_engine -> top                         21     -61.9

In one cycle a bank decided its next start behind the head grant, steered the
chosen list into the head-cache compare and wrote the cache, and the walker's
slot, hold and the run condition reached every bank's start logic across the
die. A placement of 37d5559 (before the due list) at 4 threads had read
-249.2 ps on the same kind of path, 21 gates deep inside one bank. The RTL
was pipelined in four steps, each with its bench runs and a placement
(design review, R2-16): the cache is compared for every list that a start
can name from registers and the start only selects, each bank registers the
walker state, the lanes' pair terms and their hits on the commit entries are
registered a cycle ahead, and a commit queue whose head waits for its grant
reads the next entry. The first placement after a walker hold starts one
cycle later, and due and session pops follow the wheel one cycle late. No
bench figure moved by more than 0.02 a cycle.

The second placement is of 7bb9826, the pipelined RTL.

.. code-block:: text

   mode func corner slow
   wns_ps -48.4
   tns_ps -855.1
   cells 110490 slvt_pct 1.6
   start unit -> end unit                           paths  worst_ps
   top -> top                                          10     -48.4  gr_event[7]_reg/QN, gr_event[112]_reg/D
   u_bank.u_link_engine -> u_bank.u_link_engine        31     -44.7  walker_copy[2]_reg/QN, u_bank[7] cmp_overdue_reg/D
   top -> u_lock_table                                  1     -40.4  ch_head[3]_reg/QN, lane1_before_lane0_reg/D
   SPARES: 1533 spare cells and 279 ties at 137 sites, 147.1 um2, 0.30% of the core

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1 (r27, r32)
     - 169376f
     - 7bb9826
   * - logic cells at synthesis
     - 88,856
     - 94,829
     - 98,523
   * - utilization at the floorplan
     - 46.1%
     - 47.7%
     - 48.7%
   * - placed WNS at SS, func
     - +39.9 ps (r32, revision 1 RTL with the new pool)
     - -151.5 ps
     - -48.4 ps
   * - placed TNS
     - 0
     - -10,995 ps
     - -855.1 ps
   * - placed instances
     - not recorded
     - 106,864
     - 110,490
   * - SLVT share after placement
     - 1.7% (r32)
     - 1.8%
     - 1.6%
   * - synthesis to placement, 8 threads
     -
     - 21 min 25 s, 1.8 GB
     - 22 min 31 s

The placed timing is within the aim. Two placements of the same RTL at 3
and at 8 threads gave the same -48.4 ps. Synthesis merges the eight banks'
copies of the walker state into one register set, which now drives the
overdue compare of bank 7 from bank 0 (-44.7 ps). The lock grant's worst
path is the lane register's load enable, which fans out to 166 flops.

The utilization check fails. 48.7% at the floorplan lies outside its 46 +- 1%,
because the outline was kept from the first revision while the logic grew by
9,667 cells. It has a pending row.

Clock tree and global route
---------------------------

The same call went on through the clock tree and the global route of
7bb9826 at 8 threads (42 min 39 s from synthesis, 4.3 GB at the peak), and
``make clock-tree-check`` read the tree.

.. code-block:: text

   CLOCK_TREE: insertion_ps 325.2 skew_ps 44.1
   CLOCK_TREE PASS slow
   CLOCK_TREE: insertion_ps 222.5 skew_ps 39.4
   CLOCK_TREE PASS fast
   Total          6153780       1758208           28.57%             0 /  0 /  0
   worst slack max -20.1
   worst slack min 4.6
   tns max -20.1

.. list-table::
   :header-rows: 1

   * - Flow session at SS
     - Revision 1 (r27)
     - Revision 2 (7bb9826)
   * - clock tree WNS and hold
     - +2.8 ps, +1.2 ps
     - -55.1 ps (TNS -400.2 ps), +3.4 ps
   * - insertion delay and skew, SS
     - 319.7 ps, 37.4 ps
     - 325.2 ps, 44.1 ps
   * - global route WNS, TNS and hold
     - -9.0 ps, -45.3 ps, +5.0 ps
     - -20.1 ps, -20.1 ps (one endpoint), +4.6 ps
   * - overflow
     - 0
     - 0
   * - M2 and M3 usage
     - 42.2%, 40.6%
     - 48.5%, 43.5%
   * - gcells at full capacity, M2 to M4
     - 28.6%, 21.2%, 20.9%
     - 29.2%, 21.4%, 20.8%

The global route has no overflow and misses setup at one endpoint by
20.1 ps, so revision 2 may go on to the detailed route. Since r33 the ECO
stage closes the route by flavour swaps where they reach setup and hold.
On the r27 route they left 3.1 ps from a global-route WNS of -9.0 ps, so
with -20.1 ps here the stage is likely to route again. The congestion map
(of r34; the committed ``runs/bletilla_gts_rev2_congestion.png`` is now
that of r35, with 29.4%, 21.5% and 21.0% of the gcells of M2 to M4 at
full capacity) has its full gcells where the
first revision's had them, along the head-table channels between the macro
rows, while the cells spread further into the corners and M2 is 6 points
fuller on average.
The committed placed picture ``runs/bletilla_gts_rev2_place.png`` is now
that of r35, the same RTL with the R2-17 fixes.

Taken out again
---------------

The pipelined RTL passed the twelve bench runs with their sign-off seeds,
but the coverage build of the CI run failed ``reset_both`` (an expiry of
order 480 at cycle 2,848 that matched no state of the book), and a plain
build of the bench failed the same run with 8 of 60 other seeds. The RTL
without the steps fails that run with 7 of the same 60 seeds as well
(design review, R2-17), so the failure is older than the steps, but only
with them does the coverage run of CI fail. The cause was not found in the
time left, so the four steps were taken out and the RTL of revision 2 is
again that of the first placement above (169376f). Its
placed figures are those of that placement, and it has had no clock tree or
global route. The steps are listed in the design review (R2-16).

The failure was R2-17 of the design review, which the RTL without the steps
had too (7 of the same 60 seeds): the walker kept the old slot numbering
after a ``SLOT_SHIFT`` change with ``RUN`` set, a pop decided an order due
from its tick rather than its slot, and the bench ran slots shorter than 16
cycles. With those fixed, the steps came back (8a35629), and ``reset_both``
passes with seeds 1 to 60 on both forms of the RTL.

Not run: the detailed route, the closing stages and sign-off on revision 2.
