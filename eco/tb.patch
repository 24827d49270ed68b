diff -ruN a/tb/fornacite_ce_tb.sv b/tb/fornacite_ce_tb.sv
--- a/tb/fornacite_ce_tb.sv
+++ b/tb/fornacite_ce_tb.sv
@@ -233,6 +233,7 @@
     int case_index;   // -1 for a record without CIR
     int flags;
     bit aborted;
+    bit optional;     // may never arrive, see drop_optional
   } expected_t;
 
   typedef struct {
@@ -255,6 +256,7 @@
   realtime    last_latency = 0;
   realtime    last_present_time = 0;
   realtime     apb_reset_time = -1.0e12;
+  int          slot_case [4] = '{-1, -1, -1, -1};   // case last written to each CIR store B slot
 
   function automatic void check_record(logic [3:0][31:0] words, realtime present_time);
     expected_t   entry;
@@ -314,6 +316,7 @@
       check.slot = slot_count % 4;
       check.case_index = entry.case_index;
       cir_queue.push_back(check);
+      slot_case[slot_count % 4] = entry.case_index;
       latest_slot = slot_count % 4;
       // a presetn just before res_valid may clear LAST_SLOT after the CIR completed
       if (apb_reset_time > present_time - 150.0 && apb_reset_time <= present_time) begin
@@ -774,6 +777,7 @@
     entry.case_index = c;
     entry.flags = 0;
     entry.aborted = 1'b0;
+    entry.optional = 1'b0;
     expected_queue.push_back(entry);
   endtask
 
@@ -783,9 +787,25 @@
     entry.case_index = -1;
     entry.flags = 1 << flag;
     entry.aborted = (flag == ABORTED);
+    entry.optional = 1'b0;
     expected_queue.push_back(entry);
   endtask
 
+  // A record that the segment may or may not be owed. It is checked like any other if it comes.
+  task automatic expect_optional(int segment, int flag);
+    expect_error(segment, flag);
+    expected_queue[$].optional = 1'b1;
+  endtask
+
+  // Removes an optional record that has not come, and tells whether it came.
+  function automatic bit drop_optional(int segment);
+    if (expected_queue.size() != 0 && expected_queue[0].segment == segment && expected_queue[0].optional) begin
+      void'(expected_queue.pop_front());
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // APB MASTER
   // Transfers queued together run back to back.
   function automatic int apb_queue(bit write, logic [11:0] address, logic [31:0] data);
@@ -1337,6 +1357,243 @@
     checked_frame(CLEAN);
   endtask
 
+  // RST_SMP_N FROM THE START WORD
+  // A segment is owed a record from the clk_est cycle in which its first entry is taken, a point that the
+  // ports do not show. The reset is asserted after each clk_smp edge from the start word on, and the records
+  // must go from none to exactly one ABORTED record at one edge and stay there. The first entry needs the
+  // third word, for the weight of sample 7, so no edge before that can owe a record.
+  localparam int START_SWEEP_EDGES = 40;
+  localparam int OWED_EARLIEST = 3;
+  localparam int OWED_LATEST = 16;
+
+  // Every start word meets clk_est at one phase, chosen so that no reset up to a few edges past
+  // OWED_LATEST comes within 0.5 ns of a clk_est edge. Otherwise the point could move by one edge from
+  // one segment to the next, and the records would not change at a single edge.
+  function automatic realtime start_phase();
+    realtime best_phase = 0;
+    realtime best_margin = -1.0;
+    for (int step = 0; step < int'(EST_PERIOD * 10.0); step++) begin
+      realtime phase = step / 10.0;
+      realtime margin = EST_PERIOD;
+      for (int edges = 0; edges <= OWED_LATEST + 4; edges++) begin
+        realtime distance = (edges + 0.3) * smp_period - phase;
+        while (distance < 0) distance += EST_PERIOD;
+        while (distance >= EST_PERIOD) distance -= EST_PERIOD;
+        if (distance < margin) margin = distance;
+        if (EST_PERIOD - distance < margin) margin = EST_PERIOD - distance;
+      end
+      if (margin > best_margin) begin
+        best_margin = margin;
+        best_phase = phase;
+      end
+    end
+    if (best_margin < 0.5) begin
+      fail($sformatf("no start phase keeps the resets 0.5 ns from clk_est edges (best %0.2f ns)", best_margin));
+    end
+    return best_phase;
+  endfunction
+
+  // The segment driver takes a request on the next falling edge, so the start word is sampled one clk_smp
+  // period after the rising edge found here.
+  task automatic align_start(realtime phase);
+    realtime offset;
+    forever begin
+      @(posedge clk_smp);
+      offset = est_last_edge - ($realtime + smp_period);
+      while (offset < 0) offset += EST_PERIOD;
+      while (offset >= EST_PERIOD) offset -= EST_PERIOD;
+      if (offset >= phase - 0.2 && offset < phase + 0.2) begin
+        break;
+      end
+    end
+  endtask
+
+  task automatic reset_after_start(int edges, realtime phase, output bit recorded);
+    int segment;
+    new_segment(CLEAN, WORDS_CASE, segment);
+    wait_polarity_lead(segment);
+    expect_optional(segment, ABORTED);
+    align_start(phase);
+    fork
+      send_segment(segment, CLEAN);
+      begin
+        wait (segment_sos_time.exists(segment));
+        #(segment_sos_time[segment] + (edges + 0.3) * smp_period - $realtime);
+        segment_abort = 1'b1;
+        pulse_resets(1'b1, 1'b0, 1'b0);
+      end
+    join
+    segment_abort = 1'b0;
+    #(1500.0);
+    recorded = drop_optional(segment);
+  endtask
+
+  task automatic start_word_sweep();
+    bit      recorded [START_SWEEP_EDGES];
+    int      owed_from;
+    realtime phase;
+    phase = start_phase();
+    $display("reset_smp: rst_smp_n after each clk_smp edge from the start word, clk_est edge %0.1f ns after it",
+             phase);
+    configure(CLEAN);
+    apb_write(STATUS, 32'h0);
+    owed_from = -1;
+    for (int edges = 0; edges < START_SWEEP_EDGES; edges++) begin
+      reset_after_start(edges, phase, recorded[edges]);
+      if (recorded[edges] && owed_from < 0) begin
+        owed_from = edges;
+      end
+
+      // the next segment is processed in full after every segment without a record and after the first with one
+      if (!recorded[edges] || edges == owed_from || edges % 8 == 7) begin
+        checked_frame(CLEAN);
+      end
+    end
+    $display("reset after clk_smp edge %0d or later of the start word gives an ABORTED record, earlier none",
+             owed_from);
+    if (owed_from < OWED_EARLIEST || owed_from > OWED_LATEST) begin
+      fail($sformatf("first reset owed a record is after start word edge %0d, expected %0d to %0d", owed_from,
+                     OWED_EARLIEST, OWED_LATEST));
+    end
+    for (int edges = 0; edges < START_SWEEP_EDGES; edges++) begin
+      if (owed_from >= 0 && recorded[edges] != (edges >= owed_from)) begin
+        fail($sformatf("reset after start word edge %0d: record %b, but %b after edge %0d", edges, recorded[edges],
+                       edges >= owed_from, owed_from));
+      end
+    end
+
+    // segments ended before the point are not counted as overruns either
+    repeat (40) @(posedge pclk);
+    expect_overrun(0);
+  endtask
+
+  // RST_SMP_N FROM THE LAST WORD TO THE FIRST-PASS READ
+  // The first-pass CIR is written K + 6 clk_smp cycles after the last word and read in clk_est a few cycles
+  // later, and the CIR store B write follows only after the scan of its K taps. Every step gives ABORTED.
+  task automatic end_word_sweep();
+    $display("reset_smp: rst_smp_n after each clk_smp edge from the last word to the first-pass read");
+    for (int edges = 0; edges <= window_taps + 12; edges++) begin
+      interrupted_frame(CLEAN, 1'b1, 1'b0, 1'b0, AT_AFTER_END, (edges + 0.8) * smp_period);
+    end
+    checked_frame(CLEAN);
+  endtask
+
+  // STARTS WAITING BEHIND AN ABORTED RECORD
+  // res_ready is held low from the first reset, so the ABORTED record of the first segment waits and the
+  // segments that start after it wait in order. Each step of a plan is a segment that rst_smp_n ends, one
+  // that it ends before its third word and so before its first entry exists, a further reset with no
+  // segment, a segment that completes, or a one-word segment. The last two must come last, because their
+  // frames stay in flight.
+  localparam int STEP_CUT = 0;
+  localparam int STEP_EARLY = 1;
+  localparam int STEP_RESET = 2;
+  localparam int STEP_FULL = 3;
+  localparam int STEP_ONE_WORD = 4;
+
+  task automatic cut_segment(output int segment, input int words = 200);
+    new_segment(CLEAN, WORDS_CASE, segment);
+    wait_polarity_lead(segment);
+    fork
+      send_segment(segment, CLEAN);
+      begin
+        // Polled, because a wait on a task argument slows every run of the Verilator build about twofold.
+        while (smp_word < words) begin
+          @(negedge clk_smp);
+        end
+        segment_abort = 1'b1;
+        pulse_resets(1'b1, 1'b0, 1'b0);
+      end
+    join
+    segment_abort = 1'b0;
+    #(500.0);
+  endtask
+
+  task automatic waiting_starts(string name, int plan [$]);
+    int segment;
+    int first;
+    int waiting [$];    // segments owed a record behind the waiting one, oldest first
+    int kind [$];
+    int overruns;
+    $display("reset_smp: %s", name);
+    apb_write(STATUS, 32'h0);
+    configure(CLEAN);
+    result_ready_mode = 2;
+    cut_segment(first);
+    wait_present();
+    overruns = 0;
+    foreach (plan[i]) begin
+      if (plan[i] == STEP_RESET) begin
+        pulse_resets(1'b1, 1'b0, 1'b0);
+        #(500.0);
+        continue;
+      end
+      if (plan[i] == STEP_EARLY) begin
+        cut_segment(segment, 1);
+        continue;
+      end
+
+      // the oldest and three behind it wait, and a fifth start takes the newest one's place
+      if (waiting.size() == 4) begin
+        void'(waiting.pop_back());
+        void'(kind.pop_back());
+        overruns++;
+      end
+      case (plan[i])
+        STEP_CUT: cut_segment(segment);
+        STEP_FULL: begin
+          new_segment(CLEAN, WORDS_CASE, segment);
+          wait_polarity_lead(segment);
+          send_segment(segment, CLEAN);
+        end
+        default: begin
+          new_segment(CLEAN, WORDS_RANDOM, segment);
+          send_segment(segment, CLEAN, 1);
+        end
+      endcase
+      waiting.push_back(segment);
+      kind.push_back(plan[i]);
+    end
+    #(2000.0);
+    if (res_valid !== 1'b1 || result_index != 0) begin
+      fail("the first ABORTED record does not wait on res_ready");
+    end
+    repeat (40) @(posedge pclk);
+    expect_overrun(overruns);
+
+    // records in segment order once res_ready rises
+    expect_error(first, ABORTED);
+    foreach (waiting[i]) begin
+      case (kind[i])
+        STEP_CUT: expect_error(waiting[i], ABORTED);
+        STEP_FULL: expect_case(waiting[i], CLEAN);
+        default: expect_error(waiting[i], SHORT);
+      endcase
+    end
+    result_ready_mode = 0;
+    wait_records();
+    settle_after_record();
+    check_cirs();
+    expect_overrun(overruns);
+    apb_write(STATUS, 32'h0);
+    checked_frame(CLEAN);
+  endtask
+
+  task automatic test_waiting_starts();
+    waiting_starts("two resets with no segment between", '{STEP_RESET});
+    waiting_starts("three resets with no segment between", '{STEP_RESET, STEP_RESET});
+    waiting_starts("two resets with a segment between", '{STEP_CUT});
+    waiting_starts("two resets with a segment between, then a complete segment", '{STEP_CUT, STEP_FULL});
+    waiting_starts("three resets with segments between, then a complete segment", '{STEP_CUT, STEP_CUT, STEP_FULL});
+    waiting_starts("a waiting start and two more resets, then a one-word segment",
+                   '{STEP_CUT, STEP_RESET, STEP_RESET, STEP_ONE_WORD});
+    waiting_starts("three resets with segments and resets between", '{STEP_CUT, STEP_RESET, STEP_CUT, STEP_RESET});
+    waiting_starts("a segment ended before its first entry, two after it, then a complete segment",
+                   '{STEP_EARLY, STEP_CUT, STEP_CUT, STEP_FULL});
+    waiting_starts("four starts behind the oldest", '{STEP_CUT, STEP_CUT, STEP_CUT, STEP_CUT, STEP_ONE_WORD});
+    waiting_starts("five starts behind the oldest, and one ended before its first entry",
+                   '{STEP_CUT, STEP_CUT, STEP_EARLY, STEP_CUT, STEP_CUT, STEP_CUT, STEP_FULL});
+  endtask
+
   task automatic test_reset_alone(bit smp, bit est, bit apb);
     int positions [$];
     checked_frame(WORKLOAD_A);
@@ -1352,6 +1609,9 @@
     end
     if (smp && !est && !apb) begin
       test_smp_reset_timing();
+      start_word_sweep();
+      end_word_sweep();
+      test_waiting_starts();
     end
     if (apb) begin
       // presetn across the CIR store B write, stepped back from res_valid
@@ -2167,6 +2427,58 @@
     check_cirs();
   endtask
 
+  // BACK-TO-BACK READS
+  // Register and CIR store B reads are queued together, so every setup phase follows the last access phase
+  // with no idle cycle, and each kind of read follows each kind. The master takes apb_prdata only in the
+  // cycle in which apb_pready is high.
+  task automatic back_to_back_reads();
+    logic [11:0] registers [7];
+    logic [31:0] values [7];
+    logic [11:0] address [$];
+    logic [31:0] want [$];
+    int          tickets [$];
+    int          slot;
+    int          tap;
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+    registers = '{CTRL, CONFIG, THRESHOLD, STATUS, LAST_SLOT, PARAMS, 12'h020};
+    values = '{ctrl_shadow, config_shadow, threshold_shadow, 32'h0, {23'd0, 1'b1, 6'd0, 2'(latest_slot)},
+               32'(window_taps), 32'h0};
+    foreach (slot_case[s]) begin
+      if (slot_case[s] < 0) begin
+        fail($sformatf("CIR store B slot %0d not written before the back-to-back reads", s));
+        return;
+      end
+    end
+    for (int i = 0; i < 64; i++) begin
+      slot = (i / 2 + i / 16) % 4;
+      tap = (5 * i) % (window_taps + 2);
+      case (i % 8)
+        0, 3, 5, 6: begin
+          // CIR reads, a tap past the window now and then
+          address.push_back(CIR_BASE + 12'((64 * slot + tap) * 4));
+          want.push_back(tap < window_taps ? case_expect[slot_case[slot]][4 + tap] : 32'h0);
+        end
+        default: begin
+          address.push_back(registers[(3 * i) % 7]);
+          want.push_back(values[(3 * i) % 7]);
+        end
+      endcase
+    end
+    foreach (address[i]) begin
+      tickets.push_back(apb_queue(1'b0, address[i], '0));
+    end
+    foreach (tickets[i]) begin
+      apb_collect(tickets[i], data, error, done);
+      if (!done || error) begin
+        fail($sformatf("back-to-back read %0d of %h: done %b, PSLVERR %b", i, address[i], done, error));
+      end else if (data !== want[i]) begin
+        fail($sformatf("back-to-back read %0d of %h gives %h, expected %h", i, address[i], data, want[i]));
+      end
+    end
+  endtask
+
   // RECORD AGAINST AN INTERRUPT CLEAR
   // With an interrupt pending, a clear before the record makes res_irq dip, one after it makes res_irq
   // fall behind res_valid, and one in the cycle of the record leaves no trace.
@@ -2396,6 +2708,8 @@
       configure(CLEAN);
       cir_race_frame(spacing);
     end
+    $display("back-to-back register and CIR reads");
+    back_to_back_reads();
 
     // interrupt enable and clear
     irq_known = 1'b1;
@@ -2470,6 +2784,9 @@
   initial begin
     realtime watchdog = 3_000_000.0;
     void'($value$plusargs("test=%s", test_name));
+    if (test_name == "reset_smp") begin
+      watchdog = 6_500_000.0;
+    end
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
     end
