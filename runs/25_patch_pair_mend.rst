.. ============================================================================
.. 25_patch_pair_mend.rst : the router's M1 patch pair mended in every revision
.. ============================================================================

===========================================================
Run 25: the router's M1 patch pair mended in every revision
===========================================================

1. Cause and shape
==================

The four layouts of release 1.2 carry one V0.M1.AUX.3 marker of the kit's
deck at (89.50, 91.40), in window (9, 9), which no sign-off draw had
reached (design review D1, run 22). The router routed the tie net of the
predictor's spare gates, ``spare_predict_low``, into the pin of the spare
OAI21 ``spare_predict_10`` (placed at (89.262, 91.260), orientation N) and
widened its M1 on the west side, above and below one point, with two
patches:

.. code-block:: text

   - spare_predict_low ( spare_predict_tie L ) ( spare_predict_00 A ) ...
     + ROUTED M1 ( 89505 91382 ) RECT ( -16 23 -9 49 )
     NEW M1 ( 89505 91382 ) RECT ( -16 -23 -9 5 )

Over the cell's V0 that breaks V0.M1.AUX.3, which the router does not
know. The base's ECO stage searched only for pin jumpers, with its own copy
of the search, whose pieces were ordered by their low end before their x;
the speed grade's ECO stage already took the corrected search
(``flow/pin_jumpers.tcl``) and the patch-pair search
(``flow/patch_pairs.tcl``).

2. The fix
==========

- ``flow/eco.tcl``, the base's last routed stage, sources
  ``flow/patch_pairs.tcl``, which brings the corrected pin-jumper search,
  and mends every point of both searches as it mended jumpers: the cell
  under the point is mirrored in place and its nets are routed again. The
  stage's own copy of the jumper search is deleted, and the grade's setting
  that chose the corrected search is gone with it.
- ``flow/eco_change.tcl``, the cell ECO stage, mends patch pairs as it
  mends jumpers (a mirror, or a V1 blockage on a cell already mirrored).
- ``flow/eco_metal.tcl``, the metal-only stage, searches its routed nets
  and reroutes them with a V1 blockage over each point, up to three times,
  or stops with the points, since no cell may move. Its first form wrote
  the search's DEF with the held wires' copies in place, and stopped on a
  held shape that DEF cannot write (ODB-0465); the copies now go before
  that DEF is written and are made again from the kept shapes for a
  further round.
- ``scripts/check_mend_points.tcl`` runs both searches on a final DEF and
  fails on any point, in ``make signoff`` for the base, every revision and
  the grade.

3. The base before and after
============================

Both builds ran from one synthesis and the same stages through routing,
the one with the flow of release 1.2 (commit ``464fa2a``), the other with
the fix (commit ``4620b75``). The route stage's DEF is byte for byte the
same in both (sha256 ``31a67e49…``), and the build with release 1.2's flow
made the final DEF of run 19 byte for byte (``6ef27dc3…``), so everything
before the ECO stage is run 19's. The new final DEF is ``63de1a07…``.

.. table:: The base's ECO stage

   ==============================  ===================  ===================
   Figure                          Release 1.2 flow     With the fix
   ==============================  ===================  ===================
   Points found on the route DEF   10 pin jumpers       10 pin jumpers,
                                   (faulty search)      2 patch pairs
   Cells mirrored                  10                   11
   Nets cleared and routed again   26                   27
   Pin jumpers and pairs left      1 pair (not          0
                                   searched)
   ==============================  ===================  ===================

The second pair, on ``u_apb._1317_`` at (18.873, 84.897), stands on the
cell of one of the ten jumpers and was mended with it. Against run 19's
final DEF (``scripts/drc_windows.py --changed-shapes``), the new layout
differs in one cell, ``spare_predict_10`` (OAI21x1), mirrored from N to FN
in place in window (9, 9), and in the wiring of 263 nets: the 27 that the
stage routed again and the neighbours whose wires the router moved around
them, clock leaf nets among them. The 1,630 differing shapes lie in 77
windows: 1,073 in the six around the spare group, (8, 8) to (9, 10), and 1
to 80 in each of the others, mostly router patches.

4. Probe of the marker
======================

The platform's KLayout deck, run in place by hand on a 6 um square clip of
each base GDS centred on (89.505, 91.382), as in run 22 (a probe, not a
check of the project):

