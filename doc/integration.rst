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

The block is delivered in four revisions, listed in the table below. The
three ECO revisions are built on the routed base layout, each on its own,
so they keep its die, pins, macros and clock tree, and any one of the four
can be placed in the same slot. Each ECO changes the function only as its
own copy of the specification and interface states. ``stlf_eco_a_metal``
has the function of ``stlf_eco_a`` and differs from the base only in M1 to
M4 and the vias between them, for a chip whose base layers are made.

.. table:: Revisions

   ====================  ============================================================
   Revision              Change seen by the core and by software
   ====================  ============================================================
   ``stlf``              Base
   ``stlf_eco_a``        A load predicted on a store narrower than itself gets
                         status 3 (replay) with data 0 instead of forwarded data. The
                         core reads the L1 once the drain pointer has passed the store
                         and commits with ``cm_refetched``. ``NARROW_FORWARDS``
                         counts these results.
   ``stlf_eco_b``        ``CONTROL`` bits 3 and 2 (``THRESHOLD_SELECT``) set the
                         forwarding confidence threshold to the field plus 1, modulo 4.
                         The field resets to 0, so ``CONTROL`` still reads 0x3 and
                         software that never writes it sees the base.
   ``stlf_eco_a_metal``  As ``stlf_eco_a``, made in metal alone on the base's spare
                         gates, with the same function
   ====================  ============================================================

The speed grade ``stlf_1066`` is the base's design closed at a core clock
of 0.9375 ns (1066.67 MHz), for the LPDDR5X-8533 command clock
(Aarau-STLF Specification, section 15). It has the base's function, die,
ports, signal pins with their shapes and order, and supply pins, so it
takes the base's slot in the core's floorplan; its macros sit where the
base's do, and its placement and clock tree are its own. The delays that
the core's logic and wires take outside each port stay those of section 3;
the grade's part of each core-clock port path is 129.2 ps shorter.

Release 1.4 changes the core reset at the ports: every port with a ready
takes no transfer from the fourth rising edge of ``clk`` after ``rst_n``
falls (section 2). All five layouts are new. The die, ports, pins, pin
order, supply pins and macro places are as in release 1.3; placement, the
clock tree and routing are the new layouts' own, and so are the hand-off
views, which are built again from them (Aarau-STLF Closure Report,
section 2).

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

The two resets need no order between them. Every core port with a ready
takes no transfer from the fourth rising edge of ``clk`` after ``rst_n``
falls. After ``rst_n`` rises, the load, store execute, recovery and
re-execution response ports take their first transfer at the fifth rising
edge, and the rename and commit ports at the 133rd, after the sweep
(Aarau-STLF Interface, section 2). The first APB access after both ends of the crossing have left reset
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
budget. The speed grade counts 4.56 mW for each SRAM, the 4 mW scaled to
its clock, and draws about 201 mW on the workload at TT against the base's
177 mW (run 21).

9. Views
========

The hand-off views of a revision are built from its routed layout by
``make views`` into ``build/views/NAME/``, where NAME is the revision
(``stlf`` for the base, ``stlf_eco_a``, ``stlf_eco_b`` or ``stlf_eco_a_metal``
for an ECO). Every
file is named after the revision, and the cell in every view is ``stlf``.
The views are listed in the table below.

.. table:: Hand-off views

   ========  ===========================  ============================================
   View      Files                        Contents
   ========  ===========================  ============================================
   GDS       ``NAME.gds``                 Merged layout of the revision, with the
                                          standard cells
   LEF       ``NAME.lef``                 Abstract with the die outline, every port
                                          as a pin, and obstructions
   Liberty   ``NAME_slow.lib``,           Timing model of the block, one file for
             ``NAME_typical.lib``,        each corner
             ``NAME_fast.lib``
   Netlist   ``NAME.v``                   Routed gate-level Verilog with the scan
                                          chains stitched
   SPEF      ``NAME_slow.spef``,          Extracted parasitics, one file for each
             ``NAME_typical.spef``,       corner
             ``NAME_fast.spef``
   SDC       ``NAME_func.sdc``,           Constraints of the functional and scan
             ``NAME_shift.sdc``           shift modes
   ========  ===========================  ============================================

9.1 Building
------------

``make views`` builds the base revision from the final layout stage
(``build/place/final.odb`` and its netlist) and from the merged GDS in
``build/gds``. The views of an ECO revision are built with its layout by
``make revision REV=stlf_eco_a`` (or ``stlf_eco_b``, ``stlf_eco_a_metal``),
which names its
folders, for example::

   make views VIEW_NAME=stlf_eco_a VIEW_LAYOUT=build/stlf_eco_a/place \
              VIEW_GDS=build/stlf_eco_a/gds/stlf.gds

