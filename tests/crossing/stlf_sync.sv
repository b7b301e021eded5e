// ============================================================================
// stlf_sync.sv : two-flop synchronizer that may resolve a change late
// ============================================================================

module stlf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] held = '0;
  bit   [63:0]      state;
  int               late_percent;

  function automatic int draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return int'(state[47:16] % 32'd100);
  endfunction

  // seed from the run's seed and the instance name
  initial begin
    int    seed;
    string name;
    seed = 1;
    late_percent = 50;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_percent=%d", late_percent));
    name  = $sformatf("%m");
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < name.len(); i++)
      state = (state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    if (state == 64'd0)
      state = 64'd1;
  end

  // A first stage that samples a change can settle to the old value and
  // take the new one at the next edge. Each bit draws for each change on
  // its own, so two bits that change together can arrive a cycle apart.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== first_stage[i] && !held[i] && draw() < late_percent) begin
        held[i] <= 1'b1;
      end else begin
        held[i]        <= 1'b0;
        first_stage[i] <= d[i];
      end
    end
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
