// Testbench of the root switches of controllers A and B and of the APB root, through every mode change.
`timescale 1ns / 1ps

module fce_occ_switch_tb;

  localparam real SMP_PERIOD   = 8.0128;
  localparam real EST_PERIOD   = 8.3333;
  localparam real PCLK_PERIOD  = 20.8333;
  localparam real SCAN_PERIOD  = 40.0;
  localparam real TOLERANCE    = 0.002;
  localparam real RESET_LENGTH = 167.0;    // 8 pclk cycles
  localparam real EXIT_LOW     = 10.5;     // scan_clk low before scan_mode may fall
  localparam real PRECISION    = 0.0005;   // half the time precision
  localparam int  SHIFT_CYCLES = 6;
  localparam int  PHASE_BINS   = 8;
  localparam int  APB          = 2;        // root index of the APB root
  localparam int  PHASES       = 7;

  typedef enum int {PHASE_POWER_UP, PHASE_FUNC, PHASE_ENTRY, PHASE_SHIFT, PHASE_CAPTURE, PHASE_HANDOVER, PHASE_EXIT} phase_t;
  typedef enum int {SOURCE_FUNC, SOURCE_SCAN, SOURCE_NONE} source_t;
  typedef enum int {PATTERN_SMP, PATTERN_EST, PATTERN_APB} pattern_t;

  // PINS
  logic clk_smp      = 1'b0;
  logic clk_est      = 1'b0;
  logic pclk         = 1'b0;
  logic scan_clk     = 1'b0;
  logic scan_mode    = 1'b1;
  logic scan_en      = 1'b0;
  logic scan_cap_smp = 1'b0;
  logic scan_cap_est = 1'b0;
  logic rst_smp_n    = 1'b0;
  logic rst_est_n    = 1'b0;
  logic presetn      = 1'b0;
  logic root_smp;
  logic root_est;
  logic root_apb;

  // ROOTS
`ifdef RELEASE_1_0
  fce_occ u_occ_smp (
    .func_clk       (clk_smp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (scan_cap_smp),
    .clk_out        (root_smp)
  );

  fce_occ u_occ_est (
    .func_clk       (clk_est),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (scan_cap_est),
    .clk_out        (root_est)
  );

  fce_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (root_apb)
  );
