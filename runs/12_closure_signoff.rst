.. ============================================================================
.. 12_closure_signoff.rst : whole sign-off of the closed base
.. ============================================================================

=========================================
Run 12: whole sign-off of the closed base
=========================================

1. Run
======

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a clean checkout of
commit ``259c501``, rebuilding everything from synthesis with the locked
limits that fix the outline, and wrote ``runs/signoff.csv``. It holds the
three closure changes of the design review (R30, R33, R34), the spare gates
and the ECO path check, the generalized pin-jumper repair of run 11, and the
testbench with its new parts. The sign-off command gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2590 s
         note: survivor 21 (all): rtl/stlf_verifier.sv:877: u_verifier.reexec[0]
         stuck at 1 in 'enter && reexec[0]', in the logic of u_verifier.order_ref
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS stlf: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The project's own scripts passed on the same layout: the clock report at
all three corners, the floorplan and scan check, the outline and SLVT check,
equivalence of the placed netlist, scan shift through all eight chains
(11,213 flops, 1,850 shifts at 10 ns), the four-state reset check and the
ECO path check, each with its bad input failing as it must.

The final DEF of this run is byte for byte the one of the trial that tested
the jumper rule of run 11, and the GDS differs only in its time stamps, so
the DRC windows of run 13, drawn on that trial, hold for this layout.

2. Figures
==========

The main figures of the run are given in the table below, against run 08.

.. table:: Run 12 against run 08

   ==========================================  ===============  ===============
   Figure                                      Run 08           Run 12
   ==========================================  ===============  ===============
   Setup slack, SS                             +45.6 ps         +50.7 ps
   Hold slack, SS and FF                       +14.5, +2.6 ps   +28.1, +1.7 ps
   Scan shift setup, SS                        +208 ps          +204.4 ps
   Cells, synthesis                            31,054           31,716
   Registers                                   n/a              11,224
   Placed cells, spares, fill and taps out     n/a              41,087 placed
   Cell area                                   7,124 um2        7,377 um2
   Die                                         191.16 x 127.44  191.16 x 127.44
   Starting utilization                        45.8%            46.3%
   Static IR drop, VDD and VSS                 1.28%, 1.51%     1.29%, 1.51%
   Power on the workload, TT                   176.2 mW         176.7 mW
   Coverage, lines and branches                100%, 100%       100%, 100%
   Mutants, all and control                    29/30, 16/20     29/30, 20/20
   Clock insertion, skew, SS (own report)      278.5, 38.6 ps   280.5, 33.2 ps
   Port registers about the mean, SS           19.9 ps          16.3 ps
   SLVT share                                  3.0%             3.2%
   DRC, windows of the default draw            0 in 52          0 in 52
   Throughput, predicted, verified, drained    2.0, 2.0, 1.0    2.0, 2.0, 1.0
   ==========================================  ===============  ===============

The worst hold path at FF is a scan path, ``u_verifier.c2[31]`` to the scan
input of ``u_verifier.in_flight[1]``, with 1.7 ps to spare. It is met, but
the margin is thin. The worst setup path runs from ``cm_addr[75]`` to the
C0 register.

The ECO path check read +230.9 ps and +215.0 ps into the forwarding status
and narrow flags of the two load pipes, and +152.8 ps into the predictor's
result registers, against the 60 ps kept for the ECOs.

3. Not checked
==============

The kit's DRC deck ran on the 52 windows of its default draw in this run.
Run 13 records the other draws. Antennas are not judged, because the kit
has no antenna rules. The register files have only a typical view, so the
macros' share of the power and every path through a macro rest on that
view and are estimates.
