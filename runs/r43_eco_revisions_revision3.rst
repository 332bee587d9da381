r43: ECO B signed off on revision 3, ECO A's patch stage in two new forms
=========================================================================

ECO B is built again on the r40 ``close.odb`` with the ECO flow that drops
only the unloaded nets that a patch touched, and signed off. ECO A takes a
form whose patch reaches the base through few nets, and its patch stage is
run on the same base.

ECO B
-----

``make ECO_ROUTE=1 build/bletilla_gts_eco_b/final.gds THREADS=14`` ran on
e9e0f7f from the patch stage (its inputs had changed with the mended drop)
to the GDS.

.. code-block:: text

   openroad -exit -no_init -threads 4 flow/eco_b.tcl: 259.64 s, 3953908 kB peak
   openroad -exit -no_init flow/eco_route.tcl: 5519.41 s, 42700388 kB peak
   [INFO DRT-0199]   Number of violations = 0.
   worst slack min 3.61
   ECO_SIZE PASS: 87 instances added or moved, within 300 (10 taken, 0 resized and 8 removed besides)

The route took 92 min at 14 threads and 42.7 GB, with one to six bench
runs of r42 beside it; its iterations left 47,592, 7,250 and 118 violations
before the last, which ended with 0.

``make -k -j2 signoff-eco_b THREADS=8`` then ran on 1194187, beside ECO A's
patch stages; the sign-off run took 1 h 47 min:

.. code-block:: text

   SIGNOFF OPEN bletilla_gts_eco_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS: 8 chains shift 256-bit patterns (lengths 2608 2610 2610 2608 2611 2610 2605 212)
   CLOCK_TREE: insertion_ps 203.8 skew_ps 27.9      (slow, extracted)
   CLOCK_TREE: insertion_ps 130.2 skew_ps 19.6      (fast, extracted)

The RTL comparison, which failed in r41, passes (7 of 7 items), and so do
frozen (7 of 7), equivalence, DRC, LVS, the gate-level bench, IR drop
(1.90% on VDD, 1.67% on VSS) and slack: setup +6.2 ps at SS
(``u_wheel.u_walker.list_copy[2]_reg`` to ``u_wheel.list_bits[5]_reg``),
hold +3.6 ps at FF. Power is 159.2 mW. The mutant check catches 27 of 30
(90%) and 19 of 20 control mutants; the survivors are the three of the base
and, among the control mutants, the hold copy inverted in bank 5's session
drain term, which ``session_stream`` does not reach because it drains bank
6 (design review, R3-29). The goals are the base's throughput misses. The
hand-off views (GDS, netlist, abstract, SPEF, SDC and the four timing
models, each corner in a session of its own) are built from this final
database. ``runs/signoff.csv`` now holds this run's ECO B figures in place
of r24's and r25's.

ECO A
-----

On revision 3 the form that counted at the port took 181 patch points with
2,960 new cells and 3,370 instances at ``eco_placed`` (r40). Its comparison
left 142 endpoints that neither the new flops nor the stated signals
explained: the count at the port (68 endpoints), which counted one cycle
later than the base for every input, and 74 endpoints behind each bank's
stated ``fill_won``, which synthesis had folded into the kill. The patch
points then left 400 more wrong behind the lane grants, because the won
lane bypassed the hit and age tests between them and the grant, where the
base has no net of its own.

The form of f81bacb counts at the load as the base does and gives a
dropped message back from ``exp_data`` in the next cycle, takes each bank's
fill mark from a flop of its event head, and hands the lock to the winning
fill without the grant: the drop frees the commit entry, takes it out of
both lanes' held hits and sets the lanes' age bit for the fill. Its patched
bench passes the twelve runs. A middle form with the first two changes
alone explained every endpoint but took 314 points with 3,070 cells.

.. list-table::
   :header-rows: 1

   * - Figure on revision 3
     - count at the port (r40)
     - count at the load, mark from a flop
     - the same with the handoff without the grant (f81bacb)
   * - endpoints not explained
     - 142
     - 0
     - 19
   * - changed endpoints
     - 1,511
     - 1,560
     - 1,158
   * - patch points, their new cells
     - 181, 2,960
     - 314, 3,070
     - 226, 1,445
   * - endpoints not fixed by the points, with a copied cone
     - 400, 478
     - 13, 37
     - 18, 43
   * - cells in the new cones
     - 8,241
     - 3,870
     - 3,267

