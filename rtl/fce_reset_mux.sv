// Reset bypass multiplexer built from kit cells, so that synthesis and repair keep its form. Each data input
// is gated by its own select: rst_out_n = (scan_mode & test_rst_n) | (~scan_mode & func_rst_n). With both data
// inputs low, both product terms stay at 0 whatever scan_mode does, so the output holds low while scan_mode
// changes (specification, "Test exit with a reset held"). With scan_mode at 0 only func_rst_n reaches the output.
module fce_reset_mux (
  input  logic scan_mode,
  input  logic test_rst_n,
  input  logic func_rst_n,
  output logic rst_out_n
);

  logic scan_mode_n;
  logic rst_out;

  sg13g2_inv_1 u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  sg13g2_a22oi_1 u_gate (
    .A1 (scan_mode),
    .A2 (test_rst_n),
    .B1 (scan_mode_n),
    .B2 (func_rst_n),
    .Y  (rst_out)
  );

  sg13g2_inv_2 u_out_inv (
    .A (rst_out),
    .Y (rst_out_n)
  );

endmodule
