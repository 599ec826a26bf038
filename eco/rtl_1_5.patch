diff -ruN a/rtl/ale_capture.sv b/rtl/ale_capture.sv
--- a/rtl/ale_capture.sv
+++ b/rtl/ale_capture.sv
@@ -122,7 +122,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic request_clk;
+
+  ale_clock_gate u_request_gate (  // breakdown: capture rd_word, 11 bits, 11 uW
+    .clk      (clk),
+    .en       (rd_req),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
     if (rd_req) begin
       rd_word <= rd_addr;
     end
@@ -233,7 +243,17 @@
     rd_sample_macro <= rd_macro_q;
   end
 
-  always_ff @(posedge clk) begin
+  logic sample_clk;
+
+  ale_clock_gate u_sample_gate (  // breakdown: capture rd_data, 64 bits, 66 uW
+    .clk      (clk),
+    .en       (rd_sample),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk) begin
     if (rd_sample) begin
       rd_data <= macro_rdata[rd_sample_macro];
     end
diff -ruN a/rtl/ale_coef.sv b/rtl/ale_coef.sv
--- a/rtl/ale_coef.sv
+++ b/rtl/ale_coef.sv
@@ -205,17 +205,38 @@
   end
 
   // VALID FLAGS
-  always_ff @(posedge clk) begin
+  logic fg_valid_clk;
+  logic bg_valid_clk;
+
+  ale_clock_gate u_fg_valid_gate (  // breakdown: valid flags, 128 bits, 132 uW
+    .clk      (clk),
+    .en       (grant_fg_apb & mem_write),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (fg_valid_clk)
+  );
+
+  always_ff @(posedge fg_valid_clk) begin
     if (!rst_n) begin
       fg_valid <= '0;
+    end else if (grant_fg_apb & mem_write) begin
+      fg_valid[mem_row] <= 1'b1;
+    end
+  end
+
+  ale_clock_gate u_bg_valid_gate (  // breakdown: valid flags, 128 bits, 132 uW
+    .clk      (clk),
+    .en       (grant_bg_wb),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (bg_valid_clk)
+  );
+
+  always_ff @(posedge bg_valid_clk) begin
+    if (!rst_n) begin
       bg_valid <= '0;
-    end else begin
-      if (grant_fg_apb & mem_write) begin
-        fg_valid[mem_row] <= 1'b1;
-      end
-      if (grant_bg_wb) begin
-        bg_valid[wb_bin] <= 1'b1;
-      end
+    end else if (grant_bg_wb) begin
+      bg_valid[wb_bin] <= 1'b1;
     end
   end
 
diff -ruN a/rtl/ale_corrector.sv b/rtl/ale_corrector.sv
--- a/rtl/ale_corrector.sv
+++ b/rtl/ale_corrector.sv
@@ -4,6 +4,7 @@
 (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_mode,
   input  logic [47:0]         x,
   input  logic                x_valid,
   input  logic [5*COEF_W-1:0] shadow_set,
@@ -36,7 +37,21 @@
   logic [COEF_W-1:0] coef1;
   logic [COEF_W-1:0] coef0;
 
-  always_ff @(posedge clk) begin
+  logic              coef4_clk;
+  logic              coef3_clk;
+  logic              coef2_clk;
+  logic              coef1_clk;
+  logic              coef0_clk;
+
+  ale_clock_gate u_coef4_gate (  // breakdown: corrector active set, 100 bits, 101 uW
+    .clk      (clk),
+    .en       (swap_go),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (coef4_clk)
+  );
+
+  always_ff @(posedge coef4_clk) begin
     if (!rst_n) begin
       coef4 <= '0;
     end else if (swap_go) begin
@@ -44,7 +59,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ale_clock_gate u_coef3_gate (  // breakdown: corrector active set, 100 bits, 101 uW
+    .clk      (clk),
+    .en       (swap_delay[1]),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (coef3_clk)
+  );
+
+  always_ff @(posedge coef3_clk) begin
     if (!rst_n) begin
       coef3 <= '0;
     end else if (swap_delay[1]) begin
@@ -52,7 +75,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ale_clock_gate u_coef2_gate (  // breakdown: corrector active set, 100 bits, 101 uW
+    .clk      (clk),
+    .en       (swap_delay[3]),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (coef2_clk)
+  );
+
+  always_ff @(posedge coef2_clk) begin
     if (!rst_n) begin
       coef2 <= '0;
     end else if (swap_delay[3]) begin
@@ -60,7 +91,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ale_clock_gate u_coef1_gate (  // breakdown: corrector active set, 100 bits, 101 uW
+    .clk      (clk),
+    .en       (swap_delay[5]),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (coef1_clk)
+  );
+
+  always_ff @(posedge coef1_clk) begin
     if (!rst_n) begin
       coef1 <= UNITY;
     end else if (swap_delay[5]) begin
@@ -68,7 +107,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ale_clock_gate u_coef0_gate (  // breakdown: corrector active set, 100 bits, 101 uW
+    .clk      (clk),
+    .en       (swap_delay[7]),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (coef0_clk)
+  );
+
+  always_ff @(posedge coef0_clk) begin
     if (!rst_n) begin
       coef0 <= '0;
     end else if (swap_delay[7]) begin
diff -ruN a/rtl/ale_lms.sv b/rtl/ale_lms.sv
--- a/rtl/ale_lms.sv
+++ b/rtl/ale_lms.sv
@@ -52,9 +52,15 @@
   // CLOCK GATE
   logic gclk;
 
+  // The gates of the held sets below stand beside this one on clk and open only where it does,
+  // so that their registers sit no deeper in the clock tree than the rest of the LMS.
+  logic lms_open;
+
+  assign lms_open = lms_en | lms_active | load_valid | orth_changed | wb_req | (state != IDLE);
+
   ale_clock_gate u_gate (
     .clk      (clk),
-    .en       (lms_en | lms_active | load_valid | orth_changed | wb_req | (state != IDLE)),
+    .en       (lms_open),
     .rst_n    (rst_n),
     .test_mode(test_mode),
     .gclk     (gclk)
@@ -98,7 +104,18 @@
   assign last_strobe = (20'd1 << (5'(win) + 5'd4)) - 20'd1;
   assign sample = SUM_W'($signed(y));
 
-  always_ff @(posedge gclk) begin
+  // breakdown: LMS accumulators, 108 bits, 134 uW, written on tap strobes and cleared outside the window
+  logic acc_clk;
+
+  ale_clock_gate u_acc_gate (
+    .clk      (clk),
+    .en       (lms_open & ((state == ACCUMULATE && tap_strobe) || state != ACCUMULATE)),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (acc_clk)
+  );
+
+  always_ff @(posedge acc_clk) begin
     if (state == ACCUMULATE && tap_strobe) begin
       for (int h = 0; h < 3; h++) begin
         acc[h] <= tap_sign[h] ? acc[h] + sample : acc[h] - sample;
@@ -134,7 +151,19 @@
     end
   end
 
-  always_ff @(posedge gclk) begin
+  // The step, the orthogonal set and the write-back hold load in under 0.2% of cycles, but the
+  // unit gate stays open through most of a run. Their own gates therefore sit behind it, on gclk.
+  logic update_clk;
+
+  ale_clock_gate u_update_gate (  // breakdown: LMS delta, 63 bits, 61 uW
+    .clk      (clk),
+    .en       (lms_open & (state == UPDATE)),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (update_clk)
+  );
+
+  always_ff @(posedge update_clk) begin
     if (state == UPDATE) begin
       for (int h = 0; h < 3; h++) begin
         delta[h] <= sat_delta(scaled[h]);
@@ -205,36 +234,60 @@
 
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
-      for (int j = 0; j < 5; j++) begin
-        a[j] <= (j == 1) ? ONE : '0;
-      end
-      orth_bin <= '0;
-      lms_count <= '0;
       orth_changed <= 1'b0;
       orth_from_update <= 1'b0;
     end else begin
       orth_changed <= load_valid || apply;
       orth_from_update <= apply;
-      if (load_valid) begin
-        for (int j = 0; j < 5; j++) begin
-          a[j] <= load_set[j*COEF_W +: COEF_W];
-        end
-        orth_bin <= load_bin;
-        lms_count <= '0;
-      end else if (apply) begin
-        for (int j = 2; j < 5; j++) begin
-          a[j] <= a_next[j];
-        end
-        if (lms_count != 16'hFFFF) begin
-          lms_count <= lms_count + 16'd1;
-        end
+    end
+  end
+
+  logic orth_clk;
+
+  ale_clock_gate u_orth_gate (  // breakdown: LMS a, 100 bits, 101 uW, with lms_count and orth_bin
+    .clk      (clk),
+    .en       (lms_open & (load_valid || apply)),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (orth_clk)
+  );
+
+  always_ff @(posedge orth_clk) begin
+    if (!rst_n) begin
+      for (int j = 0; j < 5; j++) begin
+        a[j] <= (j == 1) ? ONE : '0;
+      end
+      orth_bin <= '0;
+      lms_count <= '0;
+    end else if (load_valid) begin
+      for (int j = 0; j < 5; j++) begin
+        a[j] <= load_set[j*COEF_W +: COEF_W];
+      end
+      orth_bin <= load_bin;
+      lms_count <= '0;
+    end else if (apply) begin
+      for (int j = 2; j < 5; j++) begin
+        a[j] <= a_next[j];
+      end
+      if (lms_count != 16'hFFFF) begin
+        lms_count <= lms_count + 16'd1;
       end
     end
   end
 
   // WRITE-BACK HOLD
   // Capture the new set with its bin and count, so that a later load cannot change what is written.
-  always_ff @(posedge gclk) begin
+  logic write_back_clk;
+
+  ale_clock_gate u_write_back_gate (  // breakdown: LMS wb_set, 100 bits, 100 uW, with wb_count and wb_bin
+    .clk      (clk),
+    .en       (lms_open & apply),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (write_back_clk)
+  );
+
+  always_ff @(posedge write_back_clk) begin
     if (apply) begin
       for (int j = 0; j < 5; j++) begin
         wb_set[j*COEF_W +: COEF_W] <= a_next[j];
diff -ruN a/rtl/ale_npll.sv b/rtl/ale_npll.sv
--- a/rtl/ale_npll.sv
+++ b/rtl/ale_npll.sv
@@ -78,6 +78,22 @@
     end
   end
 
+  // STEP CLOCK GATES
+  // breakdown: PLL step registers, 532 bits, 738 uW, each written on alternate cycles
+  // Each gate opens only where the PLL's own gate does, and stands beside it on clk, so that the
+  // step registers sit no deeper in the clock tree than the rest of the PLL.
+  logic [4:0] step_clk;
+
+  for (genvar j = 0; j < 5; j++) begin : g_step_gate
+    ale_clock_gate u_gate (
+      .clk      (clk),
+      .en       ((pll_en | running) & (clear | step[j])),
+      .rst_n    (rst_n),
+      .test_mode(test_mode),
+      .gclk     (step_clk[j])
+    );
+  end
+
   // OSCILLATOR STATE AND LOOP CONTROL
   logic signed [16:0] x1;
   logic signed [16:0] x2;
@@ -115,7 +131,7 @@
     end
   end
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[0]) begin
     if (step[0]) begin
       p <= 19'((product + 32'sd4096) >>> 13);
       g1 <= flip ? -18'(x1) : x1_gained;
@@ -130,7 +146,7 @@
   assign x1_next = 20'(p) - 20'(g2);
   assign x2_next = 20'(p) + 20'(g1);
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[1]) begin
     if (clear) begin
       x1 <= START_X1;
       x2 <= '0;
@@ -148,12 +164,15 @@
   logic signed [31:0] quad_product;
   logic signed [16:0] w;
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[0]) begin
     if (step[0]) begin
       sample_a <= x_valid ? $signed(x) : 12'sd0;
       u_a <= x1;
       quad_product <= 32'(x2) * 32'($signed({1'b0, q_scale}));
     end
+  end
+
+  always_ff @(posedge step_clk[1]) begin
     if (step[1]) begin
       sample_b <= sample_a;
       u_b <= u_a;
@@ -169,7 +188,7 @@
   logic [16:0]        w_abs;
   logic               u_positive;
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[2]) begin
     if (step[2]) begin
       error <= 29'(sample_b) * 29'(w);
       u_square <= 34'(34'(u_b) * 34'(u_b));
@@ -225,7 +244,7 @@
   end
 
   // Hold the half-turn for the oscillator step after next, so that it meets the negated k_osc.
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[0]) begin
     if (clear) begin
       flip <= 1'b0;
     end else if (step[0]) begin
@@ -275,20 +294,24 @@
   always_ff @(posedge gclk) begin
     if (clear) begin
       notch <= '0;
+    end else begin
+      notch <= 16'(17'((k_square + 28'sd1024) >>> 11) - 17'sd16384);
+    end
+  end
+
+  always_ff @(posedge step_clk[3]) begin
+    if (clear) begin
       error_d1 <= '0;
       error_d2 <= '0;
       notch_product <= '0;
-    end else begin
-      notch <= 16'(17'((k_square + 28'sd1024) >>> 11) - 17'sd16384);
-      if (step[3]) begin
-        error_d1 <= error;
-        error_d2 <= error_d1;
-        notch_product <= 32'((notch_full + 45'sd4096) >>> 13);
-      end
+    end else if (step[3]) begin
+      error_d1 <= error;
+      error_d2 <= error_d1;
+      notch_product <= 32'((notch_full + 45'sd4096) >>> 13);
     end
   end
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[3]) begin
     if (step[3]) begin
       filtered <= 32'(error) + 32'(error_d2) - notch_product;
     end
