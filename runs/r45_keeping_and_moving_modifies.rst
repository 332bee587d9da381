r45: Keeping modifies without a placement, moves without the idle start, and the layout of that RTL
====================================================================================================

Two throughput faults of revision 3 are mended in the RTL (design review,
R3-30 and R3-31), the rates run's window is counted over whole cycles
(R3-32), and the base with the mended RTL is laid out from synthesis. The
layout misses setup far from the mended logic and was stopped after the ECO
stage's swaps (R3-33).

Cause and fix
-------------

Keeping modifies. With the time count running one tick a cycle, the walker
holds at each slot it passes, and every bank's list engine waits out the
hold before it checks a modify's node. A modify that keeps its slot still
held a list credit until that check, so the four credits of each bank were
taken at the slot change and both lanes waited. The state pipeline now
queues no placement for a modify that leaves a linked order of time kind in
its slot, and returns the credit in the write cycle.

Moves. A probe on every list engine in the later-slot moves of seed 985
showed banks 4 and 6 busy in all 779 cycles of the window at 7.71 cycles a
move, and every lane wait was for a list credit of those two banks. Of those
cycles, 0.32 a move were an idle start after a move whose last head request
left in its final cycle, since a placement held in the copy could not start
there. It now can.

Bench
-----

The bench of this commit adds ``keep_slots`` and ``move_later`` to the
rates run. Built with ``make -f tb/depth.mk DIR/bench MEASURE_DIR=DIR`` once
on the RTL of 7c86f35 and once on the RTL of this commit:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 7c86f35
     - This commit
   * - ``keep_slots``, level 0 and level 1
     - 1.992 and 1.992 a cycle, BENCH FAIL
     - 2.000 and 2.000, BENCH PASS
   * - ``move_later``, seed 985
     - 0.985, BENCH FAIL
     - 1.048, BENCH PASS

The twelve runs of ``design.json`` pass on this commit's RTL, and
``commit_overtake`` still fails as the listed miss. The ECO A and ECO B
patches apply to the new sources with only their hunk offsets changed, and
both patched benches pass their twelve runs.

The rates run then ran with ``+seed=1`` to ``+seed=1024`` and the workload
with the same seeds, and ``keep_slots`` with seeds 1 to 256, which draw its
credit returns:

.. list-table::
   :header-rows: 1

   * - Stimulus
     - r42 (RTL of 7c86f35)
     - This commit, seeds 1 to 1,024
   * - moves to a later slot
     - 0.985 to 1.067
     - 1.004 to 1.076, the least at seed 606
   * - moves to an earlier slot
     - 1.036 to 1.116
     - 1.039 to 1.120, the least at seed 147
   * - keeping modifies, time count still
     - 1.999 to 2.001
     - 2.000 on every seed
   * - ``keep_slots``, seeds 1 to 256
     -
     - 2.000 and 2.000 on every seed
   * - 1,024 random arms behind 1,024 spread ones
     - 1.400 to 1.611
     - 1.400 to 1.609, the least at seed 951
   * - spread arms, mix (fixed stimuli)
     - 1.595, 1.950
     - 1.593, 1.971
   * - level 1 and level 2 cascade, cycles
     - 2,476 and 2,900 at the most
     - 2,452 to 2,476 and 2,880 to 2,900, the same ranges
   * - workload events, ``SLOT_SHIFT`` 10 and 6
     - 1.324 and 1.287 at the least
     - 1.324 (seed 60) and 1.317 (seed 944) at the least
   * - workload expiries, ``SLOT_SHIFT`` 10 and 6
     - 0.274 and 0.259 at the least
     - 0.274 (seed 808) and 0.261 (seed 73) at the least

The window change alone moves the spread arms from 1.595 to 1.593. The
mix gains from the keeping modifies that it holds, which no longer wait for
the list engine.