.. table:: Probe of the clip

   ==========================  ====================================
   Layout                      V0.M1 markers in the clip
   ==========================  ====================================
   Base of release 1.2         V0.M1.AUX.3 at (89.49 to 89.51,
                               91.39 to 91.41)
   New base                    none
   ==========================  ====================================

Both clips give the same markers of the rules that stock blocks break too
(M1.S.4-5) and the same markers where the clip cuts a shape at its edge;
no other rule differs between them.

5. The base's figures against run 19
====================================

Both layouts were timed by today's sign-off command: the new one in a whole
sign-off (SIGNOFF PASS, 29 checks) and release 1.2's in a run of its slack,
power and IR checks from the build with the release 1.2 flow.

.. table:: The base against run 19

   ==========================  ==============  ==============
   Figure                      Run 19 layout   New layout
   ==========================  ==============  ==============
   Setup, SS                   +50.741 ps      +51.675 ps
   Hold, SS                    +28.129 ps      +28.129 ps
   Hold, FF                    +1.652 ps       +1.650 ps
   Scan shift setup, SS        +204.365 ps     +205.299 ps
   IR drop, worse rail         1.512%          1.512%
   Power on the workload, TT   176.747 mW      176.747 mW
   ==========================  ==============  ==============

The worst paths are the same: setup from ``cm_addr[75]`` into
``u_verifier.c0[46]``, and hold at FF from ``u_verifier.c2[31]`` into the
scan input of ``u_verifier.in_flight[1]``. Hold at FF lost 0.002 ps there,
so it now reads +1.650 ps: the leaf net ``clknet_leaf_2_clk``, on that
flop's clock path, is one of the rerouted neighbours, and its load grew by
0.014 fF (45.197 to 45.211 fF). The same leaf's later arrival gave the
commit input path 0.9 ps more setup slack.

6. The three ECO revisions on the new base
==========================================

Each revision was built again by its unchanged patch or edit file on the
new base's routed database.

.. table:: ECO stages on the new base, beside run 19

   ==============================  =====================  ==================  ======================
   Figure                          ``stlf_eco_a``         ``stlf_eco_b``      ``stlf_eco_a_metal``
   ==============================  =====================  ==================  ======================
   Cells added, removed            174, 154 (same)        54, 18 (same)       0, 0 (same)
   Cells resized, moved            0, 1 (run 19: 0, 0)    0, 0 (same)         0, 0 (same)
   Nets routed by the ECO stage    578 (run 19: 416)      145 (same)          20 (same)
   Points found and mended         2 pin jumpers,         none                none
                                   1 patch pair
   Mending rounds, cells mirrored  2, 2                   0, 0                no rerouting round
   V1 blockages                    1                      0                   0
   ==============================  =====================  ==================  ======================

On ECO (a), the first routing left two jumpers on the new net
``eco_stlf_eco_a_net71`` at (174.285, 79.784) and (174.285, 79.767), which
run 19's flow also met and mended, and the patch pair on
``u_verifier._08687_`` at (159.921, 63.675) that run 22 found on the
released ECO (a) by search (its clip showed no marker then). The stage
mirrored the new cell under the jumpers and the base cell
``u_verifier._16377_`` (FS to S, window (16, 6)) under the pair, which is
the one cell moved, and blocked V1 over one point. The second round left 7
router markers, which the third cleared by routing their nets again. The
cell ECO goals (300 added or resized, 821 moved) hold. The metal-only
revision's route found no point in its first round, so its rerouting
rounds did not run on this design.

7. The search on every final layout
===================================

``scripts/check_mend_points.tcl`` read 0 pin jumpers and 0 patch pairs on
the five final DEF files of this run, and on the released base's final DEF
(release 1.2, sha256 ``6ef27dc3…``, not committed) it failed:

.. code-block:: text

   FAIL  .../final.def: 0 pin jumpers, 1 patch pairs in 42759 routed nets
         spare_predict_low                        (89.505, 91.382) um

Its committed bad inputs (``tests/cases/bad_mend_points.sh``) are that
pair, the same net with one patch, a DEF with no routed net and a missing
DEF.

8. DRC draws over the changed windows
=====================================

