// Read pipeline: streams the stored segment out of the memory banks at one pulse per cycle.
module fce_read_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,                  // read pulses 0 to 2047
  input  logic        stop,
  input  logic [15:0] reduction,

  // store writer
  input  logic        store_write,
  input  logic [10:0] store_pulse,
  input  logic [63:0] store_data,
  input  logic [15:0] store_weight,
  input  logic        store_polarity,

  // memory banks
  output logic [3:0]  bank_enable,
  output logic        bank_write,
  output logic [8:0]  segment_addr,
  output logic [63:0] segment_wdata,
  input  logic [63:0] segment_rdata [4],
  output logic [7:0]  side_addr,
  output logic [47:0] side_wdata,
  output logic [47:0] side_wmask,
  input  logic [47:0] side_rdata [4],

  // broadcast register
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [63:0] out_data,
  output logic [15:0] out_weight,
  output logic        out_polarity
);

  logic        reading;
  logic [10:0] read_pulse;
  logic        read_issue;
  logic [10:0] pulse;
  logic        access_valid;
  logic        access_first;
  logic        access_last;
  logic [1:0]  access_bank;
  logic        access_half;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [1:0]  capture_bank;
  logic        capture_half;
  logic [63:0] selected_data;
  logic [47:0] selected_side;
  logic [15:0] selected_weight;
  logic        selected_polarity;
  logic [15:0] effective_weight;

  // ADDRESS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_pulse <= '0;
    end else if (start) begin
      reading    <= 1'b1;
      read_pulse <= '0;
    end else if (stop) begin
      reading <= 1'b0;
    end else if (read_issue) begin
      reading    <= read_pulse != 11'd2047;
      read_pulse <= read_pulse + 11'd1;
    end
  end

  // MEMORY PORTS
  // A write takes the port outright, because writes come only while a segment streams in and no pass reads.
  assign read_issue = reading & ~store_write;
  assign pulse      = store_write ? store_pulse : read_pulse;

  always_comb begin
    bank_enable = '0;
    bank_enable[pulse[10:9]] = store_write | reading;
  end

  assign bank_write    = store_write;
  assign segment_addr  = pulse[8:0];
  assign side_addr     = pulse[8:1];
  assign segment_wdata = store_data;
  assign side_wdata    = {7'd0, store_polarity, store_weight, 7'd0, store_polarity, store_weight};
  assign side_wmask    = store_pulse[0] ? {7'd0, {17{1'b1}}, 24'd0} : {31'd0, {17{1'b1}}};

  // MACRO ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last  <= 1'b0;
      access_bank  <= '0;
      access_half  <= 1'b0;
    end else begin
      access_valid <= read_issue;
      access_first <= read_pulse == 11'd0;
      access_last  <= read_pulse == 11'd2047;
      access_bank  <= read_pulse[10:9];
      access_half  <= read_pulse[0];
    end
  end

  // CAPTURE REGISTER
  // The data itself is captured in the memory wrappers, beside the macro pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last  <= 1'b0;
      capture_bank  <= '0;
      capture_half  <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      capture_first <= access_first;
      capture_last  <= access_last;
      capture_bank  <= access_bank;
      capture_half  <= access_half;
    end
  end

  // BANK SELECT
  assign selected_data     = segment_rdata[capture_bank];
  assign selected_side     = side_rdata[capture_bank];
  assign selected_weight   = capture_half ? selected_side[39:24] : selected_side[15:0];
  assign selected_polarity = capture_half ? selected_side[40] : selected_side[16];

  fce_weight_reduction u_weight_reduction (
    .data       (selected_data),
    .weight     (selected_weight),
    .reduction  (reduction),
    .weight_eff (effective_weight)
  );

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      out_data     <= '0;
      out_weight   <= '0;
      out_polarity <= 1'b0;
    end else begin
      out_valid    <= capture_valid;
      out_first    <= capture_valid & capture_first;
      out_last     <= capture_valid & capture_last;
      out_data     <= selected_data;
      out_weight   <= effective_weight;
      out_polarity <= selected_polarity;
    end
  end

endmodule
