// Unit testbench of the asynchronous FIFO in both of its configurations.
`timescale 1ns / 1ps

module fce_async_fifo_tb;

  int errors = 0;

  fce_async_fifo_check #(
    .WIDTH       (85),
    .DEPTH_LOG2  (3),
    .WRITE_HALF  (4.0064),
    .READ_HALF   (4.16665),
    .SEED        (11)
  ) u_sample_fifo_check ();

  fce_async_fifo_check #(
    .WIDTH       (17),
    .DEPTH_LOG2  (4),
    .WRITE_HALF  (4.16665),
    .READ_HALF   (4.0064),
    .SEED        (23)
  ) u_polarity_fifo_check ();

  fce_async_fifo_check #(
    .WIDTH       (17),
    .DEPTH_LOG2  (4),
    .WRITE_HALF  (4.16665),
    .READ_HALF   (13.1),
    .SEED        (37)
  ) u_slow_reader_check ();

  initial begin
    #500us;
    $display("UNIT FAIL fce_async_fifo (time-out)");
    $fatal(1);
  end

  initial begin
    wait (u_sample_fifo_check.done && u_polarity_fifo_check.done && u_slow_reader_check.done);
    errors = u_sample_fifo_check.errors + u_polarity_fifo_check.errors + u_slow_reader_check.errors;
    if (errors == 0) begin
      $display("UNIT PASS fce_async_fifo");
    end else begin
      $display("UNIT FAIL fce_async_fifo (%0d errors)", errors);
      $fatal(1);
    end
    $finish(0);
  end

endmodule

// One FIFO with its writer, reader and scoreboard.
module fce_async_fifo_check #(
  parameter int  WIDTH      = 17,
  parameter int  DEPTH_LOG2 = 4,
  parameter real WRITE_HALF = 4.0,
  parameter real READ_HALF  = 4.0,
  parameter int  SEED       = 1
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic             write_clk = 1'b0;
  logic             read_clk  = 1'b0;
  logic             write_rst_n = 1'b1;
  logic             read_rst_n  = 1'b1;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data  = '0;
  logic             write_full;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_pop = 1'b0;

  int  errors = 0;
  bit  done   = 1'b0;
  int  write_percent = 50;
  int  read_percent  = 50;
  bit  reading       = 1'b1;
  bit  writing       = 1'b1;
  int  written = 0;
  int  popped  = 0;
  int  random_state = SEED;

  logic [WIDTH-1:0] expected [$];

  initial forever #(WRITE_HALF) write_clk = ~write_clk;
  initial forever #(READ_HALF) read_clk = ~read_clk;

  fce_async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_dut (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .test_enable (1'b0),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_full  (write_full),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_pop    (read_pop)
  );

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fff_ffff) % range;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 16) begin
      word = (word << 16) | WIDTH'(next_random(65536));
    end
    return word;
  endfunction

  // WRITER
  // The writer keeps to the contract and never writes while write_full is set.
  always @(posedge write_clk) begin
    if (write_valid) begin
      expected.push_back(write_data);
      written++;
    end
    #0.5;
    write_valid <= 1'b0;
    if (write_rst_n && writing && !write_full && next_random(100) < write_percent) begin
      write_valid <= 1'b1;
      write_data  <= random_word();
    end
  end

  // READER
  always @(posedge read_clk) begin
    if (read_pop && read_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR %m: pop from a FIFO that the scoreboard holds empty");
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          $display("ERROR %m: read %h, expected %h", read_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        popped++;
      end
    end
    #0.5;
    read_pop <= read_rst_n && reading && next_random(100) < read_percent;
  end

  // RESET CHECKS
  always @(posedge write_clk) begin
    if (!write_rst_n && !write_full) begin
      $display("ERROR %m: write_full low during reset");
      errors++;
    end
  end

  always @(posedge read_clk) begin
    if (!read_rst_n && read_valid) begin
      $display("ERROR %m: read_valid high during reset");
      errors++;
    end
  end

  task automatic apply_reset();
    #1.3;
    write_rst_n = 1'b0;
    read_rst_n  = 1'b0;
    write_valid = 1'b0;
    #(20 * READ_HALF + 20 * WRITE_HALF);
    expected.delete();
    @(negedge write_clk) write_rst_n = 1'b1;
    @(negedge read_clk) read_rst_n = 1'b1;
  endtask

  task automatic wait_write(input int cycles);
    repeat (cycles) @(posedge write_clk);
  endtask

  task automatic drain();
    writing = 1'b0;
    reading = 1'b1;
    read_percent = 100;
    wait_write(8);
    wait (expected.size() == 0);
    repeat (6) @(posedge read_clk);
    if (read_valid) begin
      $display("ERROR %m: read_valid high with the FIFO drained");
      errors++;
    end
  endtask

  // FILL TO FULL
  // With the reader stopped, exactly DEPTH writes go in before write_full rises.
  task automatic fill_check();
    int accepted;
    reading = 1'b0;
    writing = 1'b0;
    wait_write(4);
    accepted = 0;
    while (!write_full && accepted < DEPTH + 4) begin
      @(negedge write_clk);
      write_valid = 1'b1;
      write_data  = random_word();
      @(posedge write_clk);
      accepted++;
      #0.1;
      write_valid = 1'b0;
    end
    wait_write(6);
    if (accepted != DEPTH || !write_full) begin
      $display("ERROR %m: %0d writes before full, expected %0d", accepted, DEPTH);
      errors++;
    end
    repeat (6) @(posedge read_clk);
    if (!read_valid) begin
      $display("ERROR %m: full FIFO shows no data");
      errors++;
    end

    // A write into the full FIFO must trip the FIFO's own assertion.
    if ($test$plusargs("overflow")) begin
      @(negedge write_clk);
      write_valid = 1'b1;
      @(posedge write_clk);
      #0.1;
      write_valid = 1'b0;
    end
  endtask

  initial begin
    apply_reset();

    // RANDOM TRAFFIC
    for (int round = 0; round < 6; round++) begin
      write_percent = 20 + 15 * round;
      read_percent  = 95 - 15 * round;
      wait_write(400);
    end
    drain();

    fill_check();
    read_percent = 100;
    reading      = 1'b1;
    wait (expected.size() == 0);
    repeat (6) @(posedge read_clk);

    // RESET IN MID-TRAFFIC
    writing       = 1'b1;
    write_percent = 70;
    read_percent  = 40;
    wait_write(300);
    apply_reset();
    if (read_valid) begin
      $display("ERROR %m: data left after reset");
      errors++;
    end
    wait_write(600);
    drain();

    if (popped < 500) begin
      $display("ERROR %m: only %0d words passed", popped);
      errors++;
    end
    $display("%m: %0d written, %0d read", written, popped);
    done = 1'b1;
  end

endmodule
