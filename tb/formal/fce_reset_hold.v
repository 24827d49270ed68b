// Reset pin monitor for the proofs: counts rising clock edges that sample the pin low, in formal global time.
module fce_reset_hold (
  input            clk,
  input            rst_n,
  output reg       rst_n_before,          // the pin one time step earlier
  output reg [2:0] edges                  // clock edges seen low, saturating at 7
);

  reg clk_before;

  initial begin
    rst_n_before = 1'b0;
    clk_before   = 1'b1;
    edges        = 3'd0;
  end

  always @($global_clock) begin
    clk_before   <= clk;
    rst_n_before <= rst_n;
    if (rst_n) begin
      edges <= 3'd0;
    end else if (clk && !clk_before && !rst_n_before && edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

endmodule
