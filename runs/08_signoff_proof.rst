.. ============================================================================
.. 08_signoff_proof.rst : whole sign-off with the proof of forwarding
.. ============================================================================

===================================================
Run 08: whole sign-off with the proof of forwarding
===================================================

1. Run
======

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a clean checkout,
rebuilding everything from synthesis, and wrote ``runs/signoff.csv``. It
ran three times.

The first, at commit ``b3682a5``, stopped before the sign-off command: the
bench of the four-state reset check lacked the two new commit inputs
(fixed in ``243cb19``). The second, at commit ``af66075``, gave SIGNOFF
FAIL. The sign-off builds for
coverage, gate-level simulation and activity failed to compile: they split
the compiled testbench into small routines, and a ``fork ... join`` in the
APB reset runs lost its join variable. The kit's DRC deck also found rule
V0.M1.AUX.3 twice, in 52 of the die's 260 windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as
         M1 along the direction perpendicular to the M1 length' at
         (85.00, 69.53) in stlf, (157.40, 77.36) in stlf; stock blocks have
         none

At both places the router had entered a cell's M1 pin with two V1 vias
36 nm apart and run its own M1 between them, over the cell's V0. The
routed DEF held ten such pin jumpers. Taking the wires of the ten nets up
and routing them again left all ten open, and moving each cell by one site
cleared eight and made two new jumpers. Mirroring each cell in place about
its vertical axis cleared all ten with no router violation. The ECO stage
now does that and stops when a jumper is left, which it did once in the
trial with moved cells (``2 pin jumpers left after the repair``). The
testbench now runs a reset beside an APB access in a process of its own
(commits ``3dc6921`` and ``d5c45e6``).

The third run is the one recorded here, at commit ``d5c45e6``.

2. Result
=========

The verdict was SIGNOFF PASS, and the project's own scripts passed on the
same layout. The lines below are taken from its report.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.045614 ns, u_verifier.order_head[0] to
         u_verifier.list_grant[1]
         hold/func/FF   0.002559 ns, scan_in[5] to u_drain.output_store[8]/SI
   PASS  ir           2 of 2 items passed
         drop/VDD 1.2849 % (at most 2), drop/VSS 1.511 % (at most 2), at
         u_store_queue.g_load_copy[0].u_ram.g_64x64.u_macro
   PASS  drc          3 of 3 items passed
         note: the deck ran on 52 of the die's 260 windows
   PASS  coverage     4 of 4 items passed
         lines : 100 % (at least 90), 1164 of 1164 covered
         branches : 100 % (at least 90), 401 of 401 covered
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS stlf: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The figures of run 05, before the proof of forwarding, and of this run are
compared below.

.. table:: Runs 05 and 08

   ==============================  ===================  ===================
   Figure                          Run 05               Run 08
   ==============================  ===================  ===================
   Cells (synthesis)               22,273               31,070
   Core                            168.48 x 112.32 um   184.68 x 123.12 um
   Cell area                       5,045.8 um2          7,124.4 um2
   Setup slack, SS                 +67.9 ps             +45.6 ps
   Hold slack, SS / FF             +20.2 ps / +2.0 ps   +14.5 ps / +2.6 ps
   IR drop, VDD / VSS              1.21% / 1.16%        1.28% / 1.51%
   Loads predicted a cycle         0.067                2.0
   Loads verified a cycle          0.133                2.0
   Stores drained a cycle          0.067                1.0
   Power (workload, TT)            172.5 mW             176.2 mW
   Coverage, lines / branches      100% / 100%          100% / 100%
   Mutants, all / control          29 of 30 / 16 of 20  29 of 30 / 16 of 20
   ==============================  ===================  ===================

The project's own scripts on the same layout gave insertion delay 278.5 ps
and skew 38.6 ps at SS over every sink with the 36 macro clock pins (201.1
and 24.0 ps at TT, 157.4 and 16.4 ps at FF), port registers within 19.9 ps
of the mean, die and core 1.500 to 1, starting utilization 45.8%, SLVT 3.0%
of 39,190 standard cells, the floorplan and scan targets held, all eight
scan chains (11,028 scan flops) shifting, and no control output unknown
after reset. Global routing had no overflow, and the router and the ECO
stage left no violation.

3. Still open
=============

The DRC deck ran on a sample of 52 windows, as the command does. The ECO
stage clears every pin jumper it finds, and no other cause of V0.M1.AUX.3
was seen. Hold at FF keeps 2.6 ps on a scan input path. The ECO revisions
(a) and (b) are not built. The register file figures rest on typical-only
views and are estimates.
