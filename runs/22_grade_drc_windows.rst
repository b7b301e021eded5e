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

The default draw of run 23's sign-off and seeds 10 to 27 ran on the
grade's final layout (the fourth of run 21). Every draw passed, with no
marker outside the rules that stock blocks break too. The windows that
each draw added to the union are given in the table below.

.. table:: Draws on the grade's final layout

   =========  ===========  =====
   Draw       New windows  Union
   =========  ===========  =====
   default    52           52
   10         33           85
   11         20           105
   12         15           120
   13         12           132
   14         13           145
   15         9            154
   16         7            161
   17         5            166
   18         4            170
   19         2            172
   20         3            175
   21         2            177
   22         3            180
   23         4            184
   24         1            185
   25         3            188
   26         3            191
   27         0            191
   =========  ===========  =====

The union covers 191 of the 248 windows that hold signal wire, with
314,958 of the layout's 338,079 um of signal wire (93.2%). The last draws
added three windows or none each, so the 57 windows that no draw reached
are listed below, with the signal wire that each holds (column, row, from
the southwest corner; 23,121 um together). Most lie along the north edge
over and between the register files of the north row, along the south
edge, and in the east columns beside the store data and drain macros,
where the wire is sparse.

.. code-block:: text

   (0, 0) 181 um, (0, 8) 496 um, (1, 0) 250 um, (1, 9) 705 um,
   (1, 10) 693 um, (1, 12) 116 um, (2, 0) 273 um, (2, 12) 93 um,
   (3, 10) 1140 um, (4, 0) 262 um, (4, 1) 1348 um, (5, 0) 135 um,
   (6, 0) 433 um, (6, 10) 986 um, (6, 12) 149 um, (7, 0) 714 um,
   (7, 10) 1047 um, (7, 11) 856 um, (7, 12) 92 um, (10, 8) 530 um,
   (10, 10) 1089 um, (10, 11) 683 um, (11, 8) 351 um, (11, 9) 446 um,
   (11, 11) 456 um, (11, 12) 148 um, (12, 8) 204 um, (12, 12) 206 um,
   (13, 10) 479 um, (13, 11) 272 um, (13, 12) 108 um, (14, 9) 177 um,
   (14, 10) 218 um, (14, 11) 156 um, (14, 12) 83 um, (15, 8) 524 um,
   (15, 10) 572 um, (16, 0) 957 um, (16, 1) 647 um, (16, 2) 395 um,
   (16, 3) 176 um, (16, 4) 60 um, (16, 9) 72 um, (16, 10) 175 um,
   (16, 11) 66 um, (16, 12) 32 um, (17, 2) 1151 um, (17, 3) 759 um,
   (17, 4) 993 um, (17, 9) 80 um, (17, 10) 45 um, (17, 11) 0 um,
   (17, 12) 0 um, (18, 12) 121 um, (19, 2) 41 um, (19, 7) 430 um,
   (19, 8) 0 um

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
