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
  that period lies after the time count's, with no placement of the word
  waiting in the bank's link queue.

In the second case the walker's slot never passes the count, so the order
was placed against a walker slot of an earlier period, its node is on a
level 1 or level 2 list, and the cascade of that list places it from the new
word before the period starts. The flag is registered in the read cycle from
the bank's own copy of the count. The walker enters the period only after
that copy shows it, and a cascade pop or a placement against the new walker
period starts cycles later. The link engine compares the event's word with
its queue entries and the popped node's insertion, because a queued
placement would insert the node by its old slot, which may be a level 0 slot
once the walker has reached the period.

Three forms of the period compare were synthesized, and the first two
placed:

.. list-table::
   :header-rows: 1

   * - Form
     - Logic cells at synthesis
     - Worst setup at SS after placement
   * - before the fix
     - 106,773
     -
   * - tick against the count by a masked 48-bit subtraction, mask in a
       register in each bank
     - 109,976
     - not placed
   * - event's placement slot against the walker's period (the slot width
       also taken into a register in each bank)
     - 108,583 (108,621)
     - -47.0 ps, then -121.0 ps, at ``period_ahead_reg``
   * - tick against the count, both masked to the period, by a magnitude
       compare
     - 108,635
     - this layout

The second form put the placement slot's shifter on the path. From the
configuration register the slot width crossed the die through about 630 ps
of buffers, and from a register beside each bank the shifter's selects,
each loading about 300 pins, still took about 620 ps through chains of
``load_slew`` buffers:

.. code-block:: text

   Startpoint: u_bank[0].u_bank.u_state_pipe.bank_shift[1]_reg
   Endpoint: u_bank[0].u_bank.u_state_pipe.period_ahead_reg
     4   28.7  101.4   88.9   88.9 ^ u_bank[0].u_bank.u_state_pipe.bank_shift[1]_reg/QN (SDFHx4_ASAP7_75t_L)
    33   29.2   32.9   45.5  134.3 ^ wire8056/Y (BUFx16f_ASAP7_75t_SL)
    ...
    42   37.0   44.2   81.6  706.1 v wire6396/Y (BUFx16f_ASAP7_75t_R)
    ...
                             -121.0   slack (VIOLATED)

The third form needs neither the shifter nor the walker's copy: the mask
from bit ``SLOT_SHIFT`` + 8 up is the slot mask moved by eight bits, and
both ticks are in registers beside the bank. The layout below is of that
RTL, with 51.4% utilization at the floorplan.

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
(0.496 and 1.131 a cycle); the model checks every expiry against the
lateness bound.

Seeds
-----

The rates, workload and cascade runs ran with ``+seed=1`` to ``+seed=253``
on this RTL, where time allowed; r45 ran seeds 1 to 1,024 on the RTL before
the fix. Every run passed:

.. list-table::
   :header-rows: 1

   * - Stimulus
     - r45, seeds 1 to 1,024
     - This RTL, seeds 1 to 253
   * - moves to a later and an earlier slot
     - 1.004 and 1.039 at the least
     - 1.005 (seed 115) and 1.039 (seed 147) at the least
   * - keeping modifies, ``keep_slots`` and ``keep_lists``
     - 2.000 (no ``keep_lists``)
     - 2.000 on every seed
   * - random arms behind spread ones
     - 1.400 to 1.609
     - 1.403 (seed 123) to 1.608
   * - spread arms, mix
     - 1.593, 1.971
     - 1.593, 1.971
   * - level 1 and level 2 cascade, cycles
     - 2,452 to 2,476 and 2,880 to 2,900
     - 2,454 to 2,474 and 2,880 to 2,900
   * - workload events, ``SLOT_SHIFT`` 10 and 6, at the least
     - 1.324 and 1.317
     - 1.324 (seed 60) and 1.321 (seed 251)
   * - workload expiries, ``SLOT_SHIFT`` 10 and 6, at the least
     - 0.274 and 0.261
     - 0.276 and 0.261 (seed 73)

Keep probe
----------

A copy of the RTL that keeps a time order in its period whatever its
position (``period_ahead`` taken from ``word_queued`` alone) still
passes ``rates``, ``workload`` and ``keep_lists``. We did not trace
whether its wrongly kept nodes are placed again by a later pop or leave
within the lateness bound's terms; the bench does not see this fault, and a
probe
(``tb/probe/gts_keep_probe.sv``, ``make -f tb/depth.mk bench-probe-keep``,
part of ``make ci``) now reads the node's link word at every modify kept
without a placement:

.. list-table::
   :header-rows: 1

   * - Run
     - This RTL
     - Copy without the period compare
   * - ``rates``
     - BENCH PASS, 4,436 period keeps and 4,096 session keeps, 0 errors
     - BENCH PASS, 4,568 errors, the first at cycle 1,934
   * - ``keep_lists`` alone
     - BENCH PASS
     - BENCH PASS, 1,496 errors
   * - ``race``
     - BENCH PASS, 114 period keeps, 0 errors
     - BENCH PASS, 0 errors
   * - ``workload``, ``session``
     - BENCH PASS, no keep of either kind
     - ``workload`` as this RTL

Layout
------

``make build/bletilla_gts/final.gds`` ran from synthesis on each form of the
compare. The placement stage's repair ends as follows (flow session, SS):

