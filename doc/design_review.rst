.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

==========================
Aarau-STLF Design Review
==========================

1. Findings
===========

Before any design work the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
Every finding was settled before the RTL, either by a change that is now
part of Aarau-STLF Specification or by a written reason for keeping the
plan. Section numbers in the table refer to that specification.

The findings are listed in the table below with the test or run that
covers each.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Store P to address A and load L from address B share a last-writer
       hash. L learns to bypass from P, and at commit the bucket's last
       writer equals the predicted SSN, so the value of A commits for B
       without a flush.
     - Serious
     - Every bypassed load is re-executed at the L1, unless the full
       doubleword address of its predicted store proves the forwarding
       (R20). The table only filters delayed and unpredicted loads, where
       an alias can only add a re-execution (section 3.3).
     - Testbench run ``hazards`` (a load from B trained on a store to A stays
       delayed; trained on a store to B and then met by a store to A at the
       same distance, it bypasses and must flush; in part ``proven_bypass``
       the same with the proof, re-executed). Message model of ``make
       model``.
   * - R2
     - A commit group holds a store S and a later unpredicted load L to one
       address. L is suspect and waits in C3 for every older store to
       drain, while S waits in C3 behind it. Commit hangs, and a group of
       load, store, load hangs the same way.
     - Serious
     - Verify window with two ordering rules, neither of which waits for a
       younger slot (section 2.6).
     - Testbench run ``hazards`` (each order of a store and suspect loads in
       one group). Deadlock check of the commit pipeline model.
   * - R3
     - One suspect load held C3 for about 7 cycles, giving 2 / (1 + 14p)
       loads a cycle. 1.98 loads a cycle needs a suspect share p under
       0.07%, while hash aliasing alone gives about 1.5%.
     - Serious
     - Re-executions are pipelined on the L1 port, one a cycle, in a window
       of 16 groups that does not stall younger verification (sections 2.6
       and 10.4).
     - Testbench run ``workload``, figures ``bench_verify_rate``,
       ``bench_store_rate`` and the share of loads re-executed.
   * - R4
     - A group of four loads needs four lookups and two writes to one load
       record bank, while each table copy and each bank has one port.
     - Moderate
     - Rename takes at most two loads a cycle and splits a larger group
       over two cycles (section 2.3).
     - Testbench run ``predictor`` (24 groups of three and four loads).
   * - R5
     - A delayed load reads the L1 as soon as the drain pointer passes its
       store, but only re-executions were ordered behind drains. An L1 that
       writes late returns the old value, and the check passes.
     - Moderate
     - The ordering rule covers every L1 read after a drain handshake, and
       the drain pointer moves only after the handshake (section 2.7).
     - Testbench run ``predictor`` (delayed loads with drains held back), and
       the check in every run that the drain pointer never passes a store
       before its handshake, with an L1 that shows a write only at its
       handshake. Commit pipeline model.
   * - R6
     - Confidence rose only on a correct bypass. After one wrong bypass an
       entry stays at 0 and its loads are delayed for good. With ECO (b) at
       2 or 3, no new entry ever bypasses.
     - Serious
     - Confidence starts at 0, rises on every confirmed predicted load,
       bypassed or delayed, and clears on a flush (section 3.6).
     - Testbench run ``predictor`` (new entry delays, bypasses, flushes once,
       then delays and bypasses again, with the counters read over APB).
   * - R7
     - The verifier flushes at load L in the cycle in which the core sends a
       recovery for a younger branch. The recovery restores tails four
       entries past the flush, and every later drain is four entries off.
     - Serious
     - Each flush toggles an epoch carried by rename transfers, a transfer
       with an old epoch is dropped, and the checkpoint includes the SSN
       tail (sections 2.3 and 3.5).
     - Testbench run ``flush_recovery`` (recovery from 6 cycles before to 4
       cycles after a flush verdict). Both models.
   * - R8
     - The twelve table macros have no reset and scan fills them at random.
       The first lookups read unwritten rows, so rename flags and
       re-execution requests are unknown, and random SSNs cause
       re-executions until the next wrap.
     - Serious
     - The predictor and last-writer macros are cleared in 128 cycles after
       every core reset, with rename and commit not ready, and SSN 0 means
       no store (section 4.3).
     - Testbench run ``reset_core`` (first rename after the sweep is not
       predicted), and the four-state check of every run that no control
       output is unknown after reset, ``make xcheck`` (the table sweep
       included) and the sign-off gate-level runs from three random starts
       and from all ones (24 of 24 passed, run 04).
   * - R9
     - A core reset of 10 ns arrives during an APB write. The core end of
       the crossing leaves reset before the APB end has seen it and performs
       the stale write, while the APB side returns an error.
     - Serious
     - The two ends of the crossing reset by handshake, and neither leaves
       reset before the other is clear (section 4.1).
     - Testbench run ``reset_apb`` (core reset pulse of 4.3 ns at four points
       of an APB write, and an APB reset in mid-transfer).
   * - R10
     - ECO (b) was built on the database of ECO (a), which tied it to the
       separate approval of ECO (a).
     - Moderate
     - Each ECO is a script on the frozen base database (sections 1 and
       11).
     - Runs 15, 17, 18 and 19: ``make signoff`` builds each ECO revision,
       the metal-only form of ECO (a) too, from the base database of the
       same checkout, and signs it off on its own.
   * - R11
     - The locked ceiling of 100,000 cells lets synthesis reach 150,000
       cells, far beyond the 50,000 planned.
     - Serious
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The planned size stays 50,000,
       ``SQ_ENTRIES`` is set at the first synthesis to come nearest it, and
       the outline is fixed at 46% from the frozen netlist (section 10.6).
     - ``make synth``, whose first synthesis gave 22,251 cells at
       ``SQ_ENTRIES`` of 64 and 21,724 at 48 (run 01).
   * - R12
     - The two clock pins of a macro (50 fF, estimate) on a leaf buffer
       raise its slew to about 144 ps at the typical corner against a limit
       of 60 ps, and delay the other flops on that leaf by about 65 ps at SS.
     - Serious
     - Each macro has its own clock buffer one level above the leaves, and
       the macros count as sinks in balancing (section 7).
     - Clock tree stage (each macro clock pin on a leaf buffer of its own),
       ``scripts/clock_report.tcl`` over every sink (skew 24.9 ps and
       insertion 244 ps at SS, run 03), sign-off clock pin slew 29.3 ps at
       TT (run 04).
   * - R13
     - Sign-off holds port registers to 53 ps of the mean arrival. A tree
       inside the 80 ps skew target can still leave north and east port
       registers 66 ps late.
     - Moderate
     - Port registers lie within 40 ps of the mean at SS and FF (section 7).
     - Sign-off ``clocks``: port registers 13.1 ps from the mean at SS and
       10.7 ps at FF (run 04).
   * - R14
     - The limits set no bar on clock skew or insertion delay, so a tree
       that misses 80 ps or 350 ps can pass.
     - Moderate
     - None. The sign-off clock figures count only the level's own
       registers, not the macro clock pins. A script of the project
       measures skew and insertion over every sink, and a miss stands on
       the pending list (section 7).
     - ``scripts/clock_report.tcl`` at SS, TT and FF, and ``make
       check-clock``, where a macro clock pin behind six extra buffers fails
       it (skew 217 ps, insertion 445 ps).
   * - R15
     - The clock was planned on M5 and above, while the top signal layer is
       M7 and the power mesh lies on M8 and M9.
     - Moderate
     - The clock trunk runs on M5 to M7 with double width and double
       spacing (section 7).
     - ``make check-floorplan`` (signal layers M1 to M7, clock layers M5 to
       M7) and the sign-off ``routing`` check, nothing above M7 (run 04).
   * - R16
     - The commit input budget was given as 475 ps, which leaves out setup
       and OCV. With them it is 447 ps.
     - Minor
     - Corrected (section 10.2).
     - Sign-off ``slack``: setup +63.9 ps at SS, worst on a commit input
       (run 04).

