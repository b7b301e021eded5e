.. ============================================================================
.. 04_whole_signoff.rst : first whole sign-off run on the routed layout
.. ============================================================================

===========================================
Run 04: first whole sign-off, routed layout
===========================================

1. Run
======

``make signoff THREADS=4`` ran in a clean checkout of commit ``f461092``
(RTL frozen, outline fixed), which rebuilt every result from synthesis to
GDS, ran the project's own scripts and then ``signoff run
signoff/stlf.toml`` with every check, in both modes (func, shift) at SS, TT
and FF. It took 48 minutes, of which the sign-off command took 39.

2. Result
=========

The verdict was SIGNOFF FAIL: 25 checks passed, ``structure``, ``ir`` and
``record`` failed, and ``goals`` stood open on the pending list. The lines
below are taken from its report.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail constant_output: 6 constant outputs not listed under [[allow]]
         what = "constant_output": l1_drain_addr[0], l1_drain_addr[1], ...
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS  0.063906 ns, cm_addr[23] to u_verifier.c0[28]
         hold/func/FF   0.00366 ns, u_predictor.pending_word[1][7] to a
                        predictor macro's wdata_in[7]
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.013073 ns (at most 0.053334)
         slew/func/TT 29.289 ps (at most 60)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 8.2699 % (at most 2), 57.9 mV at
         u_store_queue.g_load_copy[0].u_ram.g_64x64.u_macro (167.54, 100.368)
         fail drop/VSS: 6.7341 % (at most 2), 47.1 mV at the same macro
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        0 of 3 items passed
         fail bench_predict_rate: 0.0667 (at least 1.98)
         fail bench_verify_rate: 0.1333 (at least 1.98)
         fail bench_store_rate: 0.0667 (at least 0.99)
   ERROR record       runs/signoff.csv has no row for stlf

The other figures of the run are listed below.

.. table:: Figures of the whole run

   ==============================  =======================================
   Figure                          Value
   ==============================  =======================================
   Synthesized cells               22,273 (22,257 logic, 7,932 registers)
   Placed cells, cell area         29,209, 5,067.6 um2
   Core, die                       168.48 x 112.32 um, 174.96 x 116.64 um
   Setup slack, SS / TT / FF       +63.9 ps / +192.3 ps / +258.5 ps
   Hold slack, SS / FF             +27.2 ps / +3.7 ps
   Shift mode                      setup +241.3 ps (SS), hold +3.7 ps (FF)
   Port registers about the mean   13.1 ps at SS, 10.7 ps at FF (53.3)
   Clock pin slew, TT              29.3 ps (60)
   Power, workload at TT           172.5 mW (72 mW of it the macros'
                                   estimate)
   Wire length, vias               236,781 um, 306,084
   DRC, LVS                        0 violations, clean
   Coverage                        100% of lines and branches
   Mutants                         29 of 30, 16 of 20 in control logic
   ==============================  =======================================

3. Diagnosis
============

The constant outputs are bits 2 to 0 of the two doubleword addresses on
the L1 port, which the interface specification fixes at zero. They are now
listed under ``[[allow]]`` with that reason, and a run of ``structure``
alone passed.

The drop is worst at the register files. Sign-off feeds each rail only at
its M9 straps, 21.6 um apart, and the easternmost VDD strap ends 8 um short
of the east column of store data macros. Every macro drops 20 to 58 mV
against the 14 mV that 2% allows, so the macro supply path (M5 straps over
the macro, joined to the grid only at the macro's edge) is weak as well.
The grid is being rebuilt for this in run 05.

The throughput goals are open for the cause given in Aarau-STLF Design
Review, finding R17. The record had never been written.

4. Not checked
==============

The register files have typical-only timing views, so every path through
them and the 72 mW of macro power are estimates. No ECO revision was built.
