// Reset cell models for the proofs: the logic functions of the kit cells behind fce_reset_and and fce_reset_mux.
module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule

module sg13g2_inv_1 (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module sg13g2_inv_2 (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module sg13g2_a22oi_1 (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = ~((A1 & A2) | (B1 & B2));

endmodule
