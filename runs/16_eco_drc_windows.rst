.. ============================================================================
.. 16_eco_drc_windows.rst : the kit's DRC deck over the ECOs' new cells
.. ============================================================================

===================================================
Run 16: the kit's DRC deck over the ECOs' new cells
===================================================

1. Runs
=======

The sign-off command runs the kit's DRC deck on 52 of the die's 260
windows of 9.56 x 9.80 um a draw, and ``--seed`` draws others (run 13). The
default draw of each ECO sign-off reached only some of the windows that
hold new cells. The seeds whose draws on the base had reached the others
were run again on each ECO layout of run 15, with
``signoff run signoff/REVISION.toml --only drc --seed N``, each with its own
``--out`` and two cores, about 19 minutes each. The layouts of run 17 are
byte for byte those of run 15 (section 3), so these draws hold for them.

The window of each cut GDS was found as in run 13, and the windows of the
new cells from their places in the ECO stage's log. Every draw passed with
no marker outside the rules that stock blocks break too. The draws are
given in the table below.

.. table:: Draws over the new cells

   ==========  ==========  ====================================  =======
   Revision    Draw        Windows with new cells in the draw    Markers
   ==========  ==========  ====================================  =======
   ECO (a)     default     (18, 8)                               0
   ECO (a)     3           (19, 5), (19, 6)                      0
   ECO (a)     7           (18, 9), (19, 6)                      0
   ECO (a)     8           (18, 5), (18, 8)                      0
   ECO (a)     9           (18, 7)                               0
   ECO (b)     default     (1, 7), (1, 8), (2, 8), (7, 9)        0
   ECO (b)     2           (0, 8), (2, 8), (5, 9)                0
   ECO (b)     4           (0, 8), (1, 7), (1, 8)                0
   ECO (b)     6           (2, 8), (6, 9), (7, 9), (8, 9),       0
                           (11, 9)
   ECO (b)     12          (0, 8), (1, 8), (2, 8), (2, 9),       0
                           (7, 9)
   ECO (b)     18          (4, 9)                                0
   ==========  ==========  ====================================  =======

Windows are given as column and row from the southwest corner.

2. Share of the new cells
=========================

All six windows that hold the 174 new cells of ECO (a) were checked. Of the
13 windows that hold the 54 new cells of ECO (b), 11 were checked, with 48
of the cells. Windows (9, 9) and (10, 9) hold 6 new logic cells of ECO (b)
(four OA22 and two AO221 of the threshold compare) beside the predictor's
register files, which cover 24% and 65% of them. No draw of the 19 on the
base reached either window, and they are unchecked.

The router also moved the wires of neighbouring nets around the new cells
(2,846 and 1,099 nets rerouted in all). Windows that hold only such wires
were checked only as far as the draws above and the default draw reach
them.

3. Layouts
==========

The final DEF of each ECO revision in run 17 has the same SHA-256 as the
one of run 15 on which these draws ran:

.. code-block:: text

   4f75f0705ffd79341279236d03d33567c287ae36d5b379c612c61ae0a2ae1b0d  stlf_eco_a/place/final.def
   3a88ec29934d6ef125a4338f9e47517f2802f58881410d59407af4b4c309d064  stlf_eco_b/place/final.def
