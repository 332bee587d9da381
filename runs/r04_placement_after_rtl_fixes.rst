r04: placement after the first RTL timing fixes
===============================================

The RTL changes of r03 (grant kept off the crossbar payload, fixed entries
per lane, registered token return, local reset registers, local time count,
registered queue and bitmap writes) and ``LOCK_DEPTH`` 24 were synthesized
and placed without the timing-driven mode, with ``repair_design`` and ten
passes of ``repair_timing`` on the worst path:

.. code-block:: text

   logic cells 87,611 (8,851 buffers), area 11,865 um2, macros 9,661 um2
   core 277.8 x 173.6 um, utilization at the floorplan 46.0%
   mode func corner slow
   wns_ps -704.0
   tns_ps -249186.7
   cells 100514 slvt_pct 1.3
   top -> top               595  -704.0  head_req_list[28]_reg/QN, head_req_list[60]_reg/D
   top -> u_bank.u_link_engine  255  -585.4  head_req_list[29]_reg/QN, ...u_link_engine.phase[0]_reg/D
   u_bank.u_state_pipe -> u_bank.u_state  24  -300.0  pop_new[29]_reg/QN, ...u_state...wd_in[54]
   top -> u_lock_table      124  -249.8  gr_event[70]_reg/QN, u_lock_table.ev_credit[10]_reg/D
   mode shift corner slow
   wns_ps 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - WNS (ps)
     - -830
     - -704
   * - TNS (ns)
     - -1,534
     - -249
   * - lock grant group (ps)
     - -830
     - -250
   * - bank to queue push (ps)
     - -402
     - -149 (reservation index)
   * - ingress clock-gate enables (ps)
     - -520
     - -115

The TNS fell by a factor of six and the lock grant is no longer the worst
group. The worst group now is the head-table request of the banks: a bank's
request register drives the wheel's arbitration, whose grant comes back in
the same cycle to choose the bank's next request. The picture shows why it is
long. The wheel's logic (orange) was placed in the west half, while the banks
(blue) run along both macro rows over the whole width, so the round trip from
an east bank crosses most of the die twice. The lock table (red) and the
queues (green) went east, next to the matching-engine ports, instead of the
middle of the band.

Fixes for the next run, not made yet:

- register the head-table grant in the wheel and give the list engine one
  more cycle per head access, or split the arbitration so that each parity
  group's arbiter sits beside its head tables;
- region constraints that keep the wheel's bitmaps and arbiters near the head
  tables and the lock table at the middle of the band, as the floorplan plan
  places them.

The target of -62 ps at placement is not met. Not run: the timing-driven
placement on this netlist, hold repair and the fast corner.