`else
  logic pclk_func_gated;
  logic pclk_test_gated;
  logic pclk_test_on;

  fce_occ u_occ_smp (
    .func_clk       (clk_smp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (scan_cap_smp),
    .func_reset_n   (rst_smp_n),
    .clk_out        (root_smp)
  );

  fce_occ u_occ_est (
    .func_clk       (clk_est),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (scan_cap_est),
    .func_reset_n   (rst_est_n),
    .clk_out        (root_est)
  );

  fce_root_switch u_pclk_switch (
    .func_clk       (pclk),
    .test_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .func_reset_n   (presetn),
    .func_gated_clk (pclk_func_gated),
    .test_gated_clk (pclk_test_gated),
    .test_on        (pclk_test_on)
  );

  fce_clock_mux u_pclk_mux (
    .clk0    (pclk_func_gated),
    .clk1    (pclk_test_gated),
    .select  (pclk_test_on),
    .clk_out (root_apb)
  );
`endif

  // SOURCE CLOCKS
  // Each generator notes an edge before it drives it, so that a root edge can be traced to the source edge
  // of the same instant. A stopped clock finishes its period and waits low.
  string   clock_names [3] = '{"clk_smp", "clk_est", "pclk"};
  string   root_names [3]  = '{"clk_smp root", "clk_est root", "APB root"};
  real     func_period [3] = '{SMP_PERIOD, EST_PERIOD, PCLK_PERIOD};
  realtime func_start [3]  = '{1.3, 2.9, 4.1};
  bit      func_run [3]    = '{1'b1, 1'b1, 1'b1};
  realtime func_rise [3]   = '{-1.0, -1.0, -1.0};
  realtime func_fall [3]   = '{-1.0, -1.0, -1.0};
  realtime func_cycle [3]  = '{0.0, 0.0, 0.0};
  int      func_edges [3]  = '{0, 0, 0};
  realtime scan_rise       = -1.0;
  realtime scan_fall       = -1.0;

  task automatic drive_clock(input int index, input logic value);
    case (index)
      0:       clk_smp = value;
      1:       clk_est = value;
      default: pclk = value;
    endcase
  endtask

  task automatic run_clock(input int index);
    #(func_start[index]);
    forever begin
      while (!func_run[index]) #0.1;
      if (func_rise[index] >= 0.0) func_cycle[index] = $realtime - func_rise[index];
      func_rise[index] = $realtime;
      func_edges[index]++;
      drive_clock(index, 1'b1);
      #(func_period[index] / 2.0);
      func_fall[index] = $realtime;
      drive_clock(index, 1'b0);
      #(func_period[index] / 2.0);
    end
  endtask

  initial run_clock(0);
  initial run_clock(1);
  initial run_clock(2);

  task automatic scan_pulse();
    #(SCAN_PERIOD / 2.0);
    scan_rise = $realtime;
    scan_clk  = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_fall = $realtime;
    scan_clk  = 1'b0;
  endtask

  // FAULTS
  // Before the end of an entry from a power-up in test mode the chains hold nothing, so faults there are
  // printed as notes. So is a short low phase before the first root edge after an exit that broke the exit
  // rule, because that rule is there to prevent it. Every other fault after such an exit is an error.
  int    errors      = 0;
  int    tolerated   = 0;
  int    exit_notes  = 0;
  int    fault_counts [string];
  bit    tolerant    = 1'b0;
  bit    exit_broken = 1'b0;    // set by the exit rule monitor at every fall of scan_mode
  string exit_fault  = "";

  function automatic void excuse(input string kind, input string message, input string reason);
    tolerated++;
    $display("NOTE %s: %s (%s, tolerated)", kind, message, reason);
  endfunction

  function automatic void fault(input string kind, input string message);
    if (tolerant) begin
      excuse(kind, message, "before the entry ended");
      return;
    end
    errors++;
    if (!fault_counts.exists(kind)) fault_counts[kind] = 0;
    fault_counts[kind]++;
    if (fault_counts[kind] <= 6) $display("ERROR %s: %s", kind, message);
  endfunction

  // PHASE MONITOR
  // Every high phase at a root must start and end on the edges of one source clock that the bench phase
  // allows and last as long as that source's high phase. Every low phase must last at least as long as the
  // low phase of the source of the pulse that ends it. Rising edges are counted by bench phase and source.
  phase_t  phase = PHASE_POWER_UP;
  string   phase_names [PHASES] = '{"power-up", "func", "entry", "shift", "capture", "scan_en hand-over", "exit"};
  int      rises [3][PHASES][2];
  int      pulses_checked [3]   = '{0, 0, 0};
  realtime rise_time [3]        = '{0.0, 0.0, 0.0};
  realtime last_fall [3]        = '{-1.0, -1.0, -1.0};
  source_t rise_source [3]      = '{SOURCE_NONE, SOURCE_NONE, SOURCE_NONE};
  phase_t  rise_phase [3]       = '{PHASE_FUNC, PHASE_FUNC, PHASE_FUNC};
  bit      monitoring           = 1'b0;

  int      entry_base [3]       = '{0, 0, 0};
  int      entry_last_edge [3]  = '{0, 0, 0};
  bit      awaiting_first [3]   = '{1'b0, 1'b0, 1'b0};
  int      first_base [3]       = '{0, 0, 0};
  int      first_limit [3]      = '{0, 0, 0};
  bit      first_exact [3]      = '{1'b1, 1'b1, 1'b1};
  int      first_seen [3]       = '{0, 0, 0};
  realtime capture_start        = 0.0;
  realtime first_capture [3]    = '{0.0, 0.0, 0.0};
  realtime last_capture [3]     = '{0.0, 0.0, 0.0};
  real     least_margin [3]     = '{1.0e9, 1.0e9, 1.0e9};    // first low phase less the source's, kept exits in reset
  real     least_low [3]        = '{0.0, 0.0, 0.0};

  function automatic logic reset_pin(input int root);
    case (root)
      0:       return rst_smp_n;
      1:       return rst_est_n;
      default: return presetn;
    endcase
  endfunction

  function automatic bit at(input realtime edge_time);
    return edge_time >= 0.0 && $realtime - edge_time < TOLERANCE && edge_time - $realtime < TOLERANCE;
  endfunction

  function automatic real half_period(input int root, input source_t source);
    return source == SOURCE_SCAN ? SCAN_PERIOD / 2.0 : func_period[root] / 2.0;
  endfunction

  function automatic bit allowed(input int root, input phase_t now_phase, input source_t source);
    case (now_phase)
      PHASE_POWER_UP, PHASE_FUNC, PHASE_ENTRY, PHASE_EXIT: return source == SOURCE_FUNC;
      PHASE_SHIFT:   return source == SOURCE_SCAN;
      PHASE_CAPTURE: return source == (root == APB ? SOURCE_SCAN : SOURCE_FUNC);
      default:       return 1'b0;
    endcase
  endfunction

  // string literals of unequal length in a conditional are padded, so text is chosen here
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic string source_name(input int root, input source_t source);
    return choose(source == SOURCE_SCAN, "scan_clk", clock_names[root]);
  endfunction

  function automatic void root_rise(input int root);
    source_t source;
    bit      on_func;
    bit      on_scan;
    string   where;
    string   message;
    real     low;
    if (!monitoring) return;
    on_func = at(func_rise[root]);
    on_scan = at(scan_rise);
    if (on_func && on_scan) begin
      source = allowed(root, phase, SOURCE_SCAN) ? SOURCE_SCAN : SOURCE_FUNC;
    end else if (on_func) begin
      source = SOURCE_FUNC;
    end else if (on_scan) begin
      source = SOURCE_SCAN;
    end else begin
      source = SOURCE_NONE;
    end
    where = $sformatf("%s, rising edge at %0.3f ns (%s)", root_names[root], $realtime, phase_names[phase]);

    if (source == SOURCE_NONE) begin
      fault("edge with no source edge", where);
    end else if (!allowed(root, phase, source)) begin
      fault("edge from the wrong clock", $sformatf("%s from %s", where, source_name(root, source)));
    end
    low = $realtime - last_fall[root];
    if (source != SOURCE_NONE && last_fall[root] >= 0.0 && low < half_period(root, source) - TOLERANCE) begin
      message = $sformatf("%s after a low phase of %0.3f ns%s", where, low,
                          choose(!reset_pin(root), " with the domain reset asserted", ""));
      if (exit_broken && phase == PHASE_EXIT && awaiting_first[root]) begin
        exit_notes++;
        excuse("short low phase", message, $sformatf("exit rule broken, %s", exit_fault));
      end else begin
        fault("short low phase", message);
      end
    end

    // margin of the first low phase after a kept exit with the domain in reset
    if (source == SOURCE_FUNC && !exit_broken && phase == PHASE_EXIT && awaiting_first[root] && !reset_pin(root) &&
        last_fall[root] >= 0.0 && low - half_period(root, source) < least_margin[root]) begin
      least_margin[root] = low - half_period(root, source);
      least_low[root]    = low;
    end

    rise_time[root]   = $realtime;
    rise_source[root] = source;
    rise_phase[root]  = phase;
    if (source == SOURCE_NONE) return;
    rises[root][phase][source]++;

    // entry and capture order
    if (phase == PHASE_ENTRY && source == SOURCE_FUNC) begin
      entry_last_edge[root] = func_edges[root] - entry_base[root];
    end
    if (phase == PHASE_CAPTURE && source == SOURCE_FUNC) begin
      if (rises[root][phase][source] == 1) begin
        first_capture[root] = $realtime;
      end else if ($realtime - last_capture[root] > func_period[root] + TOLERANCE ||
                   $realtime - last_capture[root] < func_period[root] - TOLERANCE) begin
        fault("capture pulse spacing", $sformatf("%s, capture pulses %0.3f ns apart", root_names[root],
              $realtime - last_capture[root]));
      end
      last_capture[root] = $realtime;
    end

    // first edge after exit or power-up
    if (awaiting_first[root]) begin
      awaiting_first[root] = 1'b0;
      first_seen[root]     = func_edges[root] - first_base[root];
      if (source != SOURCE_FUNC) begin
        fault("first root edge", $sformatf("%s, first edge is from scan_clk", where));
      end else if (first_exact[root] ? func_edges[root] != first_limit[root] : func_edges[root] > first_limit[root]) begin
        fault("first root edge", $sformatf("%s is %s edge %0d after the change, expected %s%0d", where,
              clock_names[root], first_seen[root], choose(first_exact[root], "", "at most "), first_limit[root] - first_base[root]));
      end
    end
  endfunction

  function automatic void root_fall(input int root);
    realtime width;
    bit      matched;
    if (!monitoring) return;
    width = $realtime - rise_time[root];
    pulses_checked[root]++;
    last_fall[root] = $realtime;
    if (rise_source[root] == SOURCE_NONE) return;
    matched = rise_source[root] == SOURCE_FUNC ? at(func_fall[root]) : at(scan_fall);
    if (!matched || width < half_period(root, rise_source[root]) - TOLERANCE ||
        width > half_period(root, rise_source[root]) + TOLERANCE) begin
      fault("cut pulse", $sformatf("%s, high phase of %0.3f ns from %0.3f ns, %s's is %0.3f ns (%s)", root_names[root],
            width, rise_time[root], source_name(root, rise_source[root]), half_period(root, rise_source[root]),
            phase_names[rise_phase[root]]));
    end
  endfunction

  always @(posedge root_smp) root_rise(0);
  always @(negedge root_smp) root_fall(0);
  always @(posedge root_est) root_rise(1);
  always @(negedge root_est) root_fall(1);
  always @(posedge root_apb) root_rise(APB);
  always @(negedge root_apb) root_fall(APB);

  function automatic void clear_counts();
    for (int root = 0; root < 3; root++) begin
      for (int index = 0; index < PHASES; index++) begin
        rises[root][index][SOURCE_FUNC] = 0;
        rises[root][index][SOURCE_SCAN] = 0;
      end
    end
  endfunction

  function automatic void expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) fault("pulse count", $sformatf("%s: %0d pulses, expected %0d", what, seen, wanted));
  endfunction

  // ENTRY AND EXIT RULES
  // The rules as the tester must apply them. At the entry, scan_mode rises with scan_en high and both capture
  // selects low, every functional clock gives two rising edges, then two scan_clk pulses follow with the same
  // pin values, and nothing is shifted or captured before the second of them has ended. At the exit,
  // scan_mode falls after scan_clk has been low for EXIT_LOW.
  int      rule_base [3]  = '{0, 0, 0};
  int      rule_entries   = 0;
  int      rule_exits     = 0;
  int      rule_pulses    = 0;
  bit      entry_done     = 1'b1;
  bit      rule_broken    = 1'b0;
  string   rule_faults [$];
  realtime rule_scan_fall = -1.0;

  function automatic void rule_fault(input string message);
    rule_broken = 1'b1;
    rule_faults.push_back(message);
  endfunction

  function automatic void start_entry();
    for (int index = 0; index < 3; index++) begin
      rule_base[index]  = func_edges[index];
      entry_base[index] = func_edges[index];
    end
    rule_entries++;
    rule_pulses = 0;
    entry_done  = 1'b0;
    rule_broken = 1'b0;
    rule_faults.delete();
    if (!scan_en || scan_cap_smp || scan_cap_est) begin
      rule_fault($sformatf("scan_mode rose at %0.3f ns with scan_en %b, scan_cap_smp %b, scan_cap_est %b", $realtime,
                 scan_en, scan_cap_smp, scan_cap_est));
    end
  endfunction

  always @(posedge scan_mode) start_entry();

  always @(posedge scan_clk) begin
    string missing;
    if (scan_mode && !entry_done) begin
      missing = "";
      for (int index = 0; index < 3; index++) begin
        if (func_edges[index] - rule_base[index] < 2) missing = {missing, " ", clock_names[index]};
      end
      if (missing != "") begin
        rule_fault($sformatf("scan_clk pulse at %0.3f ns before two edges of%s", $realtime, missing));
      end else if (!scan_en || scan_cap_smp || scan_cap_est) begin
        rule_fault($sformatf("entry pulse at %0.3f ns with scan_en %b, scan_cap_smp %b, scan_cap_est %b", $realtime,
                   scan_en, scan_cap_smp, scan_cap_est));
      end else begin
        rule_pulses++;
      end
    end
  end

  always @(negedge scan_clk) begin
    rule_scan_fall = $realtime;
    if (scan_mode && !entry_done && rule_pulses == 2) entry_done = 1'b1;
  end

  // With no scan_clk pulse since power-up there is no pulse to keep clear of, so the first fall of scan_mode
  // at a func power-up is no exit.
  always @(negedge scan_mode) begin
    rule_exits++;
    exit_broken = 1'b0;
    exit_fault  = "";
    if (scan_clk) begin
      exit_broken = 1'b1;
      exit_fault  = $sformatf("scan_mode fell at %0.3f ns with scan_clk high", $realtime);
    end else if (rule_scan_fall >= 0.0 && $realtime - rule_scan_fall < EXIT_LOW - PRECISION) begin
      exit_broken = 1'b1;
      exit_fault  = $sformatf("scan_mode fell at %0.3f ns, %0.3f ns after scan_clk fell", $realtime,
                              $realtime - rule_scan_fall);
    end
  end

  int exits_flagged = 0;

  function automatic void check_exit_rule(input string what, input bit broken_wanted);
    if (exit_broken && !broken_wanted) begin
      fault("exit rule", $sformatf("%s: %s", what, exit_fault));
    end else if (!exit_broken && broken_wanted) begin
      fault("exit rule", $sformatf("%s: the broken exit was not flagged", what));
    end else if (exit_broken) begin
      exits_flagged++;
      $display("%s: exit rule broken as expected: %s", what, exit_fault);
    end
  endfunction

  function automatic void check_entry_rule(input string what, input bit broken_wanted);
    if (rule_broken && !broken_wanted) begin
      foreach (rule_faults[index]) fault("entry rule", $sformatf("%s: %s", what, rule_faults[index]));
    end else if (!rule_broken && broken_wanted) begin
      fault("entry rule", $sformatf("%s: the broken entry was not flagged", what));
    end else if (rule_broken) begin
      foreach (rule_faults[index]) if (index < 4) $display("%s: entry rule broken as expected: %s", what, rule_faults[index]);
    end
  endfunction

  // SWEEP COVERAGE
  // Phase of each scan_mode change against every running functional clock, and time since the last scan_clk
  // fall at each exit. Exits at the exit rule limit are also binned by phase with each domain reset asserted
  // and released.
  int  entry_bins [3][PHASE_BINS];
  int  exit_bins [3][PHASE_BINS];
  int  limit_bins [3][2][PHASE_BINS];
  real kept_gap_least   = 1.0e9;
  real kept_gap_most    = 0.0;
  real broken_gap_least = 1.0e9;
  real broken_gap_most  = 0.0;

  function automatic void note_change(input bit entry);
    int  bin;
    real gap;
    gap = scan_fall >= 0.0 ? $realtime - scan_fall : 1.0e9;
    for (int index = 0; index < 3; index++) begin
      if (!func_run[index] || func_rise[index] < 0.0) continue;
      bin = int'($floor(($realtime - func_rise[index]) / func_period[index] * PHASE_BINS));
      if (bin < 0) bin = 0;
      if (bin > PHASE_BINS - 1) bin = PHASE_BINS - 1;
      if (entry) entry_bins[index][bin]++;
      else exit_bins[index][bin]++;
      if (!entry && gap >= EXIT_LOW - PRECISION && gap < EXIT_LOW + 0.1) limit_bins[index][!reset_pin(index)][bin]++;
    end
    if (entry || scan_fall < 0.0) return;
    if (gap >= EXIT_LOW - PRECISION) begin
      if (gap < kept_gap_least) kept_gap_least = gap;
      if (gap > kept_gap_most) kept_gap_most = gap;
    end else begin
      if (gap < broken_gap_least) broken_gap_least = gap;
      if (gap > broken_gap_most) broken_gap_most = gap;
    end
  endfunction

  // RESETS
  // A reset asserted in func mode opens the functional side at once, so a root still waiting for its first
  // edge after an exit then takes the next functional edge.
  function automatic void assert_resets(input int mask);
    if (mask[0]) rst_smp_n = 1'b0;
    if (mask[1]) rst_est_n = 1'b0;
    if (mask[2]) presetn = 1'b0;
    for (int root = 0; root < 3; root++) begin
      if (mask[root] && !scan_mode && awaiting_first[root] && func_edges[root] + 1 < first_limit[root]) begin
        first_limit[root] = func_edges[root] + 1;
      end
    end
  endfunction

  function automatic void release_resets(input int mask);
    if (mask[0]) rst_smp_n = 1'b1;
    if (mask[1]) rst_est_n = 1'b1;
    if (mask[2]) presetn = 1'b1;
  endfunction

  // TESTER STEPS
  int exit_edges [3]    = '{3, 3, 3};    // functional edge that must open each root after an exit
  int shift_missing [3] = '{0, 0, 0};    // shift pulses that a broken entry keeps from each root
  bit entry_scan_en     = 1'b1;

  task automatic align(input int reference, input int step);
    case (reference)
      0:       @(posedge clk_smp);
      1:       @(posedge clk_est);
      default: @(posedge pclk);
    endcase
    #(func_period[reference] * step / PHASE_BINS + 0.05);
  endtask

  // When a pin changes in the same time step as a clock edge, the simulator decides which comes first, so
  // the bench moves such a change 13 ps later.
  task automatic step_off_edges();
    bit  near;
    real offset;
    do begin
      near = 1'b0;
      for (int index = 0; index < 3; index++) begin
        if (!func_run[index] || func_rise[index] < 0.0) continue;
        offset = $realtime - func_rise[index];
        offset = offset - func_period[index] / 2.0 * $floor(offset / (func_period[index] / 2.0));
        if (offset < 0.005 || offset > func_period[index] / 2.0 - 0.005) near = 1'b1;
      end
      if (near) #0.013;
    end while (near);
  endtask

  task automatic wait_entry_edges();
    bit waiting;
    do begin
      waiting = 1'b0;
      for (int index = 0; index < 3; index++) begin
        if (func_run[index] && func_edges[index] - rule_base[index] < 2) waiting = 1'b1;
      end
      if (waiting) #0.1;
    end while (waiting);
  endtask

  task automatic wait_first_edges(input real limit);
    realtime start = $realtime;
    while ((awaiting_first[0] || awaiting_first[1] || awaiting_first[APB]) && $realtime - start < limit) #1.0;
    for (int root = 0; root < 3; root++) begin
      if (awaiting_first[root]) begin
        awaiting_first[root] = 1'b0;
        fault("first root edge", $sformatf("%s gave no edge within %0.0f ns", root_names[root], limit));
      end
    end
  endtask

  // Once a root has taken its first edge, every later functional edge must reach it.
  function automatic void check_open(input string what, input phase_t now_phase);
    int wanted;
    for (int root = 0; root < 3; root++) begin
      if (first_seen[root] == 0) continue;
      wanted = func_edges[root] - first_base[root] - first_seen[root] + 1;
      expect_count($sformatf("%s, %s at the %s from its first edge", what, clock_names[root], root_names[root]),
                   rises[root][now_phase][SOURCE_FUNC], wanted);
    end
  endfunction

  function automatic void arm_first_edges(input int opened_mask, input bit exact);
    for (int root = 0; root < 3; root++) begin
      first_base[root]     = func_edges[root];
      first_limit[root]    = func_edges[root] + (opened_mask[root] ? 1 : exit_edges[root]);
      first_exact[root]    = exact;
      first_seen[root]     = 0;
      awaiting_first[root] = 1'b1;
    end
  endfunction

  // The entry: two edges of every running functional clock after scan_mode rises, then two scan_clk pulses.
  task automatic enter_test(input int reference, input int step, input real gap);
    int entries;
    clear_counts();
    scan_cap_smp = 1'b0;
    scan_cap_est = 1'b0;
    #(SCAN_PERIOD / 4.0);
    scan_en = entry_scan_en;
    #(SCAN_PERIOD / 4.0);
    if (reference >= 0) align(reference, step);
    step_off_edges();
    phase = PHASE_ENTRY;
    if (reference >= 0) note_change(1'b1);
    entries   = rule_entries;
    scan_mode = 1'b1;
    wait (rule_entries != entries);
    wait_entry_edges();
    #(gap);
    scan_pulse();
    scan_pulse();
    #(SCAN_PERIOD / 4.0);
    check_entry();
  endtask

  int entry_pulses [3] = '{0, 0, 0};

  function automatic void check_entry();
    int wanted;
    for (int root = 0; root < 3; root++) begin
      entry_pulses[root] = rises[root][PHASE_ENTRY][SOURCE_FUNC];
      wanted = func_run[root] ? 2 : 0;
      if (rises[root][PHASE_ENTRY][SOURCE_FUNC] != wanted || (wanted > 0 && entry_last_edge[root] != wanted)) begin
        fault("entry", $sformatf("%s: %0d functional pulses after scan_mode rose, the last on edge %0d, expected %0d",
              root_names[root], rises[root][PHASE_ENTRY][SOURCE_FUNC], entry_last_edge[root], wanted));
      end
      expect_count($sformatf("entry pulses at the %s", root_names[root]), rises[root][PHASE_ENTRY][SOURCE_SCAN], 0);
    end
  endfunction

  task automatic set_pattern(input int pattern);
    scan_cap_smp = pattern == PATTERN_SMP;
    scan_cap_est = pattern == PATTERN_EST;
  endtask

  task automatic shift(input int cycles, input int pattern, input int reset_mask);
    int wanted;
    phase = PHASE_HANDOVER;
    #(SCAN_PERIOD / 4.0);
    scan_en = 1'b1;
    #(SCAN_PERIOD / 4.0);
    set_pattern(pattern);
    if (scan_mode && !entry_done) rule_fault($sformatf("shift started at %0.3f ns before the entry ended", $realtime));
    clear_counts();
    phase = PHASE_SHIFT;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == 1) assert_resets(reset_mask);
      scan_pulse();
    end
    phase = PHASE_HANDOVER;
    for (int root = 0; root < 3; root++) begin
      wanted = cycles > shift_missing[root] ? cycles - shift_missing[root] : 0;
      expect_count($sformatf("shift, scan_clk at the %s", root_names[root]), rises[root][PHASE_SHIFT][SOURCE_SCAN], wanted);
      expect_count($sformatf("shift, functional at the %s", root_names[root]), rises[root][PHASE_SHIFT][SOURCE_FUNC], 0);
    end
    if (reset_mask != 0) begin
      #(RESET_LENGTH);
      release_resets(reset_mask);
    end
  endtask

  // A capture window is 30 clk_smp cycles long. An APB pattern gets one scan_clk pulse in it.
  task automatic capture(input int pattern, input real skew, output string summary);
    int wanted;
    #(SCAN_PERIOD / 4.0 + skew);
    if (scan_mode && !entry_done) rule_fault($sformatf("capture started at %0.3f ns before the entry ended", $realtime));
    clear_counts();
    phase         = PHASE_CAPTURE;
    capture_start = $realtime;
    scan_en       = 1'b0;
    if (pattern == PATTERN_APB) begin
      scan_pulse();
      #(30 * SMP_PERIOD - SCAN_PERIOD);
    end else begin
      #(30 * SMP_PERIOD);
    end
    phase = PHASE_HANDOVER;

    for (int root = 0; root < 3; root++) begin
      wanted = root != APB && pattern == root ? 2 : 0;
      expect_count($sformatf("capture, %s at the %s", clock_names[root], root_names[root]),
                   rises[root][PHASE_CAPTURE][SOURCE_FUNC], wanted);
      wanted = root == APB && pattern == PATTERN_APB && shift_missing[APB] == 0 ? 1 : 0;
      expect_count($sformatf("capture, scan_clk at the %s", root_names[root]), rises[root][PHASE_CAPTURE][SOURCE_SCAN], wanted);
    end
    if (pattern == PATTERN_APB) begin
      summary = $sformatf("APB %0d", rises[APB][PHASE_CAPTURE][SOURCE_SCAN]);
    end else begin
      summary = $sformatf("%s %0d from %0.2f cycles", clock_names[pattern], rises[pattern][PHASE_CAPTURE][SOURCE_FUNC],
                          (first_capture[pattern] - capture_start) / func_period[pattern]);
    end
  endtask

  // The exit: scan_mode falls once scan_clk has been low for at least scan_gap, which is EXIT_LOW unless the
  // case breaks the exit rule. Resets in held_mask are asserted before it and released after it. Resets in
  // late_mask are asserted late_delay after it (with the clocks stopped when stop is set).
  task automatic exit_test(input int reference, input int step, input real scan_gap, input bit stop,
                           input int held_mask, input int late_mask, input real late_delay);
    int exits;
    phase = PHASE_HANDOVER;
    clear_counts();
    assert_resets(held_mask);
    if (stop) begin
      for (int index = 0; index < 3; index++) func_run[index] = 1'b0;
      #(PCLK_PERIOD + 1.0);
    end
    if ($realtime - scan_fall < scan_gap) #(scan_gap - ($realtime - scan_fall));
    if (reference >= 0) align(reference, step);
    step_off_edges();

    arm_first_edges(held_mask, 1'b1);
    if (!stop) note_change(1'b0);
    exits     = rule_exits;
    scan_mode = 1'b0;
    phase     = PHASE_EXIT;
    wait (rule_exits != exits);

    if (late_mask != 0) begin
      #(late_delay);
      step_off_edges();
      assert_resets(late_mask);
    end
    if (stop) begin
      #(late_mask != 0 ? RESET_LENGTH : 20.0);
      release_resets(late_mask);
      #(10.0);
      func_run[0] = 1'b1;
      #(1.7 + step);
      func_run[1] = 1'b1;
      #(3.1 + step);
      func_run[APB] = 1'b1;
    end
    wait_first_edges(400.0);
    if (!stop && (held_mask | late_mask) != 0) begin
      #(RESET_LENGTH);
      release_resets(held_mask | late_mask);
    end
    #(SCAN_PERIOD / 4.0);
    scan_en = 1'b0;
    check_open("exit", PHASE_EXIT);
    phase = PHASE_FUNC;
  endtask

  // A func window: every functional edge reaches its root and scan_clk, if it runs, reaches none.
  task automatic functional(input string what, input real length, input int idle_pulses, input int reset_mask);
    int start [3];
    phase = PHASE_FUNC;
    clear_counts();
    for (int index = 0; index < 3; index++) start[index] = func_edges[index];
    repeat (idle_pulses) scan_pulse();
    if (reset_mask != 0) begin
      assert_resets(reset_mask);
      #(RESET_LENGTH);
      release_resets(reset_mask);
    end
    #(length);
    for (int root = 0; root < 3; root++) begin
      expect_count($sformatf("%s, %s at the %s", what, clock_names[root], root_names[root]),
                   rises[root][PHASE_FUNC][SOURCE_FUNC], func_edges[root] - start[root]);
      expect_count($sformatf("%s, scan_clk at the %s", what, root_names[root]), rises[root][PHASE_FUNC][SOURCE_SCAN], 0);
    end
  endtask

  // CASES
  // A session with every clock running: entry aligned to a phase of the reference clock, two patterns, and
  // an exit aligned to another phase of it. Some steps add resets in test mode or around the exit.
  task automatic session(input int reference, input int step);
    string what;
    string entry_summary;
    string first;
    string second;
    int    held_mask;
    int    late_mask;
    int    pattern;

    what = $sformatf("session %s/%0d", clock_names[reference], step);
    enter_test(reference, step, 2.5 * step);
    pattern = (reference + step) % 3;
    shift(SHIFT_CYCLES + step % 3, pattern, 0);
    check_entry_rule(what, 1'b0);
    entry_summary = $sformatf("%0d %0d %0d functional pulses, first shift %0d %0d %0d of %0d", entry_pulses[0],
                              entry_pulses[1], entry_pulses[APB], rises[0][PHASE_SHIFT][SOURCE_SCAN],
                              rises[1][PHASE_SHIFT][SOURCE_SCAN], rises[APB][PHASE_SHIFT][SOURCE_SCAN],
                              SHIFT_CYCLES + step % 3);
    capture(pattern, 0.37 * step + 1.1 * reference, first);
    pattern = (pattern + 1) % 3;
    shift(SHIFT_CYCLES + 1, pattern, step == 5 ? 7 : 0);
    capture(pattern, 0.61 * step, second);
    if (step % 2 == 1) shift(SHIFT_CYCLES, PATTERN_APB, 0);

    held_mask = step == 6 ? 1 << reference : step == 7 ? 7 : 0;
    late_mask = step == 2 ? 1 << reference : step == 4 ? 7 : 0;
    exit_test(reference, (3 * step + 1) % PHASE_BINS, EXIT_LOW, 1'b0, held_mask, late_mask, 1.3 + 2.9 * step);
    check_exit_rule(what, 1'b0);
    $display("%s: entry %s; captures %s, %s; exit from %s, first root edges on functional edges %0d %0d %0d", what,
             entry_summary, first, second, choose(step % 2 == 1, "shift", "capture"), first_seen[0], first_seen[1],
             first_seen[APB]);
    functional(what, 20 * SMP_PERIOD, step % 2 == 1 ? 3 : 0, 0);
  endtask

  // A short session whose exit follows the last shift pulse after a given time, with no alignment. Below
  // EXIT_LOW it breaks the exit rule, and the bench must flag it.
  task automatic scan_exit_session(input real scan_gap, input int held_mask, input int late_mask);
    string what;
    int    notes;
    what = $sformatf("exit %0.2f ns after scan_clk fell%s%s", scan_gap, choose(held_mask != 0, " with the resets held", ""),
                     choose(late_mask != 0, " and the resets asserted 0.3 ns after it", ""));
    enter_test(-1, 0, 0.0);
    shift(SHIFT_CYCLES, PATTERN_APB, 0);
    check_entry_rule(what, 1'b0);
    notes = exit_notes;
    exit_test(-1, 0, scan_gap, 1'b0, held_mask, late_mask, 0.3);
    check_exit_rule(what, scan_gap < EXIT_LOW - PRECISION);
    $display("%s: first root edges on functional edges %0d %0d %0d, %0d notes", what, first_seen[0], first_seen[1],
             first_seen[APB], exit_notes - notes);
    functional(what, 10 * SMP_PERIOD, 0, 0);
  endtask

  // An exit that keeps the exit rule with scan_gap from EXIT_LOW up. The bench starts the shift so that its
  // last pulse falls scan_gap before the chosen offset from a rise of the reference clock.
  task automatic kept_exit_session(input int reference, input real offset, input real scan_gap, input int held_mask);
    string   what;
    real     lead;
    realtime exit_time;
    what = $sformatf("kept exit %0.2f ns after scan_clk fell, %0.2f ns after a %s rise, resets held %03b", scan_gap,
                     offset, clock_names[reference], held_mask);
    enter_test(-1, 0, 0.0);

    // shift start to exit
    lead      = SCAN_PERIOD / 2.0 + SHIFT_CYCLES * SCAN_PERIOD + scan_gap;
    exit_time = func_rise[reference] + offset;
    while (exit_time < $realtime + lead) exit_time += func_cycle[reference];
    #(exit_time - lead - $realtime);
    shift(SHIFT_CYCLES, PATTERN_APB, 0);
    check_entry_rule(what, 1'b0);

    exit_test(-1, 0, scan_gap, 1'b0, held_mask, 0, 0.0);
    check_exit_rule(what, 1'b0);
    $display("%s: exit at %0.3f ns, first root edges on functional edges %0d %0d %0d", what, exit_time, first_seen[0],
             first_seen[1], first_seen[APB]);
    functional(what, 10 * SMP_PERIOD, 0, 0);
  endtask

  // All three resets asserted at a swept time after an exit, while the functional sides are still closed.
  task automatic reset_exit_session(input int reference, input int step);
    string what;
    real   delay;
    delay = 0.3 + step * func_period[reference] / 4.0;
    what  = $sformatf("resets %0.2f ns after an exit aligned to %s", delay, clock_names[reference]);
    enter_test(-1, 0, 1.0);
    shift(SHIFT_CYCLES, PATTERN_EST, 0);
    check_entry_rule(what, 1'b0);
    exit_test(reference, 0, EXIT_LOW, 1'b0, 0, 7, delay);
    check_exit_rule(what, 1'b0);
    $display("%s: first root edges on functional edges %0d %0d %0d", what, first_seen[0], first_seen[1], first_seen[APB]);
    functional(what, 10 * SMP_PERIOD, 0, 0);
  endtask

  // Exit with every functional clock stopped. Resets in late_mask are asserted and released before the restart.
  task automatic stopped_exit_session(input int late_mask, input int step);
    string what;
    string summary;
    what = $sformatf("exit with the clocks stopped, resets %03b", late_mask);
    enter_test(0, step, 7.0);
    shift(SHIFT_CYCLES, PATTERN_EST, 0);
    check_entry_rule(what, 1'b0);
    capture(PATTERN_EST, 0.2 * step, summary);
    exit_test(-1, step, EXIT_LOW, 1'b1, 0, late_mask, 12.0);
    check_exit_rule(what, 1'b0);
    $display("%s: capture %s; first root edges on functional edges %0d %0d %0d", what, summary, first_seen[0],
             first_seen[1], first_seen[APB]);
    functional(what, 20 * SMP_PERIOD, 0, 0);
  endtask

  // Two tester sequences that break the entry rule. The chains would lose the shift pulses counted in
  // shift_missing, and the bench must flag the rule.
  task automatic broken_entries();
    string what;
    string summary;

    what = "entry with scan_en low";
    entry_scan_en = 1'b0;
    enter_test(1, 3, 4.0);
    shift_missing = '{2, 2, 0};
    shift(SHIFT_CYCLES, PATTERN_SMP, 0);
    $display("%s: the first shift of %0d pulses reached the roots %0d, %0d and %0d times", what, SHIFT_CYCLES,
             rises[0][PHASE_SHIFT][SOURCE_SCAN], rises[1][PHASE_SHIFT][SOURCE_SCAN], rises[APB][PHASE_SHIFT][SOURCE_SCAN]);
    check_entry_rule(what, 1'b1);
    shift_missing = '{0, 0, 0};
    entry_scan_en = 1'b1;
    capture(PATTERN_SMP, 0.9, summary);
    exit_test(1, 6, EXIT_LOW, 1'b0, 0, 0, 0.0);
    check_exit_rule(what, 1'b0);
    $display("%s: capture %s; first root edges on functional edges %0d %0d %0d", what, summary, first_seen[0],
             first_seen[1], first_seen[APB]);
    functional(what, 20 * SMP_PERIOD, 0, 0);

    what = "entry with pclk stopped";
    func_run[APB] = 1'b0;
    #(PCLK_PERIOD + 1.0);
    enter_test(0, 5, 4.0);
    shift_missing = '{0, 0, 1000};
    shift(SHIFT_CYCLES, PATTERN_APB, 0);
    $display("%s: the first shift of %0d pulses reached the roots %0d, %0d and %0d times", what, SHIFT_CYCLES,
             rises[0][PHASE_SHIFT][SOURCE_SCAN], rises[1][PHASE_SHIFT][SOURCE_SCAN], rises[APB][PHASE_SHIFT][SOURCE_SCAN]);
    check_entry_rule(what, 1'b1);
    capture(PATTERN_APB, 0.0, summary);
    shift(SHIFT_CYCLES, PATTERN_SMP, 0);
    exit_edges[APB] = 1;
    exit_test(-1, 2, EXIT_LOW, 1'b1, 0, 0, 0.0);
    check_exit_rule(what, 1'b0);
    $display("%s: APB capture %s; first root edges on functional edges %0d %0d %0d", what, summary, first_seen[0],
             first_seen[1], first_seen[APB]);
    exit_edges[APB] = 3;
    shift_missing   = '{0, 0, 0};
    functional(what, 20 * SMP_PERIOD, 0, 0);
  endtask

  // POWER-UP
  // The switch's asynchronous clears act in Verilator only on an edge of their pins, while silicon clears at
  // once with scan_mode at 0. A func power-up therefore starts with scan_mode at 1 and drops it before the
  // first clock edge, with the resets as the case asks.
  task automatic power_up_func(input bit in_reset, input bit smp_late);
    if (!in_reset) release_resets(7);
    if (smp_late) func_run[0] = 1'b0;
    phase = PHASE_POWER_UP;
    arm_first_edges(in_reset ? 7 : 0, in_reset);
    #0.5;
    scan_mode = 1'b0;
    #(RESET_LENGTH + 30.0);
    release_resets(7);
    if (smp_late) begin
      #(200.0);
      func_run[0] = 1'b1;
    end
    wait_first_edges(400.0);

    // Without a reset the side may pass the first edge of a clock and drop the second, so the count
    // starts after every clock's second edge.
    while (func_edges[0] < 2 || func_edges[1] < 2 || func_edges[APB] < 2) #1.0;
    if (in_reset) check_open("power-up", PHASE_POWER_UP);
    $display("power-up in func mode, resets %s%s: first root edges on functional edges %0d %0d %0d",
             choose(in_reset, "asserted", "released"), choose(smp_late, ", clk_smp stopped until 200 ns after it", ""), first_seen[0],
             first_seen[1], first_seen[APB]);
    functional("after power-up", 50 * SMP_PERIOD, 0, 0);
  endtask

  // A power-up in test mode keeps scan_mode at 1 and applies the entry sequence. With both_on set, every
  // switch starts with both sides on and its first test stage at 0.
  task automatic power_up_test(input bit both_on);
    string summary;
    release_resets(7);
    scan_en = 1'b1;
`ifndef RELEASE_1_0
    if (both_on) begin
      u_occ_smp.u_switch.func_off_stage1 = 1'b0;
      u_occ_smp.u_switch.func_off_stage2 = 1'b0;
      u_occ_smp.u_switch.test_on_stage1  = 1'b0;
      u_occ_smp.u_switch.test_on_stage2  = 1'b1;
      u_occ_est.u_switch.func_off_stage1 = 1'b0;
      u_occ_est.u_switch.func_off_stage2 = 1'b0;
      u_occ_est.u_switch.test_on_stage1  = 1'b0;
      u_occ_est.u_switch.test_on_stage2  = 1'b1;
      u_pclk_switch.func_off_stage1      = 1'b0;
      u_pclk_switch.func_off_stage2      = 1'b0;
      u_pclk_switch.test_on_stage1       = 1'b0;
      u_pclk_switch.test_on_stage2       = 1'b1;
    end
`else
    if (both_on) $display("release 1.0 has no switch state to set, so both_on starts from the simulator's state");
`endif
    start_entry();
    phase    = PHASE_ENTRY;
    tolerant = 1'b1;
    wait_entry_edges();
    #(3.0);
    scan_pulse();
    scan_pulse();
    #(SCAN_PERIOD / 4.0);
    tolerant = 1'b0;
    $display("power-up in test mode%s: %0d notes before the entry ended", choose(both_on, " with both sides on", ""), tolerated);

    shift(SHIFT_CYCLES, PATTERN_SMP, 0);
    check_entry_rule("power-up in test mode", 1'b0);
    capture(PATTERN_SMP, 0.0, summary);
    shift(SHIFT_CYCLES, PATTERN_APB, 0);
    exit_test(2, 3, EXIT_LOW, 1'b0, 0, 0, 0.0);
    check_exit_rule("power-up in test mode", 1'b0);
    $display("power-up in test mode: capture %s; first root edges on functional edges %0d %0d %0d", summary,
             first_seen[0], first_seen[1], first_seen[APB]);
    functional("after the power-up in test mode", 30 * SMP_PERIOD, 0, 0);
  endtask

  // MAIN
  string run_name;
  string power_up;
  int    held_masks [3] = '{0, -1, 7};    // none, own domain, all three

  initial begin
    if (!$value$plusargs("name=%s", run_name)) run_name = "main";
    if (!$value$plusargs("power_up=%s", power_up)) power_up = "func";
    foreach (entry_bins[index, bin]) begin
      entry_bins[index][bin]    = 0;
      exit_bins[index][bin]     = 0;
      limit_bins[index][0][bin] = 0;
      limit_bins[index][1][bin] = 0;
    end
    clear_counts();
    if (power_up == "test" || power_up == "both_on") begin
      release_resets(7);
      scan_en = 1'b1;
    end
    #0.01;
    monitoring = 1'b1;

    case (power_up)
      "func":          power_up_func(1'b1, $test$plusargs("smp_late"));
      "func_released": power_up_func(1'b0, $test$plusargs("smp_late"));
      "test":          power_up_test(1'b0);
      "both_on":       power_up_test(1'b1);
      default: begin
        $display("ERROR unknown power-up %s", power_up);
        errors++;
      end
    endcase

    if (!$test$plusargs("short")) begin
      functional("func mode with resets", 40 * SMP_PERIOD, 0, 1);
      functional("func mode with resets", 40 * SMP_PERIOD, 0, 2);
      functional("func mode with resets", 40 * SMP_PERIOD, 0, 4);
      functional("func mode with resets", 40 * SMP_PERIOD, 0, 7);

      for (int reference = 0; reference < 3; reference++) begin
        for (int step = 0; step < PHASE_BINS; step++) session(reference, step);
      end
      for (int step = 0; step < PHASE_BINS; step++) scan_exit_session(0.25 + 2.45 * step, 0, 0);
      for (int step = 0; step < 4; step++) scan_exit_session(0.25 + 1.3 * step, 7, 0);
      for (int step = 0; step < 4; step++) scan_exit_session(0.25 + 1.3 * step, 0, 7);
      for (int reference = 0; reference < 3; reference++) begin
        for (int step = 0; step < PHASE_BINS; step++) reset_exit_session(reference, step);
      end

      // kept exits from the limit to one pclk period, in every eighth of the reference period and just
      // before its rise
      foreach (held_masks[kind]) begin
        for (int reference = 0; reference < 3; reference++) begin
          for (int gap = 0; gap < 5; gap++) begin
            for (int step = 0; step <= PHASE_BINS; step++) begin
              kept_exit_session(reference, step < PHASE_BINS ? func_period[reference] * step / PHASE_BINS + 0.05 :
                                func_cycle[reference] - 0.02, EXIT_LOW + (PCLK_PERIOD - EXIT_LOW) * gap / 4.0,
                                held_masks[kind] < 0 ? 1 << reference : held_masks[kind]);
            end
          end
        end
      end
      stopped_exit_session(0, 1);
      stopped_exit_session(1, 2);
      stopped_exit_session(2, 3);
      stopped_exit_session(4, 4);
      stopped_exit_session(7, 5);
      broken_entries();

      for (int index = 0; index < 3; index++) begin
        for (int bin = 0; bin < PHASE_BINS; bin++) begin
          if (entry_bins[index][bin] == 0 || exit_bins[index][bin] == 0) begin
            $display("ERROR sweep: no %s of scan_mode in eighth %0d of the %s period", entry_bins[index][bin] == 0 ?
                     "rise" : "fall", bin, clock_names[index]);
            errors++;
          end
        end
      end
      for (int index = 0; index < 3; index++) begin
        for (int held = 0; held < 2; held++) begin
          for (int bin = 0; bin < PHASE_BINS; bin++) begin
            if (limit_bins[index][held][bin] == 0) begin
              $display("ERROR sweep: no exit at the exit rule limit in eighth %0d of the %s period with its reset %s", bin,
                       clock_names[index], choose(held == 1, "asserted", "released"));
              errors++;
            end
          end
        end
      end
      $display("sweep: scan_mode changes in every eighth of each functional period; kept exits %0.2f to %0.2f ns after scan_clk fell, broken exits %0.2f to %0.2f ns",
               kept_gap_least, kept_gap_most, broken_gap_least, broken_gap_most);
      $display("sweep: exits at the exit rule limit in every eighth of each functional period, with the domain reset asserted and released");
      for (int root = 0; root < 3; root++) begin
        $display("least first low phase after a kept exit with the domain reset asserted: %s %0.3f ns, %s's is %0.3f ns",
                 root_names[root], least_low[root], clock_names[root], half_period(root, SOURCE_FUNC));
      end
      $display("exit rule: %0d broken exits flagged, %0d notes after them", exits_flagged, exit_notes);
    end

    // SUMMARY
    $display("edges checked: %0d rising and falling at the clk_smp root, %0d at the clk_est root, %0d at the APB root",
             2 * pulses_checked[0], 2 * pulses_checked[1], 2 * pulses_checked[APB]);
    foreach (fault_counts[kind]) $display("faults: %0d %s", fault_counts[kind], kind);
    if (errors == 0) begin
      $display("RUN PASS %s", run_name);
    end else begin
      $display("RUN FAIL %s (%0d errors)", run_name, errors);
      $fatal(1);
    end
    $finish(0);
  end

endmodule
