r05: placement with the registered head-table grant
===================================================

The wheel now registers its head-table grant and its read data, so a bank sees
the grant one cycle after its request and the data one cycle later. Nothing
else changed from r04 (same flow, RVT and LVT mapping, no timing-driven
placement, ten passes of ``repair_timing``).

.. code-block:: text

   logic cells 87,841 (8,998 buffers)
   mode func corner slow
   wns_ps -507.4
   tns_ps -69088.7
   u_bank.u_link_engine -> top   11  -507.4  ...u_link_engine.walker_slot[0]_reg/QN, head_req_list[60]_reg/D
   top -> top                   254  -411.9  rsv_idx[9]_reg/QN, head_req_list[71]_reg/D
   u_bank -> u_bank.u_state      21  -303.5  u_bank[0].u_bank.local_tick[2]_reg/QN, ...u_macro/wd_in[50]
   top -> u_lock_table          123  -224.8  gr_event[69]_reg/QN, u_lock_table.ev_first[18]_reg/D

The head-table group is gone, and the TNS fell from -249 ns to -69 ns. The
worst path now starts at the walker slot. Its first 900 ps are a chain of
seven BUFx2 cells with ten loads each, which ABC built for the slot's fanout
(the 256-way bit select of every bank's bitmap and the target compare of every
bank). The second group is the reservation grant of the expiry queues, used
combinationally by the banks' pop sequencers. The third is the 48-bit due
compare of the pop decision in front of the state macro's write data.

Fixes for r06: the synthesis buffers are removed after the outline is set and
``repair_design`` buffers from the placement; logic and flops are mapped in
LVT; the due compare is split in halves behind the macro output; the banks use
the reservation grant only once it is registered; the session heads are
written from the bitmap write register.

The bench passed 16 of 16 items on this RTL with the fixes for r06 in, and the
pop and cascade figures fell with the extra cycle per head access
(``bench_rate_expire_bank`` 0.20 to 0.14, level 1 cascade 2,411 to 3,278
cycles). Not run: the timing-driven placement, hold and the fast corner.
