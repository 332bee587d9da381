r03: first detailed placement
=============================

Plain global placement, port buffers, ``repair_design`` and detailed
placement, without ``repair_timing``:

.. code-block:: text

   mode func corner slow
   wns_ps -830.3
   tns_ps -1534397.6
   cells 98317 slvt_pct 0.5
   top -> top               1370  -830.3  gr_event[69]_reg/QN, bk_ev_entry[91]_reg/D
   top -> u_lock_table       500  -669.3  gr_event[69]_reg/QN, u_lock_table.list_credit[21]_reg/D
   top -> u_ingress_prs1       2  -519.6  gr_event[69]_reg/QN, u_ingress_prs1.skid_valid_reg/D
   top -> u_bank.u_state      64  -513.3  now_tick[4]_reg/QN, u_bank[6]...u_macro/wd_in[50]
   u_bank -> top             468  -508.0  head_req_valid_reg/QN, head_req_list[57]_reg/D
   top -> u_shaper            16  -408.8  cm[69]_reg/QN, u_shaper.bucket[1]_reg/D
   u_bank -> u_expiry_queue   64  -401.7  push_busy_reg/QN, live[3]_reg/D

The worst group is the one-cycle lock grant: from the lane registers through
the handle compare against every entry, arrival order, credits and entry
allocation into the crossbar's bank registers, about 22 logic levels. The
grant also reaches the lane refill, the ingress skid registers and their
clock-gate enables. The other groups are fanout across the die (the time
count into every bank, the synchronized reset) and the eight-way push into the
expiry queues.

Fixes that followed, in the RTL:

- crossbar payload registers load every cycle, only valid bits use the grant;
  credit and allocation state precomputed in flops;
- the push into an expiry queue is registered before the entry write;
- a local copy of the time count and of the reset in each unit.

Not run: ``repair_timing``, hold repair and the fast corner.
