// Clock gate model for the proofs: the latch and AND of sg13g2_slgcp_1.
module fce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;                           // latched while clk is high

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;

endmodule
