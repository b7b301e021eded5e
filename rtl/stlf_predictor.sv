// ============================================================================
// stlf_predictor.sv : PC and path distance tables with training
// ============================================================================

module stlf_predictor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Lookups in R1, compare in R2, results in R3
  input  logic        lookup_advance,
  input  logic [1:0]  lookup_valid,
  input  logic [23:0] lookup_pc_hash,
  input  logic [15:0] lookup_path,
  input  logic [23:0] compare_pc_hash,
  input  logic [15:0] compare_path,
  output logic [1:0]  result_hit,
  output logic [1:0]  result_table,
  output logic [1:0]  result_way,
  output logic [11:0] result_distance,
  output logic [3:0]  result_confidence,
  output logic [1:0]  result_confident,

  // Training from the verifier
  input  logic [1:0]  train_valid,
  input  logic [23:0] train_pc_hash,
  input  logic [31:0] train_path,
  input  logic [5:0]  train_hit_info,
  input  logic [3:0]  train_kind,
  input  logic [11:0] train_distance,
  input  logic [1:0]  train_distance_valid,
  input  logic [3:0]  train_confidence,

  output logic        predictor_sweep_busy,
  output logic        ev_trainings,
  output logic [1:0]  ev_trainings_dropped
);

  // Bypass needs confidence at or above this value
  localparam logic [1:0] FORWARD_THRESHOLD = 2'd1;

  localparam logic [1:0] KIND_CONFIRM = 2'd0;
  localparam logic [1:0] KIND_REPLACE = 2'd1;
  localparam logic [1:0] KIND_CLEAR   = 2'd2;

  localparam int PC_TABLE   = 0;
  localparam int PATH_TABLE = 1;

  // A table row is one set of two 32-bit ways. Way layout, LSB first:
  // [0] valid, [2:1] confidence, [8:3] distance, [28:9] tag, [31:29] reserved.
  // PC table:   index = pc[7:0],                          tag = pc[11:8]
  // Path table: index = pc[7:0] ^ path[7:0] ^ path[15:8], tag = {path, pc[11:8]}
  // Index bit 7 selects the macro half, bits 6:0 the row. Both tags keep the
  // bits that the index drops, so an entry hits only its own PC hash and path.

  function automatic logic [7:0] table_index(input int table_select, input logic [7:0] pc_low, input logic [15:0] path);
    if (table_select == PATH_TABLE) begin
      return pc_low ^ path[7:0] ^ path[15:8];
    end
    return pc_low;
  endfunction

  function automatic logic table_half(input int table_select, input logic pc_bit, input logic [1:0] path_bits);
    if (table_select == PATH_TABLE) begin
      return pc_bit ^ path_bits[0] ^ path_bits[1];
    end
    return pc_bit;
  endfunction

  function automatic logic [19:0] table_tag(input int table_select, input logic [3:0] pc_high, input logic [15:0] path);
    if (table_select == PATH_TABLE) begin
      return {path, pc_high};
    end
    return {16'b0, pc_high};
  endfunction

  logic [1:0] forward_threshold;

  assign forward_threshold = FORWARD_THRESHOLD;

  // --------------------------------------------------------------------------
  // Table macros by table, copy and half, copy A for lookup 0, copy B for lookup 1
  // --------------------------------------------------------------------------

  logic        read_enable  [2][2][2];
  logic [6:0]  read_row     [2][2];
  logic [63:0] read_data    [2][2][2];
  logic        write_enable [2][2];
  logic [6:0]  write_row    [2];
  logic [63:0] write_data   [2];
  logic [63:0] write_mask   [2];

  for (genvar table_select = 0; table_select < 2; table_select++) begin : g_table
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      for (genvar half = 0; half < 2; half++) begin : g_half
        stlf_sram_2p #(
          .DEPTH (128),
          .WIDTH (64)
        ) u_ram (
          .clk        (clk),
          .read_en    (read_enable[table_select][copy][half]),
          .read_addr  (read_row[table_select][copy]),
          .read_data  (read_data[table_select][copy][half]),
          .write_en   (write_enable[table_select][half]),
          .write_addr (write_row[table_select]),
          .write_data (write_data[table_select]),
          .write_mask (write_mask[table_select])
        );
      end
    end
  end

  // --------------------------------------------------------------------------
  // R1: index hash and table read
  // --------------------------------------------------------------------------

  logic [7:0] lookup_index [2][2];

  always_comb begin
    for (int table_select = 0; table_select < 2; table_select++) begin
      for (int lookup = 0; lookup < 2; lookup++) begin
        lookup_index[table_select][lookup] = table_index(table_select, lookup_pc_hash[12*lookup +: 8], lookup_path);
        read_row[table_select][lookup] = lookup_index[table_select][lookup][6:0];
        for (int half = 0; half < 2; half++) begin
          read_enable[table_select][lookup][half] = lookup_advance && lookup_valid[lookup] && (lookup_index[table_select][lookup][7] == half[0]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // R2: tag compare, table and way select, threshold
  // --------------------------------------------------------------------------

  logic [63:0] compare_row       [2][2];
  logic [1:0]  way_match         [2][2];
  logic [1:0]  way_confident     [2][2];
  logic [5:0]  way_distance      [2][2][2];
  logic [1:0]  way_confidence    [2][2][2];
  logic [1:0]  select_hit;
  logic [1:0]  select_table;
  logic [1:0]  select_way;
  logic [11:0] select_distance;
  logic [3:0]  select_confidence;
  logic [1:0]  select_confident;
  logic [31:0] unused_way_bits;

  always_comb begin
    unused_way_bits = '0;
    for (int lookup = 0; lookup < 2; lookup++) begin
      for (int table_select = 0; table_select < 2; table_select++) begin
        logic        half;
        logic [19:0] tag;
        logic [31:0] way_word;
        half = table_half(table_select, compare_pc_hash[12*lookup+7], {compare_path[15], compare_path[7]});
        tag = table_tag(table_select, compare_pc_hash[12*lookup+8 +: 4], compare_path);
        compare_row[lookup][table_select] = half ? read_data[table_select][lookup][1] : read_data[table_select][lookup][0];
        for (int way = 0; way < 2; way++) begin
          way_word = compare_row[lookup][table_select][32*way +: 32];
          if (table_select == PATH_TABLE) begin
            way_match[lookup][table_select][way] = way_word[0] && (way_word[28:9] == tag);
          end else begin
            way_match[lookup][table_select][way] = way_word[0] && (way_word[12:9] == tag[3:0]);
            unused_way_bits = unused_way_bits ^ {16'b0, way_word[28:13]};
          end
          way_confidence[lookup][table_select][way] = way_word[2:1];
          way_distance[lookup][table_select][way] = way_word[8:3];
          way_confident[lookup][table_select][way] = way_word[2:1] >= forward_threshold;
          unused_way_bits = unused_way_bits ^ {29'b0, way_word[31:29]};
        end
      end
    end
  end

  // Path table first, then the PC table, way 0 before way 1
  always_comb begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      logic path_hit;
      logic pc_hit;
      logic way;
      logic table_select;
      path_hit = |way_match[lookup][PATH_TABLE];
      pc_hit = |way_match[lookup][PC_TABLE];
      table_select = path_hit;
      way = path_hit ? (way_match[lookup][PATH_TABLE] == 2'b10) : (way_match[lookup][PC_TABLE] == 2'b10);
      select_hit[lookup] = path_hit || pc_hit;
      select_table[lookup] = table_select;
      select_way[lookup] = way;
      select_distance[6*lookup +: 6] = way_distance[lookup][table_select][way];
      select_confidence[2*lookup +: 2] = way_confidence[lookup][table_select][way];
      select_confident[lookup] = way_confident[lookup][table_select][way];
    end
  end

  // Result register
  logic result_clock;

  stlf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_advance),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_hit <= select_hit;
    result_table <= select_table;
    result_way <= select_way;
    result_distance <= select_distance;
    result_confidence <= select_confidence;
    result_confident <= select_confident;
  end

  // --------------------------------------------------------------------------
  // Training queue, four entries, two writes and one read a cycle
  // --------------------------------------------------------------------------

  // Entry layout: {confidence, distance valid, distance, kind, hit info, path, pc hash}
  logic [41:0] entry_word [4];

  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_pop;
  logic [2:0]  queue_free;
  logic [1:0]  queue_accept;
  logic [1:0]  second_slot;
  logic [1:0]  dropped_count;
  logic [2:0]  accept_count;

  assign queue_pop = (queue_count != 3'd0) && !predictor_sweep_busy;
  assign queue_free = 3'd4 - queue_count + {2'b00, queue_pop};
  assign queue_accept[0] = train_valid[0] && (queue_free != 3'd0);
  assign queue_accept[1] = train_valid[1] && (queue_free > {2'b00, queue_accept[0]});
  assign second_slot = queue_tail + {1'b0, queue_accept[0]};
  assign accept_count = {2'b00, queue_accept[0]} + {2'b00, queue_accept[1]};
  assign dropped_count = {1'b0, train_valid[0] && !queue_accept[0]} + {1'b0, train_valid[1] && !queue_accept[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_count <= queue_count + accept_count - {2'b00, queue_pop};
      queue_head <= queue_head + {1'b0, queue_pop};
      queue_tail <= queue_tail + accept_count[1:0];
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic from_first;
    logic from_second;
    logic port;
    logic entry_clock;

    assign from_first = queue_accept[0] && (queue_tail == entry);
    assign from_second = queue_accept[1] && (second_slot == entry);
    assign port = !from_first;

    stlf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (from_first || from_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [41:0] stored_word;

    always_ff @(posedge entry_clock) begin
      stored_word <= {train_confidence[2*port +: 2], train_distance_valid[port], train_distance[6*port +: 6], train_kind[2*port +: 2], train_hit_info[3*port +: 3], train_path[16*port +: 16], train_pc_hash[12*port +: 12]};
    end

    assign entry_word[entry] = stored_word;
  end

  // --------------------------------------------------------------------------
  // Training write
  // --------------------------------------------------------------------------

  // The read ports belong to the lookups, so a training writes one way under
  // a mask and never reads the set. A confirm writes only the confidence
  // field, set to the confidence that the load saw at rename plus one. Replace
  // and clear rewrite the whole way. A replace, or a clear with a distance,
  // that had no hit allocates in both tables, in the way named by a victim
  // bit that toggles at each allocation.

  logic [41:0] head_word;
  logic [11:0] head_pc_hash;
  logic [15:0] head_path;
  logic        head_hit;
  logic        head_table;
  logic        head_way;
  logic [1:0]  head_kind;
  logic [5:0]  head_distance;
  logic        head_distance_valid;
  logic [1:0]  head_confidence;
  logic        is_confirm;
  logic        is_replace;
  logic        is_clear;
  logic        update_hit;
  logic        allocate;
  logic        word_valid;
  logic [1:0]  word_confidence;
  logic        target_way;
  logic        victim_way;
  logic [1:0]  table_write;
  logic [7:0]  train_index [2];
  logic [31:0] train_word  [2];
  logic        sweep_last;
  logic [6:0]  sweep_row;

  assign head_word = entry_word[queue_head];
  assign head_pc_hash = head_word[11:0];
  assign head_path = head_word[27:12];
  assign head_hit = head_word[30];
  assign head_table = head_word[29];
  assign head_way = head_word[28];
  assign head_kind = head_word[32:31];
  assign head_distance = head_word[38:33];
  assign head_distance_valid = head_word[39];
  assign head_confidence = head_word[41:40];

  assign is_confirm = head_kind == KIND_CONFIRM;
  assign is_replace = head_kind == KIND_REPLACE;
  assign is_clear = head_kind == KIND_CLEAR;
  assign update_hit = queue_pop && head_hit && (is_confirm || is_replace || is_clear);
  assign allocate = queue_pop && !head_hit && (is_replace || (is_clear && head_distance_valid));

  assign word_valid = !(is_clear && !head_distance_valid);
  assign word_confidence = is_confirm ? (head_confidence + {1'b0, head_confidence != 2'd3}) : 2'd0;
  assign target_way = allocate ? victim_way : head_way;

  always_comb begin
    for (int table_select = 0; table_select < 2; table_select++) begin
      train_index[table_select] = table_index(table_select, head_pc_hash[7:0], head_path);
      train_word[table_select] = '0;
      if (word_valid) begin
        train_word[table_select] = {3'b000, table_tag(table_select, head_pc_hash[11:8], head_path), head_distance, word_confidence, 1'b1};
      end
      table_write[table_select] = allocate || (update_hit && (head_table == table_select[0]));
    end
  end

  // The table macros lie apart along the edge, so their write pins are driven
  // from flops and only the mask is decoded after them.
  logic [1:0]  write_pending;
  logic [7:0]  pending_index [2];
  logic [31:0] pending_word  [2];
  logic        pending_way;
  logic        pending_confirm;
  logic        pending_clock;
  logic [31:0] pending_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 2'b00;
    end else begin
      write_pending <= table_write;
    end
  end

  stlf_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (update_hit || allocate),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_index <= train_index;
    pending_word <= train_word;
    pending_way <= target_way;
    pending_confirm <= is_confirm;
  end

  assign pending_mask = pending_confirm ? 32'h0000_0006 : 32'hFFFF_FFFF;

  // Sweep has the write ports to itself
  always_comb begin
    for (int table_select = 0; table_select < 2; table_select++) begin
      write_row[table_select] = predictor_sweep_busy ? sweep_row : pending_index[table_select][6:0];
      write_data[table_select] = predictor_sweep_busy ? 64'b0 : {pending_word[table_select], pending_word[table_select]};
      write_mask[table_select] = predictor_sweep_busy ? {64{1'b1}} : (pending_way ? {pending_mask, 32'b0} : {32'b0, pending_mask});
      for (int half = 0; half < 2; half++) begin
        write_enable[table_select][half] = predictor_sweep_busy || (write_pending[table_select] && (pending_index[table_select][7] == half[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_way <= 1'b0;
    end else if (allocate) begin
      victim_way <= !victim_way;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep after reset, one row of every macro a cycle
  // --------------------------------------------------------------------------

  assign sweep_last = sweep_row == 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      predictor_sweep_busy <= 1'b1;
      sweep_row <= 7'd0;
    end else if (predictor_sweep_busy) begin
      predictor_sweep_busy <= !sweep_last;
      sweep_row <= sweep_row + 7'd1;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_trainings <= 1'b0;
      ev_trainings_dropped <= 2'd0;
    end else begin
      ev_trainings <= update_hit || allocate;
      ev_trainings_dropped <= dropped_count;
    end
  end

endmodule
