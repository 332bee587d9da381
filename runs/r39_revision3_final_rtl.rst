r39: Revision 3 with the placement timing fixes, placed and routed
==================================================================

This run lays out the RTL of 1c3e09b with ``make
build/bletilla_gts/final.gds THREADS=14``, started from an empty stage set
(synthesis on). Its RTL has the moving-modify rate of r38, the pop claim at
the queue's high mark (R3-21), the kept per-bank copies (R3-14) and the
list engine and walker changes for placement timing (R3-25 to R3-27).
Synthesis gives 106,110 logic cells and the floorplan 50.7%.

Placement
---------

The single-corner report (``flow/report.tcl``, the script of ``make
place``, run on the placed database):

.. code-block:: text

   wns_ps -9.2
   tns_ps -81.6
   cells 118424 slvt_pct 1.4
   start unit -> end unit                      paths  worst_ps
   u_bank -> u_bank.u_link_engine                  9      -9.2
   u_bank.u_link_engine -> u_bank                  1      -2.8
   u_bank.u_link_engine -> u_bank.u_link_engine    7      -1.1

Shift mode meets. The flow's own session, which loads SS and FF together,
ended its repair at -130.5 ps on the output port ``me_fill_ready`` with 5
failing endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (5ae51d7)
     - r38 (815a8fe)
     - r39 (1c3e09b)
   * - Logic cells at synthesis
     - 97,604
     - 101,466
     - 106,110
   * - Utilization at the floorplan
     - 48.6%
     - 49.7%
     - 50.7%
   * - WNS placed, SS
     - -57.3 ps
     - -185.4 ps
     - -9.2 ps
   * - TNS placed, SS
     - -1,307.8 ps
     - -21,608.6 ps
     - -81.6 ps

Clock tree and global route
---------------------------

.. code-block:: text

   worst slack max -80.2      (after the clock tree, flow session)
   worst slack min 3.6
   tns max -261.9
   Total          6146572       1896378           30.85%             0 /  0 /  0
   worst slack max -22.6      (after the global route, flow session)
   worst slack min 4.8
   tns max -61.5

The tree stage inserted 3,214 hold buffers. Its failing endpoints in the
flow session are 5 output ports led by ``me_fill_ready``. The same
database timed with SS alone loaded (``REPORT_STAGE=cts``) has no failing
endpoint and a worst slack of +17.2 ps, so the session's figure comes from
the two corners' clock latencies mixed on the port paths. The global route
has no overflow.

Detailed route
--------------

The detailed route took 1 h 19 min at 14 threads with a peak of 41.8 GB
under jemalloc, and ended with 0 violations (47,100, 7,206, 5,391, 126 and
10 after the optimization iterations, then 0 after the guide tiles
iteration). Nothing else ran beside it.

.. code-block:: text

   [INFO DRT-0267] cpu time = 15:38:32, elapsed time = 01:18:41, memory = 5902.50 (MB), peak = 41836.30 (MB)

Not run
-------

The run was stopped in the ECO stage's first extraction, a minute after
the route, because the session ended. The ECO stage, closing stage, GDS,
sign-off run, clock tree checks, own checks and hand-off views of this RTL
have not run, and the flow goes on from ``route.done``.
