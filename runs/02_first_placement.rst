.. ============================================================================
.. 02_first_placement.rst : first floorplan and placement at the slow corner
.. ============================================================================

==================================================
Run 02: first floorplan and placement, slow corner
==================================================

1. Run
======

The first complete netlist (22,239 cells, ``SQ_ENTRIES`` of 64) went
through ``make synth place check-floorplan early equiv`` on 4 threads. The
RTL was the working tree just before the layout stages were committed
(``c3f52b8``); it differs from run 01 by the commit side edits that were
still in progress then, which moved the count by 12 cells. Timing is at SS
with 5% derates on cells and nets, 10% on the register files, 32 ps of
setup uncertainty, scan flops and clock gates in, ideal clocks and
placement parasitics.

2. Result
=========

The figures of the run are listed below.

.. table:: First placement

   ===============================  =============================
   Figure                           Value
   ===============================  =============================
   Core                             168.48 x 112.32 um
   Utilization at start, placed     45.96%, 50.5%
   Scan flops, chains               7,920, eight (1,123 to 1,124
                                    clk flops and 56 apb_pclk)
   WNS, TNS (setup, SS)             +46.4 ps, 0
   SLVT share (placed)              5.2%
   Floorplan check                  pass
   Equivalence with the RTL         pass (scan_en held at 0)
   Early sign-off                   SIGNOFF PARTIAL, every judged
                                    item passed
   ===============================  =============================

The ten worst paths all start at a last-writer macro output of copy B and
end in the verifier's training registers, through 25 cells.

.. code-block:: text

   46.4  25  u_last_writer.g_copy[1].g_half[0]...u_macro/rdata_out[32]
             -> u_verifier.train_pc_hash[12]
   55.0  25  same -> u_verifier.train_path[29]

3. Diagnosis and decision
=========================

Placed timing is within the 5% of the period that the trial netlist
needs, with 46 ps to spare, so no long path had to be fixed in the RTL. The
worst path keeps the macro's clock to output (240 ps with the 10% derate)
in front of the C3 decision, which is where the plan puts it. The north
row of ten register files leaves channels of 12.47 um, just above the
planned minimum of 12 um, because the netlist is smaller than planned.

4. Not checked
==============

No clock tree was built, so port budgets counted from ideal clocks and
hold was not judged. The SRAM figures rest on their typical-only Liberty
and are estimates.
