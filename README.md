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

Every figure below comes from run 04, the whole sign-off run of
`make signoff` on a clean checkout of commit `f461092`, unless another run
is named; the records are in [runs/](runs/runs.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.066667 ns, slack >= 0 | +63.9 ps | sign-off `slack`, run 04 |
| Hold at SS and FF | slack >= 0 | +27.2 ps SS, +3.7 ps FF | sign-off `slack`, run 04 |
| Scan shift at 100 MHz | slack >= 0 | setup +241 ps, hold +3.7 ps | sign-off `slack`, shift mode, run 04 |
| Port budgets, uncertainty, derates, drivers, loads | as locked | all held | sign-off `sdc`, `constrained`, `exceptions`, run 04 |
| Port registers about the mean clock arrival | 40 ps (sign-off 53 ps) | 13.1 ps SS, 10.7 ps FF | sign-off `clocks`, run 04 |
| Clock insertion delay, every sink with macro clock pins | 350 ps | 244 ps SS | `scripts/clock_report.tcl`, run 03 |
| Clock skew, every sink with macro clock pins | 80 ps | 24.9 ps SS | `scripts/clock_report.tcl`, run 03 |
| Clock pin slew at TT | 60 ps | 29.3 ps | sign-off `clocks`, run 04 |
| SLVT share of cells | 28% | 2.1% | flow stage report, run 03 |
| Outline | 1.5:1, wider than tall | 168.48 x 112.32 um core | sign-off `placement`, run 04 |
| Starting utilization | 46% | 46.0% | `scripts/check_floorplan.tcl`, run 04 |
| Pin edges, clock pin at the southwest corner | as specified | held | `scripts/check_floorplan.tcl`, run 04 |
| Signal layers | M1 to M7 | nothing above M7 | sign-off `routing`, run 04 |
| Static IR drop per rail | 2% | 8.27% VDD, 6.73% VSS | sign-off `ir`, run 04 (**open**) |
| Throughput, loads predicted a cycle | 1.98 | 0.067 | testbench `workload`, run 04 (**open**) |
| Throughput, loads verified a cycle | 1.98 | 0.133 | testbench `workload`, run 04 (**open**) |
| Throughput, stores drained a cycle | 0.99 | 0.067 | testbench `workload`, run 04 (**open**) |
| Cells, planned about 50,000 (ceiling 100,000) | 150,000 at most | 22,273 | sign-off `size`, run 04 |
| DRC and LVS | clean | 0 violations, clean | sign-off `drc`, `lvs`, run 04 |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage`, run 04 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | sign-off `mutants`, run 04 |

With bypassing switched off the same workload reaches 2.0 loads predicted,
2.0 loads verified and 1.0 store drained a cycle, with no load
re-executed (figures `bench_delayed_*`, run 04).

## State

The design is **not signed off**. The last whole sign-off run (run 04) gave
SIGNOFF FAIL, with these checks failing or open:

- `ir`: 8.27% on VDD and 6.73% on VSS against 2%. The grid feeds the east
  column of register files from M9 straps 8 um away, and every macro is
  joined to the grid only at its edge by thin M5 straps.
- `goals`: the throughput goals (finding R17 of the
  [design review](doc/design_review.rst)). Every bypassed load is
  re-executed on the one L1 re-execution port, a store drains only after
  the verdicts of older loads, and a re-execution waits for the drains of
  older stores, so with a load port forwarding in every group the three
  form one serial chain. With two load pipes forwarding at full rate the
  goals cannot be met while every bypassed load is re-executed.
- `structure`: six constant outputs (bits 2 to 0 of the two L1 addresses,
  zero by the interface), since listed under `[[allow]]`; a run of that
  check alone passes.
- `record`: `runs/signoff.csv` had not been written.

Each open item stands in `signoff/pending` with its figure and cause.

Closed: the specification and interface, the two Murphi models, the RTL
(frozen at commit `fe72bc5`; the outline is fixed from its netlist at 416
rows, 168.48 x 112.32 um), the testbench with twelve runs in both
simulators, coverage and mutants, the constraints, the flow to GDS with its
clock tree, routing and ECO stages, DRC, LVS, equivalence, gate-level
simulation, crossings, and the project's own scripts: floorplan and scan
targets, clock insertion and skew, scan shift through every chain, and the
four-state reset check.

Open besides the sign-off items: the two ECO revisions (replay code,
programmable threshold) are not built; hold at FF keeps only 3.7 ps; five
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
