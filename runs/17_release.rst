.. ============================================================================
.. 17_release.rst : release 1.0, all three revisions from a clean checkout
.. ============================================================================

==============================================================
Run 17: release 1.0, all three revisions from a clean checkout
==============================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean checkout
of commit ``e450126``, with ``build/`` empty. It synthesized and laid out
the base, ran the project's own scripts and built its views, and signed it
off. It then built each ECO revision from the base's routed database, ran
the own scripts and views on its layout, and signed it off. The run took
1 hour 13 minutes on 8 threads. The sign-off command gave, with the release bars, which compare
each revision's main figures with ``signoff.csv``:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 145 s
   SIGNOFF PASS stlf_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 158 s
         note: clock_tree: frozen.except allows 4 changes
   SIGNOFF PASS stlf_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own scripts passed on all three layouts: the clock report at SS, TT
and FF, the outline and SLVT check, the floorplan and scan check,
equivalence of the routed netlist with its RTL, scan shift through every
chain, the four-state reset check, and the views with their check. On the
base the ECO path check, the patch script's cases and the jumper search's
case passed too. The bad input of each check failed as it must once, on
the base, and those of the floorplan check and the views also on each ECO
layout.

The final DEF of the base is byte for byte that of run 12, and those of the
ECO revisions those of run 15, so the DRC draws of runs 13 and 16 hold for
this release.

2. Figures
==========

The main figures of the run are given in the table below.

.. table:: Run 17

   ===========================  ===============  ===============  ===============
   Figure                       ``stlf``         ``stlf_eco_a``   ``stlf_eco_b``
   ===========================  ===============  ===============  ===============
   Setup slack, SS              +50.7 ps         +52.6 ps         +52.2 ps
   Hold slack, SS               +28.1 ps         +28.1 ps         +28.1 ps
   Hold slack, FF               +1.7 ps          +1.7 ps          +1.6 ps
   Scan shift setup, SS         +204.4 ps        +206.2 ps        +205.8 ps
   Synthesized cells            31,716           31,511           31,536
   Registers                    11,224           11,224           11,228
   Placed cells                 41,087           41,107           41,123
   Cell area                    7,377.3 um2      7,377.5 um2      7,381.9 um2
   Cells added, removed         n/a              174, 154         54, 18
   Cells resized, moved         n/a              0, 0             0, 0
   Nets rerouted                n/a              2,846            1,099
   Wire length                  340,519 um       340,726 um       342,187 um
   Static IR drop               1.51%            1.51%            1.51%
   Power, TT                    176.7 mW         176.7 mW         176.8 mW
   Coverage                     100%, 100%       100%, 100%       100%, 100%
   Mutants                      29/30, 20/20     29/30, 20/20     29/30, 20/20
   DRC, default draw            0                0                0
   Clock insertion, skew, SS    280.5, 33.2 ps   280.5, 33.2 ps   280.5, 33.2 ps
   Scan flops in 8 chains       11,213           11,213           11,217
   ===========================  ===============  ===============  ===============

3. Not run
==========

The kit has no antenna rules, no hardened block is used, no view is
committed and no fault of the project's own is listed, so antenna, levels,
rebuilt and faults were not applicable. The DRC deck ran on the default
draw of 52 windows for each revision. The Murphi models are outside the
sign-off and were not run again.
