// ============================================================================
// stlf_store_queue.sv : store queue entries, data copies and load pipes
// ============================================================================

module stlf_store_queue #(
  parameter int SQ_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,

  // Store execute and drain pointer
  input  logic        st_valid,
  output logic        st_ready,
  input  logic [5:0]  st_sq_index,
  input  logic [47:0] st_addr,
  input  logic [63:0] st_data,
  input  logic [1:0]  st_size,
  output logic [5:0]  st_drain_index,
  output logic        st_drain_color,

  // Load port 0
  input  logic        ld0_valid,
  output logic        ld0_ready,
  input  logic [5:0]  ld0_sq_index,
  input  logic        ld0_sq_color,
  input  logic [2:0]  ld0_offset,
  input  logic [1:0]  ld0_size,
  input  logic        ld0_signed,
  output logic        ld0_rsp_valid,
  output logic [63:0] ld0_rsp_data,
  output logic [1:0]  ld0_rsp_status,

  // Load port 1
  input  logic        ld1_valid,
  output logic        ld1_ready,
  input  logic [5:0]  ld1_sq_index,
  input  logic        ld1_sq_color,
  input  logic [2:0]  ld1_offset,
  input  logic [1:0]  ld1_size,
  input  logic        ld1_signed,
  output logic        ld1_rsp_valid,
  output logic [63:0] ld1_rsp_data,
  output logic [1:0]  ld1_rsp_status,

  // Rename allocation and tail restore
  input  logic [2:0]  sq_allocate_count,
  input  logic        sq_restore_valid,
  input  logic [6:0]  sq_restore_tail,
  output logic [6:0]  sq_tail,

  // Commit side
  input  logic [5:0]  sq_hash_index,
  output logic [9:0]  sq_hash,
  input  logic        commit_read_valid,
  input  logic        commit_write_valid,
  input  logic [5:0]  commit_write_index,
  input  logic [1:0]  check_valid,
  input  logic [11:0] check_index,
  input  logic [1:0]  check_own,
  output logic [89:0] check_address,
  output logic [15:0] check_mask,
  input  logic        drain_read_valid,
  input  logic [5:0]  drain_read_index,
  output logic [63:0] drain_read_data,
  output logic [47:0] drain_read_addr,
  output logic [7:0]  drain_read_mask,
  input  logic        drain_done,

  output logic [1:0]  ev_retries,
  output logic [1:0]  ev_narrow
);

  function automatic logic [6:0] advance_position(input logic [6:0] position, input logic [2:0] amount);
    logic [6:0] sum;
    sum = {1'b0, position[5:0]} + {4'b0, amount};
    if (sum >= 7'(SQ_ENTRIES)) begin
      sum = sum - 7'(SQ_ENTRIES);
      return {!position[6], sum[5:0]};
    end
    return {position[6], sum[5:0]};
  endfunction

  function automatic logic [5:0] advance_index(input logic [5:0] index, input logic [2:0] amount);
    logic [6:0] sum;
    sum = {1'b0, index} + {4'b0, amount};
    if (sum >= 7'(SQ_ENTRIES)) begin
      sum = sum - 7'(SQ_ENTRIES);
    end
    return sum[5:0];
  endfunction

  // --------------------------------------------------------------------------
  // Drain pointer and tail
  // --------------------------------------------------------------------------

  // An entry is in use exactly when its position lies in [head, tail), so a
  // restored tail frees the squashed entries with no per-entry state.

  logic [6:0] head;
  logic [6:0] tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 7'd0;
      tail <= 7'd0;
    end else begin
      if (drain_done) begin
        head <= advance_position(head, 3'd1);
      end
      if (sq_restore_valid) begin
        tail <= sq_restore_tail;
      end else begin
        tail <= advance_position(tail, sq_allocate_count);
      end
    end
  end

  assign st_drain_index = head[5:0];
  assign st_drain_color = head[6];
  assign sq_tail = tail;

  // New entries lose their data-written flag one cycle after allocation,
  // because the count arrives late. No store or load can name an entry
  // before the core has its rename response, which is later still.
  logic [2:0]            allocated_count;
  logic [5:0]            allocated_base;
  logic [SQ_ENTRIES-1:0] allocate_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_count <= 3'd0;
    end else begin
      allocated_count <= sq_allocate_count;
    end
    allocated_base <= tail[5:0];
  end

  always_comb begin
    allocate_mask = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [5:0] index;
      index = advance_index(allocated_base, 3'(slot));
      allocate_mask[index] = allocate_mask[index] || (3'(slot) < allocated_count);
    end
  end

  // --------------------------------------------------------------------------
  // Store execute, S0 registers the request and S1 writes
  // --------------------------------------------------------------------------

  logic        s0_valid;
  logic [5:0]  s0_index;
  logic [47:0] s0_address;
  logic [63:0] s0_data;
  logic [1:0]  s0_size;
  logic [63:0] s0_lanes;
  logic        s0_clock;
  logic        s1_valid;
  logic [5:0]  s1_index;
  logic [47:0] s1_address;
  logic [63:0] s1_lanes;
  logic [1:0]  s1_size;
  logic        s1_clock;
  logic [7:0]  s1_mask;
  logic [9:0]  s1_hash;

  always_ff @(posedge clk) begin
    st_ready <= !rst && !rst_next;
  end

  stlf_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (st_valid),
    .test_enable (scan_en),
    .gated_clk   (s0_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= st_valid && st_ready;
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge s0_clock) begin
    s0_index <= st_sq_index;
    s0_address <= st_addr;
    s0_data <= st_data;
    s0_size <= st_size;
  end

  // Bytes beyond the size are cleared, so the row is zero outside the store
  always_comb begin
    logic [63:0] sized;
    case (s0_size)
      2'd0: sized = {56'b0, s0_data[7:0]};
      2'd1: sized = {48'b0, s0_data[15:0]};
      2'd2: sized = {32'b0, s0_data[31:0]};
      default: sized = s0_data;
    endcase
    s0_lanes = sized << {s0_address[2:0], 3'b000};
  end

  stlf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_index <= s0_index;
    s1_address <= s0_address;
    s1_lanes <= s0_lanes;
    s1_size <= s0_size;
  end

  always_comb begin
    case (s1_size)
      2'd0: s1_mask = 8'b0000_0001 << s1_address[2:0];
      2'd1: s1_mask = 8'b0000_0011 << s1_address[2:0];
      2'd2: s1_mask = 8'b0000_1111 << s1_address[2:0];
      default: s1_mask = 8'b1111_1111;
    endcase
  end

  assign s1_hash = s1_address[12:3] ^ s1_address[22:13] ^ s1_address[32:23] ^ s1_address[42:33] ^ {5'b0, s1_address[47:43]};

  // --------------------------------------------------------------------------
  // Entry state: data written flag, address hash, size
  // --------------------------------------------------------------------------

  logic [SQ_ENTRIES-1:0] written;
  logic [9:0]            entry_hash [SQ_ENTRIES];
  logic [1:0]            entry_size [SQ_ENTRIES];

  for (genvar entry = 0; entry < SQ_ENTRIES; entry++) begin : g_entry
    logic       execute;
    logic       entry_clock;
    logic [9:0] stored_hash;
    logic [1:0] stored_size;

    assign execute = s1_valid && (s1_index == entry);

    // A late write from a squashed store must not mark a new allocation
    always_ff @(posedge clk) begin
      written[entry] <= !allocate_mask[entry] && (execute || written[entry]);
    end

    stlf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (execute),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_hash <= s1_hash;
      stored_size <= s1_size;
    end

    assign entry_hash[entry] = stored_hash;
    assign entry_size[entry] = stored_size;
  end

  // A store can commit at the edge at which it executes, and the commit side
  // then reads its hash in S1, before the entry flops take it. The hash is
  // passed on from S1 in that case.
  assign sq_hash = (s1_valid && s1_index == sq_hash_index) ? s1_hash : entry_hash[sq_hash_index];

  // --------------------------------------------------------------------------
  // Data copies for load pipe 0, load pipe 1 and drain, and the address macro
  // --------------------------------------------------------------------------

  logic        load_read_enable [2];
  logic [5:0]  load_read_index  [2];
  logic [63:0] load_read_data   [2];
  logic [63:0] address_row;
  logic [7:0]  unused_address_bits;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_load_copy
    stlf_sram_2p #(
      .DEPTH (64),
      .WIDTH (64)
    ) u_ram (
      .clk        (clk),
      .read_en    (load_read_enable[pipe]),
      .read_addr  (load_read_index[pipe]),
      .read_data  (load_read_data[pipe]),
      .write_en   (s1_valid),
      .write_addr (s1_index),
      .write_data (s1_lanes),
      .write_mask ({64{1'b1}})
    );
  end

  stlf_sram_2p #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_drain_copy (
    .clk        (clk),
    .read_en    (drain_read_valid),
    .read_addr  (drain_read_index),
    .read_data  (drain_read_data),
    .write_en   (s1_valid),
    .write_addr (s1_index),
    .write_data (s1_lanes),
    .write_mask ({64{1'b1}})
  );

  stlf_sram_2p #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_address (
    .clk        (clk),
    .read_en    (commit_read_valid),
    .read_addr  (sq_hash_index),
    .read_data  (address_row),
    .write_en   (s1_valid),
    .write_addr (s1_index),
    .write_data ({8'b0, s1_mask, s1_address}),
    .write_mask ({64{1'b1}})
  );

  assign unused_address_bits = address_row[63:56];

  // --------------------------------------------------------------------------
  // Committed stores: doubleword address and byte mask, written in C2
  // --------------------------------------------------------------------------

  // The address macro is read for each committing store in C1, and its row
  // is kept in flops until the store one queue lap younger commits. That
  // store is younger than every load that can predict this one, so the
  // proof of forwarding and the drain both read the row from here.
  logic        commit_bypass;
  logic [52:0] commit_bypass_row;
  logic [52:0] committed_row;
  logic [44:0] committed_address [SQ_ENTRIES];
  logic [7:0]  committed_mask    [SQ_ENTRIES];

  always_ff @(posedge clk) begin
    if (commit_read_valid) begin
      commit_bypass <= s1_valid && s1_index == sq_hash_index;
      commit_bypass_row <= {s1_mask, s1_address[47:3]};
    end
  end

  assign committed_row = commit_bypass ? commit_bypass_row : {address_row[55:48], address_row[47:3]};

  for (genvar entry = 0; entry < SQ_ENTRIES; entry++) begin : g_committed
    logic        commit_clock;
    logic [44:0] stored_address;
    logic [7:0]  stored_mask;

    stlf_clock_gate u_commit_gate (
      .clk         (clk),
      .enable      (commit_write_valid && commit_write_index == entry),
      .test_enable (scan_en),
      .gated_clk   (commit_clock)
    );

    always_ff @(posedge commit_clock) begin
      stored_address <= committed_row[44:0];
      stored_mask <= committed_row[52:45];
    end

    assign committed_address[entry] = stored_address;
    assign committed_mask[entry] = stored_mask;
  end

  logic [44:0] drain_address;

  always_ff @(posedge clk) begin
    if (drain_read_valid) begin
      drain_address <= committed_address[drain_read_index];
      drain_read_mask <= committed_mask[drain_read_index];
    end
  end

  assign drain_read_addr = {drain_address, 3'b000};

  // Predicted store of each predicted commit load, selected in C2. A store of
  // the load's own group is taken from the row that C2 is writing.
  for (genvar slot = 0; slot < 2; slot++) begin : g_check
    logic        check_clock;
    logic [5:0]  index;
    logic [44:0] selected_address;
    logic [7:0]  selected_mask;

    assign index = check_index[6*slot +: 6];

    stlf_clock_gate u_check_gate (
      .clk         (clk),
      .enable      (check_valid[slot]),
      .test_enable (scan_en),
      .gated_clk   (check_clock)
    );

    always_ff @(posedge check_clock) begin
      if (check_own[slot]) begin
        selected_address <= committed_row[44:0];
        selected_mask <= committed_row[52:45];
      end else begin
        selected_address <= committed_address[index];
        selected_mask <= committed_mask[index];
      end
    end

    assign check_address[45*slot +: 45] = selected_address;
    assign check_mask[8*slot +: 8] = selected_mask;
  end

  // --------------------------------------------------------------------------
  // Load pipes
  // --------------------------------------------------------------------------

  logic [5:0] pipe_entry_index [2];
  logic [1:0] narrow;

  stlf_fwd_pipe #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_load_pipe0 (
    .clk            (clk),
    .rst            (rst),
    .rst_next       (rst_next),
    .scan_en        (scan_en),
    .ld_valid       (ld0_valid),
    .ld_ready       (ld0_ready),
    .ld_sq_index    (ld0_sq_index),
    .ld_sq_color    (ld0_sq_color),
    .ld_offset      (ld0_offset),
    .ld_size        (ld0_size),
    .ld_signed      (ld0_signed),
    .ld_rsp_valid   (ld0_rsp_valid),
    .ld_rsp_data    (ld0_rsp_data),
    .ld_rsp_status  (ld0_rsp_status),
    .queue_head     (head),
    .queue_tail     (tail),
    .entry_index    (pipe_entry_index[0]),
    .entry_written  (written[pipe_entry_index[0]]),
    .entry_size     (entry_size[pipe_entry_index[0]]),
    .narrow         (narrow[0]),
    .data_read_en   (load_read_enable[0]),
    .data_read_data (load_read_data[0])
  );

  stlf_fwd_pipe #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_load_pipe1 (
    .clk            (clk),
    .rst            (rst),
    .rst_next       (rst_next),
    .scan_en        (scan_en),
    .ld_valid       (ld1_valid),
    .ld_ready       (ld1_ready),
    .ld_sq_index    (ld1_sq_index),
    .ld_sq_color    (ld1_sq_color),
    .ld_offset      (ld1_offset),
    .ld_size        (ld1_size),
    .ld_signed      (ld1_signed),
    .ld_rsp_valid   (ld1_rsp_valid),
    .ld_rsp_data    (ld1_rsp_data),
    .ld_rsp_status  (ld1_rsp_status),
    .queue_head     (head),
    .queue_tail     (tail),
    .entry_index    (pipe_entry_index[1]),
    .entry_written  (written[pipe_entry_index[1]]),
    .entry_size     (entry_size[pipe_entry_index[1]]),
    .narrow         (narrow[1]),
    .data_read_en   (load_read_enable[1]),
    .data_read_data (load_read_data[1])
  );

  assign load_read_index[0] = pipe_entry_index[0];
  assign load_read_index[1] = pipe_entry_index[1];

  // Results with status 1
  logic [1:0] retry;

  assign retry[0] = ld0_rsp_valid && (ld0_rsp_status == 2'd1);
  assign retry[1] = ld1_rsp_valid && (ld1_rsp_status == 2'd1);
  assign ev_retries = {retry[0] && retry[1], retry[0] ^ retry[1]};

  // Forwarded results from a store narrower than the load
  assign ev_narrow = {narrow[0] && narrow[1], narrow[0] ^ narrow[1]};

endmodule
