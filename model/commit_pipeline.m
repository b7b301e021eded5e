-- ============================================================================
-- commit_pipeline.m : commit pipeline of stlf, cycle by cycle
-- ============================================================================

-- One rule firing of "cycle" is one clock edge. The core, the L1 and the
-- front's tail register are the environment. A store's value is its program
-- index, so a load's architectural value is the index of its youngest older
-- store to the same address. Addresses 0 and 1 share a last-writer bucket.
-- The program's stores lie in one lap of the store queue (color 0), and a
-- store younger than the whole program may take a drained store's entry.

const
  INSTRS    : 3;
  ADDRESSES : 2;
  WINDOW    : 2;
  STORES    : 2;
  SLOTS     : 2;

type
  instr_t  : 1..INSTRS;
  iref_t   : 0..INSTRS;
  ssn_t    : 0..INSTRS;
  value_t  : 0..INSTRS;
  addr_t   : 0..ADDRESSES-1;
  bucket_t : 0..1;
  length_t : 1..3;
  send_t   : 0..3;
  count_t  : 0..INSTRS+1;

  kind_t   : enum { LD, ST };
  pred_t   : enum { NONE, BYPASS, DELAY };

  -- load: passed at C3 or after re-execution, waiting in a re-execution
  -- slot, in the request register, at the L1, in X1, in X2, wrong
  load_t   : enum { L_IDLE, L_PASSED, L_SLOT, L_REQUEST, L_L1, L_X1, L_X2, L_WRONG };

  -- store: in the window waiting for its grant, granted, in the drain
  -- register, handshake done (drain_done cycle), last-writer write cycle
  store_t  : enum { S_IDLE, S_WAIT, S_GRANTED, S_DRAIN, S_ACK, S_WRITE, S_DONE };

  stage_t : record
    valid  : boolean;
    first  : instr_t;
    length : length_t;
  end;

  decide_t : record
    valid  : boolean;
    first  : instr_t;
    length : length_t;
    table  : array [instr_t] of ssn_t;
    match  : array [instr_t] of ssn_t;
    address: array [instr_t] of addr_t;
  end;

  response_t : record
    valid   : boolean;
    flush   : boolean;
    flushed : instr_t;
    epoch   : boolean;
  end;

var
  -- program, with each store's SSN and each load's architectural value
  kind        : array [instr_t] of kind_t;
  addr        : array [instr_t] of addr_t;
  number      : array [instr_t] of ssn_t;
  older       : array [instr_t] of ssn_t;
  truth       : array [instr_t] of value_t;

  -- core
  executed    : array [instr_t] of boolean;
  value       : array [instr_t] of value_t;
  pred        : array [instr_t] of pred_t;
  pssn        : array [instr_t] of ssn_t;
  dssn        : array [instr_t] of ssn_t;
  forwarded   : array [instr_t] of boolean;
  refetched   : array [instr_t] of boolean;
  sent        : array [instr_t] of length_t;
  next_send   : 1..INSTRS+1;
  answered    : 1..INSTRS+1;
  core_epoch  : boolean;
  flush_seen_by_front : boolean;
  finished_toggle : boolean;

  -- verifier
  epoch       : boolean;
  commit_ssn  : 1..INSTRS+1;
  cm_ready    : boolean;
  c0          : stage_t;
  c1          : stage_t;
  c2          : stage_t;
  c3          : decide_t;
  group_length: array [instr_t] of length_t;
  group_epoch : array [instr_t] of boolean;
  load_state  : array [instr_t] of load_t;
  reread      : array [instr_t] of value_t;
  store_state : array [instr_t] of store_t;
  request_dead: boolean;
  discard     : 0..SLOTS+1;
  flush_valid : boolean;
  response    : response_t;
  last_writer : array [bucket_t] of ssn_t;

  -- store queue entry of each store, as written at its execute
  entry_address : array [instr_t] of addr_t;
  entry_color : array [instr_t] of 0..1;

  -- table of committed stores, written as each store leaves C2
  committed_address : array [instr_t] of addr_t;

  -- front and L1
  drain_pointer : ssn_t;
  l1_dead     : 0..SLOTS+1;
  memory      : array [addr_t] of value_t;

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

