// Weighted energy of a pass: the sum of m(w)^2 * (I^2 + Q^2) over every sample.
module fce_energy #(
  parameter bit CLOCK_GATE = 1'b0       // 1: the accumulator behind its own clock gate
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic [15:0] weight,
  output logic [25:0] energy
);

  logic [11:0] sample_energy [8];       // at most 16 * 128
  logic [14:0] pulse_energy;
  logic [14:0] pulse_energy_reg;
  logic        pulse_valid;
  logic        energy_clk;

  // SAMPLE ENERGY
  function automatic logic [6:0] square(input logic [3:0] value);
    case (value)
      4'b0000:           return 7'd0;
      4'b0001, 4'b1111:  return 7'd1;
      4'b0010, 4'b1110:  return 7'd4;
      4'b0011, 4'b1101:  return 7'd9;
      4'b0100, 4'b1100:  return 7'd16;
      4'b0101, 4'b1011:  return 7'd25;
      4'b0110, 4'b1010:  return 7'd36;
      4'b0111, 4'b1001:  return 7'd49;
      default:           return 7'd64;
    endcase
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_sample
    logic [7:0] power;

    assign power = {1'b0, square(data[8*i+4 +: 4])} + {1'b0, square(data[8*i +: 4])};

    always_comb begin
      case (weight[2*i +: 2])
        2'd3:    sample_energy[i] = {power, 4'b0000};
        2'd2:    sample_energy[i] = {2'b00, power, 2'b00};
        2'd1:    sample_energy[i] = {4'b0000, power};
        default: sample_energy[i] = 12'd0;
      endcase
    end
  end

  // PULSE SUM
  logic [12:0] pair_energy [4];
  logic [13:0] quad_energy [2];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_energy[i] = {1'b0, sample_energy[2*i]} + {1'b0, sample_energy[2*i+1]};
  end

  assign quad_energy[0] = {1'b0, pair_energy[0]} + {1'b0, pair_energy[1]};
  assign quad_energy[1] = {1'b0, pair_energy[2]} + {1'b0, pair_energy[3]};
  assign pulse_energy   = {1'b0, quad_energy[0]} + {1'b0, quad_energy[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_valid      <= 1'b0;
      pulse_energy_reg <= '0;
    end else begin
      pulse_valid      <= valid;
      pulse_energy_reg <= pulse_energy;
    end
  end

  // ACCUMULATOR
  // The refinement pass adds on more than half of its edges, so that instance keeps the enable on the
  // free-running clock.
  if (CLOCK_GATE) begin : g_gate
    fce_clock_gate u_energy_gate (
      .clk         (clk),
      .enable      (clear | pulse_valid),
      .test_enable (test_enable),
      .gated_clk   (energy_clk)
    );
  end else begin : g_free
    assign energy_clk = clk;
  end

  // A pulse taken in the cycle of a clear counts toward the new sum, and the one still in flight is dropped.
  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (clear) begin
      energy <= '0;
    end else if (CLOCK_GATE || pulse_valid) begin
      energy <= energy + 26'(pulse_energy_reg);
    end
  end

endmodule
