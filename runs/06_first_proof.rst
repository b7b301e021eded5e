.. ============================================================================
.. 06_first_proof.rst : first form of the proof of forwarding
.. ============================================================================

==============================================
Run 06: first form of the proof of forwarding
==============================================

1. Run
======

The proof of forwarding (Aarau-STLF Specification, section 3.3) was first
built with the address flops in each store queue entry, written at the
store's execute, and an entry color term to tell a newer store in the same
entry. Synthesis gave 28,977 cells, so the outline was derived again at 46%
(446 rows, core 180.63 x 120.42 um), and the level was taken to GDS in the
working tree of commit ``fe8b98a`` with ``CORE_ROWS=446`` on the command
line. ``signoff run --only timing,electrical`` then ran on that layout.

2. Result
=========

The layout closed. The flow's figures and the lines of the partial
sign-off are given below.

.. code-block:: text

   eco timing
   corner   check    worst ps     total ps  failing
   slow     setup        41.2          0.0        0
   slow     hold         20.5          0.0        0
   fast     hold          8.5          0.0        0
   ok    clk insertion delay                         266.3 ps  (limit 350)
   ok    clk skew over every sink                     27.6 ps  (limit 80)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

The testbench decided the run. With the new scoreboard the stated
workload window still gave 0.0667 loads predicted, 0.1333 loads verified
and 0.0667 stores a cycle, with half the loads re-executed. The warm-up
left the store queue full, so the store one queue lap younger than a
predicted store was renamed into its entry and executed before the load
that had forwarded from the older store reached commit. The entry term then
failed, the load was re-executed, and the chain of finding R17 returned.
Loads that take longer than about 50 cycles from rename to commit lose
the proof in this form, and each loss slows commit further.

3. Fix
======

The address and byte mask are now kept from each store's commit in a table
of committed stores, which is written again only when the store one lap
younger commits (Aarau-STLF Design Review, finding R29, commit
``57675ec``). The address macro is read at commit and the drain reads the
table. The area of this run's standard cells was not kept.