2. Findings after the review
============================

The model checking, the testbench and the mutant runs found the faults
below after the plan was fixed. They are listed in the same form.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R17
     - With a load port forwarding in every group and a store in every
       group, each bypassed load is re-executed on the one L1 port, a store
       drains only after the verdicts of older loads, and a re-execution
       waits for the drains of older stores. Drain, re-execution and
       verdict form one serial chain, the verify window fills and rename
       stalls: 0.067 loads predicted, 0.133 loads verified and 0.067
       stores drained a cycle, with half the loads re-executed.
     - Serious
     - Fixed by R20: a bypassed load whose forwarding is proven passes at
       C3 without re-execution, which breaks the chain (sections 3.3 and
       10.7).
     - Testbench run ``workload`` (figures ``bench_predict_rate``,
       ``bench_verify_rate``, ``bench_store_rate``; with bypassing off the
       same traffic gives 2.0, 2.0 and 1.0 as the ``delayed_`` figures).
   * - R18
     - The plan sends a re-execution once every older store "has been
       sent". A store offered to the L1 but not yet accepted is not in it,
       so the re-execution reads the old value and a stale load passes.
     - Serious
     - A re-execution waits for the drain handshake of every older store
       (section 2.6).
     - Commit pipeline model (a copy with the plan's rule fails), testbench
       check in every run that each re-execution follows the older drains.
   * - R19
     - A store committed at the edge of its own execute has its address
       hash read from the entry before the entry takes it. The in-flight
       compares miss it and its last-writer write goes to another entry,
       so a stale unpredicted or delayed load passes.
     - Serious
     - The hash is passed on from S1 when the entry being read is the one
       that S1 writes (section 13.1).
     - Testbench runs ``reset_core``, ``random`` and ``full``, which failed
       before the fix.

3. Second review of the plan
============================

A second review of the plan, on the requirements and the plan alone,
reported the four cases below. Each held for the plan as written. For each,
a directed testbench run was added and run on the design as it stood, and
the result is given with the fix.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R20
     - Steady groups of two correctly bypassed loads and one store. Every
       bypassed load is re-executed, the second verdict of a group comes
       about 6 cycles after its first re-execution, the store drains only
       then, and the next group's loads wait for that drain. About 0.29
       loads and 0.14 stores a cycle result, against 1.98 and 0.99 (the
       same cause as R17).
     - Serious
     - Failed on the design (R17). Fixed: the store queue keeps the
       doubleword address and byte mask of each store from its commit until
       the store one lap younger commits, and a bypassed load passes at C3
       when the core committed forwarded data, the predicted store is the
       last writer, and its doubleword address and bytes cover the load
       (section 3.3). The commit port gains ``cm_forwarded``.
     - Testbench runs ``hazards`` (part ``proven_bypass``) and ``workload``
       (figures
       ``bench_predict_rate``, ``bench_verify_rate``,
       ``bench_store_rate``). Both models.
   * - R21
     - A flush is decided at edge t, and the core, which first sees it in
       the next cycle, is already presenting a younger group with a store
       while ``cm_ready`` is high. If nothing marked the group as squashed,
       its store would drain from its old queue entry.
     - Serious
     - Already handled. Every commit group carries ``cm_epoch``, a group
       with an old epoch is taken and dropped, and a flush empties C0 to
       C3 (Aarau-STLF Interface, section 6.2).
     - Testbench run ``flush_recovery``, part ``flush_epoch``, which passed
       on the design.
   * - R22
     - Loads A and B of one group are re-executed, A hits and B misses, and
       A flushes while B's read is outstanding. A later load C is
       re-executed before B's data returns, and B's data is compared as C's.
     - Serious
     - Already handled. The L1 answers in request order, and at a flush the
       verifier counts the reads still outstanding and discards that many
       responses (section 3.5). The interface now states the rule.
     - Testbench run ``flush_recovery``, part ``reexec_discard``, which
       passed on the design.
   * - R23
     - A branch checkpoint holds SSN 65,533, and the SSN wraps while the
       branch is unresolved. Its recovery restores 65,533 while commit
       counts from 1, so a stale unpredicted load of a store renamed after
       the recovery passes.
     - Serious
     - Already handled. A recovered SSN tail larger than the current one
       comes only from a checkpoint before a wrap, and SSN tail 1 is used
       instead. The wrap waits for an empty queue, so this is exact
       (section 13.1). The interface now states the rule.
     - Testbench run ``ssn_wrap``, part ``wrap_recovery``, which passed on
       the design.

4. Review of the proven forwarding
==================================

The change of R20 alters the architecture, so it was reviewed in the same
way by a reviewer with no part in it, on the requirements, the plan, this
specification and the RTL. No case was found in which a wrong value
commits. The faults found are listed in the table below.

.. list-table:: Review of the change
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R24
     - The change adds about 2,400 flops and two 54-bit selects of 64
       entries. In the outline fixed at the first RTL freeze (168.48 x
       112.32 um) the starting utilization becomes about 52.5%. The table
       of committed stores that replaced them adds more still.
     - Moderate
     - The RTL is frozen again after the change, and the outline is derived
       from the new netlist at 46% and 1.5 to 1 (section 6.1).
     - ``make check-floorplan`` (starting utilization within one point of
       46%).
   * - R25
     - A bypassed load whose predicted store drains between its rename and
       its load pipe lookup gets status 2 and takes L1 data. Without a proof
       it is re-executed, and in a steady loop at that distance every
       instance is, which brings back the chain of R17.
     - Moderate
     - The commit port gains ``cm_refetched``. A bypassed load that the
       core read from the L1 only after status 2 follows the rule of a
       delayed load (section 3.3).
     - Testbench run ``hazards``, part ``proven_bypass``.
   * - R26
     - With both loads of every group passing at C3, two confirm trainings
       arrive each cycle and one is written, so the training of load slot 1
       is dropped every cycle and ``TRAININGS_DROPPED`` hides real losses.
     - Minor
     - A confirm at confidence 3 changes nothing and is no longer sent
       (section 3.6).
     - Testbench run ``workload`` (``TRAININGS_DROPPED`` in its counter
       line).
   * - R27
     - A store one lap younger executing into the predicted store's entry
       meets the commit of a bypassed load, and the outcome was not stated.
     - Minor
     - Stated in Aarau-STLF Interface, section 9. With the table of
       committed stores (R29) that store no longer affects the verdict.
     - Testbench run ``hazards``, part ``proven_bypass``.
   * - R29
     - The first form of the proof kept the address flops in the queue
       entry, written at each execute. In the sustained workload the queue
       stays full, the store one lap younger executes before the load that
       forwarded from the older one commits, and the proof fails, so half
       the loads are re-executed and the chain of R17 returns (0.067 loads
       predicted a cycle). Found by the testbench.
     - Serious
     - The address and byte mask are kept from each store's commit in a
       table of committed stores, written again only at the commit of the
       store one lap younger, which is younger than every load that can
       predict the older one. The address macro is read at commit, and the
       drain reads the table (sections 3.3 and 13.2).
     - Testbench runs ``workload`` and ``hazards`` (part ``proven_bypass``,
       cases iv and viii).
   * - R28
     - A store A writes bytes 0 to 3 of a doubleword and a younger store Z
       bytes 4 to 7, and a load reads bytes 0 to 3. The last writer is Z,
       the load's re-execution passes, and training replaces the distance
       with Z's. The load then bypasses from Z, which does not cover it,
       and flushes, once in every two instances.
     - Minor
     - Fixed at closure (R30). A predicted store that does not supply the
       load gains no confidence, so the load stays delayed on it and never
       bypasses from it (section 3.6).
     - Testbench run ``predictor``, part ``partial_writer``.

5. Review of the closure changes
================================

Three changes were made to the frozen RTL at closure, with the outline kept:
the training rule for finding R28, the store size in the queue entry for
ECO (a), and the toggles of the APB crossing. The training rule was reviewed
by a reviewer with no part in it, on the requirements, this specification,
the interface and the change, working concrete cases and directed
simulations. The other two were found by the reviews of the two ECO
changes. No case was found in which a wrong value commits. The findings are
listed in the table below.

.. list-table:: Review of the closure changes
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R30
     - Two 4-byte stores A and Z to one doubleword and a 4-byte load of A's
       bytes, in a loop (R28). The entry learns Z, which is the last writer,
       is confirmed, bypasses from Z and flushes every other instance: 42
       flushes in 1,000 loads.
     - Moderate
     - A confirm needs the predicted store to supply the load, by the
       address and cover terms of the proof. Every predicted load reads its
       store's row of the committed-store table at C2 for this (section
       3.6). The loop then runs with no flush, each load delayed on Z.
     - Testbench run ``predictor``, part ``partial_writer``: 0 flushes in
       1,000 loads after one in the warm-up, against 42 before.
   * - R31
     - With R30 an entry is never confirmed on a store to another
       doubleword of its hash, so the directed cases of R1 and of the
       address and cover terms no longer reached a bypass.
     - Serious
     - The cases first confirm the entry on a store that supplies the load
       and then place the other store at the same distance. The random runs
       also kill copies of the design without the address term or the cover
       term.
     - Testbench run ``hazards``, part R1 and part ``proven_bypass``,
       cases v, vi and viii.
   * - R32
     - A load delayed on a store just before it waits for that store's
       drain, so a loop of R30's kind verifies only 0.077 loads a cycle.
     - Minor
     - None. The proof cannot pass the load, because the younger store is
       the last writer of the doubleword, and relaxing the writer term
       would hide a store between the two. Stated in section 10.7.
     - Testbench run ``predictor``, part ``partial_writer`` (its rate
       line).
   * - R33
     - ECO (a) needs the predicted store's size in the load pipe. The plan
       keeps it in the queue entry, but the frozen RTL kept only the
       written flag and the hash there, so the ECO would add 128 flops and a
       64-way select in each load pipe, about 300 cells, the whole
       allowance of an ECO.
     - Serious
     - The base keeps the 2-bit size in each entry, compares it in F1 and
       carries the result to F4, and counts forwards from a narrower store
       in ``NARROW_FORWARDS`` (sections 2.4 and 11).
     - Testbench counter checks of ``NARROW_FORWARDS``.
   * - R34
     - Either reset alone cleared a crossing toggle at the edge at which its
       end's in-reset level rose. The two cross in separate synchronizer
       bits, so with a cycle of skew the other end saw the toggle first: an
       APB reset alone replayed the last core-register write, and a core
       reset alone let a read complete with old data and no error.
     - Serious
     - Each toggle keeps its value through its own end's reset and is
       cleared at the end of that end's handshake, or as soon as the other
       end is seen in reset (section 4.1).
     - Crossing testbench with a synchronizer model that resolves each bit
       0 or 1 cycle late.
   * - R35
     - A store that writes zeros in the bytes that a narrower forwarded
       store leaves zero lets the forwarded value match, and the entry
       rose to confidence 3 and bypassed, re-executed, on every instance.
     - Minor
     - Mended by R30. The entry stays at confidence 0, or drops to it on
       the first passing instance that its store does not supply.
     - Review simulation only. Not in the testbench.

