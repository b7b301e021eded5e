.. ============================================================================
.. 03_first_route.rst : clock tree, routing and GDS of the first netlist
.. ============================================================================

==================================================
Run 03: clock tree, routing and GDS, first netlist
==================================================

1. Run
======

The netlist of commit ``edcf22e`` went from placement through the clock
tree, global route, detailed route, the routed ECO stage and the GDS merge
(``make final``, 4 threads, about 6 minutes from synthesis). Sign-off's
layout and timing checks then ran on the final DEF (``--only
slack,electrical,clocks,routing,placement,macros,grid``, 18.5 minutes).

2. Failures and fixes
=====================

Global routing first overflowed 91 gcell edges, mostly on M6 over the
last-writer copy B column. M6 is the only horizontal layer over the
register files there, and the commit wires from the west edge cross it.
M6 now keeps no routing reserve, M5 and M7 keep 0.05 and M1 to M4 keep the
kit's 0.25. The repaired placement is routed again in full, because the
incremental reroute left two or three edges one track short.

Detailed routing first left 1,078 markers on M4 at the pin columns of three
predictor macros, where write-mask pins that share a net were strung with
M5 and a V4 on each pin, 48 nm from the macro's supply stripes. An M5
obstruction over each pin column makes the router enter every pin on M4
from the channel.

The clock trunk rule asked for double width, which ASAP7's width tables do
not hold on M5 to M7, and the router then dropped the rule's spacing as
well. The rule now takes the next widths in the tables (0.12 um on M5,
0.16 um on M6 and M7) at double spacing.

One marker stayed: the 32 nm gap between the two stacked store data macros,
whose M4 edges need 72 nm. The floorplan now keeps 72 nm between them.

3. Result
=========

The figures of the final layout of this run are given below.

.. table:: First routed layout

   ======================================  ====================================
   Figure                                  Value
   ======================================  ====================================
   Global route overflow                   0 on every layer
   Router markers, routed and after ECO    1, 1 (macro spacing, see above)
   Setup, SS (flow / sign-off)             +41.3 ps / +48.2 ps
   Hold, FF (flow / sign-off)              +8.3 ps / +6.0 ps
   Hold buffers                            3,626 (about 12% of the cells)
   Insertion delay, SS, every sink         244.1 ps (target 350)
   Skew, SS, 7,870 flops and 36 macro      24.9 ps (target 80)
   clock pins
   Port registers about the mean, SS       13.7 ps (target 40)
   Clock pin slew, TT                      32.2 ps (limit 60)
   Cells, utilization                      29,295, 53.1%
   ======================================  ====================================

Every judged item of placement, macros, grid, routing, slack, clocks and
electrical passed, and only the stale rows of the pending list failed.

.. code-block:: text

   setup/func/SS   0.0482 ns  u_seq_alloc.p3_store_count to sq_used
   hold/func/FF    0.0060 ns  rn_recover_ssn_tail[0] to its register
   port_skew/func/SS/clk  0.0125 ns (at most 0.0533)

4. Not checked
==============

DRC, LVS, power, IR drop, the constraint checks, equivalence of the routed
netlist and gate-level simulation were not run here; they are in the whole
sign-off run. Hold at FF keeps only 6 ps, and the ECO stage repairs only
below 2 ps.
