// Unit testbench of the polarity reader against a modelled polarity FIFO and secure element.
`timescale 1ns / 1ps

module fce_polarity_reader_tb;

  localparam real PERIOD = 8.0;
  localparam int  DEPTH  = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        segment_start = 1'b0;
  logic        read_start = 1'b0;
  logic        early_end = 1'b0;
  logic        pulse_taken = 1'b0;
  logic        fifo_valid = 1'b0;
  logic [16:0] fifo_data = '0;
  logic        fifo_pop;
  logic        polarity;
  logic        polarity_valid;

  int errors = 0;

  initial forever #(PERIOD / 2.0) clk = ~clk;

  fce_polarity_reader u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .segment_start  (segment_start),
    .read_start     (read_start),
    .early_end      (early_end),
    .pulse_taken    (pulse_taken),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .polarity       (polarity),
    .polarity_valid (polarity_valid)
  );

  // SECURE ELEMENT AND FIFO MODEL
  // Words are labelled 128 * segment + index, and the FIFO holds at most DEPTH of them.
  int queue [$];
  int supply_segment = 0;
  int supply_index = 0;
  int supply_limit = 1 << 30;
  int supplied = 0;
  int next_sts = 0;
  int current_sts = 0;
  int random_state = 5;
  bit corrupt [int];

  function automatic logic [15:0] polarity_word(input int label);
    int mixed;
    mixed = label * 40503 + 12345;
    return 16'(mixed ^ (mixed >> 7) ^ (label << 3));
  endfunction

  function automatic logic [16:0] fifo_word(input int label);
    logic mark;
    mark = (label % 128) == 0;
    if (corrupt.exists(label)) begin
      mark = ~mark;
    end
    return {mark, polarity_word(label)};
  endfunction

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fff_ffff) % range;
  endfunction

  // One clock cycle: pops are sampled before the edge, then the FIFO and inputs change after it.
  task automatic tick();
    bit pop;
    #(PERIOD / 2.0 + 1.0);
    pop = fifo_pop;
    if (pop && !fifo_valid) begin
      $display("ERROR pop from an empty FIFO at %0t", $time);
      errors++;
    end
    @(posedge clk);
    #1;
    segment_start = 1'b0;
    read_start    = 1'b0;
    early_end     = 1'b0;
    pulse_taken   = 1'b0;
    if (pop && queue.size() > 0) begin
      void'(queue.pop_front());
    end
    if (queue.size() < DEPTH && supplied < supply_limit) begin
      queue.push_back(128 * supply_segment + supply_index);
      supplied++;
      supply_index++;
      if (supply_index == 128) begin
        supply_index = 0;
        supply_segment++;
      end
    end
    fifo_valid = queue.size() > 0;
    fifo_data  = fifo_valid ? fifo_word(queue[0]) : '0;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // SAMPLE SIDE
  // Drives the reader as segment control does, and ends the segment on a pulse without polarity.
  task automatic start_segment(input bit accept, input bit end_now);
    segment_start = 1'b1;
    read_start    = accept & ~end_now;
    early_end     = end_now;
    current_sts   = next_sts;
    next_sts++;
    tick();
  endtask

  task automatic stream(input int stop_at, input int underrun_at, input bit random_spacing);
    logic expected;
    for (int pulse = 0; pulse < 2048; pulse++) begin
      ticks(random_spacing ? 1 + next_random(3) : 2);
      if (pulse == stop_at) begin
        early_end = 1'b1;
        tick();
        return;
      end
      if (!polarity_valid) begin
        if (pulse != underrun_at) begin
          $display("ERROR segment %0d: no polarity at pulse %0d", current_sts, pulse);
          errors++;
        end
        early_end = 1'b1;
        tick();
        return;
      end
      if (pulse == underrun_at) begin
        $display("ERROR segment %0d: polarity present at pulse %0d, underrun expected", current_sts, pulse);
        errors++;
      end
      expected = polarity_word(128 * current_sts + pulse / 16)[pulse % 16];
      if (polarity !== expected) begin
        $display("ERROR segment %0d pulse %0d: polarity %b, expected %b", current_sts, pulse, polarity, expected);
        errors++;
      end
      pulse_taken = 1'b1;
      tick();
    end
    if (underrun_at >= 0) begin
      $display("ERROR segment %0d: no underrun, expected at pulse %0d", current_sts, underrun_at);
      errors++;
    end
  endtask

  task automatic good_segment(input bit random_spacing);
    start_segment(1'b1, 1'b0);
    stream(-1, -1, random_spacing);
  endtask

  task automatic settle();
    ticks(1200);
  endtask

  // SCENARIOS
  initial begin
    #1 rst_n = 1'b0;
    #(3 * PERIOD);
    @(negedge clk) rst_n = 1'b1;
    ticks(40);

    $display("complete segments");
    good_segment(1'b0);
    good_segment(1'b1);

    $display("ignored segment");
    start_segment(1'b0, 1'b0);
    settle();
    good_segment(1'b0);

    $display("short segment");
    start_segment(1'b1, 1'b0);
    stream(300, -1, 1'b0);
    settle();
    good_segment(1'b0);

    $display("accepted while words are owed");
    start_segment(1'b1, 1'b0);
    stream(100, -1, 1'b0);
    start_segment(1'b1, 1'b0);
    stream(-1, 0, 1'b0);
    settle();
    good_segment(1'b0);

    $display("late word");
    supply_limit = 128 * next_sts + 20;
    start_segment(1'b1, 1'b0);
    stream(-1, 320, 1'b0);
    supply_limit = 1 << 30;
    settle();
    good_segment(1'b1);

    $display("first marks");
    corrupt[128 * next_sts] = 1'b1;
    start_segment(1'b1, 1'b0);
    stream(-1, 0, 1'b0);
    settle();
    corrupt[128 * next_sts + 5] = 1'b1;
    start_segment(1'b1, 1'b0);
    stream(-1, 80, 1'b0);
    settle();
    good_segment(1'b0);

    $display("segments back to back");
    start_segment(1'b0, 1'b0);
    start_segment(1'b0, 1'b0);
    start_segment(1'b0, 1'b0);
    start_segment(1'b0, 1'b0);
    ticks(3000);
    good_segment(1'b0);

    $display("start word inside a segment");
    start_segment(1'b1, 1'b0);
    stream(500, -1, 1'b0);
    settle();
    good_segment(1'b0);
    start_segment(1'b1, 1'b0);
    ticks(700);
    early_end = 1'b1;
    segment_start = 1'b1;
    current_sts = next_sts;
    next_sts++;
    tick();
    settle();
    good_segment(1'b0);

    $display("segment of one word");
    start_segment(1'b1, 1'b1);
    settle();
    good_segment(1'b0);

    $display("reset in a segment");
    start_segment(1'b1, 1'b0);
    ticks(900);
    #1 rst_n = 1'b0;
    queue.delete();
    if (supply_index != 0) begin
      supply_segment++;
      supply_index = 0;
    end
    next_sts = supply_segment;
    ticks(4);
    rst_n = 1'b1;
    ticks(40);
    good_segment(1'b1);

    // The reader must stop exactly at the boundary of the next segment.
    ticks(200);
    if (queue.size() == 0 || queue[0] != 128 * next_sts) begin
      $display("ERROR reader stopped at word %0d, expected %0d", queue.size() ? queue[0] : -1, 128 * next_sts);
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS fce_polarity_reader");
    end else begin
      $display("UNIT FAIL fce_polarity_reader (%0d errors)", errors);
      $fatal(1);
    end
    $finish(0);
  end

endmodule
