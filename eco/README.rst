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

   ====================  ==================================  ==================================
   Revision              Change                              Sign-off configuration
   ====================  ==================================  ==================================
   ``stlf_eco_a``        Replay code for a narrower store    ``signoff/stlf_eco_a.toml``
   ``stlf_eco_b``        Programmable forwarding threshold   ``signoff/stlf_eco_b.toml``
   ``stlf_eco_a_metal``  ECO (a) again, in metal alone on    ``signoff/stlf_eco_a_metal.toml``
                         the base's spare gates
   ====================  ==================================  ==================================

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

4. Metal-only revision
======================

``stlf_eco_a_metal`` makes the change of ``stlf_eco_a`` again for a chip
whose base layers are already made. It has no patch of its own: it takes
the patched source and the synthesis of ``stlf_eco_a`` (the same RTL,
reference model, testbench and documents), and in place of the patch
script's cones an edit file, ``eco/stlf_eco_a_metal.edits``, written by
hand from the base layout's netlist. Each line of the file moves one pin
from one net to another and gives its reason; a line names the pin's net
in the base, and the stage stops if the base differs.

The edit forms the replay code once after the F3 status registers of each
load pipe, with spare gates of the pipe's group. A spare AO22 in front of
the status bit 0 inverter makes that inverter drive the new bit 0, which
also reaches the data gate, and a spare inverter and OAI21 drive the new
bit 1. The ``NARROW_FORWARDS`` event keeps the old condition: in pipe 0
its gate's inputs move, and in pipe 1, whose data gate net keeps its pins,
a spare NAND3 drives the event in place of the old gate,
whose output then loads only a spare inverter. No cell is added, removed,
moved or resized, and fill stays.

The edit file written for the base layout of release 1.3 stands in
``eco/release_1_3/``. It matches the netlist of that base, built at commit
``98068a4``, and no target uses it.

``make revision REV=stlf_eco_a_metal`` runs the same targets as the other
revisions, with ``eco-change`` done by ``flow/eco_metal.tcl`` in three
sessions:

.. table:: Steps of the metal-only ECO stage

   =========  ==================================================================
   Step       Work
   =========  ==================================================================
   ``edit``   Moves the pins of the edit file on the base's final database,
              clears the wiring of each net whose connections changed (which
              must lie on M1 to M4), prints those nets and writes
              ``edited.def`` and ``changed.nets``
   ``route``  A scratch session from ``edited.def``: every other net becomes a
              special net, its wires and vias copied shape by shape, so that
              the router holds them; the changed nets are routed on M1 to M4
              (``ECO_METAL_LAYERS`` in ``flow/eco.mk``) and must end with no
              marker and no pin jumper (``flow/pin_jumpers.tcl``), since no
              cell may be mirrored
   splice     ``flow/def_splice.py`` writes ``eco.def``: ``edited.def`` with
              the changed nets' entries of the routed DEF, after checking that
              their connections agree, so every other line is the base's
   ``load``   Reads ``eco.def`` and writes ``eco.odb`` for the final stage
   =========  ==================================================================

The sign-off configuration holds placement, base layers and every layer
from V4 up, and sets goals of no cell added, removed, resized or moved, and
no more nets rerouted than the stage's changed nets.
``tests/cases/bad_eco_metal.sh`` (``make check-eco-metal``) shows the edit
step, the splice and the DRC window listing failing on broken inputs.