function ssn(i : instr_t) : ssn_t;
begin
  return number[i];
end;

function store_with_ssn(s : ssn_t) : instr_t;
var found : instr_t;
begin
  found := 1;
  for j : instr_t do
    if kind[j] = ST & ssn(j) = s then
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

function in_group(j : instr_t; first : instr_t; length : length_t) : boolean;
begin
  return j >= first & j < first + length;
end;

-- ============================================================================
-- Window state
-- ============================================================================

function unresolved(s : load_t) : boolean;
begin
  return s = L_SLOT | s = L_REQUEST | s = L_L1 | s = L_X1 | s = L_X2;
end;

function in_fifo(s : store_t) : boolean;
begin
  return s = S_WAIT | s = S_GRANTED | s = S_DRAIN | s = S_ACK | s = S_WRITE;
end;

-- the verifier counts a handshake at the drain_done pulse
function handshake_counted(s : store_t) : boolean;
begin
  return s = S_WRITE | s = S_DONE;
end;

function window_groups() : count_t;
var n : count_t;
begin
  n := 0;
  for j : instr_t do
    if !isundefined(group_length[j]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function fifo_stores() : count_t;
var n : count_t;
begin
  n := 0;
  for j : instr_t do
    if kind[j] = ST & in_fifo(store_state[j]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function used_slots() : count_t;
var n : count_t;
begin
  n := 0;
  for j : instr_t do
    if kind[j] = LD & unresolved(load_state[j]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function stage_groups() : count_t;
var n : count_t;
begin
  n := 0;
  if c0.valid then n := n + 1; end;
  if c1.valid then n := n + 1; end;
  if c2.valid then n := n + 1; end;
  if c3.valid then n := n + 1; end;
  return n;
end;

function stage_kinds(k : kind_t) : count_t;
var n : count_t;
begin
  n := 0;
  for j : instr_t do
    if kind[j] = k & ((c0.valid & in_group(j, c0.first, c0.length)) | (c1.valid & in_group(j, c1.first, c1.length))
                    | (c2.valid & in_group(j, c2.first, c2.length)) | (c3.valid & in_group(j, c3.first, c3.length))) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Clearing of idle fields
-- ============================================================================

procedure clear_core(i : instr_t);
begin
  executed[i] := (kind[i] = ST);
  undefine value[i];
  undefine pred[i];
  undefine pssn[i];
  undefine dssn[i];
  undefine forwarded[i];
  undefine refetched[i];
  undefine sent[i];
end;

procedure clear_load(i : instr_t);
begin
  load_state[i] := L_IDLE;
  undefine reread[i];
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.first;
  undefine s.length;
end;

procedure clear_decide();
begin
  c3.valid := false;
  undefine c3.first;
  undefine c3.length;
  undefine c3.table;
  undefine c3.match;
  undefine c3.address;
end;

procedure clear_response();
begin
  response.valid := false;
  undefine response.flush;
  undefine response.flushed;
  undefine response.epoch;
end;

-- ============================================================================
-- Core side of a verdict transfer
-- ============================================================================

procedure core_takes(r : response_t);
var n : length_t;
begin
  assert !isundefined(sent[answered]) "verdict for a group that the core did not send";
  n := sent[answered];
  for j : instr_t do
    if in_group(j, answered, n) & (!r.flush | j < r.flushed) & kind[j] = LD then
      assert value[j] = truth[j] "committed load holds a wrong value";
    end;
  end;
  if r.flush then
    assert r.epoch != core_epoch "flush verdict without a new epoch";
    assert in_group(r.flushed, answered, n) "flush verdict names a load of another group";
    for j : instr_t do
      if j >= r.flushed then
        clear_core(j);
      end;
      if j >= answered then
        undefine sent[j];
      end;
    end;
    answered := r.flushed;
    next_send := r.flushed;
    flush_seen_by_front := false;
  else
    assert r.epoch = core_epoch "pass verdict in another epoch";
    undefine sent[answered];
    answered := answered + n;
  end;
  core_epoch := r.epoch;
end;

-- ============================================================================
-- Start states, one for each program of three instructions
-- ============================================================================

-- Addresses 0 and 1 are alike, so the first instruction uses address 0.
ruleset k1 : 0..1; k2 : 0..2*ADDRESSES-1; k3 : 0..2*ADDRESSES-1 do
  startstate "program"
    kind[1] := (k1 = 0) ? LD : ST;
    kind[2] := (k2 < ADDRESSES) ? LD : ST;
    kind[3] := (k3 < ADDRESSES) ? LD : ST;
    addr[1] := 0;
    addr[2] := k2 % ADDRESSES;
    addr[3] := k3 % ADDRESSES;
    for j : instr_t do
      older[j] := stores_before(j);
      number[j] := stores_before(j) + 1;
      truth[j] := architectural(j);
    end;
    for j : instr_t do
      clear_core(j);
      clear_load(j);
      store_state[j] := S_IDLE;
      if kind[j] = ST then
        entry_address[j] := addr[j];
        entry_color[j] := 0;
      else
        undefine entry_address[j];
        undefine entry_color[j];
      end;
      undefine committed_address[j];
      undefine group_length[j];
      undefine group_epoch[j];
    end;
    next_send := 1;
    answered := 1;
    core_epoch := false;
    flush_seen_by_front := false;
    finished_toggle := false;
    epoch := false;
    commit_ssn := 1;
    cm_ready := true;
    clear_stage(c0);
    clear_stage(c1);
    clear_stage(c2);
    clear_decide();
    request_dead := false;
    discard := 0;
    flush_valid := false;
    clear_response();
    for b : bucket_t do
      last_writer[b] := 0;
    end;
    drain_pointer := 0;
    l1_dead := 0;
    for a : addr_t do
      memory[a] := 0;
    end;
  end;
end;

-- ============================================================================
-- Load execution in the core, before commit, with every prediction
-- ============================================================================

-- d is the youngest store drained at rename and s the predicted store. A
-- delayed load reads the L1 once the drain pointer has passed s. A bypassed
-- load takes the predicted store's data (status 0, f) while that store is
-- in the queue, L1 data after the drain pointer has passed s (status 2, r),
-- or L1 data at any time, and the core reports which.
ruleset i : instr_t; p : pred_t; s : ssn_t; d : ssn_t; f : boolean; r : boolean do
  rule "load execute"
    kind[i] = LD & !executed[i] & i >= next_send & d <= drain_pointer & d <= older[i]
    & ((p = NONE & s = 0) | (p = DELAY & s > d & s <= older[i] & s <= drain_pointer)
       | (p = BYPASS & s > d & s <= older[i]))
    & (!f | (p = BYPASS & s > drain_pointer))
    & (!r | (p = BYPASS & s <= drain_pointer))
  ==>
  begin
    executed[i] := true;
    pred[i] := p;
    pssn[i] := s;
    dssn[i] := d;
    if f then
      value[i] := store_with_ssn(s);
    else
      value[i] := memory[addr[i]];
    end;
    if p = BYPASS then
      forwarded[i] := f;
      refetched[i] := r;
    end;
  end;
end;

-- ============================================================================
-- Store younger than the program, executed into a drained store's entry
-- ============================================================================

-- One lap later the entry's color is 1. One such write per entry is
-- enough, and keeps the deadlock check able to see a stuck state.
ruleset j : instr_t; a : addr_t do
  rule "younger store execute"
    kind[j] = ST & ssn(j) <= drain_pointer & entry_color[j] = 0
  ==>
  begin
    entry_address[j] := a;
    entry_color[j] := 1;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset send : send_t; drain_ready : boolean; reexec_ready : boolean; reexec_response : boolean;
        response_ready : boolean; recover : boolean do
  -- A ready or valid bit that no transfer could use is held low, so that
  -- equal successors are not generated many times.
  rule "cycle"
    (!drain_ready | exists j : instr_t do kind[j] = ST & store_state[j] = S_DRAIN endexists)
    & (!reexec_ready | request_dead | exists j : instr_t do kind[j] = LD & load_state[j] = L_REQUEST endexists)
    & (!reexec_response | l1_dead > 0 | exists j : instr_t do kind[j] = LD & load_state[j] = L_L1 endexists)
    & (!response_ready | response.valid)
    & (send = 0 | next_send + send - 1 <= INSTRS)
  ==>
  var flush_now : boolean;
  var wrong : iref_t;
  var group_ok : boolean;
  var loads : 0..3;
  var stores : 0..3;
  var accept : boolean;
  var old_load : array [instr_t] of load_t;
  var old_store : array [instr_t] of store_t;
  var old_table : array [bucket_t] of ssn_t;
  var old_c3 : decide_t;
  var old_c2 : stage_t;
  var head : iref_t;
  var all_passed : boolean;
  var flushed_in_head : iref_t;
  var issue : iref_t;
  var grant : iref_t;
  var blocked : boolean;
  var lw : ssn_t;
  var again : boolean;
  var predicted : instr_t;
  var yo : ssn_t;
  var take_response : boolean;
  var request_free : boolean;
  var drain_free : boolean;
  var responder : iref_t;
  var first_in : instr_t;
  var n : length_t;
  var send_first : 1..INSTRS+1;
  var old_response : response_t;
  var eligible : boolean;
  begin
    send_first := next_send;
    old_response := response;
    old_load := load_state;
    old_store := store_state;
    old_table := last_writer;
    old_c3 := c3;
    old_c2 := c2;

    -- ------------------------------------------------------------------
    -- decisions from registered state
    -- ------------------------------------------------------------------
    wrong := 0;
    for j : instr_t do
      if kind[j] = LD & old_load[j] = L_X2 & reread[j] != value[j] then
        wrong := j;
      end;
    end;
    flush_now := wrong != 0;

    -- commit group offered by the core
    group_ok := false;
    if send > 0 & send_first + send - 1 <= INSTRS then
      group_ok := true;
      loads := 0;
      stores := 0;
      for j : instr_t do
        if in_group(j, send_first, send) then
          if !executed[j] then
            group_ok := false;
          end;
          if kind[j] = LD then
            loads := loads + 1;
          else
            stores := stores + 1;
          end;
        end;
      end;
      if loads > 2 | stores > 1 then
        group_ok := false;
      end;
    end;
    accept := group_ok & cm_ready;

    -- ------------------------------------------------------------------
    -- recovery against the front's tails
    -- ------------------------------------------------------------------
    if recover & core_epoch = epoch & !flush_valid then
      assert !flush_valid & !flush_seen_by_front "recovery accepted with or after a flush";
    end;
    if flush_valid then
      flush_seen_by_front := true;
    end;

    -- ------------------------------------------------------------------
    -- L1 transfers
    -- ------------------------------------------------------------------
    -- a re-execution accepted in this cycle reads the L1 before this cycle's drain
    take_response := reexec_response & (l1_dead > 0 | exists j : instr_t do kind[j] = LD & old_load[j] = L_L1 endexists);
    request_free := true;
    for j : instr_t do
      if kind[j] = LD & old_load[j] = L_REQUEST then
        request_free := false;
        if reexec_ready then
          assert memory[addr[j]] = truth[j] "re-execution reads a stale or younger value";
          load_state[j] := L_L1;
          reread[j] := memory[addr[j]];
          request_free := true;
        end;
      end;
    end;
    if request_dead then
      request_free := false;
      if reexec_ready then
        request_dead := false;
        l1_dead := l1_dead + 1;
        request_free := true;
      end;
    end;

    if take_response then
      if l1_dead > 0 then
        assert discard > 0 "response of a squashed load taken as live";
        l1_dead := l1_dead - 1;
        discard := discard - 1;
      else
        assert discard = 0 "live response discarded";
        responder := 0;
        for j : instr_t do
          if responder = 0 & kind[j] = LD & old_load[j] = L_L1 then
            responder := j;
          end;
        end;
        load_state[responder] := L_X1;
      end;
    end;

    drain_free := true;
    for j : instr_t do
      if kind[j] = ST & old_store[j] = S_DRAIN then
        drain_free := false;
        if drain_ready then
          memory[addr[j]] := j;
          store_state[j] := S_ACK;
          drain_free := true;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- drain_done and the last-writer write
    -- ------------------------------------------------------------------
    for j : instr_t do
      if kind[j] = ST & old_store[j] = S_ACK then
        assert drain_pointer + 1 = ssn(j) "drains out of order";
        drain_pointer := ssn(j);
        store_state[j] := S_WRITE;
      end;
      if kind[j] = ST & old_store[j] = S_WRITE then
        last_writer[bucket(addr[j])] := ssn(j);
        store_state[j] := S_DONE;
      end;
    end;

    -- drain unit takes a granted store into its L1 register
    for j : instr_t do
      if kind[j] = ST & old_store[j] = S_GRANTED & drain_free then
        store_state[j] := S_DRAIN;
      end;
    end;

    -- ------------------------------------------------------------------
    -- X1 and X2
    -- ------------------------------------------------------------------
    for j : instr_t do
      if kind[j] = LD & old_load[j] = L_X1 then
        load_state[j] := L_X2;
      end;
      if kind[j] = LD & old_load[j] = L_X2 & reread[j] = value[j] then
        load_state[j] := L_PASSED;
        undefine reread[j];
      end;
    end;

    -- ------------------------------------------------------------------
    -- verdict of the oldest group
    -- ------------------------------------------------------------------
    if response.valid & response_ready then
      clear_response();
    end;
    head := 0;
    for j : instr_t do
      if head = 0 & !isundefined(group_length[j]) then
        head := j;
      end;
    end;
    if head != 0 & !response.valid then
      n := group_length[head];
      all_passed := true;
      flushed_in_head := 0;
      for j : instr_t do
        if in_group(j, head, n) & kind[j] = LD then
          if old_load[j] = L_WRONG then
            flushed_in_head := j;
          elsif old_load[j] != L_PASSED then
            all_passed := false;
          end;
        end;
      end;
      if flushed_in_head != 0 | all_passed then
        response.valid := true;
        response.flush := flushed_in_head != 0;
        if flushed_in_head != 0 then
          response.flushed := flushed_in_head;
          response.epoch := !group_epoch[head];
        else
          response.epoch := group_epoch[head];
        end;
        for j : instr_t do
          if in_group(j, head, n) & kind[j] = LD then
            clear_load(j);
          end;
        end;
        undefine group_length[head];
        undefine group_epoch[head];
      end;
    end;

    -- ------------------------------------------------------------------
    -- drain grant: oldest waiting store once every older load has a verdict
    -- ------------------------------------------------------------------
    grant := 0;
    blocked := false;
    for j : instr_t do
      if kind[j] = LD & unresolved(old_load[j]) then
        blocked := true;
      end;
      if grant = 0 & !blocked & kind[j] = ST & old_store[j] = S_WAIT then
        grant := j;
      end;
    end;
    if grant != 0 then
      store_state[grant] := S_GRANTED;
    end;

    -- ------------------------------------------------------------------
    -- re-execution issue: oldest slot once every older store has its handshake
    -- ------------------------------------------------------------------
    issue := 0;
    for j : instr_t do
      if issue = 0 & kind[j] = LD & old_load[j] = L_SLOT then
        issue := j;
      end;
    end;
    eligible := issue != 0 & request_free & !flush_now;
    for k : instr_t do
      if issue != 0 & k < issue & kind[k] = ST & in_fifo(old_store[k]) & !handshake_counted(old_store[k]) then
        eligible := false;
      end;
    end;
    if eligible then
      load_state[issue] := L_REQUEST;
    end;

    -- ------------------------------------------------------------------
    -- C3: decide each load, enter the window
    -- ------------------------------------------------------------------
    if old_c3.valid & !flush_now then
      first_in := old_c3.first;
      group_length[first_in] := old_c3.length;
      group_epoch[first_in] := epoch;
      for j : instr_t do
        if in_group(j, old_c3.first, old_c3.length) then
          if kind[j] = ST then
            assert commit_ssn > ssn(j) "store entered the window before it was counted";
            store_state[j] := S_WAIT;
          else
            if old_c3.match[j] != 0 then
              lw := old_c3.match[j];
            else
              lw := old_c3.table[j];
            end;
            switch pred[j]
            case BYPASS:
              -- proven forwarding, or refetched after status 2 as a delayed load
              again := !(forwarded[j] & lw = pssn[j] & old_c3.address[j] = addr[j]);
              again := again & !(refetched[j] & !forwarded[j] & lw <= pssn[j]);
            case DELAY:
              again := lw > pssn[j];
            case NONE:
              again := lw > dssn[j];
            end;
            if again then
              load_state[j] := L_SLOT;
            else
              load_state[j] := L_PASSED;
            end;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- C2: last-writer read and in-window compare, committed store row, C1, C0
    -- ------------------------------------------------------------------
    clear_decide();
    if old_c2.valid & !flush_now then
      c3.valid := true;
      c3.first := old_c2.first;
      c3.length := old_c2.length;
      for j : instr_t do
        if in_group(j, old_c2.first, old_c2.length) & kind[j] = ST then
          committed_address[j] := entry_address[j];
        end;
      end;
      for j : instr_t do
        if in_group(j, old_c2.first, old_c2.length) & kind[j] = LD then
          c3.table[j] := old_table[bucket(addr[j])];
          c3.match[j] := 0;

          -- a predicted store of this group comes from the row being written
          if pred[j] = BYPASS then
            predicted := store_with_ssn(pssn[j]);
            if in_group(predicted, old_c2.first, old_c2.length) then
              c3.address[j] := entry_address[predicted];
            else
              assert !isundefined(committed_address[predicted]) "predicted store's row never written";
              c3.address[j] := committed_address[predicted];
            end;
          end;
          for k : instr_t do
            if k < j & kind[k] = ST & bucket(addr[k]) = bucket(addr[j])
               & (in_fifo(old_store[k]) | in_group(k, old_c2.first, old_c2.length)
                  | (old_c3.valid & in_group(k, old_c3.first, old_c3.length))) then
              c3.match[j] := ssn(k);
            end;
          end;
        end;
      end;
    end;

    if c1.valid & !flush_now then
      c2 := c1;
    else
      clear_stage(c2);
    end;
    if c0.valid & !flush_now then
      c1 := c0;
    else
      clear_stage(c1);
    end;
    clear_stage(c0);
    if accept & core_epoch = epoch & !flush_now then
      c0.valid := true;
      c0.first := send_first;
      c0.length := send;
      for j : instr_t do
        if in_group(j, send_first, send) & kind[j] = ST then
          assert commit_ssn = ssn(j) "commit SSN";
          commit_ssn := commit_ssn + 1;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- flush at the wrong load
    -- ------------------------------------------------------------------
    if flush_now then
      yo := older[wrong];
      epoch := !epoch;
      commit_ssn := yo + 1;
      load_state[wrong] := L_WRONG;
      undefine reread[wrong];
      for j : instr_t do
        if j > wrong then
          if kind[j] = ST then
            assert store_state[j] = S_IDLE | store_state[j] = S_WAIT "younger store granted before the flush";
            store_state[j] := S_IDLE;
          else
            switch load_state[j]
            case L_REQUEST:
              request_dead := true;
              discard := discard + 1;
            case L_L1:
              l1_dead := l1_dead + 1;
              discard := discard + 1;
            else
            end;
            clear_load(j);
          end;
          if !isundefined(group_length[j]) then
            undefine group_length[j];
            undefine group_epoch[j];
          end;
        end;
      end;
    end;
    flush_valid := flush_now;

    -- ------------------------------------------------------------------
    -- cm_ready from the state after this edge
    -- ------------------------------------------------------------------
    cm_ready := window_groups() + stage_groups() + 1 <= WINDOW
              & fifo_stores() + stage_kinds(ST) + 1 <= STORES
              & used_slots() + stage_kinds(LD) + 2 <= SLOTS;

    -- ------------------------------------------------------------------
    -- core side of the transfers
    -- ------------------------------------------------------------------
    if accept then
      sent[send_first] := send;
      next_send := send_first + send;
    end;
    if old_response.valid & response_ready then
      core_takes(old_response);
    end;
  end;
end;

-- ============================================================================
-- End of the program
-- ============================================================================

function finished() : boolean;
begin
  for j : instr_t do
    if kind[j] = ST & store_state[j] != S_DONE then
      return false;
    end;
  end;
  return answered = INSTRS + 1 & !response.valid;
end;

-- The finished state steps on, so that the deadlock check can look for
-- states whose every successor is the state itself.
rule "finished"
  finished()
==>
begin
  finished_toggle := !finished_toggle;
end;

liveness "every group gets its verdict and every store drains" finished();
