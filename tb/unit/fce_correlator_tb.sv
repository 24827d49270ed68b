// Unit testbench of the correlator, alone and behind the aligner with the rounding.
`timescale 1ns / 1ps

module fce_correlator_tb #(
  parameter int TAPS = 32
);

  localparam int GROUPS = TAPS / 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  int unsigned random_state = 32'h9e37_79b9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int errors = 0;

  // UNIT UNDER RANDOM UPDATES
  logic                      clear = 1'b0;
  logic                      acc_valid = 1'b0;
  logic [63:0]               acc_data = '0;
  logic [15:0]               acc_weight = '0;
  logic [GROUPS-1:0]         acc_sign_valid = '0;
  logic [GROUPS-1:0]         acc_negative = '0;
  logic                      rotate = 1'b0;
  logic signed [17:0]        tap0_i;
  logic signed [17:0]        tap0_q;

  fce_correlator #(
    .TAPS (TAPS)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .clear          (clear),
    .acc_valid      (acc_valid),
    .acc_data       (acc_data),
    .acc_weight     (acc_weight),
    .acc_sign_valid (acc_sign_valid),
    .acc_negative   (acc_negative),
    .rotate         (rotate),
    .tap0_i         (tap0_i),
    .tap0_q         (tap0_q)
  );

  logic [17:0] reference_i [TAPS];
  logic [17:0] reference_q [TAPS];

  function automatic logic [17:0] weighted(input logic [3:0] sample, input logic [1:0] weight);
    int value;
    value = int'(signed'(sample));
    case (weight)
      2'd3:    return 18'(value * 4);
      2'd2:    return 18'(value * 2);
      2'd1:    return 18'(value);
      default: return 18'd0;
    endcase
  endfunction

  task automatic random_updates(input int cycles);
    int updates;
    updates = 0;
    for (int c = 0; c < cycles; c++) begin
      int unsigned choice;
      @(negedge clk);
      if (tap0_i !== reference_i[0] || tap0_q !== reference_q[0]) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: tap 0 %h %h, expected %h %h", c, tap0_i, tap0_q, reference_i[0], reference_q[0]);
        end
        errors++;
      end

      choice         = next_random() % 1000;
      clear          = choice < 2;
      rotate         = choice >= 2 && choice < 120;
      acc_valid      = choice >= 120 && choice < 900;
      acc_data       = {next_random(), next_random()};
      acc_weight     = 16'(next_random());
      acc_sign_valid = GROUPS'(next_random());
      acc_negative   = GROUPS'(next_random());

      if (clear) begin
        for (int k = 0; k < TAPS; k++) begin
          reference_i[k] = '0;
          reference_q[k] = '0;
        end
      end else if (rotate) begin
        logic [17:0] wrap_i;
        logic [17:0] wrap_q;
        wrap_i = reference_i[0];
        wrap_q = reference_q[0];
        for (int k = 0; k < TAPS - 1; k++) begin
          reference_i[k] = reference_i[k+1];
          reference_q[k] = reference_q[k+1];
        end
        reference_i[TAPS-1] = wrap_i;
        reference_q[TAPS-1] = wrap_q;
      end else if (acc_valid) begin
        updates++;
        for (int k = 0; k < TAPS; k++) begin
          int position;
          int group;
          position = k % 8;
          group    = k / 8;
          if (acc_sign_valid[group]) begin
            if (acc_negative[group]) begin
              reference_i[k] = reference_i[k] - weighted(acc_data[8*position+4 +: 4], acc_weight[2*position +: 2]);
              reference_q[k] = reference_q[k] - weighted(acc_data[8*position +: 4], acc_weight[2*position +: 2]);
            end else begin
              reference_i[k] = reference_i[k] + weighted(acc_data[8*position+4 +: 4], acc_weight[2*position +: 2]);
              reference_q[k] = reference_q[k] + weighted(acc_data[8*position +: 4], acc_weight[2*position +: 2]);
            end
          end
        end
      end
    end
    @(negedge clk);
    clear     = 1'b0;
    rotate    = 1'b0;
    acc_valid = 1'b0;
    $display("%0d random cycles, %0d updates", cycles, updates);
  endtask

  // CHAIN
  logic [7:0]         chain_offset = '0;
  logic               chain_in_valid = 1'b0;
  logic               chain_in_first = 1'b0;
  logic               chain_in_last = 1'b0;
  logic [63:0]        chain_in_data = '0;
  logic [15:0]        chain_in_weight = '0;
  logic               chain_in_polarity = 1'b0;
  logic               chain_clear = 1'b0;
  logic               chain_rotate = 1'b0;
  logic               aligned_valid;
  logic               aligned_last;
  logic [63:0]        aligned_data;
  logic [15:0]        aligned_weight;
  logic [GROUPS-1:0]  aligned_sign_valid;
  logic [GROUPS-1:0]  aligned_negative;
  logic signed [17:0] chain_tap0_i;
  logic signed [17:0] chain_tap0_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  fce_aligner #(
    .TAPS (TAPS)
  ) u_chain_aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .offset         (chain_offset),
    .in_valid       (chain_in_valid),
    .in_first       (chain_in_first),
    .in_last        (chain_in_last),
    .in_data        (chain_in_data),
    .in_weight      (chain_in_weight),
    .in_polarity    (chain_in_polarity),
    .flush          (1'b0),
    .out_valid      (aligned_valid),
    .out_last       (aligned_last),
    .out_data       (aligned_data),
    .out_weight     (aligned_weight),
    .out_sign_valid (aligned_sign_valid),
    .out_negative   (aligned_negative)
  );

  fce_correlator #(
    .TAPS (TAPS)
  ) u_chain_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .clear          (chain_clear),
    .acc_valid      (aligned_valid),
    .acc_data       (aligned_data),
    .acc_weight     (aligned_weight),
    .acc_sign_valid (aligned_sign_valid),
    .acc_negative   (aligned_negative),
    .rotate         (chain_rotate),
    .tap0_i         (chain_tap0_i),
    .tap0_q         (chain_tap0_q)
  );

  fce_tap_round u_round_i (
    .acc (chain_tap0_i),
    .tap (rounded_i)
  );

  fce_tap_round u_round_q (
    .acc (chain_tap0_q),
    .tap (rounded_q)
  );

  int last_count = 0;

  always @(negedge clk) begin
    if (aligned_valid && aligned_last) last_count <= last_count + 1;
  end

  task automatic chain_segments(input string directory);
    int          fd_stimulus;
    int          fd_expected;
    int          segment;
    int          lasts_before;
    string       tag;
    string       expected_tag;
    logic        first;
    logic        last;
    logic        polarity;
    logic [63:0] data;
    logic [15:0] weight;
    logic [15:0] expected_i [TAPS];
    logic [15:0] expected_q [TAPS];

    fd_stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    fd_expected = $fopen({directory, "/expected.txt"}, "r");
    if (fd_stimulus == 0 || fd_expected == 0) begin
      $display("UNIT FAIL fce_correlator (cannot open chain vectors)");
      $fatal(1);
    end

    segment = 0;
    void'($fscanf(fd_stimulus, "%s %h", tag, chain_offset));
    while (1) begin
      // SEGMENT
      @(negedge clk);
      chain_clear = 1'b1;
      @(negedge clk);
      chain_clear  = 1'b0;
      lasts_before = last_count;

      while ($fscanf(fd_stimulus, "%s", tag) == 1 && tag == "P") begin
        void'($fscanf(fd_stimulus, "%h %h %h %h %h", first, last, data, weight, polarity));
        @(negedge clk);
        chain_in_valid = 1'b0;
        if (segment % 2 == 1) begin
          @(negedge clk);
        end
        chain_in_valid    = 1'b1;
        chain_in_first    = first;
        chain_in_last     = last;
        chain_in_data     = data;
        chain_in_weight   = weight;
        chain_in_polarity = polarity;
      end
      @(negedge clk);
      chain_in_valid = 1'b0;
      wait (last_count > lasts_before);
      repeat (2) @(negedge clk);

      // READ OUT, TWICE AROUND
      for (int k = 0; k < TAPS; k++) begin
        void'($fscanf(fd_expected, "%s %h %h", expected_tag, expected_i[k], expected_q[k]));
      end
      for (int step = 0; step < 2 * TAPS; step++) begin
        if (rounded_i !== expected_i[step % TAPS] || rounded_q !== expected_q[step % TAPS]) begin
          $display("ERROR segment %0d tap %0d: %h %h, expected %h %h", segment, step % TAPS,
                   rounded_i, rounded_q, expected_i[step % TAPS], expected_q[step % TAPS]);
          errors++;
        end
        chain_rotate = 1'b1;
        @(negedge clk);
        chain_rotate = 1'b0;
      end
      segment++;

      if (tag != "S" || $feof(fd_stimulus)) break;
      void'($fscanf(fd_stimulus, "%h", chain_offset));
    end
    $fclose(fd_stimulus);
    $fclose(fd_expected);
    $display("%0d segments through the chain", segment);
    if (segment == 0) begin
      $display("ERROR no chain segments read");
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    for (int k = 0; k < TAPS; k++) begin
      reference_i[k] = '0;
      reference_q[k] = '0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    random_updates(30000);
    chain_segments(directory);

    if (errors == 0) begin
      $display("UNIT PASS fce_correlator");
    end else begin
      $display("UNIT FAIL fce_correlator (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
