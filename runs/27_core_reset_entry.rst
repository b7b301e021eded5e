.. ============================================================================
.. 27_core_reset_entry.rst : core reset entry edge and the first new layouts
.. ============================================================================

==================================================================
Run 27: the core reset's entry edge and the first new layouts
==================================================================

1. Cause
========

Every ready of the core domain was a register that loaded ``!rst``, and
``rst`` is itself the register after the reset synchronizer. A ready
therefore fell one edge after ``rst`` rose. Numbering the rising edges of
``clk`` from the first after ``rst_n`` falls, ``rst_n_synced`` falls at
edge 2 and ``rst`` rises at edge 3, so ``rn_recover_ready``,
``ld0_ready``, ``ld1_ready``, ``st_ready``, ``cm_ready``,
``l1_reexec_rsp_ready`` and ``rn_ready`` were still high through the cycle
before edge 4. A request held on any port completed at edge 4, while the
registers behind the port took their reset values at that same edge, so
the transfer was acknowledged and lost. The testbench did not see it: its
reset port check tested the readies only once the reset had been low for
five falling edges, which left out the values sampled at edge 4, and at
some phases edge 5 and the third edge after the release. Its part
``reset_rename`` even expected a group offered at edge 4 to be taken, as
the interface then allowed.

2. Fix
======

``rtl/stlf.sv`` gives the four units ``rst_next``, the synchronizer output
inverted, which is high exactly when ``rst`` will be high after the next
edge. Each ready clears on ``rst_next`` as well as on ``rst``, so it falls
at edge 3 with ``rst``. Nothing else changed: on the release side
``rst_next`` falls one edge before ``rst``, so the readies rise at the
fourth edge after ``rst_n`` rises, as before.

.. code-block:: text

   rtl/stlf_store_queue.sv   st_ready <= !rst && !rst_next;
   rtl/stlf_fwd_pipe.sv      ld_ready <= !rst && !rst_next;            (both pipes)
   rtl/stlf_seq_alloc.sv     rn_recover_ready <= !rst && !rst_next;
                             rn_ready <= !rst_next && !predictor_sweep_busy && ...
   rtl/stlf_verifier.sv      response_ready <= !rst_next;              (under if (rst))
                             cm_ready <= ~rst_next & ~predictor_sweep_busy & ...

3. Testbench
============

``check_reset_edge()`` numbers the rising edges of ``clk`` from each
``rst_n`` transition, with the level of ``rst_n`` just before the edge,
and requires the seven readies low as sampled at every edge from the
fourth after the fall to the fourth after the release, at any phase. The
valid outputs are required low from the fifth edge after the fall to the
fourth after the release, as the interface states them (they hold their
values at edge 4). Part ``reset_entry`` of run ``reset_core`` asserts 28
core resets of 2 to 8 cycles, at fall phases of 0.05, 0.30, 0.55 and 0.80
of a period and release phases of 0.90, 0.65, 0.40 and 0.15, with a
request held on all seven request ports (a rename group and a commit
group each with a load and a store) from the fall to the third edge after
the release, and fails on any ready high at edge 4 or any handshake from
edge 4 after the fall to edge 3 after the release. ``reset_rename`` now
fails a group taken at edge 4. The run list is unchanged; ``reset_core``
grew from 8,669 to 20,842 cycles.

.. table:: The new testbench on the RTL before and after the fix (make test)

   ====================  ====================================  ==========
   Simulator             Before                                After
   ====================  ====================================  ==========
   Four-state            0 of 12, each at the power-up reset   12 of 12
                         (cycle 4)
   Verilator             5 of 12; reset_core, reset_apb,       12 of 12
                         full, ssn_wrap, hazards, predictor
                         and flush_recovery fail at their
                         first core reset
   ====================  ====================================  ==========

The failure lines before the fix:

.. code-block:: text

   BENCH FAIL cycle 4: rn_recover_ready, l1_reexec_rsp_ready high at edge 4 after the fall of rst_n, within a core reset
   BENCH FAIL cycle 3261: rn_ready, rn_recover_ready, ld0_ready, ld1_ready, st_ready, cm_ready, l1_reexec_rsp_ready
              high at edge 4 after the fall of rst_n, within a core reset            (reset_core, Verilator)

In the four-state simulator ``rst`` is unknown at the third edge of the
power-up reset, so the old ``if (rst)`` took its else branch and loaded 1
into two readies; silicon with a random power-up ``rst`` can do the same.
Since a run stops 20 cycles after its first failure, ``reset_entry`` never
starts on the old RTL in the real testbench; in a scratch copy with the
general check off and ``reset_entry`` first, it failed in both simulators
(a ready high at edge 4, and a request taken at edge 2 after the release
of a 2-cycle reset, which is edge 4 after the fall). After the fix every
trial of ``reset_entry`` gave the edges below, the same in both simulators.

