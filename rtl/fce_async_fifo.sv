// Asynchronous FIFO with Gray-coded pointers and clock-gated storage.
module fce_async_fifo #(
  parameter int WIDTH      = 17,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             test_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_binary_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_next;
  logic [DEPTH_LOG2:0] read_gray_synced;
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_binary_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_next;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic                write_room;        // write_full inverted, clear in reset
  logic [WIDTH-1:0]    storage [DEPTH];

  // WRITE POINTER
  assign write_binary_next = write_binary + {{DEPTH_LOG2{1'b0}}, write_valid};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  // The flag is stored inverted, so write_full is set during reset and until the pointers are valid.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_room   <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_room   <= write_gray_next != {~read_gray_synced[DEPTH_LOG2 -: 2], read_gray_synced[DEPTH_LOG2-2:0]};
    end
  end

  assign write_full = ~write_room;

  // WRITE CHECK
  always_ff @(posedge write_clk) begin
    assert (!(write_valid && write_full));
  end

  // STORAGE
  // One gate per entry replaces a hold multiplexer on every storage bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    fce_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_valid && write_binary[DEPTH_LOG2-1:0] == entry),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        storage[entry] <= '0;
      end else begin
        storage[entry] <= write_data;
      end
    end
  end

  // READ POINTER
  assign read_binary_next = read_binary + {{DEPTH_LOG2{1'b0}}, read_pop & read_valid};
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_valid  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      read_valid  <= read_gray_next != write_gray_synced;
    end
  end

  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  // POINTER CROSSINGS
  fce_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  fce_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
