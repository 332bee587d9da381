# Bletilla-GTS

Bletilla-GTS is the good-till-time and session-expiry sweeper of one
order-entry partition of an exchange order-entry ASIC. It keeps up to 2,048
armed contingent orders in eight state banks and eight link banks, sweeps
them with a three-level timing wheel, serializes every event on an order
through a one-cycle lock table, and sends expiries on a credit-based channel
behind a token-bucket shaper. The block is one flat level, `bletilla_gts`, in
ASAP7 at 800 MHz with 22 SRAM macros.

![Routed layout of revision 2, M2 to M7](runs/bletilla_gts_rev2_routed.png)

The design is not signed off, and there is no release yet.

This commit holds revision 2 of the base RTL. It takes in three changes,
each found by a bench run that failed on the first revision: the session
close window, so that arms and modifies accepted before a close join the
closing session (`late_arms`, EB-3), a third list engine with a head cache
in each bank, and a due list in each bank for orders whose slot already lies
behind the walker when they are placed (`far_arms`, `overdue`). The list
engine and lock grant are pipelined for placement (design review, R2-16).
Two further fixes came from `reset_both` failing with 7 of 60 seeds other
than its sign-off seed (R2-17): the walker takes up the new slot numbering
after a `SLOT_SHIFT` change with `RUN` set (bench run `shift_change`), and
a pop expires an order only once its slot has ended. `reset_both` now
passes with seeds 1 to 60. Revision 2 synthesizes to 98,172 logic cells
against the planned 90,000 and fills the fixed outline to 48.7% at the
floorplan. The reasons and figures of each change are in
`doc/design_review.rst` (sections *Revision 2*, *Revision 2 verification*
and *Review of the revision 2 specification*), which also lists the faults
still open in it.

The revision 2 column of the table below comes from run r35: `make -k -j 2
signoff-base THREADS=14` from synthesis to the sign-off run, started at
5c80f90 (the RTL of 8a35629, unchanged since), with the bench cases and
coverage configuration of d19d451 in the checkout when its sign-off run
started. It took 4 h 9 min with the hand-off views and own checks, and the
router peaked at 42.7 GB in the ECO stage's second route. Its sign-off run
reads SIGNOFF OPEN with 27 checks passed and only the goals open (the six
throughput rows of `signoff/pending`), and the own checks pass but for
utilization, which has its pending row. The base hand-off views are built
from the r35 final database. The revision 1 column gives the figures of the
RTL of 76e5ed6, from run r27 (`make signoff THREADS=14 SIGNOFF_REVS=
HANDOFF_REVS=base` from an empty `build/` on a clean checkout of 8a23f6b,
SIGNOFF OPEN with only the goals open). The ECO A figures come from run r30
and the ECO B figures from r24 and r25, on the revision 1 base; neither ECO
has been run on revision 2 yet. The routed picture above is of r35.

## Targets and results

