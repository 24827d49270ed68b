// Front end: clip flags and sample weights, packed two words to a pulse.
module fce_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [31:0] word_data,
  input  logic        flush,
  output logic        pulse_valid,
  output logic        pulse_first,
  output logic        pulse_last,
  output logic [63:0] pulse_data,
  output logic [15:0] pulse_weight
);

  logic [63:0] assembly;                // last two words taken, newest in the upper half
  logic        upper_next;              // the next word completes a pulse
  logic        complete;                // assembly holds a whole pulse
  logic        final_pending;
  logic        first_pending;
  logic        clip_before;             // clip flag of the sample before the assembly
  logic        take;
  logic        emit;
  logic [7:0]  clip;
  logic        clip_after;
  logic [9:0]  clip_row;                // sample -1 to 8 around the pulse
  logic        take_clk;
  logic        emit_clk;

  // CLIP FLAGS
  function automatic logic clipped(input logic [7:0] sample);
    return (sample[7:4] == 4'b1000) | (sample[7:4] == 4'b0111) | (sample[3:0] == 4'b1000) | (sample[3:0] == 4'b0111);
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_clip
    assign clip[i] = clipped(assembly[8*i +: 8]);
  end

  // The neighbour after the last sample lies outside the segment and counts as unclipped.
  assign clip_after = ~final_pending & clipped(word_data[7:0]);
  assign clip_row   = {clip_after, clip, clip_before};

  // WORD INTAKE
  // A first word always starts a new segment, even in the cycle of a flush.
  assign take = word_valid & (word_first | ~flush);
  assign emit = ~flush & (final_pending | (take & ~word_first & ~upper_next & complete));

  fce_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly   <= '0;
      upper_next <= 1'b0;
    end else begin
      assembly   <= {word_data, assembly[63:32]};
      upper_next <= word_first | ~upper_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete      <= 1'b0;
      final_pending <= 1'b0;
      first_pending <= 1'b0;
      clip_before   <= 1'b0;
    end else begin
      if (flush || final_pending) begin
        complete      <= 1'b0;
        final_pending <= 1'b0;
      end

      if (emit) begin
        complete      <= 1'b0;
        first_pending <= 1'b0;
        clip_before   <= clip[7];
      end

      if (take) begin
        if (word_first) begin
          complete      <= 1'b0;
          first_pending <= 1'b1;
          clip_before   <= 1'b0;
        end else if (upper_next) begin
          complete      <= ~word_last;
          final_pending <= word_last;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_valid <= 1'b0;
      pulse_first <= 1'b0;
      pulse_last  <= 1'b0;
    end else begin
      pulse_valid <= emit;
      pulse_first <= emit & first_pending;
      pulse_last  <= emit & final_pending;
    end
  end

  fce_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_data   <= '0;
      pulse_weight <= '0;
    end else begin
      pulse_data <= assembly;
      for (int i = 0; i < 8; i++) begin
        pulse_weight[2*i+1] <= ~clip_row[i+1];
        pulse_weight[2*i]   <= ~(clip_row[i] | clip_row[i+2]);
      end
    end
  end

endmodule
