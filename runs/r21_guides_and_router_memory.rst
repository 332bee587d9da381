r21: global route on the router's layers, the router under jemalloc
===================================================================

r20 lost 84 ps of setup between global route and the routed database, its
ECO stage could not be routed in the machine's memory, and sign-off found
420 pins over the slew limit. Reading the scripts gave one cause for the
first: the global-route stage routed signals on M1 to M7 and repaired timing
on that route, and the detailed-route stage then routed globally again on M2
to M7, so the wires built were not the ones repaired on. The changes of this
run:

- The global-route stage routes on M2 to M7, and the detailed router follows
  its guides, which the database keeps (104,323 of 104,349 nets carry guides
  in a global-route database). The detailed-route stage no longer routes
  globally, and fails if the database has no guides.
- ``repair_design`` keeps margins of 20% on slew and 10% on capacitance at
  placement, global route and the ECO stage.
- The detailed router runs under jemalloc.
- The ECO stage removes every signal wire after its repair and routes the
  design again from the guides, and repairs setup over every failing
  endpoint to a 5 ps margin.

Router memory probe
-------------------

Before the run, the r18 probe (``flow/probes/drt_memory.tcl``, 12 threads,
the r20 global-route database) was run again with jemalloc preloaded. The
memory now falls between batches of routing windows, which the C library's
allocator kept:

.. list-table::
   :header-rows: 1

   * - Allocator
     - At 10%
     - At 20%
     - At 30%
     - At 40%
     - At 50%
     - Peak to 50%
   * - C library (r18)
     - 14.8 GB
     - 24.9 GB
     - 30.1 GB
     - not probed
     - not probed
     - 30.1 GB to 30%
   * - jemalloc
     - 14.0 GB
     - 23.7 GB
     - 10.1 GB
     - 21.1 GB
     - 31.0 GB
     - 32.1 GB

The peak within a batch stays. It does not follow the thread count (r18), so
it is the routing windows that a batch holds at once, not the workers'
threads. Neither the router's options nor its Tcl commands set the batch
size in this version.

The run
-------

``make signoff THREADS=12`` was started on a fresh clone of commit a6f75cf,
whose RTL is that of main since the crossing, ``SLOT_SHIFT`` and credit fixes.
While the detailed route ran, the clone was moved forward to 7294d58, which
changes only the ECO stage's script, documents and the ECO revisions'
configuration, so the ECO stage ran with the route from guides. No stage
before it read a changed file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to global placement
     - 14:17
     - 88,856 logic cells, 46.1% at the floorplan
   * - placement
     - 14:34
     - repair ended at +42.7 ps on the flow's placement estimate
   * - clock tree
     - 14:38
     - flow WNS +2.8 ps, hold +1.2 ps
   * - global route on M2 to M7
     - 14:52
     - no overflow, flow WNS -9.0 ps, TNS -45.3 ps, hold +5.0 ps
   * - detailed route, unbounded
     - 15:59
     - 0 violations, 63 min, peak 38.0 GB
   * - ECO stage
     - 17:09
     - extracted setup -10.3 ps and hold -0.4 ps before repair; 122 slew
       buffers, 24 cells resized (21 to another threshold voltage), 146 hold
       buffers; 106,243 nets routed again from guides in 63 min, 0
       violations, peak 39.8 GB
   * - finish and GDS
     - 17:11
     - 53% utilization with the repair buffers
   * - sign-off run
     - see below
     - 

The detailed route's violations by iteration were 41,733, 6,918, 5,268 and
0. With the same layers for global and detailed routing, the routed setup on
the ECO stage's extraction came out at -10.3 ps, against -9.0 ps at global
route. In r20 the same comparison gave -96.0 against -12.1 ps, so the 84 ps
loss was the second global route and not the extraction.

.. code-block:: text

   [INFO DRT-0267] cpu time = 10:23:21, elapsed time = 01:03:10, memory = 9797.32 (MB), peak = 37977.53 (MB)
   worst slack max -10.3
   worst slack min -0.4
   ECO: 1275 pins on changed cells, wires of 106243 nets removed
   [INFO DRT-0267] cpu time = 10:22:44, elapsed time = 01:03:11, memory = 6959.24 (MB), peak = 39841.32 (MB)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r20
     - r21
   * - setup, func, SS
     - -96.0 ps on 25 endpoints
     - -0.7 ps on 1 endpoint (``ch_head[169]_reg`` to ``gr_event[130]_reg``)
   * - hold, FF, func and shift
     - -2.2 ps on 2 endpoints
     - -7.5 ps on 2 endpoints, the worst into ``wd_in[60]`` of bank 3's
       state SRAM
   * - slew, SS
     - 0.370 ns on 420 pins
     - every pin within 0.32 ns

The whole run ended in SIGNOFF FAIL with 24 checks passing. Its only failed
check was ``electrical``, because every pin now meets the slew limit and the
pending row of r20 had nothing left under it; that row is removed. Slack and
goals are open on their pending rows. The run took 70 minutes.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 2519 s
           fail pending/*: nothing fails under the pending row bletilla_gts:electrical: remove the row
   OPEN  slack        42 of 45 items passed, 2523 s
   OPEN  goals        7 of 16 items passed, 0 s
   SIGNOFF FAIL bletilla_gts (not signed off): 24 passed; failed: electrical; open: slack, goals

The setup miss is 0.7 ps on one endpoint. The hold misses are two paths into
the write data of bank 3's state SRAM at FF, where sign-off reads the
macro's typical view. Sign-off read setup 5.7 ps and hold 12.5 ps worse than
the ECO stage's own extraction after its route, so the stage's margins are
now 10 ps for setup and 15 ps for hold. That change has not been run.

Own checks on the final database, all passing, each also seen to fail on its
planted fault:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, SS
     - insertion 319.7 ps from the pin, skew 37.4 ps (pin arrival 45.1 ps)
   * - clock tree, FF
     - insertion 217.8 ps, skew 36.1 ps
   * - four-state after reset
     - pass with ``pclk`` from 6.0 ns and 9.5 ns
   * - utilization
     - 46.1% at the floorplan, 52.8% with every cell of the final database
   * - SLVT share
     - 5.1% of 107,194 instances
   * - pins
     - 596 ports on their edge, layer and stretch
   * - scan shift
     - 8 chains, lengths 2,319 (six), 2,315 and 178
   * - pin order of the hand-off LEF
     - 596 pins in the committed order

The hand-off views of the base were built from this database. The
congestion map and the routed pictures in ``runs/`` are from this run.

ECO B on this base
------------------

``make build/bletilla_gts_eco_b/eco_placed.odb`` and
``make check-eco-size-eco_b ECO_SIZE_STAGE=eco_placed`` were run on the r21
``eco.odb`` and ``synth.v``. The patch-point search found three points, and
the count passed with 28 instances (24 added, 4 spare ties removed). The
revision was not routed, because a route from guides takes about an hour at
40 GB and the session had no room left for it and its sign-off run.

Not run: the ECO stage with its new margins, the ECO revisions' routes and
sign-off runs, and ``signoff run --release``.

``make signoff`` took 4 h 24 min in all, with 40.8 GB resident at its peak
(``/usr/bin/time -v``), and failed only on the sign-off run's verdict above.
