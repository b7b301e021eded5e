.. ============================================================================
.. 20_grade_measure.rst : the released base layout timed at 0.9375 ns
.. ============================================================================

=====================================================
Run 20: the released base layout timed at 0.9375 ns
=====================================================

1. Run
======

Before anything of the speed grade ``stlf_1066`` was changed, the final
database of the base as run 19 released it (``build/place/final.odb`` with
its ``final.spef``, the layout whose final DEF is byte for byte that of
runs 17 to 19) was timed at the slow corner with the grade's constraints,
``constraints/stlf_1066_func.sdc``. They are the base's with the core clock
at 0.9375 ns: the same 32 ps setup and 8 ps hold uncertainty, 5% derates,
and the specification's port delays outside the block (rename 540 ps, load
pipes and store execute 380 ps, L1 420 ps, commit 560 ps, APB 4 ns on its
own clock), so the block's part of each core-clock port path is 129.2 ps
shorter than in the base. The report is ``flow/path_groups.tcl`` as of
commit ``931ae01``; ``make GRADE=stlf_1066 grade-paths PATHS_DIR=build/place``
runs it on the base's final layout.

The report puts every endpoint with negative setup slack into one group:
paths from or to a port by the port's interface, paths that start or end
at a register file by the macro's unit, and the other register paths by
the endpoint's unit. For the worst path of each group it gives the logic
depth (cells after the launching one), the share of the data path's delay
that is wire delay (driver pin to load pin; the wire's load on the driver
counts in the cell's delay), the Manhattan length over the path's pins,
and the capture clock's latency less the launch clock's, derated and with
the credit for their common branch (for a port path, against the mean
arrival that the budget counts from).

2. Failing endpoints by group
=============================

.. table:: Setup at SS of the base layout at 0.9375 ns (run 20)

   ==========================  =====  =======  =========  =====  =====  ======  ======
   Group                       Ends   WNS ps   TNS ps     Depth  Wire   Length  Skew
                                                                        um      ps
   ==========================  =====  =======  =========  =====  =====  ======  ======
   Macro read, last writer     87     -83.1    -4,075.1   20     0.7%   108.4   -32.9
   Input, commit               68     -81.2    -2,093.2   6      3.3%   68.5    -52.9
   Register, verifier          94     -77.0    -3,302.0   23     0.4%   39.2    -30.3
   Macro read, load record     77     -64.2    -1,579.8   14     3.1%   252.8   -18.0
   Input, L1                   4      -62.4    -138.3     12     1.7%   56.9    -40.9
   Register, APB               13     -58.2    -209.3     21     0.9%   79.3    -30.7
   Register, sequence alloc.   1      -10.1    -10.1      13     0.6%   51.5    -19.7
   Register, store queue       2      -9.1     -14.2      11     4.8%   84.9    -25.6
   All                         346    -83.1    -11,422.0
   ==========================  =====  =======  =========  =====  =====  ======  ======

No path to an output port, into a register file, in the rename, load pipe
or store execute interfaces, or in the APB clock fails.

Where the worst path of each group lies on the die (x, y in um from the
southwest corner of the 191.16 x 127.44 um die):

- Last writer read: from copy A of the last-writer table in the west
  macro columns (25.6, 67.6) into the verifier's training registers
  (``u_verifier.train_distance[5]``) at (76.0, 66.3), the middle of the
  west half. 20 levels of compare, hash and adder logic; the macro's clock
  arrives 44 ps later than the capture flop's.
- Commit input: from the ``cm_`` pins on the west edge (0.0, 20.8) into
  the verifier's C0 registers (``u_verifier.c0[46]``) at (62.5, 16.3),
  62 um east of the pin, through 6 levels (the address hash of a commit
  load).
- Verifier registers: C2 to C3 (``u_verifier.c3[74]``), from (56.4, 20.1)
  to (57.9, 43.3) in the southwest quarter, 23 levels.
- Load record read: from bank 0 of the load record, the first macro of the
  north row at the northwest corner (11.6, 123.5), to the store queue's
  address check (``u_store_queue.g_check[1].selected_address[16]``) at
  (118.8, 32.5) in the southeast quarter: 253 um, the die's width and
  height at once, with 14 levels.
- L1 input: from the ``l1_`` pins on the south edge (93.3, 0.0) into the
  verifier's discard flags at (90.9, 48.7), 12 levels.
- APB registers: the event counter ``u_apb.counter[9][31]``, a 32-bit
  increment, from (79.3, 76.0) to (11.0, 74.9) near the west edge, 21
  levels.
- Sequence allocation and store queue: single paths of 11 to 13 levels
  in the north middle and on the east edge, under 11 ps short.

3. Reading
==========

- Every group but one is gate delay: wire delay is under 5% of each worst
  path, and the depth is 12 to 23 levels. The base was synthesized for
  1.066667 ns and its repair stopped at a 10 ps margin there, so its gates
  were sized and its Vt chosen for that clock (SLVT 3.2% of 28%).
- The load record read is the one long wire: the load record stands at the
  northwest corner of the north row, and its check logic in the store
  queue stands beside the east pins, 253 um away.
- Clock skew costs 18 to 53 ps on the worst paths: the 5% derates on a
  tree of about 270 ps, and on the last writer read a macro clock that
  arrives 44 ps after the capture flop's. The commit and L1 inputs count
  from the mean arrival and end at registers clocked earlier than the mean.
- 346 endpoints fail, by 83 ps at most: under 9% of the period.

4. Plan
=======

The grade keeps the base's RTL, outline, ports, signal pins and supply pins,
and its levers are taken in this order, each judged at placement and global
route against the table above:

1. Synthesis for the grade's clock, with the base's flow: the grade's own
   synthesis at 0.9375 ns lets synthesis size and choose Vt for the deeper
   paths, and the repair of the placement and clock tree stages works to
   the grade's clock with the base's margins. This addresses the gate-delay
   groups (verifier, last writer read, APB counter, commit and L1 inputs).
2. If the load record read still fails: the load record pair moves from
   the northwest corner of the north row towards its checks (the north
   row's order is a floorplan setting), which shortens the 253 um path.
3. If the last writer read or the port inputs still fail: useful skew
   within the 80 ps skew, 350 ps insertion and 40 ps port-register targets
   (earlier macro clocks on the last writer, later capture clocks on the
   verifier's port registers), and a larger SLVT share in repair.
4. RTL for the grade only where a path that these cannot close is read.
