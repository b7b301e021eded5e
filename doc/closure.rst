.. ============================================================================
.. closure.rst : closure datasheet of the four revisions
.. ============================================================================

===========================
Aarau-STLF Closure Report
===========================

1. Revisions
============

Aarau-STLF is released as version 1.3 in five revisions of the one flat
level ``stlf``, listed in the table below: the base, three ECO revisions
and the speed grade ``stlf_1066`` (section 5). The three ECO revisions are
built on the routed base database, each on its own, and keep its die,
pins, macros and clock tree. ``stlf_eco_a_metal`` makes the change of
``stlf_eco_a`` again in metal alone, on the base's spare gates, for a chip
whose base layers are made. Release 1.3 mends a V0.M1.AUX.3 marker of the
kit's deck that every layout of release 1.2 carried (section 6, design
review D1), rebuilding the base's last routed stage and the three ECO
revisions on it, and signs off the speed grade on the corrected APB reset
check of the testbench (design review S6); the grade's layout is that of
release 1.2.

.. table:: Revisions of release 1.3

   ====================  ===============================  ==================================
   Revision              Change                           Sign-off configuration
   ====================  ===============================  ==================================
   ``stlf``              Base                             ``signoff/stlf.toml``
   ``stlf_eco_a``        Replay code for a narrower       ``signoff/stlf_eco_a.toml``
                         store (ECO (a))
   ``stlf_eco_b``        Programmable forwarding          ``signoff/stlf_eco_b.toml``
                         threshold (ECO (b))
   ``stlf_eco_a_metal``  ECO (a) in metal alone, on the   ``signoff/stlf_eco_a_metal.toml``
                         spare gates
   ``stlf_1066``         Speed grade: the base at         ``signoff/stlf_1066.toml``
                         0.9375 ns
   ====================  ===============================  ==================================

Every figure below comes from run 26, unless another run is named: the
release run ``make signoff THREADS=8 SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release`` on a clean checkout of commit
``1f10e02`` beside the project, which rebuilt all five revisions
from synthesis and ran the sign-off command on each with the release bars,
and the project's own scripts on each layout (its record says how three
layouts were built beside it). The run records are in ``runs/``.

2. Targets
==========

Each target of Aarau-STLF Specification, section 1, and of the locked
limits is given in the table below against the figure of each revision.
Slack is sign-off's, at the corner named, in functional mode unless
stated.

