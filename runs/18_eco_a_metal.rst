.. ============================================================================
.. 18_eco_a_metal.rst : ECO (a) in metal alone on the spare gates
.. ============================================================================

==================================================
Run 18: ECO (a) in metal alone on the spare gates
==================================================

1. Runs
=======

The revision ``stlf_eco_a_metal`` was built with ``make revision
REV=stlf_eco_a_metal THREADS=4`` on the base of run 17 (the same final DEF),
at commit ``f3ac48e``, and signed off twice: once without ``--record``,
whose only failure was the missing ``signoff.csv`` row, and once with
``--record``, at commit ``3193749``, which wrote that row. Later commits up
to ``3193749`` change only documents, the continuous integration script
and the bad-input cases, not the layout.

2. The edit
===========

The edit file ``eco/stlf_eco_a_metal.edits`` was written by hand from the
base netlist. In each load pipe the F3 status and narrow flops give ~s0, ~s1
and ~n on their QN pins. Two inverters give s0 and s1, which feed the F4
status register's input gate and one OR2 that forms ~fwd for all 64 data
gates and for the ``NARROW_FORWARDS`` event gate in ``u_apb``. The edit:

- drives the s0 net with spare OAI21 ``spare_fwdP_10``, s0 | (~s1 & n), and
  the s1 net with spare OAI22 ``spare_fwdP_07``, s1 | (~s0 & n), so that the
  status gates take the replay code 3 and the OR2 gives s0 | s1 | n, which
  zeroes the data of a narrower store;
- moves each inverter's output to a new net that feeds the other spare;
- gives the event gate a copy of the old ~fwd from spare NAND2
  ``spare_fwdP_00`` of ~s0 and ~s1.

The stage printed:

.. code-block:: text

   eco_metal: 28 pins moved on 12 cells:
   eco_metal: 20 nets change their connections:
   eco_metal: 43064 nets held as special wiring, 961458 shapes
   [INFO GRT-0014] Routed nets: 20
   eco_metal: 20 nets routed on M1-M4, no marker
   def_splice: 20 nets spliced into build/stlf_eco_a_metal/place/eco.def

Two first tries of the stage stopped before this one, and each gave a
fix in ``flow/eco_metal.tcl``:

- The edit step could not move a spare's pin, because the spares are
  dont_touch (ODB-0370). The step now lifts the mark for each move and sets
  it again.
- The route step routed the changed nets with no marker, but could not
  write its DEF, because a copied special wire of net ``_0132_`` was odd in
  both directions (ODB-0465). Only the changed nets' wiring is taken from
  that DEF, so the copies are now dropped before it is written.

The detailed route of the 20 nets took 5.4 s, and the whole stage 11 s. The flow's own final timing equals the base's:
+46.1 ps setup and +28.2 ps hold at the slow corner, +6.4 ps hold at the
fast one.

3. Sign-off
===========

Both sign-offs of the revision passed every check but ``record`` on the
first; the run with ``--record`` wrote the revision's row of
``signoff.csv``. The frozen check gave:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 181 s
   pass eco_cells_added: 0 (at most 0)
   pass eco_cells_removed: 0 (at most 0)
   pass eco_cells_resized: 0 (at most 0)
   pass eco_cells_moved: 0 (at most 0)
   pass eco_nets_rerouted: 20 (at most 20)

with ports, pins, pin order, outline, clock tree, placement, base layers and
each held layer from V4 to Pad at 0 changes. The main figures are those of
the base: setup +50.7 ps at SS, hold +28.1 ps at SS and +1.7 ps at FF, scan
shift setup +204.4 ps, IR drop 1.51%, power 176.7 mW, DRC 0 and LVS clean,
equivalence with the synthesized ECO (a) netlist proved, coverage 100% and
100%, mutants 29 of 30 and 20 of 20, 31,511 synthesized and 41,087 placed
cells.

4. DRC windows
==============

The changed nets' wiring, before and after, lies in 6 of the die's 260
windows. ``scripts/drc_windows.py`` found them from both DEF files and the
windows of each draw from its cut GDS. The default draw of the sign-off and
seeds 3, 8 and 9, each ``signoff run signoff/stlf_eco_a_metal.toml --only
drc --seed N`` with its own ``--out`` and two cores, about 20 minutes each,
checked all six, with no marker outside the rules that stock blocks break
too:

.. code-block:: text

   so-metal-1: 52 windows, with changed wires: (17, 8), (18, 6), (18, 8)
   drc-metal-s3: 52 windows, with changed wires: (18, 6)
   drc-metal-s8: 52 windows, with changed wires: (18, 5), (18, 8)
   drc-metal-s9: 52 windows, with changed wires: (17, 5), (17, 8), (18, 7)
   windows with changed wires: 6; checked: 6

5. Own scripts
==============

``make revision`` passed the clock report at SS, TT and FF (280.5 ps
insertion, 33.2 ps skew, 16.3 ps port registers at SS, 31.7 ps slew at TT),
the outline and SLVT check, the floorplan and scan check, the equivalence
proof of the routed netlist against the patched RTL (equivalent), scan
shift through all 8 chains (11,213 flops), the four-state reset check on
the patched RTL and the views with their check. ``make check-eco-metal`` passed its 7 cases.

6. Changed paths
================

``flow/changed_paths.tcl`` gave the worst slack into the registers that
ECO (a) changes, and into the event counters that it must leave alone, on
the base and on both forms of ECO (a), in ps:

.. code-block:: text

   group                    base (run 17)          stlf_eco_a (run 17)    stlf_eco_a_metal
                            setup  hold   hold     setup  hold   hold     setup  hold   hold
                            SS     SS     FF       SS     SS     FF       SS     SS     FF
   F4 status, load pipe 0   586.2  103.9  43.7     582.0  119.0  49.4     586.3  114.9  47.6
   F4 data, load pipe 0     372.0   69.7  23.8     404.7   66.7  23.2     347.9   69.7  23.8
   F4 status, load pipe 1   593.7   92.6  37.0     600.7  113.9  44.3     593.9  127.6  54.6
   F4 data, load pipe 1     356.9   72.6  28.5     324.2   69.3  27.6     259.6   72.6  28.5
   event counters (u_apb)   453.1   88.9  38.0     453.2   88.9  38.0     453.1   88.9  38.0

The metal form puts a spare gate between the F3 status flops and the data
gates' OR2, which costs the data of load pipe 1 97 ps of its 357 ps.

7. Wiring changed
=================

Counted from the final DEF files against the base's, per layer, the nets
whose wiring changed are:

.. code-block:: text

   stlf_eco_a:        2848 nets; M1 2063, M2 1515, M3 987, M4 562, M5 213, M6 92, M7 25,
                      V1 771, V2 946, V3 543, V4 205, V5 92, V6 25
   stlf_eco_a_metal:  20 nets;   M1 13, M2 20, M3 20, M4 20, V1 20, V2 20, V3 20

Sign-off counts 2,846 and 20 nets rerouted. The count of this section takes
a net as changed on a layer where any of its statements there differ.
