.. ============================================================================
.. 21_grade_attempt1.rst : the speed grade, synthesized for its own clock
.. ============================================================================

======================================================================
Run 21: the speed grade stlf_1066, synthesized for its own clock
======================================================================

1. Attempt
==========

The first lever of the plan of run 20: the grade's own synthesis at
0.9375 ns, with the base's flow and settings otherwise, so that placement,
clock tree and ECO repair work to the grade's clock with the base's 10 ps
margins. ``make GRADE=stlf_1066 grade`` builds it into
``build/stlf_1066`` with the settings of ``flow/stlf_1066.mk`` over those
of ``flow/config.mk``: at first only the grade's constraints.

Synthesis at 0.9375 ns gave 31,605 cells (31,587 once the spare gates and
port buffers of layout are left out, as sign-off counts), against 31,716 for
the base at 1.066667 ns, and met the clock with 1 ps to spare by its own
estimate of the layout. Its SLVT share was 3.5%.

2. Three layouts and what each decided
======================================

The first layout placed its own pins. It was judged at placement and global
route and met timing from the clock tree on:

.. table:: First layout, the grade's own pins (flow's own timing, SS setup and FF hold)

   ============================  ==========  ==========
   Stage                         Setup       Hold, FF
   ============================  ==========  ==========
   Placement (ideal clocks)      -10.6 ps    n/a
   Clock tree, after repair      +33.4 ps    +10.0 ps
   Global route                  +24.8 ps    +9.9 ps
   Routed                        +30.5 ps    +7.1 ps
   ============================  ==========  ==========

Its sign-off failed the frozen check: 1,012 pin shapes and 978 places in the
pin order differed from the base's, because the pins stage placed the pins
for the grade's netlist. The pins stage now takes every signal pin's layer,
shape, place and status from the base's pins stage when ``PINS_FROM`` names
it (commit ``d7b5e1c``), and the grade sets it to ``build/place/pins.def``,
whose signal pins are those of the base's final DEF.

The second layout, with the base's pins:

.. table:: Second layout, the base's pins

   ============================  ==========  ==========
   Stage                         Setup       Hold, FF
   ============================  ==========  ==========
   Placement (ideal clocks)      -61.0 ps    n/a
   Clock tree, before repair     -86.3 ps    -29.8 ps
   Clock tree, after repair      +9.6 ps     +10.0 ps
   Global route                  +13.2 ps    +6.0 ps
   Routed and final              +6.0 ps     +5.1 ps
   ============================  ==========  ==========

The one endpoint short at placement was ``u_verifier.x2_mismatch``, 22
levels from the last writer read. Global routing ended with no overflow
(the tightest gcell at 119% of what detailed routing can fill, 1.8% of the
die above 100%). With the pins fixed where the base's netlist put them,
the grade keeps about 20 ps less than with its own.

