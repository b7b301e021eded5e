.. ============================================================================
.. specification.rst : design, floorplan, clocking and margins of stlf
.. ============================================================================

========================
Aarau-STLF Specification
========================

1. Design
=========

Aarau-STLF is the store-to-load forwarding unit of one application
processor core. It replaces the associative search of the store queue by a
prediction. At rename each load is paired with the store that most likely
wrote its data, the load reads that store's queue entry by index, and the
pairing is checked when the load commits. The method is that of *NoSQ:
Store-Load Communication without a Store Queue*, with its distance predictor,
its verification by store sequence numbers and its delayed loads. Unlike
that design, the core keeps an indexed store queue and does not pass store
data through the register file.

The unit is one flat level, the module ``stlf``, in ASAP7 at 937.5 MHz,
with 18 two-port SRAM macros. It was planned at about 50,000 cells, and its
synthesis at the RTL freeze gave 31,088, and 31,734 with the changes made at
closure (section 10.6). A partition would add
boundary budgets without relieving the wiring, which lies between the macro
groups, so the level is not split. The chip has eight cores, and one
instance sits beside the L1 data cache of each. Ports, registers and
ordering rules are given in Aarau-STLF Interface.

The targets of the level are listed in the table below.

.. table:: Targets

   =========================  ==================================================
   Item                       Target
   =========================  ==================================================
   Core clock ``clk``         937.5 MHz (1.066667 ns), synchronous to the cluster
   APB clock ``apb_pclk``     100 MHz, asynchronous to ``clk``
   Scan shift                 100 MHz on both clocks
   Setup                      SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty
   Hold                       SS and FF, 8 ps uncertainty
   Throughput                 2 loads predicted and verified, 1 store committed
                              and drained, each cycle
   Threshold voltage          SLVT at most 28% of cells, LVT unrestricted
   Clock tree                 Skew 80 ps, insertion delay 350 ps
   Outline                    Rectangle of 1.5:1, wider than tall, 46% starting
                              utilization
   Routing                    Signals on M1 to M7
   Static IR drop             2% per rail, with 4 mW per macro (estimate)
   =========================  ==================================================

Three revisions of the level are signed off. The base is ``stlf``. ECO (a),
``stlf_eco_a``, returns a replay code when a narrow store is predicted for a
wider load. ECO (b), ``stlf_eco_b``, replaces the fixed forwarding
confidence threshold of 1 by a 2-bit register. Each ECO is a script on the
frozen base database, so either can ship on its own approval, and the two
touch disjoint logic. Their provisions are given in section 11.

2. Units and pipelines
======================

2.1 Data flow
-------------

A load meets the unit three times. At rename it is paired with a store and
given a load record entry. On a load pipe it reads the predicted store's
queue entry. At commit the verifier checks it against the last-writer table
and re-executes it at the L1 when the check cannot clear it. A store is
numbered at rename, written into its entry at store execute, and drained to
the L1 after commit, in queue order.

The units are listed in the table below, with the cell counts of the plan,
of the first synthesis of the whole level at ``SQ_ENTRIES`` of 64, and of
the synthesis at the RTL freeze.

.. table:: Units

   ======================  ===================================================  ============  =======  =========  ======
   Unit                    Function                                             Macros        Planned  Synthesis  Freeze
   ======================  ===================================================  ============  =======  =========  ======
   ``stlf_predictor``      PC and path tables, two lookups a cycle, tag         8 x 128x64    7,000    1,194      1,181
                           compare, threshold, training queue
   ``stlf_seq_alloc``      Store numbering for a group of four, predicted                     6,000    1,670      1,626
                           index, load record allocation, occupancy, recovery
   ``stlf_store_queue``    Entry state in flops, data and address macros,       4 x 64x64     16,000   3,955      11,845
                           committed stores, and both load pipes
   ``stlf_fwd_pipe`` (2)   Entry check, alignment, sign extension, status                     (above)  (above)    (above)
   ``stlf_load_record``    256 entries in two banks, allocation and free        2 x 128x64    2,000    321        230
   ``stlf_verifier``       Commit pipeline, last-writer check, verify window,                 9,000    11,144     11,731
                           re-execution, flush, training
   ``stlf_last_writer``    Duplicated 1,024-entry table, write merge, sweep     4 x 128x64    2,500    88         85
   ``stlf_drain``          Committed stores to the L1, in order                               2,500    1,244      1,215
   ``stlf_apb``            APB slave, crossing, registers, event counters                     5,000    1,679      1,645
   Top level               Synchronizers, wrappers, registers of the top                      500      924        1,059
   ======================  ===================================================  ============  =======  =========  ======

The first synthesis gave 22,239 cells, of which 7,931 are registers, well
below the 50,000 planned (section 10.6). The proof of forwarding added the
address flops of the store queue and their two selects, and the synthesis
at the RTL freeze gave 31,088 cells, of which 11,039 are registers. The
three changes made at closure (the training rule of section 3.6, the store
size in the queue entry and the crossing toggles of section 4.1) brought it
to 31,734 cells, of which 11,224 are registers, in the same outline. No
logic is added to reach a size.

Every SRAM, clock gate and synchronizer is reached through its wrapper
(``stlf_sram_2p``, ``stlf_clock_gate``, ``stlf_sync``). The wrapper
``stlf_sram_2p`` reads synchronously, so the data of a read enabled in one
cycle is valid in the next. A read and a write of one row in the same cycle
return the old row, and a write mask bit of 1 writes that bit.

2.2 Conventions
---------------

The store queue has ``SQ_ENTRIES`` entries. A queue position is a 6-bit
index and a color bit, and the color toggles each time the index wraps from
``SQ_ENTRIES - 1`` to 0. Each store gets a 16-bit store sequence number
(SSN) at rename. SSN 0 means that no store has been recorded, and the first
store after reset gets SSN 1.

A prediction is a distance counted in stores back from the load's youngest
older store, which is distance 0. The predicted store's SSN is the load's
youngest older SSN minus the distance, and its queue position is the
position of the youngest older store minus the distance.

Store and load addresses are hashed to 10 bits for the last-writer table and
for the compare against stores in flight. The hash folds bits 47 to 3 of the
byte address:

.. code-block:: text

   hash(a) = a[12:3] ^ a[22:13] ^ a[32:23] ^ a[42:33] ^ {5'b0, a[47:43]}

2.3 Rename (R0 to R3)
---------------------

R0 is an input buffer of two groups at the north edge, from which
``rn_ready`` is computed and registered. R1 splits the group into passes of
at most two loads, forms the set index and tag of both tables from the PC
hash and path history, and drives the read addresses of the table macros. Lookup 0
reads copy A of each table and lookup 1 reads copy B. R2 compares the tags
of both ways of both tables, prefers a hit in the path table, applies the
confidence threshold and registers the result.

R3 numbers the group's stores and advances the queue and SSN tails. It turns
each predicted distance into a queue index and color and keeps the
prediction only while the predicted store is older than the load and not
yet drained, that is, when the distance is less than the number of
undrained older stores. R3 also allocates the load record entries, writes
the records and builds the response, which leaves from a register with one
spare register behind it. Numbering is done in one cycle because the next
group's tails depend on it. The whole pipeline holds while R3 stalls.

A hit is bypassed when its confidence is at least the threshold (1 in the
base) and ``CONTROL.BYPASS_EN`` is set, and delayed otherwise. With
``CONTROL.PREDICT_EN`` clear no load is predicted.

Rename takes at most two loads a cycle, because each table copy and each
load record bank has one port. A group with three or four loads is taken in
two cycles. Rename stalls when the queue or the load record lacks room for
the group, when the SSN tail would wrap (section 3.7), while the sweep runs
(section 4.3), and while the response registers are full. The exact
conditions are given in section 13.1.

Each verifier flush toggles a 1-bit epoch. Every rename request and recovery
carries the epoch that the core last saw, and the unit drops a transfer
whose epoch is old. A recovery issued before the core saw a flush therefore
cannot undo that flush. A recovery with the current epoch empties the rename
pipeline and restores the queue, load record and SSN tails from the
checkpoint that a rename response gave the core.

2.4 Load forwarding (F0 to F5)
------------------------------

F0 is the cycle in which a load request is on the port, and edge t
registers it. In F1, the cycle after edge t, the pipe compares the load's
queue position with the drain pointer and the tail, reads the entry's
data-written flag and store size, decides the status and drives the read
address of its own data copy. F2 registers the read data at
edge t + 2. F3 aligns the doubleword by the load's offset. F4 cuts it to the
load's size, extends it and registers data and status at edge t + 4 in the
F5 output register. The core samples the result at edge t + 5, the L1 hit
latency that its scheduler assumes, so the result has no ready.

The status codes are given in Aarau-STLF Interface, section 4. The byte mask
is not checked in the base revision. A bypassed load whose bytes the store
does not cover is given forwarded data, with zeros in the bytes that the
store did not write, and its re-execution at commit finds the wrong value
and flushes. The pipe compares the store's size with the load's in F1 and
carries the result to F4 in one flop a stage. A forwarded result from a
store narrower than the load is counted in ``NARROW_FORWARDS``, and ECO (a)
gives it the replay code instead.

2.5 Store execute (S0, S1)
--------------------------

A store request accepted at edge t is held in the S0 register in the cycle
after edge t. S1 writes the three data copies, the address macro (doubleword address
and byte mask) and the entry flops (hashed address and size), which take the
store at edge t + 2. The data-written flag rises at the same edge, so a load whose
F1 falls in S0 or S1 reads the flag low and gets status 1. The data copies
hold the store's doubleword in its byte lanes.

2.6 Commit (C0 to C3) and the verify window
-------------------------------------------

The verifier takes one group a cycle, with at most two loads and one store,
in program order. C0 registers the group. C1 reads the two load records,
one from each bank, and hashes the load addresses. C2 reads the last-writer
table, copy A for load 0 and copy B for load 1, and in the same cycle
compares each load with the stores that the read can miss (section 3.4).
For a predicted load C2 also selects its predicted store in the table of
committed stores and registers that store's doubleword address and byte
mask. C3 decides for each
load whether it passes or is re-executed (section 3.3). No stage after C0
stalls, so a table read and its compare are never stale.

From C3 each group enters the verify window, which holds 16 groups in
program order. Two rules order the work in the window:

- A store is sent to the L1 once every older load has its verdict, and its
  last-writer write follows the drain handshake.
- A re-execution is sent to the L1 once every older store has completed its
  drain handshake. Re-executions are issued in program order and pipelined
  on the L1 port, one a cycle.

Neither rule waits for anything younger, so no group can block itself. A
store that is older than a suspect load of its own group drains ahead of
that load's re-execution. The verifier counts a drain handshake at the
``drain_done`` pulse, one cycle after the edge of the handshake. Stores and
loads in the window are ordered by SSN, so a load's youngest older SSN
decides its turn to re-execute, and the drain compares the SSN of the
oldest load still waiting for its verdict with that of the store.

A verdict leaves on ``cm_rsp_*`` for the oldest group without one, as soon
as it is known. A pass verdict carries the epoch of its own group, also when
it leaves after a younger load's flush has been decided. A flush verdict
carries the toggled epoch. A flush removes everything younger from the
window. ``cm_ready`` is a credit. It is registered low when the groups, the
stores or the loads in C0 to C3 and the window could exceed their room with
one more group.

The verifier keeps the queue position and SSN of the next store to commit.
After reset these are position 0 with color 0 and SSN 1, and each store
accepted at commit advances them by one.

2.7 Drain
---------

The drain unit sends committed stores to the L1 in queue order, one at a
time, each once every older load in the window has its verdict. It reads the
drain data copy and the store's row of the table of committed stores in one
cycle and presents a
doubleword address, the data in its byte lanes and the byte mask on
``l1_drain_*``. After the handshake the drain pointer advances, the entry is
freed, and the store's SSN is written into both last-writer copies at its
hash. The L1 must return, for any read accepted after a drain handshake,
data that includes that drain. The drain pointer on ``st_`` moves only after
the handshake. Both the wait of a delayed load and the undrained count that
rename writes into the load record rest on that rule. A pointer that moved
at the offer would let an unpredicted load count a store as drained while
the L1 still lacks it, and pass with the old value.

2.8 Registers
-------------

The APB slave serves the ID register in the ``apb_pclk`` domain with no
wait state. Every other register sits in the core domain and is reached over
a crossing that carries whole 32-bit words with a request and acknowledge
handshake. The event counters count in the core domain, where the events
occur. The register map is given in Aarau-STLF Interface, section 8.

3. Verification and training
============================

3.1 Sequence numbers and the last-writer table
----------------------------------------------

The last-writer table holds, for each of the 1,024 hash values, the SSN of
the youngest store that has drained to that hash. It is read at commit and
written after each drain handshake. SSNs are compared as plain unsigned
numbers. This is safe because the table is cleared at every SSN wrap
(section 3.7), so no stored SSN is ever older than the wrap point.

3.2 Load record
---------------

Each load carries its prediction from rename to commit in a 64-bit record.
The record has 256 entries with an 8-bit index, split into two banks by
index parity, so two consecutive loads never meet on one bank. The fields
are listed in the table below, least significant first.

.. table:: Load record word

   =======  ======================================================
   Bits     Field
   =======  ======================================================
   0        Bypass
   1        Delay
   17:2     Youngest older SSN (0 when no store is older)
   24:18    Undrained older stores at rename (0 to 64), or, for a predicted
            load, the predicted store's queue position
   30:25    Predicted distance
   32:31    Confidence of the hit
   35:33    Hit, table (1 for the path table) and way
   47:36    PC hash
   63:48    Path history
   =======  ======================================================

3.3 Verification rules
----------------------

At C3 each load is passed or re-executed at the L1. The last writer (LW) is
the SSN read from the last-writer table, unless a store in flight stands in
for it (section 3.4). The rules are given in the table below.

.. table:: Re-execution rules

   ==============  ==========================================================
   Load            Re-executed when
   ==============  ==========================================================
   Bypassed        The forwarding is not proven (below)
   Delayed         LW is younger than the predicted store's SSN
   Not predicted   LW is younger than the youngest store drained at the
                   load's rename (youngest older SSN minus undrained older
                   stores)
   ==============  ==========================================================

