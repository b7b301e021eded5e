.. ============================================================================
.. README.rst : the ECO revisions and their patches
.. ============================================================================

=============
ECO revisions
=============

1. Revisions
============

Two functional ECOs are built on the routed base layout, each as a revision
of its own. Each starts from the base database of the same checkout and
never from the other, so that either can ship on its own approval. The
revisions are listed in the table below.

.. table:: ECO revisions

   ==============  ==================================  ============================
   Revision        Change                              Sign-off configuration
   ==============  ==================================  ============================
   ``stlf_eco_a``  Replay code for a narrower store    ``signoff/stlf_eco_a.toml``
   ``stlf_eco_b``  Programmable forwarding threshold   ``signoff/stlf_eco_b.toml``
   ==============  ==================================  ============================

2. Patches
==========

The frozen RTL, testbench and documents of the base stay as they are, so
that ``make`` still rebuilds the base database. Each revision keeps its
change to them as one patch, ``eco/REVISION.patch``, which covers the RTL,
the reference model, the testbench, the specification and the interface.
``make eco-source REV=REVISION`` applies it to a copy of the frozen files in
``build/REVISION/src``, and the revision's design file in ``designs/`` names
that copy.

A patch is written by ``diff_patch.sh`` from a checkout of the base and a
copy edited by hand:

.. code-block:: sh

   eco/diff_patch.sh BASE_CHECKOUT EDITED_COPY > eco/stlf_eco_a.patch

3. Layout
=========

``make revision REV=REVISION`` builds the revision in ``build/REVISION``
and runs the project's own scripts on it. The steps are given in the table
below.

.. table:: Steps of a revision

   =================  ==============================================================
   Target             Step
   =================  ==============================================================
   ``eco-source``     Patched copy of the frozen files
   ``eco-synth``      Synthesis of the changed RTL alone
   ``eco-patch``      Registers whose next state changed, found by comparing the
                      changed netlist with the base layout's netlist by function,
                      and the edits that add their new cones, new flops and chain
                      links to the routed database (``flow/eco_patch.py``)
   ``eco-change``     Edits on the routed base database with every other cell
                      locked, hold repair of missed ends only, placement of the new
                      cells, incremental routing of the changed nets, and fill
                      (``flow/eco_change.tcl``)
   ``eco-final``      Checks, final database, netlist and parasitics, as in the
                      base (``flow/final.tcl``)
   ``eco-gds``        GDS and layout picture
   =================  ==============================================================

A new flop joins the clock leaf net of a register of the same clock and
gating within 25 um, the one whose arrival at SS in the base's clock report
lies nearest the mean of that clock's registers. It joins the scan chain
between the pair of neighbouring flops of the same clock nearest to it.
The base's macros, clock tree, pins and outline stay as they are. The
stage locks every unchanged cell while the new ones are legalized, routes
only the nets whose pins or cells changed, and mends any router marker or
pin jumper on those nets and the nets around it.
