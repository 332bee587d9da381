Bletilla-GTS integration notes
==============================

Bletilla-GTS is one flat hard block, ``bletilla_gts``, in ASAP7. It sits
between the order-entry parser, which abuts it on the west, and the matching
engine across the channel to the east. These notes give what the chip needs
to place it, clock it, reset it and close timing to it. The behaviour at the
ports is in the interface specification, and the numbers behind these notes
are in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Notes
   * - ``clk``
     - west edge, south end of the parser's pins
     - 1.25 ns
     - from the chip's spine at the southwest corner
   * - ``pclk``
     - north edge, west part
     - 10 ns
     - APB, asynchronous to ``clk``

- The block's insertion delay on ``clk`` is at most 350 ps, the same as the
  neighbouring partitions, and its skew at most 80 ps. The chip should
  deliver ``clk`` to our pin with the same latency as to the neighbours' pins.
- No timing path runs between ``clk`` and ``pclk``. Every crossing inside the
  block is a handshake behind synchronizers.
- In shift mode both clocks run at 10 ns.

Resets
------

``rst_n`` (west) and ``presetn`` (north) are low active, asserted
asynchronously and released through synchronizers inside the block. Their
minimum lengths, and what each does alone and together, are in the
specification's reset section. A reset may come from any source, and its
release need not be aligned with either clock. At power-up ``rst_n`` must be
asserted no later than ``presetn``, so that ``SLOT_SHIFT`` starts at 10.

The expiry receiver in the matching pipeline must be reset by the same
``rst_n`` as this block. It must come out of reset with ``EXP_CREDITS`` free
buffer entries and return a credit only for a message that it received after
the reset. A receiver on a separate reset will lose or duplicate credits when
either side is reset alone.

Expiry channel
--------------

The block sends an expiry only with a credit in hand, and ``exp_credit``
returns one credit in each cycle in which it is high. At one expiry every two
cycles the eight credits cover a loop of 16 cycles from the reservation of a
credit to its reuse. About six of those cycles are spent inside the block, so
the receiver should raise ``exp_credit`` within about 10 cycles of the
``exp_valid`` that used the credit. A slower receiver is safe but lowers the
expiry rate to eight per loop.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at our port registers. The minimum delays are 0 ns. The time left
inside is the period less the budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Left inside
   * - ``prs0_*``, ``prs1_*``
     - west
     - 450 ps
     - 450 ps
     - 770 ps
   * - ``me_fill_valid``, ``me_fill_data``, ``me_trig_valid``,
       ``me_trig_data``, ``me_mkt_state``, ``exp_credit``
     - east
     - 650 ps
     -
     - 570 ps
   * - ``me_fill_ready``, ``me_trig_ready``, ``exp_valid``, ``exp_data``
     - east
     -
     - 600 ps
     - 620 ps
   * - ``tc_time``
     - south
     - 550 ps
     -
     - 670 ps
   * - ``apb_*``
     - north
     - 4 ns
     - 4 ns
     - 5.97 ns on ``pclk``

Inputs are taken as driven by ``BUFx2_ASAP7_75t_R``. Outputs drive 4 fF
toward the abutting parser and 10 fF across the channel to the east, on APB
and on ``scan_out``. Every port goes to or comes from a register next to its
edge, so the budgets hold whatever the logic inside.

Pins and outline
----------------

The pin sides follow the data flow: parser on the west, matching engine and
expiries on the east, time count and test on the south, APB on the north.
West and east pins are on M4 within the middle band, and north and south pins
on M5 in the west 45% of their edge. The supply pins are the M7 straps across
the whole block.

The pin order is ``doc/pin_order.csv``, generated from the base final
database and copied into each hand-off folder as ``bletilla_gts.pins.csv``.
It lists every signal pin with its edge, its place along the edge, its layer
and its centre. Pins do not move after netlist freeze, and each hand-off LEF
is checked against the file, so it holds for all three revisions. The outline
is fixed at RTL freeze from the synthesized cell area, by the derivation in
the specification's floorplan section, and the LEF gives it.

Power
-----

The static drop of 3% on each rail is measured inside the block from its M7
supply pins. The chip's own drop down to those pins adds to it and must be
budgeted at the chip level. The macros draw 52 mW. The block's total power,
from the workload run on the final netlist, is recorded in ``runs/``.

Test
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``. In shift mode
``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses the reset
synchronizers so that the tester drives ``rst_n`` and ``presetn`` straight to
the flops. Chain lengths are recorded in ``runs/`` from the stitched netlist.

Hand-off views
--------------

``make handoff`` builds the views of the base revision and of each ECO
revision that has a final database, each from its own database, into
``build/handoff/base/``, ``build/handoff/eco_a/`` and ``build/handoff/eco_b/``.
The ECOs change no pin and no macro, so the LEF is the same in all three.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``bletilla_gts.gds``
     - the routed layout
   * - LEF
     - ``bletilla_gts.lef``
     - outline, pins and routing obstructions on M1 to M7
   * - Liberty
     - ``bletilla_gts_func_slow.lib``, ``bletilla_gts_func_fast.lib``,
       ``bletilla_gts_shift_slow.lib``, ``bletilla_gts_shift_fast.lib``
     - timing model of each mode at SS and at FF
   * - Netlist
     - ``bletilla_gts.v``, ``bletilla_gts_pg.v``
     - the routed netlist with scan chains, without and with supply pins
   * - SPEF
     - ``bletilla_gts.spef``
     - parasitics extracted from the routed layout
   * - SDC
     - ``bletilla_gts_func.sdc``, ``bletilla_gts_shift.sdc``
     - the block's constraints for each mode, written out in full
   * - Pin order
     - ``bletilla_gts.pins.csv``
     - every signal pin with its edge, place, layer and position

