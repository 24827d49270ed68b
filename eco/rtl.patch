diff -ruN a/rtl/fce_apb_regs.sv b/rtl/fce_apb_regs.sv
--- a/rtl/fce_apb_regs.sv
+++ b/rtl/fce_apb_regs.sv
@@ -59,7 +59,6 @@
   logic        cir_wait;
   logic        cir_error;
   logic        cir_pending;
-  logic        cir_select;
   logic        read_in_progress;
   logic [31:0] register_data;
   logic [31:0] read_data;
@@ -89,8 +88,8 @@
   assign config_error   = register_write & (index == CONFIG || index == THRESHOLD) & config_locked;
 
   // CIR READ
-  // The macro is addressed from the port in the setup phase, so its capture register holds the data one
-  // cycle later and the read needs a single wait state.
+  // The macro is addressed from the port in the setup phase, so its output holds the data one cycle later,
+  // where the read data register takes it, and the read needs a single wait state.
   assign slot_busy  = cir_grant & busy_slot == paddr[9:8];
   assign cir_lookup = respond & ~pwrite & cir_space;
   assign cir_read   = cir_lookup & ~slot_busy & paddr[7:2] < 6'(TAPS);
@@ -104,7 +103,6 @@
       cir_wait    <= 1'b0;
       cir_error   <= 1'b0;
       cir_pending <= 1'b0;
-      cir_select  <= 1'b0;
       read_data   <= '0;
     end else begin
       pready      <= (respond & ~cir_lookup) | cir_wait;
@@ -112,12 +110,17 @@
       cir_wait    <= cir_lookup;
       cir_error   <= cir_lookup & slot_busy;
       cir_pending <= cir_read;
-      cir_select  <= cir_wait & cir_pending;
-      read_data   <= respond & ~pwrite & register_space ? register_data : 32'd0;
+      // The one register behind apb_prdata: CIR store B's word at the end of a CIR read's wait state, the
+      // register word at a register read's setup phase, and 0 otherwise.
+      if (cir_pending) begin
+        read_data <= cir_data;
+      end else begin
+        read_data <= respond & ~pwrite & register_space ? register_data : 32'd0;
+      end
     end
   end
 
-  assign prdata = cir_select ? cir_data : read_data;
+  assign prdata = read_data;
 
   // REGISTERS
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/fce_cir_ram.sv b/rtl/fce_cir_ram.sv
--- a/rtl/fce_cir_ram.sv
+++ b/rtl/fce_cir_ram.sv
@@ -1,5 +1,7 @@
 // CIR store: one 256x32 two-port SRAM, written on port A and read on port B in another clock domain.
-module fce_cir_ram (
+module fce_cir_ram #(
+  parameter bit CAPTURE = 1'b1      // 0: the macro's output is read_data, and the reader registers it
+) (
   input  logic        write_clk,
   input  logic        write_enable,
   input  logic [7:0]  write_addr,
@@ -53,20 +55,27 @@
   );
 
   // CAPTURE REGISTER
-  always_ff @(posedge read_clk or negedge read_rst_n) begin
-    if (!read_rst_n) begin
-      read_pending <= 1'b0;
-    end else begin
-      read_pending <= read_enable;
-    end
-  end
+  generate
+    if (CAPTURE) begin : g_capture
+      always_ff @(posedge read_clk or negedge read_rst_n) begin
+        if (!read_rst_n) begin
+          read_pending <= 1'b0;
+        end else begin
+          read_pending <= read_enable;
+        end
+      end
 
-  always_ff @(posedge read_clk or negedge read_rst_n) begin
-    if (!read_rst_n) begin
-      read_data <= '0;
-    end else if (read_pending) begin
-      read_data <= dout;
+      always_ff @(posedge read_clk or negedge read_rst_n) begin
+        if (!read_rst_n) begin
+          read_data <= '0;
+        end else if (read_pending) begin
+          read_data <= dout;
+        end
+      end
+    end else begin : g_direct
+      assign read_pending = 1'b0;
+      assign read_data    = dout;
     end
-  end
+  endgenerate
 
 endmodule
diff -ruN a/rtl/fce_sequencer.sv b/rtl/fce_sequencer.sv
--- a/rtl/fce_sequencer.sv
+++ b/rtl/fce_sequencer.sv
@@ -67,7 +67,7 @@
 
   // status for pclk
   output logic               frame_held,         // a frame that will complete is in hand
