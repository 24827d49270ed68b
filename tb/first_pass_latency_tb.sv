`timescale 1ns/1ps

module first_pass_latency_tb;

  localparam realtime SMP_PERIOD = 8.0128;
  localparam realtime EST_PERIOD = 8.3333;
  localparam realtime PCLK_PERIOD = 20.8333;

  // DESIGN PORTS
  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_sos = 1'b0;
  logic        smp_eos = 1'b0;
  logic        clk_est = 1'b0;
  logic        rst_est_n = 1'b0;
  logic [15:0] sts_pol = '0;
  logic        sts_valid = 1'b0;
  logic        sts_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        res_irq;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_cap_smp = 1'b0;
  logic        scan_cap_est = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fornacite_ce dut (.*);

  int errors = 0;
  int window_taps = 0;
  int margin = 16;      // clk_smp cycles allowed beyond the window

  // CLOCKS
  initial forever #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;
  initial forever #(EST_PERIOD / 2.0) clk_est = !clk_est;
  initial forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  initial forever #20.0 scan_clk = !scan_clk;

  // Inputs change and outputs are read on falling edges, clear of the design's rising edges.

  // STS WORDS
  int sts_words_left = 0;

  always @(negedge clk_est) begin
    if (sts_valid && sts_ready) begin
      sts_words_left--;
      sts_pol = 16'($urandom);
    end
    sts_valid = sts_words_left > 0;
  end

  // CIR STORE A WRITE PORT
  longint smp_edges = 0;
  longint eos_edge = -1;
  int     tap_writes = 0;
  int     latency = -1;

  always @(posedge clk_smp) begin
    smp_edges++;
  end

  // a level seen here is taken on the next rising edge
  always @(negedge clk_smp) begin
    if (smp_valid && smp_eos) begin
      eos_edge = smp_edges + 1;
      tap_writes = 0;
      latency = -1;
    end
    if (eos_edge >= 0 && dut.u_cir_ram_a.write_enable) begin
      tap_writes++;
      if (int'(dut.u_cir_ram_a.write_addr[5:0]) == window_taps - 1) begin
        latency = int'(smp_edges + 1 - eos_edge);
      end
    end
  end

  // APB
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic segment_at(int window_start);
    logic [31:0] unused;
    int          records = 0;
    apb(1'b1, 12'h000, 32'h0, unused);
    apb(1'b1, 12'h004, 32'(window_start), unused);
    apb(1'b1, 12'h000, 32'h1, unused);
    sts_words_left = 128;
    repeat (400) @(posedge clk_smp);

    // full segment of random samples
    for (int i = 0; i < 4096; i++) begin
      @(negedge clk_smp);
      smp_valid = 1'b1;
      smp_sos = (i == 0);
      smp_eos = (i == 4095);
      smp_data = 32'($urandom);
    end
    @(negedge clk_smp);
    smp_valid = 1'b0;
    smp_eos = 1'b0;

    // the record ends the frame
    while (records < 4) begin
      @(negedge clk_est);
      if (res_valid && res_ready) begin
        records++;
      end
    end
    repeat (40) @(posedge clk_smp);

    if (latency < 0) begin
      $display("WIN_START %0d: last tap %0d never written", window_start, window_taps - 1);
      errors++;
    end else begin
      $display("WIN_START %0d: last tap written %0d clk_smp cycles after smp_eos (limit %0d), %0d writes",
               window_start, latency, window_taps + margin, tap_writes);
      if (latency > window_taps + margin) begin
        errors++;
      end
      if (tap_writes != window_taps) begin
        $display("WIN_START %0d: %0d tap writes, expected %0d", window_start, tap_writes, window_taps);
        errors++;
      end
    end
  endtask

  initial begin
    logic [31:0] params;
    void'($value$plusargs("margin=%d", margin));
    fork
      begin
        #2_000_000.0;
        $display("watchdog: no result after 2 ms");
        $display("FAIL");
        $finish;
      end
    join_none
    #200.0;
    rst_smp_n = 1'b1;
    rst_est_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    apb(1'b0, 12'h018, 32'h0, params);
    window_taps = int'(params[7:0]);
    $display("WINDOW_TAPS %0d", window_taps);
    segment_at(0);
    segment_at(100);
    segment_at(255);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
