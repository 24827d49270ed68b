`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  MAX_SHIFTS = 4096;
  localparam int  EXTRA_SHIFTS = 200;      // pattern bits seen at scan_out of the longest chain
  localparam real SMP_PERIOD  = 8.0128;
  localparam real EST_PERIOD  = 8.3333;
  localparam real APB_PERIOD  = 20.8333;
  localparam real SCAN_PERIOD = 40.0;

  logic        clk_smp = 1'b0;
  logic        clk_est = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        rst_est_n = 1'b1;
  logic        presetn = 1'b1;

  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_sos = 1'b0;
  logic        smp_eos = 1'b0;
  logic [15:0] sts_pol = '0;
  logic        sts_valid = 1'b0;
  logic        res_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_cap_smp = 1'b0;
  logic        scan_cap_est = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         sts_ready;
  wire  [31:0] res_data;
  wire         res_valid;
  wire         res_irq;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  fornacite_ce dut (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_sos      (smp_sos),
    .smp_eos      (smp_eos),
    .clk_est      (clk_est),
    .rst_est_n    (rst_est_n),
    .sts_pol      (sts_pol),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_irq      (res_irq),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_cap_smp (scan_cap_smp),
    .scan_cap_est (scan_cap_est),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // They keep running in shift, where they clock the controllers' own flops alone.
  initial begin
    #1.3;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  initial begin
    #2.9;
    forever #(EST_PERIOD / 2) clk_est = ~clk_est;
  end

  initial begin
    #4.1;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // CHAIN SETUP
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int shifts;

  initial begin
    int value;
    $timeformat(-9, 1, " ns", 10);
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), value)) begin
        $display("no inversion given for chain %0d", i);
        $display("BENCH FAIL");
        $finish;
      end
      inverted[i] = value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("no length given for chain %0d", i);
        $display("BENCH FAIL");
        $finish;
      end
      length[i] = value;
      if (length[i] < 1 || length[i] + EXTRA_SHIFTS > MAX_SHIFTS) begin
        $display("chain %0d: length %0d out of range", i, length[i]);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[i] > longest) longest = length[i];
    end
    shifts = longest + EXTRA_SHIFTS;
  end

  // PATTERN
  // Each chain gets its own pseudo-random stream, so that a shift too many or too few shows as mismatches.
  logic [MAX_SHIFTS-1:0] pattern [CHAINS];
  logic [MAX_SHIFTS-1:0] observed [CHAINS];

  task automatic make_patterns();
    logic [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
      for (int t = 0; t < MAX_SHIFTS; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[i][t] = state[0];
      end
      // The bit left in the last flop is 1, so that the scan_en gate is seen to block it.
      pattern[i][shifts - length[i]] = 1'b1;
      // The first two bits are 1 and the preload leaves zeros, so a chain that misses an entry shows it.
      pattern[i][0] = 1'b1;
      pattern[i][1] = 1'b1;
    end
  endtask

  // SHIFT
  // scan_out is strobed just before each rising edge, when it shows the bit shifted in length cycles earlier.
  int errors [CHAINS];
  int compared [CHAINS];

  task automatic shift_all();
    logic expected;
    for (int t = 0; t < shifts; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][t];
      end
      #(SCAN_PERIOD * 3 / 8);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][t] = scan_out[i];
        if (t >= length[i]) begin
          expected = pattern[i][t - length[i]] ^ inverted[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (errors[i] <= 5) begin
              $display("%t chain %0d shift %0d: scan_out %b, expected %b", $realtime, i, t, scan_out[i], expected);
            end
          end
        end
      end
      #(SCAN_PERIOD / 8);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
  endtask

  // Reports the shift count at which the stream seen at scan_out matches the pattern, if any does.
  task automatic find_length(input int i);
    int agreeing;
    bit found = 1'b0;
    for (int offset = 1; offset < shifts - 64; offset++) begin
      agreeing = 0;
      for (int t = offset; t < shifts; t++) begin
        if (observed[i][t] === (pattern[i][t - offset] ^ inverted[i])) agreeing++;
      end
      if (agreeing == shifts - offset) begin
        $display("chain %0d: pattern seen after %0d shifts, expected %0d", i, offset, length[i]);
        found = 1'b1;
      end
    end
    if (!found) begin
      $display("chain %0d: the pattern is not seen intact at any shift count", i);
    end
  endtask

  // TEST MODE ENTRY
  // The two scan_clk pulses only open the root switches' test sides, so the chains shift from the first pulse
  // of shift_all.
  task automatic enter_test_mode();
    scan_mode = 1'b1;
    fork
      repeat (2) @(posedge clk_smp);
      repeat (2) @(posedge clk_est);
      repeat (2) @(posedge pclk);
    join
    repeat (2) begin
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
  endtask

  // SEQUENCE
  int failures = 0;
  logic [7:0] last_bits;

  initial begin
    // This fall of scan_mode clears the switches' test pairs out of their unknown start state.
    #1;
    scan_mode = 1'b0;
    make_patterns();

    // switches and controllers settle in functional mode with scan_clk held low
    #200;

    // PRELOAD
    // scan_en is raised in functional mode, so the functional clocks fill every chain with zeros from scan_in.
    scan_en = 1'b1;
    repeat (longest + 8) @(posedge pclk);

    enter_test_mode();
    shift_all();

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits compared, %0d errors",
               i, length[i], inverted[i], compared[i], errors[i]);
      if (errors[i] > 0) begin
        failures++;
        find_length(i);
      end
    end

    // SCAN_EN LOW
    #(SCAN_PERIOD / 4);
    for (int i = 0; i < CHAINS; i++) begin
      last_bits[i] = 1'b1 ^ inverted[i];
    end
    if (scan_out !== last_bits) begin
      $display("%t scan_out %b before scan_en falls, expected %b", $realtime, scan_out, last_bits);
      failures++;
    end

    scan_en = 1'b0;
    repeat (20) begin
      #(SCAN_PERIOD / 4);
      if (scan_out !== 8'h00) begin
        $display("%t scan_out %b with scan_en low in capture mode", $realtime, scan_out);
        failures++;
      end
    end

    scan_mode = 1'b0;
    repeat (20) begin
      #(SCAN_PERIOD / 4);
      if (scan_out !== 8'h00) begin
        $display("%t scan_out %b with scan_en low in functional mode", $realtime, scan_out);
        failures++;
      end
    end

    // RESULT
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
