.. ============================================================================
.. 28_release_1_4.rst : release 1.4, pins held, the five revisions signed off
.. ============================================================================

==================================================================
Run 28: release 1.4, pins held, the five revisions signed off
==================================================================

1. Changes after run 27
=======================

``scripts/pin_table.py`` writes the layer, shape, place and status of every
signal pin of a DEF. Its output for the pins stage of release 1.3 (commit
``98068a4``, ``make floorplan``) is ``flow/stlf_pins.txt``, and the pins
stage now places every signal pin from it (``PIN_TABLE`` in
``flow/config.mk``); the grade still copies the base's pins. The PINS
section of the new pins stage equals release 1.3's byte for byte, and
``scripts/check_floorplan.tcl`` fails any layout with a pin off its place
(its bad input moves ``apb_paddr[0]`` by 0.192 um and must be named). The
clock tree stage marks every buffer that ``buffer_ports`` put on a signal
port dont_touch before the tree and the repairs.

2. Run
======

The steps of ``make signoff`` ran one by one in one checkout, from the
RTL of run 27 and the flow of commit ``689bca9``, with the layout stages
at four threads. The base was built again from its pins stage (the
synthesized netlist is byte for byte that of run 27), the grade from
synthesis, and the three ECO revisions on the new base with their patches
and the edit file of run 27, which still matched the netlist.

.. code-block:: text

   make floorplan, make final                  base, from its pins stage
   make final GRADE=stlf_1066                  grade, from synthesis
   make revision-layout REV=stlf_eco_a         on the new base
   make revision-layout REV=stlf_eco_b         cleared 2,218 markers in 4 rounds, mirrored
                                               11 clock buffers: frozen failed (see below)
   make revision-layout REV=stlf_eco_b         again after 49630d9
   make revision-layout REV=stlf_eco_a_metal   edit file of 01db6a3, unchanged
   make check-floorplan check-targets equiv scan-shift xcheck eco-paths check-eco-patch
        check-eco-metal check-pin-jumpers check-mend-points views
   make revision REV=...  (each)   make grade GRADE=stlf_1066   make test   make bench-designs
   signoff run signoff/NAME.toml --only size,placement,routing,frozen,slack,power,
        sdc,constrained,exceptions,goals --record            (each; goals fail on the
                                                              bench figures that --only leaves out)
   signoff run signoff/NAME.toml --release                   (each, one at a time)

The flow's own timing of the base's final stage was +45.3 ps of setup at
SS and +9.8 ps of hold at FF, and the grade's +14.5 and +8.8 ps, with 0
router violations. The synthesized netlists are those of run 27, so the
metal-only edit file still matched every cell and net of the new base.

ECO (a)'s stage added 154 cells, removed 151, moved none and routed 316
nets with no marker in its first round. ECO (b)'s first routing, of its
145 changed nets, ended with 2,218 router markers (1,685 metal spacing,
529 corner spacing and 4 end-of-line rules, mostly on M1 and M2) on 715
nets, none of which it had routed, and it reported 40 rename pins on the
north edge as walled in. The router's own check of the base's final
database finds no marker, and the same first routing with the port
buffers' dont_touch cleared gave the same 2,218; the cause was not found.
The stage's mending rounds cleared them all by routing 10,229 nets again
and mirroring the cells under repeated markers, 11 clock buffers among
them, which sign-off's frozen clock tree failed (11 changes, 4 allowed).
``flow/eco_change.tcl`` now mirrors no cell that drives a clock net
(commit ``49630d9``): ECO (b) then ended with 54 cells added, 19 removed,
1 resized and 550 mirrored, 551 moved in all against the 812 allowed, in
four routing rounds, with the clock tree unchanged. ECO (a)'s layout was
built again under the new stage, byte for byte the same.

The release sign-offs started at commits ``9d4804b`` (base), ``d875dc0``
(ECO (a)), ``1899eb1`` (ECO (b)), ``e341496`` (metal-only) and ``eae4859``
(grade). They differ only in records, the ECO stage's rule on clock
drivers (``49630d9``, which no base stage uses), the ECO goals' bound of
cells moved, comments of the metal-only edit file and documents:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 813 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 142 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS stlf_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 138 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS stlf_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       19 of 19 items passed, 145 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS stlf_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  faults       1 of 1 items passed, 109 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf_1066: 31 passed; not applicable: antenna, rebuilt, levels

