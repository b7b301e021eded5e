# Aarau-STLF

Aarau-STLF is the dependence-predicted store-to-load forwarding unit of one
application core. It replaces the associative store-queue search: each load
is paired with its source store at rename by a distance predictor, reads
that store-queue entry by index, and is checked at commit against a
last-writer table of store sequence numbers, with re-execution at the L1
and a flush when the value was wrong. It is one flat block, `stlf`, in
ASAP7 at 937.5 MHz, with 18 two-port register-file macros. The speed grade
`stlf_1066` is the same design built for 1066.67 MHz in the same outline,
ports, pins and supply pins.

![Routed layout of stlf](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst), the
integration notes and hand-off views are in
[doc/integration.rst](doc/integration.rst), and the closure datasheet of
every revision is [doc/closure.rst](doc/closure.rst). The runs and their
records are in [runs/](runs/runs.rst).

## Release 1.3

Release 1.3 ships five revisions, each signed off with the release bars.
What changed since release 1.2:

- **The V0.M1.AUX.3 marker at (89.50, 91.40) is mended.** Every layout of
  release 1.2 carried it, at a pair of one-sided router M1 patches on the
  tie net of the predictor's spare gates, in a window that no DRC draw had
  reached (design review D1). The base's last routed stage now searches
  for such patch pairs beside pin jumpers and mends them; its faulty copy
  of the jumper search is deleted. The base's new layout differs from
  release 1.2's by one spare gate mirrored in place and the wires of 263
  nets around the mended points; everything before that stage is byte for
  byte as before. The kit's deck on the marker's clip finds nothing now
  (run 25).
- **The three ECO revisions are rebuilt** by their unchanged patches and
  edit file on the new base. Each one's route step runs the same search:
  ECO (a) mended two pin jumpers and one patch pair (one base cell
  mirrored), ECO (b) and the metal-only form found none.
- **`stlf_1066` is signed off.** The testbench's APB reset check was one
  cycle stricter than the interface; it now samples every `apb_pclk` edge
  of the reset and allows a ready in one cycle before the fourth edge, and
  one more reset in the run is held past the fourth edge (design review
  S6, run 24). The RTL is unchanged. The five pending rows are gone.
- `scripts/check_mend_points.tcl` fails any final layout with a pin jumper
  or a patch pair, in `make signoff` on all five; `make bench-designs` runs
  every testbench run of the revisions' sources and of the grade in both
  simulators.

| Revision | Change | Sign-off configuration | Verdict (run 26) |
|---|---|---|---|
| `stlf` | base | `signoff/stlf.toml` | SIGNOFF PASS |
| `stlf_eco_a` | ECO (a), replay code for a load predicted on a narrower store | `signoff/stlf_eco_a.toml`, patch `eco/stlf_eco_a.patch` | SIGNOFF PASS |
| `stlf_eco_b` | ECO (b), forwarding threshold in `CONTROL` bits 3:2 | `signoff/stlf_eco_b.toml`, patch `eco/stlf_eco_b.patch` | SIGNOFF PASS |
| `stlf_eco_a_metal` | ECO (a) in metal alone on the spare gates | `signoff/stlf_eco_a_metal.toml`, edit `eco/stlf_eco_a_metal.edits` | SIGNOFF PASS |
| `stlf_1066` | speed grade, the base at 0.9375 ns (1066.67 MHz) | `signoff/stlf_1066.toml`, settings `flow/stlf_1066.mk` | SIGNOFF PASS |

Every figure below comes from run 26, `make signoff THREADS=8
SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release` on a clean checkout
beside the project, with `build/` empty at the start, unless another run
is named. The checkout was cloned at `e8be7bd` and moved forward to
`1f10e02`, which adds only the records of run 25, before its first
sign-off. It rebuilt all five from synthesis, ran the project's own
scripts on each layout, and ran the sign-off command with the release bars
on each, the lock check included. To shorten the run, the layouts
of ECO (b), the metal-only form and the grade were built in the same
checkout by `make revision` and `make grade` while the base was signed
off, so that `make signoff` found them built and ran their scripts and
sign-offs. Later commits change only the documents and run records. The
records are in [runs/](runs/runs.rst).

