# Bletilla-GTS

Bletilla-GTS is the good-till-time and session-expiry sweeper of one
order-entry partition of an exchange order-entry ASIC. It keeps up to 2,048
armed contingent orders in eight state banks and eight link banks, sweeps
them with a three-level timing wheel, serializes every event on an order
through a one-cycle lock table, and sends expiries on a credit-based channel
behind a token-bucket shaper. The block is one flat level, `bletilla_gts`, in
ASAP7 at 800 MHz with 22 SRAM macros.

![Placed layout](runs/bletilla_gts_place.png)

The design is not signed off. The layout figures come from run r07 on the RTL
and flow of commit 7290e38, the bench figures from the same RTL (CI run of
commit a3dcdb0), and the mutant figures from commit f8da371, whose RTL is the
same. The coverage figures come from the bench of f8da371 on the RTL of commit
a89dc29, before the freeze.

The RTL is frozen at commit 7290e38. A later RTL change needs a reason from a
report, a review finding or a failing test, and is listed in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Events per cycle, workload | 2.0 | 1.36 (open) | bench `test=workload` |
| Expiries per cycle, workload | 0.5 | 0.33 (open) | bench `test=workload` |
| Cells | about 48,000 | 88,747 logic cells at `LOCK_DEPTH` 24 (open) | r07 |
| Placed WNS at SS (func) | within 5% of the period (-62 ps) at placement, met after routing | -61.8 ps, TNS -1.5 ns | r07 |
| Placed WNS at SS (shift) | met | no violation (worst slack 5.3 ns) | r07 |
| Utilization at the floorplan | 46% | 46.0% | r07 |
| Outline | near 1.6:1 | 278.64 x 174.15 um core, 280.80 x 176.31 um die (1.6:1) | r07 |
| Lock table peak occupancy | within `LOCK_DEPTH` | 12 of 24 | bench `test=workload` |
| Bench runs | all pass | 12 of 12 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% each | 100% of lines and 99.8% of branches before the RTL freeze; not measured on the frozen RTL, where `test=reset_apb` fails in the coverage build (open) | sign-off coverage |
| SLVT share | at most 32% | 1.0% at placement | r07 |
| Control outputs known after reset (own four-state check) | none unknown | fails when the first `pclk` edge comes after `rst_n` ends (open) | `make check-xstate` |
| Clock insertion delay | at most 350 ps | 373.6 ps at SS, 254.5 ps at FF (open) | r16 |
| Clock skew | at most 80 ps | 49.0 ps at SS, 51.7 ps at FF | r16 |
| Global route overflow, M1 to M7 | none | 0, on the r04 netlist | r13 |
| Detailed routing, hold, IR drop, DRC, LVS | requirements 3, 6, 9 | not reached on the r04 netlist: the router passed 15 GB of memory; not run on the frozen netlist (open) | r14, r15 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the protocol models (`make model`),
the RTL of every unit at full size with all 22 macros, the self-checking
testbench and reference model, constraints for `func` and `shift`, the flow
through detailed placement with scan flops stitched into eight chains, and
placed timing within the target (r07).

Open, each listed with its figure in `signoff/pending`:

- throughput: the workload reaches 1.36 events and 0.33 expiries a cycle
  against 2.0 and 0.5, and several per-command rates and the cascade bound
  miss the specification; the registered head-table grant of r05 made pops
  and cascades slower;
- size: the synthesized netlist is about 1.8 times the planned 48,000 cells;
  the locked limits give 96,000 as the planned size, which misstates the
  requirements and is listed too;
- the own four-state check fails when `pclk` starts late (see
  `doc/design_review.rst`);
- the clock tree, global route and the first whole sign-off run (r10 to r15)
  were made on the r04 netlist, before the freeze. The tree missed 350 ps of
  insertion delay at SS by 21 ps, and detailed routing stopped on memory, so
  that sign-off run had no signal wires. None of it has been run on the
  frozen netlist.

## Use

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator, and the sign-off command `signoff`, which the project
needs and does not contain.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` (about 27 minutes on the build machine at commit 1b855f8) |
| `make ci` | `signoff` on lock, design, bench, coverage, mutants and goals; the flow through global placement with its checks; the early sign-off run |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving a database in `build/bletilla_gts/` |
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
