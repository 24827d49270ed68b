// CIR store: one 256x32 two-port SRAM, written on port A and read on port B in another clock domain.
module fce_cir_ram #(
  parameter bit CAPTURE = 1'b1      // 0: the macro's output is read_data, and the reader registers it
) (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] dout;
  logic        read_pending;

  // Port A writes only and port B reads only, so A_DOUT and B_DIN stay unused.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // CAPTURE REGISTER
  generate
    if (CAPTURE) begin : g_capture
      logic capture_clk;

      always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
          read_pending <= 1'b0;
        end else begin
          read_pending <= read_enable;
        end
      end

      fce_clock_gate u_capture_gate (
        .clk         (read_clk),
        .enable      (read_pending),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
          read_data <= '0;
        end else begin
          read_data <= dout;
        end
      end
    end else begin : g_direct
      assign read_pending = 1'b0;
      assign read_data    = dout;
    end
  endgenerate

endmodule
