r47: modifies that keep their list, and the base laid out on that RTL
=====================================================================

A modify that keeps its order on its list returned its list credit in the
write cycle only for a time order kept in its level 0 slot (R3-30). Every
other keeping modify still waited for its bank's list engine to check the
node, and the engines wait out the walker's hold at each slot change, so
with the time count running every bank's four credits were taken there and
both lanes stopped (design review, R3-34).

Fix
---

The state pipeline now also keeps, without a placement:

- a session order modified to a session order of its epoch;
- a time order modified to another slot of its period (level 1 slot) while
  that period lies after the walker's, with no placement of the word
  waiting in the bank's link queue.

In the second case the order was placed against a walker slot of an earlier
period, so its node is on a level 1 or level 2 list, and the cascade of that
list places it from the new word before the period starts. The flag is
registered in the read cycle from the link engine's copy of the walker's
slot, and a cascade pop of the period reaches the state macro several cycles
after the walker has entered it. The link engine compares the event's word
with its queue entries and the popped node's insertion, because a queued
placement would insert the node by its old slot, which may be a level 0 slot
once the walker has reached the period.

A first form compared the tick with the time count, masked to the period,
by a 48-bit subtraction and kept the mask in a register in each bank. It
added 3,203 logic cells at synthesis (109,976). Comparing the event's slot,
which the placement request already shifts, with the walker's period costs
1,810 (108,583 against 106,773 before the fix). Placed, that compare
missed setup at SS by 47.0 ps, behind about 630 ps of buffers that carry
the configuration register's slot width across the die to every bank's
shifter:

.. code-block:: text

   Startpoint: cfg_slot_shift[2]_reg
   Endpoint: u_bank[0].u_bank.u_state_pipe.period_ahead_reg
     0.0    0.0    0.0 ^ cfg_slot_shift[2]_reg/CLK (SDFHx4_ASAP7_75t_SL)
    ...
    21   16.0   26.2   72.2  406.2 v load_slew9380/Y (BUFx12f_ASAP7_75t_R)
    ...
     1    7.9   30.1   37.8  726.4 ^ wire6456/Y (BUFx4f_ASAP7_75t_L)
    ...
                             -47.0   slack (VIOLATED)

Each bank now takes the width into a register of its own beside the mask,
which already followed the configuration one cycle late, and shifts the
placement slot by that copy. That RTL has 108,621 logic cells and 51.3%
utilization at the floorplan, and it is the one laid out below.

Bench
-----

``keep_lists`` is new and folded into ``rates``. With ``SLOT_SHIFT`` 10,
the count one tick a cycle and the credits returned 1 to 3 cycles after each
message, 2,048 orders are armed on the next period's slots 1 to 64, and two
batches of 2,048 modifies follow on both parser channels, once with session
orders kept as session orders (form A) and once with time orders moved to
other level 0 slots of their period (form B):

.. list-table::
   :header-rows: 1

   * - Batch
     - RTL before the fix
     - This RTL
   * - form A, batches 1 and 2
     - 1.992 and 1.992 a cycle
     - 2.000 and 2.000
   * - form B, batches 1 and 2
     - 1.992 and 1.992 a cycle
     - 2.000 and 2.000
   * - verdict
     - BENCH FAIL
     - BENCH PASS

``keep_lists`` reads 2.000 in all four batches on seeds 1 to 64, which draw
its credit returns. The twelve runs of ``design.json`` pass on this RTL.
``keep_slots`` still reads 2.000 in both levels and ``move_later`` 1.048.

``keep_lists`` then runs form B once more from 1,400 ticks before the
period's start, so that its modifies meet the walker's entry into the
period and the cascade of its level 1 list. That part has no rate check
(0.505 and 1.048 a cycle); the model checks every expiry against the
lateness bound.

Keep probe
----------

A copy of the RTL that keeps a time order in its period whatever the
walker's position (``period_ahead`` taken from ``word_queued`` alone) still
passes ``rates``, ``workload`` and ``keep_lists``: the wrongly kept nodes
are placed again by a later pop, or leave within the lateness bound's terms.
The bench therefore cannot see this fault, and a probe
(``tb/probe/gts_keep_probe.sv``, ``make -f tb/depth.mk bench-probe-keep``,
part of ``make ci``) now reads the node's link word at every modify kept
without a placement:

.. list-table::
   :header-rows: 1

   * - Run
     - This RTL
     - Copy without the walker compare
   * - ``rates``
     - BENCH PASS, 4,452 period keeps and 4,096 session keeps, 0 errors
     - 4,568 errors, the first at cycle 1,934 (a node on level 0 list 0x45)
   * - ``race``
     - BENCH PASS, 114 period keeps, 0 errors
     -
   * - ``workload``, ``session``
     - BENCH PASS, no keep of either kind
     -
