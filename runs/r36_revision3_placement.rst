r36: Revision 3 placed, and the walker's cost a slot
====================================================

Revision 3 mends the faults that the routed revision 2 showed on legal input
(design review, *Revision 3*). This run places it in the fixed outline to
judge its timing before any route. Each placement was ``make place
THREADS=4`` from an empty build folder of a clean tree at the commit named.

Walker cost
-----------

The bench was copied outside the repository with one extra task, which arms
one order in each of 300 consecutive level 0 slots and then runs the count at
one tick a cycle, with the reference model's lateness trace on. The RTL was
that of 1588e69 (revision 2), and the task was run again on revision 3. The
arms were placed before the count started,
spread over the eight banks.

.. list-table::
   :header-rows: 1

   * - ``SLOT_SHIFT``
     - Cycles a slot
     - Cycles from start to expiry, orders 1, 51, 101, 151, 201
   * - 4
     - 16
     - 21, 168, 318, 468, 618
   * - 5
     - 32
     - 21, 21, 21, 21, 21

At 16 cycles a slot each expiry leaves 3 cycles later than the one before,
so the walker spends about 19 cycles on a slot that holds an order. At 32
cycles a slot it keeps up. With the orders armed while the count runs, six
slots ahead of it, the expiries kept 18 cycles at ``SLOT_SHIFT`` 4 as well,
so the cost shows only when every slot is occupied ahead of the walker. The
specification now gives 32 cycles as the minimum slot length and 19 cycles
for term S. The same task on the bench and RTL of 1cde50b (revision 3) gave
21, 171, 321, 471 and 621 cycles for orders 1 to 201 at ``SLOT_SHIFT`` 4 and
21 cycles throughout at 5, the same cost.

Placement
---------

The first placement, of the wrap and reset fixes alone (f58f9c0 with the
task close of the merge), read -160.8 ps at SS:

.. code-block:: text

   start unit -> end unit                      paths  worst_ps
   u_bank.u_link_engine -> u_bank.u_link_engine  187    -160.8
   u_bank.u_link_engine -> u_bank                  4    -128.1
   top -> u_lock_table                            77    -122.2
   top -> top                                     55    -116.8

Its worst path started at ``u_bank[0].u_bank.u_link_engine.sess_epoch_reg``
and ended at a head cache register of bank 5, 530 ps of it in buffers.
Synthesis had merged the eight banks' copies of the session epoch into one
flop, and the thirteen local reset stages into one flop as well. The new
gate of ``exp_valid`` hung on that reset net and reached the port at 607.4
ps of its 620 ps budget with an ideal clock, which the tree's latency would
have broken. The readies and ``exp_valid`` now take reset stages of their
own beside their ports, each from a different source so that synthesis
keeps them apart (design review, R3-6 and R3-14).

The placement of 5ae51d7, all of revision 3 but ECO B's patch, reads:

.. code-block:: text

   wns_ps -57.3
   tns_ps -1307.8
   start unit -> end unit                      paths  worst_ps
   top -> u_lock_table                             1     -57.3
   u_bank.u_link_engine -> u_bank.u_link_engine   33     -56.2
   u_expiry_queue -> top                          16     -50.1
   u_bank.u_link_engine -> u_bank                  1     -38.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 (r35)
     - Revision 3 (r36)
   * - Logic cells at synthesis
     - 98,172
     - 97,604
   * - Utilization at the floorplan
     - 48.7%
     - 48.6%
   * - WNS placed, SS
     - -49.0 ps
     - -57.3 ps
   * - TNS placed, SS
     - -907.9 ps
     - -1,307.8 ps

The placement is inside the aim of 5% of the period (-62.5 ps), and the
shift mode meets. The worst link engine path still starts at bank 0's copy
of the walker state and ends in bank 2, because the banks' copies stay
merged. The tree, routes and sign-off of revision 3 were not run.
