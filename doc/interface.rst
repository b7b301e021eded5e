.. ============================================================================
.. interface.rst : ports, registers and ordering rules of stlf
.. ============================================================================

=========================
Aarau-STLF Interface
=========================

1. Conventions
==============

The unit is the module ``stlf``. Every port except APB is a valid/ready
interface: a transfer takes place at a rising edge of its clock where both
``valid`` and ``ready`` are high. A source holds ``valid`` and its payload
stable until the transfer. The unit never makes ``ready`` depend
combinationally on ``valid``. Every output is driven from a register.

Vectors of several slots are packed with slot 0 in the least significant
field. Slot 0 of a group is the oldest in program order.

The size codes below are used by every port that carries an access size.
An access is naturally aligned: its offset within the doubleword is a
multiple of its size. The core splits accesses that are not.

.. table:: Access size codes

   ====  =======
   Code  Bytes
   ====  =======
   0     1
   1     2
   2     4
   3     8
   ====  =======

The store queue has ``SQ_ENTRIES`` entries (48 to 64, set at synthesis).
A queue position is a 6-bit index and a color bit that toggles each time the
index wraps from ``SQ_ENTRIES - 1`` to 0. The pair ``{color, index}`` is
written as a 7-bit value. Store X is older than store Y when Y follows X
within fewer than ``SQ_ENTRIES`` positions of this sequence.

The load record has 256 entries with an 8-bit index. Stores are numbered
with 16-bit store sequence numbers (SSN). SSN 0 means that no store has been
recorded, so the first store after reset gets SSN 1.

2. Clocks and resets
====================

The clock and reset ports are listed in the table below.

.. table:: Clock and reset ports

   ===============  ===  =====================================================
   Port             Dir  Description
   ===============  ===  =====================================================
   ``clk``          in   Core clock, 1.066667 ns, enters at the southwest corner
   ``rst_n``        in   Core reset, active low, asynchronous
   ``apb_pclk``     in   APB clock, 10 ns, asynchronous to ``clk``
   ``apb_presetn``  in   APB reset, active low, asynchronous
   ===============  ===  =====================================================

Each reset passes a two-flop synchronizer in its own domain and then acts
synchronously, so it must be asserted for at least two periods of its own
clock. A domain enters reset at the third rising edge of its clock after
the assertion and leaves it at the third rising edge after the release. Its
registers take their reset values at every edge from the one after it
enters reset to the one at which it leaves. ``apb_pclk`` may start after
``clk``. The APB domain must be reset once its clock runs.

``rn_ready``, ``rn_recover_ready``, ``ld0_ready``, ``ld1_ready``,
``st_ready``, ``cm_ready`` and ``l1_reexec_rsp_ready`` fall at the third
rising edge of ``clk`` after ``rst_n`` falls, as the core domain enters
reset. They are therefore low at every edge from the fourth after the fall
to the fourth after the rise, and none of their ports takes a transfer at
those edges. ``rn_rsp_valid``, ``cm_rsp_valid``, ``ld0_rsp_valid``,
``ld1_rsp_valid``, ``l1_drain_valid`` and ``l1_reexec_valid`` are low from
the fourth rising edge of ``clk`` after ``rst_n`` falls to the fourth after
it rises. A transfer at the third edge after the fall or earlier is taken
before the reset acts, and what the unit takes up to that edge is lost with
the rest of its state. A rename group transferred at or before the third
edge gets its response only if the response was given by the fourth edge,
and never after the reset.

