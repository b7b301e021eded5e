.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

==========
Runs table
==========

Every run that decided something is listed in the table below, with its
record. ``signoff.csv`` holds the main figures of run 08, written by
``make signoff SIGNOFF_ARGS=--record``. Slacks are in ps at the corner
named, with TNS 0 unless given.
``layout.png`` is drawn by ``flow/picture.tcl`` from the final DEF of run 08
and reduced to 640 pixels with ImageMagick.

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
   ===  ==========================  ==========  =============  ==========  ==========  ========  =====  ===========

Area is that of the standard cells, except in run 01, where it includes the
18 register files (4,869 um2). The WNS of runs 02, 03 and 06 is the flow's
own figure, and those of runs 04, 05 and 08 are sign-off's. The DRC count of
runs 03, 06 and 07 is the router's; those of runs 04, 05 and 08 are the kit
deck's. Run 07 was stopped in detailed routing.
