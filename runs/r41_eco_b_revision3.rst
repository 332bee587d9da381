r41: ECO B on revision 3, signed off
====================================

This run takes ECO B on the r40 base through its sign-off run. The first
sign-off run of the r40 ECO B database failed, and ECO B was built again
from its patch stage with the fixes below.

The r40 ECO B database
----------------------

``make -k signoff-eco_b THREADS=10`` ran on 0ffc92c against the final
database of r40's ECO B:

.. code-block:: text

   FAIL  frozen       4 of 7 items passed, 270 s
         fail placement: 15 changes: _120046_ (removed), _120049_ (removed), _120050_ (removed), _120051_ (removed), _120060_ (removed) and 10 more
         fail clock_tree: 17 changes: u_bank[0].u_bank.u_link_engine.queue_high[1]_reg (added), u_bank[0].u_bank.u_link_engine.sess_high_reg (removed), ...
         fail listed: 1 frozen.except names that match no change: u_config_sync.cfg_hold?30?_reg
   FAIL  slack        44 of 45 items passed, 2560 s
         fail setup/func/SS: -0.001156 ns (at least 0), u_wheel.u_walker.list_copy[0]_reg/QN to u_wheel.list_bits[6]_reg/D; 1 of 38760 endpoints miss
   SIGNOFF FAIL bletilla_gts_eco_b (not signed off): 26 passed; failed: frozen, slack; open: goals

Three causes:

- The ECO B script removed seven base gates that the patch left without
  loads. ECO A's script keeps them in place and drops only their unloaded
  nets, and ECO B's now does the same.
- In the base the high-mark flop of each link engine's session queue takes
  the name of its alias ``sess_high``. ECO B joins the hold to that alias,
  so the patched synthesis names the flop ``queue_high[1]``, and the ECO
  flow renames the base flop to match. The flop keeps its place and clock
  leaf. A patch that joins the hold through a new signal keeps the base
  name, but the patch-point search then took 42 points and 642 new cells
  (70 endpoints on copied cones) against 22 points and 86 cells, so the
  patch keeps its form and the frozen exceptions list both names of the
  eight flops, as ECO A's do for its three renamed flops.
- The route moved the base path from the walker's list copy to the list
  bits from +6.8 ps to -1.2 ps. ECO B's closing stage ran only the hold
  round. Every ECO revision's closed database now also takes the setup
  round (setup to 5 ps at SS by flavour swaps, hold kept at 3 ps), which
  only ECO A's took before.

The mutant check also reported a survivor in ECO B's code, the hold copy
inverted in the session drain's high-mark term. The case ``session_stream``
now catches it (design review, R3-29).

ECO B built again
-----------------

``make ECO_ROUTE=1 build/bletilla_gts_eco_b/final.gds THREADS=14`` ran on
174970b (patch stage, route, closing stage with the setup round, finish).

.. code-block:: text

   ECO_DIFF: 22 patch points take 86 new cells, 22 endpoints take copied cones
   ECO: 162 nets without a load removed
   openroad -exit -no_init flow/eco_route.tcl: 3831.96 s, 42659892 kB peak
   [INFO DRT-0199]   Number of violations = 0.
   CLOSE: worst max slack at slow -31.96 ps, me_fill_ready
   CLOSE: worst min slack at fast 3.61 ps, u_lock_table.ev_handle[230]_reg/SI
   ECO_SETUP: 3 setup endpoints under 5 ps
   ECO_SETUP: 0 flavour swaps, slew violations 0 -> 0
   ECO_SIZE PASS: 87 instances added or moved, within 300 (10 taken, 0 resized and 8 removed besides)

The route took 64 min at 42.7 GB (47,592, 7,250, 5,255 and 118 violations
after the optimization iterations, then 0). The three endpoints under 5 ps
in the setup round are the output ports that the two-corner session
misjudges. Timed with SS alone on the closing stage's extraction, the
worst internal path has +6.2 ps (``u_wheel.list_bits[5]_reg``). The size
check counts the eight renamed high-mark flops as removed and their new
names among the 87 added. Scan shift passes on the eight chains (2,608,
2,610, 2,610, 2,608, 2,611, 2,610, 2,605 and 212 flops), and the clock tree
check on the final database gives 203.8 ps insertion and 27.9 ps skew at
SS, 130.2 ps and 19.6 ps at FF.

A frozen check alone (``signoff run ... --only frozen``) first found the
exceptions written with ``?`` for the brackets of a bit matching no change.
The check treats only ``*`` as special, so the exceptions now name each bit
with its brackets, in ECO A's configuration too. With that the frozen
check passes with no placement and no clock-tree change outside the list.

Sign-off runs
-------------

``make -k -j2 build/signoff/full.done build/signoff/eco_b.done THREADS=6``
ran both on 059cfbd, side by side at ``-j 6`` each, beside ECO A's patch stage. ECO B's took 1 h 45 min and the base's 1 h 50 min.

.. code-block:: text

   SIGNOFF OPEN bletilla_gts (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bletilla_gts_eco_b (not signed off): 27 passed; failed: rtl; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The base's figures equal r40's: setup +6.8 ps at SS, hold +3.1 ps at FF,
IR drop 1.90% and 1.67%, power 159.1 mW, 27 of 30 mutants caught with the
three survivors listed since revision 2. ECO B's slack now passes (setup
+6.2 ps at SS, hold +3.6 ps at FF), and so does its frozen check, with 29
clock-tree and 10 placement changes inside the list. Its mutant check still
reports the survivor of the hold copy, because it inverts the copy of bank 5
alone, while ``session_stream`` drains bank 6 (design review, R3-29). Its
one failure is the RTL comparison:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2321 s
         fail registers: 11 of 19370 registers' next states differ from the RTL: gr_event[163], gr_event[165], gr_event[80], gr_event[82], u_expiry_queue[0].u_expiry_queue.push_entry[52] and 6 more
         note: 18 registers of the RTL have no partner: push_data[537], push_data[536], push_data[535], push_data[468], push_data[467] and 13 more

The r40 ECO B database passed this check. The one change of the final
netlist between the two builds, apart from the seven dead base cells that
r41 keeps, is the drop of unloaded nets, which ECO A's script already ran and
ECO B's took over in this run. It dropped 162 nets, 159 of them unloaded in
the base itself: 151 inverters that drive the names of the banks' kept
copies (``walker_copy`` and the like) and 8 tie cells. A scratch copy of the
r41 final database with those 159 nets put back (the same instances, each
output reconnected to a new net of its old name) passes the check:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 588 s

The ECO flow now drops only nets that the patch touched (a524dd4). ECO B has
not been built again with it, and ECO A's patch stage, which ran the old
drop, is to be run again too.

Not run
-------

ECO B's build with the mended drop, its sign-off run and hand-off views;
ECO A's route and everything after it. The base's own checks and hand-off
views were not run again, since its database is r40's.
