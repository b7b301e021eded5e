// ============================================================================
// stlf_ref_model.sv : architectural memory and expected results of stlf
// ============================================================================

`timescale 1ns/1ps

module stlf_ref_model;

  // ==========================================================================
  // Access helpers
  // ==========================================================================

  function automatic bit [63:0] size_mask(bit [1:0] size);
    if (size == 2'd3)
      return '1;
    return (64'd1 << (8 << size)) - 64'd1;
  endfunction

  function automatic bit [7:0] byte_mask(bit [2:0] offset, bit [1:0] size);
    bit [7:0] ones;
    ones = 8'((16'd1 << (1 << size)) - 16'd1);
    return ones << offset;
  endfunction

  function automatic bit [63:0] byte_lanes(bit [2:0] offset, bit [1:0] size, bit [63:0] data);
    return (data & size_mask(size)) << (8 * offset);
  endfunction

  function automatic bit [63:0] extend(bit [63:0] raw, bit [1:0] size, bit sign);
    bit [63:0] value;
    int        top;
    value = raw & size_mask(size);
    top   = (8 << size) - 1;
    if (sign && value[top])
      value = value | ~size_mask(size);
    return value;
  endfunction

  function automatic bit [63:0] load_from(bit [63:0] dw, bit [2:0] offset, bit [1:0] size, bit sign);
    return extend(dw >> (8 * offset), size, sign);
  endfunction

  // Only the bytes of the load's size are compared at commit
  function automatic bit same_value(bit [63:0] a, bit [63:0] b, bit [1:0] size);
    return ((a ^ b) & size_mask(size)) == 64'd0;
  endfunction

  function automatic bit [9:0] addr_hash(bit [47:0] a);
    return a[12:3] ^ a[22:13] ^ a[32:23] ^ a[42:33] ^ {5'b0, a[47:43]};
  endfunction

  // Contents of memory that no store has written
  function automatic bit [63:0] initial_dw(bit [44:0] dw);
    bit [63:0] x;
    x = {19'd0, dw} * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    return x ^ 64'h5A5A_0F0F_C3C3_3C3C;
  endfunction

  // ==========================================================================
  // L1 memory
  // ==========================================================================

  bit [63:0] l1_mem [bit [44:0]];

  function automatic bit [63:0] l1_read(bit [44:0] dw);
    if (l1_mem.exists(dw))
      return l1_mem[dw];
    return initial_dw(dw);
  endfunction

  function automatic void l1_write(bit [44:0] dw, bit [63:0] lanes, bit [7:0] mask);
    bit [63:0] old;
    bit [63:0] bits;
    old = l1_read(dw);
    for (int b = 0; b < 8; b++)
      bits[8*b +: 8] = mask[b] ? 8'hFF : 8'h00;
    l1_mem[dw] = (old & ~bits) | (lanes & bits);
  endfunction

  function automatic bit [63:0] l1_load(bit [47:0] addr, bit [1:0] size, bit sign);
    return load_from(l1_read(addr[47:3]), addr[2:0], size, sign);
  endfunction

  // ==========================================================================
  // Architectural memory, in commit order with an undo log
  // ==========================================================================

  bit [63:0] arch_mem [bit [44:0]];
  int        undo_seq [$];
  bit [44:0] undo_dw  [$];
  bit [63:0] undo_old [$];
  bit        undo_had [$];

  function automatic bit [63:0] arch_read(bit [44:0] dw);
    if (arch_mem.exists(dw))
      return arch_mem[dw];
    return initial_dw(dw);
  endfunction

  function automatic bit [63:0] arch_load(bit [47:0] addr, bit [1:0] size, bit sign);
    return load_from(arch_read(addr[47:3]), addr[2:0], size, sign);
  endfunction

  function automatic void arch_store(int seq, bit [47:0] addr, bit [1:0] size, bit [63:0] data);
    bit [44:0] dw;
    bit [63:0] bits;
    bit [7:0]  mask;
    dw   = addr[47:3];
    mask = byte_mask(addr[2:0], size);
    for (int b = 0; b < 8; b++)
      bits[8*b +: 8] = mask[b] ? 8'hFF : 8'h00;
    undo_seq.push_back(seq);
    undo_dw.push_back(dw);
    undo_had.push_back(arch_mem.exists(dw));
    undo_old.push_back(arch_read(dw));
    arch_mem[dw] = (arch_read(dw) & ~bits) | (byte_lanes(addr[2:0], size, data) & bits);
  endfunction

  // Stores up to seq are final
  function automatic void arch_release(int seq);
    while (undo_seq.size() > 0 && undo_seq[0] <= seq) begin
      void'(undo_seq.pop_front());
      void'(undo_dw.pop_front());
      void'(undo_old.pop_front());
      void'(undo_had.pop_front());
    end
  endfunction

  // Stores after seq are squashed
  function automatic void arch_rollback(int seq);
    while (undo_seq.size() > 0 && undo_seq[undo_seq.size() - 1] > seq) begin
      bit [44:0] dw;
      dw = undo_dw.pop_back();
      if (undo_had.pop_back())
        arch_mem[dw] = undo_old.pop_back();
      else begin
        void'(undo_old.pop_back());
        arch_mem.delete(dw);
      end
      void'(undo_seq.pop_back());
    end
  endfunction

  // After a core reset the committed state is what reached the L1
  function automatic void arch_from_l1();
    arch_mem = l1_mem;
    undo_seq.delete();
    undo_dw.delete();
    undo_old.delete();
    undo_had.delete();
  endfunction

  // ==========================================================================
  // Expected drain sequence
  // ==========================================================================

  int        drain_seq   [$];
  bit [44:0] drain_dw    [$];
  bit [7:0]  drain_mask  [$];
  bit [63:0] drain_lanes [$];

  function automatic void drain_expect(int seq, bit [47:0] addr, bit [1:0] size, bit [63:0] data);
    drain_seq.push_back(seq);
    drain_dw.push_back(addr[47:3]);
    drain_mask.push_back(byte_mask(addr[2:0], size));
    drain_lanes.push_back(byte_lanes(addr[2:0], size, data));
  endfunction

  // Returns the store's seq, or -1 with the reason in why
  function automatic int drain_take(bit [47:0] addr, bit [63:0] data, bit [7:0] mask, output string why);
    bit [63:0] bits;
    int        seq;
    why = "";
    if (drain_seq.size() == 0) begin
      why = $sformatf("drain of address %h with no committed store waiting", addr);
      return -1;
    end
    for (int b = 0; b < 8; b++)
      bits[8*b +: 8] = drain_mask[0][b] ? 8'hFF : 8'h00;
    if (addr[2:0] != 3'd0)
      why = $sformatf("drain address %h is not doubleword aligned", addr);
    else if (addr[47:3] != drain_dw[0])
      why = $sformatf("drain address %h, expected %h (store seq %0d)", addr, {drain_dw[0], 3'b0}, drain_seq[0]);
    else if (mask != drain_mask[0])
      why = $sformatf("drain mask %h, expected %h (store seq %0d)", mask, drain_mask[0], drain_seq[0]);
    else if (((data ^ drain_lanes[0]) & bits) != 64'd0)
      why = $sformatf("drain data %h, expected %h under mask %h (store seq %0d)", data, drain_lanes[0], mask, drain_seq[0]);
    if (why != "")
      return -1;
    l1_write(drain_dw[0], drain_lanes[0], drain_mask[0]);
    seq = drain_seq.pop_front();
    void'(drain_dw.pop_front());
    void'(drain_mask.pop_front());
    void'(drain_lanes.pop_front());
    return seq;
  endfunction

  // Stores after seq never drain
  function automatic void drain_squash(int seq);
    while (drain_seq.size() > 0 && drain_seq[drain_seq.size() - 1] > seq) begin
      void'(drain_seq.pop_back());
      void'(drain_dw.pop_back());
      void'(drain_mask.pop_back());
      void'(drain_lanes.pop_back());
    end
  endfunction

  function automatic void drain_clear();
    drain_seq.delete();
    drain_dw.delete();
    drain_mask.delete();
    drain_lanes.delete();
  endfunction

  // ==========================================================================
  // Store queue entries as the load pipes see them
  // ==========================================================================

  int        entry_owner [64];
  bit        entry_color [64];
  bit        entry_live  [64];
  int        entry_exec  [64];
  int        entry_drain [64];
  int        entry_pass  [64];
  bit [47:0] entry_addr  [64];
  bit [1:0]  entry_size  [64];
  bit [63:0] entry_data  [64];

  function automatic void entries_reset();
    for (int i = 0; i < 64; i++) begin
      entry_owner[i] = -1;
      entry_color[i] = 1'b0;
      entry_live[i]  = 1'b0;
      entry_exec[i]  = -1;
      entry_drain[i] = -1;
      entry_pass[i]  = -1;
      entry_addr[i]  = '0;
      entry_size[i]  = '0;
      entry_data[i]  = '0;
    end
  endfunction

  // An entry is busy from allocation until its drain handshake or squash
  function automatic bit entry_busy(int index);
    return entry_live[index] && entry_drain[index] < 0;
  endfunction

  function automatic void entry_alloc(int index, bit color, int seq);
    entry_owner[index] = seq;
    entry_color[index] = color;
    entry_live[index]  = 1'b1;
    entry_exec[index]  = -1;
    entry_drain[index] = -1;
    entry_pass[index]  = -1;
  endfunction

  function automatic void entry_exec_at(int index, int seq, int edge_no, bit [47:0] addr, bit [1:0] size, bit [63:0] data);
    if (entry_owner[index] != seq || !entry_live[index])
      return;
    entry_exec[index] = edge_no;
    entry_addr[index] = addr;
    entry_size[index] = size;
    entry_data[index] = data;
  endfunction

  function automatic void entry_drained(int index, int seq, int edge_no);
    if (entry_owner[index] == seq)
      entry_drain[index] = edge_no;
  endfunction

  function automatic void entry_passed(int index, int seq, int edge_no);
    if (entry_owner[index] == seq)
      entry_pass[index] = edge_no;
  endfunction

  function automatic void entry_free(int index, int seq);
    if (entry_owner[index] == seq)
      entry_live[index] = 1'b0;
  endfunction

  // Status of a load accepted at edge t on a store with the given history.
  // Between the drain handshake and the first cycle in which the drain
  // pointer shows the store passed, the entry may still forward, so both
  // the data status and 2 are allowed there.
  function automatic bit [2:0] status_allowed(int exec_edge, int drain_edge, int pass_edge, int t);
    bit [2:0] data_status;
    data_status = (exec_edge >= 0 && exec_edge <= t - 2) ? 3'b001 : 3'b010;
    if (pass_edge >= 0 && pass_edge <= t)
      return 3'b100;
    if (drain_edge >= 0 && drain_edge <= t)
      return data_status | 3'b100;
    return data_status;
  endfunction

  // Allowed status codes (bit n for code n) for a load on entry index with
  // the given color, accepted at edge t
  function automatic bit [2:0] entry_status(int index, bit color, int t);
    if (entry_owner[index] < 0 || !entry_live[index] || entry_color[index] != color)
      return 3'b100;
    return status_allowed(entry_exec[index], entry_drain[index], entry_pass[index], t);
  endfunction

  // Forwarded data: bytes that the store covers must match, bytes that it
  // did not write are zero, and the bits above the load's size must be its
  // extension
  function automatic bit forward_ok(bit [47:0] st_addr, bit [1:0] st_size, bit [63:0] st_data,
                                    bit [2:0] offset, bit [1:0] size, bit sign, bit [63:0] data,
                                    output string why);
    bit [63:0] lanes;
    bit [7:0]  covered;
    bit [63:0] shifted;
    int        nbytes;
    why     = "";
    lanes   = byte_lanes(st_addr[2:0], st_size, st_data);
    covered = byte_mask(st_addr[2:0], st_size) >> offset;
    shifted = lanes >> (8 * offset);
    nbytes  = 1 << size;
    for (int b = 0; b < nbytes; b++)
      if (covered[b] && data[8*b +: 8] != shifted[8*b +: 8])
        why = $sformatf("forwarded byte %0d is %h, store gives %h", b, data[8*b +: 8], shifted[8*b +: 8]);
    for (int b = 0; b < nbytes; b++)
      if (why == "" && !covered[b] && data[8*b +: 8] != 8'h00)
        why = $sformatf("forwarded byte %0d is %h, which the store did not write, expected 00", b, data[8*b +: 8]);
    if (why == "" && size != 2'd3 && data != extend(data, size, sign))
      why = $sformatf("forwarded data %h is not %s-extended from %0d bytes", data, sign ? "sign" : "zero", nbytes);
    return why == "";
  endfunction

  function automatic bit entry_forward_ok(int index, bit [2:0] offset, bit [1:0] size, bit sign,
                                          bit [63:0] data, output string why);
    return forward_ok(entry_addr[index], entry_size[index], entry_data[index], offset, size, sign, data, why);
  endfunction

  // ==========================================================================
  // Last writer of each hash bucket, in commit order with an undo log
  // ==========================================================================

  // A load's LW is the SSN of the youngest older store of its hash since the
  // last table clear, whether that store has drained or is still in flight,
  // so the table is kept in commit order rather than in drain order.
  int        lw_ssn      [1024];
  int        lw_seq      [1024];
  int        lw_undo_seq [$];
  int        lw_undo_hash[$];
  int        lw_undo_ssn [$];
  int        lw_undo_wseq[$];
  int        drained_at  [int];

  function automatic void lw_clear();
    for (int h = 0; h < 1024; h++) begin
      lw_ssn[h] = 0;
      lw_seq[h] = -1;
    end
    lw_undo_seq.delete();
    lw_undo_hash.delete();
    lw_undo_ssn.delete();
    lw_undo_wseq.delete();
  endfunction

  function automatic void lw_store(int seq, bit [47:0] addr, int ssn);
    int h;
    h = int'(addr_hash(addr));
    lw_undo_seq.push_back(seq);
    lw_undo_hash.push_back(h);
    lw_undo_ssn.push_back(lw_ssn[h]);
    lw_undo_wseq.push_back(lw_seq[h]);
    lw_ssn[h] = ssn;
    lw_seq[h] = seq;
  endfunction

  function automatic void lw_release(int seq);
    while (lw_undo_seq.size() > 0 && lw_undo_seq[0] <= seq) begin
      void'(lw_undo_seq.pop_front());
      void'(lw_undo_hash.pop_front());
      void'(lw_undo_ssn.pop_front());
      void'(lw_undo_wseq.pop_front());
    end
  endfunction

  function automatic void lw_rollback(int seq);
    while (lw_undo_seq.size() > 0 && lw_undo_seq[lw_undo_seq.size() - 1] > seq) begin
      int h;
      h = lw_undo_hash.pop_back();
      lw_ssn[h] = lw_undo_ssn.pop_back();
      lw_seq[h] = lw_undo_wseq.pop_back();
      void'(lw_undo_seq.pop_back());
    end
  endfunction

  function automatic void store_drained(int seq, int edge_no);
    drained_at[seq] = edge_no;
  endfunction

  // ==========================================================================
  // Re-execution rules of the verifier
  // ==========================================================================

  localparam int RULE_PASS   = 0;
  localparam int RULE_REEXEC = 1;
  localparam int RULE_OPEN   = 2;

  int n_rule_pass;
  int n_rule_reexec;
  int n_rule_open;
  int n_rule_squashed;

  function automatic void rule_counts_clear();
    n_rule_pass     = 0;
    n_rule_reexec   = 0;
    n_rule_open     = 0;
    n_rule_squashed = 0;
  endfunction

  // Verdict at C3 for a load committed now, with LW from the table above.
  // A load that is not predicted is re-executed when its LW store was still
  // undrained at R3 of its rename. R3 lies after the rename transfer and
  // before the response, so a drain between the two leaves it open.
  function automatic int reexec_rule(bit [47:0] addr, bit [1:0] size, bit bypass, bit delay,
                                     bit forwarded, bit refetched, int predicted_ssn,
                                     bit [47:0] predicted_addr, bit [1:0] predicted_size,
                                     int accept_edge, int answer_edge, output string why);
    int h;
    int lw;
    int drained;
    bit supplied;
    h  = int'(addr_hash(addr));
    lw = lw_ssn[h];
    supplied = addr[47:3] == predicted_addr[47:3] &&
               (byte_mask(addr[2:0], size) & ~byte_mask(predicted_addr[2:0], predicted_size)) == 8'd0;
    if (bypass && forwarded) begin
      if (lw != predicted_ssn)
        why = $sformatf("bypassed on SSN %0d, last writer SSN %0d", predicted_ssn, lw);
      else if (addr[47:3] != predicted_addr[47:3])
        why = $sformatf("bypassed on SSN %0d at another doubleword, %h", predicted_ssn, predicted_addr);
      else if (!supplied)
        why = $sformatf("bypassed on SSN %0d, whose bytes do not cover the load", predicted_ssn);
      else begin
        why = $sformatf("bypassed, forwarding from SSN %0d proven", predicted_ssn);
        return RULE_PASS;
      end
      return RULE_REEXEC;
    end
    if (bypass && refetched) begin
      why = $sformatf("bypassed and refetched on SSN %0d, last writer SSN %0d", predicted_ssn, lw);
      return lw > predicted_ssn ? RULE_REEXEC : RULE_PASS;
    end
    if (bypass) begin
      why = "bypassed, committed with cm_forwarded and cm_refetched low";
      return RULE_REEXEC;
    end
    if (delay) begin
      why = $sformatf("delayed on SSN %0d, last writer SSN %0d", predicted_ssn, lw);
      return lw > predicted_ssn ? RULE_REEXEC : RULE_PASS;
    end
    if (lw == 0) begin
      why = "not predicted, no last writer";
      return RULE_PASS;
    end
    drained = drained_at.exists(lw_seq[h]) ? drained_at[lw_seq[h]] : -1;
    why = $sformatf("not predicted, last writer SSN %0d drained at %0d, load renamed from %0d to %0d",
                    lw, drained, accept_edge, answer_edge);
    if (drained < 0 || drained >= answer_edge)
      return RULE_REEXEC;
    if (drained <= accept_edge)
      return RULE_PASS;
    return RULE_OPEN;
  endfunction

  // ==========================================================================
  // Expected re-execution requests
  // ==========================================================================

  // Loads that may or must be re-executed, in program order. The port shows
  // only a doubleword, so every reading of the requests seen so far that
  // skips only optional loads is kept, as a count of resolved entries.
  int        rx_seq   [$];
  bit [44:0] rx_dw    [$];
  bit        rx_must  [$];
  string     rx_why   [$];
  int        rx_state [$];

  // Loads younger than a flush whose request may still be held on the port
  bit [44:0] rx_late_dw   [$];
  int        rx_late_edge [$];

  function automatic void rx_reset();
    rx_seq.delete();
    rx_dw.delete();
    rx_must.delete();
    rx_why.delete();
    rx_state.delete();
    rx_state.push_back(0);
    rx_late_dw.delete();
    rx_late_edge.delete();
  endfunction

  function automatic void rx_expect(int seq, bit [47:0] addr, bit must, string why);
    rx_seq.push_back(seq);
    rx_dw.push_back(addr[47:3]);
    rx_must.push_back(must);
    rx_why.push_back(why);
  endfunction

  function automatic bit state_known(int state [$], int p);
    foreach (state[i])
      if (state[i] == p)
        return 1'b1;
    return 1'b0;
  endfunction

  // A request for dw, with every store before first_undrained drained.
  // Returns the seq of a load that it can serve, or -1.
  function automatic int rx_match(bit [44:0] dw, int first_undrained, int valid_since);
    int next [$];
    int seq;
    seq = -1;
    foreach (rx_state[i])
      for (int j = rx_state[i]; j < rx_seq.size(); j++) begin
        if (rx_dw[j] == dw && rx_seq[j] < first_undrained && !state_known(next, j + 1)) begin
          next.push_back(j + 1);
          if (seq < 0)
            seq = rx_seq[j];
        end
        if (rx_must[j])
          break;
      end
    if (next.size() > 0) begin
      rx_state = next;
      return seq;
    end
    for (int i = 0; i < rx_late_dw.size(); i++)
      if (rx_late_dw[i] == dw && valid_since <= rx_late_edge[i]) begin
        rx_late_dw.delete(i);
        rx_late_edge.delete(i);
        return -2;
      end
    return -1;
  endfunction

  // Loads up to last_seq have their verdict. Returns "" or the load that
  // needed a re-execution and got none.
  function automatic string rx_verdict(int last_seq);
    int    next [$];
    int    low;
    string miss;
    miss = "";
    foreach (rx_state[i]) begin
      int  j;
      bit  valid;
      valid = 1'b1;
      j = rx_state[i];
      while (j < rx_seq.size() && rx_seq[j] <= last_seq) begin
        if (rx_must[j] && valid) begin
          valid = 1'b0;
          if (miss == "")
            miss = $sformatf("load seq %0d at %h got its verdict without the re-execution that the rules require (%s)",
                             rx_seq[j], {rx_dw[j], 3'b0}, rx_why[j]);
        end
        j++;
      end
      if (valid && !state_known(next, j))
        next.push_back(j);
    end
    if (next.size() == 0) begin
      int j;
      j = 0;
      while (j < rx_seq.size() && rx_seq[j] <= last_seq)
        j++;
      next.push_back(j);
    end
    else
      miss = "";
    rx_state = next;

    // entries that no reading can still reach
    low = rx_state[0];
    foreach (rx_state[i])
      if (rx_state[i] < low)
        low = rx_state[i];
    for (int k = 0; k < low; k++) begin
      void'(rx_seq.pop_front());
      void'(rx_dw.pop_front());
      void'(rx_must.pop_front());
      void'(rx_why.pop_front());
    end
    foreach (rx_state[i])
      rx_state[i] -= low;
    return miss;
  endfunction

  // A flush of fseq decided by edge_no: the younger loads leave the list,
  // and a request of theirs already on the port may still be sent
  function automatic void rx_flush(int fseq, int edge_no);
    while (rx_late_edge.size() > 0 && edge_no - rx_late_edge[0] > 200) begin
      void'(rx_late_dw.pop_front());
      void'(rx_late_edge.pop_front());
    end
    while (rx_seq.size() > 0) begin
      if (rx_seq[0] > fseq) begin
        rx_late_dw.push_back(rx_dw[0]);
        rx_late_edge.push_back(edge_no);
      end
      void'(rx_seq.pop_front());
      void'(rx_dw.pop_front());
      void'(rx_must.pop_front());
      void'(rx_why.pop_front());
    end
    rx_state.delete();
    rx_state.push_back(0);
  endfunction

  // A committed load: its rule, counted, and its place among the requests
  function automatic string load_committed(int seq, bit squashed, bit [47:0] addr, bit [1:0] size, bit bypass,
                                           bit delay, bit forwarded, bit refetched, int predicted_ssn,
                                           bit [47:0] predicted_addr, bit [1:0] predicted_size,
                                           int accept_edge, int answer_edge);
    int    rule;
    string why;
    rule = reexec_rule(addr, size, bypass, delay, forwarded, refetched, predicted_ssn, predicted_addr,
                       predicted_size, accept_edge, answer_edge, why);
    if (squashed)
      n_rule_squashed++;
    else if (rule == RULE_PASS)
      n_rule_pass++;
    else if (rule == RULE_REEXEC)
      n_rule_reexec++;
    else
      n_rule_open++;
    if (rule != RULE_PASS)
      rx_expect(seq, addr, rule == RULE_REEXEC && !squashed, why);
    return why;
  endfunction

  // ==========================================================================
  // Whole model
  // ==========================================================================

  function automatic void reset_all();
    l1_mem.delete();
    arch_from_l1();
    drain_clear();
    entries_reset();
    lw_clear();
    drained_at.delete();
    rx_reset();
    rule_counts_clear();
  endfunction

  // Core reset: stores that had not drained are lost, and the sweep clears
  // the last-writer table
  function automatic void core_reset();
    arch_from_l1();
    drain_clear();
    entries_reset();
    lw_clear();
    drained_at.delete();
    rx_reset();
  endfunction

  initial
    reset_all();

endmodule
