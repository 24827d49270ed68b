// Polarity reader: takes 128 words from the polarity FIFO for every segment at the sample port.
module fce_polarity_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        segment_start,     // start word of any segment
  input  logic        read_start,        // with segment_start: accepted and still open
  input  logic        early_end,         // accepted segment ended early
  input  logic        pulse_taken,
  input  logic        fifo_valid,
  input  logic [16:0] fifo_data,
  output logic        fifo_pop,
  output logic        polarity,
  output logic        polarity_valid
);

  logic        reading;         // words feed the pulses
  logic        discarding;      // words are thrown away
  logic [6:0]  word_index;
  logic [2:0]  backlog;         // whole segments still owed after the current one
  logic [15:0] hold;
  logic        hold_valid;
  logic [3:0]  pulse_index;
  logic        read_pop;
  logic        word_end;
  logic        mark_ok;
  logic        reading_next;
  logic        discarding_next;
  logic        owed_next;
  logic [2:0]  backlog_next;
  logic        hold_load;
  logic        hold_clk;
  logic        pop_clk;

  // POP
  assign read_pop = reading & fifo_valid & (~hold_valid | (pulse_taken & pulse_index == 4'd15));
  assign fifo_pop = read_pop | (discarding & fifo_valid);
  assign word_end = fifo_pop & word_index == 7'd127;
  assign mark_ok  = fifo_data[16] == (word_index == 7'd0);

  // SEGMENT TRACKING
  // A bad first mark or an early end turns the rest of the segment's words into discards.
  always_comb begin
    reading_next    = reading & ~word_end & ~early_end & ~(read_pop & ~mark_ok);
    discarding_next = (discarding | reading) & ~word_end & ~reading_next;
    backlog_next    = backlog;

    if (word_end && backlog != 3'd0) begin
      discarding_next = 1'b1;
      backlog_next    = backlog - 3'd1;
    end

    owed_next = reading_next | discarding_next;

    // The backlog stops at seven segments, so a longer run of starts ahead of the secure element loses alignment.
    if (segment_start && !owed_next) begin
      reading_next    = read_start;
      discarding_next = ~read_start;
    end else if (segment_start && backlog_next != 3'd7) begin
      backlog_next = backlog_next + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      discarding <= 1'b0;
      backlog    <= 3'd0;
    end else begin
      reading    <= reading_next;
      discarding <= discarding_next;
      backlog    <= backlog_next;
    end
  end

  fce_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (test_enable),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 7'd0;
    end else begin
      word_index <= word_index + 7'd1;
    end
  end

  // HOLDING REGISTER
  // Word j is loaded before pulse 16j, so the polarity is a flop output when the pulse arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      pulse_index <= 4'd0;
    end else if (early_end) begin
      hold_valid  <= 1'b0;
      pulse_index <= 4'd0;
    end else begin
      if (pulse_taken) begin
        pulse_index <= pulse_index + 4'd1;
        if (pulse_index == 4'd15) begin
          hold_valid <= 1'b0;
        end
      end
      if (read_pop && mark_ok) begin
        hold_valid <= 1'b1;
      end
    end
  end

  // A new word replaces the shift when both come in one cycle.
  assign hold_load = ~early_end & (pulse_taken | (read_pop & mark_ok));

  fce_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 16'd0;
    end else if (read_pop && mark_ok) begin
      hold <= fifo_data[15:0];
    end else begin
      hold <= hold >> 1;
    end
  end

  assign polarity       = hold[0];
  assign polarity_valid = hold_valid;

endmodule
