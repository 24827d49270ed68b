// Unit testbench of both clock controllers through every mode change.
`timescale 1ns / 1ps

module fce_occ_tb;

  localparam real SMP_PERIOD  = 8.0128;
  localparam real EST_PERIOD  = 8.3333;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE   = 0.002;
  localparam int  CAPTURES    = 12;

  logic clk_smp   = 1'b0;
  logic clk_est   = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic cap_smp   = 1'b1;
  logic cap_est   = 1'b1;
  logic smp_run   = 1'b1;    // functional clock sources, stopped low while scan_mode changes
  logic est_run   = 1'b1;
  logic root_smp;
  logic root_est;

  int errors = 0;

  // SOURCE CLOCKS
  // Each generator notes its edge times before it drives them, so that an edge at a root can be traced to
  // the source edge of the same instant.
  realtime func_rise [2] = '{-1.0, -1.0};
  realtime func_fall [2] = '{-1.0, -1.0};
  realtime scan_rise = -1.0;
  realtime scan_fall = -1.0;
  real     func_period [2] = '{SMP_PERIOD, EST_PERIOD};

  initial begin
    #1.3;
    forever begin
      wait (smp_run);
      func_rise[0] = $realtime;
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0);
      func_fall[0] = $realtime;
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #2.9;
    forever begin
      wait (est_run);
      func_rise[1] = $realtime;
      clk_est = 1'b1;
      #(EST_PERIOD / 2.0);
      func_fall[1] = $realtime;
      clk_est = 1'b0;
      #(EST_PERIOD / 2.0);
    end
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

  // PHASE MONITOR
  // Every high phase at a root must start and end on the edges of one source clock and last as long as that
  // source's high phase. Every low phase must last at least as long as the low phase of the source of the
  // pulse that ends it. Pulses are counted by the bench phase in which they rise.
  typedef enum int {PHASE_FUNC, PHASE_HANDOVER, PHASE_SHIFT, PHASE_CAPTURE} phase_t;
  typedef enum int {SOURCE_FUNC, SOURCE_SCAN, SOURCE_NONE} source_t;

  phase_t  phase = PHASE_FUNC;
  string   phase_names [4] = '{"func", "hand-over", "shift", "capture"};
  string   domain_names [2] = '{"clk_smp", "clk_est"};
  int      pulses [2][4][2];
  int      handover_pulses [2];
  int      pulses_checked [2];
  realtime rise_time [2];
  realtime last_fall [2] = '{-1.0, -1.0};
  realtime last_capture_rise [2];
  realtime capture_start;
  realtime first_capture [2];
  source_t rise_source [2];
  phase_t  rise_phase [2];
  bit      monitoring = 1'b0;

  function automatic bit at(input realtime edge_time);
    return edge_time >= 0.0 && $realtime - edge_time < TOLERANCE && edge_time - $realtime < TOLERANCE;
  endfunction

  function automatic real half_period(input int domain, input source_t source);
    return source == SOURCE_SCAN ? SCAN_PERIOD / 2.0 : func_period[domain] / 2.0;
  endfunction

  task automatic output_rise(input int domain);
    source_t source;
    if (!monitoring) return;
    if (at(func_rise[domain])) begin
      source = SOURCE_FUNC;
    end else if (at(scan_rise)) begin
      source = SOURCE_SCAN;
    end else begin
      source = SOURCE_NONE;
      $display("ERROR %s: rising edge at %0.3f ns with no source edge (%s)", domain_names[domain], $realtime, phase_names[phase]);
      errors++;
    end
    if (source != SOURCE_NONE && last_fall[domain] >= 0.0 &&
        $realtime - last_fall[domain] < half_period(domain, source) - TOLERANCE) begin
      $display("ERROR %s: low phase of %0.3f ns before the pulse at %0.3f ns (%s)", domain_names[domain],
               $realtime - last_fall[domain], $realtime, phase_names[phase]);
      errors++;
    end
    rise_time[domain]   = $realtime;
    rise_source[domain] = source;
    rise_phase[domain]  = phase;
  endtask

  task automatic output_fall(input int domain);
    realtime width;
    bit      matched;
    if (!monitoring) return;
    width = $realtime - rise_time[domain];
    pulses_checked[domain]++;
    last_fall[domain] = $realtime;
    if (rise_source[domain] == SOURCE_NONE) return;
    matched = rise_source[domain] == SOURCE_FUNC ? at(func_fall[domain]) : at(scan_fall);
    if (!matched || width < half_period(domain, rise_source[domain]) - TOLERANCE ||
        width > half_period(domain, rise_source[domain]) + TOLERANCE) begin
      $display("ERROR %s: high phase of %0.3f ns from %0.3f ns, its source's is %0.3f ns (%s)", domain_names[domain],
               width, rise_time[domain], half_period(domain, rise_source[domain]), phase_names[rise_phase[domain]]);
      errors++;
      return;
    end
    if (rise_phase[domain] == PHASE_CAPTURE && rise_source[domain] == SOURCE_FUNC) begin
      if (pulses[domain][PHASE_CAPTURE][SOURCE_FUNC] == 0) begin
        first_capture[domain] = rise_time[domain];
      end else if (rise_time[domain] - last_capture_rise[domain] > func_period[domain] + TOLERANCE ||
                   rise_time[domain] - last_capture_rise[domain] < func_period[domain] - TOLERANCE) begin
        $display("ERROR %s: capture pulses %0.3f ns apart", domain_names[domain], rise_time[domain] - last_capture_rise[domain]);
        errors++;
      end
      last_capture_rise[domain] = rise_time[domain];
    end
    pulses[domain][rise_phase[domain]][rise_source[domain]]++;
    if (rise_phase[domain] == PHASE_HANDOVER) begin
      handover_pulses[domain]++;
    end
  endtask

  always @(posedge root_smp) output_rise(0);
  always @(negedge root_smp) output_fall(0);
  always @(posedge root_est) output_rise(1);
  always @(negedge root_est) output_fall(1);

  task automatic clear_counts();
    for (int domain = 0; domain < 2; domain++) begin
      for (int index = 0; index < 4; index++) begin
        pulses[domain][index][SOURCE_FUNC] = 0;
        pulses[domain][index][SOURCE_SCAN] = 0;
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

  task automatic expect_phase(input string what, input phase_t index, input int func_wanted, input int scan_wanted);
    for (int domain = 0; domain < 2; domain++) begin
      expect_count($sformatf("%s, %s functional", what, domain_names[domain]), pulses[domain][index][SOURCE_FUNC], func_wanted);
      expect_count($sformatf("%s, %s scan_clk", what, domain_names[domain]), pulses[domain][index][SOURCE_SCAN], scan_wanted);
    end
  endtask

  // TESTER SEQUENCES
  // scan_clk stays low for a quarter period around each change of scan_en. scan_mode changes only while both
  // functional clocks are stopped low at their sources, because the root multiplexer switches between
  // running clocks without synchronization.
  task automatic set_scan_mode(input logic value, input real restart_skew);
    phase   = PHASE_HANDOVER;
    smp_run = 1'b0;
    est_run = 1'b0;
    #(EST_PERIOD + 1.0);
    scan_mode = value;
    #(SMP_PERIOD);
    if (!value) phase = PHASE_FUNC;
    smp_run = 1'b1;
    #(restart_skew);
    est_run = 1'b1;
  endtask

  task automatic shift(input int cycles);
    phase = PHASE_HANDOVER;
    #(SCAN_PERIOD / 4.0);
    scan_en = 1'b1;
    #(SCAN_PERIOD / 4.0);
    phase = PHASE_SHIFT;
    repeat (cycles) begin
      #(SCAN_PERIOD / 2.0);
      scan_rise = $realtime;
      scan_clk  = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_fall = $realtime;
      scan_clk  = 1'b0;
    end
    phase = PHASE_HANDOVER;
    #(SCAN_PERIOD / 4.0);
  endtask

  task automatic capture(input real skew);
    #(skew);
    phase         = PHASE_CAPTURE;
    capture_start = $realtime;
    scan_en       = 1'b0;
    #(30 * SMP_PERIOD);
    phase = PHASE_HANDOVER;
  endtask

  task automatic functional(input string what, input int smp_cycles);
    clear_counts();
    phase = PHASE_FUNC;
    #(smp_cycles * SMP_PERIOD);
    expect_about($sformatf("%s, clk_smp", what), pulses[0][PHASE_FUNC][SOURCE_FUNC], smp_cycles);
    expect_about($sformatf("%s, clk_est", what), pulses[1][PHASE_FUNC][SOURCE_FUNC], int'(smp_cycles * SMP_PERIOD / EST_PERIOD));
    expect_count($sformatf("%s, scan_clk at clk_smp", what), pulses[0][PHASE_FUNC][SOURCE_SCAN], 0);
    expect_count($sformatf("%s, scan_clk at clk_est", what), pulses[1][PHASE_FUNC][SOURCE_SCAN], 0);
    $display("%s: clk_smp %0d, clk_est %0d functional pulses", what, pulses[0][PHASE_FUNC][SOURCE_FUNC],
             pulses[1][PHASE_FUNC][SOURCE_FUNC]);
  endtask

  task automatic scan_rounds(input int first, input int count);
    int shift_cycles;
    int expected [2];
    for (int round = first; round < first + count; round++) begin
      cap_smp = (round % 3) != 1;
      cap_est = (round % 3) != 2;
      clear_counts();
      shift_cycles = 3 + round;
      shift(shift_cycles);
      expect_phase($sformatf("shift %0d", round), PHASE_SHIFT, 0, shift_cycles);
      capture(0.37 * round);
      expected[0] = cap_smp ? 2 : 0;
      expected[1] = cap_est ? 2 : 0;
      for (int domain = 0; domain < 2; domain++) begin
        expect_count($sformatf("capture %0d, %s functional", round, domain_names[domain]),
                     pulses[domain][PHASE_CAPTURE][SOURCE_FUNC], expected[domain]);
        expect_count($sformatf("capture %0d, %s scan_clk", round, domain_names[domain]),
                     pulses[domain][PHASE_CAPTURE][SOURCE_SCAN], 0);
      end
      $display("capture %0d after %0d shift cycles: clk_smp %0d pulses%s, clk_est %0d pulses%s", round, shift_cycles,
               pulses[0][PHASE_CAPTURE][SOURCE_FUNC],
               cap_smp ? $sformatf(" from %0.2f cycles after scan_en fell", (first_capture[0] - capture_start) / SMP_PERIOD) : "",
               pulses[1][PHASE_CAPTURE][SOURCE_FUNC],
               cap_est ? $sformatf(" from %0.2f cycles after scan_en fell", (first_capture[1] - capture_start) / EST_PERIOD) : "");
    end
  endtask

  initial begin
    #1.0;
    monitoring = 1'b1;
    clear_counts();

    // FUNCTIONAL MODE
    functional("func mode", 100);

    // FUNC TO SHIFT, ROUNDS, SHIFT TO FUNC
    scan_en = 1'b1;
    set_scan_mode(1'b1, 1.7);
    scan_rounds(0, CAPTURES / 2);
    shift(2);
    set_scan_mode(1'b0, 3.1);
    scan_en = 1'b0;
    functional("func mode after shift", 50);

    // FUNC TO SHIFT, ROUNDS, CAPTURE TO FUNC
    scan_en = 1'b1;
    set_scan_mode(1'b1, 5.3);
    scan_rounds(CAPTURES / 2, CAPTURES / 2);
    set_scan_mode(1'b0, 0.6);
    functional("func mode after capture", 50);

    for (int domain = 0; domain < 2; domain++) begin
      expect_count($sformatf("hand-overs, %s", domain_names[domain]), handover_pulses[domain], 0);
    end
    $display("hand-overs: clk_smp %0d, clk_est %0d pulses; %0d and %0d high phases measured", handover_pulses[0],
             handover_pulses[1], pulses_checked[0], pulses_checked[1]);

    if (errors == 0) begin
      $display("UNIT PASS fce_occ");
    end else begin
      $display("UNIT FAIL fce_occ (%0d errors)", errors);
      $fatal(1);
    end
    $finish(0);
  end

endmodule
