r40: Revision 3 from the detailed route to GDS and sign-off
==========================================================

This run takes the r39 database of the RTL of 1c3e09b on from ``route.done``
with ``make build/bletilla_gts/final.gds THREADS=14``: the ECO stage, the
closing stage, the finish and the GDS. The flow and RTL of the commits that
ran it (501c904, then 3c50dd1 from the closing stage on) equal those of
1c3e09b, apart from the ECO stage's recipe below.

ECO stage
---------

The flavour swaps on the route's own extraction did not close the
database, so the stage repaired it and routed it again from its guides.

.. code-block:: text

   CLOSE: worst max slack at slow -42.27 ps, u_wheel.list_bits[3]_reg/D
   CLOSE: worst min slack at fast 1.44 ps, u_bank[3].u_bank.u_link_engine.node_link[6]_reg/SI
   ECO_SETUP: 58 flavour swaps, slew violations 0 -> 0
   ECO_SETUP: worst max slack at slow -23.64 ps, me_fill_ready
   ECO: swaps leave setup -23.64 ps, hold 1.44 ps, 0 slew violations; repair and route again

The repair (``flow/eco.tcl``) mended 73 slew misses with 99 buffers and 7
resized cells, took setup from -42.3 ps to -0.1 ps against its 10 ps margin
(24 cells resized, 20 of them flavour swaps, one buffer and two clones), and
took hold from -14.2 ps to +5.0 ps with 1,586 hold buffers at 916 endpoints
(+0.4% area, r37: 1,695 at 946). The wires of 124,551 nets were removed and
routed again from their guides.

.. code-block:: text

   [INFO DRT-0267] cpu time = 15:27:39, elapsed time = 01:23:05, memory = 9640.83 (MB), peak = 44116.70 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Signal 11 received
    4# grt::GlobalRouter::~GlobalRouter() in /usr/local/bin/openroad.bin
    5# ord::OpenRoad::~OpenRoad() in /usr/local/bin/openroad.bin

The second route ended with 0 violations (47,328, 7,552, 5,137, 95, 7 and
7 after the optimization iterations) at a peak of 44.1 GB, the highest
of any route of this design. OpenROAD then crashed as it exited, in the
global router's destructor, after ``write_db`` had written ``eco.odb``. A
session that read the database back found 135,247 instances and no
unrouted signal net, and the stage's stamp was set by hand. The ECO stage
now removes ``eco.odb`` before its session and keeps the database after a
crash only when the stack is that of the exit and the file exists.

Closing stage and finish
------------------------

.. code-block:: text

   ECO_CLOSE: 3 flavour swaps, slew violations 0 -> 0
   CLOSE: worst max slack at slow -30.31 ps, me_fill_ready
   CLOSE: worst min slack at fast 3.12 ps, close_stamp[7]_reg/SI
   ECO_SETUP: 1 flavour swaps, slew violations 0 -> 0
   ECO_SETUP: worst max slack at slow -30.31 ps, me_fill_ready

The closing stage's session loads SS and FF together, and its worst setup
path is the output port ``me_fill_ready``, as in r39's tree stage. The
closed database timed with SS alone and the closing stage's extraction (a
scratch session, ``report_checks`` on the ports and the worst groups) gives
the port +391.9 ps and the design a worst setup slack of +6.8 ps:

.. code-block:: text

   u_wheel.list_bits[6]_reg/D (SDFHx1_ASAP7_75t_L) 1517.64 1510.84    6.80 (MET)
   u_lock_table.cm_hit[1]_reg/D (SDFHx1_ASAP7_75t_L) 1491.22 1480.75   10.47 (MET)
   Startpoint: u_east_port_reset.stage_reg
   Endpoint: me_fill_ready (output port clocked by clk)
                         333.3  333.3   clock network delay (propagated)
                                391.9   slack (MET)

So the session's figure comes from the two corners' clock latencies mixed
on the port's path. The finish wrote the GDS with 207 cells 2 h 20 min after the ECO stage
began.

Sign-off run
------------

