// Unit testbench of the outlier detector against the reference model's detection and reductions.
`timescale 1ns / 1ps

module fce_outlier_detector_tb #(
  parameter int TAPS = 32
);

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               frame_start = 1'b0;
  logic               scan_start = 1'b0;
  logic [25:0]        energy = '0;
  logic [15:0]        thr_scale = '0;
  logic [2:0]         offset = '0;
  logic               tap_valid = 1'b0;
  logic signed [15:0] tap_i = '0;
  logic signed [15:0] tap_q = '0;
  logic               done;
  logic               new_hits;
  logic [7:0]         strongest;
  logic [31:0]        strongest_power;
  logic [7:0]         first;
  logic               first_valid;
  logic [31:0]        threshold;
  logic [15:0]        reduction;

  always #4 clk = ~clk;

  fce_outlier_detector #(
    .TAPS (TAPS)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .scan_start      (scan_start),
    .energy          (energy),
    .thr_scale       (thr_scale),
    .offset          (offset),
    .tap_valid       (tap_valid),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .done            (done),
    .new_hits        (new_hits),
    .strongest       (strongest),
    .strongest_power (strongest_power),
    .first           (first),
    .first_valid     (first_valid),
    .threshold       (threshold),
    .reduction       (reduction)
  );

  int unsigned random_state = 32'h0bad_cafe;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int errors = 0;
  int scans = 0;
  int done_count = 0;

  always @(negedge clk) begin
    if (rst_n && done) done_count <= done_count + 1;
  end

  // RESULT CHECK
  logic        expected_new_hits;
  logic [7:0]  expected_strongest;
  logic [31:0] expected_power;
  logic [7:0]  expected_first;
  logic        expected_first_valid;
  logic [31:0] expected_threshold;
  logic [15:0] expected_reduction;

  task automatic check_results(input string when, input logic with_done);
    if ((with_done && new_hits !== expected_new_hits) || strongest !== expected_strongest ||
        strongest_power !== expected_power || first !== expected_first ||
        first_valid !== expected_first_valid || threshold !== expected_threshold ||
        reduction !== expected_reduction) begin
      $display("ERROR scan %0d %s: new %b strongest %0d power %h first %0d/%b T %h r %h", scans, when,
               new_hits, strongest, strongest_power, first, first_valid, threshold, reduction);
      $display("      expected: new %b strongest %0d power %h first %0d/%b T %h r %h",
               expected_new_hits, expected_strongest, expected_power, expected_first,
               expected_first_valid, expected_threshold, expected_reduction);
      errors++;
    end
  endtask

  // SCANS
  // Frame starts come alone or in the cycle of the first scan start. Taps follow 4 to 6 cycles after
  // the scan start, back to back or with gaps, and the results are checked at done and again just
  // before the next scan start.
  initial begin
    int               fd;
    int               wait_cycles;
    int               dones_before;
    logic             frame_pending;
    string            tag;
    string            directory;
    logic [15:0]      taps_i [TAPS];
    logic [15:0]      taps_q [TAPS];
    logic [25:0]      scan_energy;
    logic [15:0]      scan_scale;
    logic [2:0]       scan_offset;
    logic             next_new_hits;
    logic [7:0]       next_strongest;
    logic [31:0]      next_power;
    logic [7:0]       next_first;
    logic             next_first_valid;
    logic [31:0]      next_threshold;
    logic [15:0]      next_reduction;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    fd = $fopen({directory, "/vectors.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL fce_outlier_detector (cannot open vectors)");
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    frame_pending = 1'b0;

    while ($fscanf(fd, "%s", tag) == 1) begin
      // the results of the last scan must still be held
      @(negedge clk);
      if (scans > 0) check_results("held", 1'b0);

      if (tag == "F") begin
        if (next_random() % 2 == 0) begin
          frame_start = 1'b1;
          @(negedge clk);
          frame_start = 1'b0;
          expected_reduction = '0;
        end else begin
          frame_pending = 1'b1;
        end
        continue;
      end

      void'($fscanf(fd, "%h %h %h", scan_energy, scan_scale, scan_offset));
      for (int k = 0; k < TAPS; k++) begin
        void'($fscanf(fd, "%s %h %h", tag, taps_i[k], taps_q[k]));
      end
      void'($fscanf(fd, "%s %h %h %h %h %h %h %h", tag, next_new_hits, next_strongest, next_power,
                    next_first, next_first_valid, next_threshold, next_reduction));

      expected_new_hits    = next_new_hits;
      expected_strongest   = next_strongest;
      expected_power       = next_power;
      expected_first       = next_first;
      expected_first_valid = next_first_valid;
      expected_threshold   = next_threshold;
      expected_reduction   = next_reduction;
      scan_start    = 1'b1;
      frame_start   = frame_pending;
      energy        = scan_energy;
      thr_scale     = scan_scale;
      offset        = scan_offset;
      frame_pending = 1'b0;
      @(negedge clk);
      scan_start  = 1'b0;
      frame_start = 1'b0;

      wait_cycles = 2 + int'(next_random() % 3);
      repeat (wait_cycles) @(negedge clk);
      dones_before = done_count;

      for (int k = 0; k < TAPS; k++) begin
        @(negedge clk);
        tap_valid = 1'b0;
        if (scans % 2 == 1) begin
          while (next_random() % 3 == 0) begin
            @(negedge clk);
          end
        end
        tap_valid = 1'b1;
        tap_i     = taps_i[k];
        tap_q     = taps_q[k];
      end
      @(negedge clk);
      tap_valid = 1'b0;
      tap_i     = 'x;
      tap_q     = 'x;

      // done within 8 cycles of the last tap, which was taken one edge ago
      wait_cycles = 1;
      while (!done && wait_cycles < 8) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (!done) begin
        $display("ERROR scan %0d: no done within 8 cycles of the last tap", scans);
        errors++;
      end else begin
        if (done_count != dones_before) begin
          $display("ERROR scan %0d: done before the last tap", scans);
          errors++;
        end
        check_results("at done", 1'b1);
        @(negedge clk);
        if (done) begin
          $display("ERROR scan %0d: done longer than one cycle", scans);
          errors++;
        end
      end
      scans++;

      repeat (next_random() % 4) @(negedge clk);
    end
    $fclose(fd);

    @(negedge clk);
    check_results("held", 1'b0);
    if (scans == 0) begin
      $display("ERROR no scans read");
      errors++;
    end
    $display("%0d scans checked", scans);
    if (errors == 0) begin
      $display("UNIT PASS fce_outlier_detector");
    end else begin
      $display("UNIT FAIL fce_outlier_detector (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
