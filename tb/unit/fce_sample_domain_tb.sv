// Sample domain with its STS port and both FIFOs, run on full segments from the test cases.
`timescale 1ns / 1ps

module fce_sample_domain_tb #(
  parameter int TAPS = 32
);

  localparam real SMP_PERIOD = 8.0128;
  localparam real EST_PERIOD = 8.3333;
  localparam int  MAX_CASES  = 16;

  logic        clk_smp = 1'b0;
  logic        clk_est = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_sos = 1'b0;
  logic        smp_eos = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [7:0]  cfg_win_start = '0;
  logic [7:0]  frame_win_start;
  logic [1:0]  frame_pass_limit;
  logic [15:0] frame_thr_scale;
  logic        frame_busy;
  logic        frame_done_toggle = 1'b0;
  logic [2:0]  overrun_count;
  logic        pol_valid;
  logic [16:0] pol_data;
  logic        pol_pop;
  logic        sample_valid;
  logic [84:0] sample_data;
  logic        sample_full;
  logic        cir_write;
  logic [7:0]  cir_addr;
  logic [31:0] cir_data;
  logic        first_pass_toggle;
  logic [15:0] sts_pol = '0;
  logic        sts_valid = 1'b0;
  logic        sts_ready;
  logic        sts_fifo_valid;
  logic [16:0] sts_fifo_data;
  logic        sts_fifo_full;
  logic        entry_valid;
  logic [84:0] entry_data;

  int errors = 0;
  int cases = 0;

  initial begin
    void'($value$plusargs("cases=%d", cases));
  end

  initial forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  initial forever #(EST_PERIOD / 2.0) clk_est = ~clk_est;

  // DESIGN
  fce_sample_domain #(
    .TAPS (TAPS)
  ) u_sample_domain (
    .clk               (clk_smp),
    .rst_n             (rst_n),
    .shared_rst_n      (rst_n),
    .pclk_shared_rst_n (rst_n),
    .test_enable       (1'b0),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_sos           (smp_sos),
    .smp_eos           (smp_eos),
    .cfg_enable        (cfg_enable),
    .cfg_ready         (rst_n),
    .cfg_win_start     (cfg_win_start),
    .cfg_pass_limit    (2'd3),
    .cfg_thr_scale     (16'h0100),
    .frame_win_start   (frame_win_start),
    .frame_pass_limit  (frame_pass_limit),
    .frame_thr_scale   (frame_thr_scale),
    .frame_busy        (frame_busy),
    .frame_done_toggle (frame_done_toggle),
    .frame_kept        (1'b0),
    .overrun_count     (overrun_count),
    .pol_valid         (pol_valid),
    .pol_data          (pol_data),
    .pol_pop           (pol_pop),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_full       (sample_full),
    .cir_write         (cir_write),
    .cir_addr          (cir_addr),
    .cir_data          (cir_data),
    .first_pass_toggle (first_pass_toggle)
  );

  fce_sts_port u_sts_port (
    .clk        (clk_est),
    .rst_n      (rst_n),
    .sts_pol    (sts_pol),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .fifo_valid (sts_fifo_valid),
    .fifo_data  (sts_fifo_data),
    .fifo_full  (sts_fifo_full)
  );

  fce_async_fifo #(
    .WIDTH      (17),
    .DEPTH_LOG2 (4)
  ) u_polarity_fifo (
    .write_clk   (clk_est),
    .write_rst_n (rst_n),
    .test_enable (1'b0),
    .write_valid (sts_fifo_valid),
    .write_data  (sts_fifo_data),
    .write_full  (sts_fifo_full),
    .read_clk    (clk_smp),
    .read_rst_n  (rst_n),
    .read_valid  (pol_valid),
    .read_data   (pol_data),
    .read_pop    (pol_pop)
  );

  fce_async_fifo #(
    .WIDTH      (85),
    .DEPTH_LOG2 (3)
  ) u_sample_fifo (
    .write_clk   (clk_smp),
    .write_rst_n (rst_n),
    .test_enable (1'b0),
    .write_valid (sample_valid),
    .write_data  (sample_data),
    .write_full  (sample_full),
    .read_clk    (clk_est),
    .read_rst_n  (rst_n),
    .read_valid  (entry_valid),
    .read_data   (entry_data),
    .read_pop    (1'b1)
  );

  // CASE DATA
  // Files come from the reference model: words, polarities, front-end weights and pass-0 taps per case.
  logic [31:0] samples  [MAX_CASES * 4096];
  logic [15:0] polarity [MAX_CASES * 128];
  logic [15:0] weights  [MAX_CASES * 2048];
  logic [31:0] taps     [MAX_CASES * TAPS];
  logic [7:0]  windows  [MAX_CASES];

  // SECURE ELEMENT
  logic [15:0] sts_words [$];

  always @(posedge clk_est) begin
    if (sts_valid && sts_ready) begin
      void'(sts_words.pop_front());
    end
    #0.5;
    sts_valid = rst_n && sts_words.size() > 0;
    sts_pol   = sts_words.size() > 0 ? sts_words[0] : '0;
  end

  // SAMPLE FIFO MONITOR
  int          entry_case = -1;
  int          entry_count = 0;
  logic [84:0] entry;

  always @(posedge clk_est) begin
    if (entry_valid && rst_n) begin
      entry = entry_data;
      if (entry_case < 0) begin
        $display("ERROR FIFO entry %h outside an accepted segment", entry);
        errors++;
      end else begin
        check_entry(entry_case, entry_count, entry);
        entry_count++;
      end
    end
  end

  task automatic check_entry(input int index, input int pulse, input logic [84:0] entry);
    logic [63:0] data;
    logic [15:0] weight;
    logic        negative;
    data     = {samples[4096 * index + 2 * pulse + 1], samples[4096 * index + 2 * pulse]};
    weight   = weights[2048 * index + pulse];
    negative = polarity[128 * index + pulse / 16][pulse % 16];
    if (pulse > 2047 || entry[63:0] !== data || entry[79:64] !== weight || entry[80] !== negative
        || entry[81] !== (pulse == 0) || entry[82] !== (pulse == 2047) || entry[84:83] !== 2'b00) begin
      if (errors < 20) begin
        $display("ERROR case %0d entry %0d: %h, expected data %h weight %h polarity %b", index, pulse, entry, data, weight, negative);
      end
      errors++;
    end
  endtask

  // CIR STORE A MONITOR
  int smp_cycle = 0;
  int eos_cycle = 0;
  int last_write_cycle = 0;
  int writes = 0;
  int write_case = 0;
  int worst_latency = 0;

  always @(posedge clk_smp) begin
    smp_cycle++;
    if (smp_valid && smp_eos) begin
      eos_cycle = smp_cycle;
    end
    if (cir_write) begin
      if (cir_addr !== 8'(64 * (write_case % 4) + writes % TAPS) || cir_data !== taps[TAPS * write_case + writes % TAPS]) begin
        $display("ERROR case %0d write %0d: address %0d data %h, expected %0d %h", write_case, writes,
                 cir_addr, cir_data, 64 * (write_case % 4) + writes % TAPS, taps[TAPS * write_case + writes % TAPS]);
        errors++;
      end
      writes++;
      last_write_cycle = smp_cycle;
    end
  end

  // SAMPLE PORT
  task automatic smp_cycle_end();
    @(posedge clk_smp);
    #1;
    smp_valid = 1'b0;
    smp_sos   = 1'b0;
    smp_eos   = 1'b0;
  endtask

  task automatic send_words(input int index, input int length);
    for (int word = 0; word < length; word++) begin
      smp_valid = 1'b1;
      smp_sos   = word == 0;
      smp_eos   = word == length - 1;
      smp_data  = index >= 0 ? samples[4096 * index + word] : 32'(word * 2654435761);
      smp_cycle_end();
    end
  endtask

  task automatic queue_polarity(input int index);
    for (int word = 0; word < 128; word++) begin
      sts_words.push_back(index >= 0 ? polarity[128 * index + word] : 16'(word * 40503));
    end
  endtask

  task automatic run_case(input int index);
    bit toggle;
    int latency;
    // the window is written with EN at 0, as the APB port requires
    cfg_enable = 1'b0;
    repeat (6) smp_cycle_end();
    cfg_win_start = windows[index];
    cfg_enable    = 1'b1;
    repeat (20) smp_cycle_end();
    entry_case  = index;
    entry_count = 0;
    writes      = 0;
    write_case  = index;
    toggle      = first_pass_toggle;
    send_words(index, 4096);
    for (int wait_cycles = 0; wait_cycles < 400 && first_pass_toggle == toggle; wait_cycles++) begin
      smp_cycle_end();
    end
    repeat (20) smp_cycle_end();
    latency = last_write_cycle - eos_cycle;
    if (latency > worst_latency) worst_latency = latency;
    $display("case %0d: window start %0d, %0d entries, %0d CIR writes, last write %0d cycles after smp_eos",
             index, windows[index], entry_count, writes, latency);
    if (first_pass_toggle == toggle || writes != TAPS || entry_count != 2048) begin
      $display("ERROR case %0d incomplete", index);
      errors++;
    end
    if (latency > TAPS + 16) begin
      $display("ERROR first-pass latency %0d over %0d", latency, TAPS + 16);
      errors++;
    end
    entry_case = -1;
  endtask

  task automatic end_frame();
    frame_done_toggle = ~frame_done_toggle;
    repeat (8) smp_cycle_end();
    if (frame_busy) begin
      $display("ERROR frame_busy after the done toggle");
      errors++;
    end
  endtask

  initial begin
    #1;
    #(cases * 60us + 100us);
    $display("UNIT FAIL fce_sample_domain (time-out)");
    $fatal(1);
  end

  initial begin
    logic [2:0] overrun;

    if (cases < 1 || cases > MAX_CASES) begin
      $display("UNIT FAIL fce_sample_domain (no +cases=N)");
      $fatal(1);
    end
    $readmemh("samples.hex", samples, 0, 4096 * cases - 1);
    $readmemh("polarity.hex", polarity, 0, 128 * cases - 1);
    $readmemh("weights.hex", weights, 0, 2048 * cases - 1);
    $readmemh("taps.hex", taps, 0, TAPS * cases - 1);
    $readmemh("windows.hex", windows, 0, cases - 1);

    #1 rst_n = 1'b0;
    #(5 * EST_PERIOD);
    rst_n = 1'b1;
    cfg_enable = 1'b1;
    repeat (10) smp_cycle_end();

    for (int index = 0; index < cases; index++) begin
      // An ignored segment before the second case and a dropped one after it.
      if (index == 1) begin
        cfg_enable = 1'b0;
        repeat (6) smp_cycle_end();
        queue_polarity(-1);
        send_words(-1, 700);
        cfg_enable = 1'b1;
        repeat (6) smp_cycle_end();
      end
      queue_polarity(index);
      run_case(index);
      if (index == 1) begin
        overrun = overrun_count;
        queue_polarity(-1);
        send_words(-1, 4096);
        repeat (4) smp_cycle_end();
        if (overrun_count == overrun) begin
          $display("ERROR segment during a frame was not dropped");
          errors++;
        end
      end
      end_frame();
      repeat (200) smp_cycle_end();
    end

    $display("worst first-pass latency %0d clk_smp cycles, limit %0d", worst_latency, TAPS + 16);
    if (errors == 0) begin
      $display("UNIT PASS fce_sample_domain TAPS=%0d", TAPS);
    end else begin
      $display("UNIT FAIL fce_sample_domain TAPS=%0d (%0d errors)", TAPS, errors);
      $fatal(1);
    end
    $finish(0);
  end

endmodule
