// ============================================================================
// stlf_fwd_pipe.sv : load forwarding pipe, F0 to F5
// ============================================================================

module stlf_fwd_pipe #(
  parameter int SQ_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,

  // Load port
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [5:0]  ld_sq_index,
  input  logic        ld_sq_color,
  input  logic [2:0]  ld_offset,
  input  logic [1:0]  ld_size,
  input  logic        ld_signed,
  output logic        ld_rsp_valid,
  output logic [63:0] ld_rsp_data,
  output logic [1:0]  ld_rsp_status,

  // Store queue entry state and data copy
  input  logic [6:0]  queue_head,
  input  logic [6:0]  queue_tail,
  output logic [5:0]  entry_index,
  input  logic        entry_written,
  input  logic [1:0]  entry_size,
  output logic        narrow,
  output logic        data_read_en,
  input  logic [63:0] data_read_data
);

  localparam logic [1:0] STATUS_FORWARDED = 2'd0;
  localparam logic [1:0] STATUS_RETRY     = 2'd1;
  localparam logic [1:0] STATUS_NONE      = 2'd2;

  // Positions from earlier to later, modulo twice the queue size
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

  always_ff @(posedge clk) begin
    ld_ready <= !rst && !rst_next;
  end

  // --------------------------------------------------------------------------
  // F0: request register
  // --------------------------------------------------------------------------

  logic       f0_valid;
  logic       f0_color;
  logic [2:0] f0_offset;
  logic [1:0] f0_size;
  logic       f0_signed;

  always_ff @(posedge clk) begin
    if (rst) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= ld_valid && ld_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid) begin
      entry_index <= ld_sq_index;
      f0_color <= ld_sq_color;
      f0_offset <= ld_offset;
      f0_size <= ld_size;
      f0_signed <= ld_signed;
    end
  end

  // --------------------------------------------------------------------------
  // F1: entry state and data copy read
  // --------------------------------------------------------------------------

  // The entry holds the predicted store when its position lies between the
  // drain pointer and the tail. Color and drained state follow from that.
  logic       in_queue;
  logic [1:0] f1_status_next;
  logic       f1_valid;
  logic [1:0] f1_status;
  logic       f1_narrow;
  logic [2:0] f1_offset;
  logic [1:0] f1_size;
  logic       f1_signed;

  assign in_queue = position_distance({f0_color, entry_index}, queue_head) < position_distance(queue_tail, queue_head);
  assign f1_status_next = !in_queue ? STATUS_NONE : (entry_written ? STATUS_FORWARDED : STATUS_RETRY);
  assign data_read_en = f0_valid && in_queue && entry_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f0_valid) begin
      f1_status <= f1_status_next;
      f1_narrow <= entry_size < f0_size;
      f1_offset <= f0_offset;
      f1_size <= f0_size;
      f1_signed <= f0_signed;
    end
  end

  // --------------------------------------------------------------------------
  // F2: data register
  // --------------------------------------------------------------------------

  logic        f2_valid;
  logic [1:0]  f2_status;
  logic        f2_narrow;
  logic [2:0]  f2_offset;
  logic [1:0]  f2_size;
  logic        f2_signed;
  logic [63:0] f2_data;
  logic        f2_clock;

  stlf_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gated_clk   (f2_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge f2_clock) begin
    f2_status <= f1_status;
    f2_narrow <= f1_narrow;
    f2_offset <= f1_offset;
    f2_size <= f1_size;
    f2_signed <= f1_signed;
    f2_data <= data_read_data;
  end

  // --------------------------------------------------------------------------
  // F3: align to the load's offset
  // --------------------------------------------------------------------------

  logic        f3_valid;
  logic [1:0]  f3_status;
  logic        f3_narrow;
  logic [1:0]  f3_size;
  logic        f3_signed;
  logic [63:0] f3_data;
  logic        f3_clock;

  stlf_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clk   (f3_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge f3_clock) begin
    f3_status <= f2_status;
    f3_narrow <= f2_narrow;
    f3_size <= f2_size;
    f3_signed <= f2_signed;
    f3_data <= f2_data >> {f2_offset, 3'b000};
  end

  // --------------------------------------------------------------------------
  // F4: size, extension and status, F5 output register
  // --------------------------------------------------------------------------

  logic [63:0] extended;
  logic        sign;
  logic        f5_clock;

  always_comb begin
    case (f3_size)
      2'd0: sign = f3_signed && f3_data[7];
      2'd1: sign = f3_signed && f3_data[15];
      2'd2: sign = f3_signed && f3_data[31];
      default: sign = f3_signed && f3_data[63];
    endcase
    case (f3_size)
      2'd0: extended = {{56{sign}}, f3_data[7:0]};
      2'd1: extended = {{48{sign}}, f3_data[15:0]};
      2'd2: extended = {{32{sign}}, f3_data[31:0]};
      default: extended = f3_data;
    endcase
  end

  stlf_clock_gate u_f5_gate (
    .clk         (clk),
    .enable      (f3_valid),
    .test_enable (scan_en),
    .gated_clk   (f5_clock)
  );

  // A forwarded result from a store narrower than the load, counted here
  // and given the replay code by ECO (a)
  assign narrow = f3_valid && (f3_status == STATUS_FORWARDED) && f3_narrow;

  // The status is a control output, so it is reset and known before the
  // first load returns; the data waits for its valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_rsp_valid <= 1'b0;
      ld_rsp_status <= STATUS_FORWARDED;
    end else begin
      ld_rsp_valid <= f3_valid;
      if (f3_valid) begin
        ld_rsp_status <= f3_status;
      end
    end
  end

  always_ff @(posedge f5_clock) begin
    ld_rsp_data <= (f3_status == STATUS_FORWARDED) ? extended : 64'b0;
  end

endmodule
