r02: timing-driven global placement
===================================

Global placement with the placer's timing-driven mode (one reweighting at 30%
overflow, resizer changes kept virtual) on the 46% floorplan of 276.9 x 173.1
um took 39 minutes, most of it in the placer's own rebuffering. Before any
repair the database read:

.. code-block:: text

   wns_ps -1140.0
   tns_ps -3340542.4
   u_bank -> u_expiry_queue.g_upper    1152   -1140.0  push_busy_reg -> entry_tick_reg
   u_core_reset -> u_bank.u_link_engine  18    -922.7  stage2_reg -> phase_reg
   top -> top                          1583    -906.2  gr_event_reg -> bk_ev_entry_reg

Long nets were still unbuffered, so the slack is not comparable with a
repaired database. We took two decisions from it:

- CI places without the timing-driven mode, which keeps the flow through
  global placement to a few minutes.
- The three groups above are logic depth and fanout, not placement, so they
  are fixed in the RTL (r03).