The draws ran as ``signoff run signoff/NAME.toml --only drc --seed N -j 2``,
each with its own ``--out``, beside other work. A draw was kept once its
cut windows showed that it reached a changed window that no earlier draw
had reached, and stopped otherwise; ``scripts/drc_windows.py`` found the
window of each cut GDS. Every kept draw that ran to its end passed, with
no marker outside the rules that stock blocks break too. Draws stopped
before their end are not counted. The default draws of the ECO revisions
are those of their sign-off in the release run (run 26), whose layouts
are byte for byte these.

**Base.** The windows are the 77 in which a shape differs from release
1.2 (``--changed-shapes``, section 3).

.. table:: Draws on the base's new layout

   =========  ===========  =====
   Draw       New windows  Union
   =========  ===========  =====
   default    25           25
   101        11           36
   102        8            44
   103        5            49
   104        6            55
   105        1            56
   106        1            57
   =========  ===========  =====

No draw reached the other 20: (0, 1), (3, 7), (3, 11), (4, 9), (4, 10),
(5, 9), (5, 11), (6, 9), (6, 10), (7, 5), (7, 10), (9, 9), (9, 11),
(9, 12), (10, 8), (10, 9), (12, 8), (12, 10), (13, 8) and (18, 9), which
hold 1 to 13 differing shapes each but for (9, 9), which holds 193 and the
mirrored cell. As a probe, the platform's deck was run by hand on each of
these windows, clipped with 1 um around it, in release 1.2's base GDS and
in the new one, counting the markers inside the window of the rules that
sign-off judges. The counts and rules are the same in both layouts in 19
windows; in (9, 9) the new layout has one marker less, the V0.M1.AUX.3.
The other markers of the clips, the same in both layouts, come from
cutting the cells' own shapes and are not judged by this probe.

**ECO revisions.** The windows of ECO (a) and ECO (b) are those with a new,
removed or moved cell (fillers aside) or with wire of a net that the ECO
stage routed, before or after: 44 and 37. Those of the metal-only form
are the 6 with a changed wire. The windows that hold only wires that the
router moved around them (180 and 132 windows hold a differing shape,
fillers included) were not drawn one by one.

**ECO (a).** Draws that ran to their end:

.. table:: Draws on ECO (a)

   =========  ============  ======  ========================================
   Draw       New windows   Union   Windows with changed cells in the draw
   =========  ============  ======  ========================================
   default    10            10      (18, 8)
   1          12            22      (16, 6), (18, 8)
   3          4             26      (19, 5), (19, 6)
   7          2             28      (18, 9), (19, 6)
   8          1             29      (18, 5), (18, 8)
   9          3             32      (16, 6), (18, 7)
   =========  ============  ======  ========================================

They checked 32 of its 44 windows, and 7 of the 7 windows with new, removed or moved cells. Not drawn: (6, 9), (9, 6), (11, 8), (13, 7), (14, 7), (15, 5), (17, 3), (17, 4), (17, 9), (18, 2), (19, 7), (19, 8).

**ECO (b).** Draws that ran to their end:

.. table:: Draws on ECO (b)

   =========  ============  ======  ========================================
   Draw       New windows   Union   Windows with changed cells in the draw
   =========  ============  ======  ========================================
   default    12            12      (1, 7), (1, 8), (2, 8), (3, 8), (7, 9)
   1          1             13      (1, 7), (4, 9)
   2          2             15      (0, 8), (2, 8), (3, 8), (5, 9)
   3          1             16      (2, 8), (2, 9), (3, 8)
   4          1             17      (0, 8), (1, 7), (1, 8), (3, 8)
   6          4             21      (2, 8), (6, 9), (7, 9), (8, 9), (11, 9)
   =========  ============  ======  ========================================

They checked 21 of its 37 windows, and 12 of the 16 windows with new, removed or moved cells. Not drawn: (0, 7), (0, 9), (1, 9), (2, 7), (3, 7), (4, 10), (7, 10), (9, 9), (10, 8), (10, 9), (11, 10), (12, 9), (12, 10), (13, 9), (13, 10), (14, 9).

**Metal-only form.** Draws that ran to their end:

.. table:: Draws on the metal-only form

   =========  ============  ======  ========================================
   Draw       New windows   Union   Windows with changed cells in the draw
   =========  ============  ======  ========================================
   default    3             3       none
   3          0             3       none
   =========  ============  ======  ========================================

They checked 3 of its 6 windows. Not drawn: (17, 5), (18, 5), (18, 7).