Its sign-off (``signoff run signoff/stlf_1066.toml``) passed slack at every
corner and mode, with +4.9 ps of setup at SS and +5.1 ps of hold at FF,
passed frozen (ports, pins, pin order and outline as the base's), IR at
1.72% and power at 201.1 mW, and failed two more things:

- DRC: one V0.M1.AUX.3 at (177.41, 61.42), where the router had widened
  its M1 over the V0 of the spare OAI21 ``spare_fwd1_10``, on the tie net of
  its inputs. The corrected pin-jumper search of ``flow/pin_jumpers.tcl``
  also found three jumpers in the routed layout that the base stage's frozen
  copy of the search misses. The ECO stage now takes the corrected search
  where ``PIN_JUMPERS=corrected`` (the grade), and mends the markers that
  ``ECO_MARKERS`` lists as it mends jumpers: the cell under the marker is
  mirrored and its nets are routed again (commit ``6e7e05a``). The third
  layout's ECO stage mirrored 11 cells and routed 24 nets again, and its
  final DEF has no jumper under the corrected search.
- The testbench: run ``test=reset_apb,seed=6`` failed (section 3), and
  with it coverage, mutants and the gate-level runs of that test.

The flow's own timing of the third layout equals the second's (+6.0 ps
setup, +5.1 ps FF hold at the flow's last stage). Both changes of the flow
leave the base's final DEF byte for byte that of run 19; the base was
rebuilt from the pins stage on after each.

A fourth layout followed the DRC draws of run 22 on the third: seed 6
found a second V0.M1.AUX.3, at (72.55, 89.51) on the spare AOI21
``spare_predict_09``. Both markers stood at the same router shape: two M1
patches on one side of a wire, above and below one point, that reach past
the wire's 18 nm, on the tied inputs of a spare gate.
``flow/patch_pairs.tcl`` lists every such point, and the grade's ECO stage
now mends them as it mends jumpers (commit ``6e489f7``), in place of the
marker list: it mirrored 12 cells and routed 25 nets again, and the final
DEF has neither a jumper nor a patch pair. Its flow timing is +6.0 ps setup
and +5.2 ps FF hold. The release run 23 rebuilt and signed off this
layout.

3. The APB reset check of the testbench
=======================================

The run resets the APB domain two ``apb_pclk`` edges into the wait states
of a counter read, and checks ``apb_pready`` right at the third rising edge
after ``apb_presetn`` falls. At the grade's clock the four-state simulator
gives (times in ns):

.. code-block:: text

   748.3  edge 0   psel 1, penable 1, busy 1, pready 0
   750.3           apb_presetn falls
   758.3  edge 1   pready 0
   768.3  edge 2   the master has dropped psel; the core's acknowledge
                   ends the read: pready rises
   778.3  edge 3   pready 1 (the check fails here); apb_rst rises
   788.3  edge 4   pready 0, and low until the release

The synchronizer and its register raise the APB reset three edges after
``apb_presetn`` falls, and ``apb_pready`` is low from the fourth, as the
interface specification states (Aarau-STLF Interface, section 9, APB access during an APB reset:
from the assertion to that edge it is high in one cycle at most, which ends
an access that the master has already abandoned). ``apb_psel`` is low in
that cycle, so no transfer completes. The check fails in both simulators
at 0.9375 ns and passes at 1.066667 ns, where the acknowledge arrives in
another cycle. The testbench is locked and the RTL frozen, and making
``apb_pready`` fall before the fourth edge would change the APB port's
cycle behaviour, which the grade may not. The five failing items stand in
``signoff/pending`` for ``stlf_1066`` with this reason.

4. Sign-off of the third layout
===============================

``signoff run signoff/stlf_1066.toml -j 8 --record`` on the third layout,
at commit ``6e7e05a`` with the pending rows of section 3, gave SIGNOFF OPEN:
25 checks passed, bench, coverage, mutants and gatesim open on the rows of
section 3 alone, and antenna, rebuilt, levels and faults not applicable.
It wrote the grade's row of ``runs/signoff.csv``. It took 19.5 minutes.

.. table:: Sign-off figures of the grade (run 21)

   ====================================  ==================  ==================
   Figure                                ``stlf`` (run 19)   ``stlf_1066``
   ====================================  ==================  ==================
   Clock period                          1.066667 ns         0.9375 ns
   Setup, SS                             +50.7 ps            +5.0 ps
   Hold, SS                              +28.1 ps            +28.2 ps
   Hold, FF                              +1.7 ps             +5.1 ps
   Scan shift setup, SS                  +204.4 ps           +225.5 ps
   IR drop, worse rail                   1.51%               1.72%
   Power at TT on the workload           176.7 mW            201.1 mW
   Synthesized cells                     31,716              31,587
   Placed cells                          41,087              40,933
   Standard cell area                    7,377 um2           7,361 um2
   Wire length                           340,508 um          338,080 um
   DRC, default draw                     0                   0
   Frozen: ports, pins, pin order,       n/a                 unchanged
   outline against the base
   ====================================  ==================  ==================

The worst endpoints of the grade at SS, from ``make GRADE=stlf_1066
grade-paths PATHS_SLACK_MAX=25`` on the final layout (all endpoints with
less than 25 ps; depth, wire share, length and skew as in run 20):

.. table:: Endpoints of the grade under 25 ps (run 21)

   ======================  =====  =======  =====  =====  ======  ======
   Group                   Ends   Worst    Depth  Wire   Length  Skew
                                  ps                     um      ps
   ======================  =====  =======  =====  =====  ======  ======
   Input, commit           29     +6.0     7      0.4%   18.4    -41.4
   Input, rename           1      +7.8     8      0.6%   20.9    -36.1
   Register, verifier      10     +18.8    27     0.6%   49.1    -28.4
   Input, L1               2      +19.7    10     2.4%   82.4    -35.3
   ======================  =====  =======  =====  =====  ======  ======

The commit inputs limit the grade: their registers stand 8 um from the
west pins, so the path is 7 levels of the commit address hash with almost
no wire, against an inside budget of 318 ps, and the capture clock arrives
before the mean arrival that the budget counts from. A later clock on those
registers is bounded by the 40 ps port-register target (12.8 ps used at
SS). The register groups of run 20 that failed by gate delay (last writer
read, verifier, APB counter) and the load record's long read path all close
with the grade's own synthesis.
