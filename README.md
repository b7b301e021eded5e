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

Every figure below comes from run 08, the whole sign-off run of
`make signoff` on a clean checkout of commit `d5c45e6` (SIGNOFF PASS: 28
checks passed, 6 not applicable), or from the project's own scripts on the
same layout; the records are in [runs/](runs/runs.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.066667 ns, slack >= 0 | +45.6 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +14.5 ps SS, +2.6 ps FF | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +208 ps, hold +2.6 ps | sign-off `slack`, shift mode |
| Port budgets, uncertainty, derates, drivers, loads | as locked | all held | sign-off `sdc`, `constrained`, `exceptions` |
| Port registers about the mean clock arrival | 40 ps (sign-off 53 ps) | 19.9 ps SS, 8.7 ps FF | `scripts/clock_report.tcl` |
| Clock insertion delay, every sink with macro clock pins | 350 ps | 278.5 ps SS | `scripts/clock_report.tcl` |
| Clock skew, every sink with macro clock pins | 80 ps | 38.6 ps SS | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 32.9 ps | `scripts/clock_report.tcl` |
| SLVT share of standard cells | 28% | 3.0% | `scripts/check_targets.py` |
| Outline | 1.5:1, wider than tall | core 184.68 x 123.12 um, 1.500:1 | `scripts/check_targets.py` |
| Starting utilization | 46% | 45.8% | `scripts/check_floorplan.tcl` |
| Pin edges, clock pin at the southwest corner | as specified | held | `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7 | nothing above M7 | sign-off `routing` |
| Static IR drop per rail | 2% | 1.28% VDD, 1.51% VSS | sign-off `ir` |
| Throughput, loads predicted a cycle | 1.98 | 2.0000 | testbench `workload` |
| Throughput, loads verified a cycle | 1.98 | 2.0000 | testbench `workload` |
| Throughput, stores drained a cycle | 0.99 | 1.0000 | testbench `workload` |
| Cells, planned about 50,000 (ceiling 100,000) | 150,000 at most | 31,054 | sign-off `size` |
| DRC and LVS | clean | 0 violations in the 52 of 260 windows checked, LVS clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | sign-off `mutants` |

The stated workload runs groups of a store and two loads, each load
bypassed from a store that covers it, on a core that commits 29 cycles
after rename; no load is re-executed. With bypassing switched off the same
testbench reaches 1.9995, 1.9995 and 0.9998 (figures `bench_delayed_*`).
Power on the workload is 176.2 mW at TT, 72 mW of it the macros'
estimate. Figures that rest on the register files' typical-only Liberty
are estimates.

## State

The base revision is **signed off**: run 08, the whole `make signoff` on a
clean checkout of commit `d5c45e6`, gave SIGNOFF PASS, and the project's
own scripts passed on the same layout. The pending list is empty. The two
ECO revisions are not built yet, so the delivery as a whole is not signed
off.

A second review of the plan reported four cases (findings R20 to R23 of
the [design review](doc/design_review.rst)), each now shown by a directed
testbench part:

- R20, throughput with every bypassed load re-executed: fixed. A bypassed
  load whose forwarding is proven passes at commit without re-execution.
  The proof uses the new commit inputs `cm_forwarded` and `cm_refetched`
  and a table of committed stores' addresses and byte masks (specification,
  section 3.3). This change was reviewed again (R24 to R29).
- R21, a group sent before the core sees a flush: already handled by the
  commit epoch.
- R22, L1 data of a cancelled re-execution: already handled by discarding
  by count.
- R23, a recovery to a checkpoint from before an SSN wrap: already handled
  by restoring SSN tail 1.

The RTL was frozen again after the change (commit `57675ec`, record field
change included), and the outline was derived again from that netlist: 456
rows, core 184.68 x 123.12 um, die 191.16 x 127.44 um (it was 168.48 x
112.32 um at the first freeze).

Closed: the specification and interface, the two Murphi models (with the
proof of forwarding), the RTL, the testbench with twelve runs in both
simulators, coverage and mutants, the constraints, the flow to GDS with its
clock tree, routing and ECO stages, DRC, LVS, static IR drop, equivalence,
gate-level simulation, crossings, the throughput goals, and the project's
own scripts: floorplan and scan targets, outline and SLVT share, clock
insertion and skew, scan shift through every chain, and the four-state
reset check.

Open: the two ECO revisions (replay code, programmable threshold) are not
built; five mutants survive (one over all modules, four in control logic),
each on logic that no legal input reaches or that shows only inside an APB
reset; a load trained onto a store that covers only part of it keeps
flushing every other time (finding R28, accuracy only); the random runs
accept a proven bypass whether or not it is re-executed; the models leave
out byte masks and sizes, so the cover term of the proof is checked by the
testbench alone. These are listed in the [design review](doc/design_review.rst).

## Use

The test command is `make test`. It runs every testbench run in the
four-state simulator and in Verilator.

| Command | What it does |
|---|---|
| `make test` | testbench, all twelve runs, both simulators |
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
