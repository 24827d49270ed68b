// First-pass writer: rotates the real-time taps out through the rounding into CIR store A.
module fce_first_pass #(
  parameter int TAPS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               aligned_last,    // last aligned pulse enters the correlator
  input  logic signed [17:0] tap0_i,
  input  logic signed [17:0] tap0_q,
  output logic               rotate,
  output logic               writer_idle,
  output logic               cir_write,
  output logic [7:0]         cir_addr,
  output logic [31:0]        cir_data,
  output logic               first_pass_toggle
);

  logic              busy;
  logic [5:0]        tap_index;
  logic [1:0]        slot;
  logic              last_write;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic              write_clk;

  // ROUNDING
  fce_tap_round u_round_i (
    .acc (tap0_i),
    .tap (rounded_i)
  );

  fce_tap_round u_round_q (
    .acc (tap0_q),
    .tap (rounded_q)
  );

  // ROTATE AND WRITE
  // Writes trail the rotation by one cycle, so rotation stops when write TAPS-2 is on the port.
  assign rotate      = busy;
  assign last_write  = cir_write & tap_index == 6'(TAPS - 1);
  assign writer_idle = ~busy & ~cir_write;
  assign cir_addr    = {slot, tap_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      cir_write <= 1'b0;
    end else begin
      busy      <= aligned_last | (busy & ~(cir_write & tap_index == 6'(TAPS - 2)));
      cir_write <= busy;
    end
  end

  fce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cir_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= 6'd0;
    end else if (last_write) begin
      tap_index <= 6'd0;
    end else begin
      tap_index <= tap_index + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_data <= 32'd0;
    end else begin
      cir_data <= {rounded_i, rounded_q};
    end
  end

  // SLOT AND DONE TOGGLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot              <= 2'd0;
      first_pass_toggle <= 1'b0;
    end else if (last_write) begin
      slot              <= slot + 2'd1;
      first_pass_toggle <= ~first_pass_toggle;
    end
  end

endmodule
