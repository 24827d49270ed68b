diff -ruN a/tb/fornacite_ce_tb.sv b/tb/fornacite_ce_tb.sv
--- a/tb/fornacite_ce_tb.sv	2026-12-23 16:44:01.157104249 +0000
+++ b/tb/fornacite_ce_tb.sv	2026-12-23 16:44:01.170206166 +0000
@@ -78,8 +78,8 @@
   logic [31:0] apb_prdata;
   logic        apb_pready;
   logic        apb_pslverr;
-  logic        scan_clk = 1'b0;
-  logic        scan_mode = 1'b0;
+  logic        scan_clk = 1'b0;     // pulsed only by the capture case
+  logic        scan_mode = 1'b1;    // falls during the first reset
   logic        scan_en = 1'b0;
   logic        scan_cap_smp = 1'b0;
   logic        scan_cap_est = 1'b0;
@@ -150,13 +150,6 @@
     end
   end
 
-  initial begin
-    forever begin
-      #(SCAN_PERIOD / 2.0);
-      scan_clk = !scan_clk;
-    end
-  end
-
   // SCAN PORT
   always @(negedge scan_clk) begin
     scan_in = 8'($urandom);
@@ -1729,7 +1722,30 @@
 
   // CAPTURE AT THE CLK_EST ROOT
   // Ten words wait in the polarity FIFO with no segment to take them, so two pulses per capture fill it
-  // on the third capture. scan_en rises only inside a low phase of scan_clk, so the chains never shift.
+  // on the third capture. scan_clk gives only the two entry pulses, which the closed test gates keep from the
+  // chains, and stays low through the capture, as in a pattern of a fast domain.
+  task automatic scan_clock_pulse();
+    #(SCAN_PERIOD / 2.0);
+    scan_clk = 1'b1;
+    #(SCAN_PERIOD / 2.0);
+    scan_clk = 1'b0;
+  endtask
+
+  // scan_en rises only after the switches have closed their functional sides. The two functional edges that
+  // pass each switch after scan_mode rises would otherwise shift a netlist's chains and lose the FIFO state.
+  task automatic enter_test_mode();
+    @(negedge clk_est);
+    scan_mode = 1'b1;
+    fork
+      repeat (2) @(posedge clk_smp);
+      repeat (2) @(posedge clk_est);
+      repeat (2) @(posedge pclk);
+    join
+    #(SCAN_PERIOD / 4.0);
+    scan_en = 1'b1;
+    repeat (2) scan_clock_pulse();
+  endtask
+
   task automatic capture_pulses();
     int ignored;
     if (ctrl_shadow[0]) begin
@@ -1751,27 +1767,26 @@
 
     sts_hold = 1'b1;
     sts_valid = 1'b0;
-    scan_cap_est = 1'b1;
     for (int capture = 1; capture <= 3; capture++) begin
-      @(negedge scan_clk);
-      @(negedge clk_est);
-      scan_mode = 1'b1;
-      scan_en = 1'b1;
+      enter_test_mode();
+
+      // capture
+      scan_cap_est = 1'b1;
       sts_valid = 1'b1;
-      #(EST_PERIOD);
+      #(SCAN_PERIOD / 2.0);
       scan_en = 1'b0;
       repeat (8) @(posedge clk_est);
       if (sts_ready !== (capture < 3)) begin
         fail($sformatf("sts_ready is %b after capture %0d", sts_ready, capture));
       end
 
-      // back to functional mode while clk_est is low
+      // exit with the test clocks at rest
       sts_valid = 1'b0;
       @(negedge clk_est);
       scan_mode = 1'b0;
       repeat (4) @(posedge clk_est);
+      scan_cap_est = 1'b0;
     end
