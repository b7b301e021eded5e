.. ============================================================================
.. 05_signoff_after_grid.rst : whole sign-off after the power grid change
.. ============================================================================

==================================================
Run 05: whole sign-off after the power grid change
==================================================

1. Run
======

Run 04 failed the static IR check at 8.27% on ``VDD`` and 6.73% on ``VSS``.
The losses in its current map lay mostly on M6 (3.0 mW) and M7 (1.9 mW):
each register file draws 5.7 mA, which ran sideways on M6 to core M7 straps
21.6 um apart, and the east column of store data macros had no M7, M8 or M9
above it. With one layer's resistance cut to a tenth in a copy of the
sign-off script, M6 alone took the drop to 3.38% and M8 with M9 only to
7.90%. The grid now has M7 straps over every macro (4.32 um pitch), M8 at a
5.4 um pitch and M9 at 10.8 um, which puts a pin pair over the east column
(commit ``4a87396``).

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` then ran in a clean
checkout of commit ``b71bedc``, rebuilding everything from synthesis, and
wrote ``runs/signoff.csv``. It took about 45 minutes.

2. Result
=========

The verdict was SIGNOFF OPEN: 27 checks passed and only ``goals`` stood
open, on the pending list. The lines below are taken from its report.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.067888 ns, l1_reexec_ready to u_verifier.in_flight[5]
         hold/func/FF   0.00202 ns, cm_value[122] to a verifier load entry
   PASS  ir           2 of 2 items passed
         drop/VDD 1.2059 % (at most 2), 8.44 mV at
         u_store_queue.g_load_copy[0].u_ram.g_64x64.u_macro (167.54, 100.368)
         drop/VSS 1.1609 % (at most 2), 8.13 mV at the same macro
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  goals        0 of 3 items passed
         fail bench_predict_rate: 0.0667 (at least 1.98)
         fail bench_verify_rate: 0.1333 (at least 1.98)
         fail bench_store_rate: 0.0667 (at least 0.99)
   SIGNOFF OPEN stlf (not signed off): 27 passed; open: goals

The figures before and after the grid change are compared below.

.. table:: Runs 04 and 05

   ==============================  ===================  ===================
   Figure                          Run 04               Run 05
   ==============================  ===================  ===================
   IR drop, VDD / VSS              8.27% / 6.73%        1.21% / 1.16%
   Setup slack, SS                 +63.9 ps             +67.9 ps
   Hold slack, SS / FF             +27.2 ps / +3.7 ps   +20.2 ps / +2.0 ps
   Port registers about the mean   13.1 ps              15.5 ps (SS)
   Clock pin slew, TT              29.3 ps              31.3 ps
   Router violations               0                    0
   Global route overflow           0                    0
   Cell area                       5,067.6 um2          5,045.8 um2
   Power (workload, TT)            172.5 mW             172.5 mW
   ==============================  ===================  ===================

The project's own scripts on the same layout gave insertion delay 254.7 ps
and skew 26.2 ps at SS over every sink with the 36 macro clock pins (189.0
and 20.1 ps at TT, 151.8 and 19.2 ps at FF), port registers within 13.6 ps
of the mean, die and core 1.500 to 1, SLVT 2.3% of 28,843 standard cells,
the floorplan and scan targets held, all eight scan chains shifting, and no
control output unknown after reset.

3. Still open
=============

The throughput goals (Aarau-STLF Design Review, finding R17). Hold at FF
keeps 2.0 ps, and the ECO stage repairs only below 2 ps, so a later change
near the commit inputs needs a larger hold margin there. The register file
figures rest on typical-only views and are estimates.
