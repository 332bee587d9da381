r44: Revision 3 rebuilt on a new machine, ECO A's count without a new increment
===============================================================================

The build folder of the earlier runs was lost with its machine, so this run
builds the base again from the committed files, from synthesis to GDS, with
``make build/bletilla_gts/final.gds THREADS=14`` on afc13fa. The flow, RTL
and constraints of that commit equal those of r39 and r40. ECO A's patch
stage then runs on the rebuilt ``close.odb`` in two new forms of the
transmit block.

Base from synthesis to the closing stage
----------------------------------------

Every figure that r39 and r40 recorded came out the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - r39 and r40
     - r44
   * - synthesis
     - 106,110 logic cells, 22 macros
     - the same
   * - clock tree, flow session
     - WNS -80.2 ps, hold +3.6 ps
     - the same
   * - global route, flow session
     - no overflow, WNS -22.6 ps, hold +4.8 ps
     - the same
   * - detailed route, 14 threads
     - 47,100, 7,206, 5,391, 126, 10, then 0 violations; 1 h 19 min, 41.8 GB
     - the same counts; 1 h 9 min, 41.9 GB
   * - ECO stage swaps
     - 58 swaps, setup -23.64 ps at ``me_fill_ready``, hold 1.44 ps
     - the same
   * - ECO stage repair
     - 99 buffers for the slew misses, 1,586 hold buffers at 916 endpoints
     - the same
   * - second route
     - 47,328, 7,552, 5,137, 95, 7, 7, then 0 violations; 44.1 GB
     - the same counts; 44.1 GB resident at the run's peak
   * - closing stage
     - 3 swaps, setup -30.31 ps at ``me_fill_ready`` (SS and FF loaded),
       hold +3.12 ps
     - the same

ECO A
-----

Two forms of the transmit block were tried against the form in
``eco/eco_a.patch``, whose patch stage missed setup by 39.2 ps at
``stat_expired[31]_reg/D`` through the count's copied increment (r43). Both
keep the base increment of the count: with no drop the count steps by one
at a load, and in the cycle after a drop it steps back to the dropped
message's number in ``exp_data``, or stays where a new message is loaded.
That number is always one below the count then, because a drop comes only
with a load. The first form also loads ``exp_valid`` from a flop of the
confirm with the drop masked, the second keeps the flop of the load and
the drop. The patched bench passed the twelve runs with each form. The
comparison ran with the stated ``fill_wins`` and the fixed hash seed, and
the patch stage with ``flow/eco_a.tcl`` at 4 threads on the rebuilt
``close.odb``, the two side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - in the tree (r43)
     - ``exp_valid`` from a flop
     - flop of the load kept
   * - endpoints not explained
     - 0
     - 1 (``tx_valid_reg/D``)
     - 0
   * - patch points, their new cells
     - 230, 2,317
     - 139, 3,058
     - 140, 2,681
   * - worst setup slack at SS, global routes
     - -39.2 ps
     - -104.1 ps (TNS -964.4 ps)
     - -107.0 ps (TNS -532.4 ps)
   * - patch stage
     - 25 min, 5.1 GB
     - 24 min, 5.1 GB
     - 26 min, 5.1 GB

Fewer points took more cells, and setup got worse, so the form in the
tree stays. The worst paths of the two new forms were not read, and their
size at ``eco_placed`` was not counted.

Not run
-------

- The base's finish and GDS ran to the end (4 h 40 min for the whole
  command, 45.2 GB resident at its peak), but the final DEF was not
  compared with r40's, whose database is lost. The equal figures above are
  the evidence that the layout is the same.
- The sign-off runs of the base and of ECO B, and ECO B's build on the
  rebuilt base. Their runs r41 and r43 stand.
- ECO A's route, closing stage, sign-off run, scan check and hand-off views.
