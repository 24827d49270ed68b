// Fornacite-CE: clipping-aware STS channel estimator.
`ifndef FCE_WINDOW_TAPS
`define FCE_WINDOW_TAPS 24
`endif

module fornacite_ce #(
  parameter int WINDOW_TAPS = `FCE_WINDOW_TAPS
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sos,
  input  logic        smp_eos,
  input  logic        clk_est,
  input  logic        rst_est_n,
  input  logic [15:0] sts_pol,
  input  logic        sts_valid,
  output logic        sts_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_irq,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_cap_smp,
  input  logic        scan_cap_est,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAPS   = WINDOW_TAPS;
  localparam int GROUPS = TAPS / 8;

  // clock roots
  logic smp_root;
  logic est_root;
  logic pclk_root;
  logic pclk_func_gated;
  logic pclk_test_gated;
  logic pclk_test_on;

  // resets, by domain and by the resets they combine
  logic smp_rst_n;
  logic smp_est_rst_n;
  logic smp_pclk_rst_n;
  logic est_rst_n;
  logic est_smp_rst_n;
  logic est_pclk_rst_n;
  logic pclk_rst_n;
  logic pclk_est_rst_n;
  logic pclk_smp_rst_n;
  logic rst_smp_est_in_n;
  logic rst_smp_pclk_in_n;
  logic rst_est_smp_in_n;
  logic rst_est_pclk_in_n;
  logic rst_pclk_est_in_n;
  logic rst_pclk_smp_in_n;

  // configuration and status
  logic        cfg_enable;
  logic        cfg_ready;
  logic        irq_enable;
  logic        irq_clear_toggle;
  logic [7:0]  cfg_win_start;
  logic [1:0]  cfg_pass_limit;
  logic [15:0] cfg_thr_scale;
  logic [7:0]  frame_win_start;
  logic [1:0]  frame_pass_limit;
  logic [15:0] frame_thr_scale;
  logic        frame_busy;
  logic        frame_done_toggle;
  logic        frame_held;
  logic        frame_kept;
  logic [2:0]  drop_count;
  logic [2:0]  overrun_count;
  logic        first_pass_toggle;

  // polarity path
  logic        sts_fifo_valid;
  logic [16:0] sts_fifo_data;
  logic        sts_fifo_full;
  logic        pol_valid;
  logic [16:0] pol_data;
  logic        pol_pop;

  // sample path
  logic        sample_valid;
  logic [84:0] sample_data;
  logic        sample_full;
  logic        entry_valid;
  logic [84:0] entry_data;
  logic        entry_pop;

  // CIR store A
  logic        cir_a_write;
  logic [7:0]  cir_a_write_addr;
  logic [31:0] cir_a_write_data;
  logic        cir_a_read;
  logic [7:0]  cir_a_read_addr;
  logic [31:0] cir_a_read_data;

  // segment and side stores
  logic        store_write;
  logic [10:0] store_pulse;
  logic [63:0] store_data;
  logic [15:0] store_weight;
  logic        store_polarity;
  logic        segment_start;
  logic        segment_complete;
  logic        segment_failed;
  logic [1:0]  segment_status;
  logic [25:0] store_energy;
  logic [3:0]  bank_enable;
  logic        bank_write;
  logic [8:0]  segment_addr;
  logic [63:0] segment_wdata;
  logic [63:0] segment_rdata [4];
  logic [7:0]  side_addr;
  logic [47:0] side_wdata;
  logic [47:0] side_wmask;
  logic [47:0] side_rdata [4];

  // refinement datapath
  logic               broadcast_valid;
  logic               broadcast_first;
  logic               broadcast_last;
  logic [63:0]        broadcast_data;
  logic [15:0]        broadcast_weight;
  logic               broadcast_polarity;
  logic               aligned_valid;
  logic               aligned_last;
  logic [63:0]        aligned_data;
  logic [15:0]        aligned_weight;
  logic [GROUPS-1:0]  aligned_sign_valid;
  logic [GROUPS-1:0]  aligned_negative;
  logic               pass_clear;
  logic               read_start;
  logic               read_stop;
  logic               rotate;
  logic signed [17:0] tap0_i;
  logic signed [17:0] tap0_q;
  logic [25:0]        pass_energy;
  logic [7:0]         win_start;
  logic [15:0]        thr_scale;

  // outlier detector
  logic        detector_clear;
  logic        scan_start;
  logic [25:0] scan_energy;
  logic        tap_valid;
  logic [31:0] tap_word;
  logic        scan_done;
  logic        new_hits;
  logic [7:0]  strongest;
  logic [31:0] strongest_power;
  logic [7:0]  first_tap;
  logic        first_valid;
  logic [31:0] threshold;
  logic [15:0] reduction;

  // CIR store B and the record
  logic        cir_b_write;
  logic [7:0]  cir_b_write_addr;
  logic        cir_b_request;
  logic [1:0]  cir_b_slot;
  logic        cir_b_grant;
  logic        cir_b_read;
  logic [7:0]  cir_b_read_addr;
  logic [31:0] cir_b_read_data;
  logic        record_valid;
  logic [31:0] record_word [4];
  logic        record_taken;

  // CLOCKS
  fce_occ u_occ_smp (
    .func_clk       (clk_smp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (scan_cap_smp),
    .func_reset_n   (rst_smp_n),
    .clk_out        (smp_root)
  );

  fce_occ u_occ_est (
    .func_clk       (clk_est),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_enable (scan_cap_est),
    .func_reset_n   (rst_est_n),
    .clk_out        (est_root)
  );

  fce_root_switch u_pclk_switch (
    .func_clk       (pclk),
    .test_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .func_reset_n   (presetn),
    .func_gated_clk (pclk_func_gated),
    .test_gated_clk (pclk_test_gated),
    .test_on        (pclk_test_on)
  );

  fce_clock_mux u_pclk_mux (
    .clk0    (pclk_func_gated),
    .clk1    (pclk_test_gated),
    .select  (pclk_test_on),
    .clk_out (pclk_root)
  );

  // RESETS
  // A synchronizer of state shared by two domains is reset by either domain's pin.
  fce_reset_and u_rst_smp_est_and (
    .rst_a_n   (rst_smp_n),
    .rst_b_n   (rst_est_n),
    .rst_out_n (rst_smp_est_in_n)
  );

  fce_reset_and u_rst_smp_pclk_and (
    .rst_a_n   (rst_smp_n),
    .rst_b_n   (presetn),
    .rst_out_n (rst_smp_pclk_in_n)
  );

  fce_reset_and u_rst_est_smp_and (
    .rst_a_n   (rst_est_n),
    .rst_b_n   (rst_smp_n),
    .rst_out_n (rst_est_smp_in_n)
  );

  fce_reset_and u_rst_est_pclk_and (
    .rst_a_n   (rst_est_n),
    .rst_b_n   (presetn),
    .rst_out_n (rst_est_pclk_in_n)
  );

  fce_reset_and u_rst_pclk_est_and (
    .rst_a_n   (presetn),
    .rst_b_n   (rst_est_n),
    .rst_out_n (rst_pclk_est_in_n)
  );

  fce_reset_and u_rst_pclk_smp_and (
    .rst_a_n   (presetn),
    .rst_b_n   (rst_smp_n),
    .rst_out_n (rst_pclk_smp_in_n)
  );

  fce_reset_sync u_rst_smp (
    .clk       (smp_root),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n)
  );

  fce_reset_sync u_rst_smp_est (
    .clk       (smp_root),
    .rst_in_n  (rst_smp_est_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_est_rst_n)
  );

  fce_reset_sync u_rst_smp_pclk (
    .clk       (smp_root),
    .rst_in_n  (rst_smp_pclk_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_pclk_rst_n)
  );

  fce_reset_sync u_rst_est (
    .clk       (est_root),
    .rst_in_n  (rst_est_n),
    .scan_mode (scan_mode),
    .rst_out_n (est_rst_n)
  );

  fce_reset_sync u_rst_est_smp (
    .clk       (est_root),
    .rst_in_n  (rst_est_smp_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (est_smp_rst_n)
  );

  fce_reset_sync u_rst_est_pclk (
    .clk       (est_root),
    .rst_in_n  (rst_est_pclk_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (est_pclk_rst_n)
  );

  fce_reset_sync u_rst_pclk (
    .clk       (pclk_root),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (pclk_rst_n)
  );

  fce_reset_sync u_rst_pclk_est (
    .clk       (pclk_root),
    .rst_in_n  (rst_pclk_est_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (pclk_est_rst_n)
  );

  fce_reset_sync u_rst_pclk_smp (
    .clk       (pclk_root),
    .rst_in_n  (rst_pclk_smp_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (pclk_smp_rst_n)
  );

  // SAMPLE DOMAIN
  fce_sample_domain #(
    .TAPS (TAPS)
  ) u_sample_domain (
    .clk               (smp_root),
    .rst_n             (smp_rst_n),
    .shared_rst_n      (smp_est_rst_n),
    .pclk_shared_rst_n (smp_pclk_rst_n),
    .test_enable       (scan_en),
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
    .pol_valid         (pol_valid),
    .pol_data          (pol_data),
    .pol_pop           (pol_pop),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_full       (sample_full),
    .cir_write         (cir_a_write),
    .cir_addr          (cir_a_write_addr),
    .cir_data          (cir_a_write_data),
    .first_pass_toggle (first_pass_toggle)
  );

  // CROSSINGS
  fce_async_fifo #(
    .WIDTH      (85),
    .DEPTH_LOG2 (3)
  ) u_sample_fifo (
    .write_clk   (smp_root),
    .write_rst_n (smp_est_rst_n),
    .test_enable (scan_en),
    .write_valid (sample_valid),
    .write_data  (sample_data),
    .write_full  (sample_full),
    .read_clk    (est_root),
    .read_rst_n  (est_smp_rst_n),
    .read_valid  (entry_valid),
    .read_data   (entry_data),
    .read_pop    (entry_pop)
  );

  fce_async_fifo #(
    .WIDTH      (17),
    .DEPTH_LOG2 (4)
  ) u_polarity_fifo (
    .write_clk   (est_root),
    .write_rst_n (est_smp_rst_n),
    .test_enable (scan_en),
    .write_valid (sts_fifo_valid),
    .write_data  (sts_fifo_data),
    .write_full  (sts_fifo_full),
    .read_clk    (smp_root),
    .read_rst_n  (smp_est_rst_n),
    .read_valid  (pol_valid),
    .read_data   (pol_data),
    .read_pop    (pol_pop)
  );

  fce_sts_port u_sts_port (
    .clk        (est_root),
    .rst_n      (est_smp_rst_n),
    .sts_pol    (sts_pol),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .fifo_valid (sts_fifo_valid),
    .fifo_data  (sts_fifo_data),
    .fifo_full  (sts_fifo_full)
  );

  // CIR STORES
  fce_cir_ram u_cir_ram_a (
    .write_clk    (smp_root),
    .write_enable (cir_a_write),
    .write_addr   (cir_a_write_addr),
    .write_data   (cir_a_write_data),
    .read_clk     (est_root),
    .read_rst_n   (est_rst_n),
    .test_enable  (scan_en),
    .read_enable  (cir_a_read),
    .read_addr    (cir_a_read_addr),
    .read_data    (cir_a_read_data)
  );

  // CIR store B's output goes straight to the APB read data register, which is the port's only source.
  fce_cir_ram #(
    .CAPTURE (1'b0)
  ) u_cir_ram_b (
    .write_clk    (est_root),
    .write_enable (cir_b_write),
    .write_addr   (cir_b_write_addr),
    .write_data   (tap_word),
    .read_clk     (pclk_root),
    .read_rst_n   (pclk_rst_n),
    .test_enable  (scan_en),
    .read_enable  (cir_b_read),
    .read_addr    (cir_b_read_addr),
    .read_data    (cir_b_read_data)
  );

  // SEGMENT AND SIDE STORES
  fce_store_writer u_store_writer (
    .clk              (est_root),
    .rst_n            (est_smp_rst_n),
    .test_enable      (scan_en),
    .fifo_valid       (entry_valid),
    .fifo_data        (entry_data),
    .fifo_pop         (entry_pop),
    .store_write      (store_write),
    .store_pulse      (store_pulse),
    .store_data       (store_data),
    .store_weight     (store_weight),
    .store_polarity   (store_polarity),
    .segment_start    (segment_start),
    .segment_complete (segment_complete),
    .segment_failed   (segment_failed),
    .segment_status   (segment_status),
    .energy           (store_energy)
  );

  fce_seg_ram u_seg_ram0 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write),
    .addr        (segment_addr),
    .wdata       (segment_wdata),
    .rdata       (segment_rdata[0])
  );

  fce_seg_ram u_seg_ram1 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write),
    .addr        (segment_addr),
    .wdata       (segment_wdata),
    .rdata       (segment_rdata[1])
  );

  fce_seg_ram u_seg_ram2 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[2]),
    .write       (bank_write),
    .addr        (segment_addr),
    .wdata       (segment_wdata),
    .rdata       (segment_rdata[2])
  );

  fce_seg_ram u_seg_ram3 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[3]),
    .write       (bank_write),
    .addr        (segment_addr),
    .wdata       (segment_wdata),
    .rdata       (segment_rdata[3])
  );

  fce_side_ram u_side_ram0 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write),
    .addr        (side_addr),
    .wdata       (side_wdata),
    .wmask       (side_wmask),
    .rdata       (side_rdata[0])
  );

  fce_side_ram u_side_ram1 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write),
    .addr        (side_addr),
    .wdata       (side_wdata),
    .wmask       (side_wmask),
    .rdata       (side_rdata[1])
  );

  fce_side_ram u_side_ram2 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[2]),
    .write       (bank_write),
    .addr        (side_addr),
    .wdata       (side_wdata),
    .wmask       (side_wmask),
    .rdata       (side_rdata[2])
  );

  fce_side_ram u_side_ram3 (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .enable      (bank_enable[3]),
    .write       (bank_write),
    .addr        (side_addr),
    .wdata       (side_wdata),
    .wmask       (side_wmask),
    .rdata       (side_rdata[3])
  );

  // REFINEMENT DATAPATH
  fce_read_pipeline u_read_pipeline (
    .clk            (est_root),
    .rst_n          (est_rst_n),
    .start          (read_start),
    .stop           (read_stop),
    .reduction      (reduction),
    .store_write    (store_write),
    .store_pulse    (store_pulse),
    .store_data     (store_data),
    .store_weight   (store_weight),
    .store_polarity (store_polarity),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .segment_addr   (segment_addr),
    .segment_wdata  (segment_wdata),
    .segment_rdata  (segment_rdata),
    .side_addr      (side_addr),
    .side_wdata     (side_wdata),
    .side_wmask     (side_wmask),
    .side_rdata     (side_rdata),
    .out_valid      (broadcast_valid),
    .out_first      (broadcast_first),
    .out_last       (broadcast_last),
    .out_data       (broadcast_data),
    .out_weight     (broadcast_weight),
    .out_polarity   (broadcast_polarity)
  );

  fce_aligner #(
    .TAPS (TAPS)
  ) u_ref_aligner (
    .clk            (est_root),
    .rst_n          (est_rst_n),
    .test_enable    (scan_en),
    .offset         (win_start),
    .in_valid       (broadcast_valid),
    .in_first       (broadcast_first),
    .in_last        (broadcast_last),
    .in_data        (broadcast_data),
    .in_weight      (broadcast_weight),
    .in_polarity    (broadcast_polarity),
    .flush          (read_stop),
    .out_valid      (aligned_valid),
    .out_last       (aligned_last),
    .out_data       (aligned_data),
    .out_weight     (aligned_weight),
    .out_sign_valid (aligned_sign_valid),
    .out_negative   (aligned_negative)
  );

  fce_correlator #(
    .TAPS (TAPS)
  ) u_ref_correlator (
    .clk            (est_root),
    .rst_n          (est_rst_n),
    .test_enable    (scan_en),
    .clear          (pass_clear),
    .acc_valid      (aligned_valid),
    .acc_data       (aligned_data),
    .acc_weight     (aligned_weight),
    .acc_sign_valid (aligned_sign_valid),
    .acc_negative   (aligned_negative),
    .rotate         (rotate),
    .tap0_i         (tap0_i),
    .tap0_q         (tap0_q)
  );

  fce_energy u_ref_energy (
    .clk         (est_root),
    .rst_n       (est_rst_n),
    .test_enable (scan_en),
    .clear       (pass_clear),
    .valid       (broadcast_valid),
    .data        (broadcast_data),
    .weight      (broadcast_weight),
    .energy      (pass_energy)
  );

  fce_outlier_detector #(
    .TAPS (TAPS)
  ) u_detector (
    .clk             (est_root),
    .rst_n           (est_rst_n),
    .test_enable     (scan_en),
    .frame_start     (detector_clear),
    .scan_start      (scan_start),
    .energy          (scan_energy),
    .thr_scale       (thr_scale),
    .offset          (win_start[2:0]),
    .tap_valid       (tap_valid),
    .tap_i           (tap_word[31:16]),
    .tap_q           (tap_word[15:0]),
    .done            (scan_done),
    .new_hits        (new_hits),
    .strongest       (strongest),
    .strongest_power (strongest_power),
    .first           (first_tap),
    .first_valid     (first_valid),
    .threshold       (threshold),
    .reduction       (reduction)
  );

  // FRAME CONTROL
  fce_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk               (est_root),
    .rst_n             (est_rst_n),
    .smp_shared_rst_n  (est_smp_rst_n),
    .apb_shared_rst_n  (est_pclk_rst_n),
    .test_enable       (scan_en),
    .frame_win_start   (frame_win_start),
    .frame_pass_limit  (frame_pass_limit),
    .frame_thr_scale   (frame_thr_scale),
    .win_start         (win_start),
    .thr_scale         (thr_scale),
    .segment_start     (segment_start),
    .segment_complete  (segment_complete),
    .segment_failed    (segment_failed),
    .segment_status    (segment_status),
    .store_energy      (store_energy),
    .first_pass_toggle (first_pass_toggle),
    .cir_a_read        (cir_a_read),
    .cir_a_addr        (cir_a_read_addr),
    .cir_a_data        (cir_a_read_data),
    .pass_clear        (pass_clear),
    .read_start        (read_start),
    .read_stop         (read_stop),
    .read_last         (broadcast_last),
    .aligned_last      (aligned_valid & aligned_last),
    .pass_energy       (pass_energy),
    .rotate            (rotate),
    .tap0_i            (tap0_i),
    .tap0_q            (tap0_q),
    .detector_clear    (detector_clear),
    .scan_start        (scan_start),
    .scan_energy       (scan_energy),
    .tap_valid         (tap_valid),
    .tap_word          (tap_word),
    .scan_done         (scan_done),
    .new_hits          (new_hits),
    .strongest         (strongest),
    .strongest_power   (strongest_power),
    .first             (first_tap),
    .first_valid       (first_valid),
    .threshold         (threshold),
    .cir_b_write       (cir_b_write),
    .cir_b_addr        (cir_b_write_addr),
    .cir_b_request     (cir_b_request),
    .cir_b_slot        (cir_b_slot),
    .cir_b_grant       (cir_b_grant),
    .record_valid      (record_valid),
    .record_word       (record_word),
    .record_taken      (record_taken),
    .frame_done_toggle (frame_done_toggle),
    .frame_held        (frame_held),
    .frame_kept        (frame_kept),
    .drop_count        (drop_count)
  );

  fce_result_port u_result_port (
    .clk              (est_root),
    .rst_n            (est_rst_n),
    .apb_shared_rst_n (est_pclk_rst_n),
    .record_valid     (record_valid),
    .record_word      (record_word),
    .record_taken     (record_taken),
    .irq_enable       (irq_enable),
    .irq_clear_toggle (irq_clear_toggle),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_irq          (res_irq)
  );

  // APB
  // PENABLE is not decoded, because every transfer is answered from its setup phase.
  fce_apb_regs #(
    .TAPS (TAPS)
  ) u_apb_regs (
    .clk              (pclk_root),
    .rst_n            (pclk_rst_n),
    .est_shared_rst_n (pclk_est_rst_n),
    .smp_shared_rst_n (pclk_smp_rst_n),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .enable           (cfg_enable),
    .config_ready     (cfg_ready),
    .irq_enable       (irq_enable),
    .irq_clear_toggle (irq_clear_toggle),
    .win_start        (cfg_win_start),
    .pass_limit       (cfg_pass_limit),
    .thr_scale        (cfg_thr_scale),
    .frame_busy       (frame_busy),
    .overrun_count    (overrun_count),
    .frame_held       (frame_held),
    .drop_count       (drop_count),
    .cir_request      (cir_b_request),
    .cir_slot         (cir_b_slot),
    .cir_grant        (cir_b_grant),
    .cir_read         (cir_b_read),
    .cir_addr         (cir_b_read_addr),
    .cir_data         (cir_b_read_data)
  );

  // SCAN PORT
  // The chains are stitched in during layout. Until then the port only shows the gating by scan_en.
  assign scan_out = scan_in & {8{scan_en}};

endmodule
