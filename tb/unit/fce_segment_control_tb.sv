// Unit testbench of segment control with modelled front end, polarity reader and estimator.
`timescale 1ns / 1ps

module fce_segment_control_tb;

  localparam real PERIOD = 8.0128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        shared_rst_n = 1'b1;
  logic        pclk_shared_rst_n = 1'b1;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_sos = 1'b0;
  logic        smp_eos = 1'b0;
  logic        cfg_enable = 1'b0;
  logic        cfg_ready = 1'b0;
  logic [7:0]  cfg_win_start = 8'd0;
  logic [1:0]  cfg_pass_limit = 2'd0;
  logic [15:0] cfg_thr_scale = 16'd0;
  logic [7:0]  frame_win_start;
  logic [1:0]  frame_pass_limit;
  logic [15:0] frame_thr_scale;
  logic        frame_busy;
  logic        frame_done_toggle = 1'b0;
  logic        frame_kept = 1'b0;
  logic [2:0]  overrun_count;
  logic        writer_idle = 1'b1;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;
  logic        flush;
  logic        pulse_valid = 1'b0;
  logic        pulse_first = 1'b0;
  logic        pulse_last = 1'b0;
  logic [63:0] pulse_data = '0;
  logic [15:0] pulse_weight = '0;
  logic        pulse_write;
  logic        correlator_clear;
  logic        segment_start;
  logic        read_start;
  logic        polarity = 1'b0;
  logic        polarity_valid = 1'b1;
  logic        sample_valid;
  logic [84:0] sample_data;

  int errors = 0;

  logic        clock_stopped = 1'b0;

  // The clock stops low and starts with a whole high phase, as the synthesizer's output does.
  initial forever begin
    #(PERIOD / 2.0);
    if (!clock_stopped || clk) begin
      clk = ~clk;
    end
  end

  fce_segment_control u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .shared_rst_n      (shared_rst_n),
    .pclk_shared_rst_n (pclk_shared_rst_n),
    .test_enable       (1'b0),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_sos           (smp_sos),
    .smp_eos           (smp_eos),
    .cfg_enable        (cfg_enable),
    .cfg_ready         (cfg_ready),
    .cfg_win_start     (cfg_win_start),
    .cfg_pass_limit    (cfg_pass_limit),
    .cfg_thr_scale     (cfg_thr_scale),
    .frame_win_start   (frame_win_start),
    .frame_pass_limit  (frame_pass_limit),
    .frame_thr_scale   (frame_thr_scale),
    .frame_busy        (frame_busy),
    .frame_done_toggle (frame_done_toggle),
    .frame_kept        (frame_kept),
    .overrun_count     (overrun_count),
    .writer_idle       (writer_idle),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_data         (word_data),
    .flush             (flush),
    .pulse_valid       (pulse_valid),
    .pulse_first       (pulse_first),
    .pulse_last        (pulse_last),
    .pulse_data        (pulse_data),
    .pulse_weight      (pulse_weight),
    .pulse_write       (pulse_write),
    .correlator_clear  (correlator_clear),
    .segment_start     (segment_start),
    .read_start        (read_start),
    .polarity          (polarity),
    .polarity_valid    (polarity_valid),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data)
  );

  // FRONT END AND POLARITY MODEL
  // Pulse p leaves two cycles after its second word is taken; a flush drops what is pending.
  int          underrun_at = -1;
  int          word_number = 0;
  logic [31:0] low_word;
  logic [63:0] pulse_words [int];
  int          pending_pulse [$];
  int          pending_cycle [$];
  int          cycle = 0;

  function automatic logic [15:0] weight_of(input logic [63:0] data);
    return data[15:0] ^ data[63:48];
  endfunction

  always @(negedge clk) begin
    bit take;
    bit drop;
    bit first;
    logic [31:0] data;
    int pulse;

    take  = word_valid;
    drop  = flush;
    first = word_first;
    data  = word_data;
    @(posedge clk);
    #1;
    cycle++;
    if (drop) begin
      pending_pulse.delete();
      pending_cycle.delete();
      word_number = 0;
    end
    if (take && !drop) begin
      if (first) begin
        word_number = 0;
      end
      if (word_number % 2 == 0) begin
        low_word = data;
      end else begin
        pulse_words[word_number / 2] = {data, low_word};
        pending_pulse.push_back(word_number / 2);
        pending_cycle.push_back(cycle + 1);
      end
      word_number++;
    end
    pulse_valid    = 1'b0;
    pulse_first    = 1'b0;
    pulse_last     = 1'b0;
    polarity_valid = 1'b1;
    if (pending_cycle.size() > 0 && pending_cycle[0] == cycle) begin
      pulse = pending_pulse.pop_front();
      void'(pending_cycle.pop_front());
      pulse_valid    = 1'b1;
      pulse_first    = pulse == 0;
      pulse_last     = pulse == 2047;
      pulse_data     = pulse_words[pulse];
      pulse_weight   = weight_of(pulse_words[pulse]);
      polarity       = ^pulse;
      polarity_valid = pulse != underrun_at;
    end
  end

  // MONITOR
  int          words_seen;
  int          first_marks;
  int          last_marks;
  int          last_position;
  int          clears;
  int          starts;
  int          read_starts;
  int          flushes;
  int          overruns;
  logic [84:0] entries [$];
  logic [31:0] port_previous;
  logic [2:0]  overrun_previous = 3'd0;

  function automatic int gray_value(input logic [2:0] gray);
    return {gray[2], ^gray[2:1], ^gray};
  endfunction

  task automatic clear_monitor();
    words_seen    = 0;
    first_marks   = 0;
    last_marks    = 0;
    last_position = -1;
    clears        = 0;
    starts        = 0;
    read_starts   = 0;
    flushes       = 0;
    overruns      = 0;
    entries.delete();
  endtask

  always @(negedge clk) begin
    if (word_valid) begin
      if (word_data !== port_previous) begin
        $display("ERROR word %0d: data %h, port had %h", words_seen, word_data, port_previous);
        errors++;
      end
      if (word_first) begin
        first_marks++;
        if (words_seen != 0) begin
          $display("ERROR word_first on word %0d", words_seen);
          errors++;
        end
      end
      if (word_last) begin
        last_marks++;
        last_position = words_seen;
      end
      words_seen++;
    end
    if (sample_valid) entries.push_back(sample_data);
    if (correlator_clear) clears++;
    if (segment_start) starts++;
    if (read_start) read_starts++;
    if (flush) flushes++;
    // the count is Gray-coded, so it moves by one bit per drop
    if ($countones(overrun_count ^ overrun_previous) > 1) begin
      $display("ERROR overrun count moved from %b to %b", overrun_previous, overrun_count);
      errors++;
    end
    overruns += (gray_value(overrun_count) - gray_value(overrun_previous)) & 7;
    overrun_previous = overrun_count;
  end

  // SAMPLE PORT
  int random_state = 9;

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fff_ffff) % range;
  endfunction

  task automatic cycle_end();
    @(posedge clk);
    port_previous = smp_data;
    #1;
    smp_valid = 1'b0;
    smp_sos   = 1'b0;
    smp_eos   = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle_end();
  endtask

  task automatic port_word(input logic sos, input logic eos);
    smp_valid = 1'b1;
    smp_sos   = sos;
    smp_eos   = eos;
    smp_data  = {16'(next_random(65536)), 16'(next_random(65536))};
    cycle_end();
  endtask

  // Sends words 0 to length-1 of a segment, with smp_eos on the last when asked.
  task automatic send_segment(input int length, input bit eos_last, input int gap_percent);
    for (int word = 0; word < length; word++) begin
      while (word > 0 && next_random(100) < gap_percent) begin
        smp_valid = 1'b0;
        smp_sos   = next_random(2);
        smp_eos   = next_random(2);
        cycle_end();
      end
      port_word(word == 0, eos_last && word == length - 1);
    end
  endtask

  // ESTIMATOR MODEL
  task automatic finish_frame();
    idle(20);
    frame_done_toggle = ~frame_done_toggle;
    idle(6);
    if (frame_busy) begin
      $display("ERROR frame_busy still set after the done toggle");
      errors++;
    end
  endtask

  // CHECKS
  task automatic check(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("ERROR %s: %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  // Entries must be pulses 0 to count-1 in order, then one end entry when status is given.
  task automatic check_entries(input int count, input bit early, input logic [1:0] status);
    logic [84:0] entry;
    logic [63:0] data;
    check("FIFO entries", entries.size(), count + (early ? 1 : 0));
    for (int index = 0; index < entries.size(); index++) begin
      entry = entries[index];
      if (index < count) begin
        data = pulse_words.exists(index) ? pulse_words[index] : '0;
        if (entry[63:0] !== data || entry[79:64] !== weight_of(data) || entry[80] !== ^index
            || entry[81] !== (index == 0) || entry[82] !== (index == 2047) || entry[84:83] !== 2'b00) begin
          $display("ERROR entry %0d: %h", index, entry);
          errors++;
        end
      end else if (entry[84:81] !== {status, 1'b1, count == 0}) begin
        $display("ERROR end entry after %0d pulses: marks %b, expected %b", count, entry[84:81], {status, 1'b1, count == 0});
        errors++;
      end
    end
  endtask

  // Early ends of segment control fall at a pulse that depends on the front end, so take it from the entries.
  function automatic int pulses_before_end();
    return entries.size() > 0 ? entries.size() - 1 : 0;
  endfunction

  localparam logic [1:0] SHORT    = 2'b01;
  localparam logic [1:0] UNDERRUN = 2'b10;

  // SCENARIOS
  initial begin
    int pulses;

    #1;
    rst_n             = 1'b0;
    shared_rst_n      = 1'b0;
    pclk_shared_rst_n = 1'b0;
    #(4 * PERIOD);
    rst_n             = 1'b1;
    shared_rst_n      = 1'b1;
    pclk_shared_rst_n = 1'b1;
    idle(2);
    cfg_ready = 1'b1;
    idle(8);
    port_previous = smp_data;

    $display("disabled");
    clear_monitor();
    send_segment(4096, 1'b1, 0);
    idle(10);
    check("starts", starts, 1);
    check("clears", clears, 0);
    check("words", words_seen, 0);
    check("entries", entries.size(), 0);
    check("overruns", overruns, 0);
    check("busy", frame_busy, 0);

    $display("complete segment");
    cfg_enable     = 1'b1;
    cfg_win_start  = 8'd201;
    cfg_pass_limit = 2'd2;
    cfg_thr_scale  = 16'h1234;
    idle(4);
    clear_monitor();
    send_segment(4096, 1'b1, 0);
    repeat (12) port_word(1'b0, 1'b0);
    idle(10);
    check("clears", clears, 1);
    check("read starts", read_starts, 1);
    check("words", words_seen, 4096);
    check("first marks", first_marks, 1);
    check("last marks", last_marks, 1);
    check("last position", last_position, 4095);
    check("flushes", flushes, 0);
    check("busy", frame_busy, 1);
    check("window start copy", frame_win_start, 201);
    check("pass limit copy", frame_pass_limit, 2);
    check("threshold copy", frame_thr_scale, 16'h1234);
    check_entries(2048, 1'b0, 2'b00);

    $display("segment while a frame is in flight");
    clear_monitor();
    send_segment(300, 1'b1, 0);
    idle(4);
    check("overruns", overruns, 1);
    check("clears", clears, 0);
    check("words", words_seen, 0);
    check("entries", entries.size(), 0);

    // a new configuration is written with EN at 0, and the frame in flight keeps its copy
    cfg_enable    = 1'b0;
    cfg_win_start = 8'd7;
    idle(4);
    check("window start kept", frame_win_start, 201);
    finish_frame();
    check("window start follows", frame_win_start, 7);
    cfg_enable = 1'b1;
    idle(4);

    $display("segment with gaps");
    clear_monitor();
    send_segment(4096, 1'b0, 30);
    send_segment(1, 1'b0, 0);
    idle(10);
    check("words", words_seen, 4096);
    check("last position", last_position, 4095);
    check("overruns", overruns, 1);
    check("window start copy", frame_win_start, 7);
    check_entries(2048, 1'b0, 2'b00);
    finish_frame();

    $display("short segment");
    clear_monitor();
    send_segment(1001, 1'b1, 10);
    idle(10);
    pulses = pulses_before_end();
    check_entries(pulses, 1'b1, SHORT);
    if (pulses < 490 || pulses > 500) begin
      $display("ERROR %0d pulses before the short end", pulses);
      errors++;
    end
    check("flushes", flushes, 1);
    check("busy", frame_busy, 1);
    finish_frame();

    $display("start word inside a segment");
    clear_monitor();
    send_segment(777, 1'b0, 0);
    send_segment(50, 1'b1, 0);
    idle(10);
    check_entries(pulses_before_end(), 1'b1, SHORT);
    check("words", words_seen, 777);
    check("overruns", overruns, 1);
    check("starts", starts, 2);
    check("clears", clears, 1);
    finish_frame();

    $display("segment of one word");
    clear_monitor();
    port_word(1'b1, 1'b1);
    idle(10);
    check_entries(0, 1'b1, SHORT);
    check("clears", clears, 1);
    check("read starts", read_starts, 0);
    finish_frame();

    $display("short before the first pulse");
    clear_monitor();
    send_segment(3, 1'b1, 0);
    idle(10);
    check_entries(0, 1'b1, SHORT);
    finish_frame();

    $display("underrun");
    clear_monitor();
    underrun_at = 300;
    send_segment(4096, 1'b1, 0);
    idle(10);
    check_entries(300, 1'b1, UNDERRUN);
    check("flushes", flushes, 1);
    if (words_seen > 606) begin
      $display("ERROR %0d words passed after the underrun", words_seen);
      errors++;
    end
    finish_frame();

    $display("underrun at pulse 0");
    clear_monitor();
    underrun_at = 0;
    send_segment(4096, 1'b1, 0);
    idle(10);
    check_entries(0, 1'b1, UNDERRUN);
    underrun_at = -1;
    finish_frame();

    $display("first-pass writer busy");
    clear_monitor();
    writer_idle = 1'b0;
    send_segment(100, 1'b1, 0);
    writer_idle = 1'b1;
    idle(4);
    check("overruns", overruns, 1);
    check("clears", clears, 0);
    check("busy", frame_busy, 0);

    $display("shared reset in a segment");
    clear_monitor();
    send_segment(1500, 1'b0, 0);
    #1 shared_rst_n = 1'b0;
    idle(3);
    shared_rst_n = 1'b1;
    words_seen   = 0;
    send_segment(20, 1'b1, 0);
    idle(10);
    check("busy", frame_busy, 1);
    check("clears", clears, 2);
    if (entries.size() == 0 || entries[entries.size() - 1][84:81] !== {SHORT, 2'b10}) begin
      $display("ERROR segment after the shared reset not seen");
      errors++;
    end
    for (int index = 0; index < entries.size() - 1; index++) begin
      if (entries[index][82]) begin
        $display("ERROR entry %0d carries last before the end of the second segment", index);
        errors++;
      end
    end
    finish_frame();

    $display("drops on consecutive cycles");
    clear_monitor();
    port_word(1'b1, 1'b1);
    idle(4);
    check("clears", clears, 1);
    repeat (5) port_word(1'b1, 1'b1);
    idle(4);
    check("overruns", overruns, 5);
    for (int drop = 0; drop < 6; drop++) begin
      port_word(1'b1, 1'b1);
      idle(1);
    end
    idle(4);
    check("overruns", overruns, 11);
    finish_frame();

    $display("frame kept by the estimator");
    clear_monitor();
    frame_kept = 1'b1;
    idle(3);
    send_segment(100, 1'b1, 0);
    port_word(1'b1, 1'b1);
    idle(4);
    check("overruns", overruns, 2);
    check("clears", clears, 0);
    check("busy", frame_busy, 0);
    frame_kept = 1'b0;
    idle(3);
    port_word(1'b1, 1'b1);
    idle(4);
    check("clears", clears, 1);
    check("overruns", overruns, 2);
    finish_frame();

    $display("presetn as a start word arrives");
    idle(4);
    check("window start copy", frame_win_start, 7);
    clear_monitor();
    #1 pclk_shared_rst_n = 1'b0;
    cfg_ready     = 1'b0;
    cfg_enable    = 1'b0;
    cfg_win_start = 8'd0;
    port_word(1'b1, 1'b1);
    idle(4);
    check("clears", clears, 1);
    check("window start of the frame", frame_win_start, 7);
    finish_frame();
    check("window start held in reset", frame_win_start, 7);
    pclk_shared_rst_n = 1'b1;
    idle(4);
    check("window start held before the release crosses", frame_win_start, 7);
    cfg_ready = 1'b1;
    idle(6);
    check("window start follows", frame_win_start, 0);

    $display("start words while the release crosses");
    clear_monitor();
    cfg_win_start = 8'd55;
    #1 pclk_shared_rst_n = 1'b0;
    cfg_ready     = 1'b0;
    idle(2);
    pclk_shared_rst_n = 1'b1;
    cfg_ready  = 1'b1;
    cfg_enable = 1'b1;
    for (int edge_index = 0; edge_index < 12; edge_index++) begin
      port_word(1'b1, 1'b1);
      if (clears != 0) begin
        break;
      end
    end
    idle(4);
    check("clears", clears, 1);
    check("window start of the frame", frame_win_start, 55);
    finish_frame();

    $display("configuration written while the clock is stopped");
    cfg_enable = 1'b0;
    idle(4);
    cfg_enable = 1'b1;
    idle(4);
    clock_stopped = 1'b1;
    #(3 * PERIOD);
    cfg_enable     = 1'b0;
    #(PERIOD);
    cfg_win_start  = 8'd231;
    cfg_pass_limit = 2'd1;
    cfg_thr_scale  = 16'h0092;
    #(PERIOD);
    cfg_enable     = 1'b1;
    #(3 * PERIOD);
    clock_stopped = 1'b0;
    idle(17);
    clear_monitor();
    port_word(1'b1, 1'b1);
    idle(4);
    check("clears", clears, 1);
    check("window start of the frame", frame_win_start, 231);
    check("pass limit of the frame", frame_pass_limit, 1);
    check("threshold of the frame", frame_thr_scale, 16'h0092);
    finish_frame();

    $display("start word on the third edge after the own reset");
    #1 rst_n = 1'b0;
    pclk_shared_rst_n = 1'b0;
    cfg_ready      = 1'b0;
    cfg_win_start  = 8'd77;
    cfg_pass_limit = 2'd3;
    cfg_thr_scale  = 16'h0100;
    idle(3);
    #1 rst_n = 1'b1;
    pclk_shared_rst_n = 1'b1;
    cfg_ready = 1'b1;
    clear_monitor();
    idle(2);
    port_word(1'b1, 1'b1);
    idle(4);
    check("clears", clears, 1);
    check("window start of the frame", frame_win_start, 77);
    check("pass limit of the frame", frame_pass_limit, 3);
    check("threshold of the frame", frame_thr_scale, 16'h0100);
    finish_frame();

    $display("second presetn as a frame ends");
    cfg_enable     = 1'b1;
    cfg_win_start  = 8'd201;
    cfg_pass_limit = 2'd2;
    cfg_thr_scale  = 16'h1234;
    idle(12);
    clear_monitor();
    port_word(1'b1, 1'b1);
    idle(4);
    check("clears", clears, 1);
    #1 pclk_shared_rst_n = 1'b0;
    cfg_ready      = 1'b0;
    cfg_enable     = 1'b0;
    cfg_win_start  = 8'd0;
    cfg_pass_limit = 2'd3;
    cfg_thr_scale  = 16'h0100;
    idle(20);
    pclk_shared_rst_n = 1'b1;
    idle(3);
    cfg_ready = 1'b1;
    idle(6);
    cfg_enable = 1'b1;
    idle(8);
    check("busy", frame_busy, 1);
    frame_done_toggle = ~frame_done_toggle;
    wait (!frame_busy);
    #1 pclk_shared_rst_n = 1'b0;
    cfg_ready  = 1'b0;
    cfg_enable = 1'b0;
    clear_monitor();
    port_word(1'b1, 1'b1);
    idle(4);
    check("clears", clears, 1);
    check("window start of the frame", frame_win_start, 0);
    check("pass limit of the frame", frame_pass_limit, 3);
    check("threshold of the frame", frame_thr_scale, 16'h0100);
    idle(20);
    pclk_shared_rst_n = 1'b1;
    idle(3);
    cfg_ready = 1'b1;
    finish_frame();

    $display("presetn before the first load after the own reset");
    cfg_enable = 1'b0;
    idle(4);
    cfg_win_start  = 8'd77;
    cfg_pass_limit = 2'd1;
    cfg_thr_scale  = 16'h0092;
    cfg_enable = 1'b1;
    idle(8);
    #1 rst_n = 1'b0;
    pclk_shared_rst_n = 1'b0;
    idle(3);
    #1 rst_n = 1'b1;
    pclk_shared_rst_n = 1'b1;
    clear_monitor();
    idle(1);
    #(PERIOD / 2.0) pclk_shared_rst_n = 1'b0;
    cfg_ready      = 1'b0;
    cfg_enable     = 1'b0;
    cfg_win_start  = 8'd0;
    cfg_pass_limit = 2'd3;
    cfg_thr_scale  = 16'h0100;
    idle(1);
    port_word(1'b1, 1'b1);
    idle(4);
    if (clears != 0 && (frame_win_start != 77 || frame_pass_limit != 1 || frame_thr_scale != 16'h0092)) begin
      $display("ERROR frame accepted after the own reset with %0d/%0d/0x%0h, not the values written before presetn",
               frame_win_start, frame_pass_limit, frame_thr_scale);
      errors++;
    end
    idle(20);
    pclk_shared_rst_n = 1'b1;
    idle(3);
    cfg_ready = 1'b1;
    if (clears != 0) begin
      finish_frame();
    end

    $display("disabled again");
    cfg_enable = 1'b0;
    idle(4);
    clear_monitor();
    send_segment(200, 1'b1, 0);
    idle(4);
    check("clears", clears, 0);
    check("overruns", overruns, 0);

    if (errors == 0) begin
      $display("UNIT PASS fce_segment_control");
    end else begin
      $display("UNIT FAIL fce_segment_control (%0d errors)", errors);
      $fatal(1);
    end
    $finish(0);
  end

endmodule