After the core reset is released, the unit clears the eight predictor
macros and the four last-writer macros in 128 cycles. ``rn_recover_ready``,
``ld0_ready``, ``ld1_ready``, ``st_ready`` and ``l1_reexec_rsp_ready`` rise
at the fourth rising edge of ``clk`` after ``rst_n`` rises, so the first
transfer on the recovery, load, store execute and re-execution response
ports is at the fifth. Every load taken during the sweep gets status 2,
because the store queue is empty. ``rn_ready`` and ``cm_ready`` stay low
until the sweep ends, and the first rename and commit transfers are at the
133rd rising edge of ``clk`` after ``rst_n`` rises, for every reset length. A rename
group that the core presents from the first cycle after the release waits
for that edge and is renamed as the first group after reset: its first
store gets SSN 1 and queue position 0 with color 0, its first load gets
load record entry 0, its response carries epoch 0 and none of its loads is
predicted.

A core reset alone empties the store queue, the load record, the verify
window and the training queue, sets the SSN tail to 1 and the epoch to 0,
clears the event counters and returns the control register to its reset
value. A store that had
not completed its drain handshake is lost, so the core must reset the L1
interface with it.

An APB reset alone resets the APB end of the register crossing and, by the
reset handshake, its core end. The core datapath, the control register and
the counters keep their state. An APB access in progress when either reset
is asserted is abandoned, and the first access after both ends have left
reset is served normally. Section 8 gives the timing of APB accesses around
a reset.

3. Rename interface (north edge)
================================

3.1 Ports
---------

A rename request carries one group of up to four slots. A slot holds a
load, a store or neither, never both. The request and response ports are
listed below.

.. table:: Rename request

   ====================  ===  =====  ================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ================================================
   ``rn_valid``          in   1      Group valid
   ``rn_ready``          out  1      Unit accepts a group
   ``rn_epoch``          in   1      Epoch that the core last saw
   ``rn_load``           in   4      Slot holds a load
   ``rn_store``          in   4      Slot holds a store
   ``rn_pc_hash``        in   48     12-bit PC hash for each slot
   ``rn_path``           in   16     Path history at the start of the group
   ====================  ===  =====  ================================================

.. table:: Rename response

   ====================  ===  =====  ================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ================================================
   ``rn_rsp_valid``      out  1      Response valid
   ``rn_rsp_ready``      in   1      Core accepts the response
   ``rn_rsp_bypass``     out  4      Load slot is predicted and bypasses
   ``rn_rsp_delay``      out  4      Load slot is predicted and delayed
   ``rn_rsp_sq_index``   out  24     Store slot: its queue index; load slot: the
                                     predicted store's index
   ``rn_rsp_sq_color``   out  4      Color that goes with ``rn_rsp_sq_index``
   ``rn_rsp_lr_index``   out  32     Load slot: its load record index
   ``rn_rsp_sq_tail``    out  7      Queue tail after the group, ``{color, index}``
   ``rn_rsp_lr_tail``    out  8      Load record tail after the group
   ``rn_rsp_ssn_tail``   out  16     Next SSN after the group
   ``rn_rsp_epoch``      out  1      Epoch in which the group was renamed
   ====================  ===  =====  ================================================

.. table:: Recovery

   ========================  ===  =====  ============================================
   Port                      Dir  Width  Description
   ========================  ===  =====  ============================================
   ``rn_recover_valid``      in   1      Recovery request
   ``rn_recover_ready``      out  1      Unit accepts the recovery
   ``rn_recover_epoch``      in   1      Epoch that the core last saw
   ``rn_recover_sq_tail``    in   7      Queue tail to restore
   ``rn_recover_lr_tail``    in   8      Load record tail to restore
   ``rn_recover_ssn_tail``   in   16     SSN tail to restore
   ========================  ===  =====  ============================================

Fields of a slot that does not hold the kind named are 0.

3.2 Operation
-------------

Groups are renamed in order and answered in order, one response for each
group accepted with the current epoch. A group with at most two loads is
accepted in one cycle. A group with three or four loads is taken over two
cycles, and ``rn_ready`` is low in the cycle after its transfer. Rename
also stalls when the store queue lacks room for the group's stores or the
load record lacks room for its loads (it holds at most 255 loads), when the SSN tail would wrap, and
while the response output is full.