For delayed and not-predicted loads the table only filters, and a hash
match can only add a re-execution. For a bypassed load a matching SSN alone
proves nothing, because a store to another address with the same hash can
be the bucket's last writer (Aarau-STLF Design Review, finding R1). The
forwarding of a bypassed load is proven when all four terms below hold, and
the load then passes at C3.

.. table:: Proven forwarding

   =========  ================================================================
   Term       Condition
   =========  ================================================================
   Forwarded  ``cm_forwarded`` is set, so the committed value is the data
              that the load pipe read from the predicted store's entry
   Writer     LW equals the predicted store's SSN
   Address    The predicted store's doubleword address equals the load's
   Cover      The predicted store's byte mask covers every byte of the load
   =========  ================================================================

The writer term leaves no store between the predicted store and the load
that writes the load's hash bucket, so none writes its doubleword. The
address and cover terms make the predicted store write every byte of the
load. The load's correct value is therefore the predicted store's data, and
the forwarded term says that the core committed exactly that.

The address and byte mask of each store are kept from its commit in a table
of committed stores, one row for each queue entry (section 13.2). A row is
written again only when the store one queue lap younger commits. That store
is younger than every load that can predict the older one, because a
distance is always less than ``SQ_ENTRIES``, so the row still holds the
predicted store when such a load is checked, however long the load takes to
commit.

A bypassed load can also get status 2 because its predicted store drained
before the load pipe looked. When the core then reads the L1 only after
that result and says so with ``cm_refetched``, the read includes the store,
and the load follows the rule of a delayed load. A bypassed load with
neither ``cm_forwarded`` nor ``cm_refetched`` is re-executed, because its
L1 read may have been accepted before the predicted store's drain
handshake.

A re-executed load passes when the L1 value equals the value that it
committed, compared over the bytes of its size. Otherwise it flushes.

3.4 Stores in flight
--------------------

A store's last-writer write lands only after its drain handshake, so a load
can read the table before an older store has written it. A read and a write
of one row in the same cycle also return the old row. In C2, in the cycle of
its table read, each load therefore compares its hash with every older store
that the read can miss. These are every store in the window up to and
including the cycle in which its last-writer write is applied, the store of
the group in C3, and the older store of the load's own group. The youngest
match stands in for the table entry as LW and is registered into C3.

3.5 Flush
---------

A flush squashes the wrong load and everything younger. The queue and SSN
tails are set just after the load's youngest older store, the load record
tail is set to the load's own entry and the rename pipeline is emptied.
Queue entries between the new and the old tail are freed. The flush is
decided in the cycle after the mismatching data is compared. At that edge
the epoch toggles and the flush is registered towards rename, so rename sees
both in the same cycle. A recovery in that cycle carries the old epoch and
is dropped by the epoch check alone.

Groups in the window younger than the flushed load get no verdict, and their
stores never drain. A re-execution request that is already on
``l1_reexec_*`` when its load is squashed is still sent, because a valid
request is held until its transfer. Its response is discarded, as are the
responses of every squashed read in flight. The core sees the flush in the
load's group verdict, together with the new epoch.

3.6 Training
------------

Training runs when a load's verdict is known. LW is taken after the compare
against stores in flight, and yo is the load's youngest older SSN. The new
distance is yo minus LW, and it is valid when LW is not 0 and yo minus LW is
less than ``SQ_ENTRIES``. The verifier picks one kind of training for each
load, in the order of the table below.

.. table:: Training kinds

   ==========================================  =========  ===============================================
   Case                                        Kind       Effect on the table
   ==========================================  =========  ===============================================
   Load flushed                                Clear      Confidence 0, with the new distance when valid,
                                                          else the entry is invalidated
   Predicted, LW equals the predicted SSN,     Confirm    Confidence plus 1
   predicted store supplies the load (for a
   re-executed load, the L1 value also
   matched), confidence below 3
   Predicted, LW equals the predicted SSN,     None
   predicted store supplies the load,
   confidence 3
   Predicted, LW equals the predicted SSN,     None
   predicted store does not supply the load,
   confidence 0
   Predicted, not confirmed, no flush          Replace    The new distance with confidence 0 when valid,
                                                          else Clear
   Not predicted, new distance valid           Replace    Hit entry rewritten, or a new entry allocated,
                                                          with confidence 0
   Any other load                              None
   ==========================================  =========  ===============================================

The predicted store supplies the load when its doubleword address equals
the load's and its byte mask covers the load, the address and cover terms
of the proof of forwarding (section 3.3). Every predicted load, delayed as
well as bypassed, reads its predicted store's row of the committed-store
table for this. A store that is the last writer but writes only part of
the load (two 4-byte stores to one doubleword, then a 4-byte load of the
older one) therefore never reaches the threshold. Its loads stay delayed
on it and pass without re-execution, where a confirm would lead to a bypass
of the wrong bytes and a flush on every second instance (Aarau-STLF Design
Review, finding R28). A replace with the same distance takes such an entry
back to confidence 0.

New entries start at confidence 0, so they first delay their loads.
Confidence rises on every predicted load, bypassed or delayed, that is
confirmed, and it clears on a flush. An entry that was wrong once can
therefore reach the threshold again. Trainings wait in a queue of four
entries that takes up to two a cycle. A training that does not fit is
dropped and counted in ``TRAININGS_DROPPED``. A training writes both copies
of its table in the same cycle.

A load that passes at C3 trains at C3, and a re-executed load trains at its
verdict. Up to three trainings can therefore arise in one cycle. The verdict
of a re-execution takes the first of the two training ports, and the loads
passing at C3 follow in slot order. A third training in one cycle is not
sent and is counted in ``TRAININGS_DROPPED`` too. The clear of a flush is
never lost.

3.7 SSN wrap
------------

Before a group would take the SSN tail past 65,535, rename stalls. Once the
store queue and the load record are empty, rename requests the wrap. The
last-writer tables are cleared in 128 cycles, the verifier's commit SSN and
the rename SSN tail return to 1, and rename resumes when the clear ends.
``rn_ready`` and ``cm_ready`` are low meanwhile, and ``STATUS.SWEEP_BUSY``
reads 1. The predictor tables are kept, because distances do not depend on
the SSN.

4. Resets and the table sweep
=============================

4.1 Reset synchronization
-------------------------

Each reset input passes a two-flop synchronizer in its own domain and one
more register, and then acts synchronously. Every flop has a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous reset. The
first stage of each synchronizer is kept off the scan chains.

The two ends of the APB crossing reset together by a handshake. Each end
enters reset when either domain's reset is seen, and leaves it only after
the other end has reported that it is clear. A core reset pulse shorter than
one APB period therefore still clears both ends, and neither end can act on
a request left from before the reset. While a domain is in reset its ports
hold ready low, and an APB access to a core register completes with
``apb_pslverr``.

The request and acknowledge toggles cross in synchronizer bits of their own,
apart from the in-reset levels, and two bits of one synchronizer can resolve
a cycle apart. A toggle therefore never changes at the edge at which its
end's in-reset level rises. It keeps its value through its own end's reset
and is cleared at the end of that end's handshake, when the other end is
known to be clear, or as soon as the other end is seen in reset. The other
end then sees the in-reset level first, and neither replays an old request
nor completes an access without its error.

4.2 One domain alone
--------------------

A core reset alone empties the store queue, the load record, the verify
window and the training queue, sets the SSN tail to 1 and the epoch to 0,
clears the event counters and the control register, and starts the table
sweep. A store that has not completed its drain handshake is lost, so the
core resets its side of the L1 interface with the unit. The APB domain keeps
serving the ID register.

An APB reset alone resets the APB slave and, through the handshake, the core
end of the crossing. The datapath, the control register and the counters
keep their state, and no transfer on the core ports is disturbed. An APB
access in progress when either reset is asserted is abandoned. The first
access after both ends have left reset is served normally.

4.3 Table sweep
---------------

The SRAMs have no reset and hold random contents after power-up and after
scan shift. After every core reset the unit writes zeros to all 128 rows of
the eight predictor macros and the four last-writer macros, one row a cycle
in all twelve at once. ``rn_ready`` and ``cm_ready`` are low for those 128
cycles, and no rename or commit transfer is accepted before the sweep ends.
A cleared predictor row holds no valid way, so the first lookups miss, and a
cleared last-writer entry reads as SSN 0, no store.

