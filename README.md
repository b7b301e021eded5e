# Aarau-STLF

Aarau-STLF is the dependence-predicted store-to-load forwarding unit of one
application core. It replaces the associative store-queue search: each load
is paired with its source store at rename by a distance predictor, reads
that store-queue entry by index, and is checked at commit against a
last-writer table of store sequence numbers, with re-execution at the L1
and a flush when the value was wrong. It is one flat block, `stlf`, in
ASAP7 at 937.5 MHz, with 18 two-port register-file macros.

![Placed layout of stlf](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst) and the
integration notes are [doc/integration.rst](doc/integration.rst). The runs
and their records are in [runs/](runs/runs.rst).

## Targets and results

Every figure below comes from run 05, the whole sign-off run of
`make signoff` on a clean checkout of commit `b71bedc` (SIGNOFF OPEN: 27
checks passed, the throughput goals open), or from the project's own
scripts on the same layout; the records are in [runs/](runs/runs.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.066667 ns, slack >= 0 | +67.9 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +20.2 ps SS, +2.0 ps FF | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +238 ps, hold +2.0 ps | sign-off `slack`, shift mode |
| Port budgets, uncertainty, derates, drivers, loads | as locked | all held | sign-off `sdc`, `constrained`, `exceptions` |
| Port registers about the mean clock arrival | 40 ps (sign-off 53 ps) | 15.5 ps SS, 13.3 ps FF | sign-off `clocks` |
| Clock insertion delay, every sink with macro clock pins | 350 ps | 254.7 ps SS | `scripts/clock_report.tcl` |
| Clock skew, every sink with macro clock pins | 80 ps | 26.2 ps SS | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 31.3 ps | sign-off `clocks` |
| SLVT share of standard cells | 28% | 2.3% | `scripts/check_targets.py` |
| Outline | 1.5:1, wider than tall | core 168.48 x 112.32 um, 1.500:1 | `scripts/check_targets.py` |
| Starting utilization | 46% | 46.0% | `scripts/check_floorplan.tcl` |
| Pin edges, clock pin at the southwest corner | as specified | held | `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7 | nothing above M7 | sign-off `routing` |
| Static IR drop per rail | 2% | 1.21% VDD, 1.16% VSS | sign-off `ir` |
| Throughput, loads predicted a cycle | 1.98 | 0.067 | testbench `workload` (**open**) |
| Throughput, loads verified a cycle | 1.98 | 0.133 | testbench `workload` (**open**) |
| Throughput, stores drained a cycle | 0.99 | 0.067 | testbench `workload` (**open**) |
| Cells, planned about 50,000 (ceiling 100,000) | 150,000 at most | 22,273 | sign-off `size` |
| DRC and LVS | clean | 0 violations, clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | sign-off `mutants` |

With bypassing switched off the same workload reaches 2.0 loads predicted,
2.0 loads verified and 1.0 store drained a cycle, with no load
re-executed (figures `bench_delayed_*`). Power on the workload is 172.5 mW
at TT, 72 mW of it the macros' estimate. Figures that rest on the register
files' typical-only Liberty are estimates.

## State

The design is **not signed off**. The last whole sign-off run (run 05)
gave SIGNOFF OPEN: every check passed but `goals`, which stands open on
the pending list.

- `goals`: the throughput goals (finding R17 of the
  [design review](doc/design_review.rst)). Every bypassed load is
  re-executed on the one L1 re-execution port, a store drains only after
  the verdicts of older loads, and a re-execution waits for the drains of
  older stores, so with a load port forwarding in every group the three
  form one serial chain. With two load pipes forwarding at full rate the
  goals cannot be met while every bypassed load is re-executed. This needs
  an architecture change and a new review.

Closed: the specification and interface, the two Murphi models, the RTL
(frozen at commit `fe72bc5`; the outline is fixed from its netlist at 416
rows, 168.48 x 112.32 um), the testbench with twelve runs in both
simulators, coverage and mutants, the constraints, the flow to GDS with its
clock tree, routing and ECO stages, DRC, LVS, static IR drop, equivalence,
gate-level simulation, crossings, and the project's own scripts: floorplan
and scan targets, outline and SLVT share, clock insertion and skew, scan
shift through every chain, and the four-state reset check.

Open besides the sign-off item: the two ECO revisions (replay code,
programmable threshold) are not built; hold at FF keeps only 2.0 ps; five
mutants survive (one over all modules, four in control logic), each on
logic that no legal input reaches or that shows only inside an APB reset,
as listed in the [design review](doc/design_review.rst).

## Use

The test command is `make test`. It runs every testbench run in the
four-state simulator and in Verilator.

| Command | What it does |
|---|---|
| `make test` | testbench, all runs, both simulators |
| `make model` | the two Murphi models (rumur), outside CI |
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make place` | floorplan, pins, power grid, scan, stitching, placement |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make check-targets` | outline, aspect and SLVT share of the final layout, and its bad input |
| `make final` | clock tree, routing, ECO, final views, GDS, clock report |
| `make scan-shift` | scan shift simulation through every chain, and its bad input |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make signoff` | every result from a clean checkout, the sign-off command and the own scripts |

Each stage saves its database under `build/` and runs again only when the
content of its inputs changes. `build/` is best a link to a folder outside
the checkout.

## Tools

The project needs these tools on the path:

- `signoff`, the sign-off command, configured in `signoff/stlf.toml` with
  the locked limits in `signoff/stlf.limits.toml`;
- the synthesis, place-and-route, simulation and equivalence tools named
  in [tools/README.rst](tools/README.rst), with their versions and the
  step each one runs;
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, and
  rumur for the models;
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

`.ci/run` installs the Debian packages that the checks use and runs them.
