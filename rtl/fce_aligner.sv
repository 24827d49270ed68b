// Window aligner: turns stored pulses into pulses that start at the window offset, with their group signs.
module fce_aligner #(
  parameter int TAPS        = 32,
  parameter bit CLOCK_GATES = 1'b0     // 1: input state and output register behind their own clock gates
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [7:0]           offset,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [63:0]          in_data,
  input  logic [15:0]          in_weight,
  input  logic                 in_polarity,
  input  logic                 flush,
  output logic                 out_valid,
  output logic                 out_last,
  output logic [63:0]          out_data,
  output logic [15:0]          out_weight,
  output logic [TAPS/8-1:0]    out_sign_valid,
  output logic [TAPS/8-1:0]    out_negative
);

  localparam int GROUPS = TAPS / 8;

  logic [4:0]   pulse_offset;           // offset div 8
  logic [2:0]   sample_offset;          // offset mod 8
  logic [63:0]  previous_data;
  logic [15:0]  previous_weight;
  logic [31:0]  polarity_history;       // last pulse taken in bit 0
  logic [4:0]   skip_count;
  logic         active;
  logic         final_pending;
  logic         first_output;
  logic         take;
  logic         emit_normal;
  logic         emit;
  logic [63:0]  next_data;
  logic [15:0]  next_weight;
  logic [63:0]  aligned_data;
  logic [15:0]  aligned_weight;
  logic         aligned_polarity;
  logic         take_clk;
  logic         emit_clk;

  assign pulse_offset  = offset[7:3];
  assign sample_offset = offset[2:0];

  // INPUT DECODE
  // A first pulse always starts a new segment, even in the cycle of a flush.
  assign take        = in_valid & (in_first | (active & ~flush));
  assign emit_normal = take & ~in_first & (skip_count == 5'd0);
  assign emit        = (emit_normal | final_pending) & ~flush;

  // ROTATION
  // The pulse after the last one is all zero, so samples past the segment end carry weight 0.
  assign next_data   = final_pending ? 64'd0 : in_data;
  assign next_weight = final_pending ? 16'd0 : in_weight;
  assign aligned_data   = 64'({next_data, previous_data} >> {sample_offset, 3'b000});
  assign aligned_weight = 16'({next_weight, previous_weight} >> {sample_offset, 1'b0});

  // GROUP SIGN
  // Aligned pulse q takes the sign of stored pulse q, which lies offset div 8 pulses behind the last
  // pulse taken. That holds for the final pulse as well, so one select serves both cases.
  assign aligned_polarity = polarity_history[pulse_offset];

  // CLOCK GATES
  // The refinement aligner loads on more than half of its edges, so there the registers keep their enables
  // on the free-running clock.
  if (CLOCK_GATES) begin : g_gates
    fce_clock_gate u_take_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (test_enable),
      .gated_clk   (take_clk)
    );

    fce_clock_gate u_emit_gate (
      .clk         (clk),
      .enable      (emit),
      .test_enable (test_enable),
      .gated_clk   (emit_clk)
    );
  end else begin : g_free
    assign take_clk = clk;
    assign emit_clk = clk;
  end

  // INPUT STATE
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_data    <= '0;
      previous_weight  <= '0;
      polarity_history <= '0;
    end else if (CLOCK_GATES || take) begin
      previous_data    <= in_data;
      previous_weight  <= in_weight;
      polarity_history <= {polarity_history[30:0], in_polarity};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count    <= '0;
      active        <= 1'b0;
      final_pending <= 1'b0;
      first_output  <= 1'b0;
    end else begin
      if (final_pending || flush) begin
        active        <= 1'b0;
        final_pending <= 1'b0;
      end

      if (emit) begin
        first_output <= 1'b0;
      end

      if (take) begin
        if (in_first) begin
          skip_count   <= pulse_offset;
          active       <= 1'b1;
          first_output <= 1'b1;
        end else if (skip_count != 5'd0) begin
          skip_count <= skip_count - 5'd1;
        end
        final_pending <= in_last;
      end
    end
  end

  // OUTPUT REGISTER
  // The outputs hold between pulses, so the real-time correlator inputs change once per pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= emit;
      out_last  <= emit & final_pending;
    end
  end

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data       <= '0;
      out_weight     <= '0;
      out_sign_valid <= '0;
      out_negative   <= '0;
    end else if (CLOCK_GATES || emit) begin
      out_data       <= aligned_data;
      out_weight     <= aligned_weight;
      out_sign_valid <= first_output ? GROUPS'(1) : {out_sign_valid[GROUPS-2:0], 1'b1};
      out_negative   <= {out_negative[GROUPS-2:0], aligned_polarity};
    end
  end

endmodule