The load record and store queue macros are not swept. Every load record
entry is written at rename before commit reads it, and the data of a data
or address row is used only once the entry's flops show it written. The load and
store ports accept requests during the sweep, and every load then gets
status 2. Aarau-STLF Interface, section 2, gives the first edge at which
each port takes a transfer after a core reset.

5. Memories
===========

Every macro is a two-port register file of the kit with one read port, one
write port and a bit write mask. The 128x64 is ``fakeregfile_128x64``
(8.36 x 33.6 um) and the 64x64 is ``fakeregfile_64x64`` (8.36 x 28.0 um).
Their signal pins lie on M4 along one long edge, and the read and write
clock pins load 25 fF each (estimate). Their Liberty is for the typical
corner only (218 ps clock to output, 50 ps setup and hold). Sign-off derates
instances with only a typical view by 10%, so an SRAM read costs about
240 ps of a stage (estimate). Every figure that rests on this Liberty is an
estimate.

A predictor table of 512 entries is 256 sets of two 32-bit ways (valid,
tag, distance, confidence), split over two macros by the top bit of the set
index. The last-writer table keeps four 16-bit SSNs a row, in 256 rows split
over two halves by the top bit of the hash. Store queue rows at and above
``SQ_ENTRIES`` are unused. The 18 macros are listed in the table below.

.. list-table:: Macros
   :header-rows: 1
   :widths: 5 30 10 25 15 15

   * - No.
     - Macro
     - Type
     - Row contents
     - Read port
     - Write port
   * - 1
     - PC table, copy A, sets 0 to 127
     - 128x64
     - Two ways of one set
     - Lookup 0 (R1)
     - Training, sweep
   * - 2
     - PC table, copy A, sets 128 to 255
     - 128x64
     - Two ways of one set
     - Lookup 0 (R1)
     - Training, sweep
   * - 3
     - PC table, copy B, sets 0 to 127
     - 128x64
     - Two ways of one set
     - Lookup 1 (R1)
     - Training, sweep
   * - 4
     - PC table, copy B, sets 128 to 255
     - 128x64
     - Two ways of one set
     - Lookup 1 (R1)
     - Training, sweep
   * - 5
     - Path table, copy A, sets 0 to 127
     - 128x64
     - Two ways of one set
     - Lookup 0 (R1)
     - Training, sweep
   * - 6
     - Path table, copy A, sets 128 to 255
     - 128x64
     - Two ways of one set
     - Lookup 0 (R1)
     - Training, sweep
   * - 7
     - Path table, copy B, sets 0 to 127
     - 128x64
     - Two ways of one set
     - Lookup 1 (R1)
     - Training, sweep
   * - 8
     - Path table, copy B, sets 128 to 255
     - 128x64
     - Two ways of one set
     - Lookup 1 (R1)
     - Training, sweep
   * - 9
     - Load record, even bank
     - 128x64
     - Record of an even index, at row index / 2
     - Commit (C1)
     - Rename (R3)
   * - 10
     - Load record, odd bank
     - 128x64
     - Record of an odd index, at row index / 2
     - Commit (C1)
     - Rename (R3)
   * - 11
     - Last writer, copy A, hashes 0 to 511
     - 128x64
     - Four SSNs
     - Commit load 0 (C2)
     - Drain (masked), sweep
   * - 12
     - Last writer, copy A, hashes 512 to 1023
     - 128x64
     - Four SSNs
     - Commit load 0 (C2)
     - Drain (masked), sweep
   * - 13
     - Last writer, copy B, hashes 0 to 511
     - 128x64
     - Four SSNs
     - Commit load 1 (C2)
     - Drain (masked), sweep
   * - 14
     - Last writer, copy B, hashes 512 to 1023
     - 128x64
     - Four SSNs
     - Commit load 1 (C2)
     - Drain (masked), sweep
   * - 15
     - Store data, copy 0
     - 64x64
     - Store doubleword in its byte lanes
     - Load pipe 0 (F1)
     - Store execute (S1)
   * - 16
     - Store data, copy 1
     - 64x64
     - Store doubleword in its byte lanes
     - Load pipe 1 (F1)
     - Store execute (S1)
   * - 17
     - Store data, drain copy
     - 64x64
     - Store doubleword in its byte lanes
     - Drain
     - Store execute (S1)
   * - 18
     - Store address
     - 64x64
     - 48-bit byte address and byte mask
     - Commit (C1)
     - Store execute (S1)

Every table that two reads reach in one cycle is duplicated, because each
macro has one read port. The three data copies serve the two load pipes and
the drain, and every write goes to all copies of its table in the same
cycle, so the copies never differ.

6. Floorplan
============

6.1 Outline
-----------

The outline is a rectangle of 1.5:1, wider than tall, sized for 46%
utilization, counting cells and macros over the core. The derivation is
given in the table below for the plan and for the first synthesis.

.. table:: Outline

   ==========================================  ===============  ===============  ===============
   Item                                        Plan             First synthesis  RTL freeze
   ==========================================  ===============  ===============  ===============
   Cells                                       50,000           22,239           31,088
   Cell area                                   6,000 um2        3,829 um2        5,546 um2
                                               (estimate)
   Fourteen 128x64 macros of 8.36 x 33.6 um    3,933 um2        3,933 um2        3,933 um2
   Four 64x64 macros of 8.36 x 28.0 um         936 um2          936 um2          936 um2
   Cells and macros                            10,869 um2       8,698 um2        10,415 um2
   Core at 46%                                 23,628 um2       18,924 um2       22,641 um2
   Core at 1.5:1                               188 x 126 um     168.48 x 112.32  184.68 x 123.12
                                                                um               um (456 rows)
   Die                                                          174.96 x 116.64  191.16 x 127.44
                                                                um               um
   ==========================================  ===============  ===============  ===============

The core height is an even number of rows of 0.27 um, and the width is 1.5
times the height. The die adds a margin of at least eight rows above and
below and 1.5 times that at the sides, so the die is 1.5:1 as well. The
outline follows the netlist until RTL freeze, when it is computed from the
frozen netlist and then fixed. The RTL was frozen a second time after the
change for proven forwarding (section 3.3), which added the table of
committed stores, and the outline was derived again from that netlist.
The figures below are those of the first synthesis unless they are marked
as the plan's.

6.2 Macro groups
----------------

Each macro group is placed beside the interface that it serves, so that the
wide buses between a group and its pins stay short. The groups are listed in
the table below.

.. table:: Macro groups

   ===========================  ======================================  ==================================
   Group                        Place                                   Reason
   ===========================  ======================================  ==================================
   Load record (2)              Northwest corner, first pair of the     Written at rename, read at commit
                                north row
   PC and path tables (8)       North edge, four facing pairs east of   Tag compare beside the rename pins
                                the load record
   Last writer (4)              Two facing columns of two on the west   Read beside the commit pins
                                side, flush with the south edge
   Store data, load copies (2)  Column flush with the east edge, from   Beside the load pipes
                                the north corner
   Store data, drain copy, and  Facing pair in the southeast corner     Beside the L1 pins
   store address (2)
   ===========================  ======================================  ==================================

The north row holds five facing pairs from the west corner. They are the
two load record banks, then the two halves of PC table copy A, path table
copy A, path table copy B and PC table copy B. Each pair is one copy, so the
copy that a lookup reads lies in one place. The last-writer columns stand
14 um in from the west edge, which leaves room for the commit logic between
them and the commit pins.

Every macro stands with its long edge upright, so its M4 pins meet the
horizontal wires of the channel beside it. The pins lie on the west edge in
R0, and a macro mirrored about the vertical axis (MY) turns them east. Both
orientations keep the pins on the M4 tracks. In a facing pair the western
macro is mirrored, so that both pin edges face the channel between them, and
the macros flush with the east edge stay in R0 with their pins facing in.

Store execute enters at the east edge and writes all four store queue
macros, which all lie on the east side. The verifier on the west side and
the drain in the southeast are joined by control signals and the store's
SSN and hash only, and the wire across the core between them is given a
register stage of its own.

6.3 Channels and keep-outs
--------------------------

A macro has 210 signal pins along one edge of 33.6 um (28.0 um for the
64x64), about one every 0.16 um. Every pin edge faces a logic channel. The
channel takes what the core width leaves after the north row and a clear
strip of 14 um before the east column, at least the 12 um that the pins need
and at most 16.2 um. The plan's outline gives 16.2 um, and the first
synthesis gives 12.47 um in the north row and 12.48 um between the
last-writer columns. The channel holds the first register stage of the
macro's data and the hold buffers that its inputs need, because the macros
ask for 50 ps of hold (estimate). Between the last-writer columns and the
north row lie 11.5 um of rows that run the full width of the core.

A macro is flush with the core edge or at least 14 um from it, because rows
shorter than 14 um beside a macro get no well taps. Taps stand every
25 um, and every cell lies within 30 um of one. Rows keep a halo of 2 um
round every macro, where no cell but a tap may stand. Soft placement
blockages 5.4 um deep keep the open ends of the channels free of cells, so
that the wires of the macro pins can leave them, while buffers may still be
placed there. The macros block M1 to M4, and M5 to M7 route over them.

6.4 Pins
--------

Each interface has its pins on the edge that faces its partner in the core,
in the stretch of that edge that no flush macro covers. Pins on the west and
east edges use M4, and pins on the north and south edges use M5. The pin
counts and the stretches at the outline of the first synthesis are given in
the table below.

.. table:: Pins by edge

   =====  ================================================  ====  ==============================  ==========
   Edge   Ports                                             Pins  Stretch                         Mean pitch
   =====  ================================================  ====  ==============================  ==========
   North  ``rn_``                                           211   Middle 70%, about 118 um        0.56 um
   East   ``ld0_``, ``ld1_``, ``st_``                       293   Between the store data column   0.10 um
                                                                  and the store address, about
                                                                  28 um
   South  ``l1_``                                           238   East part of the stretch west   0.29 um
                                                                  of the drain pair, about 68 um
   West   ``clk``, ``scan_``, ``rst_n``, ``cm_``, ``apb_``  366   South of the load record,       0.21 um
                                                                  about 79 um
   =====  ================================================  ====  ==============================  ==========

The densest edge, the east, uses one M4 track in two. The clock pin is on
the west edge, 1.6 um from the southwest corner, where the cluster's clock
spine arrives. The scan ports and ``rst_n`` take the south end of the west
edge, commit the middle, and APB with its clock and reset the north end
below the load record.

The pin placer chose each pin's place in these stretches once, for
release 1.3. Every later layout takes the signal pins from that placement
(``flow/stlf_pins.txt``), so that the block stays a drop-in for the core's
floorplan, and the floorplan check fails a layout in which any pin
differs from it.

7. Clocking
===========

