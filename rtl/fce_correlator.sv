// Window correlator: one complex accumulator per tap, read out by rotation through tap 0.
module fce_correlator #(
  parameter int TAPS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     clear,
  input  logic                     acc_valid,
  input  logic [63:0]              acc_data,
  input  logic [15:0]              acc_weight,
  input  logic [TAPS/8-1:0]        acc_sign_valid,
  input  logic [TAPS/8-1:0]        acc_negative,
  input  logic                     rotate,
  output logic signed [17:0]       tap0_i,
  output logic signed [17:0]       tap0_q
);

  localparam int GROUPS = TAPS / 8;

  logic              gated_clk;
  logic [5:0]        term_i [8];          // weighted sample by position
  logic [5:0]        term_q [8];
  logic [GROUPS-1:0] add_plain;
  logic [GROUPS-1:0] add_inverted;
  logic [17:0]       accumulator_i [TAPS];
  logic [17:0]       accumulator_q [TAPS];
  logic              carry_i [TAPS];      // carry into bit 6, not yet added
  logic              carry_q [TAPS];
  logic [12:0]       update_count;        // updates since clear, modulo 2^13
  logic [12:0]       correction_i;
  logic [12:0]       correction_q;

  // CLOCK GATE
  fce_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (clear | acc_valid | rotate),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // WEIGHTED SAMPLES
  // m(w) * x fits six bits, since m(w) is at most 4 and x is at least -8.
  for (genvar position = 0; position < 8; position++) begin : g_position
    logic [3:0] sample_i;
    logic [3:0] sample_q;

    assign sample_i = acc_data[8*position+4 +: 4];
    assign sample_q = acc_data[8*position +: 4];

    always_comb begin
      case (acc_weight[2*position +: 2])
        2'd3:    term_i[position] = {sample_i, 2'b00};
        2'd2:    term_i[position] = {sample_i[3], sample_i, 1'b0};
        2'd1:    term_i[position] = {{2{sample_i[3]}}, sample_i};
        default: term_i[position] = 6'd0;
      endcase
    end

    always_comb begin
      case (acc_weight[2*position +: 2])
        2'd3:    term_q[position] = {sample_q, 2'b00};
        2'd2:    term_q[position] = {sample_q[3], sample_q, 1'b0};
        2'd1:    term_q[position] = {{2{sample_q[3]}}, sample_q};
        default: term_q[position] = 6'd0;
      endcase
    end
  end

  // GROUP SIGNS
  // A negative pulse adds the inverted term with a carry in, so no separate negate stage is needed.
  assign add_plain    = acc_sign_valid & ~acc_negative;
  assign add_inverted = acc_sign_valid & acc_negative;

  // UPDATE COUNT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (clear) begin
      update_count <= '0;
    end else if (acc_valid) begin
      update_count <= update_count + 13'd1;
    end
  end

  // ACCUMULATORS
  // Every update adds the operand plus 32, so the carry out of the low six bits is never negative
  // and the upper twelve bits only count up. The offset, 32 per update, is removed at tap 0. The
  // carry is held in its own flop and added to the upper bits at the next update, so only the six
  // bit add lies behind the broadcast inputs.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int POSITION = k % 8;
    localparam int GROUP    = k / 8;
    localparam int NEXT     = (k + 1) % TAPS;

    logic [5:0]  operand_i;
    logic [5:0]  operand_q;
    logic [6:0]  low_i;
    logic [6:0]  low_q;
    logic [17:6] high_i;
    logic [17:6] high_q;

    assign operand_i = ({6{add_plain[GROUP]}} & term_i[POSITION]) | ({6{add_inverted[GROUP]}} & ~term_i[POSITION]);
    assign operand_q = ({6{add_plain[GROUP]}} & term_q[POSITION]) | ({6{add_inverted[GROUP]}} & ~term_q[POSITION]);

    assign low_i  = {1'b0, accumulator_i[k][5:0]} + {1'b0, ~operand_i[5], operand_i[4:0]} + {6'd0, add_inverted[GROUP]};
    assign low_q  = {1'b0, accumulator_q[k][5:0]} + {1'b0, ~operand_q[5], operand_q[4:0]} + {6'd0, add_inverted[GROUP]};
    assign high_i = accumulator_i[k][17:6] + {11'd0, carry_i[k]};
    assign high_q = accumulator_q[k][17:6] + {11'd0, carry_q[k]};

    // The gate opens only for rotate, clear or acc_valid, so the last branch is the update.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_i[k] <= '0;
        accumulator_q[k] <= '0;
        carry_i[k]       <= 1'b0;
        carry_q[k]       <= 1'b0;
      end else if (rotate) begin
        accumulator_i[k] <= accumulator_i[NEXT];
        accumulator_q[k] <= accumulator_q[NEXT];
        carry_i[k]       <= carry_i[NEXT];
        carry_q[k]       <= carry_q[NEXT];
      end else if (clear) begin
        accumulator_i[k] <= '0;
        accumulator_q[k] <= '0;
        carry_i[k]       <= 1'b0;
        carry_q[k]       <= 1'b0;
      end else begin
        accumulator_i[k] <= {high_i, low_i[5:0]};
        accumulator_q[k] <= {high_q, low_q[5:0]};
        carry_i[k]       <= low_i[6];
        carry_q[k]       <= low_q[6];
      end
    end
  end

  // TAP 0
  // tap 0 = accumulator + 64 * carry - 32 * update_count
  assign correction_i = update_count - {11'd0, carry_i[0], 1'b0};
  assign correction_q = update_count - {11'd0, carry_q[0], 1'b0};
  assign tap0_i       = accumulator_i[0] - {correction_i, 5'd0};
  assign tap0_q       = accumulator_q[0] - {correction_q, 5'd0};

endmodule
