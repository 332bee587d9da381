r48: ECO B's patch size, and the session hold in a kept net
===========================================================

ECO B holds session-close expiries while ``CTRL[1]`` is set and the market
state reads auction. In each link engine the registered hold
(``sess_held``) joins the session queue's high mark, so that the session
drain makes no claim and no start, and drops a waiting session pop. On
the r40 base the comparison took 22 patch points with 86 new cells, and the
patch stage added or moved 87 instances (r43). On the RTL of 91bdc73 it took
106 points with 1,297 new cells, and the patch stage on the r46 closed base
added or moved 518 instances against the limit of 300 (r46).

Cause
-----

The comparison of the base synthesis of 6839937 with ECO B's synthesis
(``make build/bletilla_gts_eco_b/eco.patch``) ended:

.. code-block:: text

   ECO_DIFF: round 5, 64 patch points for 56 revised nets, 2073 changed endpoints fixed, 22 not fixed, 0 broken
   ECO_DIFF: 2117 endpoints changed on 2023 existing registers, 11 registers added, 0 removed, 976 cells in the new cones
   ECO_DIFF: 64 patch points take 857 new cells, 44 endpoints take copied cones

The 2,023 changed registers are those that the hold reaches within a cycle
(bank state pushes, link words, list cache, engine phase), and they are
expected. The eight register renames and the eleven added flops are the
same as on the r40 base. The points are not. The base keeps the high mark
in a flop (``sess_high_reg``, the alias of ``queue_high[1]``), and the
cheap point is that flop's output gated by the hold, one gate for each
bank. It is found only where a revised net carries ``queue_high[1] ||
sess_held`` alone. ABC folded that OR into the pop claim and session start
gates with other terms in six of the eight link engines:

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates of the patched netlist of 6839937 that read ``sess_held``,
       the pop withdrawal's ``OR3`` aside
     - Points and copied cells
   * - 0, 3
     - ``NAND2`` or ``AND2`` of the high mark and the hold alone
     - one gated point on the flop
   * - 2, 4, 7
     - ``AND3``, ``AO32`` or ``AO21`` with other terms
     - one or two gated points on gate nets, 2 to 4 cells
   * - 5, 6
     - ``AND3`` with other terms
     - copied points in the placement start logic, 89 and 108 cells
   * - 1
     - ``AND3`` and ``AO21`` with other terms
     - copied points in the placement start logic and 22 copied cones into
       the list cache, 621 cells

Where no revised net has the flop's function, the search walks on into the
logic after it. In banks 1, 5 and 6 the first nets with base functions lie
in the start logic of the placements, whose new values no gated form covers,
so their cones were copied back to the queue registers. The pop withdrawal
takes one gated point a bank, and the shaper's issue and the ``CTRL``
read-back a few more, in either form. The netlist of 91bdc73 was not
examined, but r46's copied cones (bank 0's ``push_data``, two
``cache_list`` bits) fit the same fold in other banks.

Fix
---

ECO B's RTL keeps ``sess_high`` as the plain alias of the flop and joins the
hold in a net of its own, ``sess_blocked``, with a ``keep`` attribute,
which the pop claim and the session start read. Synthesis keeps the OR's
output as a net of its own (in banks 1 and 6 ABC still copies the OR into
an ``AND4`` beside it), every bank offers the revised net with the flop's
function, and the
patched synthesis names the flop ``sess_high_reg`` as the base does. The
rename in the patch stage and the two exceptions for it in the sign-off
configuration's ``[frozen]`` table are gone. The function is unchanged.

.. code-block:: text

   ECO_DIFF: round 1, 20 patch points for 19 revised nets, 2095 changed endpoints fixed, 0 not fixed, 0 broken
   ECO_DIFF: 2117 endpoints changed on 2023 existing registers, 11 registers added, 0 removed, 115 cells in the new cones
   ECO_DIFF: 20 patch points take 44 new cells, 22 endpoints take copied cones
   ECO_DIFF: point _002801_ takes u_bank\[1\].u_bank.u_link_engine.sess_blocked (_002801_ & _006236_)