The core clock enters on the west edge at the southwest corner. A trunk
runs on M5 to M7 with double width and double spacing to the center of the
core, and the tree branches from there to the leaves. The trunk stays on M7 and below
because M7 is the top signal layer and the power mesh takes M8 and M9. The
farthest sinks, at the northeast corner, lie about 280 um from the clock pin
along the routes at the outline of the first synthesis (314 um at the
plan's).

The tree is built to the targets in the table below, at SS and FF.

.. table:: Clock tree targets

   ======================================  ============================================
   Item                                    Target
   ======================================  ============================================
   Insertion delay                         350 ps, to balance with the cluster's other
                                           blocks
   Skew                                    80 ps over every sink, macro clock pins
                                           included
   Port registers                          Within 40 ps of the mean clock arrival
   Clock pin slew at the typical corner    60 ps
   ======================================  ============================================

The two clock pins of a macro load 50 fF together (estimate). On a shared
leaf buffer they would raise its slew to about 144 ps at the typical corner
and delay the other flops on that leaf by about 65 ps at SS (estimates).
Each macro therefore has its own clock buffer one level above the leaves,
and the macros count as sinks when the tree is balanced.

Sign-off holds registers on port paths to 53 ps of the mean arrival (5% of
the period). A tree inside 80 ps of skew can still leave north and east port
registers 66 ps late, because they lie farthest from the root. The tree
therefore keeps port registers within 40 ps of the mean, which leaves 13 ps
for the difference between the tree's own estimate and extracted timing.
With a minimum outside delay of 0, a port register clocked after the mean
needs that much delay on its input for hold. The 40 ps bound keeps those
hold buffers few.

The sign-off figures for skew and insertion count only the level's own
registers. A script of the project, written with the clock tree, measures
both over every sink, macro clock pins included, and fails on a miss.

The APB clock has a small tree of its own from the west edge, with no
insertion target. Signals cross between the clocks only through the
synchronizers of the register crossing and the reset handshake.

8. Power grid and IR drop
=========================

Cells and macros share one supply pair, ``VDD`` and ``VSS``. The grid layers
are given in the table below.

.. table:: Power grid

   ======  ==========================================  ================  ========
   Layer   Use                                         Width             Pitch
   ======  ==========================================  ================  ========
   M1, M2  Rails along the cell rows                   0.018 um
   M5      Straps across the core                      0.12 um           5.4 um
   M5      Straps over each macro to its M4 supply     0.12 um           2.16 um
           pins
   M6      Straps across the core                      0.288 um          5.4 um
   M7      Sparse straps across the core               0.544 um          21.6 um
   M7      Straps over each macro                      0.544 um          4.32 um
   M8      Mesh                                        1.2 um            5.4 um
   M9      Mesh, the block's supply pins               1.6 um            10.8 um
   ======  ==========================================  ================  ========

M6 and M8 both run east to west, so M7 straps join them. Across the core
they are sparse and take about 5% of the M7 signal tracks. Each register
file draws 4 mW (5.7 mA), which is too much to carry sideways on M6 to the
sparse straps, so every macro has M7 straps of its own from M6 to M8. The
M9 pitch puts a pin pair over the east column of macros. The macro straps
on M5 reach the M4 supply pins of every macro whatever the core pitch
leaves above it, so a macro's current reaches the mesh without passing
through the cell rails.

The IR drop budget is given in the table below.

.. table:: IR drop budget

   ====================================  ========================================
   Item                                  Value
   ====================================  ========================================
   Supply at the typical corner          0.7 V
   Static drop on each rail              2%, 14 mV on ``VDD`` and on ``VSS``
   Macro power                           4 mW each, 72 mW for the 18 (estimate)
   Cell power                            From the activity of the sustained
                                         workload on the final netlist
   Feed                                  The block's M9 pins
   ====================================  ========================================

The densest load is the north row of ten macros (eight tables and the load
record), about 40 mW in a band 34 um tall (estimate). The 2% is this level's
share of the chip's budget. The drops of the levels above add to it, so they
are budgeted apart.

9. Scan and clock gating
========================

Scan is full and muxed-D, with SDFH cells in eight chains. Synthesis maps
plain flops, and each is replaced after the floorplan by the scan flop of
the same drive and threshold voltage. The first stage of every synchronizer
keeps its plain flop, because a chain through it would be a path into the
crossing.

Chains 0 to 6 hold the ``clk`` flops, split into stripes of equal count
from west to east, and chain 7 holds the ``apb_pclk`` flops, so no chain
mixes the two clocks. Within a chain the flops are linked in bands of 2 um
from south to north, alternately west to east and back, after a first
global placement. The ports ``scan_in`` and ``scan_out`` are 8 bits wide,
and ``scan_out`` is tied low in the RTL until stitching connects it.
``scan_en`` reaches every scan flop and clock gate through a buffer tree
built by place, with a fanout of at most 24.

In the first synthesis, 7,920 flops became scan flops and 11 synchronizer
first stages stayed plain. Chains 0 to 6 hold 1,123 or 1,124 flops each and
chain 7 holds 56, so a full shift takes 1,124 cycles, about 11.2 us at
100 MHz. The ``scan_en`` tree has 358 buffers.

There are two modes. ``scan_en`` is 0 by case analysis in ``func`` and 1 in
``shift``, where both clocks run at 100 MHz and both resets are held
inactive. The macros are not scanned and hold random data after shift, so a
core reset and its sweep follow every scan test.

Clock gates are ICG cells behind ``stlf_clock_gate``, with the test enable
tied to ``scan_en`` so that every gate passes the clock during shift. They
gate wide registers that share one enable: the store queue entries, the
verify window entries, the training queue and the event counters. The gated
flops stay on the chains of their clock.

10. Sizes and margins
=====================

10.1 Cycle budget
-----------------

A register-to-register path has about 995 ps, as the table below derives.
The derates are 5% early and late on cells and nets. Their share is counted
only on the clock branches below the part of the tree that launch and
capture share.

.. table:: Register-to-register budget at SS

   ============================================================  ============
   Item                                                          Time
   ============================================================  ============
   Period                                                        1,066.7 ps
   Setup uncertainty                                             -32 ps
   Setup of the capturing flop and OCV on both clock branches    about -40 ps
   Available                                                     about 995 ps
   ============================================================  ============

The RTL is pipelined to this budget at about 20 to 25 gate levels a stage at
most. An SRAM read takes about 240 ps of a stage (estimate). After the first
placement, with ideal clocks, the worst endpoint was required at 992.4 ps,
so its setup took about 42 ps. The share of clock OCV is known only once the
clock tree is built.

10.2 Port budgets
-----------------

Port budgets count from the mean clock arrival at the registers. The outside
is referred to that mean, so only the capture branch carries OCV, and setup
and OCV together take about 28 ps. The budgets on each edge are given in the
table below.

.. table:: Port budgets

   ======  ===========================  ================  ===============
   Edge    Ports                        Outside (limit)   Inside the unit
   ======  ===========================  ================  ===============
   North   ``rn_``                      540 ps            467 ps
   East    ``ld0_``, ``ld1_``, ``st_``  380 ps            627 ps
   South   ``l1_``                      420 ps            587 ps
   West    ``cm_``                      560 ps            447 ps
   West    ``apb_`` (10 ns clock)       4 ns              about 5.9 ns
   West    ``scan_``, ``rst_n``         40% of the clock  about 55% of the
                                                          clock
   ======  ===========================  ================  ===============

Every input reaches its register through a few levels of logic at most,
such as an enable or the address hash of a commit load, and every output
leaves a register. The inside budgets thus mostly cover the wire between a
pin and its register, which the placement of port registers near their edge
keeps short.

10.3 Slowest paths
------------------

The slowest paths known before synthesis are estimated in the table below.

.. table:: Path estimates

   ==============================================  ============  ================
   Path                                            Estimate      Slack
   ==============================================  ============  ================
   Predictor read, tag compare, table and way      490 ps        about 505 ps, of
   select, threshold (240 + 40 + 120 + 90 ps)      (estimate)    which 60 ps is
                                                                 kept for ECO (b)
   Store numbering and predicted index             350 ps        about 645 ps
   Wire across the core, 190 um                    about 100 ps  one crossing a
                                                                 stage
   ==============================================  ============  ================

The predictor estimate rests on the typical-only SRAM Liberty and is an
estimate. The two tables and two ways meet in one compare tree before the
result leaves for the north edge. The numbering path sets the next group's
tails and cannot be split, which is why it is kept in one stage.

After the first placement the ten slowest paths all ran from the read of
last-writer copy B through 25 levels of compare and hash logic in the
verifier to the training registers. The worst had 46.4 ps of slack, with
239.8 ps of macro clock to output (218 ps derated by 10%), so the figure is
an estimate. The SLVT share was 5.2% of the placed cells.

The two ECO paths of section 11 are read on the final layout by ``make
eco-paths`` at SS with extracted parasitics. At closure (run 12) they keep
the slack given in the table below, above the 60 ps kept for the ECOs.

.. table:: ECO path slack at closure

   ==============================================  =========  ==========
   Path group                                      Endpoints  Worst
   ==============================================  =========  ==========
   Forwarding status and narrow flags, F1 to F5,   75         +230.9 ps
   load pipe 0
   The same, load pipe 1                           75         +215.0 ps
   R2 compare and select to the predictor's        24         +152.8 ps
   result registers
   ==============================================  =========  ==========

10.4 Verify window
------------------

The window must hold every group from C3 until its verdict leaves while one
group enters each cycle. The longest common case is a suspect load behind an
older store of its own group, with an L1 that takes every request at once
and answers a read in 5 cycles, the load hit latency that the core's
scheduler assumes. A re-executed load read its line shortly before, so it
normally hits. The steps of that case are counted in the table below from
the commit transfer at edge t, with the latencies of the RTL (section 13.2).

.. table:: Verdict of a suspect load behind a store of its group

   ============================================  ========
   Step                                          Edge
   ============================================  ========
   Commit transfer                               t
   Group enters the window                       t + 4
   ``l1_drain_valid`` rises after                t + 8
   Drain handshake                               t + 9
   ``l1_reexec_valid`` rises after               t + 11
   Re-execution handshake                        t + 12
   Response handshake                            t + 17
   ``cm_rsp_valid`` rises after                  t + 20
   ============================================  ========

Such a group holds its window entry for 16 cycles, and a suspect load with
no store ahead of it gives its verdict after edge t + 14 and holds its entry
for 10. A window of 16 groups therefore covers the longer case at one group
a cycle. ``cm_ready`` is registered, so its credit counts the groups in C0
to C3 against the same room. A run of such groups, or a slower L1, fills the
window, and ``cm_ready`` then falls and stalls commit, which loses nothing.

Loads have a room of their own, 8 entries in each of two banks, because the
stages C0 to C3 carry no value and no address. A load holds its entry from
the commit transfer to its verdict. With one group arriving each cycle, the
loads in C0 to C3 take four entries of a bank, and three are left for loads
that wait for a re-execution. At about 10 cycles each, these carry about
three re-executions in ten loads at the full rate.

10.5 Training queue
-------------------

Two verdicts a cycle can each give a training, and the tables take one
training a cycle, because each macro has one write port and a training
writes both copies of its table. From an empty queue the first cycle with
two trainings adds two entries, because a training leaves no earlier than
the edge after it enters, and each further such cycle adds one. The four
entries therefore ride out three such cycles in a row, and the fourth drops
one training. Most verdicts give no training, and a dropped one costs only
prediction accuracy. ``TRAININGS_DROPPED`` shows the rate in the sustained
workload. An entry holds about 42 bits (PC hash, path history, hit
information, kind, distance and confidence).

10.6 Store queue size
---------------------

``SQ_ENTRIES`` is 64 in the plan, and any value from 48 to 64 is accepted.
The macros have 64 rows whatever the value, so it moves only the entry flops
and the logic that reads them. An entry holds 13 flops of state (the
data-written flag, a 10-bit hash and the 2-bit size code), and both load
pipes and the in-flight compare select from them. Whether an entry is in use follows from
the drain pointer and the tail alone. The table of committed stores adds 53
flops for each entry (doubleword address and byte mask), which the drain
and the proof of forwarding read (section 3.3).

The value is set after the first synthesis to bring the cell count nearest
50,000, and the outline is then derived from that netlist. The first
synthesis at 64 entries, the largest value accepted, gave 22,239 cells, so
``SQ_ENTRIES`` is 64. At the RTL freeze the level has 31,088 cells, and
31,734 after the closure changes, with a starting utilization of 46.3% in
the frozen outline. The gap to 50,000 is left open, because no logic is
added to reach a size, and the outline follows the smaller netlist. The
ceiling of 62,000 cells in the limits is twice the planned size of about
31,000, because synthesis settings alone move the count by half.

10.7 Throughput
---------------

Each cycle the unit predicts and verifies two loads and commits and drains
one store. The resources that set this rate are listed in the table below.

.. table:: Resources a cycle

   ================================  ==============================================
   Resource                          Serves each cycle
   ================================  ==============================================
   Predictor copies A and B          Two lookups
   Load record banks                 Two record writes at rename, two reads at
                                     commit
   Last-writer copies A and B        Two reads, and one store's write to both
   Store data copies                 Two load pipes and one drain read
   L1 drain port                     One store
   L1 re-execution port              One load
   ================================  ==============================================

A group of three or four loads takes two cycles, which still averages two
loads a cycle. The goals of 1.98 loads and 0.99 stores a cycle leave 1% for
stalls. The SSN wrap costs 128 cycles of sweep every 65,535 stores, 0.2% at
one store a cycle, plus the time that the core takes to empty its pipeline.
The sustained workload of the testbench measures all three rates and states
the share of loads re-executed.

Stores and re-executed loads form a chain. A store drains only after every
older load has its verdict, and a younger load is re-executed only after
that drain. One link of store drain, re-execution of a younger load and
grant of the next store takes about 12 cycles plus the L1 latency, and the
one re-execution port serves one load a cycle. A bypassed load whose
forwarding is proven passes at C3 and stays out of that chain (section
3.3), so the rate holds while re-executions stay rare. Each re-execution
with a younger store behind it costs commit about 12 cycles, so 1.98 loads
a cycle allows about one re-execution in 2,400 loads.

A load delayed on a store just before it waits for that store's drain and
its own L1 read, so commit is serialized behind it. In part
``partial_writer`` of the testbench (two 4-byte stores and a 4-byte load of
the older one, finding R28), with the delayed load's L1 read answered one
cycle after the drain pointer passes the store, each iteration takes about
13 cycles, 0.077 loads a cycle, with no flush. Before the training rule of
section 3.6 the same loop verified 0.073 loads a cycle with 42 flushes in
1,000 loads. The proof cannot pass such a load, because the younger store is
the last writer of the doubleword.

A store holds its queue entry from rename until its drain, about 10 cycles
after its commit. At one store a cycle the 64 entries therefore cover a
rename-to-commit latency of the core of up to about 53 cycles (37 at 48
entries). The load record of 255 loads covers about 120 cycles at two
loads a cycle.

The measured rates are given in the table below. The stated window runs
groups of one store and two loads, each load bypassed from a store that
covers it, 0 to 21 stores back, on a core that commits 29 cycles after
rename. The same warm-up traffic is measured with bypassing off and with
one load of each group never predicted, for comparison.

.. table:: Throughput of the sustained workload

   ==============================  ============  ===========  ===========  ============
   Window                          Predicted     Verified     Stores       Re-executed
                                   a cycle       a cycle      a cycle      share
   ==============================  ============  ===========  ===========  ============
   Stated (goals)                  2.0000        2.0000       1.0000       0
   Bypassing off                   1.9995        1.9995       0.9998       0
   One load never predicted        0.9997        1.9993       0.9997       0
   ==============================  ============  ===========  ===========  ============

Before the proof of forwarding every bypassed load was re-executed, and the
window with one forwarded load a group reached only 0.067, 0.133 and 0.067
(Aarau-STLF Design Review, findings R17 and R20).

11. ECO provisions
==================

ECO (a) gives the replay code 3 to a forwarded load whose store is narrower
than the load. The base already keeps each store's size code in its entry
flops, compares it with the load's size in F1 and carries the result to F4
in one flop a stage, for the ``NARROW_FORWARDS`` counter (section 2.4). The
ECO then changes only the status and the data that F4 registers, a few
gates on the forwarding valid term. Without that provision the ECO would
have to add the 128 size flops and a 64-way select in each load pipe, about
300 cells, which is the whole allowance of an ECO. ECO (b) adds a 2-bit
threshold register in the core domain, read on the R2 select path, about 40
gates and 2 flops. The base keeps status code 3 reserved, and reserved bits
of ``CONTROL`` for the threshold. The crossing carries whole 32-bit words,
so the new field needs no new synchronizer.

Spare gates are placed after global placement at the centre of each load
pipe and of the predictor: 16 gates and a tie-low cell in each group (two
NAND2, two NOR2, two inverters, AOI22, OAI22, AO22, AOI21, OAI21, XOR2,
NAND3, NOR3, AND2 and a buffer), with every input tied low and dont_touch
set. No spare flop is placed, because a dont_touch flop stops the tree
builder. An ECO adds its flops as new cells instead.

ECO (a) is also made as a metal-only change on these spares, the revision
``stlf_eco_a_metal``. It forms the replay code once after the F3 status
registers of each load pipe and moves no cell. The spares that it takes and
those left in each group are given in the table below.

.. table:: Spare gates used by the metal-only form of ECO (a)

   =======  ==========================================  ===========================================
   Group    Used                                        Left
   =======  ==========================================  ===========================================
   fwd0     ``spare_fwd0_10`` OAI21 (status bit 0),     13: NAND2, two NOR2, two inverters, AOI22,
            ``spare_fwd0_07`` OAI22 (status bit 1),     AO22, AOI21, XOR2, NAND3, NOR3, AND2 and
            ``spare_fwd0_00`` NAND2 (old condition      the buffer
            for ``NARROW_FORWARDS``)
   fwd1     ``spare_fwd1_10``, ``spare_fwd1_07`` and    13, as in fwd0
            ``spare_fwd1_00``, as in fwd0
   predict  none                                        all 16
   =======  ==========================================  ===========================================

The base provides no spare flop, and spares only at the two load pipes and
the predictor. A change that needs a new register, such as ECO (b), or
that lies in another unit, cannot be made in metal alone on this base: it
needs new cells, and so new base layers.

Both paths keep at least 60 ps of setup slack at SS at base sign-off. The
check ``make eco-paths`` reads the final layout and reports the worst slack
into the forwarding status and data registers from F1 to F5 of each load
pipe, and into the predictor's result registers after the R2 compare and
select. The measured figures are given in section 10.3.

The macros, the clock tree and the pins stay fixed. An ECO adds or resizes
at most 300 cells and moves at most 2% of the instances. Its new flops join
existing clock leaves and scan chains. Each ECO is proved equivalent to its
changed RTL and signed off with the same limits as the base, with the base
database as its frozen start.

12. Model checking
==================

The ordering and replay rules of the verifier were checked in Murphi before
its RTL was written, at the smallest size at which requests collide. Two
models cover them. ``make model`` runs both outside CI with rumur, whose C is
compiled with ``-O2 -mcx16`` and run on 4 threads with stuttering deadlock
detection and a limit of 300 s. The results are given in the table below.

.. table:: Model checking results

   =====================  ===============================================  ================  ======  ===================
   Model                  Size                                             States            Time    Result
   =====================  ===============================================  ================  ======  ===================
   Messages               4 instructions, 2 addresses in one bucket,       2,619,972         218 s   No error
                          queue of 2, load record of 2, all 128 programs
   Commit pipeline        3 instructions, 2 addresses in one bucket,       174,973           100 s   No error
                          window of 2 groups, 2 stores, 2 re-execution
                          slots, one reuse of each drained entry, all
                          32 programs
   Commit pipeline, once  4 instructions, an earlier version without the   more than         343 s   No error found,
                          refetched loads and the table of committed       4,090,000                 search stopped
                          stores                                                                     unfinished
   =====================  ===============================================  ================  ======  ===================

Both models check in every state that no message arrives that its receiver
does not expect, that a load holds its program's value when the core takes
a pass verdict, and that every re-execution reads the value of its youngest
older store. They also check for deadlock, and that every reachable state
can still reach the end of the program, with every verdict given, every
store drained and its last-writer entry written. Probe invariants that must
fail showed that a flush, a dropped rename, a recovery dropped by its epoch,
a squashed request in the re-execution register, a discarded L1 response
and a re-execution waiting behind a store in the drain register are all
reached. The search at 4 instructions had not ended after 343 s, with
215,077 states still queued, so the committed pipeline model stays at 3
instructions. Most of the time of the message model goes to the proof that
the end of the program can still be reached, which runs on one thread.

12.1 Message model
------------------

The message model runs a fixed program through rename, execution, commit,
verification and drain, with every message between the core, the unit and
the L1 as one step. Each store writes its program index, so a load's value
is the index of its youngest older store to the same address. A load may
take any prediction that rename can give.

A bypassed load commits its predicted store's data, when the entry holds
that store with its data written, L1 data read at any time, or L1 data read
once its queue position has left the range from the drain pointer to the
tail (status 2). The core reports the first on ``cm_forwarded`` and the last
on ``cm_refetched``. Each store's address is copied at its commit into its
entry's row of the table of committed stores, and a bypassed load takes its
predicted store's row in the step of its own commit, after the rows of the
older stores of its group. A store's address stays in its entry after the
drain, until the next store in the entry executes. The queue of 2 lets the
third store reuse the first store's entry and overwrite its row.

It leaves out the SSN wrap and the sweeps, reset, the predictor tables and
training, byte masks and sizes (every access is a whole doubleword, so the
cover term of the proof of forwarding is not checked), the rename pipeline
(rename is one step, checked by epoch), the capacity of the window, and the
timing of every handshake. Stores always execute before they commit. The
core sets ``cm_forwarded`` and ``cm_refetched`` only as Aarau-STLF
Interface, section 6.3, allows.

12.2 Commit pipeline model
--------------------------

The commit pipeline model follows C0 to C3, the window, the drain and the
re-execution port cycle by cycle, with the last-writer table and only the
stalls and bypasses that this specification states. One rule firing is one
clock edge. The core, the L1 and the tail register of rename are its
environment. A load that is not predicted or is delayed reads the L1 in any
cycle after the drain pointer allows it. A bypassed load returns its
predicted store's data while that store is in the queue, L1 data at any time, or L1 data with ``cm_refetched`` once the
drain pointer has passed its predicted store. A store's row of the table of
committed stores is written as its group leaves C2. The program's stores
lie in one lap of the queue, and once a store has drained, a store younger
than the program can execute into its entry with either address.

It leaves out the sizes of the RTL (a window of 16 groups, 16 stores and 8
re-execution slots), the SSN wrap, the sweep and reset, training, access
sizes, and rename beyond its tail register. It finds the predicted store's
row by its SSN rather than by the queue position recorded at rename
(section 13.2). The drain takes one cycle from its grant to the
``l1_drain_*`` register.

12.3 Seen to fail
-----------------

Each rule was broken on purpose in a copy of a model, and every copy failed.
The copies are listed in the table below. The first three rows of each model
drop one term of the proof of forwarding (section 3.3), the fourth takes the
predicted store's address from its entry as last written by an execute
instead of from the table of committed stores, and the next two break the
rule of a refetched load. The cover term has no copy, because neither model
has byte masks or sizes.

.. table:: Broken copies

   ===========  ============================================================  =======================================
   Model        Change                                                        Error
   ===========  ============================================================  =======================================
   Messages     Proof of forwarding without the forwarded term                Committed load holds a wrong value
   Messages     Proof of forwarding without the writer term                   Committed load holds a wrong value
   Messages     Proof of forwarding without the address term                  Committed load holds a wrong value
   Messages     Address term from the entry's latest execute                  Committed load holds a wrong value
   Messages     A refetched load passes whatever LW is                        Committed load holds a wrong value
   Messages     The core sets ``cm_refetched`` for an L1 read at any time     Committed load holds a wrong value
   Messages     LW taken from the table alone, with no compare                Committed load holds a wrong value
   Messages     A store drains without waiting for older verdicts             Re-execution reads a stale value
   Messages     A re-execution does not wait for older drains                 Re-execution reads a stale value
   Messages     Rename applies a recovery of an old epoch                     Freed record belongs to an older load
   Messages     The retire count takes a load when it passes at C3            Retire of another load's record
   Pipeline     Proof of forwarding without the forwarded term                Committed load holds a wrong value
   Pipeline     Proof of forwarding without the writer term                   Committed load holds a wrong value
   Pipeline     Proof of forwarding without the address term                  Committed load holds a wrong value
   Pipeline     Address term from the entry's latest execute                  Committed load holds a wrong value
   Pipeline     A refetched load passes whatever LW is                        Committed load holds a wrong value
   Pipeline     The core sets ``cm_refetched`` for an L1 read at any time     Committed load holds a wrong value
   Pipeline     A re-execution also waits for the store of its own group      Deadlock
   Pipeline     The drain grant waits for every load of its group             Deadlock
   Pipeline     The compare misses the store of the group in C3               Committed load holds a wrong value
   Pipeline     A store leaves the compare in the cycle of its table write    Committed load holds a wrong value
   Pipeline     The drain pointer moves at the offer, not the handshake       Committed load holds a wrong value
   Pipeline     Rename takes a recovery without the epoch check               Recovery accepted with or after a flush
   Pipeline     A squashed request in the re-execution register is not        Response of a squashed load taken as
                counted for discard                                           live
   Pipeline     A re-execution waits only until older stores are offered      Re-execution reads a stale value
   Pipeline     A pass verdict carries the current epoch register             Pass verdict in another epoch
   ===========  ============================================================  =======================================

The copies fail in these cases, with store S predicted for load L and A and
B sharing one bucket:

- Forwarded. S to A, L from A takes L1 data before S drains.
- Writer. S to A and a second store to A, then L from A.
- Address. S to B, L from A.
- Latest execute. S to B, L from A. S drains, and a younger store to A
  executes into its entry before the check of L reads the address.
- Refetched, any LW. S to A and a second store to A, then L from A. S
  drains, L reads the L1 after status 2 and commits with the second store
  still undrained.
- Refetched at any time. S to A, L from A reads the L1 before S drains.

The last copy models a core that breaks the rule of ``cm_refetched``
(Aarau-STLF Interface, section 6.3). The verifier cannot detect such a core,
so its failure is expected, and it shows that the models tie the refetched
read to the drain of the predicted store. The copies of the first six rows of
each model were made from the models as now committed. The other copies
were made before the proof of forwarding was added, and were not run again.

12.4 Findings
-------------

The models found five faults in the rules as first written. Each is fixed in
this specification.

- Aarau-STLF Architecture Plan, section 6, let a re-execution go once every
  older store had been sent. A store offered to the L1 but not yet accepted
  is not in the L1, so the re-execution can read the old value, and an
  unpredicted load that read the same stale value passes with it. The rule
  now waits for the drain handshake (section 2.6).
- A retire count of the loads whose verdict is given in a cycle can count a
  younger load that passes at C3 while an older one waits for its
  re-execution, and the load record then frees the older load's entry. The
  count is now taken in program order from the oldest load that still holds
  a record, when its group's verdict leaves the window.
- A compare in C3 against the stores whose last-writer write had not landed
  misses a store whose write is applied in the cycle of the table read, and
  the store of the group one stage ahead. The compare is now made in C2
  against both (section 3.4).
- The epoch of a verdict was not defined for a pass that leaves after a
  younger load's flush has been decided. A pass now carries its own group's
  epoch and a flush the toggled one (section 2.6).
- The rule that the drain pointer moves only after the handshake also
  protects the undrained count that rename records, not only the delayed
  loads (section 2.7).

No fault was found in the ordering of a store and suspect loads in one
group, in the epochs, or in the flush rules as now written.

12.5 Counterexamples as tests
-----------------------------

Each counterexample is to be a case of the testbench, and the table names
the run that holds it. Addresses A and B below
share a last-writer hash and lie in different doublewords, for example
0x0000_0000_1000 and the same with bits 3 and 13 inverted. Each case ends
with every group answered, every store drained once, and the L1 image equal
to the program's. The cases are listed in the table below.

.. list-table:: Counterexample cases
   :header-rows: 1
   :widths: 5 35 40 20

   * - No.
     - Case
     - Expected
     - Run
   * - 1
     - Bypass across a shared hash. A load L from B with one PC learns a
       store to B and is confirmed, and then a store S to A, of B's hash,
       stands at the same distance, so that L bypasses from S.
     - S drains, L is re-executed at B and flushes, and a clear training
       is sent for L's PC.
     - ``hazards``
   * - 2
     - A store and unpredicted loads of its address in one group, in the
       orders {S, L}, {L, S}, {L, S, L}, {S, L, L} and {L, L, S}, each load
       executed before S drains.
     - Every group is answered within 40 cycles. A younger load's
       re-execution starts only after S's drain handshake, and S's drain
       starts only after every older load's verdict.
     - ``hazards``
   * - 3
     - S to A, and in the next cycle an unpredicted load L from A with a
       stale value.
     - L is re-executed and flushes.
     - Not yet covered
   * - 4
     - S to A alone, then an unpredicted load L from A with a stale value,
       renamed while S was undrained, and committed 0 to 12 cycles after
       S, so that its table read falls before, in and after the cycle of
       S's last-writer write.
     - L flushes at every placement, and passes when committed again.
     - Not yet covered
   * - 5
     - The L1 makes a write visible only at its handshake, and holds
       ``l1_drain_ready`` low for 5 cycles while S is offered.
     - ``st_drain_index`` moves only in the cycle after the handshake. An
       unpredicted load renamed meanwhile counts S as undrained, and a
       load delayed on S reads A only after the pointer moved. Both commit
       with S's value and no flush.
     - ``predictor``, and the drain pointer check of every run
   * - 6
     - A load flushes at edge d. A recovery with the old epoch and a
       younger checkpoint is sent in cycle d - 1, d, d + 1 or d + 3, one
       per run.
     - After the flush verdict, the first store renamed gets the queue
       position of the flush tail and the first load its record index.
     - ``flush_recovery``
   * - 7
     - Two bypassed loads in consecutive groups, the first wrong, with the
       second load's request held in the re-execution register and both
       responses late. A third load is re-executed after the flush.
     - One flush. The second request is sent once, and the third load is
       judged on its own data.
     - Not yet covered
   * - 8
     - Three groups, the third with a wrong bypassed load, and
       ``cm_rsp_ready`` low until the flush has been decided.
     - The first two verdicts pass with the old epoch, and the third
       flushes with the new one.
     - Not yet covered
   * - 9
     - {S to A, L from A}, L unpredicted with a stale value, and
       ``l1_drain_ready`` low for 6 cycles.
     - ``l1_reexec_valid`` stays low until after the drain handshake, and
       L flushes.
     - The re-execution check of every run, with drains held back
       in ``random`` and ``full``
   * - 10
     - A group of a bypassed load and an unpredicted load from an address
       with no store, with ``l1_reexec_ready`` held low.
     - ``lr_retire`` stays 0 until the bypassed load's verdict and then
       counts 2.
     - Not yet covered

13. RTL decisions
=================

13.1 Rename and data side
-------------------------

The rename and data side is built from ``stlf_predictor``,
``stlf_seq_alloc``, ``stlf_load_record`` and ``stlf_store_queue``. The store
queue holds both load pipes (``stlf_fwd_pipe``), and the store queue
occupancy is kept in ``stlf_seq_alloc`` beside the numbering logic that
reads it. The decisions below complete sections 2 to 4.

Each table holds 256 sets of two ways. Bit 7 of the set index selects the
macro half and bits 6 to 0 the row, and a row holds way 0 in bits 31 to 0
and way 1 in bits 63 to 32. The index and tag of each table are given in the
table below, with ``pc`` the 12-bit PC hash and ``path`` the 16-bit path
history.

.. table:: Table index and tag

   =====  ========================================  ============================
   Table  Set index                                 Tag
   =====  ========================================  ============================
   PC     ``pc[7:0]``                               ``pc[11:8]``
   Path   ``pc[7:0] ^ path[7:0] ^ path[15:8]``      ``{path[15:0], pc[11:8]}``
   =====  ========================================  ============================

Both tags keep the bits that the index drops, so an entry hits only for its
own PC hash and path, and no two loads alias inside a table. A way holds,
least significant first, valid (1 bit), confidence (2), distance (6), tag
(20, of which the PC table uses the low 4) and 3 reserved bits written 0. A
lookup takes the path table before the PC table and way 0 before way 1. The
threshold compare (confidence at least the threshold) is made for every way
in parallel with the tag compare. The threshold is a 2-bit constant of 1,
which ECO (b) replaces by the register.

A training writes one way under a bit mask, with contents taken from the
message alone, because the read ports belong to the lookups. Each message
carries the confidence that the load record holds for the hit (bits 32 to
31). The writes are given in the table below.

.. table:: Training writes

   ===========================  ===========  ======================================================
   Kind                         Hit          Write
   ===========================  ===========  ======================================================
   Confirm                      Yes          Confidence field only, the recorded confidence plus 1,
                                             at most 3
   Replace, or clear with a     Yes          Whole way of the hit (valid, tag, new distance,
   distance                                  confidence 0)
   Clear without a distance     Yes          Whole way cleared
   Replace, or clear with a     No           New entry in both tables, in the way named by a victim
   distance                                  bit, with confidence 0
   Any other                                 None
   ===========================  ===========  ======================================================

The victim bit starts at way 0 and toggles at each allocation. A confirm
raises the confidence to at most one more than the load saw at rename, even
when another training has changed the entry since, because the set is not
read. The queue takes port 0 before port 1 and releases one message a cycle.
Its write is registered and reaches the macros in the next cycle, so a
training that enters an empty queue at edge t is written at edge t + 2 and
is seen by a lookup whose table read is at edge t + 3 or later. During the
sweep, trainings wait in the queue.

Rename stalls a pass in R3 for the conditions in the table below.
``rn_ready`` is low in reset, from the cycle after the sweep or a last-writer
clear begins until it ends, while the input buffer holds two groups, and in
the cycle after the transfer of a group with three or four loads.

.. table:: Rename stalls

   ===================  =====================================================================
   Stall                Condition
   ===================  =====================================================================
   Response full        The spare response register holds a response
   Store queue room     On the group's last pass, stores in use plus the group's stores
                        exceed ``SQ_ENTRIES``
   Load record room     Loads in use plus the pass's loads exceed 255
   SSN wrap             The SSN tail plus the group's stores exceed 65,535, on any pass
   Wrap in progress     From the wrap stall until the SSN tail is reset
   ===================  =====================================================================

Stores are numbered and allocated on the last pass of their group, and load
records are written on the pass that carries the load. The load record
holds at most 255 loads, so that a restored tail equal to the head always
means an empty record. SSN 65,535 is never assigned.

For a load with k older stores in its group, the youngest older store is at
position ``sq_tail + k - 1`` with SSN ``ssn_tail + k - 1``, and the number
of undrained older stores is ``sq_used + k``. The tail and the count are
those at the start of the R3 cycle, so a store whose drain completes in that
cycle still counts as undrained. A store leaves the count at the edge after
its drain handshake. A load that is not predicted gets index 0 and color 0.
The load record keeps the hit information, distance and confidence of the
lookup whether or not the load was predicted, so that training can find the
entry when ``PREDICT_EN`` is clear or the store has drained. Without a hit
the hit information is 0.

A group's epoch is compared when the group reaches the head of the input
buffer, and a stale group is dropped there in one cycle. A recovery is
accepted when its epoch is current and no flush comes in its cycle. A flush
in cycle c drops every group in the pipeline, the group transferred in cycle
c, and the responses waiting in the output and spare registers. A response
transferred in cycle c is still delivered. The tails are restored at the end
of cycle c. A recovery transferred in cycle c drops the same, and its tails
are restored at the end of cycle c + 1 unless a flush comes in that cycle.
A recovered SSN tail larger than the current one can only come from a
checkpoint taken before an SSN wrap, and SSN tail 1 is used instead. The
occupancy counts are taken again from the pointers one cycle after a
restore, so ``STATUS`` can show the old count for that cycle.

At an SSN wrap, ``wrap_request`` pulses once when the store queue and the
load record are both empty. Rename waits until it has seen the last-writer
clear begin and end, and sets the SSN tail to 1 at the end of the first
cycle in which the clear has ended. A flush or recovery before the request cancels the
wrap together with the stalled group. After the request the wrap completes
in any case.

A store writes its bytes into their lanes, shifted left by 8 times the low
three address bits, and zeros into the other lanes of the row. The address
macro holds the doubleword address and the byte mask as executed. The hash
and the 2-bit size code are kept in entry flops. The data-written flag clears one cycle after the entry
is allocated and rises at edge t + 2 for a store accepted at edge t. In F1 a
load gets status 0 when its position lies between the drain pointer and the
tail and the flag is set, status 1 when it lies there and the flag is clear,
and status 2 otherwise.

The event outputs for predicted, bypassed and delayed loads count the loads
of each pass that R3 processes and are registered, so they appear one cycle
later. They include loads of a group that a flush or recovery drops before
its response. Retries are counted as results with status 1 leave F5.

Timing at the ports, with nothing stalled, is given in the table below.

.. table:: Rename and data side timing

   ======================================  ===============================================
   Event                                   Timing
   ======================================  ===============================================
   Rename group of at most two loads       ``rn_rsp_valid`` high after edge t + 3, response
   transferred at edge t                   transfer at edge t + 4 at the earliest
   Group of three or four loads            One cycle more
   Core reset released                     ``rn_ready`` high in the cycle after the
                                           128-cycle sweep ends (Aarau-STLF
                                           Interface, section 2)
   Recovery transferred at edge t          Pipeline emptied at edge t, tails restored at
                                           edge t + 1
   Flush decided at edge t (the epoch      Pipeline emptied and tails restored at
   toggles)                                edge t + 1
   ======================================  ===============================================

The commit side must keep four rules for the front. The load record head
never advances over a flushed or squashed load. The training message carries
the record's confidence bits. A drain handshake is reported only while the
queue holds an undrained store. The tails of a flush are never older than
the drain pointer and the load record head.

A trial synthesis of these units alone, at the slow corner with LVT and RVT
cells, gave about 17,000 cells against the 31,000 planned, and the first
synthesis of the whole level gave about 7,100 for them (section 2.1). No
logic was added to close the gap. Their slack figures rest on the
typical-only SRAM Liberty and are estimates. The units pass a lint run and
two directed testbenches in the build area, at ``SQ_ENTRIES`` of 64 and 48.

13.2 Commit side
----------------

The commit side is built from ``stlf_verifier``, ``stlf_last_writer`` and
``stlf_drain``. The verifier grants each store that may drain with a
``drain_grant`` pulse, in store order, and the drain unit counts the grants
and follows the drain pointer with a pointer of its own. The verifier also
drives the last-writer reads and writes and passes the recorded confidence
with each training. The decisions below complete sections 2 and 3.

The verify window has three parts, each with its own room, and a list of
the loads to re-execute. They are given in the table below.

.. table:: Verify window

   ===============  =========  =====================================  ========================  ===============================
   Part             Entries    Contents                               Taken                     Given back
   ===============  =========  =====================================  ========================  ===============================
   Groups           16         Epoch, number of loads, a pending bit  When the group leaves C3  When its verdict leaves
                               for each load slot
   Store list       16         10-bit hash (the SSN follows from the  When the group leaves C3  At the end of the cycle of the
                               position)                                                        store's last-writer write
   Load entries     2 x 8      Value, doubleword address, offset,     At the commit transfer,   When the load passes at C3,
                               size, record index, group, youngest    in the bank of its slot   passes its re-execution, or at
                               older SSN, training fields                                       a flush
   Re-execution     16         References to the load entries, in     At C3                     At the load's verdict
   list                        program order
   ===============  =========  =====================================  ========================  ===============================

``cm_ready`` is a register. It is low in reset and from the cycle after the
sweep or a last-writer clear begins until it ends. It is also low when, with
a group taken at every edge at which it is high, one more group could find
no room. The groups in the window and in C0 to C3 plus one must not exceed
15, the stores likewise, and in each bank the load entries in use plus one
must not exceed 7. Without re-executions the verifier takes one group every
cycle (239 groups in 240 cycles in its testbench).

The work of each stage is given in the table below. A group taken at edge t
is in C0 in the cycle after t and enters the window at edge t + 4. A group
with an old epoch, and a group taken in the cycle in which a flush is
decided, are taken and dropped.

.. table:: Commit pipeline stages

   ================  =================================================================
   Stage             Work
   ================  =================================================================
   Commit transfer   Epoch check, load entries written, address hashes computed on the
                     way into C0, commit SSN and queue position counted
   C1                Load record reads and the store's hash read
   C2                Youngest older SSN, threshold, last-writer read, compare against
                     stores in flight, predicted store's entry selected
   C3                Last writer, proof of forwarding, decision, training of loads
                     that pass
   Window            Verdicts, drain grants, re-executions, last-writer writes
   ================  =================================================================

A load's youngest older SSN (yo) is the group's commit SSN minus 1, plus 1
when the group's store is older than the load. The record's own value must
equal it, which an assertion checks. The threshold is yo minus the distance
for a predicted load and yo minus the undrained count otherwise, and a load
is re-executed when it is bypassed or when its last writer is above the
threshold, except that a bypassed load whose forwarding is proven passes.

The address macro of the store queue holds each store's address and byte
mask from its execute. It is read in C1 for the store of each committing
group, and the row is written into the table of committed stores at the end
of C2, at the store's queue position. The drain reads a store's address and
mask from this table, so the macro's one read port serves commit alone. A
store can commit at the edge of its own execute, and its S1 write then
lands at the edge of the C1 read, so the row is passed on from S1 in that
case, as the hash is.

Rename records a predicted load's predicted queue position in the record
field of the undrained count, which only the other loads use, so C2 selects
the predicted store's row straight from the record, without arithmetic. A
predicted store in the load's own group (distance 0 behind an older store
of the group) is taken from the row that C2 is writing. The selected
address and mask are registered for C3, which compares them with the load's
doubleword address, offset and size from its load entry. An assertion
checks that the recorded position lies d + 1 - s stores back from the
group's commit position, where d is the distance and s is 1 behind an older
store of the group. ``cm_forwarded`` and ``cm_refetched`` travel with the
group from C0.