6. Review of the ECO changes
============================

The changes of both ECO revisions to the specification were reviewed before
their RTL by a reviewer with no part in them, on the requirements, this
specification, the interface, the RTL and the two changes, working concrete
cases by hand. No case was found in which a wrong value commits or the
unit hangs, and each ECO works alone on the base (R10). The findings are
listed in the table below. The tests named are parts of the testbench in
``eco/stlf_eco_a.patch`` and ``eco/stlf_eco_b.patch``, and each ECO
revision's sign-off runs all twelve runs on its patched copy.

.. list-table:: Review of the ECO changes
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R36
     - ECO (a) has the core commit a replayed load with ``cm_refetched``
       after the drain pointer passes its store, but the interface allowed
       ``cm_refetched`` only after status 2.
     - Moderate
     - Interface sections 4, 6.1 and 6.3 of ECO (a) allow it after status 3
       once the drain pointer has passed the predicted store. The drain
       pointer moves only after the drain handshake, so the read includes
       the store.
     - ECO (a), run ``hazards``, part ``replay`` (refetch path passes, early
       read re-executed).
   * - R37
     - Status 3 was reserved in the interface, the specification and the
       testbench, which failed on it.
     - Minor
     - ECO (a) changes interface sections 4 and 8, specification sections
       2.4 and 14, and the testbench.
     - ECO (a), all twelve runs on the patched copy.
   * - R38
     - The specification put the byte mask in the entry flops, where the
       RTL keeps the hash and now the size, and the mask in the address
       macro.
     - Minor
     - Sections 2.5, 10.6 and 13.1 corrected.
     - None needed.
   * - R39
     - The slack of both ECO paths was promised in section 10.3 but not
       recorded.
     - Minor
     - Recorded from run 12 (section 10.3), and ``make eco-paths`` checks
       60 ps at every sign-off.
     - Run 12, ECO path check.
   * - R40
     - With a plain threshold field that resets to 1, base software that
       writes 0x3 to ``CONTROL`` gets threshold 0, which bypasses every
       hit and brings back the flushes of R28 and of hash aliases.
     - Serious
     - The field holds the threshold minus 1, modulo 4, so 0 gives the
       base threshold of 1 and ``CONTROL`` still reads 0x3 after reset.
     - ECO (b), run ``predictor``, part ``threshold`` (the loop at every
       value, and ``CONTROL`` read back after reset and after each write).
   * - R41
     - The threshold acts in R2 and ``BYPASS_EN`` in R3, so a group in
       flight during a write of ``CONTROL`` can take the old value of one
       field and the new value of the other.
     - Moderate
     - Stated in ECO (b)'s interface: a group in flight can take either
       value of each field, and groups transferred after the write take the
       new values. The compare stays in R2, where the plan keeps 60 ps for
       it. Every prediction is verified, so no value is wrong.
     - ECO (b), run ``predictor``, part ``threshold_writes`` (``CONTROL``
       written during bursts of rename, every value taken).
   * - R42
     - Under either reset alone a crossing toggle could be seen before the
       in-reset level (a fault of the base, made worse by a
       read-modify-write of ``CONTROL``).
     - Moderate
     - Fixed in the base (R34).
     - Crossing testbench.
   * - R43
     - The rule "an entry needs two or three confirms" does not hold,
       because a confirm writes the confidence its load saw at rename plus
       1, and a late confirm can raise an entry that was just replaced.
     - Minor
     - ECO (b)'s text states only the threshold compare. Each step of
       confidence takes about one round from rename to training.
     - ECO (b), run ``predictor``, part ``threshold`` (delayed and bypassed
       occurrences of a new entry at each threshold).
   * - R44
     - ECO (b) needs 4 flops, not 2: the base synthesis removed the APB
       side's copy of write data bits 3 and 2 as unread.
     - Minor
     - Counted in the ECO's change targets. The reason of the unread
       ``apb_pwdata`` allowance changes in its sign-off configuration.
     - Runs 15 and 17, ECO (b) change figures (4 flops added, listed
       under the frozen clock tree's exceptions).

7. Surviving mutants
====================

The five mutants that survived the default draw before closure were each
run in the simulator to see what they change. Three were reachable by a
legal input and are now killed by new testbench parts, one by a changed
part, and one is not reachable. Two more draws (``--seed 11`` and
``--seed 12``) probed the testbench further. Their figures are given in run
record 14, and every survivor of the three draws is listed in the table
below with what it changes and why no test of the ports shows it.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - What it changes, and why no test shows it
   * - Verifier, re-execution list, a stray write at its tail (default
       draw)
     - Every group entering the window writes the list slot at its tail.
       That slot is live only while the list holds 16 loads, and
       ``cm_ready`` is then already low, so no group enters. Part
       ``window_room`` filled the list to 16, and no group entered while it
       was full in any run.
   * - APB, event counter register without reset (``--seed 11``)
     - The register is cleared by the second edge of the reset, and a reset
       of at least two periods always gives two. Tried in 54 core resets.
   * - Store queue, clock gate of one entry inverted (``--seed 11``)
     - The entry's flops are written half a cycle early, and every reader
       samples at a rising edge. A shadow register saw no difference in
       6,081 reads.
   * - Verifier, decided word of bank 1 written for groups without a slot 1
       load (``--seed 11``)
     - The entry is always written again by its own load before anything
       reads it. None of 152,544 such writes was read.
   * - Store queue, bit 0 of the tail's wrap compare inverted
       (``--seed 12``)
     - Equivalent for any even queue size.
   * - Last-writer copy, read enable stuck at 1 (``--seed 12``)
     - Equivalent. The read data is used only in the cycle after its own
       read. This rests mainly on the structure, because a shadow compare
       saw only 79 reads.
   * - Load pipe 1, data read enable stuck at 1 (``--seed 12``)
     - Equivalent. The data is kept only for status 0 results, which read
       anyway. No mismatch in 10,584 reads.

The earlier survivors that are now killed are listed in the table below
with the part that kills each.

.. list-table:: Survivors killed at closure
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - What it changes
     - Killed by
   * - APB, ``apb_psel`` inverted in the ready term
     - A master that drops an access as ``apb_presetn`` falls while
       ``apb_pready`` is high sees it high for about three more cycles.
     - Run ``reset_apb``, part ``apb_abandon``
   * - Verifier, store list, hash write enable stuck at 1
     - With 16 stores in the list, the oldest store's last-writer write
       goes to the youngest store's hash, and a load read before that drain
       passes with a stale value. The old reason (the list holds at most
       15 stores) was wrong.
     - Run ``full``, part ``window_room``
   * - Sequence allocator, rename input register without reset
     - A group of three or four loads transferred at the third or fourth
       edge after ``rst_n`` falls survives the reset and gets a response
       during the sweep. The interface now fixes the reset-entry cycle.
     - Run ``reset_core``, part ``reset_rename``
   * - Verifier, load entry allocation compare inverted
     - Entry 7 of bank 1 is marked in use and never freed, so ``cm_ready``
       falls after seven pairs of loads instead of eight. The old reason
       (entry 7 is never allocated) was wrong.
     - Run ``full``, part ``window_room``
   * - Predictor, table write enables and clear (``--seed 11`` and
       ``--seed 12``), training confidence and distance-valid bits, path
       bit of re-execution trainings, PC hash bit of a load entry
     - Trainings land in the wrong set, clears do nothing or rewrite the
       entry, or a load trains more often.
     - Run ``predictor``, parts ``train_rules`` and ``reset_tables``
   * - Last-writer write enable stuck at 1 (``--seed 11``), data-written
       flag lost at the tail (``--seed 12``)
     - Needless re-executions of loads of the matching hash, and status 1
       for the two oldest stores of a full queue.
     - Run ``full``, part ``queue_lw``

8. Review of the speed grade stlf_1066
======================================

The plan of the speed grade ``stlf_1066`` (its locked limits and the work
items) was reviewed against the requirements by one reviewer with no part
in it, hunting faults against the budgets and at limits and mode changes.
The findings are listed in the table below with the test or run that
covers each. Row S6 was found by the grade's first sign-off, not by the
review. Sections refer to the specification, section 15 to its grade.

.. list-table:: Review of the speed grade
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - Port budgets scaled with the clock (rename 474.6 ps of 540) would
       move part of the path outside the block into it, where the wire
       across the core to rename does not shorten. The released commit path
       went from +50.7 ps to -10.7 ps under the scaled budget, but to
       -78.5 ps under the specification's.
     - Serious
     - The grade's limits and constraints keep the specification's delays
       outside the block (540, 380, 420 and 560 ps, APB 4 ns), so the
       block's part of each port path is 129.2 ps shorter (section 15.1).
     - Run 20, the base layout timed at 0.9375 ns by port group (commit
       inputs -81.2 ps, L1 inputs -62.4 ps); sign-off ``sdc`` and ``slack``
       on the grade, run 21.
   * - S2
     - A grade patch applied to a copy could edit the copied testbench, and
       the grade's design file could run that copy; a bench failure could
       also be parked as a pending row.
     - Serious
     - The grade has no patch. Its design file ``designs/stlf_1066.json``
       runs the testbench from the root ``tb/`` files, and only timing,
       power and IR figures may stand as its misses.
     - Sign-off ``lock`` and ``bench`` on the grade, run 21. The bench
       fails one run on a check of the locked testbench (S6), which stands
       open.
   * - S3
     - The drop-in check keeps ports, pins, pin order and outline, but the
       supply pins are the M9 straps; a grade with its own grid could move
       them, and it was not known whether the frozen pins item covers
       supply pins.
     - Serious
     - The grade keeps the base's supply pins. Sign-off's frozen check
       passed a copy of the base's DEF with one VDD strap moved by 1 um, so
       the pins item does not cover them, and ``scripts/check_supply_pins.py``
       compares every supply pin with the base's final DEF.
     - ``make check-supply-pins``, which fails on a strap moved by 1 um
       (``tests/cases/bad_supply_pins.sh``); run 21, both supply pins as in
       the base.
   * - S4
     - After missed attempts the grade has pending rows, and the release
       bars fail on any open item, so a release run with the bars on all
       five configurations cannot pass.
     - Moderate
     - ``make signoff`` gives the grades ``GRADE_SIGNOFF_ARGS``, which
       defaults to ``SIGNOFF_ARGS``. Release 1.2 runs the bars on the four
       released configurations and a plain run on the grade, which stands
       open with its rows, and the README says so.
     - The release run, run 23.
   * - S5
     - The comment on ``cells = 62000`` called it a ceiling, but sign-off
       reads it as the planned size and allows 1.5 times it, 93,000 cells.
     - Moderate
     - Not changed in value: the setting stays twice the planned 31,000,
       because synthesis settings alone move the count by half, and the
       locked comments now say what sign-off does with it. The fixed die at
       46% starting utilization bounds the size.
     - Sign-off ``size`` on the grade, run 21 (31,587 cells).
   * - S6
     - The locked testbench's APB reset run checks ``apb_pready`` at the
       third ``apb_pclk`` edge after ``apb_presetn`` falls. At 0.9375 ns the
       core end's acknowledge of an abandoned counter read lands in the
       cycle before that edge, so ``apb_pready`` is high in that cycle with
       ``apb_psel`` low. The interface allows that one cycle, and no
       transfer completes, but the run fails, and with it coverage, mutants
       and the gate-level runs of that test.
     - Serious
     - Decided for release 1.3: the check is one cycle stricter than the
       interface (section 9, APB access during an APB reset), which run
       ``apb_abandon`` already holds the RTL to, so the check is corrected
       and the RTL stays as released. The check now samples every
       ``apb_pclk`` edge from the assertion to the release, and fails when
       ``apb_pready`` is high in more than one cycle or at or after the
       fourth edge; one more APB reset in the same run, in the wait states
       of a counter read in mid-traffic, is held over six edges, so that
       the fourth-edge rule is exercised too. No other line of the
       testbench changed, and the testbench file was released from the lock
       for this change alone and is locked again from the corrected file.
     - Run 21 found it (bench run ``test=reset_apb,seed=6`` in both
       simulators; it passes at the base's clock). Run 24: the corrected
       run passes on the grade's and the revisions' sources in both
       simulators, and fails on a fault that holds ``apb_pready`` high for
       two cycles (sign-off ``faults`` on the grade). Run 26: bench,
       gate-level runs, coverage and mutants pass on all five revisions.

9. Release 1.3: the router's M1 patch pair
==========================================

Row D1 was found by the kit's deck run by hand on the released layouts
(run 22), after the draws of sign-off had passed them.

.. list-table:: Review of release 1.3
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - The four layouts of release 1.2 carry one V0.M1.AUX.3 marker at
       (89.50, 91.40), window (9, 9), on the tie net of the predictor's
       spare gates, where the router left two one-sided M1 patches at one
       point over the V0 of ``spare_predict_10``. Sign-off's DRC checks a
       fifth of the windows a draw, and no draw reached this window, so
       every release passed with it. The same shape gave both markers of
       the speed grade.
     - Serious
     - Every revision's last routed stage searches for patch pairs
       (``flow/patch_pairs.tcl``) beside pin jumpers and mends them: the
       base's ECO stage and the cell ECO stage mirror the cell under the
       point, and the metal-only stage reroutes around it or stops. The
       base's faulty copy of the pin-jumper search is deleted. The base is
       rebuilt with only that stage's changes, and the three ECO revisions
       on it. ``scripts/check_mend_points.tcl`` fails any final layout
       with a pin jumper or a patch pair, in ``make signoff``.
     - Run 25: the search reads zero on all five final layouts and one
       pair on the released base's; the kit's deck on the window's 6 um
       clip finds no marker; sign-off draws over the windows that the
       change reached, the rest listed. Run 26: the release run with the
       bars on all five.