The 22 copied endpoints are the data and clock pins of the eleven new
flops. The comparison took 465 s at 4.5 GB.

A form with ``keep`` on ``sess_high`` itself, the OR kept under the
alias's name, gave 20 points with 38 new cells, but in two banks the point
took the kept net's inverse and the flop was still renamed, eight more
instances in the count. The form with its own net is the one in
``eco/eco_b.patch``.

Checks
------

- The comparison of the former patched netlist of 6839937 with the new one
  (``flow/eco_diff.py``, the former as base) finds the eight flops under
  their other names by their inputs, and then 0 changed endpoints, 0 added
  and 0 removed registers. The two forms are the same logic at every
  register, macro and port.
- The patched bench, built from the patched ``rtl/``, ``tb/`` and
  ``model/`` as ``tb/depth.mk`` builds the sign-off bench, passes the twelve
  runs of ``eco/eco_b.design.json``. ``session`` reports 0 session expiries
  during the hold and ``hold_start``, ``held_walker``, ``held_close_tick``
  and ``session_stream`` end with 0 errors.

Trial on a placed base
----------------------

The routed base of this RTL does not exist yet. The patch stage ran on a
placed base (``place.odb``) built from a later RTL, whose state pipeline
also registers a copy of the slot width in each bank, with the patches of
both forms compared against that base's own netlist. One thread, scratch
copies of the inputs; the database has no clock tree and no routes, so
only the counts decide:

.. list-table::
   :header-rows: 1

   * - Figure on the placed base of c14555c
     - former form
     - kept net
   * - patch points, their new cells
     - 33, 405
     - 18, 54
   * - cells in the new cones
     - 477
     - 124
   * - cells added by the patch, spares taken
     - 124, 17
     - 71, 16
   * - repair buffers, new after spares
     - 5, 4
     - 5, 4
   * - slew and capacitance violations (``ECO_LIMITS``)
     - 0 -> 0, 0 -> 0
     - 0 -> 0, 0 -> 0
   * - nets routed again
     - 295
     - 171
   * - ``ECO_SIZE`` added or moved
     - 119 (8 of them renamed flops)
     - 59
   * - taken, resized, removed besides
     - 17, 1, 8
     - 16, 1, 0

.. code-block:: text

   ECO_SIZE PASS: 119 instances added or moved, within 300 (17 taken, 1 resized and 8 removed besides)
   ECO_SIZE PASS: 59 instances added or moved, within 300 (16 taken, 1 resized and 0 removed besides)

Each stage took about 43 min at one thread. The scratch copy of
``flow/eco_lib.tcl`` left the clock ideal and joined each new flop to the
clock net of its nearest peer, because the placed database has no tree and
no leaf buffer, so the stage's clock joins were not exercised. Setup repair
stopped on a held net in both (ODB-0372, ODB-0373) and hold repair left 174
endpoints, all of the base with ideal clocks. On this netlist the former
form copied fewer cells than on 6839937, because the fold fell differently,
so both forms pass here. The kept net removes the dependence on where ABC
puts the OR.

Two first attempts failed. The unchanged stage stopped at the clock joins
(``ECO: no clock leaf found for apb_auction_hold_reg``), and with the joins
mended but the clock propagated on the untreed net, hold repair found
56,897 endpoints at -45 ns, and the stage was stopped.

Not run
-------

ECO B on a tree-stage or routed base of this RTL, its route, closing stage,
GDS and sign-off run, so its electrical check and its instance count at
``final`` are not known. ECO A is not touched.

On the base synthesis of b733505, whose RTL is the final form of the
keeping-modify mend (R3-34), ``make build/bletilla_gts_eco_b/eco.patch``
with the kept net reads:

.. code-block:: text

   ECO_DIFF: 2117 endpoints changed on 2023 existing registers, 11 registers added, 0 removed, 104 cells in the new cones
   ECO_DIFF: 22 patch points take 35 new cells, 22 endpoints take copied cones

The patched bench of those sources passes the twelve runs.
