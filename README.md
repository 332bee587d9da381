# Bletilla-GTS

Bletilla-GTS is the good-till-time and session-expiry sweeper of one
order-entry partition of an exchange order-entry ASIC. It keeps up to 2,048
armed contingent orders in eight state banks and eight link banks, sweeps
them with a three-level timing wheel, serializes every event on an order
through a one-cycle lock table, and sends expiries on a credit-based channel
behind a token-bucket shaper. The block is one flat level, `bletilla_gts`, in
ASAP7 at 800 MHz with 22 SRAM macros.

![Routed layout of revision 3 (r40), M2 to M7](runs/bletilla_gts_rev3_routed.png)

The design is not signed off, and there is no release yet.

This commit holds revision 3 of the base RTL. It mends faults that the
routed revision 2 showed on legal input, each at its cause and each with a
case that fails on revision 2: equal arrivals ranked by channel in the lock
table and requests waiting behind a channel's head seen by its arrival
checks, slot numbers compared across the 48-bit tick wrap, every wanted pop
taking the next start after a placement, `SLOT_SHIFT` kept through `presetn`
alone, the readies and `exp_valid` low from the assertion of `rst_n`, a
session drain that waits for open pops, and the early bit of events held
across a held close. It also moves an order to
another list in under eight cycles of its bank's list engine on average, so
moving modifies meet their rate of one a cycle, puts a popped node's
insertion ahead of queued placements, starts a pop or confirm that has
waited behind two events ahead of the next one, returns `SLOT_SHIFT` to its
reset value only when `presetn` finds the core in reset or waiting for its
reload word, and lets a pop whose expiry queue is at its high mark make no
claim on its engine, which brings the workload at `SLOT_SHIFT` 10 back to
about revision 2's rate. Synthesis now keeps the banks' copies of the
walker and drain state apart, and the list engine's paths from its link
macro are shorter. A modify that leaves its order in its slot now returns
its list credit without a placement, and the next placement held in the
list engine's copy starts in the cycle in which a move sends its last head
request, so keeping modifies are taken at two a cycle while the walker
passes a slot, and moves to a later slot at one a cycle on every seed tried
(design review, R3-30 and R3-31). A session order kept as a session order
of its epoch, and a time order moved inside a level 1 slot that lies after
the time count's, also return their credit without a placement (R3-34).
The rate and cascade figures come from the least favourable stimuli of the
rate table. The bench cases of every fix run
inside the twelve sign-off runs, and coverage has no exclusion. The reasons
and figures are in `doc/design_review.rst` (sections *Revision 3* and
*Review of the revision 3 specification*, which also lists the faults still
open).

The RTL of this commit is not laid out to GDS. Its base layout (r47, `make
build/bletilla_gts/final.gds THREADS=14`, with global placement now timing
driven by default) reached the clock tree: the func mode reads -30.4 ps of
setup at SS after placement and -61.0 ps (TNS -1.6 ns) after the tree. The
global and detailed routes, the ECO and closing stages, the GDS and the
sign-off run of this RTL have not run.
The RTL before the mend of R3-34 (91bdc73) was laid out to GDS in r46 with
0 routing violations, and its flow session read -22.09 ps of setup at SS at
`exp_valid` after the closing stage; that layout has no sign-off run. The
last layout with a sign-off run is of the RTL of 7c86f35, before the mends
of R3-30, R3-31, R3-33 and R3-34. That RTL was laid out in runs r39 and r40
with `make build/bletilla_gts/final.gds THREADS=14`, from synthesis on
1c3e09b and from the detailed route on 501c904 and 3c50dd1, whose RTL and
flow equal that commit's apart from the ECO stage's recipe for a crash of
OpenROAD as it exits (r40 record), and rebuilt with the same figures in
r44. The ECO stage repaired the routed database and routed it again with 0
violations, and the closing stage and finish wrote the GDS. The sign-off run
`make build/signoff/full.done` on 059cfbd (r41), whose RTL, constraints and
sign-off configuration equal those of 7c86f35 and whose bench lacks the
`keep_slots`, `keep_lists` and `move_later` cases and the rate window of
this commit, reads SIGNOFF OPEN: 27 checks pass, among them slack, DRC,
LVS, equivalence, the gate-level bench, IR drop and the clocks, and only the
goals are open, the throughput misses that `signoff/pending` lists. The
figures below come from that run (`runs/signoff.csv`) and from the own
checks run on the r40 final database (r40), apart from the rates run's rows,
which come from the bench of this commit (r45, r47). ECO B is built on the
r40 layout and its sign-off run reads SIGNOFF OPEN (r43). Neither ECO
revision is routed on the RTL of this commit (*ECO revisions*).

