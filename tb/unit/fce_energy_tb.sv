// Unit testbench of the energy unit against the reference model's pass energies.
`timescale 1ns / 1ps

module fce_energy_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        valid = 1'b0;
  logic [63:0] data = '0;
  logic [15:0] weight = '0;
  logic [25:0] energy;

  always #4 clk = ~clk;

  fce_energy u_dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .valid  (valid),
    .data   (data),
    .weight (weight),
    .energy (energy)
  );

  int unsigned random_state = 32'h7a3c_19e5;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // PASSES
  localparam int MAX_PULSES = 16384;
  localparam int MAX_PASSES = 16;

  logic [63:0] pulse_data [MAX_PULSES];
  logic [15:0] pulse_weight [MAX_PULSES];
  int          pass_start [MAX_PASSES];
  int          pass_count [MAX_PASSES];
  logic [25:0] pass_energy [MAX_PASSES];
  int          passes = 0;
  int          pulses = 0;
  int          errors = 0;

  initial begin
    int    fd;
    string tag;
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    fd = $fopen({directory, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL fce_energy (cannot open stimulus)");
      $fatal(1);
    end
    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "C") begin
        void'($fscanf(fd, "%h", pass_energy[passes]));
        pass_start[passes] = pulses;
        pass_count[passes] = 0;
        passes++;
      end else begin
        void'($fscanf(fd, "%h %h", pulse_data[pulses], pulse_weight[pulses]));
        pulses++;
        pass_count[passes-1]++;
      end
    end
    $fclose(fd);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int pass = 0; pass < passes; pass++) begin
      // odd passes take their first pulse in the clear cycle
      @(negedge clk);
      clear = 1'b1;
      if (pass % 2 == 0) begin
        @(negedge clk);
        clear = 1'b0;
      end

      for (int i = 0; i < pass_count[pass]; i++) begin
        if (i > 0) begin
          @(negedge clk);
          clear = 1'b0;
          while (next_random() % 3 == 0) begin
            valid = 1'b0;
            @(negedge clk);
          end
        end
        valid  = 1'b1;
        data   = pulse_data[pass_start[pass] + i];
        weight = pulse_weight[pass_start[pass] + i];
      end
      @(negedge clk);
      clear = 1'b0;
      valid = 1'b0;
      data  = '1;

      // the last pulse was taken one edge ago, the energy is final two edges later
      repeat (2) @(negedge clk);
      for (int wait_cycle = 0; wait_cycle < 6; wait_cycle++) begin
        if (energy !== pass_energy[pass]) begin
          $display("ERROR pass %0d, %0d cycles after the last pulse: energy %h, expected %h",
                   pass, wait_cycle + 3, energy, pass_energy[pass]);
          errors++;
        end
        @(negedge clk);
      end
    end

    if (passes == 0) begin
      $display("ERROR no passes read");
      errors++;
    end
    $display("%0d passes, %0d pulses checked", passes, pulses);
    if (errors == 0) begin
      $display("UNIT PASS fce_energy");
    end else begin
      $display("UNIT FAIL fce_energy (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
