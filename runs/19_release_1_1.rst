.. ============================================================================
.. 19_release_1_1.rst : release 1.1, all four revisions from a clean checkout
.. ============================================================================

=============================================================
Run 19: release 1.1, all four revisions from a clean checkout
=============================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean checkout
of commit ``a2ee0b7``, with ``build/`` empty. It synthesized and laid out
the base, ran the project's own scripts and built its views, and signed it
off. It then built each ECO revision from the base's routed database,
``stlf_eco_a``, ``stlf_eco_b`` and ``stlf_eco_a_metal`` in that order, ran
the own scripts and views on each layout, and signed each off. The run
took 1 hour 46 minutes on 8 threads. The sign-off command gave, with the
release bars, which compare each revision's main figures with
``signoff.csv``:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 197 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS stlf_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 173 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS stlf_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       19 of 19 items passed, 200 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS stlf_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The metal-only revision's frozen check held ports, pins, pin order,
outline, clock tree, placement, base layers and each layer from V4 to Pad,
and its goals held 0 cells added, removed, resized and moved and 20 nets
rerouted, at most the 20 changed nets of its stage.

The own scripts passed on all four layouts: the clock report at SS, TT
and FF, the outline and SLVT check, the floorplan and scan check,
equivalence of the routed netlist with its RTL (proved on all four),
scan shift through every chain, the four-state reset check, and the views
with their check. On both forms of ECO (a) and on the base the
changed-path report ran. On the base the ECO path check, the patch
script's cases, the metal-only stage's 7 cases and the jumper search's
case passed too. The bad input of each check failed as it must.

2. Layouts
==========

Every final DEF is byte for byte that of the run before it: the base, ECO
(a) and ECO (b) those of run 17, and the metal-only revision that of run
18, so the DRC draws of runs 13, 16 and 18 hold for them:

.. code-block:: text

   6ef27dc3e92ba5409d286ca97beb91ba0fa66976fdd510474dfc1a361bc8113a  place/final.def
   4f75f0705ffd79341279236d03d33567c287ae36d5b379c612c61ae0a2ae1b0d  stlf_eco_a/place/final.def
   3a88ec29934d6ef125a4338f9e47517f2802f58881410d59407af4b4c309d064  stlf_eco_b/place/final.def
   21cd39b11027661ee83dee2e3ae75160d93e26010f5a90c8056ca0969b610c6f  stlf_eco_a_metal/place/final.def

3. Figures
==========

The main figures of the four revisions are given in the table below.

.. table:: Figures of run 19

   ===============================  ==========  ==============  ==============  ====================
   Figure                           ``stlf``    ``stlf_eco_a``  ``stlf_eco_b``  ``stlf_eco_a_metal``
   ===============================  ==========  ==============  ==============  ====================
   Setup, SS                        +50.7 ps    +52.6 ps        +52.2 ps        +50.7 ps
   Hold, SS                         +28.1 ps    +28.1 ps        +28.1 ps        +28.1 ps
   Hold, FF                         +1.7 ps     +1.7 ps         +1.6 ps         +1.7 ps
   Scan shift setup, SS             +204.4 ps   +206.2 ps       +205.8 ps       +204.4 ps
   IR drop                          1.51%       1.51%           1.51%           1.51%
   Power, TT                        176.7 mW    176.7 mW        176.8 mW        176.7 mW
   Synthesized cells                31,716      31,511          31,536          31,511
   Placed cells                     41,087      41,107          41,123          41,087
   Cells added, removed             n/a         174, 154        54, 18          0, 0
   Cells resized, moved             n/a         0, 0            0, 0            0, 0
   Nets rerouted                    n/a         2,846           1,099           20
   Clock insertion, skew, SS        280.5,      280.5,          280.5,          280.5,
                                    33.2 ps     33.2 ps         33.2 ps         33.2 ps
   Clock slew, TT                   31.6 ps     31.8 ps         31.6 ps         31.7 ps
   Scan flops shifted               11,213      11,213          11,217          11,213
   ===============================  ==========  ==============  ==============  ====================

DRC (default draw) found no marker and LVS was clean on all four, with
coverage of 100% of lines and branches and 29 of 30 and 20 of 20 mutants
killed on each.
