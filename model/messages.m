-- ============================================================================
-- messages.m : core, unit and L1 messages of stlf
-- ============================================================================

-- A fixed program of loads and stores is renamed, executed, committed,
-- verified and drained. Every instruction carries its program index, which
-- is also the value that a store writes, so a load's architectural value is
-- the index of its youngest older store to the same address (0 if none).
-- Addresses 0 and 1 share one last-writer bucket, address 2 has its own.

const
  INSTRS    : 4;
  ADDRESSES : 2;
  QUEUE     : 2;
  RECORDS   : 2;

type
  instr_t  : 1..INSTRS;
  ssn_t    : 0..INSTRS;
  value_t  : 0..INSTRS;
  addr_t   : 0..ADDRESSES-1;
  bucket_t : 0..1;
  qpos_t   : 0..2*QUEUE-1;
  qindex_t : 0..QUEUE-1;
  lrpos_t  : 0..2*RECORDS-1;
  lrindex_t: 0..RECORDS-1;
  length_t : 1..3;

  kind_t   : enum { LD, ST };
  pred_t   : enum { NONE, BYPASS, DELAY };
  core_t   : enum { IDLE, LOST, RENAMED, EXECUTED, COMMITTED, DONE };
  back_t   : enum { OUT, CHECK, REEXEC, ISSUED, PASSED, WRONG, UNDRAINED, DRAINED };

  entry_t : record
    valid   : boolean;
    color   : 0..1;
    owner   : instr_t;
    written : boolean;
    data    : value_t;
    address : addr_t;
  end;

  record_t : record
    valid : boolean;
    owner : instr_t;
    pred  : pred_t;
    pssn  : ssn_t;
    dssn  : ssn_t;
    yo    : ssn_t;
  end;

  response_t : record
    valid   : boolean;
    flush   : boolean;
    first   : instr_t;
    length  : length_t;
    flushed : instr_t;
    epoch   : boolean;
  end;

var
  -- program
  kind       : array [instr_t] of kind_t;
  addr       : array [instr_t] of addr_t;

  -- core
  cstate     : array [instr_t] of core_t;
  cvalue     : array [instr_t] of value_t;
  cpred      : array [instr_t] of pred_t;
  cpssn      : array [instr_t] of ssn_t;
  cforwarded : array [instr_t] of boolean;
  crefetched : array [instr_t] of boolean;
  cepoch     : boolean;

  -- front
  epoch      : boolean;
  ssn_tail   : 1..INSTRS+1;
  sq_tail    : qpos_t;
  sq_head    : qpos_t;
  lr_tail    : lrpos_t;
  lr_head    : lrpos_t;
  sq         : array [qindex_t] of entry_t;
  committed  : array [qindex_t] of addr_t;
  lr         : array [lrindex_t] of record_t;

  -- back
  commit_ssn : 1..INSTRS+1;
  commit_pos : qpos_t;
  back       : array [instr_t] of back_t;
  glength    : array [instr_t] of length_t;
  gepoch     : array [instr_t] of boolean;
  rvalue     : array [instr_t] of value_t;
  selected   : array [instr_t] of addr_t;
  response   : response_t;
  last_writer: array [bucket_t] of ssn_t;

  -- L1
  memory     : array [addr_t] of value_t;

  finished_toggle : boolean;

-- ============================================================================
-- Program facts
-- ============================================================================

function bucket(a : addr_t) : bucket_t;
begin
  if a < 2 then
    return 0;
  end;
  return 1;
end;

function stores_before(i : instr_t) : ssn_t;
var count : ssn_t;
begin
  count := 0;
  for j : instr_t do
    if j < i & kind[j] = ST then
      count := count + 1;
    end;
  end;
  return count;
end;

function loads_before(i : instr_t) : 0..INSTRS;
var count : 0..INSTRS;
begin
  count := 0;
  for j : instr_t do
    if j < i & kind[j] = LD then
      count := count + 1;
    end;
  end;
  return count;
end;

function ssn_position(s : ssn_t) : qpos_t;
begin
  return (s - 1) % (2 * QUEUE);
end;

function lr_position(i : instr_t) : lrpos_t;
begin
  return loads_before(i) % (2 * RECORDS);