.. table:: Targets and measured figures

   ==========================  ================  ==============  ==============  ==============  ====================  =======================
   Target                      Limit             ``stlf``        ``stlf_eco_a``  ``stlf_eco_b``  ``stlf_eco_a_metal``    Check
   ==========================  ================  ==============  ==============  ==============  ====================  =======================
   Setup, SS, 5% OCV           slack >= 0        +51.7 ps        +52.2 ps        +51.0 ps        +51.9 ps              sign-off slack
   Hold, SS                    slack >= 0        +28.1 ps        +28.1 ps        +28.1 ps        +28.1 ps              sign-off slack
   Hold, FF                    slack >= 0        +1.65 ps        +1.67 ps        +1.55 ps        +1.65 ps              sign-off slack
   Scan shift setup, SS        slack >= 0        +205.3 ps       +205.8 ps       +204.6 ps       +205.5 ps             sign-off slack, shift
   Clock insertion, SS         350 ps            280.5 ps        280.9 ps        280.5 ps        280.5 ps              own clock report
   Clock skew, SS              80 ps             33.2 ps         33.7 ps         33.2 ps         33.2 ps               own clock report
   Port registers about the    40 ps             16.3 ps         16.4 ps         16.3 ps         16.3 ps               own clock report
   mean, SS
   Clock slew at sinks, TT     60 ps             31.6 ps         31.8 ps         31.6 ps         31.7 ps               own clock report
   SLVT share                  28%               3.2%            3.2%            3.2%            3.2%                  own target check
   Die area                    24,360 to         24,361.4 um2    24,361.4 um2    24,361.4 um2    24,361.4 um2          sign-off goals
                               24,362 um2
   Die aspect                  1.499 to 1.501    1.500           1.500           1.500           1.500                 sign-off goals
   Starting utilization        46%               46.29%          46.29%          46.29%          46.29%                own floorplan check
   Signal layers               M1 to M7          held            held            held            held                  sign-off routing
   Static IR drop, worse rail  2%                1.51%           1.51%           1.51%           1.51%                 sign-off ir
   Loads predicted a cycle     1.98              2.0000          2.0000          2.0000          2.0000                sign-off bench
   Loads verified a cycle      1.98              2.0000          2.0000          2.0000          2.0000                sign-off bench
   Stores drained a cycle      0.99              1.0000          1.0000          1.0000          1.0000                sign-off bench
   Synthesized cells           62,000            31,716          31,511          31,536          31,511                sign-off size
   Coverage, lines, branches   90%               100%, 100%      100%, 100%      100%, 100%      100%, 100%            sign-off coverage
   Mutants, all and control    85%, 70%          29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20          sign-off mutants
   DRC, kit deck               no marker         0               0               0               0                     sign-off drc
   Pin jumpers, patch pairs    none              0               0               0               0                     own final layout
                                                                                                                       check
   LVS                         clean             clean           clean           clean           clean                 sign-off lvs
   Equivalence to the RTL      proved            proved          proved          proved          proved                sign-off equiv, own
                                                                                                                       equivalence
   Scan shift, every chain     passes            11,213 flops    11,213 flops    11,217 flops    11,213 flops          own scan shift
   ECO cells added plus        300               n/a             174             54              0                     sign-off goals
   resized
   ECO cells moved             821               n/a             1               0               0                     sign-off goals
   Metal-only: cells added,    0 each            n/a             n/a             n/a             0, 0, 0, 0            sign-off goals
   removed, resized, moved
   Metal-only: nets            20, the stage's   n/a             n/a             n/a             20                    sign-off goals
   rerouted                    changed nets
   Metal-only: placement,      unchanged         n/a             n/a             n/a             unchanged             sign-off frozen
   base and held layers
   ==========================  ================  ==============  ==============  ==============  ====================  =======================

The cells moved limit is 2% of the 41,087 placed cells of the base in run
12, and the metal-only revision's limit of nets rerouted is the count of
changed nets that its ECO stage printed in run 18. Power on the sustained
workload at TT is 176.7 mW on the base and on both forms of ECO (a), and
176.8 mW on ECO (b). The 18 register files count 4 mW each in
it, an estimate. Hold at FF is given to 0.01 ps, since it moved by less
than 0.1 ps from release 1.2 (+1.65, +1.66, +1.56 and +1.65 ps; section
6).

3. Closure by violation class
=============================

Each class of violation was closed as the table below gives, with the runs
that decided it.

.. list-table:: Closure by class
   :header-rows: 1
   :widths: 12 70 18

   * - Class
     - How it was closed
     - Runs
   * - Setup
     - Synthesis for delay with all three flavours, clock wires priced on
       M5, and repair after the tree. The base keeps +51.7 ps at SS, and
       both ECO paths keep over 60 ps for their changes. ECO (b) lowers the
       worst slack by 0.7 ps, to +51.0 ps.
     - 02, 05, 08, 12, 15, 17, 18, 19, 25, 26
   * - Hold
     - Repair at SS and FF in the flow with a 10 ps margin, and repair of
       missed ends only in each ECO stage, aimed 8 ps past its margin. The
       worst end at FF is the scan input of ``u_verifier.in_flight[1]`` in
       all four revisions (1.65, 1.67, 1.55 and 1.65 ps), and ECO (b)'s
       new APB inputs keep 8.3 ps.
     - 04, 05, 08, 12, 15, 17, 18, 19, 25, 26
   * - IR drop
     - A mesh up to M9 with straps over the register files, fed from the M9
       pins. The drop was 8.27% before the grid was changed, and is 1.51%.
     - 04, 05, 17
   * - DRC
     - The kit's deck on 52 windows a draw; on release 1.3's layouts, draws
       over the windows that the mend and each ECO changed (run 25). Pin
       jumpers and the router's one-sided M1 patch pairs, which break
       V0.M1.AUX.3 and which the router does not know, are found and mended
       in every revision's last routed stage, and a final layout with one
       fails ``make signoff``.
     - 03, 08, 11, 13, 15, 16, 17, 18, 22, 25
   * - Routing
     - No overflow at global route, and 0 router violations at the end of
       every stage. A route loop at one register file was ended by stepping
       the north row on the track period. The metal-only ECO routed its 20
       changed nets on M1 to M4 around the held wiring of every other net
       at the first attempt.
     - 03, 07, 12, 15, 17, 18, 19

