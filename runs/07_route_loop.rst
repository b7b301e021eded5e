.. ============================================================================
.. 07_route_loop.rst : router loop at one predictor macro
.. ============================================================================

==========================================
Run 07: router loop at one predictor macro
==========================================

1. Run
======

After the table of committed stores, synthesis gave 31,088 cells and the
outline was derived again at 46%: 456 rows, core 184.68 x 123.12 um. The
level was taken through the flow at commit ``57675ec`` with those rows.

2. Result
=========

Global routing had no overflow. Detailed routing reached no violation after
its seventh iteration, then rose to 2,731 in the eighth and settled at 92,
which later passes repeated without progress. The run was stopped after 17
minutes in detailed routing. The router's report held 87 faults of one kind
at one place, on M4 at the pin edge of one predictor macro:

.. code-block:: text

   violation type: Fixed Spacing
           srcs: net:u_predictor._0462_ net:
           bbox = (141.2880, 91.7280) - (141.3480, 91.7520) on Layer M4
   [INFO DRT-9997] Long searches have found no way past fixed metal in
   270 million steps.

The macro (``u_predictor.g_table[0].g_copy[1].g_half[0]``, MY, pins on its
east edge at x = 141.336 um) was the fourth of the north row. No power
shape lay near it. The pairs of the north row were placed at a pair width of
32.456 um, which is not a multiple of the M3, M4 and M5 track pitches, so
each macro met the track grid at another offset. At this one the router
found no access to the lowest pins clear of the macro's own obstruction.

3. Fix
======

The north row's pair width is rounded down to a whole number of 0.432 um,
the common multiple of the 36 nm and 48 nm track pitches and the 54 nm
site, so every pair meets the grid as the first pair does (commit
``b082964``). The channel became 15.68 um. The next route ended with no
violation (run 08).
