// ============================================================================
// stlf_apb.sv : APB registers, event counters and their crossing
// ============================================================================

module stlf_apb (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_predict_en,
  output logic        cfg_bypass_en,

  input  logic        sweep_busy,
  input  logic        epoch,
  input  logic [6:0]  sq_used,
  input  logic [8:0]  lr_used,

  input  logic [1:0]  ev_predicted,
  input  logic [1:0]  ev_bypassed,
  input  logic [1:0]  ev_delayed,
  input  logic [1:0]  ev_verified,
  input  logic        ev_reexecutions,
  input  logic        ev_flushes,
  input  logic        ev_drained,
  input  logic        ev_trainings,
  input  logic [1:0]  ev_trainings_dropped,
  input  logic        ev_trainings_lost,
  input  logic [1:0]  ev_retries,
  input  logic [1:0]  ev_narrow
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE      = 32'h5354_4C46;
  localparam logic [3:0]  INDEX_ID      = 4'd0;
  localparam logic [3:0]  INDEX_CONTROL = 4'd1;
  localparam logic [3:0]  INDEX_STATUS  = 4'd2;
  localparam logic [3:0]  INDEX_COUNTER = 4'd4;
  localparam int          COUNTERS      = 11;

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  // APB end
  logic        apb_in_reset;
  logic        apb_reset_request;
  logic        apb_reset_pending;
  logic        apb_reset_ack;
  logic        apb_end_cleared;
  logic        request_toggle;
  logic [3:0]  request_index;
  logic        request_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] request_data;
  // verilator lint_on UNUSEDSIGNAL

  // core end
  logic        core_reset_active;
  logic        core_in_reset;
  logic        core_reset_request;
  logic        core_reset_pending;
  logic        core_reset_ack;
  logic        core_end_cleared;
  logic        ack_toggle;
  logic [31:0] response_data;

  // synchronized copies
  logic        core_active_seen;
  logic        core_reset_seen;
  logic        core_request_seen;
  logic        core_ack_seen;
  logic        ack_toggle_seen;
  logic        apb_reset_seen;
  logic        apb_request_seen;
  logic        apb_ack_seen;
  logic        request_seen;

  stlf_sync #(
    .WIDTH (5)
  ) apb_side_sync (
    .clk (apb_pclk),
    .d   ({core_reset_active, core_in_reset, core_reset_request, core_reset_ack, ack_toggle}),
    .q   ({core_active_seen, core_reset_seen, core_request_seen, core_ack_seen, ack_toggle_seen})
  );

  stlf_sync #(
    .WIDTH (4)
  ) core_side_sync (
    .clk (clk),
    .d   ({apb_in_reset, apb_reset_request, apb_reset_ack, request_toggle}),
    .q   ({apb_reset_seen, apb_request_seen, apb_ack_seen, request_seen})
  );

  // ==========================================================================
  // APB end: reset handshake
  // ==========================================================================

  // Either reset clears both ends. The in-reset level tells the other end at
  // once. After its own reset an end raises its request when the other end's
  // acknowledge is low, and leaves only when the acknowledge comes back, so an
  // acknowledge from an earlier handshake is never taken. The acknowledge
  // rises one cycle after the acknowledging end was cleared, so the request
  // toggle is zero before the requester sees it.
  logic apb_end_clear;

  assign apb_end_clear = apb_rst | apb_reset_pending | apb_reset_request | core_reset_seen;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      apb_reset_pending <= 1'b1;
      apb_reset_request <= 1'b0;
      apb_reset_ack     <= 1'b0;
    end else begin
      if (apb_reset_request) begin
        if (core_ack_seen) begin
          apb_reset_request <= 1'b0;
        end
      end else if (apb_reset_pending) begin
        if (!core_ack_seen) begin
          apb_reset_pending <= 1'b0;
          apb_reset_request <= 1'b1;
        end
      end
      apb_reset_ack <= core_request_seen & apb_end_cleared;
    end
  end

  always_ff @(posedge apb_pclk) begin
    apb_in_reset    <= apb_rst | apb_reset_pending | apb_reset_request;
    apb_end_cleared <= apb_end_clear;
  end

  // ==========================================================================
  // APB end: transfers
  // ==========================================================================

  logic [3:0] apb_index;
  logic       apb_in_map;
  logic       apb_target_id;
  logic       apb_target_core;
  logic       apb_idle;
  logic       apb_busy;
  logic       start_local;
  logic       start_core;
  logic       finish_core;

  assign apb_index       = apb_paddr[5:2];
  assign apb_in_map      = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0);
  assign apb_target_id   = apb_in_map & (apb_index == INDEX_ID);
  assign apb_target_core = apb_in_map & (apb_index != INDEX_ID) & (apb_index != 4'd3) & (apb_index < 4'd15);
  assign apb_idle        = apb_psel & ~apb_busy & ~apb_pready;

  // ID, unmapped addresses and core registers in core reset end at once.
  // A core register access waits while a reset handshake finishes, and ends
  // with an error when a core reset catches it in flight.
  // The ready is held until the access phase, so a transfer that starts in
  // its setup phase ends without a wait state.
  assign start_local = apb_idle & (~apb_target_core | core_active_seen);
  assign start_core  = apb_idle & apb_target_core & ~apb_rst & ~core_active_seen & ~core_reset_seen & ~apb_reset_pending
                     & ~apb_reset_request;
  assign finish_core = apb_busy & (core_reset_seen | (ack_toggle_seen == request_toggle));

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      apb_busy    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_pready) begin
      apb_pready  <= apb_psel & ~apb_penable;
    end else begin
      apb_busy    <= apb_busy ? ~finish_core : start_core;
      apb_pready  <= start_local | finish_core;
      apb_pslverr <= (start_local & ~apb_target_id) | (finish_core & core_reset_seen);
    end
  end

  // The toggle and the in-reset level cross in separate synchronizer bits,
  // so the toggle must never change at the edge at which the level rises.
  // It is held through its own end's reset and cleared at the end of the
  // handshake, while the core end is known to be clear, or as soon as the
  // core end is seen in reset.
  always_ff @(posedge apb_pclk) begin
    if ((apb_reset_request & core_ack_seen) | core_reset_seen) begin
      request_toggle <= 1'b0;
    end else if (start_core) begin
      request_toggle <= ~request_toggle;
    end
  end

  // request word, held from the toggle until the acknowledge
  logic request_clk;

  stlf_clock_gate request_gate (
    .clk         (apb_pclk),
    .enable      (start_core),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index <= apb_index;
    request_write <= apb_pwrite;
    request_data  <= apb_pwdata;
  end

  // read data, zero for writes and errors
  logic        read_load;
  logic [31:0] read_next;
  logic        read_clk;

  assign read_load = apb_rst | start_local | finish_core;

  always_comb begin
    read_next = 32'd0;
    if (!apb_rst && start_local && apb_target_id && !apb_pwrite) begin
      read_next = ID_VALUE;
    end
    if (!apb_rst && finish_core && !core_reset_seen && !request_write) begin
      read_next = response_data;
    end
  end

  stlf_clock_gate read_gate (
    .clk         (apb_pclk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= read_next;
  end

  // ==========================================================================
  // Core end: reset handshake
  // ==========================================================================

  logic core_end_clear;

  assign core_end_clear = rst | core_reset_pending | core_reset_request | apb_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_pending <= 1'b1;
      core_reset_request <= 1'b0;
      core_reset_ack     <= 1'b0;
    end else begin
      if (core_reset_request) begin
        if (apb_ack_seen) begin
          core_reset_request <= 1'b0;
        end
      end else if (core_reset_pending) begin
        if (!apb_ack_seen) begin
          core_reset_pending <= 1'b0;
          core_reset_request <= 1'b1;
        end
      end
      core_reset_ack <= apb_request_seen & core_end_cleared;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_active <= rst;
    core_in_reset     <= rst | core_reset_pending | core_reset_request;
    core_end_cleared  <= core_end_clear;
  end

  // ==========================================================================
  // Core end: register access
  // ==========================================================================

  logic request_pending;
  logic control_write;

  assign request_pending = ~core_end_clear & (request_seen != ack_toggle);
  assign control_write   = request_pending & request_write & (request_index == INDEX_CONTROL);

  // Held through the core end's own reset and cleared at the end of its
  // handshake, for the same reason as the request toggle.
  always_ff @(posedge clk) begin
    if ((core_reset_request & apb_ack_seen) | apb_reset_seen) begin
      ack_toggle <= 1'b0;
    end else if (!core_end_clear) begin
      ack_toggle <= request_seen;
    end
  end

  // control
  logic [1:0] control;
  logic       counter_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      control       <= 2'b11;
      counter_clear <= 1'b0;
    end else begin
      if (control_write) begin
        control <= request_data[1:0];
      end
      counter_clear <= control_write & request_data[4];
    end
  end

  assign cfg_predict_en = control[0];
  assign cfg_bypass_en  = control[1];

  // status
  logic [31:0] status_word;

  always_ff @(posedge clk) begin
    status_word <= {7'd0, lr_used, 1'b0, sq_used, 6'd0, epoch, sweep_busy};
  end

  // event counters
  logic [1:0]  event_count [COUNTERS];
  logic [31:0] counter     [COUNTERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++) begin
        event_count[i] <= 2'd0;
      end
    end else begin
      event_count[0] <= ev_predicted;
      event_count[1] <= ev_bypassed;
      event_count[2] <= ev_delayed;
      event_count[3] <= ev_verified;
      event_count[4] <= {1'b0, ev_reexecutions};
      event_count[5] <= {1'b0, ev_flushes};
      event_count[6] <= {1'b0, ev_drained};
      event_count[7] <= {1'b0, ev_trainings};
      event_count[8] <= ev_trainings_dropped + {1'b0, ev_trainings_lost};
      event_count[9] <= ev_retries;
      event_count[10] <= ev_narrow;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst || counter_clear) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= counter[i] + {30'd0, event_count[i]};
      end
    end
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (request_index == INDEX_CONTROL) begin
      read_value = {30'd0, control};
    end
    if (request_index == INDEX_STATUS) begin
      read_value = status_word;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (request_index == INDEX_COUNTER + 4'(i)) begin
        read_value = counter[i];
      end
    end
  end

  // response word, held from the acknowledge until the APB end takes it
  logic response_clk;

  stlf_clock_gate response_gate (
    .clk         (clk),
    .enable      (request_pending),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
  end

endmodule
