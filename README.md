# Aarau-STLF

Aarau-STLF is the dependence-predicted store-to-load forwarding unit of one
application core. It replaces the associative store-queue search: each load
is paired with its source store at rename by a distance predictor, reads
that store-queue entry by index, and is checked at commit against a
last-writer table of store sequence numbers, with re-execution at the L1
and a flush when the value was wrong. It is one flat block, `stlf`, in
ASAP7 at 937.5 MHz, with 18 two-port register-file macros. The speed grade
`stlf_1066` is the same design built for 1066.67 MHz in the same outline,
ports, pins and supply pins, with timing met; it is not signed off, because
a check of the locked testbench fails at its clock (see below).

![Routed layout of stlf](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst), the
integration notes and hand-off views are in
[doc/integration.rst](doc/integration.rst), and the closure datasheet of
every revision is [doc/closure.rst](doc/closure.rst). The runs and their
records are in [runs/](runs/runs.rst).

## Release 1.2

Release 1.2 holds the four revisions of release 1.1, unchanged, and adds
the speed grade `stlf_1066`, which is not signed off. The three ECO
revisions are built by scripts on the routed base database, each on its
own, so any one can ship on its own approval. `stlf_eco_a_metal` is ECO (a)
again, for a chip whose base layers are made: it only moves 28 pins on 12
cells that the base holds, six of them spare gates, and routes its 20
changed nets on M1 to M4 with every other wire held. Release 1.0 (run 17)
held the first three, and release 1.1 (run 19) the four.

| Revision | Change | Sign-off configuration | Verdict |
|---|---|---|---|
| `stlf` | base | `signoff/stlf.toml` | SIGNOFF PASS |
| `stlf_eco_a` | ECO (a), replay code for a load predicted on a narrower store | `signoff/stlf_eco_a.toml`, patch `eco/stlf_eco_a.patch` | SIGNOFF PASS |
| `stlf_eco_b` | ECO (b), forwarding threshold in `CONTROL` bits 3:2 | `signoff/stlf_eco_b.toml`, patch `eco/stlf_eco_b.patch` | SIGNOFF PASS |
| `stlf_eco_a_metal` | ECO (a) in metal alone on the spare gates | `signoff/stlf_eco_a_metal.toml`, edit `eco/stlf_eco_a_metal.edits` | SIGNOFF PASS |
| `stlf_1066` | speed grade, the base at 0.9375 ns (1066.67 MHz) | `signoff/stlf_1066.toml`, settings `flow/stlf_1066.mk` | SIGNOFF OPEN: five rows of `signoff/pending` on the locked testbench |

Every figure below comes from run 23, `make signoff THREADS=8
SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=` on a clean checkout of commit
`6e489f7`, unless another run is named. It rebuilt all five from
synthesis, ran the sign-off command with the release bars on the four
released revisions and without them on the grade, whose pending rows would
fail them, and ran the project's own scripts on each layout. The four
released final DEF files are byte for byte those of run 19. The checkout
lay outside the project's folder, so the lock check had nothing to compare
there; `signoff lock` passes on the project. Later commits change only the
documents and run records, and the DRC window listing. The records are in
[runs/](runs/runs.rst).

## Speed grade stlf_1066

