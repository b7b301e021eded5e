.. ============================================================================
.. 13_drc_windows.rst : the kit's DRC deck over more of the die
.. ============================================================================

================================================
Run 13: the kit's DRC deck over more of the die
================================================

1. Runs
=======

The die of 191.16 x 127.44 um splits into 260 windows of 9.56 x 9.80 um,
20 columns by 13 rows. The sign-off command runs the kit's deck on 52 of
them a draw, favouring the windows that hold more wires, and ``--seed``
draws others. On the final layout of run 12 the default draw and 18 more,
``signoff run signoff/stlf.toml --only drc --seed N`` for N from 1 to 18,
each with its own ``--out``, ran in the background beside other
work, two cores each. Each took about 21 minutes. Every draw passed, with
no marker outside the rules that stock blocks break too.

The window of each cut GDS was found as the centre of the common extent of
its populous layers, which the command cuts with a margin around the
window. Each draw then gives 52 distinct windows. The windows that each
draw added to the union are given in the table below.

.. table:: Draws

   =========  ===========  ===========  =======
   Draw       New windows  Union        Markers
   =========  ===========  ===========  =======
   default    52           52           0
   1          35           87           0
   2          20           107          0
   3          19           126          0
   4          14           140          0
   5          9            149          0
   6          8            157          0
   7          9            166          0
   8          4            170          0
   9          4            174          0
   10         4            178          0
   11         3            181          0
   12         3            184          0
   13         2            186          0
   14         3            189          0
   15         2            191          0
   16         3            194          0
   17         2            196          0
   18         2            198          0
   =========  ===========  ===========  =======

2. Share of the die
===================

The union covers 198 of the 260 windows (76%), which hold 93.3% of the
signal wire of the layout (317,700 of 340,508 um, summed from the final
DEF by window). Of the 62 windows that no draw reached, 33 lie more than
half over a register file, which the deck takes as a black box of its pin
shapes. The others lie mostly along the north and east edges. The median
unchecked window holds 196 um of signal wire, against 1,593 um for a
checked one, and the most wired unchecked window, column 12 row 10, holds
1,973 um. The last draws added two or three windows each, so the
unchecked windows are left as stated. The map below shows the checked
windows (``#``) with north at the top.

.. code-block:: text

   #.#.###.##.....#.#..
   ##########.#...#..#.
   .##..##.##.#......#.
   #########..#.#.####.
   ##########..#...###.
   ###.###############.
   ##.#################
   .##.################
   ################..##
   ################..##
   ################.##.
   ###################.
   #..#....##.#####.##.

3. Markers
==========

The layout of run 10 gave one marker, V0.M1.AUX.3 at (23.95, 83.56) um, in
draw 3 (run 11). Its cause, a pin jumper of 72 nm with a joint at a pin's
access point, was fixed in the ECO stage, and the same window of the final
layout passed in draw 3. The final layout gave no marker in any draw.

4. Not checked
==============

A draw with seed 19 ended after the count, also with no marker, and is not
counted in the union. The 62 windows shown as unchecked were not run through the
deck.
