`timescale 1ns/10ps

module reset_x_tb;

  localparam real SMP_PERIOD  = 8.0128;
  localparam real EST_PERIOD  = 8.3333;
  localparam real APB_PERIOD  = 20.8333;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  RESET_CYCLES  = 8;       // pclk cycles, the specified minimum
  localparam int  SETTLE_CYCLES = 3;       // pclk cycles for the slowest synchronizer path
  localparam int  IDLE_CYCLES   = 300;     // pclk cycles
  localparam int  STOP_CYCLES   = 20;      // pclk cycles that clk_smp stays stopped after the release

  logic        clk_smp = 1'b0;
  logic        clk_est = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_est_n = 1'b0;
  logic        presetn = 1'b0;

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
  logic        scan_mode = 1'b0;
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

  // CLOCKS
  // With +smp_stopped, clk_smp has no edge from time 0 until after the release, as before the synthesizer starts.
  bit smp_stopped = 1'b0;
  bit smp_running = 1'b1;

  initial begin
    smp_stopped = $test$plusargs("smp_stopped");
    smp_running = !smp_stopped;
    #1.3;
    forever begin
      #(SMP_PERIOD / 2);
      clk_smp = smp_running ? ~clk_smp : 1'b0;
    end
  end

  initial begin
    #2.9;
    forever #(EST_PERIOD / 2) clk_est = ~clk_est;
  end

  initial begin
    #4.1;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #5.7;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // CONTROL OUTPUTS
  wire [12:0] control = {sts_ready, res_valid, res_irq, apb_pready, apb_pslverr, scan_out};

  bit checking = 1'b0;
  int control_errors = 0;

  task automatic check_control(input string when);
    if ($isunknown(control)) begin
      control_errors++;
      if (control_errors <= 20) begin
        $display("%t %s: sts_ready %b res_valid %b res_irq %b apb_pready %b apb_pslverr %b scan_out %b",
                 $realtime, when, sts_ready, res_valid, res_irq, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(control) begin
    if (checking) begin
      check_control("control output change");
    end
  end

  // ROOT CLOCKS
  // The root switches must give known root clocks through every reset, also with clk_smp stopped through it,
  // although the reset synchronizers hide an unknown root edge from the control outputs.
  wire [2:0] roots = {dut.smp_root, dut.est_root, dut.pclk_root};
  int root_errors = 0;

  always @(roots) begin
    if ($realtime > 0 && $isunknown(roots)) begin
      root_errors++;
      if (root_errors <= 20) begin
        $display("%t root clocks smp %b est %b pclk %b", $realtime, roots[2], roots[1], roots[0]);
      end
    end
  end

  // DATA OUTPUTS
  // Unknown data bits are listed, not failed.
  logic [31:0] res_data_unknown = '0;
  logic [31:0] apb_prdata_unknown = '0;

  task automatic note_data();
    for (int i = 0; i < 32; i++) begin
      if (res_data[i] === 1'bx || res_data[i] === 1'bz) res_data_unknown[i] = 1'b1;
      if (apb_prdata[i] === 1'bx || apb_prdata[i] === 1'bz) apb_prdata_unknown[i] = 1'b1;
    end
  endtask

  always @(res_data or apb_prdata) begin
    if (checking) begin
      note_data();
    end
  end

  // SEQUENCE
  real check_start;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #(RESET_CYCLES * APB_PERIOD);
    rst_smp_n = 1'b1;
    rst_est_n = 1'b1;
    presetn = 1'b1;
    $display("%t resets released after %0d pclk periods", $realtime, RESET_CYCLES);

    if (smp_stopped) begin
      repeat (STOP_CYCLES) @(posedge pclk);
      smp_running = 1'b1;
      $display("%t clk_smp started %0d pclk periods after the release", $realtime, STOP_CYCLES);
    end

    repeat (SETTLE_CYCLES) @(posedge pclk);
    #(APB_PERIOD / 4);
    checking = 1'b1;
    check_start = $realtime;
    check_control("synchronizers passed");
    note_data();

    repeat (IDLE_CYCLES) @(posedge pclk);
    #(APB_PERIOD / 4);
    check_control("end of idle");

    // RESULT
    $display("control outputs checked from %0.1f ns to %0.1f ns", check_start, $realtime);
    $display("final: sts_ready %b res_valid %b res_irq %b apb_pready %b apb_pslverr %b scan_out %b",
             sts_ready, res_valid, res_irq, apb_pready, apb_pslverr, scan_out);
    $display("data bits ever unknown: res_data %h apb_prdata %h", res_data_unknown, apb_prdata_unknown);
    $display("final data: res_data %h apb_prdata %h", res_data, apb_prdata);
    if (control_errors == 0 && root_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d unknown control output events, %0d unknown root clock events", control_errors, root_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
