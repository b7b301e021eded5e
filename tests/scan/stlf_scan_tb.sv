// ============================================================================
// stlf_scan_tb.sv : scan shift flush of every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module stlf_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  WINDOW      = 256;
  localparam real HALF_PERIOD = 5.0;

  logic              clk      = 1'b0;
  logic              apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit parity [CHAINS];
  bit observed [CHAINS][$];

  // Functional inputs stay open, because scan_en selects every scan input.
  stlf dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // A hashed bit stream seeded by the chain number, so that each chain
  // carries its own sequence and a crossed or shortened chain shows.
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] mix;
    mix = (cycle * 32'h9E3779B1) ^ ((chain + 1) * 32'h85EBCA77);
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7FEB352D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846CA68B;
    mix = mix ^ (mix >> 16);
    return mix[0];
  endfunction

  function automatic bit pattern_seen(int chain, int source, int delay, bit invert);
    for (int index = 0; index < WINDOW; index++) begin
      if (observed[chain][delay + index] != (pattern(source, index) ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Chain list
  // --------------------------------------------------------------------------

  task automatic read_chains();
    string path;
    int    file;
    int    fields;
    int    chain;
    int    chain_length;
    int    chain_parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL  no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL  cannot open the chain list %s", path);
    end

    foreach (length[index]) begin
      length[index] = -1;
    end
    forever begin
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity);
      if (fields == -1) begin
        break;
      end
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_parity > 1) begin
        $fatal(1, "SCAN FAIL  unreadable line in the chain list %s", path);
      end
      if (length[chain] != -1) begin
        $fatal(1, "SCAN FAIL  chain %0d is listed twice in %s", chain, path);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int    longest;
  int    cycles;
  int    failed;
  int    flops;
  string verdict;
  string detail;

  initial begin
    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + WINDOW;

    // Both clocks rise together, and scan_in changes only while they are low.
    #(2 * HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF_PERIOD);
      clk      = 1'b1;
      apb_pclk = 1'b1;
      #(HALF_PERIOD);
      clk      = 1'b0;
      apb_pclk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Verdict per chain
    // ------------------------------------------------------------------------

    failed = 0;
    flops  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      detail = "";
      if (length[chain] < 0) begin
        verdict = "FAIL";
        detail  = "not in the chain list";
      end else if (length[chain] == 0) begin
        verdict = "FAIL";
        detail  = "holds no flop";
      end else if (pattern_seen(chain, chain, length[chain], parity[chain])) begin
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
        detail  = diagnose(chain);
      end
      if (verdict != "PASS") begin
        failed++;
      end
      flops += (length[chain] > 0) ? length[chain] : 0;
      $display("chain %0d  length %5d  %s  %s  %s", chain, length[chain],
               parity[chain] ? "inverting" : "true     ", verdict, detail);
    end

    if (failed != 0) begin
      $display("SCAN FAIL  %0d of %0d chains broken after %0d shifts", failed, CHAINS, cycles);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS  %0d chains, %0d scan flops, %0d shifts at %0.0f ns",
             CHAINS, flops, cycles, 2 * HALF_PERIOD);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Diagnosis of a broken chain
  // --------------------------------------------------------------------------

  function automatic string diagnose(int chain);
    bit stuck;
    int start;

    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay + WINDOW <= cycles; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (pattern_seen(chain, source, delay, invert[0])) begin
            return $sformatf("scan_in[%0d] arrives %0s after %0d shifts, expected %0s after %0d",
                             source, invert ? "inverted" : "true", delay,
                             parity[chain] ? "inverted" : "true", length[chain]);
          end
        end
      end
    end

    start = (length[chain] < cycles) ? length[chain] : 0;
    stuck = 1'b1;
    for (int cycle = start; cycle < cycles; cycle++) begin
      stuck &= (observed[chain][cycle] == observed[chain][start]);
    end
    if (stuck) begin
      return $sformatf("scan_out[%0d] stays at %0d from shift %0d on", chain,
                       observed[chain][start], start);
    end
    return "no scan input's pattern reaches scan_out";
  endfunction

endmodule
