# Bletilla-GTS

Bletilla-GTS is the good-till-time and session-expiry sweeper of one
order-entry partition of an exchange order-entry ASIC. It keeps up to 2,048
armed contingent orders in eight state banks and eight link banks, sweeps
them with a three-level timing wheel, serializes every event on an order
through a one-cycle lock table, and sends expiries on a credit-based channel
behind a token-bucket shaper. The block is one flat level, `bletilla_gts`, in
ASAP7 at 800 MHz with 22 SRAM macros.

![Routed layout, M2 to M7](runs/bletilla_gts_routed.png)

The design is not signed off, and there is no release yet. The layout and
sign-off figures of the base come from run r27: `make signoff THREADS=14
SIGNOFF_REVS= HANDOFF_REVS=base` as one uninterrupted command from an empty
`build/` on a clean checkout of 8a23f6b, with an empty `HOME` (5 h 9 min,
41.5 GB resident at its peak, in the ECO stage's route). It left out the two
ECO revisions, whose routes and sign-off runs would add about 6 h. Every
stage gave the figures of r26, and the final DEF equals r23's byte for byte
(the r27 record). The sign-off run ended as in r23 and r26, in SIGNOFF OPEN
with 27 checks passed: only the goals are open, on their pending rows. The
own checks passed with their planted failures seen, and the base hand-off
views were built. The base RTL is that of this commit. After 8a23f6b the
flow changed the ECO A patch, the ECO flow, the instance count and the spare
pool, which is now sized from ECO A for the second base revision (r32), so a
build from this commit places 1,533 spares where r23 placed 600 and its
databases differ from r23's from global placement on. The ECO A figures come
from run r30, on the ECO A patch of bca57fc, the ECO flow of 8e2b5e7 up to
the first route (r29) and the repair, second route and setup round of
0b29bf6. The ECO stages now take spares first (r32). The base's routed pictures
are of r22, whose wires r23, r26 and r27 keep, and ECO A's of r30.

The RTL was frozen at 7290e38 and changed in 3ea6942 (a lost queue
reservation found by the bench run `collide`) and in one later merge: the
configuration crossing's registers take their own domain's reset
asynchronously, `SLOT_SHIFT` accepts 4 to 27, and the transmit unit drops and
flags credits beyond `EXP_CREDITS`, each found by a bench case that failed
first (`doc/design_review.rst`).

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Events per cycle, workload | 2.0 | 1.36 (open) | bench `test=workload` |
| Expiries per cycle, workload | 0.5 | 0.33 (open) | bench `test=workload` |
| Cells | planned 90,000 (the requirements' estimate was about 48,000) | 88,856 logic cells at `LOCK_DEPTH` 24 | r23, r26, r27 |
| Outline | die 49,500 to 49,510 um2, 1.55 to 1.65 | 280.80 x 176.31 um (49,508 um2, 1.593), core 278.64 x 174.15 um | r23, r26, r27 |
| Utilization at the floorplan | 46% at freeze | 46.1% | r23, r26, r27 |
| Clock tree, flow session at SS | nearly met | WNS +2.8 ps, hold +1.2 ps | r22, r27 |
| Global route at SS (flow session) | no overflow, nearly met | no overflow, WNS -9.0 ps, hold +5.0 ps | r22, r27 |
| Detailed route, signals on M2 to M7 | no violation | 0, unbounded, five optimization iterations in 64 min at 14 threads | r27 |
| Router memory | at most 24 GB, a sign-off run beside it | 38.5 GB, and 40.5 GB in the ECO stage's route, under jemalloc (open); a route that keeps the existing wires passed 27 GB before a fifth of its first iteration | r27; r23 for the kept wires |
| Setup at SS, sign-off, extracted | met, func and shift | met in both modes, worst +7.5 ps | r23, r26, r27 |
| Hold at FF, sign-off | met | met in both modes, worst +3.9 ps, after 6 threshold-voltage swaps in the closing stage (r22: -7.3 ps) | r23, r26, r27 |
| Clock insertion delay from the `clk` pin | at most 350 ps | 319.7 ps at SS, 217.8 ps at FF | r22, r27 |
| Clock skew | at most 80 ps | 37.4 ps at SS, 36.1 ps at FF | r22, r27 |
| Slew and capacitance | within the limits | pass (r22: 2 pins over the SS slew limit on one net) | r23, r26, r27 |
| Static IR drop, fed at the M7 pins | at most 3% | VDD 1.90%, VSS 1.67% at 152 mW | r23, r26, r27 |
| Routing, DRC, LVS, grid, equivalence, gate-level bench, crossings, power, clocks, constraints, macros | pass | pass | r23, r26, r27 |
| Bench runs | all pass | 12 of 12 (16 of 16 items) | r23, r26, r27 |
| Line and branch coverage | 90% each | 99.9% and 99.5% | r23, r26, r27 |
| Mutants | as the limits | pass, with seven survivors listed | r23, r26, r27 |
| Control outputs known after reset (own four-state check) | none unknown | pass with `pclk` from 6.0 ns and from 9.5 ns | r23, r26, r27 |
| Scan shift, eight chains (own check) | every chain shifts | pass | r23, r26, r27 |
| Pin order of the hand-off LEF (own check) | as `doc/pin_order.csv` | pass, 596 pins | r23, r26, r27 |

## ECO revisions

ECO A (a fill wins against an expiry by match time) and ECO B (a `CTRL` bit
that holds session-close expiries during auction) are specified in
`doc/plan.rst` and `doc/interface.rst`, and each is a patch in `eco/` with a
design file and a sign-off configuration of its own. Both patches are made
on the revision 2 RTL, and both patched benches pass 16 of 16 items there.
On revision 2 ECO B also drops a bank's session pop that waits for a full
session queue while the bank has walker or due-list work, because a hold
would otherwise stop the walker (`doc/design_review.rst`, EB-5). The routed
ECO figures below come from the first base revision. The ECO flow (`flow/eco_flow.mk`) synthesizes a patched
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

The base's hand-off views were built from the r23 final database and ECO
B's from the r24 final database, whose r25 sign-off run reads SIGNOFF OPEN.
ECO A's were built from the r30 final database, whose sign-off run reads
SIGNOFF OPEN. ECO A is still over the ECO limit of 300 instances.

## What is open

These items are open. The sign-off misses among them have rows with their
figures in `signoff/pending`:

- throughput: the workload and several per-command rates and the cascade
  bounds miss, because each bank's list engine runs one operation at a time.
  Two other designs were built and measured on the bench and are not in
  the routed RTL (`doc/design_review.rst`). An overlapped list engine, on a
  separate branch that this repository does not hold, was 131,118 logic
  cells and still missed the workload, the mix and the level 1 cascade. The
  RTL now holds a serial engine with a two-entry head cache per bank, data
  used on arrival and a posted last head write, together with the session
  close fix. It meets moving modifies (0.98), earlier modifies (1.13) and
  one-bank expiries (0.25), but still misses the workload (1.35 events,
  0.38 expiries), arms (1.82), the mix (1.88) and both cascades (2,649 and
  2,731 cycles). It has not been reviewed, timed or laid out;
- the router's memory (38.4 GB, 40.5 GB in the ECO stage, against the aim
  of 24 GB);
- ECO A: its size is over the limit of 300 in every form tried (1,260
  instances added or moved in r30, counted in r32; EA-R7 and EA-R12 in `doc/design_review.rst`);
- `make signoff` as one command from a clean checkout for all three
  revisions, and so release 1.0. On this machine it takes about 3 h to the
  closed base, 1.5 h of sign-off, about 4 h for ECO A with its second
  route (r29 and r30) and about 3 h for ECO B (r24 and r25), about 12 h in
  all, because the
  five detailed routes (about 40 GB each) cannot run beside a sign-off run
  or each other and so run one after another. r27 ran the base part from a
  clean checkout as one uninterrupted command in 5 h 9 min.

The bench runs `far_arms` and `late_arms` failed on the routed RTL and pass
on this RTL, which holds the session close fix (EB-3) and a due list in each
bank for orders whose slot lies behind the walker's when they are placed
(`doc/design_review.rst`). This RTL has been placed but not routed, and
its placement misses setup at SS by 48.4 ps before the clock tree (design review, R2-16).

`runs/signoff.csv` holds the figures of the r23 sign-off run of the base, which r26 and r27 wrote again unchanged, the r30 run of ECO A (after r28 and r29), and
the r24 and r25 runs of ECO B on the same database (written by `signoff run --record`).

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
| `make -f tb/depth.mk bench-runs` | the twelve bench runs of `design.json` on Verilator |
| `make -f tb/depth.mk bench-misses` | `far_arms` and `late_arms`, which failed on the routed RTL |

`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the specification
- `doc/interface.rst`: ports, formats, registers and the outcome of requests that meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/protocol_models.rst`: what the protocol models check and found
- `doc/flow.rst`: the flow and the derivation of the outline
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and records
