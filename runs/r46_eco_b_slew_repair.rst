r46: ECO B's slew failure and the repair of its patch stage
===========================================================

A clean build of 91bdc73 by ``make signoff`` fails ECO B's electrical
check at every corner (design review, E3-7). This run finds the cause in
the patch stage's repair, mends it, adds a limit check to the stage, and
lays out the base of this commit's RTL again. ECO B's route and sign-off
run were not repeated.

The failure
-----------

The sign-off run of ECO B on 91bdc73 read:

.. code-block:: text

   bletilla_gts_eco_b:electrical:slew/func/SS: 56 pins over; worst eco_eco_b_cell_849/A2 0.6897 ns (at most 0.32)
   bletilla_gts_eco_b:electrical:slew/func/TT: 49 pins over; worst eco_eco_b_cell_849/A2 0.6351 ns (at most 0.32)
   bletilla_gts_eco_b:electrical:slew/func/FF: 49 pins over; worst eco_eco_b_cell_849/A2 0.6284 ns (at most 0.32)
   bletilla_gts_eco_b:electrical: 3 more items fail

Cause
-----

On the RTL of 91bdc73 the comparison of ECO B's netlist with the base's
(``make build/bletilla_gts_eco_b/eco.patch``, 20 min) ends:

.. code-block:: text

   ECO_DIFF: 2117 endpoints changed on 2023 existing registers, 11 registers added, 0 removed, 1535 cells in the new cones
   ECO_DIFF: 106 patch points take 1297 new cells, 72 endpoints take copied cones

On the r40 base it took 22 points and 86 cells. The copied cones feed bank
0's ``push_data`` registers, two ``cache_list`` bits and the ``sess_held``
flops, so new cells load base nets far from their drivers. The worst net of
the failure, ``_098740_``, is driven by the AND2x2 ``_155747_`` at about
(46, 135) um and loads three base cells there and 49 new OA211x2 gates at
about (134 to 154, 66 to 73) um. On placement parasitics, on the base's
tree-stage database, its new inputs read 769 ps.

The patch stage held every base instance and net do-not-touch for its
repair. ``repair_design`` stopped at the first held load before which it
would put a buffer, and the stage's ``catch`` printed the stop and went on:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_157628_/A1' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_eco_b_net_26
   ECO: repair_design stopped: RSZ-3006
   [ERROR ODB-0370] Attempt to disconnect term A2 of dont_touch instance _120518_
   ECO: repair_timing stopped: ODB-0370

Every net after that one kept its slew. These lines are from the scratch
run on the tree-stage database (below); the log of 91bdc73's own patch
stage on its routed base was not kept here.

Fix
---

``eco_repair`` (``flow/eco_lib.tcl``) now leaves free every base cell with
an input on a net of the new logic, so that buffers can go before it. Such
a cell goes back to its own size and place after repair. A cell that went
back to its own size can leave the net that it drives over the limit, so
``repair_design`` runs again with those cells held, where it can only
buffer their nets, for up to three more rounds. ``repair_design`` now keeps
the margins of the base stages (20% of the slew limit, 10% of the
capacitance limit). ECO B's patch stage counts slew and capacitance
violations on placement parasitics when it opens the base and after repair,
and fails with the list of violators if there are more (``ECO_LIMITS``).

Trials on the tree-stage database
---------------------------------

Each trial is ECO B's patch stage without its global routes, run by a
scratch copy of ``flow/eco_b.tcl`` on ``build/bletilla_gts/cts.odb`` of
this RTL with one thread; the database differs from the routed base, so
only the counts decide:

.. list-table::
   :header-rows: 1

   * - Repair
     - ``repair_design``
     - Slew violations at placement
   * - all base cells held (the flow of 91bdc73)
     - stopped with RSZ-3006
     - 0 -> 56 (``ECO_LIMITS`` fails, as it should)
   * - base loads of new nets free, no margin
     - 4 nets, 10 buffers; setup repair ran from -154.6 to -22.7 ps
     - 0 -> 25, all within 1 ps of 320 ps
   * - the same with the base stages' margins
     - 38 nets, 83 buffers; 4 base cells back to their own size
     - 0 -> 61, at 380 ps on the nets of those four cells
   * - the same with the rounds of held cells
     - round 2: 4 nets, 13 buffers, no cell resized
     - 0 -> 0, and capacitance 0 -> 0 (``ECO_LIMITS`` passes)

The base
--------

``make build/bletilla_gts/final.gds THREADS=14`` on the RTL of this commit
(the same as 91bdc73) ran from synthesis, in three calls, each later one
going on from the last stage that had finished:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold (ps)
   * - tree
     - -22.8
     - -66.0
     - +0.4
   * - global route
     - -8.3
     - -15.2
     - +4.9
   * - swaps on the route's extraction
     - -18.17 (``exp_valid``)
     - 
     - +3.04
   * - closing stage with its setup round, on the second route's extraction
     - -22.09 (``exp_valid``)
     - 
     - +4.40

The detailed route took 2 h 10 min with 14 threads and peaked at 42.2 GB,
with 0 violations. The swaps left setup unmet, so the ECO stage repaired
the database and routed it again from its guides: 3 h 8 min, 44.4 GB at
its peak, 0 violations. The stage's make process was stopped by a memory
guard while the route ran on, so its stamp was written afterwards, once the
log had ended after ``write_db`` with 0 violations. The closing stage
made 2 hold swaps and the setup round 20 flavour swaps, and the finish
wrote the GDS. Setup stays unmet by 22.09 ps at the output ``exp_valid``
in the flow's own session, which loads SS and FF together; no sign-off
run was made on this layout, so whether sign-off's slack check passes is
not known. This was seen and left as it is.

ECO B on the new base
---------------------

``make build/bletilla_gts_eco_b/eco_placed.done`` ran the mended patch
stage on the closed base (``close.odb``) with four threads in 15 min 22 s,
4.0 GB at its peak:

.. code-block:: text

   ECO: 492 cells added, 106 patch points, 61 register and macro pins reconnected
   ECO: 2101 base cells that load new nets are left free in repair
   [INFO RSZ-0038] Inserted 48 buffers in 21 nets.
   ECO: 1 base cells back to their own size, 0 to their own place
   ECO: repair_design round 2 with 1 more base cells held at their own size
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
   ECO: 0 base cells back to their own size, 0 to their own place
   ECO_LIMITS: slew violations 0 -> 0, capacitance violations 0 -> 0 at placement

Setup repair ended with RSZ-0062 and hold repair with RSZ-0064, each
unable to mend every endpoint; the stage's slack was not read. The
instance count at this stage, ``make check-eco-size-eco_b
ECO_SIZE_STAGE=eco_placed``, fails:

.. code-block:: text

   ECO_SIZE FAIL: 518 instances added or moved, above 300 (34 taken, 30 resized and 11 removed besides)

The patch's own size is the cause: its 106 points take 1,297 new cells
on this RTL, and this run changes nothing there (``signoff/pending``,
``eco_b_size``). The same stage on the tree-stage database (the last
trial above) kept 460 new logic cells and 93 repair buffers.

Not run
-------

ECO B's route, closing stage, GDS and sign-off run on the mended flow, and
so its electrical check, which is judged on the routed extraction where
this run judged placement parasitics; ECO A on this base; the base's
sign-off run.
