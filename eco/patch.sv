// Sequencer next-state logic that release 2.1 changes, written against the registers of release 2.0's netlist.
// The insertion stage maps each port to the 2.0 net of the same meaning, and equivalence with the patched RTL
// proves the result. The read data multiplexers are placed by the insertion stage itself.
module fce_eco_patch (
  // sequencer
  input  logic [3:0]  state,               // IDLE is 0
  input  logic        outcome_aborted,
  input  logic        entry_valid,         // store writer
  input  logic        entry_first,
  input  logic        smp_running,
  input  logic        start_pending,
  input  logic        start_aborted,
  input  logic [1:0]  starts_behind,
  input  logic        newest_aborted,
  input  logic        drop_toggle,
  output logic        start_pending_next,
  output logic        start_aborted_next,
  output logic [1:0]  starts_behind_next,
  output logic        newest_aborted_next,
  output logic        drop_toggle_next
);

  logic idle;
  logic segment_start;
  logic drop_start;
  logic accept;
  logic take;
  logic abort;
  logic lose_start;

  assign idle          = state == 4'd0;
  assign segment_start = entry_valid & entry_first;
  assign drop_start    = segment_start & ~idle & ~outcome_aborted;
  assign accept        = segment_start & ~drop_start;
  assign take          = idle & start_pending;
  assign abort         = ~smp_running;
  assign lose_start    = accept & start_pending & ~take & starts_behind == 2'd3;

  // WAITING STARTS
  always_comb begin
    start_pending_next  = start_pending;
    start_aborted_next  = start_aborted;
    starts_behind_next  = starts_behind;
    newest_aborted_next = newest_aborted;

    if (take & starts_behind != 2'd0) begin
      start_aborted_next = starts_behind == 2'd1 ? newest_aborted : 1'b1;
    end else if (accept & (~start_pending | take)) begin
      start_pending_next = 1'b1;
      start_aborted_next = 1'b0;
    end else if (take) begin
      start_pending_next = 1'b0;
      start_aborted_next = 1'b0;
    end else if (abort & start_pending & starts_behind == 2'd0) begin
      start_aborted_next = 1'b1;
    end

    if (accept & start_pending & ~(take & starts_behind == 2'd0)) begin
      starts_behind_next  = take | starts_behind == 2'd3 ? starts_behind : starts_behind + 2'd1;
      newest_aborted_next = 1'b0;
    end else if (take & starts_behind != 2'd0) begin
      starts_behind_next = starts_behind - 2'd1;
    end else if (abort & starts_behind != 2'd0) begin
      newest_aborted_next = 1'b1;
    end
  end

  assign drop_toggle_next = drop_toggle ^ (drop_start | lose_start);

endmodule
