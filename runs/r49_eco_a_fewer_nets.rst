r49: ECO A's patch through fewer nets
=====================================

ECO A's patch stage on revision 3 added or moved 614 instances and missed
setup at SS by 39.2 ps (r43). This run finds where the instances come from,
changes the patch's RTL form so that it reaches the base through fewer nets,
and measures the comparison and a trial of the patch stage again.

Cause
-----

The comparison that make ran on the RTL of 6839937 gave:

.. code-block:: text

   ECO_DIFF: round 3, 227 patch points for 225 revised nets, 1134 changed endpoints fixed, 0 not fixed, 0 broken
   ECO_DIFF: 1172 endpoints changed on 1133 existing registers, 19 registers added, 0 removed, 3180 cells in the new cones
   ECO_DIFF: 227 patch points take 2759 new cells, 38 endpoints take copied cones

We counted the cells that its patch file adds, taking every cone net of a
base function from the base as the patch stage does and adding the gates of
the point forms: about 1,300, split by source in ``doc/flow.rst`` (*ECO A
through fewer nets*). About 440 copy the commit lane's clear term and the
lanes' commit hits, because the grant was held in the cycle after a drop.
About 330 patch the count's users one by one, because synthesis built the
select of the messages sent as the count ANDed with the drop and a second
gate, and the comparison took the first gate as the point. The copy of
``fill_wins`` takes 336. The increment that the patch copies behind the
count's point is the chain of AND gates on the r43 failing path.

Fix
---

``eco/eco_a.patch`` keeps ECO A's function, rule and bench cases:

- the grant is no longer held after a drop, and the shaper holds a drop's
  credit and token return while a dead commit returns one (at most three
  wait, ``drops_waiting``);
- the count, the credits owed and the age bit take the drop through one
  gate, ``(old | set) & keep``, whose other inputs are kept nets of the new
  flops that do not read the old value;
- the winning fill's session bit is set in its lane register, and the two
  won-lane flops are gone;
- one compare of 16-bit ripple blocks follows the lane select, which comes
  from registers.

With the new flops at 0 and ``fill_wins`` low, every base function is kept,
which the comparison confirms (0 endpoints not explained on c14555c).

Results
-------

The comparison on each base netlist, with the hash seed fixed
(``PYTHONHASHSEED=0``), against the form of r43 on the same netlist:

.. list-table::
   :header-rows: 1

   * - Base netlist
     - Form
     - Patch points
     - New cells, step's count
     - Endpoints with copied cones
     - Cells that the patch adds
     - Step time, peak memory
   * - c14555c
     - r43
     - 254
     - 2,963
     - 44
     - about 1,310
     - 19 min, 4.4 GB
   * - c14555c
     - this one
     - 112
     - 1,032
     - 38
     - about 680
     - 14 min, 4.4 GB
   * - the base run after c14555c, bank changes not yet committed
     - r43
     - 253
     - 2,587
     - 38
     - about 1,190
     - 17 min, 4.4 GB
   * - the same
     - this one
     - 97
     - 1,888
     - 40
     - 753
     - 15 min, 4.4 GB

The cells that the patch adds are counted from its file as in the cause
above, and the patch stage's own count on the last row is 753. On c14555c
the new form's cells are about 285 for ``fill_wins`` (select, compare and
contention), 125 for the count's select (three gates a bit), 45 in the lock
table's release and age bit, 120 in points in the banks, wheel and queues
behind the kill and the fill mark, and the rest in the credits, the shaper
and 19 new flops. The grant's copies are gone, and the count's register
outputs are points for 31 of its 32 bits (bit 0 still takes the count ANDed
with the drop). A middle form, with the grant freed, one compare and the
count's select kept as one net, took 230 points and about 960 cells on
6839937, because synthesis still built that select in two gates.

The number of points and cells moves with the mapping of the whole netlist.
On the netlist after c14555c the new form's drops waiting in the shaper
copied 76 cells of the commit lane's dead return and the age bit 29 cells,
where on c14555c they took 10 and 0.