Each Liberty model was written with its own corner alone loaded. The models
carry no driving cell on ``clk`` and ``pclk``, so the chip adds its own clock
driver once. The SDC files need no other file. The SRAM macros have
typical-only timing views, so every timing figure in the Liberty files is an
estimate.

The base views are built from the r23 final database, whose sign-off run
is open on the throughput goals alone, and the ECO B views from the r24
final database, whose r25 sign-off run is also open on those goals alone.
The ECO A views are built from the r30 final database, whose sign-off run
is open on the throughput goals alone. ECO A adds or moves 1,260 instances
against the base, over the ECO limit of 300 (the ``eco_a_size`` pending
row).

Closing congestion and the lock loop
------------------------------------

The block is wire-bound. Its 22 macros sit in two rows behind one crossbar,
the lock table fans out to every bank, and the channels between the macros
carry the banks' traffic. Congestion was closed by the outline and the layer
use, not by raising utilization.

- The outline was fixed at RTL freeze at 46% utilization (core 278.64 x
  174.15 um). At global route in r21 and r22 (the same route) no gcell overflows, with M2 at full use
  in 28.6% of the gcells, M3 and M4 in 21%, and M5 to M7 in 2.7% or less
  (the congestion map of r21 in ``runs/``). The unbounded detailed route
  reached 0 violations in four iterations.
- M1 keeps the cell pins and rails. Signals route on M2 to M7, globally and
  in detail, so the long nets take M5 to M7 over the macros.
- The macro pins face into the channels between each bank's two macros, so
  the wide macro buses stay there and only the crossbar traffic crosses the
  middle band.
- The lock table and the lanes sit in the east third of the middle band, not
  at its centre as first planned. Their nets pull them there: in r20 the
  centre of the pins that the lock table's nets reach lies within 5 um of its
  own centre, toward bank 6, the fill and trigger channels and the two expiry
  queues at the east end of the rows.
- The one-cycle lock loop was closed in the RTL: the lanes' lookups are kept
  as registered hit vectors worked out one cycle ahead, and the head-table
  grant and the pop compare are registered. Placed WNS of the frozen netlist
  was -10.9 ps (r08) and -61.4 ps with the spare cells in (r20), against the
  target of -62 ps.

Closing timing on the routed database
-------------------------------------

Setup was closed by repairing at global route with a 20 ps margin on the
router's own layers, and in the ECO stage to 10 ps on the extracted routed
database. The last hold and slew misses were closed in the closing stage, on
its own extraction of the routed wires, by threshold-voltage swaps that move
no wire. In r23 it swapped six cells: hold at FF went from -7.35 to +3.9 ps
and the two pins over the slew limit to none. Sign-off then read setup at
+7.5 ps at SS and hold at +3.9 ps at FF, in both modes.

ECO A changes the one-cycle lock grant. Its patch stage repairs on a full
global route, with 60 ps more setup margin for the registers after the new
logic. Its first route lost up to 41 ps on long base nets against that
estimate, so, as in the base's ECO stage, it is repaired on the first
route's extraction and routed again from the guides, and its closed database
takes a flavour-swap setup round (r30). The lock grant holds one cycle at
SS: the worst setup path of ECO A in ``func`` runs from ``gr_event[153]_reg``
to ``gr_event[130]_reg`` through the new cells, with +7.6 ps (arrival
1,471.9 ps against 1,479.4 ps required), and hold is +4.1 ps at FF. ECO B
needed no swap in its closing stage: setup +3.4 ps at SS and hold +3.8 ps at
FF (r25).

Clock entry
-----------

``clk`` enters on the west edge at the south end of the parser's pins. The
stock tree from that pin, with SLVT buffers and the macros on leaves of their
own, gives 319.7 ps of insertion delay and 37.4 ps of skew at SS, and 217.8
and 36.1 ps at FF (r21 and r22, placement parasitics), counted from the pin. The SDC
models the spine's driver as a ``BUFx2`` cell, whose delay (45.1 ps at SS) is
the chip's and is not counted. A hand-placed trunk to the centre of the
sinks was longer (r19).

What integration must provide
-----------------------------

- ``clk`` at the pin with the neighbours' latency, and a driver at least as
  strong as a ``BUFx2``. ``pclk`` may start before or after ``rst_n`` ends:
  the crossing's registers take their own domain's reset asynchronously, and
  the own four-state check passes with the first ``pclk`` edge at 6.0 ns and
  at 9.5 ns.
- The reset lengths of the specification's reset section, and an expiry
  receiver on the same ``rst_n``.
- The port budgets of the port timing section, counted from the mean clock
  arrival at the block's registers.
