.. ============================================================================
.. 01_first_synthesis.rst : first synthesis and the store queue size
.. ============================================================================

================================================
Run 01: first synthesis and the store queue size
================================================

1. Run
======

The whole RTL at commit ``edcf22e`` was synthesized at the slow corner (SS,
0.63 V, 100 C) for the mission clock of 1.066667 ns, with ``make synth``
(4 threads), once at each end of the accepted range of ``SQ_ENTRIES``.
Cells are counted by the instance name of their unit in the flat netlist,
the 18 macros included.

2. Result
=========

The counts by unit are given in the table below.

.. table:: Cells by unit

   =====================  ==============  ==============  ===============
   Unit                   SQ_ENTRIES 64   SQ_ENTRIES 48   Plan (estimate)
   =====================  ==============  ==============  ===============
   stlf_verifier          11,115          11,069          9,000
   stlf_store_queue       2,759           2,275           9,000
   stlf_fwd_pipe (two)    1,165           1,160           7,000
   stlf_apb               1,697           1,686           5,000
   stlf_seq_alloc         1,672           1,705           6,000
   stlf_drain             1,239           1,243           2,500
   stlf_predictor         1,202           1,209           7,000
   stlf_load_record       348             324             2,000
   stlf_last_writer       92              94              2,500
   top and synchronizers  962             959             500
   Total                  22,251          21,724          50,500
   =====================  ==============  ==============  ===============

Synthesis reported 7,932 registers, 8,598 um2 with the macros and an SLVT
share of 1.7% at 64 entries.

3. Decision
===========

``SQ_ENTRIES`` is set to 64, the value that comes nearest the planned
50,000 cells. Sixteen more entries add only 527 cells, because the entry
state is a few flops wide and the data lives in the macros. The plan's
estimates were high for every unit but the verifier, whose verify window
holds the value and address of every load until its verdict. No logic was
added to reach the planned size, so the outline is derived from this
netlist (see the specification, section 6.1).

4. Not checked
==============

Timing figures of synthesis rest on wires estimated by fan-out and on the
typical-only Liberty of the register files, so they are estimates. The
placed timing is in run 02.
