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
