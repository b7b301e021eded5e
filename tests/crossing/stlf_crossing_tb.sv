// ============================================================================
// stlf_crossing_tb.sv : APB register crossing under resets and late synchronizers
// ============================================================================

`timescale 1ns/1ps

module stlf_crossing_tb;

  // ==========================================================================
  // Clocks, with a phase that follows the seed
  // ==========================================================================

  localparam real CORE_PERIOD = 1.066667;
  localparam real APB_PERIOD  = 10.0;

  logic clk      = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(CORE_PERIOD * real'((phase_seed * 7919) % 1000) / 1000.0);
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(APB_PERIOD * real'((phase_seed * 104729) % 1000) / 1000.0);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Run control, random numbers, failures
  // ==========================================================================

  int        seed;
  int        trials;
  int        late_percent;
  int        trial;
  string     trial_name;
  int        fail_count;
  bit [63:0] rng_state;

  function automatic bit [31:0] rnd32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(rnd32() % n);
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic void fail(string why);
    fail_count++;
    if (fail_count <= 10)
      $display("CROSSING FAIL seed %0d trial %0d (%s) at %0.3f ns: %s", seed, trial, trial_name, $realtime, why);
  endfunction

  // ==========================================================================
  // Resets, synchronized as the unit's top does
  // ==========================================================================

  logic rst_n       = 1'b0;
  logic apb_presetn = 1'b0;
  logic rst_n_synced;
  logic apb_presetn_synced;
  logic rst;
  logic apb_rst;

  stlf_sync core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk)
    rst <= ~rst_n_synced;

  stlf_sync apb_reset_sync (
    .clk (apb_pclk),
    .d   (apb_presetn),
    .q   (apb_presetn_synced)
  );

  always_ff @(posedge apb_pclk)
    apb_rst <= ~apb_presetn_synced;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cfg_predict_en;
  logic        cfg_bypass_en;

  logic        sweep_busy;
  logic        epoch;
  logic [6:0]  sq_used;
  logic [8:0]  lr_used;

  logic [1:0]  ev_predicted         = '0;
  logic [1:0]  ev_bypassed          = '0;
  logic [1:0]  ev_delayed           = '0;
  logic [1:0]  ev_verified          = '0;
  logic        ev_reexecutions      = '0;
  logic        ev_flushes           = '0;
  logic        ev_drained           = '0;
  logic        ev_trainings         = '0;
  logic [1:0]  ev_trainings_dropped = '0;
  logic        ev_trainings_lost    = '0;
  logic [1:0]  ev_retries           = '0;
  logic [1:0]  ev_narrow            = '0;

  stlf_apb dut (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (1'b0),
    .apb_pclk             (apb_pclk),
    .apb_rst              (apb_rst),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .cfg_predict_en       (cfg_predict_en),
    .cfg_bypass_en        (cfg_bypass_en),
    .sweep_busy           (sweep_busy),
    .epoch                (epoch),
    .sq_used              (sq_used),
    .lr_used              (lr_used),
    .ev_predicted         (ev_predicted),
    .ev_bypassed          (ev_bypassed),
    .ev_delayed           (ev_delayed),
    .ev_verified          (ev_verified),
    .ev_reexecutions      (ev_reexecutions),
    .ev_flushes           (ev_flushes),
    .ev_drained           (ev_drained),
    .ev_trainings         (ev_trainings),
    .ev_trainings_dropped (ev_trainings_dropped),
    .ev_trainings_lost    (ev_trainings_lost),
    .ev_retries           (ev_retries),
    .ev_narrow            (ev_narrow)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] R_ID      = 12'h000;
  localparam bit [11:0] R_CONTROL = 12'h004;
  localparam bit [11:0] R_STATUS  = 12'h008;
  localparam bit [11:0] R_COUNTER = 12'h010;
  localparam bit [31:0] ID_VALUE  = 32'h5354_4C46;
  localparam int        COUNTERS  = 10;

  string counter_name [COUNTERS] = '{"LOADS_PREDICTED", "LOADS_BYPASSED", "LOADS_DELAYED", "LOADS_VERIFIED",
                                     "REEXECUTIONS", "FLUSHES", "STORES_DRAINED", "TRAININGS",
                                     "TRAININGS_DROPPED", "FORWARD_RETRIES"};

  bit [11:0] unmapped [5] = '{12'h00C, 12'h03C, 12'h0F0, 12'h006, 12'h801};

  function automatic bit core_register(bit [11:0] addr);
    return addr == R_CONTROL || addr == R_STATUS || (addr >= R_COUNTER && addr <= 12'h038 && addr[1:0] == 2'd0);
  endfunction

  function automatic string register_name(bit [11:0] addr);
    if (addr == R_ID)
      return "ID";
    if (addr == R_CONTROL)
      return "CONTROL";
    if (addr == R_STATUS)
      return "STATUS";
    if (addr >= R_COUNTER && addr < R_COUNTER + 12'(4 * COUNTERS))
      return counter_name[(addr - R_COUNTER) / 4];
    return $sformatf("unmapped %h", addr);
  endfunction

  function automatic bit [11:0] any_counter();
    return R_COUNTER + 12'(4 * rnd(COUNTERS));
  endfunction

  // ==========================================================================
  // Core domain inputs: steady status, an event on most cycles
  // ==========================================================================

  bit [31:0] status_value;

  initial begin
    sweep_busy = 1'b0;
    epoch      = 1'b1;
    sq_used    = 7'h2A;
    lr_used    = 9'h155;
    status_value = {7'd0, lr_used, 1'b0, sq_used, 6'd0, epoch, sweep_busy};
  end

  always @(negedge clk) begin
    ev_predicted         <= 2'(rnd(3));
    ev_bypassed          <= 2'(rnd(3));
    ev_delayed           <= 2'(rnd(3));
    ev_verified          <= 2'(rnd(3));
    ev_reexecutions      <= chance(85);
    ev_flushes           <= chance(85);
    ev_drained           <= chance(85);
    ev_trainings         <= chance(85);
    ev_trainings_dropped <= 2'(rnd(3));
    ev_trainings_lost    <= chance(30);
    ev_retries           <= 2'(rnd(3));
  end

  // ==========================================================================
  // Core domain model: CONTROL as the outputs show it, and the counters
  // ==========================================================================

  // The CONTROL write that may still take effect. It closes when the access
  // completes, and when either domain's reset acts.
  bit        write_open;
  bit [1:0]  write_value;
  bit        write_clear;
  bit        write_landed;
  string     write_closed;

  // Read in progress: the values that its register held at each core edge
  // at which the core end can take the response
  bit        window_open;
  bit [11:0] window_addr;
  bit        window_frozen;
  bit [31:0] legal [$];

  bit        armed;
  bit [1:0]  control_seen;
  bit        rst_seen;
  bit [1:0]  event_model   [COUNTERS];
  bit [31:0] counter_model [COUNTERS];

  function automatic bit [31:0] register_model(bit [11:0] addr);
    if (addr == R_CONTROL)
      return {30'd0, control_seen};
    if (addr == R_STATUS)
      return status_value;
    return counter_model[(addr - R_COUNTER) / 4];
  endfunction

  always @(posedge clk) begin
    bit [1:0] control;
    bit       clear;
    control = {cfg_bypass_en, cfg_predict_en};
    clear   = 1'b0;

    // a change of CONTROL at the previous edge
    if (armed && control !== control_seen) begin
      if (rst_seen) begin
        if (control !== 2'b11)
          fail($sformatf("CONTROL is %b after a core reset, expected 11", control));
      end
      else if (!write_open)
        fail($sformatf("CONTROL changed from %b to %b with no write in flight (last write of %b %s)",
                       control_seen, control, write_value, write_closed));
      else if (control !== write_value)
        fail($sformatf("CONTROL changed from %b to %b, the write in flight is %b", control_seen, control, write_value));
      else begin
        write_landed = 1'b1;
        clear = write_clear;
      end
    end

    // values that a response taken at this edge can hold
    if (window_open && !window_frozen) begin
      if (rst === 1'b1)
        window_frozen = legal.size() > 0;
      else
        legal.push_back(register_model(window_addr));
    end

    // a core reset closes the write in flight
    if (rst === 1'b1 && !rst_seen && write_open) begin
      write_open   = 1'b0;
      write_closed = "abandoned by a core reset";
    end

    for (int i = 0; i < COUNTERS; i++)
      counter_model[i] = (rst === 1'b1 || clear) ? 32'd0 : counter_model[i] + 32'(event_model[i]);
    if (rst === 1'b1) begin
      for (int i = 0; i < COUNTERS; i++)
        event_model[i] = 2'd0;
    end
    else begin
      event_model[0] = ev_predicted;
      event_model[1] = ev_bypassed;
      event_model[2] = ev_delayed;
      event_model[3] = ev_verified;
      event_model[4] = {1'b0, ev_reexecutions};
      event_model[5] = {1'b0, ev_flushes};
      event_model[6] = {1'b0, ev_drained};
      event_model[7] = {1'b0, ev_trainings};
      event_model[8] = ev_trainings_dropped + {1'b0, ev_trainings_lost};
      event_model[9] = ev_retries;
    end

    control_seen = control;
    rst_seen     = rst === 1'b1;
  end

  // An APB reset closes the write in flight when it acts, and no access
  // completes while it acts
  bit apb_rst_seen;

  always @(posedge apb_pclk) begin
    if (armed && $isunknown(apb_pready))
      fail("apb_pready unknown");
    if (armed && apb_rst_seen && apb_pready !== 1'b0)
      fail("apb_pready high while the APB domain is in reset");
    if (apb_rst === 1'b1 && !apb_rst_seen && write_open) begin
      write_open   = 1'b0;
      write_closed = "abandoned by an APB reset";
    end
    apb_rst_seen = apb_rst === 1'b1;
  end

  // ==========================================================================
  // Reset drivers
  // ==========================================================================

  int  core_resets;
  int  apb_resets;
  real core_release_ns;
  real apb_release_ns;

  // Held for at least two periods of the domain's clock, released at a
  // random point of a cycle
  task automatic core_reset_pulse(input int edges);
    @(posedge clk);
    #(CORE_PERIOD * real'(1 + rnd(8)) / 10.0);
    rst_n = 1'b0;
    core_resets++;
    repeat (edges) @(posedge clk);
    #(CORE_PERIOD * real'(1 + rnd(8)) / 10.0);
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  task automatic apb_reset_pulse(input int edges);
    @(posedge apb_pclk);
    #(APB_PERIOD * real'(1 + rnd(8)) / 10.0);
    apb_presetn = 1'b0;
    apb_resets++;
    repeat (edges) @(posedge apb_pclk);
    #(APB_PERIOD * real'(1 + rnd(8)) / 10.0);
    apb_presetn = 1'b1;
    apb_release_ns = $realtime;
  endtask

  function automatic real last_release_ns();
    return core_release_ns > apb_release_ns ? core_release_ns : apb_release_ns;
  endfunction

  // ==========================================================================
  // Bounds of the interface
  // ==========================================================================

  // The interface's bounds hold for synchronizers that resolve in two
  // cycles. A late resolution adds one APB period at each synchronizer that
  // the APB end waits on: the core reset level before the first access, the
  // acknowledge toggle of every access, and the three APB-side hops of the
  // reset handshake, with one more period for the core side's hops together.
  int settle_periods;
  int release_periods;
  int wait_limit;

  // ==========================================================================
  // APB master and the checks of each access
  // ==========================================================================

  int  accesses;
  int  errors_seen;
  int  abandoned;
  int  writes_landed;
  int  wait_low;
  int  wait_high;
  real worst_after_release;

  real access_done_ns;
  bit  access_abandoned;

  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit err);
    real   setup_ns;
    int    core_resets_start;
    int    apb_resets_start;
    bit    reset_near;
    bit    control_write;
    int    waits;
    string what;
    rdata = 32'd0;
    err   = 1'b0;
    access_abandoned = 1'b0;
    what = $sformatf("%s of %s", write ? "write" : "read", register_name(addr));

    @(negedge apb_pclk);
    if (apb_presetn !== 1'b1) begin
      access_abandoned = 1'b1;
      return;
    end
    accesses++;
    setup_ns          = $realtime + APB_PERIOD / 2.0;
    core_resets_start = core_resets;
    apb_resets_start  = apb_resets;
    reset_near        = rst_n !== 1'b1 || setup_ns < core_release_ns + real'(settle_periods) * APB_PERIOD;
    control_write     = write && addr == R_CONTROL;
    if (control_write) begin
      write_open   = 1'b1;
      write_value  = wdata[1:0];
      write_clear  = wdata[4];
      write_landed = 1'b0;
      write_closed = "in flight";
    end
    if (!write && core_register(addr)) begin
      legal.delete();
      window_addr   = addr;
      window_frozen = 1'b0;
      window_open   = 1'b1;
    end

    // setup and access phases
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      if (apb_presetn !== 1'b1) begin
        access_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        access_done_ns = $realtime + APB_PERIOD / 2.0;
        if ($isunknown({apb_pslverr, apb_prdata}))
          fail($sformatf("%s completed with unknown data or error", what));
        rdata = apb_prdata;
        err   = apb_pslverr === 1'b1;
        break;
      end
      @(negedge apb_pclk);
      waits++;
      if (waits > 60) begin
        fail($sformatf("%s not completed after %0d wait states", what, waits));
        access_abandoned = 1'b1;
        break;
      end
    end
    if (!access_abandoned)
      @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    window_open = 1'b0;
    if (control_write && write_open && !access_abandoned) begin
      write_open   = 1'b0;
      write_closed = "completed";
    end

    if (access_abandoned) begin
      abandoned++;
      if (apb_resets == apb_resets_start && waits <= 60)
        fail($sformatf("%s abandoned with no APB reset", what));
      return;
    end
    reset_near = reset_near || core_resets != core_resets_start;
    if (write && rdata !== 32'd0)
      fail($sformatf("%s completed with data %h, expected 0 for a write", what, rdata));

    // ID and unmapped addresses end at once, in any state of the core domain
    if (!core_register(addr)) begin
      if (waits != 0)
        fail($sformatf("%s took %0d wait states", what, waits));
      if (addr == R_ID && (err || (!write && rdata !== ID_VALUE)))
        fail($sformatf("%s gave %h with error %0d", what, rdata, err));
      if (addr != R_ID && (!err || rdata !== 32'd0))
        fail($sformatf("%s gave %h with error %0d, expected 0 with an error", what, rdata, err));
      return;
    end

    // core registers
    if (err) begin
      errors_seen++;
      if (!reset_near)
        fail($sformatf("%s completed with apb_pslverr with no core reset near it (setup edge %0.1f ns after the release of rst_n)",
                       what, setup_ns - core_release_ns));
      if (rdata !== 32'd0)
        fail($sformatf("%s completed with apb_pslverr and data %h", what, rdata));
    end
    else if (!write) begin
      bit        found;
      bit [31:0] low;
      bit [31:0] high;
      found = 1'b0;
      low   = '1;
      high  = '0;
      foreach (legal[i]) begin
        found = found || legal[i] == rdata;
        low   = legal[i] < low ? legal[i] : low;
        high  = legal[i] > high ? legal[i] : high;
      end
      if (legal.size() == 0)
        fail($sformatf("%s gave %h without an error, while the core domain was in reset throughout", what, rdata));
      else if (!found)
        fail($sformatf("%s gave %0d (%h) without an error, while the register held %0d to %0d%s", what, rdata, rdata,
                       low, high, window_frozen ? " before the core reset" : ""));
    end
    else if (control_write && !reset_near && !write_landed)
      fail($sformatf("%s of %b completed without an error and never took effect", what, wdata[1:0]));
    if (control_write && write_landed)
      writes_landed++;

    // wait states away from resets
    if (!reset_near && setup_ns >= last_release_ns() + real'(release_periods) * APB_PERIOD) begin
      wait_low  = waits < wait_low ? waits : wait_low;
      wait_high = waits > wait_high ? waits : wait_high;
      if (waits > wait_limit)
        fail($sformatf("%s took %0d wait states away from any reset, at most %0d expected", what, waits, wait_limit));
    end
  endtask

  task automatic read(input bit [11:0] addr);
    bit [31:0] value;
    bit        err;
    access(1'b0, addr, 32'd0, value, err);
  endtask

  // A CONTROL value other than the present one, so that its write shows
  function automatic bit [31:0] new_control(bit clear);
    bit [1:0] value;
    do
      value = 2'(rnd(3));
    while (value == control_seen);
    return {27'd0, clear, 2'b00, value};
  endfunction

  task automatic write_control(input bit clear);
    bit [31:0] value;
    bit        err;
    access(1'b1, R_CONTROL, new_control(clear), value, err);
  endtask

  // A random number of core register reads, so that the request toggle
  // enters the next step at either level
  task automatic prime();
    repeat (rnd(3))
      read(chance(50) ? R_STATUS : any_counter());
  endtask

  // First access after the resets of a trial: a core register whose setup
  // edge is settle_periods after the last release
  task automatic settle();
    real release_ns;
    real start_ns;
    wait (rst_n === 1'b1 && apb_presetn === 1'b1);
    release_ns = last_release_ns();
    start_ns   = release_ns + real'(settle_periods) * APB_PERIOD - APB_PERIOD / 2.0;
    if ($realtime < start_ns)
      #(start_ns - $realtime);
    read(chance(30) ? R_CONTROL : any_counter());
    if (!access_abandoned && access_done_ns - release_ns < 30.0 * APB_PERIOD) begin
      if (access_done_ns - release_ns > worst_after_release)
        worst_after_release = access_done_ns - release_ns;
      if (access_done_ns - release_ns > real'(release_periods) * APB_PERIOD)
        fail($sformatf("first access after the reset completed %0.1f ns after the release, more than %0d periods",
                       access_done_ns - release_ns, release_periods));
    end
    read(R_ID);
    read(unmapped[rnd(5)]);
    read(R_CONTROL);
    read(any_counter());
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  task automatic trial_traffic();
    repeat (4 + rnd(8)) begin
      int pick;
      pick = rnd(10);
      if (pick == 0) begin
        bit [31:0] value;
        bit        err;
        access(chance(30), R_ID, rnd32(), value, err);
      end
      else if (pick == 1)
        read(unmapped[rnd(5)]);
      else if (pick == 2)
        write_control(chance(50));
      else if (pick == 3)
        read(R_STATUS);
      else if (pick == 4)
        read(R_CONTROL);
      else begin
        bit [31:0] value;
        bit        err;
        if (chance(20))
          access(1'b1, any_counter(), rnd32(), value, err);
        else
          read(any_counter());
      end
    end
  endtask

  // COUNTER_CLEAR written, then an APB reset alone: the counters keep
  // counting, because the write is never taken again
  task automatic trial_clear_then_apb_reset();
    prime();
    write_control(1'b1);
    repeat (rnd(3))
      @(negedge apb_pclk);
    apb_reset_pulse(3 + rnd(4));
    settle();
  endtask

  // A CONTROL write whose setup phase is in the first cycle in which the
  // APB domain's reset acts never takes effect
  task automatic trial_write_in_apb_reset();
    bit [31:0] value;
    prime();
    value = new_control(1'b1);
    fork
      apb_reset_pulse(5 + rnd(4));
      begin
        wait (apb_rst === 1'b1);
        @(negedge apb_pclk);
        write_value  = value[1:0];
        write_clear  = value[4];
        write_closed = "driven in the first cycle of an APB reset";
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b1;
        apb_paddr   = R_CONTROL;
        apb_pwdata  = value;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        while (apb_presetn !== 1'b1) begin
          @(negedge apb_pclk);
          if (apb_presetn === 1'b1 || chance(20))
            break;
        end
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    join
    settle();
  endtask

  // A core reset while a core register read or a CONTROL write is in flight
  task automatic trial_core_reset_during(input bit write);
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] addr;
    bit        err;
    real       delay;
    int        edges;
    read(chance(50) ? R_STATUS : any_counter());
    prime();
    addr  = write ? R_CONTROL : (chance(40) ? R_CONTROL : any_counter());
    value = write ? new_control(chance(50)) : 32'd0;
    delay = chance(70) ? real'(rnd(700)) / 100.0 : real'(rnd(4000)) / 100.0;
    edges = chance(70) ? 3 + rnd(8) : 3 + rnd(60);
    fork
      access(write, addr, value, data, err);
      begin
        @(negedge apb_pclk);
        #(delay);
        core_reset_pulse(edges);
      end
    join
    settle();
  endtask

  // An APB reset while a core register access is in flight
  task automatic trial_apb_reset_during();
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] addr;
    bit        write;
    bit        err;
    real       delay;
    prime();
    write = chance(50);
    addr  = write ? R_CONTROL : (chance(40) ? R_CONTROL : any_counter());
    value = write ? new_control(chance(50)) : 32'd0;
    delay = real'(rnd(5000)) / 100.0;
    fork
      access(write, addr, value, data, err);
      begin
        @(negedge apb_pclk);
        #(delay);
        apb_reset_pulse(3 + rnd(4));
      end
    join
    settle();
  endtask

  // Both resets close together around an access
  task automatic trial_both_resets();
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] addr;
    bit        write;
    bit        err;
    real       core_delay;
    real       apb_delay;
    prime();
    write = chance(50);
    addr  = write ? R_CONTROL : any_counter();
    value = write ? new_control(chance(50)) : 32'd0;
    core_delay = real'(rnd(4000)) / 100.0;
    apb_delay  = real'(rnd(4000)) / 100.0;
    fork
      access(write, addr, value, data, err);
      begin
        @(negedge apb_pclk);
        #(core_delay);
        core_reset_pulse(3 + rnd(30));
      end
      begin
        @(negedge apb_pclk);
        #(apb_delay);
        apb_reset_pulse(3 + rnd(4));
      end
    join
    settle();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int counts [7];
  string names [7] = '{"traffic", "clear_then_apb_reset", "write_in_apb_reset", "core_reset_during_read",
                       "core_reset_during_write", "apb_reset_during", "both_resets"};

  initial begin
    seed   = 1;
    trials = 60;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    late_percent = 50;
    void'($value$plusargs("late_percent=%d", late_percent));
    settle_periods  = late_percent > 0 ? 4 : 3;
    release_periods = late_percent > 0 ? 17 : 13;
    wait_limit      = late_percent > 0 ? 4 : 3;
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < COUNTERS; i++) begin
      event_model[i]   = 2'd0;
      counter_model[i] = 32'd0;
    end
    write_open      = 1'b0;
    write_closed    = "none";
    window_open     = 1'b0;
    rst_seen        = 1'b1;
    apb_rst_seen    = 1'b1;
    control_seen    = 2'b11;
    core_release_ns = 0.0;
    apb_release_ns  = 0.0;
    wait_low        = 1000;
    wait_high       = -1;
    trial_name      = "reset";
    $display("stlf_crossing_tb: seed %0d, %0d trials, %0d%% of synchronizer changes resolved a cycle late",
             seed, trials, late_percent);

    // both domains from reset
    repeat (6) @(posedge apb_pclk);
    #3.0;
    rst_n = 1'b1;
    core_release_ns = $realtime;
    @(posedge apb_pclk);
    #4.0;
    apb_presetn = 1'b1;
    apb_release_ns = $realtime;
    wait (rst === 1'b0 && apb_rst === 1'b0);
    armed = 1'b1;
    settle();

    for (trial = 1; trial <= trials && fail_count == 0; trial++) begin
      int kind;
      kind = rnd(7);
      trial_name = names[kind];
      counts[kind]++;
      case (kind)
        0: trial_traffic();
        1: trial_clear_then_apb_reset();
        2: trial_write_in_apb_reset();
        3: trial_core_reset_during(1'b0);
        4: trial_core_reset_during(1'b1);
        5: trial_apb_reset_during();
        default: trial_both_resets();
      endcase
    end

    $display("stlf_crossing_tb: trials %0d %0d %0d %0d %0d %0d %0d (%s %s %s %s %s %s %s)",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6],
             names[0], names[1], names[2], names[3], names[4], names[5], names[6]);
    $display("stlf_crossing_tb: %0d accesses, %0d ended with apb_pslverr by a core reset, %0d abandoned, %0d CONTROL writes took effect",
             accesses, errors_seen, abandoned, writes_landed);
    $display("stlf_crossing_tb: %0d to %0d wait states away from resets, first access done at most %0.1f ns after a release",
             wait_low, wait_high, worst_after_release);
    if (fail_count == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL: seed %0d, %0d checks failed", seed, fail_count);
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $display("CROSSING FAIL seed %0d: watchdog at %0.1f ns in trial %0d (%s)", seed, $realtime, trial, trial_name);
    $finish;
  end

endmodule
