// ============================================================================
// stlf_sram_2p.sv : two-port register file macro wrapper
// ============================================================================

module stlf_sram_2p #(
  parameter  int DEPTH         = 128,
  parameter  int WIDTH         = 64,
  localparam int ADDRESS_WIDTH = (DEPTH > 64) ? 7 : 6
) (
  input  logic                     clk,
  input  logic                     read_en,
  input  logic [ADDRESS_WIDTH-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_en,
  input  logic [ADDRESS_WIDTH-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [WIDTH-1:0]         write_mask
);

  // Only the 128x64 and 64x64 register files of the kit are used
  if (DEPTH > 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_en),
      .raddr_in  (read_addr),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_en),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_en),
      .raddr_in  (read_addr),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_en),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end

endmodule
