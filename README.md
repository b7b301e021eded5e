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

## Release 1.4

Release 1.4 ships five revisions, each signed off with the release bars.
What changed since release 1.3:

- **No core port takes a transfer into logic that is entering reset.**
  Every ready of the core domain was a register loading `!rst`, so it fell
  one edge after the domain entered reset, and a request held on any port
  was acknowledged at the fourth `clk` edge after `rst_n` fell and lost.
  Each ready now also clears on the synchronizer's output, so it falls at
  the third edge with `rst`; the release side is as before (Aarau-STLF
  Interface, section 2).
- **The testbench checks every edge of a core reset.** The readies must be
  low as sampled at every edge from the fourth after `rst_n` falls to the
  fourth after it rises, at any phase, in every run with a core reset, and
  part `reset_entry` of run `reset_core` holds a request on every port
  through 28 resets of 2 to 8 cycles. On the RTL before the mend 19 of the
  24 runs fail; after it all 24 pass (run 27, and again in run 28).
- **Every revision has a new layout, in the same slot.** The base and the
  grade were built again from synthesis, and the three ECO revisions from
  the new base with their unchanged patches. The signal pins stay exactly
  where release 1.3 put them: the pins stage now takes them from
  `flow/stlf_pins.txt`, a table written by `scripts/pin_table.py` from
  release 1.3's layout, and the floorplan check fails any pin off its
  place. The clock tree stage keeps every port buffer under dont_touch, so
  that repair cannot take one out (the grade's repair had, on
  `cm_addr[80]`). Synthesis renamed the cells around the load pipes'
  status registers, so the metal-only form's edit file was written again
  for the new netlist (35 pins on 15 cells, 8 spare gates, 20 nets); the
  edit file of release 1.3 stands in `eco/release_1_3/`, outside the build
  and CI, and runs at commit `98068a4`.
- **Documents.** Interface section 2 gives the edges of the core reset
  that the testbench checks and the first transfer on each port, and
  thirteen statements of the specification and interface are corrected or
  completed.

| Revision | Change | Sign-off configuration | Verdict (run 28) |
|---|---|---|---|
| `stlf` | base | `signoff/stlf.toml` | SIGNOFF PASS |
| `stlf_eco_a` | ECO (a), replay code for a load predicted on a narrower store | `signoff/stlf_eco_a.toml`, patch `eco/stlf_eco_a.patch` | SIGNOFF PASS |
| `stlf_eco_b` | ECO (b), forwarding threshold in `CONTROL` bits 3:2 | `signoff/stlf_eco_b.toml`, patch `eco/stlf_eco_b.patch` | SIGNOFF PASS |
| `stlf_eco_a_metal` | ECO (a) in metal alone on the spare gates | `signoff/stlf_eco_a_metal.toml`, edit `eco/stlf_eco_a_metal.edits` | SIGNOFF PASS |
| `stlf_1066` | speed grade, the base at 0.9375 ns (1066.67 MHz) | `signoff/stlf_1066.toml`, settings `flow/stlf_1066.mk` | SIGNOFF PASS |

Every figure below comes from run 28 unless another run is named. Run 28
ran the steps of `make signoff` one by one in the project's checkout: the
layouts of all five revisions from the RTL of commit `651d0de` and the flow
of `49630d9`, the project's own scripts on each (the base's scripts, `make
revision` for each ECO revision, `make grade`, `make test` and `make
bench-designs`), a `--record` run of the sign-off command on each
revision's size, timing and power checks, and then the whole sign-off
command with the release bars on each, one at a time, the lock check
included. The release sign-offs started at commits `9d4804b` (base),
`d875dc0` (ECO (a)), `1899eb1` (ECO (b)), `e341496` (metal-only) and
`eae4859` (grade). They differ from each other only in records, the ECO
stage's rule on clock drivers (`49630d9`, which no base stage uses), the
ECO goals' bound of cells moved, comments of the metal-only edit file and
documents. Run 27, the first layouts of this release, is kept as a
record: four revisions passed, the grade failed on a port buffer that its
repair had removed, and the pins had moved. The records are in
[runs/](runs/runs.rst).

