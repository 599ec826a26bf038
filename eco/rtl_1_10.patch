diff -ruN a/rtl/ale_lms.sv b/rtl/ale_lms.sv
--- a/rtl/ale_lms.sv
+++ b/rtl/ale_lms.sv
@@ -1,7 +1,9 @@
 // LMS adaptation of the orthogonal coefficients.
 module ale_lms
   import ale_pkg::*;
-(
+#(
+  parameter int WARM_WINDOWS = 8                   // windows that step alpha alone at the start of a run
+) (
   input  logic                clk,
   input  logic                rst_n,
   input  logic                test_mode,
@@ -13,6 +15,7 @@
   input  logic                tone_allowed,
   input  logic                rep_strobe,
   input  logic [2:0]          rep_sign,
+  input  logic signed [12:0]  rep_u,
   input  logic [15:0]         y,
   input  logic                y_valid,
   input  logic                load_valid,
@@ -49,6 +52,7 @@
   } state_t;
 
   state_t state;
+  logic [3:0] warm_left;                           // windows left that step alpha alone
 
   // CLOCK GATE
   logic gclk;
@@ -69,7 +73,7 @@
 
   // REPLICA DELAY TO THE TAP
   logic [TAP_DELAY-1:0] strobe_delay;
-  logic [2:0]           sign_delay [TAP_DELAY];
+  logic [3:0]           sign_delay [TAP_DELAY];   // u >= 0 and the three replica signs
 
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
@@ -80,7 +84,7 @@
   end
 
   always_ff @(posedge gclk) begin
-    sign_delay[0] <= rep_sign;
+    sign_delay[0] <= {~rep_u[12], rep_sign};
     for (int i = 1; i < TAP_DELAY; i++) begin
       sign_delay[i] <= sign_delay[i-1];
     end
@@ -90,22 +94,80 @@
   logic go;
   logic tap_strobe;
   logic [2:0] tap_sign;
+  logic       tap_in_phase;
 
   assign go = lms_en && pll_locked && tone_allowed && active_current && !load_busy && !wb_req;
   assign tap_strobe = strobe_delay[TAP_DELAY-1] && y_valid;
