// On-chip clock controller at the root of one fast clock domain.
module fce_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic capture_enable,
  input  logic func_reset_n,
  output logic clk_out
);

  logic capture_clk;
  logic mode_clk;
  logic gate_enable;
  logic clear;
  logic release_stage1;    // scan_en low, first stage
  logic release_stage2;    // scan_en low, synchronized
  logic [1:0] pulse_count;
  logic func_gated_clk;
  logic test_gated_clk;
  logic test_on;

  // CAPTURE PULSE COUNT
  // These flops have no reset and are never scanned, because they must run while the chains shift.
  assign clear = ~scan_mode | ~release_stage2;

  always_ff @(posedge func_clk) begin
    release_stage1 <= scan_mode & ~scan_en;
    release_stage2 <= scan_mode & release_stage1;
  end

  always_ff @(posedge func_clk) begin
    if (clear) begin
      pulse_count <= 2'd0;
    end else if (!pulse_count[1]) begin
      pulse_count <= pulse_count + 2'd1;
    end
  end

  // Counts 0 and 1 open the gate, so the two edges that follow pass in full.
  assign gate_enable = capture_enable & release_stage2 & ~pulse_count[1];

  // CLOCK PATH
  fce_clock_gate u_capture_gate (
    .clk         (func_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (capture_clk)
  );

  fce_clock_mux u_mode_mux (
    .clk0    (capture_clk),
    .clk1    (scan_clk),
    .select  (scan_en),
    .clk_out (mode_clk)
  );

  // ROOT SWITCH
  fce_root_switch u_switch (
    .func_clk       (func_clk),
    .test_clk       (mode_clk),
    .scan_mode      (scan_mode),
    .func_reset_n   (func_reset_n),
    .func_gated_clk (func_gated_clk),
    .test_gated_clk (test_gated_clk),
    .test_on        (test_on)
  );

  fce_clock_mux u_root_mux (
    .clk0    (func_gated_clk),
    .clk1    (test_gated_clk),
    .select  (test_on),
    .clk_out (clk_out)
  );

endmodule
