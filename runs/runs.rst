.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

==========
Runs table
==========

Every run that decided something is listed in the table below, with its
record. ``signoff.csv`` holds the main figures of all five revisions
from run 28, written by ``signoff run --record`` on the layouts of release
1.4. The release runs 17, 19, 23, 26, 27 and 28 compared their figures
with it. Slacks are in ps at the corner named,
with TNS 0 unless given. ``layout.png`` is drawn by ``flow/picture.tcl``
from the base's final DEF of release 1.4 (run 28), and reduced to 640
pixels with ImageMagick.

.. table:: Runs

   ===  ==========================  ==========  =============  ==========  ==========  ========  =====  ===========
   Run  Record                      Commit      Stage reached  WNS (SS)    Hold (FF)   Overflow  DRC    Area (um2)
   ===  ==========================  ==========  =============  ==========  ==========  ========  =====  ===========
   01   01_first_synthesis.rst      edcf22e     synthesis      n/a         n/a         n/a       n/a    8,598
   02   02_first_placement.rst      c3f52b8     placement      +46.4       n/a         n/a       n/a    3,829
   03   03_first_route.rst          edcf22e     GDS            +41.3       +8.3        0         1      5,068
   04   04_whole_signoff.rst        f461092     sign-off       +63.9       +3.7        0         0      5,068
   05   05_signoff_after_grid.rst   b71bedc     sign-off       +67.9       +2.0        0         0      5,046
   06   06_first_proof.rst          fe8b98a     GDS            +41.2       +8.5        0         0      n/a
   07   07_route_loop.rst           57675ec     routing        n/a         n/a         0         92     n/a
   08   08_signoff_proof.rst        d5c45e6     sign-off       +45.6       +2.6        0         0      7,124
   09   09_closure_layouts.rst      6c22b3e     GDS            +45.5       +6.9        0         0      n/a
   10   10_chain_through_clo...     54ee5b4     sign-off       n/a         n/a         0         n/a    n/a
   11   11_jumper_at_a_joint.rst    956896c     DRC seeds      n/a         n/a         0         1      n/a
   12   12_closure_signoff.rst      259c501     sign-off       +50.7       +1.7        0         0      7,377
   13   13_drc_windows.rst          259c501     DRC seeds      n/a         n/a         n/a       0      n/a
   14   14_mutant_draws.rst         956896c     mutants        n/a         n/a         n/a       n/a    n/a
   15   15_eco_revisions.rst        9b799df     sign-off       +52.6       +1.7        0         0      7,378
   16   16_eco_drc_windows.rst      9b799df     DRC seeds      n/a         n/a         n/a       0      n/a
   17   17_release.rst              e450126     sign-off       +50.7       +1.7        0         0      7,377
   18   18_eco_a_metal.rst          3193749     sign-off       +50.7       +1.7        0         0      7,377
   19   19_release_1_1.rst          a2ee0b7     sign-off       +50.7       +1.7        0         0      7,377
   20   20_grade_measure.rst        931ae01     timing         -83.1       n/a         n/a       n/a    7,377
   21   21_grade_attempt1.rst       6e7e05a     sign-off       +5.0        +5.1        0         0      7,361
   22   22_grade_drc_windows.rst    6e489f7     DRC seeds      n/a         n/a         n/a       1      n/a
   23   23_release_1_2.rst          6e489f7     sign-off       +5.0        +5.1        0         0      7,361
   24   24_apb_reset_check.rst      3b07182     bench          n/a         n/a         n/a       n/a    n/a
   25   25_patch_pair_mend.rst      4620b75     sign-off       +51.7       +1.65       0         0      7,377
   26   26_release_1_3.rst          1f10e02     sign-off       +51.7       +1.65       0         0      7,377
   27   27_core_reset_entry.rst     366dc68     sign-off       +47.3       +6.05       0         0      7,295
   28   28_release_1_4.rst          eae4859     sign-off       +45.1       +8.50       0         0      7,355
   ===  ==========================  ==========  =============  ==========  ==========  ========  =====  ===========

Area is that of the standard cells, except in run 01, where it includes the
18 register files (4,869 um2). The WNS of runs 02, 03 and 06 is the flow's
own figure, and those of runs 04, 05 and 08 are sign-off's. The DRC count of
runs 03, 06 and 07 is the router's; those of runs 04, 05 and 08 are the kit
deck's. Run 07 was stopped in detailed routing. Run 09 lists the second of
three trial layouts; its record gives all three. Run 10 is
``10_chain_through_clock_inverter.rst``; it stopped in the floorplan and scan
check and was continued only through part of the sign-off command. The WNS
of run 12 is sign-off's, the DRC count of runs 11 and 13 the kit deck's over
the windows of their seeds. Run 15 gives the ECO (a) revision's figures;
ECO (b) gave +52.2 and +1.6 ps with 7,382 um2, and the first sign-off of
ECO (a), at the start of that record, failed DRC with one marker. Run 16
is the kit deck over the windows of both ECOs' new cells. Run 17 is the
release run of all three revisions and gives the base's figures; its
record gives those of each revision. Run 18 is the metal-only form of
ECO (a), with its DRC draws over the changed wires. Run 19 is the release
run of all four revisions; its record gives the figures of each. The
release runs 17 and 19 rebuilt the final DEF of every revision byte for
byte. Run 20 timed the base's final layout of run 19 at the speed grade's
clock of 0.9375 ns, with TNS -11,422 ps over 346 endpoints. Run 21 is the
speed grade ``stlf_1066``, whose sign-off stands open on the locked
testbench's APB reset check; its record gives its three layouts.
``layout_stlf_1066.png`` is the grade's final layout of release 1.4
(run 28), drawn and reduced in the same way. Run
22 is the kit deck's draws over the grade; its DRC count is the one marker
of seed 6 on the third layout, and its final layout had none. Run 23 is
the release run of the four revisions and the grade, and gives the grade's
figures (SIGNOFF OPEN); the four released revisions gave those of run 19. Run 24 is the corrected APB reset check of the testbench, with its bad
input. Run 25 is the patch-pair mend: the base's ECO stage with it, the
three ECO revisions on the new base, the probe of the kit's deck and the
DRC draws over the changed windows; it wrote the rows of the base and the
three ECO revisions in ``signoff.csv`` with ``--record``. Run 26 is the
release run of all five revisions with the release bars; its WNS and hold
are the base's. Run 27 is the core reset's entry edge: the testbench before and
after the RTL change, and first new layouts of all five revisions, each
signed off with the release bars; the grade failed on one port buffer, and
the signal pins had moved from release 1.3's. Run 28 holds the pins and
the port buffers and is the release run of release 1.4. The WNS and hold
of runs 27 and 28 are the base's, and their commit is that of their last
sign-off.