.. table:: Edges of the readies after the fix

   ==============================================  ==============  ================  ================
   Ready                                           Low from,       Low through,      First transfer,
                                                   after the fall  after the rise    after the rise
   ==============================================  ==============  ================  ================
   ``rn_recover_ready``, ``ld0_ready``,            4               4                 5
   ``ld1_ready``, ``st_ready``,
   ``l1_reexec_rsp_ready``
   ``rn_ready``, ``cm_ready``                      4               132               133
   ==============================================  ==============  ================  ================

4. Layout
=========

The RTL change moves every stage, so all five layouts were built again,
each step of ``make signoff`` run on its own in one checkout, with
``build/`` empty at the start and the layout stages at four threads:

.. code-block:: text

   make final                                  base, from synthesis      RTL, constraints, flow of 651d0de
   make final GRADE=stlf_1066                  grade, from synthesis     beside the base
   make revision-layout REV=stlf_eco_a         on the new base           patches of 2583b41 (same RTL hunks)
   make revision-layout REV=stlf_eco_b
   make revision-layout REV=stlf_eco_a_metal   stopped: edit line 42, no cell _3849_
   make revision-layout REV=stlf_eco_a_metal   edit file of 01db6a3
   make check-floorplan check-targets equiv scan-shift xcheck eco-paths check-eco-patch
        check-pin-jumpers check-mend-points views
   make revision REV=...  (each)   make grade GRADE=stlf_1066   make check-eco-metal
   make test   make bench-designs
   signoff run signoff/NAME.toml --only size,placement,routing,frozen,slack,power,
        sdc,constrained,exceptions,goals --record            (each; goals fail on the
                                                              bench figures that --only leaves out)
   signoff run signoff/NAME.toml --release                   (each, one at a time)

The flow's own timing of the base's final stage was +34.7 ps of setup at
SS and +7.8 ps of hold at FF, with 0 router violations, and the grade's
+19.8 and +7.1 ps. The ECO stages: ECO (a) 154 cells added, 150 removed,
1 moved, 446 nets routed, one pin jumper or patch pair mended in two
rounds with one cell mirrored; ECO (b) 55 added, 20 removed, 1 resized,
1 moved, 146 nets routed, none found.

Synthesis renamed the cells and nets around the load pipes' F3 status
registers, and pipe 1 now forms the not-forwarded term with a NAND2 and a
buffer whose net reaches the data gates on M5, so the metal-only edit file
of release 1.3 stopped on its first line. It was written again for the new
netlist: 35 pins on 15 cells, an AO22, an inverter and an OAI21 spare in
each pipe and a NAND3 and an inverter in pipe 1 for the ``NARROW_FORWARDS``
event, 20 changed nets routed on M1 to M4 with no marker, pin jumper or
patch pair. The routed netlist is proved equivalent to ECO (a)'s RTL, and
the unedited base is not. The old file stands in ``eco/release_1_3/``.

The sign-offs with the release bars ran at commits ``fa6fd04`` (base),
``6f71d9a`` (ECO (a)), ``3e3544f`` (ECO (b)), ``625ca4d`` (metal-only) and
``366dc68`` (grade), which differ only in records and documents. Four
passed and the grade failed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 592 s
   PASS  drc          3 of 3 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 121 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS stlf_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 113 s
   SIGNOFF PASS stlf_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       19 of 19 items passed, 115 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS stlf_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       1 of 1 items passed, 126 s
   FAIL  electrical   12 of 13 items passed, 156 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cm_addr[80]
   SIGNOFF FAIL stlf_1066 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, levels

In the grade's routed netlist ``cm_addr[80]`` drives a hold buffer and an
XNOR2 of the verifier's address hash directly: the setup repair behind the
clock tree had taken the port buffer out to speed the path, which the
base's repair never did. The port buffers carried no dont_touch.

The project's own scripts passed on all five layouts, each with its bad
inputs failing as they must: the clock reports, the outline and SLVT
check, the floorplan and scan check, equivalence of the routed netlist
with its RTL (proved on all five), scan shift through every chain (11,213
flops; 11,217 on ECO (b)), the four-state reset check, the search for pin
jumpers and patch pairs (0 on each final DEF), the views with their check,
the ECO path slack on the base, the metal-only stage's bad inputs (9 of
9), the grade's supply pins, ``make test`` (crossing bench 160 of 160,
testbench 24 of 24) and ``make bench-designs`` (24 of 24 on ECO (a),
ECO (b) and the grade).