Open after release 1.4 (details under [State](#state)):

- DRC: sign-off checks 52 of the die's 260 windows a draw, and every
  layout is new, so the other windows of each revision have not been
  drawn by the kit's deck in this release.
- ECO (b)'s first routing on the new base left 2,218 router markers on
  nets that it did not route; its mending rounds cleared them by routing
  10,375 nets in all and mirroring 550 cells in place (551 cells moved of
  the 812 allowed). The cause was not found (run 28).
- Hold at FF keeps 8.5 ps on the base, 6.5 ps on ECO (b) and 7.0 ps on the
  grade.
- The metal-only form leaves the output of one OR3 in pipe 1 with no load
  but a spare inverter, and uses all 20 of its allowed nets; its stage's
  rerouting rounds around a pair have not run on a real pair.
- Run 28 ran the steps of `make signoff` one by one in the project's
  checkout; no single `make signoff` in a clean checkout has rebuilt
  these layouts yet.

## Speed grade stlf_1066

`stlf_1066` is the base's RTL at a core clock of 0.9375 ns, for the
LPDDR5X-8533 command clock, signed off by `signoff/stlf_1066.toml` on the
locked `signoff/stlf_1066.limits.toml`. `make grade GRADE=stlf_1066` builds
it into `build/stlf_1066` from its own synthesis, with the settings of
`flow/stlf_1066.mk` over the base's and the base's pins; `make signoff`
builds and signs it off after the four other revisions.

| Target | Limit | `stlf` | `stlf_1066` | Check |
|---|---|---|---|---|
| Core clock | as locked | 1.066667 ns | 0.9375 ns | sign-off `sdc` |
| Setup at SS with 5% OCV | slack >= 0 | +45.1 ps | +19.2 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +26.2, +8.5 ps | +26.1, +7.0 ps | sign-off `slack` |
| Scan shift setup at SS, 100 MHz | slack >= 0 | +219.4 ps | +233.7 ps | sign-off `slack`, shift mode |
| Clock insertion, skew, port registers at SS | 350, 80, 40 ps | 270.8, 27.8, 11.4 ps | 259.8, 30.3, 13.9 ps | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 33.0 ps | 30.2 ps | `scripts/clock_report.tcl` |
| SLVT share | 28% | 3.5% | 9.7% | `scripts/check_targets.py` |
| Outline, ports, pins, pin order | the base's | 191.16 x 127.44 um | unchanged | sign-off `frozen` |
| Supply pins (M9 straps) | the base's | 2 pins, 17 straps each | unchanged | `scripts/check_supply_pins.py` |
| Static IR drop per rail | 2% | 1.51% (4 mW a macro) | 1.72% (4.56 mW a macro) | sign-off `ir` |
| Power on the workload at TT | none | 176.9 mW | 201.2 mW | sign-off `power` |
| Synthesized cells, setting 62,000 | 93,000 | 31,415 | 31,584 | sign-off `size` |
| DRC (default draw), LVS, equivalence | clean, proved | clean, proved | clean, proved | sign-off `drc`, `lvs`, `equiv` |
| Pin jumpers and patch pairs on the final layout | none | 0 | 0 | `scripts/check_mend_points.tcl` |
| Testbench runs | 12 of 12 | 12 of 12 | 12 of 12 | sign-off `bench`, `make test`, `make bench-designs` |
| Coverage, mutants, gate-level runs, the APB reset fault | as locked | pass | pass | sign-off `coverage`, `mutants`, `gatesim`, `faults` |

The base's layout timed at 0.9375 ns failed 346 endpoints by up to 83.1 ps,
by gate delay more than wire (run 20). The grade's own synthesis for its
clock, with the base's floorplan and flow, closes them. Its worst endpoints
are commit inputs (+19.2 ps at sign-off, `cm_value[94]` into a verifier
commit word), then the recovery epoch (+20.7 ps) and the commit address
hash (+21.6 ps), behind the west and north pins in the 318 ps that the
shorter clock leaves inside the block. Every buffer on a port is kept
through repair, since the grade's setup repair of run 27 took the one on
`cm_addr[80]` out. [doc/closure.rst](doc/closure.rst) section 5 gives the
grade's closure.

![Routed layout of stlf_1066](runs/layout_stlf_1066.png)

## Targets and results

| Target (specification) | Limit | `stlf` | `stlf_eco_a` | `stlf_eco_b` | `stlf_eco_a_metal` | Check |
|---|---|---|---|---|---|---|
| Setup at SS with 5% OCV | 1.066667 ns, slack >= 0 | +45.1 ps | +42.6 ps | +47.2 ps | +43.4 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +26.2, +8.5 ps | +26.2, +8.5 ps | +26.7, +6.5 ps | +26.2, +8.5 ps | sign-off `slack` |
| Scan shift setup at SS, 100 MHz | slack >= 0 | +219.4 ps | +216.9 ps | +217.1 ps | +217.7 ps | sign-off `slack`, shift mode |
| Port budgets, uncertainty, derates, drivers, loads | as locked | held | held | held | held | sign-off `sdc`, `constrained`, `exceptions` |
| Clock insertion delay, every sink with macro clock pins | 350 ps | 270.8 ps | 270.8 ps | 269.3 ps | 270.8 ps | `scripts/clock_report.tcl` |
| Clock skew, every sink with macro clock pins | 80 ps | 27.8 ps | 27.8 ps | 29.8 ps | 27.8 ps | `scripts/clock_report.tcl` |
| Port registers about the mean clock arrival, SS | 40 ps | 11.4 ps | 11.4 ps | 14.2 ps | 11.4 ps | `scripts/clock_report.tcl` |
| Clock pin slew at TT | 60 ps | 33.0 ps | 33.0 ps | 38.4 ps | 33.0 ps | `scripts/clock_report.tcl` |
| SLVT share of standard cells | 28% | 3.5% | 3.5% | 3.5% | 3.5% | `scripts/check_targets.py` |
| Die, fixed at RTL freeze | 24,360 to 24,362 um2, 1.5:1 | 191.16 x 127.44 um | same | same | same | sign-off `goals`, `frozen` |
| Signal pins, release 1.3's places | 1,112 in place | 1,112 | same | same | same | `scripts/check_floorplan.tcl`, sign-off `frozen` |
| Starting utilization | 46% | 46.13% | 46.13% | 46.13% | 46.13% | `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7 | held | held | held | held | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Static IR drop per rail | 2% | 1.51% | 1.51% | 1.51% | 1.51% | sign-off `ir` |
| Loads predicted, verified a cycle | 1.98 | 2.0000, 2.0000 | 2.0000, 2.0000 | 2.0000, 2.0000 | 2.0000, 2.0000 | sign-off `bench` |
| Stores drained a cycle | 0.99 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | sign-off `bench` |
| Synthesized cells: setting 62,000, twice the planned about 31,000; sign-off allows 1.5 times it | 93,000 | 31,415 | 31,524 | 31,561 | 31,524 | sign-off `size` |
| DRC (kit deck, default draw) and LVS | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| Pin jumpers and patch pairs on the final layout | none | 0 | 0 | 0 | 0 | `scripts/check_mend_points.tcl` |
| Equivalence with the RTL | proved | proved | proved | proved | proved | sign-off `equiv`, `make equiv`, `make revision` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants, all and control | 85% of 30, 70% of 20 | 29/30, 20/20 | 29/30, 20/20 | 29/30, 20/20 | 29/30, 20/20 | sign-off `mutants` |
| ECO cells added plus resized | 300 | n/a | 154 | 55 | 0 | sign-off `goals` |
| ECO cells moved, 2% of the base's 40,649 | 812 | n/a | 0 | 551 | 0 | sign-off `goals` |
| ECO paths, setup slack at SS | 60 ps | +202.1, +147.7, +276.6 ps | n/a | n/a | n/a | `scripts/eco_paths.tcl` |
| Metal-only: cells added, removed, resized, moved | 0 each | n/a | n/a | n/a | 0, 0, 0, 0 | sign-off `goals`, `frozen` |
| Metal-only: nets rerouted, the stage's changed nets | 20 | n/a | n/a | n/a | 20 | sign-off `goals` |
| Metal-only: placement, base layers, V4 and up | unchanged | n/a | n/a | n/a | unchanged | sign-off `frozen` |

The stated workload runs groups of a store and two loads, each load
bypassed from a store that covers it, on a core that commits 29 cycles
after rename; no load is re-executed. Power on the workload is about
176.7 mW at TT on every revision. The ECO paths are those of ECO (a) in
load pipes 0 and 1 and of ECO (b) in the predictor's R2 select. Figures
that rest on the register files' typical-only Liberty are estimates.
[doc/closure.rst](doc/closure.rst) gives the closure by violation class
and what was not checked.

## Two forms of ECO (a)

Both forms are proved equivalent to the same patched RTL and run the same
testbench. Change figures are sign-off's frozen check against the base's
final DEF; layers were counted from the nets whose wiring differs between
the final DEF files, and the metal-only stage holds its wires to M1 to M4;
slack is the worst into the registers that ECO (a) changes, from
`flow/changed_paths.tcl` (run 28).

| Figure | `stlf_eco_a` | `stlf_eco_a_metal` |
|---|---|---|
| Cells added, removed, resized, moved | 154, 151, 0, 0 | 0, 0, 0, 0 |
| Spare gates used | 0 | 8 (AO22, INV, OAI21 in groups fwd0 and fwd1, NAND3 and INV in fwd1) |
| Pins moved | n/a | 35 on 15 cells |
| Nets routed by the ECO stage | 316 | 20 |
| Nets rerouted (sign-off) | 956 | 20 |
| Layers with changed wires | M1 to M7, V1 to V6 | M1 to M4, V1 to V3 |
| Setup slack at SS into F4 status, pipes 0 and 1 (base 421.2, 426.7 ps) | 420.9, 428.2 ps | 421.5, 427.0 ps |
| Setup slack at SS into F4 data, pipes 0 and 1 (base 339.9, 374.2 ps) | 377.4, 397.1 ps | 324.7, 374.1 ps |
| Hold slack at FF into F4 status and data, worst (base 22.4 ps) | 21.5 ps | 22.4 ps |
| Worst setup and FF hold of the block | +42.6, +8.5 ps | +43.4, +8.5 ps |

The edit, line by line with its reasons, is `eco/stlf_eco_a_metal.edits`.
In each load pipe a spare AO22 in front of the inverter that gave status
bit 0 makes it give the new bit 0, which also reaches the gate of the 64
data bits, and a spare inverter and OAI21 give the new bit 1. The
`NARROW_FORWARDS` event keeps the old condition: in pipe 0 its gate's
inputs move, and in pipe 1, where the data gate's net keeps its pins, a
spare NAND3 drives the event instead. Group fwd0 keeps 13 of
its 16 spare gates, fwd1 11 and the predictor's all 16. The base has no
spare flop and spares only at the load pipes and the predictor, so a
change that needs state, such as ECO (b), or lies in another unit cannot
be made in metal on this base.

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
views of all five revisions and the closure report. In release 1.4: the
core reset's entry edge on every port with a ready, the testbench's check
of every edge of a core reset, new layouts of all five revisions, and the
corrected and completed statements of the specification and interface.

Open and weak points:

- DRC sampling. The kit's deck checks 52 of the die's 260 windows a draw,
  favouring dense ones. Every layout of release 1.4 is new, and each was
  drawn once, with the default draw of its sign-off, which found no marker
  outside the rules that stock blocks break too. The extra draws and the
  probes of release 1.3 (run 25) were made on layouts that are no longer
  shipped, so the other windows have not been checked in this release.
- Hold at FF keeps 8.5 ps on the base, ECO (a) and the metal-only form,
  from `u_seq_alloc.p3_path[7]` into a load record register file, whose
  timing is typical only, and 6.5 ps on ECO (b), from
  `u_verifier.train_path[17]` to `u_verifier.train_pc_hash[11]`; the grade
  keeps 7.0 ps.
- ECO (b)'s first routing on the new base left 2,218 router markers on
  715 nets that it had not routed, and reported 40 rename pins on the
  north edge as walled in, although the router's own check finds no
  marker on the base. Its mending rounds cleared them by routing 10,375
  nets in all and mirroring 550 cells in place, so it moves 551 cells of
  the 812 allowed where ECO (a) moves none. The cause was not found
  (run 28).
- The metal-only form uses all 20 nets that its goal allows, since the
  goal is the count of nets that its stage changes. In load pipe 1 the old
  `NARROW_FORWARDS` gate (`u_apb._2967_`) stays in place on the data gate's
  net, and its output now drives only a spare inverter, so its faults
  cannot be tested.
- The metal-only stage reroutes around a pin jumper or patch pair with V1
  blockages, up to three rounds, or stops; on this design its first
  routing found none, so those rounds have not run on a real pair.
- The metal-only stage's global route does not count the held wires; its
  detailed route went round them with no marker, but a larger metal change
  may need guides that allow for them.
- Sign-off counts 956 and 8,035 nets rerouted on `stlf_eco_a` and
  `stlf_eco_b`, because the router moves neighbouring wires around the
  new cells, and on ECO (b) also its mending rounds. ECO (a)'s stage
  itself routes only its 316 changed nets.
- Seven mutants of three draws on the base of release 1.3 survived, each
  unreachable by a legal input or equivalent to the design (design review,
  section 7). One survives the default draw of each revision of release
  1.4 (run 28).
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
