// Sequencer: runs each frame through its passes, writes the final CIR to CIR store B and sends the record.
module fce_sequencer #(
  parameter int TAPS = 32
) (
  input  logic               clk,
  input  logic               rst_n,              // rst_est_n
  input  logic               smp_shared_rst_n,   // rst_est_n and rst_smp_n
  input  logic               apb_shared_rst_n,   // rst_est_n and presetn
  input  logic               test_enable,

  // frame configuration, held in clk_smp from the start word to the frame end
  input  logic [7:0]         frame_win_start,
  input  logic [1:0]         frame_pass_limit,
  input  logic [15:0]        frame_thr_scale,
  output logic [7:0]         win_start,
  output logic [15:0]        thr_scale,

  // store writer
  input  logic               segment_start,
  input  logic               segment_complete,
  input  logic               segment_failed,
  input  logic [1:0]         segment_status,     // {underrun, short}
  input  logic [25:0]        store_energy,

  // first-pass CIR
  input  logic               first_pass_toggle,  // clk_smp
  output logic               cir_a_read,
  output logic [7:0]         cir_a_addr,
  input  logic [31:0]        cir_a_data,

  // refinement pass
  output logic               pass_clear,
  output logic               read_start,
  output logic               read_stop,
  input  logic               read_last,
  input  logic               aligned_last,
  input  logic [25:0]        pass_energy,
  output logic               rotate,
  input  logic signed [17:0] tap0_i,
  input  logic signed [17:0] tap0_q,

  // outlier detector
  output logic               detector_clear,
  output logic               scan_start,
  output logic [25:0]        scan_energy,
  output logic               tap_valid,
  output logic [31:0]        tap_word,           // {tI, tQ}
  input  logic               scan_done,
  input  logic               new_hits,
  input  logic [7:0]         strongest,
  input  logic [31:0]        strongest_power,
  input  logic [7:0]         first,
  input  logic               first_valid,
  input  logic [31:0]        threshold,

  // CIR store B
  output logic               cir_b_write,
  output logic [7:0]         cir_b_addr,
  output logic               cir_b_request,
  output logic [1:0]         cir_b_slot,
  input  logic               cir_b_grant,        // pclk

  // record
  output logic               record_valid,
  output logic [31:0]        record_word [4],
  input  logic               record_taken,
  output logic               frame_done_toggle,

  // status for pclk
  output logic               frame_held,         // a frame that will complete is in hand
  output logic               frame_kept,         // held through rst_smp_n, for clk_smp
  output logic [2:0]         drop_count          // Gray, starts replaced at the limit of waiting starts
);

  typedef enum logic [3:0] {
    IDLE,
    SEGMENT,
    FIRST_PASS,
    SCAN,
    SCAN_WAIT,
    READ,
    DRAIN,
    REQUEST,
    WRITE,
    WRITE_DRAIN,
    RELEASE,
    CONFIRM,
    RETRY,
    RECORD
  } state_t;

  // outcome bits in record order
  localparam int CONVERGED = 0;
  localparam int LIMIT     = 1;
  localparam int SHORT     = 2;
  localparam int UNDERRUN  = 3;
  localparam int ABORTED   = 4;
  localparam int TIMEOUT   = 5;

  state_t             state;
  state_t             state_next;
  logic [7:0]         timer;
  logic [5:0]         issue_count;
  logic               issue_last;
  logic [5:0]         write_index;
  logic [1:0]         pass_limit;
  logic [1:0]         passes;
  logic [5:0]         outcome;
  logic               cir_valid;
  logic               notify;             // clk_smp still holds the frame
  logic               aligned_done;
  logic               writing;
  logic               write_cut;
  logic [1:0]         frame_slot_a;
  logic [1:0]         slot_a;
  logic [7:0]         frame_count;
  logic               use_cir_a;
  logic               cir_a_access;
  logic               cir_a_ready;
  logic               deliver;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  logic               smp_running;
  logic               apb_running;
  logic               grant;
  logic               first_pass_synced;
  logic               first_pass_seen;
  logic               first_pass_pending;
  logic               first_pass_take;
  logic               discard_late;
  logic               timeout_event;

  logic               start_pending;      // the oldest segment start that waits for the sequencer
  logic               start_aborted;      // the oldest waiting start was ended by rst_smp_n
  logic [1:0]         starts_behind;      // starts waiting behind the oldest, saturating at 3
  logic               newest_aborted;     // the newest of those was ended by rst_smp_n
  logic               accept;
  logic               lose_start;
  logic               end_pending;
  logic               end_failed;
  logic [1:0]         end_status;
  logic               take;
  logic               abort;
  logic               config_clk;
  logic [2:0]         drop_binary;
  logic [2:0]         drop_next;

  // CROSSINGS
  // A shared reset is seen through its own synchronizer, because the flops it clears cannot report it.
  fce_sync u_smp_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_shared_rst_n),
    .q     (smp_running)
  );

  fce_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_shared_rst_n),
    .q     (apb_running)
  );

  fce_sync u_first_pass_sync (
    .clk   (clk),
    .rst_n (smp_shared_rst_n),
    .d     (first_pass_toggle),
    .q     (first_pass_synced)
  );

  fce_sync u_grant_sync (
    .clk   (clk),
    .rst_n (apb_shared_rst_n),
    .d     (cir_b_grant),
    .q     (grant)
  );

  assign abort = ~smp_running;

  // FRAME CONFIGURATION
  fce_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (segment_start),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start  <= '0;
      pass_limit <= '0;
      thr_scale  <= '0;
    end else begin
      win_start  <= frame_win_start;
      pass_limit <= frame_pass_limit;
      thr_scale  <= frame_thr_scale;
    end
  end

  // SEGMENT EVENTS
  // Events are held, because a segment can start while the record of an aborted frame still waits.
  assign take   = state == IDLE & start_pending;
  assign accept = segment_start;

  // WAITING STARTS
  // A segment is owed a record once its first entry has reached clk_est (segment_start). Starts wait in
  // order: the oldest in start_pending and start_aborted, which the frame sequence reads, and up to three
  // more behind it. Every start but the newest was ended by rst_smp_n, because clk_smp accepts a new segment
  // only after a reset has made it forget the last one. A start that arrives with three waiting behind the
  // oldest takes the newest one's place, and the replaced start is counted in OVERRUN in place of its record.
  assign lose_start = accept & start_pending & ~take & starts_behind == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending  <= 1'b0;
      start_aborted  <= 1'b0;
      starts_behind  <= '0;
      newest_aborted <= 1'b0;
      end_pending    <= 1'b0;
      end_failed     <= 1'b0;
      end_status     <= '0;
    end else begin
      if (take & starts_behind != 2'd0) begin
        // the next start becomes the oldest
        start_aborted <= starts_behind == 2'd1 ? newest_aborted : 1'b1;
      end else if (accept & (~start_pending | take)) begin
        start_pending <= 1'b1;
        start_aborted <= 1'b0;
      end else if (take) begin
        start_pending <= 1'b0;
        start_aborted <= 1'b0;
      end else if (abort & start_pending & starts_behind == 2'd0) begin
        start_aborted <= 1'b1;
      end

      if (accept & start_pending & ~(take & starts_behind == 2'd0)) begin
        // a start joins those behind the oldest
        starts_behind  <= take | starts_behind == 2'd3 ? starts_behind : starts_behind + 2'd1;
        newest_aborted <= 1'b0;
      end else if (take & starts_behind != 2'd0) begin
        starts_behind <= starts_behind - 2'd1;
      end else if (abort & starts_behind != 2'd0) begin
        newest_aborted <= 1'b1;
      end

      if (segment_complete | segment_failed) begin
        end_pending <= 1'b1;
        end_failed  <= segment_failed;
        end_status  <= segment_status;
      end else if (segment_start | abort | (state == SEGMENT)) begin
        end_pending <= 1'b0;
      end
    end
  end

  // FIRST-PASS DONE
  // After a time-out the late toggle is still owed, and it is consumed with its slot when it comes.
  assign first_pass_pending = first_pass_synced ^ first_pass_seen;
  assign first_pass_take    = state == FIRST_PASS & ~abort & first_pass_pending & ~discard_late;
  assign timeout_event      = state == FIRST_PASS & ~abort & ~first_pass_take & timer == 8'd255;

  always_ff @(posedge clk or negedge smp_shared_rst_n) begin
    if (!smp_shared_rst_n) begin
      first_pass_seen <= 1'b0;
      slot_a          <= '0;
      discard_late    <= 1'b0;
    end else begin
      if (first_pass_take | (first_pass_pending & discard_late)) begin
        first_pass_seen <= first_pass_synced;
        slot_a          <= slot_a + 2'd1;
      end
      discard_late <= timeout_event | (discard_late & ~first_pass_pending);
    end
  end

  // NEXT STATE
  assign use_cir_a  = passes == 2'd0;
  assign issue_last = issue_count == 6'(TAPS - 1);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_pending) begin
          state_next = start_aborted ? RECORD : SEGMENT;
        end
      end
      SEGMENT: begin
        if (abort) begin
          state_next = RECORD;
        end else if (end_pending) begin
          state_next = end_failed ? RECORD : FIRST_PASS;
        end
      end
      FIRST_PASS: begin
        if (abort | timeout_event) begin
          state_next = RECORD;
        end else if (first_pass_take) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (abort) begin
          state_next = RECORD;
        end else if (issue_last) begin
          state_next = SCAN_WAIT;
        end
      end
      SCAN_WAIT: begin
        if (abort) begin
          state_next = RECORD;
        end else if (scan_done) begin
          state_next = (!new_hits || passes == pass_limit) ? REQUEST : READ;
        end
      end
      READ: begin
        if (abort) begin
          state_next = RECORD;
        end else if (read_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (abort) begin
          state_next = RECORD;
        end else if (timer >= 8'd4 && aligned_done) begin
          state_next = SCAN;
        end
      end
      REQUEST: begin
        if (!apb_running) begin
          state_next = RETRY;
        end else if (grant) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        if (issue_last) begin
          state_next = WRITE_DRAIN;
        end
      end
      WRITE_DRAIN: begin
        if (timer == 8'd3) begin
          state_next = (write_cut | ~apb_running) ? RETRY : RELEASE;
        end
      end
      RELEASE: begin
        if (!apb_running) begin
          state_next = RETRY;
        end else if (!grant) begin
          state_next = CONFIRM;
        end
      end
      // A presetn also drops the acknowledge. The release is trusted only once such a reset would have shown.
      CONFIRM: begin
        if (!apb_running) begin
          state_next = RETRY;
        end else if (timer == 8'd3) begin
          state_next = RECORD;
        end
      end
      RETRY: begin
        if (apb_running) begin
          state_next = REQUEST;
        end
      end
      RECORD: begin
        if (record_taken) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // SEQUENCE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      timer          <= '0;
      issue_count    <= '0;
      passes         <= '0;
      outcome        <= '0;
      notify         <= 1'b0;
      aligned_done   <= 1'b0;
      writing        <= 1'b0;
      write_cut      <= 1'b0;
      frame_slot_a   <= '0;
      detector_clear <= 1'b0;
      scan_start     <= 1'b0;
      pass_clear     <= 1'b0;
      read_start     <= 1'b0;
      read_stop      <= 1'b0;
    end else begin
      state <= state_next;
      timer <= state_next == state ? timer + 8'd1 : 8'd0;

      // frame start
      detector_clear <= take & ~start_aborted;
      if (take) begin
        passes  <= '0;
        outcome <= '0;
        outcome[ABORTED] <= start_aborted;
      end

      // The frame done toggle is flipped only if the clk_smp side has not been reset during the frame.
      if (take) begin
        notify <= ~start_aborted;
      end else if (abort) begin
        notify <= 1'b0;
      end

      // segment end, time-out and abort
      if (state == SEGMENT && !abort && end_pending && end_failed) begin
        outcome[SHORT]    <= end_status[0];
        outcome[UNDERRUN] <= end_status[1];
      end
      if (timeout_event) begin
        outcome[TIMEOUT] <= 1'b1;
      end
      if (abort && state inside {SEGMENT, FIRST_PASS, SCAN, SCAN_WAIT, READ, DRAIN}) begin
        outcome[ABORTED] <= 1'b1;
      end
      read_stop <= abort & (state == READ);

      if (first_pass_take) begin
        frame_slot_a <= slot_a;
      end

      // one tap per cycle
      scan_start <= first_pass_take | (state == DRAIN && timer == 8'd2);
      if (state_next != state) begin
        issue_count <= '0;
      end else if (state == SCAN || state == WRITE) begin
        issue_count <= issue_count + 6'd1;
      end

      // pass decision
      pass_clear <= 1'b0;
      read_start <= 1'b0;
      if (state == SCAN_WAIT && !abort && scan_done) begin
        if (!new_hits) begin
          outcome[CONVERGED] <= 1'b1;
        end else if (passes == pass_limit) begin
          outcome[LIMIT] <= 1'b1;
        end else begin
          passes     <= passes + 2'd1;
          pass_clear <= 1'b1;
          read_start <= 1'b1;
        end
      end

      if (pass_clear) begin
        aligned_done <= 1'b0;
      end else if (aligned_last) begin
        aligned_done <= 1'b1;
      end

      // CIR store B write
      writing <= state_next inside {WRITE, WRITE_DRAIN};
      if (state == REQUEST) begin
        write_cut <= 1'b0;
      end else if ((state == WRITE || state == WRITE_DRAIN) && !apb_running) begin
        write_cut <= 1'b1;
      end
    end
  end

  // CIR STORE B REQUEST
  always_ff @(posedge clk or negedge apb_shared_rst_n) begin
    if (!apb_shared_rst_n) begin
      cir_b_request <= 1'b0;
    end else begin
      cir_b_request <= state_next inside {REQUEST, WRITE, WRITE_DRAIN} & ~write_cut;
    end
  end

  // TAP PATH
  // CIR store A data arrives three cycles after its read, a rotated tap one cycle after the rotate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_a_read   <= 1'b0;
      cir_a_addr   <= '0;
      cir_a_access <= 1'b0;
      cir_a_ready  <= 1'b0;
      rotate       <= 1'b0;
    end else begin
      cir_a_read   <= (state == SCAN || state == WRITE) & use_cir_a;
      cir_a_addr   <= {frame_slot_a, issue_count};
      cir_a_access <= cir_a_read;
      cir_a_ready  <= cir_a_access;
      rotate       <= (state == SCAN || state == WRITE) & ~use_cir_a;
    end
  end

  assign deliver = cir_a_ready | rotate;

  fce_tap_round u_round_i (
    .acc (tap0_i),
    .tap (rounded_i)
  );

  fce_tap_round u_round_q (
    .acc (tap0_q),
    .tap (rounded_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_word    <= '0;
      tap_valid   <= 1'b0;
      cir_b_write <= 1'b0;
      cir_b_addr  <= '0;
      write_index <= '0;
    end else begin
      tap_word    <= cir_a_ready ? cir_a_data : {rounded_i, rounded_q};
      tap_valid   <= deliver & ~writing;
      cir_b_write <= deliver & writing & ~write_cut & apb_running;
      cir_b_addr  <= {cir_b_slot, write_index};
      if (state == REQUEST) begin
        write_index <= '0;
      end else if (deliver & writing) begin
        write_index <= write_index + 6'd1;
      end
    end
  end

  assign scan_energy = use_cir_a ? store_energy : pass_energy;

  // RECORD
  // The detector holds its results until the next scan, which cannot start before the record is taken.
  assign cir_valid    = outcome[CONVERGED] | outcome[LIMIT];
  assign record_valid = state == RECORD;

  assign record_word[0] = {frame_count, 6'd0, cir_valid ? cir_b_slot : 2'd0, 6'd0, passes, cir_valid,
                           cir_valid & first_valid, outcome};
  assign record_word[1] = cir_valid ? {16'd0, first_valid ? first : 8'd0, strongest} : 32'd0;
  assign record_word[2] = cir_valid ? strongest_power : 32'd0;
  assign record_word[3] = cir_valid ? threshold : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      cir_b_slot  <= '0;
    end else if (record_valid && record_taken) begin
      frame_count <= frame_count + 8'd1;
      if (cir_valid) begin
        cir_b_slot <= cir_b_slot + 2'd1;
      end
    end
  end

  // FRAME DONE TOGGLE
  always_ff @(posedge clk or negedge smp_shared_rst_n) begin
    if (!smp_shared_rst_n) begin
      frame_done_toggle <= 1'b0;
    end else if (record_valid && record_taken && notify) begin
      frame_done_toggle <= ~frame_done_toggle;
    end
  end

  // STATUS FOR PCLK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_held <= 1'b0;
    end else begin
      frame_held <= state != IDLE & ~outcome[ABORTED];
    end
  end

  // KEPT FRAME FOR CLK_SMP
  // A frame that rst_smp_n reaches after its CIR store B request, or with its record already decided,
  // completes here while clk_smp has forgotten it. clk_smp must accept no segment until its record is taken,
  // since a new first pass would rewrite the CIR store A slot that the frame may still read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_kept <= 1'b0;
    end else if (record_valid && record_taken) begin
      frame_kept <= 1'b0;
    end else if (abort && state inside {REQUEST, WRITE, WRITE_DRAIN, RELEASE, CONFIRM, RETRY, RECORD} &&
                 !outcome[ABORTED]) begin
      frame_kept <= 1'b1;
    end
  end

  // DROP COUNT
  assign drop_binary = {drop_count[2], ^drop_count[2:1], ^drop_count};
  assign drop_next   = drop_binary + 3'd1;

  always_ff @(posedge clk or negedge apb_shared_rst_n) begin
    if (!apb_shared_rst_n) begin
      drop_count <= '0;
    end else if (lose_start) begin
      drop_count <= drop_next ^ (drop_next >> 1);
    end
  end

endmodule
