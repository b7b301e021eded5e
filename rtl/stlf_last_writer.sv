// ============================================================================
// stlf_last_writer.sv : duplicated last-writer table with clear sweep
// ============================================================================

module stlf_last_writer (
  input  logic        clk,
  input  logic        rst,

  // Reads at C2, copy A for slot 0 and copy B for slot 1, SSN at C3
  input  logic [1:0]  lw_read_valid,
  input  logic [19:0] lw_read_hash,
  output logic [31:0] lw_read_ssn,

  // Write after a drain handshake, both copies
  input  logic        lw_write_valid,
  input  logic [9:0]  lw_write_hash,
  input  logic [15:0] lw_write_ssn,

  input  logic        wrap_request,
  output logic        lw_clear_busy
);

  // An entry index is hash[9:0]. Bit 9 selects the macro half, bits 8:2 the
  // row and bits 1:0 the 16-bit lane within the row.

  logic [6:0]  sweep_row;
  logic        sweep_busy;
  logic        read_enable  [2][2];
  logic [63:0] read_row     [2][2];
  logic        read_half    [2];
  logic [1:0]  read_lane    [2];
  logic        write_enable [2];
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign lw_clear_busy = sweep_busy;

  // --------------------------------------------------------------------------
  // Clear sweep
  // --------------------------------------------------------------------------

  // The sweep runs through reset and the 128 cycles after it, and again for
  // 128 cycles after each wrap request.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweep_busy <= 1'b0;
      end
    end else if (wrap_request) begin
      sweep_busy <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Write port, shared by both copies
  // --------------------------------------------------------------------------

  // A store's write that meets the sweep is dropped, because the sweep
  // clears its row anyway.
  always_comb begin
    if (sweep_busy) begin
      write_enable[0] = 1'b1;
      write_enable[1] = 1'b1;
      write_row = sweep_row;
      write_data = 64'd0;
      write_mask = {64{1'b1}};
    end else begin
      write_enable[0] = lw_write_valid & ~lw_write_hash[9];
      write_enable[1] = lw_write_valid & lw_write_hash[9];
      write_row = lw_write_hash[8:2];
      write_data = {4{lw_write_ssn}};
      write_mask = {48'd0, 16'hFFFF} << {lw_write_hash[1:0], 4'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Macros: copy 0 serves read slot 0, copy 1 read slot 1
  // --------------------------------------------------------------------------

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign read_enable[copy][half] = lw_read_valid[copy] & (lw_read_hash[10*copy+9] == half[0]);

      stlf_sram_2p #(
        .DEPTH (128),
        .WIDTH (64)
      ) u_ram (
        .clk        (clk),
        .read_en    (read_enable[copy][half]),
        .read_addr  (lw_read_hash[10*copy+2 +: 7]),
        .read_data  (read_row[copy][half]),
        .write_en   (write_enable[half]),
        .write_addr (write_row),
        .write_data (write_data),
        .write_mask (write_mask)
      );
    end

    always_ff @(posedge clk) begin
      if (lw_read_valid[copy]) begin
        read_half[copy] <= lw_read_hash[10*copy+9];
        read_lane[copy] <= lw_read_hash[10*copy +: 2];
      end
    end

    assign lw_read_ssn[16*copy +: 16] = read_row[copy][read_half[copy]][16*read_lane[copy] +: 16];
  end

endmodule