`stlf_1066` is the base's RTL at a core clock of 0.9375 ns, for the
LPDDR5X-8533 command clock, signed off by `signoff/stlf_1066.toml` on the
locked `signoff/stlf_1066.limits.toml`. `make grade GRADE=stlf_1066` builds
it into `build/stlf_1066` from its own synthesis, with the settings of
`flow/stlf_1066.mk` over the base's; `make signoff` builds and signs it off
after the four released revisions. Its figures come from run 23, which
rebuilt the layout of run 21 (the fourth, whose ECO stage mends the
router's patch pairs); its row of `runs/signoff.csv` is from run 21.

**The grade is not signed off.** Its sign-off gives SIGNOFF OPEN: timing,
power, IR, DRC, LVS, equivalence, frozen and every other check pass, but
one run of the locked testbench, `test=reset_apb,seed=6`, fails at the
grade's clock, and coverage, mutants and the gate-level runs of that test
fail with it. The run checks `apb_pready` at the third `apb_pclk` edge
after `apb_presetn` falls; at 0.9375 ns the core's acknowledge of a read
that the master has already abandoned lands in the cycle before, with
`apb_psel` low. The interface allows that one cycle and no transfer
completes, but the testbench is locked and the RTL frozen, so the five
items stand in `signoff/pending` (design review S6).

| Target | Limit | `stlf` | `stlf_1066` | Check |
|---|---|---|---|---|
| Core clock | as locked | 1.066667 ns | 0.9375 ns | sign-off `sdc` |
| Setup at SS with 5% OCV | slack >= 0 | +50.7 ps | +5.0 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +28.1, +1.7 ps | +28.2, +5.1 ps | sign-off `slack` |
| Scan shift setup at SS, 100 MHz | slack >= 0 | +204.4 ps | +225.5 ps | sign-off `slack`, shift mode |
| Clock insertion, skew, port registers at SS | 350, 80, 40 ps | 280.5, 33.2, 16.3 ps | 268.8, 28.1, 12.8 ps | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 31.6 ps | 30.4 ps | `scripts/clock_report.tcl` |
| SLVT share | 28% | 3.2% | 7.4% | `scripts/check_targets.py` |
| Outline, ports, pins, pin order | the base's | 191.16 x 127.44 um | unchanged | sign-off `frozen` |
| Supply pins (M9 straps) | the base's | 2 pins, 17 straps each | unchanged | `scripts/check_supply_pins.py` |
| Static IR drop per rail | 2% | 1.51% (4 mW a macro) | 1.72% (4.56 mW a macro) | sign-off `ir` |
| Power on the workload at TT | none | 176.7 mW | 201.1 mW | sign-off `power` |
| Synthesized cells, setting 62,000 | 93,000 | 31,716 | 31,587 | sign-off `size` |
| DRC (default draw), LVS, equivalence | clean, proved | clean, proved | clean, proved | sign-off `drc`, `lvs`, `equiv` |
| DRC draws over the windows with wire | every window covered or listed | 198 of 260 windows, 19 draws (run 13) | 191 of 248, 19 draws, 57 listed (run 22) | sign-off `drc --seed` |
| Testbench runs | 12 of 12 | 12 of 12 | 11 of 12 | sign-off `bench` |
| Coverage, mutants, gate-level runs | as locked | pass | open on the testbench | sign-off `coverage`, `mutants`, `gatesim` |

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
| Setup at SS with 5% OCV | 1.066667 ns, slack >= 0 | +50.7 ps | +52.6 ps | +52.2 ps | +50.7 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +28.1, +1.7 ps | +28.1, +1.7 ps | +28.1, +1.6 ps | +28.1, +1.7 ps | sign-off `slack` |
| Scan shift setup at SS, 100 MHz | slack >= 0 | +204.4 ps | +206.2 ps | +205.8 ps | +204.4 ps | sign-off `slack`, shift mode |
| Port budgets, uncertainty, derates, drivers, loads | as locked | held | held | held | held | sign-off `sdc`, `constrained`, `exceptions` |
| Clock insertion delay, every sink with macro clock pins | 350 ps | 280.5 ps | 280.5 ps | 280.5 ps | 280.5 ps | `scripts/clock_report.tcl` |
| Clock skew, every sink with macro clock pins | 80 ps | 33.2 ps | 33.2 ps | 33.2 ps | 33.2 ps | `scripts/clock_report.tcl` |
| Port registers about the mean clock arrival, SS | 40 ps | 16.3 ps | 16.3 ps | 16.3 ps | 16.3 ps | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 31.6 ps | 31.8 ps | 31.6 ps | 31.7 ps | `scripts/clock_report.tcl` |
| SLVT share of standard cells | 28% | 3.2% | 3.2% | 3.2% | 3.2% | `scripts/check_targets.py` |
| Die, fixed at RTL freeze | 24,360 to 24,362 um2, 1.5:1 | 191.16 x 127.44 um | same | same | same | sign-off `goals`, `frozen` |
| Starting utilization | 46% | 46.29% | 46.29% | 46.29% | 46.29% | `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7 | held | held | held | held | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Static IR drop per rail | 2% | 1.51% | 1.51% | 1.51% | 1.51% | sign-off `ir` |
| Loads predicted, verified a cycle | 1.98 | 2.0000, 2.0000 | 2.0000, 2.0000 | 2.0000, 2.0000 | 2.0000, 2.0000 | sign-off `bench` |
| Stores drained a cycle | 0.99 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | sign-off `bench` |
| Synthesized cells: setting 62,000, twice the planned about 31,000; sign-off allows 1.5 times it | 93,000 | 31,716 | 31,511 | 31,536 | 31,511 | sign-off `size` |
| DRC (kit deck, default draw) and LVS | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`; runs 13, 16 and 18 |
| Equivalence with the RTL | proved | proved | proved | proved | proved | sign-off `equiv`, `make equiv`, `make revision` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants, all and control | 85% of 30, 70% of 20 | 29/30, 20/20 | 29/30, 20/20 | 29/30, 20/20 | 29/30, 20/20 | sign-off `mutants` |
| ECO cells added plus resized | 300 | n/a | 174 | 54 | 0 | sign-off `goals` |
| ECO cells moved, 2% of 41,087 | 821 | n/a | 0 | 0 | 0 | sign-off `goals` |
| ECO paths, setup slack at SS | 60 ps | +215.0, +152.8 ps | n/a | n/a | n/a | `scripts/eco_paths.tcl` |
| Metal-only: cells added, removed, resized, moved | 0 each | n/a | n/a | n/a | 0, 0, 0, 0 | sign-off `goals`, `frozen` |
| Metal-only: nets rerouted, the stage's changed nets (run 18) | 20 | n/a | n/a | n/a | 20 | sign-off `goals` |
| Metal-only: placement, base layers, V4 and up | unchanged | n/a | n/a | n/a | unchanged | sign-off `frozen` |

The stated workload runs groups of a store and two loads, each load
bypassed from a store that covers it, on a core that commits 29 cycles
after rename; no load is re-executed. Power on the workload is about
176.7 mW at TT on every revision (176.8 mW on ECO (b)). Figures that rest on the register files'
typical-only Liberty are estimates. [doc/closure.rst](doc/closure.rst)
gives the closure by violation class and what was not checked.

## Two forms of ECO (a)

Both forms are proved equivalent to the same patched RTL and run the same
testbench. Change figures are sign-off's frozen check against the base's
final DEF; layers were counted from the final DEF files (run 18); slack is
the worst into the registers that ECO (a) changes, from
`flow/changed_paths.tcl` (runs 17 and 18, whose layouts run 19 rebuilt).

| Figure | `stlf_eco_a` | `stlf_eco_a_metal` |
|---|---|---|
| Cells added, removed, resized, moved | 174, 154, 0, 0 | 0, 0, 0, 0 |
| Spare gates used | 0 | 6 (OAI21, OAI22, NAND2 in groups fwd0 and fwd1) |
| Nets routed by the ECO stage | 416 | 20 |
| Nets rerouted (sign-off) | 2,846 | 20 |
| Layers with changed wires | M1 to M7, V1 to V6 | M1 to M4, V1 to V3 |
| Setup slack at SS into F4 status, pipes 0 and 1 (base 586.2, 593.7 ps) | 582.0, 600.7 ps | 586.3, 593.9 ps |
| Setup slack at SS into F4 data, pipes 0 and 1 (base 372.0, 356.9 ps) | 404.7, 324.2 ps | 347.9, 259.6 ps |
| Hold slack at FF into F4 status and data, worst (base 23.8 ps) | 23.2 ps | 23.8 ps |
| Worst setup and FF hold of the block | +52.6, +1.7 ps | +50.7, +1.7 ps |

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
metal-only form of ECO (a) on the spare gates, the hand-off views of all
four revisions and the closure report. For the speed grade `stlf_1066`:
its limits and configuration, the measurement of the base at its clock,
its layout with timing met at 0.9375 ns, its frozen drop-in items and
supply pins, its own scripts and views.

Open and weak points:

- All four released revisions carry one V0.M1.AUX.3 violation of the kit's
  deck at (89.50, 91.40), in window (9, 9) beside the north row, which no
  DRC draw of sign-off reached. It stands at a pair of router M1 patches on
  the tie net of the predictor's spare gates, the shape at which the draws
  of the speed grade found both of its markers; the kit's deck run by hand
  on a 6 um clip of each of the four GDS files shows it
  (run 22). The released layouts are frozen, so it is not mended there; the
  grade's ECO stage now finds and mends such pairs.

- The speed grade is not signed off: one run of the locked testbench fails
  its APB reset check at the grade's clock, with coverage, mutants and the
  gate-level runs of that test (five rows in `signoff/pending`, design
  review S6). The check's edge is one cycle stricter than the interface.
- The grade keeps +5.0 ps of setup at SS on its commit inputs, and +5.1 ps
  of hold at FF.
- DRC on the grade: 19 draws covered 191 of the 248 windows that hold
  signal wire, with 93.2% of the wire, and found no marker on the final
  layout; the 57 windows left, mostly sparse ones along the edges, are
  listed in run 22.

- The kit's DRC deck checks 52 of the die's 260 windows a draw. Nineteen
  draws reached 198 windows of the base, with 93.3% of the signal wire
  (run 13). The draws of run 16 covered every window with new cells of
  ECO (a), and 11 of the 13 of ECO (b); two windows beside the predictor's
  register files, with 6 of its new cells, are unchecked. The draws of run
  18 covered all six windows with changed wires of the metal-only form.
- Hold at FF keeps only 1.7 ps on the base and both forms of ECO (a), and
  1.6 ps on ECO (b), at the scan input of `u_verifier.in_flight[1]`.
- The metal-only form costs the data of load pipe 1 97 ps of setup slack
  (259.6 ps left), since a spare gate now stands before the data gate.
- The metal-only stage's global route does not count the held wires; its
  detailed route went round them with no marker, but a larger metal change
  may need guides that allow for them. The pin-jumper search was added to
  its route step in commit `6fb2955`, after the release run; it finds no
  jumper, and the layout stays byte for byte that of run 18.
- Sign-off counts 2,846 and 1,099 nets rerouted on `stlf_eco_a` and `stlf_eco_b`, because
  the router moves neighbouring wires around the new cells. The ECO stage
  itself routes only the changed nets.
- The base's own ECO stage keeps a copy of the pin-jumper search with a
  fault in the order of its pieces, frozen with the base. The base's final
  layout has no jumper under the corrected search.
- Seven mutants of three draws on the base survive, each unreachable by a
  legal input or equivalent to the design (design review, section 7). One
  survives the default draw of each revision.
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
| `make views` | hand-off views of the base and their check |
| `make revision REV=stlf_eco_a` | one ECO revision from the base's routed database, its own scripts and views (also `REV=stlf_eco_b` and `REV=stlf_eco_a_metal`) |
| `make check-eco-metal` | the metal-only stage's edit check, splice and DRC window listing on broken inputs |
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
