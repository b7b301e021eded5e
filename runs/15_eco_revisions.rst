.. ============================================================================
.. 15_eco_revisions.rst : first builds and sign-offs of both ECO revisions
.. ============================================================================

===========================================================
Run 15: first builds and sign-offs of both ECO revisions
===========================================================

1. Runs
=======

Both ECO revisions were built with ``make revision REV=stlf_eco_a`` and
``REV=stlf_eco_b`` on the routed base layout of commit ``259c501`` (the
layout of run 12), in a working checkout, and signed off with
``signoff run signoff/REVISION.toml``. Each revision patched a copy of the
frozen files, synthesized the changed RTL, wrote its edits and ran the ECO
stage and the final stage on the base's final database.

In its first form the ECO stage routed every signal net again whenever the
router left a marker. Here the incremental route closed at once on both
revisions, with 0 violations and, by the search of that time, one pin
jumper on ECO (a). The stage then routed every signal net again and was
stopped. It now mends markers and jumpers on their own nets (commit
``8c69d97``), and both revisions routed in one round.

2. First sign-off of ECO (a)
============================

The first whole sign-off of ECO (a) failed in two checks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1352 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
         along the direction perpendicular to the M1 length' at (174.39, 83.56)
         in stlf; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for stlf_eco_a: run once with
         --record, and commit it
   SIGNOFF FAIL stlf_eco_a (not signed off): 28 passed; failed: drc, record

The marker lay on the new net that the first route had flagged. Its two M1
pieces meet at a pin's access point between two V1 vias, which is the
jumper of run 11. The search shared with the ECO stage sorted the pieces by
their low end after their x, so a piece of another net's x between them in
that order split the run, and the jumper was missed. The search now orders
the pieces by x first (commit ``5c451b8``), and
``tests/cases/bad_pin_jumpers.sh`` holds this net, which fails the old
order. The base stage keeps its own copy with the old order, frozen with
the base. The base's final DEF has no jumper under the corrected search.

With the corrected search the ECO (a) route showed one jumper. A V1 blockage
over it, and then a mirrored cell, each left opens where the router had
more nets than tracks, because ECO (a) clusters its new cells at the load
pipe's data registers, near (174, 82). New cells now keep two free sites on
each side, a jumper's cell is mirrored in place, and each marker's nets and
every net with a pin within 1 um of it are routed again (commit
``9b799df``). ECO (a) then closed in three rounds: one jumper, four opens,
none.

Every other check of the first sign-off passed. Its figures are given in
the table below. The record check needs a row of the revision in
``signoff.csv``, written by a run with ``--record``.

.. table:: First sign-off of ECO (a), against run 12

   ======================  ===============  ===============
   Figure                  Run 12 (base)    ECO (a), first
   ======================  ===============  ===============
   Setup slack, SS         +50.7 ps         +52.2 ps
   Hold slack, SS and FF   +28.1, +1.7 ps   +28.1, +1.7 ps
   Synthesized cells       31,716           31,511
   Placed cells            41,087           41,107
   Cells added, removed    n/a              174, 154
   Cells resized, moved    n/a              0, 0
   Nets rerouted           n/a              2,527
   Power, TT               176.7 mW         176.7 mW
   Coverage                100%, 100%       100%, 100%
   Mutants                 29/30, 20/20     29/30, 20/20
   ======================  ===============  ===============

3. ECO (b) frozen check
=======================

A first run of the frozen check on ECO (b) failed on the clock tree with
exactly the four new flops as added sinks:

.. code-block:: text

   fail clock_tree: 4 changes: u_apb.control[2]$_DFFE_PP_ (added),
   u_apb.control[3]$_DFFE_PP_ (added), u_apb.request_data[2]$_DFF_P_ (added),
   u_apb.request_data[3]$_DFF_P_ (added)

They are listed under ``except`` with their reason, and the check passed.
The new flops then took the clock leaf whose arrival lies nearest the mean
of their clock (commit ``fe764d0``). The two ``CONTROL`` flops sit at 269.0
and 268.4 ps against a mean of 269.0 ps at SS, and the two request word
flops on the APB request gate's net at 90.7 ps against 91.5 ps.

4. Recorded sign-offs
=====================

Both revisions were then built again at commit ``9b799df`` and signed off
with ``--record``, which wrote their rows of ``signoff.csv``. Both gave
SIGNOFF PASS with 29 checks passed and antenna, rebuilt, levels, faults
and record not applicable:

.. code-block:: text

   SIGNOFF PASS stlf_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stlf_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own scripts passed on both layouts: the clock report at all
three corners, the outline and SLVT check, the floorplan and scan check
with both bad inputs, equivalence of the routed netlist with the patched
RTL, scan shift through every chain (11,213 flops for ECO (a), 11,217 for
ECO (b)), the four-state reset check on the patched RTL and the views with
their check. The main figures are given in the table below against the
base of run 12.

.. table:: Recorded sign-offs against run 12

   ===========================  ===============  ===============  ===============
   Figure                       Run 12 (base)    ECO (a)          ECO (b)
   ===========================  ===============  ===============  ===============
   Setup slack, SS              +50.7 ps         +52.6 ps         +52.2 ps
   Hold slack, SS               +28.1 ps         +28.1 ps         +28.1 ps
   Hold slack, FF               +1.7 ps          +1.7 ps          +1.6 ps
   Scan shift setup, SS         +204.4 ps        +206.2 ps        +205.8 ps
   Synthesized cells            31,716           31,511           31,536
   Placed cells                 41,087           41,107           41,123
   Cells added, removed         n/a              174, 154         54, 18
   Cells resized, moved         n/a              0, 0             0, 0
   Nets rerouted                n/a              2,846            1,099
   Wire length                  340,519 um       340,726 um       342,187 um
   Static IR drop               1.51%            1.51%            1.51%
   Power, TT                    176.7 mW         176.7 mW         176.8 mW
   Coverage                     100%, 100%       100%, 100%       100%, 100%
   Mutants                      29/30, 20/20     29/30, 20/20     29/30, 20/20
   DRC, default draw            0                0                0
   ===========================  ===============  ===============  ===============

The ECO stage routed 416 nets on ECO (a), in three rounds with one cell
mirrored, and 145 on ECO (b) in one round. Sign-off counts 2,846 and 1,099
nets rerouted, because the router also moved the wires of neighbouring
nets around the new cells. ECO (b)'s wire grew by 1,669 um. Its two
request word flops are clocked from the APB request gate's net, whose
nearest register lies 67 and 79 um from them, and its two ``CONTROL``
flops from leaves 17 and 20 um away.
