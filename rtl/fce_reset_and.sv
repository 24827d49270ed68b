// AND of two reset pins, built from one kit cell so that synthesis keeps it as drawn: the output is low while
// either pin is low, and a held pin holds it whatever the other pin does.
module fce_reset_and (
  input  logic rst_a_n,
  input  logic rst_b_n,
  output logic rst_out_n
);

  sg13g2_and2_1 u_cell (
    .A (rst_a_n),
    .B (rst_b_n),
    .X (rst_out_n)
  );

endmodule
