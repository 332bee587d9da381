r27: the base with make signoff as one command
===============================================

r26 built the base from a clean checkout, but its ECO stage stopped twice
and the build went on from the routed database after 6053f51. r27 runs the
base part of ``make signoff`` once more, as one command that nothing
restarted, on a clean checkout of 8a23f6b, the commit whose flow r26 ended
with.

The run
-------

A fresh clone of 8a23f6b, with ``build/`` a link to an empty folder, ran::

   env -i PATH=$PATH HOME= FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
       PYTHON_EXE=/opt/eda/bin/python3 \
       make signoff THREADS=14 SIGNOFF_REVS= HANDOFF_REVS=base

``SIGNOFF_REVS=`` leaves out the routes and sign-off runs of the two ECO
revisions, and ``HANDOFF_REVS=base`` builds the base's hand-off views alone.
A first start without ``FLOW_HOME`` stopped at once in synthesis on the
missing variable, before any database was written. The README now names the
variables that the flow reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 88,856 logic cells and 22 macros, as in r26
     - 2 min
   * - floorplan, global and detailed placement
     - as in r26
     - 20 min
   * - clock tree
     - WNS +2.8 ps, hold +1.2 ps, as in r26
     - 5 min
   * - global route
     - no overflow, WNS -9.0 ps, TNS -45.3 ps, hold +5.0 ps, as in r26
     - 15 min
   * - detailed route, 14 threads
     - 0 violations: 41,733, 6,918, 5,268, 111 and 11 after the five
       optimization iterations, then 8, 8 and 0 in the router's last
       passes; peak 38.5 GB
     - 69 min, 64 of them in the router
   * - ECO stage
     - wires of 106,243 nets removed before repair, router counts 42,548 to
       0 as in r26, peak 40.5 GB; no fault
     - 66 min, 57 of them in the route
   * - closing stage, finish and GDS
     - 6 swaps, hold +3.87 ps at FF; the final DEF equals r23's byte for
       byte
     - 9 min

Sign-off
--------

The sign-off run with ``--record`` at ``-j 14`` took 94 min, 28 of them
beside a CI run of b14f3b6 (``.ci/run`` with an empty ``HOME``, which passed
in 28 min 32 s). It ended as in r23 and r26, in SIGNOFF OPEN: 27 checks
passed, and only the goals are open, on their pending rows. ``--record``
wrote ``runs/signoff.csv`` again without a change, so its figures are r23's,
r26's and r27's alike.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3872 s
   PASS  ir           2 of 2 items passed, 2908 s
   PASS  routing      6 of 6 items passed, 5621 s
   OPEN  goals        7 of 16 items passed, 0 s
   SIGNOFF OPEN bletilla_gts (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks and hand-off views
-----------------------------

The recipe then built the base hand-off views and ran the own checks, in
32 min. Every own check passed, and each planted failure was seen:

.. code-block:: text

   CLOCK_TREE: insertion_ps 319.7 skew_ps 37.4      (SS)
   CLOCK_TREE: insertion_ps 217.8 skew_ps 36.1      (FF)
   XSTATE PASS: no control output unknown after reset, pclk from 6.0 9.5 ns
   UTILIZATION PASS: 46.1% at the floorplan against 46 +- 1%, 53.0% with the cells of this database
   SLVT PASS: 5.1% of 108740 instances (5526 SLVT) against at most 32%
   PINS PASS: 596 ports on their edge, layer and stretch
   SCAN PASS: 8 chains shift 256-bit patterns (lengths 2319 2319 2319 2319 2319 2319 2315 178)
   PIN_ORDER base PASS: 596 signal pins of build/handoff/base/bletilla_gts.lef in the committed order
   ECO_SIZE planted failure seen

The command ended with exit status 0 after 5 h 9 min (``/usr/bin/time``),
with 41.5 GB resident at its peak, in the ECO stage's route. The clone's
files were unchanged after it, ``runs/signoff.csv`` included.

What was not run
----------------

- The ECO revisions. ECO B's route, sign-off run and hand-off views are
  those of r24 and r25, and ECO A has none. With them the command would take
  about 10 to 11 h on this machine.
- ``signoff run --release``, since the run is not SIGNOFF PASS.
