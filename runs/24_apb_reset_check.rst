.. ============================================================================
.. 24_apb_reset_check.rst : the corrected APB reset check of run reset_apb
.. ============================================================================

======================================================
Run 24: the corrected APB reset check of run reset_apb
======================================================

1. Cause
========

Run 21 found that the APB reset check of testbench run ``reset_apb``
sampled ``apb_pready`` at the third ``apb_pclk`` edge after ``apb_presetn``
falls, and at the speed grade's clock of 0.9375 ns the core end's
acknowledge of an abandoned counter read lands in the cycle before that
edge, with ``apb_psel`` low. Aarau-STLF Interface, section 9 (APB access
during an APB reset) allows one such cycle before the fourth edge, and run
``apb_abandon`` already held the RTL to that rule, so the check was one
cycle stricter than the interface (design review S6). The decision for
release 1.3 is to correct the check and keep the RTL as released. The
testbench file was released from the lock for this one change.

2. The change
=============

The check now samples every rising edge of ``apb_pclk`` from the assertion
to the release, and fails when ``apb_pready`` is high in more than one
cycle, or at or after the fourth edge. The run's stimulus, seeds and resets
are kept, and one more APB reset follows them, in the wait states of a
counter read in mid-traffic, held over six edges, so that the fourth-edge
rule is exercised too. The whole difference of ``tb/`` against release 1.2
(commit ``464fa2a``), from ``git diff 464fa2a -- tb/``:

.. code-block:: diff

   diff --git a/tb/stlf_tb.sv b/tb/stlf_tb.sv
   index 9fd72de..57da227 100644
   --- a/tb/stlf_tb.sv
   +++ b/tb/stlf_tb.sv
   @@ -3200,6 +3200,8 @@ module stlf_tb;
      // compiled bench of the coverage and gate-level builds.
      int  side_request = 0;
      int  side_cycles;
   +  int  side_hold;
   +  int  side_high;
      real side_delay;
      bit  side_done;

   @@ -3210,10 +3212,23 @@ module stlf_tb;
            repeat (side_cycles) @(posedge apb_pclk);
            #2.0;
            apb_presetn = 1'b0;
   -        repeat (3) @(posedge apb_pclk);
   -        // nothing completes while the APB domain is in reset
   -        if (apb_pready === 1'b1)
   -          fail("apb_pready high during APB reset");
   +        // Every rising edge of apb_pclk in the reset is sampled. An access
   +        // caught in flight may still end in one cycle before the fourth
   +        // edge, and nothing completes from the fourth edge on (Aarau-STLF
   +        // Interface, section 9, APB access during an APB reset).
   +        side_high = 0;
   +        for (int k = 1; k <= side_hold; k++) begin
   +          @(posedge apb_pclk);
   +          if (apb_pready === 1'b1) begin
   +            side_high++;
   +            if (k >= 4)
   +              fail($sformatf("apb_pready high at edge %0d of the APB reset", k));
   +          end
   +        end
   +        if (side_high > 1)
   +          fail($sformatf("apb_pready high in %0d cycles of the APB reset", side_high));
   +        note($sformatf("reset_apb: APB reset held over %0d edges, apb_pready high in %0d cycles of it",
   +                       side_hold, side_high));
            #2.0;
            apb_presetn = 1'b1;
            repeat (3) @(posedge apb_pclk);
   @@ -3229,11 +3244,12 @@ module stlf_tb;
      end

      task automatic apb_reset_during(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
   -                                  input int at_cycles);
   +                                  input int at_cycles, input int hold = 3);
        bit [31:0] value;
        bit        err;
        side_done = 1'b0;
        side_cycles = at_cycles;
   +    side_hold = hold;
        side_request = 1;
        apb_access(write, addr, wdata, value, err);
        wait (side_done);
   @@ -3422,6 +3438,11 @@ module stlf_tb;
        random_body(10);
        k_gen = GEN_RANDOM;
        run_for(1500);
   +
   +    // an APB reset held past its fourth edge, in the wait states of a
   +    // counter read in mid-traffic
   +    apb_reset_during(1'b0, R_VERIFIED, 32'd0, 2, 6);
   +    run_for(300);
        stop_traffic("reset_apb end");
        check_counters("reset_apb after core resets");
      endtask

No other file of ``tb/`` changed, and the RTL is that of release 1.2.

3. Results
==========

The run's notes give, for each APB reset of the side process, the edges
sampled and the cycles in which ``apb_pready`` was high (four-state
simulator, ``+test=reset_apb +seed=6``):

.. table:: APB resets of run reset_apb

   ==================================  ==============  ==============  ==============
   Reset                               Edges sampled   High, 0.9375    High, 1.0667
   ==================================  ==============  ==============  ==============
   In the wait states of a counter     3               1               0
   read (seed 6's case)
   During a write of ``CONTROL``       3               0               0
   Held, in mid-traffic (new)          6               1               1
   ==================================  ==============  ==============  ==============

Seed 6's case still occurs at the grade's clock, and is now passed, as the
interface allows. Sign-off on the grade's configuration, ``signoff run
signoff/stlf_1066.toml --only lock,bench,coverage,mutants,faults``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  coverage     4 of 4 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 360 s
   PASS  faults       1 of 1 items passed, 82 s

``make bench-designs`` ran every run of the grade at 0.9375 ns and of the
patched sources of both ECO revisions in both simulators: 24 of 24 each.
``make test`` ran the base's twelve runs in both simulators. The
gate-level runs, coverage and mutants of all five revisions ran in the
release run (run 26).

4. The check on a bad input
===========================

``tests/cases/fault_apb_pready_held.patch`` drives ``apb_pready`` high in
the two ``apb_pclk`` cycles after the APB reset's assertion is first
sampled, as a deliberate test bug in the RTL. It is the grade's
``[[fault]]``, which must fail item ``run/test=reset_apb,seed=6`` of the
bench; sign-off's ``faults`` check passed, so the corrected check failed on
it. In the four-state simulator the run ends:

.. code-block:: text

   BENCH FAIL cycle 796: apb_pready high in 2 cycles of the APB reset
   [796] reset_apb: APB reset held over 3 edges, apb_pready high in 2 cycles of it
   BENCH FAIL: run reset_apb, 1 checks failed

The fourth-edge rule has no fault of its own; it is exercised by the held
reset, in which the ready must be low at edges 4 to 6.