end;

function store_with_ssn(s : ssn_t) : instr_t;
var found : instr_t;
begin
  found := 1;
  for j : instr_t do
    if kind[j] = ST & stores_before(j) + 1 = s then
      found := j;
    end;
  end;
  return found;
end;

function architectural(i : instr_t) : value_t;
var v : value_t;
begin
  v := 0;
  for j : instr_t do
    if j < i & kind[j] = ST & addr[j] = addr[i] then
      v := j;
    end;
  end;
  return v;
end;

function queue_used() : 0..2*QUEUE;
begin
  return (sq_tail - sq_head + 2 * QUEUE) % (2 * QUEUE);
end;

function records_used() : 0..2*RECORDS;
begin
  return (lr_tail - lr_head + 2 * RECORDS) % (2 * RECORDS);
end;

-- The drain pointer has passed position p when p lies behind the head and
-- within one queue length of it.
function passed(p : qpos_t) : boolean;
var behind : 0..2*QUEUE;
begin
  behind := (sq_head - p + 2 * QUEUE) % (2 * QUEUE);
  return behind >= 1 & behind <= QUEUE;
end;

-- The load pipe gives status 2 unless position p lies between the drain
-- pointer and the tail.
function in_queue(p : qpos_t) : boolean;
begin
  return (p - sq_head + 2 * QUEUE) % (2 * QUEUE) < queue_used();
end;

function next_rename() : 0..INSTRS;
begin
  for j : instr_t do
    if cstate[j] = LOST then
      return 0;
    end;
    if cstate[j] = IDLE then
      return j;
    end;
  end;
  return 0;
end;

function next_commit() : 0..INSTRS;
begin
  for j : instr_t do
    if cstate[j] != COMMITTED & cstate[j] != DONE then
      return j;
    end;
  end;
  return 0;
end;

function older_load_unchecked(i : instr_t) : boolean;
begin
  for j : instr_t do
    if j < i & kind[j] = LD & back[j] = CHECK then
      return true;
    end;
  end;
  return false;
end;

function older_in_state(i : instr_t; b : back_t) : boolean;
begin
  for j : instr_t do
    if j < i & back[j] = b then
      return true;
    end;
  end;
  return false;
end;

function older_load_unverified(i : instr_t) : boolean;
begin
  for j : instr_t do
    if j < i & kind[j] = LD & (back[j] = CHECK | back[j] = REEXEC | back[j] = ISSUED) then
      return true;
    end;
  end;
  return false;
end;

function older_store_undrained(i : instr_t) : boolean;
begin
  for j : instr_t do
    if j < i & kind[j] = ST & back[j] = UNDRAINED then
      return true;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Clearing of idle fields
-- ============================================================================

procedure clear_core(i : instr_t);
begin
  cstate[i] := IDLE;
  undefine cvalue[i];
  undefine cpred[i];
  undefine cpssn[i];
  undefine cforwarded[i];
  undefine crefetched[i];
end;

procedure clear_back(i : instr_t);
begin
  back[i] := OUT;
  undefine glength[i];
  undefine gepoch[i];
  undefine rvalue[i];
  undefine selected[i];
end;

procedure free_entry(p : qpos_t);
begin
  sq[p % QUEUE].valid := false;
  undefine sq[p % QUEUE].color;
  undefine sq[p % QUEUE].owner;
  undefine sq[p % QUEUE].written;
  undefine sq[p % QUEUE].data;
end;

procedure free_record(p : lrpos_t);
begin
  lr[p % RECORDS].valid := false;
  undefine lr[p % RECORDS].owner;
  undefine lr[p % RECORDS].pred;
  undefine lr[p % RECORDS].pssn;
  undefine lr[p % RECORDS].dssn;
  undefine lr[p % RECORDS].yo;
end;

