`timescale 1ns/1ps

module reset_drop_tb;

  // CLOCK PERIODS
  localparam realtime SMP_PERIOD = 8.0128;
  localparam realtime EST_PERIOD = 8.3333;
  localparam realtime PCLK_PERIOD = 20.8333;
  localparam realtime RESET_LENGTH = 167.0;   // 8 pclk cycles, rounded up

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] LAST_SLOT = 12'h010;
  localparam logic [11:0] PARAMS = 12'h018;
  localparam logic [11:0] CIR_BASE = 12'h800;

  localparam logic [31:0] RESET_CONFIG = 32'h300;
  localparam logic [31:0] RESET_THRESHOLD = 32'h100;

  // RECORD HEADER BITS
  localparam int SHORT = 2;
  localparam int ABORTED = 4;
  localparam int CIR_VALID = 7;

  // SAMPLE SOURCES
  localparam int WORKLOAD_A = 0;
  localparam int CLEAN = 1;
  localparam int WORKLOAD_B = 2;
  localparam int RANDOM1 = 3;
  localparam int SOURCES = 4;
  localparam int RANDOM_DATA = -1;

  // DESIGN PORTS
  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_sos = 1'b0;
  logic        smp_eos = 1'b0;
  logic        clk_est = 1'b0;
  logic        rst_est_n = 1'b0;
  logic [15:0] sts_pol = '0;
  logic        sts_valid = 1'b0;
  logic        sts_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        res_irq;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;    // falls during the first reset
  logic        scan_en = 1'b0;
  logic        scan_cap_smp = 1'b0;
  logic        scan_cap_est = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fornacite_ce dut (.*);

  // RUN STATE
  string case_name = "";
  string case_dir = "tests/cases";
  string summary = "";
  int    window_taps = 0;
  int    error_count = 0;
  int    setup_error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // A fault of the bench's own setup, which must never count as a design fault caught
  function automatic void setup_fail(string message);
    setup_error_count++;
    fail({"bench setup: ", message});
  endfunction

  // Inputs change and outputs are sampled on falling edges, clear of the design's rising edges.

  // CLOCKS
  realtime smp_last_edge = 0;
  realtime est_last_edge = 0;
  realtime pclk_last_edge = 0;
  bit      smp_clock_on = 1'b1;

  // clk_smp stops and starts only while low, as the RF synthesizer does, so no pulse is ever shortened.
  initial begin
    #(1.7);
    forever begin
      #(SMP_PERIOD / 2.0);
      if (clk_smp) begin
        clk_smp = 1'b0;
      end else if (smp_clock_on) begin
        smp_last_edge = $realtime;
        clk_smp = 1'b1;
      end
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(EST_PERIOD / 2.0);
      if (!clk_est) begin
        est_last_edge = $realtime;
      end
      clk_est = !clk_est;
    end
  end

  initial begin
    #(5.3);
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (!pclk) begin
        pclk_last_edge = $realtime;
      end
      pclk = !pclk;
    end
  end

  // SOURCE DATA
  string       source_name [SOURCES] = '{"workload_a", "clean", "workload_b", "random1"};
  logic [31:0] source_samples [SOURCES][4096];
  logic [15:0] source_polarity [SOURCES][128];
  logic [31:0] source_config [SOURCES][3];

  localparam logic [31:0] MISSING = 32'h8000_8000;

  task automatic load_sources();
    logic [31:0] samples [4096];
    logic [15:0] polarity [128];
    logic [31:0] settings [3];
    for (int s = 0; s < SOURCES; s++) begin
      samples = '{default: MISSING};
      polarity = '{default: 16'hxxxx};
      settings = '{default: MISSING};
      $readmemh($sformatf("%s/%s/samples.hex", case_dir, source_name[s]), samples);
      $readmemh($sformatf("%s/%s/polarity.hex", case_dir, source_name[s]), polarity);
      $readmemh($sformatf("%s/%s/config.hex", case_dir, source_name[s]), settings);
      if (samples[4095] === MISSING || settings[2] === MISSING) begin
        setup_fail($sformatf("case data %s/%s is incomplete", case_dir, source_name[s]));
      end
      source_samples[s] = samples;
      source_polarity[s] = polarity;
      source_config[s] = settings;
    end
  endtask

  // STS SUPPLY
  typedef struct packed {
    logic [15:0] word;
    int          segment;
    int          index;
  } sts_entry_t;

  sts_entry_t sts_queue [$];
  realtime    sts_word0_time [int];   // clk_est edge that took word 0
  bit         sts_taken = 1'b0;       // a transfer on the coming rising edge

  always @(negedge clk_est) begin
    if (sts_taken) begin
      if (sts_queue[0].index == 0) begin
        sts_word0_time[sts_queue[0].segment] = est_last_edge;
      end
      void'(sts_queue.pop_front());
    end
    if (sts_queue.size() > 0) begin
      sts_valid = 1'b1;
      sts_pol = sts_queue[0].word;
    end else begin
      sts_valid = 1'b0;
      sts_pol = 16'($urandom);
    end
    sts_taken = sts_valid && sts_ready === 1'b1;
  end

  task automatic sts_restart();
    sts_queue.delete();
    sts_valid = 1'b0;
    sts_taken = 1'b0;
  endtask

  task automatic sts_push(int segment, int source);
    sts_entry_t entry;
    for (int j = 0; j < 128; j++) begin
      entry.segment = segment;
      entry.index = j;
      entry.word = source >= 0 ? source_polarity[source][j] : 16'($urandom);
      sts_queue.push_back(entry);
    end
  endtask

  // RESULT PORT
  typedef struct {
    logic [3:0][31:0] words;
    realtime          present;
  } record_t;

  record_t          records [$];
  bit               result_ready = 1'b1;
  int               result_index = 0;
  bit               result_seen = 1'b0;
  logic [3:0][31:0] result_words;
  realtime          result_present = 0;

  always @(negedge rst_est_n) begin
    result_index = 0;
    result_seen = 1'b0;
  end

  always @(negedge clk_est) begin
    res_ready = result_ready;
    if (rst_est_n && res_valid === 1'b1) begin
      if (result_index == 0 && !result_seen) begin
        result_seen = 1'b1;
        result_present = est_last_edge;
      end
      if (res_ready) begin
        result_words[result_index] = res_data;
        if (result_index == 3) begin
          record_t record;
          record.words = result_words;
          record.present = result_present;
          records.push_back(record);
          result_index = 0;
          result_seen = 1'b0;
        end else begin
          result_index++;
        end
      end
    end
  end

  // APB MASTER
  // Callers queue transfers to one driver process, because Verilator copies a waiting task into every
  // caller and the build then takes minutes.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          done;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int           apb_issued = 0;
  int           apb_served = 0;

  initial begin
    apb_request_t request;
    apb_result_t  result;
    int           waits;
    forever begin
      @(negedge pclk);
      while (apb_requests.size() > 0) begin
        request = apb_requests.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.write ? request.data : 32'($urandom);
        result = '{default: '0};
        waits = 0;
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
          if (!presetn) begin
            break;
          end
          if (apb_pready === 1'b1) begin
            result.done = 1'b1;
            result.data = apb_prdata;
            result.error = apb_pslverr;
            @(negedge pclk);
            break;
          end
          @(negedge pclk);
          waits++;
          if (waits > 20) begin
            fail($sformatf("APB transfer to %h never completes", request.address));
            break;
          end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_results[apb_served] = result;
        apb_served++;
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    apb_request_t request;
    int           ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    ticket = apb_issued;
    apb_issued++;
    apb_requests.push_back(request);
    while (apb_served <= ticket) begin
      @(negedge pclk);
    end
    read_data = apb_results[ticket].data;
    error = apb_results[ticket].error;
    if (!apb_results[ticket].done) begin
      fail($sformatf("APB transfer to %h cut by presetn", address));
      error = 1'b1;
    end
    apb_results.delete(ticket);
  endtask

  logic [31:0] ctrl_shadow = '0;

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("APB write %h to %h gives PSLVERR", data, address));
    end else if (address == CTRL) begin
      ctrl_shadow = data & 32'h3;
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h gives PSLVERR", address));
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    realtime     start = $realtime;
    forever begin
      apb_read(STATUS, status);
      if (!status[0]) begin
        break;
      end
      if ($realtime - start > 300_000.0) begin
        fail("STATUS.BUSY never clears");
        break;
      end
      repeat (4) @(posedge pclk);
    end
  endtask

  // CONFIG and THRESHOLD take a write only while EN and BUSY are 0.
  task automatic configure(logic [31:0] config_value, logic [31:0] threshold_value, logic [31:0] control);
    if (ctrl_shadow[0]) begin
      apb_write(CTRL, ctrl_shadow & 32'h2);
    end
    wait_not_busy();
    apb_write(CONFIG, config_value);
    apb_write(THRESHOLD, threshold_value);
    apb_write(CTRL, control);
    repeat (8) @(posedge clk_smp);
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic place_at(realtime moment, string what);
    if (moment < $realtime) begin
      setup_fail($sformatf("%s placed %0.1f ns late", what, $realtime - moment));
    end
    wait_until(moment);
  endtask

  // SAMPLE DRIVER
  // A request is a run of segments of one length, each followed by idle cycles.
  typedef struct {
    int segment;
    int source;
    int length;
    int count;
    int idle;
  } segment_request_t;

  segment_request_t segment_requests [$];
  int               segments_issued = 0;
  int               segments_served = 0;
  int               segment_count = 0;
  int               port_segment = -1;
  realtime          sos_edge [int];   // clk_smp edge that samples the start word
  realtime          eos_edge [int];   // clk_smp edge that samples the last word
  int               sos_edge_number [int];
  int               smp_edges = 0;    // rising edges of clk_smp so far

  initial begin
    segment_request_t request;
    forever begin
      @(negedge clk_smp);
      if (segment_requests.size() > 0) begin
        request = segment_requests.pop_front();
        for (int s = 0; s < request.count; s++) begin
          for (int i = 0; i < request.length; i++) begin
            smp_valid = 1'b1;
            smp_data = request.source >= 0 ? source_samples[request.source][i] : 32'($urandom);
            smp_sos = (i == 0);
            smp_eos = (i == request.length - 1);
            port_segment = request.segment + s;
            @(negedge clk_smp);
          end
          smp_valid = 1'b0;
          smp_sos = 1'b0;
          smp_eos = 1'b0;
          port_segment = -1;
          repeat (request.idle) @(negedge clk_smp);
        end
        smp_data = 32'($urandom);
        segments_served++;
      end
    end
  end

  always @(posedge clk_smp) begin
    smp_edges++;
    if (smp_valid && smp_sos) begin
      sos_edge[port_segment] = $realtime;
      sos_edge_number[port_segment] = smp_edges;
    end
    if (smp_valid && smp_eos) begin
      eos_edge[port_segment] = $realtime;
    end
  end

  // The driver takes the request on the next falling edge of clk_smp.
  function automatic int queue_segments(int source, int length, int count = 1, int idle = 0);
    segment_request_t request;
    request.segment = segment_count;
    request.source = source;
    request.length = length;
    request.count = count;
    request.idle = idle;
    segment_count += count;
    segments_issued++;
    segment_requests.push_back(request);
    return request.segment;
  endfunction

  task automatic wait_segments_served();
    while (segments_served < segments_issued) begin
      @(negedge clk_smp);
    end
  endtask

  // Polled, because a wait on a task argument slows every run of the Verilator build.
  task automatic wait_eos(int segment);
    while (!eos_edge.exists(segment)) begin
      @(negedge clk_smp);
    end
  endtask

  task automatic wait_sos(int segment);
    while (!sos_edge.exists(segment)) begin
      @(negedge clk_smp);
    end
  endtask

  // Word 0 must be in the block well ahead of the start word, so wait 20 clk_est cycles after it is taken.
  task automatic wait_polarity_lead(int segment);
    realtime start = $realtime;
    while (!sts_word0_time.exists(segment) || $realtime < sts_word0_time[segment] + 20 * EST_PERIOD) begin
      @(posedge clk_smp);
      if ($realtime - start > 100_000.0) begin
        fail($sformatf("polarity word 0 of segment %0d is never taken", segment));
        break;
      end
    end
  endtask

  task automatic wait_sts_drained();
    realtime start = $realtime;
    while (sts_queue.size() != 0) begin
      @(posedge clk_est);
      if ($realtime - start > 100_000.0) begin
        fail($sformatf("%0d polarity words never taken", sts_queue.size()));
        sts_restart();
        break;
      end
    end
  endtask

  // FRAMES
  typedef struct {
    bit               present;
    logic [3:0][31:0] words;
    logic [47:0][31:0] taps;
    realtime          record_time;
  } frame_t;

  task automatic read_slot(int slot, output logic [47:0][31:0] taps);
    taps = '0;
    for (int k = 0; k < window_taps; k++) begin
      apb_read(CIR_BASE + 12'((64 * slot + k) * 4), taps[k]);
    end
  endtask

  task automatic take_frame(output frame_t frame, input realtime limit);
    realtime start = $realtime;
    frame.present = 1'b0;
    frame.words = '0;
    frame.taps = '0;
    frame.record_time = 0;
    while (records.size() == 0 && $realtime - start < limit) begin
      @(posedge clk_est);
    end
    if (records.size() == 0) begin
      return;
    end
    frame.present = 1'b1;
    frame.words = records[0].words;
    frame.record_time = records[0].present;
    void'(records.pop_front());
    if (frame.words[0][CIR_VALID]) begin
      read_slot(int'(frame.words[0][17:16]), frame.taps);
    end
  endtask

  task automatic full_frame(int source, output frame_t frame, output realtime latency);
    int segment;
    sts_push(segment_count, source);
    segment = segment_count;
    wait_polarity_lead(segment);
    void'(queue_segments(source, 4096));
    wait_segments_served();
    take_frame(frame, 300_000.0);
    if (!frame.present) begin
      fail($sformatf("no record for the %s segment", source_name[source]));
    end
    latency = frame.record_time - eos_edge[segment];
    repeat (16) @(posedge clk_smp);
  endtask

  function automatic string record_text(logic [3:0][31:0] words);
    return $sformatf("%h %h %h %h", words[0], words[1], words[2], words[3]);
  endfunction

  // String literals in a conditional operator come out padded to one width in the Verilator build, so lists
  // are joined here.
  function automatic string joined(string list, string item, string separator = " ");
    if (list == "") begin
      return item;
    end
    return {list, separator, item};
  endfunction

  function automatic string field_differences(logic [3:0][31:0] got, logic [3:0][31:0] want, bit with_frame_slot);
    string names = "";
    string flag [8] = '{"CONVERGED", "LIMIT", "SHORT", "UNDERRUN", "ABORTED", "TIMEOUT", "FIRST_VALID", "CIR_VALID"};
    if (with_frame_slot && got[0][31:24] != want[0][31:24]) names = joined(names, "FRAME");
    if (with_frame_slot && got[0][17:16] != want[0][17:16]) names = joined(names, "SLOT");
    if (got[0][9:8] != want[0][9:8]) names = joined(names, "PASSES");
    for (int b = 7; b >= 0; b--) begin
      if (got[0][b] != want[0][b]) names = joined(names, flag[b]);
    end
    if ({got[0][23:18], got[0][15:10], got[1][31:16]} != {want[0][23:18], want[0][15:10], want[1][31:16]}) begin
      names = joined(names, "RESERVED");
    end
    if (got[1][7:0] != want[1][7:0]) names = joined(names, "STRONGEST");
    if (got[1][15:8] != want[1][15:8]) names = joined(names, "FIRST");
    if (got[2] != want[2]) names = joined(names, "POWER");
    if (got[3] != want[3]) names = joined(names, "THRESHOLD");
    if (names == "") begin
      names = "none";
    end
    return names;
  endfunction

  function automatic int taps_differing(logic [47:0][31:0] got, logic [47:0][31:0] want);
    int count = 0;
    for (int k = 0; k < window_taps; k++) begin
      if (got[k] !== want[k]) count++;
    end
    return count;
  endfunction

  // LAST_SLOT must name the slot of the newest record, which has completed since any presetn.
  task automatic check_last_slot(frame_t frame, inout string fields);
    logic [31:0] data;
    apb_read(LAST_SLOT, data);
    if ((data & 32'h1FF) != {23'd0, 1'b1, 6'd0, frame.words[0][17:16]}) begin
      $display("LAST_SLOT reads %h after a record naming slot %0d", data, frame.words[0][17:16]);
      if (fields == "none") begin
        fields = "LAST_SLOT";
      end else begin
        fields = joined(fields, "LAST_SLOT");
      end
    end
  endtask

  // RESETS
  // A reset level written here reaches the design's gates in Verilator only at the next scheduled event, so
  // two short waits make it settle before any monitor samples.
  task automatic settle_resets();
    #0.1;
    #0.1;
  endtask

  task automatic pulse_all_resets();
    rst_smp_n = 1'b0;
    rst_est_n = 1'b0;
    presetn = 1'b0;
    ctrl_shadow = '0;
    sts_restart();
    settle_resets();
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_est_n = 1'b1;
    presetn = 1'b1;
    settle_resets();
    repeat (4) @(posedge pclk);
  endtask

  // CASE 1: PRESETN AGAINST A START WORD
  // The start word is sampled on the second clk_smp edge after the one found here, so presetn can be placed
  // before it as well as after it. A frame that was accepted must carry the configuration written before presetn.
  localparam logic [31:0] START_CONFIG = 32'h1ED;
  localparam logic [31:0] START_THRESHOLD = 32'h20;

  task automatic presetn_trial(real offset, output frame_t frame, output real placed);
    int          segment;
    realtime     first_edge;
    realtime     reset_time;
    logic [31:0] status;
    if (records.size() != 0) begin
      fail($sformatf("record %s after the last trial had ended", record_text(records[0].words)));
      records.delete();
    end
    configure(START_CONFIG, START_THRESHOLD, 32'h3);
    segment = segment_count;
    sts_push(segment, WORKLOAD_A);
    wait_polarity_lead(segment);

    @(posedge clk_smp);
    first_edge = $realtime;
    fork
      begin
        @(posedge clk_smp);
        void'(queue_segments(WORKLOAD_A, 4096));
      end
      begin
        place_at(first_edge + (2.0 + offset) * SMP_PERIOD, "presetn");
        presetn = 1'b0;
        ctrl_shadow = '0;
        reset_time = $realtime;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join
    wait_sos(segment);
    placed = (reset_time - sos_edge[segment]) / SMP_PERIOD;

    // the host takes its records on res_irq, so IRQ_EN comes back first
    repeat (4) @(posedge pclk);
    apb_write(CTRL, 32'h2);

    // BUSY at the segment end tells an accepted segment from an ignored one
    wait_eos(segment);
    apb_read(STATUS, status);
    wait_segments_served();
    if (status[0]) begin
      take_frame(frame, 300_000.0);
      if (!frame.present) begin
        fail($sformatf("presetn at %0.2f T: STATUS.BUSY set but no record arrives", placed));
      end
    end else begin
      // three refinement passes at most, each within 2,200 clk_est cycles
      #(4 * 2200 * EST_PERIOD);
      take_frame(frame, 0);
    end
    wait_not_busy();
    repeat (16) @(posedge clk_smp);
  endtask

  task automatic presetn_after_start_case();
    frame_t      reference;
    frame_t      reset_values;
    frame_t      frame;
    realtime     latency;
    real         placed;
    real         delays [3] = '{0.05, 0.5, 0.95};
    real         leads [2] = '{-0.5, -1.5};
    string       fields;
    string       trial_text;
    string       after_text = "";
    string       before_text = "";
    int          differing;
    bit          like_reset;

    // references with the configuration and with the reset values
    configure(START_CONFIG, START_THRESHOLD, 32'h3);
    full_frame(WORKLOAD_A, reference, latency);
    $display("reference, CONFIG %h THRESHOLD %h: record %s, %0d clk_est cycles after the last word",
             START_CONFIG, START_THRESHOLD, record_text(reference.words), int'(latency / EST_PERIOD));
    configure(RESET_CONFIG, RESET_THRESHOLD, 32'h3);
    full_frame(WORKLOAD_A, reset_values, latency);
    $display("reference, reset values: record %s", record_text(reset_values.words));
    if (taps_differing(reference.taps, reset_values.taps) == 0) begin
      setup_fail("the configured frame and the reset-value frame give equal taps, so the case cannot tell them apart");
    end

    // presetn after the start word
    foreach (delays[i]) begin
      presetn_trial(delays[i], frame, placed);
      if (!frame.present) begin
        fail($sformatf("presetn %0.2f T after the start word: the segment was not accepted", placed));
        after_text = joined(after_text, $sformatf("%0.2f T no record", placed), "; ");
        continue;
      end
      fields = field_differences(frame.words, reference.words, 1'b0);
      check_last_slot(frame, fields);
      differing = taps_differing(frame.taps, reference.taps);
      like_reset = field_differences(frame.words, reset_values.words, 1'b0) == "none" &&
                   taps_differing(frame.taps, reset_values.taps) == 0;
      trial_text = $sformatf("taps differing %0d of %0d, record fields differing: %s", differing, window_taps, fields);
      if (like_reset) begin
        trial_text = {trial_text, " (the reset-value frame)"};
      end
      $display("presetn %0.2f T after the start word: record %s, %s", placed, record_text(frame.words), trial_text);
      if (fields != "none" || differing != 0) begin
        fail($sformatf("presetn %0.2f T after the start word: %s", placed, trial_text));
      end
      after_text = joined(after_text, $sformatf("%0.2f T %s", placed, trial_text), "; ");
    end

    // presetn before the start word, which may be ignored or must use the configuration written before it
    foreach (leads[i]) begin
      presetn_trial(leads[i], frame, placed);
      if (!frame.present) begin
        trial_text = "ignored";
      end else begin
        fields = field_differences(frame.words, reference.words, 1'b0);
        check_last_slot(frame, fields);
        differing = taps_differing(frame.taps, reference.taps);
        like_reset = field_differences(frame.words, reset_values.words, 1'b0) == "none" &&
                     taps_differing(frame.taps, reset_values.taps) == 0;
        if (fields == "none" && differing == 0) begin
          trial_text = "accepted with the configuration written before presetn";
        end else begin
          trial_text = $sformatf("accepted, taps differing %0d of %0d, record fields differing: %s", differing,
                                 window_taps, fields);
          if (like_reset) begin
            trial_text = {trial_text, " (the reset-value frame)"};
          end
          fail($sformatf("presetn %0.2f T before the start word: %s", -placed, trial_text));
        end
        $display("presetn %0.2f T before the start word: record %s", -placed, record_text(frame.words));
      end
      $display("presetn %0.2f T before the start word: %s", -placed, trial_text);
      before_text = {before_text, $sformatf("; %0.2f T before: %s", -placed, trial_text)};
    end
    summary = {"after the start word at ", after_text, before_text};
  endtask

  // CASE 2: HELD FRAME, RST_SMP_N AND A LONG PRESETN
  // rst_smp_n comes while F's CIR store B write runs, so clk_est holds F and completes it. G starts on the
  // first start word that its polarity lead allows, and presetn cuts F's exchange from 20 ns after that word
  // to 0.6 us after G's last word. The reset is placed from the reference record time, at the middle of the
  // write window (46 to 50 clk_est cycles before the record at K = 24, 48 to 56 at K = 48).
  task automatic held_frame_case();
    frame_t      reference;
    frame_t      first_pass_g;
    frame_t      frame;
    frame_t      extra;
    realtime     latency;
    realtime     unused;
    realtime     reset_time;
    realtime     apb_reset_time;
    realtime     apb_release_time;
    logic [31:0] config_value;
    logic [31:0] status;
    int          lead;
    int          held;
    int          dropped;
    int          edges;
    int          differing;
    int          like_g;
    string       fields;
    string       timing;

    config_value = {22'd0, 2'd0, source_config[CLEAN][0][7:0]};

    // references of F and of G's first pass
    configure(config_value, source_config[CLEAN][2], 32'h1);
    full_frame(CLEAN, reference, latency);
    lead = 48 + (window_taps - 24) / 6;
    $display("reference F: record %s, %0d clk_est cycles after the last word", record_text(reference.words),
             int'(latency / EST_PERIOD));
    full_frame(WORKLOAD_B, first_pass_g, unused);
    if (taps_differing(reference.taps, first_pass_g.taps) != window_taps) begin
      setup_fail("F and G share taps, so the case cannot tell their CIRs apart");
    end

    // F first after a reset of every domain
    pulse_all_resets();
    records.delete();
    configure(config_value, source_config[CLEAN][2], 32'h1);
    held = segment_count;
    sts_push(held, CLEAN);
    wait_polarity_lead(held);
    void'(queue_segments(CLEAN, 4096));
    wait_eos(held);

    place_at(eos_edge[held] + latency - lead * EST_PERIOD, "rst_smp_n");
    rst_smp_n = 1'b0;
    reset_time = $realtime;
    sts_restart();
    dropped = held + 1;
    sts_push(dropped, WORKLOAD_B);
    settle_resets();
    #(RESET_LENGTH - 0.2);
    rst_smp_n = 1'b1;
    settle_resets();

    // G from the fifth edge after the release, and 16 clk_est cycles after its word 0 was taken
    edges = 0;
    forever begin
      @(posedge clk_smp);
      edges++;
      if (edges >= 4 && sts_word0_time.exists(dropped) &&
          $realtime + SMP_PERIOD >= sts_word0_time[dropped] + 16 * EST_PERIOD) begin
        break;
      end
      if (edges > 200) begin
        fail("polarity word 0 of G is never taken after rst_smp_n");
        break;
      end
    end
    void'(queue_segments(WORKLOAD_B, 4096));
    wait_sos(dropped);
    place_at(sos_edge[dropped] + 20.0, "presetn");
    presetn = 1'b0;
    ctrl_shadow = '0;
    apb_reset_time = $realtime;
    wait_eos(dropped);
    place_at(eos_edge[dropped] + 600.0, "presetn release");
    presetn = 1'b1;
    apb_release_time = $realtime;
    settle_resets();
    timing = $sformatf("rst_smp_n %0d clk_est cycles before the reference record time, G's start word %0.1f ns after rst_smp_n, presetn for %0.2f us",
                       lead, sos_edge[dropped] - reset_time, (apb_release_time - apb_reset_time) / 1000.0);
    $display("%s", timing);

    // OVERRUN is left unchecked, because G's drop reaches pclk during presetn.
    repeat (4) @(posedge pclk);
    apb_read(STATUS, status);
    take_frame(frame, 50_000.0);
    wait_segments_served();

    if (!frame.present) begin
      fail("no record for F");
      summary = $sformatf("no record for F; %s", timing);
      return;
    end
    // A record presented before the release means that F's exchange ended before presetn, which then also
    // cleared LAST_SLOT.VALID, so the case did not take place.
    fields = field_differences(frame.words, reference.words, 1'b1);
    if (frame.record_time < apb_release_time) begin
      setup_fail("F's record came before presetn was released, so presetn did not cut its CIR store B exchange");
    end else begin
      check_last_slot(frame, fields);
    end
    differing = taps_differing(frame.taps, reference.taps);
    like_g = window_taps - taps_differing(frame.taps, first_pass_g.taps);
    $display("F: record %s, presented %0.1f ns after presetn was released", record_text(frame.words),
             frame.record_time - apb_release_time);

    // G would give its record within the reference latency of its last word
    wait_until(eos_edge[dropped] + latency + 3000.0);
    take_frame(extra, 0);
    if (extra.present) begin
      fail($sformatf("record for G: %s", record_text(extra.words)));
    end
    summary = $sformatf("taps differing %0d of %0d (%0d equal to G's first pass), record fields differing: %s",
                        differing, window_taps, like_g, fields);
    if (extra.present) begin
      summary = {summary, ", a record for G"};
    end else begin
      summary = {summary, ", no record for G"};
    end
    summary = {summary, $sformatf("; overrun %0d after the release (not judged); rst_smp_n %0d clk_est cycles before the reference record, G %0.1f ns after it, F's record %0.1f ns after presetn",
                                  int'(status[15:8]), lead, sos_edge[dropped] - reset_time,
                                  frame.record_time - apb_release_time)};
    if (fields != "none" || differing != 0) begin
      fail($sformatf("F: taps differing %0d of %0d, record fields differing: %s", differing, window_taps, fields));
    end
  endtask

  // CASE 3: OVERRUN AGAINST BURSTS OF DROPS
  // A one-word frame waits on res_ready, so every start in the bursts is dropped. The secure element supplies
  // the 128 words of each dropped segment, and the last burst's words are taken before the next begins.
  task automatic drop_burst_case();
    int          idle [3] = '{0, 1, 2};
    int          drops [3] = '{5, 6, 6};
    int          waiting;
    int          first;
    int          overrun;
    logic [31:0] status;
    frame_t      frame;
    realtime     start;
    string       text = "";

    configure(RESET_CONFIG, RESET_THRESHOLD, 32'h1);
    waiting = segment_count;
    sts_push(waiting, RANDOM_DATA);
    wait_polarity_lead(waiting);
    result_ready = 1'b0;
    void'(queue_segments(RANDOM_DATA, 1));
    wait_segments_served();
    start = $realtime;
    while (!result_seen && $realtime - start < 20_000.0) begin
      @(posedge clk_est);
    end
    if (!result_seen) begin
      fail("the one-word segment gives no record");
    end

    foreach (idle[v]) begin
      wait_sts_drained();
      repeat (20) @(posedge clk_est);
      apb_write(STATUS, 32'h0);
      repeat (8) @(posedge pclk);
      first = segment_count;
      for (int s = 0; s < drops[v]; s++) begin
        sts_push(first + s, RANDOM_DATA);
      end
      void'(queue_segments(RANDOM_DATA, 1, drops[v], idle[v]));
      wait_segments_served();
      repeat (40) @(posedge pclk);
      apb_read(STATUS, status);
      overrun = int'(status[15:8]);
      $display("%0d one-word starts %0d idle cycles apart: STATUS %h, OVERRUN %0d", drops[v], idle[v], status,
               overrun);
      if (overrun != drops[v] || !status[0]) begin
        fail($sformatf("%0d idle cycles: OVERRUN %0d of %0d, BUSY %b", idle[v], overrun, drops[v], status[0]));
      end
      text = joined(text, $sformatf("overrun %0d of %0d with %0d idle", overrun, drops[v], idle[v]), ", ");
    end

    // the waiting record, and no other
    wait_sts_drained();
    result_ready = 1'b1;
    take_frame(frame, 5_000.0);
    if (!frame.present || frame.words != {96'd0, 32'd1 << SHORT}) begin
      fail($sformatf("record of the one-word segment is %s, expected 00000004 0 0 0",
                     frame.present ? record_text(frame.words) : "missing"));
    end
    #(5000.0);
    if (records.size() != 0) begin
      fail($sformatf("%0d records for dropped segments", records.size()));
    end
    summary = text;
  endtask

  // CONFIGURATION AT THE START WORD
  function automatic string setting_text(logic [31:0] config_value, logic [31:0] threshold_value);
    return $sformatf("WIN_START %0d, PASS_LIMIT %0d, THR_SCALE 0x%0h", config_value[7:0], config_value[9:8],
                     threshold_value[15:0]);
  endfunction

  // Compares a frame with the reference of the configuration it must have used, printing each record field
  // and tap that differs. The other reference only names the configuration that a wrong frame matches.
  task automatic judge_frame(string label, frame_t frame, frame_t expected, string setting, frame_t other,
                             string other_setting, output string text);
    string fields;
    int    differing = 0;

    if (!frame.present) begin
      fail($sformatf("%s: no record (expected that of %s)", label, setting));
      text = $sformatf("%s no record", label);
      return;
    end
    fields = field_differences(frame.words, expected.words, 1'b0);
    check_last_slot(frame, fields);
    $display("%s: record %s", label, record_text(frame.words));
    if (fields != "none") begin
      fail($sformatf("%s record: got %s, expected %s (%s), fields differing: %s", label, record_text(frame.words),
                     record_text(expected.words), setting, fields));
    end

    for (int k = 0; k < window_taps; k++) begin
      if (frame.taps[k] !== expected.taps[k]) begin
        differing++;
        if (differing <= 8) begin
          $display("%s tap %0d: got %h, expected %h (%s)", label, k, frame.taps[k], expected.taps[k], setting);
        end
      end
    end
    if (differing > 8) begin
      $display("%s: %0d more taps differ", label, differing - 8);
    end
    if (differing != 0) begin
      fail($sformatf("%s: taps differing %0d of %0d against the frame of %s", label, differing, window_taps,
                     setting));
    end

    text = $sformatf("%s taps differing %0d of %0d, record fields differing: %s", label, differing, window_taps,
                     fields);
    if ((fields != "none" || differing != 0) && field_differences(frame.words, other.words, 1'b0) == "none" &&
        taps_differing(frame.taps, other.taps) == 0) begin
      text = {text, $sformatf(" (the frame of %s)", other_setting)};
    end
  endtask

  // CASE 4: PRESETN WHILE A FRAME IS IN FLIGHT
  // presetn comes while A's words still arrive, and EN is set again before A ends. A keeps the configuration
  // copied at its start word, and B, the next frame, must run with the reset values of CONFIG and THRESHOLD.
  // Both carry the random1 segment, which gets one refinement pass with the reset values and none with A's
  // configuration, so the two records differ in PASSES as well as in their taps.
  localparam logic [31:0] FLIGHT_CONFIG = 32'h1AA;
  localparam logic [31:0] FLIGHT_THRESHOLD = 32'h45AD;

  task automatic presetn_in_frame_case();
    frame_t      configured;
    frame_t      reset_values;
    frame_t      frame_a;
    frame_t      frame_b;
    realtime     latency;
    realtime     release_time;
    logic [31:0] data;
    string       setting;
    string       reset_setting;
    string       text_a;
    string       text_b;
    string       flight = "";
    int          segment;

    setting = setting_text(FLIGHT_CONFIG, FLIGHT_THRESHOLD);
    reset_setting = setting_text(RESET_CONFIG, RESET_THRESHOLD);

    // references for A and B
    configure(FLIGHT_CONFIG, FLIGHT_THRESHOLD, 32'h3);
    full_frame(RANDOM1, configured, latency);
    $display("reference, %s: record %s", setting, record_text(configured.words));
    configure(RESET_CONFIG, RESET_THRESHOLD, 32'h3);
    full_frame(RANDOM1, reset_values, latency);
    $display("reference, %s: record %s", reset_setting, record_text(reset_values.words));
    if (taps_differing(configured.taps, reset_values.taps) == 0) begin
      setup_fail("the two configurations give equal taps, so the case cannot tell them apart");
    end

    // A, with presetn 4 us after its start word
    configure(FLIGHT_CONFIG, FLIGHT_THRESHOLD, 32'h3);
    segment = segment_count;
    sts_push(segment, RANDOM1);
    wait_polarity_lead(segment);
    void'(queue_segments(RANDOM1, 4096));
    wait_sos(segment);
    place_at(sos_edge[segment] + 4000.0, "presetn");
    presetn = 1'b0;
    ctrl_shadow = '0;
    settle_resets();
    #(RESET_LENGTH);
    presetn = 1'b1;
    release_time = $realtime;
    settle_resets();

    // EN again while A is in flight
    wait_until(release_time + 500.0);
    apb_write(CTRL, 32'h3);
    apb_read(CONFIG, data);
    if (data != RESET_CONFIG) begin
      fail($sformatf("CONFIG reads %h after presetn, expected %h", data, RESET_CONFIG));
    end
    apb_read(THRESHOLD, data);
    if (data != RESET_THRESHOLD) begin
      fail($sformatf("THRESHOLD reads %h after presetn, expected %h", data, RESET_THRESHOLD));
    end
    apb_read(STATUS, data);
    if (eos_edge.exists(segment)) begin
      setup_fail("A had ended before EN was set again");
    end else if (!data[0]) begin
      fail($sformatf("STATUS reads %h while A is in flight, BUSY expected 1", data));
      flight = ", BUSY 0 during A";
    end

    wait_segments_served();
    take_frame(frame_a, 300_000.0);
    judge_frame("A", frame_a, configured, setting, reset_values, reset_setting, text_a);
    wait_not_busy();

    // B after A
    full_frame(RANDOM1, frame_b, latency);
    judge_frame("B", frame_b, reset_values, reset_setting, configured, setting, text_b);
    summary = $sformatf("%s; %s%s", text_a, text_b, flight);
  endtask

  // CASE 5: A NEW CONFIGURATION WRITTEN WHILE CLK_SMP IS STOPPED
  // The host changes the configuration between C and D while clk_smp is stopped, as it is after every frame.
  // EN then reads 1 in clk_smp on both sides of the stop, and D must still run with the values that CONFIG and
  // THRESHOLD hold at its start word. The random1 segment gets one refinement pass with D's configuration and
  // none with C's.
  localparam logic [31:0] BEFORE_STOP_CONFIG = 32'h0CF;
  localparam logic [31:0] BEFORE_STOP_THRESHOLD = 32'hFFFF;
  localparam logic [31:0] AFTER_STOP_CONFIG = 32'h1E7;
  localparam logic [31:0] AFTER_STOP_THRESHOLD = 32'h0092;
  localparam int          RESTART_EDGES = 24;   // the interface asks for 16
  localparam realtime     STOP_LENGTH = 1000.0;  // on each side of the writes

  task automatic stopped_reconfig_case();
    frame_t      reference;
    frame_t      frame_c;
    frame_t      frame_d;
    realtime     latency;
    realtime     stop_time;
    realtime     start_time;
    logic [11:0] addresses [4] = '{CTRL, CONFIG, THRESHOLD, CTRL};
    logic [31:0] values [4] = '{32'h2, AFTER_STOP_CONFIG, AFTER_STOP_THRESHOLD, 32'h3};
    logic [31:0] data;
    bit          error;
    int          refused = 0;
    int          first_edge;
    int          edges = -1;
    int          segment;
    string       before_setting;
    string       after_setting;
    string       text_d;

    before_setting = setting_text(BEFORE_STOP_CONFIG, BEFORE_STOP_THRESHOLD);
    after_setting = setting_text(AFTER_STOP_CONFIG, AFTER_STOP_THRESHOLD);

    // reference for D, then C
    configure(AFTER_STOP_CONFIG, AFTER_STOP_THRESHOLD, 32'h3);
    full_frame(RANDOM1, reference, latency);
    $display("reference, %s: record %s", after_setting, record_text(reference.words));
    configure(BEFORE_STOP_CONFIG, BEFORE_STOP_THRESHOLD, 32'h3);
    full_frame(RANDOM1, frame_c, latency);
    $display("C, %s: record %s", before_setting, record_text(frame_c.words));
    if (taps_differing(reference.taps, frame_c.taps) == 0) begin
      setup_fail("the two configurations give equal taps, so the case cannot tell them apart");
    end
    wait_not_busy();

    // writes with clk_smp stopped
    @(negedge clk_smp);
    smp_clock_on = 1'b0;
    stop_time = $realtime;
    #(STOP_LENGTH);
    foreach (addresses[i]) begin
      apb_transfer(1'b1, addresses[i], values[i], data, error);
      if (error) begin
        fail($sformatf("write of %h to %h with clk_smp stopped gives PSLVERR", values[i], addresses[i]));
        refused++;
      end else if (addresses[i] == CTRL) begin
        ctrl_shadow = values[i] & 32'h3;
      end
    end
    apb_read(CONFIG, data);
    if (data != AFTER_STOP_CONFIG) begin
      fail($sformatf("CONFIG reads %h after its write, expected %h", data, AFTER_STOP_CONFIG));
    end
    apb_read(THRESHOLD, data);
    if (data != AFTER_STOP_THRESHOLD) begin
      fail($sformatf("THRESHOLD reads %h after its write, expected %h", data, AFTER_STOP_THRESHOLD));
    end
    #(STOP_LENGTH);
    if (smp_last_edge > stop_time) begin
      setup_fail("clk_smp did not stop");
    end

    // D once clk_smp has run for RESTART_EDGES edges
    smp_clock_on = 1'b1;
    start_time = $realtime;
    first_edge = smp_edges + 1;
    segment = segment_count;
    sts_push(segment, RANDOM1);
    repeat (RESTART_EDGES) @(posedge clk_smp);
    wait_polarity_lead(segment);
    void'(queue_segments(RANDOM1, 4096));
    wait_segments_served();
    if (sos_edge_number.exists(segment)) begin
      edges = sos_edge_number[segment] - first_edge;
    end
    if (edges < 16) begin
      setup_fail($sformatf("D's start word sampled after %0d clk_smp edges of the restart", edges));
    end
    take_frame(frame_d, 300_000.0);
    judge_frame("D", frame_d, reference, after_setting, frame_c, before_setting, text_d);
    summary = $sformatf("%s; clk_smp stopped for %0.2f us, %0d of 4 writes refused, D's start word after %0d edges",
                        text_d, (start_time - stop_time) / 1000.0, refused, edges);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    fork
      begin
        #(2_000_000.0);
        fail("watchdog: the case is still running after 2 ms");
        summary = "watchdog";
        $display("%s: FAIL, %s", case_name, summary);
        $finish;
      end
    join_none
    load_sources();

    // Gate-level runs clear the root switches only at an edge of the clear, so scan_mode falls in the reset.
    #1.0;
    scan_mode = 1'b0;
    #(199.0);
    rst_smp_n = 1'b1;
    rst_est_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(PARAMS, data);
    window_taps = int'(data[7:0]);
    $display("%s, WINDOW_TAPS %0d", case_name, window_taps);
    if (window_taps < 24 || window_taps > 48 || window_taps % 8 != 0) begin
      setup_fail($sformatf("PARAMS.WINDOW_TAPS reads %0d", window_taps));
    end

    if (error_count == 0) begin
      case (case_name)
        "presetn_after_start": presetn_after_start_case();
        "held_frame": held_frame_case();
        "drop_burst": drop_burst_case();
        "presetn_in_frame": presetn_in_frame_case();
        "stopped_reconfig": stopped_reconfig_case();
        default: setup_fail($sformatf("unknown case %s", case_name));
      endcase
    end
    $display("%0d errors", error_count);
    if (setup_error_count != 0) begin
      summary = $sformatf("bench setup errors %0d; %s", setup_error_count, summary);
    end
    if (error_count == 0) begin
      $display("%s: PASS, %s", case_name, summary);
    end else begin
      $display("%s: FAIL, %s", case_name, summary);
    end
    $finish;
  end

endmodule
