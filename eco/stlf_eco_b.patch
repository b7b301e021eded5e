diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -525,15 +525,37 @@
 
 .. table:: CONTROL fields
 
-   ======  =================  ===========================================
-   Bits    Name               Description
-   ======  =================  ===========================================
-   0       ``PREDICT_EN``     Use predictions at rename
-   1       ``BYPASS_EN``      Allow bypassing; else predicted loads delay
-   3:2     reserved           Reads 0
-   4       ``COUNTER_CLEAR``  Write 1 to clear every counter; reads 0
-   31:5    reserved           Reads 0
-   ======  =================  ===========================================
+   ======  ====================  ===========================================
+   Bits    Name                  Description
+   ======  ====================  ===========================================
+   0       ``PREDICT_EN``        Use predictions at rename
+   1       ``BYPASS_EN``         Allow bypassing; else predicted loads delay
+   3:2     ``THRESHOLD_SELECT``  Forwarding threshold minus 1, modulo 4
+   4       ``COUNTER_CLEAR``     Write 1 to clear every counter; reads 0
+   31:5    reserved              Reads 0
+   ======  ====================  ===========================================
+
+The threshold that each value of ``THRESHOLD_SELECT`` selects is given in
+the table below. A predicted load is bypassed when the confidence of its
+hit is at least the threshold and ``BYPASS_EN`` is set. The field resets to
+0, so software written for the base, which writes 0 there, keeps a
+threshold of 1. A core reset returns it to 0 with the other fields, and an
+APB reset alone keeps it.
+
+.. table:: THRESHOLD_SELECT
+
+   =====  =========  ==========================================
+   Value  Threshold  Hits bypassed
+   =====  =========  ==========================================
+   0      1          Confidence 1 to 3 (reset value, as the base)
+   1      2          Confidence 2 and 3
+   2      3          Confidence 3
+   3      0          Every hit, a new entry at confidence 0 too
+   =====  =========  ==========================================
+
+At threshold 0 a predicted store that does not supply its load is bypassed
+too, although training never confirms it, and such a load is re-executed
+and flushes whenever the forwarded bytes are wrong.
 
 Every rename group transferred after a write of ``CONTROL`` has completed
 takes the new values. A group in flight during the write can take either
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -152,9 +152,17 @@
 spare register behind it. Numbering is done in one cycle because the next
 group's tails depend on it. The whole pipeline holds while R3 stalls.
 
-A hit is bypassed when its confidence is at least the threshold (1 in the
-base) and ``CONTROL.BYPASS_EN`` is set, and delayed otherwise. With
-``CONTROL.PREDICT_EN`` clear no load is predicted.
+A hit is bypassed when its confidence is at least the forwarding threshold
+and ``CONTROL.BYPASS_EN`` is set, and delayed otherwise. With
+``CONTROL.PREDICT_EN`` clear no load is predicted. The threshold is
+``CONTROL.THRESHOLD_SELECT`` plus 1, modulo 4, so it resets to 1 as in the
+base, and field value 3 gives threshold 0, at which every hit is bypassed,
+a new entry at confidence 0 too. R2 applies the threshold and R3
+``BYPASS_EN``, each with the value that the register holds as the pass
+goes through, so a group in flight during a write of ``CONTROL`` can take
+either value of each field. Every group transferred after the write has
+completed on the APB takes the new values, because the core end of the
+crossing writes ``CONTROL`` before the APB end completes the access.
 
 Rename takes at most two loads a cycle, because each table copy and each
 load record bank has one port. A group with three or four loads is taken in
@@ -1566,8 +1574,9 @@
 (20, of which the PC table uses the low 4) and 3 reserved bits written 0. A
 lookup takes the path table before the PC table and way 0 before way 1. The
 threshold compare (confidence at least the threshold) is made for every way
-in parallel with the tag compare. The threshold is a 2-bit constant of 1,
-which ECO (b) replaces by the register.
+in parallel with the tag compare. The threshold comes from the field
+``THRESHOLD_SELECT`` of the control register, plus 1 modulo 4, and reaches
+the compares early from its flops.
 
 A training writes one way under a bit mask, with contents taken from the
 message alone, because the read ports belong to the lookups. Each message
diff -ruN a/rtl/stlf.sv b/rtl/stlf.sv
--- a/rtl/stlf.sv
+++ b/rtl/stlf.sv
@@ -252,6 +252,7 @@
   // configuration and events
   logic           cfg_predict_en;
   logic           cfg_bypass_en;
+  logic [1:0]     cfg_threshold_select;
   logic [1:0]     ev_predicted;
   logic [1:0]     ev_bypassed;
   logic [1:0]     ev_delayed;
@@ -281,6 +282,7 @@
     .lookup_path          (lookup_path),
     .compare_pc_hash      (compare_pc_hash),
     .compare_path         (compare_path),
+    .threshold_select     (cfg_threshold_select),
     .result_hit           (result_hit),
     .result_table         (result_table),
     .result_way           (result_way),
@@ -580,6 +582,7 @@
     .apb_pslverr          (apb_pslverr),
     .cfg_predict_en       (cfg_predict_en),
     .cfg_bypass_en        (cfg_bypass_en),
+    .cfg_threshold_select (cfg_threshold_select),
     .sweep_busy           (predictor_sweep_busy | lw_clear_busy),
     .epoch                (epoch),
     .sq_used              (sq_used),
diff -ruN a/rtl/stlf_apb.sv b/rtl/stlf_apb.sv
--- a/rtl/stlf_apb.sv
+++ b/rtl/stlf_apb.sv
@@ -20,6 +20,7 @@
 
   output logic        cfg_predict_en,
   output logic        cfg_bypass_en,
+  output logic [1:0]  cfg_threshold_select,
 
   input  logic        sweep_busy,
   input  logic        epoch,
@@ -300,16 +301,16 @@
   end
 
   // control
-  logic [1:0] control;
+  logic [3:0] control;
   logic       counter_clear;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      control       <= 2'b11;
+      control       <= 4'b0011;
       counter_clear <= 1'b0;
     end else begin
       if (control_write) begin
-        control <= request_data[1:0];
+        control <= request_data[3:0];
       end
       counter_clear <= control_write & request_data[4];
     end
@@ -317,6 +318,7 @@
 
   assign cfg_predict_en = control[0];
   assign cfg_bypass_en  = control[1];
+  assign cfg_threshold_select = control[3:2];
 
   // status
   logic [31:0] status_word;
@@ -365,7 +367,7 @@
   always_comb begin
     read_value = 32'd0;
     if (request_index == INDEX_CONTROL) begin
