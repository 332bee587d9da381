r28: ECO A with the registered drop
===================================

ECO A had no route. Its kept form gated the confirm with the drop in the
confirm cycle, and the patch stage's repair stopped on the do-not-touch
marking before it could say whether that form could meet setup at SS.

Cause
-----

A probe of the patch stage with its new cells on SLVT and sized, every base
cell held (``eco_size_new``), answered that. The drop arrived 1,165 ps after
the clock edge, because the lane select waits for the entry hits and the
one compare follows the select. It then entered the base at the confirm
register's output, in front of the sequence count's carry chain and of the
paths to the banks' confirm registers, which had 112 ps and 476 ps of slack
in the base (an OpenSTA session on ``close.odb`` with its own extraction):

.. code-block:: text

   eco_eco_a_cell_7/Y (BUFx6f_ASAP7_75t_SL)           1569.1   (the drop)
   eco_eco_a_cell_751/Y (OR2x6_ASAP7_75t_SL)          1611.2   (gated confirm)
   _121089_/Y ... _121106_/Y (OR3x1, OR2x2)           1736.5 to 2497.6
   stat_expired[31]_reg/D (SDFHx1_ASAP7_75t_L)        2560.0   required 1576.6
   -983.3   slack (VIOLATED)

Fix
---

- The specification's ECO A revision now lets the confirm leave as in the
  base and registers the drop. The drop flop clears the bank's confirm valid
  and ``exp_valid`` one cycle later, the sequence number is counted at the
  port, and each lane has its own compare ahead of the lane select.
- The changed-register step gave a usable patch for this form only (76
  endpoints with a copied cone, against 143 to 480 for seven other forms
  tried side by side, listed in the flow notes).
- The patch stage taps large nets at their nearest branch, sizes the new
  cells on SLVT, keeps dead base cells in place, and routes the whole design
  globally to repair on those wires, base cells held to their size.

A first run of that repair upsized 50 base cells, which overlapped 14
neighbours (``check_placement``, DPL-0033) and would have been routed so.
The route was stopped after a few minutes, and the stage now sets such
cells back to their size and fails on an illegal placement. The second
route stopped in 5 minutes on 123 output pins of the dead base cells that
the stage keeps, whose nets had no load and so no guide:

.. code-block:: text

   [ERROR DRT-0222] Pin _121199_/Y is not visited by any guide

A script outside the flow removed the 130 nets with a driver and no load
from that database, which was then routed. The stage now ends with the same
step (``eco_drop_unloaded``). A scratch run of the committed stage, at 8
threads beside the route (1,765 s, 4.6 GB), removed the same 130 nets, ended
at +5.6 ps, and wrote the same instance list as the routed database (name,
master, location and orientation of 116,680 instances) line for line.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - synthesis of the patched RTL
     - 88,801 logic cells
     - 109 s, 0.6 GB
   * - changed-register step
     - 1,484 endpoints changed, 3 registers added, 76 patch points, 76
       endpoints with a copied cone
     - 701 s, 3.6 GB
   * - patch stage on ``close.odb``
     - 882 cells added, 69 spares taken, 18 taps moved, 879 cells on SLVT;
       on global routes setup +5.6 ps at SS, 27 base cells set back to
       their size, placement legal
     - 836 s at 8 threads, 4.5 GB
   * - sign-off ``equiv`` on ``eco_placed.odb`` (configuration copy)
     - 6 of 6 items
     - 86 s
   * - ``check-eco-size-eco_a`` at ``eco_placed``
     - 1,326 (956 added, 72 removed, 298 resized, none moved)
     - 2 min
   * - detailed route from the guides
     - violations by iteration 44,166, 7,392, 5,660, 186 and 0, no antenna
       violation
     - 57 min at 14 threads, 39.4 GB
   * - closing stage on its own extraction
     - 15 swaps, slew misses 4 to 0; setup -43.9 ps at SS
       (``u_lock_table.cm_first[0]_reg/D``), hold -19.0 ps at FF
       (``u_lock_table.won_lane[1]_reg/SI``), 14 hold endpoints under 3 ps
     - 6 min at 8 threads, 3.4 GB
   * - finish and GDS
     - fillers, no instance renamed
     - 2 min
   * - ``check-eco-size-eco_a`` at ``final``
     - 1,339 (956 added, 72 removed, 311 resized, none moved)
     - 2 min
   * - hand-off views (``make handoff-eco_a``)
     - netlist, LEF, SPEF, SDC and the four timing models; the pin order
       check on its LEF passes, 596 pins
     - 12 min
   * - ``check-scan-shift`` on the final database
     - fails, chain 3 cut (below)
     - 1 min