4. ECO changes
==============

The change figures of the three ECO revisions are given in the table
below. Cells added, removed, resized and moved and nets rerouted are
sign-off's frozen-check figures against the base's final DEF. The ECO
stages of ``stlf_eco_a`` and ``stlf_eco_b`` route only the nets whose pins
or cells changed, and the router then also moves the wires of neighbouring
nets around the new cells, which sign-off counts as rerouted. The
metal-only stage holds every other wire as it is, so only its changed nets
are rerouted.

.. table:: ECO change figures

   ======================================  ===================  ===================  ====================
   Figure                                  ``stlf_eco_a``       ``stlf_eco_b``       ``stlf_eco_a_metal``
   ======================================  ===================  ===================  ====================
   Registers whose next state changed      132                  4                    132
   Flops added                             0                    4                    0
   Cells added                             174                  54                   0
   Cells removed                           154                  18                   0
   Cells resized                           0                    0                    0
   Cells moved                             1                    0                    0
   Spare gates used                        0                    0                    6
   Pins moved                              n/a                  n/a                  28
   Nets routed by the ECO stage            578                  145                  20
   Nets rerouted (sign-off)                3,560                1,044                20
   Layers with changed wires               M1 to M7, V1 to V6   M1 to M7, V1 to V6   M1 to M4, V1 to V3
   Points mended: jumpers, patch pairs     2, 1                 0, 0                 0, 0
   Mending rounds, cells mirrored          2, 2                 0, 0                 0, 0
   Setup, SS, before and after             +51.7, +52.2 ps      +51.7, +51.0 ps      +51.7, +51.9 ps
   Hold, SS, before and after              +28.1, +28.1 ps      +28.1, +28.1 ps      +28.1, +28.1 ps
   Hold, FF, before and after              +1.65, +1.67 ps      +1.65, +1.55 ps      +1.65, +1.65 ps
   ======================================  ===================  ===================  ====================

"Before" is the base and "after" the revision, both of release 1.3. On
ECO (a) the first routing left two pin jumpers on a new net and one patch
pair on a base net; the stage mirrored the new cell and the base cell
``u_verifier._16377_`` under them, which is the one cell moved, and
routed 578 nets in three rounds, against 416 on release 1.2's base (run
25). The layers with changed wires were counted from the final DEF files
of release 1.1 against its base's (run 18, section 7). ECO (a) needs no flop, because the base keeps
each store's size and carries the narrower-store bit to F4 (Aarau-STLF
Specification, section 11). The cells of ``stlf_eco_a`` rebuild the last
gates of the 128 data bits, which a replay sets to 0, and of the status and
counter terms. ECO (b) adds the two ``CONTROL`` flops and two request word
flops of the APB crossing, which the base's synthesis had removed as
unread, with the threshold compare. ``stlf_eco_a`` and ``stlf_eco_b`` use
no spare gate, because the free sites at 46% utilization held every new
cell.

4.1 The two forms of ECO (a)
----------------------------

``stlf_eco_a`` copies the changed registers' cones from a new synthesis
into the database and routes them with the router free to move other
wires. ``stlf_eco_a_metal`` moves 28 pins on 12 cells that the base already
holds (``eco/stlf_eco_a_metal.edits``): in each load pipe an OAI21 and an
OAI22 spare drive the two nets that carried the F3 status bits, with the
replay condition formed in, and a NAND2 spare gives the ``NARROW_FORWARDS``
event gate the old condition. Both are proved equivalent to the same
patched RTL and run the same testbench.

