// Unit testbench of the window aligner against the reference model's aligned pulses.
`timescale 1ns / 1ps

module fce_aligner_tb #(
  parameter int TAPS = 32
);

  localparam int GROUPS = TAPS / 8;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [7:0]        offset = '0;
  logic              in_valid = 1'b0;
  logic              in_first = 1'b0;
  logic              in_last = 1'b0;
  logic [63:0]       in_data = '0;
  logic [15:0]       in_weight = '0;
  logic              in_polarity = 1'b0;
  logic              flush = 1'b0;
  logic              out_valid;
  logic              out_last;
  logic [63:0]       out_data;
  logic [15:0]       out_weight;
  logic [GROUPS-1:0] out_sign_valid;
  logic [GROUPS-1:0] out_negative;

  always #4 clk = ~clk;

  fce_aligner #(
    .TAPS (TAPS)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .offset         (offset),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_weight      (in_weight),
    .in_polarity    (in_polarity),
    .flush          (flush),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_weight     (out_weight),
    .out_sign_valid (out_sign_valid),
    .out_negative   (out_negative)
  );

  int unsigned random_state = 32'h51ed_2701;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // EXPECTED PULSES
  localparam int MAX_PULSES = 16384;

  logic              expected_last [MAX_PULSES];
  logic [63:0]       expected_data [MAX_PULSES];
  logic [15:0]       expected_weight [MAX_PULSES];
  logic [GROUPS-1:0] expected_sign_valid [MAX_PULSES];
  logic [GROUPS-1:0] expected_negative [MAX_PULSES];
  int                expected_count = 0;
  int                deadline [MAX_PULSES];
  int                due_count = 0;
  int                received = 0;
  int                errors = 0;
  int                cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load_expected(input string path);
    int          fd;
    string       tag;
    logic        last;
    logic [63:0] data;
    logic [15:0] weight;
    logic [7:0]  sign_valid;
    logic [7:0]  negative;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("UNIT FAIL fce_aligner (cannot open %s)", path);
      $fatal(1);
    end
    while ($fscanf(fd, "%s %h %h %h %h %h", tag, last, data, weight, sign_valid, negative) == 6) begin
      expected_last[expected_count]       = last;
      expected_data[expected_count]       = data;
      expected_weight[expected_count]     = weight;
      expected_sign_valid[expected_count] = GROUPS'(sign_valid);
      expected_negative[expected_count]   = GROUPS'(negative);
      expected_count++;
    end
    $fclose(fd);
  endtask

  // OUTPUT CHECK
  // Polarities are compared only where the sign is valid.
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= due_count) begin
        $display("ERROR aligned pulse %0d emitted before its second stored pulse", received);
        errors++;
      end else if (cycle > deadline[received]) begin
        $display("ERROR aligned pulse %0d late: cycle %0d, deadline %0d", received, cycle, deadline[received]);
        errors++;
      end
      if (received < expected_count) begin
        if (out_data !== expected_data[received] || out_weight !== expected_weight[received] ||
            out_last !== expected_last[received] || out_sign_valid !== expected_sign_valid[received] ||
            (out_negative & out_sign_valid) !== expected_negative[received]) begin
          $display("ERROR aligned pulse %0d: got %h %h last %b signs %b/%b, expected %h %h last %b signs %b/%b",
                   received, out_data, out_weight, out_last, out_sign_valid, out_negative,
                   expected_data[received], expected_weight[received], expected_last[received],
                   expected_sign_valid[received], expected_negative[received]);
          errors++;
        end
      end
      received++;
    end
  end

  // STIMULUS
  // Even segments get one pulse per cycle, odd ones every other cycle with random gaps. A segment
  // with the same offset as the one before starts in the cycle after its last pulse.
  initial begin
    int          fd;
    int          pulse_index;
    int          segment;
    string       tag;
    string       directory;
    logic        first;
    logic        last;
    logic        polarity;
    logic [63:0] data;
    logic [15:0] weight;
    logic [7:0]  next_offset;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    load_expected({directory, "/expected.txt"});
    fd = $fopen({directory, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL fce_aligner (cannot open stimulus)");
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    pulse_index = 0;
    segment = -1;

    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "S") begin
        void'($fscanf(fd, "%h", next_offset));
        segment++;
        if (next_offset != offset) begin
          // the offset is held until the final pulse of the last segment is out
          @(negedge clk);
          in_valid = 1'b0;
          repeat (3) @(negedge clk);
          offset = next_offset;
        end
        continue;
      end

      @(negedge clk);
      in_valid = 1'b0;
      flush    = 1'b0;
      if (tag == "F") begin
        flush = 1'b1;
        continue;
      end

      void'($fscanf(fd, "%h %h %h %h %h", first, last, data, weight, polarity));
      if (segment % 2 == 1 && !first) begin
        @(negedge clk);
        while (next_random() % 4 == 0) begin
          @(negedge clk);
        end
      end
      in_valid    = 1'b1;
      in_first    = first;
      in_last     = last;
      in_data     = data;
      in_weight   = weight;
      in_polarity = polarity;
      pulse_index = first ? 0 : pulse_index + 1;

      // taken at the next rising edge, cycle + 1
      if (pulse_index >= int'(offset[7:3]) + 1) begin
        deadline[due_count] = cycle + 1 + 2;
        due_count++;
      end
      if (last) begin
        deadline[due_count] = cycle + 1 + 2;
        due_count++;
      end
    end
    $fclose(fd);

    @(negedge clk);
    in_valid = 1'b0;
    flush    = 1'b0;
    repeat (10) @(negedge clk);

    if (expected_count == 0 || received != expected_count || due_count != expected_count) begin
      $display("ERROR %0d aligned pulses received, %0d due, %0d expected", received, due_count, expected_count);
      errors++;
    end
    $display("%0d aligned pulses checked", received);
    if (errors == 0) begin
      $display("UNIT PASS fce_aligner");
    end else begin
      $display("UNIT FAIL fce_aligner (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
