diff -ruN a/rtl/fce_occ.sv b/rtl/fce_occ.sv
--- a/rtl/fce_occ.sv	2026-12-23 15:18:30.717670160 +0000
+++ b/rtl/fce_occ.sv	2026-12-23 15:18:42.604347422 +0000
@@ -5,6 +5,7 @@
   input  logic scan_mode,
   input  logic scan_en,
   input  logic capture_enable,
+  input  logic func_reset_n,
   output logic clk_out
 );
 
@@ -15,6 +16,9 @@
   logic release_stage1;    // scan_en low, first stage
   logic release_stage2;    // scan_en low, synchronized
   logic [1:0] pulse_count;
+  logic func_gated_clk;
+  logic test_gated_clk;
+  logic test_on;
 
   // CAPTURE PULSE COUNT
   // These flops have no reset and are never scanned, because they must run while the chains shift.
@@ -51,10 +55,21 @@
     .clk_out (mode_clk)
   );
 
+  // ROOT SWITCH
+  fce_root_switch u_switch (
+    .func_clk       (func_clk),
+    .test_clk       (mode_clk),
+    .scan_mode      (scan_mode),
+    .func_reset_n   (func_reset_n),
+    .func_gated_clk (func_gated_clk),
+    .test_gated_clk (test_gated_clk),
+    .test_on        (test_on)
+  );
+
   fce_clock_mux u_root_mux (
-    .clk0    (func_clk),
-    .clk1    (mode_clk),
-    .select  (scan_mode),
+    .clk0    (func_gated_clk),
+    .clk1    (test_gated_clk),
+    .select  (test_on),
     .clk_out (clk_out)
   );
 
diff -ruN a/rtl/fce_root_switch.sv b/rtl/fce_root_switch.sv
--- a/rtl/fce_root_switch.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/fce_root_switch.sv	2026-12-23 15:18:42.457143905 +0000
@@ -0,0 +1,65 @@
+// Break-before-make switch between a domain's functional clock and its test clock.
+module fce_root_switch (
+  input  logic func_clk,
+  input  logic test_clk,
+  input  logic scan_mode,
+  input  logic func_reset_n,         // the domain's reset pin
+  output logic func_gated_clk,
+  output logic test_gated_clk,
+  output logic test_on
+);
+
+  logic func_off_stage1;
+  logic func_off_stage2;
+  logic func_on;
+  logic func_clear_n;
+  logic test_on_stage1;
+  logic test_on_stage2;
+
+  // FUNCTIONAL SIDE
+  // The pair holds the side's off state, so that a reset of the domain in functional mode opens the side at
+  // once. The pair is never released into a change: its input is 0 whenever scan_mode and test_on are 0.
+  assign func_clear_n = func_reset_n | scan_mode;
+
+  always_ff @(posedge func_clk or negedge func_clear_n) begin
+    if (!func_clear_n) begin
+      func_off_stage1 <= 1'b0;
+      func_off_stage2 <= 1'b0;
+    end else begin
+      func_off_stage1 <= scan_mode | test_on;
+      func_off_stage2 <= func_off_stage1;
+    end
+  end
+
+  assign func_on = ~func_off_stage2;
+
+  // TEST SIDE
+  // Cleared with scan_mode at 0, while the test clock is at rest, so leaving test mode needs no test edge.
+  always_ff @(posedge test_clk or negedge scan_mode) begin
+    if (!scan_mode) begin
+      test_on_stage1 <= 1'b0;
+      test_on_stage2 <= 1'b0;
+    end else begin
+      test_on_stage1 <= ~func_on;
+      test_on_stage2 <= test_on_stage1;
+    end
+  end
+
+  assign test_on = test_on_stage2;
+
+  // GATES
+  fce_clock_gate u_func_gate (
+    .clk         (func_clk),
+    .enable      (func_on),
+    .test_enable (1'b0),
+    .gated_clk   (func_gated_clk)
+  );
+
+  fce_clock_gate u_test_gate (
+    .clk         (test_clk),
+    .enable      (test_on),
+    .test_enable (1'b0),
+    .gated_clk   (test_gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/fornacite_ce.sv b/rtl/fornacite_ce.sv
--- a/rtl/fornacite_ce.sv	2026-12-23 15:18:30.718706783 +0000
+++ b/rtl/fornacite_ce.sv	2026-12-23 15:18:42.604661010 +0000
@@ -47,6 +47,9 @@
   logic smp_root;
   logic est_root;
   logic pclk_root;
+  logic pclk_func_gated;
+  logic pclk_test_gated;
+  logic pclk_test_on;
 
   // resets, by domain and by the resets they combine
   logic smp_rst_n;
@@ -179,6 +182,7 @@
     .scan_mode      (scan_mode),
     .scan_en        (scan_en),
     .capture_enable (scan_cap_smp),
+    .func_reset_n   (rst_smp_n),
     .clk_out        (smp_root)
   );
 
@@ -188,13 +192,24 @@
     .scan_mode      (scan_mode),
     .scan_en        (scan_en),
     .capture_enable (scan_cap_est),
+    .func_reset_n   (rst_est_n),
     .clk_out        (est_root)
   );
 
+  fce_root_switch u_pclk_switch (
+    .func_clk       (pclk),
+    .test_clk       (scan_clk),
+    .scan_mode      (scan_mode),
+    .func_reset_n   (presetn),
+    .func_gated_clk (pclk_func_gated),
+    .test_gated_clk (pclk_test_gated),
+    .test_on        (pclk_test_on)
+  );
+
   fce_clock_mux u_pclk_mux (
-    .clk0    (pclk),
-    .clk1    (scan_clk),
-    .select  (scan_mode),
+    .clk0    (pclk_func_gated),
+    .clk1    (pclk_test_gated),
+    .select  (pclk_test_on),
     .clk_out (pclk_root)
   );
 