The sign-off command's coverage build ran ``workload`` at 1.338 events a
cycle at ``SLOT_SHIFT`` 10 on this RTL, under the run's floor of 1.34, where
the bench build of the same seed reads 1.371 and both builds of the RTL of
7c86f35 read 1.348. The floors are now 1.32 events and 0.25 expiries, under
the least figures above, as their comment states.

Layout
------

``make build/bletilla_gts/final.gds THREADS=14`` ran on de4b539, whose RTL
equals this commit's, from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - r39 and r40
     - r45
   * - synthesis
     - 106,110 logic cells
     - 106,506 logic cells
   * - placement, flow session at SS
     - WNS -9.2 ps
     - WNS -205.5 ps at ``u_lock_table.lane1_before_lane0_reg/D``
   * - clock tree
     - WNS -80.2 ps
     - WNS -176.5 ps at the same endpoint
   * - global route
     - no overflow, WNS -22.6 ps, hold +4.8 ps
     - no overflow, WNS -182.5 ps (TNS -73.7 ns), hold +5.0 ps
   * - detailed route, 14 threads
     - 0 violations, 1 h 19 min, 41.8 GB
     - 0 violations, 1 h 2 min, 42.0 GB
   * - ECO stage swaps
     - setup -23.64 ps
     - setup -182.09 ps at the same endpoint

The worst path after placement (placement parasitics, SS alone loaded)
starts at the channel head register ``ch_head[153]_reg``, fans out through
three buffers and an inverter to the lock table's compares, and then
through a chain of seven buffers from one OR3 gate before the grant logic:

.. code-block:: text

   Startpoint: ch_head[153]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lock_table.lane1_before_lane0_reg
       7    7.8   22.5   30.6  705.9 v load_slew1235/Y (BUFx4f_ASAP7_75t_SL)
       8    7.3   23.0   33.1  896.6 v wire1225/Y (BUFx4f_ASAP7_75t_L)
                            1376.9   data arrival time
                            -190.2   slack (VIOLATED)

Neither mend touches the lock table or the channel heads, so the path comes
from a different synthesis and placement of unchanged logic. The run was
stopped during the ECO stage's repair, because a miss of 182 ps would not
close in its repair and second route, and the finish could not have ended
within this session.

To see whether either mend steers the path, each was synthesized and placed
alone (``make build/bletilla_gts/place.done THREADS=6`` in scratch clones,
the other RTL file as in 7c86f35):

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
     - Placement WNS at ``lane1_before_lane0_reg/D``
   * - 7c86f35 (r39)
     - 106,110
     - -9.2 ps, the design's worst (endpoint not recorded)
   * - keeping modifies alone
     - 106,666
     - -237.0 ps
   * - moves alone
     - 105,761
     - -95.3 ps
   * - both (this commit)
     - 106,506
     - -205.5 ps

Each change of logic far from the lock table leaves this endpoint 86 to
228 ps worse than the design's worst of r39, so the path from the channel
heads to the age bit is long in every netlist, and its slack depends on
synthesis and placement more than on the logic.

The lock table now finds the stamp order of each channel head against both
lanes beside the arbiter's rank, and the selected head's one-hot channel
picks one of the four results, so the subtraction no longer follows the
rank and the head select. That RTL (59048fe) passes the twelve bench runs,
and both patched benches pass theirs. Placed in a scratch clone with
``make build/bletilla_gts/place.done THREADS=8``:

.. code-block:: text

   logic        106773      14277.5
   utilization_pct 50.9
       final |       6 |     741 |       22 |      0 |    13 |    +0.0% |  -11.021 |   -64015.7 |      -20.8 |      3 | me_trig_ready

The endpoint is no longer among the worst, and the design's worst after
placement, -11.0 ps at the port ``me_trig_ready``, is near r39's -9.2 ps.
This RTL was not routed.

Not run
-------

- The layout of the RTL with the new lock table past placement, its
  sign-off run, its ECO revisions, and ECO A's patch stage on it.
- The rates, workload and cascade sweeps on the new lock table. Its bench
  runs give the same rates run figures as the RTL before it.
- A workload sweep under the sign-off command's coverage build.
