r07: placed timing within the target
====================================

The fixes listed in r06 went in: the scan-control false paths between the two
clocks, the lanes' lock lookups from registered hit vectors, and timing
repair on the worst tenth of the failing endpoints. The flow is otherwise as
in r06 (LVT mapping, synthesis buffers removed, no timing-driven placement).

.. code-block:: text

   logic cells 88,747 (9,089 buffers at synthesis), 96,035 cells placed
   core 278.64 x 174.15 um, utilization at the floorplan 46.0%
   [INFO RSZ-0099] Repairing 346 out of 3463 (10.00%) violating endpoints...
      0* | ... | -419.891 | -115203.3 | -437516.9 | 3463 | u_lock_table.ev_hit\[32\]_reg/D
   final | ... |  -61.188 |  -69268.3 |   -1619.7 |   51 | u_lock_table.ev_hit\[21\]_reg/D
   mode func corner slow
   wns_ps -61.8
   tns_ps -1502.6
   top -> u_lock_table   25  -61.8  ch_head[8]_reg/QN, u_lock_table.ev_hit[21]_reg/D
   top -> top            23  -36.5  sess_drain_active_reg/QN, head_req_list[73]_reg/D
   mode shift corner slow
   wns_ps 0.0

With the bogus paths gone, ``repair_timing`` started from -420 ps in the flow's
SDC (the lanes' hit registers) and ended at -61 ps with 51 failing endpoints.
The worst path now runs from a channel head through the lane arbiter's rank
and the one-cycle-ahead entry compare into a lane hit register. The lane
grant, the ingress clock gates and the walker slot, which led r05 and r06, no
longer fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - r06
     - r07
   * - WNS (ps)
     - -704
     - -507
     - -631
     - -62
   * - TNS (ns)
     - -249
     - -69
     - -61
     - -1.5
   * - Failing groups
     - 8
     - 20
     - 17
     - 5

The target of -62 ps at placement is met by 0.2 ps, which is no margin. The
picture ``bletilla_gts_place.png`` is from this run: the wheel (orange) sits
in the west half between the macro rows, the lock table (red), queues (green)
and ingress units (purple) in the east, near the matching-engine pins.

Not run: the timing-driven placement, hold repair and the fast corner at this
stage. The RTL of this run is the frozen RTL.