``make build/bletilla_gts_eco_a/eco_placed.done THREADS=4`` on f81bacb ran
the comparison (15 min, 4.3 GB) and the patch stage, which stopped at its
placement check after 27 min:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    output814 (BUFx6f_ASAP7_75t_SL) overlaps output790 (BUFx2_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

A scratch copy of the stage that printed both cells between its steps
showed the cause. ``output814`` drives ``exp_valid`` at the core's east
edge. The first setup repair on the global routes upsized it to BUFx12f and
shifted it 324 nm west to keep it inside the core; the step that puts base
cells back to their own size restored BUFx6f at the shifted place, over its
neighbour. That step now puts base cells back in their own place as well.
Run again, the stage ended:

.. code-block:: text

   ECO: 1292 new cells on SLVT
   ECO: 174 nets without a load removed
   worst slack max -147.0
   tns max -874.0
   ECO_SIZE: added      738
   ECO_SIZE: moved        0
   ECO_SIZE: taken      711 (663 of them on another flavour)
   ECO_SIZE: resized    204
   ECO_SIZE: removed     61
   ECO_SIZE FAIL: 738 instances added or moved, above 300 (711 taken, 204 resized and 61 removed besides)

The count is a fifth of r40's, but setup at SS on the global routes misses
by 147 ps at ``u_lock_table.lane1_before_lane0_reg/D``: the drop decides
late in the confirm cycle, after the entry hits, the contention tests and
the compares, and this form feeds it straight into the age bit and into the
commit entries' valid bits. In the base the age bit has 26.7 ps of setup
slack at SS and the entries' valid bits about 195 ps (sign-off extraction
of r40, read in a single-corner session).

In the form now in ``eco/eco_a.patch`` the drop's flops free the entry and
set the age bit one cycle later, at the end of k+3, and the winning fill is
granted from k+4. Seven flops more (the winning lane and the six bits of
the dropped entry) carry the drop there. Its patched bench passes the
twelve runs. A scratch copy with the age bit left unset also passes
``race``, ``collide``, ``link``, ``workload``, ``rates`` and ``session``
(design review, E3-3).

.. code-block:: text

   ECO_DIFF: 0 endpoints not explained by the added registers and stated signals
   ECO_DIFF: round 3, 230 patch points for 227 revised nets, 1134 changed endpoints fixed, 0 not fixed, 0 broken
   ECO_DIFF: 1172 endpoints changed on 1133 existing registers, 19 registers added, 0 removed, 2710 cells in the new cones
   ECO_DIFF: 230 patch points take 2317 new cells, 38 endpoints take copied cones
   ECO: 1184 new cells on SLVT
   ECO: 35 base cells back to their own size, 1 to their own place
   worst slack max -39.2
   tns max -113.0
   ECO_SIZE FAIL: 614 instances added or moved, above 300 (713 taken, 193 resized and 57 removed besides)

The patch stage took 25 min at 5.1 GB. The age bit now meets setup, and
the worst path ends at ``stat_expired[31]_reg/D``: from the drop flop in the
transmit block through the select of the messages sent and a chain of
about twenty AND gates, the count's increment as the patch copies it, to
the top bit (-39.2 ps, TNS -113 ps). In the base the count's carry chain
starts at the count itself.

A third form kept the base increment of the count and selected after it
between that and an increment of the sequence field of ``exp_data``, so
that the drop flop adds one multiplexer to the base's path. Its patched
bench passed the twelve runs, and its comparison took 170 points with 1,858
new cells (73 endpoints with copied cones, 2,377 cells in the new cones).
Its patch stage (27 min, 5.1 GB) ended at -144.4 ps (TNS -667.8 ps) at
``u_lock_table.won_lane[0]_reg/D``, behind the compares, which the patch
points now copied in another form: the points move with the mapping of the
whole cone, as on revision 2. The form of the two stages above stays in
``eco/eco_a.patch``. ECO A was not routed.

Not done
--------

ECO A's route, closing stage, sign-off run, scan check and hand-off views
on revision 3. The ECO A views in the build remain those of the revision 1
base (r30).

The change of ``flow/eco_lib.tcl`` after ECO B's build, and that of ECO A's
sign-off configuration after ECO B's sign-off run, change the content keys
of ECO B's stages and of its run, so a later ``make`` builds ECO B again
from its patch stage and runs its sign-off again. The procedure that
changed runs only in ECO A's stage.