-- Frees every queue entry and load record from the given tails to the
-- current ones. Each must belong to an instruction at or after first.
procedure restore_tails(first : instr_t);
var p : qpos_t;
var r : lrpos_t;
begin
  p := ssn_position(stores_before(first) + 1);
  while p != sq_tail do
    assert sq[p % QUEUE].valid & sq[p % QUEUE].owner >= first "freed queue entry belongs to an older store";
    assert back[sq[p % QUEUE].owner] != DRAINED "freed queue entry has drained";
    free_entry(p);
    p := (p + 1) % (2 * QUEUE);
  end;
  r := lr_position(first);
  while r != lr_tail do
    assert lr[r % RECORDS].valid & lr[r % RECORDS].owner >= first "freed load record belongs to an older load";
    free_record(r);
    r := (r + 1) % (2 * RECORDS);
  end;
  ssn_tail := stores_before(first) + 1;
  sq_tail  := ssn_position(stores_before(first) + 1);
  lr_tail  := lr_position(first);
end;

-- ============================================================================
-- Flush at a wrong load
-- ============================================================================

procedure flush(f : instr_t);
var yo : ssn_t;
var rewind : 0..INSTRS;
begin
  yo := lr[lr_position(f) % RECORDS].yo;
  epoch := !epoch;

  -- squash younger instructions in the window
  for j : instr_t do
    if j > f then
      if kind[j] = ST then
        assert back[j] = OUT | back[j] = UNDRAINED "younger store drained before the flush";
      end;
      clear_back(j);
    end;
  end;
  back[f] := WRONG;
  undefine rvalue[f];

  -- tails just after the load's youngest older store
  rewind := commit_ssn - (yo + 1);
  commit_pos := (commit_pos - rewind + 2 * QUEUE) % (2 * QUEUE);
  commit_ssn := yo + 1;
  assert commit_pos = ssn_position(yo + 1) "rewound commit position";
  restore_tails(f);
end;

-- ============================================================================
-- Start states, one for each program
-- ============================================================================

-- Addresses 0 and 1 are alike, so the first instruction uses address 0.
ruleset k1 : 0..1; k2 : 0..2*ADDRESSES-1; k3 : 0..2*ADDRESSES-1; k4 : 0..2*ADDRESSES-1 do
  startstate "program"
    kind[1] := (k1 = 0) ? LD : ST;
    kind[2] := (k2 < ADDRESSES) ? LD : ST;
    kind[3] := (k3 < ADDRESSES) ? LD : ST;
    kind[4] := (k4 < ADDRESSES) ? LD : ST;
    addr[1] := 0;
    addr[2] := k2 % ADDRESSES;
    addr[3] := k3 % ADDRESSES;
    addr[4] := k4 % ADDRESSES;
    for j : instr_t do
      clear_core(j);
      clear_back(j);
    end;
    cepoch := false;
    epoch := false;
    ssn_tail := 1;
    sq_tail := 0;
    sq_head := 0;
    lr_tail := 0;
    lr_head := 0;
    for q : qindex_t do
      free_entry(q);
      undefine sq[q].address;
      undefine committed[q];
    end;
    for r : lrindex_t do
      free_record(r);
    end;
    commit_ssn := 1;
    commit_pos := 0;
    response.valid := false;
    undefine response.flush;
    undefine response.first;
    undefine response.length;
    undefine response.flushed;
    undefine response.epoch;
    for b : bucket_t do
      last_writer[b] := 0;
    end;
    for a : addr_t do
      memory[a] := 0;
    end;
    finished_toggle := false;
  end;
end;

-- ============================================================================
-- Rename, with every prediction that rename can give
-- ============================================================================