Open after release 1.3 (details under [State](#state)):

- DRC: sign-off checks 52 of the die's 260 windows a draw. The draws of
  run 25 covered 57 of the 77 windows in which the base's layout
  changed, 32 of 44 of ECO (a)'s and 21 of 37 of ECO (b)'s windows, and
  3 of 6 of the metal-only form's; the windows left, window (9, 9) with
  the mended spare gate among them, are listed in run 25, where the kit's
  deck run by hand on each of them is given as a probe.
- Hold at FF keeps only 1.55 to 1.67 ps on the base and the ECO
  revisions, at the scan input of `u_verifier.in_flight[1]`, and 5.1 ps on
  the grade; the grade keeps 5.0 ps of setup at SS.
- The metal-only stage's rerouting rounds around a pair have not run on a
  real pair; the other weak points of release 1.2 stand (see State).

## Speed grade stlf_1066

`stlf_1066` is the base's RTL at a core clock of 0.9375 ns, for the
LPDDR5X-8533 command clock, signed off by `signoff/stlf_1066.toml` on the
locked `signoff/stlf_1066.limits.toml`. `make grade GRADE=stlf_1066` builds
it into `build/stlf_1066` from its own synthesis, with the settings of
`flow/stlf_1066.mk` over the base's; `make signoff` builds and signs it off
after the four other revisions. Its layout is byte for byte that of
release 1.2 (run 21's fourth), since nothing of release 1.3 touches it; its
row of `runs/signoff.csv` is from run 21.

| Target | Limit | `stlf` | `stlf_1066` | Check |
|---|---|---|---|---|
| Core clock | as locked | 1.066667 ns | 0.9375 ns | sign-off `sdc` |
| Setup at SS with 5% OCV | slack >= 0 | +51.7 ps | +5.0 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +28.1, +1.7 ps | +28.2, +5.1 ps | sign-off `slack` |
| Scan shift setup at SS, 100 MHz | slack >= 0 | +205.3 ps | +225.5 ps | sign-off `slack`, shift mode |
| Clock insertion, skew, port registers at SS | 350, 80, 40 ps | 280.5, 33.2, 16.3 ps | 268.8, 28.1, 12.8 ps | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 31.6 ps | 30.4 ps | `scripts/clock_report.tcl` |
| SLVT share | 28% | 3.2% | 7.4% | `scripts/check_targets.py` |
| Outline, ports, pins, pin order | the base's | 191.16 x 127.44 um | unchanged | sign-off `frozen` |
| Supply pins (M9 straps) | the base's | 2 pins, 17 straps each | unchanged | `scripts/check_supply_pins.py` |
| Static IR drop per rail | 2% | 1.51% (4 mW a macro) | 1.72% (4.56 mW a macro) | sign-off `ir` |
| Power on the workload at TT | none | 176.7 mW | 201.1 mW | sign-off `power` |
| Synthesized cells, setting 62,000 | 93,000 | 31,716 | 31,587 | sign-off `size` |
| DRC (default draw), LVS, equivalence | clean, proved | clean, proved | clean, proved | sign-off `drc`, `lvs`, `equiv` |
| Pin jumpers and patch pairs on the final layout | none | 0 | 0 | `scripts/check_mend_points.tcl` |
| Testbench runs | 12 of 12 | 12 of 12 | 12 of 12 | sign-off `bench`, `make test`, `make bench-designs` |
| Coverage, mutants, gate-level runs, the APB reset fault | as locked | pass | pass | sign-off `coverage`, `mutants`, `gatesim`, `faults` |

The base's layout timed at 0.9375 ns failed 346 endpoints by up to 83.1 ps,
by gate delay more than wire (run 20). The grade's own synthesis for its
clock, with the base's floorplan and flow, closed them at the first
attempt. Its worst endpoints are commit inputs (+5.0 ps at sign-off): 7
levels of the commit address hash right behind the west pins, in the
318 ps that the shorter clock leaves inside the block, clocked before the
mean arrival that the budget counts from. [doc/closure.rst](doc/closure.rst)
section 5 gives the grade's closure and
[runs/21_grade_attempt1.rst](runs/21_grade_attempt1.rst) the attempt.

![Routed layout of stlf_1066](runs/layout_stlf_1066.png)

## Targets and results

| Target (specification) | Limit | `stlf` | `stlf_eco_a` | `stlf_eco_b` | `stlf_eco_a_metal` | Check |
|---|---|---|---|---| --- |---|
| Setup at SS with 5% OCV | 1.066667 ns, slack >= 0 | +51.7 ps | +52.2 ps | +51.0 ps | +51.9 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +28.1, +1.65 ps | +28.1, +1.67 ps | +28.1, +1.55 ps | +28.1, +1.65 ps | sign-off `slack` |
| Scan shift setup at SS, 100 MHz | slack >= 0 | +205.3 ps | +205.8 ps | +204.6 ps | +205.5 ps | sign-off `slack`, shift mode |
| Port budgets, uncertainty, derates, drivers, loads | as locked | held | held | held | held | sign-off `sdc`, `constrained`, `exceptions` |
| Clock insertion delay, every sink with macro clock pins | 350 ps | 280.5 ps | 280.9 ps | 280.5 ps | 280.5 ps | `scripts/clock_report.tcl` |
| Clock skew, every sink with macro clock pins | 80 ps | 33.2 ps | 33.7 ps | 33.2 ps | 33.2 ps | `scripts/clock_report.tcl` |
| Port registers about the mean clock arrival, SS | 40 ps | 16.3 ps | 16.4 ps | 16.3 ps | 16.3 ps | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 31.6 ps | 31.8 ps | 31.6 ps | 31.7 ps | `scripts/clock_report.tcl` |
| SLVT share of standard cells | 28% | 3.2% | 3.2% | 3.2% | 3.2% | `scripts/check_targets.py` |
| Die, fixed at RTL freeze | 24,360 to 24,362 um2, 1.5:1 | 191.16 x 127.44 um | same | same | same | sign-off `goals`, `frozen` |
| Starting utilization | 46% | 46.29% | 46.29% | 46.29% | 46.29% | `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7 | held | held | held | held | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Static IR drop per rail | 2% | 1.51% | 1.51% | 1.51% | 1.51% | sign-off `ir` |
| Loads predicted, verified a cycle | 1.98 | 2.0000, 2.0000 | 2.0000, 2.0000 | 2.0000, 2.0000 | 2.0000, 2.0000 | sign-off `bench` |
| Stores drained a cycle | 0.99 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | sign-off `bench` |
| Synthesized cells: setting 62,000, twice the planned about 31,000; sign-off allows 1.5 times it | 93,000 | 31,716 | 31,511 | 31,536 | 31,511 | sign-off `size` |
| DRC (kit deck, default draw) and LVS | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`; draws of run 25 |
| Pin jumpers and patch pairs on the final layout | none | 0 | 0 | 0 | 0 | `scripts/check_mend_points.tcl` |
| Equivalence with the RTL | proved | proved | proved | proved | proved | sign-off `equiv`, `make equiv`, `make revision` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants, all and control | 85% of 30, 70% of 20 | 29/30, 20/20 | 29/30, 20/20 | 29/30, 20/20 | 29/30, 20/20 | sign-off `mutants` |
| ECO cells added plus resized | 300 | n/a | 174 | 54 | 0 | sign-off `goals` |
| ECO cells moved, 2% of 41,087 | 821 | n/a | 1 | 0 | 0 | sign-off `goals` |
| ECO paths, setup slack at SS | 60 ps | +215.0, +152.7 ps | n/a | n/a | n/a | `scripts/eco_paths.tcl` |
| Metal-only: cells added, removed, resized, moved | 0 each | n/a | n/a | n/a | 0, 0, 0, 0 | sign-off `goals`, `frozen` |
| Metal-only: nets rerouted, the stage's changed nets (run 18) | 20 | n/a | n/a | n/a | 20 | sign-off `goals` |
| Metal-only: placement, base layers, V4 and up | unchanged | n/a | n/a | n/a | unchanged | sign-off `frozen` |

The stated workload runs groups of a store and two loads, each load
bypassed from a store that covers it, on a core that commits 29 cycles
after rename; no load is re-executed. Power on the workload is about
176.7 mW at TT on every revision (176.8 mW on ECO (b)). Hold at FF is
given to 0.01 ps, since it lies within 0.1 ps of the figures of release
1.2 (+1.65, +1.66, +1.56 and +1.65 ps). Figures that rest on the register files'
typical-only Liberty are estimates. [doc/closure.rst](doc/closure.rst)
gives the closure by violation class and what was not checked.

## Two forms of ECO (a)

Both forms are proved equivalent to the same patched RTL and run the same
testbench. Change figures are sign-off's frozen check against the base's
final DEF; layers were counted from the final DEF files of release 1.1
(run 18), and the metal-only stage holds its wires to M1 to M4; slack is
the worst into the registers that ECO (a) changes, from
`flow/changed_paths.tcl` (run 26).

| Figure | `stlf_eco_a` | `stlf_eco_a_metal` |
|---|---|---|
| Cells added, removed, resized, moved | 174, 154, 0, 1 | 0, 0, 0, 0 |
| Spare gates used | 0 | 6 (OAI21, OAI22, NAND2 in groups fwd0 and fwd1) |
| Nets routed by the ECO stage | 578 | 20 |
| Nets rerouted (sign-off) | 3,560 | 20 |
| Layers with changed wires | M1 to M7, V1 to V6 | M1 to M4, V1 to V3 |
| Setup slack at SS into F4 status, pipes 0 and 1 (base 586.2, 593.7 ps) | 582.2, 600.5 ps | 586.3, 593.9 ps |
| Setup slack at SS into F4 data, pipes 0 and 1 (base 372.0, 356.9 ps) | 403.9, 324.2 ps | 347.9, 259.6 ps |
| Hold slack at FF into F4 status and data, worst (base 23.8 ps) | 23.3 ps | 23.8 ps |
| Worst setup and FF hold of the block | +52.2, +1.67 ps | +51.9, +1.65 ps |

The edit, line by line with its reasons, is `eco/stlf_eco_a_metal.edits`:
in each load pipe an OAI21 and an OAI22 spare drive the two nets that
carried the F3 status bits, now s0 or replay and s1 or replay, so that the
F4 status gates and the OR2 that gates the 64 data bits see the replay
condition with no pin of theirs moved; the two inverters that drove those
nets feed the spares instead; and a NAND2 spare gives the
`NARROW_FORWARDS` event gate the old condition. Each load pipe's spare
group keeps 13 of its 16 gates and the predictor's all 16. The base has no
spare flop and spares only at the load pipes and the predictor, so a change
that needs state, such as ECO (b), or lies in another unit cannot be made
in metal on this base.

## State

Closed: the specification and interface, the two Murphi models, the RTL,
the testbench with twelve runs in both simulators and a crossing bench
with late-resolving synchronizers, a reference model that decides every
load's re-execution, coverage and mutants, the constraints, the flow to
GDS with its clock tree, routing and ECO stages, DRC, LVS, static IR drop,
equivalence, gate-level simulation, crossings, the throughput goals, the
project's own scripts, both ECO revisions with their reviewed changes, the
metal-only form of ECO (a) on the spare gates, the speed grade
`stlf_1066` with its frozen drop-in items and supply pins, the hand-off
views of all five revisions and the closure report. In release 1.3: the
patch-pair mend in the base and every revision (design review D1), the
corrected APB reset check (S6), and the search on every final layout.

Open and weak points:

- DRC sampling. The kit's deck checks 52 of the die's 260 windows a draw,
  favouring dense ones. On the base's new layout, the default draw and
  seeds 101 to 106 checked 57 of the 77 windows in which a shape
  differs from release 1.2; the kit's deck run by hand on the other 20, on
  both layouts, found the same markers in each but for the V0.M1.AUX.3 in
  (9, 9), which is gone (run 25, a probe). On ECO (a), the draws
  checked 32 of the 44 windows with new, removed or moved cells or
  with wires of the nets that its ECO stage routed, all 7 with cells among
  them; on ECO (b) 21 of 37, 12 of the 16 with cells, windows (9, 9) and
  (10, 9) beside the predictor's register files still not among them; and on
  the metal-only form 3 of its 6 windows with changed wires. Windows that hold only neighbouring wires that the router
  moved on the cell ECOs (180 and 132 windows hold a differing shape,
  filler cells included) were not drawn one by one. Every draw found no
  marker outside the rules that stock blocks break too.
- The kit's deck on a 6 um clip of the mended point, by hand, finds no
  marker there (run 25); this is a probe and not a sign-off check.
- Hold at FF keeps only 1.65, 1.67, 1.55 and 1.65 ps on the base and the
  three ECO revisions, at the scan input of `u_verifier.in_flight[1]`
  (1.650 ps on the base, 0.002 ps less than in release 1.2, which a
  rerouted clock leaf net on the capture side took; run 25). The grade keeps +5.0 ps of setup at SS on its commit inputs,
  and +5.1 ps of hold at FF.
- The metal-only stage reroutes around a pin jumper or patch pair with V1
  blockages, up to three rounds, or stops; on this design its first
  routing found none, so those rounds have not run on a real pair.
- The metal-only form costs the data of load pipe 1 97 ps of setup slack
  (259.6 ps left), since a spare gate now stands before the data gate.
- The metal-only stage's global route does not count the held wires; its
  detailed route went round them with no marker, but a larger metal change
  may need guides that allow for them.
- Sign-off counts 3,560 and 1,044 nets rerouted on `stlf_eco_a` and
  `stlf_eco_b`, because the router moves neighbouring wires around the
  new cells. The ECO stage itself routes only the changed nets (578 and
  145).
- Seven mutants of three draws on the base survive, each unreachable by a
  legal input or equivalent to the design (design review, section 7). One
  survives the default draw of each revision.
- The fourth-edge rule of the APB reset check has no fault of its own; the
  fault that holds `apb_pready` high for two cycles fails the one-cycle
  rule (run 24).
- The timing views leave out the APB crossing's bounds and scan mode
  (Aarau-STLF Integration, section 9.3).
- Non-predicted loads whose last writer drained between rename transfer
  and response are left undecided by the reference model, and counted.
- A loop of a load delayed on a store just before it verifies 0.077 loads
  a cycle, with the delayed load's L1 read answered one cycle after the
  drain pointer passes the store (R32); this is the best the proof allows.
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
| `make views` | hand-off views of the base and their check |
| `make revision REV=stlf_eco_a` | one ECO revision from the base's routed database, its own scripts and views (also `REV=stlf_eco_b` and `REV=stlf_eco_a_metal`) |
| `make check-eco-metal` | the metal-only stage's edit check, splice and DRC window listing on broken inputs |
| `make check-mend-points` | no pin jumper or patch pair on the base's final layout, and the check's bad inputs (each revision's in `make revision`, the grade's in `make grade`) |
| `make bench-designs` | every testbench run of both ECO revisions' sources and of the grade at its clock, in both simulators |
| `make changed-paths` | slack into the registers that ECO (a) changes, on the base (`eco-changed-paths` on a revision) |
| `make grade GRADE=stlf_1066` | the speed grade from its own synthesis to GDS, its own scripts, supply pin check and views, into `build/stlf_1066` |
| `make GRADE=stlf_1066 grade-paths` | failing setup endpoints of a stage by group (`PATHS_STAGE`, `PATHS_DIR=build/place` for the base's layout at the grade's clock, `PATHS_SLACK_MAX`) |
| `make GRADE=stlf_1066 check-supply-pins` | the grade's supply pins against the base's final DEF, and its bad input |
| `make signoff` | every result from a clean checkout: the base, the three ECO revisions and the speed grade, the sign-off command on each and the own scripts on each layout (`GRADE_SIGNOFF_ARGS` gives the grade its own arguments) |

Each stage saves its database under `build/` and runs again only when the
content of its inputs changes. Synthesis and the layout stages run at four
threads whatever `THREADS` says, so that every build makes the same
database. `build/` is best a link to a folder outside the checkout.
[eco/README.rst](eco/README.rst) describes the ECO revisions' patches and
steps.

## Tools

The project needs these tools on the path:

- `signoff`, the sign-off command, configured in `signoff/stlf.toml`,
  `signoff/stlf_eco_a.toml`, `signoff/stlf_eco_b.toml` and
  `signoff/stlf_eco_a_metal.toml`, each with the locked limits in
  `signoff/stlf.limits.toml`, and in `signoff/stlf_1066.toml` with the
  grade's locked limits in `signoff/stlf_1066.limits.toml`;
- the synthesis, place-and-route, simulation and equivalence tools named
  in [tools/README.rst](tools/README.rst), with their versions and the
  step each one runs;
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, and
  rumur for the models;
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

`.ci/run` installs the Debian packages that the checks use and runs them.
