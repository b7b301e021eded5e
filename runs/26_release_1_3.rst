.. ============================================================================
.. 26_release_1_3.rst : release 1.3, the five revisions with the release bars
.. ============================================================================

==================================================================
Run 26: release 1.3, the five revisions with the release bars
==================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release``
ran in a clean checkout placed beside the project, so that the shared lock
resolves, with ``build/`` empty. The checkout was cloned at commit
``e8be7bd`` and moved forward to ``1f10e02``, which adds only the records
of run 25 in ``runs/signoff.csv``, while the base was being built and
before the first sign-off began; every file that the sign-off command read
is that of ``1f10e02``. A first try of the same command with
``SIGNOFF_ARGS="--release --record"`` on commit ``7500a9c`` stopped at the
base's sign-off, since the command compares a release with the records and
writes them only in a run of its own (SIGNOFF ERROR); the records were then
written by run 25. While the base was signed off, the layouts of
``stlf_eco_b``, ``stlf_eco_a_metal`` and ``stlf_1066`` were built in the
same checkout by ``make revision REV=stlf_eco_b``, ``make revision
REV=stlf_eco_a_metal`` and ``make grade GRADE=stlf_1066``, to shorten the
run; ``make signoff`` then found their stages built, since their inputs'
content was the same, and ran their own scripts, views and sign-offs. The
run took 2 hours 57 minutes on 8 threads. The sign-off command gave:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 432 s
   PASS  coverage     4 of 4 items passed, 1007 s
   PASS  gatesim      24 of 24 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 1626 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 342 s
   PASS  coverage     4 of 4 items passed, 898 s
   PASS  bench        16 of 16 items passed, 949 s
   PASS  gatesim      24 of 24 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  mutants      2 of 2 items passed, 1546 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS stlf_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 208 s
   PASS  bench        16 of 16 items passed, 326 s
   PASS  coverage     4 of 4 items passed, 1179 s
   PASS  gatesim      24 of 24 items passed, 1497 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1653 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS stlf_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       19 of 19 items passed, 213 s
   PASS  bench        16 of 16 items passed, 718 s
   PASS  coverage     4 of 4 items passed, 1000 s
   PASS  gatesim      24 of 24 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1405 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS stlf_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 217 s
   PASS  coverage     4 of 4 items passed, 976 s
   PASS  bench        16 of 16 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1543 s
   PASS  gatesim      24 of 24 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 1646 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 228 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf_1066: 31 passed; not applicable: antenna, rebuilt, levels

The lock check ran on all five and passed: the project's copies equal the
shared lock, which no longer holds the testbench file (released for the
change of run 24). The project's own scripts passed on all five
layouts, each with its bad inputs failing as they must: the search for
pin jumpers and patch pairs (0 on each final DEF), the clock report at SS,
TT and FF, the outline and SLVT check, the floorplan and scan check,
equivalence of the routed netlist with its RTL (proved on all five), scan
shift through every chain (11,213 flops; 11,217 on ECO (b)), the
four-state reset check, the views with their check, the ECO path slack on
the base (+215.0 and +152.7 ps against a 60 ps margin), the metal-only
stage's bad inputs (9 of 9), the grade's supply pins against the base's,
``make test`` (crossing bench 160 of 160, testbench 24 of 24) and ``make
bench-designs`` (24 of 24 on ECO (a), ECO (b) and the grade).

2. Layouts
==========

.. code-block:: text

   63de1a07db78b9c1408ec596b5e2da8c3f98ad343d04256199f4e901176c246c  place/final.def
   735daf89c50459e097f132d70401b1a3b98c9d2d17e981d341b253cd5143e5ee  stlf_eco_a/place/final.def
   e46ee35404ecc50dc00d9fc26635f4aff8389336f4380b6819a04cc5fb06038e  stlf_eco_b/place/final.def
   b28c12a6ad33bb20f6e7c17373e30cf2fa93b590ca8c9c68932fe1a0fd676b68  stlf_eco_a_metal/place/final.def
   5a16b786af1c6862cd7075b5618517a659052207ab6b81f6db29d913fe85a943  stlf_1066/place/final.def

The base and the three ECO revisions are byte for byte the layouts of run
25, and the grade's is that of release 1.2 (run 23).

3. Figures
==========

.. table:: Figures of run 26

   ==============================  ============  ================  ================  ======================  ==============
   Figure                          ``stlf``      ``stlf_eco_a``    ``stlf_eco_b``    ``stlf_eco_a_metal``    ``stlf_1066``
   ==============================  ============  ================  ================  ======================  ==============
   Setup, SS                       +51.7 ps      +52.2 ps          +51.0 ps          +51.9 ps                +5.0 ps
   Hold, SS                        +28.1 ps      +28.1 ps          +28.1 ps          +28.1 ps                +28.2 ps
   Hold, FF                        +1.65 ps      +1.67 ps          +1.55 ps          +1.65 ps                +5.12 ps
   Scan shift setup, SS            +205.3 ps     +205.8 ps         +204.6 ps         +205.5 ps               +225.5 ps
   IR drop                         1.51%         1.51%             1.51%             1.51%                   1.72%
   Power, TT                       176.7 mW      176.7 mW          176.8 mW          176.7 mW                201.1 mW
   Synthesized cells               31,716        31,511            31,536            31,511                  31,587
   Placed cells                    41,087        41,107            41,123            41,087                  40,933
   Cells added, removed            n/a           174, 154          54, 18            0, 0                    n/a
   Cells resized, moved            n/a           0, 1              0, 0              0, 0                    n/a
   Nets rerouted                   n/a           3,560             1,044             20                      n/a
   Coverage, lines, branches       100%, 100%    100%, 100%        100%, 100%        100%, 100%              100%, 100%
   Mutants, all, control           96.7%, 100%   96.7%, 100%       96.7%, 100%       96.7%, 100%             96.7%, 100%
   ==============================  ============  ================  ================  ======================  ==============

The grade's layout is its own, so its change counts against the base are
not given. Hold at FF is given to 0.01 ps, since it moved by less than 0.1 ps from
release 1.2 (run 25, section 5). Coverage and mutants are the default
draw's; the clock figures are those of the project's clock report
(README, Targets and results).

4. What stays open
==================

The DRC draws of run 25 did not reach every window that the mend and the
ECO revisions changed; the windows left are listed there, with the kit's
deck run by hand on the base's as a probe. The other open points of the
README's State section stand.
