// ============================================================================
// stlf_load_record.sv : load record banks and occupancy
// ============================================================================

module stlf_load_record (
  input  logic         clk,
  input  logic         rst,

  // Rename writes, write 1 only with write 0
  input  logic [1:0]   lr_write_valid,
  input  logic [127:0] lr_write_data,
  input  logic         lr_restore_valid,
  input  logic [7:0]   lr_restore_tail,
  output logic [7:0]   lr_tail,
  output logic [8:0]   lr_used,

  // Verifier reads and retirement
  input  logic [1:0]   lr_read_valid,
  input  logic [15:0]  lr_read_index,
  output logic [127:0] lr_read_data,
  input  logic [1:0]   lr_retire
);

  // Rename keeps at most 255 records in use, so that a restored tail equal
  // to the head always means an empty record.

  logic [7:0]  head;
  logic [7:0]  tail;
  logic [7:0]  used;
  logic [1:0]  write_count;
  logic        read_enable [2];
  logic [6:0]  read_row    [2];
  logic [63:0] read_data   [2];
  logic        write_enable [2];
  logic [6:0]  write_row    [2];
  logic [63:0] write_data   [2];
  logic [1:0]  read_bank;

  assign lr_tail = tail;
  assign lr_used = {1'b0, used};

  // --------------------------------------------------------------------------
  // Even indices in bank 0, odd in bank 1, row = index >> 1
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    stlf_sram_2p #(
      .DEPTH (128),
      .WIDTH (64)
    ) u_ram (
      .clk        (clk),
      .read_en    (read_enable[bank]),
      .read_addr  (read_row[bank]),
      .read_data  (read_data[bank]),
      .write_en   (write_enable[bank]),
      .write_addr (write_row[bank]),
      .write_data (write_data[bank]),
      .write_mask ({64{1'b1}})
    );
  end

  // Write j lands at tail + j, so the two writes always use different banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic slot;
      slot = bank[0] ^ tail[0];
      write_enable[bank] = lr_write_valid[slot];
      write_data[bank] = lr_write_data[64*slot +: 64];
    end
    write_row[0] = tail[7:1] + {6'b0, tail[0]};
    write_row[1] = tail[7:1];
  end

  // Reads: the two indices are consecutive, slot 0 wins a bank otherwise
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic first;
      first = lr_read_valid[0] && (lr_read_index[0] == bank[0]);
      read_enable[bank] = first || (lr_read_valid[1] && (lr_read_index[8] == bank[0]));
      read_row[bank] = first ? lr_read_index[7:1] : lr_read_index[15:9];
    end
  end

  always_ff @(posedge clk) begin
    if (lr_read_valid[0]) begin
      read_bank[0] <= lr_read_index[0];
    end
    if (lr_read_valid[1]) begin
      read_bank[1] <= lr_read_index[8];
    end
  end

  assign lr_read_data[63:0] = read_data[read_bank[0]];
  assign lr_read_data[127:64] = read_data[read_bank[1]];

  // --------------------------------------------------------------------------
  // Head, tail and occupancy
  // --------------------------------------------------------------------------

  assign write_count = {1'b0, lr_write_valid[0]} + {1'b0, lr_write_valid[1]};

  // After a restore the count is taken again from the pointers one cycle
  // later, while the emptied rename pipeline writes nothing.
  logic used_resync;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 8'd0;
      tail <= 8'd0;
      used <= 8'd0;
      used_resync <= 1'b0;
    end else begin
      head <= head + {6'b0, lr_retire};
      used_resync <= lr_restore_valid;
      if (lr_restore_valid) begin
        tail <= lr_restore_tail;
      end else begin
        tail <= tail + {6'b0, write_count};
      end
      if (used_resync) begin
        used <= tail - head - {6'b0, lr_retire};
      end else begin
        used <= used + {6'b0, write_count} - {6'b0, lr_retire};
      end
    end
  end

endmodule
