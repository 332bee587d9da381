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
sign-off figures come from run r20, `make signoff` on a clean clone of commit
54ac44e, whose RTL is the frozen RTL of 3ea6942. The ECO stage of that run was
killed for memory, so its final database was made from the routed one, and
the sign-off run was repeated after a crash of the command (r20 record). The
bench, coverage and mutant figures come from the CI run of commit 1b6cb28.

The RTL was frozen at 7290e38 and changed in 3ea6942 (a lost queue
reservation found by the bench run `collide`) and in the merge of this pass:
the configuration crossing's registers take their own domain's reset
asynchronously, `SLOT_SHIFT` accepts 4 to 27, and the transmit unit drops and
flags credits beyond `EXP_CREDITS`, each found by a bench case that failed
first (`doc/design_review.rst`). The r20 database predates that merge, so a
new `make signoff` is needed before its figures describe this commit.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Events per cycle, workload | 2.0 | 1.36 (open) | bench `test=workload` |
| Expiries per cycle, workload | 0.5 | 0.33 (open) | bench `test=workload` |
| Cells | planned 90,000 (the requirements' estimate was about 48,000) | 88,835 logic cells at `LOCK_DEPTH` 24 | r20 |
| Outline | die 49,500 to 49,510 um2, 1.55 to 1.65 | 280.80 x 176.31 um (49,508 um2, 1.593), core 278.64 x 174.15 um | r20 |
| Utilization at the floorplan | 46% at freeze | 46.0% | r20 |
| Placed WNS at SS (func, own report) | within 5% of the period (-62 ps) | -61.4 ps, TNS -1.41 ns | r20 |
| Global route at SS (flow session) | no overflow, nearly met | no overflow, WNS -12.1 ps, hold +4.9 ps | r20 |
| Detailed route, M1 to M7 | no violation | 0, unbounded, five iterations in 62 min | r20 |
| Router memory | at most 24 GB, a sign-off run beside it | 44.3 GB at 12 threads (open) | r18, r20 |
| Setup at SS, sign-off, extracted | met, func and shift | func -96.0 ps on 25 of 34,783 endpoints, no ECO stage (open); shift met | r20 |
| Hold at FF, sign-off | met | -2.2 ps on 2 endpoints (open) | r20 |
| Slew | within the library limits | 0.370 ns against 0.32 ns on 420 pins (open) | r20 |
| Clock insertion delay from the `clk` pin | at most 350 ps | 330.0 ps at SS, 219.7 ps at FF | r20 |
| Clock skew | at most 80 ps | 43.7 ps at SS, 35.0 ps at FF | r20 |
| Static IR drop, fed at the M7 pins | at most 3% | pass | r20 |
| Routing, DRC, LVS, grid, equivalence, gate-level bench, crossings, power, clocks | pass | pass (SIGNOFF OPEN overall) | r20 |
| Bench runs | all pass | 12 of 12 (16 of 16 items) | CI, 1b6cb28 (23 minutes with an empty environment) |
| Line and branch coverage | 90% each | pass | CI, 1b6cb28 |
| Mutants | as the limits | pass, with seven survivors listed | CI, 1b6cb28 |
| Control outputs known after reset (own four-state check) | none unknown | pass with `pclk` from 6.0 ns and from 9.5 ns | `make check-xstate`, 1b6cb28 |
| Scan shift, eight chains (own check) | every chain shifts | pass | r20 |

## ECO revisions

ECO A (a fill wins against an expiry by match time) and ECO B (a `CTRL` bit
that holds session-close expiries during auction) are specified in
`doc/plan.rst` and `doc/interface.rst`, and each is a patch in `eco/` with a
design file and a sign-off configuration of its own. Both patched benches
pass 16 of 16 items on this commit. The ECO flow (`flow/eco_flow.mk`)
synthesizes a patched RTL, finds the changed registers by function, drives
the base nets where the function first differs (patch points) with new
logic, copies cones only where no point serves, joins new flops to clock
leaves and chains, and routes globally. On the r21 global-route database as
a stand-in base, ECO B takes 28 instances and its database netlist is proved
equal to the patched synthesis. ECO A still copies most of its cones and
exceeds the specification's 300 instances (`doc/flow.rst`, ECO revisions).
Neither ECO has a routed database, sign-off run or hand-off views yet,
because an incremental detailed route of this design does not fit in the
machine's memory (r20).
The base's hand-off views (GDS, netlist, abstract LEF, SPEF, SDC and
Liberty models for both modes at SS and FF, each model in a session with one
corner) were built from the r20 final database, and `doc/pin_order.csv` was
written from it and checked against its LEF. The pin placer orders the pins
within each edge's region, so the south-edge scan pins came out in another
order than in r17: a new base database needs the pin order checked again.
ECO A has two open findings of its independent review (`doc/design_review.rst`):
its synthesized netlist misses setup at SS by 12.5 ps in a quick timing run
without wires, and its logic counts about 325 cells by gate against the limit
of 300.

## What is open

Each miss is listed with its figure in `signoff/pending`:

- throughput: the workload and several per-command rates and the cascade
  bounds miss, because each bank's list engine runs one operation at a time;
- setup, hold and slew of the routed database, which the ECO stage mends but
  could not route within 47 GB; a stage of threshold-voltage swaps alone
  (`flow/eco_vt.tcl`) needs no new wires and is the next attempt;
- the router's memory (44 GB against the aim of 24 GB);
- the ECO revisions' layouts, sign-off and hand-off views.

The whole sign-off run of r20 ends in SIGNOFF OPEN: 24 checks pass, and
slack, electrical and goals fail only on the rows of `signoff/pending`. Its
figures are recorded in `runs/signoff.csv` (written by `signoff run
--record`).

## Use

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator, KLayout's Python module, and the sign-off command
`signoff`, which the project needs and does not contain. The detailed router
runs under jemalloc from Debian's `libjemalloc2`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` (23 minutes on the build machine at commit 1b6cb28) |
| `make ci` | `signoff` on lock, design, bench, coverage and mutants (no goals: the throughput and outline goals are judged only in the whole run, which has the placement check); the flow through global placement with its checks; the early sign-off run |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving a database in `build/bletilla_gts/` |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish`, `make gds` | back-end stages, each saving a database |
| `make clock-tree-check`, `make own-checks` | the project's own checks on the tree and on the final database (`CHECK_DB=` for another) |
| `make handoff` | for the base and every ECO revision with a final database: GDS, netlist, abstract LEF, SPEF, Liberty models per mode and corner (each in a session of its own), SDC, and the pin order checked by `make check-pin-order` |
| `make route-image` | pictures of the routed GDS and the global-route congestion map |
| `make build/bletilla_gts_eco_a/eco_placed.odb`, `make check-eco-size-eco_a` | an ECO revision on the routed base up to global route, and its instance count (also `eco_b`) |
| `make signoff` | a clean build from synthesis to GDS and the sign-off run with `--record`; then for each ECO revision its detailed route, GDS, sign-off run, instance count and scan shift; then the hand-off views of every revision and the own checks |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make -f tb/depth.mk bench-depth` | the workload at `LOCK_DEPTH` 24 and 48 |

`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the specification
- `doc/interface.rst`: ports, formats, registers and the outcome of requests that meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/protocol_models.rst`: what the protocol models check and found
- `doc/flow.rst`: the flow and the derivation of the outline
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and records