The worst slack into the registers that ECO (a) changes, and into the
event counters that it must leave as they were, is given in the table
below, in ps, from ``flow/changed_paths.tcl`` on the layouts of run 26.

.. table:: Slack of the changed paths

   ========================  ====================  ====================  ====================
   Registers                 Base, setup SS /      ``stlf_eco_a``        ``stlf_eco_a_metal``
                             hold SS / hold FF
   ========================  ====================  ====================  ====================
   F4 status, load pipe 0    586.2 / 103.9 / 43.7  582.2 / 118.5 / 49.2  586.3 / 114.9 / 47.6
   F4 data, load pipe 0      372.0 / 69.7 / 23.8   403.9 / 66.7 / 23.3   347.9 / 69.7 / 23.8
   F4 status, load pipe 1    593.7 / 92.6 / 37.0   600.5 / 113.9 / 44.4  593.9 / 127.6 / 54.6
   F4 data, load pipe 1      356.9 / 72.6 / 28.5   324.2 / 69.3 / 27.6   259.6 / 72.6 / 28.5
   Event counters (u_apb)    453.1 / 88.9 / 38.0   453.2 / 88.9 / 38.0   453.1 / 88.9 / 38.0
   ========================  ====================  ====================  ====================

The metal-only form puts a spare gate between the F3 status flops and the
OR2 that gates the data, and its wires run to the spare group and back,
which costs the data of load pipe 1 97 ps of setup slack. Every changed
path keeps over 250 ps.

4.2 Spares left
---------------

The metal-only form used the OAI21, the OAI22 and one NAND2 of each of the
groups fwd0 and fwd1, and none of the predictor's group, whose OAI21
``spare_predict_10`` the base's ECO stage mirrored in place in release 1.3
to mend the patch pair on its tie net. Each load pipe's
group keeps 13 of its 16 gates, and the predictor's all 16 (Aarau-STLF
Specification, section 11). The base has no spare flop, and spares only at
the two load pipes and the predictor: a change that needs state, such as
ECO (b), or that lies in another unit cannot be made in metal alone on
this base.

5. Speed grade stlf_1066
========================

The speed grade ``stlf_1066`` is the base's RTL closed at a core clock of
0.9375 ns (Aarau-STLF Specification, section 15), in the base's outline,
ports, pins and supply pins, signed off by ``signoff/stlf_1066.toml`` on
the locked ``signoff/stlf_1066.limits.toml``. Its figures stand beside the
base's in the table below, from run 26, which signed it off with the
release bars. Its layout is byte for byte that of release 1.2.

.. table:: The grade beside the base

   ==========================  ====================  ==============  ==============  ==========================
   Target                      Limit                 ``stlf``        ``stlf_1066``   Check
   ==========================  ====================  ==============  ==============  ==========================
   Core clock                  as locked             1.066667 ns     0.9375 ns       sign-off sdc
   Setup, SS, 5% OCV           slack >= 0            +51.7 ps        +5.0 ps         sign-off slack
   Hold, SS                    slack >= 0            +28.1 ps        +28.2 ps        sign-off slack
   Hold, FF                    slack >= 0            +1.65 ps        +5.1 ps         sign-off slack
   Scan shift setup, SS        slack >= 0            +205.3 ps       +225.5 ps       sign-off slack, shift
   Clock insertion, SS         350 ps                280.5 ps        268.8 ps        own clock report
   Clock skew, SS              80 ps                 33.2 ps         28.1 ps         own clock report
   Port registers about the    40 ps                 16.3 ps         12.8 ps         own clock report
   mean, SS
   Clock slew at sinks, TT     60 ps                 31.6 ps         30.4 ps         own clock report
   SLVT share                  28%                   3.2%            7.4%            own target check
   Die                         191.16 x 127.44 um    as locked       the base's      sign-off goals, frozen
   Starting utilization        46%                   46.29%          46.16%          own floorplan check
   Ports, pins, pin order      the base's            n/a             unchanged       sign-off frozen
   Supply pins                 the base's            n/a             unchanged       own supply pin check
   Static IR drop, worse rail  2%                    1.51%           1.72%           sign-off ir
   Macro power for IR drop     as locked             4 mW each       4.56 mW each    sign-off ir
   Power on the workload, TT   none                  176.7 mW        201.1 mW        sign-off power
   Loads predicted, verified   1.98                  2.0000          1.9995          sign-off bench
   a cycle
   Stores drained a cycle      0.99                  1.0000          0.9998          sign-off bench
   Synthesized cells           62,000 planned,       31,716          31,587          sign-off size
                               93,000 allowed
   DRC, kit deck, default      no marker             0               0               sign-off drc
   draw
   LVS                         clean                 clean           clean           sign-off lvs
   Equivalence to the RTL      proved                proved          proved          sign-off equiv, own proof
   Scan shift, every chain     passes                11,213 flops    11,213 flops    own scan shift
   Testbench, twelve runs      pass                  12 of 12        12 of 12        sign-off bench
   Coverage, mutants,          as the base           pass            pass            sign-off coverage,
   gate-level runs                                                                   mutants, gatesim
   ==========================  ====================  ==============  ==============  ==========================

