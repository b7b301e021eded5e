.. ============================================================================
.. 10_chain_through_clock_inverter.rst : scan chain behind a clock inverter
.. ============================================================================

==========================================
Run 10: scan chain behind a clock inverter
==========================================

1. Run
======

``make signoff THREADS=4`` in a clean checkout of commit ``54ee5b4`` built
the layout of the closure changes and stopped in the floorplan and scan
check, before the sign-off command:

.. code-block:: text

   MISS  chain 2 does not reach scan_out[2] after 782 flops
   MISS  812 scan flops on no chain
   MISS  chains 0 to 6 differ by 812 flops
   FLOORPLAN CHECK FAIL: 3 misses

2. Cause and fix
================

After stitching, chain 2 ran from ``u_verifier.x2_ref[3]`` straight to the
scan input of ``u_verifier.g_bank[1].g_entry[6].decide_word[44]``. The
flop's output also drives an inverter with a wide fanout, the select of the
decided-load mux. Placement repair sized that inverter up to
``CKINVDCx20_ASAP7_75t_R`` and moved the other loads, the scan input among
them, behind a pair of inverters on its output. The chain was intact, two
inversions added, but the check followed only cells named ``BUF``, ``INV``
and ``HB`` and stopped at the clock inverter. The check and its bad input
now also follow ``CKBUF`` and ``CKINV`` cells (commit ``14c9d8c``). The
scan shift simulation, which flushed all eight chains in this run, was not
affected.

.. table:: Before and after

   ============================  =============  ============
   Figure                        Before         After
   ============================  =============  ============
   Chain 2 length                782 flops      1,594 flops
   Scan flops on no chain        812            0
   Floorplan and scan check      FAIL           PASS
   ============================  =============  ============

3. Sign-off
===========

The run was then continued with the fixed check. The checks listed below
passed before the run was stopped, because the testbench had changed since
its commit (run 11 repeats them all): lock, placement, size, structure,
design, lvs, crossings, grid, equiv, power, electrical, parasitics, slack,
corners, rtl, macros, routing and ir. Bench, coverage, mutants, gate-level
simulation, drc, clocks and the rest did not run here.
