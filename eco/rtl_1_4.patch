diff -ruN a/rtl/ale_apb_regs.sv b/rtl/ale_apb_regs.sv
--- a/rtl/ale_apb_regs.sv
+++ b/rtl/ale_apb_regs.sv
@@ -432,11 +432,13 @@
   logic [4:0] irq_events;
   logic [4:0] irq_clear;
 
+  // A lock change counts only if PLL_EN is set in the cycle after it, so that a disable by software raises
+  // neither lock event. The stored bits are left ungated and keep what was set before the disable.
   assign irq_events[0] = cap_done & ~cap_done_seen;
-  assign irq_events[1] = ~pll_locked & locked_seen;
+  assign irq_events[1] = ~pll_locked & locked_seen & pll_en;
   assign irq_events[2] = swap_refused;
   assign irq_events[3] = load_valid & load_empty;
-  assign irq_events[4] = pll_locked & ~locked_seen;
+  assign irq_events[4] = pll_locked & ~locked_seen & pll_en;
   assign irq_clear = (do_write & hit_irq_status) ? hs_wdata[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/ale_pkg.sv b/rtl/ale_pkg.sv
--- a/rtl/ale_pkg.sv
+++ b/rtl/ale_pkg.sv
@@ -60,6 +60,6 @@
   parameter logic [11:0] A_CAP_DATA = 12'h0C4;
   parameter logic [11:0] A_CAP_COUNT = 12'h0C8;
 
-  parameter logic [31:0] ID_VALUE = 32'h414C_4502;
+  parameter logic [31:0] ID_VALUE = 32'h414C_4503;
 
 endpackage
