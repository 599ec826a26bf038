diff -ruN a/rtl/ale_apb_regs.sv b/rtl/ale_apb_regs.sv
--- a/rtl/ale_apb_regs.sv
+++ b/rtl/ale_apb_regs.sv
@@ -17,6 +17,7 @@
   output logic                lms_en,
   output logic                auto_swap,
   output logic                use_bg,
+  output logic                cap_src,
   output logic [BIN_W-1:0]    bin_sel,
   output logic                load_req,
   output logic                swap_cmd,
@@ -189,7 +190,7 @@
   assign hit_cap_data = (word == A_CAP_DATA[11:2]);
 
   // REGISTERS
-  logic [3:0]       ctrl;
+  logic [4:0]       ctrl;
   logic [4:0]       irq_enable;
   logic [4:0]       irq_status;
   logic [8:0]       mem_addr;              // 8 bank, 7:2 row, 1:0 word
@@ -202,6 +203,7 @@
   assign lms_en = ctrl[1];
   assign auto_swap = ctrl[2];
   assign use_bg = ctrl[3];
+  assign cap_src = ctrl[4];
 
   assign mem_bank = mem_addr[8];
   assign mem_row = mem_addr[7:2];
@@ -239,7 +241,7 @@
     read_value = '0;
     mapped = (hs_addr[11:8] == 4'd0);
     case (word[5:0])
-      A_CTRL[7:2]: read_value = {28'd0, ctrl};
+      A_CTRL[7:2]: read_value = {27'd0, ctrl};
       A_BIN_SEL[7:2]: read_value = {26'd0, bin_sel};
       A_CMD[7:2]: read_value = '0;
       A_STATUS[7:2]: read_value = status;
@@ -320,7 +322,7 @@
       mem_write <= 1'b0;
     end else begin
       if (do_write & hit_ctrl) begin
-        ctrl <= hs_wdata[3:0];
+        ctrl <= hs_wdata[4:0];
       end
       if (do_write & hit_bin_sel) begin
         bin_sel <= hs_wdata[BIN_W-1:0];
diff -ruN a/rtl/ale_capture.sv b/rtl/ale_capture.sv
--- a/rtl/ale_capture.sv
+++ b/rtl/ale_capture.sv
@@ -8,6 +8,9 @@
   input  logic [47:0]         x,
   input  logic                x_valid,
   input  logic                x_trig,
+  input  logic [63:0]         y,
+  input  logic                y_valid,
+  input  logic                src,
   input  logic                arm,
   input  logic                soft_trig,
   input  logic                abort,
@@ -24,8 +27,36 @@
   localparam int ROW_W = 8;                      // 256 rows a macro
   localparam int MACRO_W = CAP_ADDR_W - ROW_W;
 
+  // STREAM SELECT
+  // The corrected stream leaves the east port ten cycles after its raw group sat in S2, so
+  // the trigger is delayed to meet it. The delay line and the source flop run on the free
+  // clock, because the gate is closed in the cycle that an arm is accepted and after an abort.
+  logic                    arm_accept;
+  logic                    use_y;
+  logic [CAP_TRIG_LAT-1:0] trig_delay;
+  logic                    s_valid;
+  logic                    s_trig;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      trig_delay <= '0;
+    end else begin
+      trig_delay <= {trig_delay[CAP_TRIG_LAT-2:0], x_trig};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      use_y <= 1'b0;
+    end else if (arm_accept) begin
+      use_y <= src;
+    end
+  end
+
+  assign s_valid = use_y ? y_valid : x_valid;
+  assign s_trig = use_y ? trig_delay[CAP_TRIG_LAT-1] : x_trig;
+
   // CAPTURE CONTROL
-  logic                arm_accept;
   logic                start;
   logic                accept;
   logic                last_word;
@@ -33,8 +64,8 @@
   logic [CAP_ADDR_W:0] word_count;
 
   assign arm_accept = arm & ~armed & ~running;
-  assign start = armed & x_valid & (x_trig | trig_pending);
-  assign accept = ~abort & (start | (running & x_valid));
+  assign start = armed & s_valid & (s_trig | trig_pending);
+  assign accept = ~abort & (start | (running & s_valid));
   assign last_word = (word_count == (CAP_ADDR_W+1)'(CAP_WORDS - 1));
 
   // An abort in the cycle of an accepted arm leaves the capture idle with an empty buffer,
@@ -118,6 +149,7 @@
   logic               mem_we;
   logic [ROW_W-1:0]   mem_row;
   logic [47:0]        mem_codes;
+  logic [15:0]        mem_upper;             // bits 15:12 of each lane
   logic [63:0]        mem_wdata;
 
   assign write_macro = word_count[CAP_ADDR_W-1:ROW_W];
@@ -142,15 +174,22 @@
   always_ff @(posedge gclk) begin
     if (accept) begin
       mem_row <= word_count[ROW_W-1:0];
-      mem_codes <= x;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (use_y) begin
+          mem_codes[lane*X_W +: X_W] <= y[lane*16 +: X_W];
+          mem_upper[lane*4 +: 4] <= y[lane*16+X_W +: 4];
+        end else begin
+          mem_codes[lane*X_W +: X_W] <= x[lane*X_W +: X_W];
+          mem_upper[lane*4 +: 4] <= {4{x[lane*X_W+X_W-1]}};
+        end
+      end
     end else if (rd_issue) begin
       mem_row <= rd_word[ROW_W-1:0];
     end
   end
 
-  // Codes are sign-extended after the register, so no flop holds a copy of a sign bit.
-  for (genvar lane = 0; lane < LANES; lane++) begin : g_extend
-    assign mem_wdata[lane*16 +: 16] = {{(16-X_W){mem_codes[lane*X_W+X_W-1]}}, mem_codes[lane*X_W +: X_W]};
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
+    assign mem_wdata[lane*16 +: 16] = {mem_upper[lane*4 +: 4], mem_codes[lane*X_W +: X_W]};
   end
 
   // CAPTURE SRAMS
diff -ruN a/rtl/ale_pkg.sv b/rtl/ale_pkg.sv
--- a/rtl/ale_pkg.sv
+++ b/rtl/ale_pkg.sv
@@ -16,6 +16,7 @@
   parameter int LATENCY = 12;
   parameter int PLL_REP_LAT = 6;           // replica signs valid this many cycles after the sample sat in S2
   parameter int LMS_TAP_LAT = 10;          // corrected sample of that instant is in S12, ten cycles after S2
+  parameter int CAP_TRIG_LAT = 10;         // capture trigger delay from S2 to S12, for corrected captures
   parameter int SWAP_HOLD = 8;             // cycles between two swaps, and the shadow hold after a swap
 
   // SET WORD
@@ -59,6 +60,6 @@
   parameter logic [11:0] A_CAP_DATA = 12'h0C4;
   parameter logic [11:0] A_CAP_COUNT = 12'h0C8;
 
-  parameter logic [31:0] ID_VALUE = 32'h414C_4501;
+  parameter logic [31:0] ID_VALUE = 32'h414C_4502;
 
 endpackage
diff -ruN a/rtl/ale_top.sv b/rtl/ale_top.sv
--- a/rtl/ale_top.sv
+++ b/rtl/ale_top.sv
@@ -251,6 +251,7 @@
   );
 
   // CAPTURE
+  logic                  cap_src;
   logic                  cap_arm;
   logic                  cap_trig;
   logic                  cap_abort;
@@ -270,6 +271,9 @@
     .x        (cap_x),
     .x_valid  (cap_x_valid),
     .x_trig   (cap_x_trig),
+    .y        (cor_data),
+    .y_valid  (cor_valid),
+    .src      (cap_src),
     .arm      (cap_arm),
     .soft_trig(cap_trig),
     .abort    (cap_abort),
@@ -309,6 +313,7 @@
     .lms_en         (lms_en),
     .auto_swap      (auto_swap),
     .use_bg         (use_bg),
+    .cap_src        (cap_src),
     .bin_sel        (bin_sel),
     .load_req       (load_req),
     .swap_cmd       (swap_cmd),
