.. ============================================================================
.. 09_closure_layouts.rst : trial layouts of the closure changes
.. ============================================================================

============================================
Run 09: trial layouts of the closure changes
============================================

1. Runs
=======

Three ``make final`` runs in clean clones took the closure changes to GDS
one at a time, each at 4 layout threads. They are listed in the table
below with the flow's own figures from ``final.rpt``.

.. table:: Trial layouts

   =====  ========  ===========================================  ==========  ===========  ==========
   Trial  Commit    Change                                       Setup (SS)  Hold (FF)    Result
   =====  ========  ===========================================  ==========  ===========  ==========
   a      7d32a90   training rule (R30), spare gates             n/a         n/a          ECO stage
                                                                                          stopped
   b      6c22b3e   store size in the entry (R33)                +45.5 ps    +6.9 ps      GDS
   c      dd2da70   toggles of the APB crossing (R34)            +29.4 ps    +5.0 ps      GDS
   =====  ========  ===========================================  ==========  ===========  ==========

2. Pin jumper left after the repair
===================================

In trial a the routed DEF held ten pin jumpers (run 08). Mirroring the ten
cells cleared nine, and the router made a new one on the net of the tenth,
so the ECO stage stopped:

.. code-block:: text

   eco: setup 25.2 ps, hold 4.4 ps, 0 markers on 0 nets, 10 pin jumpers
   eco: 10 cells mirrored off pin jumpers
   Error: eco.tcl, 219 1 pin jumpers left after the repair: {u_verifier._03296_ 29421 21195}

The stage now takes up to two more rounds, moving each cell of a jumper that
is left by two sites and then by four the other way (commit ``6c22b3e``).
Run again on trial a, the second round cleared the jumper, but the router
then left one open on the moved cell's net at (30.05, 21.45) um, which the
final stage's extraction caught (``RCX-0577 ... 1 faults of the layout``).
Trials b and c and runs 10 and 11 needed no second round (7, 5 and 5
jumpers, all cleared by mirroring). A second round that ends with a router
violation is therefore only stopped by the final stage, not by the ECO
stage itself. This is a weakness of the repair, which the ECO revisions
have to keep in mind.

3. Spare gates and ECO paths
============================

Trial b placed the three spare groups of section 11 of the specification at
(173.1, 87.0), (177.2, 62.8) and (87.1, 92.2) um, the centres of load pipe
0, load pipe 1 and the predictor. ``make eco-paths`` on its final layout
read the slack in the table below, at SS with extracted parasitics.

.. table:: ECO path slack, trial b

   ========================================  =========  ==========
   Group                                     Endpoints  Worst (ps)
   ========================================  =========  ==========
   F2 to F4 forwarding status, load pipe 0   72         +219.7
   F2 to F4 forwarding status, load pipe 1   72         +193.2
   R2 predictor select                       24         +140.0
   ========================================  =========  ==========

Not checked in these trials: the sign-off command, the floorplan and scan
check, and scan shift. Run 10 found the fault that the trials hid.
