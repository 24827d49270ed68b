// STS polarity port: counts the words of each segment and marks word 0.
module fce_sts_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sts_pol,
  input  logic        sts_valid,
  output logic        sts_ready,
  output logic        fifo_valid,
  output logic [16:0] fifo_data,
  input  logic        fifo_full    // inverted register, set while the FIFO is in reset
);

  logic [6:0] word_count;

  // The FIFO flag is itself a register, so sts_ready comes straight from a flop.
  assign sts_ready  = ~fifo_full;
  assign fifo_valid = sts_valid & sts_ready;
  assign fifo_data  = {word_count == 7'd0, sts_pol};

  // WORD COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 7'd0;
    end else if (fifo_valid) begin
      word_count <= word_count + 7'd1;
    end
  end

endmodule
