.. ============================================================================
.. closure.rst : closure datasheet of the five revisions
.. ============================================================================

===========================
Aarau-STLF Closure Report
===========================

1. Revisions
============

Aarau-STLF is released as version 1.4 in five revisions of the one flat
level ``stlf``, listed in the table below: the base, three ECO revisions
and the speed grade ``stlf_1066`` (section 5). The three ECO revisions are
built on the routed base database, each on its own, and keep its die,
pins, macros and clock tree. ``stlf_eco_a_metal`` makes the change of
``stlf_eco_a`` again in metal alone, on the base's spare gates, for a chip
whose base layers are made. In release 1.4 every ready of the core domain
falls at the edge at which the domain enters reset (Aarau-STLF Interface,
section 2), and all five layouts are new: the base and the grade from
synthesis, and the three ECO revisions on the new base.

.. table:: Revisions of release 1.4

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

Every figure below comes from run 28, unless another run is named. Run 28
ran the steps of ``make signoff`` one by one in one checkout: all five
layouts from the RTL of commit ``651d0de`` and the flow of ``49630d9``,
with every signal pin at release 1.3's place, the project's own scripts
on each layout, a ``--record`` run of the sign-off command on each, and
the whole sign-off command with the release bars on each, the lock check
included, at commits that differ from each other only in records,
comments, one ECO goal and the ECO stage's rule on clock drivers (the
run's record gives them). Run 27 built the first layouts of the release,
whose pins had moved and whose grade failed; its record is kept. The run
records are in ``runs/``.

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
   Setup, SS, 5% OCV           slack >= 0        +45.1 ps        +42.6 ps        +47.2 ps        +43.4 ps              sign-off slack
   Hold, SS                    slack >= 0        +26.2 ps        +26.2 ps        +26.7 ps        +26.2 ps              sign-off slack
   Hold, FF                    slack >= 0        +8.5 ps         +8.5 ps         +6.5 ps         +8.5 ps               sign-off slack
   Scan shift setup, SS        slack >= 0        +219.4 ps       +216.9 ps       +217.1 ps       +217.7 ps             sign-off slack, shift
   Clock insertion, SS         350 ps            270.8 ps        270.8 ps        269.3 ps        270.8 ps              own clock report
   Clock skew, SS              80 ps             27.8 ps         27.8 ps         29.8 ps         27.8 ps               own clock report
   Port registers about the    40 ps             11.4 ps         11.4 ps         14.2 ps         11.4 ps               own clock report
   mean, SS
   Clock slew at sinks, TT     60 ps             33.0 ps         33.0 ps         38.4 ps         33.0 ps               own clock report
   SLVT share                  28%               3.5%            3.5%            3.5%            3.5%                  own target check
   Die area                    24,360 to         24,361.4 um2    24,361.4 um2    24,361.4 um2    24,361.4 um2          sign-off goals
                               24,362 um2
   Die aspect                  1.499 to 1.501    1.500           1.500           1.500           1.500                 sign-off goals
   Starting utilization        46%               46.13%          46.13%          46.13%          46.13%                own floorplan check
   Signal layers               M1 to M7          held            held            held            held                  sign-off routing
   Static IR drop, worse rail  2%                1.51%           1.51%           1.51%           1.51%                 sign-off ir
   Loads predicted a cycle     1.98              2.0000          2.0000          2.0000          2.0000                sign-off bench
   Loads verified a cycle      1.98              2.0000          2.0000          2.0000          2.0000                sign-off bench
   Stores drained a cycle      0.99              1.0000          1.0000          1.0000          1.0000                sign-off bench
   Synthesized cells           62,000            31,415          31,524          31,561          31,524                sign-off size
   Coverage, lines, branches   90%               100%, 100%      100%, 100%      100%, 100%      100%, 100%            sign-off coverage
   Mutants, all and control    85%, 70%          29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20          sign-off mutants
   DRC, kit deck               no marker         0               0               0               0                     sign-off drc
   Pin jumpers, patch pairs    none              0               0               0               0                     own final layout
                                                                                                                       check
   LVS                         clean             clean           clean           clean           clean                 sign-off lvs
   Equivalence to the RTL      proved            proved          proved          proved          proved                sign-off equiv, own
                                                                                                                       equivalence
   Scan shift, every chain     passes            11,213 flops    11,213 flops    11,217 flops    11,213 flops          own scan shift
   ECO cells added plus        300               n/a             154             55              0                     sign-off goals
   resized
   ECO cells moved             812               n/a             0               551             0                     sign-off goals
   Metal-only: cells added,    0 each            n/a             n/a             n/a             0, 0, 0, 0            sign-off goals
   removed, resized, moved
   Metal-only: nets            20, the stage's   n/a             n/a             n/a             20                    sign-off goals
   rerouted                    changed nets
   Metal-only: placement,      unchanged         n/a             n/a             n/a             unchanged             sign-off frozen
   base and held layers
   ==========================  ================  ==============  ==============  ==============  ====================  =======================