ruleset p : pred_t; s : ssn_t do
  rule "rename"
    next_rename() != 0
  ==>
  var i : instr_t;
  var yo : ssn_t;
  var dssn : ssn_t;
  begin
    i := next_rename();
    if cepoch != epoch then
      -- stale epoch: accepted and dropped
      if p = NONE & s = 0 then
        cstate[i] := LOST;
      end;
    elsif kind[i] = ST then
      if p = NONE & s = 0 & queue_used() < QUEUE then
        assert ssn_tail = stores_before(i) + 1 "SSN tail out of order";
        assert sq_tail = ssn_position(ssn_tail) "queue tail out of order";
        assert !sq[sq_tail % QUEUE].valid "queue entry allocated twice";
        sq[sq_tail % QUEUE].valid := true;
        sq[sq_tail % QUEUE].color := sq_tail / QUEUE;
        sq[sq_tail % QUEUE].owner := i;
        sq[sq_tail % QUEUE].written := false;
        sq_tail := (sq_tail + 1) % (2 * QUEUE);
        ssn_tail := ssn_tail + 1;
        cstate[i] := RENAMED;
      end;
    else
      yo := ssn_tail - 1;
      dssn := yo - queue_used();
      if records_used() < RECORDS & ((p = NONE & s = 0) | (p != NONE & s > dssn & s <= yo)) then
        assert lr_tail = lr_position(i) "load record tail out of order";
        assert yo = stores_before(i) "youngest older SSN";
        assert !lr[lr_tail % RECORDS].valid "load record allocated twice";
        lr[lr_tail % RECORDS].valid := true;
        lr[lr_tail % RECORDS].owner := i;
        lr[lr_tail % RECORDS].pred := p;
        lr[lr_tail % RECORDS].pssn := s;
        lr[lr_tail % RECORDS].dssn := dssn;
        lr[lr_tail % RECORDS].yo := yo;
        lr_tail := (lr_tail + 1) % (2 * RECORDS);
        cstate[i] := RENAMED;
        cpred[i] := p;
        cpssn[i] := s;
      end;
    end;
  end;
end;

-- ============================================================================
-- Recovery to the checkpoint after instruction k - 1
-- ============================================================================

ruleset k : instr_t do
  rule "recover"
    k >= 2 & (cstate[k - 1] = RENAMED | cstate[k - 1] = EXECUTED)
  ==>
  begin
    if cepoch = epoch then
      restore_tails(k);
    end;
    for j : instr_t do
      if j >= k then
        clear_core(j);
      end;
    end;
  end;
end;

-- ============================================================================
-- Store execute and load pipes
-- ============================================================================

ruleset i : instr_t do
  rule "store execute"
    kind[i] = ST & cstate[i] = RENAMED
  ==>
  var p : qpos_t;
  var q : qindex_t;
  begin
    p := ssn_position(stores_before(i) + 1);
    q := p % QUEUE;

    -- The address stays in the entry after the drain, until the next store
    -- in the entry executes, also when this store was squashed.
    sq[q].address := addr[i];
    if sq[q].valid then
      assert sq[q].owner = i "store execute into another store's entry";
      sq[q].written := true;
      sq[q].data := i;
    else
      assert cepoch != epoch "store execute into a free entry";
    end;
    cstate[i] := EXECUTED;
  end;

  rule "load execute"
    kind[i] = LD & cstate[i] = RENAMED
  ==>
  var p : qpos_t;
  var e : entry_t;
  begin
    switch cpred[i]
    case NONE:
      cvalue[i] := memory[addr[i]];
      cstate[i] := EXECUTED;
    case DELAY:
      if passed(ssn_position(cpssn[i])) then
        cvalue[i] := memory[addr[i]];
        cstate[i] := EXECUTED;
      end;
    case BYPASS:
      p := ssn_position(cpssn[i]);
      e := sq[p % QUEUE];
      if e.valid & e.color = p / QUEUE & e.written then
        if cepoch = epoch then
          assert e.owner = store_with_ssn(cpssn[i]) "forwarded from another store";
        end;
        cvalue[i] := e.data;
        cforwarded[i] := true;
        crefetched[i] := false;
        cstate[i] := EXECUTED;
      end;
    end;
  end;

  -- The core may commit L1 data for a bypassed load at any time, also
  -- before the predicted store has drained, and then clears cm_forwarded.
  rule "bypassed load reads the L1"
    kind[i] = LD & cstate[i] = RENAMED & cpred[i] = BYPASS
  ==>
  begin
    cvalue[i] := memory[addr[i]];
    cforwarded[i] := false;
    crefetched[i] := false;
    cstate[i] := EXECUTED;
  end;

  -- Status 2 shows that the predicted store has drained, so an L1 read
  -- taken after it holds the store, and the core sets cm_refetched.
  rule "bypassed load reads the L1 after status 2"
    kind[i] = LD & cstate[i] = RENAMED & cpred[i] = BYPASS & !in_queue(ssn_position(cpssn[i]))
  ==>
  begin
    cvalue[i] := memory[addr[i]];
    cforwarded[i] := false;
    crefetched[i] := true;
    cstate[i] := EXECUTED;
  end;
