// Sample clock domain: segment framing, real-time correlation and the first-pass CIR.
module fce_sample_domain #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shared_rst_n,
  input  logic        pclk_shared_rst_n,
  input  logic        test_enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sos,
  input  logic        smp_eos,
  input  logic        cfg_enable,
  input  logic        cfg_ready,
  input  logic [7:0]  cfg_win_start,
  input  logic [1:0]  cfg_pass_limit,
  input  logic [15:0] cfg_thr_scale,
  output logic [7:0]  frame_win_start,
  output logic [1:0]  frame_pass_limit,
  output logic [15:0] frame_thr_scale,
  output logic        frame_busy,
  input  logic        frame_done_toggle,
  input  logic        frame_kept,
  output logic [2:0]  overrun_count,
  input  logic        pol_valid,
  input  logic [16:0] pol_data,
  output logic        pol_pop,
  output logic        sample_valid,
  output logic [84:0] sample_data,
  input  logic        sample_full,      // never set in operation, checked inside the FIFO
  output logic        cir_write,
  output logic [7:0]  cir_addr,
  output logic [31:0] cir_data,
  output logic        first_pass_toggle
);

  localparam int GROUPS = TAPS / 8;

  logic               word_valid;
  logic               word_first;
  logic               word_last;
  logic [31:0]        word_data;
  logic               flush;
  logic               pulse_valid;
  logic               pulse_first;
  logic               pulse_last;
  logic [63:0]        pulse_data;
  logic [15:0]        pulse_weight;
  logic               pulse_write;
  logic               correlator_clear;
  logic               segment_start;
  logic               read_start;
  logic               polarity;
  logic               polarity_valid;
  logic               writer_idle;
  logic               aligned_valid;
  logic               aligned_last;
  logic [63:0]        aligned_data;
  logic [15:0]        aligned_weight;
  logic [GROUPS-1:0]  aligned_sign_valid;
  logic [GROUPS-1:0]  aligned_negative;
  logic               rotate;
  logic signed [17:0] tap0_i;
  logic signed [17:0] tap0_q;

  // SEGMENTS
  fce_segment_control u_segment_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .shared_rst_n      (shared_rst_n),
    .pclk_shared_rst_n (pclk_shared_rst_n),
    .test_enable       (test_enable),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_sos           (smp_sos),
    .smp_eos           (smp_eos),
    .cfg_enable        (cfg_enable),
    .cfg_ready         (cfg_ready),
    .cfg_win_start     (cfg_win_start),
    .cfg_pass_limit    (cfg_pass_limit),
    .cfg_thr_scale     (cfg_thr_scale),
    .frame_win_start   (frame_win_start),
    .frame_pass_limit  (frame_pass_limit),
    .frame_thr_scale   (frame_thr_scale),
    .frame_busy        (frame_busy),
    .frame_done_toggle (frame_done_toggle),
    .frame_kept        (frame_kept),
    .overrun_count     (overrun_count),
    .writer_idle       (writer_idle),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_data         (word_data),
    .flush             (flush),
    .pulse_valid       (pulse_valid),
    .pulse_first       (pulse_first),
    .pulse_last        (pulse_last),
    .pulse_data        (pulse_data),
    .pulse_weight      (pulse_weight),
    .pulse_write       (pulse_write),
    .correlator_clear  (correlator_clear),
    .segment_start     (segment_start),
    .read_start        (read_start),
    .polarity          (polarity),
    .polarity_valid    (polarity_valid),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data)
  );

  fce_polarity_reader u_polarity_reader (
    .clk            (clk),
    .rst_n          (shared_rst_n),
    .test_enable    (test_enable),
    .segment_start  (segment_start),
    .read_start     (read_start),
    .early_end      (flush),
    .pulse_taken    (pulse_write),
    .fifo_valid     (pol_valid),
    .fifo_data      (pol_data),
    .fifo_pop       (pol_pop),
    .polarity       (polarity),
    .polarity_valid (polarity_valid)
  );

  // REAL-TIME DATAPATH
  fce_front_end u_front_end (
    .clk          (clk),
    .rst_n        (shared_rst_n),
    .test_enable  (test_enable),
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

  fce_aligner #(
    .TAPS        (TAPS),
    .CLOCK_GATES (1'b1)
  ) u_aligner (
    .clk            (clk),
    .rst_n          (shared_rst_n),
    .test_enable    (test_enable),
    .offset         (frame_win_start),
    .in_valid       (pulse_write),
    .in_first       (pulse_first),
    .in_last        (pulse_last),
    .in_data        (pulse_data),
    .in_weight      (pulse_weight),
    .in_polarity    (polarity),
    .flush          (flush),
    .out_valid      (aligned_valid),
    .out_last       (aligned_last),
    .out_data       (aligned_data),
    .out_weight     (aligned_weight),
    .out_sign_valid (aligned_sign_valid),
    .out_negative   (aligned_negative)
  );

  fce_correlator #(
    .TAPS (TAPS)
  ) u_rt_correlator (
    .clk            (clk),
    .rst_n          (shared_rst_n),
    .test_enable    (test_enable),
    .clear          (correlator_clear),
    .acc_valid      (aligned_valid),
    .acc_data       (aligned_data),
    .acc_weight     (aligned_weight),
    .acc_sign_valid (aligned_sign_valid),
    .acc_negative   (aligned_negative),
    .rotate         (rotate),
    .tap0_i         (tap0_i),
    .tap0_q         (tap0_q)
  );

  // FIRST-PASS CIR
  fce_first_pass #(
    .TAPS (TAPS)
  ) u_first_pass (
    .clk               (clk),
    .rst_n             (shared_rst_n),
    .test_enable       (test_enable),
    .aligned_last      (aligned_valid & aligned_last),
    .tap0_i            (tap0_i),
    .tap0_q            (tap0_q),
    .rotate            (rotate),
    .writer_idle       (writer_idle),
    .cir_write         (cir_write),
    .cir_addr          (cir_addr),
    .cir_data          (cir_data),
    .first_pass_toggle (first_pass_toggle)
  );

endmodule
