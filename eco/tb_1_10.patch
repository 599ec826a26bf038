diff -ruN a/tb/ale_tb_dsp.svh b/tb/ale_tb_dsp.svh
--- a/tb/ale_tb_dsp.svh
+++ b/tb/ale_tb_dsp.svh
@@ -10,9 +10,22 @@
 localparam int UNLOCK_CYCLES = 4300;        // loss of lock at the first or second window end
 localparam int SHORT_WINDOW_DELAY = 250;    // from an update seen until a WIN 4 window holds over 64 strobes
 localparam int SHORT_WINDOW_CYCLES = 600;   // four windows of 64 strobes with their overhead
+localparam int WARM_CYCLES = 4500;          // eight windows of WIN 4 that step the canceller alone when LMS_EN rises
 
+// A harmonic from the 2nd to the 4th may not fold to within 16 bins of the tone, its image or DC, or
+// within 40 bins where k = 3 (|k B| mod 1536).
 function automatic bit tone_allowed(int bin);
-  return bin >= 128 && bin <= 640 && bin % 2 != 0 && bin % 3 != 0;
+  bit apart;
+  apart = 1'b1;
+  for (int k = 2; k < 6; k++) begin
+    int rest;
+    int fold;
+    rest = (k * bin) % 1536;
+    fold = rest < 1536 - rest ? rest : 1536 - rest;
+    if (fold <= (k == 3 ? 40 : 16))
+      apart = 1'b0;
+  end
+  return bin >= 128 && bin <= 640 && bin % 2 != 0 && bin % 3 != 0 && apart;
 endfunction
 
 function automatic logic [13:0] osc_k_code(int bin);
diff -ruN a/tb/ale_tb_tests.svh b/tb/ale_tb_tests.svh
--- a/tb/ale_tb_tests.svh
+++ b/tb/ale_tb_tests.svh
@@ -387,7 +387,7 @@
   wait_status(ST_PLL_LOCKED, ST_PLL_LOCKED, LOCK_CYCLES, "lock on the tone");
   adaptive = 1'b1;
   set_ctrl(CTRL_PLL_EN | CTRL_LMS_EN | CTRL_AUTO_SWAP);
-  wait_count_above(0, 2000, count);
+  wait_count_above(0, 2000 + WARM_CYCLES, count);
 
   // foreground reads meet the write-back
   for (int pass = 0; pass < 3; pass++)
@@ -1399,7 +1399,7 @@
   rd_expect(R_STATUS, ST_LMS_ACTIVE | ST_PLL_LOCKED, ST_LMS_ACTIVE | ST_PLL_LOCKED);
   count = 0;
   for (int i = 0; i < 12; i++) begin
-    wait_count_above(count, 2000, count);
+    wait_count_above(count, i == 0 ? 2000 + WARM_CYCLES : 2000, count);
     read_set(R_ORTH0, a);
     orth3.push_back(int'(longint'(a[3])));
     if (i % 3 == 2)
@@ -1445,7 +1445,7 @@
   // loss of lock stops the adaptation
   adaptive = 1'b1;
   set_ctrl(CTRL_PLL_EN | CTRL_LMS_EN | CTRL_AUTO_SWAP);
-  wait_count_above(data[15:0], 2000, count);
+  wait_count_above(data[15:0], 2000 + WARM_CYCLES, count);
   shorter_window();
   irq_free();
   tone1_amp = 0.0;
@@ -1696,7 +1696,7 @@
   wait_status(ST_PLL_LOCKED, ST_PLL_LOCKED, LOCK_CYCLES_WEAK, "lock on the two-tone input");
   adaptive = 1'b1;
   set_ctrl(CTRL_PLL_EN | CTRL_LMS_EN | CTRL_AUTO_SWAP | CTRL_CAP_SRC);
-  wait_count_above(0, 2000, count_start);
+  wait_count_above(0, 2000 + WARM_CYCLES, count_start);
   learn_active();
 
   // peak window: corrected capture from its trigger over 2,040 cycles
