r32: Spare pool sized from ECO A, and ECO cells that take spares first
======================================================================

ECO A missed the limit of 300 instances in every form tried, 1,740 in r30,
because nearly every gate and buffer that it needed was a new instance. The
first revision's 20 clusters held six kinds in LVT, and ECO A's mapping took
69 of their 600 spares. This run sets up the second base revision for an ECO
of that size: the count is taken as the requirements word it, the pool is
sized and placed from what ECO A used, and the ECO stages take spares before
they add cells.

Cause
-----

The count judged every class, resized and removed cells included, although
the limit is on instances added or moved. Counted again in the new classes
(``make check-eco-size-REV`` on the r30 and r24 final databases against the
r23 ``close.odb``):

.. code-block:: text

   ECO_SIZE: added     1251
   ECO_SIZE: moved        9
   ECO_SIZE: taken       57 (57 of them on another flavour)
   ECO_SIZE: resized    351
   ECO_SIZE: removed     72
   ECO_SIZE FAIL: 1260 instances added or moved, above 300 (57 taken, 351 resized and 72 removed besides)

   ECO_SIZE PASS: 21 instances added or moved, within 300 (2 taken, 0 resized and 2 removed besides)

Nine of ECO A's moved instances are spares that its patch stage took and
then sized or legalized off their place (``spare_0_invx1_0`` went from
``INVx1_ASAP7_75t_L`` at 240.894, 83.970 to ``INVx2_ASAP7_75t_SL`` at
240.678, 84.240), because the stage treated a taken spare as a new cell.

``flow/probes/eco_new_cells.tcl`` on the r30 final database lists 1,320 cells
that the base lacks (the 1,251 added and the 69 taken spares) in 51 masters.
The clusters' kinds cover 1,320 cells poorly: ``XOR2x1`` was never used
(the mapping took ``XOR2x2``), there were no ``AND2x2``, ``AO21x1`` or
``OA211x2`` spares, which ECO A used 217 times, and no buffer spares for its
435 repair and hold buffers.

Fix
---

- The count judges added and moved instances only, and reports spares
  taken, resized and removed cells beside them. A taken spare is a
  ``spare_*`` cell in both databases, in place, of the same footprint and
  with another net on a pin, or a spare flop renamed to its register at the
  same place. A moved spare counts as moved.
- ``flow/spares.tcl`` places a pool of 1,533 spares in RVT with 278 ties:
  the kinds that ECO A used at least 8 times, 1.25 times over, over the lock
  grant, the commit entries and the expiry port; four buffer sizes on a
  20 um grid; and spare flops on ``clk`` and ``pclk`` where ECO A and ECO B
  add theirs. The derivation is in the flow notes (*Spare cells*).
- The ECO stages give every new cell, including the resizer's buffers and
  clones, the nearest free spare of its footprint within 20 um
  (``flow/eco_spares.tcl``). A taken spare is swapped to the cell's flavour
  and is never moved or resized. A new register takes a spare flop on its
  own clock and renames it.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time, peak memory
   * - ``check-eco-size-fails`` on a copy of the r23 ``close.odb``
     - fails as planted on 320 (120 added, 200 moved, 31 taken, 25 resized)
     - not timed
   * - ``check-eco-size-eco_a``, ``check-eco-size-eco_b`` at ``final``
     - 1,260, fails; 21, passes (above)
     - not timed
   * - new cells of the r30 ECO A database
     - 1,320 by master, place and unit (flow notes, *What ECO A used*)
     - 11 s, 1.4 GB
   * - ``make place THREADS=4``, pool with even shares over its sites
     - 1,533 spares and 237 ties at 135 sites, setup met at placement
       (+40.8 ps)
     - 16 min, 1.7 GB
   * - ``make place THREADS=2``, pool weighted (committed)
     - 1,533 spares and 278 ties at 136 sites, setup met (+39.9 ps), shift
       met, SLVT 1.7%
     - 19 min, 1.7 GB
   * - ``make check-floorplan`` on the r32 ``global_place.odb``
     - passes, eight chains as in r23, the spare flops on none
     - not timed
   * - ECO A patch stage with spares first on the r23 ``close.odb`` (its 20
       clusters), 2 threads
     - 72 spares taken (70 after placement, one more after sizing, one for
       a cell of repair, 282 repair cells left new); WNS -57.3 ps on the
       global routes
     - 32 min, 4.6 GB
   * - the same without spare flops for the new registers (a copy of
       ``flow/eco_a.tcl``, not kept)
     - 71 spares taken, 1,116 added, none moved; WNS -14.6 ps on the global
       routes, three endpoints
     - 34 min, 4.6 GB
   * - ``check-eco-size-eco_a`` at ``eco_placed``
     - 1,096 added, 0 moved, 72 taken, 347 resized, 75 removed: fails with
       1,096
     - not timed
   * - congestion after placement (``flow/probes/place_congestion.tcl``),
       r23 and r32 placements
     - below
     - 17 min at 2 threads (r23, and 13 min again at 3 threads for its
       totals), 14 min at 3 threads (r32), 2.6 GB

