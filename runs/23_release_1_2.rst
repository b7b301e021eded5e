.. ============================================================================
.. 23_release_1_2.rst : release 1.2, the four revisions and the speed grade
.. ============================================================================

=====================================================================
Run 23: release 1.2, the four revisions and the speed grade
=====================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=`` ran
in a clean checkout of commit ``6e489f7``, with ``build/`` empty. It built
and signed off the base and the three ECO revisions as run 19 did, with
the release bars, and then built the speed grade ``stlf_1066`` from its own
synthesis, ran its own scripts and views, and signed it off without the
release bars, since its pending rows (run 21) would fail them. The run took
2 hours 1 minute on 8 threads. The sign-off command gave:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS stlf_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 196 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS stlf_eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       19 of 19 items passed, 157 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS stlf_eco_a_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 164 s
   PASS  slack        36 of 36 items passed, 229 s
   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN stlf_1066 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults

The checkout lay outside the project's own folder, where the shared lock
is not, so the lock check had nothing to compare in this run and stood not
applicable on all five. ``signoff lock`` passes on the project at the
release's commit and after it, and the grade's own sign-off of run 21 passed
its lock check. The grade's four open checks are the five rows of
``signoff/pending``, all on the locked testbench's APB reset check (run 21,
section 3); every other check of the grade passed.

The own scripts passed on all five layouts: the clock report at SS, TT and
FF, the outline and SLVT check, the floorplan and scan check, equivalence
of the routed netlist with its RTL (proved on all five), scan shift through
every chain, the four-state reset check, and the views with their check.
On the grade the supply pin check passed (both supply pins as in the base)
and its bad input failed as it must, as did every other bad input.

2. Layouts
==========

The four released final DEF files are byte for byte those of run 19, and
the grade's is that of the fourth layout of run 21, on which the DRC draws
of run 22 ran:

.. code-block:: text

   6ef27dc3e92ba5409d286ca97beb91ba0fa66976fdd510474dfc1a361bc8113a  place/final.def
   4f75f0705ffd79341279236d03d33567c287ae36d5b379c612c61ae0a2ae1b0d  stlf_eco_a/place/final.def
   3a88ec29934d6ef125a4338f9e47517f2802f58881410d59407af4b4c309d064  stlf_eco_b/place/final.def
   21cd39b11027661ee83dee2e3ae75160d93e26010f5a90c8056ca0969b610c6f  stlf_eco_a_metal/place/final.def
   5a16b786af1c6862cd7075b5618517a659052207ab6b81f6db29d913fe85a943  stlf_1066/place/final.def

The grade's GDS differs from that of the draws only in the dates of its
library and structure records.

3. Figures
==========

.. table:: Figures of run 23

   ===========================  =========  ==============  ==============  ====================  ===============
   Figure                       ``stlf``   ``stlf_eco_a``  ``stlf_eco_b``  ``stlf_eco_a_metal``  ``stlf_1066``
   ===========================  =========  ==============  ==============  ====================  ===============
   Clock period                 1.066667   1.066667        1.066667        1.066667              0.9375 ns
   Setup, SS                    +50.7 ps   +52.6 ps        +52.2 ps        +50.7 ps              +5.0 ps
   Hold, SS                     +28.1 ps   +28.1 ps        +28.1 ps        +28.1 ps              +28.2 ps
   Hold, FF                     +1.7 ps    +1.7 ps         +1.6 ps         +1.7 ps               +5.1 ps
   Scan shift setup, SS         +204.4 ps  +206.2 ps       +205.8 ps       +204.4 ps             +225.5 ps
   IR drop                      1.51%      1.51%           1.51%           1.51%                 1.72%
   Power, TT                    176.7 mW   176.7 mW        176.8 mW        176.7 mW              201.1 mW
   Synthesized cells            31,716     31,511          31,536          31,511                31,587
   Placed cells                 41,087     41,107          41,123          41,087                40,933
   Standard cell area           7,377 um2  7,378 um2       7,382 um2       7,377 um2             7,361 um2
   DRC, default draw            0          0               0               0                     0
   Verdict                      PASS       PASS            PASS            PASS                  OPEN
   ===========================  =========  ==============  ==============  ====================  ===============

The grade's own clock report at SS gave 268.8 ps insertion, 28.1 ps skew
and 12.8 ps for the port registers about the mean, and 30.4 ps of clock
slew at TT; its SLVT share is 7.4% of 40,933 standard cells.
