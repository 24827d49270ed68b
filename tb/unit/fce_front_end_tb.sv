// Unit testbench of the front end against the reference model's weights.
`timescale 1ns / 1ps

module fce_front_end_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        word_valid = 1'b0;
  logic        word_first = 1'b0;
  logic        word_last = 1'b0;
  logic [31:0] word_data = '0;
  logic        flush = 1'b0;
  logic        pulse_valid;
  logic        pulse_first;
  logic        pulse_last;
  logic [63:0] pulse_data;
  logic [15:0] pulse_weight;

  always #4 clk = ~clk;

  fce_front_end u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_data    (word_data),
    .flush        (flush),
    .pulse_valid  (pulse_valid),
    .pulse_first  (pulse_first),
    .pulse_last   (pulse_last),
    .pulse_data   (pulse_data),
    .pulse_weight (pulse_weight)
  );

  // RANDOM GAPS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // EXPECTED PULSES
  localparam int MAX_PULSES = 16384;

  logic [63:0] expected_data [MAX_PULSES];
  logic [15:0] expected_weight [MAX_PULSES];
  logic        expected_first [MAX_PULSES];
  logic        expected_last [MAX_PULSES];
  int          expected_count = 0;
  int          deadline [MAX_PULSES];
  int          due_count = 0;
  int          received = 0;
  int          errors = 0;
  int          dropped = 0;
  int          cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load_expected(input string path);
    int    fd;
    string tag;
    logic  first;
    logic  last;
    logic [63:0] data;
    logic [15:0] weight;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("UNIT FAIL fce_front_end (cannot open %s)", path);
      $fatal(1);
    end
    while ($fscanf(fd, "%s %h %h %h %h", tag, first, last, data, weight) == 5) begin
      expected_first[expected_count]  = first;
      expected_last[expected_count]   = last;
      expected_data[expected_count]   = data;
      expected_weight[expected_count] = weight;
      expected_count++;
    end
    $fclose(fd);
  endtask

  // OUTPUT CHECK
  // A pulse is due once its right neighbour has been taken, and must appear within 3 cycles.
  always @(negedge clk) begin
    if (rst_n && pulse_valid) begin
      if (received >= due_count) begin
        $display("ERROR pulse %0d emitted before its last neighbour was taken", received);
        errors++;
      end else if (cycle > deadline[received]) begin
        $display("ERROR pulse %0d late: cycle %0d, deadline %0d", received, cycle, deadline[received]);
        errors++;
      end
      if (received < expected_count) begin
        if (pulse_data !== expected_data[received] || pulse_weight !== expected_weight[received] ||
            pulse_first !== expected_first[received] || pulse_last !== expected_last[received]) begin
          $display("ERROR pulse %0d: got %h %h first %b last %b, expected %h %h first %b last %b", received,
                   pulse_data, pulse_weight, pulse_first, pulse_last, expected_data[received],
                   expected_weight[received], expected_first[received], expected_last[received]);
          errors++;
        end
      end
      received++;
    end
  end

  // STIMULUS
  initial begin
    int    fd;
    int    word_index;
    string tag;
    logic  first;
    logic  last;
    logic [31:0] data;
    logic  flush_with_word;
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    load_expected({directory, "/expected.txt"});
    fd = $fopen({directory, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL fce_front_end (cannot open stimulus)");
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    word_index = 0;

    // F is a flush in a cycle of its own, X a flush in the cycle of the next word
    flush_with_word = 1'b0;
    while ($fscanf(fd, "%s", tag) == 1) begin
      @(negedge clk);
      word_valid = 1'b0;
      flush      = 1'b0;
      if (tag == "F") begin
        flush = 1'b1;
        continue;
      end
      if (tag == "X") begin
        flush_with_word = 1'b1;
        continue;
      end

      void'($fscanf(fd, "%h %h %h", first, last, data));
      // idle cycles inside a segment, none before a first word
      while (!first && next_random() % 4 == 0) begin
        @(negedge clk);
      end
      word_valid = 1'b1;
      flush      = flush_with_word;
      flush_with_word = 1'b0;
      word_first = first;
      word_last  = last;
      word_data  = data;

      // A word other than a first word is dropped in a flush cycle, so it completes no pulse.
      if (flush && !first) begin
        dropped++;
        continue;
      end
      word_index = first ? 0 : word_index + 1;

      // the word is taken at the next rising edge, cycle + 1
      if (word_index >= 2 && word_index % 2 == 0) begin
        deadline[due_count] = cycle + 1 + 3;
        due_count++;
      end
      if (last) begin
        deadline[due_count] = cycle + 1 + 3;
        due_count++;
      end
    end
    $fclose(fd);

    @(negedge clk);
    word_valid = 1'b0;
    flush      = 1'b0;
    repeat (10) @(negedge clk);

    if (expected_count == 0 || received != expected_count || due_count != expected_count) begin
      $display("ERROR %0d pulses received, %0d due, %0d expected", received, due_count, expected_count);
      errors++;
    end
    if (dropped == 0) begin
      $display("ERROR no word came with a flush");
      errors++;
    end
    $display("%0d pulses checked, %0d words dropped with a flush", received, dropped);
    if (errors == 0) begin
      $display("UNIT PASS fce_front_end");
    end else begin
      $display("UNIT FAIL fce_front_end (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
