r26: the base from a clean checkout
===================================

Up to r25 the base databases came from r22, which went on from its routed
database after two failed tries of the ECO stage, and whose closing stage
ran in r23 on databases taken over. r26 builds the base from an empty
``build/`` with ``make signoff``, to see that the committed flow gives the
signed-off database on its own.

The run
-------

``make signoff THREADS=14 SIGNOFF_REVS= HANDOFF_REVS=base`` was started with
an empty ``HOME`` on a fresh clone of b528dbb. ``SIGNOFF_REVS=`` leaves out
the two ECO revisions, which would add about 6 h of routes and sign-off
runs, and ``HANDOFF_REVS=base`` builds the base's
hand-off views alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 88,856 logic cells, as in r21
     - 2 min
   * - floorplan, global and detailed placement
     - 46.1% utilization in the frozen outline
     - 23 min
   * - clock tree
     - WNS +2.8 ps, hold +1.2 ps, as in r21
     - 5 min
   * - global route
     - no overflow, WNS -9.0 ps, TNS -45.3 ps, hold +5.0 ps, as in r21
     - 15 min
   * - detailed route, 14 threads
     - 0 violations after four iterations, peak 38.4 GB, as in r22
     - 64 min
   * - ECO stage, first and second try
     - segmentation fault in ``dbWire_destroy``, in the loop that removes
       every signal wire after repair
     - 10 min each
   * - ECO stage at 6053f51
     - repair as in r22 (122 slew buffers, 71 cells resized, 1,692 hold
       buffers), wires of 106,243 nets removed, the router's violation
       counts of r22 in every iteration (42,548 to 0), peak 40.5 GB
     - 69 min, 59 of them in the route
   * - closing stage, finish and GDS
     - 6 swaps, hold +3.87 ps at FF, final DEF equal to r23's byte for byte
     - 10 min

ECO stage fault
---------------

Both tries stopped at the same point, after legalization:

.. code-block:: text

   Signal 11 received
    2# odb::dbWireShapeItr::next(odb::dbShape&)
    3# odb::dbWire::getBBox()
    4# odb::dbWire::destroy(odb::dbWire*)

A copy of the stage that printed each net before its wire went stopped at
``_067103_`` (a two-pin net, the 67,096th wire). On the routed database
before repair that wire is removed without fault, so the repair leaves a
wire behind that the removal cannot walk. We did not find which repair step
does it. The wires are not needed by the repair, which reads the extracted
SPEF, so 6053f51 removes them once the incremental global route has started
and before the first repair command. The repair then gave the same figures
and the router the same counts as r22, and the final database is the one
that r23 signed off. The clone was moved to 6053f51 and the build went on
from its routed database with ``make gds THREADS=14``. The later steps of
the ``make signoff`` recipe (the sign-off run with ``--record`` at ``-j 14``,
the hand-off views and the own checks) then ran as the same commands from a
script.

Sign-off
--------

The sign-off run took 85 min at ``-j 14`` with a peak of 14.9 GB and
ended as in r23, in SIGNOFF OPEN: 27 checks passed, and only the goals are
open, on their pending rows. The 37 figures that ``--record`` wrote to
``runs/signoff.csv`` equal r23's, so the file is unchanged.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3670 s
   PASS  ir           2 of 2 items passed, 5062 s
   OPEN  goals        7 of 16 items passed, 0 s
   SIGNOFF OPEN bletilla_gts (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks and hand-off views
-----------------------------

On the r26 final database the base hand-off views were built (each model
in a session of its own, 1.5 to 2 min and under 3 GB each), and every own
check passed with its planted failure seen: clock tree at SS and FF, the
four-state check with ``pclk`` from 6.0 and 9.5 ns, utilization 46.1% and
53.0%, SLVT 5.1% of 108,740 instances, 596 pins, scan shift on eight chains
(lengths 2,315 to 2,319 and 178), the pin order of the base hand-off LEF and
the instance count's planted oversize. These ran beside the sign-off run at
2 threads.

What was not run
----------------

- The ECO revisions. Their routes, sign-off runs and hand-off views are
  those of r24 and r25 for ECO B, and ECO A has none.
- ``make signoff`` as one uninterrupted command. The base part needed one
  restart from the routed database after the ECO stage's fix.
