// Proof harness: the frame done toggle from segment control's end entry through the sample FIFO and the sequencer.
module fce_toggle_proof (
  input  logic        clk_smp,
  input  logic        clk_est,
  input  logic        rst_smp_n,
  input  logic        rst_est_n,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        smp_pclk_rst_n,          // pclk resets are free, none reaches the toggle
  input  logic        est_pclk_rst_n,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sos,
  input  logic        smp_eos,
  input  logic        cfg_enable,
  input  logic        cfg_ready,
  input  logic [7:0]  cfg_win_start,
  input  logic [1:0]  cfg_pass_limit,
  input  logic [15:0] cfg_thr_scale,
  input  logic        writer_idle,
  input  logic        pulse_valid,
  input  logic        pulse_first,
  input  logic        pulse_last,
  input  logic [63:0] pulse_data,
  input  logic [15:0] pulse_weight,
  input  logic        polarity,
  input  logic        polarity_valid,
  input  logic        first_pass_toggle,
  input  logic [31:0] cir_a_data,
  input  logic        read_last,
  input  logic        aligned_last,
  input  logic [25:0] pass_energy,
  input  logic [17:0] tap0_i,
  input  logic [17:0] tap0_q,
  input  logic        scan_done,
  input  logic        new_hits,
  input  logic [7:0]  strongest,
  input  logic [31:0] strongest_power,
  input  logic [7:0]  first_tap,
  input  logic        first_valid,
  input  logic [31:0] threshold,
  input  logic        cir_b_grant,
  input  logic        record_taken
);

  logic        smp_rst_n;
  logic        smp_est_rst_n;
  logic        est_rst_n;
  logic        est_smp_rst_n;
  logic        rst_smp_est_in_n;
  logic        rst_est_smp_in_n;
  logic [7:0]  frame_win_start;
  logic [1:0]  frame_pass_limit;
  logic [15:0] frame_thr_scale;
  logic        frame_busy;
  logic        frame_done_toggle;
  logic        frame_kept;
  logic [2:0]  overrun_count;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;
  logic        flush;
  logic        pulse_write;
  logic        correlator_clear;
  logic        smp_segment_start;
  logic        smp_read_start;
  logic        sample_valid;
  logic [84:0] sample_data;
  logic        sample_full;
  logic        entry_valid;
  logic [84:0] entry_data;
  logic        entry_pop;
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
  logic        record_valid;
  logic [31:0] record_word [4];
  logic        smp_rst_before;
  logic        est_rst_before;
  logic [2:0]  smp_rst_edges;           // clk_est edges that sampled rst_smp_n low
  logic [2:0]  est_rst_edges;           // clk_est edges that sampled rst_est_n low
  logic        end_entry;               // the segment's last entry enters the sample FIFO
  logic        done_owed;
  logic        toggle_seen;
  logic [3:0]  fifo_count;              // entries written and not yet read
  logic [3:0]  write_seen1;             // write pointer in the read side's synchronizer
  logic [3:0]  write_seen2;
  logic [3:0]  read_seen1;              // read pointer in the write side's synchronizer
  logic [3:0]  read_seen2;
  logic [7:0]  fifo_unread;
  logic        fifo_end;                // an unread entry closes a segment
  logic [7:0]  fifo_unread_first;
  logic        first_ahead;             // the first entry of a segment has not reached the sequencer
  logic        start_owed;              // the sequencer holds a start that rst_smp_n did not end
  logic        writer_end;              // the store writer holds a closing entry
  logic        frame_owed;              // the sequencer will flip the toggle once the record is taken
  logic        end_owed;                // an end the sequencer holds can still start a notified frame
  logic        flip_ahead;              // a toggle flip can follow without another end entry
  logic        starts_clean;            // every waiting start was ended by rst_smp_n

  // RESETS
  fce_reset_and u_rst_smp_est_and (
    .rst_a_n   (rst_smp_n),
    .rst_b_n   (rst_est_n),
    .rst_out_n (rst_smp_est_in_n)
  );

  fce_reset_and u_rst_est_smp_and (
    .rst_a_n   (rst_est_n),
    .rst_b_n   (rst_smp_n),
    .rst_out_n (rst_est_smp_in_n)
  );

  fce_reset_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n)
  );

  fce_reset_sync u_rst_smp_est (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_est_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_est_rst_n)
  );

  fce_reset_sync u_rst_est (
    .clk       (clk_est),
    .rst_in_n  (rst_est_n),
    .scan_mode (scan_mode),
    .rst_out_n (est_rst_n)
  );

  fce_reset_sync u_rst_est_smp (
    .clk       (clk_est),
    .rst_in_n  (rst_est_smp_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (est_smp_rst_n)
  );

  // SAMPLE DOMAIN
  fce_segment_control u_segment_control (
    .clk               (clk_smp),
    .rst_n             (smp_rst_n),
    .shared_rst_n      (smp_est_rst_n),
    .pclk_shared_rst_n (smp_pclk_rst_n),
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
    .segment_start     (smp_segment_start),
    .read_start        (smp_read_start),
    .polarity          (polarity),
    .polarity_valid    (polarity_valid),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data)
  );

  // CROSSING
  fce_async_fifo #(
    .WIDTH      (85),
    .DEPTH_LOG2 (3)
  ) u_sample_fifo (
    .write_clk   (clk_smp),
    .write_rst_n (smp_est_rst_n),
    .test_enable (test_enable),
    .write_valid (sample_valid),
    .write_data  (sample_data),
    .write_full  (sample_full),
    .read_clk    (clk_est),
    .read_rst_n  (est_smp_rst_n),
    .read_valid  (entry_valid),
    .read_data   (entry_data),
    .read_pop    (entry_pop)
  );

  // ESTIMATOR DOMAIN
  fce_store_writer u_store_writer (
    .clk              (clk_est),
    .rst_n            (est_smp_rst_n),
    .test_enable      (test_enable),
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

  fce_sequencer #(
    .TAPS (24)
  ) u_sequencer (
    .clk               (clk_est),
    .rst_n             (est_rst_n),
    .smp_shared_rst_n  (est_smp_rst_n),
    .apb_shared_rst_n  (est_pclk_rst_n),
    .test_enable       (test_enable),
    .frame_win_start   (frame_win_start),
    .frame_pass_limit  (frame_pass_limit),
    .frame_thr_scale   (frame_thr_scale),
    .win_start         (),
    .thr_scale         (),
    .segment_start     (segment_start),
    .segment_complete  (segment_complete),
    .segment_failed    (segment_failed),
    .segment_status    (segment_status),
    .store_energy      (store_energy),
    .first_pass_toggle (first_pass_toggle),
    .cir_a_read        (),
    .cir_a_addr        (),
    .cir_a_data        (cir_a_data),
    .pass_clear        (),
    .read_start        (),
    .read_stop         (),
    .read_last         (read_last),
    .aligned_last      (aligned_last),
    .pass_energy       (pass_energy),
    .rotate            (),
    .tap0_i            (tap0_i),
    .tap0_q            (tap0_q),
    .detector_clear    (),
    .scan_start        (),
    .scan_energy       (),
    .tap_valid         (),
    .tap_word          (),
    .scan_done         (scan_done),
    .new_hits          (new_hits),
    .strongest         (strongest),
    .strongest_power   (strongest_power),
    .first             (first_tap),
    .first_valid       (first_valid),
    .threshold         (threshold),
    .cir_b_write       (),
    .cir_b_addr        (),
    .cir_b_request     (),
    .cir_b_slot        (),
    .cir_b_grant       (cir_b_grant),
    .record_valid      (record_valid),
    .record_word       (record_word),
    .record_taken      (record_taken),
    .frame_done_toggle (frame_done_toggle),
    .frame_held        (),
    .frame_kept        (frame_kept),
    .drop_count        ()
  );

  // ENVIRONMENT
  fce_reset_hold u_smp_rst_hold (
    .clk          (clk_est),
    .rst_n        (rst_smp_n),
    .rst_n_before (smp_rst_before),
    .edges        (smp_rst_edges)
  );

  fce_reset_hold u_est_rst_hold (
    .clk          (clk_est),
    .rst_n        (rst_est_n),
    .rst_n_before (est_rst_before),
    .edges        (est_rst_edges)
  );

  // Frames run only in functional mode, where scan_mode and scan_en are low. A reset pin is released only after
  // five clk_est edges have sampled it low. The specification asks for 167 ns with clk_est running, about 20
  // edges at 120 MHz. Both pins start low, because the block leaves power-up through reset. The clocks are
  // otherwise free, so clk_smp may stop or run at any rate against clk_est.
  always_comb begin
    assume (!scan_mode);
    assume (!test_enable);
    assume (!rst_smp_n | smp_rst_before | smp_rst_edges >= 3'd5);
    assume (!rst_est_n | est_rst_before | est_rst_edges >= 3'd5);
  end

  // FRONT-END PROPERTIES
  // The flush task of fce_take.sby asserts both, with the frame done relation assumed there. Each side's property
  // is a function of register state, so neither proof needs the other's property in the same time step, and the
  // pair closes by induction over time.
  always_comb begin
    assume (!(u_segment_control.active & pulse_last));
    assume (!(pulse_valid & u_segment_control.streaming) | pulse_first == ~u_segment_control.sent);
  end

  // FRAME DONE RELATION
  // Same definitions as in the fce_take proof, where the relation is assumed.
  assign end_entry = sample_valid & sample_data[82];

  always_ff @(posedge clk_smp or negedge smp_est_rst_n) begin
    if (!smp_est_rst_n) begin
      toggle_seen <= 1'b0;
      done_owed   <= 1'b0;
    end else begin
      toggle_seen <= frame_done_toggle;
      done_owed   <= end_entry | (done_owed & (frame_done_toggle == toggle_seen));
    end
  end

  // FIFO POINTERS
  function automatic logic [3:0] binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  assign fifo_count  = u_sample_fifo.write_binary - u_sample_fifo.read_binary;
  assign write_seen1 = binary(u_sample_fifo.u_write_pointer_sync.stage1);
  assign write_seen2 = binary(u_sample_fifo.u_write_pointer_sync.stage2);
  assign read_seen1  = binary(u_sample_fifo.u_read_pointer_sync.stage1);
  assign read_seen2  = binary(u_sample_fifo.u_read_pointer_sync.stage2);

  // FLIP SOURCES
  for (genvar entry = 0; entry < 8; entry++) begin : g_unread
    assign fifo_unread[entry] = {1'b0, 3'(entry) - u_sample_fifo.read_binary[2:0]} < fifo_count
                                & |u_sample_fifo.storage[entry][84:82];
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_unread_first
    assign fifo_unread_first[entry] = {1'b0, 3'(entry) - u_sample_fifo.read_binary[2:0]} < fifo_count
                                      & u_sample_fifo.storage[entry][81];
  end

  assign fifo_end     = |fifo_unread;
  assign first_ahead  = |fifo_unread_first | u_store_writer.entry_valid & u_store_writer.entry_first;
  assign start_owed   = u_sequencer.start_pending & ~u_sequencer.start_aborted
                        | u_sequencer.starts_behind != 2'd0 & ~u_sequencer.newest_aborted
                        | u_sequencer.notify & u_sequencer.state != 4'd0;
  assign writer_end   = u_store_writer.entry_valid & (u_store_writer.entry_last | |u_store_writer.entry_status);
  assign frame_owed   = u_sequencer.notify & u_sequencer.state != 4'd0
                        & (u_sequencer.state != 4'd1 | u_sequencer.end_pending);
  assign starts_clean = (~u_sequencer.start_pending | u_sequencer.start_aborted)
                        & (u_sequencer.starts_behind == 2'd0 | u_sequencer.newest_aborted);
  assign end_owed     = u_sequencer.end_pending & ~starts_clean;
  assign flip_ahead   = fifo_end | writer_end | frame_owed | end_owed;

  // PROPERTIES
  always_comb begin
    assert (frame_done_toggle == toggle_seen | done_owed);
    assert (smp_est_rst_n | !frame_done_toggle);
`ifdef COVER
    cover (frame_done_toggle != toggle_seen);
    cover (fifo_count == 4'd4);
`endif
  end

  // INVARIANTS
  // A flip source is an end entry on its way to the sequencer or a frame that the sequencer will notify. There is
  // at most one, and only while clk_smp owes a flip and has not seen one.
`ifdef INVARIANTS
  always_comb begin
    // reset synchronizers
    assert (!u_rst_smp_est.stage2 | u_rst_smp_est.stage1);
    assert (!u_rst_est.stage2 | u_rst_est.stage1);
    assert (!u_rst_est_smp.stage2 | u_rst_est_smp.stage1);
    assert (!u_rst_est_smp.stage1 | u_rst_est.stage1);
    assert (!u_rst_est_smp.stage2 | u_rst_est.stage2);
    if (est_smp_rst_n || u_rst_est_smp.stage1) begin
      assert (u_sequencer.u_smp_reset_sync.stage1 | ~u_sequencer.smp_running);
    end
    if (!est_smp_rst_n && u_rst_est_smp.stage1) begin
      assert (!u_sequencer.u_smp_reset_sync.stage1);
    end

    // rst_smp_n as seen by the sequencer
    if (!rst_smp_n && smp_rst_edges >= 3'd1) begin
      assert (!u_sequencer.u_smp_reset_sync.stage1);
    end
    if (!rst_smp_n && smp_rst_edges >= 3'd2) begin
      assert (!u_sequencer.smp_running);
    end
    if (!rst_smp_n && smp_rst_edges >= 3'd3) begin
      assert (!u_sequencer.notify | u_sequencer.state == 4'd1);
      assert (!u_sequencer.end_pending);
      assert (starts_clean | u_sequencer.state != 4'd0);
    end
    if (!rst_smp_n && smp_rst_edges >= 3'd4) begin
      assert (!u_sequencer.notify & ~u_sequencer.end_pending);
      assert (u_sequencer.starts_behind == 2'd0 | u_sequencer.newest_aborted);
    end
    if (!rst_smp_n && smp_rst_edges >= 3'd5 || rst_smp_n && rst_est_n && !est_smp_rst_n) begin
      assert (!u_sequencer.notify & ~u_sequencer.end_pending & starts_clean);
      assert (!u_sequencer.u_smp_reset_sync.stage1 & ~u_sequencer.smp_running);
    end
    if ((est_smp_rst_n || u_rst_est_smp.stage1) && !u_sequencer.smp_running) begin
      assert (!u_sequencer.notify & ~u_sequencer.end_pending & starts_clean);
    end

    // sample FIFO
    assert (fifo_count <= 4'd8);
    assert (u_sample_fifo.write_gray == (u_sample_fifo.write_binary ^ (u_sample_fifo.write_binary >> 1)));
    assert (u_sample_fifo.read_gray == (u_sample_fifo.read_binary ^ (u_sample_fifo.read_binary >> 1)));
    assert (write_seen2 - u_sample_fifo.read_binary <= write_seen1 - u_sample_fifo.read_binary);
    assert (write_seen1 - u_sample_fifo.read_binary <= fifo_count);
    assert (u_sample_fifo.write_binary - read_seen1 <= u_sample_fifo.write_binary - read_seen2);
    assert (u_sample_fifo.write_binary - read_seen2 <= 4'd8);
    assert (fifo_count <= u_sample_fifo.write_binary - read_seen1);
    assert (!u_sample_fifo.write_room | u_sample_fifo.write_binary - read_seen2 < 4'd8);
    assert (!u_sample_fifo.read_valid | write_seen2 != u_sample_fifo.read_binary);
    if (!smp_est_rst_n) begin
      assert (u_sample_fifo.read_binary == 4'd0 & write_seen1 == 4'd0 & write_seen2 == 4'd0);
      assert (!u_sample_fifo.read_valid & ~u_store_writer.entry_valid);
    end
    if (!est_smp_rst_n) begin
      assert (u_sample_fifo.u_write_pointer_sync.stage1 == 4'd0 & u_sample_fifo.u_write_pointer_sync.stage2 == 4'd0);
    end
    if (!u_sequencer.u_smp_reset_sync.stage1) begin
      assert (u_sample_fifo.u_write_pointer_sync.stage1 == 4'd0);
    end
    if (!u_sequencer.smp_running) begin
      assert (u_sample_fifo.u_write_pointer_sync.stage2 == 4'd0 & u_sample_fifo.read_binary == 4'd0);
      assert (!u_sample_fifo.read_valid & ~u_store_writer.entry_valid);
    end
    for (int entry = 0; entry < 8; entry++) begin
      assert (!fifo_unread[entry] | 3'(entry) == u_sample_fifo.write_binary[2:0] - 3'd1);
      assert (!fifo_unread_first[entry] | 3'(entry) == u_sample_fifo.read_binary[2:0]);
    end
    assert (!(u_store_writer.entry_valid & u_store_writer.entry_first & |fifo_unread_first));
    assert (!writer_end | fifo_count == 4'd0);

    // segment control
    assert (!u_segment_control.active | u_segment_control.streaming);
    assert (!(u_segment_control.active & u_segment_control.short_event));
    assert (!u_segment_control.short_event | u_segment_control.streaming);
    assert (!u_segment_control.streaming | u_segment_control.frame_busy);
    assert (!u_segment_control.streaming | ~done_owed);
    assert (!done_owed | u_segment_control.frame_busy);
    assert (toggle_seen == u_segment_control.u_done_sync.stage1);
    assert (toggle_seen == u_segment_control.u_done_sync.stage2 | u_segment_control.u_done_sync.stage2 == u_segment_control.done_seen);
    if (u_segment_control.streaming || !u_segment_control.frame_busy || done_owed) begin
      assert (u_segment_control.u_done_sync.stage2 == toggle_seen);
      assert (u_segment_control.done_seen == toggle_seen);
    end

    // sequencer
    assert (u_sequencer.state <= 4'd13);
    assert (!(u_sequencer.state inside {[4'd1:4'd6]}) | u_sequencer.notify & ~u_sequencer.outcome[4]);
    assert (u_sequencer.state == 4'd0 | ~u_sequencer.start_pending | u_sequencer.outcome[4]);
    assert (u_sequencer.starts_behind == 2'd0 | u_sequencer.start_pending & u_sequencer.start_aborted);
    assert (!u_sequencer.end_pending | u_sequencer.state == 4'd1 | ~starts_clean);
    if (u_sequencer.notify && u_sequencer.state != 4'd0) begin
      assert (!u_sequencer.start_pending & ~u_sequencer.outcome[4]);
    end

    // kept frame: held through rst_smp_n, and clk_smp accepts nothing until its record is taken
    assert (u_sequencer.frame_kept == (u_sequencer.state >= 4'd7 & ~u_sequencer.notify & ~u_sequencer.outcome[4]));
    if (u_sequencer.frame_kept) begin
      assert (!u_segment_control.streaming & ~u_segment_control.active & ~u_segment_control.frame_busy);
      assert (fifo_count == 4'd0 & ~u_sample_fifo.read_valid & ~u_store_writer.entry_valid);
      assert (!u_sequencer.start_pending & ~u_sequencer.end_pending & ~done_owed);
    end
    if (u_sequencer.frame_kept) begin
      assert (u_rst_smp.stage1 == u_rst_smp_est.stage1 & u_rst_smp.stage2 == u_rst_smp_est.stage2);
    end
    if (u_sequencer.frame_kept && smp_est_rst_n) begin
      assert (u_segment_control.u_kept_sync.stage1 | ~u_segment_control.u_enable_sync.stage1 & ~u_segment_control.u_enable_sync.stage2);
      assert (u_segment_control.u_kept_sync.stage2 | ~u_segment_control.u_enable_sync.stage2);
    end
    if (frame_owed) begin
      assert (!u_sequencer.start_pending & u_sequencer.starts_behind == 2'd0);
    end
    assert (!(start_owed & first_ahead));

    // flip sources
    assert (!(fifo_end & (writer_end | frame_owed | end_owed)));
    assert (!(writer_end & (frame_owed | end_owed)));
    assert (!(frame_owed & end_owed));
    assert (!(frame_owed | end_owed) | fifo_count == 4'd0 & ~u_store_writer.entry_valid);
    if (est_smp_rst_n) begin
      assert (!flip_ahead | done_owed & frame_done_toggle == toggle_seen);
    end
    if (u_segment_control.streaming) begin
      assert (!fifo_end & ~writer_end & ~frame_owed & ~end_owed);
    end
    if (u_segment_control.streaming && u_segment_control.sent || done_owed && frame_done_toggle == toggle_seen) begin
      assert (first_ahead | start_owed);
    end
    if (u_segment_control.streaming && !u_segment_control.sent) begin
      assert (fifo_count == 4'd0 & ~u_sample_fifo.read_valid & ~u_store_writer.entry_valid);
      assert (!est_smp_rst_n | ~start_owed);
    end
    if (!u_segment_control.streaming && !done_owed) begin
      assert (fifo_count == 4'd0 & ~u_sample_fifo.read_valid & ~u_store_writer.entry_valid);
      assert (!est_smp_rst_n | ~start_owed);
    end
    if (frame_done_toggle != toggle_seen) begin
      assert (fifo_count == 4'd0 & ~u_sample_fifo.read_valid & ~u_store_writer.entry_valid);
      assert (!start_owed & ~flip_ahead);
    end
  end
`endif

endmodule
