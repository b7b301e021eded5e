.. ============================================================================
.. 14_mutant_draws.rst : three mutant draws as a probe of the testbench
.. ============================================================================

======================================================
Run 14: three mutant draws as a probe of the testbench
======================================================

1. Runs
=======

The sign-off command's mutant check draws 30 mutants over all modules and
20 in control logic. Besides the default draw, two other draws were made
with ``signoff run signoff/stlf.toml --only mutants --seed 11`` and
``--seed 12``, each with its own ``--out``. Every survivor was run in the
simulator, as its mutated netlist or as the same change by hand in a copy
of the RTL, to see what it changes, and each one that a legal input
reaches got a test (Aarau-STLF Design Review, section 7).

2. Kill rates
=============

The kill rates are given in the table below. "Before" is the testbench of
run 08 on the RTL with the training rule of finding R30. "Tests added" is
the same RTL with the new parts ``reset_rename``, ``apb_abandon``,
``window_room``, ``queue_lw``, ``train_rules`` and ``reset_tables``. "Closure
RTL" is the final RTL of the base, with the store size in the entry and the
crossing change, at commit ``956896c`` for the two seeds and in run 12 for
the default draw. The bars are 85% of 30 and 70% of 20.

.. table:: Mutants caught

   =============  ================  ================  ================
   Draw           Before            Tests added       Closure RTL
   =============  ================  ================  ================
   default        29/30, 16/20      29/30, 20/20      29/30, 20/20
   ``--seed 11``  27/30, 18/20      28/30, 19/20      28/30, 19/20
   ``--seed 12``  23/30 (fails the  28/30, 19/20      28/30, 19/20
                  bar), 18/20
   =============  ================  ================  ================

The draws differ with the RTL, so a column of one draw does not hold the
same mutants on two RTLs. In the closure RTL the survivors of seed 11 are
the APB event register without reset, the clock gate of one store queue
entry inverted, and the decided word of bank 1 written for groups without
a slot 1 load. Those of seed 12 are bit 0 of the tail's wrap compare, the
read enable of one last-writer copy stuck at 1, and the data read enable
of load pipe 1 stuck at 1. None is reached by a legal input, and three are
equivalent to the design. The reasons are in the design review.

3. Not checked
==============

The mutant check runs each mutant on the twelve runs only, not on the
crossing bench. A wait without a limit in run ``full`` made one control
mutant hang until the watchdog stopped it; a hang counts as caught.