The bench rates of the grade meet the goals of 1.98 and 0.99. The SLVT
share rose from 3.2% to 7.4% with the grade's own synthesis and repair.

5.1 Worst paths and what limits the grade
-----------------------------------------

Timed at 0.9375 ns, the released base layout failed 346 endpoints by up to
83.1 ps (run 20): the last writer's read into the verifier's training
registers, the commit and L1 inputs, the verifier's C2 to C3 compare, the
load record's read to the store queue's check across the die, and the APB
event counters. Wire was under 5% of each worst path's delay: the groups
failed by gate delay, with 12 to 23 levels, and by the skew of the 5%
derates on a tree of about 270 ps. The grade's own synthesis for its clock
closed them all, with the base's floorplan and flow, at the first attempt
(run 21).

The grade's worst endpoints are commit inputs: 29 endpoints keep less than
25 ps, the worst +6.0 ps by the flow's extraction (+5.0 ps at sign-off).
Their registers stand 8 um from the west pins, behind 7 levels of the
commit load's address hash, in an inside budget of 318 ps, and they are
clocked before the mean arrival that the budget counts from. A later clock
on them is bounded by the 40 ps port-register target. Next come one rename
input (+7.8 ps), the verifier's C3 compare (+18.8 ps, 27 levels) and the L1
inputs (+19.7 ps).

5.2 The attempt
---------------

.. table:: Attempts on the grade

   =======  ==============================  ==========  ==========  ===============================
   Attempt  Change                          Setup, SS   Hold, FF    Decided
   =======  ==============================  ==========  ==========  ===============================
   Run 20   none: the base at 0.9375 ns     -83.1 ps    n/a         346 endpoints short, by gate
                                                                    delay (plan of the grade)
   Run 21   the grade's own synthesis,      +5.0 ps     +5.1 ps     timing met; the base's pins,
            the base's flow                                         corrected jumper search and
                                                                    mended patch pairs (frozen,
                                                                    DRC)
   =======  ==============================  ==========  ==========  ===============================

No second attempt was needed for timing, so the later levers of the plan
(moving the load record pair, useful skew, more SLVT) were not used, and no
RTL differs from the base's.

5.3 The APB reset check
-----------------------

Release 1.2 left the grade SIGNOFF OPEN on one run of the testbench,
``test=reset_apb,seed=6``. Its APB reset check sampled ``apb_pready`` at
the third ``apb_pclk`` edge after ``apb_presetn`` falls, and at 0.9375 ns
the core end's acknowledge of a counter read that the master has already
abandoned lands in the cycle before that edge, with ``apb_psel`` low. The
interface allows that one cycle (Aarau-STLF Interface, section 9), so the
check was corrected for release 1.3 and the RTL kept (design review S6,
run 24): every edge of the reset is sampled, a ready in more than one
cycle or at or after the fourth edge fails, and one more reset in the run
is held over six edges in mid-traffic. Seed 6's case still occurs at the
grade's clock and passes; a fault that holds ``apb_pready`` high for two
cycles fails the run, as the grade's ``[[fault]]``. The grade's bench,
gate-level runs, coverage and mutants pass, and its pending rows are gone.