-  assign tap_sign = sign_delay[TAP_DELAY-1];
+  assign tap_sign = sign_delay[TAP_DELAY-1][2:0];
+  assign tap_in_phase = sign_delay[TAP_DELAY-1][3];
+
+  // FUNDAMENTAL CANCELLER
+  // The mixers take the residual, the sample less alpha * u, because the tone's fundamental would
+  // otherwise leak into the window sums through every replica edge that the sample grid misplaces.
+  // alpha is the fundamental's amplitude in codes of y; it is adapted from its own window sum and
+  // starts from 0 whenever the LMS is not active.
+  logic signed [15:0] alpha;
+  logic signed [12:0] u_step;
+  logic signed [11:0] alpha_high;
+  logic signed [24:0] fund_product;
+  logic signed [19:0] fund_full;
+  logic signed [16:0] fund_tap;
+  logic signed [17:0] residual_wide;
+  logic signed [15:0] residual;
+
+  // alpha is taken to 16 codes in the product, which leaves under 0.1% of the fundamental.
+  assign alpha_high = 12'(alpha >>> 4);
+  assign fund_product = 25'(alpha_high) * 25'(u_step);
+  assign fund_full = 20'(fund_product >>> 5);
+
+  logic ref_clk;
+
+  ale_clock_gate u_ref_gate (
+    .clk      (clk),
+    .en       (lms_open & (rep_strobe | strobe_delay[1]) & (state == SETTLE || state == ACCUMULATE)),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (ref_clk)
+  );
+
+  // Beyond 17 bits the residual saturates the same way, so the fundamental is clipped there.
+  always_ff @(posedge ref_clk) begin
+    if (rep_strobe) begin
+      u_step <= rep_u;
+    end
+    if (strobe_delay[1]) begin
+      if (fund_full > 20'sd65535) begin
+        fund_tap <= 17'sd65535;
+      end else if (fund_full < -20'sd65536) begin
+        fund_tap <= -17'sd65536;
+      end else begin
+        fund_tap <= 17'(fund_full);
+      end
+    end
+  end
+
+  assign residual_wide = 18'($signed(y)) - 18'(fund_tap);
+
+  always_comb begin
+    residual = 16'(residual_wide);
+    if (residual_wide > 18'sd32767) begin
+      residual = 16'sd32767;
+    end else if (residual_wide < -18'sd32768) begin
+      residual = -16'sd32768;
+    end
+  end
 
   // WINDOW
-  logic signed [SUM_W-1:0] acc [3];
+  logic signed [SUM_W-1:0] acc [4];                // h = 2, 3, 4 and the fundamental
   logic [19:0]             strobes;
   logic [19:0]             last_strobe;
   logic [4:0]              settle;
   logic signed [SUM_W-1:0] sample;
 
   assign last_strobe = (20'd1 << (5'(win) + 5'd4)) - 20'd1;
-  assign sample = SUM_W'($signed(y));
+  assign sample = SUM_W'(residual);
 
-  // breakdown: LMS accumulators, 108 bits, 134 uW, written on tap strobes and cleared outside the window
+  // breakdown: LMS accumulators, 144 bits, written on tap strobes and cleared outside the window
   logic acc_clk;
 
   ale_clock_gate u_acc_gate (
@@ -121,8 +183,9 @@
       for (int h = 0; h < 3; h++) begin
         acc[h] <= tap_sign[h] ? acc[h] + sample : acc[h] - sample;
       end
+      acc[3] <= tap_in_phase ? acc[3] + sample : acc[3] - sample;
     end else if (state != ACCUMULATE) begin
-      for (int h = 0; h < 3; h++) begin
+      for (int h = 0; h < 4; h++) begin
         acc[h] <= '0;
       end
     end
@@ -152,11 +215,23 @@
     end
   end
 
+  // The window mean of the residual against the sign of u. A residual clipped to 16 bits keeps the
+  // mean within 17 bits.
+  logic [4:0]              win_shift;
+  logic signed [SUM_W-1:0] win_half;
+  logic signed [SUM_W-1:0] fund_scaled;
+  logic signed [17:0]      alpha_sum;
+
+  assign win_shift = 5'(win) + 5'd4;
+  assign win_half = SUM_W'(1) <<< (win_shift - 5'd1);
+  assign fund_scaled = (acc[3] + win_half) >>> win_shift;
+  assign alpha_sum = 18'(alpha) + 18'(fund_scaled);
+
   // The step, the orthogonal set and the write-back hold load in under 0.2% of cycles, but the
   // unit gate stays open through most of a run. Their own gates therefore sit behind it, on gclk.
   logic update_clk;
 
-  ale_clock_gate u_update_gate (  // breakdown: LMS delta, 63 bits, 61 uW
+  ale_clock_gate u_update_gate (  // breakdown: LMS delta, 63 bits
     .clk      (clk),
     .en       (lms_open & (state == UPDATE)),
     .rst_n    (rst_n),
@@ -209,7 +284,13 @@
           end
         end
         UPDATE: begin
-          state <= go ? APPLY : IDLE;
+          if (!go) begin
+            state <= IDLE;
+          end else if (warm_left != 4'd0) begin
+            state <= IDLE;
+          end else begin
+            state <= APPLY;
+          end
         end
         APPLY: begin
           wb_req <= 1'b1;
@@ -284,6 +365,34 @@
     end
   end
 
+  // Each run of adaptation starts alpha from 0 and opens with WARM_WINDOWS windows that step alpha
+  // alone, so that a2 to a4, which may hold an adapted set, see no window that still carries the
+  // fundamental.
+  logic alpha_step;
+  logic alpha_clk;
+
+  assign alpha_step = (state == UPDATE) && go;
+
+  ale_clock_gate u_alpha_gate (
+    .clk      (clk),
+    .en       (lms_open & (!lms_active || alpha_step)),
+    .rst_n    (rst_n),
+    .test_mode(test_mode),
+    .gclk     (alpha_clk)
+  );
+
+  always_ff @(posedge alpha_clk) begin
+    if (!rst_n || !lms_active) begin
+      alpha <= '0;
+      warm_left <= 4'(WARM_WINDOWS);
+    end else if (alpha_step) begin
+      alpha <= sat_alpha(alpha_sum);
+      if (warm_left != 4'd0) begin
+        warm_left <= warm_left - 4'd1;
+      end
+    end
+  end
+
   // WRITE-BACK HOLD
   // Capture the new set with its bin and count, so that a later load cannot change what is written.
   logic write_back_clk;
@@ -313,6 +422,15 @@
   end
 
   // SATURATION
+  function automatic logic signed [15:0] sat_alpha(input logic signed [17:0] value);
+    if (value > 18'sd32767) begin
+      return 16'sd32767;
+    end else if (value < -18'sd32768) begin
+      return -16'sd32768;
+    end
+    return 16'(value);
+  endfunction
+
   function automatic logic signed [COEF_W:0] sat_delta(input logic signed [SUM_W:0] value);
     logic signed [SUM_W:0] high;
     high = (SUM_W+1)'((COEF_W+1)'({1'b0, {COEF_W{1'b1}}}));
diff -ruN a/rtl/ale_npll.sv b/rtl/ale_npll.sv
--- a/rtl/ale_npll.sv
+++ b/rtl/ale_npll.sv
@@ -17,6 +17,7 @@
   input  logic [15:0]         lock_thr,
   output logic                rep_strobe,
   output logic [2:0]          rep_sign,
+  output logic signed [12:0]  rep_u,
   output logic                locked,
   output logic                tone_allowed,
   output logic [13:0]         k_now
@@ -37,13 +38,21 @@
   assign bin_in_band = (tone_bin >= 10'd128) && (tone_bin <= 10'd640);
   assign bin_coprime = tone_bin[0] && ((tone_bin % 10'd3) != 10'd0);
 
+  // On these bins a harmonic from the 2nd to the 4th folds to within 16 bins of the tone, its image or
+  // DC (40 bins where the 2nd folds onto the image and the 4th onto the tone), inside the loop's
+  // tracking range, so the oscillator follows it and the replicas carry it.
+  logic bin_apart;
+
+  assign bin_apart = !(tone_bin inside {10'd305, 10'd307, 10'd383, 10'd385, 10'd499, 10'd503, 10'd505, 10'd509,
+                                        10'd511, 10'd515, 10'd517, 10'd521, 10'd523, 10'd613, 10'd617});
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase <= 1'b0;
       tone_allowed <= 1'b0;
     end else begin
       phase <= ~phase;
-      tone_allowed <= bin_in_band && bin_coprime;
+      tone_allowed <= bin_in_band && bin_coprime && bin_apart;
     end
   end
 
@@ -395,6 +404,19 @@
     end
   end
 
+  // In-phase output for the LMS's fundamental canceller, u >>> 4, made from |u| and its sign. It
+  // holds through the cycle of rep_strobe, in which the LMS takes it with the signs.
+  logic signed [12:0] u_ref_d;
+  logic        [12:0] u_ref_abs;
+
+  assign u_ref_abs = 13'((u_abs + 17'd15) >> 4);
+
+  always_ff @(posedge step_clk[4]) begin
+    if (step[4]) begin
+      u_ref_d <= u_positive ? $signed(13'(u_abs >> 4)) : -$signed(u_ref_abs);
+    end
+  end
+
   always_ff @(posedge gclk) begin
     if (clear) begin
       rep_strobe <= 1'b0;
@@ -407,6 +429,8 @@
     end
   end
 
+  assign rep_u = u_ref_d;
+
   // SATURATION
   function automatic logic signed [16:0] sat17(input logic signed [19:0] value);
     if (value > 20'sd65535) begin
diff -ruN a/rtl/ale_top.sv b/rtl/ale_top.sv
--- a/rtl/ale_top.sv
+++ b/rtl/ale_top.sv
@@ -104,6 +104,7 @@
   logic [15:0] lock_thr;
   logic        rep_strobe;
   logic [2:0]  rep_sign;
+  logic signed [12:0] rep_u;
   logic        pll_locked;
   logic        tone_allowed;
   logic [13:0] k_now;
@@ -124,6 +125,7 @@
     .lock_thr    (lock_thr),
     .rep_strobe  (rep_strobe),
     .rep_sign    (rep_sign),
+    .rep_u       (rep_u),
     .locked      (pll_locked),
     .tone_allowed(tone_allowed),
     .k_now       (k_now)
@@ -164,6 +166,7 @@
     .tone_allowed    (tone_allowed),
     .rep_strobe      (rep_strobe),
     .rep_sign        (rep_sign),
+    .rep_u           (rep_u),
     .y               (cor_data[15:0]),
     .y_valid         (cor_valid),
     .load_valid      (load_valid),