end;

-- ============================================================================
-- Commit of a group of up to two loads and one store
-- ============================================================================

ruleset n : length_t do
  rule "commit"
    next_commit() != 0 & next_commit() + n - 1 <= INSTRS
  ==>
  var c : instr_t;
  var p : qpos_t;
  var loads : 0..3;
  var stores : 0..3;
  var ready : boolean;
  begin
    c := next_commit();
    loads := 0;
    stores := 0;
    ready := true;
    for j : instr_t do
      if j >= c & j < c + n then
        if cstate[j] != EXECUTED then
          ready := false;
        end;
        if kind[j] = LD then
          loads := loads + 1;
        else
          stores := stores + 1;
        end;
      end;
    end;
    if ready & loads <= 2 & stores <= 1 then
      if cepoch = epoch then
        glength[c] := n;
        gepoch[c] := epoch;
      end;
      for j : instr_t do
        if j >= c & j < c + n then
          cstate[j] := COMMITTED;
          if cepoch = epoch then
            if kind[j] = ST then
              assert commit_ssn = stores_before(j) + 1 "commit SSN";
              assert commit_pos = ssn_position(commit_ssn) "commit position";

              -- row kept until the store one lap younger commits
              committed[commit_pos % QUEUE] := sq[commit_pos % QUEUE].address;
              commit_ssn := commit_ssn + 1;
              commit_pos := (commit_pos + 1) % (2 * QUEUE);
              back[j] := UNDRAINED;
            else
              assert lr[lr_position(j) % RECORDS].valid & lr[lr_position(j) % RECORDS].owner = j "commit reads another load's record";
              assert lr[lr_position(j) % RECORDS].yo = commit_ssn - 1 "record and commit disagree on the youngest older store";
              back[j] := CHECK;

              -- predicted store's row, also from a store of this group
              if lr[lr_position(j) % RECORDS].pred = BYPASS then
                p := ssn_position(lr[lr_position(j) % RECORDS].pssn);
                assert !isundefined(committed[p % QUEUE]) "predicted store's row never written";
                selected[j] := committed[p % QUEUE];
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Verifier
-- ============================================================================

ruleset i : instr_t do
  rule "check"
    kind[i] = LD & back[i] = CHECK & !older_load_unchecked(i)
  ==>
  var r : record_t;
  var lw : ssn_t;
  var again : boolean;
  begin
    r := lr[lr_position(i) % RECORDS];
    assert r.valid & r.owner = i "check reads another load's record";
    lw := last_writer[bucket(addr[i])];
    for j : instr_t do
      if j < i & kind[j] = ST & (back[j] = UNDRAINED | back[j] = DRAINED) & bucket(addr[j]) = bucket(addr[i]) then
        if stores_before(j) + 1 > lw then
          lw := stores_before(j) + 1;
        end;
      end;
    end;
    switch r.pred
    case BYPASS:
      -- proven forwarding, or refetched after status 2 as a delayed load
      again := !(cforwarded[i] & lw = r.pssn & selected[i] = addr[i]);
      again := again & !(crefetched[i] & !cforwarded[i] & lw <= r.pssn);
      undefine selected[i];
    case DELAY:
      again := lw > r.pssn;
    case NONE:
      again := lw > r.dssn;
    end;
    if again then
      back[i] := REEXEC;
    else
      back[i] := PASSED;
    end;
  end;

  rule "re-execute"
    kind[i] = LD & back[i] = REEXEC & !older_in_state(i, REEXEC) & !older_store_undrained(i)
  ==>
  begin
    assert memory[addr[i]] = architectural(i) "re-execution reads a stale or younger value";
    rvalue[i] := memory[addr[i]];
    back[i] := ISSUED;
  end;

  rule "re-execution response"
    kind[i] = LD & back[i] = ISSUED & !older_in_state(i, ISSUED)
  ==>
  begin
    if rvalue[i] = cvalue[i] then
      back[i] := PASSED;
      undefine rvalue[i];
    else
      flush(i);
    end;
  end;

  rule "drain"
    kind[i] = ST & back[i] = UNDRAINED & !older_store_undrained(i) & !older_load_unverified(i)
  ==>
  var q : qindex_t;
  begin
    q := sq_head % QUEUE;
    assert sq[q].valid & sq[q].owner = i "drain of another store's entry";
    assert sq[q].written "drain of an entry without data";
    memory[addr[i]] := sq[q].data;
    free_entry(sq_head);
    sq_head := (sq_head + 1) % (2 * QUEUE);
    back[i] := DRAINED;
  end;

  rule "last-writer write"
    kind[i] = ST & back[i] = DRAINED & !older_in_state(i, DRAINED)
  ==>
  begin
    last_writer[bucket(addr[i])] := stores_before(i) + 1;
    back[i] := OUT;
  end;
