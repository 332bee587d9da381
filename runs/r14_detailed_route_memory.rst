r14: detailed route stopped on memory
=====================================

Detailed routing of the r13 database was started three times and stopped
each time in its first iteration, because the router's memory passed 15 GB
and kept rising at 2 to 3 GB a minute. The block's memory budget is 16 GB.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Signal layers
     - Threads
     - Memory at the start of routing
     - Memory when stopped
     - Progress
   * - 1
     - M1 to M7
     - 5
     - 11.4 GB
     - 22.6 GB after about 4 minutes
     - 10% of the first iteration
   * - 2
     - M1 to M7
     - 3
     - 4.0 GB
     - 15.0 GB after about 4 minutes
     - under 10%
   * - 3
     - M2 to M7, routed again globally
     - 5
     - 3.7 GB
     - 15.2 GB after about 4 minutes
     - under 10%

The router's own figure after its data preparation was 3.9 GB with M1 open
and 5.4 GB with M2 to M7. The growth came afterwards, at the same rate with
three or five threads and with or without M1, so neither the thread count nor
the M1 layer explains it. The third attempt was made because M1 holds every
cell pin and rail. The global route on M2 to M7 had no overflow either (46.7%
of M2, 1.5% of M7). Each attempt also reported maze failures at the pins of
the link macros of banks 0 to 2:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_bank\[1\].u_bank.link_rdata\[4\] in worker of routeBox ( 47880 0 ) ( 51870 3990 ).
   Failed to find a path between pin u_bank\[1\].u_bank.u_link.g_256x32.u_macro/rd_out[4] and source aps:
       Completing 10% with 0 violations.

The cause was not found. The notes of the sign-off command on tool traps give
19 GB for a whole flat run of 59,000 cells on this kit, and this block has
105,000 instances before fill, so the router may simply need more than the
budget at this size. The synthesized netlist is 1.8 times the planned 48,000
cells, and bringing it down would shrink this need as well. What remains to
try, in this order:

- route one window around a link macro alone, to see whether the memory
  follows the failing macro pins;
- route the floorplan in which every macro's pins sit on the M4 tracks. In
  this floorplan they did not, and each attempt printed over 1,000 warnings
  such as ``[WARNING DRT-0419] No routing tracks pass through the center of
  Term u_expiry_queue\[0\]...u_macro/wmask_in[9]``;
- look at the M4 pins of ``fakeram7_256x32`` against the M5 straps of the
  macro grid, which pass over them every 2.4 um;
- run the router on a machine with more memory to measure what it needs.

``flow/detail_route.tcl`` keeps the third setting (M2 to M7). No routed
database exists, so the ECO stage has not been run, and the sign-off run of
r15 was made on the global-route database with fill and no signal wires.