@@ -315,17 +338,21 @@
     end
   end
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[4]) begin
     if (clear) begin
       integ <= '0;
       prop <= '0;
+    end else if (step[4]) begin
+      integ <= sat32(integ_next);
+      prop <= 21'(33'(33'(filtered) + 33'(prop_round)) >>> (5'(kp) + 5'd10));
+    end
+  end
+
+  always_ff @(posedge gclk) begin
+    if (clear) begin
       k <= '0;
       k_osc <= '0;
     end else begin
-      if (step[4]) begin
-        integ <= sat32(integ_next);
-        prop <= 21'(33'(33'(filtered) + 33'(prop_round)) >>> (5'(kp) + 5'd10));
-      end
       k <= k_sat;
       k_osc <= flip ? -k_sat : k_sat;
     end
@@ -351,13 +378,16 @@
   assign low_shifted = 30'(low) << 12;
   assign high_tan = 30'(high) * TAN_PI_8;
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge step_clk[3]) begin
     if (step[3]) begin
       sign2 <= u_abs > w_abs;
       sign3 <= u_positive ^ (u_shifted < w_sqrt3);
       high <= (u_abs > w_abs) ? u_abs : w_abs;
       low <= (u_abs > w_abs) ? w_abs : u_abs;
     end
+  end
+
+  always_ff @(posedge step_clk[4]) begin
     if (step[4]) begin
       sign2_d <= sign2;
       sign3_d <= sign3;
diff -ruN a/rtl/ale_top.sv b/rtl/ale_top.sv
--- a/rtl/ale_top.sv
+++ b/rtl/ale_top.sv
@@ -83,6 +83,7 @@
   ale_corrector u_corrector (
     .clk       (clk),
     .rst_n     (core_rst_n),
+    .test_mode (test_mode),
     .x         (cor_x),
     .x_valid   (cor_x_valid),
     .shadow_set(shadow_set),