Patch stage on a placed database
--------------------------------

No routed or tree-stage base of this RTL existed, so the patch stage ran on
the placed database of the base run after c14555c (``place.odb``), with the
patch of the last row, two threads and a scratch copy of ``flow/eco_a.tcl``
and ``flow/eco_lib.tcl``. New flops there take the ``clk`` net, because the
database has no leaf, and the repair on global routes was left out, because
without a tree it would repair the base's own paths. A first attempt with
the repair stopped in the clock step, whose search of the leaf over 2,000
peers on the unbuffered ``clk`` net took minutes a register.

.. code-block:: text

   ECO: 753 cells added, 97 patch points, 21 register and macro pins reconnected
   ECO_SPARES: 277 of 753 cells took a spare within 20 um, 476 stay new, 0 were taken spares before
   ECO_SPARES: new for want of a spare in reach: AO21x1 71 INVx1 58 AND2x2 56 OAI21x1 50 NOR2x1 42 OR2x2 31 SDFHx1 16 OA211x2 14 OA21x2 13 XOR2x2 12
   ECO: 734 new cells on SLVT
   ECO_SPARES: 2 of 476 cells took a spare within 20 um, 474 stay new, 277 were taken spares before
   ECO_SIZE: added      475
   ECO_SIZE: taken      279 (279 of them on another flavour)
   ECO_SIZE: removed     23
   ECO_SIZE FAIL: 475 instances added or moved, above 300 (279 taken, 0 resized and 23 removed besides)

The stage took 24 min at 5.0 GB. ECO A still adds more than the 300
instances that the requirements allow, before any repair buffer: 458 copied
cells and point gates, 16 flops (three more took spare flops) and one
renamed register. The kinds left
without a spare are mostly those of the compare's ripple and the count's
select (``AO21x1``, ``OAI21x1``, ``NOR2x1``), of which the pool over the lock
table holds 29, none and 22. The stage's timing reports on this database
have arrival times of tens of nanoseconds on the unbuffered ``clk`` net, so
they say nothing about setup.

Bench
-----

The patched bench of c14555c with the new patch passes its twelve runs,
``lane_holds`` and the ECO A cases of ``race`` among them. The head wait
probe passes on ``race`` (3,088 events and 32 won fills checked) and
``workload`` (28,922 events), with no error.

Not run
-------

- ECO A's patch stage with its repair on global routes, on a routed or
  tree-stage base, so the setup at SS of the new form and its instance
  count after repair are not known. The setup of the path that failed in
  r43 (the count's increment) is not measured either.
- The sign-off ``equiv`` and ``rtl`` checks and the scan check on a patched
  database.
- The comparison and the bench on the bank changes that the base run
  synthesized after c14555c, which were not committed. ``eco/eco_a.patch``
  is made on c14555c, and on those changes only the offsets of its hunks
  in ``gts_bank.sv`` and ``gts_bank_state.sv`` move.
- ``ECO_SIGNALS_eco_a`` is unchanged (``u_lock_table.fill_wins=0``).

On the base synthesis of b733505, whose RTL is the final form of the
keeping-modify mend (R3-34), ``make build/bletilla_gts_eco_a/eco.patch``
reads:

.. code-block:: text

   ECO_DIFF: 2 endpoints not explained by the added registers and stated signals
   ECO_DIFF: not explained gr_event\[148\]_reg/D
   ECO_DIFF: not explained gr_event\[65\]_reg/D
   ECO_DIFF: 1065 endpoints changed on 1026 existing registers, 19 registers added, 0 removed, 2255 cells in the new cones
   ECO_DIFF: 97 patch points take 1888 new cells, 40 endpoints take copied cones

Two bits of the granted event register are not explained with the new
flops at 0 and ``fill_wins`` at 0 on this netlist, where the netlists of
c14555c and the base run after it had none. The cause was not traced, so
whether the patch keeps every base function on this RTL is open. The
patched bench of these sources passes the twelve runs.