The patched bench, built on Verilator from the patched sources, passes all
twelve runs.

After the route
---------------

The routed database misses setup, hold and scan, for causes that the
patch stage did not see on its global routes:

- A probe read a miss of 55.3 ps at ``exp_valid``, where synthesis merged
  the transmit block's drop flop with the lock table's (EA-R13), so that the
  port gate is fed from one flop with 15 loads and a 210 ps output slew.
  Correction (r29): that probe read the constraints before it set the
  clocks propagated, so the port budget was taken from the ideal clock and
  not from a register's clock pin. An OpenSTA session that reads the same
  database as the flow does, with the built tree, reads +264.9 ps on that
  path at SS, and sign-off does not flag it. The path meets its budget.
- Chain 3 is cut at ``lane_event[65]_reg`` (``check-scan-shift``: 1,046 scan
  flops on no chain). The patch point on that register's output moved the
  buffers under it to the gated value, and the next flop's scan input hangs
  on one of those buffers, so in shift mode it takes the gated value. The
  stage keeps scan inputs that hang on the point's net itself, not those
  behind its buffers.
- The new won-lane flop of lane 1 joins its chain behind a flop whose scan
  path has no delay, which misses hold by 19.0 ps at FF, and 17 lock-grant
  endpoints (``u_lock_table.cm_first[0]`` and lane registers) miss setup by
  up to 43.9 ps.

.. code-block:: text

   (the probe's reading, with the port budget from the ideal clock)
   cm_dropped_reg/QN (SDFHx1_ASAP7_75t_SL)   fanout 15   slew 210.2   455.9
   eco_eco_a_cell_40/Y (INVx1_ASAP7_75t_SL)                           527.8
   eco_eco_a_cell_42/Y (OR2x2_ASAP7_75t_SL)                           588.6
   exp_valid (out)                                                    675.3
   -55.3   slack (VIOLATED)

   SCAN: chain 3 does not end at scan_out[3]
   SCAN: 1046 scan flops are on no chain

The next revision of the stage keeps every scan input behind a point's
buffers on the old value and repairs hold on the new flops' scan inputs
(r29). A drop flop of its own beside the transmit register was planned for
the ``exp_valid`` reading above, which was a probe's error, and was not
built.

Sign-off
--------

``signoff run signoff/bletilla_gts_eco_a.toml --record --out
build/signoff/eco_a -j 14`` judged the final database. ``equiv``, ``rtl``,
``frozen``, ``bench`` (16 of 16 items), ``gatesim``, ``coverage``,
``mutants``, DRC, LVS, ``electrical``, ``crossings``, ``grid``, ``ir``,
``routing``, ``clocks``, ``sdc`` and ``constrained`` pass, 27 checks in all,
in 71 min at ``-j 14``. The goals are open on ECO A's pending rows (the base's
throughput misses). Setup and hold fail:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 298 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 79 changes
   FAIL  slack        38 of 45 items passed, 2625 s
           fail setup/func/SS: -0.043943 ns (at least 0), cm[78]_reg/QN to u_lock_table.cm_first[0]_reg/D; 17 of 34662 endpoints miss, by 0.1995 ns in all
           fail hold/func/FF: -0.019018 ns (at least 0), u_ingress_trig.skid[11]_reg/QN to u_lock_table.won_lane[1]_reg/SI; 2 of 34660 endpoints miss, by 0.0202 ns in all
   SIGNOFF FAIL bletilla_gts_eco_a (not signed off): 27 passed; failed: slack; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Hold also misses by 0.3 ps at SS and 6.0 ps at TT on scan inputs, in both
modes.

What failed or was not run
--------------------------

- The instance count is over the limit of 300 (``eco_a_size`` in
  ``signoff/pending``).
- Setup at SS, hold at FF and the scan shift of chain 3 fail on the routed
  database (above). No second route was run, so the hand-off views of ECO A
  come from a database that is not signed off.
- The first repair run's database (overlapping cells) was not routed.
- The patch stage ran with the synthesized netlist and patch of the
  changed-register step copied from the trial folder in which they were
  made with the same sources and scripts, so make did not run those two
  steps again here.