The kit's deck ran on the grade's final layout in 19 draws (run 22),
which covered 191 of the 248 windows that hold signal wire, with 93.2% of
the wire, and found no marker. The 57 windows left, mostly sparse ones
along the edges, are listed there.

6. What was not checked
=======================

The following were not checked, or rest on an estimate:

- Release 1.2's base and ECO revisions carried one V0.M1.AUX.3 violation
  at (89.50, 91.40), in window (9, 9), which no DRC draw reached: a pair of
  router M1 patches on the tie net of the predictor's spare gates widened
  the wire over a V0 of the spare OAI21 ``spare_predict_10``. Release 1.3
  mends it, and every revision's last routed stage now finds and mends
  such pairs. No sign-off draw has reached window (9, 9) on the new
  layouts either; the kit's deck run by hand on the window, on release
  1.2's base and on the new one, finds the same markers but for the
  V0.M1.AUX.3, which is gone (run 25, a probe and not a sign-off check).

- The register files have typical timing only, so every path through them
  is timed with typical delays at SS and FF, and their power (4 mW each) is
  an estimate, which the IR drop figure rests on.
- The kit's DRC deck checks 52 of the die's 260 windows a draw. On release
  1.3's base, the draws reached 57 of the 77 windows in which a
  shape differs from release 1.2, and the kit's deck run by hand on the
  other 20, on both layouts, found the same markers in each but
  the mended one (run 25). On ECO (a) the draws reached 32 of the 44
  windows with new, removed or moved cells or wires of the nets that its
  ECO stage routed (all 7 with cells), on ECO (b) 21 of 37 (12 of the 16
  with cells; (9, 9) and (10, 9), beside the predictor's register files,
  are still unchecked), and on the metal-only form 3 of its 6
  windows with changed wires. Windows that hold only
  neighbouring wires that the router moved on the cell ECOs were not
  drawn one by one. Release 1.1's base had 19 draws over 198 windows with
  93.3% of the signal wire (run 13).
- The metal-only stage's global route did not count the held wires: its
  congestion report shows only the 20 changed nets' demand on M1 to M4.
  The detailed router routed them around the held wires with no marker,
  and the router's check of the final layout found none, but a larger
  metal change might need guides that allow for the held wires.
- The metal-only stage reroutes its nets around a pin jumper or patch pair
  with V1 blockages, up to three rounds, or stops; its first routing on
  release 1.3's base found none, so those rounds have not run on a real
  pair.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- The kit has no antenna rules.
- One set of RC rules serves every corner, so the SPEF of each corner is
  one extraction.
- Sign-off's rtl check rests 22 of 36,773 compare points on random cycles,
  on each revision. The equivalence of the routed netlist with the
  synthesized netlist is a full proof.
- Hold at FF keeps only 1.65 ps (1.55 ps on ECO (b)), at the scan input of
  ``u_verifier.in_flight[1]``, on the base and the ECO revisions. The mend
  took 0.002 ps from it on the base, where the rerouted clock leaf net
  ``clknet_leaf_2_clk`` on the capture side gained 0.014 fF (run 25). No
  ECO adds a cell on that path, but ECO (b)'s rerouted neighbours took
  0.1 ps from it.
- The timing views are boundary models of functional mode and leave out
  the APB crossing's bounds (Aarau-STLF Integration, section 9.3).
- One mutant survives the default draw on every revision; seven survive
  over three draws on the base (design review, section 7). The ECO
  revisions were run on the default draw only; both forms of ECO (a) share
  one RTL and testbench, so their mutant runs are the same.
- The APB reset check's fourth-edge rule has no fault of its own: the
  grade's fault holds ``apb_pready`` high for two cycles before the fourth
  edge and fails the one-cycle rule (run 24). The rule is exercised by the
  reset held over six edges, in which the ready must stay low.
