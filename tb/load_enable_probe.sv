`timescale 1ns/1ps

package load_enable_pkg;

  bit window = 1'b0;

endpackage

module load_enable_window (
  input logic clk_smp,
  input logic clk_est,
  input logic rst_smp_n,
  input logic rst_est_n,
  input logic presetn
);

  import load_enable_pkg::*;

  realtime opened = -1.0;
  int      openings = 0;
  longint  smp_edges = 0;
  longint  est_edges = 0;

  // WINDOW
  always @(rst_smp_n or rst_est_n or presetn) begin
    if (rst_smp_n === 1'b1 && rst_est_n === 1'b1 && presetn === 1'b1) begin
      if (!window) begin
        openings++;
        if (opened < 0) begin
          opened = $realtime;
        end
      end
      window = 1'b1;
    end else begin
      window = 1'b0;
    end
  end

  always @(posedge clk_smp) begin
    if (window) smp_edges++;
  end

  always @(posedge clk_est) begin
    if (window) est_edges++;
  end

  final begin
    $display("LOAD_WINDOW %0.3f %0.3f %0d %0d %0d", opened, $realtime, openings, smp_edges, est_edges);
  end

endmodule

// The value seen at an edge is what the previous edge loaded, so a change with the condition low at that
// previous edge means the condition is not the registers' own load condition.
module load_enable_counter #(
  parameter bit    ACTIVE    = 1'b1,
  parameter string REGISTERS = "",
  parameter string CONDITION = "",
  parameter int    WIDTH     = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  import load_enable_pkg::*;

  longint           edges = 0;
  longint           loads = 0;
  longint           changes = 0;
  longint           strays = 0;              // changes after an edge with the condition low
  longint           unknown = 0;             // edges with the condition at X or Z
  bit               started = 1'b0;
  logic             last_enable;
  logic [WIDTH-1:0] last_value;

  always @(posedge clk) begin
    if (window) begin
      if (started && value !== last_value) begin
        changes++;
        if (last_enable !== 1'b1) strays++;
      end
      edges++;
      if (enable === 1'b1) loads++;
      if (enable !== 1'b1 && enable !== 1'b0) unknown++;
      last_enable = enable;
      last_value  = value;
      started     = 1'b1;
    end else begin
      started = 1'b0;
    end
  end

  final begin
    if (ACTIVE) begin
      $display("LOAD_ENABLE %m %0d %0d %0d %0d %0d | %s | %s", edges, loads, changes, strays, unknown, REGISTERS,
               CONDITION);
    end
  end

endmodule

// BINDINGS
// One counter for every group of registers that shares a load condition in the RTL.
`define LOAD_GROUP(target, clock, label, active, registers, condition, held) \
  bind target load_enable_counter #( \
    .ACTIVE    (active), \
    .REGISTERS (registers), \
    .CONDITION (`"condition`"), \
    .WIDTH     ($bits(held)) \
  ) label ( \
    .clk    (clock), \
    .enable (condition), \
    .value  (held) \
  );

bind fornacite_ce load_enable_window load_enable_window (
  .clk_smp   (clk_smp),
  .clk_est   (clk_est),
  .rst_smp_n (rst_smp_n),
  .rst_est_n (rst_est_n),
  .presetn   (presetn)
);

// FRONT END
`LOAD_GROUP(fce_front_end, clk, load_take, 1'b1, "assembly upper_next", take, ({assembly, upper_next}))
`LOAD_GROUP(fce_front_end, clk, load_emit, 1'b1, "pulse_data pulse_weight", emit, ({pulse_data, pulse_weight}))

// SEGMENT CONTROL
`LOAD_GROUP(fce_segment_control, clk, load_word_count, 1'b1, "word_count", (start_accepted | segment_word), word_count)
`LOAD_GROUP(fce_segment_control, clk, load_overrun, 1'b1, "overrun_count", start_dropped, overrun_count)

// POLARITY READER
// hold[0] is named after the parent's polarity wire in the netlist.
`LOAD_GROUP(fce_polarity_reader, clk, load_hold, 1'b1, "hold ../polarity", (~early_end & (pulse_taken | (read_pop & mark_ok))), hold)
`LOAD_GROUP(fce_polarity_reader, clk, load_hold_valid, 1'b1, "hold_valid", (early_end | (pulse_taken & pulse_index == 4'd15) | (read_pop & mark_ok)), hold_valid)
`LOAD_GROUP(fce_polarity_reader, clk, load_pulse_index, 1'b1, "pulse_index", (early_end | pulse_taken), pulse_index)
`LOAD_GROUP(fce_polarity_reader, clk, load_word_index, 1'b1, "word_index", fifo_pop, word_index)

// ALIGNERS
`LOAD_GROUP(fce_aligner, clk, load_take, 1'b1, "previous_data previous_weight polarity_history", take, ({previous_data, previous_weight, polarity_history}))
`LOAD_GROUP(fce_aligner, clk, load_emit, 1'b1, "out_data out_weight out_sign_valid out_negative", emit, ({out_data, out_weight, out_sign_valid, out_negative}))
`LOAD_GROUP(fce_aligner, clk, load_skip, 1'b1, "skip_count", (take & (in_first | skip_count != 5'd0)), skip_count)
`LOAD_GROUP(fce_aligner, clk, load_final, 1'b1, "final_pending", (final_pending | flush | take), final_pending)

// FIRST PASS
`LOAD_GROUP(fce_first_pass, clk, load_tap_index, 1'b1, "tap_index", cir_write, tap_index)
`LOAD_GROUP(fce_first_pass, clk, load_slot, 1'b1, "slot first_pass_toggle", last_write, ({slot, first_pass_toggle}))

// MEMORY CAPTURE REGISTERS
`LOAD_GROUP(fce_seg_ram, clk, load_rdata, 1'b1, "rdata", read_pending, rdata)
`LOAD_GROUP(fce_side_ram, clk, load_rdata, 1'b1, "rdata", read_pending, rdata)
`LOAD_GROUP(fce_cir_ram, read_clk, load_read_data, CAPTURE, "read_data", read_pending, read_data)

// STORE WRITER AND ENERGY
`LOAD_GROUP(fce_store_writer, clk, load_entry, 1'b1, "store_data store_weight store_polarity entry_first entry_last entry_status store_pulse", fifo_valid, ({store_data, store_weight, store_polarity, entry_first, entry_last, entry_status, store_pulse}))
`LOAD_GROUP(fce_energy, clk, load_energy, 1'b1, "energy", (clear | pulse_valid), energy)
`LOAD_GROUP(fce_sts_port, clk, load_word_count, 1'b1, "word_count", fifo_valid, word_count)

// READ PIPELINE
`LOAD_GROUP(fce_read_pipeline, clk, load_read_pulse, 1'b1, "read_pulse", (start | (~stop & read_issue)), read_pulse)
`LOAD_GROUP(fce_read_pipeline, clk, load_reading, 1'b1, "reading", (start | stop | read_issue), reading)

// OUTLIER DETECTOR
`LOAD_GROUP(fce_outlier_detector, clk, load_product, 1'b1, "product_sum product_carry product_bit multiply_step", (scan_start || multiply_step <= 3'd6), ({product_sum, product_carry, product_bit, multiply_step}))
`LOAD_GROUP(fce_outlier_detector, clk, load_product_low, 1'b1, "product_low", (scan_start || multiply_step < 3'd6), product_low)
`LOAD_GROUP(fce_outlier_detector, clk, load_hits, 1'b1, "hit_set reduction", (frame_start | scan_end), ({hit_set, reduction}))
`LOAD_GROUP(fce_outlier_detector, clk, load_strongest, 1'b1, "strongest_index strongest_power", (scan_start | (power_valid & stronger)), ({strongest_index, strongest_power}))
`LOAD_GROUP(fce_outlier_detector, clk, load_first, 1'b1, "first_index first_valid", (scan_start | (power_valid & over & ~first_valid)), ({first_index, first_valid}))
`LOAD_GROUP(fce_outlier_detector, clk, load_over_mask, 1'b1, "over_mask", (~scan_start & power_valid), over_mask)
`LOAD_GROUP(fce_outlier_detector, clk, load_tap_index, 1'b1, "tap_index", (scan_start | power_valid), tap_index)
`LOAD_GROUP(fce_outlier_detector, clk, load_new_hits, 1'b1, "new_hits", scan_end, new_hits)

// RESULT PORT
`LOAD_GROUP(fce_result_port, clk, load_words, 1'b1, "../res_data ../res_valid word_index", (present | word_taken), ({res_data, res_valid, word_index}))

// SEQUENCER
`LOAD_GROUP(fce_sequencer, clk, load_config, 1'b1, "win_start pass_limit thr_scale", segment_start, ({win_start, pass_limit, thr_scale}))
`LOAD_GROUP(fce_sequencer, clk, load_frame_count, 1'b1, "frame_count", (record_valid && record_taken), frame_count)
`LOAD_GROUP(fce_sequencer, clk, load_cir_b_slot, 1'b1, "cir_b_slot", (record_valid && record_taken && cir_valid), cir_b_slot)
`LOAD_GROUP(fce_sequencer, clk, load_issue_count, 1'b1, "issue_count", (state_next != state || state == SCAN || state == WRITE), issue_count)
`LOAD_GROUP(fce_sequencer, clk, load_write_index, 1'b1, "write_index", (state == REQUEST || (deliver & writing)), write_index)
`LOAD_GROUP(fce_sequencer, clk, load_end_status, 1'b1, "end_failed end_status", (segment_complete | segment_failed), ({end_failed, end_status}))
`LOAD_GROUP(fce_sequencer, clk, load_end_pending, 1'b1, "end_pending", (segment_complete | segment_failed | segment_start | abort | (state == SEGMENT)), end_pending)
`LOAD_GROUP(fce_sequencer, clk, load_slot_a, 1'b1, "first_pass_seen slot_a", (first_pass_take | (first_pass_pending & discard_late)), ({first_pass_seen, slot_a}))
`LOAD_GROUP(fce_sequencer, clk, load_frame_slot_a, 1'b1, "frame_slot_a", first_pass_take, frame_slot_a)
`LOAD_GROUP(fce_sequencer, clk, load_outcome_status, 1'b1, "outcome[2] outcome[3]", (take | (state == SEGMENT && !abort && end_pending && end_failed)), outcome[UNDERRUN:SHORT])
`LOAD_GROUP(fce_sequencer, clk, load_outcome_aborted, 1'b1, "outcome[4]", (take | (abort && state inside {SEGMENT, FIRST_PASS, SCAN, SCAN_WAIT, READ, DRAIN})), outcome[ABORTED])
`LOAD_GROUP(fce_sequencer, clk, load_outcome_timeout, 1'b1, "outcome[5]", (take | timeout_event), outcome[TIMEOUT])
`LOAD_GROUP(fce_sequencer, clk, load_start_pending, 1'b1, "start_pending", (~(take & starts_behind != 2'd0) & ((accept & (~start_pending | take)) | take)), start_pending)
`LOAD_GROUP(fce_sequencer, clk, load_start_aborted, 1'b1, "start_aborted", (take | (accept & ~start_pending) | (abort & start_pending & starts_behind == 2'd0)), start_aborted)
`LOAD_GROUP(fce_sequencer, clk, load_starts_behind, 1'b1, "starts_behind", ((accept & start_pending & ~(take & starts_behind == 2'd0)) | (take & starts_behind != 2'd0)), starts_behind)
`LOAD_GROUP(fce_sequencer, clk, load_newest_aborted, 1'b1, "newest_aborted", ((accept & start_pending & ~(take & starts_behind == 2'd0)) | (~(take & starts_behind != 2'd0) & abort & starts_behind != 2'd0)), newest_aborted)
`LOAD_GROUP(fce_sequencer, clk, load_notify, 1'b1, "notify", (take | abort), notify)
`LOAD_GROUP(fce_sequencer, clk, load_aligned_done, 1'b1, "aligned_done", (pass_clear | aligned_last), aligned_done)
`LOAD_GROUP(fce_sequencer, clk, load_write_cut, 1'b1, "write_cut", (state == REQUEST || ((state == WRITE || state == WRITE_DRAIN) && !apb_running)), write_cut)
`LOAD_GROUP(fce_sequencer, clk, load_done_toggle, 1'b1, "frame_done_toggle", (record_valid && record_taken && notify), frame_done_toggle)
`LOAD_GROUP(fce_sequencer, clk, load_drop_count, 1'b1, "drop_count", lose_start, drop_count)
