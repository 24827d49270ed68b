// Proof harness: the front end's word intake behind segment control and the polarity reader.
module fce_take_proof (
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
  input  logic        frame_done_toggle,
  input  logic        frame_kept,
  input  logic        writer_idle,
  input  logic        pol_valid,
  input  logic [16:0] pol_data
);

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;
  logic        flush;
  logic        pulse_valid;
  logic        pulse_first;
  logic        pulse_last;
  logic [63:0] pulse_data;
  logic [15:0] pulse_weight;
  logic        pulse_write;
  logic        correlator_clear;
  logic        segment_start;
  logic        read_start;
  logic        polarity;
  logic        polarity_valid;
  logic        pol_pop;
  logic        sample_valid;
  logic [84:0] sample_data;
  logic [7:0]  frame_win_start;
  logic [1:0]  frame_pass_limit;
  logic [15:0] frame_thr_scale;
  logic        frame_busy;
  logic [2:0]  overrun_count;
  logic        mutant_valid;
  logic        mutant_first;
  logic        mutant_last;
  logic [63:0] mutant_data;
  logic [15:0] mutant_weight;
  logic        started = 1'b0;
  logic        end_entry;               // the segment's last entry enters the sample FIFO
  logic        done_owed;
  logic        toggle_seen;
  logic        stray;                   // taken by the mutant only
  logic        diverged;                // a stray word was taken and no first word since
  logic        closed;                  // a flush has passed and no first word since
  logic [11:0] taken;                   // words of the segment taken before this cycle
  logic [3:0]  pulses_due;              // pulse index after the pulses already written

  // DESIGN CUT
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

  // MUTANT 109