end;

-- ============================================================================
-- Verdicts in program order
-- ============================================================================

rule "verdict"
  !response.valid
==>
var g : 0..INSTRS;
var all_passed : boolean;
var wrong : 0..INSTRS;
var n : length_t;
begin
  g := 0;
  for j : instr_t do
    if g = 0 & !isundefined(glength[j]) then
      g := j;
    end;
  end;
  if g != 0 then
    n := glength[g];
    all_passed := true;
    wrong := 0;
    for j : instr_t do
      if j >= g & j < g + n & kind[j] = LD then
        if back[j] = WRONG then
          wrong := j;
        elsif back[j] != PASSED & back[j] != OUT then
          all_passed := false;
        end;
      end;
    end;
    if wrong != 0 | all_passed then
      response.valid := true;
      response.flush := wrong != 0;
      response.first := g;
      response.length := n;
      if wrong != 0 then
        response.flushed := wrong;
        response.epoch := !gepoch[g];
      else
        response.epoch := gepoch[g];
      end;

      -- retire the passed loads of the group, oldest first
      for j : instr_t do
        if j >= g & j < g + n & kind[j] = LD & (wrong = 0 | j < wrong) then
          assert lr[lr_head % RECORDS].valid & lr[lr_head % RECORDS].owner = j "retire of another load's record";
          free_record(lr_head);
          lr_head := (lr_head + 1) % (2 * RECORDS);
        end;
        if j >= g & j < g + n & kind[j] = LD then
          clear_back(j);
        end;
      end;
      undefine glength[g];
      undefine gepoch[g];
    end;
  end;
end;

rule "core takes verdict"
  response.valid
==>
begin
  for j : instr_t do
    if j >= response.first & j < response.first + response.length then
      assert cstate[j] = COMMITTED "verdict for a group that the core did not commit";
    end;
  end;
  for j : instr_t do
    if j >= response.first & (!response.flush | j < response.flushed) & j < response.first + response.length then
      if kind[j] = LD then
        assert cvalue[j] = architectural(j) "committed load holds a wrong value";
      end;
      cstate[j] := DONE;
      undefine cvalue[j];
      undefine cpred[j];
      undefine cpssn[j];
      undefine cforwarded[j];
      undefine crefetched[j];
    end;
    if response.flush & j >= response.flushed then
      clear_core(j);
    end;
  end;
  if response.flush then
    assert response.epoch != cepoch "flush verdict without a new epoch";
  else
    assert response.epoch = cepoch "pass verdict in another epoch";
  end;
  cepoch := response.epoch;
  response.valid := false;
  undefine response.flush;
  undefine response.first;
  undefine response.length;
  undefine response.flushed;
  undefine response.epoch;
end;

-- ============================================================================
-- End of the program
-- ============================================================================

function finished() : boolean;
begin
  for j : instr_t do
    if cstate[j] != DONE | back[j] != OUT then
      return false;
    end;
  end;
  return !response.valid;
end;

-- The finished state steps on, so that the deadlock check can look for
-- states whose every successor is the state itself.
rule "finished"
  finished()
==>
begin
  finished_toggle := !finished_toggle;
end;

invariant "queue occupancy" queue_used() <= QUEUE;
invariant "record occupancy" records_used() <= RECORDS;

liveness "program completes" finished();
