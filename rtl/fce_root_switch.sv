// Break-before-make switch between a domain's functional clock and its test clock.
module fce_root_switch (
  input  logic func_clk,
  input  logic test_clk,
  input  logic scan_mode,
  input  logic func_reset_n,         // the domain's reset pin
  output logic func_gated_clk,
  output logic test_gated_clk,
  output logic test_on
);

  logic func_off_stage1;
  logic func_off_stage2;
  logic func_on;
  logic func_clear_n;
  logic test_on_stage1;
  logic test_on_stage2;

  // FUNCTIONAL SIDE
  // The pair holds the side's off state, so that a reset of the domain in functional mode opens the side at
  // once. The pair is never released into a change: its input is 0 whenever scan_mode and test_on are 0.
  assign func_clear_n = func_reset_n | scan_mode;

  always_ff @(posedge func_clk or negedge func_clear_n) begin
    if (!func_clear_n) begin
      func_off_stage1 <= 1'b0;
      func_off_stage2 <= 1'b0;
    end else begin
      func_off_stage1 <= scan_mode | test_on;
      func_off_stage2 <= func_off_stage1;
    end
  end

  assign func_on = ~func_off_stage2;

  // TEST SIDE
  // Cleared with scan_mode at 0, while the test clock is at rest, so leaving test mode needs no test edge.
  always_ff @(posedge test_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      test_on_stage1 <= 1'b0;
      test_on_stage2 <= 1'b0;
    end else begin
      test_on_stage1 <= ~func_on;
      test_on_stage2 <= test_on_stage1;
    end
  end

  assign test_on = test_on_stage2;

  // GATES
  fce_clock_gate u_func_gate (
    .clk         (func_clk),
    .enable      (func_on),
    .test_enable (1'b0),
    .gated_clk   (func_gated_clk)
  );

  fce_clock_gate u_test_gate (
    .clk         (test_clk),
    .enable      (test_on),
    .test_enable (1'b0),
    .gated_clk   (test_gated_clk)
  );

endmodule