-      read_value = {30'd0, control};
+      read_value = {28'd0, control};
     end
     if (request_index == INDEX_STATUS) begin
       read_value = status_word;
diff -ruN a/rtl/stlf_predictor.sv b/rtl/stlf_predictor.sv
--- a/rtl/stlf_predictor.sv
+++ b/rtl/stlf_predictor.sv
@@ -14,6 +14,7 @@
   input  logic [15:0] lookup_path,
   input  logic [23:0] compare_pc_hash,
   input  logic [15:0] compare_path,
+  input  logic [1:0]  threshold_select,
   output logic [1:0]  result_hit,
   output logic [1:0]  result_table,
   output logic [1:0]  result_way,
@@ -36,9 +37,6 @@
   output logic [1:0]  ev_trainings_dropped
 );
 
-  // Bypass needs confidence at or above this value
-  localparam logic [1:0] FORWARD_THRESHOLD = 2'd1;
-
   localparam logic [1:0] KIND_CONFIRM = 2'd0;
   localparam logic [1:0] KIND_REPLACE = 2'd1;
   localparam logic [1:0] KIND_CLEAR   = 2'd2;
@@ -76,7 +74,9 @@
 
   logic [1:0] forward_threshold;
 
-  assign forward_threshold = FORWARD_THRESHOLD;
+  // CONTROL.THRESHOLD_SELECT holds the threshold minus one, so that 0 keeps
+  // the threshold of 1 that software written for the base expects.
+  assign forward_threshold = threshold_select + 2'd1;
 
   // --------------------------------------------------------------------------
   // Table macros by table, copy and half, copy A for lookup 0, copy B for lookup 1
diff -ruN a/tb/stlf_ref_model.sv b/tb/stlf_ref_model.sv
--- a/tb/stlf_ref_model.sv
+++ b/tb/stlf_ref_model.sv
@@ -633,6 +633,66 @@
   endfunction
 
   // ==========================================================================
+  // Predictor: highest confidence that each table set can hold
+  // ==========================================================================
+
+  // Only a confirm raises a confidence, to one more than its load saw at
+  // rename, and it may land in a way that another PC hash has taken since.
+  // The bound is therefore kept for each set of both tables, raised in both
+  // of a load's sets because the hit table is not seen, and lowered only by
+  // the sweep.
+  int conf_pc   [256];
+  int conf_path [256];
+
+  function automatic void conf_clear();
+    for (int i = 0; i < 256; i++) begin
+      conf_pc[i]   = 0;
+      conf_path[i] = 0;
+    end
+  endfunction
+
+  function automatic bit [7:0] path_set(bit [11:0] pc, bit [15:0] path);
+    return pc[7:0] ^ path[7:0] ^ path[15:8];
+  endfunction
+
+  function automatic int conf_bound(bit [11:0] pc, bit [15:0] path);
+    int a;
+    int b;
+    a = conf_pc[pc[7:0]];
+    b = conf_path[path_set(pc, path)];
+    return a > b ? a : b;
+  endfunction
+
+  function automatic void conf_confirm(bit [11:0] pc, bit [15:0] path, int seen);
+    int level;
+    level = seen >= 3 ? 3 : seen + 1;
+    if (conf_pc[pc[7:0]] < level)
+      conf_pc[pc[7:0]] = level;
+    if (conf_path[path_set(pc, path)] < level)
+      conf_path[path_set(pc, path)] = level;
+  endfunction
+
+  // A predicted load can be confirmed when its predicted store is its last
+  // writer and supplies it, with the table as it stands at its commit
+  function automatic bit confirm_possible(bit [47:0] addr, bit [1:0] size, int predicted_ssn,
+                                          bit [47:0] predicted_addr, bit [1:0] predicted_size);
+    bit supplied;
+    supplied = addr[47:3] == predicted_addr[47:3] &&
+               (byte_mask(addr[2:0], size) & ~byte_mask(predicted_addr[2:0], predicted_size)) == 8'd0;
+    return supplied && lw_ssn[int'(addr_hash(addr))] == predicted_ssn;
+  endfunction
+
+  // Forwarding threshold of a THRESHOLD_SELECT value
+  function automatic int threshold_of(bit [1:0] select);
+    case (select)
+      2'd0:    return 1;
+      2'd1:    return 2;
+      2'd2:    return 3;
+      default: return 0;
+    endcase
+  endfunction
+
+  // ==========================================================================
   // Whole model
   // ==========================================================================
 
@@ -645,10 +705,11 @@
     drained_at.delete();
     rx_reset();
     rule_counts_clear();
+    conf_clear();
   endfunction
 
   // Core reset: stores that had not drained are lost, and the sweep clears
-  // the last-writer table
+  // the last-writer and predictor tables
   function automatic void core_reset();
     arch_from_l1();
     drain_clear();
@@ -656,6 +717,7 @@
     lw_clear();
     drained_at.delete();
     rx_reset();
+    conf_clear();
   endfunction
 
   initial
diff -ruN a/tb/stlf_tb.sv b/tb/stlf_tb.sv
--- a/tb/stlf_tb.sv
+++ b/tb/stlf_tb.sv
@@ -382,6 +382,8 @@
   bit        in_cm_fwd     [RING];
   bit        in_l1_after_2 [RING];
   bit        in_cm_refetch [RING];
+  bit [15:0] in_rn_path    [RING];
+  int        in_conf       [RING];
   string     in_why        [RING];
   string     in_rule_why   [RING];
 
@@ -651,8 +653,20 @@
   // Control register as the bench knows it, and event counts
   // ==========================================================================
 
+  localparam bit [31:0] CONTROL_BITS = 32'h0000_000F;
+
   bit [31:0] ctrl_value;
-  int        ctrl_stable;
+  int        core_resets;
+
+  // CONTROL words that rename may have used. A word is possible from the
+  // start of the access that wrote it until the next write completes. A
+  // write that a reset abandoned stays possible beside the old word until
+  // a read shows which one holds.
+  bit [3:0]  cw_word  [$];
+  int        cw_from  [$];
+  int        cw_until [$];
+  int        control_from;
+  int        control_done;
 
   int c_pred;
   int c_byp;
@@ -686,6 +700,9 @@
   int w_cm_wait;
   int w_cm_empty;
 
+  // Counts that a counter clear in mid-traffic leaves open, by register
+  int clear_slack [16];
+
   int stat_groups;
   int stat_wide;
   int stat_status [4];
@@ -706,6 +723,8 @@
     c_narrow    = 0;
     c_forward   = 0;
     c_cm_loads  = 0;
+    foreach (clear_slack[i])
+      clear_slack[i] = 0;
   endfunction
 
   function automatic void window_start();
@@ -726,6 +745,99 @@
   endfunction
 
   // ==========================================================================
+  // CONTROL words in use
+  // ==========================================================================
+
+  function automatic void control_history_reset(bit [3:0] word);
+    cw_word.delete();
+    cw_from.delete();
+    cw_until.delete();
+    cw_word.push_back(word);
+    cw_from.push_back(now_edge);
+    cw_until.push_back(-1);
+  endfunction
+
+  // A write of word is possible from the start of its access
+  function automatic void control_write_start(bit [3:0] word);
+    cw_word.push_back(word);
+    cw_from.push_back(now_edge);
+    cw_until.push_back(-1);
+    while (cw_word.size() > 1 && cw_until[0] >= 0 && cw_until[0] < now_edge - 5000) begin
+      void'(cw_word.pop_front());
+      void'(cw_from.pop_front());
+      void'(cw_until.pop_front());
+    end
+  endfunction
+
+  // Its end: a completed write ends every word before it, an error takes
+  // the write back, and an abandoned write leaves both possible
+  function automatic void control_write_end(bit completed, bit error);
+    if (error) begin
+      void'(cw_word.pop_back());
+      void'(cw_from.pop_back());
+      void'(cw_until.pop_back());
+      return;
+    end
+    if (!completed)
+      return;
+    for (int i = 0; i < cw_word.size() - 1; i++)
+      if (cw_until[i] < 0)
+        cw_until[i] = now_edge;
+    control_from = cw_from[cw_from.size() - 1];
+    control_done = now_edge;
+  endfunction
+
+  // A read ends the other words that were still possible
+  function automatic void control_read(bit [3:0] word, int done);
+    bit found;
+    found = 1'b0;
+    foreach (cw_word[i])
+      if (cw_until[i] < 0 && cw_word[i] == word)
+        found = 1'b1;
+    if (!found)
+      return;
+    foreach (cw_word[i])
+      if (cw_until[i] < 0 && cw_word[i] != word)
+        cw_until[i] = done;
+  endfunction
+
+  // Field values that a group transferred at edge t and answered at edge r
+  // may have used, each field on its own: bit v of predict and bypass for
+  // PREDICT_EN and BYPASS_EN of value v, bit T of threshold for threshold T
+  function automatic void control_span(int t, int r, output bit [1:0] predict, output bit [1:0] bypass,
+                                       output bit [3:0] threshold);
+    predict   = 2'b00;
+    bypass    = 2'b00;
+    threshold = 4'b0000;
+    foreach (cw_word[i])
+      if (cw_from[i] <= r && (cw_until[i] < 0 || t <= cw_until[i])) begin
+        predict[cw_word[i][0]] = 1'b1;
+        bypass[cw_word[i][1]]  = 1'b1;
+        threshold[model.threshold_of(cw_word[i][3:2])] = 1'b1;
+      end
+  endfunction
+
+  // Outcomes (bit 0 not predicted, 1 delayed, 2 bypassed) of a load whose
+  // entry holds confidence level, in a group transferred at t and answered
+  // at r
+  function automatic bit [2:0] outcomes_allowed(int level, int t, int r);
+    bit [1:0] predict;
+    bit [1:0] bypass;
+    bit [3:0] threshold;
+    bit [2:0] allowed;
+    control_span(t, r, predict, bypass, threshold);
+    allowed = 3'b000;
+    if (predict[0])
+      allowed[0] = 1'b1;
+    if (predict[1])
+      for (int be = 0; be < 2; be++)
+        for (int th = 0; th < 4; th++)
+          if (bypass[be] && threshold[th])
+            allowed[(be == 1 && level >= th) ? 2 : 1] = 1'b1;
+    return allowed;
+  endfunction
+
+  // ==========================================================================
   // Reset bookkeeping
   // ==========================================================================
 
@@ -822,7 +934,8 @@
     model.core_reset();
     counts_clear();
     ctrl_value = 32'h3;
-    ctrl_stable = 0;
+    core_resets++;
+    control_history_reset(4'h3);
     first_group_check = 1'b1;
     sweep_rise = -1;
     cm_rise = -1;
@@ -1571,6 +1684,9 @@
         bit [7:0] lr;
         bit       byp;
         bit       dly;
+        bit [1:0] predict_en;
+        bit [1:0] bypass_en;
+        bit [3:0] threshold;
         lr  = rn_rsp_lr_index[8*k +: 8];
         byp = rn_rsp_bypass[k];
         dly = rn_rsp_delay[k];
@@ -1591,10 +1707,21 @@
           fail($sformatf("load seq %0d is both bypassed and delayed", s));
         if (first_group_check && (byp || dly))
           fail($sformatf("load seq %0d predicted in the first group after the sweep", s));
-        if (pend_edge[h] > ctrl_stable && !ctrl_value[0] && (byp || dly))
+
+        // CONTROL fields and the entry's confidence
+        control_span(pend_edge[h], e, predict_en, bypass_en, threshold);
+        if (!predict_en[1] && (byp || dly))
           fail($sformatf("load seq %0d predicted with PREDICT_EN clear", s));
-        if (pend_edge[h] > ctrl_stable && !ctrl_value[1] && byp)
+        if (!bypass_en[1] && byp)
           fail($sformatf("load seq %0d bypassed with BYPASS_EN clear", s));
+        in_conf[r] = 0;
+        if (byp || dly)
+          in_conf[r] = model.conf_bound(in_pc[r], in_rn_path[r]);
+        if (byp && (threshold & 4'((1 << (in_conf[r] + 1)) - 1)) == 4'd0)
+          fail($sformatf("load seq %0d (PC hash %h, path %h) bypassed on an entry of confidence %0d at most, threshold mask %b",
+                         s, in_pc[r], in_rn_path[r], in_conf[r], threshold));
+        if (dly && !bypass_en[0] && threshold == 4'b0001)
+          fail($sformatf("load seq %0d delayed at threshold 0 with BYPASS_EN set", s));
         if (byp || dly) begin
           bit [6:0] pred;
           int       ps;
@@ -1940,6 +2067,7 @@
     end
     for (int k = 0; k < rn_offer_n; k++) begin
       pend_seq[t][k] = rn_offer_seq[k];
+      in_rn_path[ri(rn_offer_seq[k])] = rn_path;
       in_state[ri(rn_offer_seq[k])]  = S_SENT;
       in_accept[ri(rn_offer_seq[k])] = e;
     end
@@ -2279,6 +2407,12 @@
           w_fwd++;
         arch = model.arch_load(in_addr[r], in_size[r], in_sign[r]);
         lr_busy[in_lr[r]] = 1'b0;
+        if ((in_byp[r] || in_dly[r]) && in_pred_seq[r] >= 0) begin
+          int pr;
+          pr = ri(in_pred_seq[r]);
+          if (behind_flush || flush || model.confirm_possible(in_addr[r], in_size[r], in_ssn[pr], in_addr[pr], in_size[pr]))
+            model.conf_confirm(in_pc[r], in_rn_path[r], in_conf[r]);
+        end
         reexec_expect(s, behind_flush || flush);
         if (!flush && !model.same_value(committed_value(r), arch, in_size[r])) begin
           flush = 1'b1;
@@ -2594,6 +2728,46 @@
     apb_busy    = 1'b0;
   endtask
 
+  // CONTROL accesses as the port shows them, for the words that rename may
+  // use. A core reset during a write starts the words again at 0x3, because
+  // it returns CONTROL to its reset value whether or not the write landed.
+  initial begin
+    bit open;
+    bit write;
+    bit lost;
+    int resets;
+    open = 1'b0;
+    forever begin
+      @(posedge apb_pclk);
+      if (open && apb_presetn !== 1'b1)
+        lost = 1'b1;
+      if (!open) begin
+        if (apb_psel === 1'b1 && apb_penable !== 1'b1 && apb_paddr === R_CONTROL) begin
+          open   = 1'b1;
+          write  = apb_pwrite === 1'b1;
+          resets = core_resets;
+          lost   = apb_presetn !== 1'b1;
+          if (write)
+            control_write_start(apb_pwdata[3:0]);
+        end
+      end
+      else if (!lost && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+        open = 1'b0;
+        if (core_resets == resets) begin
+          if (write)
+            control_write_end(1'b1, apb_pslverr === 1'b1);
+          else if (apb_pslverr !== 1'b1)
+            control_read(apb_prdata[3:0], now_edge);
+        end
+      end
+      else if (apb_psel !== 1'b1) begin
+        open = 1'b0;
+        if (write && core_resets == resets)
+          control_write_end(1'b0, 1'b0);
+      end
+    end
+  end
+
   task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
     bit err;
     apb_access(1'b0, addr, 32'd0, data, err);
@@ -2606,25 +2780,21 @@
   task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
     bit [31:0] rdata;
     bit        err;
-    if (addr == R_CONTROL)
-      ctrl_stable = 32'h7FFF_FFFF;
     apb_access(1'b1, addr, data, rdata, err);
     if (apb_abandoned)
       fail($sformatf("APB write of %h abandoned", addr));
     else if (err)
       fail($sformatf("APB write of %h completed with an error", addr));
-    if (addr == R_CONTROL) begin
-      ctrl_value  = data & 32'h3;
-      ctrl_stable = now_edge + 40;
-    end
+    if (addr == R_CONTROL)
+      ctrl_value = data & CONTROL_BITS;
   endtask
 
   task automatic set_control(input bit [31:0] value);
     bit [31:0] back;
     reg_write(R_CONTROL, value);
     reg_read(R_CONTROL, back);
-    if (back !== (value & 32'h3))
-      fail($sformatf("CONTROL reads %h after writing %h", back, value));
+    if (back !== (value & CONTROL_BITS))
+      fail($sformatf("CONTROL reads %h after writing %h, expected %h", back, value, value & CONTROL_BITS));
   endtask
 
   // ==========================================================================
@@ -2688,6 +2858,7 @@
 
   task automatic check_counter(input bit [11:0] addr, input string name, input int lo, input int hi);
     bit [31:0] value;
+    hi += clear_slack[addr[5:2]];
     reg_read(addr, value);
     if (int'(value) < lo || int'(value) > hi) begin
       if (lo == hi)
@@ -2906,8 +3077,13 @@
         if (apb_waits != 0)
           fail($sformatf("ID read took %0d wait states", apb_waits));
       end
-      else if (pick == 1)
-        set_control(32'(rnd(4)));
+      else if (pick == 1 || pick == 9) begin
+        // any THRESHOLD_SELECT, now and then with reserved bits set
+        value = 32'(rnd(16));
+        if (chance(25))
+          value = value | (rnd32() & 32'hFFFF_FFE0);
+        set_control(value);
+      end
       else if (pick == 2) begin
         apb_access(1'b0, 12'h0F0, 32'd0, value, err);
         if (!err)
@@ -2956,8 +3132,8 @@
     bit [31:0] value;
     bit        err;
     int        first;
-    note("reset_core: core reset in mid-traffic, first accesses after it");
-    set_control(32'h1);
+    note("reset_core: core reset in mid-traffic at threshold 0, first accesses after it");
+    set_control(32'hF);
     knobs_random(0);
     random_body(8);
     k_gen = GEN_RANDOM;
@@ -3006,6 +3182,7 @@
     apb_access(1'b0, R_CONTROL, 32'd0, value, err);
     if (!err && value !== 32'h3)
       fail($sformatf("CONTROL reads %h after core reset, expected 3", value));
+    note($sformatf("reset_core: CONTROL read during the sweep gave %h with error %0d", value, err));
     wait_sweep();
     k_reset_probe = 1'b0;
     note($sformatf("reset_core: load accepted at cycle %0d after reset release, rename and commit ready at %0d",
@@ -3014,6 +3191,27 @@
       fail("load held across the reset was not accepted within 7 cycles of its release");
     wait_quiet(2000, "reset_core first group");
 
+    // THRESHOLD_SELECT is back at 0, so a new entry delays its load
+    reg_read(R_CONTROL, value);
+    if (value !== 32'h3)
+      fail($sformatf("CONTROL reads %h after a core reset at THRESHOLD_SELECT 3, expected 3", value));
+    k_np_conservative = 1'b1;
+    for (int occ = 0; occ < 3 && stop_edge == 0; occ++) begin
+      int s;
+      int l;
+      gen_path = 16'h2323;
+      s = put(K_STORE, pool_addr(7), 2'd3, rnd64(), 12'h580, 1'b0, 1'b0);
+      l = put(K_LOAD, pool_addr(7), 2'd3, 64'd0, 12'h584, 1'b1, 1'b1);
+      wait_quiet(2000, "reset_core threshold");
+      note($sformatf("reset_core: occurrence %0d after the reset, bypass %0d delay %0d on seq %0d",
+                     occ, in_first_byp[ri(l)], in_first_dly[ri(l)], in_first_pred[ri(l)]));
+      if (occ == 1 && !(in_first_dly[ri(l)] && in_first_pred[ri(l)] == s))
+        fail("reset_core: occurrence 1 of a new entry after the reset not delayed, threshold 1 expected");
+      if (occ == 2 && !(in_first_byp[ri(l)] && in_first_pred[ri(l)] == s))
+        fail("reset_core: occurrence 2 of a new entry after the reset not bypassed, threshold 1 expected");
+    end
+    k_np_conservative = 1'b0;
+
     // traffic again, then counters since the reset
     knobs_random(0);
     random_body(8);
@@ -3560,8 +3758,7 @@
     else
       note($sformatf("reset_apb: core resets %0d cycles apart, CONTROL read completed %0.1f ns after the release",
                      gap, apb_done_ns - release_ns));
-    ctrl_value  = 32'h3;
-    ctrl_stable = now_edge;
+    ctrl_value = 32'h3;
     wait_sweep();
   endtask
 
@@ -3569,43 +3766,54 @@
     bit [31:0] value;
     bit [31:0] again;
     bit        err;
-    note("reset_apb: APB reset in mid-traffic and mid-transfer, core reset shorter than an APB period");
+    int        bypassed;
+    int        delayed;
+    note("reset_apb: APB reset in mid-traffic and mid-transfer at threshold 0, core reset shorter than an APB period");
     knobs_random(0);
     random_body(10);
     k_gen = GEN_RANDOM;
-    set_control(32'h1);
+    set_control(32'hF);
     run_for(500);
 
     // APB reset in the wait states of a counter read
     apb_reset_during(1'b0, R_VERIFIED, 32'd0, 2);
+    bypassed = c_byp;
+    delayed  = c_dly;
     apb_access(1'b0, R_ID, 32'd0, value, err);
     if (err || value !== ID_VALUE || apb_waits != 0)
       fail($sformatf("first access after APB reset: ID reads %h, error %0d, %0d wait states", value, err, apb_waits));
     apb_access(1'b0, R_CONTROL, 32'd0, value, err);
-    if (err || value !== 32'h1)
-      fail($sformatf("CONTROL reads %h with error %0d after APB reset, expected 1 kept", value, err));
+    if (err || value !== 32'hF)
+      fail($sformatf("CONTROL reads %h with error %0d after APB reset, expected F kept", value, err));
 
     // accesses driven while the APB reset is held never complete
     apb_held_in_reset(1'b0, R_ID, 32'd0);
-    apb_held_in_reset(1'b1, R_CONTROL, 32'h2);
+    apb_held_in_reset(1'b1, R_CONTROL, 32'h6);
     apb_access(1'b0, R_ID, 32'd0, value, err);
     if (err || value !== ID_VALUE || apb_waits != 0)
       fail($sformatf("first access after an APB reset held with an access: ID reads %h, error %0d, %0d wait states",
                      value, err, apb_waits));
     apb_access(1'b0, R_CONTROL, 32'd0, value, err);
-    if (err || value !== 32'h1)
-      fail($sformatf("CONTROL reads %h with error %0d after a write driven during the APB reset, expected 1",
+    if (err || value !== 32'hF)
+      fail($sformatf("CONTROL reads %h with error %0d after a write driven during the APB reset, expected F",
                      value, err));
     run_for(300);
 
+    // rename went on at threshold 0 through both APB resets
+    note($sformatf("reset_apb: %0d loads bypassed and %0d delayed after the APB resets at threshold 0",
+                   c_byp - bypassed, c_dly - delayed));
+    if (c_byp == bypassed)
+      fail("reset_apb: stimulus missed, no load bypassed after the APB resets");
+    if (c_dly != delayed)
+      fail($sformatf("reset_apb: %0d loads delayed after APB resets that kept threshold 0", c_dly - delayed));
+
     // APB reset during a write: it may have landed before the reset, never after
-    apb_reset_during(1'b1, R_CONTROL, 32'h2, 1);
+    apb_reset_during(1'b1, R_CONTROL, 32'h6, 1);
     @(negedge apb_pclk);
     apb_access(1'b0, R_CONTROL, 32'd0, value, err);
-    if (err || (value !== 32'h1 && value !== 32'h2))
-      fail($sformatf("CONTROL reads %h with error %0d after an abandoned write of 2", value, err));
+    if (err || (value !== 32'hF && value !== 32'h6))
+      fail($sformatf("CONTROL reads %h with error %0d after an abandoned write of 6", value, err));
     ctrl_value = value;
-    ctrl_stable = now_edge + 40;
     run_for(200);
     reg_read(R_CONTROL, again);
     if (again !== value)
@@ -3624,7 +3832,7 @@
       side_done = 1'b0;
       side_delay = 1.0 + 3.0 * trial;
       side_request = 2;
-      apb_access(1'b1, R_CONTROL, 32'h0, value, err);
+      apb_access(1'b1, R_CONTROL, 32'hE, value, err);
       wait (side_done);
       if (apb_abandoned)
         fail("APB write during a short core reset never completed");
@@ -3632,15 +3840,14 @@
       wait_sweep();
       reg_read(R_CONTROL, value);
       if (value !== 32'h3)
-        fail($sformatf("CONTROL reads %h after a short core reset during its write, expected 3", value));
+        fail($sformatf("CONTROL reads %h after a short core reset during its write of E, expected 3", value));
       ctrl_value = 32'h3;
-      ctrl_stable = now_edge;
     end
 
     // a second reset of either domain close behind the first
-    set_control(32'h1);
+    set_control(32'hD);
     for (int gap = 1; gap <= 4 && stop_edge == 0; gap++)
-      apb_reset_pair(gap, 32'h1);
+      apb_reset_pair(gap, 32'hD);
     for (int gap = 12; gap <= 60 && stop_edge == 0; gap += 6)
       core_reset_pair(gap);
 
@@ -4910,6 +5117,435 @@
   endtask
 
   // ==========================================================================
+  // Test: programmable forwarding threshold
+  // ==========================================================================
+
+  // Every THRESHOLD_SELECT value reads back as written, with bits 31:5 and
+  // 4 at zero. A write of all ones also clears the counters.
+  task automatic threshold_readback();
+    bit [31:0] value;
+    for (int word = 0; word < 16 && stop_edge == 0; word++)
+      set_control((rnd32() & 32'hFFFF_FFE0) | 32'(word));
+    reg_write(R_CONTROL, 32'hFFFF_FFFF);
+    counts_clear();
+    reg_read(R_CONTROL, value);
+    if (value !== 32'hF)
+      fail($sformatf("CONTROL reads %h after a write of FFFFFFFF, expected F", value));
+    check_counter(R_VERIFIED, "LOADS_VERIFIED after a write of FFFFFFFF", 0, 0);
+    note("threshold: every CONTROL word read back, reserved bits and COUNTER_CLEAR read 0");
+  endtask
+
+  // One occurrence of the loop: the supplying store S to a, fill stores to
+  // other doublewords, and the load of a. Returns the load's seq, and S's
+  // through s.
+  function automatic int threshold_shape(bit [47:0] a, int fill, bit [11:0] pc, output int s);
+    int l;
+    gen_path = 16'h6A6A;
+    s = put(K_STORE, a, 2'd3, rnd64(), pc, 1'b0, 1'b0);
+    for (int i = 0; i < fill; i++)
+      void'(put(K_STORE, a + {16'd0, 32'(64 * (i + 1))}, 2'd3, rnd64(), pc + 12'(4 * (i + 1)), 1'b0, 1'b0));
+    l = put(K_LOAD, a, 2'd3, 64'd0, pc + 12'hC, 1'b1, 1'b1);
+    log_rx_edge.delete();
+    log_rx_dw.delete();
+    return l;
+  endfunction
+
+  // Occurrences of one shape until the first bypass: each after the first
+  // must be delayed or bypassed on S, with no flush. Returns the delayed
+  // count and the occurrence of the first bypass, -1 when none came.
+  task automatic threshold_count(input bit [47:0] a, input int fill, input bit [11:0] pc, input int first_occ,
+                                 input string name, output int delayed, output int bypass_at);
+    int l;
+    int s;
+    delayed   = 0;
+    bypass_at = -1;
+    for (int occ = first_occ; occ < 7 && bypass_at < 0 && stop_edge == 0; occ++) begin
+      l = threshold_shape(a, fill, pc, s);
+      wait_quiet(2000, name);
+      if (occ == 0)
+        continue;
+      if (in_first_dly[ri(l)] && in_first_pred[ri(l)] == s && in_flushes[ri(l)] == 0)
+        delayed++;
+      else if (in_first_byp[ri(l)] && in_first_pred[ri(l)] == s && in_forwards[ri(l)] > 0 && in_flushes[ri(l)] == 0)
+        bypass_at = occ;
+      else
+        fail($sformatf("%s: occurrence %0d not delayed or bypassed on its store (bypass %0d, delay %0d, predicted seq %0d, store seq %0d, %0d flushes)",
+                       name, occ, in_first_byp[ri(l)], in_first_dly[ri(l)], in_first_pred[ri(l)], s, in_flushes[ri(l)]));
+    end
+  endtask
+
+  // The loop at one THRESHOLD_SELECT value from a new entry, with the
+  // supplying store at distance 1: the delayed occurrences before the first
+  // bypass number the threshold. A store put between then makes the entry
+  // bypass the wrong store and flush, and the count starts again from the
+  // clear's confidence 0 at distance 2.
+  task automatic threshold_loop(input bit [1:0] select);
+    int        threshold;
+    int        delayed;
+    int        bypass_at;
+    int        flushes;
+    int        l;
+    int        s;
+    bit [47:0] a;
+    bit [11:0] pc;
+    string     name;
+    threshold = model.threshold_of(select);
+    name = $sformatf("threshold loop, THRESHOLD_SELECT %0d", select);
+    a  = pool_addr(120 + 4 * int'(select));
+    pc = 12'h600 + 12'(32 * int'(select));
+    set_control(32'h3 | {28'd0, select, 2'b00});
+    k_np_conservative = 1'b1;
+    flushes = stat_flush_wrong;
+
+    // new entry at distance 1
+    threshold_count(a, 1, pc, 0, name, delayed, bypass_at);
+    note($sformatf("%s: %0d occurrences delayed from a new entry, first bypass at occurrence %0d",
+                   name, delayed, bypass_at));
+    if (delayed != threshold || bypass_at != threshold + 1)
+      fail($sformatf("%s: %0d occurrences delayed before the first bypass, expected %0d (threshold %0d)",
+                     name, delayed, threshold, threshold));
+
+    // a fill store between: the bypass at distance 1 forwards the wrong store
+    l = threshold_shape(a, 2, pc, s);
+    wait_quiet(2000, name);
+    if (!in_first_byp[ri(l)] || in_first_pred[ri(l)] != s + 1 || in_flushes[ri(l)] != 1)
+      fail($sformatf("%s: stimulus missed, the load was not bypassed on the fill store and flushed (bypass %0d, predicted seq %0d, %0d flushes)",
+                     name, in_first_byp[ri(l)], in_first_pred[ri(l)], in_flushes[ri(l)]));
+
+    // the entry counts again from the clear
+    threshold_count(a, 2, pc, 1, name, delayed, bypass_at);
+    note($sformatf("%s: %0d occurrences delayed after the flush, first bypass at occurrence %0d",
+                   name, delayed, bypass_at));
+    if (delayed != threshold || bypass_at != threshold + 1)
+      fail($sformatf("%s: %0d occurrences delayed after the flush before the first bypass, expected %0d",
+                     name, delayed, threshold));
+    if (stat_flush_wrong - flushes != 1)
+      fail($sformatf("%s: %0d flushes, expected the one of the wrong store", name, stat_flush_wrong - flushes));
+    k_np_conservative = 1'b0;
+  endtask
+
+  // Threshold 0 with a four-byte store that an eight-byte load predicts,
+  // on a new entry or on one trained on an eight-byte store first. Every
+  // predicted occurrence is bypassed, forwards zero in the upper half as a
+  // narrow status 0 result, is re-executed, and flushes once the upper half
+  // in memory is not zero.
+  task automatic threshold_narrow(input bit trained, input bit [11:0] pc, input bit [47:0] a);
+    int    l;
+    int    s;
+    int    narrow;
+    int    forwards;
+    int    flushes;
+    int    bypassed;
+    string name;
+    name = trained ? "threshold narrow, entry trained on a covering store" : "threshold narrow, new entry";
+    set_control(32'hF);
+    k_np_conservative = 1'b1;
+
+    // upper half of the doubleword zero
+    gen_path = 16'h5C5C;
+    void'(put(K_STORE, a, 2'd3, {32'd0, rnd32()}, pc + 12'h20, 1'b1, 1'b1));
+    wait_quiet(2000, name);
+
+    // an eight-byte store trains the entry, bypassed from the new entry on
+    for (int occ = 0; occ < 3 && trained && stop_edge == 0; occ++) begin
+      gen_path = 16'h5C5C;
+      s = put(K_STORE, a, 2'd3, {32'd0, rnd32()}, pc, 1'b0, 1'b0);
+      l = put(K_LOAD, a, 2'd3, 64'd0, pc + 12'd4, 1'b1, 1'b1);
+      log_rx_dw.delete();
+      wait_quiet(2000, name);
+      if (occ > 0 && !(in_first_byp[ri(l)] && in_first_pred[ri(l)] == s && in_flushes[ri(l)] == 0 && reexecs_of(a) == 0))
+        fail($sformatf("%s: training occurrence %0d on the eight-byte store not bypassed and proven", name, occ));
+    end
+
+    narrow   = c_narrow;
+    flushes  = stat_flush_wrong;
+    forwards = 0;
+    bypassed = 0;
+    for (int occ = 0; occ < 6 && stop_edge == 0; occ++) begin
+      bit wrong;
+      bit expect_bypass;
+
+      // from occurrence 3 on the upper half is not zero
+      if (occ == 3) begin
+        gen_path = 16'h5C5C;
+        void'(put(K_STORE, a + 48'd4, 2'd2, {32'd0, rnd32() | 32'd1}, pc + 12'h24, 1'b1, 1'b1));
+        wait_quiet(2000, name);
+      end
+      wrong = occ >= 3;
+      expect_bypass = trained || occ > 0;
+      gen_path = 16'h5C5C;
+      s = put(K_STORE, a, 2'd2, rnd64(), pc, 1'b0, 1'b0);
+      l = put(K_LOAD, a, 2'd3, 64'd0, pc + 12'd4, 1'b1, 1'b1);
+      log_rx_dw.delete();
+      wait_quiet(2000, name);
+      note($sformatf("%s: occurrence %0d bypass %0d delay %0d on seq %0d (store seq %0d), forwarded %0d, %0d re-executions, %0d flushes",
+                     name, occ, in_first_byp[ri(l)], in_first_dly[ri(l)], in_first_pred[ri(l)], s, in_forwards[ri(l)],
+                     reexecs_of(a), in_flushes[ri(l)]));
+      if (!expect_bypass)
+        continue;
+      bypassed++;
+      forwards += in_forwards[ri(l)];
+      if (!in_first_byp[ri(l)] || in_first_pred[ri(l)] != s || in_forwards[ri(l)] == 0)
+        fail($sformatf("%s: occurrence %0d not bypassed and forwarded on the four-byte store at threshold 0", name, occ));
+      if (reexecs_of(a) == 0)
+        fail($sformatf("%s: occurrence %0d bypassed on a store that does not cover it was not re-executed", name, occ));
+      if (in_flushes[ri(l)] != (wrong ? 1 : 0))
+        fail($sformatf("%s: occurrence %0d flushed %0d times with a %s value", name, occ, in_flushes[ri(l)],
+                       wrong ? "wrong" : "right"));
+    end
+
+    // forwards from the narrower store count as in the base, and never get status 3
+    note($sformatf("%s: %0d bypassed occurrences, %0d forwards, %0d counted from a narrower store, %0d flushes",
+                   name, bypassed, forwards, c_narrow - narrow, stat_flush_wrong - flushes));
+    if (c_narrow - narrow != forwards || forwards < bypassed)
+      fail($sformatf("%s: %0d forwards from a narrower store counted, the loads had %0d", name, c_narrow - narrow, forwards));
+    if (stat_flush_wrong - flushes != 3)
+      fail($sformatf("%s: %0d flushes, expected 3, one for each wrong value", name, stat_flush_wrong - flushes));
+    check_counter(R_NARROW, "NARROW_FORWARDS after the loads at threshold 0", c_narrow, c_narrow);
+    k_np_conservative = 1'b0;
+  endtask
+
+  task automatic test_threshold();
+    note("threshold: the loop at every THRESHOLD_SELECT value, CONTROL read-back, threshold 0 on a store that does not cover the load");
+    knobs_full_rate();
+    k_cm_min_lat = 6;
+    for (int select = 0; select < 4 && stop_edge == 0; select++)
+      threshold_loop(2'(select));
+    threshold_readback();
+    threshold_narrow(1'b0, 12'h700, pool_addr(140));
+    threshold_narrow(1'b1, 12'h740, pool_addr(144));
+    set_control(32'h3);
+    check_counters("threshold");
+  endtask
+
+  // ==========================================================================
+  // Part threshold_writes: CONTROL written while rename runs
+  // ==========================================================================
+
+  // Each set holds four loads whose entries have confidence 0 to 3, the load
+  // of level k with its supplying store at distance 3 - k behind one group
+  // of four stores. With commits held nothing trains, so the outcome of each
+  // load follows from its level and the CONTROL word alone.
+  localparam int TW_SETS   = 6;
+  localparam int TW_GROUPS = 56;
+
+  int tw_store [4];
+
+  function automatic bit [11:0] tw_pc(int set, int level);
+    return 12'h680 + 12'(16 * set + 4 * level);
+  endfunction
+
+  function automatic bit [47:0] tw_addr(int level);
+    return pool_addr(60 + level);
+  endfunction
+
+  function automatic void tw_stores();
+    gen_path = 16'h4B4B;
+    for (int level = 0; level < 4; level++)
+      tw_store[level] = put(K_STORE, tw_addr(level), 2'd3, rnd64(), 12'h670 + 12'(4 * level), level == 3, 1'b1);
+  endfunction
+
+  // Outcome (0 not predicted, 1 delayed, 2 bypassed) under one word
+  function automatic int tw_outcome(bit [31:0] word, int level);
+    if (!word[0])
+      return 0;
+    return (word[1] && level >= model.threshold_of(word[3:2])) ? 2 : 1;
+  endfunction
+
+  // Round j renames the loads of levels j to 3 of every set, so the entry
+  // of level k takes its allocation and k confirms. Each load commits alone,
+  // so no training is dropped.
+  task automatic tw_train();
+    bit [31:0] dropped;
+    bit [31:0] dropped_end;
+    int        loads  [$];
+    int        levels [$];
+    reg_read(R_DROPPED, dropped);
+    k_np_conservative = 1'b1;
+    for (int round = 0; round < 4 && stop_edge == 0; round++) begin
+      loads.delete();
+      levels.delete();
+      tw_stores();
+      for (int set = 0; set < TW_SETS; set++)
+        for (int level = round; level < 4; level++) begin
+          loads.push_back(put(K_LOAD, tw_addr(level), 2'd3, 64'd0, tw_pc(set, level), level == 3, 1'b1));
+          levels.push_back(level);
+        end
+      wait_quiet(3000, "threshold_writes training");
+      foreach (loads[i]) begin
+        int r;
+        r = ri(loads[i]);
+        if (round == 0 ? (in_first_byp[r] || in_first_dly[r]) :
+            (in_first_pred[r] != tw_store[levels[i]] || in_first_dly[r] != (round == 1) || in_first_byp[r] != (round > 1)))
+          fail($sformatf("threshold_writes training round %0d: load of level %0d with PC hash %h got bypass %0d delay %0d on seq %0d, store seq %0d",
+                         round, levels[i], in_pc[r], in_first_byp[r], in_first_dly[r], in_first_pred[r], tw_store[levels[i]]));
+      end
+    end
+    k_np_conservative = 1'b0;
+    reg_read(R_DROPPED, dropped_end);
+    if (dropped_end != dropped)
+      fail($sformatf("threshold_writes: stimulus missed, %0d trainings dropped", dropped_end - dropped));
+  endtask
+
+  // A CONTROL write with COUNTER_CLEAR while traffic runs. An event near the
+  // clear may be counted on either side of it, so the bench counts again
+  // from 8 cycles after the write and allows on top what it counted from
+  // the start of the access until then. The clear lands two APB periods
+  // before apb_pready at the latest, so this holds while the core takes
+  // every response at once.
+  function automatic int bench_count(int index);
+    case (index)
+      4:       return c_pred;
+      5:       return c_byp;
+      6:       return c_dly;
+      8:       return c_reexec;
+      9:       return c_flush;
+      10:      return c_drained;
+      13:      return c_retry;
+      14:      return c_narrow;
+      default: return 0;
+    endcase
+  endfunction
+
+  task automatic clear_in_traffic(input bit [31:0] word);
+    int early [16];
+    int late  [16];
+    int ver_lo;
+    int ver_hi;
+    int dropped;
+    int loads;
+    foreach (early[i])
+      early[i] = bench_count(i);
+    ver_hi  = c_ver_hi;
+    dropped = c_drop_loads;
+    loads   = c_cm_loads;
+    reg_write(R_CONTROL, word | 32'h10);
+    cycles(8);
+    foreach (late[i]) begin
+      late[i] = bench_count(i);
+      clear_slack[i] = late[i] - early[i];
+    end
+    ver_lo = c_ver_lo;
+    c_pred       -= late[4];
+    c_byp        -= late[5];
+    c_dly        -= late[6];
+    c_reexec     -= late[8];
+    c_flush      -= late[9];
+    c_drained    -= late[10];
+    c_retry      -= late[13];
+    c_narrow     -= late[14];
+    c_ver_lo     -= ver_lo;
+    c_ver_hi     -= ver_hi;
+    c_drop_loads -= dropped;
+    c_cm_loads   -= loads;
+  endtask
+
+  // A burst of load groups of one set with commits held. CONTROL goes from
+  // old_word to new_word once eight groups are answered. A group answered
+  // before the access starts has the old word, a group transferred after
+  // apb_pready the new one, and a group in between either value of each
+  // field. With stall set the core holds rn_rsp_ready low across the write,
+  // so groups wait in R3 with the old threshold applied in R2.
+  task automatic tw_burst(input int set, input bit [31:0] old_word, input bit [31:0] new_word, input bit stall);
+    int    first;
+    int    last;
+    int    start;
+    int    bad;
+    int    mixed;
+    int    early [4];
+    int    late  [4];
+    string name;
+    name = $sformatf("threshold_writes set %0d, CONTROL %h to %h", set, old_word, new_word);
+    set_control(old_word);
+    k_np_conservative = 1'b1;
+    k_cm_hold = 1'b1;
+    tw_stores();
+    first = frontier;
+    for (int g = 0; g < TW_GROUPS; g++)
+      for (int level = 0; level < 4; level++)
+        void'(put(K_LOAD, tw_addr(level), 2'd3, 64'd0, tw_pc(set, level), level == 3, level == 3));
+    last = frontier - 1;
+
+    // the write
+    start = now_edge;
+    while (in_state[ri(first + 31)] < S_RENAMED && now_edge - start < 2000 && stop_edge == 0)
+      @(negedge clk);
+    k_rn_rsp_block = stall;
+    if (new_word[4])
+      clear_in_traffic(new_word);
+    else
+      reg_write(R_CONTROL, new_word);
+    cycles(20);
+    k_rn_rsp_block = 1'b0;
+    while (in_state[ri(last)] < S_RENAMED && now_edge - start < 3000 && stop_edge == 0)
+      @(negedge clk);
+    if (in_state[ri(last)] < S_RENAMED)
+      fail($sformatf("%s: the burst was not answered within 3000 cycles", name));
+
+    // outcomes, before a commit can rename a load again
+    bad = 0;
+    mixed = 0;
+    early = '{0, 0, 0, 0};
+    late  = '{0, 0, 0, 0};
+    for (int s = first; s <= last; s++) begin
+      int       r;
+      int       level;
+      int       got;
+      bit [2:0] allowed;
+      r     = ri(s);
+      level = (s - first) % 4;
+      got   = in_first_byp[r] ? 2 : (in_first_dly[r] ? 1 : 0);
+      allowed = outcomes_allowed(level, in_accept[r], in_rsp_edge[r]);
+      if (in_accept[r] > control_done) begin
+        allowed = 3'(1 << tw_outcome(new_word, level));
+        late[level]++;
+      end
+      else if (in_rsp_edge[r] < control_from) begin
+        allowed = 3'(1 << tw_outcome(old_word, level));
+        early[level]++;
+      end
+      else if (got != tw_outcome(old_word, level) && got != tw_outcome(new_word, level))
+        mixed++;
+      if (!allowed[got] || (got != 0 && in_first_pred[r] != tw_store[level])) begin
+        bad++;
+        if (bad <= 4)
+          fail($sformatf("%s: load seq %0d of level %0d, transferred at %0d and answered at %0d (write from %0d to %0d), got outcome %0d on seq %0d, allowed mask %b",
+                         name, s, level, in_accept[r], in_rsp_edge[r], control_from, control_done, got,
+                         in_first_pred[r], allowed));
+      end
+    end
+    note($sformatf("%s: write from edge %0d to %0d; loads of levels 0 to 3 answered before it %0d %0d %0d %0d, transferred after it %0d %0d %0d %0d; %0d in flight with fields of both words, %0d wrong",
+                   name, control_from, control_done, early[0], early[1], early[2], early[3],
+                   late[0], late[1], late[2], late[3], mixed, bad));
+    for (int level = 0; level < 4; level++)
+      if (early[level] < 4 || late[level] < 8)
+        fail($sformatf("%s: stimulus missed, %0d loads of level %0d before the write and %0d after it",
+                       name, early[level], level, late[level]));
+
+    // commits, every one checked at its verdict
+    k_cm_hold = 1'b0;
+    wait_quiet(4000, name);
+    k_np_conservative = 1'b0;
+    if (new_word[4])
+      check_counters(name);
+  endtask
+
+  task automatic test_threshold_writes();
+    note("threshold_writes: CONTROL written during bursts of rename, every THRESHOLD_SELECT value taken");
+    knobs_full_rate();
+    set_control(32'h3);
+    tw_train();
+    tw_burst(0, 32'h3, 32'h7, 1'b0);
+    tw_burst(1, 32'h7, 32'h1B, 1'b0);
+    tw_burst(2, 32'h9, 32'hF, 1'b0);
+    tw_burst(3, 32'hF, 32'h13, 1'b0);
+    tw_burst(4, 32'hE, 32'h5, 1'b0);
+    tw_burst(5, 32'h1, 32'hB, 1'b1);
+    set_control(32'h3);
+    check_counters("threshold_writes");
+  endtask
+
+  // ==========================================================================
   // Test: R7 flush and recovery in the same and adjacent cycles
   // ==========================================================================
 
@@ -6000,6 +6636,10 @@
     test_train_rules();
     next_part("reset_tables");
     test_reset_tables();
+    next_part("threshold");
+    test_threshold();
+    next_part("threshold_writes");
+    test_threshold_writes();
     run_finished = 1'b1;
   end
 