Every load gets a load record entry. A load is predicted when a table entry
hits and its predicted store is still in the queue and undrained. A
predicted load is bypassed when the hit entry's confidence is at least the
forwarding threshold of 1 and bypassing is enabled, and delayed otherwise.
New entries start at confidence 0, so a new entry first delays its loads. A load
that is not predicted has ``rn_rsp_bypass`` and ``rn_rsp_delay`` low and
goes to the L1 as usual. A bypassed load issues on a load port with its
predicted index. A delayed load waits until the drain pointer has passed its
predicted store, then reads the L1.

The distance of a prediction counts stores back from the load's youngest
older store, which is distance 0. The predicted store's SSN is the load's
youngest older SSN minus the distance.

3.3 Epochs and recovery
-----------------------

Each verifier flush toggles the epoch. A rename request or recovery whose
epoch differs from the unit's is accepted and dropped with no response and
no effect. A recovery with the current epoch empties the rename pipeline,
drops every group not yet answered, and sets the three tails to the values
given. The core must only recover to a checkpoint that it took from a rename
response of the current epoch. A recovery accepted in the same cycle as a
flush is dropped.

An SSN wrap does not change the epoch, so a branch can recover to a
checkpoint taken before the wrap. Such a checkpoint holds a larger SSN than
the current tail, and the unit restores SSN tail 1 in its place. This is
exact, because the wrap waits for an empty store queue, and a store renamed
after the checkpoint is younger than the branch and cannot have committed.
The restored queue therefore holds no store, and the next store renamed gets
SSN 1, the number that commit also gives it after the wrap.

4. Load pipes (east edge)
=========================

There are two identical load ports, ``ld0_`` and ``ld1_``. The table below
names the ports of ``ld0_``.

.. table:: Load port 0

   ====================  ===  =====  ================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ================================================
   ``ld0_valid``         in   1      Load request
   ``ld0_ready``         out  1      Unit accepts a request
   ``ld0_sq_index``      in   6      Predicted store's queue index
   ``ld0_sq_color``      in   1      Predicted store's color
   ``ld0_offset``        in   3      Byte offset of the load in its doubleword
   ``ld0_size``          in   2      Size code
   ``ld0_signed``        in   1      Sign-extend the result
   ``ld0_rsp_valid``     out  1      Result valid, 5 cycles after the request
   ``ld0_rsp_data``      out  64     Result data, right-aligned and extended
   ``ld0_rsp_status``    out  2      Status code
   ====================  ===  =====  ================================================

A request accepted at edge t gives its result in the cycle after edge t + 4,
so that it is sampled at edge t + 5. The result has no ready, because the
scheduler assumes this latency. ``ld0_ready`` is low only around a core
reset (section 2).

The status is decided in F1, the cycle after the request is accepted, from
the entry's state at that time.

.. table:: Load status codes

   ====  =================================================================
   Code  Meaning
   ====  =================================================================
   0     Forwarded: the entry holds the predicted store and its data
   1     Retry: the entry holds the predicted store, whose data is not
         written yet
   2     No forwarding: the entry is free, holds another store (color
         differs), or its store has drained
   3     Reserved
   ====  =================================================================

With status 0 the data is the store's doubleword shifted right by the load's
offset and cut to the load's size, then sign- or zero-extended. The store's
byte mask is not checked. The store's row holds zero outside its own bytes,
so a load that the store does not cover gets zero in those bytes, and its
re-execution at commit finds the wrong value. With status 1 or 2 the data is 0.

5. Store execute and drain pointer (east edge)
==============================================

The store execute port writes an allocated entry. The drain pointer names
the oldest store that has not completed its drain handshake.

