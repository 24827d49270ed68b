// Unit testbench of both clock controllers in the three modes.
`timescale 1ns / 1ps

module fce_occ_tb;

  localparam real SMP_PERIOD  = 8.0128;
  localparam real EST_PERIOD  = 8.3333;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE   = 0.002;
  localparam int  CAPTURES    = 12;

  logic clk_smp  = 1'b0;
  logic clk_est  = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic cap_smp   = 1'b1;
  logic cap_est   = 1'b1;
  logic root_smp;
  logic root_est;

  int errors = 0;

  // FREE-RUNNING CLOCKS
  initial begin
    #1.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #2.9;
    forever #(EST_PERIOD / 2.0) clk_est = ~clk_est;
  end

  fce_occ u_occ_smp (
    .func_clk       (clk_smp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (cap_smp),
    .clk_out        (root_smp)
  );

  fce_occ u_occ_est (
    .func_clk       (clk_est),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (cap_est),
    .clk_out        (root_est)
  );

  // PULSE CLASSIFIER
  // Every high pulse at a root is a full functional pulse, a full scan_clk pulse or a fault.
  // Pulses while scan_mode changes are not counted, because scan_mode is static in use.
  typedef enum int {PHASE_FUNC, PHASE_SHIFT, PHASE_CAPTURE, PHASE_SETUP} phase_t;

  phase_t phase = PHASE_FUNC;
  int     func_pulses  [2][4];
  int     scan_pulses  [2][4];
  realtime last_rise   [2];
  realtime rise_time   [2];
  phase_t  rise_phase  [2];

  task automatic classify(input int domain, input real period);
    realtime width;
    realtime spacing;
    width = $realtime - rise_time[domain];
    if (rise_phase[domain] == PHASE_SETUP || phase == PHASE_SETUP) begin
      last_rise[domain] = rise_time[domain];
      return;
    end
    if (width > period / 2.0 - TOLERANCE && width < period / 2.0 + TOLERANCE) begin
      if (rise_phase[domain] == PHASE_CAPTURE && func_pulses[domain][PHASE_CAPTURE] == 1) begin
        spacing = rise_time[domain] - last_rise[domain];
        if (spacing > period + TOLERANCE || spacing < period - TOLERANCE) begin
          $display("ERROR domain %0d: capture pulses %0.3f ns apart", domain, spacing);
          errors++;
        end
      end
      func_pulses[domain][rise_phase[domain]]++;
    end else if (width > SCAN_PERIOD / 2.0 - TOLERANCE && width < SCAN_PERIOD / 2.0 + TOLERANCE) begin
      scan_pulses[domain][rise_phase[domain]]++;
    end else begin
      $display("ERROR domain %0d: pulse of %0.3f ns at %0.3f ns", domain, width, $realtime);
      errors++;
    end
    last_rise[domain] = rise_time[domain];
  endtask

  always @(posedge root_smp) begin
    rise_time[0]  = $realtime;
    rise_phase[0] = phase;
  end

  always @(negedge root_smp) begin
    if ($realtime > 0) classify(0, SMP_PERIOD);
  end

  always @(posedge root_est) begin
    rise_time[1]  = $realtime;
    rise_phase[1] = phase;
  end

  always @(negedge root_est) begin
    if ($realtime > 0) classify(1, EST_PERIOD);
  end

  task automatic clear_counts();
    for (int domain = 0; domain < 2; domain++) begin
      for (int index = 0; index < 4; index++) begin
        func_pulses[domain][index] = 0;
        scan_pulses[domain][index] = 0;
      end
    end
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("ERROR %s: %0d pulses, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic expect_about(input string what, input int seen, input int wanted);
    if (seen < wanted - 1 || seen > wanted + 1) begin
      $display("ERROR %s: %0d pulses, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  // SCAN SEQUENCE
  // The tester keeps scan_clk low for a while around each change of scan_en.
  task automatic shift(input int cycles);
    #(SCAN_PERIOD / 4.0);
    phase   = PHASE_SHIFT;
    scan_en = 1'b1;
    #(SCAN_PERIOD / 4.0);
    repeat (cycles) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
    #(SCAN_PERIOD / 4.0);
  endtask

  task automatic capture(input real skew);
    #(skew);
    phase   = PHASE_CAPTURE;
    scan_en = 1'b0;
    #(30 * SMP_PERIOD);
  endtask

  initial begin
    int shift_cycles;
    int expected_smp;
    int expected_est;

    clear_counts();

    // FUNCTIONAL MODE
    #(100 * SMP_PERIOD);
    expect_about("func mode clk_smp", func_pulses[0][PHASE_FUNC], 100);
    expect_about("func mode clk_est", func_pulses[1][PHASE_FUNC], 96);
    expect_count("func mode scan pulses", scan_pulses[0][PHASE_FUNC] + scan_pulses[1][PHASE_FUNC], 0);

    // SHIFT AND CAPTURE
    phase     = PHASE_SETUP;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    #(SCAN_PERIOD);
    for (int round = 0; round < CAPTURES; round++) begin
      cap_smp = (round % 3) != 1;
      cap_est = (round % 3) != 2;
      clear_counts();
      shift_cycles = 3 + round;
      shift(shift_cycles);
      capture(0.37 * round);
      expected_smp = cap_smp ? 2 : 0;
      expected_est = cap_est ? 2 : 0;
      expect_count("clk_smp functional pulses in shift", func_pulses[0][PHASE_SHIFT], 0);
      expect_count("clk_est functional pulses in shift", func_pulses[1][PHASE_SHIFT], 0);
      expect_count("clk_smp scan pulses in shift", scan_pulses[0][PHASE_SHIFT], shift_cycles);
      expect_count("clk_est scan pulses in shift", scan_pulses[1][PHASE_SHIFT], shift_cycles);
      expect_count("clk_smp capture pulses", func_pulses[0][PHASE_CAPTURE], expected_smp);
      expect_count("clk_est capture pulses", func_pulses[1][PHASE_CAPTURE], expected_est);
      expect_count("clk_smp scan pulses in capture", scan_pulses[0][PHASE_CAPTURE], 0);
      expect_count("clk_est scan pulses in capture", scan_pulses[1][PHASE_CAPTURE], 0);
      $display("capture %0d: clk_smp %0d, clk_est %0d functional pulses after %0d shift cycles",
               round, func_pulses[0][PHASE_CAPTURE], func_pulses[1][PHASE_CAPTURE], shift_cycles);
    end

    // BACK TO FUNCTIONAL MODE
    shift(2);
    phase     = PHASE_SETUP;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    #(SCAN_PERIOD);
    clear_counts();
    phase = PHASE_FUNC;
    #(50 * SMP_PERIOD);
    expect_about("func mode clk_smp after test", func_pulses[0][PHASE_FUNC], 50);

    if (errors == 0) begin
      $display("UNIT PASS fce_occ");
    end else begin
      $display("UNIT FAIL fce_occ (%0d errors)", errors);
      $fatal(1);
    end
    $finish(0);
  end

endmodule
