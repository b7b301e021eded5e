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

  // Forwarded data: bytes that the store covers must match, and the bits
  // above the load's size must be its extension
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
    if (why == "" && size != 2'd3 && data != extend(data, size, sign))
      why = $sformatf("forwarded data %h is not %s-extended from %0d bytes", data, sign ? "sign" : "zero", nbytes);
    return why == "";
  endfunction

  function automatic bit entry_forward_ok(int index, bit [2:0] offset, bit [1:0] size, bit sign,
                                          bit [63:0] data, output string why);
    return forward_ok(entry_addr[index], entry_size[index], entry_data[index], offset, size, sign, data, why);
  endfunction

  // ==========================================================================
  // Whole model
  // ==========================================================================

  function automatic void reset_all();
    l1_mem.delete();
    arch_from_l1();
    drain_clear();
    entries_reset();
  endfunction

  // Core reset: stores that had not drained are lost
  function automatic void core_reset();
    arch_from_l1();
    drain_clear();
    entries_reset();
  endfunction

  initial
    reset_all();

endmodule