The cells moved limit is 2% of the 40,649 placed cells of the base in run
28, and the metal-only revision's limit of nets rerouted is the count of
changed nets that its ECO stage printed in run 27 and again in run 28.
Every signal pin of every revision lies where release 1.3 placed it
(``flow/stlf_pins.txt``), which the floorplan check holds. Power on the sustained
workload at TT is 176.7 mW on every revision. The 18 register files count
4 mW each in it, an estimate.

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
       M5, and repair after the tree. The base keeps +45.1 ps at SS, and
       the three ECO paths keep over 60 ps for their changes. ECO (a)
       lowers the worst slack to +42.6 ps and the metal-only form to
       +43.4 ps. Port buffers stay under dont_touch through repair.
     - 02, 05, 08, 12, 15, 17, 18, 19, 25, 26, 27, 28
   * - Hold
     - Repair at SS and FF in the flow with a 10 ps margin, and repair of
       missed ends only in each ECO stage, aimed 8 ps past its margin. The
       worst end at FF is a load record register file's input from
       ``u_seq_alloc.p3_path[7]`` on the base, ECO (a) and the metal-only
       form (8.5 ps, on the file's typical-only timing), and
       ``u_verifier.train_pc_hash[11]`` on ECO (b) (6.5 ps).
     - 04, 05, 08, 12, 15, 17, 18, 19, 25, 26, 27, 28
   * - IR drop
     - A mesh up to M9 with straps over the register files, fed from the M9
       pins. The drop was 8.27% before the grid was changed, and is 1.51%.
     - 04, 05, 17, 28
   * - DRC
     - The kit's deck on 52 windows a draw, the default draw of each
       revision's sign-off (section 6). Pin jumpers and the router's
       one-sided M1 patch pairs, which break V0.M1.AUX.3 and which the
       router does not know, are found and mended in every revision's last
       routed stage, and a final layout with one fails ``make signoff``.
     - 03, 08, 11, 13, 15, 16, 17, 18, 22, 25, 28
   * - Routing
     - No overflow at global route, and 0 router violations at the end of
       every stage. A route loop at one register file was ended by stepping
       the north row on the track period. The metal-only ECO routed its 20
       changed nets on M1 to M4 around the held wiring of every other net
       at the first attempt. ECO (b)'s first routing on the base of release
       1.4 left 2,218 markers on nets that it had not routed, which its
       mending rounds cleared (section 4).
     - 03, 07, 12, 15, 17, 18, 19, 27, 28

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
   Cells added                             154                  54                   0
   Cells removed                           151                  19                   0
   Cells resized                           0                    1                    0
   Cells moved                             0                    551                  0
   Spare gates used                        0                    0                    8
   Pins moved                              n/a                  n/a                  35
   Nets routed by the ECO stage            316                  10,375               20
   Nets rerouted (sign-off)                956                  8,035                20
   Layers with changed wires               M1 to M7, V1 to V6   M1 to M7, V1 to V6   M1 to M4, V1 to V3
   Jumpers and patch pairs mended          0                    1                    0
   Mending rounds, cells mirrored          0, 0                 3, 550               0, 0
   Setup, SS, before and after             +45.1, +42.6 ps      +45.1, +47.2 ps      +45.1, +43.4 ps
   Hold, SS, before and after              +26.2, +26.2 ps      +26.2, +26.7 ps      +26.2, +26.2 ps
   Hold, FF, before and after              +8.5, +8.5 ps        +8.5, +6.5 ps        +8.5, +8.5 ps
   ======================================  ===================  ===================  ====================

"Before" is the base and "after" the revision, both of release 1.4. ECO
(a)'s stage routed its 316 nets with no marker at the first attempt.
ECO (b)'s stage routed its 145 changed nets, and the router then reported
2,218 markers (metal and corner spacing, mostly on M1 and M2) on 715 nets
that it had not routed, and 40 rename pins on the north edge walled in.
The router's own check of the base finds no marker, and the cause was not
found. The mending rounds routed those nets again and mirrored in place
the cells under repeated markers, 550 of them, and mended one pin jumper
or patch pair on ``u_verifier._03589_``; cells that drive a clock net are never
mirrored, so the clock tree stays the base's. Layers with changed wires
were counted from the nets whose wiring differs between the base's and
the revision's final DEF files. ECO (a) needs no flop, because the base
keeps each store's size and carries the narrower-store bit to F4
(Aarau-STLF Specification, section 11). The cells of ``stlf_eco_a``
rebuild the last gates of the 128 data bits, which a replay sets to 0, and
of the status and counter terms. ECO (b) adds the two ``CONTROL`` flops and
two request word flops of the APB crossing, which the base's synthesis had
removed as unread, with the threshold compare. ``stlf_eco_a`` and
``stlf_eco_b`` use no spare gate, because the free sites at 46%
utilization held every new cell.

4.1 The two forms of ECO (a)
----------------------------

``stlf_eco_a`` copies the changed registers' cones from a new synthesis
into the database and routes them with the router free to move other
wires. ``stlf_eco_a_metal`` moves 35 pins on 15 cells that the base already
holds (``eco/stlf_eco_a_metal.edits``). In each load pipe a spare AO22 in
front of the inverter that gave status bit 0 makes that inverter give the
new bit 0, which also reaches the gate of the 64 data bits, and a spare
inverter and OAI21 give the new bit 1. The ``NARROW_FORWARDS`` event keeps
the old condition: in pipe 0 its gate's inputs move, and in pipe 1, whose
data gate net keeps its pins, a spare NAND3 drives the event in place of
the old OR3, whose output then loads only a spare
inverter. Both forms are proved equivalent to the same patched RTL and run
the same testbench.

The worst slack into the registers that ECO (a) changes, and into the
event counters that it must leave as they were, is given in the table
below, in ps, from ``flow/changed_paths.tcl`` on the layouts of run 28.

.. table:: Slack of the changed paths

   ========================  ====================  ====================  ====================
   Registers                 Base, setup SS /      ``stlf_eco_a``        ``stlf_eco_a_metal``
                             hold SS / hold FF
   ========================  ====================  ====================  ====================
   F4 status, load pipe 0    421.2 / 97.4 / 38.2   420.9 / 114.8 / 46.6  421.5 / 121.2 / 48.0
   F4 data, load pipe 0      339.9 / 71.4 / 25.4   377.4 / 64.8 / 23.4   324.7 / 71.5 / 25.4
   F4 status, load pipe 1    426.7 / 92.8 / 35.7   428.2 / 112.9 / 45.8  427.0 / 126.0 / 52.3
   F4 data, load pipe 1      374.2 / 62.1 / 22.4   397.1 / 59.0 / 21.5   374.1 / 62.1 / 22.4
   Event counters (u_apb)    436.8 / 88.4 / 36.2   438.0 / 88.4 / 36.2   437.0 / 88.4 / 36.2
   ========================  ====================  ====================  ====================

The metal-only form puts the spare AO22 between the F3 status flops and
the gate of the data bits, and its wires run to the spare group and back,
which costs the data of pipe 0 15 ps of setup slack; pipe 1's is
unchanged. Every changed path keeps over 300 ps.

4.2 Spares left
---------------

The metal-only form used an AO22, an inverter and an OAI21 of group fwd0,
the same and a NAND3 and a second inverter of group fwd1, and none of the
predictor's group. Group fwd0 keeps 13 of its 16 gates, fwd1 11, and the
predictor's all 16 (Aarau-STLF Specification, section 11). The base has
no spare flop, and spares only at the two load pipes and the predictor: a
change that needs state, such as ECO (b), or that lies in another unit
cannot be made in metal alone on this base.

5. Speed grade stlf_1066
========================

The speed grade ``stlf_1066`` is the base's RTL closed at a core clock of
0.9375 ns (Aarau-STLF Specification, section 15), in the base's outline,
ports, pins and supply pins, signed off by ``signoff/stlf_1066.toml`` on
the locked ``signoff/stlf_1066.limits.toml``. Its figures stand beside the
base's in the table below, from run 28, which signed it off with the
release bars.

.. table:: The grade beside the base

   ==========================  ====================  ==============  ==============  ==========================
   Target                      Limit                 ``stlf``        ``stlf_1066``   Check
   ==========================  ====================  ==============  ==============  ==========================
   Core clock                  as locked             1.066667 ns     0.9375 ns       sign-off sdc
   Setup, SS, 5% OCV           slack >= 0            +45.1 ps        +19.2 ps        sign-off slack
   Hold, SS                    slack >= 0            +26.2 ps        +26.1 ps        sign-off slack
   Hold, FF                    slack >= 0            +8.5 ps         +7.0 ps         sign-off slack
   Scan shift setup, SS        slack >= 0            +219.4 ps       +233.7 ps       sign-off slack, shift
   Clock insertion, SS         350 ps                270.8 ps        259.8 ps        own clock report
   Clock skew, SS              80 ps                 27.8 ps         30.3 ps         own clock report
   Port registers about the    40 ps                 11.4 ps         13.9 ps         own clock report
   mean, SS
   Clock slew at sinks, TT     60 ps                 33.0 ps         30.2 ps         own clock report
   SLVT share                  28%                   3.5%            9.7%            own target check
   Die                         191.16 x 127.44 um    as locked       the base's      sign-off goals, frozen
   Starting utilization        46%                   46.13%          46.17%          own floorplan check
   Ports, pins, pin order      the base's            n/a             unchanged       sign-off frozen
   Supply pins                 the base's            n/a             unchanged       own supply pin check
   Static IR drop, worse rail  2%                    1.51%           1.72%           sign-off ir
   Macro power for IR drop     as locked             4 mW each       4.56 mW each    sign-off ir
   Power on the workload, TT   none                  176.9 mW        201.2 mW        sign-off power
   Loads predicted, verified   1.98                  2.0000          1.9995          sign-off bench
   a cycle
   Stores drained a cycle      0.99                  1.0000          0.9998          sign-off bench
   Synthesized cells           62,000 planned,       31,415          31,584          sign-off size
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
share is 9.7% with the grade's own synthesis and repair.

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

In run 28 the grade's worst endpoints are commit inputs, ``cm_value[94]``
into a verifier commit word at +19.2 ps, then the recovery epoch into
``u_seq_alloc.spare_valid`` (+20.7 ps) and the commit address into
``u_verifier.c0[32]`` (+21.6 ps), in the inside budget of 318 ps that
the shorter clock leaves. In run 27 the grade's setup repair had taken
the port buffer of ``cm_addr[80]`` out for speed, which sign-off's
electrical check failed; every port buffer is now kept under dont_touch
through repair, and the grade met timing with it.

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
   Run 27   the mended core reset           +20.1 ps    +4.8 ps     one port buffer removed by
                                                                    repair (electrical)
   Run 28   pins of release 1.3, port       +19.2 ps    +7.0 ps     signed off
            buffers kept
   =======  ==============================  ==========  ==========  ===============================

No further attempt was needed for timing, so the later levers of the plan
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

The kit's deck ran on the grade's layout of release 1.2 in 19 draws (run
22); the layout of release 1.4 was drawn once, with the default draw of
its sign-off, which found no marker.

6. What was not checked
=======================

The following were not checked, or rest on an estimate:

- The kit's DRC deck checks 52 of the die's 260 windows a draw, favouring
  dense ones. Every layout of release 1.4 is new, and each was drawn once,
  with the default draw of its sign-off, which found no marker outside the
  rules that stock blocks break too. The further draws and the probes of
  earlier releases (runs 13, 16, 18, 22 and 25) were made on layouts that
  are no longer shipped, so the other windows of release 1.4's layouts
  have not been checked.
- The cause of the 2,218 router markers that ECO (b)'s first routing left
  on nets it had not routed was not found (section 4). The mending rounds
  cleared them, and sign-off's routing, DRC and frozen checks pass, but
  ECO (b) moves 551 cells where ECO (a) moves none.
- The register files have typical timing only, so every path through them
  is timed with typical delays at SS and FF, and their power (4 mW each) is
  an estimate, which the IR drop figure rests on.
- The metal-only stage's global route did not count the held wires: its
  congestion report shows only the 20 changed nets' demand on M1 to M4.
  The detailed router routed them around the held wires with no marker,
  and the router's check of the final layout found none, but a larger
  metal change might need guides that allow for the held wires.
- The metal-only stage reroutes its nets around a pin jumper or patch pair
  with V1 blockages, up to three rounds, or stops; its first routing on
  the base found none, so those rounds have not run on a real pair.
- In load pipe 1 of the metal-only form the old ``NARROW_FORWARDS`` gate
  ``u_apb._2967_`` stays on the data gate's net, and its output drives
  only a spare inverter, so its faults cannot be tested. The form uses all
  20 nets that its goal allows, since the goal is the count of nets that
  its stage changes.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- The kit has no antenna rules.
- One set of RC rules serves every corner, so the SPEF of each corner is
  one extraction.
- Sign-off's rtl check rests 22 of 36,767 compare points on random cycles
  (36,776 on ECO (b)). The equivalence of the routed netlist with the
  synthesized netlist is a full proof.
- The timing views are boundary models of functional mode and leave out
  the APB crossing's bounds (Aarau-STLF Integration, section 9.3).
- One mutant survives the default draw on every revision. The ECO
  revisions were run on the default draw only; both forms of ECO (a) share
  one RTL and testbench, so their mutant runs are the same.
- The APB reset check's fourth-edge rule has no fault of its own: the
  grade's fault holds ``apb_pready`` high for two cycles before the fourth
  edge and fails the one-cycle rule (run 24). The rule is exercised by the
  reset held over six edges, in which the ready must stay low.
