// Tap rounding: an 18-bit accumulator to its stored 16-bit tap, halves rounded up.
module fce_tap_round (
  input  logic signed [17:0] acc,
  output logic signed [15:0] tap
);

  assign tap = 16'((acc + 18'sd2) >>> 2);

endmodule
