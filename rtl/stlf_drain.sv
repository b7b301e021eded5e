// ============================================================================
// stlf_drain.sv : committed stores to the L1 in order
// ============================================================================

module stlf_drain #(
  parameter int SQ_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst,

  // One grant from the verifier for each store that may drain
  input  logic        drain_grant,

  // Drain copy and address macro of the store queue
  output logic        drain_read_valid,
  output logic [5:0]  drain_read_index,
  input  logic [63:0] drain_read_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] drain_read_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  drain_read_mask,

  // L1 write port
  output logic        l1_drain_valid,
  input  logic        l1_drain_ready,
  output logic [47:0] l1_drain_addr,
  output logic [63:0] l1_drain_data,
  output logic [7:0]  l1_drain_mask,

  output logic        drain_done,
  output logic        ev_drained
);

  // A read takes one cycle, and the output register and a two-entry buffer
  // behind it hold what has been read. A read is started only when the three
  // together have room for it, so the L1 can take one store every cycle.

  localparam int STORE_BITS = 45 + 64 + 8;

  logic [4:0]            granted;
  logic [5:0]            read_index;
  logic                  read_pending;
  logic                  read_start;
  logic [STORE_BITS-1:0] read_store;
  logic [1:0]            buffer_count;
  logic [STORE_BITS-1:0] buffer [2];
  logic                  output_valid;
  logic [STORE_BITS-1:0] output_store;
  logic                  handshake;
  logic                  output_load;
  logic [2:0]            held;

  assign handshake = output_valid & l1_drain_ready;
  assign held = {2'b0, output_valid} + {1'b0, buffer_count} + {2'b0, read_pending};
  assign read_start = (granted != 5'd0) & (held < 3'd3);

  assign drain_read_valid = read_start;
  assign drain_read_index = read_index;
  assign read_store = {drain_read_addr[47:3], drain_read_data, drain_read_mask};

  // --------------------------------------------------------------------------
  // Grants and the read pointer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 5'd0;
      read_index <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      granted <= granted + {4'd0, drain_grant} - {4'd0, read_start};
      read_pending <= read_start;
      if (read_start) begin
        if (read_index == 6'(SQ_ENTRIES - 1)) begin
          read_index <= 6'd0;
        end else begin
          read_index <= read_index + 6'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register and buffer
  // --------------------------------------------------------------------------

  // The output register takes the oldest store held: the buffer head, else
  // the store read in the last cycle.
  assign output_load = ~output_valid | handshake;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (output_load) begin
        output_valid <= (buffer_count != 2'd0) | read_pending;
      end
      if (output_load & (buffer_count != 2'd0)) begin
        buffer_count <= buffer_count - 2'd1 + {1'b0, read_pending};
      end else if (read_pending & ~output_load) begin
        buffer_count <= buffer_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (buffer_count != 2'd0) begin
        output_store <= buffer[0];
      end else begin
        output_store <= read_store;
      end
    end
  end

  // Buffer entry 0 is the older. A store read in the last cycle goes to the
  // first entry that is free after this cycle's shift.
  always_ff @(posedge clk) begin
    if (output_load & (buffer_count != 2'd0)) begin
      if (buffer_count == 2'd2) begin
        buffer[0] <= buffer[1];
      end else begin
        buffer[0] <= read_store;
      end
      if (buffer_count == 2'd2) begin
        buffer[1] <= read_store;
      end
    end else if (read_pending & ~output_load) begin
      if (buffer_count == 2'd0) begin
        buffer[0] <= read_store;
      end else begin
        buffer[1] <= read_store;
      end
    end
  end

  assign l1_drain_valid = output_valid;
  assign l1_drain_addr = {output_store[STORE_BITS-1 -: 45], 3'b000};
  assign l1_drain_data = output_store[71:8];
  assign l1_drain_mask = output_store[7:0];

  // --------------------------------------------------------------------------
  // Handshake done
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= handshake;
    end
  end

  assign ev_drained = drain_done;

endmodule