``make build/signoff/full.done THREADS=10`` ran on 5547a80, whose RTL and
flow equal 1c3e09b's and whose bench holds the new session cases. It took
1 h 33 min at ``-j 10`` beside the own checks and the ECO patch stages.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3494 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 3221 s
   OPEN  goals        15 of 22 items passed, 0 s
   SIGNOFF OPEN bletilla_gts (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open goals are the seven throughput rows of ``signoff/pending``. The
recorded figures (``runs/signoff.csv``) give setup +6.8 ps at SS and hold
+3.1 ps at FF, the single-corner estimate of the closing stage above to the
tenth of a picosecond. Static IR drop reads 1.90% and 1.67% on the two
rails, and the power estimate 159.1 mW.

Own checks and hand-off views
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, tree stage's database (placement estimate)
     - pass, insertion 318.5 ps at SS and 219.4 ps at FF, skew 39.7 and 34.5 ps
   * - Clock tree, final database, extracted
     - pass, insertion 203.8 ps at SS and 130.2 ps at FF, skew 27.9 and 19.6 ps
   * - Scan shift, eight chains
     - pass, 2,608 (six), 2,605 and 210 flops
   * - Pins, flavours, pin order of the hand-off LEF
     - pass (596 ports; 5.0% SLVT)
   * - Utilization
     - fails, 50.7% at the floorplan against 46 +- 1% (listed)
   * - Four-state outputs after reset
     - fails, outputs known but 0 of 4 expiries left at both ``pclk`` phases

Every planted failure of the own checks was seen. The four-state check
fails on the RTL, not on the layout: ``reset_edges`` in
``gts_config_sync`` has no reset and cannot count up from an unknown value
in Icarus, so the first configuration word carries an unknown
``SLOT_SHIFT`` and the walker's slot stays unknown. With each of the four
start values deposited in a scratch copy of the bench, both phases pass
with 4 expiries (design review, *Found while making revision 3*). The
hand-off views of the base were written from the final database, each
timing model in a session of its own corner.

ECO patch stages
----------------

Both patch stages ran on this run's ``close.odb`` with 4 threads each and
were counted by ``make check-eco-size-REV ECO_SIZE_STAGE=eco_placed``:

.. code-block:: text

   ECO_DIFF: 24 endpoints not explained by the added registers, 3266 cofactors tried
   ECO_DIFF: 213 patch points take 2727 new cells, 35 endpoints take copied cones
   ECO_SIZE FAIL: 827 instances added or moved, above 300 (37 taken, 0 resized and 478 removed besides)
   ECO_DIFF: 181 patch points take 2960 new cells, 478 endpoints take copied cones
   ECO_SIZE FAIL: 3370 instances added or moved, above 300 (1162 taken, 372 resized and 133 removed besides)

The first three lines are ECO B's, the rest ECO A's. On the first base
revision ECO B added 21 instances. Its patch for revision 3 dropped a
session pop that waits for its reservation whenever a walker drain or a due
pop waited in the bank, with the hold high or low, so three endpoints of
each bank's link engine changed their function apart from the new
registers. The search then forced and dropped signals until 1,926
endpoints were spoiled, and patched 213 points. The drop now applies only
while the bank's copy of the hold is high, which is the case that it
serves (plan, ECO B). The twelve patched runs pass with it, and the patch
stage gives:

.. code-block:: text

   ECO_DIFF: round 1, 22 patch points for 21 revised nets, 2095 changed endpoints fixed, 0 not fixed, 0 broken
   ECO_DIFF: 22 patch points take 86 new cells, 22 endpoints take copied cones
   ECO_SIZE PASS: 86 instances added or moved, within 300 (11 taken, 0 resized and 15 removed besides)

ECO B was then routed on 5ca35ff with ``make ECO_ROUTE=1
build/bletilla_gts_eco_b/final.gds THREADS=14``:

.. code-block:: text

   openroad -exit -no_init flow/eco_route.tcl: 3284.35 s, 42636396 kB peak
   [INFO DRT-0199]   Number of violations = 0.
   ECO_CLOSE: 0 flavour swaps, slew violations 0 -> 0
   CLOSE: worst max slack at slow -34.63 ps, me_fill_ready
   CLOSE: worst min slack at fast 3.90 ps, bk_ev[738]_reg/SI
   ECO_SIZE PASS: 86 instances added or moved, within 300 (11 taken, 0 resized and 15 removed besides)

The route went from 48,320 violations through 7,398, 5,266 and 107 to 0.
The setup figure is the closing session's two-corner reading of the output
port, which the base's single-corner timing showed to be met. The final
database and GDS were written, and the session ended before ECO B's
sign-off run. ECO A stays over the limit, as in every earlier form, and was
not routed.

Not run
-------

ECO B's sign-off run, scan shift and hand-off views, and ECO A's route and
everything after it.