-  output logic               drop_toggle         // flips once per segment dropped here
+  output logic               drop_toggle         // flips once per segment dropped here or record lost
 );
 
   typedef enum logic [3:0] {
@@ -129,8 +129,12 @@
   logic               discard_late;
   logic               timeout_event;
 
-  logic               start_pending;
-  logic               start_aborted;
+  logic               start_pending;      // the oldest segment start that waits for the sequencer
+  logic               start_aborted;      // the oldest waiting start was ended by rst_smp_n
+  logic [1:0]         starts_behind;      // starts waiting behind the oldest, saturating at 3
+  logic               newest_aborted;     // the newest of those was ended by rst_smp_n
+  logic               accept;
+  logic               lose_start;
   logic               end_pending;
   logic               end_failed;
   logic [1:0]         end_status;
@@ -194,25 +198,49 @@
   // frame done toggle, which releases it in clk_smp.
   assign drop_start = segment_start & state != IDLE & ~outcome[ABORTED];
   assign drop_end   = (discarding | drop_start) & (segment_complete | segment_failed);
+  assign accept     = segment_start & ~drop_start;
+
+  // WAITING STARTS
+  // A segment is owed a record once its first entry has reached clk_est (segment_start). Starts wait in
+  // order: the oldest in start_pending and start_aborted, which the frame sequence reads, and up to three
+  // more behind it. Every start but the newest was ended by rst_smp_n, because clk_smp accepts a new segment
+  // only after a reset has made it forget the last one. A start that arrives with three waiting behind the
+  // oldest takes the newest one's place, and the replaced start is counted in OVERRUN in place of its record.
+  assign lose_start = accept & start_pending & ~take & starts_behind == 2'd3;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      start_pending <= 1'b0;
-      start_aborted <= 1'b0;
-      end_pending   <= 1'b0;
-      end_failed    <= 1'b0;
-      end_status    <= '0;
+      start_pending  <= 1'b0;
+      start_aborted  <= 1'b0;
+      starts_behind  <= '0;
+      newest_aborted <= 1'b0;
+      end_pending    <= 1'b0;
+      end_failed     <= 1'b0;
+      end_status     <= '0;
     end else begin
-      if (segment_start & ~drop_start) begin
+      if (take & starts_behind != 2'd0) begin
+        // the next start becomes the oldest
+        start_aborted <= starts_behind == 2'd1 ? newest_aborted : 1'b1;
+      end else if (accept & (~start_pending | take)) begin
         start_pending <= 1'b1;
         start_aborted <= 1'b0;
       end else if (take) begin
         start_pending <= 1'b0;
         start_aborted <= 1'b0;
-      end else if (abort & start_pending) begin
+      end else if (abort & start_pending & starts_behind == 2'd0) begin
         start_aborted <= 1'b1;
       end
 
+      if (accept & start_pending & ~(take & starts_behind == 2'd0)) begin
+        // a start joins those behind the oldest
+        starts_behind  <= take | starts_behind == 2'd3 ? starts_behind : starts_behind + 2'd1;
+        newest_aborted <= 1'b0;
+      end else if (take & starts_behind != 2'd0) begin
+        starts_behind <= starts_behind - 2'd1;
+      end else if (abort & starts_behind != 2'd0) begin
+        newest_aborted <= 1'b1;
+      end
+
       if ((segment_complete | segment_failed) & ~discarding & ~drop_start) begin
         end_pending <= 1'b1;
         end_failed  <= segment_failed;
@@ -543,7 +571,7 @@
   always_ff @(posedge clk or negedge apb_shared_rst_n) begin
     if (!apb_shared_rst_n) begin
       drop_toggle <= 1'b0;
-    end else if (drop_start) begin
+    end else if (drop_start | lose_start) begin
       drop_toggle <= ~drop_toggle;
     end
   end
diff -ruN a/rtl/fornacite_ce.sv b/rtl/fornacite_ce.sv
--- a/rtl/fornacite_ce.sv
+++ b/rtl/fornacite_ce.sv
@@ -371,7 +371,10 @@
     .read_data    (cir_a_read_data)
   );
 
-  fce_cir_ram u_cir_ram_b (
+  // CIR store B's output goes straight to the APB read data register, which is the port's only source.
+  fce_cir_ram #(
+    .CAPTURE (1'b0)
+  ) u_cir_ram_b (
     .write_clk    (est_root),
     .write_enable (cir_b_write),
     .write_addr   (cir_b_write_addr),