`ifdef MITER
  fce_front_end_mutant u_mutant (
    .clk          (clk),
    .rst_n        (shared_rst_n),
    .test_enable  (test_enable),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_data    (word_data),
    .flush        (flush),
    .pulse_valid  (mutant_valid),
    .pulse_first  (mutant_first),
    .pulse_last   (mutant_last),
    .pulse_data   (mutant_data),
    .pulse_weight (mutant_weight)
  );
`endif

  // ENVIRONMENT
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!test_enable);                 // scan_en is low in func and capture, and shift loads scan data instead
    assume (started | !shared_rst_n);      // the block leaves power-up through its reset
  end

  // The sequencer flips frame done once per segment whose end entry it has received, and never in a frame
  // during which clk_smp was reset. A free toggle would let a segment start while the last one still streams.
  // The toggle task in fce_toggle.sby proves this relation on the sequencer, and it assumes the two front-end
  // properties that the flush task asserts under GUARANTEE.
  assign end_entry = sample_valid & sample_data[82];

  always_ff @(posedge clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      toggle_seen <= 1'b0;
      done_owed   <= 1'b0;
    end else begin
      toggle_seen <= frame_done_toggle;
      done_owed   <= end_entry | (done_owed & (frame_done_toggle == toggle_seen));
    end
  end

  always_comb begin
    assume (frame_done_toggle == toggle_seen | done_owed);  // one flip per end entry, after it
    assume (shared_rst_n | !frame_done_toggle);             // the toggle is shared state, cleared by either reset
  end

  // STRAY WORDS
  assign stray = flush & word_valid & ~word_first;

  always_ff @(posedge clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      diverged <= 1'b0;
      closed   <= 1'b0;
    end else begin
      diverged <= (diverged | stray) & ~(word_valid & word_first);
      closed   <= (closed | flush) & ~(word_valid & word_first);
    end
  end

  // PROPERTIES
  // A stray word leaves the mutant's upper_next, assembly and complete different until the next first word
  // rewrites them, so only a non-first word taken before it could read them. A stray last word that completes
  // a pulse also sets final_pending, which emits a last pulse in the next cycle.
  always_comb begin
`ifdef STRAY
    assert (!(stray & word_last & u_front_end.upper_next));
    assert (!(diverged & word_valid & ~word_first));
`endif
`ifdef GUARANTEE
    assert (!(u_segment_control.active & pulse_last));
    assert (!(pulse_valid & u_segment_control.streaming) | pulse_first == ~u_segment_control.sent);
`endif
`ifdef MITER
    assert (mutant_valid == pulse_valid);
    assert (mutant_first == pulse_first);
    assert (mutant_last == pulse_last);
    assert (mutant_data == pulse_data);
    assert (mutant_weight == pulse_weight);
`endif
`ifdef COVER
    cover (pulse_write);
    cover (stray);
    cover (stray & u_front_end.upper_next);
    cover (diverged & word_valid & word_first);
    cover (u_mutant.upper_next != u_front_end.upper_next);
    cover (u_mutant.complete != u_front_end.complete);
`endif
  end

  // INVARIANTS
  // The pulse index follows the words taken in the segment, so pulse 2046, the one beside the last word, never
  // falls on a multiple of 16 where the holding register can run empty.
  assign taken      = u_segment_control.word_count - {11'd0, word_valid};
  assign pulses_due = (taken == 12'd0 ? 4'd0 : 4'((taken - 12'd1) >> 1)) - {3'd0, pulse_valid}
                      - {3'd0, u_front_end.final_pending};

`ifdef INVARIANTS
  always_comb begin
    assert (u_polarity_reader.hold_valid | u_polarity_reader.pulse_index == 4'd0);
    assert (u_segment_control.streaming | u_polarity_reader.pulse_index == 4'd0);
    assert (!(u_segment_control.short_event & word_last));
    assert (!word_last | (word_valid & ~word_first & u_segment_control.word_count == 12'd0));
    assert (!word_first | (word_valid & u_segment_control.word_count == 12'd1));
    assert (!u_segment_control.active | u_segment_control.word_count != 12'd0);
    assert (!pulse_last | pulse_valid);
    assert (!(pulse_valid & u_front_end.final_pending));
    assert (u_segment_control.streaming | ~u_segment_control.short_event & ~word_valid & ~pulse_valid & ~u_front_end.final_pending & ~u_front_end.complete);
    assert (toggle_seen == u_segment_control.u_done_sync.stage1);
    assert (!u_segment_control.active | u_segment_control.streaming);
    assert (!u_segment_control.active | ~u_segment_control.short_event & ~pulse_last);
    assert (!u_segment_control.streaming | u_segment_control.frame_busy);
    assert (toggle_seen == u_segment_control.u_done_sync.stage2 | u_segment_control.u_done_sync.stage2 == u_segment_control.done_seen);
    assert (!diverged | closed);
    if (u_segment_control.streaming || !u_segment_control.frame_busy || done_owed) begin
      assert (~done_owed | u_segment_control.frame_busy & ~u_segment_control.streaming);
      assert (u_segment_control.u_done_sync.stage2 == toggle_seen);
      assert (u_segment_control.done_seen == toggle_seen);
    end
    if (u_segment_control.streaming && !u_segment_control.short_event) begin
      assert (u_polarity_reader.pulse_index == pulses_due);
      assert (u_segment_control.active | u_segment_control.word_count == 12'd0);
      assert (!word_valid | word_first == (u_segment_control.word_count == 12'd1));
      assert (!word_valid | word_last == (u_segment_control.word_count == 12'd0));
      assert (taken == 12'd0 | u_front_end.upper_next == taken[0]);
      assert (u_front_end.complete == (taken != 12'd0 & ~taken[0]));
      assert (!u_front_end.final_pending | (u_segment_control.word_count == 12'd0 & ~word_valid));
      assert (!pulse_valid | taken[0] | taken == 12'd0);
      assert (!pulse_last | taken == 12'd0);
      assert (!u_segment_control.active | taken != 12'd0 | ~pulse_valid & ~u_front_end.final_pending);
    end
    if (closed) begin
      assert (!u_segment_control.active | (word_valid & word_first));
      assert (~pulse_valid & ~u_front_end.final_pending & ~u_front_end.complete);
    end
`ifdef MITER
    assert (u_mutant.first_pending == u_front_end.first_pending);
    assert (u_mutant.clip_before == u_front_end.clip_before);
    assert (u_mutant.final_pending == u_front_end.final_pending);
    if (!diverged) begin
      assert (u_mutant.upper_next == u_front_end.upper_next);
      assert (u_mutant.complete == u_front_end.complete);
      assert (u_mutant.assembly[63:32] == u_front_end.assembly[63:32]);
      if (!u_front_end.upper_next || u_front_end.complete) begin
        assert (u_mutant.assembly == u_front_end.assembly);
      end
    end
`endif
  end
`endif

endmodule
