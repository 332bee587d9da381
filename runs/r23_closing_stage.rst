r23: closing stage on the routed database
=========================================

r22 met setup at sign-off but missed hold by 7.3 ps on two endpoints into
the write data of bank 3's state SRAM at FF, and the slew limit on one net.
The ECO stage had reported both endpoints met, with 5 ps of margin and 15 ps
more hold uncertainty at the macro clock pins, while the flow's own
extraction of the final database read the worst one at -7.35 ps, exactly as
sign-off did.

Cause
-----

We ran the ECO stage's repair again on the r22 routed database and reported
the worst path after each step. The launching flop's output net
(``pop_new[60]_reg/QN``) had a far load 55 um away. ``repair_design`` split
that load off with a buffer, but the net kept its old extracted wire of
16.9 fF, because the resizer makes no estimate of its own over read
parasitics (``EST-0027``). The hold repair therefore saw the flop drive
19 fF in 66 ps, where the routed net gives 42 ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Clock to ``QN``
     - Hold slack at ``wd_in[60]``
   * - ECO stage after its hold repair, 10 ps uncertainty
     - 66.0 ps
     - +23.8 ps
   * - same, 25 ps at the macro clock pins
     - 66.0 ps
     - +8.8 ps
   * - extraction of the final database
     - 42.1 ps
     - -7.35 ps
   * - sign-off, r22
     - 42.1 ps
     - -7.3 ps

.. code-block:: text

   Net _008400_
    Wire capacitance: 16.9278-16.9278
   Load pins
    _101361_/A1 input (OAI22x1_ASAP7_75t_L) 0.7508-1.0271 (88, 38)
    _136812_/B input (NAND2x1_ASAP7_75t_L) 0.5202-0.9555 (88, 38)
    u_bank[1].u_bank.u_state_pipe.ev_fifo[27]_reg/SI input (SDFHx1_ASAP7_75t_L) 0.4516-0.5667 (89, 40)
    wire12354/A input (BUFx2_ASAP7_75t_SL) 0.3992-0.5334 (100, 38)

The slew miss (``_123377_`` into ``head_req_list[65]_reg/D``) appeared only
after the ECO stage's route from the guides, so the repair before that route
could not see it. We did not trace which of the two causes made it.

Fix
---

A closing stage (``flow/close.tcl``, ``flow/eco_close.tcl``) follows the ECO
stage. It extracts the routed database in a session of its own, reads the
SPEF into a fresh copy, and mends what is left by threshold-voltage swaps,
which move no wire:

- hold under 3 ps at FF, by moving cells on the failing path to a slower
  flavour, from the endpoint back to the launching flop, while setup through
  each stays at 10 ps or more at SS;
- slew over the limit, by moving the driver to a faster flavour while hold
  through it stays at 3 ps.

The first version wrote the database in the extraction's session. That
database came out 36 MB smaller, its DEF had 1.57 million lines against
3.67 million, and sign-off's LVS found 21 M2 shapes missing from the GDS.
That sign-off run was stopped after LVS. With the extraction in its own
session the final DEF has 3,674,012 lines, as in r22, and LVS passes.

.. code-block:: text

   ECO_CLOSE: 2 hold endpoints under 3 ps
   ECO_CLOSE: hold u_bank[3].u_bank.u_state.g_256x64.u_macro/wd_in[60] 6.63 ps
   ECO_CLOSE: hold u_bank[3].u_bank.u_state.g_256x64.u_macro/wd_in[51] 4.81 ps
   ECO_CLOSE: swap _101361_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R
   ECO_CLOSE: swap u_bank[3].u_bank.u_state_pipe.pop_new[60]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
   ECO_CLOSE: swap _101428_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R
   ECO_CLOSE: swap load_slew12356 BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
   ECO_CLOSE: swap load_slew12356 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   ECO_CLOSE: swap _123377_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
   ECO_CLOSE: 6 flavour swaps, slew violations 2 -> 0
   CLOSE: worst min slack at fast 3.87 ps, stamp_now[6]_reg/SI

The worst setup path of the stage's own report (-63.2 ps) starts at
``test_mode``, which ``constraints/flow.sdc`` leaves free and sign-off's
modes hold constant.

The run
-------

No stage up to the ECO stage reads a file that changed since r22 (``git
diff`` of ``rtl/``, ``constraints/``, the stage scripts and the makefiles
from c02cbbf), so the r22 databases up to ``eco.odb`` were taken over and
``make gds THREADS=8`` ran the closing stage, finish and GDS on them. The
sign-off run (``signoff run --record``, 11 cores), the own checks, the base
hand-off views and ECO B's patch stage ran on the result.

Sign-off
--------

The sign-off run took 91 min with 11 cores at a peak of 14.4 GB and ended in
SIGNOFF OPEN: 27 checks passed, and only the goals are open, on their
pending rows.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 739 s
   PASS  electrical   13 of 13 items passed, 3194 s
   PASS  slack        45 of 45 items passed, 3199 s
   PASS  ir           2 of 2 items passed, 5451 s
   OPEN  goals        7 of 16 items passed, 0 s
   SIGNOFF OPEN bletilla_gts (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - setup at SS, func
     - +7.5 ps
     - +7.5 ps
   * - hold at FF, func and shift
     - -7.3 ps, 2 endpoints
     - +3.9 ps (``stamp_now[6]_reg/SI``)
   * - pins over the slew limit
     - 2
     - 0
   * - IR drop, VDD
     - 1.90%
     - 1.90%
   * - clock latency and skew at SS
     - 296.7 ps, 36.1 ps
     - 296.7 ps, 36.1 ps
   * - placed instances
     - 108,740
     - 108,740

The own checks passed on the r23 final database, each with its planted
failure seen: the four-state check with ``pclk`` from 6.0 and 9.5 ns,
utilization 46.1% and 53.0%, SLVT 5.1% of 108,740 instances, 596 pins, scan
shift on eight chains, and the pin order of the rebuilt base hand-off LEF.

Router memory probe
-------------------

To see whether keeping the routed wires lowers the router's peak, the r22
ECO B database (55 nets without wires, every other net routed) was routed in
detail with its wires kept, 6 threads, under jemalloc. The first iteration
reached 15.9 GB at 10% and 27.4 GB before 20%, where a watchdog stopped it,
the same growth as a route from the guides. The router works every routing
window in its first iteration whatever it holds, so the ECO revisions keep
their route from the guides (``route_memory`` in ``signoff/pending``).

Not run in r23: a build from synthesis (the stages are those of r22), and
``make signoff`` as one command.
