// ============================================================================
// stlf_xcheck_tb.sv : unknown outputs after reset and the table sweep
// ============================================================================

`timescale 1ns/1ps

module stlf_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD        = 1.066667;
  localparam real APB_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  SWEEP_ROWS        = 128;
  localparam int  WAIT_LIMIT        = 400;
  localparam int  RUN_LIMIT         = 3000;

  // Two synchronizer flops and the reset register take three edges, and the
  // output registers reset synchronously at the fourth.
  localparam int  KNOWN_EDGE        = 4;

  // Leaving reset takes three edges after the release, then the sweep runs.
  localparam int  SWEEP_EDGES       = 3 + SWEEP_ROWS;

  localparam logic [47:0] STORE_ADDR  = 48'h0000_0000_0100;
  localparam logic [47:0] OTHER_ADDR  = 48'h0000_0000_0208;
  localparam logic [63:0] STORE_DATA  = 64'h0123_4567_89AB_CDEF;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b0;
  logic apb_presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Ports of the unit, every input known from time 0
  // ==========================================================================

  logic         rn_valid            = 1'b0;
  logic         rn_ready;
  logic         rn_epoch            = 1'b0;
  logic [3:0]   rn_load             = '0;
  logic [3:0]   rn_store            = '0;
  logic [47:0]  rn_pc_hash          = '0;
  logic [15:0]  rn_path             = '0;
  logic         rn_rsp_valid;
  logic         rn_rsp_ready        = 1'b1;
  logic [3:0]   rn_rsp_bypass;
  logic [3:0]   rn_rsp_delay;
  logic [23:0]  rn_rsp_sq_index;
  logic [3:0]   rn_rsp_sq_color;
  logic [31:0]  rn_rsp_lr_index;
  logic [6:0]   rn_rsp_sq_tail;
  logic [7:0]   rn_rsp_lr_tail;
  logic [15:0]  rn_rsp_ssn_tail;
  logic         rn_rsp_epoch;
  logic         rn_recover_valid    = 1'b0;
  logic         rn_recover_ready;
  logic         rn_recover_epoch    = 1'b0;
  logic [6:0]   rn_recover_sq_tail  = '0;
  logic [7:0]   rn_recover_lr_tail  = '0;
  logic [15:0]  rn_recover_ssn_tail = '0;

  logic         ld0_valid           = 1'b0;
  logic         ld0_ready;
  logic [5:0]   ld0_sq_index        = '0;
  logic         ld0_sq_color        = 1'b0;
  logic [2:0]   ld0_offset          = '0;
  logic [1:0]   ld0_size            = 2'd3;
  logic         ld0_signed          = 1'b0;
  logic         ld0_rsp_valid;
  logic [63:0]  ld0_rsp_data;
  logic [1:0]   ld0_rsp_status;
  logic         ld1_valid           = 1'b0;
  logic         ld1_ready;
  logic [5:0]   ld1_sq_index        = '0;
  logic         ld1_sq_color        = 1'b0;
  logic [2:0]   ld1_offset          = '0;
  logic [1:0]   ld1_size            = 2'd3;
  logic         ld1_signed          = 1'b0;
  logic         ld1_rsp_valid;
  logic [63:0]  ld1_rsp_data;
  logic [1:0]   ld1_rsp_status;

  logic         st_valid            = 1'b0;
  logic         st_ready;
  logic [5:0]   st_sq_index         = '0;
  logic [47:0]  st_addr             = '0;
  logic [63:0]  st_data             = '0;
  logic [1:0]   st_size             = '0;
  logic [5:0]   st_drain_index;
  logic         st_drain_color;

  logic         cm_valid            = 1'b0;
  logic         cm_ready;
  logic         cm_epoch            = 1'b0;
  logic [1:0]   cm_load             = '0;
  logic [15:0]  cm_lr_index         = '0;
  logic [95:0]  cm_addr             = '0;
  logic [3:0]   cm_size             = '0;
  logic [127:0] cm_value            = '0;
  logic [1:0]   cm_forwarded        = '0;
  logic [1:0]   cm_refetched        = '0;
  logic         cm_store            = 1'b0;
  logic [1:0]   cm_store_order      = '0;
  logic         cm_rsp_valid;
  logic         cm_rsp_ready        = 1'b1;
  logic         cm_rsp_flush;
  logic [7:0]   cm_rsp_lr_index;
  logic         cm_rsp_epoch;

  logic         l1_drain_valid;
  logic         l1_drain_ready      = 1'b1;
  logic [47:0]  l1_drain_addr;
  logic [63:0]  l1_drain_data;
  logic [7:0]   l1_drain_mask;
  logic         l1_reexec_valid;
  logic         l1_reexec_ready     = 1'b1;
  logic [47:0]  l1_reexec_addr;
  logic         l1_reexec_rsp_valid = 1'b0;
  logic         l1_reexec_rsp_ready;
  logic [63:0]  l1_reexec_rsp_data  = '0;

  logic         apb_psel            = 1'b0;
  logic         apb_penable         = 1'b0;
  logic         apb_pwrite          = 1'b0;
  logic [11:0]  apb_paddr           = '0;
  logic [31:0]  apb_pwdata          = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en             = 1'b0;
  logic [7:0]   scan_in             = '0;
  logic [7:0]   scan_out;

  stlf dut (.*);

  // ==========================================================================
  // Failures
  // ==========================================================================

  int core_edge;
  int fail_count;
  bit reported [string];

  always @(posedge clk)
    core_edge = core_edge + 1;

  function automatic void fail(string why);
    fail_count++;
    if (fail_count <= 20)
      $display("xcheck: FAIL cycle %0d: %s", core_edge, why);
  endfunction

  // Each signal is reported once, at its first unknown value.
  function automatic void known(string name, logic [127:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      fail($sformatf("%s is unknown (%0b)", name, value));
    end
  endfunction

  // ==========================================================================
  // Control outputs after each reset is seen
  // ==========================================================================

  int core_reset_edges;
  int apb_reset_edges;
  int core_armed_edge;
  int apb_armed_edge;

  always @(posedge clk)
    if (rst_n === 1'b0 && core_reset_edges < KNOWN_EDGE)
      core_reset_edges++;

  always @(posedge apb_pclk)
    if (apb_presetn === 1'b0 && apb_reset_edges < KNOWN_EDGE)
      apb_reset_edges++;

  always @(negedge clk) begin
    if (core_reset_edges == KNOWN_EDGE) begin
      if (core_armed_edge == 0)
        core_armed_edge = core_edge;
      known("rn_ready", rn_ready);
      known("rn_rsp_valid", rn_rsp_valid);
      known("rn_recover_ready", rn_recover_ready);
      known("ld0_ready", ld0_ready);
      known("ld0_rsp_valid", ld0_rsp_valid);
      known("ld0_rsp_status", ld0_rsp_status);
      known("ld1_ready", ld1_ready);
      known("ld1_rsp_valid", ld1_rsp_valid);
      known("ld1_rsp_status", ld1_rsp_status);
      known("st_ready", st_ready);
      known("st_drain_index", st_drain_index);
      known("st_drain_color", st_drain_color);
      known("cm_ready", cm_ready);
      known("cm_rsp_valid", cm_rsp_valid);
      known("cm_rsp_flush", cm_rsp_flush);
      known("l1_drain_valid", l1_drain_valid);
      known("l1_reexec_valid", l1_reexec_valid);
      known("l1_reexec_rsp_ready", l1_reexec_rsp_ready);
      known("scan_out", scan_out);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_reset_edges == KNOWN_EDGE) begin
      if (apb_armed_edge == 0)
        apb_armed_edge = core_edge;
      known("apb_pready", apb_pready);
      known("apb_pslverr", apb_pslverr);
    end
  end

  // Payloads that travel with a valid
  always @(negedge clk) begin
    if (rn_rsp_valid === 1'b1) begin
      known("rn_rsp_bypass", rn_rsp_bypass);
      known("rn_rsp_delay", rn_rsp_delay);
      known("rn_rsp_sq_index", rn_rsp_sq_index);
      known("rn_rsp_sq_color", rn_rsp_sq_color);
      known("rn_rsp_lr_index", rn_rsp_lr_index);
      known("rn_rsp_sq_tail", rn_rsp_sq_tail);
      known("rn_rsp_lr_tail", rn_rsp_lr_tail);
      known("rn_rsp_ssn_tail", rn_rsp_ssn_tail);
      known("rn_rsp_epoch", rn_rsp_epoch);
    end
    if (cm_rsp_valid === 1'b1) begin
      known("cm_rsp_lr_index", cm_rsp_lr_index);
      known("cm_rsp_epoch", cm_rsp_epoch);
    end
    if (l1_drain_valid === 1'b1) begin
      known("l1_drain_addr", l1_drain_addr);
      known("l1_drain_data", l1_drain_data);
      known("l1_drain_mask", l1_drain_mask);
    end
    if (l1_reexec_valid === 1'b1)
      known("l1_reexec_addr", l1_reexec_addr);
  end

  // ==========================================================================
  // L1 model: drains write, re-executions read two cycles later
  // ==========================================================================

  logic [63:0] l1_rows [logic [47:0]];
  logic [63:0] reexec_data [$];
  int          reexec_delay [$];
  int          drain_count;
  int          reexec_count;

  function automatic logic [63:0] l1_read(logic [47:0] addr);
    return l1_rows.exists(addr) ? l1_rows[addr] : 64'd0;
  endfunction

  always @(posedge clk) begin
    logic [63:0] row;
    if (l1_reexec_rsp_valid && l1_reexec_rsp_ready) begin
      void'(reexec_data.pop_front());
      void'(reexec_delay.pop_front());
    end
    if (l1_drain_valid === 1'b1 && l1_drain_ready) begin
      row = l1_read(l1_drain_addr);
      for (int lane = 0; lane < 8; lane++)
        if (l1_drain_mask[lane])
          row[lane*8 +: 8] = l1_drain_data[lane*8 +: 8];
      l1_rows[l1_drain_addr] = row;
      drain_count++;
    end
    if (l1_reexec_valid === 1'b1 && l1_reexec_ready) begin
      reexec_data.push_back(l1_read(l1_reexec_addr));
      reexec_delay.push_back(core_edge + 2);
      reexec_count++;
    end
  end

  always @(negedge clk) begin
    l1_reexec_rsp_valid = reexec_data.size() > 0 && reexec_delay[0] <= core_edge;
    l1_reexec_rsp_data = l1_reexec_rsp_valid ? reexec_data[0] : 64'd0;
  end

  // ==========================================================================
  // Rename and commit responses
  // ==========================================================================

  int          rename_responses;
  logic [31:0] first_lr_index;
  logic [23:0] first_sq_index;
  int          verdicts;
  logic        first_flush;

  always @(posedge clk) begin
    if (rn_rsp_valid === 1'b1 && rn_rsp_ready) begin
      if (rename_responses == 0) begin
        first_lr_index = rn_rsp_lr_index;
        first_sq_index = rn_rsp_sq_index;
        if (rn_rsp_bypass !== 4'd0 || rn_rsp_delay !== 4'd0)
          fail($sformatf("first group after the sweep predicted (bypass %b, delay %b)",
                         rn_rsp_bypass, rn_rsp_delay));
      end
      rename_responses++;
    end
    if (cm_rsp_valid === 1'b1 && cm_rsp_ready) begin
      if (verdicts == 0)
        first_flush = cm_rsp_flush;
      verdicts++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int release_edge;
  int sweep_cycles;

  task automatic finish_run();
    repeat (20) @(posedge clk);
    $display("xcheck: core outputs checked from cycle %0d, APB outputs from cycle %0d",
             core_armed_edge, apb_armed_edge);
    $display("xcheck: sweep %0d cycles after the core reset release, %0d drains, %0d re-executions, %0d verdicts",
             sweep_cycles, drain_count, reexec_count, verdicts);
    if (core_armed_edge == 0 || apb_armed_edge == 0)
      fail("a reset was never seen");
    if (fail_count > 0) begin
      $error("%0d unknown or wrong values", fail_count);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT * CLK_PERIOD);
    fail("run limit reached");
    finish_run();
  end

  // Resets from time 0, each released at a falling edge of its own clock
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = core_edge;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  initial begin
    int waited;

    // Table sweep
    wait (rst_n === 1'b1);
    @(posedge clk);
    while (rn_ready !== 1'b1 || cm_ready !== 1'b1) begin
      if (core_edge - release_edge > SWEEP_EDGES + WAIT_LIMIT) begin
        fail("rn_ready and cm_ready did not rise after the sweep");
        finish_run();
      end
      @(posedge clk);
    end
    sweep_cycles = core_edge - release_edge;
    if (sweep_cycles < SWEEP_EDGES)
      fail($sformatf("rename and commit ready %0d cycles after the release, before the sweep ends",
                     sweep_cycles));

    // First rename group: load, store, load
    @(negedge clk);
    rn_valid = 1'b1;
    rn_epoch = 1'b0;
    rn_load = 4'b0101;
    rn_store = 4'b0010;
    rn_pc_hash = {12'h000, 12'h5A3, 12'h000, 12'h1C7};
    rn_path = 16'hB35E;
    @(posedge clk);
    while (rn_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    rn_valid = 1'b0;
    rn_load = '0;
    rn_store = '0;
    waited = 0;
    while (rename_responses == 0 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (rename_responses == 0) begin
      fail("no rename response");
      finish_run();
    end

    // Store execute
    @(negedge clk);
    st_valid = 1'b1;
    st_sq_index = first_sq_index[11:6];
    st_addr = STORE_ADDR;
    st_data = STORE_DATA;
    st_size = 2'd3;
    @(posedge clk);
    while (st_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    st_valid = 1'b0;

    // Commit: the older load reads elsewhere, the younger one the stored value
    cm_valid = 1'b1;
    cm_epoch = 1'b0;
    cm_load = 2'b11;
    cm_lr_index = {first_lr_index[23:16], first_lr_index[7:0]};
    cm_addr = {STORE_ADDR, OTHER_ADDR};
    cm_size = {2'd3, 2'd3};
    cm_value = {STORE_DATA, 64'd0};
    cm_store = 1'b1;
    cm_store_order = 2'd1;
    @(posedge clk);
    while (cm_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    cm_valid = 1'b0;
    cm_load = '0;
    cm_store = 1'b0;

    // Verdict, drain and re-execution
    waited = 0;
    while ((verdicts == 0 || drain_count == 0) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (verdicts == 0)
      fail("no commit verdict");
    else if (first_flush !== 1'b0)
      fail("the commit group was flushed");
    if (drain_count != 1)
      fail($sformatf("%0d drains, expected 1", drain_count));
    if (reexec_count != 1)
      fail($sformatf("%0d re-executions, expected 1", reexec_count));
    finish_run();
  end

endmodule
