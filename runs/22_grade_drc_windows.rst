.. ============================================================================
.. 22_grade_drc_windows.rst : the kit's DRC deck over the speed grade
.. ============================================================================

=================================================
Run 22: the kit's DRC deck over the speed grade
=================================================

1. Runs
=======

The sign-off command runs the kit's deck on 52 of the die's 260 windows of
9.56 x 9.80 um a draw, favouring the windows that hold more wire, and
``--seed`` draws others. The draws on the speed grade ran as
``signoff run signoff/stlf_1066.toml --only drc --seed N -j 2``, each with
its own ``--out``, three or four at a time beside other work. Each took 16
to 20 minutes. ``scripts/drc_windows.py --all-nets`` found the window of
each cut GDS, as in run 13, and lists the windows that hold signal wire in
no draw, with the wire that each holds, summed from the final DEF.

2. The third layout of run 21
=============================

On the layout that run 21 signed off, the default draw (in that sign-off)
and seeds 1 to 7 ran. Seed 6 found one V0.M1.AUX.3 at (72.55, 89.51), on
the spare AOI21 ``spare_predict_09``; every other draw found no marker
outside the rules that stock blocks break too. The marker stood where the
router had put two M1 patches on one side of the tie net's wire, above and
below one point, as at the first marker of run 21. The ECO stage now
finds such patch pairs (``flow/patch_pairs.tcl``) and mends them, which
made the fourth layout of run 21, the one that release 1.2 holds.

3. The grade's final layout
===========================

DRAWS_TABLE

4. The same shape on the released revisions
===========================================

The patch pair search, run by hand on the final DEF of every released
revision, finds one pair on each, at (89.505, 91.382) on the tie net of the
predictor's spare gates, over the spare OAI21 ``spare_predict_10``, and a
second pair on ECO (a), at (159.921, 63.675) on net ``u_verifier._08687_``.
The point lies in window (9, 9), which none of the 19 draws on the base
(run 13) reached.

The kit's deck (the platform's KLayout runset, run in place) was run by
hand on a 6 um square clip of each GDS around each pair, as a probe and
not as a check of the project:

.. table:: Probe of the patch pairs

   ============================  ======================  =============================
   Layout                        Point (um)              V0.M1 markers in the clip
   ============================  ======================  =============================
   Base (release 1.1)            (89.505, 91.382)        V0.M1.AUX.3 at (89.50, 91.40)
   ECO (a)                       (89.505, 91.382)        V0.M1.AUX.3 at (89.50, 91.40)
   ECO (b)                       (89.505, 91.382)        V0.M1.AUX.3 at (89.50, 91.40)
   Metal-only ECO (a)            (89.505, 91.382)        V0.M1.AUX.3 at (89.50, 91.40)
   ECO (a), second pair          (159.921, 63.675)       none
   Grade, final layout           (72.549, 89.492)        none within the clip (one
                                                         V0.M1.EN.1 on the clip's edge,
                                                         where the clip cuts a V0)
   ============================  ======================  =============================

All four released revisions therefore carry one V0.M1.AUX.3 violation in
window (9, 9), which their sign-off draws did not reach. Their layouts are frozen with release
1.1, so it stands, listed in the README and the closure report.