-    scan_cap_est = 1'b0;
     sts_hold = 1'b0;
     pulse_resets(1'b1, 1'b1, 1'b1);
     checked_frame(CLEAN);
@@ -2468,7 +2483,13 @@
     join_none
 
     load_cases();
-    #(RESET_PULSE);
+
+    // Gate-level runs from all ones or random states apply an asynchronous clear only at its edge. scan_mode
+    // therefore starts at 1 and falls here, with the resets asserted and before the first clock edge, to clear
+    // both flop pairs of every root switch.
+    #1.0;
+    scan_mode = 1'b0;
+    #(RESET_PULSE - 1.0);
     release_resets(1'b1, 1'b1, 1'b1);
     repeat (4) @(posedge pclk);
     begin
diff -ruN a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv	2026-12-23 16:44:01.157240344 +0000
+++ b/tb/reset_x_tb.sv	2026-12-23 16:44:01.172368801 +0000
@@ -133,6 +133,21 @@
     end
   end
 
+  // ROOT CLOCKS
+  // The root switches must give known root clocks through every reset, also with clk_smp stopped through it,
+  // although the reset synchronizers hide an unknown root edge from the control outputs.
+  wire [2:0] roots = {dut.smp_root, dut.est_root, dut.pclk_root};
+  int root_errors = 0;
+
+  always @(roots) begin
+    if ($realtime > 0 && $isunknown(roots)) begin
+      root_errors++;
+      if (root_errors <= 20) begin
+        $display("%t root clocks smp %b est %b pclk %b", $realtime, roots[2], roots[1], roots[0]);
+      end
+    end
+  end
+
   // DATA OUTPUTS
   // Unknown data bits are listed, not failed.
   logic [31:0] res_data_unknown = '0;
@@ -185,10 +200,10 @@
              sts_ready, res_valid, res_irq, apb_pready, apb_pslverr, scan_out);
     $display("data bits ever unknown: res_data %h apb_prdata %h", res_data_unknown, apb_prdata_unknown);
     $display("final data: res_data %h apb_prdata %h", res_data, apb_prdata);
-    if (control_errors == 0) begin
+    if (control_errors == 0 && root_errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("%0d unknown control output events", control_errors);
+      $display("%0d unknown control output events, %0d unknown root clock events", control_errors, root_errors);
       $display("BENCH FAIL");
     end
     $finish;
diff -ruN a/tb/scan_shift_tb.sv b/tb/scan_shift_tb.sv
--- a/tb/scan_shift_tb.sv	2026-12-23 16:44:01.157327016 +0000
+++ b/tb/scan_shift_tb.sv	2026-12-23 16:44:01.170688160 +0000
@@ -31,7 +31,7 @@
   logic        apb_pwrite = 1'b0;
   logic [31:0] apb_pwdata = '0;
   logic        scan_mode = 1'b1;
-  logic        scan_en = 1'b1;
+  logic        scan_en = 1'b0;
   logic        scan_cap_smp = 1'b0;
   logic        scan_cap_est = 1'b0;
   logic [7:0]  scan_in = '0;
@@ -146,6 +146,9 @@
       end
       // The bit left in the last flop is 1, so that the scan_en gate is seen to block it.
       pattern[i][shifts - length[i]] = 1'b1;
+      // The first two bits are 1 and the preload leaves zeros, so a chain that misses an entry shows it.
+      pattern[i][0] = 1'b1;
+      pattern[i][1] = 1'b1;
     end
   endtask
 
@@ -200,16 +203,43 @@
     end
   endtask
 
+  // TEST MODE ENTRY
+  // The two scan_clk pulses only open the root switches' test sides, so the chains shift from the first pulse
+  // of shift_all.
+  task automatic enter_test_mode();
+    scan_mode = 1'b1;
+    fork
+      repeat (2) @(posedge clk_smp);
+      repeat (2) @(posedge clk_est);
+      repeat (2) @(posedge pclk);
+    join
+    repeat (2) begin
+      #(SCAN_PERIOD / 2);
+      scan_clk = 1'b1;
+      #(SCAN_PERIOD / 2);
+      scan_clk = 1'b0;
+    end
+  endtask
+
   // SEQUENCE
   int failures = 0;
   logic [7:0] last_bits;
 
   initial begin
+    // This fall of scan_mode clears the switches' test pairs out of their unknown start state.
     #1;
+    scan_mode = 1'b0;
     make_patterns();
 
-    // controllers settle on their own clocks with scan_clk held low
+    // switches and controllers settle in functional mode with scan_clk held low
     #200;
+
+    // PRELOAD
+    // scan_en is raised in functional mode, so the functional clocks fill every chain with zeros from scan_in.
+    scan_en = 1'b1;
+    repeat (longest + 8) @(posedge pclk);
+
+    enter_test_mode();
     shift_all();
 
     for (int i = 0; i < CHAINS; i++) begin
