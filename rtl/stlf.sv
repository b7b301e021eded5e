// ============================================================================
// stlf.sv : store-to-load forwarding unit, top level
// ============================================================================

module stlf #(
  parameter int SQ_ENTRIES = 64
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // rename request
  input  logic         rn_valid,
  output logic         rn_ready,
  input  logic         rn_epoch,
  input  logic [3:0]   rn_load,
  input  logic [3:0]   rn_store,
  input  logic [47:0]  rn_pc_hash,
  input  logic [15:0]  rn_path,

  // rename response
  output logic         rn_rsp_valid,
  input  logic         rn_rsp_ready,
  output logic [3:0]   rn_rsp_bypass,
  output logic [3:0]   rn_rsp_delay,
  output logic [23:0]  rn_rsp_sq_index,
  output logic [3:0]   rn_rsp_sq_color,
  output logic [31:0]  rn_rsp_lr_index,
  output logic [6:0]   rn_rsp_sq_tail,
  output logic [7:0]   rn_rsp_lr_tail,
  output logic [15:0]  rn_rsp_ssn_tail,
  output logic         rn_rsp_epoch,

  // recovery
  input  logic         rn_recover_valid,
  output logic         rn_recover_ready,
  input  logic         rn_recover_epoch,
  input  logic [6:0]   rn_recover_sq_tail,
  input  logic [7:0]   rn_recover_lr_tail,
  input  logic [15:0]  rn_recover_ssn_tail,

  // load port 0
  input  logic         ld0_valid,
  output logic         ld0_ready,
  input  logic [5:0]   ld0_sq_index,
  input  logic         ld0_sq_color,
  input  logic [2:0]   ld0_offset,
  input  logic [1:0]   ld0_size,
  input  logic         ld0_signed,
  output logic         ld0_rsp_valid,
  output logic [63:0]  ld0_rsp_data,
  output logic [1:0]   ld0_rsp_status,

  // load port 1
  input  logic         ld1_valid,
  output logic         ld1_ready,
  input  logic [5:0]   ld1_sq_index,
  input  logic         ld1_sq_color,
  input  logic [2:0]   ld1_offset,
  input  logic [1:0]   ld1_size,
  input  logic         ld1_signed,
  output logic         ld1_rsp_valid,
  output logic [63:0]  ld1_rsp_data,
  output logic [1:0]   ld1_rsp_status,

  // store execute and drain pointer
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [5:0]   st_sq_index,
  input  logic [47:0]  st_addr,
  input  logic [63:0]  st_data,
  input  logic [1:0]   st_size,
  output logic [5:0]   st_drain_index,
  output logic         st_drain_color,

  // commit request
  input  logic         cm_valid,
  output logic         cm_ready,
  input  logic         cm_epoch,
  input  logic [1:0]   cm_load,
  input  logic [15:0]  cm_lr_index,
  input  logic [95:0]  cm_addr,
  input  logic [3:0]   cm_size,
  input  logic [127:0] cm_value,
  input  logic [1:0]   cm_forwarded,
  input  logic [1:0]   cm_refetched,
  input  logic         cm_store,
  input  logic [1:0]   cm_store_order,

  // commit response
  output logic         cm_rsp_valid,
  input  logic         cm_rsp_ready,
  output logic         cm_rsp_flush,
  output logic [7:0]   cm_rsp_lr_index,
  output logic         cm_rsp_epoch,

  // L1 drain and re-execution
  output logic         l1_drain_valid,
  input  logic         l1_drain_ready,
  output logic [47:0]  l1_drain_addr,
  output logic [63:0]  l1_drain_data,
  output logic [7:0]   l1_drain_mask,
  output logic         l1_reexec_valid,
  input  logic         l1_reexec_ready,
  output logic [47:0]  l1_reexec_addr,
  input  logic         l1_reexec_rsp_valid,
  output logic         l1_reexec_rsp_ready,
  input  logic [63:0]  l1_reexec_rsp_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n_synced;
  logic rst;
  logic apb_presetn_synced;
  logic apb_rst;

  stlf_sync core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_synced;
  end

  // The readies fall at the edge at which rst rises, so that no port takes a
  // transfer into logic that is entering reset.
  logic rst_next;
  assign rst_next = ~rst_n_synced;

  stlf_sync apb_reset_sync (
    .clk (apb_pclk),
    .d   (apb_presetn),
    .q   (apb_presetn_synced)
  );

  always_ff @(posedge apb_pclk) begin
    apb_rst <= ~apb_presetn_synced;
  end

  // scan chains, stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Signals between the units
  // ==========================================================================

  // verifier to front
  logic           epoch;
  logic           flush_valid;
  logic [6:0]     flush_sq_tail;
  logic [15:0]    flush_ssn_tail;
  logic [7:0]     flush_lr_tail;
  logic [1:0]     lr_read_valid;
  logic [15:0]    lr_read_index;
  logic [1:0]     lr_retire;
  logic [5:0]     sq_hash_index;
  logic           lw_clear_busy;

  // training
  logic [1:0]     train_valid;
  logic [23:0]    train_pc_hash;
  logic [31:0]    train_path;
  logic [5:0]     train_hit_info;
  logic [3:0]     train_kind;
  logic [11:0]    train_distance;
  logic [1:0]     train_distance_valid;
  logic [3:0]     train_confidence;

  // last-writer table
  logic [1:0]     lw_read_valid;
  logic [19:0]    lw_read_hash;
  logic [31:0]    lw_read_ssn;
  logic           lw_write_valid;
  logic [9:0]     lw_write_hash;
  logic [15:0]    lw_write_ssn;

  // drain
  logic           drain_grant;
  logic           drain_read_valid;
  logic [5:0]     drain_read_index;
  logic [63:0]    drain_read_data;
  logic [47:0]    drain_read_addr;
  logic [7:0]     drain_read_mask;
  logic           drain_done;

  // front to verifier
  logic [127:0]   lr_read_data;
  logic [9:0]     sq_hash;
  logic           commit_read_valid;
  logic           commit_write_valid;
  logic [5:0]     commit_write_index;
  logic [1:0]     check_valid;
  logic [11:0]    check_index;
  logic [1:0]     check_own;
  logic [89:0]    check_address;
  logic [15:0]    check_mask;
  logic           wrap_request;
  logic           predictor_sweep_busy;

  // rename to predictor
  logic           lookup_advance;
  logic [1:0]     lookup_valid;
  logic [23:0]    lookup_pc_hash;
  logic [15:0]    lookup_path;
  logic [23:0]    compare_pc_hash;
  logic [15:0]    compare_path;
  logic [1:0]     result_hit;
  logic [1:0]     result_table;
  logic [1:0]     result_way;
  logic [11:0]    result_distance;
  logic [3:0]     result_confidence;
  logic [1:0]     result_confident;

  // rename to store queue and load record
  logic [6:0]     sq_tail;
  logic [6:0]     sq_head;
  logic [6:0]     sq_used;
  logic [2:0]     sq_allocate_count;
  logic           sq_restore_valid;
  logic [6:0]     sq_restore_tail;
  logic [7:0]     lr_tail;
  logic [8:0]     lr_used;
  logic [1:0]     lr_write_valid;
  logic [127:0]   lr_write_data;
  logic           lr_restore_valid;
  logic [7:0]     lr_restore_tail;

  // configuration and events
  logic           cfg_predict_en;
  logic           cfg_bypass_en;
  logic [1:0]     ev_predicted;
  logic [1:0]     ev_bypassed;
  logic [1:0]     ev_delayed;
  logic [1:0]     ev_retries;
  logic [1:0]     ev_narrow;
  logic           ev_trainings;
  logic [1:0]     ev_trainings_dropped;
  logic [1:0]     ev_verified;
  logic           ev_reexecutions;
  logic           ev_flushes;
  logic           ev_drained;
  logic           ev_trainings_lost;

  // ==========================================================================
  // Rename side
  // ==========================================================================

  assign sq_head = {st_drain_color, st_drain_index};

  stlf_predictor u_predictor (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .lookup_advance       (lookup_advance),
    .lookup_valid         (lookup_valid),
    .lookup_pc_hash       (lookup_pc_hash),
    .lookup_path          (lookup_path),
    .compare_pc_hash      (compare_pc_hash),
    .compare_path         (compare_path),
    .result_hit           (result_hit),
    .result_table         (result_table),
    .result_way           (result_way),
    .result_distance      (result_distance),
    .result_confidence    (result_confidence),
    .result_confident     (result_confident),
    .train_valid          (train_valid),
    .train_pc_hash        (train_pc_hash),
    .train_path           (train_path),
    .train_hit_info       (train_hit_info),
    .train_kind           (train_kind),
    .train_distance       (train_distance),
    .train_distance_valid (train_distance_valid),
    .train_confidence     (train_confidence),
    .predictor_sweep_busy (predictor_sweep_busy),
    .ev_trainings         (ev_trainings),
    .ev_trainings_dropped (ev_trainings_dropped)
  );

  stlf_seq_alloc #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_seq_alloc (
    .clk                  (clk),
    .rst                  (rst),
    .rst_next             (rst_next),
    .scan_en              (scan_en),
    .rn_valid             (rn_valid),
    .rn_ready             (rn_ready),
    .rn_epoch             (rn_epoch),
    .rn_load              (rn_load),
    .rn_store             (rn_store),
    .rn_pc_hash           (rn_pc_hash),
    .rn_path              (rn_path),
    .rn_rsp_valid         (rn_rsp_valid),
    .rn_rsp_ready         (rn_rsp_ready),
    .rn_rsp_bypass        (rn_rsp_bypass),
    .rn_rsp_delay         (rn_rsp_delay),
    .rn_rsp_sq_index      (rn_rsp_sq_index),
    .rn_rsp_sq_color      (rn_rsp_sq_color),
    .rn_rsp_lr_index      (rn_rsp_lr_index),
    .rn_rsp_sq_tail       (rn_rsp_sq_tail),
    .rn_rsp_lr_tail       (rn_rsp_lr_tail),
    .rn_rsp_ssn_tail      (rn_rsp_ssn_tail),
    .rn_rsp_epoch         (rn_rsp_epoch),
    .rn_recover_valid     (rn_recover_valid),
    .rn_recover_ready     (rn_recover_ready),
    .rn_recover_epoch     (rn_recover_epoch),
    .rn_recover_sq_tail   (rn_recover_sq_tail),
    .rn_recover_lr_tail   (rn_recover_lr_tail),
    .rn_recover_ssn_tail  (rn_recover_ssn_tail),
    .epoch                (epoch),
    .flush_valid          (flush_valid),
    .flush_sq_tail        (flush_sq_tail),
    .flush_ssn_tail       (flush_ssn_tail),
    .flush_lr_tail        (flush_lr_tail),
    .lw_clear_busy        (lw_clear_busy),
    .wrap_request         (wrap_request),
    .cfg_predict_en       (cfg_predict_en),
    .cfg_bypass_en        (cfg_bypass_en),
    .ev_predicted         (ev_predicted),
    .ev_bypassed          (ev_bypassed),
    .ev_delayed           (ev_delayed),
    .predictor_sweep_busy (predictor_sweep_busy),
    .lookup_advance       (lookup_advance),
    .lookup_valid         (lookup_valid),
    .lookup_pc_hash       (lookup_pc_hash),
    .lookup_path          (lookup_path),
    .compare_pc_hash      (compare_pc_hash),
    .compare_path         (compare_path),
    .result_hit           (result_hit),
    .result_table         (result_table),
    .result_way           (result_way),
    .result_distance      (result_distance),
    .result_confidence    (result_confidence),
    .result_confident     (result_confident),
    .sq_tail              (sq_tail),
    .sq_head              (sq_head),
    .drain_done           (drain_done),
    .sq_used              (sq_used),
    .sq_allocate_count    (sq_allocate_count),
    .sq_restore_valid     (sq_restore_valid),
    .sq_restore_tail      (sq_restore_tail),
    .lr_tail              (lr_tail),
    .lr_used              (lr_used),
    .lr_write_valid       (lr_write_valid),
    .lr_write_data        (lr_write_data),
    .lr_restore_valid     (lr_restore_valid),
    .lr_restore_tail      (lr_restore_tail)
  );

  stlf_load_record u_load_record (
    .clk              (clk),
    .rst              (rst),
    .lr_write_valid   (lr_write_valid),
    .lr_write_data    (lr_write_data),
    .lr_restore_valid (lr_restore_valid),
    .lr_restore_tail  (lr_restore_tail),
    .lr_tail          (lr_tail),
    .lr_used          (lr_used),
    .lr_read_valid    (lr_read_valid),
    .lr_read_index    (lr_read_index),
    .lr_read_data     (lr_read_data),
    .lr_retire        (lr_retire)
  );

  // ==========================================================================
  // Store queue and load pipes
  // ==========================================================================

  stlf_store_queue #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_store_queue (
    .clk               (clk),
    .rst               (rst),
    .rst_next          (rst_next),
    .scan_en           (scan_en),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_sq_index       (st_sq_index),
    .st_addr           (st_addr),
    .st_data           (st_data),
    .st_size           (st_size),
    .st_drain_index    (st_drain_index),
    .st_drain_color    (st_drain_color),
    .ld0_valid         (ld0_valid),
    .ld0_ready         (ld0_ready),
    .ld0_sq_index      (ld0_sq_index),
    .ld0_sq_color      (ld0_sq_color),
    .ld0_offset        (ld0_offset),
    .ld0_size          (ld0_size),
    .ld0_signed        (ld0_signed),
    .ld0_rsp_valid     (ld0_rsp_valid),
    .ld0_rsp_data      (ld0_rsp_data),
    .ld0_rsp_status    (ld0_rsp_status),
    .ld1_valid         (ld1_valid),
    .ld1_ready         (ld1_ready),
    .ld1_sq_index      (ld1_sq_index),
    .ld1_sq_color      (ld1_sq_color),
    .ld1_offset        (ld1_offset),
    .ld1_size          (ld1_size),
    .ld1_signed        (ld1_signed),
    .ld1_rsp_valid     (ld1_rsp_valid),
    .ld1_rsp_data      (ld1_rsp_data),
    .ld1_rsp_status    (ld1_rsp_status),
    .sq_allocate_count (sq_allocate_count),
    .sq_restore_valid  (sq_restore_valid),
    .sq_restore_tail   (sq_restore_tail),
    .sq_tail           (sq_tail),
    .sq_hash_index     (sq_hash_index),
    .sq_hash           (sq_hash),
    .commit_read_valid  (commit_read_valid),
    .commit_write_valid (commit_write_valid),
    .commit_write_index (commit_write_index),
    .check_valid       (check_valid),
    .check_index       (check_index),
    .check_own         (check_own),
    .check_address     (check_address),
    .check_mask        (check_mask),
    .drain_read_valid  (drain_read_valid),
    .drain_read_index  (drain_read_index),
    .drain_read_data   (drain_read_data),
    .drain_read_addr   (drain_read_addr),
    .drain_read_mask   (drain_read_mask),
    .drain_done        (drain_done),
    .ev_retries        (ev_retries),
    .ev_narrow         (ev_narrow)
  );

  // ==========================================================================
  // Commit side
  // ==========================================================================

  stlf_verifier #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_verifier (
    .clk                  (clk),
    .rst                  (rst),
    .rst_next             (rst_next),
    .scan_en              (scan_en),
    .cm_valid             (cm_valid),
    .cm_ready             (cm_ready),
    .cm_epoch             (cm_epoch),
    .cm_load              (cm_load),
    .cm_lr_index          (cm_lr_index),
    .cm_addr              (cm_addr),
    .cm_size              (cm_size),
    .cm_value             (cm_value),
    .cm_forwarded         (cm_forwarded),
    .cm_refetched         (cm_refetched),
    .cm_store             (cm_store),
    .cm_store_order       (cm_store_order),
    .cm_rsp_valid         (cm_rsp_valid),
    .cm_rsp_ready         (cm_rsp_ready),
    .cm_rsp_flush         (cm_rsp_flush),
    .cm_rsp_lr_index      (cm_rsp_lr_index),
    .cm_rsp_epoch         (cm_rsp_epoch),
    .l1_reexec_valid      (l1_reexec_valid),
    .l1_reexec_ready      (l1_reexec_ready),
    .l1_reexec_addr       (l1_reexec_addr),
    .l1_reexec_rsp_valid  (l1_reexec_rsp_valid),
    .l1_reexec_rsp_ready  (l1_reexec_rsp_ready),
    .l1_reexec_rsp_data   (l1_reexec_rsp_data),
    .epoch                (epoch),
    .flush_valid          (flush_valid),
    .flush_sq_tail        (flush_sq_tail),
    .flush_ssn_tail       (flush_ssn_tail),
    .flush_lr_tail        (flush_lr_tail),
    .lr_read_valid        (lr_read_valid),
    .lr_read_index        (lr_read_index),
    .lr_read_data         (lr_read_data),
    .lr_retire            (lr_retire),
    .sq_hash_index        (sq_hash_index),
    .sq_hash              (sq_hash),
    .commit_read_valid    (commit_read_valid),
    .commit_write_valid   (commit_write_valid),
    .commit_write_index   (commit_write_index),
    .check_valid          (check_valid),
    .check_index          (check_index),
    .check_own            (check_own),
    .check_address        (check_address),
    .check_mask           (check_mask),
    .wrap_request         (wrap_request),
    .predictor_sweep_busy (predictor_sweep_busy),
    .train_valid          (train_valid),
    .train_pc_hash        (train_pc_hash),
    .train_path           (train_path),
    .train_hit_info       (train_hit_info),
    .train_kind           (train_kind),
    .train_distance       (train_distance),
    .train_distance_valid (train_distance_valid),
    .train_confidence     (train_confidence),
    .lw_clear_busy        (lw_clear_busy),
    .lw_read_valid        (lw_read_valid),
    .lw_read_hash         (lw_read_hash),
    .lw_read_ssn          (lw_read_ssn),
    .lw_write_valid       (lw_write_valid),
    .lw_write_hash        (lw_write_hash),
    .lw_write_ssn         (lw_write_ssn),
    .drain_grant          (drain_grant),
    .drain_done           (drain_done),
    .ev_verified          (ev_verified),
    .ev_reexecutions      (ev_reexecutions),
    .ev_flushes           (ev_flushes),
    .ev_trainings_lost    (ev_trainings_lost)
  );

  stlf_last_writer u_last_writer (
    .clk            (clk),
    .rst            (rst),
    .lw_read_valid  (lw_read_valid),
    .lw_read_hash   (lw_read_hash),
    .lw_read_ssn    (lw_read_ssn),
    .lw_write_valid (lw_write_valid),
    .lw_write_hash  (lw_write_hash),
    .lw_write_ssn   (lw_write_ssn),
    .wrap_request   (wrap_request),
    .lw_clear_busy  (lw_clear_busy)
  );

  stlf_drain #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_drain (
    .clk              (clk),
    .rst              (rst),
    .drain_grant      (drain_grant),
    .drain_read_valid (drain_read_valid),
    .drain_read_index (drain_read_index),
    .drain_read_data  (drain_read_data),
    .drain_read_addr  (drain_read_addr),
    .drain_read_mask  (drain_read_mask),
    .l1_drain_valid   (l1_drain_valid),
    .l1_drain_ready   (l1_drain_ready),
    .l1_drain_addr    (l1_drain_addr),
    .l1_drain_data    (l1_drain_data),
    .l1_drain_mask    (l1_drain_mask),
    .drain_done       (drain_done),
    .ev_drained       (ev_drained)
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  stlf_apb u_apb (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (scan_en),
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
    .sweep_busy           (predictor_sweep_busy | lw_clear_busy),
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

endmodule
