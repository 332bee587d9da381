r38: Revision 3 with the moving-modify rate, placed
===================================================

The list engine changes for the moving-modify rate (design review, R3-18),
R3V-3 and R3V-4 came after r37's layout. This run places that RTL in the
fixed outline to judge it before a route. It was ``make place THREADS=10``
from an empty build folder of a clean tree at 815a8fe.

.. code-block:: text

   wns_ps -185.4
   tns_ps -21608.6
   cells 114112 slvt_pct 1.9
   start unit -> end unit                      paths  worst_ps
   u_bank.u_link -> u_bank.u_link_engine         163    -185.4
   u_bank.u_link_engine -> u_bank.u_link_engine  140    -162.4
   u_bank.u_link_engine -> u_wheel                 4    -129.3
   u_bank.u_link_engine -> top                    38    -110.5
   top -> u_lock_table                            46    -102.0
   top -> top                                     36     -73.7

The worst path leaves bank 5's link macro at 239.8 ps, passes the compare
of the read word in seven gates, and ends at ``node_link`` through a select
that fans out to about 70 loads behind a chain of ten buffers (250 ps). The
second group starts at bank 0's ``sess_active`` register, which synthesis
has merged with the other banks' copies, so it reaches bank 4 across the
die. Bank 0's copy of the walker slot still drives ``u_wheel`` (R3-14).

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (5ae51d7)
     - r38 (815a8fe)
   * - Logic cells at synthesis
     - 97,604
     - 101,466
   * - Utilization at the floorplan
     - 48.6%
     - 49.7%
   * - WNS placed, SS
     - -57.3 ps
     - -185.4 ps
   * - TNS placed, SS
     - -1,307.8 ps
     - -21,608.6 ps

The placement misses the aim of 5% of the period (-62.5 ps) by 123 ps, so
this RTL was not taken to the clock tree. The shift mode meets. The clock
tree, routes and sign-off were not run.