The project's own scripts passed on all five layouts, each with its bad
inputs failing as they must: the clock reports, the outline and SLVT
check, the floorplan and scan check with every pin at its table place,
equivalence of the routed netlist with its RTL (proved on all five), scan
shift through every chain (11,213 flops; 11,217 on ECO (b)), the
four-state reset check, the search for pin jumpers and patch pairs (0 on
each final DEF), the views with their check, the ECO path slack on the
base, the metal-only stage's bad inputs (9 of 9), the grade's supply pins,
``make test`` (crossing bench 160 of 160, testbench 24 of 24) and ``make
bench-designs`` (24 of 24 on ECO (a), ECO (b) and the grade).

.. code-block:: text

   cf26652e50adf8b8fbfb2fbfb26bb5ee3d6f89728eff2ccda79b0b591ef452dc  place/final.def
   72ac22d8d8b13d12e40b08be4861e5cb3051d9d9d281b739c5c3dc9183764c5c  stlf_eco_a/place/final.def
   685cd4fc58fb411caa6838a5215bdab5440e022b3a753e674824e0f31be0b7e3  stlf_eco_b/place/final.def
   e16d2f8ad4a85acde727e72dd10b58b9ff247b62fc382aefcd8aa2c4b4475540  stlf_eco_a_metal/place/final.def
   e6c6095370d65523d398aa7a0eadfcef43f326f60b11ba21c89559890312381f  stlf_1066/place/final.def

3. Figures
==========

.. table:: Figures of run 28, with run 27 before each arrow

   ======================  ======================  ======================  ======================  ======================  ======================
   Figure                  ``stlf``                ``stlf_eco_a``          ``stlf_eco_b``          ``stlf_eco_a_metal``    ``stlf_1066``
   ======================  ======================  ======================  ======================  ======================  ======================
   Setup, SS               +47.3 -> +45.1 ps       +47.3 -> +42.6 ps       +46.0 -> +47.2 ps       +46.0 -> +43.4 ps       +20.1 -> +19.2 ps
   Hold, SS                +22.0 -> +26.2 ps       +21.9 -> +26.2 ps       +22.0 -> +26.7 ps       +22.1 -> +26.2 ps       +19.2 -> +26.1 ps
   Hold, FF                +6.05 -> +8.50 ps       +6.05 -> +8.50 ps       +6.42 -> +6.54 ps       +6.05 -> +8.50 ps       +4.78 -> +7.02 ps
   Scan shift setup, SS    +182.2 -> +219.4 ps     +184.0 -> +216.9 ps     +180.6 -> +217.1 ps     +180.6 -> +217.7 ps     +190.7 -> +233.7 ps
   IR drop                 1.54 -> 1.51%           1.54 -> 1.51%           1.54 -> 1.51%           1.54 -> 1.51%           1.72 -> 1.72%
   Power, TT               176.7 -> 176.9 mW       176.7 -> 176.9 mW       176.7 -> 176.9 mW       176.7 -> 176.9 mW       200.9 -> 201.2 mW
   Synthesized cells       31,415                  31,524                  31,561                  31,524                  31,584
   Placed cells            39,932 -> 40,649        39,936 -> 40,652        39,967 -> 40,684        39,932 -> 40,649        40,157 -> 41,060
   Cells added, removed    n/a                     154, 150 -> 154, 151    55, 20 -> 54, 19        0, 0                    n/a
   Cells resized, moved    n/a                     0, 1 -> 0, 0            1, 1 -> 1, 551          0, 0                    n/a
   Nets rerouted           n/a                     2,144 -> 956            1,240 -> 8,035          20 -> 20                n/a
   Coverage, lines,        100%, 100%              100%, 100%              100%, 100%              100%, 100%              100%, 100%
   branches
   Mutants, all, control   96.7%, 100%             96.7%, 100%             96.7%, 100%             96.7%, 100%             96.7%, 100%
   Signal pins at 1.3's    86 of 1,112 -> all      same                    same                    same                    same
   places
   ======================  ======================  ======================  ======================  ======================  ======================

The worst setup end of the base is a commit input, ``cm_addr[17]`` into
``u_verifier.c0[36]`` (+45.1 ps), and the worst hold end at FF a load
record register file's input from ``u_seq_alloc.p3_path[7]`` (+8.5 ps, on
the file's typical-only timing). The grade's worst setup end is
``cm_value[94]`` into a verifier commit word (+19.2 ps). Every record check
compared the figures with the rows that this run wrote.

4. What stays open
==================

Each layout was drawn by the kit's deck once, with the default draw of its
sign-off (52 of 260 windows). The cause of ECO (b)'s 2,218 first-routing
markers was not found. The run ran the steps of ``make signoff`` one by
one in one checkout; no single ``make signoff`` in a clean checkout has
rebuilt these layouts yet. The other open points of the README's State
section stand.