A store is granted once it is in the list and every older load
has its verdict, one grant a cycle. A re-execution is issued in program
order, one a cycle, once the count of ``drain_done`` pulses reaches the
load's yo. After ``drain_done`` the verifier registers the last-writer write
of the oldest store not yet written, the macros take it at the end of the
next cycle, and the store leaves the list at the same edge.

Re-execution data is taken in order into a first register stage, where the
load's bytes are compared. The data is shifted right by 8 times the offset,
and the low bytes of the size are compared with those of ``cm_value``. The
result is registered into a second stage, where a match gives the verdict
and a mismatch decides the flush. That stage always holds the oldest load
still without a verdict.

The latencies with nothing stalled are given in the table below.

.. table:: Commit side latencies

   ================================================  ================================================
   From                                              To
   ================================================  ================================================
   Commit transfer at edge t, every load passes      ``cm_rsp_valid`` and ``lr_retire`` after edge
                                                     t + 5, training after edge t + 4
   Commit transfer at edge t, a store with nothing   ``drain_grant`` after edge t + 5,
   older waiting                                     ``l1_drain_valid`` after edge t + 8
   Drain handshake at edge h                         ``drain_done`` after edge h, last-writer write
                                                     at edge h + 2, a waiting re-execution after
                                                     edge h + 2
   Commit transfer at edge t, a re-executed load     ``l1_reexec_valid`` after edge t + 5
   with nothing older to wait for
   Re-execution response at edge r                   Flush and epoch after edge r + 2,
                                                     ``cm_rsp_valid`` after edge r + 3 at the
                                                     earliest
   Reset released, or ``wrap_request`` at edge w     Last-writer clear for 128 cycles
   ================================================  ================================================

