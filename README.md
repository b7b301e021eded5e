# Aarau-STLF

Aarau-STLF is the dependence-predicted store-to-load forwarding unit of one
application core. It replaces the associative store-queue search: each load
is paired with its source store at rename by a distance predictor, reads
that store-queue entry by index, and is checked at commit against a
last-writer table of store sequence numbers, with re-execution at the L1
and a flush when the value was wrong. It is one flat block, `stlf`, in
ASAP7 at 937.5 MHz, with 18 two-port register-file macros.

![Routed layout of stlf](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst) and the
integration notes are [doc/integration.rst](doc/integration.rst). The runs
and their records are in [runs/](runs/runs.rst).

## Revisions

| Revision | Sign-off configuration | State |
|---|---|---|
| Base | `signoff/stlf.toml` | signed off in run 12, commit `259c501` |
| ECO (a), replay code | `signoff/stlf_eco_a.toml` (to come) | change written as `eco/stlf_eco_a.patch`, not built |
| ECO (b), programmable threshold | `signoff/stlf_eco_b.toml` (to come) | change written as `eco/stlf_eco_b.patch`, not built |

Both ECO revisions start from the routed base database of commit
`259c501`, each on its own, so that either can ship on its own approval.

## Targets and results

Every figure below comes from run 12, the whole `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit `259c501` (SIGNOFF
PASS: 28 checks passed, 6 not applicable), or from the project's own
scripts on the same layout. The records are in [runs/](runs/runs.rst).
Later commits change the testbench, the documents and the ECO files only,
and rebuild the same base database.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.066667 ns, slack >= 0 | +50.7 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +28.1 ps SS, +1.7 ps FF | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +204.4 ps, hold +1.7 ps | sign-off `slack`, shift mode |
| Port budgets, uncertainty, derates, drivers, loads | as locked | all held | sign-off `sdc`, `constrained`, `exceptions` |
| Port registers about the mean clock arrival | 40 ps (sign-off 53 ps) | 16.3 ps SS, 10.5 ps FF | `scripts/clock_report.tcl` |
| Clock insertion delay, every sink with macro clock pins | 350 ps | 280.5 ps SS | `scripts/clock_report.tcl` |
| Clock skew, every sink with macro clock pins | 80 ps | 33.2 ps SS | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 31.6 ps | `scripts/clock_report.tcl` |
| SLVT share of standard cells | 28% | 3.2% | `scripts/check_targets.py` |
| Outline, fixed at RTL freeze | die 24,360 to 24,362 um2, 1.5:1 | die 191.16 x 127.44 um, 24,361.4 um2, 1.500:1 | sign-off `goals`, `scripts/check_targets.py` |
| Starting utilization | 46% | 46.3% | `scripts/check_floorplan.tcl` |
| Pin edges, clock pin at the southwest corner | as specified | held | `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7 | nothing above M7 | sign-off `routing` |
| Static IR drop per rail | 2% | 1.29% VDD, 1.51% VSS | sign-off `ir` |
| Throughput, loads predicted a cycle | 1.98 | 2.0000 | testbench `workload` |
| Throughput, loads verified a cycle | 1.98 | 2.0000 | testbench `workload` |
| Throughput, stores drained a cycle | 0.99 | 1.0000 | testbench `workload` |
| Cells, planned about 31,000 | 62,000 at most | 31,716 | sign-off `size` |
| DRC and LVS | clean | 0 violations in the 52 windows of the default draw and in 18 more draws, 198 of 260 windows with 93.3% of the signal wire (run 13); LVS clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| ECO paths, setup slack at SS | 60 ps | +215.0 ps forwarding status, +152.8 ps predictor select | `scripts/eco_paths.tcl` |

The stated workload runs groups of a store and two loads, each load
bypassed from a store that covers it, on a core that commits 29 cycles
after rename; no load is re-executed. With bypassing switched off the same
testbench reaches 1.9995, 1.9995 and 0.9998 (figures `bench_delayed_*`).
Power on the workload is 176.7 mW at TT. Figures that rest on the register
files' typical-only Liberty are estimates.

## State