## Targets and results

| Target | Specification | Revision 3, measured: layout of 7c86f35 (r39, r40), sign-off run r41, bench runs r42 on 7c86f35, r45 on the RTL before R3-34 and r47 on this commit |
| --- | --- | --- |
| Events per cycle, workload | 2.0 | 1.317 (open), 1.324 at `SLOT_SHIFT` 10 (r45) |
| Expiries per cycle, workload | 0.5 | 0.261 (open, r45) |
| Arms per cycle, spread lists and random slots | 2.0 | 1.593 and 1.400 (open, r45) |
| Events per cycle, keeping modifies with partial fills and marks | 2.0 | 1.971 on the rates run's handles (r45), 1.919 with handles drawn within their bank on the RTL of 7c86f35 (r42) (open) |
| Level 1 and level 2 cascade, 2,048 orders | at most 1,072 and 2,096 cycles | 2,476 and 2,900 cycles (open, r45) |
| Moving modifies per cycle, later and earlier slot | 1.0 | 1.004 and 1.039 (r45) |
| Keeping modifies per cycle | 2.0 | 2.000 with the time count still, 2.000 in level 0 and level 1 with it running (r45), 2.000 for session orders and for moves inside the next level 1 slot with it running (r47) |
| Cells | planned 90,000 (the requirements' estimate was about 48,000) | 108,635 logic cells at synthesis (r47), 116,631 cells in sign-off's count on the RTL of 7c86f35 (open against the plan) |
| Outline | die 49,500 to 49,510 um2, 1.55 to 1.65 | 280.80 x 176.31 um (49,508 um2, 1.593), core 278.64 x 174.15 um |
| Utilization at the floorplan | 46% at freeze | 51.4% (open, own check fails; the floorplan check passes it as the listed figure; r47) |
| Placement at SS, before the tree (flow session) | within 5% of the period (-62.5 ps) | WNS -9.2 ps, TNS -81.6 ps (r39, single-corner report) |
| Clock tree, flow session at SS | nearly met | WNS -80.2 ps at the port `me_fill_ready` (5 endpoints), hold +3.6 ps; +17.2 ps with SS alone loaded (r39) |
| Global route at SS (flow session) | no overflow, nearly met | no overflow, WNS -22.6 ps, hold +4.8 ps (r39) |
| Detailed route, signals on M2 to M7 | no violation | 0 in 1 h 19 min at 14 threads (r39), and 0 after the ECO stage's repair and second route (1 h 23 min, r40) |
| Router memory | at most 24 GB, a sign-off run beside it | 41.8 GB in the detailed route and 44.1 GB in the ECO stage's second route, under jemalloc; 42.2 and 44.4 GB on the RTL of this commit (r46) (open) |
| Setup at SS, sign-off, extracted | met, func and shift | met, +6.8 ps (78,022 timed endpoints) |
| Hold at FF, sign-off | met | met, +3.1 ps |
| Clock insertion delay from the `clk` pin | at most 350 ps | 203.8 ps at SS, 130.2 ps at FF on the final database with extracted parasitics (318.5 and 219.4 ps on the tree stage's database, placement estimate) |
| Clock skew | at most 80 ps | 27.9 ps at SS, 19.6 ps at FF (the same check on the final database) |
| Slew and capacitance | within the limits | pass (13 of 13 items) |
| Static IR drop, fed at the M7 pins | at most 3% | 1.90% and 1.67% on the two rails (estimate, ideal supplies at the pins) |
| DRC, LVS, equivalence, gate-level bench, crossings, parasitics, corners, power | pass | pass (power 159.1 mW, estimate) |
| Routing, grid, macros and clocks checks | pass | pass |
| Bench runs | all pass | 12 of 12 (16 of 16 items), each with the cases folded into it |
| Line and branch coverage | 90% each | pass, no exclusion (sign-off run) |
| Mutants | as the limits | pass, 27 of 30 caught and 20 of 20 in control logic, three survivors listed since revision 2 |
| Control outputs known after reset (own four-state check) | none unknown | fails: outputs known, but 0 of 4 expiries left at both `pclk` phases, from the unreset `presetn` edge count (design review, *Found while making revision 3*) |
| Scan shift, eight chains (own check) | every chain shifts | pass, chains of 2,608 (six), 2,605 and 210 flops |
| Pin order of the hand-off LEF (own check) | as `doc/pin_order.csv` | pass, 596 pins |

## ECO revisions

ECO A (a fill wins against an expiry by match time) and ECO B (a `CTRL` bit
that holds session-close expiries during auction) are specified in
`doc/plan.rst` and `doc/interface.rst`, and each is a patch in `eco/` with a
design file and a sign-off configuration of its own. Both patches are made
on the RTL of this commit, generated from a copy of the sources
as `eco/eco.mk` describes, and carry the revision 3 mends where their own
code had the fault: ECO A's contention takes the lanes' channel rank and no
longer compares the channel heads, and ECO B's registers follow the base's
`presetn` rule. Under ECO B a bank's session drain makes no claim on its
engine's start after a placement while the hold is in effect (design
review, R3-10). On this commit both
patched benches pass their twelve sign-off runs, with `hold_start` and
`held_walker` under ECO B and `lane_holds` under ECO A. Under ECO B the model
charges a walker drain's wait for a dropped session pop (R3V-7).

The ECO flow (`flow/eco_flow.mk`) synthesizes a patched RTL, finds the base
nets where the function first differs (patch points), re-drives them with a
few gates proved in ABC, joins new flops to clock leaves and chains, and
routes globally; `doc/flow.rst` gives its stages.

ECO B was built on the r40 `close.odb` in r43 (`make ECO_ROUTE=1
build/bletilla_gts_eco_b/final.gds THREADS=14` on e9e0f7f, whose ECO B
sources and ECO flow equal this commit's apart from the repair on global
routes, which only ECO A runs). It adds or moves 87 instances
(10 spares taken; eight of the 87 are base flops renamed by the patched
synthesis, which keep their place and clock leaf), within the limit of 300.
Its patch drops a waiting session pop for a walker drain or a due pop only
while the bank's copy of the hold is high, so that with the hold low every
base register keeps its function. The route from the guides ended with 0
violations. Its sign-off run (`make -k signoff-eco_b THREADS=8` on
1194187, whose RTL, constraints and ECO B sign-off configuration equal
this commit's, and whose patched bench lacked only the bank 5 pass of
`session_stream`) reads SIGNOFF OPEN: 28 checks pass, among them slack (setup
+6.2 ps at SS, hold +3.6 ps at FF), frozen, equivalence, the RTL
comparison, DRC, LVS, the gate-level bench and IR drop (1.90%), and only the
goals are open, the base's throughput misses. Scan shift passes on its
eight chains, the clock tree on its final database has 203.8 ps insertion
and 27.9 ps skew at SS, and its hand-off views are built.

ECO B is not routed on the RTL of this commit. A clean build of 91bdc73
by `make signoff` failed
ECO B's electrical check: 56 pins over the slew limit at SS, the worst
`eco_eco_b_cell_849/A2` at 0.690 ns against 0.32 ns, 49 pins at TT and FF,
and three more electrical items. On that RTL ECO B's patch took 106 patch
points and 1,297 new cells (22 points and 86 cells on the r40 base), and
the patch stage's repair, which held every base cell, stopped at the first
held load before which it would put a buffer, so every later net kept its
slew (design review, E3-7). The repair now leaves the base loads of new
nets free and then buffers the nets of those that go back to their own
size, and the stage fails when the patched database has more slew or
capacitance violations than the base on placement parasitics
(`ECO_LIMITS`). The old repair's result on the base's tree-stage
database reads 0 -> 56 slew violations and fails the check, and the
mended patch stage on the r46 closed base reads 0 -> 0 for slew and for
capacitance. It adds or moves 518 instances there, against the ECO limit
of 300 (`signoff/pending`, r46). ECO B's route, GDS and sign-off
run were not repeated on the mended flow, so whether its electrical check
now passes is not known.

The patch had grown because synthesis of the patched RTL folded the
session hold's OR with the high mark into the pop claim and session start
gates of most link engines, so the comparison found no net of the
high-mark flop's function there and copied the placement start logic
behind it. ECO B's RTL now keeps that OR in a net of its own
(`sess_blocked`), and every bank takes one gated point on the flop (r48).
Against the base synthesis of this commit the patch takes 22 points with 35
new cells. On the base synthesis of 6839937 it took 20 points with 44 new
cells, where the former form took 64 with 857, and its function is the same
at every register. On a placed base of c14555c its patch stage adds or
moves 59 instances, against 119 for the former form.
ECO B has not been run on a routed base of this RTL.

ECO A is not routed on revision 3. Its RTL keeps every base function while
its new flops are 0: the sequence count takes a message at its load and
gives a dropped one back, each bank takes the winning fill's mark from a
flop, and the drop's flops hand the lock to the winning fill one cycle
after the drop, without changing the grant (plan, *ECO A revision*). Its
patched bench passes the twelve runs. Its patch stage on the r40
`close.odb` (r43) added or moved 614 instances (713 spares taken), against
the limit of 300 and below the 1,260 of revision 1's final database, and
missed setup at SS on its global routes by 39.2 ps at the top bit of the
sequence count (`doc/flow.rst`, *ECO A on revision 3*). Most of those
instances rebuilt base logic: the grant was held after a drop, and
synthesis split the select of the count in two gates, so the comparison
found few base nets to patch. The patch now reaches the base through fewer
nets, and on one base netlist its comparison takes 97 patch points and 753
new cells where the form of r43 takes 253 points and about 1,190 cells
(r49). On a placed trial database without repair its patch stage adds or
moves 475 instances (279 spares taken), against the limit of 300, and its
setup on the new form is not measured. On the base synthesis of this
commit the comparison leaves two bits of the granted event register
(`gr_event`) unexplained with the new flops at 0, which was not traced.

The base's hand-off views were built from the r40 final database
(`make handoff-base`) and ECO B's from the r43 final database
(`make -k signoff-eco_b`). ECO A's views in the build are of the revision 1
base (r30).

## What is open

These items are open. The sign-off misses among them have rows with their
figures in `signoff/pending`:

- the layout of this commit's RTL, which reached the clock tree with
  -61.0 ps of setup at SS in the func mode and has no route, GDS or
  sign-off run (r47). The RTL before
  R3-34 was laid out to GDS in r46 with -22.09 ps of setup at SS at
  `exp_valid` in the flow session and no sign-off run. The last layout
  with a sign-off run is of 7c86f35 (r39, r40, r44);
- the bench alone does not see a modify kept in a period that the time
  count has reached: a copy of the RTL without the period compare passes
  the twelve runs, and only the keep probe (`bench-probe-keep`, in `make
  ci`) fails it (r47);
- ECO B on the RTL of this commit: its sign-off run in a clean build of
  91bdc73 failed the electrical check, 56 pins over the slew limit at SS
  (worst 0.690 ns against 0.32 ns) and 49 at TT and FF, with three more
  electrical items. The patch stage's repair is mended (E3-7), but the
  revision is not routed or signed off again on the mended flow. Its
  patch stage on the r46 base added or moved 518 instances, against the
  ECO limit of 300 (r46), and with the hold in a kept net 59 on a placed
  base of c14555c (r48), which is not the routed base that the limit
  judges;
- ECO A on the revision 3 base: its patch stage on a placed trial database
  adds or moves 475 instances before repair, against the limit of 300, and
  its setup on this form is not measured (r49). It is not routed, signed
  off, scan-checked or given views, and the ECO A views in the build are of
  the revision 1 base;
- throughput, measured on spread lists with the pipeline's fill and drain
  left out, each figure the least favourable over seeds 1 to 1,024 of its
  stimulus on the RTL before R3-34 (r45; seeds 1 to 253 on this RTL give
  the same least figures or better, r47): the workload, 1.317 events and 0.261 expiries a cycle
  against 2.0 and 0.5; arms, 1.593 a cycle on spread lists and 1.400 at
  random slots; the mix of keeping modifies on both parser channels with
  partial fills and marks, 1.971 on the rates run's handles (1.919 with
  handles drawn within their bank on the RTL of 7c86f35, r42, not measured
  again); the level 1 and level 2 cascades, 2,476 and 2,900 cycles against 1,072
  and 2,096 (rows in `signoff/pending`). Moves to a later and to an earlier
  slot (1.004 and 1.039 at the least) and keeping modifies (2.000) meet
  their rates on every seed tried;