.. code-block:: text

   af9fd94b950a5bc45e7b9cac952f3f4379f31206e1f6834e16796a625bce93c5  place/final.def
   8a2d7964fdd4040361022cfa607a8468b72e9e3f291a84b9d096c58b20b0d4a1  stlf_eco_a/place/final.def
   8980bd2abd80d0f01da252c55b4a82ad738911af60d252b7151cc84b43c04ce9  stlf_eco_b/place/final.def
   efc69d7187f13143a38a030d91f4e876dcefbb40d7176c2782a0056f227e4732  stlf_eco_a_metal/place/final.def
   ae4e4538d851cd32bbaf28ce2fc258f48491c2a198701f96a7805d4275a36eed  stlf_1066/place/final.def

5. Figures
==========

.. table:: Figures of run 27, with run 26 before each arrow

   ======================  ======================  ======================  ======================  ======================  ======================
   Figure                  ``stlf``                ``stlf_eco_a``          ``stlf_eco_b``          ``stlf_eco_a_metal``    ``stlf_1066``
   ======================  ======================  ======================  ======================  ======================  ======================
   Setup, SS               +51.7 -> +47.3 ps       +52.2 -> +47.3 ps       +51.0 -> +46.0 ps       +51.9 -> +46.0 ps       +5.0 -> +20.1 ps
   Hold, SS                +28.1 -> +22.0 ps       +28.1 -> +21.9 ps       +28.1 -> +22.0 ps       +28.1 -> +22.1 ps       +28.2 -> +19.2 ps
   Hold, FF                +1.65 -> +6.05 ps       +1.67 -> +6.05 ps       +1.55 -> +6.42 ps       +1.65 -> +6.05 ps       +5.12 -> +4.78 ps
   Scan shift setup, SS    +205.3 -> +182.2 ps     +205.8 -> +184.0 ps     +204.6 -> +180.6 ps     +205.5 -> +180.6 ps     +225.5 -> +190.7 ps
   IR drop                 1.51 -> 1.54%           1.51 -> 1.54%           1.51 -> 1.54%           1.51 -> 1.54%           1.72 -> 1.72%
   Power, TT               176.7 -> 176.7 mW       176.7 -> 176.7 mW       176.8 -> 176.7 mW       176.7 -> 176.7 mW       201.1 -> 200.9 mW
   Synthesized cells       31,716 -> 31,415        31,511 -> 31,524        31,536 -> 31,561        31,511 -> 31,524        31,587 -> 31,584
   Placed cells            41,087 -> 39,932        41,107 -> 39,936        41,123 -> 39,967        41,087 -> 39,932        40,933 -> 40,157
   Cells added, removed    n/a                     174, 154 -> 154, 150    54, 18 -> 55, 20        0, 0                    n/a
   Cells resized, moved    n/a                     0, 1 -> 0, 1            0, 0 -> 1, 1            0, 0                    n/a
   Nets rerouted           n/a                     3,560 -> 2,144          1,044 -> 1,240          20 -> 20                n/a
   Coverage, lines,        100%, 100%              100%, 100%              100%, 100%              100%, 100%              100%, 100%
   branches
   Mutants, all, control   96.7%, 100%             96.7%, 100%             96.7%, 100%             96.7%, 100%             96.7%, 100%
   ======================  ======================  ======================  ======================  ======================  ======================

The worst setup end of the base is now the APB event counter
``u_apb.counter[5][31]`` (+47.3 ps), with a commit input into
``u_verifier.c0[34]`` at +47.6 ps, and the worst hold end at FF is the scan
input of ``u_apb.apb_prdata[3]`` from ``scan_in[7]`` (+6.05 ps). The layouts
are new, so these figures move with synthesis and placement rather than
with the change itself; every record check compared them with the rows
that this run wrote.

6. Decisions
============

Two findings kept these layouts from release. The grade failed sign-off's
electrical check on the port buffer that repair removed. And the new
synthesis had moved the signal pins: against release 1.3, 1,026 of the
1,112 signal pins lay elsewhere on their edges, by up to 44.8 um
(``l1_drain_addr[37]``) and 1.8 um at the median, since the pin placer
follows the netlist. No pin changed edge. A chip that integrated release
1.3 would have to route its top again to take these layouts, which a
change of the reset logic should not ask.

Run 28 therefore holds every signal pin at release 1.3's place and keeps
every port buffer under dont_touch, and builds all five layouts again.
Every record that this run wrote was written again by run 28.

Each layout of this run was drawn by the kit's deck once, with the default
draw of its sign-off. The response ports are outside the change:
``rn_rsp_valid``, ``cm_rsp_valid``, ``l1_drain_valid`` and
``l1_reexec_valid`` take their reset values at the fourth edge, so a
response or drain that the core takes at that edge completes, as
Aarau-STLF Interface, section 2, states.