``make signoff`` builds the views of all five revisions. The speed grade's
views are built by ``make grade GRADE=stlf_1066`` into
``build/stlf_1066/views/stlf_1066/``, named ``stlf_1066`` and with the cell
``stlf``, from its own layout and its constraints at 0.9375 ns.

The GDS, the netlist and both SDC files are copies. The abstract is written
in one session of the layout tool. Each corner's model and parasitics are
written in a session of their own, in which only that corner's cell
libraries are loaded. With several corners in one session, the model takes
its clock-to-output from the slowest of them, which hides hold misses at the
top. Each session reads the routed database, extracts it with the kit's
rules, reads the result back and times the block in functional mode with
propagated clocks.

The model is timed from the functional SDC of the view without its
``set_driving_cell`` line. With the driver in place, the model would count
the driver's delay into every input arc, and the top would count its own
driver again. The corners are given in the table below.

.. table:: Corners of the models

   =========  ===================  ==============================================
   Corner     Conditions           Libraries
   =========  ===================  ==============================================
   slow       SS, 0.63 V, 100 C    SS cells, register files at TT
   typical    TT, 0.70 V, 25 C     TT cells, register files at TT
   fast       FF, 0.77 V, 0 C      FF cells, register files at TT
   =========  ===================  ==============================================

9.2 Check
---------

``make views`` ends with a check of the views against the revision's routed
DEF, and fails on any miss. It requires the following:

- Every file of the table above is present and not empty.
- The GDS has ``stlf`` as its only top cell, and it spans the die.
- The LEF macro has the size of the die, and each port of the layout is a
  pin with the same direction, ``VDD`` and ``VSS`` included.
- The netlist's ports are those of the layout.
- Each Liberty file has the corner's library name, nominal voltage and
  temperature from the table above, and a time unit of 1 ps. Its cell has
  every signal port of the layout with the same direction.
- At every output with a clock-to-output arc from ``clk`` in all three
  models, that arc is faster at FF than at TT, and faster at TT than at SS.
  The arc is compared at the smallest input slew and load of its table.
- Each SPEF belongs to ``stlf``, lists every signal port and holds the same
  nets as the others.
- Each SDC file equals the constraints of its mode.

The check is run once more on a copy of the views in which the FF model is
the SS one renamed, the LEF has lost a pin and the shift SDC is empty. That
run must report all three faults. For the base revision, the check gave the
clock-to-output arcs in the table below.

.. table:: Clock-to-output of the base revision, smallest slew and load

   =============================  ========  ========  ========
   Arc                            FF        TT        SS
   =============================  ========  ========  ========
   ``clk`` to ``rn_ready``        235.8 ps  309.1 ps  438.3 ps
   ``clk`` to ``ld0_ready``       232.1 ps  304.4 ps  432.6 ps
   ``clk`` to ``l1_drain_valid``  262.2 ps  343.1 ps  488.7 ps
   =============================  ========  ========  ========

9.3 Limits
----------

The kit's register files come as abstracts with no layout, so the GDS holds
the 18 SRAMs as references to ``fakeregfile_128x64`` and
``fakeregfile_64x64`` with no shapes of their own. The chip must supply
their layouts under those names. The register files also have a typical
view only, which stands in for them at every corner.

The Liberty file is a boundary model of the whole block in functional mode,
with ``scan_en`` held at 0. It holds the checks and arcs between the ports
and the first and last registers, the clock tree's delays and the pin loads,
and nothing of the paths inside. Scan shift is not in it, and is timed with
the netlist, the SPEF and ``NAME_shift.sdc``. Exceptions given with ``-to``
or ``-through`` are left out of the model. In the functional constraints
these are the bounds of the APB crossing, which lies inside the block.

The derates of the constraints enter the model's setup, hold and pulse-width
checks, but not its clock-to-output or clock-tree arcs, which came out the
same when the model was written with the derates removed. The top must
derate those arcs itself, and must not derate the checks again.

The kit's extraction rules hold a single process corner, and no minimum or
maximum RC set exists for ASAP7. Each corner's SPEF is extracted afresh with
those rules in that corner's session. The three files give every net the
same total capacitance, and differ only in how a few nets' resistors and
couplings are split (about one line in two thousand). They are not RC
corners, and the slow file holds no more wire delay than the fast one.

The abstract obstructs every layer that the block uses, M1 to M9 and the
threshold-voltage implants, over the whole die, so the top routes no wire
over the block. The signal pins lie on the die edge on M4 and M5, and the
supply pins are the M9 straps of the block's mesh. The abstract carries no
antenna values, so the top's antenna check does not see the gate area behind
the pins.

The SDC files are the constraints exactly as the sign-off reads them. They
source the sign-off helper that places the port budgets at the mean clock
arrival, and they propagate the clocks and refer the budgets to that
arrival only where the Tcl variable ``clock_tree_built`` is 1. A reader must
set it before reading them to time the routed block. They keep the ports'
driving cell, which the models were written without.