A verdict leaves for the oldest group in the window, one a cycle. A pass
carries the group's own epoch and ``cm_rsp_lr_index`` 0, and a flush the
toggled epoch and the flushed load's record index. At the same edge
``lr_retire`` counts the group's loads for a pass, or the loads older than
the flushed one for a flush. The count of verified loads adds the flushed
load. Re-execution handshakes are counted whether the load is squashed or
not.

A flush sets the commit SSN to yo + 1 and the commit position to the flush's
queue tail, which is the commit position wound back by the stores counted
after the load's youngest older store. C0 to C3 are emptied. The group in C3
in the cycle in which the flush is decided is dropped with its training.
Window groups younger than the flushed load's group are removed, and so are
the younger
stores in the list, none of which was granted. The older part of the flushed
group keeps its place, and its store, if older than the load, has already
drained. Every load entry is freed and the re-execution list is emptied,
and the responses of the reads in flight are discarded by count. At an SSN
wrap request the commit SSN, the SSNs of the store list and the handshake
count return to their reset values, and the commit position is kept.

The last-writer entry index is the hash. Bit 9 selects the macro half, bits
8 to 2 the row and bits 1 to 0 the 16-bit lane, which is written under a
mask. A read enables only the half that holds its entry. ``drain_done`` is a
register, high in the cycle after each drain handshake.