.. list-table::
   :header-rows: 1

   * - RTL, settings
     - After placement
     - After the tree
   * - first form, ``THREADS=12``
     - -155.9 ps at ``u_lock_table.ev_hit[0]_reg/D``
     - stopped
   * - second form, ``THREADS=12``
     - -47.0 ps at ``period_ahead_reg/D``, then -116.6 ps with the width
       register
     - stopped
   * - this RTL, ``THREADS=12`` and ``THREADS=14``
     - -225.9 ps at ``gr_event[114]_reg/D``, 902 endpoints, the same at
       both thread counts
     - -197.2 ps (12 threads), stopped at global route
   * - this RTL, trial with ``repair_design -buffer_gain 4.0``
     - -145.6 ps at ``me_trig_ready``, 6 endpoints, buffers +15.9% of
       the area against +7.3%
     - -126.0 ps at ``me_trig_ready``, 709 endpoints
   * - this RTL, ``THREADS=14 PLACE_TIMING_DRIVEN=1``
     - -163.7 ps at ``me_trig_ready``, 151 endpoints; func mode -30.4 ps,
       TNS -277.6 ps, 22 endpoints
     - -96.7 ps at ``me_fill_ready``, 865 endpoints; func mode -61.0 ps,
       TNS -1,646 ps, 65 endpoints

The worst paths of this RTL after the wirelength-driven placement run from
the granted event registers through the lock table's select nets, each of
which loads 60 to 120 pins spread far enough that the slew repair strings
them on chains of up to eleven ``load_slew`` buffers:

.. code-block:: text

   Startpoint: gr_event[0]_reg
   Endpoint: gr_event[114]_reg
     2    2.7   38.1   27.3 1078.6 ^ _143145_/Y (NAND2x1_ASAP7_75t_SL)
     6    7.3   27.6   34.0 1112.6 ^ load_slew861/Y (BUFx4f_ASAP7_75t_L)
    ...
     5    6.9   23.1   26.4 1361.4 ^ load_slew842/Y (BUFx4f_ASAP7_75t_SL)
                             -224.6   slack (VIOLATED)

The same chains carried the worst paths of the first form (``ev_hit``) and
of r45 (``lane1_before_lane0``). Global placement is deterministic here:
12 and 14 threads gave the same result. The RTL of r46, which differs only
in the bank, met -22.8 ps after the tree, so which of these nets binds
depends on where the placer happens to put the lock table's loads. Timing
driven global placement, which reweights the nets of the worst paths, was
therefore run next, and it is now the default (``PLACE_TIMING_DRIVEN ?= 1``
in the Makefile; the comment in ``flow/global_place.tcl`` still calls it
off by default, and is left as it is because the file's content is in the
stage's key).

Timing driven, the func mode (``make build/bletilla_gts/reports/place_func.txt``)
reads after placement:

.. code-block:: text

   wns_ps -30.4
   tns_ps -277.6
   top -> u_lock_table          10  -30.4  gr_event[9]_reg/QN, u_lock_table.ev_hit[1]_reg/D
   top -> u_bank.u_link_engine  10  -11.8  cfg_slot_shift[0]_reg/QN, u_bank[0].u_bank.u_link_engine.op_queue[126]_reg/D
   u_bank -> u_bank.u_link_engine 1  -6.5  u_bank[0].u_bank.slot_keep[20]_reg/QN, ...
   top -> top                    1   -2.7  ch_head[251]_reg/QN, gr_event[114]_reg/D

against -224.6 ps and -9,891.5 ps of TNS for the wirelength-driven placement
of the same RTL. The flow session's worst, -163.7 ps at ``me_trig_ready``,
is the path from the ``test_mode`` input through the reset gating of the
ready, which the flow constraints leave free so that shift paths get hold
repair; the func and shift modes hold ``test_mode`` by case analysis.

After the tree the flow session reads -96.7 ps at ``me_fill_ready``, again
a path from ``test_mode``, and the func mode (``flow/report.tcl`` with
``REPORT_STAGE=cts``) reads:

.. code-block:: text

   wns_ps -61.0
   tns_ps -1646.2
   top -> u_lock_table           42  -61.0  gr_event[9]_reg/QN, u_lock_table.ev_hit[1]_reg/D
   top -> u_bank.u_link_engine   11  -39.5  cfg_slot_shift[0]_reg/QN, u_bank[0].u_bank.u_link_engine.op_queue[126]_reg/D
   u_bank -> u_bank.u_link_engine 2  -34.3  u_bank[0].u_bank.slot_keep[20]_reg/QN, ...
   top -> top                     5  -28.8  ch_head[250]_reg/QN, gr_event[114]_reg/D

The tree stage's setup repair (``-repair_tns 0``) works on the worst
endpoint of each pass, which in the flow session is such a ``test_mode``
path that no repair can mend, and it resized 153 cells. The func mode
therefore lost 30.6 ps from placement to the tree, where r39 gained. This
was seen and not changed: the flow constraints are in every stage's key, so
a change there starts the layout again from the floorplan.

Not run
-------

- The global route stage of this layout was running when this record was
  written: its first global route has no overflow (M2 54.0%, M3 47.0%
  usage, 1,394,245 um), and its repair had not ended. The detailed route, the ECO and closing stages, the GDS
  and the sign-off run of this RTL were not started. ``make
  build/bletilla_gts/final.gds THREADS=14`` goes on from the last stage
  that finished, if the build folder is kept.
- Seeds 254 to 1,024 of the rates, workload and cascade runs on this RTL.
