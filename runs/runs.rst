.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

==========
Runs table
==========

Every run that decided something is listed in the table below, with its
record. ``signoff.csv`` holds the main figures of run 05, written by
``make signoff SIGNOFF_ARGS=--record``. Slacks are in ps at the corner
named, with TNS 0 unless given.
``layout.png`` is drawn by ``flow/picture.tcl`` from the final DEF of run 05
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
   ===  ==========================  ==========  =============  ==========  ==========  ========  =====  ===========

Area is that of the standard cells, except in run 01, where it includes the
18 register files (4,869 um2). The WNS of runs 02 and 03 is the flow's own
figure, and those of runs 04 and 05 are sign-off's. The DRC count of run 03
is the router's; those of runs 04 and 05 are the kit deck's.