| Target | Specification | Revision 1, measured | Run | Revision 2 (this commit, r35), measured |
| --- | --- | --- | --- | --- |
| Events per cycle, workload | 2.0 | 1.36 (open) | bench `test=workload` | 1.344 (open) under the plan's mix at its rates, bench run of this commit |
| Expiries per cycle, workload | 0.5 | 0.33 (open) | bench `test=workload` | 0.240 (open) over the same window as the events, bench run of this commit |
| Cells | planned 90,000 (the requirements' estimate was about 48,000) | 88,856 logic cells at `LOCK_DEPTH` 24 | r23, r26, r27 | 98,172 logic cells (open against the plan), r35 |
| Outline | die 49,500 to 49,510 um2, 1.55 to 1.65 | 280.80 x 176.31 um (49,508 um2, 1.593), core 278.64 x 174.15 um | r23, r26, r27 | the same outline, r35 |
| Utilization at the floorplan | 46% at freeze | 46.1% | r23, r26, r27 | 48.7% (open, own check fails), r35 |
| Placement at SS, before the tree (flow session) | within 5% of the period (-62.5 ps) | +39.9 ps with the revision 2 spare pool | r32 | WNS -49.0 ps, TNS -907.9 ps, r35 |
| Clock tree, flow session at SS | nearly met | WNS +2.8 ps, hold +1.2 ps | r22, r27 | WNS -57.4 ps, hold +1.5 ps, r35 |
| Global route at SS (flow session) | no overflow, nearly met | no overflow, WNS -9.0 ps, hold +5.0 ps | r22, r27 | no overflow, WNS -15.1 ps, hold +5.0 ps, r35 |
| Detailed route, signals on M2 to M7 | no violation | 0, unbounded, five optimization iterations in 64 min at 14 threads | r27 | 0 in 50 min at 14 threads, and 0 after the ECO stage's repair and second route (47 min), r35 |
| Router memory | at most 24 GB, a sign-off run beside it | 38.5 GB, and 40.5 GB in the ECO stage's route, under jemalloc (open); a route that keeps the existing wires passed 27 GB before a fifth of its first iteration | r27; r23 for the kept wires | 40.5 GB in the detailed route and 42.7 GB in the ECO stage's second route, under jemalloc (open), r35 |
| Setup at SS, sign-off, extracted | met, func and shift | met in both modes, worst +7.5 ps | r23, r26, r27 | met in both modes, worst +5.3 ps (func, SS), after the ECO stage's repair and second route, r35 |
| Hold at FF, sign-off | met | met in both modes, worst +3.9 ps, after 6 threshold-voltage swaps in the closing stage (r22: -7.3 ps) | r23, r26, r27 | met in both modes, worst +2.8 ps at FF, after 7 threshold-voltage swaps in the closing stage, r35 |
| Clock insertion delay from the `clk` pin | at most 350 ps | 319.7 ps at SS, 217.8 ps at FF | r22, r27 | 323.0 ps at SS, 221.8 ps at FF (own check), r35 |
| Clock skew | at most 80 ps | 37.4 ps at SS, 36.1 ps at FF | r22, r27 | 41.3 ps at SS, 38.8 ps at FF, r35 |
| Slew and capacitance | within the limits | pass (r22: 2 pins over the SS slew limit on one net) | r23, r26, r27 | pass, 0 pins over, r35 |
| Static IR drop, fed at the M7 pins | at most 3% | VDD 1.90%, VSS 1.67% at 152 mW | r23, r26, r27 | VDD 1.90%, VSS 1.67% at 154.6 mW, r35 |
| Routing, DRC, LVS, grid, equivalence, gate-level bench, crossings, power, clocks, constraints, macros | pass | pass | r23, r26, r27 | pass, r35 |
| Bench runs | all pass | 12 of 12 (16 of 16 items) | r23, r26, r27 | 12 of 12 (16 of 16 items), r35 sign-off run |
| Line and branch coverage | 90% each | 99.9% and 99.5% | r23, r26, r27 | 99.65% and 99.71%, r35 sign-off run |
| Mutants | as the limits | pass, with seven survivors listed | r23, r26, r27 | pass, 26 of 30 caught and 20 of 20 in control logic, four survivors listed (design review, Revision 2), r35 sign-off run |
| Control outputs known after reset (own four-state check) | none unknown | pass with `pclk` from 6.0 ns and from 9.5 ns | r23, r26, r27 | pass with `pclk` from 6.0 ns and from 9.5 ns, r35 |
| Scan shift, eight chains (own check) | every chain shifts | pass | r23, r26, r27 | pass, chains of 2,441 (six), 2,438 and 178 flops, r35 |
| Pin order of the hand-off LEF (own check) | as `doc/pin_order.csv` | pass, 596 pins | r23, r26, r27 | pass, 596 pins, r35 |

## ECO revisions

ECO A (a fill wins against an expiry by match time) and ECO B (a `CTRL` bit
that holds session-close expiries during auction) are specified in
`doc/plan.rst` and `doc/interface.rst`, and each is a patch in `eco/` with a
design file and a sign-off configuration of its own. Both patches are made
on the revision 2 RTL of this commit, and both patched benches pass 16 of 16
items there (`signoff run --only lock,design,bench` on each configuration).
On revision 2 ECO B also drops a bank's session pop that waits for a full
session queue while the bank has walker or due-list work, because a hold
would otherwise stop the walker (`doc/design_review.rst`, EB-5), and ECO A
masks a dropped commit out of the lanes' registered hits, which revision 2
added (EA-R22). Neither ECO has been routed on a revision 2 database, and
only ECO B's patch stage has run on one (*What is open*). The routed ECO
figures below come from the first base revision.
The ECO flow (`flow/eco_flow.mk`) synthesizes a patched
RTL, finds the base nets where the function first differs (patch points),
re-drives them with a few gates proved in ABC, joins new flops to clock
leaves and chains, and routes globally.

- ECO B is routed on the base `close.odb` (r24) and its sign-off run reads
  SIGNOFF OPEN with 28 checks passed and only the goals open, the base's
  throughput misses (r25). It adds 21 instances and takes 2 spares, whose
  tie cells go, within the limit of 300 on added and moved instances (r32). Its route from the guides took
  64 min at 39.2 GB with 0 violations, and its closing stage needed no
  swap. Setup at SS is met by 3.4 ps and hold at FF by 3.8 ps. Scan shift
  passes on eight chains, and its hand-off views are built. In r24 the
  frozen check could not read the start database, where a scan-enable
  buffer had the name of a net. The closing stage now renames such
  instances, and r25 judged the r24 final database against the renamed
  start. The ECO B route, closing stage and finish, run again on the
  renamed start, gave a final DEF equal to r24's byte for byte (r25 record).
- ECO A lets the confirm leave as in the base and registers the drop,
  which clears the bank's confirm valid and `exp_valid` one cycle later. The
  sequence number is counted at the port, and each lane has its own compare
  ahead of the lane select. Its patched bench passes the twelve runs. The
  patch stage taps large nets at their nearest branch, sizes the new cells on
  SLVT, keeps dead base cells in place and repairs on a full global route
  with base cells held to their size. Since r29 it gives the registers after
  new logic 60 ps more setup margin there, repairs hold, and keeps scan
  inputs behind a patch point's buffers on the old value, and the closed
  database takes a flavour-swap setup round. Its first route from the guides
  took 68 min at 39.4 GB with 0 violations (r29), but lost 41 ps against the
  global-route estimate on a base path, and sign-off missed setup there by
  7.3 ps. Since r30 the routed database is repaired on its own extraction,
  with placed cells kept in place and size, and routed again from the guides
  (59 min at 39.5 GB, 0 violations), and the setup round also tries the
  capturing flop. The r30 sign-off run reads SIGNOFF OPEN with 28 checks
  passed and only the goals open, the base's throughput misses: setup +7.6 ps
  at SS on a lock-grant path through the new logic, hold +4.1 ps at FF, and
  equivalence, the frozen base, DRC, LVS and the patched bench pass. The own
  scan check passes on its final database. ECO A does not fit the ECO limit:
  it adds or moves 1,260 instances on its final database (1,251 added, 9
  taken spares moved off their place), with 57 spares taken, 351 cells
  resized (most of them threshold-voltage swaps of base cells by repair) and
  72 removed reported beside them (r32), a listed miss with its forms in
  `doc/flow.rst` and EA-R7 and EA-R12 in `doc/design_review.rst`.

The base's hand-off views were built from the r35 final database of
revision 2. ECO B's were built from the r24 final database, whose r25
sign-off run reads SIGNOFF OPEN, and ECO A's from the r30 final database,
whose sign-off run reads SIGNOFF OPEN, both on the revision 1 base. ECO A is
still over the ECO limit of 300 instances.

## What is open

These items are open. The sign-off misses among them have rows with their
figures in `signoff/pending`:

- revision 2's base is routed and its sign-off run reads SIGNOFF OPEN with
  only the goals open (r35), but its utilization own check fails (48.7% at
  the floorplan, pending row), and its RTL freezes at 8a35629 only once both
  ECOs have been made on it;
- neither ECO has been made on the revision 2 routed base. Their patches
  apply to this RTL and both patched benches pass 16 of 16 items, but the
  ECO A patch stage on revision 2 finds 139 patch points with 2,399 new
  cells before spares (the first revision's form needed about 510), and the
  `[frozen]` exceptions of both ECO configurations still name revision 1
  registers (EA-R21). ECO B's patch stage has run on the r35 closed base
  (204 cells added at 18 patch points, 43 of them on spares, and 41 repair
  buffers, 14 on spares), but it is not routed or counted yet. The hand-off
  views of the ECOs are of revision 1;
- throughput, measured on spread lists with the pipeline's fill and drain
  left out: the workload (1.344 events and 0.240 expiries a cycle under the
  mix), arms (1.595, 1.581 at random slots), moving and earlier modifies
  (0.719 and 0.705 against 1), the mix of keeping modifies on both parser
  channels with partial fills and marks (1.950) and both cascades (2,727
  and 2,731 cycles) miss. Each bank's list engine still runs one operation
  at a time, and the lanes wait for event credits that return at the state
  read;
- revision 2's size: 98,172 logic cells against the planned 90,000, and
  48.7% utilization at the floorplan, outside the utilization check's
  46 +- 1%;
- faults found in revision 2 and not yet fixed (`doc/design_review.rst`):
  far orders that the lateness bound's
  cascade term does not count (RV-4), a count that goes back under the due list
  (RV-7), the hold wait inside the bound's constant (RV-10), and the `link`
  run's notice rate with three other seeds (V2-6);
- four mutants survive (design review, *Revision 2*), two of them with no
  case written yet;
- the router's memory: 40.5 GB in the detailed route and 42.7 GB in the
  ECO stage's second route (r35), against the aim of 24 GB. On r35 the
  flavour swaps left setup at -20.0 ps, so the ECO stage repaired the route
  and routed it again;
- ECO A: its size is over the limit of 300 in every form tried (1,260
  instances added or moved in r30, counted in r32), and on revision 2 its
  patch stage starts from 2,399 new cells;
- `make signoff` as one command for all three revisions, and so release 1.0.
  Since r31 it keeps every finished stage by the content of its inputs and
  can go on in a later session, and its phases are expected to take about
  8 h 25 min to 9 h 20 min here (`doc/flow.rst`, *The whole run*). The base
  stages of r35 are the first part of it on revision 2.

The bench cases `far_arms` and `late_arms` failed on the first revision's
routed RTL and pass on revision 2, as do `overdue`, `overdue_stream`,
`drain_race` and `shift_change`. These six run within the twelve sign-off
runs, and `reset_both` runs there with two more seeds (specification,
*Verification*). `make -f tb/depth.mk bench-misses` lists no run.

`runs/signoff.csv` holds the figures of the r35 sign-off run of the revision
2 base, and those of the r30 run of ECO A and the r24 and r25 runs of ECO B
on the revision 1 base (written by `signoff run --record`).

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
| `bash .ci/run` | the test command: `make ci` (about 23 minutes on the build machine) |
| `make ci` | `signoff` on lock, design, bench, coverage and mutants (no goals: the throughput and outline goals are judged only in the whole run, which has the placement check); the flow through global placement with its checks; the early sign-off run |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving a database in `build/bletilla_gts/` |
| `make cts`, `make global-route`, `make route`, `make eco`, `make close`, `make finish`, `make gds` | back-end stages, each saving a database |
| `make clock-tree-check`, `make own-checks` | the project's own checks on the tree and on the final database (`CHECK_DB=` for another) |
| `make handoff` | for the base and every ECO revision with a final database: GDS, netlist, abstract LEF, SPEF, Liberty models per mode and corner (each in a session of its own), SDC, and the pin order checked by `make check-pin-order` |
| `make route-image` | pictures of the routed GDS and the global-route congestion map |
| `make build/bletilla_gts_eco_a/eco_placed.done`, `make check-eco-size-eco_a` | an ECO revision on the routed base up to global route, and its instance count (also `eco_b`) |
| `make ECO_ROUTE=1 build/bletilla_gts_eco_a/final.gds` | an ECO revision's routes, closing stage, finish and GDS; for ECO A the first route, the repair on its extraction and the second route (r30: 68 and 59 min at `THREADS=14`, about 40 GB each) (also `eco_b`, with one route) |
| `make signoff` | the build from synthesis to GDS and the sign-off run with `--record`, for the base and each ECO revision, with each ECO's instance count and scan shift, the hand-off views of every revision and the own checks; it keeps every stage that an earlier call finished, judged by the content of its inputs, so a clean build needs an empty `build/` (`doc/flow.rst`, *The whole run*) (r27, base only with `SIGNOFF_REVS= HANDOFF_REVS=base`: 5 h 9 min in all at `THREADS=14`, of them 3 h 6 min to GDS, 94 min the sign-off run at `-j 14` with a CI run beside it for 28 min (r26: 85 min alone, 14.9 GB), and 32 min the hand-off views and own checks; 41.5 GB resident at its peak, in the ECO stage's route) |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make -f tb/depth.mk bench-depth` | the workload at `LOCK_DEPTH` 24 and 48 |
| `make -f tb/depth.mk bench-runs` | the twelve bench runs of `design.json` on Verilator, with the cases folded into them |
| `make -f tb/depth.mk bench-misses` | the listed misses, none at present,, which fails while any of them fails |

`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the specification
- `doc/interface.rst`: ports, formats, registers and the outcome of requests that meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/protocol_models.rst`: what the protocol models check and found
- `doc/flow.rst`: the flow and the derivation of the outline
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and records