The three modules pass a lint run at ``SQ_ENTRIES`` of 64 and 48. A testbench
of the commit side in the build area joins them with models of the front,
of an L1 that makes a drain visible only to reads taken after its handshake
and returns data in order with a random latency, and of a core that keeps
sending stale groups after a flush until it sees the verdict. It checks
every verdict against the program's values, the flush tails, the drain
order, the final L1 image, the retire count, a clear training for each
flush, and that no control output is unknown once reset has acted. It runs
every order of a store and suspect loads in one group, a store and a stale
load from its address 0 to 12 cycles apart, and random streams of 200 to
400 instructions with up to 21 flushes a run and random back-pressure. It
passes in Verilator and in the four-state simulator. Four faults put into a
copy of the verifier were each caught. The testbench found one fault in the
first RTL, a loop in the C2 compare that read elements written later in the
same loop, which is fixed.

Three points are open on the commit side:

- The load entries are 2,944 of the verifier's 4,161 registers in its trial
  synthesis. Six entries a bank would save about 1,000 cells and cost about
  10% of throughput at 15% bypassed loads.
- Counting the drain handshake itself rather than ``drain_done`` would
  shorten the chain of section 10.7 by one cycle. The commit pipeline model
  would need the same change.
- The SSN wrap was not simulated in the testbench of the commit side.

