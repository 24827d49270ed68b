// Reset synchronizer: asserts at once, releases two clock edges after its input, and is bypassed in scan mode.
module fce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset port directly in both test modes. The multiplexer gates each data input by its
  // own select, so that the output holds while scan_mode changes with the input held low.
  fce_reset_mux u_bypass (
    .scan_mode  (scan_mode),
    .test_rst_n (rst_in_n),
    .func_rst_n (stage2),
    .rst_out_n  (rst_out_n)
  );

endmodule
