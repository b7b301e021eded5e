// ============================================================================
// stlf_tb.sv : self-checking top-level testbench of stlf
// ============================================================================

`timescale 1ns/1ps

module stlf_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  initial begin
    period_ns = 1.066667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, 10 ns, with a phase unrelated to clk
  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================

  logic         rn_valid;
  logic         rn_ready;
  logic         rn_epoch;
  logic [3:0]   rn_load;
  logic [3:0]   rn_store;
  logic [47:0]  rn_pc_hash;
  logic [15:0]  rn_path;
  logic         rn_rsp_valid;
  logic         rn_rsp_ready;
  logic [3:0]   rn_rsp_bypass;
  logic [3:0]   rn_rsp_delay;
  logic [23:0]  rn_rsp_sq_index;
  logic [3:0]   rn_rsp_sq_color;
  logic [31:0]  rn_rsp_lr_index;
  logic [6:0]   rn_rsp_sq_tail;
  logic [7:0]   rn_rsp_lr_tail;
  logic [15:0]  rn_rsp_ssn_tail;
  logic         rn_rsp_epoch;
  logic         rn_recover_valid;
  logic         rn_recover_ready;
  logic         rn_recover_epoch;
  logic [6:0]   rn_recover_sq_tail;
  logic [7:0]   rn_recover_lr_tail;
  logic [15:0]  rn_recover_ssn_tail;

  logic         ld0_valid;
  logic         ld0_ready;
  logic [5:0]   ld0_sq_index;
  logic         ld0_sq_color;
  logic [2:0]   ld0_offset;
  logic [1:0]   ld0_size;
  logic         ld0_signed;
  logic         ld0_rsp_valid;
  logic [63:0]  ld0_rsp_data;
  logic [1:0]   ld0_rsp_status;
  logic         ld1_valid;
  logic         ld1_ready;
  logic [5:0]   ld1_sq_index;
  logic         ld1_sq_color;
  logic [2:0]   ld1_offset;
  logic [1:0]   ld1_size;
  logic         ld1_signed;
  logic         ld1_rsp_valid;
  logic [63:0]  ld1_rsp_data;
  logic [1:0]   ld1_rsp_status;

  logic         st_valid;
  logic         st_ready;
  logic [5:0]   st_sq_index;
  logic [47:0]  st_addr;
  logic [63:0]  st_data;
  logic [1:0]   st_size;
  logic [5:0]   st_drain_index;
  logic         st_drain_color;

  logic         cm_valid;
  logic         cm_ready;
  logic         cm_epoch;
  logic [1:0]   cm_load;
  logic [15:0]  cm_lr_index;
  logic [95:0]  cm_addr;
  logic [3:0]   cm_size;
  logic [127:0] cm_value;
  logic [1:0]   cm_forwarded;
  logic [1:0]   cm_refetched;
  logic         cm_store;
  logic [1:0]   cm_store_order;
  logic         cm_rsp_valid;
  logic         cm_rsp_ready;
  logic         cm_rsp_flush;
  logic [7:0]   cm_rsp_lr_index;
  logic         cm_rsp_epoch;

  logic         l1_drain_valid;
  logic         l1_drain_ready;
  logic [47:0]  l1_drain_addr;
  logic [63:0]  l1_drain_data;
  logic [7:0]   l1_drain_mask;
  logic         l1_reexec_valid;
  logic         l1_reexec_ready;
  logic [47:0]  l1_reexec_addr;
  logic         l1_reexec_rsp_valid;
  logic         l1_reexec_rsp_ready;
  logic [63:0]  l1_reexec_rsp_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  stlf dut (.*);

  stlf_ref_model model ();

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] R_ID          = 12'h000;
  localparam bit [11:0] R_CONTROL     = 12'h004;
  localparam bit [11:0] R_STATUS      = 12'h008;
  localparam bit [11:0] R_PREDICTED   = 12'h010;
  localparam bit [11:0] R_BYPASSED    = 12'h014;
  localparam bit [11:0] R_DELAYED     = 12'h018;
  localparam bit [11:0] R_VERIFIED    = 12'h01C;
  localparam bit [11:0] R_REEXECS     = 12'h020;
  localparam bit [11:0] R_FLUSHES     = 12'h024;
  localparam bit [11:0] R_DRAINED     = 12'h028;
  localparam bit [11:0] R_TRAININGS   = 12'h02C;
  localparam bit [11:0] R_DROPPED     = 12'h030;
  localparam bit [11:0] R_RETRIES     = 12'h034;
  localparam bit [11:0] R_NARROW      = 12'h038;
  localparam bit [31:0] ID_VALUE      = 32'h5354_4C46;

  // ==========================================================================
  // Run control, random numbers, failures
  // ==========================================================================

  string     test_name;
  int        seed;
  int        now_edge;
  int        fail_count;
  int        stop_edge;
  int        max_edges;
  bit [63:0] rng_state;

  always @(posedge clk) begin
    now_edge = now_edge + 1;
    reset_edge_count();
    check_reset_edge();
    reset_entry_edge();
  end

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

  function automatic bit [63:0] rnd64();
    return {rnd32(), rnd32()};
  endfunction

  function automatic void fail(string why);
    fail_count++;
    if (fail_count <= 12)
      $display("BENCH FAIL cycle %0d: %s", now_edge, why);
    if (stop_edge == 0)
      stop_edge = now_edge + 20;
  endfunction

  function automatic void note(string what);
    $display("[%0d] %s", now_edge, what);
  endfunction

  // ==========================================================================
  // Generator modes and knobs of the core and L1 models
  // ==========================================================================

  localparam int GEN_OFF     = 0;
  localparam int GEN_RANDOM  = 1;
  localparam int GEN_WL_B    = 2;
  localparam int GEN_WL_A    = 3;
  localparam int GEN_STORES  = 4;
  localparam int GEN_LOADS   = 5;
  localparam int GEN_ALIAS   = 6;
  localparam int GEN_STREAM  = 7;
  localparam int GEN_HALVES  = 8;

  int k_gen;
  int k_max_slots;
  bit k_wide;
  int k_rn_idle;
  int k_rn_rsp_ready;
  int k_cm_rsp_ready;
  int k_drain_ready;
  int k_reexec_ready;
  bit k_rn_rsp_block;
  bit k_cm_rsp_block;
  bit k_drain_block;
  bit k_reexec_block;
  int k_rx_lat_min;
  int k_rx_lat_max;
  int k_rx_rsp_idle;
  int k_st_delay;
  bit k_st_hold;
  int k_ld_delay;
  bit k_ld_wait_store;
  int k_retry_delay;
  int k_np_delay;
  bit k_np_conservative;
  int k_dly_delay;
  int k_cm_idle;
  bit k_cm_hold;
  bit k_cm_full;
  bit k_cm_exact;
  int k_cm_min_lat;
  int k_inflight_max;
  int k_recover;
  bit k_reset_probe;
  int k_verdict_hold;
  bit k_once;
  bit k_fwd_hide;
  bit k_refetch_hide;
  bit k_ld_after_pass;
  int k_gen_budget;
  int k_cm_gate_seq;
  int k_cm_gate_open;
  int k_cm_open_seq;
  int k_cm_open_gap;

  function automatic void knobs_full_rate();
    k_max_slots       = 4;
    k_wide            = 1'b1;
    k_rn_idle         = 0;
    k_rn_rsp_ready    = 100;
    k_cm_rsp_ready    = 100;
    k_drain_ready     = 100;
    k_reexec_ready    = 100;
    k_rn_rsp_block    = 1'b0;
    k_cm_rsp_block    = 1'b0;
    k_drain_block     = 1'b0;
    k_reexec_block    = 1'b0;
    k_rx_lat_min      = 5;
    k_rx_lat_max      = 5;
    k_rx_rsp_idle     = 0;
    k_st_delay        = 0;
    k_st_hold         = 1'b0;
    k_ld_delay        = 0;
    k_ld_wait_store   = 1'b1;
    k_retry_delay     = 1;
    k_np_delay        = 0;
    k_np_conservative = 1'b0;
    k_dly_delay       = 0;
    k_cm_idle         = 0;
    k_cm_hold         = 1'b0;
    k_cm_full         = 1'b0;
    k_cm_exact        = 1'b0;
    k_cm_min_lat      = 0;
    k_inflight_max    = 0;
    k_recover         = 0;
  endfunction

  function automatic void knobs_random(bit heavy);
    knobs_full_rate();
    k_max_slots     = 1 + rnd(4);
    k_rn_idle       = rnd(15);
    k_rn_rsp_ready  = heavy ? 40 + rnd(40) : 70 + rnd(31);
    k_cm_rsp_ready  = heavy ? 40 + rnd(40) : 70 + rnd(31);
    k_drain_ready   = heavy ? 30 + rnd(50) : 60 + rnd(41);
    k_reexec_ready  = heavy ? 30 + rnd(50) : 60 + rnd(41);
    k_rx_lat_min    = 1 + rnd(5);
    k_rx_lat_max    = k_rx_lat_min + rnd(heavy ? 12 : 5);
    k_rx_rsp_idle   = heavy ? rnd(40) : rnd(10);
    k_st_delay      = rnd(8);
    k_ld_delay      = rnd(6);
    k_ld_wait_store = chance(50);
    k_retry_delay   = 1 + rnd(4);
    k_np_delay      = rnd(5);
    k_dly_delay     = rnd(4);
    k_cm_idle       = rnd(heavy ? 30 : 10);
    k_cm_min_lat    = rnd(12);
    k_recover       = heavy ? 40 : 15;
  endfunction

  // ==========================================================================
  // Program: instructions in fetch order, indexed by sequence number
  // ==========================================================================

  localparam int RING  = 4096;
  localparam int RMASK = RING - 1;

  localparam int K_NONE  = 0;
  localparam int K_LOAD  = 1;
  localparam int K_STORE = 2;

  localparam int S_NEW       = 0;
  localparam int S_SENT      = 1;
  localparam int S_RENAMED   = 2;
  localparam int S_DONE      = 3;
  localparam int S_COMMITTED = 4;
  localparam int S_RETIRED   = 5;

  int        in_kind       [RING];
  bit [47:0] in_addr       [RING];
  bit [1:0]  in_size       [RING];
  bit        in_sign       [RING];
  bit [63:0] in_data       [RING];
  bit [11:0] in_pc         [RING];
  bit [15:0] in_path       [RING];
  bit        in_eog        [RING];
  bit        in_ecg        [RING];
  bit        in_junk       [RING];
  bit        in_dead       [RING];
  int        in_state      [RING];
  int        in_token      [RING];
  int        in_accept     [RING];
  int        in_rsp_edge   [RING];
  bit [6:0]  in_pos        [RING];
  int        in_ssn        [RING];
  bit [7:0]  in_lr         [RING];
  bit        in_byp        [RING];
  bit        in_dly        [RING];
  bit [6:0]  in_pred_pos   [RING];
  int        in_pred_seq   [RING];
  bit [6:0]  in_tail_pos   [RING];
  int        in_tail_ssn   [RING];
  int        in_renames    [RING];
  bit        in_first_byp  [RING];
  bit        in_first_dly  [RING];
  int        in_first_pred [RING];
  bit [63:0] in_value      [RING];
  bit        in_has_value  [RING];
  int        in_ready_at   [RING];
  int        in_wait_from  [RING];
  int        in_exec_edge  [RING];
  int        in_drain_edge [RING];
  int        in_pass_edge  [RING];
  int        in_commit_edge[RING];
  int        in_read_edge  [RING];
  int        in_forwards   [RING];
  int        in_flushes    [RING];
  bit        in_once       [RING];
  bit        in_force      [RING];
  bit [63:0] in_force_value[RING];
  bit        in_fwd_value  [RING];
  bit        in_cm_fwd     [RING];
  bit        in_l1_after_2 [RING];
  bit        in_cm_refetch [RING];
  string     in_why        [RING];
  string     in_rule_why   [RING];

  int        frontier;
  int        rn_cursor;
  int        cm_cursor;
  int        core_gen;
  int        flush_gen;
  bit        core_epoch;
  bit [15:0] gen_path;

  function automatic int ri(int seq);
    return seq & RMASK;
  endfunction

  function automatic int push(int kind, bit [47:0] addr, bit [1:0] size, bit sign, bit [63:0] data,
                              bit [11:0] pc, bit eog, bit ecg, bit junk);
    int s;
    int r;
    s = frontier;
    r = ri(s);
    in_kind[r]        = kind;
    in_addr[r]        = addr;
    in_size[r]        = size;
    in_sign[r]        = (kind == K_LOAD) ? sign : 1'b0;
    in_data[r]        = (kind == K_STORE) ? (data & model.size_mask(size)) : 64'd0;
    in_pc[r]          = (kind == K_NONE) ? 12'd0 : pc;
    in_path[r]        = gen_path;
    in_eog[r]         = eog;
    in_ecg[r]         = ecg;
    in_junk[r]        = junk;
    in_dead[r]        = 1'b0;
    in_state[r]       = S_NEW;
    in_token[r]       = in_token[r] + 1;
    in_renames[r]     = 0;
    in_first_pred[r]  = -1;
    in_first_byp[r]   = 1'b0;
    in_first_dly[r]   = 1'b0;
    in_has_value[r]   = 1'b0;
    in_exec_edge[r]   = -1;
    in_drain_edge[r]  = -1;
    in_pass_edge[r]   = -1;
    in_commit_edge[r] = -1;
    in_read_edge[r]   = -1;
    in_forwards[r]    = 0;
    in_flushes[r]     = 0;
    in_once[r]        = k_once;
    in_force[r]       = 1'b0;
    in_fwd_value[r]   = 1'b0;
    in_cm_fwd[r]      = 1'b0;
    in_l1_after_2[r]  = 1'b0;
    in_cm_refetch[r]  = 1'b0;
    in_why[r]         = "";
    in_pred_seq[r]    = -1;
    frontier++;
    return s;
  endfunction

  // Back to the state before rename, for a squashed instruction
  function automatic void unrename(int seq);
    int r;
    r = ri(seq);
    in_state[r]       = S_NEW;
    in_token[r]       = in_token[r] + 1;
    in_has_value[r]   = 1'b0;
    in_fwd_value[r]   = 1'b0;
    in_cm_fwd[r]      = 1'b0;
    in_l1_after_2[r]  = 1'b0;
    in_cm_refetch[r]  = 1'b0;
    in_exec_edge[r]   = -1;
    in_drain_edge[r]  = -1;
    in_pass_edge[r]   = -1;
    in_commit_edge[r] = -1;
    in_why[r]         = "";
    in_byp[r]         = 1'b0;
    in_dly[r]         = 1'b0;
    in_pred_seq[r]    = -1;
  endfunction

  // ==========================================================================
  // Queue positions
  // ==========================================================================

  int        sq_n;
  bit        sq_n_known;
  int        sq_full_seen;
  bit [6:0]  m_sq_tail;
  int        m_ssn_tail;
  bit [7:0]  m_lr_tail;
  bit [6:0]  m_drained_pos;
  int        pos_owner [128];
  bit        lr_busy   [256];
  int        ssn_wraps;

  function automatic int pos_lin(bit [6:0] p);
    return (p[6] ? sq_n : 0) + int'(p[5:0]);
  endfunction

  function automatic bit [6:0] pos_next(bit [6:0] p);
    if (int'(p[5:0]) >= sq_n - 1)
      return {~p[6], 6'd0};
    return {p[6], p[5:0] + 6'd1};
  endfunction

  // (a - b) modulo twice the queue size
  function automatic int pos_diff(bit [6:0] a, bit [6:0] b);
    int d;
    d = pos_lin(a) - pos_lin(b);
    if (d < 0)
      d = d + 2 * sq_n;
    return d;
  endfunction

  // A pointer has passed a store at position p
  function automatic bit pos_passed(bit [6:0] pointer, bit [6:0] p);
    int d;
    d = pos_diff(pointer, p);
    return d >= 1 && d <= sq_n;
  endfunction

  // ==========================================================================
  // Work lists of the core model (sequence number and token pairs)
  // ==========================================================================

  int exec_seq  [$];
  int exec_tok  [$];
  int issue_seq [$];
  int issue_tok [$];
  int read_seq  [$];
  int read_tok  [$];
  int live_stores [$];
  int pass_list [$];

  function automatic bit token_ok(int seq, int token);
    return in_token[ri(seq)] == token && !in_dead[ri(seq)];
  endfunction

  // ==========================================================================
  // Pending rename groups and outstanding commit groups
  // ==========================================================================

  localparam int PEND = 64;
  int pend_seq   [PEND][4];
  int pend_n     [PEND];
  int pend_gen   [PEND];
  bit pend_epoch [PEND];
  int pend_edge  [PEND];
  int pend_loads [PEND];
  int pend_head;
  int pend_tail;

  localparam int VQ = 512;
  int       vq_seq   [VQ][3];
  int       vq_n     [VQ];
  bit       vq_flush [VQ];
  bit [7:0] vq_lr    [VQ];
  int       vq_fseq  [VQ];
  int       vq_edge  [VQ];
  int       vq_head;
  int       vq_tail;

  // ==========================================================================
  // Offers held on the request ports
  // ==========================================================================

  bit rn_offer;
  int rn_offer_seq [4];
  int rn_offer_n;
  int rn_offer_fgen;
  int rn_offer_loads;
  int wide_accept_edge;

  bit cm_offer;
  int cm_offer_seq [3];
  int cm_offer_n;
  int cm_offer_fgen;
  int cm_offer_end;
  int cm_wait;

  bit rec_offer;
  int rec_offer_fgen;
  int rec_force_edge;
  int rec_edge;
  int rec_drop_edge;
  int rec_drop_groups;

  // Last answered group, the checkpoint for a recovery
  bit        ck_valid;
  int        ck_gen;
  int        ck_last;
  bit [6:0]  ck_sq;
  bit [7:0]  ck_lr;
  int        ck_ssn;

  // Checkpoint of the group before the SSN wrap
  bit        pw_valid;
  int        pw_last;
  bit [6:0]  pw_sq;
  bit [7:0]  pw_lr;
  int        pw_ssn;

  // Wrong path after the checkpoint
  bit wp_active;
  int wp_last_good;
  int wp_end;
  int wp_wait;
  bit [6:0] wp_sq;
  bit [7:0] wp_lr;
  int wp_ssn;

  // ==========================================================================
  // L1 model state
  // ==========================================================================

  bit [63:0] rx_data [$];
  int        rx_time [$];
  bit        rx_offer;
  int        rx_valid_since;
  int        rx_lat_force [$];

  // Port history for the directed runs
  int        log_rx_edge  [$];
  bit [44:0] log_rx_dw    [$];
  int        log_rsp_edge [$];
  bit [63:0] log_rsp_data [$];
  int        log_cm_edge  [$];
  int        log_cm_first [$];
  bit        log_cm_store [$];
  bit        log_cm_epoch [$];
  bit [44:0] drain_banned [$];
  int        last_flush_edge;

  // ==========================================================================
  // Load ports: requests in flight and directed probes
  // ==========================================================================

  bit        lf_valid [2][8];
  int        lf_seq   [2][8];
  int        lf_token [2][8];
  bit        lf_probe [2][8];
  bit [5:0]  lf_index [2][8];
  bit        lf_color [2][8];
  bit [2:0]  lf_off   [2][8];
  bit [1:0]  lf_size  [2][8];
  bit        lf_sign  [2][8];
  int        lf_t     [2][8];
  bit [2:0]  lf_allow [2][8];

  int        pr_edge  [$];
  int        pr_port  [$];
  bit [5:0]  pr_index [$];
  bit        pr_color [$];
  bit [2:0]  pr_off   [$];
  bit [1:0]  pr_size  [$];
  bit        pr_sign  [$];
  bit [2:0]  pr_expect[$];
  int        probe_done;

  int        st_force_seq;
  int        st_force_edge;

  // Reset probe: one load request held across the end of a core reset
  bit        rp_active;
  int        rp_accept;

  // ==========================================================================
  // Control register as the bench knows it, and event counts
  // ==========================================================================

  bit [31:0] ctrl_value;
  int        ctrl_stable;

  int c_pred;
  int c_byp;
  int c_dly;
  int c_drop_loads;
  int c_ver_lo;
  int c_ver_hi;
  int c_reexec;
  int c_flush;
  int c_drained;
  int c_retry;
  int c_narrow;
  int c_forward;
  int c_cm_loads;
  int c_stale_rsp;
  int c_recoveries;
  int c_recoveries_dropped;

  int w_start;
  int w_pred;
  int w_loads;
  int w_ver;
  int w_drained;
  int w_reexec;
  int w_byp;
  int w_fwd;
  int w_latency;
  int w_rsp_latency;
  int w_committed;
  int w_rn_wait;
  int w_cm_wait;
  int w_cm_empty;

  int stat_groups;
  int stat_wide;
  int stat_status [4];
  int stat_flush_wrong;
  int stat_verdicts;

  function automatic void counts_clear();
    c_pred      = 0;
    c_byp       = 0;
    c_dly       = 0;
    c_drop_loads = 0;
    c_ver_lo    = 0;
    c_ver_hi    = 0;
    c_reexec    = 0;
    c_flush     = 0;
    c_drained   = 0;
    c_retry     = 0;
    c_narrow    = 0;
    c_forward   = 0;
    c_cm_loads  = 0;
  endfunction

  function automatic void window_start();
    w_start   = now_edge;
    w_pred    = 0;
    w_loads   = 0;
    w_ver     = 0;
    w_drained = 0;
    w_reexec  = 0;
    w_byp     = 0;
    w_fwd     = 0;
    w_latency = 0;
    w_rsp_latency = 0;
    w_committed = 0;
    w_rn_wait = 0;
    w_cm_wait = 0;
    w_cm_empty = 0;
  endfunction

  // ==========================================================================
  // Reset bookkeeping
  // ==========================================================================

  bit prev_rst_n;
  int rst_low;
  int rst_high;
  int rst_last_low;
  bit x_armed;
  int sweep_rise;
  int cm_rise;
  bit first_group_check;
  int last_progress;

  function automatic bit unit_out_of_reset();
    return rst_n === 1'b1 && rst_high >= 6;
  endfunction

  // Rising edges of clk numbered from the first one after rst_n falls and
  // from the first one after it rises, each by the level of rst_n just
  // before it. The count from the fall runs on after the release.
  bit edge_rst_n;
  int edge_after_fall;
  int edge_after_rise;

  function automatic void reset_edge_count();
    if (rst_n === 1'b1 && !edge_rst_n)
      edge_after_rise = 0;
    if (rst_n !== 1'b1 && edge_rst_n)
      edge_after_fall = 0;
    edge_rst_n = rst_n === 1'b1;
    edge_after_fall++;
    edge_after_rise++;
  endfunction

  // This edge lies between edge first after the fall and edge last after
  // the release, both included
  function automatic bit reset_span(int first, int last);
    return edge_after_fall >= first && (!edge_rst_n || edge_after_rise <= last);
  endfunction

  function automatic string reset_edge_name();
    if (edge_rst_n)
      return $sformatf("edge %0d after the release of rst_n", edge_after_rise);
    return $sformatf("edge %0d after the fall of rst_n", edge_after_fall);
  endfunction

  // ==========================================================================
  // Core model reset: everything in flight is lost
  // ==========================================================================

  function automatic void core_state_reset();
    for (int s = cm_cursor - 600; s < frontier; s++)
      if (s >= 0)
        in_dead[ri(s)] = 1'b1;
    rn_cursor = frontier;
    cm_cursor = frontier;
    core_gen++;
    flush_gen++;
    core_epoch = 1'b0;
    m_sq_tail  = 7'd0;
    m_ssn_tail = 1;
    m_lr_tail  = 8'd0;
    m_drained_pos = 7'd0;
    for (int i = 0; i < 128; i++)
      pos_owner[i] = -1;
    for (int i = 0; i < 256; i++)
      lr_busy[i] = 1'b0;
    exec_seq.delete();
    exec_tok.delete();
    issue_seq.delete();
    issue_tok.delete();
    read_seq.delete();
    read_tok.delete();
    live_stores.delete();
    pass_list.delete();
    pend_head = 0;
    pend_tail = 0;
    rec_drop_groups = 0;
    vq_head = 0;
    vq_tail = 0;
    rn_offer  = 1'b0;
    cm_offer  = 1'b0;
    rec_offer = 1'b0;
    ck_valid  = 1'b0;
    pw_valid  = 1'b0;
    wp_active = 1'b0;
    rx_data.delete();
    rx_time.delete();
    rx_offer = 1'b0;
    rx_lat_force.delete();
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 8; i++)
        lf_valid[p][i] = 1'b0;
    model.core_reset();
    counts_clear();
    ctrl_value = 32'h3;
    ctrl_stable = 0;
    first_group_check = 1'b1;
    sweep_rise = -1;
    cm_rise = -1;
    st_force_seq = -1;
  endfunction

  // ==========================================================================
  // Squash from a sequence number on (flush or recovery)
  // ==========================================================================

  function automatic void squash_from(int cut);
    for (int s = cut; s < frontier; s++) begin
      int r;
      r = ri(s);
      if (in_dead[r])
        continue;
      if (in_state[r] >= S_RENAMED) begin
        if (in_kind[r] == K_STORE)
          model.entry_free(int'(in_pos[r][5:0]), s);
        if (in_kind[r] == K_LOAD)
          lr_busy[in_lr[r]] = 1'b0;
      end
      if (in_junk[r] || in_once[r])
        in_dead[r] = 1'b1;
      else
        unrename(s);
    end
    while (live_stores.size() > 0 && live_stores[live_stores.size() - 1] >= cut)
      void'(live_stores.pop_back());
    while (pass_list.size() > 0 && pass_list[pass_list.size() - 1] >= cut)
      void'(pass_list.pop_back());
  endfunction

  function automatic int next_live(int s);
    while (s < frontier && in_dead[ri(s)])
      s++;
    return s;
  endfunction

  // ==========================================================================
  // Program generators
  // ==========================================================================

  localparam bit [47:0] WL_BASE = 48'h0000_0010_0000;
  localparam bit [47:0] RO_BASE = 48'h0000_0010_0800;
  localparam bit [47:0] RP_BASE = 48'h0000_0020_0000;
  localparam bit [47:0] ST_BASE = 48'h0000_0030_0000;
  localparam bit [47:0] HV_BASE = 48'h0000_0044_0000;
  localparam int ST_GROUPS = 8;

  int wl_iter;
  int wl_dist_a;
  int wl_dist_b;

  int        rb_n;
  int        rb_kind [32];
  bit [11:0] rb_pc   [32];
  bit [1:0]  rb_size [32];
  bit [2:0]  rb_off  [32];
  int        rb_slot [32];
  int        rb_step [32];
  bit        rb_sign [32];
  bit        rb_eog  [32];
  int        rb_pool;
  int        rb_alias;
  int        rb_pos;
  int        rb_iter;
  int        gen_count;

  function automatic bit [47:0] wl_addr(int i);
    int slot;
    slot = ((i % 256) + 256) % 256;
    return WL_BASE + 48'(8 * slot);
  endfunction

  function automatic bit [47:0] ro_addr(int i);
    int slot;
    slot = i % 64;
    return RO_BASE + 48'(8 * slot);
  endfunction

  function automatic bit [47:0] pool_addr(int slot);
    return RP_BASE + 48'(64 * slot);
  endfunction

  // Same hash, other doubleword
  function automatic bit [47:0] alias_of(bit [47:0] a);
    return a ^ 48'h2008;
  endfunction

  function automatic void random_body(int pool);
    rb_n     = 12 + rnd(20);
    rb_pool  = pool;
    rb_alias = 4;
    rb_pos   = 0;
    rb_iter  = 0;
    for (int k = 0; k < rb_n; k++) begin
      int draw;
      draw = rnd(100);
      rb_kind[k] = draw < 45 ? K_LOAD : (draw < 82 ? K_STORE : K_NONE);
      rb_pc[k]   = 12'h400 + 12'(4 * k);
      rb_size[k] = 2'(rnd(4));
      rb_off[k]  = 3'(rnd(8 >> rb_size[k]) << rb_size[k]);
      rb_slot[k] = rnd(pool);
      rb_step[k] = chance(70) ? 0 : rnd(pool);
      rb_sign[k] = chance(50);
      rb_eog[k]  = chance(35);
    end
  endfunction

  function automatic void gen_random_group();
    for (int n = 0; n < 4; n++) begin
      int        k;
      int        kind;
      int        slot;
      bit [47:0] addr;
      bit        eog;
      k    = rb_pos;
      kind = rb_kind[k];
      if (chance(3))
        kind = rnd(3);
      slot = (rb_slot[k] + rb_iter * rb_step[k]) % rb_pool;
      addr = pool_addr(slot) + 48'(rb_off[k]);
      if (chance(rb_alias))
        addr = alias_of(addr);
      gen_path = 16'h1000 + 16'(k);
      rb_pos++;
      if (rb_pos == rb_n) begin
        rb_pos = 0;
        rb_iter++;
      end
      eog = rb_eog[k] || n == 3;
      void'(push(kind, addr, rb_size[k], rb_sign[k], rnd64(), rb_pc[k], eog, 1'b0, 1'b0));
      if (eog)
        break;
    end
  endfunction

  // Sustained workload: a store and two loads each iteration, the loads
  // reading what stores wl_dist_a and wl_dist_b iterations back wrote
  function automatic void gen_workload(bit mixed);
    gen_path = 16'h5A5A;
    void'(push(K_STORE, wl_addr(wl_iter), 2'd3, 1'b0, rnd64(), 12'h210, 1'b0, 1'b0, 1'b0));
    void'(push(K_LOAD, wl_addr(wl_iter - wl_dist_a), 2'd3, 1'b0, 64'd0, 12'h214, 1'b0, 1'b0, 1'b0));
    if (mixed)
      void'(push(K_LOAD, ro_addr(wl_iter), 2'd3, 1'b0, 64'd0, 12'h21C, 1'b1, 1'b1, 1'b0));
    else
      void'(push(K_LOAD, wl_addr(wl_iter - wl_dist_b), 2'd3, 1'b0, 64'd0, 12'h218, 1'b1, 1'b1, 1'b0));
    wl_iter++;
  endfunction

  // Distances of the two loads in each group of the stream loop
  function automatic int st_dist(int j, int slot);
    case (j)
      0:       return slot == 0 ? 1 : 0;
      1:       return slot == 0 ? 3 : 2;
      2:       return slot == 0 ? 6 : 4;
      3:       return slot == 0 ? 9 : 5;
      4:       return slot == 0 ? 12 : 8;
      5:       return slot == 0 ? 15 : 10;
      6:       return slot == 0 ? 18 : 13;
      default: return slot == 0 ? 21 : 16;
    endcase
  endfunction

  function automatic bit [47:0] stream_addr(int i);
    return ST_BASE + 48'(8 * (((i % 512) + 512) % 512));
  endfunction

  // Well-predicted loop of eight groups, a store and two loads each. Every
  // load reads a store of the stream that covers it, at a distance fixed
  // by its PC.
  function automatic void gen_stream();
    int        j;
    bit [11:0] pc;
    bit [2:0]  off;
    bit [1:0]  size;
    j    = wl_iter % ST_GROUPS;
    pc   = 12'h500 + 12'(16 * j);
    size = 2'(3 - j % 4);
    off  = 3'(j % 4 == 3 ? 7 : (8 >> (j % 4)) & 7);
    gen_path = 16'h3C3C;
    void'(push(K_STORE, stream_addr(wl_iter), 2'd3, 1'b0, rnd64(), pc, 1'b0, 1'b0, 1'b0));
    void'(push(K_LOAD, stream_addr(wl_iter - st_dist(j, 0)), 2'd3, 1'b0, 64'd0, pc + 12'd4, 1'b0, 1'b0, 1'b0));
    void'(push(K_LOAD, stream_addr(wl_iter - st_dist(j, 1)) + 48'(off), size, j % 2 == 1, 64'd0, pc + 12'd8,
               1'b1, 1'b1, 1'b0));
    wl_iter++;
  endfunction

  function automatic void gen_stores_group();
    gen_path = 16'h0F0F;
    for (int n = 0; n < 4; n++) begin
      void'(push(K_STORE, wl_addr(gen_count) + 48'(8 * 512), 2'(rnd(4) == 0 ? 2 : 3), 1'b0, rnd64(),
                 12'h300 + 12'(n), n == 3, 1'b1, 1'b0));
      gen_count++;
    end
  endfunction

  function automatic void gen_loads_group();
    gen_path = 16'h0E0E;
    void'(push(K_LOAD, ro_addr(gen_count), 2'd3, 1'b0, 64'd0, 12'h320, 1'b0, 1'b0, 1'b0));
    void'(push(K_LOAD, ro_addr(gen_count + 1), 2'(rnd(4)), chance(50), 64'd0, 12'h324, 1'b1, 1'b0, 1'b0));
    gen_count += 2;
  endfunction

  // A store and a load from another doubleword with the same hash: the
  // load is suspect, its value right, and it needs a re-execution
  function automatic void gen_alias_group();
    bit [47:0] a;
    gen_path = 16'h0D0D;
    a = pool_addr(gen_count % 48);
    void'(push(K_STORE, a, 2'd3, 1'b0, rnd64(), 12'h330, 1'b0, 1'b0, 1'b0));
    void'(push(K_LOAD, alias_of(a), 2'd3, 1'b0, 64'd0, 12'h334, 1'b1, 1'b1, 1'b0));
    gen_count++;
  endfunction

  // Two four-byte stores fill one doubleword, the older one first, and a
  // four-byte load reads the older one's bytes
  int hv_load    [$];
  int hv_younger [$];

  function automatic void gen_halves();
    bit [47:0] d;
    int        younger;
    int        load;
    d = HV_BASE + 48'(8 * (wl_iter % 256));
    gen_path = 16'h2828;
    void'(push(K_STORE, d, 2'd2, 1'b0, rnd64(), 12'hA40, 1'b0, 1'b0, 1'b0));
    younger = push(K_STORE, d + 48'd4, 2'd2, 1'b0, rnd64(), 12'hA44, 1'b0, 1'b0, 1'b0);
    load = push(K_LOAD, d, 2'd2, wl_iter % 2 == 1, 64'd0, 12'hA48, 1'b1, 1'b1, 1'b0);
    hv_load.push_back(load);
    hv_younger.push_back(younger);
    if (hv_load.size() > 256) begin
      void'(hv_load.pop_front());
      void'(hv_younger.pop_front());
    end
    wl_iter++;
  endfunction

  function automatic int oldest_needed();
    int o;
    o = cm_cursor;
    if (live_stores.size() > 0 && live_stores[0] < o)
      o = live_stores[0];
    if (pass_list.size() > 0 && pass_list[0] < o)
      o = pass_list[0];
    if (vq_head != vq_tail && vq_seq[vq_head % VQ][0] < o)
      o = vq_seq[vq_head % VQ][0];
    return o;
  endfunction

  function automatic bit gen_more();
    if (frontier - oldest_needed() > RING - 1024 || k_gen_budget == 0)
      return 1'b0;
    if (k_gen_budget > 0 && k_gen != GEN_OFF)
      k_gen_budget--;
    case (k_gen)
      GEN_RANDOM: gen_random_group();
      GEN_WL_B:   gen_workload(1'b0);
      GEN_WL_A:   gen_workload(1'b1);
      GEN_STORES: gen_stores_group();
      GEN_LOADS:  gen_loads_group();
      GEN_ALIAS:  gen_alias_group();
      GEN_STREAM: gen_stream();
      GEN_HALVES: gen_halves();
      default:    return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ==========================================================================
  // Output checks: unknown values and reset behaviour
  // ==========================================================================

  function automatic void check_known();
    if ($isunknown({rn_ready, rn_recover_ready, rn_rsp_valid, ld0_ready, ld1_ready, ld0_rsp_valid,
                    ld1_rsp_valid, st_ready, st_drain_index, st_drain_color, cm_ready, cm_rsp_valid,
                    l1_drain_valid, l1_reexec_valid, l1_reexec_rsp_ready, scan_out}))
      fail("control output unknown after reset");
    if (rn_rsp_valid === 1'b1 && $isunknown({rn_rsp_bypass, rn_rsp_delay, rn_rsp_sq_tail, rn_rsp_lr_tail,
                                             rn_rsp_ssn_tail, rn_rsp_epoch}))
      fail("rename response fields unknown");
    if (cm_rsp_valid === 1'b1 && $isunknown({cm_rsp_flush, cm_rsp_lr_index, cm_rsp_epoch}))
      fail("commit verdict unknown");
    if (l1_drain_valid === 1'b1 && $isunknown({l1_drain_addr, l1_drain_mask}))
      fail("drain address or mask unknown");
    if (l1_reexec_valid === 1'b1 && $isunknown(l1_reexec_addr))
      fail("re-execution address unknown");
    if (ld0_rsp_valid === 1'b1 && $isunknown(ld0_rsp_status))
      fail("ld0 status unknown");
    if (ld1_rsp_valid === 1'b1 && $isunknown(ld1_rsp_status))
      fail("ld1 status unknown");
  endfunction

  // Readies of the request ports, then the valids of the unit's outputs
  string reset_port [13] = '{"rn_ready", "rn_recover_ready", "ld0_ready", "ld1_ready", "st_ready", "cm_ready",
                             "l1_reexec_rsp_ready", "rn_rsp_valid", "cm_rsp_valid", "ld0_rsp_valid",
                             "ld1_rsp_valid", "l1_drain_valid", "l1_reexec_valid"};

  function automatic bit [12:0] reset_ports_high();
    return {l1_reexec_valid === 1'b1, l1_drain_valid === 1'b1, ld1_rsp_valid === 1'b1, ld0_rsp_valid === 1'b1,
            cm_rsp_valid === 1'b1, rn_rsp_valid === 1'b1, l1_reexec_rsp_ready === 1'b1, cm_ready === 1'b1,
            st_ready === 1'b1, ld1_ready === 1'b1, ld0_ready === 1'b1, rn_recover_ready === 1'b1,
            rn_ready === 1'b1};
  endfunction

  // Requests in the order of the readies
  function automatic bit [6:0] requests_high();
    return {l1_reexec_rsp_valid === 1'b1, cm_valid === 1'b1, st_valid === 1'b1, ld1_valid === 1'b1,
            ld0_valid === 1'b1, rn_recover_valid === 1'b1, rn_valid === 1'b1};
  endfunction

  function automatic string port_names(bit [12:0] ports);
    string names;
    names = "";
    for (int p = 0; p < 13; p++)
      if (ports[p])
        names = names == "" ? reset_port[p] : {names, ", ", reset_port[p]};
    return names;
  endfunction

  // Outputs as sampled at a rising edge of clk. No request port takes a
  // transfer from edge 4 after the fall of rst_n to edge 4 after its
  // release. The valids still hold their old values at edge 4 and are low
  // from edge 5 on.
  function automatic void check_reset_edge();
    bit [12:0] high;
    high = reset_ports_high();
    if (reset_span(4, 4) && high[6:0] != '0)
      fail($sformatf("%s high at %s, within a core reset", port_names({6'd0, high[6:0]}), reset_edge_name()));
    if (reset_span(5, 4) && high[12:7] != '0)
      fail($sformatf("%s high at %s, within a core reset", port_names({high[12:7], 7'd0}), reset_edge_name()));
  endfunction

  function automatic void check_reset_ports(int e);
    if (rst_n === 1'b1 && rst_last_low >= 3) begin
      if (rst_high >= 6 && (ld0_ready !== 1'b1 || ld1_ready !== 1'b1 || st_ready !== 1'b1))
        fail("load or store port not ready out of reset");
      if (rst_high >= 6 && l1_reexec_rsp_ready !== 1'b1)
        fail("l1_reexec_rsp_ready low out of reset");
      if (rst_high <= 128 && (rn_ready === 1'b1 || cm_ready === 1'b1))
        fail($sformatf("rn_ready or cm_ready high %0d cycles after reset, before the sweep ends", rst_high));
      if (sweep_rise < 0 && rn_ready === 1'b1)
        sweep_rise = rst_high;
      if (cm_rise < 0 && cm_ready === 1'b1)
        cm_rise = rst_high;
      if ((sweep_rise < 0 || cm_rise < 0) && rst_high == 150)
        fail("rn_ready or cm_ready still low 150 cycles after reset");
    end
  endfunction

  // ==========================================================================
  // Forwarding from narrower stores
  // ==========================================================================

  // Stores sent on st_, by entry, newest last. Squashed stores are kept,
  // because their S1 write still sets the entry's size.
  int       nw_edge [64][$];
  bit [1:0] nw_size [64][$];

  function automatic void narrow_store_sent(int e, bit [5:0] index, bit [1:0] size);
    nw_edge[index].push_back(e);
    nw_size[index].push_back(size);
    if (nw_edge[index].size() > 4) begin
      void'(nw_edge[index].pop_front());
      void'(nw_size[index].pop_front());
    end
  endfunction

  // A status 0 result of a load accepted at edge t forwards from the last
  // store accepted on its entry at edge t - 2 or before
  function automatic void narrow_result(int p, int slot, logic [1:0] status);
    int t;
    int index;
    int found;
    if (status !== 2'd0)
      return;
    t     = lf_t[p][slot];
    index = int'(lf_index[p][slot]);
    found = -1;
    for (int i = nw_edge[index].size() - 1; i >= 0 && found < 0; i--)
      if (nw_edge[index][i] <= t - 2)
        found = i;
    if (found < 0) begin
      fail($sformatf("ld%0d result with status 0 on entry %0d at edge %0d, which no store has written", p, index, t));
      return;
    end
    if (nw_size[index][found] < lf_size[p][slot])
      c_narrow++;
  endfunction

  // ==========================================================================
  // Load results
  // ==========================================================================

  function automatic void load_results(int e);
    for (int p = 0; p < 2; p++) begin
      int        slot;
      logic      valid;
      logic [1:0] status;
      logic [63:0] data;
      slot   = (e - 5) & 7;
      valid  = p == 0 ? ld0_rsp_valid : ld1_rsp_valid;
      status = p == 0 ? ld0_rsp_status : ld1_rsp_status;
      data   = p == 0 ? ld0_rsp_data : ld1_rsp_data;
      if (lf_valid[p][slot] && lf_t[p][slot] != e - 5)
        lf_valid[p][slot] = 1'b0;
      if (valid === 1'b1 && !lf_valid[p][slot]) begin
        fail($sformatf("ld%0d result with no request 5 cycles before", p));
        continue;
      end
      if (valid !== 1'b1 && lf_valid[p][slot]) begin
        fail($sformatf("ld%0d request accepted at edge %0d gave no result at edge %0d", p, e - 5, e));
        lf_valid[p][slot] = 1'b0;
        continue;
      end
      if (!lf_valid[p][slot])
        continue;
      lf_valid[p][slot] = 1'b0;
      stat_status[status]++;
      if (status == 2'd1)
        c_retry++;
      narrow_result(p, slot, status);
      if (status == 2'd3) begin
        fail($sformatf("ld%0d returned reserved status 3", p));
        continue;
      end
      if (status != 2'd0 && data !== 64'd0)
        fail($sformatf("ld%0d data %h with status %0d, expected 0", p, data, status));
      if (lf_probe[p][slot]) begin
        bit [2:0] allow;
        string    why;
        allow = lf_allow[p][slot];
        probe_done++;
        if (!allow[status])
          fail($sformatf("ld%0d probe of entry %0d color %0d at edge %0d: status %0d, allowed mask %b",
                         p, lf_index[p][slot], lf_color[p][slot], lf_t[p][slot], status, allow));
        if (status == 2'd0 && !model.entry_forward_ok(int'(lf_index[p][slot]), lf_off[p][slot], lf_size[p][slot],
                                                      lf_sign[p][slot], data, why))
          fail($sformatf("ld%0d probe of entry %0d: %s", p, lf_index[p][slot], why));
        if (lf_seq[p][slot] == -2)
          rp_accept = lf_t[p][slot];
        continue;
      end
      begin
        int       s;
        int       r;
        int       pr;
        bit [2:0] allow;
        string    why;
        s  = lf_seq[p][slot];
        r  = ri(s);
        if (!token_ok(s, lf_token[p][slot]) || in_state[r] != S_RENAMED)
          continue;
        // A flush that the core has not seen yet may have freed the entry, so
        // a mismatch stands only if the load reaches its verdict.
        pr = ri(in_pred_seq[r]);
        allow = model.status_allowed(in_exec_edge[pr], in_drain_edge[pr], in_pass_edge[pr], lf_t[p][slot]);
        if (!allow[status] && in_why[r] == "")
          in_why[r] = $sformatf("ld%0d load seq %0d on store seq %0d (entry %0d) at edge %0d: status %0d, allowed mask %b (store executed %0d, drained %0d, pointer passed %0d)",
                                p, s, in_pred_seq[r], in_pred_pos[r][5:0], lf_t[p][slot], status, allow,
                                in_exec_edge[pr], in_drain_edge[pr], in_pass_edge[pr]);
        if (status == 2'd0) begin
          if (!model.forward_ok(in_addr[pr], in_size[pr], in_data[pr], in_addr[r][2:0], in_size[r], in_sign[r], data, why) &&
              in_why[r] == "")
            in_why[r] = $sformatf("ld%0d load seq %0d from store seq %0d: %s", p, s, in_pred_seq[r], why);
          in_value[r]     = data;
          in_has_value[r] = 1'b1;
          in_fwd_value[r] = 1'b1;
          in_l1_after_2[r] = 1'b0;
          in_state[r]     = S_DONE;
          in_forwards[r]++;
          c_forward++;
        end
        else if (status == 2'd1) begin
          in_ready_at[r] = e + 1 + rnd(k_retry_delay);
          issue_seq.push_back(s);
          issue_tok.push_back(in_token[r]);
        end
        else begin
          in_value[r]     = model.l1_load(in_addr[r], in_size[r], in_sign[r]);
          in_has_value[r] = 1'b1;
          in_fwd_value[r] = 1'b0;
          in_l1_after_2[r] = 1'b1;
          in_read_edge[r] = e;
          in_state[r]     = S_DONE;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Drain pointer
  // ==========================================================================

  function automatic void pointer_observe(int e);
    bit [6:0] pointer;
    pointer = {st_drain_color, st_drain_index};
    if (pos_passed(pointer, m_drained_pos))
      fail($sformatf("drain pointer %h has passed position %h before its drain handshake", pointer, m_drained_pos));
    while (pass_list.size() > 0) begin
      int s;
      s = pass_list[0];
      if (!pos_passed(pointer, in_pos[ri(s)])) begin
        if (e - in_drain_edge[ri(s)] > 12)
          fail($sformatf("drain pointer %h stuck %0d cycles after the drain of store seq %0d at position %h",
                         pointer, e - in_drain_edge[ri(s)], s, in_pos[ri(s)]));
        break;
      end
      in_pass_edge[ri(s)] = e;
      model.entry_passed(int'(in_pos[ri(s)][5:0]), s, e);
      void'(pass_list.pop_front());
    end
  endfunction

  // ==========================================================================
  // L1: re-execution reads, drains and re-execution data
  // ==========================================================================

  // The port carries only a doubleword, so a request is matched against the
  // loads that the rules send to the L1, in program order
  function automatic void reexec_accept(int e, bit [47:0] addr);
    int t;
    int first_undrained;
    c_reexec++;
    w_reexec++;
    if (addr[2:0] != 3'd0)
      fail($sformatf("re-execution address %h not doubleword aligned", addr));
    first_undrained = live_stores.size() > 0 ? live_stores[0] : 32'h7FFF_FFFF;
    if (model.rx_match(addr[47:3], first_undrained, rx_valid_since) == -1) begin
      string seen;
      seen = "";
      for (int v = vq_head; v != vq_tail; v++)
        for (int k = 0; k < vq_n[v % VQ]; k++)
          if (in_kind[ri(vq_seq[v % VQ][k])] == K_LOAD && in_addr[ri(vq_seq[v % VQ][k])][47:3] == addr[47:3])
            seen = {seen, $sformatf(" load seq %0d (%s)", vq_seq[v % VQ][k], in_rule_why[ri(vq_seq[v % VQ][k])])};
      fail($sformatf("re-execution of %h that no load needs at this point; oldest undrained store seq %0d; committed loads of that doubleword:%s",
                     addr, live_stores.size() > 0 ? live_stores[0] : -1, seen));
    end
    log_rx_edge.push_back(e);
    log_rx_dw.push_back(addr[47:3]);
    if (rx_lat_force.size() > 0)
      t = e + rx_lat_force.pop_front();
    else
      t = e + k_rx_lat_min + rnd(k_rx_lat_max - k_rx_lat_min + 1);
    if (rx_time.size() > 0 && rx_time[rx_time.size() - 1] > t)
      t = rx_time[rx_time.size() - 1];
    rx_time.push_back(t);
    rx_data.push_back(model.l1_read(addr[47:3]));
  endfunction

  // Re-execution rule of a load at its commit. A load behind a flush that
  // the bench has already seen coming may be re-executed or not, depending
  // on how far it got before the flush.
  function automatic void reexec_expect(int seq, bit squashed);
    int r;
    int pr;
    r  = ri(seq);
    pr = in_pred_seq[r] >= 0 ? ri(in_pred_seq[r]) : r;
    in_rule_why[r] = model.load_committed(seq, squashed, in_addr[r], in_size[r], in_byp[r], in_dly[r], in_cm_fwd[r],
                                          in_cm_refetch[r], in_pred_seq[r] >= 0 ? in_ssn[pr] : 0, in_addr[pr],
                                          in_size[pr], in_accept[r], in_rsp_edge[r]);
  endfunction

  function automatic void drain_accept(int e);
    string why;
    int    s;
    int    r;
    foreach (drain_banned[i])
      if (drain_banned[i] == l1_drain_addr[47:3])
        fail($sformatf("drain of %h, the address of a store from a group that was dropped", l1_drain_addr));
    s = model.drain_take(l1_drain_addr, l1_drain_data, l1_drain_mask, why);
    if (s < 0) begin
      fail(why);
      return;
    end
    r = ri(s);
    c_drained++;
    w_drained++;
    last_progress = e;
    if (live_stores.size() == 0 || live_stores[0] != s)
      fail($sformatf("drained store seq %0d is not the oldest undrained store", s));
    else
      void'(live_stores.pop_front());
    in_drain_edge[r] = e;
    model.store_drained(s, e);
    model.entry_drained(int'(in_pos[r][5:0]), s, e);
    m_drained_pos = pos_next(in_pos[r]);
    pass_list.push_back(s);
    if (in_state[r] == S_COMMITTED)
      in_state[r] = S_RETIRED;
  endfunction

  function automatic void l1_step(int e);
    bit reexec_go;
    bit drain_go;
    l1_reexec_ready = !k_reexec_block && chance(k_reexec_ready);
    l1_drain_ready  = !k_drain_block && chance(k_drain_ready);
    reexec_go = l1_reexec_valid === 1'b1 && l1_reexec_ready === 1'b1;
    drain_go  = l1_drain_valid === 1'b1 && l1_drain_ready === 1'b1;
    if (l1_reexec_valid !== 1'b1)
      rx_valid_since = e;

    // reads before the drain of the same edge
    if (reexec_go)
      reexec_accept(e, l1_reexec_addr);
    if (drain_go)
      drain_accept(e);

    // re-execution data, in request order
    if (!rx_offer && rx_time.size() > 0 && rx_time[0] <= e && !chance(k_rx_rsp_idle))
      rx_offer = 1'b1;
    l1_reexec_rsp_valid = rx_offer;
    l1_reexec_rsp_data  = rx_offer ? rx_data[0] : 64'd0;
    if (rx_offer && l1_reexec_rsp_ready === 1'b1) begin
      log_rsp_edge.push_back(e);
      log_rsp_data.push_back(rx_data[0]);
      void'(rx_time.pop_front());
      void'(rx_data.pop_front());
      rx_offer = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Rename responses
  // ==========================================================================

  function automatic void rename_response(int e);
    int h;
    int n;
    int nst;
    bit wrapped;
    if (pend_head == pend_tail) begin
      if (rec_drop_groups > 0)
        fail($sformatf("rename response with no group waiting, after the recovery at edge %0d dropped %0d groups",
                       rec_drop_edge, rec_drop_groups));
      else
        fail("rename response with no group waiting");
      return;
    end

    // old epoch: a group that a flush seen by the core has squashed
    if (rn_rsp_epoch !== core_epoch) begin
      while (pend_head != pend_tail) begin
        h = pend_head % PEND;
        if (pend_gen[h] == core_gen)
          break;
        pend_head++;
        c_drop_loads += pend_loads[h];
        if (pend_epoch[h] == rn_rsp_epoch) begin
          c_stale_rsp++;
          return;
        end
      end
      fail("rename response of an old epoch matches no group");
      return;
    end
    while (pend_head != pend_tail && pend_gen[pend_head % PEND] != core_gen) begin
      c_drop_loads += pend_loads[pend_head % PEND];
      pend_head++;
    end
    if (pend_head == pend_tail) begin
      fail("rename response after its group was dropped by a flush or recovery");
      return;
    end
    h = pend_head % PEND;
    pend_head++;
    rec_drop_groups = 0;
    n = pend_n[h];
    last_progress = e;
    stat_groups++;

    // SSN wrap
    nst = 0;
    for (int k = 0; k < n; k++)
      if (in_kind[ri(pend_seq[h][k])] == K_STORE)
        nst++;
    wrapped = 1'b0;
    if (nst > 0) begin
      if (m_ssn_tail + nst > 65535)
        wrapped = 1'b1;
      else if (m_ssn_tail + nst >= 65528 && rn_rsp_ssn_tail == 16'(1 + nst))
        wrapped = 1'b1;
    end
    if (wrapped) begin
      ssn_wraps++;
      note($sformatf("SSN wrap after SSN %0d", m_ssn_tail - 1));
      if (live_stores.size() > 0)
        fail("SSN wrap while stores are still in the queue");
      pw_valid = ck_valid && ck_gen == core_gen;
      pw_last  = ck_last;
      pw_sq    = ck_sq;
      pw_lr    = ck_lr;
      pw_ssn   = ck_ssn;
      m_ssn_tail = 1;
      model.lw_clear();
    end

    for (int k = 0; k < 4; k++) begin
      int       s;
      int       r;
      bit [6:0] got;
      got = {rn_rsp_sq_color[k], rn_rsp_sq_index[6*k +: 6]};
      if (k >= n) begin
        if (rn_rsp_bypass[k] || rn_rsp_delay[k] || got != 7'd0 || rn_rsp_lr_index[8*k +: 8] != 8'd0)
          fail($sformatf("rename response slot %0d is empty but has fields set", k));
        continue;
      end
      s = pend_seq[h][k];
      r = ri(s);
      in_rsp_edge[r] = e;
      in_renames[r]++;
      if (in_kind[r] == K_STORE) begin
        bit [6:0] expect_pos;
        expect_pos = m_sq_tail;
        if (!sq_n_known && int'(expect_pos[5:0]) >= 48 && got == {~expect_pos[6], 6'd0}) begin
          sq_n       = int'(expect_pos[5:0]);
          sq_n_known = 1'b1;
          note($sformatf("store queue has %0d entries", sq_n));
          expect_pos = got;
        end
        if (!sq_n_known && got[5:0] == 6'd63) begin
          sq_n       = 64;
          sq_n_known = 1'b1;
          note("store queue has 64 entries");
        end
        if (got !== expect_pos)
          fail($sformatf("store seq %0d got queue position %h, expected %h", s, got, expect_pos));
        if (rn_rsp_bypass[k] || rn_rsp_delay[k] || rn_rsp_lr_index[8*k +: 8] != 8'd0)
          fail($sformatf("rename response slot %0d holds a store but has load fields set", k));
        if (model.entry_busy(int'(got[5:0])))
          fail($sformatf("queue entry %0d allocated again before its store drained", got[5:0]));
        model.entry_alloc(int'(got[5:0]), got[6], s);
        pos_owner[got] = s;
        in_pos[r]   = got;
        in_ssn[r]   = m_ssn_tail;
        m_ssn_tail  = m_ssn_tail + 1;
        m_sq_tail   = pos_next(got);
        in_state[r] = S_RENAMED;
        in_ready_at[r] = e + rnd(k_st_delay + 1);
        live_stores.push_back(s);
        exec_seq.push_back(s);
        exec_tok.push_back(in_token[r]);
      end
      else if (in_kind[r] == K_LOAD) begin
        bit [7:0] lr;
        bit       byp;
        bit       dly;
        lr  = rn_rsp_lr_index[8*k +: 8];
        byp = rn_rsp_bypass[k];
        dly = rn_rsp_delay[k];
        if (lr !== m_lr_tail)
          fail($sformatf("load seq %0d got load record entry %0d, expected %0d", s, lr, m_lr_tail));
        if (lr_busy[lr])
          fail($sformatf("load record entry %0d allocated again before its load committed", lr));
        lr_busy[lr]     = 1'b1;
        in_lr[r]        = lr;
        in_tail_pos[r]  = m_sq_tail;
        in_tail_ssn[r]  = m_ssn_tail;
        in_byp[r]       = byp;
        in_dly[r]       = dly;
        in_pred_seq[r]  = -1;
        m_lr_tail       = m_lr_tail + 8'd1;
        w_loads++;
        if (byp && dly)
          fail($sformatf("load seq %0d is both bypassed and delayed", s));
        if (first_group_check && (byp || dly))
          fail($sformatf("load seq %0d predicted in the first group after the sweep", s));
        if (pend_edge[h] > ctrl_stable && !ctrl_value[0] && (byp || dly))
          fail($sformatf("load seq %0d predicted with PREDICT_EN clear", s));
        if (pend_edge[h] > ctrl_stable && !ctrl_value[1] && byp)
          fail($sformatf("load seq %0d bypassed with BYPASS_EN clear", s));
        if (byp || dly) begin
          bit [6:0] pred;
          int       ps;
          int       pri;
          pred = got;
          ps   = pos_owner[pred];
          pri  = ri(ps);
          c_pred++;
          w_pred++;
          if (byp) begin
            c_byp++;
            w_byp++;
          end
          else
            c_dly++;
          in_pred_pos[r] = pred;
          if (ps < 0 || ps >= s || in_kind[pri] != K_STORE || in_dead[pri] || in_state[pri] < S_RENAMED ||
              in_pos[pri] != pred) begin
            fail($sformatf("load seq %0d predicted position %h, which holds no older store in the queue", s, pred));
            in_byp[r] = 1'b0;
            in_dly[r] = 1'b0;
          end
          else begin
            in_pred_seq[r] = ps;
            if (in_drain_edge[pri] >= 0 && in_drain_edge[pri] <= pend_edge[h] - 2)
              fail($sformatf("load seq %0d predicted store seq %0d, which drained at edge %0d before the group arrived at edge %0d",
                             s, ps, in_drain_edge[pri], pend_edge[h]));
          end
        end
        if (in_renames[r] == 1) begin
          in_first_byp[r]  = in_byp[r];
          in_first_dly[r]  = in_dly[r];
          in_first_pred[r] = in_pred_seq[r];
        end
        in_state[r]     = S_RENAMED;
        in_wait_from[r] = e;
        if (in_byp[r]) begin
          in_ready_at[r] = e + rnd(k_ld_delay + 1);
          issue_seq.push_back(s);
          issue_tok.push_back(in_token[r]);
        end
        else begin
          in_ready_at[r] = e + rnd((in_dly[r] ? k_dly_delay : k_np_delay) + 1);
          read_seq.push_back(s);
          read_tok.push_back(in_token[r]);
        end
      end
      else begin
        if (rn_rsp_bypass[k] || rn_rsp_delay[k] || got != 7'd0 || rn_rsp_lr_index[8*k +: 8] != 8'd0)
          fail($sformatf("rename response slot %0d holds neither kind but has fields set", k));
        in_state[r] = S_DONE;
      end
    end

    if (rn_rsp_sq_tail !== m_sq_tail)
      fail($sformatf("rename response queue tail %h, expected %h", rn_rsp_sq_tail, m_sq_tail));
    if (rn_rsp_lr_tail !== m_lr_tail)
      fail($sformatf("rename response load record tail %0d, expected %0d", rn_rsp_lr_tail, m_lr_tail));
    if (rn_rsp_ssn_tail !== 16'(m_ssn_tail))
      fail($sformatf("rename response SSN tail %0d, expected %0d", rn_rsp_ssn_tail, 16'(m_ssn_tail)));
    if (rn_rsp_epoch !== pend_epoch[h])
      fail("rename response epoch differs from the request's");
    first_group_check = 1'b0;

    // checkpoint for a later recovery
    ck_valid = 1'b1;
    ck_gen   = core_gen;
    ck_last  = pend_seq[h][n - 1];
    ck_sq    = m_sq_tail;
    ck_lr    = m_lr_tail;
    ck_ssn   = m_ssn_tail;
  endfunction

  // Diagnosis of a wrong value: the load's timing and its older stores to
  // the same doubleword
  function automatic string load_history(int seq);
    string h;
    int    r;
    r  = ri(seq);
    h = $sformatf("load seq %0d: accepted at rename %0d, answered %0d, value read at %0d, committed %0d (%s); youngest older SSN %0d",
                  seq, in_accept[r], in_rsp_edge[r], in_read_edge[r], in_commit_edge[r], in_rule_why[r], in_tail_ssn[r] - 1);
    for (int s = seq - 1, n = 0; s >= 0 && s > seq - 400 && n < 3; s--) begin
      int q;
      q = ri(s);
      if (in_dead[q] || in_kind[q] != K_STORE || in_addr[q][47:3] != in_addr[r][47:3])
        continue;
      h = {h, $sformatf("; older store seq %0d SSN %0d at %h size %0d: answered %0d, executed %0d, committed %0d, drained %0d",
                        s, in_ssn[q], in_addr[q], in_size[q], in_rsp_edge[q], in_exec_edge[q], in_commit_edge[q], in_drain_edge[q])};
      n++;
    end
    return h;
  endfunction

  // ==========================================================================
  // Commit verdicts
  // ==========================================================================

  function automatic void verdict(int e);
    int  v;
    bit  flush;
    int  fseq;
    if (vq_head == vq_tail) begin
      fail("commit verdict with no group waiting");
      return;
    end
    v     = vq_head % VQ;
    flush = vq_flush[v];
    fseq  = vq_fseq[v];
    last_progress = e;
    stat_verdicts++;

    if (cm_rsp_flush !== flush) begin
      if (flush) begin
        int r;
        r = ri(fseq);
        note(load_history(fseq));
        fail($sformatf("no flush for load seq %0d (entry %0d, address %h, size %0d): committed %h, memory holds %h (bypass %0d, delay %0d, predicted store seq %0d SSN %0d)",
                       fseq, in_lr[r], in_addr[r], in_size[r], in_value[r],
                       model.load_from(model.arch_read(in_addr[r][47:3]), in_addr[r][2:0], in_size[r], in_sign[r]),
                       in_byp[r], in_dly[r], in_pred_seq[r], in_pred_seq[r] >= 0 ? in_ssn[ri(in_pred_seq[r])] : 0));
      end
      else
        fail($sformatf("flush of a group whose loads are all correct (load record entry %0d, group of %0d at seq %0d)",
                       cm_rsp_lr_index, vq_n[v], vq_seq[v][0]));
    end
    else if (flush && cm_rsp_lr_index !== vq_lr[v]) begin
      note(load_history(fseq));
      fail($sformatf("flush names load record entry %0d, expected %0d", cm_rsp_lr_index, vq_lr[v]));
    end
    if (cm_rsp_epoch !== (core_epoch ^ flush))
      fail($sformatf("verdict epoch %0d, expected %0d", cm_rsp_epoch, core_epoch ^ flush));
    vq_head++;

    // loads and stores up to the wrong load are final
    for (int k = 0; k < vq_n[v]; k++) begin
      int s;
      int r;
      s = vq_seq[v][k];
      r = ri(s);
      if (flush && s >= fseq)
        break;
      if (in_kind[r] == K_LOAD) begin
        if (in_why[r] != "")
          fail(in_why[r]);
        in_state[r] = S_RETIRED;
        c_ver_lo++;
        c_ver_hi++;
        w_ver++;
      end
    end
    begin
      string miss;
      miss = model.rx_verdict(flush ? fseq : vq_seq[v][vq_n[v] - 1]);
      if (miss != "")
        fail(miss);
    end
    if (!flush) begin
      int last;
      last = vq_seq[v][vq_n[v] - 1];
      model.arch_release(last);
      model.lw_release(last);
      return;
    end

    // flush
    c_flush++;
    stat_flush_wrong++;
    last_flush_edge = e;
    in_flushes[ri(fseq)]++;
    in_force[ri(fseq)] = 1'b0;
    for (int k = 0; k < vq_n[v]; k++)
      if (vq_seq[v][k] >= fseq && in_kind[ri(vq_seq[v][k])] == K_LOAD)
        c_ver_hi++;
    if (live_stores.size() > 0 && live_stores[0] < fseq)
      fail($sformatf("flush of load seq %0d while older store seq %0d had not drained", fseq, live_stores[0]));
    for (int s = fseq; s < frontier; s++) begin
      int r;
      r = ri(s);
      if (!in_dead[r] && in_kind[r] == K_STORE && in_drain_edge[r] >= 0)
        fail($sformatf("store seq %0d, younger than flushed load seq %0d, was drained", s, fseq));
    end
    model.rx_flush(fseq, e);
    vq_tail = vq_head;
    model.arch_rollback(fseq);
    model.arch_release(fseq);
    model.lw_rollback(fseq);
    model.lw_release(fseq);
    model.drain_squash(fseq);
    begin
      int r;
      r = ri(fseq);
      m_sq_tail  = in_tail_pos[r];
      m_ssn_tail = in_tail_ssn[r];
      m_lr_tail  = in_lr[r];
    end
    squash_from(fseq);
    core_epoch = ~core_epoch;
    core_gen++;
    flush_gen++;
    rn_cursor = next_live(fseq);
    cm_cursor = rn_cursor;
    wp_active = 1'b0;
    ck_valid  = 1'b0;
  endfunction

  // ==========================================================================
  // Core L1 reads for loads that are not bypassed
  // ==========================================================================

  function automatic void core_reads(int e);
    int i;
    i = 0;
    while (i < read_seq.size()) begin
      int s;
      int r;
      bit go;
      s = read_seq[i];
      r = ri(s);
      if (!token_ok(s, read_tok[i]) || in_state[r] != S_RENAMED) begin
        read_seq.delete(i);
        read_tok.delete(i);
        continue;
      end
      go = e >= in_ready_at[r];
      if (in_dly[r])
        go = go && in_pass_edge[ri(in_pred_seq[r])] >= 0;
      else if (k_np_conservative)
        go = go && (live_stores.size() == 0 || live_stores[0] > s);
      if (!go) begin
        i++;
        continue;
      end
      in_value[r]     = model.l1_load(in_addr[r], in_size[r], in_sign[r]);
      in_has_value[r] = 1'b1;
      in_fwd_value[r] = 1'b0;
      in_l1_after_2[r] = 1'b0;
      in_read_edge[r] = e;
      in_state[r]     = S_DONE;
      read_seq.delete(i);
      read_tok.delete(i);
    end
  endfunction

  // ==========================================================================
  // Recovery
  // ==========================================================================

  function automatic void recovery_accept(int e);
    rec_offer = 1'b0;
    rec_edge  = e;
    c_recoveries++;
    if (rec_offer_fgen != flush_gen) begin
      c_recoveries_dropped++;
      return;
    end
    squash_from(wp_last_good + 1);
    m_sq_tail  = wp_sq;
    m_lr_tail  = wp_lr;

    // Groups still waiting for a response are dropped here, because the
    // unit never answers them and no later response may come to clear them.
    rec_drop_edge   = e;
    rec_drop_groups = pend_tail - pend_head;
    while (pend_head != pend_tail) begin
      c_drop_loads += pend_loads[pend_head % PEND];
      pend_head++;
    end

    // a checkpoint from before an SSN wrap holds a larger SSN tail, and the
    // unit restarts at 1 instead
    m_ssn_tail = wp_ssn > m_ssn_tail ? 1 : wp_ssn;
    core_gen++;
    rn_cursor = next_live(wp_last_good + 1);
    wp_active = 1'b0;
  endfunction

  function automatic void recovery_step(int e);
    if (!rec_offer && wp_active && !rn_offer && rn_cursor >= wp_end) begin
      if (rec_force_edge > 0) begin
        if (e >= rec_force_edge) begin
          rec_offer = 1'b1;
          rec_force_edge = 0;
        end
      end
      else if (wp_wait > 0)
        wp_wait--;
      else
        rec_offer = 1'b1;
      if (rec_offer) begin
        rec_offer_fgen      = flush_gen;
        rn_recover_epoch    = core_epoch;
        rn_recover_sq_tail  = wp_sq;
        rn_recover_lr_tail  = wp_lr;
        rn_recover_ssn_tail = 16'(wp_ssn);
      end
    end
    rn_recover_valid = rec_offer;
    if (rec_offer && rn_recover_ready === 1'b1)
      recovery_accept(e);
  endfunction

  // Wrong path: junk groups after the last answered group, then a recovery
  function automatic void wrong_path_start(int groups);
    wp_active    = 1'b1;
    wp_last_good = ck_last;
    wp_sq        = ck_sq;
    wp_lr        = ck_lr;
    wp_ssn       = ck_ssn;
    wp_wait      = rnd(12);
    gen_path     = 16'hBAD0;
    for (int g = 0; g < groups; g++) begin
      int n;
      n = 1 + rnd(4);
      for (int k = 0; k < n; k++) begin
        int kind;
        kind = rnd(3);
        void'(push(kind, pool_addr(rnd(8)) + 48'(8 * rnd(4)), 2'd3, 1'b0, rnd64(), 12'h7F0 + 12'(k), k == n - 1,
                   1'b0, 1'b1));
      end
    end
    wp_end = frontier;
  endfunction

  // ==========================================================================
  // Rename requests
  // ==========================================================================

  function automatic void rename_accept(int e);
    int t;
    rn_offer = 1'b0;
    if (rn_offer_fgen != flush_gen) begin
      c_drop_loads += rn_offer_loads;
      return;
    end
    if (rn_offer_loads > 2) begin
      wide_accept_edge = e;
      stat_wide++;
    end
    t = pend_tail % PEND;
    if (pend_tail - pend_head >= PEND) begin
      fail("more than 64 rename groups without a response");
      return;
    end
    for (int k = 0; k < rn_offer_n; k++) begin
      pend_seq[t][k] = rn_offer_seq[k];
      in_state[ri(rn_offer_seq[k])]  = S_SENT;
      in_accept[ri(rn_offer_seq[k])] = e;
    end
    pend_n[t]     = rn_offer_n;
    pend_gen[t]   = core_gen;
    pend_epoch[t] = core_epoch;
    pend_edge[t]  = e;
    pend_loads[t] = rn_offer_loads;
    pend_tail++;
    rn_cursor = next_live(rn_offer_seq[rn_offer_n - 1] + 1);
  endfunction

  function automatic bit rename_form();
    int s;
    int n;
    int nl;
    if (wp_active && rn_cursor >= wp_end)
      return 1'b0;
    if (rec_offer)
      return 1'b0;
    if (k_inflight_max > 0 && rn_cursor - cm_cursor >= k_inflight_max)
      return 1'b0;
    s  = rn_cursor;
    n  = 0;
    nl = 0;
    while (n < k_max_slots) begin
      int r;
      if (s >= frontier) begin
        if (n > 0 || wp_active || !gen_more())
          break;
      end
      r = ri(s);
      if (in_dead[r]) begin
        s++;
        continue;
      end
      if (in_kind[r] == K_LOAD && nl == (k_wide ? 4 : 2))
        break;
      rn_offer_seq[n] = s;
      n++;
      if (in_kind[r] == K_LOAD)
        nl++;
      s++;
      if (in_eog[r])
        break;
    end
    if (n == 0)
      return 1'b0;
    rn_offer_n     = n;
    rn_offer_loads = nl;
    rn_offer_fgen  = flush_gen;
    rn_valid   = 1'b1;
    rn_epoch   = core_epoch;
    rn_load    = 4'd0;
    rn_store   = 4'd0;
    rn_pc_hash = 48'd0;
    rn_path    = in_path[ri(rn_offer_seq[0])];
    for (int k = 0; k < n; k++) begin
      int r;
      r = ri(rn_offer_seq[k]);
      rn_load[k]  = in_kind[r] == K_LOAD;
      rn_store[k] = in_kind[r] == K_STORE;
      rn_pc_hash[12*k +: 12] = in_pc[r];
    end
    return 1'b1;
  endfunction

  function automatic void rename_step(int e);
    if (wide_accept_edge == e - 1 && rn_ready === 1'b1)
      fail("rn_ready high in the cycle after a group of three or four loads");
    if (!rn_offer) begin
      rn_valid = 1'b0;
      if (!unit_out_of_reset() && !k_reset_probe)
        return;

      // the next group follows a recovery by one cycle at least
      if (rec_edge == e)
        return;
      if (k_recover > 0 && !wp_active && !rec_offer && ck_valid && ck_gen == core_gen &&
          rn_cursor >= frontier && rnd(10000) < k_recover)
        wrong_path_start(1 + rnd(3));
      if (chance(k_rn_idle))
        return;
      rn_offer = rename_form();
      if (!rn_offer)
        return;
    end
    rn_valid = 1'b1;
    if (rn_ready === 1'b1)
      rename_accept(e);
  endfunction

  // ==========================================================================
  // Store execute
  // ==========================================================================

  function automatic void store_step(int e);
    int pick;
    int i;
    st_valid = 1'b0;
    if (!unit_out_of_reset())
      return;
    pick = -1;
    if (st_force_seq >= 0 && e == st_force_edge) begin
      pick = st_force_seq;
      st_force_seq = -1;
    end
    i = 0;
    while (pick < 0 && !k_st_hold && i < exec_seq.size()) begin
      int s;
      int r;
      s = exec_seq[i];
      r = ri(s);
      if (!token_ok(s, exec_tok[i]) || in_state[r] != S_RENAMED) begin
        exec_seq.delete(i);
        exec_tok.delete(i);
        continue;
      end
      if (e >= in_ready_at[r])
        pick = s;
      i++;
    end
    if (pick < 0)
      return;
    begin
      int r;
      r = ri(pick);
      st_valid    = 1'b1;
      st_sq_index = in_pos[r][5:0];
      st_addr     = in_addr[r];
      st_data     = in_data[r];
      st_size     = in_size[r];
      if (st_ready !== 1'b1) begin
        fail("st_ready low out of reset");
        st_valid = 1'b0;
        return;
      end
      in_exec_edge[r] = e;
      in_state[r]     = S_DONE;
      model.entry_exec_at(int'(in_pos[r][5:0]), pick, e, in_addr[r], in_size[r], in_data[r]);
      narrow_store_sent(e, in_pos[r][5:0], in_size[r]);
    end
  endfunction

  // ==========================================================================
  // Load issue and probes
  // ==========================================================================

  function automatic void drive_load_port(int p, bit valid, bit [5:0] index, bit color, bit [2:0] off,
                                          bit [1:0] size, bit sign);
    if (p == 0) begin
      ld0_valid    = valid;
      ld0_sq_index = index;
      ld0_sq_color = color;
      ld0_offset   = off;
      ld0_size     = size;
      ld0_signed   = sign;
    end
    else begin
      ld1_valid    = valid;
      ld1_sq_index = index;
      ld1_sq_color = color;
      ld1_offset   = off;
      ld1_size     = size;
      ld1_signed   = sign;
    end
  endfunction

  function automatic void load_step(int e);
    bit used [2];
    used[0] = 1'b0;
    used[1] = 1'b0;
    drive_load_port(0, 1'b0, 6'd0, 1'b0, 3'd0, 2'd0, 1'b0);
    drive_load_port(1, 1'b0, 6'd0, 1'b0, 3'd0, 2'd0, 1'b0);

    // load held across the end of a core reset
    if (rp_active) begin
      drive_load_port(0, 1'b1, 6'd3, 1'b0, 3'd0, 2'd3, 1'b0);
      used[0] = 1'b1;
      if (ld0_ready === 1'b1) begin
        if (!unit_out_of_reset() && rst_n !== 1'b1)
          fail("ld0 accepted a request while rst_n is low");
        lf_valid[0][e & 7] = 1'b1;
        lf_seq[0][e & 7]   = -2;
        lf_probe[0][e & 7] = 1'b1;
        lf_index[0][e & 7] = 6'd3;
        lf_color[0][e & 7] = 1'b0;
        lf_off[0][e & 7]   = 3'd0;
        lf_size[0][e & 7]  = 2'd3;
        lf_sign[0][e & 7]  = 1'b0;
        lf_t[0][e & 7]     = e;
        lf_allow[0][e & 7] = 3'b100;
        rp_active = 1'b0;
      end
    end
    if (!unit_out_of_reset())
      return;

    // directed probes
    for (int i = 0; i < pr_edge.size(); i++) begin
      int p;
      if (pr_edge[i] != e)
        continue;
      p = pr_port[i];
      if (used[p])
        continue;
      used[p] = 1'b1;
      drive_load_port(p, 1'b1, pr_index[i], pr_color[i], pr_off[i], pr_size[i], pr_sign[i]);
      lf_valid[p][e & 7] = 1'b1;
      lf_seq[p][e & 7]   = -1;
      lf_probe[p][e & 7] = 1'b1;
      lf_index[p][e & 7] = pr_index[i];
      lf_color[p][e & 7] = pr_color[i];
      lf_off[p][e & 7]   = pr_off[i];
      lf_size[p][e & 7]  = pr_size[i];
      lf_sign[p][e & 7]  = pr_sign[i];
      lf_t[p][e & 7]     = e;
      lf_allow[p][e & 7] = pr_expect[i] != 3'd0 ? pr_expect[i] : model.entry_status(int'(pr_index[i]), pr_color[i], e);
    end
    for (int i = pr_edge.size() - 1; i >= 0; i--)
      if (pr_edge[i] <= e) begin
        pr_edge.delete(i);
        pr_port.delete(i);
        pr_index.delete(i);
        pr_color.delete(i);
        pr_off.delete(i);
        pr_size.delete(i);
        pr_sign.delete(i);
        pr_expect.delete(i);
      end

    // bypassed loads, oldest first
    for (int p = 0; p < 2; p++) begin
      int i;
      int pick;
      if (used[p])
        continue;
      pick = -1;
      i = 0;
      while (i < issue_seq.size()) begin
        int s;
        int r;
        int pr;
        bit go;
        s = issue_seq[i];
        r = ri(s);
        if (!token_ok(s, issue_tok[i]) || in_state[r] != S_RENAMED) begin
          issue_seq.delete(i);
          issue_tok.delete(i);
          continue;
        end
        go = e >= in_ready_at[r];
        if (go && k_ld_after_pass && in_pred_seq[r] >= 0)
          go = in_pass_edge[ri(in_pred_seq[r])] >= 0;
        else if (go && k_ld_wait_store && in_pred_seq[r] >= 0) begin
          pr = ri(in_pred_seq[r]);
          go = (in_exec_edge[pr] >= 0 && in_exec_edge[pr] <= e - 2) || in_pass_edge[pr] >= 0 ||
               e - in_wait_from[r] > 60;
        end
        if (go) begin
          pick = i;
          break;
        end
        i++;
      end
      if (pick < 0)
        continue;
      begin
        int s;
        int r;
        s = issue_seq[pick];
        r = ri(s);
        if ((p == 0 ? ld0_ready : ld1_ready) !== 1'b1) begin
          fail($sformatf("ld%0d_ready low out of reset", p));
          continue;
        end
        drive_load_port(p, 1'b1, in_pred_pos[r][5:0], in_pred_pos[r][6], in_addr[r][2:0], in_size[r], in_sign[r]);
        lf_valid[p][e & 7] = 1'b1;
        lf_seq[p][e & 7]   = s;
        lf_token[p][e & 7] = in_token[r];
        lf_probe[p][e & 7] = 1'b0;
        lf_index[p][e & 7] = in_pred_pos[r][5:0];
        lf_size[p][e & 7]  = in_size[r];
        lf_t[p][e & 7]     = e;
        issue_seq.delete(pick);
        issue_tok.delete(pick);
      end
    end
  endfunction

  // ==========================================================================
  // Commit
  // ==========================================================================

  // A directed run can make the core commit a chosen wrong value
  function automatic bit [63:0] committed_value(int r);
    return in_force[r] ? in_force_value[r] : in_value[r];
  endfunction

  function automatic void commit_accept(int e);
    int       v;
    bit       flush;
    int       fseq;
    bit [7:0] flr;
    bit       behind_flush;
    cm_offer = 1'b0;
    if (cm_offer_fgen != flush_gen)
      return;
    if (vq_tail - vq_head >= VQ) begin
      fail("too many commit groups without a verdict");
      return;
    end
    last_progress = e;
    flush = 1'b0;
    fseq  = -1;
    flr   = 8'd0;
    behind_flush = 1'b0;
    for (int x = vq_head; x != vq_tail; x++)
      if (vq_flush[x % VQ])
        behind_flush = 1'b1;
    for (int k = 0; k < cm_offer_n; k++) begin
      int s;
      int r;
      s = cm_offer_seq[k];
      r = ri(s);
      if (s == k_cm_open_seq)
        k_cm_gate_open = e + k_cm_open_gap;
      in_state[r]       = S_COMMITTED;
      in_commit_edge[r] = e;
      if (in_kind[r] == K_LOAD) begin
        bit [63:0] arch;
        c_cm_loads++;
        w_latency += e - in_accept[r];
        w_rsp_latency += in_rsp_edge[r] - in_accept[r];
        w_committed++;
        if (in_cm_fwd[r])
          w_fwd++;
        arch = model.arch_load(in_addr[r], in_size[r], in_sign[r]);
        lr_busy[in_lr[r]] = 1'b0;
        reexec_expect(s, behind_flush || flush);
        if (!flush && !model.same_value(committed_value(r), arch, in_size[r])) begin
          flush = 1'b1;
          fseq  = s;
          flr   = in_lr[r];
        end
      end
      else begin
        model.arch_store(s, in_addr[r], in_size[r], in_data[r]);
        model.drain_expect(s, in_addr[r], in_size[r], in_data[r]);
        model.lw_store(s, in_addr[r], in_ssn[r]);
      end
    end
    for (int s = cm_cursor; s < cm_offer_end; s++)
      if (!in_dead[ri(s)] && in_kind[ri(s)] == K_NONE)
        in_state[ri(s)] = S_RETIRED;
    v = vq_tail % VQ;
    for (int k = 0; k < cm_offer_n; k++)
      vq_seq[v][k] = cm_offer_seq[k];
    vq_n[v]     = cm_offer_n;
    vq_flush[v] = flush;
    vq_lr[v]    = flr;
    vq_fseq[v]  = fseq;
    vq_edge[v]  = e;
    vq_tail++;
    cm_cursor = next_live(cm_offer_end);
  endfunction

  function automatic bit commit_form(int e);
    int s;
    int n;
    int nl;
    int ns;
    bit ended;
    bit blocked;
    s  = cm_cursor;
    n  = 0;
    nl = 0;
    ns = 0;
    ended   = 1'b0;
    blocked = 1'b0;
    if (k_cm_gate_seq >= 0 && next_live(cm_cursor) >= k_cm_gate_seq && (k_cm_gate_open < 0 || e < k_cm_gate_open))
      return 1'b0;
    while (n < 3 && s < rn_cursor) begin
      int r;
      r = ri(s);
      if (in_dead[r]) begin
        s++;
        if (n == 0)
          cm_cursor = s;
        continue;
      end
      if (in_junk[r] || (wp_active && s > wp_last_good) || in_state[r] < S_DONE ||
          (k_cm_min_lat > 0 && e - in_rsp_edge[r] < k_cm_min_lat)) begin
        blocked = 1'b1;
        break;
      end
      if (in_kind[r] == K_NONE) begin
        s++;
        if (n == 0) begin
          in_state[r] = S_RETIRED;
          cm_cursor = s;
        end
        if (in_ecg[r] && n > 0) begin
          ended = 1'b1;
          break;
        end
        continue;
      end
      if ((in_kind[r] == K_LOAD && nl == 2) || (in_kind[r] == K_STORE && ns == 1)) begin
        ended = 1'b1;
        break;
      end
      cm_offer_seq[n] = s;
      n++;
      if (in_kind[r] == K_LOAD)
        nl++;
      else
        ns++;
      s++;
      if (in_ecg[r]) begin
        ended = 1'b1;
        break;
      end
    end
    if (s >= rn_cursor && !ended)
      blocked = 1'b1;
    if (n == 0)
      return 1'b0;
    if (k_cm_exact && !ended)
      return 1'b0;
    if (k_cm_full && !ended && !(nl == 2 && ns == 1) && cm_wait < 4) begin
      cm_wait++;
      return 1'b0;
    end
    cm_wait = 0;
    cm_offer_n    = n;
    cm_offer_end  = s;
    cm_offer_fgen = flush_gen;
    cm_valid       = 1'b1;
    cm_epoch       = core_epoch;
    cm_load        = 2'd0;
    cm_lr_index    = 16'd0;
    cm_addr        = 96'd0;
    cm_size        = 4'd0;
    cm_value       = 128'd0;
    cm_forwarded   = 2'd0;
    cm_refetched   = 2'd0;
    cm_store       = 1'b0;
    cm_store_order = 2'd0;
    begin
      int l;
      l = 0;
      for (int k = 0; k < n; k++) begin
        int r;
        r = ri(cm_offer_seq[k]);
        if (in_kind[r] == K_LOAD) begin
          cm_load[l]            = 1'b1;
          cm_lr_index[8*l +: 8] = in_lr[r];
          cm_addr[48*l +: 48]   = in_addr[r];
          cm_size[2*l +: 2]     = in_size[r];
          cm_value[64*l +: 64]  = committed_value(r);

          // set only for a value that a status 0 result or an L1 read after
          // status 2 gave, and never for a chosen one
          in_cm_fwd[r]     = in_fwd_value[r] && !in_force[r] && !k_fwd_hide;
          in_cm_refetch[r] = in_l1_after_2[r] && !in_force[r] && !k_refetch_hide;
          cm_forwarded[l]  = in_cm_fwd[r];
          cm_refetched[l]  = in_cm_refetch[r];
          l++;
        end
        else begin
          cm_store       = 1'b1;
          cm_store_order = 2'(l);
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void commit_step(int e);
    if (!cm_offer) begin
      cm_valid = 1'b0;
      if (!unit_out_of_reset() || k_cm_hold || chance(k_cm_idle))
        return;
      cm_offer = commit_form(e);
      if (!cm_offer)
        return;
    end
    cm_valid = 1'b1;
    if (cm_ready === 1'b1) begin
      log_cm_edge.push_back(e);
      log_cm_first.push_back(cm_offer_seq[0]);
      log_cm_store.push_back(cm_store);
      log_cm_epoch.push_back(cm_epoch);
      commit_accept(e);
    end
  endfunction

  // ==========================================================================
  // One cycle of the core and L1 models, at the falling edge of clk. Every
  // transfer decided here takes place at the next rising edge, e.
  // ==========================================================================

  function automatic void idle_inputs();
    rn_valid = rn_offer;
    rn_recover_valid = rec_offer;
    st_valid = 1'b0;
    cm_valid = cm_offer;
    ld0_valid = 1'b0;
    ld1_valid = 1'b0;
    rn_rsp_ready = 1'b0;
    cm_rsp_ready = 1'b0;
    l1_drain_ready = 1'b0;
    l1_reexec_ready = 1'b0;
    l1_reexec_rsp_valid = 1'b0;
  endfunction

  function automatic void engine_step();
    int e;
    e = now_edge + 1;

    // resets
    if (rst_n !== 1'b1) begin
      if (prev_rst_n)
        core_state_reset();
      rst_low++;
      rst_high = 0;
      if (rst_low >= 5)
        x_armed = 1'b1;
    end
    else begin
      if (!prev_rst_n) begin
        rst_last_low = rst_low;
        rst_low = 0;
      end
      rst_high++;
    end
    prev_rst_n = rst_n === 1'b1;
    if (x_armed)
      check_known();
    check_reset_ports(e);
    if (reset_rename_step(e))
      return;
    if (reset_entry_step())
      return;

    if (rst_n !== 1'b1 || rst_high <= 2) begin
      idle_inputs();
      load_step(e);
      if (k_reset_probe && rst_n === 1'b1)
        rename_step(e);
      return;
    end

    // results and responses that the unit presents now
    load_results(e);
    pointer_observe(e);
    l1_step(e);
    rn_rsp_ready = !k_rn_rsp_block && chance(k_rn_rsp_ready);
    if (rn_rsp_valid === 1'b1 && rn_rsp_ready === 1'b1)
      rename_response(e);
    cm_rsp_ready = !k_cm_rsp_block && chance(k_cm_rsp_ready) &&
                   !(k_verdict_hold >= 0 && vq_head != vq_tail && vq_seq[vq_head % VQ][vq_n[vq_head % VQ] - 1] >= k_verdict_hold);
    if (cm_rsp_valid === 1'b1 && cm_rsp_ready === 1'b1)
      verdict(e);

    // requests of the core
    core_reads(e);
    recovery_step(e);
    rename_step(e);
    store_step(e);
    load_step(e);
    commit_step(e);

    // progress
    if (!k_cm_hold && !k_drain_block && !k_reexec_block && !k_rn_rsp_block && !k_cm_rsp_block && !k_st_hold &&
        (pend_head != pend_tail || vq_head != vq_tail || model.drain_seq.size() > 0) && e - last_progress > 4000)
      fail("no rename response, verdict or drain for 4000 cycles with work outstanding");
    if (e - last_progress > 4000)
      last_progress = e;
  endfunction

  always @(negedge clk)
    engine_step();

  // waits on the rename and commit ports
  always @(posedge clk) begin
    if (rn_valid === 1'b1 && rn_ready !== 1'b1)
      w_rn_wait++;
    if (cm_valid === 1'b1 && cm_ready !== 1'b1)
      w_cm_wait++;
    if (cm_valid !== 1'b1)
      w_cm_empty++;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit  apb_busy;
  int  apb_waits;
  bit  apb_abandoned;
  real apb_done_ns;

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err);
    int waits;
    while (apb_busy)
      @(negedge apb_pclk);
    apb_busy = 1'b1;
    apb_abandoned = 1'b0;
    rdata = 32'd0;
    err   = 1'b0;
    @(negedge apb_pclk);
    if (apb_presetn !== 1'b1) begin
      apb_abandoned = 1'b1;
      apb_busy = 1'b0;
      return;
    end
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
        apb_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_done_ns = $realtime + 5.0;
        if ($isunknown({apb_pslverr, write ? 32'd0 : apb_prdata}))
          fail($sformatf("APB access to %h completed with unknown data or error", addr));
        rdata = apb_prdata;
        err   = apb_pslverr === 1'b1;
        break;
      end
      @(negedge apb_pclk);
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h not completed after 200 cycles", addr));
        break;
      end
    end
    apb_waits = waits;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (apb_abandoned)
      fail($sformatf("APB read of %h abandoned", addr));
    else if (err)
      fail($sformatf("APB read of %h completed with an error", addr));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        err;
    if (addr == R_CONTROL)
      ctrl_stable = 32'h7FFF_FFFF;
    apb_access(1'b1, addr, data, rdata, err);
    if (apb_abandoned)
      fail($sformatf("APB write of %h abandoned", addr));
    else if (err)
      fail($sformatf("APB write of %h completed with an error", addr));
    if (addr == R_CONTROL) begin
      ctrl_value  = data & 32'h3;
      ctrl_stable = now_edge + 40;
    end
  endtask

  task automatic set_control(input bit [31:0] value);
    bit [31:0] back;
    reg_write(R_CONTROL, value);
    reg_read(R_CONTROL, back);
    if (back !== (value & 32'h3))
      fail($sformatf("CONTROL reads %h after writing %h", back, value));
  endtask

  // ==========================================================================
  // Helpers of the tests
  // ==========================================================================

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit quiet();
    return rn_cursor >= frontier && !rn_offer && pend_head == pend_tail && !cm_offer && vq_head == vq_tail &&
           cm_cursor >= frontier && model.drain_seq.size() == 0 && live_stores.size() == 0 &&
           rx_time.size() == 0 && pass_list.size() == 0 && !wp_active && !rec_offer;
  endfunction

  task automatic wait_quiet(input int limit, input string where);
    int start;
    start = now_edge;
    while (!quiet()) begin
      @(negedge clk);
      if (now_edge - start > limit) begin
        fail($sformatf("%s: traffic did not drain within %0d cycles (rename at %0d of %0d, commit at %0d, %0d verdicts and %0d drains waiting)",
                       where, limit, rn_cursor, frontier, cm_cursor, vq_tail - vq_head, model.drain_seq.size()));
        return;
      end
    end
    cycles(12);
  endtask

  task automatic run_for(input int n);
    int start;
    start = now_edge;
    while (now_edge - start < n && stop_edge == 0)
      @(negedge clk);
  endtask

  task automatic stop_traffic(input string where);
    k_gen = GEN_OFF;
    k_recover = 0;
    k_cm_hold = 1'b0;
    k_st_hold = 1'b0;
    k_rn_rsp_block = 1'b0;
    k_cm_rsp_block = 1'b0;
    k_drain_block = 1'b0;
    k_reexec_block = 1'b0;
    wait_quiet(20000, where);
  endtask

  task automatic probe(input int at, input int port, input bit [6:0] pos, input bit [2:0] off,
                       input bit [1:0] size, input bit sign, input bit [2:0] expect_mask);
    pr_edge.push_back(at);
    pr_port.push_back(port);
    pr_index.push_back(pos[5:0]);
    pr_color.push_back(pos[6]);
    pr_off.push_back(off);
    pr_size.push_back(size);
    pr_sign.push_back(sign);
    pr_expect.push_back(expect_mask);
  endtask

  task automatic check_counter(input bit [11:0] addr, input string name, input int lo, input int hi);
    bit [31:0] value;
    reg_read(addr, value);
    if (int'(value) < lo || int'(value) > hi) begin
      if (lo == hi)
        fail($sformatf("%s reads %0d, expected %0d", name, value, lo));
      else
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, lo, hi));
    end
  endtask

  // Counters against the bench's own count of events since the last reset
  // or clear; a count that a dropped rename group may hold is a range
  task automatic check_counters(input string where);
    bit [31:0] trainings;
    bit [31:0] dropped;
    bit [31:0] status;
    check_counter(R_PREDICTED, "LOADS_PREDICTED", c_pred, c_pred + c_drop_loads);
    check_counter(R_BYPASSED, "LOADS_BYPASSED", c_byp, c_byp + c_drop_loads);
    check_counter(R_DELAYED, "LOADS_DELAYED", c_dly, c_dly + c_drop_loads);
    check_counter(R_VERIFIED, "LOADS_VERIFIED", c_ver_lo, c_ver_hi);
    check_counter(R_REEXECS, "REEXECUTIONS", c_reexec, c_reexec);
    check_counter(R_FLUSHES, "FLUSHES", c_flush, c_flush);
    check_counter(R_DRAINED, "STORES_DRAINED", c_drained, c_drained);
    check_counter(R_RETRIES, "FORWARD_RETRIES", c_retry, c_retry);
    check_counter(R_NARROW, "NARROW_FORWARDS", c_narrow, c_narrow);
    reg_read(R_TRAININGS, trainings);
    reg_read(R_DROPPED, dropped);
    // a load is trained once its verdict is known, even when an older flush
    // then squashes it, so the bound is every load accepted at commit
    if (int'(trainings) + int'(dropped) > c_cm_loads)
      fail($sformatf("TRAININGS %0d and TRAININGS_DROPPED %0d exceed the %0d loads committed", trainings, dropped, c_cm_loads));
    reg_read(R_STATUS, status);
    if (status !== {7'd0, 9'd0, 1'b0, 7'd0, 6'd0, core_epoch, 1'b0})
      fail($sformatf("STATUS reads %h when idle, expected epoch %0d and nothing in use", status, core_epoch));
    note($sformatf("%s: counters match (predicted %0d, bypassed %0d, delayed %0d, verified %0d, re-executed %0d, flushes %0d, drained %0d, retries %0d, narrow forwards %0d, trainings %0d, dropped %0d)",
                   where, c_pred, c_byp, c_dly, c_ver_lo, c_reexec, c_flush, c_drained, c_retry, c_narrow, trainings, dropped));
  endtask

  task automatic clear_counters();
    bit [31:0] back;
    reg_write(R_CONTROL, ctrl_value | 32'h10);
    counts_clear();
    reg_read(R_CONTROL, back);
    if (back !== ctrl_value)
      fail($sformatf("CONTROL reads %h after a counter clear, expected %h", back, ctrl_value));
    check_counter(R_VERIFIED, "LOADS_VERIFIED after clear", 0, 0);
    check_counter(R_DRAINED, "STORES_DRAINED after clear", 0, 0);
    check_counter(R_NARROW, "NARROW_FORWARDS after clear", 0, 0);
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    int start;
    start = now_edge;
    while (!(rst_high > 8 && rn_ready === 1'b1 && cm_ready === 1'b1)) begin
      @(negedge clk);
      if (now_edge - start > 400) begin
        fail("rename and commit never became ready after reset");
        return;
      end
    end
  endtask

  // Directed programs: one load or store a call
  function automatic int put(int kind, bit [47:0] addr, bit [1:0] size, bit [63:0] data, bit [11:0] pc,
                             bit eog, bit ecg);
    return push(kind, addr, size, 1'b0, data, pc, eog, ecg, 1'b0);
  endfunction

  // Stores only, in rename groups of four
  function automatic void store_run(int n);
    gen_path = 16'h0F0F;
    for (int i = 0; i < n; i++) begin
      void'(put(K_STORE, wl_addr(gen_count) + 48'(8 * 512), 2'd3, rnd64(), 12'h300 + 12'(i % 4),
                i % 4 == 3 || i == n - 1, 1'b1));
      gen_count++;
    end
  endfunction

  // Stores that move the queue tail to index target
  task automatic tail_to(input int target, input string where);
    int pad;
    if (!sq_n_known) begin
      store_run(64);
      wait_quiet(3000, where);
    end
    if (!sq_n_known) begin
      fail($sformatf("%s: store queue size not learned after 64 stores", where));
      return;
    end
    pad = (target - int'(m_sq_tail[5:0]) + sq_n) % sq_n;
    store_run(pad);
    wait_quiet(3000, where);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  // One measured window, with FIGURE lines when figure is set.
  // TRAININGS_DROPPED is read just before and just after the window.
  task automatic workload_window(input string prefix, input bit figure, input int span);
    bit [31:0] dropped_start;
    bit [31:0] dropped_end;
    int        cycles_done;
    real       pred;
    real       ver;
    real       drained;
    real       share;
    real       latency;
    real       rsp_latency;
    string     tag;
    int        flushes;
    reg_read(R_DROPPED, dropped_start);
    flushes = c_flush;
    window_start();
    run_for(span);
    cycles_done = now_edge - w_start;
    pred    = real'(w_pred) / real'(cycles_done);
    ver     = real'(w_ver) / real'(cycles_done);
    drained = real'(w_drained) / real'(cycles_done);
    share   = w_ver > 0 ? real'(w_reexec) / real'(w_ver) : 0.0;
    latency = w_committed > 0 ? real'(w_latency) / real'(w_committed) : 0.0;
    rsp_latency = w_committed > 0 ? real'(w_rsp_latency) / real'(w_committed) : 0.0;
    note($sformatf("%swindow of %0d cycles: %0d loads renamed, %0d predicted (%0d bypassed), %0d verified, %0d committed with cm_forwarded, %0d re-executed, %0d stores drained, %0d flushes",
                   prefix, cycles_done, w_loads, w_pred, w_byp, w_ver, w_fwd, w_reexec, w_drained, c_flush - flushes));
    note($sformatf("%swindow: a load commits %0.1f cycles after its rename transfer on average (response after %0.1f), rename waited %0d cycles, commit waited %0d cycles and had no group %0d cycles",
                   prefix, latency, rsp_latency, w_rn_wait, w_cm_wait, w_cm_empty));
    reg_read(R_DROPPED, dropped_end);
    tag = figure ? "FIGURE " : "";
    $display("%s%spredict_rate %0.4f", tag, prefix, pred);
    $display("%s%sverify_rate %0.4f", tag, prefix, ver);
    $display("%s%sstore_rate %0.4f", tag, prefix, drained);
    $display("%s%sreexec_share %0.4f", tag, prefix, share);
    $display("%strainings_dropped %0d", prefix, dropped_end - dropped_start);
  endtask

  task automatic test_workload();
    int start;
    note("workload: warm-up with delayed loads, then three steady windows");
    knobs_full_rate();
    wl_dist_a = 12;
    wl_dist_b = 13;
    wl_iter   = 0;
    set_control(32'h1);

    // warm-up: loads that are not predicted wait for older stores
    k_np_conservative = 1'b1;
    k_cm_full = 1'b1;
    k_gen = GEN_WL_B;
    start = now_edge;
    while (now_edge - start < 6000 && stop_edge == 0) begin
      int count_before;
      count_before = c_pred;
      run_for(200);
      if (c_pred - count_before >= 100)
        break;
    end
    note($sformatf("workload: trained after %0d cycles, %0d loads predicted so far", now_edge - start, c_pred));

    // The core commits an instruction no earlier than 24 cycles after its
    // rename response, about 28 cycles after its rename transfer.
    k_np_conservative = 1'b0;
    k_cm_min_lat = 24;

    // bypassing off, every load predicted and delayed, load ports idle
    run_for(1500);
    workload_window("delayed_", 1'b1, 4000);

    // bypassing on, one load bypassed and one not predicted in every group
    set_control(32'h3);
    k_gen = GEN_WL_A;
    run_for(1500);
    workload_window("mixed_", 1'b0, 3000);

    // Bypassing on, both loads of every group bypassed from a store that
    // covers them, the stated figures of the unit. The core holds at most
    // 90 instructions (30 groups) between rename and commit, so a delay in
    // training leaves no lasting backlog, and it starts from an empty
    // pipeline.
    stop_traffic("workload mixed window");
    k_inflight_max = 90;
    k_cm_full = 1'b0;
    wl_iter = 0;
    k_gen = GEN_STREAM;
    run_for(2000);
    workload_window("", 1'b1, 4000);
    stop_traffic("workload");
    check_counters("workload");
  endtask

  // ==========================================================================
  // Test: random traffic with back-pressure on every port
  // ==========================================================================

  task automatic apb_background(input int cycles_total);
    int start;
    start = now_edge;
    while (now_edge - start < cycles_total && stop_edge == 0) begin
      bit [31:0] value;
      bit        err;
      int        pick;
      repeat (20 + rnd(60)) @(negedge apb_pclk);
      pick = rnd(10);
      if (pick == 0) begin
        reg_read(R_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %h", value));
        if (apb_waits != 0)
          fail($sformatf("ID read took %0d wait states", apb_waits));
      end
      else if (pick == 1)
        set_control(32'(rnd(4)));
      else if (pick == 2) begin
        apb_access(1'b0, 12'h0F0, 32'd0, value, err);
        if (!err)
          fail("read of unmapped address 0x0F0 completed without an error");
      end
      else if (pick == 3) begin
        apb_access(1'b1, R_STATUS, 32'hFFFF_FFFF, value, err);
        if (err)
          fail("write to read-only STATUS completed with an error");
      end
      else begin
        int pickreg;
        pickreg = rnd(12);
        reg_read(pickreg == 0 ? R_STATUS : 12'(R_PREDICTED + 4 * (pickreg - 1)), value);
      end
    end
  endtask

  task automatic test_random(input bit heavy);
    note($sformatf("random: traffic with back-pressure on every port, flushes and recoveries (%s)",
                   heavy ? "dense" : "normal"));
    for (int phase = 0; phase < 3 && stop_edge == 0; phase++) begin
      knobs_random(heavy);
      random_body(heavy ? 4 : 12);
      k_gen = GEN_RANDOM;
      note($sformatf("random phase %0d: slots %0d, readies %0d/%0d/%0d/%0d, re-execution latency %0d to %0d",
                     phase, k_max_slots, k_rn_rsp_ready, k_cm_rsp_ready, k_drain_ready, k_reexec_ready,
                     k_rx_lat_min, k_rx_lat_max));
      apb_background(5000);
      stop_traffic("random");
      set_control(32'h3);
      check_counters($sformatf("random phase %0d", phase));
      if (phase == 0)
        clear_counters();
    end
    note($sformatf("random: %0d groups renamed (%0d with three or four loads), %0d verdicts, %0d flushes, %0d recoveries (%0d dropped), status counts %0d/%0d/%0d",
                   stat_groups, stat_wide, stat_verdicts, stat_flush_wrong, c_recoveries, c_recoveries_dropped,
                   stat_status[0], stat_status[1], stat_status[2]));
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    bit [31:0] value;
    bit        err;
    int        first;
    note("reset_core: core reset in mid-traffic, first accesses after it");
    set_control(32'h1);
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(3000);

    // reset in the middle of traffic
    k_gen = GEN_OFF;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(12);

    // APB during the core reset: ID served, core registers give an error
    apb_access(1'b0, R_ID, 32'd0, value, err);
    if (err || value !== ID_VALUE)
      fail($sformatf("ID during core reset reads %h with error %0d", value, err));
    apb_access(1'b1, R_CONTROL, 32'h0, value, err);
    if (!err)
      fail("write of CONTROL during core reset completed without an error");
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (!err)
      fail("read of CONTROL during core reset completed without an error");
    cycles(20);

    // requests held across the end of the reset
    rp_active = 1'b1;
    rp_accept = -1;
    k_reset_probe = 1'b1;
    knobs_full_rate();
    gen_path = 16'h2222;
    void'(put(K_STORE, pool_addr(5), 2'd3, 64'h0123_4567_89AB_CDEF, 12'h500, 1'b0, 1'b0));
    void'(put(K_LOAD, pool_addr(5), 2'd3, 64'd0, 12'h504, 1'b0, 1'b0));
    void'(put(K_LOAD, pool_addr(6), 2'd2, 64'd0, 12'h508, 1'b1, 1'b1));
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    first = now_edge;

    // APB in its first cycle after the core reset ends, while the sweep runs
    apb_access(1'b0, R_STATUS, 32'd0, value, err);
    if (!err && value[0] !== 1'b1)
      fail($sformatf("STATUS reads %h during the sweep, SWEEP_BUSY expected", value));
    apb_access(1'b0, R_VERIFIED, 32'd0, value, err);
    if (!err && value !== 32'd0)
      fail($sformatf("LOADS_VERIFIED reads %0d during the sweep after core reset", value));
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (!err && value !== 32'h3)
      fail($sformatf("CONTROL reads %h after core reset, expected 3", value));
    wait_sweep();
    k_reset_probe = 1'b0;
    note($sformatf("reset_core: load accepted at cycle %0d after reset release, rename and commit ready at %0d",
                   rp_accept - first, sweep_rise));
    if (rp_accept < 0 || rp_accept - first > 7)
      fail("load held across the reset was not accepted within 7 cycles of its release");
    wait_quiet(2000, "reset_core first group");

    // traffic again, then counters since the reset
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(3000);
    stop_traffic("reset_core");
    check_counters("reset_core");
  endtask

  // ==========================================================================
  // Test: rename groups at the entry of a core reset and after its release
  // ==========================================================================

  // While this part runs, the core model is idle and the functions below
  // drive the rename request and response ports, in and out of reset.
  bit        rr_active;
  int        rr_enter;
  bit        rr_g_armed;
  bit        rr_g_offer;
  int        rr_g_edge;
  bit [3:0]  rr_g_load;
  bit [3:0]  rr_g_store;
  bit        rr_h_armed;
  bit        rr_h_offer;
  int        rr_h_edge;
  int        rr_h_first;
  bit [3:0]  rr_h_load;
  bit [3:0]  rr_h_store;
  int        rr_next_ssn;
  bit [6:0]  rr_next_sq;
  bit [7:0]  rr_next_lr;
  int        rr_rsp_edge  [$];
  int        rr_rsp_low   [$];
  bit [99:0] rr_rsp_word  [$];

  function automatic void rr_drive(bit [3:0] load, bit [3:0] store, bit [11:0] pc);
    rn_valid   = 1'b1;
    rn_epoch   = 1'b0;
    rn_load    = load;
    rn_store   = store;
    rn_path    = 16'hC3C3;
    rn_pc_hash = '0;
    for (int k = 0; k < 4; k++)
      rn_pc_hash[12*k +: 12] = pc + 12'(4 * k);
  endfunction

  // Engine hook: returns 1 when this part owns the rename ports
  function automatic bit reset_rename_step(int e);
    if (!rr_active)
      return 1'b0;
    idle_inputs();
    rn_rsp_ready = 1'b1;
    if (rn_rsp_valid === 1'b1) begin
      rr_rsp_edge.push_back(e);
      rr_rsp_low.push_back(rst_n === 1'b1 ? 0 : rst_low);
      rr_rsp_word.push_back({rn_rsp_epoch, rn_rsp_ssn_tail, rn_rsp_lr_tail, rn_rsp_sq_tail, rn_rsp_lr_index,
                             rn_rsp_sq_color, rn_rsp_sq_index, rn_rsp_delay, rn_rsp_bypass});
    end
    rn_valid = 1'b0;

    // group G, for the edge rr_enter counted from the assertion of rst_n
    if (rr_g_armed && ((rr_enter == 0 && rst_n === 1'b1) || (rst_n !== 1'b1 && rst_low == rr_enter))) begin
      rr_g_armed = 1'b0;
      rr_g_offer = 1'b1;
    end
    if (rr_g_offer && rst_n !== 1'b1 && rst_low > 4)
      rr_g_offer = 1'b0;
    if (rr_g_offer) begin
      rr_drive(rr_g_load, rr_g_store, 12'hD00);
      if (rn_ready === 1'b1) begin
        rr_g_edge  = e;
        rr_g_offer = 1'b0;
      end
    end

    // group H, from the first cycle after the release
    if (rr_h_armed && rst_n === 1'b1) begin
      rr_h_armed = 1'b0;
      rr_h_offer = 1'b1;
      rr_h_first = e;
    end
    if (rr_h_offer) begin
      rr_drive(rr_h_load, rr_h_store, 12'hD40);
      if (rn_ready === 1'b1) begin
        rr_h_edge  = e;
        rr_h_offer = 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Expected response of a group renamed at the tails rr_next_*
  function automatic bit [99:0] rr_expect(bit [3:0] load, bit [3:0] store);
    bit [3:0]  bypass;
    bit [3:0]  delay;
    bit [23:0] sq_index;
    bit [3:0]  sq_color;
    bit [31:0] lr_index;
    bit [6:0]  sq_tail;
    bit [7:0]  lr_tail;
    int        stores;
    sq_tail  = rr_next_sq;
    lr_tail  = rr_next_lr;
    stores   = 0;
    bypass   = '0;
    delay    = '0;
    sq_index = '0;
    sq_color = '0;
    lr_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (store[k]) begin
        sq_index[6*k +: 6] = sq_tail[5:0];
        sq_color[k]        = sq_tail[6];
        sq_tail            = pos_next(sq_tail);
        stores++;
      end
      if (load[k]) begin
        lr_index[8*k +: 8] = lr_tail;
        lr_tail++;
      end
    end
    return {1'b0, 16'(rr_next_ssn + stores), lr_tail, sq_tail, lr_index, sq_color, sq_index, delay, bypass};
  endfunction

  // Response fields that the interface defines: load slots' store index is
  // left out, since no load of this part is predicted
  function automatic bit [99:0] rr_defined(bit [3:0] load);
    bit [99:0] keep;
    keep = '1;
    for (int k = 0; k < 4; k++)
      if (load[k]) begin
        keep[8 + 6*k +: 6] = 6'd0;
        keep[32 + k]       = 1'b0;
      end
    return keep;
  endfunction

  task automatic reset_rename_trial(input int enter, input bit [3:0] g_load, input bit [3:0] g_store,
                                    input bit [3:0] h_load, input bit [3:0] h_store);
    int        start;
    int        first;
    bit [99:0] g_word;
    bit [99:0] h_word;
    string     name;
    name = $sformatf("reset_rename, group G of loads %b and stores %b for edge %0d of the assertion", g_load, g_store, enter);
    if (rn_ready !== 1'b1)
      fail($sformatf("%s: rename not ready before the trial", name));
    g_word = rr_expect(g_load, g_store);
    rr_rsp_edge.delete();
    rr_rsp_low.delete();
    rr_rsp_word.delete();
    rr_enter   = enter;
    rr_g_load  = g_load;
    rr_g_store = g_store;
    rr_h_load  = h_load;
    rr_h_store = h_store;
    rr_g_edge  = -1;
    rr_h_edge  = -1;
    rr_g_offer = 1'b0;
    rr_h_offer = 1'b0;
    rr_h_armed = 1'b0;
    rr_active  = 1'b1;

    // core reset asserted just after edge E0; G is offered for edge E(enter)
    @(posedge clk);
    #(period_ns * 0.1);
    rr_g_armed = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    first = now_edge;
    rr_h_armed = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;

    // H is held from the first cycle after the release until rn_ready rises
    start = now_edge;
    while (rr_h_edge < 0 && now_edge - start < 400)
      @(negedge clk);
    cycles(12);
    rr_active  = 1'b0;
    rr_g_armed = 1'b0;
    rr_h_offer = 1'b0;
    rn_valid   = 1'b0;

    // G: transferred at E(enter) up to E3 and answered only when its response
    // leaves by E4; at E4 the core domain is in reset and takes no group
    if (enter <= 3 && rr_g_edge != first + enter)
      fail($sformatf("%s: G transferred at edge %0d of the assertion, expected %0d", name,
                     rr_g_edge < 0 ? -1 : rr_g_edge - first, enter));
    if (enter >= 4 && rr_g_edge >= 0)
      fail($sformatf("%s: G transferred at edge %0d of the assertion, with the core domain in reset", name,
                     rr_g_edge - first));
    rr_next_ssn = 1;
    rr_next_sq  = 7'd0;
    rr_next_lr  = 8'd0;
    h_word = rr_expect(h_load, h_store);
    if (enter == 0) begin
      if (rr_rsp_word.size() < 1 || rr_rsp_low[0] != 4)
        fail($sformatf("%s: G's response not transferred at the edge at which the reset acts", name));
      else if (((rr_rsp_word[0] ^ g_word) & rr_defined(g_load)) != '0)
        fail($sformatf("%s: G's response %h, expected %h", name, rr_rsp_word[0], g_word));
      else begin
        void'(rr_rsp_edge.pop_front());
        void'(rr_rsp_low.pop_front());
        void'(rr_rsp_word.pop_front());
      end
    end

    // H: the only response after the reset, renamed as the first group
    if (rr_h_edge < 0)
      fail($sformatf("%s: H, offered from the first cycle after the release, was never taken", name));
    else if (rr_rsp_word.size() != 1)
      fail($sformatf("%s: %0d rename responses after the reset, expected only H's", name, rr_rsp_word.size()));
    else if (rr_rsp_edge[0] < rr_h_edge + 4)
      fail($sformatf("%s: response at edge %0d, before H's, which was taken at %0d", name, rr_rsp_edge[0], rr_h_edge));
    else if (((rr_rsp_word[0] ^ h_word) & rr_defined(h_load)) != '0)
      fail($sformatf("%s: H's response %h, expected the first group's %h", name, rr_rsp_word[0], h_word));
    note($sformatf("%s: %s, H offered %0d cycles after the release and taken %0d cycles after it", name,
                   rr_g_edge < 0 ? "G not taken" : $sformatf("G taken at edge %0d", rr_g_edge - first),
                   rr_h_first - first - 8, rr_h_edge - first - 8));
    rr_next_ssn = int'(h_word[98:83]);
    rr_next_sq  = h_word[74:68];
    rr_next_lr  = h_word[82:75];
  endtask

  task automatic test_reset_rename();
    note("reset_rename: rename groups at the edges up to the one at which a core reset acts, and after its release");
    rr_next_ssn = 1;
    rr_next_sq  = 7'd0;
    rr_next_lr  = 8'd0;
    reset_rename_trial(0, 4'b0101, 4'b0010, 4'b0101, 4'b1010);
    for (int enter = 1; enter <= 4 && stop_edge == 0; enter++)
      reset_rename_trial(enter, 4'b1111, 4'b0000, 4'b0011, 4'b0100);
    reset_rename_trial(4, 4'b1110, 4'b0001, 4'b0001, 4'b0000);
    reset_rename_trial(3, 4'b0011, 4'b1100, 4'b1011, 4'b0100);

    // the unit holds H's entries, which the core model never saw
    core_reset_pulse(4);
    wait_sweep();
  endtask

  // ==========================================================================
  // Test: a request on every core port through the entry into a core reset
  // ==========================================================================

  // From the first cycle after the fall of rst_n to edge 3 after its release
  // this part owns the core ports. It holds a request on each of them and
  // takes the rename responses and verdicts, so that rename and commit stay
  // ready up to the reset. Drains and re-execution reads wait and are lost
  // in the reset, as the L1 model expects.
  bit    entry_owned;
  bit    entry_watch;
  string entry_name;
  int    entry_last_ready  [7];
  int    entry_first_ready [7];

  // Engine hook: returns 1 while this part owns the core ports
  function automatic bit reset_entry_step();
    if (!entry_owned)
      return 1'b0;
    idle_inputs();
    if (rst_n === 1'b1 && edge_rst_n && edge_after_rise >= 3) begin
      entry_owned = 1'b0;
      return 1'b0;
    end
    rn_rsp_ready = 1'b1;
    cm_rsp_ready = 1'b1;

    // rename group and recovery
    rn_valid            = 1'b1;
    rn_epoch            = 1'b0;
    rn_load             = 4'b0001;
    rn_store            = 4'b0010;
    rn_path             = 16'h5A5A;
    rn_pc_hash          = {12'hE0C, 12'hE08, 12'hE04, 12'hE00};
    rn_recover_valid    = 1'b1;
    rn_recover_epoch    = 1'b0;
    rn_recover_sq_tail  = 7'd0;
    rn_recover_lr_tail  = 8'd0;
    rn_recover_ssn_tail = 16'd1;

    // store execute and a load on each pipe
    st_valid    = 1'b1;
    st_sq_index = 6'd0;
    st_addr     = pool_addr(0);
    st_data     = 64'h0F1E_2D3C_4B5A_6978;
    st_size     = 2'd3;
    drive_load_port(0, 1'b1, 6'd0, 1'b0, 3'd0, 2'd3, 1'b0);
    drive_load_port(1, 1'b1, 6'd1, 1'b0, 3'd4, 2'd2, 1'b1);

    // commit group of a load and a store, and a re-execution response
    cm_valid            = 1'b1;
    cm_epoch            = 1'b0;
    cm_load             = 2'b01;
    cm_lr_index         = 16'd0;
    cm_addr             = {48'd0, pool_addr(1)};
    cm_size             = 4'd3;
    cm_value            = '0;
    cm_forwarded        = 2'b00;
    cm_refetched        = 2'b00;
    cm_store            = 1'b1;
    cm_store_order      = 2'd1;
    l1_reexec_rsp_valid = 1'b1;
    l1_reexec_rsp_data  = 64'h8796_A5B4_C3D2_E1F0;
    return 1'b1;
  endfunction

  // At each rising edge of clk, from the values sampled there
  function automatic void reset_entry_edge();
    bit [12:0] high;
    bit [6:0]  ready;
    bit [6:0]  taken;
    if (!entry_watch)
      return;
    high  = reset_ports_high();
    ready = high[6:0];
    taken = ready & requests_high();
    if (edge_after_fall == 4 && ready != '0)
      fail($sformatf("%s: %s high at edge 4 after the fall of rst_n", entry_name, port_names({6'd0, ready})));
    if (reset_span(4, 3) && taken != '0)
      fail($sformatf("%s: request taken with %s high at %s", entry_name, port_names({6'd0, taken}),
                     reset_edge_name()));

    // readies last high at the entry and first high after the release
    for (int p = 0; p < 7; p++) begin
      if (ready[p] && edge_after_fall <= 4)
        entry_last_ready[p] = edge_after_fall;
      if (ready[p] && edge_rst_n && edge_after_fall > 4 && entry_first_ready[p] < 0)
        entry_first_ready[p] = edge_after_rise;
    end
  endfunction

  task automatic reset_entry_trial(input int low_cycles, input real fall_at, input real rise_at);
    string last;
    string first;
    entry_name = $sformatf("reset_entry, rst_n low over %0d edges, falling %0.2f and rising %0.2f of a period after an edge",
                           low_cycles, fall_at, rise_at);
    for (int p = 0; p < 7; p++) begin
      entry_last_ready[p]  = -1;
      entry_first_ready[p] = -1;
    end

    // traffic, then the fall of rst_n with every port held
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(150 + rnd(150));
    k_gen = GEN_OFF;
    @(posedge clk);
    #(period_ns * fall_at);
    rst_n = 1'b0;
    entry_owned = 1'b1;
    entry_watch = 1'b1;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * rise_at);
    rst_n = 1'b1;

    wait_sweep();
    cycles(2);
    entry_watch = 1'b0;
    last  = "";
    first = "";
    for (int p = 0; p < 7; p++) begin
      last  = {last, $sformatf(" %0d", entry_last_ready[p])};
      first = {first, $sformatf(" %0d", entry_first_ready[p])};
    end
    note($sformatf("%s: readies last high at edges%s after the fall, first high again at edges%s after the release",
                   entry_name, last, first));
  endtask

  task automatic test_reset_entry();
    note({"reset_entry: core resets of 2 to 8 cycles at four phases of clk, a request held on every core port; ",
          "edges below are of rn_ready, rn_recover_ready, ld0_ready, ld1_ready, st_ready, cm_ready, l1_reexec_rsp_ready"});
    for (int low = 2; low <= 8 && stop_edge == 0; low++)
      for (int k = 0; k < 4 && stop_edge == 0; k++)
        reset_entry_trial(low, 0.05 + 0.25 * ((k + low) % 4), 0.9 - 0.25 * k);

    // traffic again, then counters since the last reset
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(1000);
    stop_traffic("reset_entry");
    check_counters("reset_entry");
  endtask

  // ==========================================================================
  // Test: APB reset alone, and a short core reset during an APB write
  // ==========================================================================

  // A reset beside an APB access runs in a process of its own, which the
  // access starts and then waits for. A fork here split badly in the
  // compiled bench of the coverage and gate-level builds.
  int  side_request = 0;
  int  side_cycles;
  int  side_hold;
  int  side_high;
  real side_delay;
  bit  side_done;

  initial begin
    forever begin
      wait (side_request != 0);
      if (side_request == 1) begin
        repeat (side_cycles) @(posedge apb_pclk);
        #2.0;
        apb_presetn = 1'b0;
        // Every rising edge of apb_pclk in the reset is sampled. An access
        // caught in flight may still end in one cycle before the fourth
        // edge, and nothing completes from the fourth edge on (Aarau-STLF
        // Interface, section 9, APB access during an APB reset).
        side_high = 0;
        for (int k = 1; k <= side_hold; k++) begin
          @(posedge apb_pclk);
          if (apb_pready === 1'b1) begin
            side_high++;
            if (k >= 4)
              fail($sformatf("apb_pready high at edge %0d of the APB reset", k));
          end
        end
        if (side_high > 1)
          fail($sformatf("apb_pready high in %0d cycles of the APB reset", side_high));
        note($sformatf("reset_apb: APB reset held over %0d edges, apb_pready high in %0d cycles of it",
                       side_hold, side_high));
        #2.0;
        apb_presetn = 1'b1;
        repeat (3) @(posedge apb_pclk);
      end
      else begin
        @(negedge apb_pclk);
        #(side_delay);
        core_reset_pulse(4);
      end
      side_request = 0;
      side_done = 1'b1;
    end
  end

  task automatic apb_reset_during(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                  input int at_cycles, input int hold = 3);
    bit [31:0] value;
    bit        err;
    side_done = 1'b0;
    side_cycles = at_cycles;
    side_hold = hold;
    side_request = 1;
    apb_access(write, addr, wdata, value, err);
    wait (side_done);
    if (!apb_abandoned)
      note($sformatf("APB access to %h completed before the APB reset", addr));
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Setup and access phases driven while the APB reset is held low
  task automatic apb_held_in_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata);
    while (apb_busy)
      @(negedge apb_pclk);
    apb_busy = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < 12; i++) begin
      @(negedge apb_pclk);
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready high for an access to %h driven during the APB reset", addr));
        break;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);
    apb_busy = 1'b0;
  endtask

  // Two APB resets of two periods each, the second one gap periods after
  // the first, while the first one's reset handshake may still run
  task automatic apb_reset_pair(input int gap, input bit [31:0] control);
    real       release_ns;
    bit [31:0] value;
    bit        err;
    while (apb_busy)
      @(negedge apb_pclk);
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    repeat (gap) @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    release_ns = $realtime;

    // a core register access from three periods after the release
    repeat (3) @(posedge apb_pclk);
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (apb_abandoned || err || value !== control)
      fail($sformatf("APB resets %0d periods apart: CONTROL reads %h with error %0d, expected %h kept",
                     gap, value, err, control));
    else if (apb_done_ns - release_ns > 130.0)
      fail($sformatf("APB resets %0d periods apart: CONTROL read completed %0.1f ns after the release, more than 13 periods",
                     gap, apb_done_ns - release_ns));
    else
      note($sformatf("reset_apb: APB resets %0d periods apart, CONTROL read completed %0.1f ns after the release",
                     gap, apb_done_ns - release_ns));
    apb_access(1'b0, R_ID, 32'd0, value, err);
    if (err || value !== ID_VALUE || apb_waits != 0)
      fail($sformatf("APB resets %0d periods apart: ID reads %h, error %0d, %0d wait states", gap, value, err, apb_waits));
  endtask

  // Two core reset pulses of four cycles, gap cycles apart
  task automatic core_reset_pair(input int gap);
    real       release_ns;
    bit [31:0] value;
    bit        err;
    core_reset_pulse(4);
    cycles(gap);
    core_reset_pulse(4);
    release_ns = $realtime;

    // a core register access from three APB periods after the release
    #30.0;
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (apb_abandoned || err || value !== 32'h3)
      fail($sformatf("core resets %0d cycles apart: CONTROL reads %h with error %0d, expected 3", gap, value, err));
    else if (apb_done_ns - release_ns > 130.0)
      fail($sformatf("core resets %0d cycles apart: CONTROL read completed %0.1f ns after the release, more than 13 APB periods",
                     gap, apb_done_ns - release_ns));
    else
      note($sformatf("reset_apb: core resets %0d cycles apart, CONTROL read completed %0.1f ns after the release",
                     gap, apb_done_ns - release_ns));
    ctrl_value  = 32'h3;
    ctrl_stable = now_edge;
    wait_sweep();
  endtask

  task automatic test_reset_apb();
    bit [31:0] value;
    bit [31:0] again;
    bit        err;
    note("reset_apb: APB reset in mid-traffic and mid-transfer, core reset shorter than an APB period");
    knobs_random(0);
    random_body(10);
    k_gen = GEN_RANDOM;
    set_control(32'h1);
    run_for(500);

    // APB reset in the wait states of a counter read
    apb_reset_during(1'b0, R_VERIFIED, 32'd0, 2);
    apb_access(1'b0, R_ID, 32'd0, value, err);
    if (err || value !== ID_VALUE || apb_waits != 0)
      fail($sformatf("first access after APB reset: ID reads %h, error %0d, %0d wait states", value, err, apb_waits));
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (err || value !== 32'h1)
      fail($sformatf("CONTROL reads %h with error %0d after APB reset, expected 1 kept", value, err));

    // accesses driven while the APB reset is held never complete
    apb_held_in_reset(1'b0, R_ID, 32'd0);
    apb_held_in_reset(1'b1, R_CONTROL, 32'h2);
    apb_access(1'b0, R_ID, 32'd0, value, err);
    if (err || value !== ID_VALUE || apb_waits != 0)
      fail($sformatf("first access after an APB reset held with an access: ID reads %h, error %0d, %0d wait states",
                     value, err, apb_waits));
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (err || value !== 32'h1)
      fail($sformatf("CONTROL reads %h with error %0d after a write driven during the APB reset, expected 1",
                     value, err));
    run_for(300);

    // APB reset during a write: it may have landed before the reset, never after
    apb_reset_during(1'b1, R_CONTROL, 32'h2, 1);
    @(negedge apb_pclk);
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (err || (value !== 32'h1 && value !== 32'h2))
      fail($sformatf("CONTROL reads %h with error %0d after an abandoned write of 2", value, err));
    ctrl_value = value;
    ctrl_stable = now_edge + 40;
    run_for(200);
    reg_read(R_CONTROL, again);
    if (again !== value)
      fail($sformatf("CONTROL changed from %h to %h after the APB reset", value, again));
    set_control(32'h3);
    run_for(2000);
    stop_traffic("reset_apb");
    check_counters("reset_apb, counters kept across APB resets");

    // control case: the same write without a reset lands
    set_control(32'h0);
    set_control(32'h3);

    // core reset pulse of four clk cycles at several points of a CONTROL write
    for (int trial = 0; trial < 4 && stop_edge == 0; trial++) begin
      side_done = 1'b0;
      side_delay = 1.0 + 3.0 * trial;
      side_request = 2;
      apb_access(1'b1, R_CONTROL, 32'h0, value, err);
      wait (side_done);
      if (apb_abandoned)
        fail("APB write during a short core reset never completed");
      note($sformatf("reset_apb: short core reset in trial %0d, the write completed with error %0d", trial, err));
      wait_sweep();
      reg_read(R_CONTROL, value);
      if (value !== 32'h3)
        fail($sformatf("CONTROL reads %h after a short core reset during its write, expected 3", value));
      ctrl_value = 32'h3;
      ctrl_stable = now_edge;
    end

    // a second reset of either domain close behind the first
    set_control(32'h1);
    for (int gap = 1; gap <= 4 && stop_edge == 0; gap++)
      apb_reset_pair(gap, 32'h1);
    for (int gap = 12; gap <= 60 && stop_edge == 0; gap += 6)
      core_reset_pair(gap);

    // traffic after the short resets
    knobs_random(0);
    random_body(10);
    k_gen = GEN_RANDOM;
    run_for(1500);

    // an APB reset held past its fourth edge, in the wait states of a
    // counter read in mid-traffic
    apb_reset_during(1'b0, R_VERIFIED, 32'd0, 2, 6);
    run_for(300);
    stop_traffic("reset_apb end");
    check_counters("reset_apb after core resets");
  endtask

  // ==========================================================================
  // Test: APB access dropped by a master that is reset with the slave
  // ==========================================================================

  // The master drops apb_psel and apb_penable at the assertion of
  // apb_presetn, after waits access cycles or when apb_pready is up.
  // apb_pready may then be high in one cycle at most, and is low from
  // the fourth rising edge of apb_pclk after the assertion.
  task automatic apb_abandon(input bit [11:0] addr, input int waits, input string name);
    int        high;
    int        cycle;
    bit [31:0] value;
    bit        err;
    while (apb_busy)
      @(negedge apb_pclk);
    apb_busy = 1'b1;
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = addr;
    apb_pwdata  = 32'd0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    cycle = 0;
    while (apb_pready !== 1'b1 && cycle < waits) begin
      @(negedge apb_pclk);
      cycle++;
    end
    #1.0;
    high = apb_pready === 1'b1 ? 1 : 0;
    apb_presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    for (int i = 1; i <= 6; i++) begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) begin
        high++;
        if (i >= 4)
          fail($sformatf("apb_abandon %s: apb_pready high after the fourth edge of the APB reset", name));
      end
    end
    if (high > 1)
      fail($sformatf("apb_abandon %s: apb_pready high in %0d cycles after the master dropped the access in the APB reset",
                     name, high));
    note($sformatf("apb_abandon %s: dropped after %0d access cycles, apb_pready high in %0d cycles from the assertion",
                   name, cycle + 1, high));
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);
    apb_busy = 1'b0;
    apb_access(1'b0, R_ID, 32'd0, value, err);
    if (err || value !== ID_VALUE)
      fail($sformatf("apb_abandon %s: ID reads %h with error %0d after the APB reset", name, value, err));
    apb_access(1'b0, R_CONTROL, 32'd0, value, err);
    if (err || value !== ctrl_value)
      fail($sformatf("apb_abandon %s: CONTROL reads %h with error %0d after the APB reset, expected %h kept",
                     name, value, err, ctrl_value));
  endtask

  task automatic test_apb_abandon();
    note("apb_abandon: accesses dropped by the master at the assertion of an APB reset");
    apb_abandon(R_ID, 0, "ID read, ready up");
    apb_abandon(12'h0F0, 0, "unmapped read, ready up");
    for (int waits = 0; waits <= 4 && stop_edge == 0; waits++)
      apb_abandon(R_STATUS, waits, $sformatf("STATUS read, %0d wait states", waits));
    apb_abandon(R_CONTROL, 20, "CONTROL read, ready up");
  endtask

  // ==========================================================================
  // Test: queue and record full, window full, back-pressure, entry status
  // ==========================================================================

  function automatic int busy_entries();
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      if (model.entry_busy(i))
        n++;
    return n;
  endfunction

  function automatic int live_loads();
    int n;
    n = 0;
    for (int i = 0; i < 256; i++)
      if (lr_busy[i])
        n++;
    return n;
  endfunction

  task automatic wait_rename_stall(input string what, input int limit);
    int start;
    int held;
    start = now_edge;
    held = 0;
    while (held < 60) begin
      @(negedge clk);
      held = (rn_offer && rn_ready !== 1'b1) ? held + 1 : 0;
      if (now_edge - start > limit) begin
        fail($sformatf("rename never stalled with %s", what));
        return;
      end
    end
  endtask

  task automatic test_full();
    bit [31:0] value;
    int        s_a;
    int        s_b;
    int        x;
    int        full_count;
    note("full: entry status probes, store queue and load record full, window full, back-pressure");
    knobs_full_rate();

    // every entry is free after reset
    for (int i = 0; i < 64; i += 9) begin
      probe(now_edge + 3 + i, 0, {1'b0, 6'(i)}, 3'd0, 2'd3, 1'b0, 3'b100);
      probe(now_edge + 3 + i, 1, {1'b1, 6'(i)}, 3'd0, 2'd3, 1'b0, 3'b100);
    end
    cycles(80);

    // unwritten, written, other color and free entries, and S0 and S1
    k_st_hold = 1'b1;
    k_cm_hold = 1'b1;
    gen_path = 16'h3333;
    s_a = put(K_STORE, pool_addr(9), 2'd3, 64'h8877_6655_4433_2211, 12'h600, 1'b0, 1'b0);
    s_b = put(K_STORE, pool_addr(10) + 48'd2, 2'd1, 64'h0000_0000_0000_C0DE, 12'h604, 1'b1, 1'b0);
    x = now_edge;
    while (in_state[ri(s_b)] < S_RENAMED && now_edge - x < 1000)
      @(negedge clk);
    if (in_state[ri(s_b)] < S_RENAMED) begin
      fail($sformatf("full: stores seq %0d and %0d not renamed within 1000 cycles", s_a, s_b));
      return;
    end
    x = now_edge + 10;
    probe(x - 4, 0, in_pos[ri(s_a)], 3'd0, 2'd3, 1'b0, 3'b010);
    probe(x - 4, 1, {~in_pos[ri(s_a)][6], in_pos[ri(s_a)][5:0]}, 3'd0, 2'd3, 1'b0, 3'b100);
    probe(x - 3, 0, {in_pos[ri(s_a)][6], in_pos[ri(s_a)][5:0] + 6'd5}, 3'd0, 2'd3, 1'b0, 3'b100);
    st_force_seq  = s_a;
    st_force_edge = x;
    probe(x - 1, 0, in_pos[ri(s_a)], 3'd0, 2'd3, 1'b0, 3'b010);
    probe(x,     0, in_pos[ri(s_a)], 3'd0, 2'd3, 1'b0, 3'b010);
    probe(x + 1, 0, in_pos[ri(s_a)], 3'd4, 2'd2, 1'b1, 3'b010);
    probe(x + 1, 1, in_pos[ri(s_a)], 3'd2, 2'd1, 1'b0, 3'b010);
    probe(x + 2, 0, in_pos[ri(s_a)], 3'd4, 2'd2, 1'b1, 3'b001);
    probe(x + 2, 1, in_pos[ri(s_a)], 3'd7, 2'd0, 1'b1, 3'b001);
    probe(x + 3, 1, in_pos[ri(s_a)], 3'd0, 2'd3, 1'b0, 3'b001);
    cycles(20);
    st_force_seq  = s_b;
    st_force_edge = now_edge + 3;
    probe(now_edge + 8, 0, in_pos[ri(s_b)], 3'd0, 2'd3, 1'b0, 3'b001);
    probe(now_edge + 8, 1, in_pos[ri(s_b)], 3'd2, 2'd1, 1'b1, 3'b001);
    cycles(20);
    k_st_hold = 1'b0;
    k_cm_hold = 1'b0;
    wait_quiet(2000, "full probes");
    probe(now_edge + 3, 0, in_pos[ri(s_a)], 3'd0, 2'd3, 1'b0, 3'b100);
    probe(now_edge + 3, 1, in_pos[ri(s_b)], 3'd0, 2'd3, 1'b0, 3'b100);
    cycles(12);
    note($sformatf("full: %0d entry probes checked", probe_done));

    // store queue full
    k_cm_hold = 1'b1;
    k_gen = GEN_STORES;
    wait_rename_stall("the store queue full", 3000);
    full_count = busy_entries();
    reg_read(R_STATUS, value);
    note($sformatf("full: rename stalled with %0d stores in the queue, STATUS %h", full_count, value));
    if (int'(value[14:8]) != full_count)
      fail($sformatf("STATUS.SQ_USED reads %0d with %0d stores in the queue", value[14:8], full_count));
    if (sq_n_known && full_count != sq_n)
      fail($sformatf("rename stalled with %0d of %0d queue entries in use", full_count, sq_n));
    if (!sq_n_known && full_count < 48)
      fail($sformatf("rename stalled with only %0d stores in the queue", full_count));
    sq_full_seen = full_count;
    k_cm_hold = 1'b0;
    run_for(200);
    stop_traffic("full store queue");
    if (sq_n_known && sq_full_seen != sq_n)
      fail($sformatf("rename stalled with %0d stores in a queue of %0d entries", sq_full_seen, sq_n));

    // load record full
    k_cm_hold = 1'b1;
    k_gen = GEN_LOADS;
    wait_rename_stall("the load record full", 3000);
    reg_read(R_STATUS, value);
    note($sformatf("full: rename stalled with %0d loads in the record, STATUS %h", live_loads(), value));
    // The record holds at most 255 loads, and rename takes a group's loads
    // two at a time, so a pass of two stalls at 254.
    if (live_loads() < 254 || live_loads() > 255)
      fail($sformatf("rename stalled with %0d of at most 255 loads in the record", live_loads()));
    if (int'(value[24:16]) != live_loads())
      fail($sformatf("STATUS.LR_USED reads %0d with %0d loads in the record", value[24:16], live_loads()));
    k_cm_hold = 1'b0;
    run_for(200);
    stop_traffic("full load record");

    // verify window full: every load needs a re-execution, which the L1 holds back
    set_control(32'h0);
    k_gen = GEN_ALIAS;
    run_for(200);
    k_reexec_block = 1'b1;
    begin
      int start;
      int low;
      start = now_edge;
      low = 0;
      while (low < 30 && now_edge - start < 2000) begin
        @(negedge clk);
        low = (cm_offer && cm_ready !== 1'b1) ? low + 1 : 0;
      end
      if (low < 30)
        fail("cm_ready never fell with re-executions held back");
      note($sformatf("full: commit stalled with %0d groups waiting for a verdict", vq_tail - vq_head));
    end
    k_reexec_block = 1'b0;
    run_for(300);

    // response ports held back
    k_rn_rsp_block = 1'b1;
    wait_rename_stall("rn_rsp_ready low", 2000);
    k_rn_rsp_block = 1'b0;
    run_for(200);
    k_cm_rsp_block = 1'b1;
    begin
      int start;
      int low;
      start = now_edge;
      low = 0;
      while (low < 30 && now_edge - start < 2000) begin
        @(negedge clk);
        low = (cm_offer && cm_ready !== 1'b1) ? low + 1 : 0;
      end
      if (low < 30)
        fail("cm_ready never fell with cm_rsp_ready low");
    end
    k_cm_rsp_block = 1'b0;
    run_for(200);
    k_drain_block = 1'b1;
    wait_rename_stall("l1_drain_ready low", 3000);
    k_drain_block = 1'b0;
    run_for(300);
    stop_traffic("full back-pressure");
    set_control(32'h3);

    // occupancy after a recovery, with the tail wrapped past the drain pointer
    for (int used = 6; used <= 7 && stop_edge == 0; used++) begin
      int start;
      tail_to(sq_n - 3, "full wrapped occupancy");
      k_cm_hold = 1'b1;
      store_run(used);
      start = now_edge;
      while (!(rn_cursor >= frontier && !rn_offer && pend_head == pend_tail) && now_edge - start < 1000)
        @(negedge clk);
      if (!(rn_cursor >= frontier && !rn_offer && pend_head == pend_tail)) begin
        fail($sformatf("full: %0d stores across the wrap not renamed within 1000 cycles", used));
        return;
      end
      wrong_path_start(1);
      while (wp_active && now_edge - start < 2000)
        @(negedge clk);
      if (wp_active)
        fail("full: recovery after the wrong path was not accepted");
      cycles(8);
      reg_read(R_STATUS, value);
      note($sformatf("full: %0d stores from index %0d across the wrap, STATUS %h after a recovery",
                     used, sq_n - 3, value));
      if (busy_entries() != used)
        fail($sformatf("full: %0d stores in the queue, expected %0d", busy_entries(), used));
      if (int'(value[14:8]) != busy_entries())
        fail($sformatf("STATUS.SQ_USED reads %0d after a recovery with %0d stores in the queue across the wrap",
                       value[14:8], busy_entries()));
      k_cm_hold = 1'b0;
      wait_quiet(3000, "full wrapped occupancy");
    end

    // every entry after recoveries and flushes
    knobs_random(1);
    random_body(4);
    k_recover = 60;
    k_gen = GEN_RANDOM;
    run_for(2500);
    stop_traffic("full random");
    for (int i = 0; i < 64; i++) begin
      probe(now_edge + 3 + i, 0, {1'b0, 6'(i)}, 3'd0, 2'd3, 1'b0, 3'b100);
      probe(now_edge + 3 + i, 1, {1'b1, 6'(i)}, 3'd0, 2'd3, 1'b0, 3'b100);
    end
    cycles(80);
    check_counters("full");
  endtask

  // ==========================================================================
  // Part narrow_forwards: loads forwarded from narrower, equal and wider stores
  // ==========================================================================

  task automatic test_narrow_forwards();
    int        stores [4];
    bit [2:0]  offsets [4];
    int        expected;
    int        probes;
    int        at;
    int        counted;
    int        load;
    bit [47:0] a;
    note("narrow_forwards: forwarded loads from narrower, equal and wider stores, counted in NARROW_FORWARDS");
    knobs_full_rate();

    // one store of each size in a doubleword of its own, held before execution
    k_st_hold = 1'b1;
    k_cm_hold = 1'b1;
    gen_path = 16'h3838;
    offsets = '{3'd5, 3'd2, 3'd4, 3'd0};
    for (int size = 0; size < 4; size++)
      stores[size] = put(K_STORE, pool_addr(20 + size) + 48'(offsets[size]), 2'(size), 64'h8F7E_6D5C_4B3A_2918,
                         12'h700 + 12'(4 * size), size == 3, 1'b1);
    while (in_state[ri(stores[3])] < S_RENAMED && stop_edge == 0)
      @(negedge clk);

    // unwritten entries give status 1, which is never counted
    probes = probe_done;
    for (int size = 0; size < 4; size++)
      probe(now_edge + 3 + size, size % 2, in_pos[ri(stores[size])], 3'd0, 2'd3, 1'b0, 3'b010);
    cycles(12);

    for (int size = 0; size < 4; size++) begin
      st_force_seq  = stores[size];
      st_force_edge = now_edge + 2;
      cycles(4);
      if (in_exec_edge[ri(stores[size])] < 0)
        fail($sformatf("narrow_forwards: store of size code %0d was not executed", size));
    end

    // Each load size against each store, at the aligned offset that holds
    // the store's first byte, and a narrow load at the aligned offset beside
    // it, which the store does not cover. The data check of a probe wants
    // zero in every byte that the store did not write.
    expected = 0;
    at = now_edge + 3;
    for (int size = 0; size < 4; size++)
      for (int load_size = 0; load_size < 4; load_size++) begin
        bit [2:0] base;
        bit [6:0] pos;
        pos  = in_pos[ri(stores[size])];
        base = offsets[size] & ~3'((1 << load_size) - 1);
        probe(at, 0, pos, base, 2'(load_size), 1'b0, 3'b001);
        probe(at, 1, pos, base, 2'(load_size), 1'b1, 3'b001);
        at++;
        if (load_size > size) begin
          expected += 2;
          if (load_size < 3) begin
            probe(at, 0, pos, base ^ 3'(1 << load_size), 2'(load_size), 1'b1, 3'b001);
            expected++;
            at++;
          end
        end
      end
    cycles(at - now_edge + 10);
    note($sformatf("narrow_forwards: %0d probes checked, %0d of them on a narrower store", probe_done - probes, expected));
    if (c_narrow != expected)
      fail($sformatf("narrow_forwards: the bench counted %0d forwards from narrower stores, the probes hold %0d",
                     c_narrow, expected));
    check_counter(R_NARROW, "NARROW_FORWARDS after the probes", expected, expected);
    check_counter(R_RETRIES, "FORWARD_RETRIES after the probes", 4, 4);

    // drained entries give status 2, which is never counted
    k_st_hold = 1'b0;
    k_cm_hold = 1'b0;
    wait_quiet(2000, "narrow_forwards drain");
    for (int size = 0; size < 4; size++)
      probe(now_edge + 3 + size, size % 2, in_pos[ri(stores[size])], 3'd0, 2'd3, 1'b0, 3'b100);
    cycles(12);
    check_counter(R_NARROW, "NARROW_FORWARDS after loads on drained entries", expected, expected);
    clear_counters();

    // a bypassed eight-byte load forwarded from a one-byte store
    a = pool_addr(30);
    bypass_train(a, 2'd3, 1'b0, 48'd0, a, 2'd3, 12'h740, "narrow_forwards training");
    counted = c_narrow;
    load = bypass_shape(a + 48'd6, 2'd0, 1'b0, 48'd0, a, 2'd3, 12'h740);
    wait_quiet(2000, "narrow_forwards bypass");
    note($sformatf("narrow_forwards: bypassed load seq %0d forwarded %0d times, %0d forwards from narrower stores counted",
                   load, in_forwards[ri(load)], c_narrow - counted));
    if (!in_first_byp[ri(load)] || in_forwards[ri(load)] == 0 || c_narrow == counted)
      fail($sformatf("narrow_forwards: load seq %0d was not forwarded from the one-byte store", load));

    // random traffic, and every counter since the clear
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(2000);
    stop_traffic("narrow_forwards");
    check_counters("narrow_forwards");
  endtask

  // ==========================================================================
  // Test: verify window room for load entries and stores
  // ==========================================================================

  // Commit groups offered back to back with the drains held back, counted
  // until cm_ready has stayed low for 40 cycles
  task automatic room_fill(input string what, input int last, output int taken);
    int start;
    int low;
    int taken_before;
    start = now_edge;
    while (in_state[ri(last)] < S_DONE && now_edge - start < 2000 && stop_edge == 0)
      @(negedge clk);
    if (in_state[ri(last)] < S_DONE)
      fail($sformatf("window_room %s: program not renamed and executed within 2000 cycles", what));
    taken_before = log_cm_edge.size();
    k_cm_hold = 1'b0;
    low = 0;
    start = now_edge;
    while (low < 40 && now_edge - start < 2000 && stop_edge == 0) begin
      @(negedge clk);
      low = (cm_offer && cm_ready !== 1'b1) ? low + 1 : 0;
    end
    taken = log_cm_edge.size() - taken_before;
  endtask

  task automatic test_window_room();
    int        last;
    int        load;
    int        taken;
    bit [47:0] a;
    note("window_room: commit groups taken until the load entries or the store list are full");
    knobs_full_rate();

    // Load entries: a store, then pairs of loads of its address. Each load
    // waits for a re-execution behind the store's drain, so it keeps its
    // entry, and each bank takes eight loads.
    set_control(32'h0);
    k_drain_block = 1'b1;
    k_cm_hold = 1'b1;
    gen_path = 16'h5A5A;
    a = pool_addr(100);
    void'(put(K_STORE, a, 2'd3, rnd64(), 12'hE00, 1'b1, 1'b1));
    for (int pair = 0; pair < 10; pair++) begin
      void'(put(K_LOAD, a, 2'd3, 64'd0, 12'hE04, 1'b0, 1'b0));
      last = put(K_LOAD, a, 2'd3, 64'd0, 12'hE08, 1'b1, 1'b1);
    end
    room_fill("load entries", last, taken);
    note($sformatf("window_room: %0d commit groups taken, the store and %0d pairs of loads", taken, taken - 1));
    if (taken != 9)
      fail($sformatf("window_room: %0d pairs of waiting loads taken at commit, expected 8, one for each entry of a bank",
                     taken - 1));
    k_drain_block = 1'b0;
    wait_quiet(3000, "window_room load entries");

    // Store list: sixteen stores, each in a commit group of its own, then a
    // load of the first one's address that read the L1 before that store
    // drained. The stores fill the list, and the load is taken only after
    // the first store has left it, so its last writer comes from the table.
    k_drain_block = 1'b1;
    k_cm_hold = 1'b1;
    for (int i = 0; i < 16; i++)
      void'(put(K_STORE, pool_addr(110 + i), 2'd3, rnd64(), 12'hE40 + 12'(4 * i), i % 4 == 3, 1'b1));
    load = put(K_LOAD, pool_addr(110), 2'd3, 64'd0, 12'hE80, 1'b1, 1'b1);
    room_fill("store list", load, taken);
    note($sformatf("window_room: %0d commit groups of one store taken", taken));
    if (taken != 16)
      fail($sformatf("window_room: %0d stores taken at commit with the drains held back, expected 16", taken));
    cycles(20);
    k_drain_block = 1'b0;
    wait_quiet(3000, "window_room store list");
    if (in_flushes[ri(load)] == 0)
      fail($sformatf("window_room: load seq %0d, which read the L1 before its store drained, was not flushed", load));
    set_control(32'h3);
    check_counters("window_room");
  endtask

  // ==========================================================================
  // Test: entry status with the queue full, last-writer copies and halves
  // ==========================================================================

  // A store S and a load L of another hash that differs from S's only in
  // bit 9, the macro half. L is renamed while S is undrained and commits
  // after S's last-writer write, in slot 0 or 1 of its commit group, so
  // the table's copy for that slot gives its last writer, which is not S.
  task automatic lw_half_trial(input int k, input int slot);
    int        s;
    int        l;
    int        start;
    bit [47:0] a;
    bit [47:0] b;
    a = pool_addr(k);
    b = a ^ 48'h1000;
    if ((model.addr_hash(a) ^ model.addr_hash(b)) != 10'h200)
      fail($sformatf("lw_halves: addresses %h and %h do not differ in hash bit 9 alone", a, b));
    log_rx_edge.delete();
    log_rx_dw.delete();
    gen_path = 16'h7E7E;
    s = put(K_STORE, a, 2'd3, rnd64(), 12'hB00 + 12'(16 * slot), 1'b0, 1'b1);
    if (slot == 1)
      void'(put(K_LOAD, pool_addr(k + 1), 2'd3, 64'd0, 12'hB04 + 12'(16 * slot), 1'b0, 1'b0));
    l = put(K_LOAD, b, 2'd3, 64'd0, 12'hB08 + 12'(16 * slot), 1'b1, 1'b1);
    k_cm_gate_seq  = slot == 1 ? l - 1 : l;
    k_cm_gate_open = -1;
    start = now_edge;
    while (in_drain_edge[ri(s)] < 0 && now_edge - start < 2000 && stop_edge == 0)
      @(negedge clk);
    k_cm_gate_open = now_edge + 6;
    k_cm_exact = 1'b1;
    wait_quiet(2000, "lw_halves");
    k_cm_exact = 1'b0;
    k_cm_gate_seq = -1;
    note($sformatf("lw_halves: store at %h (hash %h) drained at %0d, load at %h (hash %h) in slot %0d committed at %0d, %0d re-executions",
                   a, model.addr_hash(a), in_drain_edge[ri(s)], b, model.addr_hash(b), slot, in_commit_edge[ri(l)],
                   reexecs_of(b)));
    if (in_commit_edge[ri(l)] <= in_drain_edge[ri(s)] + 4 || (slot == 1 && in_commit_edge[ri(l - 1)] != in_commit_edge[ri(l)]))
      fail("lw_halves: stimulus missed, the load committed before the store's last-writer write or not in its slot");
    if (reexecs_of(b) != 0 || in_flushes[ri(l)] != 0)
      fail($sformatf("lw_halves: load of hash %h in slot %0d re-executed %0d times after a store of hash %h, whose last writer it is not",
                     model.addr_hash(b), slot, reexecs_of(b), model.addr_hash(a)));
  endtask

  task automatic test_queue_lw();
    int        first;
    int        start;
    bit [6:0]  pos;
    note("queue_lw: entry status with the store queue full, last-writer copies and halves");
    knobs_full_rate();

    // queue full of executed stores: every entry, the oldest first, forwards
    k_cm_hold = 1'b1;
    first = frontier;
    store_run(sq_n);
    start = now_edge;
    while (in_exec_edge[ri(frontier - 1)] < 0 && now_edge - start < 2000)
      @(negedge clk);
    cycles(4);
    for (int i = 0; i < 6; i++) begin
      pos = in_pos[ri(first + (i < 3 ? i : sq_n - 6 + i))];
      probe(now_edge + 2 + 3 * i, 0, pos, 3'd0, 2'd3, 1'b0, 3'd0);
      probe(now_edge + 3 + 3 * i, 1, pos, 3'd4, 2'd2, 1'b1, 3'd0);
    end
    cycles(30);
    note($sformatf("queue_lw: %0d entry probes checked with %0d stores in the queue", probe_done, busy_entries()));
    k_cm_hold = 1'b0;
    wait_quiet(3000, "queue_lw full queue");

    // last-writer halves, each store hash bit 9 and each load slot
    for (int slot = 0; slot < 2 && stop_edge == 0; slot++) begin
      lw_half_trial(40 + 8 * slot, slot);
      lw_half_trial(104 + 8 * slot, slot);
    end
    check_counters("queue_lw");
  endtask

  // ==========================================================================
  // Test: SSN wrap
  // ==========================================================================

  task automatic test_ssn_wrap();
    int        start;
    int        wrap_edge;
    int        dropped;
    bit        recovered;
    bit [31:0] value;
    note("ssn_wrap: 65,535 stores at one a cycle, then mixed traffic across the wrap");
    knobs_full_rate();
    k_gen = GEN_STORES;
    start = now_edge;

    // near the wrap, commit waits long enough for a recovery after it
    while (ssn_wraps == 0 && stop_edge == 0 && now_edge - start < 140000) begin
      @(negedge clk);
      if (m_ssn_tail > 65300)
        k_cm_min_lat = 60;
    end
    wrap_edge = now_edge;
    if (ssn_wraps == 0)
      fail("no SSN wrap after 140,000 cycles of stores");
    note($sformatf("ssn_wrap: wrap reached after %0d cycles, %0d stores drained", now_edge - start, c_drained));

    // recovery to the checkpoint of the group before the wrapping one
    k_gen = GEN_OFF;
    recovered = 1'b0;
    if (ssn_wraps > 0 && !pw_valid)
      fail("ssn_wrap: no checkpoint of the current epoch before the wrapping group");
    else if (ssn_wraps > 0) begin
      if (cm_cursor > pw_last + 1)
        fail("ssn_wrap: the wrapping group committed before the recovery");
      dropped        = c_recoveries_dropped;
      wp_active      = 1'b1;
      wp_last_good   = pw_last;
      wp_sq          = pw_sq;
      wp_lr          = pw_lr;
      wp_ssn         = pw_ssn;
      wp_wait        = 0;
      wp_end         = rn_cursor;
      rec_force_edge = 0;
      rec_edge       = -1;
      k_cm_hold      = 1'b1;
      recovered      = 1'b1;
    end

    // rename answers the wrapping group only once the last-writer clear has ended
    reg_read(R_STATUS, value);
    note($sformatf("ssn_wrap: STATUS %h read after the first response with the SSN tail restarted", value));
    if (ssn_wraps > 0 && value[0] !== 1'b0)
      fail("STATUS.SWEEP_BUSY reads 1 after the wrapping group was answered");

    if (recovered) begin
      start = now_edge;
      while (wp_active && now_edge - start < 500)
        @(negedge clk);
      if (wp_active || rec_edge < 0)
        fail("ssn_wrap: recovery across the wrap was not accepted");
      else if (c_recoveries_dropped != dropped)
        fail("ssn_wrap: recovery across the wrap was dropped");
      else
        note($sformatf("ssn_wrap: recovery to SSN tail %0d accepted %0d cycles after the wrap, rename goes on from SSN 1",
                       pw_ssn, rec_edge - wrap_edge));
    end
    k_cm_hold = 1'b0;
    k_cm_min_lat = 0;
    k_gen = GEN_STORES;
    run_for(600);
    k_gen = GEN_OFF;
    wait_quiet(3000, "ssn_wrap stores");
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(2500);
    stop_traffic("ssn_wrap");
    check_counters("ssn_wrap");
  endtask

  // ==========================================================================
  // Test: R1 hash alias and R2 store and suspect loads in one group
  // ==========================================================================

  // One occurrence of R1: a store to st and the load of b, same PCs and path
  function automatic int alias_occurrence(bit [47:0] st, bit [47:0] b);
    int load;
    gen_path = 16'h7777;
    void'(put(K_STORE, st, 2'd3, rnd64(), 12'h700, 1'b0, 1'b0));
    load = put(K_LOAD, b, 2'd3, 64'd0, 12'h704, 1'b1, 1'b1);
    log_rx_edge.delete();
    log_rx_dw.delete();
    return load;
  endfunction

  task automatic test_hazards();
    bit [47:0] a;
    bit [47:0] b;
    int        l;
    note("hazards: R1 bypass between two addresses of one hash, R2 every order of a store and suspect loads");
    knobs_full_rate();
    k_cm_min_lat = 6;

    // R1: a store to a is the last writer of the load of b, another
    // doubleword of its hash. It never supplies the load, so the entry
    // stays at confidence 0 and the load stays delayed on it.
    a = 48'h0000_0040_1000;
    b = alias_of(a);
    if (model.addr_hash(a) != model.addr_hash(b) || a[47:3] == b[47:3])
      fail("R1 addresses do not share a hash");
    k_np_conservative = 1'b1;
    for (int occ = 0; occ < 5 && stop_edge == 0; occ++) begin
      l = alias_occurrence(a, b);
      wait_quiet(2000, "R1");
      cycles(20);
      note($sformatf("R1 alias occurrence %0d: first rename bypass %0d delay %0d, renamed %0d times, %0d re-executions of %h",
                     occ, in_first_byp[ri(l)], in_first_dly[ri(l)], in_renames[ri(l)], reexecs_of(b), b));
      if (occ == 0 && (in_first_byp[ri(l)] || in_first_dly[ri(l)]))
        fail("R1: load predicted before any training");
      if (occ >= 1 && (!in_first_dly[ri(l)] || in_renames[ri(l)] != 1 || in_flushes[ri(l)] != 0))
        fail($sformatf("R1 alias occurrence %0d: the entry trained on the aliasing store did not keep the load delayed without a flush",
                       occ));
      if (occ >= 1 && reexecs_of(b) != 0)
        fail($sformatf("R1 alias occurrence %0d: delayed load on its last writer re-executed", occ));
    end

    // The same entry confirmed on a store to b itself, then a store to a at
    // the same distance: the load bypasses from the aliasing store, its
    // last writer matches, the address term fails, and the re-execution
    // finds the other doubleword's data and flushes.
    l = alias_occurrence(b, b);
    wait_quiet(2000, "R1");
    cycles(20);
    note($sformatf("R1 own-address occurrence: first rename bypass %0d delay %0d, renamed %0d times, %0d re-executions of %h",
                   in_first_byp[ri(l)], in_first_dly[ri(l)], in_renames[ri(l)], reexecs_of(b), b));
    if (!in_first_dly[ri(l)] || in_flushes[ri(l)] != 0 || reexecs_of(b) != 0)
      fail("R1: the load was not delayed and passed on a store to its own doubleword");
    l = alias_occurrence(a, b);
    wait_quiet(2000, "R1");
    cycles(20);
    note($sformatf("R1 bypass occurrence: first rename bypass %0d on store seq %0d, forwarded %0d, renamed %0d times, %0d re-executions of %h, %0d flushes",
                   in_first_byp[ri(l)], in_first_pred[ri(l)], in_forwards[ri(l)], in_renames[ri(l)], reexecs_of(b), b,
                   in_flushes[ri(l)]));
    if (!in_first_byp[ri(l)] || in_forwards[ri(l)] == 0)
      fail("R1: a confirmed entry did not bypass the load from the aliasing store");
    if (reexecs_of(b) == 0)
      fail("R1: the bypass from the aliasing store was not re-executed");
    if (in_flushes[ri(l)] == 0 || in_renames[ri(l)] < 2)
      fail("R1: the bypass from the aliasing store was not flushed");

    // the flush cleared the entry, so the aliasing store delays the load again
    l = alias_occurrence(a, b);
    wait_quiet(2000, "R1");
    cycles(20);
    note($sformatf("R1 occurrence after the flush: first rename bypass %0d delay %0d, renamed %0d times",
                   in_first_byp[ri(l)], in_first_dly[ri(l)], in_renames[ri(l)]));
    if (!in_first_dly[ri(l)] || in_flushes[ri(l)] != 0 || reexecs_of(b) != 0)
      fail("R1: after the flush the load was not delayed on the aliasing store without a flush");
    k_np_conservative = 1'b0;

    // R2: orders of a store and suspect loads in one commit group
    set_control(32'h0);
    for (int order = 0; order < 5 && stop_edge == 0; order++) begin
      for (int variant = 0; variant < 3 && stop_edge == 0; variant++) begin
        bit [47:0] a0;
        bit [47:0] a1;
        string     shape;
        int        flushes;
        flushes = c_flush;
        a0 = pool_addr(20 + order * 3 + variant) ;
        a1 = pool_addr(40 + order * 3 + variant);
        gen_path = 16'h8888;

        // an older store that makes loads before the group's store suspect
        void'(put(K_STORE, a0, 2'd3, rnd64(), 12'h710, 1'b1, 1'b1));

        // variant 0: stale values, 1: aliases with right values, 2: mixed
        case (order)
          0: begin
            shape = "S L";
            void'(put(K_STORE, a1, 2'd3, rnd64(), 12'h720, 1'b0, 1'b0));
            void'(put(K_LOAD, variant == 1 ? alias_of(a1) : a1, 2'd3, 64'd0, 12'h724, 1'b1, 1'b1));
          end
          1: begin
            shape = "L S";
            void'(put(K_LOAD, variant == 1 ? alias_of(a0) : a0, 2'd3, 64'd0, 12'h730, 1'b0, 1'b0));
            void'(put(K_STORE, a1, 2'd3, rnd64(), 12'h734, 1'b1, 1'b1));
          end
          2: begin
            shape = "L S L";
            void'(put(K_LOAD, variant == 0 ? a0 : alias_of(a0), 2'd3, 64'd0, 12'h740, 1'b0, 1'b0));
            void'(put(K_STORE, a1, 2'd3, rnd64(), 12'h744, 1'b0, 1'b0));
            void'(put(K_LOAD, variant == 1 ? alias_of(a1) : a1, 2'd3, 64'd0, 12'h748, 1'b1, 1'b1));
          end
          3: begin
            shape = "S L L";
            void'(put(K_STORE, a1, 2'd3, rnd64(), 12'h750, 1'b0, 1'b0));
            void'(put(K_LOAD, variant == 1 ? alias_of(a1) : a1, 2'd3, 64'd0, 12'h754, 1'b0, 1'b0));
            void'(put(K_LOAD, variant == 0 ? a0 : alias_of(a0), 2'd3, 64'd0, 12'h758, 1'b1, 1'b1));
          end
          default: begin
            shape = "L L S";
            void'(put(K_LOAD, variant == 0 ? a0 : alias_of(a0), 2'd3, 64'd0, 12'h760, 1'b0, 1'b0));
            void'(put(K_LOAD, variant == 1 ? alias_of(a0) : a0, 2'd3, 64'd0, 12'h764, 1'b0, 1'b0));
            void'(put(K_STORE, a1, 2'd3, rnd64(), 12'h768, 1'b1, 1'b1));
          end
        endcase
        k_cm_exact = 1'b1;
        wait_quiet(3000, $sformatf("R2 %s", shape));
        k_cm_exact = 1'b0;
        note($sformatf("R2 group %s variant %0d: done with %0d flushes, %0d re-executions so far",
                       shape, variant, c_flush - flushes, c_reexec));
      end
    end
    set_control(32'h3);
    check_counters("hazards");
  endtask

  // ==========================================================================
  // Test: R4 wide groups, R5 drain visibility, R6 training and the counter
  // ==========================================================================

  // Two loads of one commit group confirmed in the same cycle. The first one
  // is looked up just after another load's group, and from the second round
  // on its group starts one entry before the queue wraps.
  task automatic pair_training();
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] x;
    int        store_a;
    int        store_b;
    int        store_x;
    int        load_a;
    int        load_b;
    int        load_x;
    a = pool_addr(33);
    b = pool_addr(35);
    x = pool_addr(37);
    tail_to(sq_n - 1, "pair training");
    k_np_conservative = 1'b1;
    k_cm_exact = 1'b1;
    for (int occ = 0; occ < 4 && stop_edge == 0; occ++) begin
      int pad;
      int loads [3];
      int stores [3];
      pad = (2 * sq_n - 4 - int'(m_sq_tail[5:0])) % sq_n;
      gen_path = 16'hC0C0;
      store_a = put(K_STORE, a, 2'd3, rnd64(), 12'h520, 1'b0, 1'b1);
      store_b = put(K_STORE, b, 2'd3, rnd64(), 12'h524, 1'b0, 1'b1);
      load_a  = put(K_LOAD, a, 2'd3, 64'd0, 12'h52C, 1'b0, 1'b0);
      load_b  = put(K_LOAD, b, 2'd3, 64'd0, 12'h530, 1'b1, 1'b1);
      store_run(pad);
      gen_path = 16'hC0C0;
      store_x = put(K_STORE, x, 2'd3, rnd64(), 12'h534, 1'b0, 1'b1);
      load_x  = put(K_LOAD, x, 2'd3, 64'd0, 12'h538, 1'b1, 1'b1);
      wait_quiet(3000, "pair training");
      cycles(20);
      loads  = '{load_a, load_b, load_x};
      stores = '{store_a, store_b, store_x};
      note($sformatf("pair occurrence %0d: store b at %h; loads a, b, x bypass %0d%0d%0d delay %0d%0d%0d on store seq %0d %0d %0d",
                     occ, in_pos[ri(store_b)], in_first_byp[ri(load_a)], in_first_byp[ri(load_b)], in_first_byp[ri(load_x)],
                     in_first_dly[ri(load_a)], in_first_dly[ri(load_b)], in_first_dly[ri(load_x)],
                     in_first_pred[ri(load_a)], in_first_pred[ri(load_b)], in_first_pred[ri(load_x)]));
      for (int k = 0; k < 3; k++) begin
        int r;
        r = ri(loads[k]);
        if (occ == 0 && (in_first_byp[r] || in_first_dly[r]))
          fail($sformatf("pair: untrained load seq %0d predicted", loads[k]));
        if (occ >= 1 && in_first_pred[r] != stores[k])
          fail($sformatf("pair occurrence %0d: load seq %0d predicted on store seq %0d, trained on store seq %0d",
                         occ, loads[k], in_first_pred[r], stores[k]));
        if (occ == 1 && !in_first_dly[r])
          fail($sformatf("pair: load seq %0d with a new entry not delayed", loads[k]));
        if (occ >= 2 && (!in_first_byp[r] || in_forwards[r] == 0))
          fail($sformatf("pair occurrence %0d: load seq %0d with a confirmed entry not bypassed and forwarded",
                         occ, loads[k]));
      end
    end
    k_cm_exact = 1'b0;
    k_np_conservative = 1'b0;
  endtask

  task automatic test_predictor();
    int        l;
    int        s1;
    bit [47:0] a;
    bit [47:0] b;
    note("predictor: R4 groups of three and four loads, R5 drains seen only at the handshake, R6 train, mispredict, forward again");
    knobs_full_rate();
    k_cm_min_lat = 6;

    // R4: groups of three and four loads, with and without a store
    for (int g = 0; g < 24 && stop_edge == 0; g++) begin
      int nl;
      nl = 3 + (g % 2);
      gen_path = 16'h4444;
      for (int k = 0; k < 4; k++) begin
        bit is_load;
        is_load = k < nl || (g % 3 == 0);
        if (is_load)
          void'(put(K_LOAD, (g % 4 == 0) ? pool_addr(k) : ro_addr(g * 4 + k), 2'(k), 64'd0, 12'h800 + 12'(4 * k),
                    k == 3, k == 3));
        else
          void'(put(K_STORE, pool_addr(k), 2'd3, rnd64(), 12'h810, k == 3, k == 3));
      end
    end
    wait_quiet(3000, "R4");
    note($sformatf("R4: %0d groups with three or four loads renamed", stat_wide));
    if (stat_wide < 24)
      fail($sformatf("R4: only %0d wide groups renamed", stat_wide));

    // R6: confidence from a new entry to bypass, a wrong bypass, and back
    k_np_conservative = 1'b1;
    a = pool_addr(30);
    b = pool_addr(31);
    clear_counters();
    for (int occ = 0; occ < 7 && stop_edge == 0; occ++) begin
      gen_path = 16'h6666;
      if (occ >= 3)
        s1 = put(K_STORE, a, 2'd3, rnd64(), 12'h900, 1'b0, 1'b0);
      void'(put(K_STORE, occ >= 3 ? b : a, 2'd3, rnd64(), occ >= 3 ? 12'h908 : 12'h900, 1'b0, 1'b0));
      l = put(K_LOAD, a, 2'd3, 64'd0, 12'h904, 1'b1, 1'b1);
      wait_quiet(2000, "R6");
      cycles(20);
      note($sformatf("R6 occurrence %0d: first rename bypass %0d delay %0d, renamed %0d times, last bypass %0d delay %0d, forwarded %0d",
                     occ, in_first_byp[ri(l)], in_first_dly[ri(l)], in_renames[ri(l)], in_byp[ri(l)], in_dly[ri(l)],
                     in_forwards[ri(l)]));
      case (occ)
        0: if (in_first_byp[ri(l)] || in_first_dly[ri(l)])
          fail("R6: untrained load predicted");
        1: if (!in_first_dly[ri(l)])
          fail("R6: new entry did not delay its load");
        2: if (!in_first_byp[ri(l)] || in_forwards[ri(l)] == 0)
          fail("R6: confirmed entry did not bypass and forward");
        3: begin
          // the store changed: the bypass forwards the wrong store and flushes,
          // and the load renamed again finds both stores drained
          if (!in_first_byp[ri(l)])
            fail("R6: trained load not bypassed before the change");
          if (in_renames[ri(l)] < 2)
            fail("R6: bypass from the wrong store was not flushed");
          else if (in_byp[ri(l)] || in_dly[ri(l)])
            fail("R6: load renamed after its flush predicted on a drained store");
        end
        4: if (!in_first_dly[ri(l)] || in_first_pred[ri(l)] != s1)
          fail("R6: after the flush the entry did not delay the load on the new store");
        default: if (!in_first_byp[ri(l)] || in_first_pred[ri(l)] != s1 || in_forwards[ri(l)] == 0)
          fail("R6: the entry did not bypass and forward again after one misprediction");
      endcase
    end
    k_np_conservative = 1'b0;
    check_counter(R_BYPASSED, "LOADS_BYPASSED after R6", c_byp, c_byp);
    check_counter(R_DELAYED, "LOADS_DELAYED after R6", c_dly, c_dly);
    check_counter(R_FLUSHES, "FLUSHES after R6", c_flush, c_flush);
    note($sformatf("R6: LOADS_BYPASSED %0d, LOADS_DELAYED %0d, FLUSHES %0d", c_byp, c_dly, c_flush));

    pair_training();

    // R5: delayed loads behind drains that the L1 holds back
    set_control(32'h1);
    for (int occ = 0; occ < 6 && stop_edge == 0; occ++) begin
      gen_path = 16'h5555;
      void'(put(K_STORE, pool_addr(50), 2'd3, rnd64(), 12'hA00, 1'b0, 1'b0));
      void'(put(K_STORE, pool_addr(51), 2'd2, rnd64(), 12'hA04, 1'b0, 1'b0));
      l = put(K_LOAD, pool_addr(50), 2'd3, 64'd0, 12'hA08, 1'b1, 1'b1);
      if (occ >= 2) begin
        k_drain_block = 1'b1;
        while (in_state[ri(l)] < S_RENAMED)
          @(negedge clk);
        cycles(40);
        if (in_has_value[ri(l)])
          fail("R5: delayed load read the L1 while its store's drain was held back");
        k_drain_block = 1'b0;
      end
      else
        k_np_conservative = 1'b1;
      wait_quiet(2000, "R5");
      k_np_conservative = 1'b0;
      if (in_first_dly[ri(l)])
        note($sformatf("R5 occurrence %0d: delayed load read the L1 at edge %0d, after its store drained at %0d",
                       occ, in_read_edge[ri(l)], in_drain_edge[ri(in_first_pred[ri(l)])]));
      else
        note($sformatf("R5 occurrence %0d: load not predicted", occ));
      if (occ >= 2 && !in_first_dly[ri(l)])
        fail("R5: trained load not delayed with BYPASS_EN clear");
    end

    // random traffic with drains held back in bursts
    knobs_random(1);
    random_body(6);
    k_gen = GEN_RANDOM;
    for (int i = 0; i < 10 && stop_edge == 0; i++) begin
      run_for(150);
      k_drain_block = 1'b1;
      run_for(40);
      k_drain_block = 1'b0;
    end
    stop_traffic("predictor");
    set_control(32'h3);
    check_counters("predictor");
  endtask

  // ==========================================================================
  // Test: R28 two stores to one doubleword and a load of the older one
  // ==========================================================================

  // The younger store is the load's last writer but never supplies it, so
  // the entry stays at confidence 0 and every load waits for that store's
  // drain. The loop runs at full rate from an empty table.
  task automatic test_partial_writer();
    int  start;
    int  flushes;
    int  warm_flushes;
    int  warm_loads;
    int  window_flushes;
    int  cycles_done;
    int  checked;
    int  wrong;
    real per_loads;
    note("partial_writer: R28 stores to both halves of a doubleword, then a load of the older half, in a loop");
    knobs_full_rate();
    wl_iter = 0;
    hv_load.delete();
    hv_younger.delete();
    clear_counters();
    k_gen = GEN_HALVES;

    // warm-up: the first 300 loads, training from an empty table
    start = now_edge;
    flushes = c_flush;
    window_start();
    while (w_ver < 300 && now_edge - start < 20000 && stop_edge == 0)
      @(negedge clk);
    warm_flushes = c_flush - flushes;
    warm_loads = w_ver;

    // measured window of at least 1,000 loads
    flushes = c_flush;
    window_start();
    while (w_ver < 1000 && now_edge - w_start < 60000 && stop_edge == 0)
      @(negedge clk);
    cycles_done = now_edge - w_start;
    window_flushes = c_flush - flushes;

    // the last loads renamed: delayed on the younger store of their own doubleword
    checked = 0;
    wrong = 0;
    foreach (hv_load[i]) begin
      int r;
      r = ri(hv_load[i]);
      if (in_state[r] != S_RETIRED || in_dead[r])
        continue;
      checked++;
      if (!in_first_dly[r] || in_first_pred[r] != hv_younger[i])
        wrong++;
    end

    per_loads = w_ver > 0 ? 1000.0 / real'(w_ver) : 0.0;
    note($sformatf("partial_writer: warm-up of %0d loads with %0d flushes; window of %0d cycles, %0d loads renamed, %0d predicted (%0d bypassed), %0d verified, %0d re-executed, %0d stores drained, %0d flushes",
                   warm_loads, warm_flushes, cycles_done, w_loads, w_pred, w_byp, w_ver, w_reexec, w_drained,
                   window_flushes));
    $display("partial_writer_warmup_flushes %0d", warm_flushes);
    $display("partial_writer_flushes_per_1000_loads %0.2f", real'(window_flushes) * per_loads);
    $display("partial_writer_predict_rate %0.4f", real'(w_pred) / real'(cycles_done));
    $display("partial_writer_verify_rate %0.4f", real'(w_ver) / real'(cycles_done));
    $display("partial_writer_store_rate %0.4f", real'(w_drained) / real'(cycles_done));
    $display("partial_writer_reexec_per_1000_loads %0.2f", real'(w_reexec) * per_loads);

    if (w_ver < 1000)
      fail($sformatf("partial_writer: only %0d loads verified in %0d cycles", w_ver, cycles_done));
    if (warm_flushes > 2)
      fail($sformatf("partial_writer: %0d flushes in the warm-up, at most 2 expected", warm_flushes));
    if (window_flushes != 0)
      fail($sformatf("partial_writer: %0d flushes in the window of %0d loads, none expected", window_flushes, w_ver));
    if (w_pred != w_loads || w_byp != 0)
      fail($sformatf("partial_writer: %0d of %0d loads predicted and %0d bypassed in the window, every load delayed expected",
                     w_pred, w_loads, w_byp));
    if (checked < 100 || wrong != 0)
      fail($sformatf("partial_writer: %0d of the last %0d loads not delayed on the younger store of their doubleword",
                     wrong, checked));
    stop_traffic("partial_writer");
    check_counters("partial_writer");
  endtask

  // ==========================================================================
  // Test: training kinds, counts and table state across resets
  // ==========================================================================

  // One occurrence of S_a, fill stores, an optional S_b and the load L, all
  // in one rename path. Each store commits alone and L with the group's
  // end. Returns L's seq, and S_a's and S_b's through the outputs.
  function automatic int clear_shape(bit [15:0] path, bit [11:0] pc, bit [47:0] a, bit [47:0] b, int fill,
                                     bit use_b, bit once, output int s_a, output int s_b);
    int l;
    gen_path = path;
    s_a = put(K_STORE, a, 2'd3, rnd64(), pc, 1'b0, 1'b1);
    for (int i = 0; i < fill; i++)
      void'(put(K_STORE, pool_addr(200 + i), 2'd3, rnd64(), pc + 12'h10, i % 4 == 3, 1'b1));
    s_b = -1;
    if (use_b)
      s_b = put(K_STORE, b, 2'd3, rnd64(), pc + 12'd4, 1'b0, 1'b1);
    k_once = once;
    l = put(K_LOAD, a, 2'd3, 64'd0, pc + 12'd8, 1'b1, 1'b1);
    k_once = 1'b0;
    return l;
  endfunction

  // A bypass on the wrong store flushes and clears the entry, with the new
  // distance when it is valid and without it otherwise. The flushed load is
  // not renamed again, so the next occurrence finds the clear's result.
  task automatic train_clear(input bit [15:0] path, input bit [11:0] pc, input string name);
    int        l;
    int        s_a;
    int        s_b;
    bit [47:0] a;
    bit [47:0] b;
    a = pool_addr(140);
    b = pool_addr(141);
    for (int i = 0; i < 64; i++)
      if (model.addr_hash(pool_addr(200 + i)) == model.addr_hash(a))
        fail($sformatf("train_clear %s: fill store %0d shares the load's hash", name, i));

    // new entry, then confirmed: bypass from distance 0
    k_np_conservative = 1'b1;
    for (int occ = 0; occ < 2 && stop_edge == 0; occ++) begin
      l = clear_shape(path, pc, a, b, 0, 1'b0, 1'b0, s_a, s_b);
      wait_quiet(2000, name);
      if (occ == 0 && (in_first_byp[ri(l)] || in_first_dly[ri(l)]))
        fail($sformatf("train_clear %s: load predicted before any training", name));
      if (occ == 1 && !(in_first_dly[ri(l)] && in_first_pred[ri(l)] == s_a))
        fail($sformatf("train_clear %s: new entry did not delay the load on its store", name));
    end
    k_np_conservative = 1'b0;

    // S_b comes between: the bypass forwards S_b, flushes, and the clear
    // leaves distance 1 with confidence 0
    l = clear_shape(path, pc, a, b, 0, 1'b1, 1'b1, s_a, s_b);
    wait_quiet(2000, name);
    if (!in_first_byp[ri(l)] || in_first_pred[ri(l)] != s_b || in_flushes[ri(l)] != 1)
      fail($sformatf("train_clear %s: stimulus missed, the load was not bypassed on S_b and flushed (bypass %0d, predicted seq %0d, S_b seq %0d, %0d flushes)",
                     name, in_first_byp[ri(l)], in_first_pred[ri(l)], s_b, in_flushes[ri(l)]));
    l = clear_shape(path, pc, a, b, 0, 1'b1, 1'b0, s_a, s_b);
    wait_quiet(2000, name);
    note($sformatf("train_clear %s: after a clear with distance 1, bypass %0d delay %0d on seq %0d (S_a %0d, S_b %0d)",
                   name, in_first_byp[ri(l)], in_first_dly[ri(l)], in_first_pred[ri(l)], s_a, s_b));
    if (!(in_first_dly[ri(l)] && in_first_pred[ri(l)] == s_a))
      fail($sformatf("train_clear %s: after a flush with a valid distance the entry did not delay the load on S_a", name));

    // 64 stores more between S_a and the load: the wrong bypass at distance
    // 1 flushes with a distance of 65, which is not valid, and the hit way is
    // cleared. The entry of the other table, written only at allocation, then
    // predicts distance 0.
    l = clear_shape(path, pc, a, b, 64, 1'b1, 1'b1, s_a, s_b);
    wait_quiet(3000, name);
    if (!in_first_byp[ri(l)] || in_first_pred[ri(l)] != s_b - 1 || in_flushes[ri(l)] != 1)
      fail($sformatf("train_clear %s: stimulus missed, the load was not bypassed on the last fill store and flushed (bypass %0d, predicted seq %0d, %0d flushes)",
                     name, in_first_byp[ri(l)], in_first_pred[ri(l)], in_flushes[ri(l)]));
    l = clear_shape(path, pc, a, b, 0, 1'b1, 1'b0, s_a, s_b);
    wait_quiet(2000, name);
    note($sformatf("train_clear %s: after a clear without a distance, bypass %0d delay %0d on seq %0d (S_a %0d, S_b %0d)",
                   name, in_first_byp[ri(l)], in_first_dly[ri(l)], in_first_pred[ri(l)], s_a, s_b));
    if (!(in_first_dly[ri(l)] && !in_first_byp[ri(l)] && in_first_pred[ri(l)] == s_b))
      fail($sformatf("train_clear %s: after a clear without a distance the load was not delayed on S_b by the table written at allocation", name));
  endtask

  // Confidence rises by one for each confirm and stops at 3, so a load
  // confirmed on every occurrence trains exactly four times: its new entry
  // and three confirms. The counted load is in slot 0 or slot 1 of its
  // commit group, beside a load of a doubleword that no store writes.
  task automatic train_count(input int slot, input bit [11:0] pc, input string name);
    int        l;
    int        s;
    bit [47:0] a;
    bit [47:0] c;
    bit [31:0] trainings;
    bit [31:0] dropped;
    bit [31:0] trainings_end;
    bit [31:0] dropped_end;
    a = pool_addr(150 + slot);
    c = pool_addr(160 + slot);
    reg_read(R_TRAININGS, trainings);
    reg_read(R_DROPPED, dropped);
    for (int occ = 0; occ < 6 && stop_edge == 0; occ++) begin
      // loads that wait for the store's drain let it commit alone
      k_np_conservative = occ == 0;
      k_cm_exact = occ >= 2;
      gen_path = 16'h2D2D;
      s = put(K_STORE, a, 2'd3, rnd64(), pc, 1'b0, 1'b0);
      if (slot == 1)
        void'(put(K_LOAD, c, 2'd3, 64'd0, pc + 12'd4, 1'b0, 1'b0));
      l = put(K_LOAD, a, 2'd3, 64'd0, pc + 12'd8, slot == 1, slot == 1);
      if (slot == 0)
        void'(put(K_LOAD, c, 2'd3, 64'd0, pc + 12'd4, 1'b1, 1'b1));
      wait_quiet(2000, name);
      cycles(10);
      if (occ >= 2 && (in_commit_edge[ri(s)] != in_commit_edge[ri(l)] || in_commit_edge[ri(s + 1)] != in_commit_edge[ri(s + 2)]))
        fail($sformatf("train_count %s: stimulus missed, the store and both loads did not commit in one group", name));
      if (occ == 1 && !in_first_dly[ri(l)])
        fail($sformatf("train_count %s: new entry did not delay the load", name));
      if (occ >= 2 && !(in_first_byp[ri(l)] && in_forwards[ri(l)] > 0 && in_flushes[ri(l)] == 0))
        fail($sformatf("train_count %s: occurrence %0d was not bypassed and forwarded", name, occ));
    end
    k_np_conservative = 1'b0;
    k_cm_exact = 1'b0;
    reg_read(R_TRAININGS, trainings_end);
    reg_read(R_DROPPED, dropped_end);
    note($sformatf("train_count %s: %0d trainings and %0d dropped for six occurrences", name,
                   trainings_end - trainings, dropped_end - dropped));
    if (trainings_end - trainings != 32'd4 || dropped_end != dropped)
      fail($sformatf("train_count %s: %0d trainings and %0d dropped, expected 4 (allocation and three confirms) and none",
                     name, trainings_end - trainings, dropped_end - dropped));
  endtask

  // Sixteen loads hold every load entry while their re-executions are held
  // back, then each trains a new entry from its re-execution's verdict. On
  // the next occurrence every one of them must be predicted.
  task automatic train_entries(input bit [11:0] pc_flip, input bit [15:0] path, input string name);
    int        loads [16];
    int        s;
    int        start;
    int        missed;
    bit [47:0] a;
    bit [11:0] pc;
    a = pool_addr(170);
    k_cm_exact = 1'b1;
    for (int round = 0; round < 2 && stop_edge == 0; round++) begin
      k_np_conservative = 1'b1;
      k_reexec_block = round == 0;
      gen_path = path;
      s = put(K_STORE, a, 2'd3, rnd64(), 12'h900 ^ pc_flip, 1'b1, 1'b1);
      for (int i = 0; i < 16; i++) begin
        pc = (i < 8 ? 12'h920 + 12'(4 * i) : 12'h9A0 + 12'(4 * (i - 8))) ^ pc_flip;
        loads[i] = put(K_LOAD, a, 2'd3, 64'd0, pc, i % 2 == 1, i % 2 == 1);
      end
      if (round == 0) begin
        start = now_edge;
        while (!(cm_offer && cm_ready !== 1'b1 && in_state[ri(loads[15])] >= S_COMMITTED) && now_edge - start < 2000)
          @(negedge clk);
        cycles(10);
        k_reexec_block = 1'b0;
      end
      wait_quiet(3000, name);
      cycles(10);
      k_np_conservative = 1'b0;
      missed = 0;
      foreach (loads[i])
        if (round == 1 && !(in_first_dly[ri(loads[i])] && in_first_pred[ri(loads[i])] == s)) begin
          missed++;
          fail($sformatf("train_entries %s: load %0d with PC hash %h was not delayed on its store after training from its re-execution",
                         name, i, in_pc[ri(loads[i])]));
        end
      if (round == 1)
        note($sformatf("train_entries %s: %0d of 16 loads predicted after training from every load entry", name, 16 - missed));
    end
    k_cm_exact = 1'b0;
  endtask

  task automatic test_train_rules();
    note("train_rules: clears with and without a distance, confidence limit and counts, training from every load entry");
    knobs_full_rate();
    k_cm_min_lat = 6;
    train_clear(16'h0F0F, 12'hC00, "path 0F0F");
    train_clear(16'hF0F0, 12'hC80, "path F0F0");
    clear_counters();
    train_count(0, 12'hD00, "slot 0");
    train_count(1, 12'hD80, "slot 1");
    train_entries(12'h000, 16'h3C5A, "PC hashes 92x and 9Ax");
    train_entries(12'hFFF, 16'hC3A5, "complemented PC hashes");
    check_counters("train_rules");
  endtask

  // The sweep after a core reset clears every table entry, so the first
  // group after it is not predicted even when its load trained just before
  // the reset. Trial 1 uses table rows with index bit 7 clear, trial 2 set.
  task automatic test_reset_tables();
    int        l;
    int        s_a;
    int        s_b;
    bit [15:0] path;
    bit [11:0] pc;
    note("reset_tables: a load trained just before a core reset is not predicted after it");
    knobs_full_rate();
    for (int trial = 0; trial < 2 && stop_edge == 0; trial++) begin
      path = trial == 0 ? 16'h1111 : 16'h2222;
      pc = trial == 0 ? 12'hE10 : 12'hE90;
      k_np_conservative = 1'b1;
      l = clear_shape(path, pc, pool_addr(180), pool_addr(181), 0, 1'b0, 1'b0, s_a, s_b);
      wait_quiet(2000, "reset_tables training");
      k_np_conservative = 1'b0;
      cycles(20);
      core_reset_pulse(4);
      wait_sweep();
      cycles(1);
      l = clear_shape(path, pc, pool_addr(180), pool_addr(181), 0, 1'b0, 1'b0, s_a, s_b);
      wait_quiet(2000, "reset_tables");
      note($sformatf("reset_tables trial %0d: load with PC hash %h, path %h after the reset: bypass %0d delay %0d",
                     trial, pc + 12'd8, path, in_first_byp[ri(l)], in_first_dly[ri(l)]));
      if (in_first_byp[ri(l)] || in_first_dly[ri(l)])
        fail($sformatf("reset_tables trial %0d: load trained before the core reset predicted after the sweep", trial));
    end
  endtask

  // ==========================================================================
  // Test: R7 flush and recovery in the same and adjacent cycles
  // ==========================================================================

  task automatic flush_recovery_trial(input int offset, input int hold, output int flush_edge, output int commit_edge);
    int l;
    bit [47:0] a;
    a = pool_addr(12);
    gen_path = 16'h9999;
    void'(put(K_STORE, a, 2'd3, rnd64(), 12'hB00, 1'b1, 1'b0));
    l = put(K_LOAD, a, 2'd3, 64'd0, 12'hB04, 1'b1, 1'b1);
    void'(put(K_STORE, pool_addr(13), 2'd3, rnd64(), 12'hB08, 1'b1, 1'b1));
    void'(put(K_LOAD, ro_addr(7), 2'd3, 64'd0, 12'hB0C, 1'b1, 1'b1));
    void'(put(K_NONE, 48'd0, 2'd0, 64'd0, 12'd0, 1'b1, 1'b1));
    while (!(rn_cursor >= frontier && pend_head == pend_tail))
      @(negedge clk);
    wrong_path_start(2);
    rec_force_edge = 32'h7FFF_FFFF;
    while (in_commit_edge[ri(l)] < 0)
      @(negedge clk);
    commit_edge = in_commit_edge[ri(l)];
    rec_force_edge = offset >= 0 ? commit_edge + offset : 32'h7FFF_FFFF;

    // the verdict waits, so the core still sends the old epoch
    k_verdict_hold = hold > 0 ? l : -1;
    flush_edge = -1;
    while (now_edge - commit_edge < 300) begin
      @(negedge clk);
      if (flush_edge < 0 && cm_rsp_valid === 1'b1 && cm_rsp_flush === 1'b1)
        flush_edge = now_edge + 1;
      if (flush_edge >= 0 && (now_edge + 1 - flush_edge >= hold || hold == 0))
        break;
    end
    k_verdict_hold = -1;
    wait_quiet(3000, "R7");
    rec_force_edge = 0;
  endtask

  task automatic test_flush_recovery();
    int flush_edge;
    int commit_edge;
    int latency;
    note("flush_recovery: R7 recovery around a verifier flush");
    knobs_full_rate();
    k_rx_lat_min = 3;
    k_rx_lat_max = 3;
    k_cm_min_lat = 12;
    set_control(32'h0);
    flush_recovery_trial(-1, 0, flush_edge, commit_edge);
    latency = flush_edge - commit_edge;
    note($sformatf("R7: flush verdict %0d cycles after the load's commit", latency));
    if (flush_edge < 0)
      fail("R7: the stale load was not flushed");
    for (int d = latency - 6; d <= latency + 4 && stop_edge == 0; d++) begin
      rec_edge = -1;
      flush_recovery_trial(d, 8, flush_edge, commit_edge);
      if (flush_edge < 0)
        fail("R7: the stale load was not flushed");
      else if (rec_edge < 0)
        fail("R7: no recovery was sent");
      else
        note($sformatf("R7: recovery accepted %0d cycles from the first cycle of the flush verdict", rec_edge - flush_edge));
    end
    set_control(32'h3);

    // random traffic with frequent recoveries
    knobs_random(0);
    random_body(6);
    k_recover = 120;
    k_gen = GEN_RANDOM;
    run_for(4000);
    stop_traffic("flush_recovery");
    check_counters("flush_recovery");
    note($sformatf("flush_recovery: %0d recoveries, %0d flushes", c_recoveries, c_flush));
  endtask

  // ==========================================================================
  // Test: flush with younger groups in C0 to C3 and one of the old epoch
  // ==========================================================================

  function automatic bit [47:0] young_addr(int trial, int g);
    return 48'h0000_0050_0000 + 48'(8 * (32 * trial + g));
  endfunction

  function automatic int log_cm_at(int e);
    for (int i = 0; i < log_cm_edge.size(); i++)
      if (log_cm_edge[i] == e)
        return i;
    return -1;
  endfunction

  // A stale load A behind its own store is re-executed and flushes, while
  // the younger groups, each with a store, come in one a cycle from gap
  // cycles after A's commit on.
  task automatic flush_epoch_trial(input int trial, input int gap, input int latency, output bit hit);
    int        a_store;
    int        a_load;
    int        first_young;
    int        flushes;
    int        start;
    int        response;
    int        decided;
    int        seen;
    int        stage_groups;
    bit [6:0]  restored;
    bit        old_epoch;
    string     edges;
    hit = 1'b0;
    gen_path = 16'hE0E0;
    a_store = put(K_STORE, 48'h0000_0060_0000 + 48'(8 * trial), 2'd3, rnd64(), 12'hC00, 1'b0, 1'b0);
    a_load  = put(K_LOAD, 48'h0000_0060_0000 + 48'(8 * trial), 2'd3, 64'd0, 12'hC04, 1'b1, 1'b1);

    // younger groups are dropped for good by the flush
    k_once = 1'b1;
    first_young = frontier;
    for (int g = 0; g < 24; g++) begin
      void'(put(K_STORE, young_addr(trial, g), 2'd3, rnd64(), 12'hC10, 1'b0, 1'b0));
      void'(put(K_LOAD, ro_addr(g), 2'd3, 64'd0, 12'hC14, g % 2 == 1, 1'b1));
      drain_banned.push_back(young_addr(trial, g) >> 3);
    end
    k_once = 1'b0;
    k_cm_gate_seq  = first_young;
    k_cm_gate_open = -1;
    k_cm_open_seq  = a_load;
    k_cm_open_gap  = gap;
    rx_lat_force.push_back(latency);
    log_rsp_edge.delete();
    log_rsp_data.delete();
    log_cm_edge.delete();
    log_cm_first.delete();
    log_cm_store.delete();
    log_cm_epoch.delete();
    old_epoch = core_epoch;
    flushes = c_flush;
    start = now_edge;
    while (c_flush == flushes && now_edge - start < 2000 && stop_edge == 0)
      @(negedge clk);
    k_cm_gate_seq = -1;
    k_cm_open_seq = -1;
    if (c_flush == flushes) begin
      fail($sformatf("flush_epoch trial %0d: load seq %0d was not flushed", trial, a_load));
      return;
    end
    restored = in_tail_pos[ri(a_load)];

    // the dropped stores' entries are free once the tails are restored
    begin
      int probes;
      probes = 0;
      for (int i = log_cm_edge.size() - 1; i >= 0 && probes < 8; i--)
        if (log_cm_store[i] && log_cm_first[i] >= first_young) begin
          probe(now_edge + 2 + probes, 0, in_pos[ri(log_cm_first[i])], 3'd0, 2'd3, 1'b0, 3'b100);
          probes++;
        end
    end

    // the drain pointer stays at the restored tail while no new store is renamed
    for (int c = 0; c < 30; c++) begin
      @(negedge clk);
      if ({st_drain_color, st_drain_index} !== restored) begin
        fail($sformatf("flush_epoch trial %0d: drain pointer %h after the flush, restored tail %h",
                       trial, {st_drain_color, st_drain_index}, restored));
        break;
      end
    end
    wait_quiet(3000, "flush_epoch");

    // edges: the re-execution response of A at r, the flush decided at r + 2
    response = log_rsp_edge.size() > 0 ? log_rsp_edge[0] : -1;
    decided = response + 2;
    seen = last_flush_edge;
    stage_groups = 0;
    edges = "";
    for (int e = decided - 4; e <= decided + 2; e++) begin
      int i;
      i = log_cm_at(e);
      if (i < 0)
        edges = {edges, $sformatf(" %0d:-", e - decided)};
      else begin
        edges = {edges, $sformatf(" %0d:%s%0d", e - decided, log_cm_store[i] ? "S" : "", log_cm_epoch[i])};
        if (log_cm_first[i] < first_young)
          fail($sformatf("flush_epoch trial %0d: group at edge %0d is not younger than the flushed load", trial, e));
        if (e < decided)
          stage_groups++;
      end
    end
    begin
      int i;
      i = log_cm_at(decided + 1);
      hit = i >= 0 && log_cm_store[i] && log_cm_epoch[i] == old_epoch && stage_groups == 4;
    end
    note($sformatf("flush_epoch trial %0d (gap %0d, L1 latency %0d): response at %0d, flush decided at %0d, verdict taken at %0d; groups accepted (edge from the flush: store, epoch):%s",
                   trial, gap, latency, response, decided, seen, edges));
    if (hit)
      note($sformatf("flush_epoch trial %0d: a group with a store and the old epoch accepted in the cycle after the flush, four groups in C0 to C3", trial));
    else
      note($sformatf("flush_epoch trial %0d: case not reached", trial));
    if (seen < decided + 2)
      fail($sformatf("flush_epoch trial %0d: flush verdict taken at edge %0d, before the flush can be seen (%0d)",
                     trial, seen, decided + 2));
    drain_banned.delete();
  endtask

  task automatic test_flush_epoch();
    int hits;
    bit hit;
    int lat [6];
    int gap [6];
    note("flush_epoch: a flush with younger groups in C0 to C3 and a group of the old epoch accepted after it");
    knobs_full_rate();
    set_control(32'h0);
    lat = '{5, 5, 5, 5, 1, 1};
    gap = '{4, 7, 9, 12, 3, 6};
    hits = 0;
    for (int trial = 0; trial < 6 && stop_edge == 0; trial++) begin
      flush_epoch_trial(trial, gap[trial], lat[trial], hit);
      hits += hit;
    end
    if (hits == 0)
      fail("flush_epoch: no trial had a group with a store accepted with the old epoch in the cycle after the flush");
    note($sformatf("flush_epoch: %0d of 6 trials reached the case", hits));

    // traffic after the flushes
    set_control(32'h3);
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(3000);
    stop_traffic("flush_epoch");
    check_counters("flush_epoch");
  endtask

  // ==========================================================================
  // Test: re-execution responses discarded after a flush
  // ==========================================================================

  // Loads A and B of one group are re-executed, A hits and B misses. A
  // flushes while B's read is outstanding, and C, re-executed before B's
  // data returns, committed exactly that data.
  task automatic reexec_discard_trial(input int trial, input int miss);
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] c;
    int        sa;
    int        sb;
    int        sc;
    int        la;
    int        lb;
    int        lc;
    int        b_request;
    int        b_response;
    int        c_request;
    a = 48'h0000_0070_0000 + 48'(64 * trial);
    b = a + 48'h8;
    c = a + 48'h10;
    gen_path = 16'hD0D0;
    sa = put(K_STORE, a, 2'd3, rnd64(), 12'hD00, 1'b0, 1'b1);
    sb = put(K_STORE, b, 2'd3, rnd64(), 12'hD04, 1'b0, 1'b1);
    la = put(K_LOAD, a, 2'd3, 64'd0, 12'hD08, 1'b0, 1'b0);
    lb = put(K_LOAD, b, 2'd3, 64'd0, 12'hD0C, 1'b1, 1'b1);
    sc = put(K_STORE, c, 2'd3, rnd64(), 12'hD10, 1'b0, 1'b1);
    lc = put(K_LOAD, c, 2'd3, 64'd0, 12'hD14, 1'b1, 1'b1);

    // B's read returns SB's doubleword, which C commits
    in_force[ri(lc)]       = 1'b1;
    in_force_value[ri(lc)] = in_data[ri(sb)];
    rx_lat_force.push_back(5);
    rx_lat_force.push_back(miss);
    log_rx_edge.delete();
    log_rx_dw.delete();
    log_rsp_edge.delete();
    log_rsp_data.delete();
    wait_quiet(3000, "reexec_discard");

    b_request = -1;
    c_request = -1;
    foreach (log_rx_edge[i]) begin
      if (log_rx_dw[i] == b[47:3] && b_request < 0)
        b_request = i;
      if (log_rx_dw[i] == c[47:3] && b_request >= 0 && c_request < 0)
        c_request = i;
    end
    b_response = b_request >= 0 && b_request < log_rsp_edge.size() ? log_rsp_edge[b_request] : -1;
    note($sformatf("reexec_discard trial %0d: re-executions at %s; responses at %s",
                   trial, edge_list(log_rx_edge), edge_list(log_rsp_edge)));
    if (in_flushes[ri(la)] == 0)
      fail($sformatf("reexec_discard trial %0d: stale load A (seq %0d) was not flushed", trial, la));
    if (b_request < 0 || b_request == 0 || log_rx_dw[b_request - 1] != a[47:3] ||
        log_rx_edge[b_request] != log_rx_edge[b_request - 1] + 1)
      fail($sformatf("reexec_discard trial %0d: A and B were not re-executed in consecutive cycles", trial));
    if (c_request < 0 || log_rx_edge[c_request] >= b_response)
      fail($sformatf("reexec_discard trial %0d: C was not re-executed before B's data returned at edge %0d", trial, b_response));
    else
      note($sformatf("reexec_discard trial %0d: B read at %0d and answered at %0d, C read at %0d and answered at %0d",
                     trial, log_rx_edge[b_request], b_response, log_rx_edge[c_request],
                     c_request < log_rsp_edge.size() ? log_rsp_edge[c_request] : -1));
    if (in_flushes[ri(lc)] == 0)
      fail($sformatf("reexec_discard trial %0d: load C (seq %0d) with B's data as its value was not flushed", trial, lc));
  endtask

  function automatic string edge_list(int edges [$]);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", edges[i])};
    return text;
  endfunction

  task automatic test_reexec_discard();
    note("reexec_discard: a flush with a missing re-execution in flight, and a later load re-executed before its data returns");
    knobs_full_rate();
    set_control(32'h0);
    reexec_discard_trial(0, 40);
    reexec_discard_trial(1, 48);
    reexec_discard_trial(2, 60);

    // suspect loads with right values, on a slow L1 that answers in order
    k_rx_lat_min = 2;
    k_rx_lat_max = 40;
    k_gen = GEN_ALIAS;
    run_for(600);
    stop_traffic("reexec_discard aliases");

    // random traffic with misses and flushes
    set_control(32'h3);
    knobs_random(1);
    k_rx_lat_max = k_rx_lat_min + 40;
    random_body(6);
    k_gen = GEN_RANDOM;
    run_for(4000);
    stop_traffic("reexec_discard");
    check_counters("reexec_discard");
  endtask

  // ==========================================================================
  // Test: recovery across the SSN wrap to a checkpoint at SSN tail 65,533
  // ==========================================================================

  task automatic test_wrap_recovery();
    int start;
    int wraps;
    int dropped;
    int x;
    int l;
    int x2;
    int l2;
    note("wrap_recovery: checkpoint at SSN tail 65,533, a group of three stores wraps, recovery to the checkpoint");
    knobs_full_rate();

    // 65,532 stores in groups of four leave the SSN tail at 65,533
    k_gen_budget = 16383;
    k_gen = GEN_STORES;
    start = now_edge;
    while (k_gen_budget > 0 && now_edge - start < 80000 && stop_edge == 0)
      @(negedge clk);
    while (!(rn_cursor >= frontier && !rn_offer && pend_head == pend_tail) && now_edge - start < 80000)
      @(negedge clk);
    k_gen = GEN_OFF;
    k_gen_budget = -1;
    note($sformatf("wrap_recovery: %0d stores renamed in %0d cycles, checkpoint SSN tail %0d", gen_count,
                   now_edge - start, ck_ssn));
    if (ck_ssn != 65533 || !ck_valid) begin
      fail($sformatf("wrap_recovery: checkpoint SSN tail %0d, expected 65533", ck_ssn));
      return;
    end

    // wrong path: the wrapping group of three stores, then groups renamed after the wrap
    wraps = ssn_wraps;
    dropped = c_recoveries_dropped;
    wp_last_good = ck_last;
    wp_sq  = ck_sq;
    wp_lr  = ck_lr;
    wp_ssn = ck_ssn;
    wp_wait = 0;
    gen_path = 16'hBAD4;
    for (int k = 0; k < 3; k++)
      void'(push(K_STORE, pool_addr(40 + k), 2'd3, 1'b0, rnd64(), 12'h7E0, k == 2, 1'b0, 1'b1));
    for (int g = 0; g < 4; g++) begin
      void'(push(K_LOAD, pool_addr(44), 2'd3, 1'b0, 64'd0, 12'h7E4, 1'b0, 1'b0, 1'b1));
      void'(push(K_STORE, pool_addr(45 + g), 2'd3, 1'b0, rnd64(), 12'h7E8, 1'b1, 1'b0, 1'b1));
    end
    wp_end = frontier;
    rec_force_edge = 32'h7FFF_FFFF;
    rec_edge = -1;
    wp_active = 1'b1;
    start = now_edge;
    while (!(ssn_wraps > wraps && rn_cursor >= wp_end && pend_head == pend_tail) && now_edge - start < 3000)
      @(negedge clk);
    if (ssn_wraps == wraps) begin
      fail("wrap_recovery: the group of three stores did not wrap the SSN");
      return;
    end
    note($sformatf("wrap_recovery: wrap and four more groups renamed %0d cycles after the wrapping group was offered, SSN tail %0d",
                   now_edge - start, m_ssn_tail));

    // recovery to the checkpoint taken before the wrap, in the current epoch
    rec_force_edge = now_edge + 3;
    start = now_edge;
    while (wp_active && now_edge - start < 500)
      @(negedge clk);
    rec_force_edge = 0;
    if (wp_active || rec_edge < 0 || c_recoveries_dropped != dropped) begin
      fail("wrap_recovery: recovery to the checkpoint before the wrap was not accepted");
      return;
    end
    note($sformatf("wrap_recovery: recovery to SSN tail %0d accepted at %0d, SSN tail expected %0d", wp_ssn, rec_edge, m_ssn_tail));

    // store X and a load of its address that reads the L1 before X drains
    k_cm_min_lat = 12;
    gen_path = 16'hD1D1;
    x  = put(K_STORE, pool_addr(60), 2'd3, rnd64(), 12'hE00, 1'b0, 1'b1);
    l  = put(K_LOAD, pool_addr(60), 2'd3, 64'd0, 12'hE04, 1'b1, 1'b1);
    x2 = put(K_STORE, pool_addr(61) + 48'd4, 2'd2, rnd64(), 12'hE08, 1'b0, 1'b0);
    l2 = put(K_LOAD, pool_addr(61), 2'd3, 64'd0, 12'hE0C, 1'b1, 1'b1);
    wait_quiet(3000, "wrap_recovery loads");
    k_cm_min_lat = 0;
    note($sformatf("wrap_recovery: store X SSN %0d drained at %0d, its load flushed %0d times and renamed %0d times; narrow store SSN %0d, its load flushed %0d times",
                   in_ssn[ri(x)], in_drain_edge[ri(x)], in_flushes[ri(l)], in_renames[ri(l)],
                   in_ssn[ri(x2)], in_flushes[ri(l2)]));
    if (in_ssn[ri(x)] != 1)
      fail($sformatf("wrap_recovery: store X renamed with SSN %0d, expected 1", in_ssn[ri(x)]));
    if (in_flushes[ri(l)] == 0)
      fail("wrap_recovery: the load of X's address with a stale value was not flushed");
    if (in_flushes[ri(l2)] == 0)
      fail("wrap_recovery: the load under the narrow store with a stale value was not flushed");

    // traffic after the wrap
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(3000);
    stop_traffic("wrap_recovery");
    check_counters("wrap_recovery");
  endtask

  // ==========================================================================
  // Test: proven forwarding passes without re-execution
  // ==========================================================================

  function automatic int reexecs_of(bit [47:0] addr);
    int n;
    n = 0;
    foreach (log_rx_dw[i])
      if (log_rx_dw[i] == addr[47:3])
        n++;
    return n;
  endfunction

  // One occurrence of a pattern: the predicted store P at p, an optional
  // store Q between P and the load, the load L at l. Returns L's seq.
  function automatic int bypass_shape(bit [47:0] p, bit [1:0] p_size, bit use_q, bit [47:0] q, bit [47:0] l,
                                      bit [1:0] l_size, bit [11:0] pc);
    int load;
    gen_path = 16'hF0F0 ^ 16'(pc);
    void'(put(K_STORE, p, p_size, rnd64(), pc, 1'b0, 1'b1));
    if (use_q)
      void'(put(K_STORE, q, 2'd3, rnd64(), pc + 12'd4, 1'b0, 1'b0));
    load = put(K_LOAD, l, l_size, 64'd0, pc + 12'd8, 1'b1, 1'b1);
    log_rx_edge.delete();
    log_rx_dw.delete();
    return load;
  endfunction

  // Two occurrences train a new entry up to the bypass threshold
  task automatic bypass_train(input bit [47:0] p, input bit [1:0] p_size, input bit use_q, input bit [47:0] q,
                              input bit [47:0] l, input bit [1:0] l_size, input bit [11:0] pc, input string name);
    int load;
    k_np_conservative = 1'b1;
    for (int occ = 0; occ < 2 && stop_edge == 0; occ++) begin
      load = bypass_shape(p, p_size, use_q, q, l, l_size, pc);
      wait_quiet(2000, name);
    end
    k_np_conservative = 1'b0;
  endtask

  task automatic bypass_expect(input int load, input string name, input bit reexec, input bit flush);
    int r;
    int count;
    r = ri(load);
    count = reexecs_of(in_addr[r]);
    note($sformatf("proven_bypass %s: load seq %0d bypass %0d forwarded %0d, %0d re-executions of %h, %0d flushes",
                   name, load, in_first_byp[r], in_forwards[r], count, in_addr[r], in_flushes[r]));
    if (!in_first_byp[r])
      fail($sformatf("proven_bypass %s: load seq %0d was not bypassed", name, load));
    if (reexec && count == 0)
      fail($sformatf("proven_bypass %s: load seq %0d was not re-executed", name, load));
    if (!reexec && count != 0)
      fail($sformatf("proven_bypass %s: load seq %0d was re-executed %0d times, its forwarding is proven", name, load, count));
    if (flush && in_flushes[r] == 0)
      fail($sformatf("proven_bypass %s: load seq %0d was not flushed", name, load));
    if (!flush && in_flushes[r] != 0)
      fail($sformatf("proven_bypass %s: load seq %0d was flushed", name, load));
  endtask

  task automatic bypass_window(input string name, input int span, output real groups, output int reexecs);
    window_start();
    run_for(span);
    groups  = now_edge > w_start ? real'(w_drained) / real'(now_edge - w_start) : 0.0;
    reexecs = w_reexec;
    note($sformatf("proven_bypass %s: %0d cycles, %0d loads renamed, %0d bypassed, %0d verified, %0d re-executed, %0d stores drained, %0.3f groups a cycle",
                   name, now_edge - w_start, w_loads, w_byp, w_ver, w_reexec, w_drained, groups));
  endtask

  // The store N one lap after the predicted store P executes at edge c +
  // offset, where c is the edge of the load's commit transfer
  task automatic entry_edge_trial(input bit [47:0] a, input int offset);
    int p;
    int n;
    int load;
    int commit;
    int start;
    gen_path = 16'hF0F0 ^ 16'h0F20;
    p = put(K_STORE, a, 2'd3, rnd64(), 12'hF20, 1'b0, 1'b1);
    load = put(K_LOAD, a, 2'd3, 64'd0, 12'hF28, 1'b1, 1'b1);
    k_cm_gate_seq  = load;
    k_cm_gate_open = -1;
    start = now_edge;
    while (!(in_exec_edge[ri(p)] >= 0 && in_has_value[ri(load)]) && now_edge - start < 500)
      @(negedge clk);
    k_st_hold = 1'b1;
    store_run(sq_n - 1);
    n = put(K_STORE, a, 2'd3, rnd64(), 12'hF24, 1'b1, 1'b1);
    log_rx_edge.delete();
    log_rx_dw.delete();
    while (in_state[ri(n)] < S_RENAMED && now_edge - start < 3000 && stop_edge == 0)
      @(negedge clk);
    commit = now_edge + 4;
    k_cm_gate_open = commit;
    st_force_seq   = n;
    st_force_edge  = commit + offset;
    while (now_edge < commit + offset + 2)
      @(negedge clk);
    k_st_hold = 1'b0;
    wait_quiet(3000, "(iv) edge");
    k_cm_gate_seq = -1;
    note($sformatf("proven_bypass (iv) edge: predicted store at %h drained at %0d, store at %h executed at %0d, load committed at %0d",
                   in_pos[ri(p)], in_drain_edge[ri(p)], in_pos[ri(n)], in_exec_edge[ri(n)], in_commit_edge[ri(load)]));
    if (in_commit_edge[ri(load)] != commit || in_exec_edge[ri(n)] != commit + offset ||
        in_pos[ri(n)] != {~in_pos[ri(p)][6], in_pos[ri(p)][5:0]})
      fail($sformatf("proven_bypass (iv) edge: stimulus missed, load committed at %0d and store executed at %0d, wanted %0d and %0d",
                     in_commit_edge[ri(load)], in_exec_edge[ri(n)], commit, commit + offset));
    else if (offset <= 0)
      bypass_expect(load, "(iv) entry taken at the commit edge", 1'b0, 1'b0);
    else
      bypass_expect(load, "(iv) entry taken one edge after the commit", 1'b0, 1'b0);
  endtask

  // Stores S1 and S2 to one address and a load bypassed on S1. The load
  // takes S1's value from the L1 after status 2 and commits before S2
  // drains, so the last writer is S2 and the load must flush. S2 commits
  // in the load's group, or with apart set in a group of its own with its
  // drain held.
  task automatic refetch_trial(input bit [47:0] a, input bit [11:0] pc, input bit apart, input string name);
    int s1;
    int s2;
    int load;
    int start;
    int commit;
    bit refetched;
    bit forwarded;
    bit [63:0] value;
    int drained;
    gen_path = 16'hF0F0 ^ 16'(pc);
    s1   = put(K_STORE, a, 2'd3, rnd64(), pc, 1'b0, 1'b1);
    s2   = put(K_STORE, a, 2'd3, rnd64(), pc + 12'd4, 1'b0, apart);
    load = put(K_LOAD, a, 2'd3, 64'd0, pc + 12'd8, 1'b1, 1'b1);
    log_rx_edge.delete();
    log_rx_dw.delete();
    k_ld_after_pass = 1'b1;
    k_cm_gate_seq   = s2;
    k_cm_gate_open  = -1;
    start = now_edge;
    while (in_drain_edge[ri(s1)] < 0 && now_edge - start < 2000 && stop_edge == 0)
      @(negedge clk);
    while (!apart && !in_has_value[ri(load)] && now_edge - start < 2500 && stop_edge == 0)
      @(negedge clk);
    k_drain_block  = apart;
    k_cm_gate_open = now_edge + 2;
    while (in_commit_edge[ri(load)] < 0 && now_edge - start < 3000 && stop_edge == 0)
      @(negedge clk);
    commit    = in_commit_edge[ri(load)];
    refetched = in_cm_refetch[ri(load)];
    forwarded = in_cm_fwd[ri(load)];
    value     = in_value[ri(load)];
    drained   = in_drain_edge[ri(s2)];
    k_ld_after_pass = 1'b0;
    cycles(10);
    note($sformatf("proven_bypass %s: S1 seq %0d drained at %0d, load read the L1 at %0d and committed at %0d (cm_refetched %0d, cm_forwarded %0d), S2 seq %0d committed at %0d, drained at %0d",
                   name, s1, in_drain_edge[ri(s1)], in_read_edge[ri(load)], commit, refetched, forwarded,
                   s2, in_commit_edge[ri(s2)], in_drain_edge[ri(s2)]));
    if (commit < 0 || in_first_pred[ri(load)] != s1 || !refetched || forwarded || value != in_data[ri(s1)] ||
        drained >= 0 || (!apart && in_commit_edge[ri(s2)] != commit))
      fail($sformatf("proven_bypass %s: stimulus missed (load committed at %0d, predicted seq %0d, cm_refetched %0d, value %h, S1's data %h, S2 drained at %0d)",
                     name, commit, in_first_pred[ri(load)], refetched, value, in_data[ri(s1)], drained));
    k_drain_block = 1'b0;
    wait_quiet(3000, name);
    k_cm_gate_seq = -1;
    bypass_expect(load, name, 1'b1, 1'b1);
  endtask

  // S writes doubleword b and the load L reads a, another doubleword of the
  // same hash, bypassed on S. After S drains, the store N one lap later
  // takes S's entry and executes to a before L commits. The proof must use
  // b, S's address at its commit, so L is re-executed and flushes.
  task automatic entry_alias_trial(input bit [47:0] b, input bit [11:0] pc, input string name);
    int        s;
    int        n;
    int        load;
    int        start;
    int        commit;
    int        executed;
    int        drained;
    int        predicted;
    bit        forwarded;
    bit        status_0;
    bit [6:0]  n_pos;
    bit [63:0] value;
    bit [47:0] a;
    a = alias_of(b);
    gen_path = 16'hF0F0 ^ 16'(pc);
    s    = put(K_STORE, b, 2'd3, rnd64(), pc, 1'b0, 1'b1);
    load = put(K_LOAD, a, 2'd3, 64'd0, pc + 12'd8, 1'b1, 1'b1);
    k_cm_gate_seq  = load;
    k_cm_gate_open = -1;
    store_run(sq_n - 1);
    n = put(K_STORE, a, 2'd3, rnd64(), pc + 12'd4, 1'b1, 1'b1);
    log_rx_edge.delete();
    log_rx_dw.delete();
    start = now_edge;
    while (in_exec_edge[ri(n)] < 0 && now_edge - start < 3000 && stop_edge == 0)
      @(negedge clk);
    k_cm_gate_open = now_edge + 4;
    while (in_commit_edge[ri(load)] < 0 && now_edge - start < 3500 && stop_edge == 0)
      @(negedge clk);

    // stimulus as seen at L's commit, before the flush renames it again
    commit    = in_commit_edge[ri(load)];
    predicted = in_pred_seq[ri(load)];
    forwarded = in_cm_fwd[ri(load)];
    status_0  = in_fwd_value[ri(load)];
    value     = in_value[ri(load)];
    drained   = in_drain_edge[ri(s)];
    executed  = in_exec_edge[ri(n)];
    n_pos     = in_pos[ri(n)];
    note($sformatf("proven_bypass %s: S seq %0d at %h in entry %h drained at %0d, load seq %0d at %h forwarded from seq %0d (status 0 %0d, cm_forwarded %0d) and committed at %0d, N seq %0d at %h in entry %h executed at %0d",
                   name, s, in_addr[ri(s)], in_pos[ri(s)], drained, load, a, predicted, status_0, forwarded, commit,
                   n, in_addr[ri(n)], n_pos, executed));
    if (commit < 0 || predicted != s || !status_0 || !forwarded || value != in_data[ri(s)] ||
        drained < 0 || executed <= drained || executed >= commit ||
        n_pos != {~in_pos[ri(s)][6], in_pos[ri(s)][5:0]} || in_addr[ri(n)][47:3] != a[47:3])
      fail($sformatf("proven_bypass %s: stimulus missed (load committed at %0d, predicted seq %0d, status 0 %0d, cm_forwarded %0d, value %h, S's data %h, S drained at %0d, N in entry %h executed at %0d)",
                     name, commit, predicted, status_0, forwarded, value, in_data[ri(s)], drained, n_pos, executed));

    wait_quiet(3000, name);
    k_cm_gate_seq = -1;
    bypass_expect(load, name, 1'b1, 1'b1);
    if (reexecs_of(a) > 1 || in_flushes[ri(load)] > 1)
      fail($sformatf("proven_bypass %s: load seq %0d re-executed %0d times and flushed %0d times, expected once each",
                     name, load, reexecs_of(a), in_flushes[ri(load)]));
  endtask

  task automatic test_proven_bypass();
    int        start;
    int        load;
    int        flushes;
    int        reexecs;
    real       groups;
    bit [47:0] a;
    note("proven_bypass: forwarding proven at commit, and each term that sends a bypassed load to re-execution");
    knobs_full_rate();

    // (i) steady groups of two bypassed loads and one store
    wl_dist_a = 12;
    wl_dist_b = 13;
    wl_iter   = 0;
    set_control(32'h1);
    k_np_conservative = 1'b1;
    k_cm_full = 1'b1;
    k_gen = GEN_WL_B;
    start = now_edge;
    while (now_edge - start < 6000 && stop_edge == 0) begin
      int count_before;
      count_before = c_pred;
      run_for(200);
      if (c_pred - count_before >= 100)
        break;
    end
    // trained stream again from an empty queue, bypassing on
    stop_traffic("proven_bypass training");
    set_control(32'h3);
    k_np_conservative = 1'b0;
    k_cm_full = 1'b1;
    k_cm_min_lat = 24;
    k_gen = GEN_WL_B;
    run_for(1500);
    flushes = c_flush;
    bypass_window("(i) steady", 3000, groups, reexecs);
    if (w_byp < w_loads * 9 / 10)
      fail($sformatf("proven_bypass (i): only %0d of %0d loads bypassed", w_byp, w_loads));
    if (reexecs != 0)
      fail($sformatf("proven_bypass (i): %0d re-executions of bypassed loads whose forwarding is proven", reexecs));
    if (groups < 0.9)
      fail($sformatf("proven_bypass (i): %0.3f groups a cycle, expected about one", groups));

    // (ii) the same loads with cm_forwarded low: forwarded values, then L1
    // values read after status 2, first with cm_refetched low and then set
    k_fwd_hide = 1'b1;
    run_for(300);
    bypass_window("(ii) forwarded, cm_forwarded low", 1000, groups, reexecs);
    if (reexecs < w_byp * 9 / 10 || reexecs == 0)
      fail($sformatf("proven_bypass (ii): %0d re-executions for %0d bypassed loads with cm_forwarded low", reexecs, w_byp));
    k_ld_after_pass = 1'b1;
    k_refetch_hide = 1'b1;
    run_for(300);
    bypass_window("(ii) L1 after status 2, cm_refetched low", 1000, groups, reexecs);
    if (reexecs < w_byp * 9 / 10 || reexecs == 0)
      fail($sformatf("proven_bypass (ii): %0d re-executions for %0d bypassed loads with L1 values and neither bit", reexecs, w_byp));
    k_refetch_hide = 1'b0;
    run_for(300);
    bypass_window("(ii) L1 after status 2, cm_refetched set", 1000, groups, reexecs);
    if (reexecs != 0)
      fail($sformatf("proven_bypass (ii): %0d re-executions of refetched loads whose last writer is the predicted store", reexecs));
    k_ld_after_pass = 1'b0;
    k_fwd_hide = 1'b0;
    if (c_flush != flushes)
      fail($sformatf("proven_bypass (i) and (ii): %0d flushes of loads with correct values", c_flush - flushes));
    stop_traffic("proven_bypass steady");
    k_cm_full = 1'b0;
    k_cm_min_lat = 6;

    // (iii) a store of the same hash between the predicted store and the load
    a = pool_addr(70);
    bypass_train(a, 2'd3, 1'b1, pool_addr(71), a, 2'd3, 12'hF00, "(iii) training");
    load = bypass_shape(a, 2'd3, 1'b1, pool_addr(71), a, 2'd3, 12'hF00);
    wait_quiet(2000, "(iii)");
    bypass_expect(load, "(iii) proven, other store of another hash", 1'b0, 1'b0);
    load = bypass_shape(a, 2'd3, 1'b1, alias_of(a), a, 2'd3, 12'hF00);
    wait_quiet(2000, "(iii)");
    bypass_expect(load, "(iii) store of the same hash in between", 1'b1, 1'b0);

    // (iv) a store one lap later executes into the predicted store's entry
    // before the load commits, which leaves the proof unchanged
    a = pool_addr(74);
    tail_to(8, "(iv)");
    bypass_train(a, 2'd3, 1'b0, 48'd0, a, 2'd3, 12'hF20, "(iv) training");
    load = bypass_shape(a, 2'd3, 1'b0, 48'd0, a, 2'd3, 12'hF20);
    wait_quiet(2000, "(iv)");
    bypass_expect(load, "(iv) proven", 1'b0, 1'b0);
    begin
      int p;
      int n;
      gen_path = 16'hF0F0 ^ 16'h0F20;
      p = put(K_STORE, a, 2'd3, rnd64(), 12'hF20, 1'b0, 1'b1);
      load = put(K_LOAD, a, 2'd3, 64'd0, 12'hF28, 1'b1, 1'b1);
      k_cm_gate_seq  = load;
      k_cm_gate_open = -1;
      store_run(sq_n - 1);
      n = put(K_STORE, a, 2'd3, rnd64(), 12'hF24, 1'b1, 1'b1);
      log_rx_edge.delete();
      log_rx_dw.delete();
      start = now_edge;
      while (in_exec_edge[ri(n)] < 0 && now_edge - start < 3000 && stop_edge == 0)
        @(negedge clk);
      if (in_exec_edge[ri(n)] < 0)
        fail("proven_bypass (iv): the store one lap after the predicted store never executed");
      else if (in_pos[ri(n)] != {~in_pos[ri(p)][6], in_pos[ri(p)][5:0]})
        fail($sformatf("proven_bypass (iv): store at %h, predicted store at %h", in_pos[ri(n)], in_pos[ri(p)]));
      k_cm_gate_open = now_edge + 4;
      wait_quiet(3000, "(iv)");
      k_cm_gate_seq = -1;
      note($sformatf("proven_bypass (iv): predicted store at %h drained at %0d, store at %h executed at %0d, load committed at %0d",
                     in_pos[ri(p)], in_drain_edge[ri(p)], in_pos[ri(n)], in_exec_edge[ri(n)], in_commit_edge[ri(load)]));
      bypass_expect(load, "(iv) entry rewritten", 1'b0, 1'b0);
    end

    // (iv) the store one lap later accepted at the load's commit edge and one edge after it
    entry_edge_trial(a, 0);
    entry_edge_trial(a, 1);

    // A store that does not supply the load never confirms its entry, so
    // (v), (vi) and (viii) train on a covering store to the load's own
    // doubleword and then put the other store at the same distance.

    // (v) R1: the predicted store writes another doubleword of the same hash
    a = pool_addr(78);
    bypass_train(alias_of(a), 2'd3, 1'b0, 48'd0, alias_of(a), 2'd3, 12'hF40, "(v) training");
    load = bypass_shape(a, 2'd3, 1'b0, 48'd0, alias_of(a), 2'd3, 12'hF40);
    wait_quiet(2000, "(v)");
    bypass_expect(load, "(v) other doubleword", 1'b1, 1'b1);

    // (vi) a four-byte store predicted for an eight-byte load
    a = pool_addr(82);
    bypass_train(a, 2'd3, 1'b0, 48'd0, a, 2'd3, 12'hF60, "(vi) training");
    load = bypass_shape(a, 2'd2, 1'b0, 48'd0, a, 2'd3, 12'hF60);
    wait_quiet(2000, "(vi)");
    bypass_expect(load, "(vi) narrow store", 1'b1, 1'b1);

    // (vii) refetched load with an older store of its address undrained
    a = pool_addr(86);
    bypass_train(a, 2'd3, 1'b1, pool_addr(87), a, 2'd3, 12'hF80, "(vii) training");
    refetch_trial(a, 12'hF80, 1'b0, "(vii) S2 in the load's commit group");
    bypass_train(a, 2'd3, 1'b1, pool_addr(87), a, 2'd3, 12'hF80, "(vii) training");
    refetch_trial(a, 12'hF80, 1'b1, "(vii) S2 committed alone, its drain held");

    // (viii) a store one lap later executes to the load's doubleword in the
    // entry of a predicted store of another doubleword
    a = pool_addr(90);
    bypass_train(alias_of(a), 2'd3, 1'b0, 48'd0, alias_of(a), 2'd3, 12'hFA0, "(viii) training");
    entry_alias_trial(a, 12'hFA0, "(viii) entry rewritten to the load's doubleword");

    // random traffic with the core's truthful cm_forwarded
    knobs_random(0);
    random_body(8);
    k_gen = GEN_RANDOM;
    run_for(3000);
    stop_traffic("proven_bypass");
    check_counters("proven_bypass");
  endtask

  // ==========================================================================
  // Start, watchdog and end of a run
  // ==========================================================================

  task automatic inputs_init();
    rn_valid = 1'b0;
    rn_epoch = 1'b0;
    rn_load = 4'd0;
    rn_store = 4'd0;
    rn_pc_hash = 48'd0;
    rn_path = 16'd0;
    rn_rsp_ready = 1'b0;
    rn_recover_valid = 1'b0;
    rn_recover_epoch = 1'b0;
    rn_recover_sq_tail = 7'd0;
    rn_recover_lr_tail = 8'd0;
    rn_recover_ssn_tail = 16'd0;
    ld0_valid = 1'b0;
    ld0_sq_index = 6'd0;
    ld0_sq_color = 1'b0;
    ld0_offset = 3'd0;
    ld0_size = 2'd0;
    ld0_signed = 1'b0;
    ld1_valid = 1'b0;
    ld1_sq_index = 6'd0;
    ld1_sq_color = 1'b0;
    ld1_offset = 3'd0;
    ld1_size = 2'd0;
    ld1_signed = 1'b0;
    st_valid = 1'b0;
    st_sq_index = 6'd0;
    st_addr = 48'd0;
    st_data = 64'd0;
    st_size = 2'd0;
    cm_valid = 1'b0;
    cm_epoch = 1'b0;
    cm_load = 2'd0;
    cm_lr_index = 16'd0;
    cm_addr = 96'd0;
    cm_size = 4'd0;
    cm_value = 128'd0;
    cm_forwarded = 2'd0;
    cm_refetched = 2'd0;
    cm_store = 1'b0;
    cm_store_order = 2'd0;
    cm_rsp_ready = 1'b0;
    l1_drain_ready = 1'b0;
    l1_reexec_ready = 1'b0;
    l1_reexec_rsp_valid = 1'b0;
    l1_reexec_rsp_data = 64'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 8'd0;
  endtask

  function automatic void bench_init();
    now_edge = 0;
    fail_count = 0;
    stop_edge = 0;
    frontier = 0;
    rn_cursor = 0;
    cm_cursor = 0;
    core_gen = 0;
    flush_gen = 0;
    core_epoch = 1'b0;
    gen_path = 16'd0;
    sq_n = 64;
    sq_n_known = 1'b0;
    sq_full_seen = 0;
    ssn_wraps = 0;
    for (int i = 0; i < RING; i++) begin
      in_token[i] = 0;
      in_dead[i] = 1'b1;
      in_kind[i] = K_NONE;
      in_state[i] = S_NEW;
      in_exec_edge[i] = -1;
      in_drain_edge[i] = -1;
      in_pass_edge[i] = -1;
      in_commit_edge[i] = -1;
      in_pred_seq[i] = -1;
    end
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 8; i++)
        lf_valid[p][i] = 1'b0;
    knobs_full_rate();
    k_gen = GEN_OFF;
    k_reset_probe = 1'b0;
    k_verdict_hold = -1;
    k_once = 1'b0;
    k_fwd_hide = 1'b0;
    k_refetch_hide = 1'b0;
    k_ld_after_pass = 1'b0;
    k_gen_budget = -1;
    k_cm_gate_seq = -1;
    k_cm_gate_open = -1;
    k_cm_open_seq = -1;
    k_cm_open_gap = 0;
    last_flush_edge = -1;
    rp_active = 1'b0;
    rp_accept = -1;
    probe_done = 0;
    st_force_seq = -1;
    st_force_edge = -1;
    rec_force_edge = 0;
    wide_accept_edge = -10;
    cm_wait = 0;
    prev_rst_n = 1'b0;
    rst_low = 0;
    rst_high = 0;
    rst_last_low = 0;
    edge_rst_n = 1'b0;
    edge_after_fall = 0;
    edge_after_rise = 0;
    entry_owned = 1'b0;
    entry_watch = 1'b0;
    x_armed = 1'b0;
    apb_busy = 1'b0;
    c_stale_rsp = 0;
    c_recoveries = 0;
    c_recoveries_dropped = 0;
    stat_groups = 0;
    stat_wide = 0;
    stat_verdicts = 0;
    stat_flush_wrong = 0;
    for (int i = 0; i < 4; i++)
      stat_status[i] = 0;
    last_progress = 0;
    core_state_reset();
    window_start();
  endfunction

  function automatic void rules_summary();
    $display("re-execution rules: %0d loads decided (%0d re-executed, %0d passed), %0d undecided, %0d behind a flush",
             model.n_rule_reexec + model.n_rule_pass, model.n_rule_reexec, model.n_rule_pass, model.n_rule_open,
             model.n_rule_squashed);
    $display("undecided loads %0d (not predicted, last writer drained between rename transfer and response)",
             model.n_rule_open);
  endfunction

  // Watchdog: a hung run ends with a failure
  initial begin
    max_edges = 400000;
    void'($value$plusargs("max_cycles=%d", max_edges));
    forever begin
      @(negedge clk);
      if (now_edge > max_edges) begin
        $display("BENCH FAIL watchdog: run %s did not finish within %0d cycles", test_name, max_edges);
        $finish;
      end
      if (stop_edge != 0 && now_edge >= stop_edge) begin
        rules_summary();
        $display("BENCH FAIL: run %s, %0d checks failed", test_name, fail_count);
        $finish;
      end
    end
  end

  // APB domain: outputs must be known once the APB reset has acted
  initial begin
    int low;
    low = 0;
    forever begin
      @(negedge apb_pclk);
      low = apb_presetn !== 1'b1 ? low + 1 : low;
      if (low >= 3 && $isunknown({apb_pready, apb_pslverr}))
        fail("APB pready or pslverr unknown after reset");
    end
  end

  // Each run starts from an initial block of its own, so that the compiled
  // bench has one routine for each run rather than one for all of them.
  // A run of several parts starts each later part behind a core reset.
  string run_names [10] = '{"workload", "random", "random_dense", "reset_core", "reset_apb",
                           "full", "ssn_wrap", "hazards", "predictor", "flush_recovery"};
  int    run_number = -1;
  bit    run_finished;

  task automatic next_part(input string name);
    stop_traffic(name);
    core_reset_pulse(4);
    wait_sweep();
    knobs_full_rate();
    k_gen = GEN_OFF;
    k_once = 1'b0;
    k_fwd_hide = 1'b0;
    k_refetch_hide = 1'b0;
    k_ld_after_pass = 1'b0;
    k_gen_budget = -1;
    k_cm_gate_seq = -1;
    k_cm_gate_open = -1;
    k_cm_open_seq = -1;
    k_cm_open_gap = 0;
    cycles(1);
    note($sformatf("%s: part after a core reset", name));
  endtask

  initial begin
    wait (run_number == 0);
    test_workload();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 1);
    test_random(0);
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 2);
    test_random(1);
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 3);
    test_reset_core();
    next_part("reset_rename");
    test_reset_rename();
    next_part("reset_entry");
    test_reset_entry();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 4);
    test_reset_apb();
    test_apb_abandon();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 5);
    test_full();
    next_part("narrow_forwards");
    test_narrow_forwards();
    next_part("window_room");
    test_window_room();
    next_part("queue_lw");
    test_queue_lw();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 6);
    test_ssn_wrap();
    next_part("wrap_recovery");
    test_wrap_recovery();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 7);
    test_hazards();
    next_part("proven_bypass");
    test_proven_bypass();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 8);
    test_predictor();
    next_part("partial_writer");
    test_partial_writer();
    next_part("train_rules");
    test_train_rules();
    next_part("reset_tables");
    test_reset_tables();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 9);
    test_flush_recovery();
    next_part("flush_epoch");
    test_flush_epoch();
    next_part("reexec_discard");
    test_reexec_discard();
    run_finished = 1'b1;
  end
  initial begin
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    bench_init();
    inputs_init();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    $display("stlf_tb: run %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);

    // reset of both domains
    repeat (20) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    wait_sweep();
    cycles(1);
    note($sformatf("reset: rename ready %0d and commit ready %0d cycles after the release of rst_n", sweep_rise, cm_rise));

    run_number = -1;
    foreach (run_names[index]) begin
      if (run_names[index] == test_name)
        run_number = index;
    end
    if (run_number < 0)
      fail($sformatf("unknown run %s", test_name));
    else
      wait (run_finished);

    cycles(5);
    rules_summary();
    if (c_stale_rsp > 0)
      note($sformatf("%0d rename responses of an old epoch arrived after the flush verdict", c_stale_rsp));
    if (fail_count == 0 && stop_edge == 0) begin
      note($sformatf("run %s passed: %0d groups renamed, %0d verdicts, %0d flushes, %0d loads forwarded, %0d cycles",
                     test_name, stat_groups, stat_verdicts, stat_flush_wrong, c_forward, now_edge));
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL: run %s, %0d checks failed", test_name, fail_count);
    $finish;
  end

endmodule
