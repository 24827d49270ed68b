// Unit testbench of the tap rounding over every accumulator value.
`timescale 1ns / 1ps

module fce_tap_round_tb;

  logic signed [17:0] acc;
  logic signed [15:0] tap;
  int                 errors = 0;

  fce_tap_round u_dut (
    .acc (acc),
    .tap (tap)
  );

  initial begin
    for (int value = -131072; value < 131072; value++) begin
      int expected;
      acc = 18'(value);
      // floor((value + 2) / 4), kept to 16 bits
      expected = (value + 2) >>> 2;
      #1;
      if (tap !== 16'(expected)) begin
        if (errors < 10) $display("ERROR acc %0d: tap %0d, expected %0d", value, tap, 16'(expected));
        errors++;
      end
    end
    $display("262144 values checked");
    if (errors == 0) begin
      $display("UNIT PASS fce_tap_round");
    end else begin
      $display("UNIT FAIL fce_tap_round (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
