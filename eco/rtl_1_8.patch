diff -ruN a/rtl/ale_apb_regs.sv b/rtl/ale_apb_regs.sv
--- a/rtl/ale_apb_regs.sv
+++ b/rtl/ale_apb_regs.sv
@@ -33,6 +33,7 @@
   output logic [15:0]         lock_thr,
   output logic [3:0]          lms_win,
   output logic [3:0]          lms_mu,
+  output logic                lms_cfg_write,
   output logic                mem_req,
   output logic                mem_write,
   output logic                mem_bank,
@@ -189,6 +190,9 @@
   assign hit_cap_addr = (word == A_CAP_ADDR[11:2]);
   assign hit_cap_data = (word == A_CAP_DATA[11:2]);
 
+  // The LMS discards its open window on a write of LMS_CFG.
+  assign lms_cfg_write = do_write & hit_lms_cfg;
+
   // REGISTERS
   logic [4:0]       ctrl;
   logic [4:0]       irq_enable;
diff -ruN a/rtl/ale_lms.sv b/rtl/ale_lms.sv
--- a/rtl/ale_lms.sv
+++ b/rtl/ale_lms.sv
@@ -8,6 +8,7 @@
   input  logic                lms_en,
   input  logic [3:0]          win,
   input  logic [3:0]          mu,
+  input  logic                cfg_write,
   input  logic                pll_locked,
   input  logic                tone_allowed,
   input  logic                rep_strobe,
@@ -224,6 +225,14 @@
           state <= IDLE;
         end
       endcase
+      // A write of LMS_CFG discards the window that is settling or being
+      // counted, and the next window opens with the values written, so that
+      // each window is counted and shifted with one WIN and MU. LMS_CFG takes
+      // the write at the end of the cycle, so a window already counted
+      // (UPDATE) is still shifted with the values it was counted with.
+      if (cfg_write && (state == IDLE || state == SETTLE || state == ACCUMULATE)) begin
+        state <= IDLE;
+      end
     end
   end
 
diff -ruN a/rtl/ale_top.sv b/rtl/ale_top.sv
--- a/rtl/ale_top.sv
+++ b/rtl/ale_top.sv
@@ -135,6 +135,7 @@
   logic             load_busy;
   logic [3:0]       lms_win;
   logic [3:0]       lms_mu;
+  logic             lms_cfg_write;
   logic             load_valid;
   logic [SET_W-1:0] load_set;
   logic [BIN_W-1:0] load_bin;
@@ -158,6 +159,7 @@
     .lms_en          (lms_en),
     .win             (lms_win),
     .mu              (lms_mu),
+    .cfg_write       (lms_cfg_write),
     .pll_locked      (pll_locked),
     .tone_allowed    (tone_allowed),
     .rep_strobe      (rep_strobe),
@@ -330,6 +332,7 @@
     .lock_thr       (lock_thr),
     .lms_win        (lms_win),
     .lms_mu         (lms_mu),
+    .lms_cfg_write  (lms_cfg_write),
     .mem_req        (mem_req),
     .mem_write      (mem_write),
     .mem_bank       (mem_bank),