.. code-block:: text

   SPARES: 1533 spare cells and 278 ties at 136 sites, 147.0 um2, 0.30% of the core
   UTILIZATION PASS: 46.1% at the floorplan against 46 +- 1%, 50.9% with the cells of this database
   ECO_SPARES: 70 of 882 cells took a spare within 20 um, 812 stay new
   ECO_SPARES: new for want of a spare in reach: INVx1 200 AND2x2 117 AO21x1 60 OA211x2 45 OR3x1 35 XNOR2x2 29 OA21x2 26 AND4x1 24 AND3x1 23 XOR2x2 22
   ECO_SPARES: 1 of 283 cells took a spare within 20 um, 282 stay new
   ECO_SIZE FAIL: 1096 instances added or moved, above 300 (72 taken, 347 resized and 75 removed besides)

Placement against the first revision
------------------------------------

Both placements come from the same netlist (88,856 logic cells), floorplan,
global placement and repair; the pool goes in after global placement, so the
repair steps gave the same figures (+6.6% area, 7,936 buffers, setup repair
ending at +42.7 ps) and the two differ in legalization only.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 ``place.odb`` (20 clusters)
     - r32 ``place.odb``
   * - spares and ties
     - 600 and 600, 106.1 um2
     - 1,533 and 278, 147.0 um2
   * - standard-cell area
     - 15,215.5 um2
     - 15,256.4 um2
   * - utilization at the floorplan, with every cell
     - 46.1%, 50.8%
     - 46.1%, 50.9%
   * - legalization, largest move, HPWL after mirroring
     - 15.3 um, 806,079.5 um
     - 15.3 um, 807,118.4 um
   * - worst setup at SS after placement, ``func``
     - +42.7 ps in repair
     - +39.9 ps (report), +42.7 ps in repair
   * - probe's global route: nets, wire, resources used, overflow
     - 100,478, 1,131,118 um, 25.86%, none after two extra iterations
     - 100,156, 1,132,851 um, 25.89%, none after two extra iterations
   * - gcells at full capacity on the probe's global route, M2 to M7
     - 27.93%, 21.34%, 20.67%, 2.69%, 2.50%, 2.23%
     - 28.01%, 21.35%, 20.68%, 2.69%, 2.53%, 2.22%

The probe routes each placement globally with the global-route stage's
layers and adjustment but without a clock tree, so both figures are
comparable with each other and not with the routed stages of r23, whose
picture (``bletilla_gts_congestion.png``) was drawn after the tree and its
repair. Both routes needed two extra iterations and ended without overflow. The
new pool adds 0.15% of wire and has fewer nets, because eight of its spares
share a tie where each of the old ones had its own. The pool changes the share of full gcells by less than a tenth of a
point on every layer. Over the lock grant and the commit entries (170 to
280 um from the west edge, 70 to 120 um from the south edge), where most of
the pool sits, M2 goes from 16.63% to 17.33% of its gcells at full
capacity, and M3 and M4 stay within 0.1 point. The map after placement is
``bletilla_gts_spares_congestion.png``, drawn by ``flow/congestion_map.py``
from the probe's database, and the placed pool is
``bletilla_gts_spares.png``.

ECO A on the old pool
---------------------

On the r23 ``close.odb`` with its 20 clusters, spares first changes little,
because ECO A's kinds are mostly not in the clusters. Its database at
``eco_placed`` against r29's, which r30 went on from:

.. list-table::
   :header-rows: 1

   * - Class at ``eco_placed``
     - r29 patch stage
     - r32 patch stage, spares first
   * - added
     - 1,101
     - 1,096
   * - moved
     - 9
     - 0
   * - taken
     - 57
     - 72, one of them a spare flop for ``u_lock_table.won_lane[0]_reg``
   * - resized
     - 349
     - 347
   * - removed
     - 72
     - 75
   * - judged
     - 1,110
     - 1,096

The gain is the nine spares that now stay in place, the flop and four more
cells. The patch stage ended at -57.3 ps on the global routes (r29: -0.9 ps),
on base paths from ``test_mode`` through a new hold buffer on the port
(``hold14390``) and the repair's rebuffering of a long broadcast to bank 7's
link engine. A copy of the stage that left the new registers off the spare
flops, with everything else the same, ended at -14.6 ps on three bank
endpoints (``u_bank[7].u_bank.reject_reg/D`` the worst) and had no hold
buffer on ``test_mode``, so most of the loss follows the spare flop that
``won_lane[0]`` took, whose leaf differs from the one that the nearest peer
would have given it. Hold repair then chose other buffers, and the rest of
the loss against r29 is taken spares held to their size and repair's
different choices (it added 302 cells there against 283). We did not find
which hold endpoint put the buffer on ``test_mode``.

On the r32 pool the same cells would find far more. A greedy take of the
r30 cells' places on the placed pool (an estimate, flow notes, *Area and
reach*) leaves 323 of 1,320 new within 20 um and 217 within 30 um.

What failed or was not run
--------------------------

- No ECO ran on a base that carries the new pool, because the second
  revision has no routed database yet. The count that the new pool gives
  ECO A is the estimate above, and by it ECO A would still be over the
  limit at 20 um (323), and under it at 30 um (217).
- The patch stage with spares first ended 57.3 ps short of setup on the
  global routes, against -0.9 ps in r29; without spare flops it ended at
  -14.6 ps. Neither database was repaired further or routed, and the flop
  take stays in the flow as it is, a listed weakness until an ECO on the
  second revision's pool shows its timing.
- The repair on the routed extraction (``flow/eco_repair.tcl``) with spares
  first was not run, nor were the route, closing, sign-off and scan check of
  any database of this run. ECO B was not run again with spares first.
- The three registers that the patch stage renames still count as added.
- No clock tree was built on the r32 placement, so the spare flops' leaves
  and the tree's skew with them are not measured.
