// ============================================================================
// stlf_verifier.sv : commit pipeline, verify window, re-execution and flush
// ============================================================================

module stlf_verifier #(
  parameter int SQ_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,

  // Commit
  input  logic         cm_valid,
  output logic         cm_ready,
  input  logic         cm_epoch,
  input  logic [1:0]   cm_load,
  input  logic [15:0]  cm_lr_index,
  input  logic [95:0]  cm_addr,
  input  logic [3:0]   cm_size,
  input  logic [127:0] cm_value,
  input  logic [1:0]   cm_forwarded,
  input  logic [1:0]   cm_refetched,
  input  logic         cm_store,
  input  logic [1:0]   cm_store_order,
  output logic         cm_rsp_valid,
  input  logic         cm_rsp_ready,
  output logic         cm_rsp_flush,
  output logic [7:0]   cm_rsp_lr_index,
  output logic         cm_rsp_epoch,

  // L1 re-execution
  output logic         l1_reexec_valid,
  input  logic         l1_reexec_ready,
  output logic [47:0]  l1_reexec_addr,
  input  logic         l1_reexec_rsp_valid,
  output logic         l1_reexec_rsp_ready,
  input  logic [63:0]  l1_reexec_rsp_data,

  // Front
  output logic         epoch,
  output logic         flush_valid,
  output logic [6:0]   flush_sq_tail,
  output logic [15:0]  flush_ssn_tail,
  output logic [7:0]   flush_lr_tail,
  output logic [1:0]   lr_read_valid,
  output logic [15:0]  lr_read_index,
  input  logic [127:0] lr_read_data,
  output logic [1:0]   lr_retire,
  output logic [5:0]   sq_hash_index,
  input  logic [9:0]   sq_hash,
  output logic         commit_read_valid,
  output logic         commit_write_valid,
  output logic [5:0]   commit_write_index,
  output logic [1:0]   check_valid,
  output logic [11:0]  check_index,
  output logic [1:0]   check_own,
  input  logic [89:0]  check_address,
  input  logic [15:0]  check_mask,
  input  logic         wrap_request,
  input  logic         predictor_sweep_busy,

  // Training, two ports
  output logic [1:0]   train_valid,
  output logic [23:0]  train_pc_hash,
  output logic [31:0]  train_path,
  output logic [5:0]   train_hit_info,
  output logic [3:0]   train_kind,
  output logic [11:0]  train_distance,
  output logic [1:0]   train_distance_valid,
  output logic [3:0]   train_confidence,

  // Last-writer table
  input  logic         lw_clear_busy,
  output logic [1:0]   lw_read_valid,
  output logic [19:0]  lw_read_hash,
  input  logic [31:0]  lw_read_ssn,
  output logic         lw_write_valid,
  output logic [9:0]   lw_write_hash,
  output logic [15:0]  lw_write_ssn,

  // Drain
  output logic         drain_grant,
  input  logic         drain_done,

  // Events
  output logic [1:0]   ev_verified,
  output logic         ev_reexecutions,
  output logic         ev_flushes,
  output logic         ev_trainings_lost
);

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int GROUPS  = 16;
  localparam int STORES  = 16;
  localparam int ENTRIES = 8;

  localparam logic [1:0] KIND_CONFIRM = 2'd0;
  localparam logic [1:0] KIND_REPLACE = 2'd1;
  localparam logic [1:0] KIND_CLEAR   = 2'd2;
  localparam logic [1:0] KIND_NONE    = 2'd3;

  // A load entry holds what commit gives for one load, written at the
  // transfer, and what C3 decides for it. Load slot 0 uses bank 0 and slot 1
  // bank 1, so an entry is written from one source only.
  typedef struct packed {
    logic [7:0]  lr_index;
    logic [1:0]  size;
    logic [2:0]  offset;
    logic [44:0] address;
    logic [63:0] value;
  } load_commit_t;

  typedef struct packed {
    logic [3:0]  group;
    logic [15:0] yo;
    logic        predicted;
    logic        equal;
    logic        supplied;
    logic [5:0]  distance;
    logic        distance_valid;
    logic [11:0] pc_hash;
    logic [15:0] path;
    logic [2:0]  hit_info;
    logic [1:0]  confidence;
  } load_decide_t;

  typedef struct packed {
    logic [11:0] pc_hash;
    logic [15:0] path;
    logic [2:0]  hit_info;
    logic [1:0]  kind;
    logic [5:0]  distance;
    logic        distance_valid;
    logic [1:0]  confidence;
  } training_t;

  // C0 and C1
  typedef struct packed {
    logic [1:0]  load;
    logic        store;
    logic [1:0]  store_order;
    logic [15:0] lr_index;
    logic [19:0] hash;
    logic [5:0]  entry;
    logic [15:0] base_ssn;
    logic [5:0]  sq_index;
    logic [1:0]  forwarded;
    logic [1:0]  refetched;
  } early_t;

  // C2
  typedef struct packed {
    logic [1:0]  load;
    logic        store;
    logic [1:0]  store_order;
    logic [19:0] hash;
    logic [5:0]  entry;
    logic [15:0] base_ssn;
    logic [5:0]  sq_index;
    logic [1:0]  forwarded;
    logic [1:0]  refetched;
  } middle_t;

  // C3
  typedef struct packed {
    logic [1:0]  load;
    logic        store;
    logic [9:0]  store_hash;
    logic [5:0]  entry;
    logic [15:0] base_ssn;
    logic [31:0] yo;
    logic [31:0] threshold;
    logic [1:0]  bypass;
    logic [1:0]  delay;
    logic [1:0]  found;
    logic [31:0] match_ssn;
    logic [23:0] pc_hash;
    logic [31:0] path;
    logic [5:0]  hit_info;
    logic [3:0]  confidence;
    logic [1:0]  forwarded;
    logic [1:0]  refetched;
  } decide_t;

  function automatic logic [9:0] address_hash(input logic [47:3] address);
    return address[12:3] ^ address[22:13] ^ address[32:23] ^ address[42:33] ^ {5'b0, address[47:43]};
  endfunction

  function automatic logic [2:0] first_free(input logic [ENTRIES-1:0] used);
    logic [2:0] index;
    index = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!used[entry]) begin
        index = 3'(entry);
      end
    end
    return index;
  endfunction

  // Kind of training once a load's verdict is known. A confirm at full
  // confidence writes nothing new and is not sent, so that steady passes do
  // not fill the training queue.
  // A predicted store that is the last writer but does not supply every byte
  // of the load gains no confidence, and loses what it had through a replace
  // with its own distance, because a bypass from it would flush.
  function automatic logic [1:0] training_kind(input logic passed, input logic predicted, input logic equal, input logic supplied,
                                               input logic distance_valid, input logic [1:0] confidence);
    logic [1:0] kind;
    if (!passed) begin
      kind = KIND_CLEAR;
    end else if (predicted && equal && supplied && confidence == 2'd3) begin
      kind = KIND_NONE;
    end else if (predicted && equal && supplied) begin
      kind = KIND_CONFIRM;
    end else if (predicted && equal && confidence == 2'd0) begin
      kind = KIND_NONE;
    end else if (distance_valid) begin
      kind = KIND_REPLACE;
    end else if (predicted) begin
      kind = KIND_CLEAR;
    end else begin
      kind = KIND_NONE;
    end
    return kind;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // flush and commit counters
  logic               flush_now;
  logic               accept;
  logic               group_enter;
  logic [15:0]        commit_ssn;
  logic [5:0]         commit_index;
  logic               commit_color;
  logic [6:0]         rewind;
  logic [5:0]         rewound_index;
  logic               rewound_color;

  // load entries
  logic [ENTRIES-1:0] entry_used    [2];
  logic [2:0]         entry_free    [2];
  logic [ENTRIES-1:0] entry_commit  [2];
  logic [ENTRIES-1:0] entry_decide  [2];
  logic [ENTRIES-1:0] entry_release [2];
  load_commit_t       commit_in     [2];
  load_decide_t       decide_in     [2];
  load_commit_t       pool_commit   [2][ENTRIES];
  load_decide_t       pool_decide   [2][ENTRIES];

  // stages
  logic               c0_valid;
  logic               c1_valid;
  logic               c2_valid;
  logic               c3_valid;
  early_t             c0;
  early_t             c1;
  middle_t            c2;
  logic [9:0]         c2_store_hash;
  decide_t            c3;
  decide_t            c3_in;
  logic               early_clock [2];
  logic               middle_clock;
  logic               decide_clock;

  // C2 compare
  logic [STORES-1:0]  list_valid;
  logic [4:0]         list_count;
  logic [3:0]         rotate;
  logic [STORES-1:0]  list_match    [2];
  logic [STORES-1:0]  youngest_first[2];
  logic [3:0]         match_depth   [2];
  logic [1:0]         own_match;
  logic [63:0]        record_word   [2];
  logic [1:0]         ahead_match;

  // C3 decision
  logic [15:0]        last_writer   [2];
  logic [1:0]         reexec;
  logic [1:0]         pass;
  logic [1:0]         equal;
  logic [15:0]        distance_full [2];
  logic [1:0]         distance_valid;
  logic [1:0]         c3_kind       [2];
  logic [1:0]         proven;
  logic [1:0]         supplied;
  logic               enter;

  // window
  logic [4:0]         window_head;
  logic [4:0]         window_tail;
  logic               window_epoch  [GROUPS];
  logic [1:0]         window_loads  [GROUPS];
  logic [1:0]         window_pending[GROUPS];
  logic [3:0]         head_index;
  logic               head_flush;
  logic               head_pass;
  logic               verdict;
  logic               flush_pending;
  logic [3:0]         flush_group;
  logic               flush_position;
  logic [7:0]         flush_lr_index;
  logic [4:0]         flush_group_pointer;

  // store list
  logic [4:0]         list_head;
  logic [4:0]         list_land;
  logic [4:0]         list_grant;
  logic [4:0]         list_tail;
  logic [9:0]         list_hash     [STORES];
  logic [15:0]        list_tail_ssn;
  logic [15:0]        grant_ssn;
  logic [15:0]        drained_ssn;
  logic [4:0]         list_removed;
  logic               grant;

  // re-execution order, request and responses
  logic [4:0]         order_head;
  logic [4:0]         order_response;
  logic [4:0]         order_issue;
  logic [4:0]         order_tail;
  logic [3:0]         order_ref     [GROUPS];
  logic [3:0]         head_ref;
  logic [3:0]         issue_ref;
  logic [15:0]        head_yo;
  logic               issue;
  logic               request_valid;
  logic               request_dead;
  logic [44:0]        request_address;
  logic               request_sent;
  logic               response_taken;
  logic               response_live;
  logic [5:0]         in_flight;
  logic [5:0]         in_flight_next;
  logic [5:0]         discard;
  logic               response_ready;

  // X1 and X2
  logic               x1_valid;
  logic               x1_clock;
  logic [63:0]        x1_data;
  logic [3:0]         x1_ref;
  logic [63:0]        x1_value;
  logic [2:0]         x1_offset;
  logic [1:0]         x1_size;
  logic [7:0]         x1_lr_index;
  logic [63:0]        x1_aligned;
  logic [63:0]        x1_mask;
  logic               x2_valid;
  logic               x2_mismatch;
  logic [3:0]         x2_ref;
  logic [7:0]         x2_lr_index;
  load_decide_t       x2_decide;
  logic               resolve_pass;
  logic [1:0]         x2_kind;

  // training
  training_t          train_source  [3];
  logic [2:0]         train_present;
  training_t          train_port    [2];
  logic [1:0]         train_port_valid;

  // window room
  logic [4:0]         groups_held;
  logic [4:0]         stores_held;
  logic [3:0]         bank_held     [2];

  // ==========================================================================
  // Flush decision and commit transfer
  // ==========================================================================

  // X2 holds the oldest load without a verdict, so its mismatch flushes.
  assign flush_now = x2_valid & x2_mismatch;

  assign accept = cm_valid & cm_ready;
  assign group_enter = accept & (cm_epoch == epoch) & ~flush_now;

  // ==========================================================================
  // Load entries
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      entry_free[bank] = first_free(entry_used[bank]);
      commit_in[bank].lr_index = cm_lr_index[8*bank +: 8];
      commit_in[bank].size = cm_size[2*bank +: 2];
      commit_in[bank].offset = cm_addr[48*bank +: 3];
      commit_in[bank].address = cm_addr[48*bank+3 +: 45];
      commit_in[bank].value = cm_value[64*bank +: 64];
      decide_in[bank].group = window_tail[3:0];
      decide_in[bank].yo = c3.yo[16*bank +: 16];
      decide_in[bank].predicted = c3.bypass[bank] | c3.delay[bank];
      decide_in[bank].equal = equal[bank];
      decide_in[bank].supplied = supplied[bank];
      decide_in[bank].distance = distance_full[bank][5:0];
      decide_in[bank].distance_valid = distance_valid[bank];
      decide_in[bank].pc_hash = c3.pc_hash[12*bank +: 12];
      decide_in[bank].path = c3.path[16*bank +: 16];
      decide_in[bank].hit_info = c3.hit_info[3*bank +: 3];
      decide_in[bank].confidence = c3.confidence[2*bank +: 2];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_commit[bank][entry] = group_enter & cm_load[bank] & (entry_free[bank] == 3'(entry));
        entry_decide[bank][entry] = c3_valid & c3.load[bank] & (c3.entry[3*bank +: 3] == 3'(entry));
        entry_release[bank][entry] = (pass[bank] & (c3.entry[3*bank +: 3] == 3'(entry)))
                                   | (resolve_pass & (x2_ref == {bank[0], 3'(entry)}));
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic         commit_clock;
      logic         decide_clock_entry;
      load_commit_t commit_word;
      load_decide_t decide_word;

      stlf_clock_gate commit_gate (
        .clk         (clk),
        .enable      (entry_commit[bank][entry]),
        .test_enable (scan_en),
        .gated_clk   (commit_clock)
      );

      stlf_clock_gate decide_gate (
        .clk         (clk),
        .enable      (entry_decide[bank][entry]),
        .test_enable (scan_en),
        .gated_clk   (decide_clock_entry)
      );

      always_ff @(posedge commit_clock) begin
        commit_word <= commit_in[bank];
      end

      always_ff @(posedge decide_clock_entry) begin
        decide_word <= decide_in[bank];
      end

      assign pool_commit[bank][entry] = commit_word;
      assign pool_decide[bank][entry] = decide_word;
    end
  end

  // An entry is taken at the commit transfer and given back when its load
  // passes at C3 or after its re-execution. A flush gives back every entry,
  // because the wrong load is the oldest one that holds an entry.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst || flush_now) begin
        entry_used[bank] <= '0;
      end else begin
        entry_used[bank] <= (entry_used[bank] | entry_commit[bank]) & ~entry_release[bank];
      end
    end
  end

  // ==========================================================================
  // C0: commit group, epoch check, address hashes
  // ==========================================================================

  stlf_clock_gate c0_gate (
    .clk         (clk),
    .enable      (group_enter),
    .test_enable (scan_en),
    .gated_clk   (early_clock[0])
  );

  always_ff @(posedge early_clock[0]) begin
    c0.load <= cm_load;
    c0.store <= cm_store;
    c0.store_order <= cm_store_order;
    c0.lr_index <= cm_lr_index;
    c0.hash <= {address_hash(cm_addr[95:51]), address_hash(cm_addr[47:3])};
    c0.entry <= {entry_free[1], entry_free[0]};
    c0.base_ssn <= commit_ssn;
    c0.sq_index <= commit_index;
    c0.forwarded <= cm_forwarded;
    c0.refetched <= cm_refetched;
  end

  // ==========================================================================
  // C1: load record and store hash reads
  // ==========================================================================

  stlf_clock_gate c1_gate (
    .clk         (clk),
    .enable      (c0_valid),
    .test_enable (scan_en),
    .gated_clk   (early_clock[1])
  );

  always_ff @(posedge early_clock[1]) begin
    c1 <= c0;
  end

  assign lr_read_valid = {2{c1_valid}} & c1.load;
  assign lr_read_index = c1.lr_index;
  assign sq_hash_index = c1.sq_index;
  assign commit_read_valid = c1_valid & c1.store;

  // ==========================================================================
  // C2: last-writer read and in-window compare
  // ==========================================================================

  stlf_clock_gate c2_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    c2.load <= c1.load;
    c2.store <= c1.store;
    c2.store_order <= c1.store_order;
    c2.hash <= c1.hash;
    c2.entry <= c1.entry;
    c2.base_ssn <= c1.base_ssn;
    c2.sq_index <= c1.sq_index;
    c2.forwarded <= c1.forwarded;
    c2.refetched <= c1.refetched;
    c2_store_hash <= sq_hash;
  end

  assign lw_read_valid = {2{c2_valid}} & c2.load;
  assign commit_write_valid = c2_valid & c2.store & ~flush_now;
  assign commit_write_index = c2.sq_index;
  assign lw_read_hash = c2.hash;

  // Every store that entered the window and whose last-writer write has not
  // been applied before this cycle is compared, in the same cycle as the
  // table read. A store written in this cycle is still compared, because the
  // table returns the old row.
  assign list_count = list_tail - list_head;
  assign rotate = 4'd0 - list_tail[3:0];

  always_comb begin
    for (int entry = 0; entry < STORES; entry++) begin
      list_valid[entry] = {1'b0, 4'(entry) - list_head[3:0]} < list_count;
    end
    for (int slot = 0; slot < 2; slot++) begin
      logic [STORES-1:0] reversed;
      for (int entry = 0; entry < STORES; entry++) begin
        list_match[slot][entry] = list_valid[entry] & (list_hash[entry] == c2.hash[10*slot +: 10]);
      end
      for (int entry = 0; entry < STORES; entry++) begin
        reversed[entry] = list_match[slot][STORES-1-entry];
      end
      youngest_first[slot] = (reversed >> rotate) | (reversed << (5'd16 - {1'b0, rotate}));
      match_depth[slot] = 4'd0;
      for (int depth = STORES - 1; depth >= 0; depth--) begin
        if (youngest_first[slot][depth]) begin
          match_depth[slot] = 4'(depth);
        end
      end
    end
  end

  // The group's own store when it is older than the load, then the store of
  // the group in C3, then the youngest store in the window.
  assign own_match[0] = c2.store & (c2.store_order == 2'd0) & (c2_store_hash == c2.hash[9:0]);
  assign own_match[1] = c2.store & (c2.store_order != 2'd2) & (c2_store_hash == c2.hash[19:10]);
  assign ahead_match[0] = c3_valid & c3.store & (c3.store_hash == c2.hash[9:0]);
  assign ahead_match[1] = c3_valid & c3.store & (c3.store_hash == c2.hash[19:10]);

  assign record_word[0] = lr_read_data[63:0];
  assign record_word[1] = lr_read_data[127:64];

  always_comb begin
    c3_in.load = c2.load;
    c3_in.store = c2.store;
    c3_in.store_hash = c2_store_hash;
    c3_in.entry = c2.entry;
    c3_in.base_ssn = c2.base_ssn;
    c3_in.forwarded = c2.forwarded;
    c3_in.refetched = c2.refetched;
    for (int slot = 0; slot < 2; slot++) begin
      logic [15:0] yo;
      logic        older_store;
      logic [15:0] predicted_ssn;
      logic [15:0] drained_at_rename;
      older_store = c2.store & (2'(slot) >= c2.store_order);

      // A predicted load's record holds its predicted store's queue position,
      // and distance 0 behind an older store of the group names that store.
      check_index[6*slot +: 6] = record_word[slot][23:18];
      check_own[slot] = older_store & (record_word[slot][30:25] == 6'd0);
      check_valid[slot] = c2_valid & c2.load[slot] & (record_word[slot][0] | record_word[slot][1]);

      yo = c2.base_ssn - 16'd1 + {15'd0, older_store};
      predicted_ssn = yo - {10'd0, record_word[slot][30:25]};
      drained_at_rename = yo - {9'd0, record_word[slot][24:18]};
      c3_in.yo[16*slot +: 16] = yo;
      c3_in.bypass[slot] = record_word[slot][0];
      c3_in.delay[slot] = record_word[slot][1];
      c3_in.threshold[16*slot +: 16] = (record_word[slot][0] | record_word[slot][1]) ? predicted_ssn : drained_at_rename;
      c3_in.confidence[2*slot +: 2] = record_word[slot][32:31];
      c3_in.hit_info[3*slot +: 3] = record_word[slot][35:33];
      c3_in.pc_hash[12*slot +: 12] = record_word[slot][47:36];
      c3_in.path[16*slot +: 16] = record_word[slot][63:48];
      c3_in.found[slot] = own_match[slot] | ahead_match[slot] | (|youngest_first[slot]);
      if (own_match[slot]) begin
        c3_in.match_ssn[16*slot +: 16] = c2.base_ssn;
      end else if (ahead_match[slot]) begin
        c3_in.match_ssn[16*slot +: 16] = c3.base_ssn;
      end else begin
        c3_in.match_ssn[16*slot +: 16] = list_tail_ssn - 16'd1 - {12'd0, match_depth[slot]};
      end
    end
  end

  // The record's youngest older SSN must equal the commit count, and a
  // predicted load's recorded position must lie distance + 1 - s stores back
  // from the group's commit position, s being 1 behind an older store of
  // its own group.
  logic [6:0] expected_position [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [6:0] back;
      back = {1'b0, record_word[slot][30:25]} + 7'd1 - {6'd0, c2.store & (2'(slot) >= c2.store_order)};
      if ({1'b0, c2.sq_index} >= back) begin
        expected_position[slot] = {1'b0, 6'({1'b0, c2.sq_index} - back)};
      end else begin
        expected_position[slot] = {1'b0, 6'({1'b0, c2.sq_index} + 7'(SQ_ENTRIES) - back)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && c2_valid && c2.load[0]) begin
      assert (record_word[0][17:2] == c3_in.yo[15:0]);
    end
    if (!rst && c2_valid && c2.load[1]) begin
      assert (record_word[1][17:2] == c3_in.yo[31:16]);
    end
    if (!rst && check_valid[0]) begin
      assert (record_word[0][23:18] == expected_position[0][5:0]);
    end
    if (!rst && check_valid[1]) begin
      assert (record_word[1][23:18] == expected_position[1][5:0]);
    end
  end

  stlf_clock_gate c3_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    c3 <= c3_in;
  end

  // ==========================================================================
  // C3: decide each load, enter the window
  // ==========================================================================

  assign enter = c3_valid & ~flush_now;

  // A bypassed load passes only when its forwarding is proven: the core
  // committed forwarded data, the predicted store is the last writer, and
  // its doubleword address and byte mask cover the load. A load that the
  // core read again from the L1 after status 2 follows the delayed rule.
  // Otherwise it is re-executed.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic         predicted;
      load_commit_t load_word;
      logic [7:0]   load_bytes;
      logic         same_address;
      logic         covered;
      logic         refetch_passes;
      predicted = c3.bypass[slot] | c3.delay[slot];
      last_writer[slot] = c3.found[slot] ? c3.match_ssn[16*slot +: 16] : lw_read_ssn[16*slot +: 16];
      equal[slot] = last_writer[slot] == c3.threshold[16*slot +: 16];
      load_word = pool_commit[slot][c3.entry[3*slot +: 3]];
      case (load_word.size)
        2'd0: load_bytes = 8'b0000_0001 << load_word.offset;
        2'd1: load_bytes = 8'b0000_0011 << load_word.offset;
        2'd2: load_bytes = 8'b0000_1111 << load_word.offset;
        default: load_bytes = 8'b1111_1111;
      endcase
      same_address = check_address[45*slot +: 45] == load_word.address;
      covered = (load_bytes & ~check_mask[8*slot +: 8]) == 8'd0;
      supplied[slot] = same_address & covered;
      proven[slot] = c3.forwarded[slot] & equal[slot] & supplied[slot];
      refetch_passes = c3.refetched[slot] & ~c3.forwarded[slot] & (last_writer[slot] <= c3.threshold[16*slot +: 16]);
      if (c3.bypass[slot]) begin
        reexec[slot] = c3.load[slot] & ~proven[slot] & ~refetch_passes;
      end else begin
        reexec[slot] = c3.load[slot] & (last_writer[slot] > c3.threshold[16*slot +: 16]);
      end
      pass[slot] = c3_valid & c3.load[slot] & ~reexec[slot];
      distance_full[slot] = c3.yo[16*slot +: 16] - last_writer[slot];
      distance_valid[slot] = (last_writer[slot] != 16'd0) & (distance_full[slot] < 16'(SQ_ENTRIES));
      c3_kind[slot] = training_kind(1'b1, predicted, equal[slot], supplied[slot], distance_valid[slot], c3.confidence[2*slot +: 2]);
    end
  end

  // ==========================================================================
  // Verify window and verdicts
  // ==========================================================================

  assign head_index = window_head[3:0];
  assign head_flush = flush_pending & (flush_group == head_index);
  assign head_pass = window_pending[head_index] == 2'b00;
  assign verdict = (window_head != window_tail) & (~cm_rsp_valid | cm_rsp_ready) & (head_flush | head_pass);
  assign flush_group_pointer = window_head + {1'b0, x2_decide.group - window_head[3:0]};

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (enter && window_tail[3:0] == 4'(group)) begin
        window_epoch[group] <= epoch;
        window_loads[group] <= {1'b0, c3.load[0]} + {1'b0, c3.load[1]};
        window_pending[group] <= reexec;
      end else if (resolve_pass && x2_decide.group == 4'(group)) begin
        window_pending[group][x2_ref[3]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_head <= 5'd0;
      window_tail <= 5'd0;
      flush_pending <= 1'b0;
    end else begin
      if (verdict) begin
        window_head <= window_head + 5'd1;
      end
      if (flush_now) begin
        window_tail <= flush_group_pointer + 5'd1;
      end else if (enter) begin
        window_tail <= window_tail + 5'd1;
      end
      if (flush_now) begin
        flush_pending <= 1'b1;
      end else if (verdict && head_flush) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_now) begin
      flush_group <= x2_decide.group;
      flush_position <= x2_ref[3];
      flush_lr_index <= x2_lr_index;
    end
  end

  // A pass carries the group's own epoch, a flush the toggled one, so a pass
  // that leaves after a younger load's flush still shows the old epoch.
  always_ff @(posedge clk) begin
    if (rst) begin
      cm_rsp_valid <= 1'b0;
      cm_rsp_flush <= 1'b0;
      cm_rsp_lr_index <= 8'd0;
      cm_rsp_epoch <= 1'b0;
      lr_retire <= 2'd0;
      ev_verified <= 2'd0;
    end else begin
      if (verdict) begin
        cm_rsp_valid <= 1'b1;
        cm_rsp_flush <= head_flush;
        cm_rsp_lr_index <= head_flush ? flush_lr_index : 8'd0;
        cm_rsp_epoch <= window_epoch[head_index] ^ head_flush;
      end else if (cm_rsp_ready) begin
        cm_rsp_valid <= 1'b0;
      end
      if (!verdict) begin
        lr_retire <= 2'd0;
        ev_verified <= 2'd0;
      end else if (head_flush) begin
        lr_retire <= {1'b0, flush_position};
        ev_verified <= {1'b0, flush_position} + 2'd1;
      end else begin
        lr_retire <= window_loads[head_index];
        ev_verified <= window_loads[head_index];
      end
    end
  end

  // ==========================================================================
  // Store list: drain grant, handshake count, last-writer write
  // ==========================================================================

  // Stores in the list are numbered in order, so one SSN counter per pointer
  // is enough. A store is granted once the oldest load still waiting for its
  // re-execution is younger than it.
  assign head_ref = order_ref[order_head[3:0]];
  assign head_yo = pool_decide[head_ref[3]][head_ref[2:0]].yo;
  assign grant = (list_grant != list_tail) & ((order_head == order_tail) | (head_yo >= grant_ssn));
  assign list_removed = 5'(list_tail_ssn - x2_decide.yo - 16'd1);

  always_ff @(posedge clk) begin
    if (enter && c3.store) begin
      list_hash[list_tail[3:0]] <= c3.store_hash;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_head <= 5'd0;
      list_land <= 5'd0;
      list_grant <= 5'd0;
      list_tail <= 5'd0;
      list_tail_ssn <= 16'd1;
      grant_ssn <= 16'd1;
      drained_ssn <= 16'd0;
      drain_grant <= 1'b0;
      lw_write_valid <= 1'b0;
    end else begin
      drain_grant <= grant;
      lw_write_valid <= drain_done;
      if (lw_write_valid) begin
        list_head <= list_head + 5'd1;
      end
      if (drain_done) begin
        list_land <= list_land + 5'd1;
      end
      if (grant) begin
        list_grant <= list_grant + 5'd1;
      end
      if (flush_now) begin
        list_tail <= list_tail - list_removed;
      end else if (enter && c3.store) begin
        list_tail <= list_tail + 5'd1;
      end
      if (wrap_request) begin
        list_tail_ssn <= 16'd1;
        grant_ssn <= 16'd1;
        drained_ssn <= 16'd0;
      end else begin
        if (flush_now) begin
          list_tail_ssn <= x2_decide.yo + 16'd1;
        end else if (enter && c3.store) begin
          list_tail_ssn <= list_tail_ssn + 16'd1;
        end
        if (grant) begin
          grant_ssn <= grant_ssn + 16'd1;
        end
        if (drain_done) begin
          drained_ssn <= drained_ssn + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_done) begin
      lw_write_hash <= list_hash[list_land[3:0]];
      lw_write_ssn <= drained_ssn + 16'd1;
    end
  end

  // ==========================================================================
  // Re-execution order and requests
  // ==========================================================================

  // Loads to re-execute are listed in program order. A request leaves once
  // the drain handshake of every older store has been counted.
  assign issue_ref = order_ref[order_issue[3:0]];
  assign issue = (order_issue != order_tail)
               & (pool_decide[issue_ref[3]][issue_ref[2:0]].yo <= drained_ssn)
               & (~request_valid | l1_reexec_ready)
               & ~flush_now;

  always_ff @(posedge clk) begin
    if (enter && reexec[0]) begin
      order_ref[order_tail[3:0]] <= {1'b0, c3.entry[2:0]};
    end
    if (enter && reexec[1]) begin
      order_ref[order_tail[3:0] + {3'd0, reexec[0]}] <= {1'b1, c3.entry[5:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= 5'd0;
      order_response <= 5'd0;
      order_issue <= 5'd0;
      order_tail <= 5'd0;
    end else if (flush_now) begin
      order_head <= order_head + 5'd1;
      order_response <= order_head + 5'd1;
      order_issue <= order_head + 5'd1;
      order_tail <= order_head + 5'd1;
    end else begin
      if (resolve_pass) begin
        order_head <= order_head + 5'd1;
      end
      if (response_live) begin
        order_response <= order_response + 5'd1;
      end
      if (issue) begin
        order_issue <= order_issue + 5'd1;
      end
      if (enter) begin
        order_tail <= order_tail + {4'd0, reexec[0]} + {4'd0, reexec[1]};
      end
    end
  end

  // A request already offered when its load is squashed stays up until the
  // L1 takes it, and its response is discarded like every other read that
  // was in flight at the flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_dead <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
      request_dead <= 1'b0;
    end else if (l1_reexec_ready) begin
      request_valid <= 1'b0;
    end else if (flush_now) begin
      request_dead <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_address <= pool_commit[issue_ref[3]][issue_ref[2:0]].address;
    end
  end

  assign l1_reexec_valid = request_valid;
  assign l1_reexec_addr = {request_address, 3'b000};

  assign request_sent = request_valid & l1_reexec_ready;
  assign response_taken = l1_reexec_rsp_valid & response_ready;
  assign response_live = response_taken & (discard == 6'd0) & ~flush_now;
  assign in_flight_next = in_flight + {5'd0, request_sent} - {5'd0, response_taken};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 6'd0;
      discard <= 6'd0;
      response_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      response_ready <= !rst_next;
      if (flush_now) begin
        discard <= in_flight_next;
      end else begin
        discard <= discard + {5'd0, request_sent & request_dead} - {5'd0, response_taken & (discard != 6'd0)};
      end
    end
  end

  assign l1_reexec_rsp_ready = response_ready;

  // ==========================================================================
  // X1: compare the load's bytes, X2: pass or flush
  // ==========================================================================

  stlf_clock_gate x1_gate (
    .clk         (clk),
    .enable      (response_live),
    .test_enable (scan_en),
    .gated_clk   (x1_clock)
  );

  always_ff @(posedge x1_clock) begin
    x1_data <= l1_reexec_rsp_data;
    x1_ref <= order_ref[order_response[3:0]];
  end

  assign x1_value = pool_commit[x1_ref[3]][x1_ref[2:0]].value;
  assign x1_offset = pool_commit[x1_ref[3]][x1_ref[2:0]].offset;
  assign x1_size = pool_commit[x1_ref[3]][x1_ref[2:0]].size;
  assign x1_lr_index = pool_commit[x1_ref[3]][x1_ref[2:0]].lr_index;
  assign x1_aligned = x1_data >> {x1_offset, 3'b000};

  always_comb begin
    case (x1_size)
      2'd0: x1_mask = 64'h0000_0000_0000_00FF;
      2'd1: x1_mask = 64'h0000_0000_0000_FFFF;
      2'd2: x1_mask = 64'h0000_0000_FFFF_FFFF;
      default: x1_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
    end else begin
      x1_valid <= response_live;
      x2_valid <= x1_valid & ~flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_mismatch <= |((x1_aligned ^ x1_value) & x1_mask);
      x2_ref <= x1_ref;
      x2_lr_index <= x1_lr_index;
      x2_decide <= pool_decide[x1_ref[3]][x1_ref[2:0]];
    end
  end

  assign resolve_pass = x2_valid & ~x2_mismatch;
  assign x2_kind = training_kind(~x2_mismatch, x2_decide.predicted, x2_decide.equal, x2_decide.supplied, x2_decide.distance_valid,
                                 x2_decide.confidence);

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c0_valid <= group_enter;
      c1_valid <= c0_valid & ~flush_now;
      c2_valid <= c1_valid & ~flush_now;
      c3_valid <= c2_valid & ~flush_now;
    end
  end

  // ==========================================================================
  // Commit pointer, epoch and flush outputs
  // ==========================================================================

  // The flushed load's youngest older store is the last one to keep, so the
  // pointer goes back by the stores counted after it.
  assign rewind = 7'(commit_ssn - x2_decide.yo - 16'd1);

  always_comb begin
    if ({1'b0, commit_index} >= rewind) begin
      rewound_index = 6'({1'b0, commit_index} - rewind);
      rewound_color = commit_color;
    end else begin
      rewound_index = 6'({1'b0, commit_index} + 7'(SQ_ENTRIES) - rewind);
      rewound_color = ~commit_color;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ssn <= 16'd1;
      commit_index <= 6'd0;
      commit_color <= 1'b0;
      epoch <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= flush_now;
      if (flush_now) begin
        epoch <= ~epoch;
      end
      if (wrap_request) begin
        commit_ssn <= 16'd1;
      end else if (flush_now) begin
        commit_ssn <= x2_decide.yo + 16'd1;
        commit_index <= rewound_index;
        commit_color <= rewound_color;
      end else if (group_enter && cm_store) begin
        commit_ssn <= commit_ssn + 16'd1;
        if (commit_index == 6'(SQ_ENTRIES - 1)) begin
          commit_index <= 6'd0;
          commit_color <= ~commit_color;
        end else begin
          commit_index <= commit_index + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_now) begin
      flush_sq_tail <= {rewound_color, rewound_index};
      flush_ssn_tail <= x2_decide.yo + 16'd1;
      flush_lr_tail <= x2_lr_index;
    end
  end

  // ==========================================================================
  // Training: the verdict of a re-execution first, then loads passed at C3
  // ==========================================================================

  always_comb begin
    train_source[0].pc_hash = x2_decide.pc_hash;
    train_source[0].path = x2_decide.path;
    train_source[0].hit_info = x2_decide.hit_info;
    train_source[0].kind = x2_kind;
    train_source[0].distance = x2_decide.distance;
    train_source[0].distance_valid = x2_decide.distance_valid;
    train_source[0].confidence = x2_decide.confidence;
    train_present[0] = x2_valid & (x2_kind != KIND_NONE);
    for (int slot = 0; slot < 2; slot++) begin
      train_source[slot+1].pc_hash = c3.pc_hash[12*slot +: 12];
      train_source[slot+1].path = c3.path[16*slot +: 16];
      train_source[slot+1].hit_info = c3.hit_info[3*slot +: 3];
      train_source[slot+1].kind = c3_kind[slot];
      train_source[slot+1].distance = distance_full[slot][5:0];
      train_source[slot+1].distance_valid = distance_valid[slot];
      train_source[slot+1].confidence = c3.confidence[2*slot +: 2];
      train_present[slot+1] = enter & pass[slot] & (c3_kind[slot] != KIND_NONE);
    end
    if (train_present[0]) begin
      train_port[0] = train_source[0];
    end else if (train_present[1]) begin
      train_port[0] = train_source[1];
    end else begin
      train_port[0] = train_source[2];
    end
    if (train_present[0] && train_present[1]) begin
      train_port[1] = train_source[1];
    end else begin
      train_port[1] = train_source[2];
    end
    train_port_valid[0] = |train_present;
    train_port_valid[1] = (train_present[0] & train_present[1]) | ((train_present[0] | train_present[1]) & train_present[2]);
  end

  // When all three sources train in one cycle, load slot 1 at C3 is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      train_valid <= 2'd0;
      ev_trainings_lost <= 1'b0;
    end else begin
      train_valid <= train_port_valid;
      ev_trainings_lost <= &train_present;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (train_port_valid[port]) begin
        train_pc_hash[12*port +: 12] <= train_port[port].pc_hash;
        train_path[16*port +: 16] <= train_port[port].path;
        train_hit_info[3*port +: 3] <= train_port[port].hit_info;
        train_kind[2*port +: 2] <= train_port[port].kind;
        train_distance[6*port +: 6] <= train_port[port].distance;
        train_distance_valid[port] <= train_port[port].distance_valid;
        train_confidence[2*port +: 2] <= train_port[port].confidence;
      end
    end
  end

  // ==========================================================================
  // Window room and cm_ready
  // ==========================================================================

  // Counted as if a group were taken at every edge while cm_ready is high,
  // so that the group taken at the next edge always finds room.
  always_comb begin
    groups_held = (window_tail - window_head) + {4'd0, c0_valid} + {4'd0, c1_valid} + {4'd0, c2_valid} + {4'd0, c3_valid} + {4'd0, cm_ready};
    stores_held = (list_tail - list_head) + {4'd0, c0_valid & c0.store} + {4'd0, c1_valid & c1.store}
                + {4'd0, c2_valid & c2.store} + {4'd0, c3_valid & c3.store} + {4'd0, cm_ready};
    for (int bank = 0; bank < 2; bank++) begin
      bank_held[bank] = {3'd0, cm_ready};
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bank_held[bank] = bank_held[bank] + {3'd0, entry_used[bank][entry]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cm_ready <= 1'b0;
    end else begin
      cm_ready <= ~rst_next & ~predictor_sweep_busy & ~lw_clear_busy
                & (groups_held < 5'(GROUPS)) & (stores_held < 5'(STORES))
                & (bank_held[0] < 4'(ENTRIES)) & (bank_held[1] < 4'(ENTRIES));
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_reexecutions <= 1'b0;
    end else begin
      ev_reexecutions <= request_sent;
    end
  end

  assign ev_flushes = flush_valid;

endmodule