- this RTL's size: 108,635 logic cells against the planned 90,000, and
  51.4% utilization at the floorplan (r47; 106,773 and 50.9% before the
  mend of R3-34, 106,110 and 50.7% on the RTL of 7c86f35), outside the
  utilization check's
  46 +- 1% and the floorplan check's band of 40 to 50%, which passes it only
  as the figure that the pending list states;
- the own four-state check, which fails on this RTL because the `presetn`
  edge count of the configuration crossing has no reset. It passes with each
  of the count's four start values deposited (design review, *Found while
  making revision 3*);
- faults still open (`doc/design_review.rst`): a cascade behind an arm
  stream that term C does not charge (R3-11), far orders that the cascade
  term does not count (RV-4), a count that goes back under the due list
  (RV-7), the hold wait inside the bound's constant (RV-10), the `link`
  run's notice rate with three other seeds (V2-6), the level 2 cascade
  bound, which does not count the walker's crossing of empty periods after
  a step of the count (R3-23), three session cases
  that may no longer reach their races after the state port's new start
  rule (R3V-4), and the ECO B case of R3V-7, which also passes with the
  bound's 13-cycle term taken out of the model; under ECO A the wait in
  `S_IDLE` that each bank's fill mark relies on is checked by a probe on
  two patched runs but by no assertion in the patch or proof (E3-4);
