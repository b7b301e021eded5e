.. ============================================================================
.. integration.rst : notes for placing stlf in the chip
.. ============================================================================

=========================
Aarau-STLF Integration
=========================

1. Block
========

Aarau-STLF is delivered as one hardened level, ``stlf``, in ASAP7. Its die
is 191.16 x 127.44 um, fixed at the RTL freeze from the frozen netlist. The
outline grew from 174.96 x 116.64 um at the first freeze, because the proof
of forwarding added about 8,800 cells after it. One instance sits beside the L1 data cache of each of the eight
cores. Its rename pins face the core's front end on the north edge, the load
and store pipes the east, the L1 the south, and commit and APB the west. The
clock pin is on the west edge at the southwest corner, where the cluster's
clock spine arrives. Ports and registers are specified in Aarau-STLF
Interface, and the design in Aarau-STLF Specification.

2. Clocks and resets
====================

The clocks and resets are listed in the table below.

.. table:: Clocks and resets

   ===============  ===============================================================
   Port             Use
   ===============  ===============================================================
   ``clk``          Core clock, 937.5 MHz, synchronous to the cluster, 100 MHz in
                    scan shift
   ``apb_pclk``     APB clock, 100 MHz, asynchronous to ``clk``, 100 MHz in scan
                    shift
   ``rst_n``        Core reset, active low, asynchronous
   ``apb_presetn``  APB reset, active low, asynchronous
   ===============  ===============================================================

The block's clock tree is built for 350 ps of insertion delay and 80 ps of
skew, and the cluster balances its other blocks to it. Each reset passes a
synchronizer in its own domain and then acts synchronously, so it takes
effect only while its clock runs. Each reset must stay low for at least
two periods of its own running clock (Aarau-STLF Interface, section 2).

A core reset alone empties the store queue, the load record, the verify
window and the training queue, returns the SSN tail to 1 and the epoch to 0,
sets ``CONTROL`` to 0x3, clears the counters, and clears the predictor and
last-writer tables in a sweep of 128 cycles. A store that has not completed
its drain handshake is lost, so the L1 side of the unit must be reset with
it. A checkpoint that the core took before the reset must not be used after
it. An APB reset alone resets the APB slave and the register crossing, and
leaves the datapath, the control register and the counters as they are.
Aarau-STLF Specification, section 4, gives the details.

The two resets need no order between them. After ``rst_n`` rises, the load
and store ports accept requests once the synchronized reset ends, about
three cycles later. ``rn_ready`` and ``cm_ready`` follow 128 cycles after
that. The first APB access after both ends of the crossing have left reset
is served normally. After a scan test both resets must be asserted, because the
SRAMs hold random data after shift.

3. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers.
The outside of the block may use the time given in the table below, with a
minimum of 0. Each port is assumed to be driven by a ``BUFx4_ASAP7_75t_L``
and to load 5 fF.

.. table:: Port budgets by edge

   ======  ===========================  ===================  ======================
   Edge    Ports                        Outside, each way    Inside the block
   ======  ===========================  ===================  ======================
   North   ``rn_``                      540 ps               467 ps
   East    ``ld0_``, ``ld1_``, ``st_``  380 ps               627 ps
   South   ``l1_``                      420 ps               587 ps
   West    ``cm_``                      560 ps               447 ps
   West    ``apb_``                     4 ns of 10 ns        about 5.9 ns
   West    ``scan_``, ``rst_n``         40% of the clock     about 55% of the clock
   ======  ===========================  ===================  ======================

Every input reaches a register through a few levels of logic at most, and
every output leaves a register. The clock tree is built to keep the block's
port registers within 40 ps of its mean clock arrival at the slow and the
fast corner. Signals between ``clk`` and ``apb_pclk`` cross only inside
the block.

4. L1 ordering
==============

The L1 must return, for any read that it accepts after a drain handshake,
data that includes that drain. This holds for the unit's re-executions and
for the core's own load pipes. Drains arrive in store order, and the L1
returns re-execution data in request order. The drain pointer on
``st_drain_index`` moves only after the L1 has accepted the drain, so a
delayed load that waits for it reads the stored value. The rules are given
in Aarau-STLF Interface, section 7.2.

5. Obligations of the core
==========================

The unit relies on the core for the rules below.

- Every rename request and recovery carries the epoch that the core last
  saw, and every commit group the epoch in which it was renamed.
- A recovery restores a checkpoint of three tails that a rename response of
  the current epoch gave the core.
- Every access is naturally aligned. The core splits an access that is not.
- Each store is executed once on ``st_`` between its rename and its commit,
  and never after the core has seen the flush or made the recovery that
  squashed it.
- Loads commit in the order of their load record entries and stores in the
  order of their queue entries. A commit group holds at most two loads and
  one store, in program order, and ``cm_value`` is the value that the load
  returned.
- A bypassed load issues on a load pipe with its predicted index, and a
  delayed load reads the L1 only after the drain pointer has passed its
  predicted store.
- ``cm_forwarded`` is set only for a load that commits the data of a status
  0 result for its own predicted index and color, and ``cm_refetched`` only
  for a bypassed load that commits an L1 read accepted after it took a
  status 2 result. A bypassed load with either set and proven at commit is
  not re-executed, so most forwarded loads cost no L1 read at commit.
- The L1 answers every accepted re-execution read exactly once, in request
  order.
- After a flush verdict the core renames and commits again from the
  flushed load with the new epoch. Commit groups of the old epoch are
  dropped.

6. Registers
============

The APB port is a 32-bit APB3 slave with a 12-bit address. The register map
is given in Aarau-STLF Interface, section 8. ``ID`` reads 0x53544C46, and
``CONTROL`` resets to 0x3, with prediction and bypassing enabled.

7. Scan
=======

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
with ``scan_en`` common to all. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``apb_pclk``, so the tester must run both clocks during shift,
at up to 100 MHz, and hold both resets inactive. ``scan_en`` must be 0 in
functional mode. The clock gates pass the clock while ``scan_en`` is high.
At the first synthesis the longest chain holds 1,124 flops, so a full shift
takes about 11.2 us at 100 MHz. The SRAMs are not scanned.

8. Power
========

Cells and SRAMs share one supply pair, ``VDD`` and ``VSS``, with no separate
array supply. The block's supply pins are the M9 straps of its mesh. Static
IR drop inside the block is limited to 2% of the supply on each rail,
counting 4 mW for each of the 18 SRAMs (estimate) and the cells at the
activity of the sustained workload. That 2% is the block's share only. The
drop of the levels above adds to it and must fit the rest of the chip's
budget.

9. Views
========

The hand-off views of each revision are built by the Makefile from its
routed database. They are listed in the table below. No routed database
exists yet, so none of them has been built, and their targets are not yet in
the Makefile.

.. table:: Hand-off views

   ========  ===================================================================
   View      Contents
   ========  ===================================================================
   GDS       Layout of the level, with the standard cells merged in
   LEF       Abstract with pins, obstructions and supply pins
   Liberty   Timing model, one file for each corner, each written alone
   Netlist   Routed gate-level Verilog with the scan chains stitched
   SPEF      Extracted parasitics, one file for each corner
   SDC       Constraints of the functional and scan shift modes
   ========  ===================================================================

The kit's register files come as abstracts with no layout, so the GDS holds
the 18 SRAMs as references to ``fakeregfile_128x64`` and
``fakeregfile_64x64`` with no shapes of their own. The chip must supply
their layouts under those names.
