diff -ruN a/tb/ale_tb_dsp.svh b/tb/ale_tb_dsp.svh
--- a/tb/ale_tb_dsp.svh
+++ b/tb/ale_tb_dsp.svh
@@ -8,6 +8,8 @@
 localparam int LOCK_CYCLES = 6300;          // lock on a tone of 1800 codes or more, with the polling read
 localparam int LOCK_CYCLES_WEAK = 10400;    // lock on a tone of 1000 codes or more
 localparam int UNLOCK_CYCLES = 4300;        // loss of lock at the first or second window end
+localparam int SHORT_WINDOW_DELAY = 250;    // from an update seen until a WIN 4 window holds over 64 strobes
+localparam int SHORT_WINDOW_CYCLES = 600;   // four windows of 64 strobes with their overhead
 
 function automatic bit tone_allowed(int bin);
   return bin >= 128 && bin <= 640 && bin % 2 != 0 && bin % 3 != 0;
diff -ruN a/tb/ale_tb_tests.svh b/tb/ale_tb_tests.svh
--- a/tb/ale_tb_tests.svh
+++ b/tb/ale_tb_tests.svh
@@ -1446,6 +1446,7 @@
   adaptive = 1'b1;
   set_ctrl(CTRL_PLL_EN | CTRL_LMS_EN | CTRL_AUTO_SWAP);
   wait_count_above(data[15:0], 2000, count);
+  shorter_window();
   irq_free();
   tone1_amp = 0.0;
   h3_amp = 0.0;
@@ -1508,6 +1509,35 @@
   irq_update();
 endtask
 
+// A shorter WIN written once the open window holds more strobes than the new length. That window is discarded
+// and the next one is counted at the new WIN, so LMS_COUNT must rise within a few of the shorter windows.
+task automatic shorter_window();
+  set_t a;
+  logic [31:0] data;
+  int count;
+  longint deadline;
+
+  rd(R_LMS_COUNT, data);
+  wait_count_above(data[15:0], 2000, count);
+  wait_edges(SHORT_WINDOW_DELAY);
+  wr(R_LMS_CFG, 32'h0202);
+  deadline = edge_count + SHORT_WINDOW_CYCLES;
+  do
+    rd(R_LMS_COUNT, data);
+  while (data[15:0] == count && edge_count <= deadline);
+  if (data[15:0] == count) begin
+    fail($sformatf("LMS_COUNT stays at %0d for %0d cycles after LMS_CFG 0x202 is written in an open window",
+                   count, SHORT_WINDOW_CYCLES));
+    return;
+  end
+  wr(R_LMS_CFG, LMS_CFG_RESET);
+  read_set(R_ORTH0, a);
+  for (int h = 2; h < 5; h++)
+    if (longint'(a[h]) > ONE / 8 || longint'(a[h]) < -ONE / 8)
+      fail($sformatf("ORTH%0d %0d after an update at WIN 2", h, longint'(a[h])));
+  learn_active();
+endtask
+
 // A disable of a locked PLL with IRQ_STATUS clear must set neither lock bit, and apb_irq is watched through it.
 task automatic disable_after_lock();
   irq_free();