- mutant survivors (design review, *Revision 2* and `make ci`). Under
  ECO B the hold copy inverted in bank 5's session drain term survived the
  r41 and r43 runs, because `session_stream` drained bank 6 alone. The
  patched case now also drains bank 5 and fails on that mutant, but the
  ECO B mutant check has not been run again (R3-29);
- the router's memory: 41.8 GB in the detailed route (r39) and 44.1 GB in
  the ECO stage's second route (r40), and 42.2 and 44.4 GB on the RTL of
  this commit (r46), against the aim of 24 GB;
- `make signoff` as one command for all three revisions, and so release 1.0.
  It keeps every finished stage by the content of its inputs and can go on
  in a later session, and its phases are expected to take about 8 h 25 min
  to 9 h 20 min here (`doc/flow.rst`, *The whole run*).

`runs/signoff.csv` holds the figures of the r41 sign-off run of the
revision 3 base and of the r43 run of ECO B on it, and those of the r30 run
of ECO A on the revision 1 base (written by `signoff run --record`).

## Use

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator, KLayout's Python module, and the sign-off command
`signoff`, which the project needs and does not contain. The detailed router
runs under jemalloc from Debian's `libjemalloc2`. The flow finds the ASAP7
platform under `$FLOW_HOME/platforms/asap7` and runs KLayout's Python module
with `$PYTHON_EXE`. Where the environment does not set them, the Makefile
gives `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE` the paths of the build machine
(`/opt/orfs/flow`, `/opt/pdk` and `/opt/eda/bin/python3`) and exports them, so
`make signoff` also runs from an empty environment
(`env -i PATH=$PATH HOME= make signoff`).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make -j 2 ci`, the sign-off checks beside the flow (about 10 minutes on the build machine) |
| `make ci` | `signoff` on lock, design, bench, coverage and mutants (no goals: the throughput and outline goals are judged only in the whole run, which has the placement check); the flow through global placement with its checks; the early sign-off run; the close probe, the ECO A head wait probe and the keep probe (`bench-probe-close`, `bench-probe-eco-a`, `bench-probe-keep`) |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving a database in `build/bletilla_gts/` |
| `make cts`, `make global-route`, `make route`, `make eco`, `make close`, `make finish`, `make gds` | back-end stages, each saving a database |
| `make clock-tree-check`, `make clock-tree-final-base`, `make own-checks` | the project's own checks on the tree stage's database, on the final database with extracted parasitics (also `clock-tree-final-eco_a` and `eco_b`), and on the final database (`CHECK_DB=` for another) |
| `make handoff` | for the base and every ECO revision with a final database: GDS, netlist, abstract LEF, SPEF, Liberty models per mode and corner (each in a session of its own), SDC, and the pin order checked by `make check-pin-order` |
| `make route-image` | pictures of the routed GDS and the global-route congestion map |
| `make build/bletilla_gts_eco_a/eco_placed.done`, `make check-eco-size-eco_a` | an ECO revision on the routed base up to global route, and its instance count (also `eco_b`) |
| `make ECO_ROUTE=1 build/bletilla_gts_eco_a/final.gds` | an ECO revision's routes, closing stage, finish and GDS; for ECO A the first route, the repair on its extraction and the second route (r30: 68 and 59 min at `THREADS=14`, about 40 GB each) (also `eco_b`, with one route) |
| `make signoff` | the build from synthesis to GDS and the sign-off run with `--record`, for the base and each ECO revision, with each ECO's instance count and scan shift, the hand-off views of every revision and the own checks; it keeps every stage that an earlier call finished, judged by the content of its inputs, so a clean build needs an empty `build/` (`doc/flow.rst`, *The whole run*) (r27, base only with `SIGNOFF_REVS= HANDOFF_REVS=base`: 5 h 9 min in all at `THREADS=14`, of them 3 h 6 min to GDS, 94 min the sign-off run at `-j 14` with a CI run beside it for 28 min (r26: 85 min alone, 14.9 GB), and 32 min the hand-off views and own checks; 41.5 GB resident at its peak, in the ECO stage's route) |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make -f tb/depth.mk bench-depth` | the workload at `LOCK_DEPTH` 24 and 48 |
| `make -f tb/depth.mk bench-runs` | the twelve bench runs of `design.json` on Verilator, with the cases folded into them |
| `make -f tb/depth.mk bench-misses` | the listed misses (`commit_overtake`), which fails while any of them fails |
| `make -f tb/depth.mk bench-probe-engine` | the workload, rates, cascade and session runs with a probe in the lock table and the list engines, which counts what each lane waits for and the cycles of each engine operation |
| `make -f tb/depth.mk bench-measure` | the plan's mix offered at half a command a cycle on each channel (`workload_offered`, with three rules for the banks of new offers) and the mix rate counted from the first offer to the last accept (`mix_spread`), over seeds 1 to 4; `MEASURE_RTL=` measures another copy of the RTL with the same bench |
| `make -f tb/depth.mk bench-probe-close` | `drain_end_pop`, `held_close_tick` and `session_stream` with a probe in the wheel and the list engines, which checks every close against its drain's end and every session pop after it, and counts the session drain's waits behind queued placements |
| `make -f tb/depth.mk bench-probe-keep` | `rates`, `workload`, `race` and `session` with a probe in every bank, which reads the node's link word at each modify kept without a placement and fails on a time order kept in a later period whose node is not on a level 1 or level 2 list, on a session order not on its epoch's session list, or when the runs check no keep of either kind |
| `make -f tb/depth.mk bench-probe-eco-a` | `race` and `workload` on the ECO A patched sources with a probe in every bank's state pipeline, which checks that each event taken started in the cycle before and that its fill mark equals its head's, and fails when it checks no event or its runs see no fill that won against an expiry (about 3 min to build, 5 s to run) |

`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the specification
- `doc/interface.rst`: ports, formats, registers and the outcome of requests that meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/protocol_models.rst`: what the protocol models check and found
- `doc/flow.rst`: the flow and the derivation of the outline
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and records
