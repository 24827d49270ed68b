// Result port: presents the four record words with valid and ready, and raises the result interrupt.
module fce_result_port (
  input  logic        clk,
  input  logic        rst_n,              // rst_est_n
  input  logic        apb_shared_rst_n,   // rst_est_n and presetn
  input  logic        record_valid,
  input  logic [31:0] record_word [4],
  output logic        record_taken,
  input  logic        irq_enable,         // pclk
  input  logic        irq_clear_toggle,   // pclk
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_irq
);

  logic [1:0] word_index;
  logic       word_taken;
  logic       present;
  logic       enable_synced;
  logic       clear_synced;
  logic       clear_seen;
  logic       clear_event;
  logic       irq_pending;
  logic       irq_pending_next;

  // WORDS
  assign word_taken   = res_valid & res_ready;
  assign record_taken = word_taken & word_index == 2'd3;
  assign present      = record_valid & ~res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_data   <= '0;
      word_index <= '0;
    end else if (present) begin
      res_valid  <= 1'b1;
      res_data   <= record_word[0];
      word_index <= '0;
    end else if (word_taken) begin
      res_valid  <= ~record_taken;
      res_data   <= record_word[word_index + 2'd1];
      word_index <= word_index + 2'd1;
    end
  end

  // INTERRUPT CONTROLS
  fce_sync u_enable_sync (
    .clk   (clk),
    .rst_n (apb_shared_rst_n),
    .d     (irq_enable),
    .q     (enable_synced)
  );

  fce_sync u_clear_sync (
    .clk   (clk),
    .rst_n (apb_shared_rst_n),
    .d     (irq_clear_toggle),
    .q     (clear_synced)
  );

  always_ff @(posedge clk or negedge apb_shared_rst_n) begin
    if (!apb_shared_rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_synced;
    end
  end

  assign clear_event = clear_synced ^ clear_seen;

  // INTERRUPT
  // A record presented in the cycle of a clear keeps the interrupt set.
  assign irq_pending_next = present | (irq_pending & ~clear_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= 1'b0;
      res_irq     <= 1'b0;
    end else begin
      irq_pending <= irq_pending_next;
      res_irq     <= irq_pending_next & enable_synced;
    end
  end

endmodule
