// ============================================================================
// stlf_seq_alloc.sv : rename pipeline, store numbering and allocation
// ============================================================================

module stlf_seq_alloc #(
  parameter int SQ_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,

  // Rename request
  input  logic         rn_valid,
  output logic         rn_ready,
  input  logic         rn_epoch,
  input  logic [3:0]   rn_load,
  input  logic [3:0]   rn_store,
  input  logic [47:0]  rn_pc_hash,
  input  logic [15:0]  rn_path,

  // Rename response
  output logic         rn_rsp_valid,
  input  logic         rn_rsp_ready,
  output logic [3:0]   rn_rsp_bypass,
  output logic [3:0]   rn_rsp_delay,
  output logic [23:0]  rn_rsp_sq_index,
  output logic [3:0]   rn_rsp_sq_color,
  output logic [31:0]  rn_rsp_lr_index,
  output logic [6:0]   rn_rsp_sq_tail,
  output logic [7:0]   rn_rsp_lr_tail,
  output logic [15:0]  rn_rsp_ssn_tail,
  output logic         rn_rsp_epoch,

  // Recovery
  input  logic         rn_recover_valid,
  output logic         rn_recover_ready,
  input  logic         rn_recover_epoch,
  input  logic [6:0]   rn_recover_sq_tail,
  input  logic [7:0]   rn_recover_lr_tail,
  input  logic [15:0]  rn_recover_ssn_tail,

  // Verifier
  input  logic         epoch,
  input  logic         flush_valid,
  input  logic [6:0]   flush_sq_tail,
  input  logic [15:0]  flush_ssn_tail,
  input  logic [7:0]   flush_lr_tail,
  input  logic         lw_clear_busy,
  output logic         wrap_request,

  // Configuration and events
  input  logic         cfg_predict_en,
  input  logic         cfg_bypass_en,
  output logic [1:0]   ev_predicted,
  output logic [1:0]   ev_bypassed,
  output logic [1:0]   ev_delayed,

  // Predictor
  input  logic         predictor_sweep_busy,
  output logic         lookup_advance,
  output logic [1:0]   lookup_valid,
  output logic [23:0]  lookup_pc_hash,
  output logic [15:0]  lookup_path,
  output logic [23:0]  compare_pc_hash,
  output logic [15:0]  compare_path,
  input  logic [1:0]   result_hit,
  input  logic [1:0]   result_table,
  input  logic [1:0]   result_way,
  input  logic [11:0]  result_distance,
  input  logic [3:0]   result_confidence,
  input  logic [1:0]   result_confident,

  // Store queue
  input  logic [6:0]   sq_tail,
  input  logic [6:0]   sq_head,
  input  logic         drain_done,
  output logic [6:0]   sq_used,
  output logic [2:0]   sq_allocate_count,
  output logic         sq_restore_valid,
  output logic [6:0]   sq_restore_tail,

  // Load record
  input  logic [7:0]   lr_tail,
  input  logic [8:0]   lr_used,
  output logic [1:0]   lr_write_valid,
  output logic [127:0] lr_write_data,
  output logic         lr_restore_valid,
  output logic [7:0]   lr_restore_tail
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  function automatic logic [1:0] ones_below(input logic [3:0] bits, input int slot);
    logic [1:0] count;
    count = 2'd0;
    for (int lower = 0; lower < slot; lower++) begin
      count = count + {1'b0, bits[lower]};
    end
    return count;
  endfunction

  function automatic logic [6:0] advance_position(input logic [6:0] position, input logic [2:0] amount);
    logic [6:0] sum;
    sum = {1'b0, position[5:0]} + {4'b0, amount};
    if (sum >= 7'(SQ_ENTRIES)) begin
      sum = sum - 7'(SQ_ENTRIES);
      return {!position[6], sum[5:0]};
    end
    return {position[6], sum[5:0]};
  endfunction

  function automatic logic [6:0] position_distance(input logic [6:0] later, input logic [6:0] earlier);
    logic [7:0] difference;
    difference = {2'b00, later[5:0]} - {2'b00, earlier[5:0]};
    if (later[6] != earlier[6]) begin
      difference = difference + 8'(SQ_ENTRIES);
    end else if (difference[7]) begin
      difference = difference + 8'(2 * SQ_ENTRIES);
    end
    return difference[6:0];
  endfunction

  // Offset is two's complement, from minus the queue size to plus three
  function automatic logic [6:0] offset_position(input logic [6:0] position, input logic [7:0] offset);
    logic [7:0] sum;
    sum = {2'b00, position[5:0]} + offset;
    if (sum[7]) begin
      sum = sum + 8'(SQ_ENTRIES);
      return {!position[6], sum[5:0]};
    end
    if (sum >= 8'(SQ_ENTRIES)) begin
      sum = sum - 8'(SQ_ENTRIES);
      return {!position[6], sum[5:0]};
    end
    return {position[6], sum[5:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Transfers, flush and recovery
  // --------------------------------------------------------------------------

  logic accept;
  logic recover_accept;
  logic kill;
  logic advance;

  // A recovery in the cycle of a flush, or from an old epoch, is dropped
  assign accept = rn_valid && rn_ready;
  assign recover_accept = rn_recover_valid && rn_recover_ready && (rn_recover_epoch == epoch) && !flush_valid;
  assign kill = flush_valid || recover_accept;

  // Recovery is registered here and restores the tails one cycle later
  logic        recovery_pending;
  logic        recovery_apply;
  logic [6:0]  recovery_sq_tail;
  logic [7:0]  recovery_lr_tail;
  logic [15:0] recovery_ssn_tail;
  logic        recovery_clock;

  always_ff @(posedge clk) begin
    rn_recover_ready <= !rst && !rst_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_pending <= 1'b0;
    end else begin
      recovery_pending <= recover_accept;
    end
  end

  stlf_clock_gate u_recovery_gate (
    .clk         (clk),
    .enable      (recover_accept),
    .test_enable (scan_en),
    .gated_clk   (recovery_clock)
  );

  always_ff @(posedge recovery_clock) begin
    recovery_sq_tail <= rn_recover_sq_tail;
    recovery_lr_tail <= rn_recover_lr_tail;
    recovery_ssn_tail <= rn_recover_ssn_tail;
  end

  assign recovery_apply = recovery_pending && !flush_valid;

  assign sq_restore_valid = flush_valid || recovery_apply;
  assign sq_restore_tail = flush_valid ? flush_sq_tail : recovery_sq_tail;
  assign lr_restore_valid = flush_valid || recovery_apply;
  assign lr_restore_tail = flush_valid ? flush_lr_tail : recovery_lr_tail;

  // --------------------------------------------------------------------------
  // R0: input register and skid buffer
  // --------------------------------------------------------------------------

  // Group layout: {epoch, path, pc hash, store, load}
  logic [72:0] group_in;
  logic [72:0] main_group;
  logic [72:0] skid_group;
  logic        main_valid;
  logic        skid_valid;
  logic        main_second_pass;
  logic        main_clock;
  logic        skid_clock;
  logic [3:0]  main_load;
  logic [3:0]  main_store;
  logic [47:0] main_pc_hash;
  logic [15:0] main_path;
  logic        main_epoch;
  logic [2:0]  main_load_count;
  logic        main_final_pass;
  logic        main_stale;
  logic        main_pop;
  logic        main_free;
  logic        main_valid_next;
  logic        skid_valid_next;
  logic        r1_valid;

  assign group_in = {rn_epoch, rn_path, rn_pc_hash, rn_store, rn_load};
  assign main_load = main_group[3:0];
  assign main_store = main_group[7:4];
  assign main_pc_hash = main_group[55:8];
  assign main_path = main_group[71:56];
  assign main_epoch = main_group[72];

  assign main_load_count = count_ones(main_load);
  assign main_final_pass = (main_load_count < 3'd3) || main_second_pass;
  assign main_stale = main_epoch != epoch;
  assign r1_valid = main_valid && !main_stale;
  assign main_pop = main_valid && (main_stale || (advance && main_final_pass));
  assign main_free = !main_valid || main_pop;
  assign main_valid_next = !kill && (main_free ? (skid_valid || accept) : 1'b1);
  assign skid_valid_next = !kill && !main_free && (skid_valid || accept);

  // The skid register is empty whenever rn_ready is high
  stlf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (rn_ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  stlf_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_group <= group_in;
  end

  always_ff @(posedge main_clock) begin
    main_group <= skid_valid ? skid_group : group_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      main_second_pass <= 1'b0;
      rn_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      main_second_pass <= !kill && !main_free && (main_second_pass || advance);
      rn_ready <= !rst_next && !predictor_sweep_busy && !lw_clear_busy && !(main_valid_next && skid_valid_next) && !(accept && (count_ones(rn_load) > 3'd2));
    end
  end

  // --------------------------------------------------------------------------
  // R1: split into passes of two loads, table read
  // --------------------------------------------------------------------------

  logic [1:0]  r1_lookup_valid;
  logic [1:0]  r1_lookup_slot [2];
  logic [23:0] r1_pc_hash;
  logic [1:0]  r1_stores_before [2];

  always_comb begin
    r1_lookup_valid = 2'b00;
    r1_pc_hash = '0;
    for (int lookup = 0; lookup < 2; lookup++) begin
      r1_lookup_slot[lookup] = 2'd0;
      r1_stores_before[lookup] = 2'd0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int lookup = 0; lookup < 2; lookup++) begin
        if (main_load[slot] && (ones_below(main_load, slot) == {main_second_pass, lookup[0]})) begin
          r1_lookup_valid[lookup] = 1'b1;
          r1_lookup_slot[lookup] = 2'(slot);
          r1_pc_hash[12*lookup +: 12] = main_pc_hash[12*slot +: 12];
          r1_stores_before[lookup] = ones_below(main_store, slot);
        end
      end
    end
  end

  assign lookup_advance = advance;
  assign lookup_valid = r1_valid ? r1_lookup_valid : 2'b00;
  assign lookup_pc_hash = r1_pc_hash;
  assign lookup_path = main_path;

  // --------------------------------------------------------------------------
  // R2: pass register, the predictor compares tags
  // --------------------------------------------------------------------------

  logic        p2_valid;
  logic        p2_final;
  logic [3:0]  p2_load;
  logic [3:0]  p2_store;
  logic [2:0]  p2_store_count;
  logic [1:0]  p2_lookup_valid;
  logic [1:0]  p2_lookup_slot [2];
  logic [1:0]  p2_stores_before [2];
  logic [23:0] p2_pc_hash;
  logic [15:0] p2_path;
  logic        p2_epoch;
  logic        p2_clock;

  stlf_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_final <= main_final_pass;
    p2_load <= main_load;
    p2_store <= main_store;
    p2_store_count <= count_ones(main_store);
    p2_lookup_valid <= r1_lookup_valid;
    p2_lookup_slot <= r1_lookup_slot;
    p2_stores_before <= r1_stores_before;
    p2_pc_hash <= r1_pc_hash;
    p2_path <= main_path;
    p2_epoch <= main_epoch;
  end

  assign compare_pc_hash = p2_pc_hash;
  assign compare_path = p2_path;

  // --------------------------------------------------------------------------
  // R3: numbering, predicted position, allocation, response
  // --------------------------------------------------------------------------

  logic        p3_valid;
  logic        p3_final;
  logic [3:0]  p3_load;
  logic [3:0]  p3_store;
  logic [2:0]  p3_store_count;
  logic [1:0]  p3_lookup_valid;
  logic [1:0]  p3_lookup_slot [2];
  logic [1:0]  p3_stores_before [2];
  logic [23:0] p3_pc_hash;
  logic [15:0] p3_path;
  logic        p3_epoch;
  logic        p3_clock;

  stlf_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (p3_clock)
  );

  always_ff @(posedge p3_clock) begin
    p3_final <= p2_final;
    p3_load <= p2_load;
    p3_store <= p2_store;
    p3_store_count <= p2_store_count;
    p3_lookup_valid <= p2_lookup_valid;
    p3_lookup_slot <= p2_lookup_slot;
    p3_stores_before <= p2_stores_before;
    p3_pc_hash <= p2_pc_hash;
    p3_path <= p2_path;
    p3_epoch <= p2_epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p2_valid <= !kill && (advance ? r1_valid : p2_valid);
      p3_valid <= !kill && (advance ? p2_valid : p3_valid);
    end
  end

  // Stall conditions
  logic [15:0] ssn_tail;
  logic [16:0] ssn_sum;
  logic [2:0]  lookup_count;
  logic        sq_room_short;
  logic        lr_room_short;
  logic        ssn_overflow;
  logic        spare_valid;
  logic        wrap_active;
  logic        blocked;
  logic        r3_fire;
  logic        write_response;

  assign lookup_count = {2'b00, p3_lookup_valid[0]} + {2'b00, p3_lookup_valid[1]};
  assign ssn_sum = {1'b0, ssn_tail} + {14'b0, p3_store_count};
  assign sq_room_short = p3_final && (({1'b0, sq_used} + {5'b0, p3_store_count}) > 8'(SQ_ENTRIES));
  assign lr_room_short = ({1'b0, lr_used} + {7'b0, lookup_count}) > 10'd255;
  assign ssn_overflow = ssn_sum[16];
  assign blocked = spare_valid || wrap_active || sq_room_short || lr_room_short || ssn_overflow;
  assign advance = !(p3_valid && blocked);
  assign r3_fire = p3_valid && !blocked;
  assign write_response = r3_fire && p3_final;

  // Load fields of this pass, {record index, position, delay, bypass}
  logic [1:0]  predicted;
  logic [1:0]  bypass;
  logic [1:0]  delay;
  logic [16:0] lookup_fields [2];
  logic [63:0] record [2];

  always_comb begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      logic [5:0]  distance;
      logic [1:0]  older_stores;
      logic [6:0]  undrained;
      logic [6:0]  target;
      logic [6:0]  count_or_target;
      logic [15:0] youngest_ssn;
      logic [7:0]  record_index;
      distance = result_distance[6*lookup +: 6];
      older_stores = p3_stores_before[lookup];
      undrained = sq_used + {5'b0, older_stores};
      predicted[lookup] = p3_lookup_valid[lookup] && result_hit[lookup] && cfg_predict_en && ({1'b0, distance} < undrained);
      bypass[lookup] = predicted[lookup] && result_confident[lookup] && cfg_bypass_en;
      delay[lookup] = predicted[lookup] && !bypass[lookup];
      target = offset_position(sq_tail, {6'b0, older_stores} - 8'd1 - {2'b0, distance});
      youngest_ssn = ssn_tail + {14'b0, older_stores} - 16'd1;
      record_index = lr_tail + 8'(lookup);
      lookup_fields[lookup] = {record_index, predicted[lookup] ? target : 7'd0, delay[lookup], bypass[lookup]};
      // A predicted load records its predicted store's queue position in
      // place of the undrained count, which only the other loads use, so
      // that commit selects the store without arithmetic.
      count_or_target = predicted[lookup] ? target : undrained;
      record[lookup] = {p3_path, p3_pc_hash[12*lookup +: 12], result_hit[lookup], result_table[lookup], result_way[lookup], result_confidence[2*lookup +: 2], distance, count_or_target, youngest_ssn, delay[lookup], bypass[lookup]};
    end
  end

  assign lr_write_valid = r3_fire ? p3_lookup_valid : 2'b00;
  assign lr_write_data = {record[1], record[0]};
  assign sq_allocate_count = write_response ? p3_store_count : 3'd0;

  // Store queue occupancy is kept here, beside the numbering that reads it.
  // After a restore it is taken again from the pointers one cycle later,
  // while the emptied pipeline has no pass in R3 to read it.
  logic used_resync;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_resync <= 1'b0;
      sq_used <= 7'd0;
    end else begin
      used_resync <= sq_restore_valid;
      if (used_resync) begin
        sq_used <= position_distance(sq_tail, sq_head) - {6'b0, drain_done};
      end else begin
        sq_used <= sq_used + {4'b0, sq_allocate_count} - {6'b0, drain_done};
      end
    end
  end

  // The first pass of a four-load group keeps its load fields here
  logic [16:0] partial [4];
  logic [16:0] merged  [4];
  logic        partial_clock;

  stlf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (r3_fire),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= merged;
  end

  // Response layout: {epoch, ssn tail, lr tail, sq tail, lr index, sq color, sq index, delay, bypass}
  logic [99:0] response_next;
  logic [3:0]  slot_bypass;
  logic [3:0]  slot_delay;
  logic [23:0] slot_index;
  logic [3:0]  slot_color;
  logic [31:0] slot_record;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [6:0] position;
      merged[slot] = partial[slot];
      if (p3_lookup_valid[1] && (p3_lookup_slot[1] == 2'(slot))) begin
        merged[slot] = lookup_fields[1];
      end
      if (p3_lookup_valid[0] && (p3_lookup_slot[0] == 2'(slot))) begin
        merged[slot] = lookup_fields[0];
      end
      position = 7'd0;
      if (p3_store[slot]) begin
        position = advance_position(sq_tail, {1'b0, ones_below(p3_store, slot)});
      end else if (p3_load[slot]) begin
        position = merged[slot][8:2];
      end
      slot_bypass[slot] = p3_load[slot] && merged[slot][0];
      slot_delay[slot] = p3_load[slot] && merged[slot][1];
      slot_index[6*slot +: 6] = position[5:0];
      slot_color[slot] = position[6];
      slot_record[8*slot +: 8] = p3_load[slot] ? merged[slot][16:9] : 8'd0;
    end
  end

  assign response_next = {p3_epoch, ssn_sum[15:0], lr_tail + {5'b0, lookup_count}, advance_position(sq_tail, p3_store_count), slot_record, slot_color, slot_index, slot_delay, slot_bypass};

  // --------------------------------------------------------------------------
  // Response register and skid
  // --------------------------------------------------------------------------

  logic [99:0] response;
  logic [99:0] spare;
  logic        output_free;
  logic        response_load;
  logic        response_clock;
  logic        spare_clock;

  assign output_free = !rn_rsp_valid || rn_rsp_ready;
  assign response_load = output_free && (spare_valid || write_response);

  stlf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  stlf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (write_response),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge response_clock) begin
    response <= spare_valid ? spare : response_next;
  end

  always_ff @(posedge spare_clock) begin
    spare <= response_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rn_rsp_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      rn_rsp_valid <= !kill && (!output_free || spare_valid || write_response);
      spare_valid <= !kill && !output_free && (spare_valid || write_response);
    end
  end

  assign rn_rsp_bypass = response[3:0];
  assign rn_rsp_delay = response[7:4];
  assign rn_rsp_sq_index = response[31:8];
  assign rn_rsp_sq_color = response[35:32];
  assign rn_rsp_lr_index = response[67:36];
  assign rn_rsp_sq_tail = response[74:68];
  assign rn_rsp_lr_tail = response[82:75];
  assign rn_rsp_ssn_tail = response[98:83];
  assign rn_rsp_epoch = response[99];

  // --------------------------------------------------------------------------
  // SSN tail and wrap
  // --------------------------------------------------------------------------

  // At a wrap, rename waits for an empty queue and load record, requests the
  // last-writer clear and restarts the SSN at 1 when the clear ends.
  logic wrap_requested;
  logic wrap_clear_seen;
  logic wrap_issue;
  logic wrap_done;

  assign wrap_issue = wrap_active && !wrap_requested && (sq_used == 7'd0) && (lr_used == 9'd0);
  assign wrap_done = wrap_requested && wrap_clear_seen && !lw_clear_busy;

  always_ff @(posedge clk) begin
    if (rst || wrap_done) begin
      wrap_active <= 1'b0;
      wrap_requested <= 1'b0;
      wrap_clear_seen <= 1'b0;
    end else begin
      wrap_active <= wrap_requested || wrap_issue || (!kill && (wrap_active || (p3_valid && ssn_overflow)));
      wrap_requested <= wrap_requested || wrap_issue;
      wrap_clear_seen <= wrap_clear_seen || (wrap_requested && lw_clear_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wrap_request <= 1'b0;
    end else begin
      wrap_request <= wrap_issue;
    end
  end

  // Recovery only moves the SSN tail back. A checkpoint from before a wrap
  // holds a larger SSN than the tail and restores 1 instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      ssn_tail <= 16'd1;
    end else if (flush_valid) begin
      ssn_tail <= flush_ssn_tail;
    end else if (wrap_done) begin
      ssn_tail <= 16'd1;
    end else if (recovery_apply) begin
      ssn_tail <= (recovery_ssn_tail > ssn_tail) ? 16'd1 : recovery_ssn_tail;
    end else if (write_response) begin
      ssn_tail <= ssn_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || !r3_fire) begin
      ev_predicted <= 2'd0;
      ev_bypassed <= 2'd0;
      ev_delayed <= 2'd0;
    end else begin
      ev_predicted <= {1'b0, predicted[0]} + {1'b0, predicted[1]};
      ev_bypassed <= {1'b0, bypass[0]} + {1'b0, bypass[1]};
      ev_delayed <= {1'b0, delay[0]} + {1'b0, delay[1]};
    end
  end

endmodule
