`timescale 1ns/1ps

module rtl_compare_checker #(
  parameter int WINDOW_TAPS = 24
) (
  input logic        clk_smp,
  input logic        rst_smp_n,
  input logic [31:0] smp_data,
  input logic        smp_valid,
  input logic        smp_sos,
  input logic        smp_eos,
  input logic        clk_est,
  input logic        rst_est_n,
  input logic [15:0] sts_pol,
  input logic        sts_valid,
  input logic        sts_ready,
  input logic [31:0] res_data,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_irq,
  input logic        pclk,
  input logic        presetn,
  input logic [11:0] apb_paddr,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        scan_clk,
  input logic        scan_mode,
  input logic        scan_en,
  input logic        scan_cap_smp,
  input logic        scan_cap_est,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  localparam int SHOWN = 20;   // mismatches printed in full

  // REFERENCE OUTPUTS
  logic        reference_sts_ready;
  logic [31:0] reference_res_data;
  logic        reference_res_valid;
  logic        reference_res_irq;
  logic [31:0] reference_apb_prdata;
  logic        reference_apb_pready;
  logic        reference_apb_pslverr;
  logic [7:0]  reference_scan_out;

  // REFERENCE DESIGN
  r30_fornacite_ce #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_reference (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_sos      (smp_sos),
    .smp_eos      (smp_eos),
    .clk_est      (clk_est),
    .rst_est_n    (rst_est_n),
    .sts_pol      (sts_pol),
    .sts_valid    (sts_valid),
    .sts_ready    (reference_sts_ready),
    .res_data     (reference_res_data),
    .res_valid    (reference_res_valid),
    .res_ready    (res_ready),
    .res_irq      (reference_res_irq),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (reference_apb_prdata),
    .apb_pready   (reference_apb_pready),
    .apb_pslverr  (reference_apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_cap_smp (scan_cap_smp),
    .scan_cap_est (scan_cap_est),
    .scan_in      (scan_in),
    .scan_out     (reference_scan_out)
  );

  // COMPARISON
  longint rising_edges [4] = '{default: 0};   // clk_smp, clk_est, pclk, scan_clk
  longint mismatches = 0;

  // A difference in any bit, X and Z included, is a mismatch, so an unknown value passes only where both
  // designs hold exactly the same one.
  function automatic void compare_port(string port, logic [31:0] working, logic [31:0] reference, int width,
                                       string edge_name);
    if (working !== reference) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("RTL COMPARE MISMATCH %s at %0.3f ns before the %s: working %0d'h%0h, reference %0d'h%0h",
                 port, $realtime, edge_name, width, working, width, reference);
      end
    end
  endfunction

  function automatic void compare_outputs(string edge_name);
    compare_port("sts_ready", 32'(sts_ready), 32'(reference_sts_ready), 1, edge_name);
    compare_port("res_data", res_data, reference_res_data, 32, edge_name);
    compare_port("res_valid", 32'(res_valid), 32'(reference_res_valid), 1, edge_name);
    compare_port("res_irq", 32'(res_irq), 32'(reference_res_irq), 1, edge_name);
    compare_port("apb_prdata", apb_prdata, reference_apb_prdata, 32, edge_name);
    compare_port("apb_pready", 32'(apb_pready), 32'(reference_apb_pready), 1, edge_name);
    compare_port("apb_pslverr", 32'(apb_pslverr), 32'(reference_apb_pslverr), 1, edge_name);
    compare_port("scan_out", 32'(scan_out), 32'(reference_scan_out), 8, edge_name);
  endfunction

  // CLOCK EDGES
  // The outputs are read in the edge's own event, ahead of that time step's nonblocking updates, so every
  // comparison sees the values settled at the end of the previous time step, which is what a flop on that
  // edge captures. A settling delay after the edge is avoided because the four clocks are asynchronous and
  // the bench does not keep their edges apart, so no fixed delay is known to end before the next edge.
  always @(posedge clk_smp) begin
    rising_edges[0]++;
    compare_outputs("rising edge of clk_smp");
  end

  always @(negedge clk_smp) begin
    compare_outputs("falling edge of clk_smp");
  end

  always @(posedge clk_est) begin
    rising_edges[1]++;
    compare_outputs("rising edge of clk_est");
  end

  always @(negedge clk_est) begin
    compare_outputs("falling edge of clk_est");
  end

  always @(posedge pclk) begin
    rising_edges[2]++;
    compare_outputs("rising edge of pclk");
  end

  always @(negedge pclk) begin
    compare_outputs("falling edge of pclk");
  end

  always @(posedge scan_clk) begin
    rising_edges[3]++;
    compare_outputs("rising edge of scan_clk");
  end

  always @(negedge scan_clk) begin
    compare_outputs("falling edge of scan_clk");
  end

  // SUMMARY
  final begin
    $display("RTL COMPARE clk_smp %0d clk_est %0d pclk %0d scan_clk %0d mismatches %0d",
             rising_edges[0], rising_edges[1], rising_edges[2], rising_edges[3], mismatches);
  end

endmodule

// BINDING
bind fornacite_ce rtl_compare_checker #(
  .WINDOW_TAPS (WINDOW_TAPS)
) u_rtl_compare (
  .*
);
