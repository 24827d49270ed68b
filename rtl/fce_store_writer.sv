// Store writer: drains the sample FIFO into the segment and side stores and sums the pass-0 energy.
module fce_store_writer (
  input  logic        clk,
  input  logic        rst_n,            // rst_est_n and rst_smp_n, synchronized
  input  logic        test_enable,
  input  logic        fifo_valid,
  input  logic [84:0] fifo_data,
  output logic        fifo_pop,
  output logic        store_write,
  output logic [10:0] store_pulse,
  output logic [63:0] store_data,
  output logic [15:0] store_weight,
  output logic        store_polarity,
  output logic        segment_start,    // first entry of a segment
  output logic        segment_complete, // last pulse stored with no status
  output logic        segment_failed,
  output logic [1:0]  segment_status,   // {underrun, short}, with segment_failed
  output logic [25:0] energy
);

  logic        entry_valid;
  logic        entry_first;
  logic        entry_last;
  logic [1:0]  entry_status;
  logic        entry_clk;

  // The writer never stalls and takes every entry as soon as it shows.
  assign fifo_pop = fifo_valid;

  // ENTRY REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= fifo_valid;
    end
  end

  fce_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fifo_valid),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_data     <= '0;
      store_weight   <= '0;
      store_polarity <= 1'b0;
      entry_first    <= 1'b0;
      entry_last     <= 1'b0;
      entry_status   <= '0;
    end else begin
      store_data     <= fifo_data[63:0];
      store_weight   <= fifo_data[79:64];
      store_polarity <= fifo_data[80];
      entry_first    <= fifo_data[81];
      entry_last     <= fifo_data[82];
      entry_status   <= fifo_data[84:83];
    end
  end

  // PULSE COUNT
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pulse <= '0;
    end else begin
      store_pulse <= fifo_data[81] ? 11'd0 : store_pulse + 11'd1;
    end
  end

  // A status entry carries no pulse and is never written.
  assign store_write = entry_valid & ~|entry_status;

  // SEGMENT EVENTS
  assign segment_start    = entry_valid & entry_first;
  assign segment_complete = store_write & entry_last;
  assign segment_failed   = entry_valid & |entry_status;
  assign segment_status   = entry_status;

  // PASS-0 ENERGY
  fce_energy #(
    .CLOCK_GATE (1'b1)
  ) u_energy (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (segment_start),
    .valid       (store_write),
    .data        (store_data),
    .weight      (store_weight),
    .energy      (energy)
  );

endmodule