.. table:: Store execute

   ====================  ===  =====  ================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ================================================
   ``st_valid``          in   1      Store execute request
   ``st_ready``          out  1      Unit accepts a request
   ``st_sq_index``       in   6      Store's queue index
   ``st_addr``           in   48     Byte address
   ``st_data``           in   64     Store value, right-aligned
   ``st_size``           in   2      Size code
   ``st_drain_index``    out  6      Index of the oldest undrained store
   ``st_drain_color``    out  1      Its color
   ====================  ===  =====  ================================================

A request accepted at edge t is registered in S0 and written in S1. The
entry's data-written flag rises at edge t + 2. A load whose F1 falls in S0
or S1 of a store to the same entry gets status 1. Each store executes once
between its rename and its commit, and ``st_ready`` is low only around a
core reset (section 2).

When the queue is empty the drain pointer equals the queue tail. Store X
has drained when the drain pointer has passed it. The pointer moves only
after the L1 has accepted the drain, so a delayed load that waits for it
reads the stored value. After a drain handshake at edge h the pointer has
moved at edge h + 1.

6. Commit interface (west edge)
===============================

6.1 Ports
---------

A commit group holds up to two loads and one store in program order. The
ports are listed below.

.. table:: Commit request

   ====================  ===  =====  ================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ================================================
   ``cm_valid``          in   1      Group valid
   ``cm_ready``          out  1      Unit accepts a group
   ``cm_epoch``          in   1      Epoch in which the group was renamed
   ``cm_load``           in   2      Load slot valid; slot 1 only with slot 0
   ``cm_lr_index``       in   16     Load record index of each load
   ``cm_addr``           in   96     Byte address of each load
   ``cm_size``           in   4      Size code of each load
   ``cm_value``          in   128    Value that each load returned
   ``cm_forwarded``      in   2      The load's value is the data of a status 0
                                     result (section 6.3)
   ``cm_refetched``      in   2      The load's value was read from the L1 after
                                     a status 2 result (section 6.3)
   ``cm_store``          in   1      Group holds a store
   ``cm_store_order``    in   2      Number of the group's loads older than the
                                     store
   ====================  ===  =====  ================================================

.. table:: Commit response

   ====================  ===  =====  ================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ================================================
   ``cm_rsp_valid``      out  1      Verdict for the oldest group without one
   ``cm_rsp_ready``      in   1      Core accepts the verdict
   ``cm_rsp_flush``      out  1      A load of the group was wrong
   ``cm_rsp_lr_index``   out  8      The flushed load's record index
   ``cm_rsp_epoch``      out  1      The group's epoch for a pass, the toggled
                                     epoch for a flush
   ====================  ===  =====  ================================================

6.2 Operation
-------------

Loads commit in the order of their load record entries, and stores in the
order of their queue entries. The unit knows which store commits, so the
commit port carries no store index. Only the low bytes of ``cm_value`` that
the load's size covers are compared. A group with no load and no store is
legal and passes. The fields of an unmarked load slot, and
``cm_store_order`` without ``cm_store``, are ignored.

The verifier takes one group a cycle. Every load is either passed or
re-executed at the L1 (section 7). A not-predicted or delayed load passes
when the last-writer table shows no store that it could have missed. A
bypassed load passes without re-execution only when its forwarding is
proven (section 6.3), and is re-executed otherwise. A group's verdict is sent when every load
of it has passed, or when its oldest wrong load is known. Verdicts leave in
program order. ``cm_ready`` is low during reset and the sweep, while the
verify window is full, and while the SSN wrap clears the last-writer table.

A flush squashes the wrong load and everything younger. The unit sets the
queue and SSN tails just after the load's youngest older store and the load
record tail to the load's own entry, toggles the epoch and empties the
rename pipeline. Groups in the verify window younger than the flushed load
get no verdict, and their stores are never drained. The same holds for the
groups that are still in the commit stages when the flush is decided,
because each of them is younger than the wrong load. A store of the
flushing group that is older than the wrong load has already drained.

A group accepted with an old epoch is dropped with no verdict, and its
store is never drained. The core sees the flush first in the cycle after
it is decided, and a group that it presents in that cycle carries the old
epoch, so it is dropped even though ``cm_ready`` may be high.