14. Verification and sign-off
=============================

The testbench is written from this specification and Aarau-STLF Interface by
someone other than the author of the RTL. Against a reference model it
checks every rename response, load result, drain, re-execution and verdict,
with an L1 that shows a write only at its handshake. The reference model
decides for every load whether the rules of section 3.3 require its
re-execution, and a run fails on any difference. A load that is not
predicted and whose last writer drained between its rename transfer and its
response is left undecided, because the ports do not show where R3 fell,
and each run prints the number of such loads. The testbench also checks, in
four states, that no control output is unknown after reset, and a bench of
its own runs the APB crossing with synchronizer bits that resolve a cycle
late at random (section 4.1). Its twelve runs are
listed in the table below. The sign-off command takes at most twelve, so a
run can hold several parts, each later part starting behind a core reset.

.. table:: Testbench runs

   ======================  ===============================================================
   Run                     Cases
   ======================  ===============================================================
   ``workload``            Sustained traffic with a trained predictor. A loop of groups of
                           a store and two loads, each load bypassed from a covering store
                           0 to 21 stores back, on a core that commits 29 cycles after
                           rename, measures the throughput of section 10.7. The same
                           traffic with bypassing off, and with one load in each group not
                           predicted, is measured for comparison. States the share of
                           loads re-executed and ``TRAININGS_DROPPED`` for each window,
                           and gives the activity for power
   ``random`` (2 seeds)    Random groups, back-pressure on every port, recoveries,
                           flushes, control changes and APB traffic
   ``random_dense``        The same on four addresses, with many conflicts and heavy
   (2 seeds)               back-pressure
   ``reset_core``          Core reset in mid-traffic, the first access after it and after
                           the sweep. Part ``reset_rename``: rename groups presented at
                           the last edge before the reset and at each of the four edges
                           after it, and one held from the first cycle after the release.
                           Part ``reset_entry``: 28 core resets of 2 to 8 cycles at four
                           phases of the fall and of the release, with a request held on
                           every port with a ready from the fall to the third edge after
                           the release, and no ready high at the fourth edge
   ``reset_apb``           APB reset in mid-transfer, and a short core reset during an APB
                           write. Part ``apb_abandon``: an access that the master drops as
                           the APB reset is asserted
   ``full``                Entry status probes, a full store queue, load record and
                           window, held responses and drains. Then, each behind a core
                           reset, part ``narrow_forwards``: loads of every size forwarded
                           from stores of every size, with ``NARROW_FORWARDS`` and the
                           zeros in the bytes a narrower store did not write. Part
                           ``window_room``: the verify window's load entries and store
                           list filled to their limits. Part ``queue_lw``: status probes of
                           a full queue and stores of each last-writer half
   ``ssn_wrap``            65,535 stores at one a cycle, and traffic after the wrap. Then,
                           behind a core reset, part ``wrap_recovery``: a checkpoint at
                           SSN tail 65,533, a group of three stores that waits for the
                           wrap, groups renamed after it and a recovery to the checkpoint.
                           The next store gets SSN 1, and a stale load of its address is
                           re-executed and flushes
   ``hazards``             Bypass across a shared hash, and a store with suspect loads in
                           one group. Then, behind a core reset, part ``proven_bypass``:
                           groups of two bypassed loads and a store pass with no
                           re-execution at one group a cycle. A bypassed load is re-executed
                           for each term that fails: ``cm_forwarded`` low, a store of its
                           hash in between, another doubleword (R1) and a narrow store,
                           each met after the entry was confirmed on a store that
                           supplies the load. A
                           store one lap later that executes into the predicted store's
                           entry before the load commits leaves the verdict unchanged. A
                           proven load still passes, and a load bypassed on a store to
                           another doubleword of its hash is still re-executed and flushes
                           when the later store writes the load's own doubleword.
                           ``cm_refetched`` loads pass, and one that read its predicted
                           store from the L1 while a younger store to its address was
                           still undrained is re-executed and flushes
   ``predictor``           Wide groups, training from delay to bypass and back, delayed
                           loads behind held drains. Then, behind a core reset, part
                           ``partial_writer`` (R28): two 4-byte stores to one doubleword
                           and a 4-byte load of the older one, 1,300 times at full rate.
                           After training no load flushes and every load is delayed on
                           the younger store. Part ``train_rules``: the training kinds, their
                           count and each table's state after a clear. Part
                           ``reset_tables``: a load trained before a core reset is not
                           predicted after the sweep
   ``flush_recovery``      Recoveries around a flush verdict, and random traffic with
                           frequent recoveries. Then, each behind a core reset, part
                           ``flush_epoch``: a stale load flushes while younger groups with
                           stores arrive one a cycle, one of them accepted with the old
                           epoch in the cycle after the flush. No verdict and no drain for
                           the dropped groups, their entries free, the drain pointer at
                           the restored tail, traffic after it. Part ``reexec_discard``:
                           two loads of one group re-executed, a hit that flushes and a
                           miss still in flight. A later load that committed the miss's
                           data is re-executed before that data returns and must flush.
                           Suspect loads on a slow L1 after it
   ======================  ===============================================================

Each of the three configurations is signed off with the same locked limits.
The project's own scripts measure what the sign-off command does not. They
cover the SLVT share, clock skew and insertion over every sink, utilization,
aspect and outline, pin sides, macro orientation and keep-outs, scan shift
through every chain, and a four-state simulation in which no control output
is unknown after reset.

The models of section 12 have run, and the level has been taken to GDS
and through a whole sign-off run with every check in both modes at SS, TT
and FF. The results and the items still open are kept in the runs table of
the project and in Aarau-STLF Closure Report. The ECO revisions and the
speed grade of section 15 are built, and Aarau-STLF Closure Report gives
their sign-off.

15. Speed grade stlf_1066
=========================

15.1 Clock and port budgets
---------------------------

The speed grade ``stlf_1066`` is the same design for the LPDDR5X-8533
memory grade, whose command clock of 1066.67 MHz the cluster stays
synchronous to. Its core clock has a period of 0.9375 ns, 129.2 ps shorter
than the base's 1.066667 ns, with the same 32 ps setup and 8 ps hold
uncertainty and 5% derates. Scan shift stays at 100 MHz and the APB clock
at 10 ns.

The delays outside the block stay as section 10.2 gives them, because the
wires and logic beyond each port do not shorten with the clock. The block's
part of every core-clock port path is therefore 129.2 ps shorter, as the
table below gives, with setup and OCV taken as in section 10.2.

.. table:: Port budgets of the grade

   ======  ===========================  ===============  ===============  ===============
   Edge    Ports                        Outside (limit)  Inside, base     Inside, grade
   ======  ===========================  ===============  ===============  ===============
   North   ``rn_``                      540 ps           467 ps           338 ps
   East    ``ld0_``, ``ld1_``, ``st_``  380 ps           627 ps           498 ps
   South   ``l1_``                      420 ps           587 ps           458 ps
   West    ``cm_``                      560 ps           447 ps           318 ps
   West    ``apb_`` (10 ns clock)       4 ns             about 5.9 ns     about 5.9 ns
   West    ``scan_``, ``rst_n``         40% of the       about 55% of     about 55% of
                                        clock            the clock        the clock
   ======  ===========================  ===============  ===============  ===============

A register-to-register path has about 866 ps in place of the 995 ps of
section 10.1. The reset wire bound of the constraints stays half the core
period.

15.2 Macro power
----------------

Each register file draws 4 mW at 937.5 MHz (section 8), which scales with
the clock to 4.55 mW. The grade's IR drop analysis takes 4.56 mW each,
82.1 mW for the 18, with the same 2% limit on each rail and the same feed
through the block's M9 pins.

15.3 What differs from the base
-------------------------------

The grade has the base's RTL, and its pipeline is the base's: forwarded
data returns 5 cycles after issue, and a rename group's stores are numbered
in one cycle. No stage, port timing or register differs, and the testbench
runs unchanged on it.

It drops in where the base stands in the core's floorplan. Its outline,
ports, signal pins with their shapes and order, and supply pins (the M9
straps that the cluster feeds) are the base's. The flow takes the signal
pins from the base's layout and compares the supply pins with the base's.

Its implementation is its own: synthesis for the 0.9375 ns clock, and the
placement, repair and clock tree that follow from it. The macro placement
and the power grid below M9 are built by the base's rules, and the grade
keeps the base's spare gate groups at the load pipes and the predictor, so
it can take the same ECOs.

The testbench's APB reset run checks ``apb_pready`` at the third rising
edge of ``apb_pclk`` after ``apb_presetn`` falls. At the grade's clock the
core end's acknowledge of an access that the master has already abandoned
can arrive in the cycle before that edge, and ``apb_pready`` is then high
in that one cycle, with ``apb_psel`` low. The interface specification
allows that cycle (Aarau-STLF Interface, section 9, APB access during an APB
reset), and no transfer completes, but the check fails. At the base's
clock the acknowledge of that run arrives in another cycle, and it passes.

16. References
==============

T. Sha, M. M. K. Martin and A. Roth, NoSQ: Store-Load Communication without
a Store Queue, 39th International Symposium on Microarchitecture (MICRO-39),
2006.