The base revision is **signed off**: run 12, the whole `make signoff` on a
clean checkout of commit `259c501`, gave SIGNOFF PASS with the locked
limits that fix the outline, and the project's own scripts passed on the
same layout. The pending list is empty. The two ECO revisions are not
built yet, so the delivery as a whole is not signed off, and release 1.0
is not made.

The base was closed with three changes to the frozen RTL in the frozen
outline, each reviewed (findings R30 to R35 of the
[design review](doc/design_review.rst)):

- a predicted store that does not supply its load is no longer confirmed,
  so a load of one of two narrow stores to a doubleword stays delayed
  instead of flushing every other time (R28, R30);
- each store's size is kept in its queue entry and compared in the load
  pipe, and forwards from a narrower store are counted in
  `NARROW_FORWARDS`, the provision that keeps ECO (a) small (R33);
- the toggles of the APB crossing are held through their own end's
  reset, so that a synchronizer bit resolving a cycle late can no longer
  replay a request or let an access end without its error (R34).

Closed: the specification and interface, the two Murphi models, the RTL,
the testbench with twelve runs in both simulators and a crossing bench
with late-resolving synchronizers, a reference model that decides every
load's re-execution, coverage and mutants (three draws, run 14), the
constraints, the flow to GDS with spare gates beside both ECO paths, its
clock tree, routing and ECO stages, DRC, LVS, static IR drop, equivalence,
gate-level simulation, crossings, the throughput goals, and the project's
own scripts: floorplan and scan targets, outline and SLVT share, clock
insertion and skew, scan shift through every chain, the ECO path slack and
the four-state reset check. CI runs coverage as well, and the layout runs
at a fixed thread count, so CI, sign-off and the ECO start make the same
database.

Open and weak points:

- ECO revisions (a) and (b) are not built, and finding R10 is not covered.
  Both ECO changes were reviewed (findings R36 to R44), and each is written
  as a patch of the RTL, testbench and documents (`eco/stlf_eco_a.patch`,
  `eco/stlf_eco_b.patch`). All twelve testbench runs pass in both
  simulators on each patched copy, and on the testbench of each patch
  coverage reached 100% of lines and branches and the mutant check passed
  (29 of 30, 20 of 20), run on that patch's working copy. The
  ECO stage (`flow/eco_patch.py`, `flow/eco_change.tcl`, `make eco-change`)
  adds only the new logic of a changed synthesis to the routed base and
  proves it equal to the changed RTL, but in its first form it routes every
  signal net again, because the router could not close an incremental route
  on this layout. Its sign-off configurations, the hand-off views, the
  closure report and release 1.0 are still to come.
- The kit's DRC deck checks 52 of the die's 260 windows a draw. Nineteen
  draws (run 13) reached 198 windows, which hold 93.3% of the signal wire.
  The other 62, 33 of them mostly over register files, are unchecked.
- Hold at FF keeps only 1.7 ps, on a scan path.
- Seven mutants of the three draws survive, each unreachable by a legal
  input or equivalent to the design (design review, section 7).
- Non-predicted loads whose last writer drained between rename transfer
  and response are left undecided by the reference model, and counted.
- A loop of a load delayed on a store just before it verifies 0.077 loads
  a cycle (R32); this is the best the proof allows.
- The models leave out byte masks and sizes, so the cover term of the
  proof is checked by the testbench alone.

## Use

The test command is `make test`. It runs the APB crossing bench and every
testbench run in the four-state simulator and in Verilator.

| Command | What it does |
|---|---|
| `make test` | crossing bench and its bad input, testbench with all twelve runs in both simulators |
| `make model` | the two Murphi models (rumur), outside CI |
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make place` | floorplan, pins, power grid, scan, stitching, placement with the spare gates |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design, and its bad input |
| `make check-targets` | outline, aspect and SLVT share of the final layout, and its bad input |
| `make final` | clock tree, routing, ECO stage, final views, GDS, clock report |
| `make eco-paths` | setup slack of both ECO paths at SS, and its bad input |
| `make scan-shift` | scan shift simulation through every chain, and its bad input |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make signoff` | every result from a clean checkout, the sign-off command and the own scripts |

Each stage saves its database under `build/` and runs again only when the
content of its inputs changes. Synthesis and the layout stages run at four
threads whatever `THREADS` says, so that every build makes the same
database. `build/` is best a link to a folder outside the checkout.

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
