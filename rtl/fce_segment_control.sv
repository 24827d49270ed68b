// Segment control: decides each segment at its start word and frames it for the sample FIFO.
module fce_segment_control (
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
  input  logic        cfg_ready,          // pclk, 0 from presetn until just after its release
  input  logic [7:0]  cfg_win_start,
  input  logic [1:0]  cfg_pass_limit,
  input  logic [15:0] cfg_thr_scale,
  output logic [7:0]  frame_win_start,
  output logic [1:0]  frame_pass_limit,
  output logic [15:0] frame_thr_scale,
  output logic        frame_busy,
  input  logic        frame_done_toggle,
  input  logic        frame_kept,         // clk_est
  output logic [2:0]  overrun_count,      // Gray
  input  logic        writer_idle,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [31:0] word_data,
  output logic        flush,
  input  logic        pulse_valid,
  input  logic        pulse_first,
  input  logic        pulse_last,
  input  logic [63:0] pulse_data,
  input  logic [15:0] pulse_weight,
  output logic        pulse_write,
  output logic        correlator_clear,
  output logic        segment_start,
  output logic        read_start,
  input  logic        polarity,
  input  logic        polarity_valid,
  output logic        sample_valid,
  output logic [84:0] sample_data
);

  logic        enable_synced;
  logic        ready_synced;
  logic        own_reset_left;   // clk_smp left its own reset and the ready level has not crossed yet
  logic        shadow_load;
  logic        copy_open;
  logic        copy_open_held;   // copy_open has been 1 for a whole edge
  logic        copy_current;
  logic        next_valid;       // the next frame's copy has loaded since the own reset
  logic        enabled;
  logic [7:0]  shadow_win_start;
  logic [1:0]  shadow_pass_limit;
  logic [15:0] shadow_thr_scale;
  logic [7:0]  next_win_start;
  logic [1:0]  next_pass_limit;
  logic [15:0] next_thr_scale;
  logic        kept_synced;
  logic        done_synced;
  logic        done_seen;
  logic        done_event;
  logic        active;           // accepted segment still taking words
  logic        streaming;        // accepted segment not yet closed in the FIFO
  logic        sent;             // an entry of this segment is in the FIFO
  logic [11:0] word_count;
  logic        start;
  logic        start_accepted;
  logic        start_dropped;
  logic        open;
  logic        segment_word;
  logic        at_end;
  logic        short_end;
  logic        accept_event;
  logic        short_event;
  logic        underrun;
  logic        end_write;
  logic        config_clk;
  logic        count_clk;
  logic [2:0]  overrun_binary;
  logic [2:0]  overrun_next;

  // CROSSINGS
  fce_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_enable),
    .q     (enable_synced)
  );

  // presetn clears this synchronizer at once, before the registers that it clears have reached the copy.
  fce_sync u_ready_sync (
    .clk   (clk),
    .rst_n (pclk_shared_rst_n),
    .d     (cfg_ready),
    .q     (ready_synced)
  );

  fce_sync u_done_sync (
    .clk   (clk),
    .rst_n (shared_rst_n),
    .d     (frame_done_toggle),
    .q     (done_synced)
  );

  fce_sync u_kept_sync (
    .clk   (clk),
    .rst_n (shared_rst_n),
    .d     (frame_kept),
    .q     (kept_synced)
  );

  assign done_event = done_synced ^ done_seen;

  // START DECISION
  // The decision is taken on the port inputs, so every event below leaves a register. A frame that clk_est
  // kept through rst_smp_n still needs its first-pass CIR, so no segment is accepted while it is held.
  assign start          = smp_valid & smp_sos;
  assign enabled        = enable_synced & copy_current;
  assign start_accepted = start & enabled & next_valid & ~frame_busy & ~kept_synced & writer_idle;
  assign start_dropped  = start & enabled & ~(~frame_busy & ~kept_synced & writer_idle);

  // WORD COUNT
  assign open         = active & ~underrun;
  assign segment_word = smp_valid & open & ~smp_sos;
  assign at_end       = word_count == 12'd4095;
  assign short_end    = (open & start) | (segment_word & smp_eos & ~at_end) | (start_accepted & smp_eos);

  always_ff @(posedge clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= (start_accepted & ~smp_eos) | (open & ~(smp_valid & (smp_sos | smp_eos | at_end)));
    end
  end

  fce_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start_accepted | segment_word),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      word_count <= 12'd0;
    end else if (start_accepted) begin
      word_count <= 12'd1;
    end else begin
      word_count <= word_count + 12'd1;
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      word_valid    <= 1'b0;
      word_first    <= 1'b0;
      word_last     <= 1'b0;
      segment_start <= 1'b0;
      accept_event  <= 1'b0;
      short_event   <= 1'b0;
    end else begin
      word_valid    <= (start_accepted & ~smp_eos) | (segment_word & ~(smp_eos & ~at_end));
      word_first    <= start_accepted & ~smp_eos;
      word_last     <= segment_word & at_end;
      segment_start <= start;
      accept_event  <= start_accepted;
      short_event   <= short_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= 32'd0;
    end else begin
      word_data <= smp_data;
    end
  end

  assign correlator_clear = accept_event;
  assign read_start       = accept_event & ~short_event;

  // FRAME HANDSHAKE
  always_ff @(posedge clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      done_seen  <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      done_seen  <= done_synced;
      frame_busy <= start_accepted | (frame_busy & ~done_event);
    end
  end

  // OVERRUN COUNT
  // Drops can come on every cycle, faster than pclk samples, so they cross as a Gray-coded count.
  assign overrun_binary = {overrun_count[2], ^overrun_count[2:1], ^overrun_count};
  assign overrun_next   = overrun_binary + 3'd1;

  always_ff @(posedge clk or negedge pclk_shared_rst_n) begin
    if (!pclk_shared_rst_n) begin
      overrun_count <= '0;
    end else if (start_dropped) begin
      overrun_count <= overrun_next ^ (overrun_next >> 1);
    end
  end

  // CONFIGURATION COPY
  // Three stages. The shadow follows CONFIG and THRESHOLD, the next frame's copy follows the shadow on every
  // edge, and the frame's copy behind u_config_gate takes the next frame's copy on every edge with no frame in
  // flight, so a start word gets the values of two edges before it. presetn clears u_ready_sync and copy_open
  // at once, within the edge after the one at which the shadow may have sampled registers that it is
  // clearing, so that sample never reaches the next frame's copy. That copy loads on every edge while
  // copy_open is 1, so when copy_open falls close to an edge its input equals its value and a late select
  // changes nothing. copy_open reaches the start decision only through copy_open_held and u_current_sync,
  // which pass it once it has stood for a whole edge, because its assertion does not follow the clock.
  // rst_smp_n alone changes no register, so own_reset_left opens the shadow and the next frame's copy at once
  // after it, and start words are taken from the fifth edge once next_valid shows a load since the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_reset_left <= 1'b1;
    end else begin
      own_reset_left <= own_reset_left & ~ready_synced;
    end
  end

  assign shadow_load = ready_synced | own_reset_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_win_start  <= 8'd0;
      shadow_pass_limit <= 2'd0;
      shadow_thr_scale  <= 16'd0;
    end else if (shadow_load) begin
      shadow_win_start  <= cfg_win_start;
      shadow_pass_limit <= cfg_pass_limit;
      shadow_thr_scale  <= cfg_thr_scale;
    end
  end

  always_ff @(posedge clk or negedge pclk_shared_rst_n) begin
    if (!pclk_shared_rst_n) begin
      copy_open      <= 1'b0;
      copy_open_held <= 1'b0;
    end else begin
      copy_open      <= shadow_load;
      copy_open_held <= copy_open;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_win_start  <= 8'd0;
      next_pass_limit <= 2'd0;
      next_thr_scale  <= 16'd0;
      next_valid      <= 1'b0;
    end else if (copy_open) begin
      next_win_start  <= shadow_win_start;
      next_pass_limit <= shadow_pass_limit;
      next_thr_scale  <= shadow_thr_scale;
      next_valid      <= 1'b1;
    end
  end

  fce_sync #(
    .RESET_VALUE (1'b1)
  ) u_current_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (copy_open_held | own_reset_left),
    .q     (copy_current)
  );

  fce_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (~frame_busy),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_win_start  <= 8'd0;
      frame_pass_limit <= 2'd0;
      frame_thr_scale  <= 16'd0;
    end else begin
      frame_win_start  <= next_win_start;
      frame_pass_limit <= next_pass_limit;
      frame_thr_scale  <= next_thr_scale;
    end
  end

  // FIFO ENTRIES
  // A pulse with no polarity word ends the segment in its own cycle, and the end entry takes its place.
  assign underrun    = streaming & pulse_valid & ~polarity_valid & ~short_event;
  assign end_write   = short_event | underrun;
  assign pulse_write = streaming & pulse_valid & polarity_valid & ~short_event;
  assign flush       = end_write;

  assign sample_valid       = pulse_write | end_write;
  assign sample_data[63:0]  = pulse_data;
  assign sample_data[79:64] = pulse_weight;
  assign sample_data[80]    = polarity;
  assign sample_data[81]    = end_write ? ~sent : pulse_first;
  assign sample_data[82]    = end_write | pulse_last;
  assign sample_data[83]    = short_event;
  assign sample_data[84]    = underrun;

  always_ff @(posedge clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      streaming <= 1'b0;
      sent      <= 1'b0;
    end else begin
      streaming <= start_accepted | (streaming & ~end_write & ~(pulse_write & pulse_last));
      sent      <= ~start_accepted & (sent | sample_valid);
    end
  end

endmodule