6.3 Proven forwarding
---------------------

A bypassed load passes at commit without re-execution when all of the
conditions below hold. The last writer is the SSN that the last-writer
table, or an older store still in flight, gives for the load's hashed
address.

- ``cm_forwarded`` is set for the load.
- The last writer is the predicted store.
- The predicted store's doubleword address equals the load's.
- The predicted store's bytes cover every byte of the load.

Together these make the predicted store the youngest older store that
writes any byte of the load, and the committed value its data. The core
must set ``cm_forwarded`` only when the value that it commits is the data of
a status 0 result that the unit gave this load for its own predicted index
and color. A bypassed load that took its value from the L1 after status 2
is treated by the rule below instead.

A bypassed load with ``cm_refetched`` set and ``cm_forwarded`` low passes
when the last writer is not younger than the predicted store, the rule of a
delayed load. The core must set ``cm_refetched`` only when the value that it
commits comes from an L1 read that the L1 accepted after the core had taken
a status 2 result for this load's own predicted index and color. Status 2
shows that the predicted store had completed its drain handshake before the
status was decided, so that read includes the store. A bypassed load with
neither bit set is re-executed, because its L1 read may have been accepted
before that handshake. The two bits are never set together. A store is
executed on ``st_`` at most once, between its rename and its commit, and
never after the core has seen the flush or made the recovery that squashed
it.

7. L1 interface (south edge)
============================

7.1 Ports
---------

The drain and re-execution ports are listed below. Addresses are doubleword
aligned, with bits 2 to 0 zero.

.. table:: L1 drain and re-execution

   ========================  ===  =====  ============================================
   Port                      Dir  Width  Description
   ========================  ===  =====  ============================================
   ``l1_drain_valid``        out  1      Committed store to write
   ``l1_drain_ready``        in   1      L1 accepts the write
   ``l1_drain_addr``         out  48     Doubleword address
   ``l1_drain_data``         out  64     Data in its byte lanes
   ``l1_drain_mask``         out  8      Byte mask
   ``l1_reexec_valid``       out  1      Re-execution read
   ``l1_reexec_ready``       in   1      L1 accepts the read
   ``l1_reexec_addr``        out  48     Doubleword address
   ``l1_reexec_rsp_valid``   in   1      Read data valid
   ``l1_reexec_rsp_ready``   out  1      Unit accepts the data
   ``l1_reexec_rsp_data``    in   64     Doubleword, in request order
   ========================  ===  =====  ============================================

7.2 Ordering rules
------------------

Drains leave in store order. The L1 must return, for any read that it
accepts after a drain handshake, data that includes that drain. This holds
for re-executions and for the core's own load pipes. Re-execution data
returns in request order, and the L1 answers every accepted read exactly
once, hit or miss. A flush squashes the re-executions still in flight. The
unit counts the reads that it has sent and not yet seen answered when the
flush is decided, and discards that many responses before it matches a
response to a new re-execution. A request already on ``l1_reexec_*`` at the
flush is still sent, and its response is discarded as well.
``l1_reexec_rsp_ready`` is low only around a core reset (section 2), because
the verify window bounds the reads in flight.

Two rules order the verifier's requests. A store is sent to the L1 once
every older load has its verdict, and its last-writer entry is written after
the drain handshake. A re-execution is sent once every older store has
completed its drain handshake. Neither rule waits for anything younger.

8. APB interface (west edge)
============================

The APB port is a 32-bit APB3 slave on ``apb_pclk``.

.. table:: APB ports

   ===============  ===  =====  ======================================
   Port             Dir  Width  Description
   ===============  ===  =====  ======================================
   ``apb_psel``     in   1      Select
   ``apb_penable``  in   1      Access phase
   ``apb_pwrite``   in   1      Write
   ``apb_paddr``    in   12     Byte address, word aligned
   ``apb_pwdata``   in   32     Write data
   ``apb_prdata``   out  32     Read data
   ``apb_pready``   out  1      Transfer done
   ``apb_pslverr``  out  1      Transfer error
   ===============  ===  =====  ======================================

