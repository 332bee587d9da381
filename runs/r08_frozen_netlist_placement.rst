r08: placement of the frozen netlist with track-aligned macros
==============================================================

Two changes after r07 called for a new placement:

- The bench run ``collide`` stopped the time queue for good on the r07 RTL: a
  reservation granted in the cycle that its pop was dropped was never
  written. The link engine now withdraws the request one cycle before it
  drops the pop (commit 3ea6942).
- Detailed routing on the r13 database failed to reach pins of the link
  macros (r14). The macro pins are 24 nm squares on a 48 nm grid, and with the
  macros flush with the core edge they lay half an M4 track off in the south
  row and 6 nm off in the north row. Each macro is now moved off its edge by
  up to 47 nm until its pins sit on the tracks.

.. code-block:: text

   logic cells 88,835 (9,126 buffers at synthesis), 96,257 cells placed
   core 278.64 x 174.15 um, utilization at the floorplan 46.0%
      0* | ... | -926.785 | -69122.2 | -1880688.0 | 4044 | u_lock_table.ev_second\[3\]_reg/D
   final | ... |  -35.583 | -64043.1 |     -921.4 |   77 | u_bank\[7\].u_bank.reject_reg/D
   mode func corner slow
   wns_ps -10.9
   tns_ps -21.3
   top -> top   2  -10.9  sess_drain_active_reg/QN, head_req_list[29]_reg/D

The repair log times the flow's SDC, in which the scan controls are free, so
its figures are lower than the ``func`` report's. Placed timing is within the
target with 51 ps to spare, against 0.2 ps in r07. The change of RTL is small
(two flops in each bank), so most of the difference is the spread of the
placer and of the repair on a new start, and it should not be read as a gain
of the fix itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - WNS (ps)
     - -61.8
     - -10.9
   * - TNS (ns)
     - -1.5
     - -0.02
   * - Logic cells
     - 88,747
     - 88,835

The picture ``bletilla_gts_place.png`` is from this run. Not run at this
stage: hold and the fast corner.