The ID register is served in the APB domain with no wait state. Every other
register is in the core domain and is reached over the crossing, which adds
three wait states at the clock periods of section 2, or four when a
synchronizer bit resolves a cycle late. An access completes
with ``apb_pslverr`` when its address is not in the map, which includes every
address with bit 1 or 0 set, or when the core domain is in reset. An
unmapped or misaligned address is answered in the APB domain with no wait
state, as ``ID`` is. A write to a read-only register is ignored without an
error. ``apb_prdata`` is 0 for a write and for an access that ends with an
error.

The APB end sees the core reset through a synchronizer, up to four
``apb_pclk`` periods after ``rst_n`` changes. An access to a core register
that starts while the core reset is seen completes at once with
``apb_pslverr``. An access in progress when the core reset is seen also
completes with ``apb_pslverr``, and a write of it took effect before the
reset or not at all. After either reset is released, the two ends of the
crossing finish a reset handshake, and an access to a core register that
starts before it ends gets wait states until then. An access to a core
register that starts four or more ``apb_pclk`` periods after either reset
is released is served normally, and completes at most 17 ``apb_pclk``
periods after the release. These bounds allow each synchronizer bit to
resolve a cycle late. ``ID`` and unmapped addresses are answered as
usual during the handshake.

.. table:: Register map

   =======  =====================  ====  ====================================
   Offset   Name                   Type  Contents
   =======  =====================  ====  ====================================
   0x000    ``ID``                 RO    0x53544C46
   0x004    ``CONTROL``            RW    See below; resets to 0x3
   0x008    ``STATUS``             RO    See below
   0x010    ``LOADS_PREDICTED``    RO    Loads predicted at rename
   0x014    ``LOADS_BYPASSED``     RO    Loads bypassed at rename
   0x018    ``LOADS_DELAYED``      RO    Loads delayed at rename
   0x01C    ``LOADS_VERIFIED``     RO    Loads given a verdict at commit
   0x020    ``REEXECUTIONS``       RO    Re-executions sent to the L1
   0x024    ``FLUSHES``            RO    Verifier flushes
   0x028    ``STORES_DRAINED``     RO    Drain handshakes
   0x02C    ``TRAININGS``          RO    Training messages that write the
                                         tables (an allocation in both
                                         counts once)
   0x030    ``TRAININGS_DROPPED``  RO    Trainings dropped for lack of room
   0x034    ``FORWARD_RETRIES``    RO    Load results with status 1
   0x038    ``NARROW_FORWARDS``    RO    Load results with status 0 whose
                                         store is narrower than the load
   =======  =====================  ====  ====================================

The counters are 32 bits wide and wrap.

.. table:: CONTROL fields

   ======  =================  ===========================================
   Bits    Name               Description
   ======  =================  ===========================================
   0       ``PREDICT_EN``     Use predictions at rename
   1       ``BYPASS_EN``      Allow bypassing; else predicted loads delay
   3:2     reserved           Reads 0
   4       ``COUNTER_CLEAR``  Write 1 to clear every counter; reads 0
   31:5    reserved           Reads 0
   ======  =================  ===========================================

Every rename group transferred after a write of ``CONTROL`` has completed
takes the new values. A group in flight during the write can take either
value of each field.

.. table:: STATUS fields

   ======  =================  ===========================================
   Bits    Name               Description
   ======  =================  ===========================================
   0       ``SWEEP_BUSY``     Table sweep after reset or SSN wrap
   1       ``EPOCH``          Current epoch
   14:8    ``SQ_USED``        Store queue entries in use
   24:16   ``LR_USED``        Load record entries in use
   ======  =================  ===========================================

9. Requests that meet
=====================

The outcome of each pair of requests that can meet on one entry, row or
resource is given in the table below. Where the outcome is not fixed, the
order is free and either result is correct.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Store execute and a load on the same entry
     - The store is accepted at edge t. A load that names this store and is
       accepted at edge t or t + 1 has its F1 in S0 or S1 and gets status 1.
       A load accepted at edge t + 2 or later finds the data written.
   * - Store execute and the commit of the same store
     - The core may commit a store at the same edge as it executes it. The
       verifier then takes the store's address hash straight from S1, so
       its loads and its last-writer entry see the store's own address.
   * - Drain and re-execution
     - The unit sends a store to the L1 only once every older load has its
       verdict, and a re-execution only once every older store has
       completed its drain handshake. Its own drains and re-executions
       therefore never pass each other.
   * - Drain and the core's own L1 reads
     - A read that the L1 accepts after a drain handshake returns data that
       includes that drain (section 7.2). For a read accepted at the same
       edge as the handshake the order is free. A delayed load is never in
       that case, because the drain pointer moves only after the handshake.
   * - Store execute into the entry of a bypassed load's predicted store
     - The predicted store has drained and a store one lap younger holds
       its entry and executes at any edge before the load commits. The
       proof of forwarding reads the predicted store's address as it was at
       the predicted store's commit, so the younger store has no effect on
       the load's verdict.
   * - Verifier flush and core recovery
     - A recovery accepted in the same cycle as a flush is dropped, and so is
       any later recovery that carries the old epoch. A recovery accepted
       before the flush takes effect, and the flush then sets the tails.
   * - Two loads on one table set
     - Lookup 0 reads copy A and lookup 1 reads copy B, so both loads read
       the set in the same cycle, see the same contents and get the same
       prediction from it.
   * - Training and lookup on one row
     - A lookup in the same cycle as a training write to its row sees the
       row as it was before the write. Lookups from the next cycle on see
       the training. Both copies are written in the same cycle.
   * - APB access during a core reset
     - An access to any register other than ``ID`` completes with
       ``apb_pslverr`` and has no effect. ``ID`` and unmapped addresses are
       answered as usual (section 8).
   * - APB access during an APB reset
     - ``apb_pready`` is low from the fourth rising edge of ``apb_pclk``
       after ``apb_presetn`` falls until the release, and no access
       completes. From the assertion to that edge it is high in one cycle at
       most, which ends an access that the master has already abandoned.
   * - APB access in progress when either reset is asserted
     - An access in progress when the core reset is seen completes with
       ``apb_pslverr``, and one in progress when the APB reset is asserted
       is abandoned. A write of either took effect before the reset or not
       at all, never after it.
   * - APB access to a core register after a reset is released
     - The access gets wait states until the two ends of the crossing have
       finished their reset handshake, and is then served normally
       (section 8).
   * - Transfers during the table sweep after a core reset
     - ``rn_ready`` and ``cm_ready`` stay low for the 128 cycles of the
       sweep, and ``STATUS.SWEEP_BUSY`` reads 1. The first rename group
       accepted after the sweep finds no valid table entry, so none of its
       loads is predicted. The load and store ports accept requests during
       the sweep, and every load gets status 2. APB accesses are served.

10. Scan
========

Scan is full, muxed-D, with eight chains.

.. table:: Scan ports

   ==============  ===  =====  ======================================
   Port            Dir  Width  Description
   ==============  ===  =====  ======================================
   ``scan_en``     in   1      Shift enable; 0 in functional mode
   ``scan_in``     in   8      Chain inputs
   ``scan_out``    out  8      Chain outputs, tied low in the RTL
   ==============  ===  =====  ======================================

Chains 0 to 6 hold ``clk`` flops and chain 7 holds ``apb_pclk`` flops. The
first stage of a synchronizer is on no chain. Clock gates pass the clock
while ``scan_en`` is high.
