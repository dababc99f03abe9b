`timescale 1ns/1ps

module elbaite_dvm_tb;

  // LANES OF THE DESIGN
  // An RTL run may build the design with other lanes, given as BENCH_LANES.
  // A gate netlist has no parameter, so by default the instance names none.
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 4;
`endif

  // LINE, RESET AND REGISTER CONSTANTS
  localparam int LINE_CLOCKS = 2176;
  localparam int ACTIVE_SAMPLES = 2048;
  localparam int VALVE_OFFSET = 6;         // edges from the sampled line start to the vw_valid change
  localparam int CORE_RESET_CLOCKS = 4;
  localparam int HOST_RESET_CLOCKS = 8;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_SAMPLE = 8.0;       // after the falling edge, 2 ns before the rising edge
  localparam int STATUS_WORDS = 26;
  localparam int SETTINGS_WORDS = 64;
  localparam int MAX_SEGMENTS = 65536;
  localparam int MAX_SPANS = 16384;
  localparam int MAX_LINES = 4096;
  localparam int MAX_TRANSFERS = 160;
  localparam int PROBE_COMMIT_PHASE = 2100;   // clock of a line at which commits in traffic are made
  localparam int INTERFACE_VERSION = 2;
  localparam int QUIESCE_LAND_CLOCKS = 40;    // core clocks from the core seeing QUIESCE to a commit in flight landing

  localparam logic [11:0] ADDR_STATUS_WORD = 12'h100;
  localparam logic [11:0] ADDR_CTRL = 12'h200;
  localparam logic [11:0] ADDR_STATUS = 12'h204;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h208;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h20C;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h210;
  localparam logic [11:0] ADDR_PARAMS = 12'h214;

  localparam logic [31:0] CTRL_COMMIT = 32'h001;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h002;
  localparam logic [31:0] CTRL_SNAPSHOT_CLEAR = 32'h004;
  localparam logic [31:0] CTRL_BIST_START = 32'h008;
  localparam logic [31:0] CTRL_QUIESCE = 32'h100;

  localparam int CORE_READY = 0;
  localparam int CFG_NEEDED = 1;
  localparam int COMMIT_BUSY = 2;
  localparam int SNAPSHOT_BUSY = 3;
  localparam int QUIESCED = 4;
  localparam int BIST_BUSY = 5;
  localparam int IDLE = 6;
  localparam int STREAMING = 7;
  localparam int FAULT = 8;

  localparam int INT_COMMIT_DONE = 0;
  localparam int INT_SNAPSHOT_DONE = 1;
  localparam int INT_BIST_DONE = 2;
  localparam int INT_CFG_NEEDED = 3;
  localparam int INT_FAULT = 4;

  localparam int W_F_RUN_OVERFLOW = 0;
  localparam int W_R_RUN_OVERFLOW = 1;
  localparam int W_RQ_FULL = 11;
  localparam int W_LATE_REJECT = 13;
  localparam int W_F_OBJECTS = 16;
  localparam int W_R_OBJECTS = 17;
  localparam int W_PAIRS = 18;
  localparam int W_FRONT_ONLY = 19;
  localparam int W_REAR_ONLY = 20;
  localparam int W_FRONT_LINE = 22;
  localparam int W_APPLY_LINE = 24;
  localparam int W_RQ_PEAK = 25;

  // LOOP BOUNDS
  // Held in variables so that the simulator keeps these loops as loops
  // instead of unrolling them, which keeps the build small.
  int settings_total = SETTINGS_WORDS;
  int status_total = STATUS_WORDS;
  int counter_total = W_FRONT_LINE;
  int fault_total = W_LATE_REJECT + 1;
  int timing_total = 16;
  int span_total = MAX_SPANS;
  int loop_zero = 0;

  // RUN OPTIONS
  string test_name = "";
  string case_dir = "";
  int seed = 1;
  real core_period = 7.352;
  real hclk_phase = 3.3;
  int failures = 0;
  int failure_limit = 8;
  bit finished = 1'b0;

  // DUT PORTS
  logic         fs_valid = 1'b0;
  logic         fs_line_start = 1'b0;
  logic [7:0]   fs_class = '0;
  logic [7:0]   fs_conf = '0;
  logic         rs_valid = 1'b0;
  logic         rs_line_start = 1'b0;
  logic [7:0]   rs_class = '0;
  logic [7:0]   rs_conf = '0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         vw_valid;
  logic [127:0] vw_mask;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // hready is this slave's own hreadyout, as in a bus with one slave, unless
  // a test stands in for another slave's wait state
  logic hready_override = 1'b0;
  logic hready_value = 1'b1;
  assign hready = hready_override ? hready_value : hreadyout;

`ifdef BENCH_LANES
  elbaite_dvm #(
    .LANES (LANES)
  ) dut (
`else
  elbaite_dvm dut (
`endif
    .fs_valid      (fs_valid),
    .fs_line_start (fs_line_start),
    .fs_class      (fs_class),
    .fs_conf       (fs_conf),
    .rs_valid      (rs_valid),
    .rs_line_start (rs_line_start),
    .rs_class      (rs_class),
    .rs_conf       (rs_conf),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .vw_valid      (vw_valid),
    .vw_mask       (vw_mask),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The hclk phase is not a multiple of the core period and moves with the
  // seed, so every run meets the crossings at other alignments.
  initial begin
    real period_value;
    if ($value$plusargs("period_ns=%f", period_value))
      core_period = period_value;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int seed_value;
    real phase_value;
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed_value;
    phase_value = 0.731 + 6.173 * real'(seed % 97);
    while (phase_value >= HCLK_PERIOD)
      phase_value = phase_value - HCLK_PERIOD;
    hclk_phase = phase_value;
    hclk = 1'b0;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // REPORTING
  // A failure is queued and printed by a process of its own, which keeps
  // each of the many call sites small.
  string failure_log [$];

  function automatic void fail(string reason);
    if (!finished)
      failure_log.push_back($sformatf("%s (at %0.3f ns)", reason, $realtime));
  endfunction

  initial forever begin
    wait (failure_log.size() > 0);
    while (failure_log.size() > 0 && !finished) begin
      failures++;
      $display("BENCH FAIL %s", failure_log.pop_front());
      if (failures >= failure_limit)
        finish_run();
    end
  end

  function automatic void finish_run();
    if (finished)
      return;
    while (failure_log.size() > 0) begin
      failures++;
      $display("BENCH FAIL %s", failure_log.pop_front());
    end
    finished = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endfunction

  function automatic void note(string text);
    if (!finished)
      $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // WATCHDOG
  real watchdog_ns = 2.0e6;

  initial begin
    #(1.0);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime + 1.0);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  // CASE FILES
  logic [51:0]  front_segments [MAX_SEGMENTS];
  logic [51:0]  rear_segments [MAX_SEGMENTS];
  logic [39:0]  valid_spans [2][MAX_SPANS];
  logic [39:0]  span_records [MAX_SPANS];
  int span_count [2] = '{0, 0};
  int span_pointer [2] = '{0, 0};
  logic [127:0] expected_valves [MAX_LINES];
  logic [31:0]  expected_status [64];
  logic [31:0]  case_settings [SETTINGS_WORDS];
  logic [31:0]  timing_words [16];
  int front_segment_count = 0;
  int rear_segment_count = 0;
  int expected_valve_count = 0;
  int case_front_lines = 0;
  int case_rear_lines = 0;
  int case_rear_offset = 0;
  int case_line_clocks = LINE_CLOCKS;
  int case_settle = 0;         // clocks after the start of the last front line
  int event_first = -1;
  int event_last = -1;
  int resume_line = -1;
  int phase_count = 0;
  int phase_lines [8];
  logic [31:0] phase_settings [8][SETTINGS_WORDS];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Reads hex records up to the all-ones end record. Unused entries are
  // preset to all ones so that a missing end record stops at the array end.
  function automatic int count_segments(bit rear);
    for (int index = 0; index < MAX_SEGMENTS; index++) begin
      logic [51:0] record;
      record = rear ? rear_segments[index] : front_segments[index];
      if (record === '1 || record[51:50] !== 2'b00)
        return index;
    end
    return MAX_SEGMENTS;
  endfunction

  // Valid spans of single lines, in cases that replay recorded lines. The
  // file is optional, and a line without spans follows timing.hex.
  function automatic void load_spans(int view, string name);
    span_count[view] = 0;
    span_pointer[view] = 0;
    if (!file_exists(name))
      return;
    for (int index = 0; index < span_total; index++)
      span_records[index] = '1;
    $readmemh(name, span_records);
    while (span_count[view] < span_total && span_records[span_count[view]] !== '1) begin
      if ($isunknown(span_records[span_count[view]]) || span_records[span_count[view]][11:0] == 12'd0)
        fail($sformatf("%s: record %0d is not a span", name, span_count[view]));
      valid_spans[view][span_count[view]] = span_records[span_count[view]];
      span_count[view]++;
    end
  endfunction

  function automatic void load_settings(string name);
    for (int index = 0; index < settings_total; index++)
      case_settings[index] = 'x;
    if (!file_exists(name)) begin
      fail($sformatf("missing case file %s", name));
      return;
    end
    $readmemh(name, case_settings);
    for (int index = 0; index < settings_total; index++)
      if ($isunknown(case_settings[index]))
        fail($sformatf("%s has no word %0d", name, index));
  endfunction

  function automatic void load_case(string run);
    string name;
    string root;
    if (!$value$plusargs("case_root=%s", root))
      root = "tests/cases";
    case_dir = {root, "/", run};

    load_settings({case_dir, "/settings.hex"});

    for (int index = 0; index < MAX_SEGMENTS; index++) begin
      front_segments[index] = '1;
      rear_segments[index] = '1;
    end
    name = {case_dir, "/front_segments.hex"};
    if (!file_exists(name))
      fail($sformatf("missing case file %s", name));
    else
      $readmemh(name, front_segments);
    name = {case_dir, "/rear_segments.hex"};
    if (!file_exists(name))
      fail($sformatf("missing case file %s", name));
    else
      $readmemh(name, rear_segments);
    front_segment_count = count_segments(1'b0);
    rear_segment_count = count_segments(1'b1);
    load_spans(0, {case_dir, "/front_spans.hex"});
    load_spans(1, {case_dir, "/rear_spans.hex"});

    for (int index = 0; index < timing_total; index++)
      timing_words[index] = '1;
    name = {case_dir, "/timing.hex"};
    if (!file_exists(name))
      fail($sformatf("missing case file %s", name));
    else
      $readmemh(name, timing_words);
    case_front_lines = int'(timing_words[0]);
    case_rear_lines = int'(timing_words[1]);
    case_rear_offset = int'(timing_words[2]);
    case_line_clocks = timing_words[3] === 32'hFFFF_FFFF ? LINE_CLOCKS : int'(timing_words[3]);
    stream_clocks[0] = case_line_clocks;
    stream_clocks[1] = case_line_clocks;
    stream_samples[0] = timing_words[4] === 32'hFFFF_FFFF ? ACTIVE_SAMPLES : int'(timing_words[4]);
    stream_samples[1] = timing_words[5] === 32'hFFFF_FFFF ? ACTIVE_SAMPLES : int'(timing_words[5]);
    for (int view = 0; view < 2; view++) begin
      stream_gap_at[view] = timing_words[10 + 2 * view] === 32'hFFFF_FFFF ? 0 : int'(timing_words[10 + 2 * view]);
      stream_gap_clocks[view] = timing_words[11 + 2 * view] === 32'hFFFF_FFFF ? 0 : int'(timing_words[11 + 2 * view]);
    end
    if (case_line_clocks < 16 || case_line_clocks > 4 * LINE_CLOCKS
        || stream_samples[0] + stream_gap_clocks[0] > case_line_clocks
        || stream_samples[1] + stream_gap_clocks[1] > case_line_clocks)
      fail($sformatf("%s: line of %0d clocks with %0d and %0d samples and gaps of %0d and %0d clocks",
                     name, case_line_clocks, stream_samples[0], stream_samples[1],
                     stream_gap_clocks[0], stream_gap_clocks[1]));
    if (case_front_lines < 1 || case_front_lines > MAX_LINES || case_rear_lines > MAX_LINES)
      fail($sformatf("%s: line counts %0d and %0d out of range", name, case_front_lines, case_rear_lines));
    if (case_rear_offset < 0 || case_rear_offset >= LINE_CLOCKS)
      fail($sformatf("%s: rear offset %0d out of range", name, case_rear_offset));

    for (int index = 0; index < MAX_LINES; index++)
      expected_valves[index] = '1;
    name = {case_dir, "/expected_valves.hex"};
    if (!file_exists(name))
      fail($sformatf("missing case file %s", name));
    else
      $readmemh(name, expected_valves);
    expected_valve_count = 0;
    while (expected_valve_count < MAX_LINES && expected_valves[expected_valve_count] !== '1
           && !$isunknown(expected_valves[expected_valve_count]))
      expected_valve_count++;
    if (expected_valve_count != case_front_lines)
      fail($sformatf("%s holds %0d words for %0d front lines", name, expected_valve_count, case_front_lines));

    for (int index = 0; index < settings_total; index++)
      expected_status[index] = 'x;
    name = {case_dir, "/expected_status.hex"};
    if (!file_exists(name))
      fail($sformatf("missing case file %s", name));
    else
      $readmemh(name, expected_status);
    for (int index = 0; index < status_total; index++)
      if ($isunknown(expected_status[index]))
        fail($sformatf("%s has no word %0d", name, index));

    event_first = int'(timing_words[6]);
    event_last = int'(timing_words[7]);
    resume_line = int'(timing_words[8]);
    case_settle = int'(timing_words[9]);

    phase_count = 0;
    name = {case_dir, "/phases.hex"};
    if (file_exists(name)) begin
      logic [31:0] lines [8];
      for (int index = 0; index < 8; index++)
        lines[index] = '1;
      $readmemh(name, lines);
      while (phase_count < 8 && lines[phase_count] !== 32'hFFFF_FFFF) begin
        phase_lines[phase_count] = int'(lines[phase_count]);
        load_settings($sformatf("%s/settings_%0d.hex", case_dir, phase_count + 2));
        phase_settings[phase_count] = case_settings;
        phase_count++;
      end
      load_settings({case_dir, "/settings_1.hex"});
      phase_settings[7] = case_settings;
      load_settings({case_dir, "/settings.hex"});
      if (phase_settings[7] != case_settings)
        fail($sformatf("%s: settings_1.hex differs from settings.hex", case_dir));
    end

    note($sformatf("case %s: %0d front and %0d rear segments, %0d/%0d lines, rear offset %0d",
                   run, front_segment_count, rear_segment_count, case_front_lines, case_rear_lines,
                   case_rear_offset));
  endfunction

  // STREAM SOURCES
  // Both views are driven at the falling edge of core_clk from their
  // segment lists, one 2,176-clock line at a time. Outside valid samples
  // the class and confidence pins carry noise, which the design must ignore.
  // A gap in valid, where timing.hex gives one, delays the rest of the line.
  // A line with valid spans in the case carries its samples in those clocks
  // instead, and may end short.
  logic [15:0] line_samples [2][ACTIVE_SAMPLES];
  bit stream_on [2] = '{1'b0, 1'b0};
  int stream_line [2] = '{0, 0};
  int stream_end [2] = '{0, 0};
  int stream_phase [2] = '{0, 0};
  int stream_delay [2] = '{0, 0};
  int stream_pointer [2] = '{0, 0};
  int stream_samples [2] = '{ACTIVE_SAMPLES, ACTIVE_SAMPLES};   // samples a line
  int stream_clocks [2] = '{LINE_CLOCKS, LINE_CLOCKS};          // clocks a line
  int stream_gap_at [2] = '{0, 0};       // samples of a line before its gap in valid
  int stream_gap_clocks [2] = '{0, 0};   // clocks of that gap, 0 for none
  int stream_since [2] = '{1 << 20, 1 << 20};                   // clocks since the last line start that the core accepts
  int line_schedule [2][4 * LINE_CLOCKS];   // sample driven at each clock of the line, -1 for none
  bit stream_noise = 1'b1;
  bit stream_blank = 1'b0;   // lines without a reject sample, whatever the segment lists hold
  bit front_start_driven = 1'b0;   // an accepted front line start is on the pins
  int front_start_line = 0;        // and this is its case line
  longint core_cycle = 0;
  longint last_line_cycle = 0;     // core cycle of the last accepted front line start

  function automatic logic [51:0] segment_at(int view, int index);
    return view == 0 ? front_segments[index] : rear_segments[index];
  endfunction

  function automatic int segment_count(int view);
    return view == 0 ? front_segment_count : rear_segment_count;
  endfunction

  function automatic int line_segments(int view, int line);
    int count = 0;
    for (int index = 0; index < segment_count(view); index++)
      if (int'(segment_at(view, index)[49:38]) == line)
        count++;
    return count;
  endfunction

  // Span record: line [39:28], first clock [27:12], samples [11:0]
  function automatic void schedule_line(int view, int line);
    logic [39:0] span;
    int sample;
    bit spanned;
    while (span_pointer[view] < span_count[view]
           && int'(valid_spans[view][span_pointer[view]][39:28]) < (line % 4096))
      span_pointer[view]++;
    spanned = span_pointer[view] < span_count[view]
              && int'(valid_spans[view][span_pointer[view]][39:28]) == (line % 4096);
    for (int clock = 0; clock < stream_clocks[view]; clock++) begin
      sample = clock;
      if (sample >= stream_gap_at[view])
        sample = sample < stream_gap_at[view] + stream_gap_clocks[view] ? -1 : sample - stream_gap_clocks[view];
      line_schedule[view][clock] = (spanned || sample >= stream_samples[view]) ? -1 : sample;
    end
    sample = 0;
    while (span_pointer[view] < span_count[view]
           && int'(valid_spans[view][span_pointer[view]][39:28]) == (line % 4096)) begin
      span = valid_spans[view][span_pointer[view]];
      for (int clock = int'(span[27:12]); clock < int'(span[27:12]) + int'(span[11:0]); clock++) begin
        if (clock < stream_clocks[view])
          line_schedule[view][clock] = sample;
        sample++;
      end
      span_pointer[view]++;
    end
  endfunction

  // Segment record: line [49:38], x_start [37:27], x_end [26:16], class [15:8], conf [7:0]
  function automatic void fill_line(int view, int line);
    logic [51:0] record;
    schedule_line(view, line);
    for (int x = 0; x < ACTIVE_SAMPLES; x++)
      line_samples[view][x] = '0;
    if (stream_blank)
      return;
    while (stream_pointer[view] < segment_count(view)
           && int'(segment_at(view, stream_pointer[view])[49:38]) < (line % 4096))
      stream_pointer[view]++;
    while (stream_pointer[view] < segment_count(view)
           && int'(segment_at(view, stream_pointer[view])[49:38]) == (line % 4096)) begin
      record = segment_at(view, stream_pointer[view]);
      for (int x = int'(record[37:27]); x <= int'(record[26:16]); x++)
        line_samples[view][x] = record[15:0];
      stream_pointer[view]++;
    end
  endfunction

  task automatic drive_view(int view);
    logic valid;
    logic start;
    logic [15:0] sample;
    int index;
    valid = 1'b0;
    start = 1'b0;
    sample = stream_noise ? 16'($urandom) : 16'h0000;
    if (stream_since[view] < (1 << 20))
      stream_since[view]++;
    if (stream_on[view]) begin
      if (stream_delay[view] > 0) begin
        stream_delay[view]--;
      end else begin
        if (stream_phase[view] == 0)
          fill_line(view, stream_line[view]);
        index = line_schedule[view][stream_phase[view]];
        if (index >= 0) begin
          valid = 1'b1;
          start = index == 0;
          sample = index < ACTIVE_SAMPLES ? line_samples[view][index] : 16'h0000;
        end
        stream_phase[view]++;
        if (stream_phase[view] == stream_clocks[view]) begin
          stream_phase[view] = 0;
          stream_line[view]++;
          if (stream_line[view] >= stream_end[view])
            stream_on[view] = 1'b0;
        end
      end
    end
    if (!valid && stream_noise)
      start = 1'($urandom);
    if (valid && start) begin
      if (stream_since[view] >= LINE_CLOCKS) begin
        stream_since[view] = 0;
        if (view == 0) begin
          front_start_driven = 1'b1;
          front_start_line = stream_line[0];
          last_line_cycle = core_cycle;
        end
      end else if (view == 0) begin
        front_start_driven = 1'b0;
      end
    end else if (view == 0) begin
      front_start_driven = 1'b0;
    end
    if (view == 0) begin
      fs_valid = valid;
      fs_line_start = start;
      fs_class = sample[15:8];
      fs_conf = sample[7:0];
    end else begin
      rs_valid = valid;
      rs_line_start = start;
      rs_class = sample[15:8];
      rs_conf = sample[7:0];
    end
  endtask

  // After an initialization the core has no previous line start, so the
  // next one of each view is never early.
  function automatic void streams_reinit();
    stream_since[0] = 1 << 20;
    stream_since[1] = 1 << 20;
  endfunction

  // Launches both views at a rising edge, so that the first line start is
  // driven at the next falling edge. The rear view follows after its offset.
  task automatic launch_streams(int first_line, int front_lines, int rear_lines, int rear_offset);
    @(posedge core_clk);
    stream_line[0] = first_line;
    stream_end[0] = first_line + front_lines;
    stream_phase[0] = 0;
    stream_delay[0] = 0;
    stream_pointer[0] = 0;
    span_pointer[0] = 0;
    stream_on[0] = front_lines > 0;
    stream_line[1] = first_line;
    stream_end[1] = first_line + rear_lines;
    stream_phase[1] = 0;
    stream_delay[1] = rear_offset;
    stream_pointer[1] = 0;
    span_pointer[1] = 0;
    stream_on[1] = rear_lines > 0;
  endtask

  task automatic stop_streams();
    @(posedge core_clk);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
  endtask

  task automatic wait_streams_done();
    while (stream_on[0] || stream_on[1])
      @(posedge core_clk);
  endtask

  // Waits until the front view is at the given clock of the given line of
  // the case (counted from the launch).
  task automatic wait_front_position(int line, int phase);
    while (stream_on[0] && (stream_line[0] < line || (stream_line[0] == line && stream_phase[0] < phase)))
      @(posedge core_clk);
  endtask

  // VALVE MONITOR
  // vw_valid must be high exactly VALVE_OFFSET edges after each accepted
  // front line start and low in every other clock, with vw_mask zero while
  // vw_valid is low. In strict mode every front line start is accepted, and
  // each word is compared with the expected word of the case line that the
  // sources drove. In loose mode the bench does not know whether the core
  // accepts the line starts, so a word may follow any line start but must be
  // zero. Otherwise vw_valid must stay low.
  bit valve_judge = 1'b0;
  bit valve_strict = 1'b0;
  bit valve_loose = 1'b0;
  int valve_line = -1;      // case line of the last front line start in strict mode
  bit valve_seen = 1'b0;    // its word came
  int valve_since = 1 << 20;
  int valve_any_since = 1 << 20;
  int valve_lines = 0;      // lines checked in strict mode

  task automatic check_valves();
    bit expect_word;
    if (valve_any_since < (1 << 20))
      valve_any_since++;
    if (valve_since < (1 << 20))
      valve_since++;
    if (front_start_driven) begin
      valve_any_since = 0;
      if (valve_strict) begin
        if (valve_line >= 0 && !valve_seen)
          fail($sformatf("valve: no vw_valid for line %0d", valve_line));
        valve_line = front_start_line;
        valve_seen = 1'b0;
        valve_since = 0;
        valve_lines++;
      end
    end
    if (!valve_judge)
      return;
    if ($isunknown(vw_valid) || $isunknown(vw_mask)) begin
      fail($sformatf("valve: unknown vw_valid or vw_mask (%b, %h)", vw_valid, vw_mask));
      return;
    end
    expect_word = valve_strict && valve_line >= 0 && valve_since == VALVE_OFFSET;
    if (vw_valid) begin
      if (expect_word) begin
        valve_seen = 1'b1;
        if (valve_line >= expected_valve_count)
          fail($sformatf("valve: word for line %0d beyond the %0d expected", valve_line, expected_valve_count));
        else if (vw_mask !== expected_valves[valve_line])
          fail($sformatf("valve: line %0d mask %h, expected %h (differs in %h)", valve_line, vw_mask,
                         expected_valves[valve_line], vw_mask ^ expected_valves[valve_line]));
      end else if (valve_loose && valve_any_since == VALVE_OFFSET) begin
        if (vw_mask !== '0)
          fail($sformatf("valve: mask %h after a line start in the event window, expected 0", vw_mask));
      end else if (valve_strict && valve_line < 0) begin
        fail("valve: vw_valid before the first checked line start");
      end else if (valve_strict && valve_since < (1 << 20)) begin
        fail($sformatf("valve: vw_valid %0d clocks after the start of line %0d, expected only at %0d",
                       valve_since, valve_line, VALVE_OFFSET));
      end else begin
        fail("valve: vw_valid while no line start of an accepting core is due");
      end
    end else begin
      if (vw_mask !== '0)
        fail($sformatf("valve: vw_mask %h while vw_valid is low", vw_mask));
      if (expect_word)
        fail($sformatf("valve: vw_valid low %0d clocks after the start of line %0d", VALVE_OFFSET, valve_line));
    end
  endtask

  // The monitor reads the pins before the sources change them, so it sees
  // the values that the rising edge just sampled.
  always @(negedge core_clk) begin
    core_cycle++;
    check_valves();
    drive_view(0);
    drive_view(1);
  end

  // Strict checking starts at the next front line start.
  task automatic arm_valves_strict();
    @(posedge core_clk);
    valve_line = -1;
    valve_seen = 1'b0;
    valve_since = 1 << 20;
    valve_strict = 1'b1;
    valve_loose = 1'b0;
  endtask

  task automatic disarm_valves(bit loose);
    if (valve_strict && valve_line >= 0 && valve_since > VALVE_OFFSET && !valve_seen)
      fail($sformatf("valve: no vw_valid for line %0d", valve_line));
    valve_strict = 1'b0;
    valve_loose = loose;
  endtask

  task automatic check_all_valves(int last_line);
    repeat (VALVE_OFFSET + 2) @(posedge core_clk);
    if (valve_line != last_line || !valve_seen)
      fail($sformatf("valve: last checked line %0d (word %s), expected line %0d", valve_line,
                     valve_seen ? "seen" : "missing", last_line));
  endtask

  // AHB-LITE MASTER
  // A list of transfers is run with address and data phases overlapped.
  // Inputs change at the falling edge of hclk and the outputs are sampled
  // 2 ns before the rising edge, so no race with the slave's edge exists in
  // RTL or in a netlist without delays.
  logic        xfer_write [MAX_TRANSFERS];
  logic [11:0] xfer_addr [MAX_TRANSFERS];
  logic [31:0] xfer_wdata [MAX_TRANSFERS];
  logic [2:0]  xfer_size [MAX_TRANSFERS];
  logic [1:0]  xfer_trans [MAX_TRANSFERS];
  int          xfer_gap [MAX_TRANSFERS];
  int          xfer_expect [MAX_TRANSFERS];   // 0 OKAY, 1 ERROR, 2 checked by the caller
  logic        xfer_error [MAX_TRANSFERS];
  logic [31:0] xfer_rdata [MAX_TRANSFERS];
  int xfer_count = 0;
  bit ahb_busy = 1'b0;
  bit ahb_start_now = 1'b0;
  bit ahb_trace = 1'b0;   // the caller stands at a falling edge and the first address phase starts there
  bit ahb_judge = 1'b0;
  longint hclk_cycle = 0;

  always @(posedge hclk)
    hclk_cycle++;

  function automatic void xfer_clear();
    xfer_count = 0;
  endfunction

  function automatic void xfer_add(bit write, logic [11:0] addr, logic [31:0] wdata,
                                   logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, int gap = 0,
                                   int expect_response = 2);
    if (xfer_count >= MAX_TRANSFERS) begin
      fail("bench: transfer list full");
      return;
    end
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = wdata;
    xfer_size[xfer_count] = size;
    xfer_trans[xfer_count] = trans;
    xfer_gap[xfer_count] = gap;
    xfer_expect[xfer_count] = expect_response;
    xfer_error[xfer_count] = 1'bx;
    xfer_rdata[xfer_count] = 'x;
    xfer_count++;
  endfunction

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'b010;
  endtask

  // The list runs in a process of its own. Callers only raise a request,
  // which keeps the many call sites small when the simulator inlines tasks.
  bit ahb_request = 1'b0;

  task automatic ahb_execute();
    ahb_request = 1'b1;
    wait (ahb_request == 1'b0);
  endtask

  initial forever begin
    wait (ahb_request == 1'b1);
    ahb_run_list();
    for (int index = 0; index < xfer_count; index++)
      if (xfer_expect[index] < 2 && xfer_error[index] !== xfer_expect[index][0])
        fail($sformatf("ahb: %s of %h got %s, expected %s", xfer_write[index] ? "write" : "read", xfer_addr[index],
                       xfer_error[index] ? "ERROR" : "OKAY", xfer_expect[index] == 1 ? "ERROR" : "OKAY"));
    ahb_request = 1'b0;
  end

  task automatic ahb_run_list();
    int next_transfer;
    int active;
    int gap;
    bit error_first;
    bit wait_due;
    bit ready;
    bit response;
    logic [31:0] data;
    next_transfer = 0;
    active = -1;
    gap = xfer_count > 0 ? xfer_gap[0] : 0;
    error_first = 1'b0;
    wait_due = 1'b0;
    ahb_busy = 1'b1;
    while (next_transfer < xfer_count || active >= 0) begin
      if (ahb_start_now)
        ahb_start_now = 1'b0;
      else
        @(negedge hclk);
      if (next_transfer < xfer_count && gap == 0) begin
        hsel = 1'b1;
        haddr = xfer_addr[next_transfer];
        htrans = xfer_trans[next_transfer];
        hwrite = xfer_write[next_transfer];
        hsize = xfer_size[next_transfer];
      end else begin
        bus_idle();
      end
      if (active >= 0 && xfer_write[active])
        hwdata = xfer_wdata[active];
      else
        hwdata = $urandom;
      #(HCLK_SAMPLE);
      if (!hresetn) begin
        fail("ahb: transfer list cut by hresetn");
        active = -1;
        next_transfer = xfer_count;
        break;
      end
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata)) begin
        fail($sformatf("ahb: unknown output (hreadyout %b, hresp %b, hrdata %h)", hreadyout, hresp, hrdata));
        ready = 1'b1;
        response = 1'b0;
      end else begin
        ready = hreadyout;
        response = hresp;
      end
      data = hrdata;
      if (ahb_trace)
        note($sformatf("ahb: active %0d next_transfer %0d hsel %b htrans %b haddr %h hwrite %b hreadyout %b hresp %b hrdata %h",
                       active, next_transfer, hsel, htrans, haddr, hwrite, ready, response, data));
      // A write to CTRL takes one wait state before its response, because
      // whether it is refused depends on hwdata.
      if (active >= 0 && wait_due) begin
        wait_due = 1'b0;
        if (!ready && !response) begin
          if (data !== '0)
            fail($sformatf("ahb: hrdata %h in a wait state", data));
          continue;
        end
        fail($sformatf("ahb: write %h to CTRL without its wait state", xfer_wdata[active]));
      end
      if (active >= 0) begin
        if (!ready) begin
          if (!response) begin
            fail($sformatf("ahb: wait state on transfer to %h", xfer_addr[active]));
          end else begin
            if (error_first)
              fail($sformatf("ahb: ERROR to %h longer than two cycles", xfer_addr[active]));
            error_first = 1'b1;
          end
          if (data !== '0)
            fail($sformatf("ahb: hrdata %h in a cycle with hreadyout low", data));
        end else begin
          if (error_first) begin
            if (!response)
              fail($sformatf("ahb: ERROR to %h without hresp in its second cycle", xfer_addr[active]));
            xfer_error[active] = 1'b1;
            xfer_rdata[active] = data;
            if (data !== '0)
              fail($sformatf("ahb: hrdata %h in the second ERROR cycle", data));
          end else begin
            if (response)
              fail($sformatf("ahb: one-cycle ERROR to %h", xfer_addr[active]));
            xfer_error[active] = 1'b0;
            xfer_rdata[active] = data;
            if ((xfer_write[active] || !xfer_trans[active][1]) && data !== '0)
              fail($sformatf("ahb: hrdata %h outside a read data phase", data));
          end
          error_first = 1'b0;
          active = -1;
        end
      end else begin
        if (!ready || response || data !== '0)
          fail($sformatf("ahb: idle bus shows hreadyout %b hresp %b hrdata %h", ready, response, data));
      end
      if (ready && active < 0) begin
        if (next_transfer < xfer_count && gap == 0) begin
          active = next_transfer;
          wait_due = xfer_write[active] && xfer_addr[active] == ADDR_CTRL && xfer_size[active] == 3'b010
                     && xfer_trans[active][1];
          next_transfer++;
          gap = next_transfer < xfer_count ? xfer_gap[next_transfer] : 0;
        end else if (gap > 0) begin
          gap--;
        end
      end
    end
    @(negedge hclk);
    bus_idle();
    hwdata = $urandom;
    ahb_busy = 1'b0;
  endtask

  // Outside transfer lists the slave must show an idle OKAY bus.
  always @(negedge hclk) begin
    #(HCLK_SAMPLE);
    if (ahb_judge && !ahb_busy && hresetn === 1'b1 && !finished) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
        fail($sformatf("ahb: idle bus shows hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
    end
  end

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    xfer_clear();
    xfer_add(1'b1, addr, data, 3'b010, 2'b10, 0, int'(expect_error));
    ahb_execute();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    xfer_clear();
    xfer_add(1'b0, addr, 32'h0, 3'b010, 2'b10, 0, int'(expect_error));
    ahb_execute();
    data = xfer_rdata[0];
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // Polls STATUS until a bit takes a value, one read a poll, in a process
  // of its own like the transfer lists.
  bit poll_request = 1'b0;
  int poll_bit = 0;
  bit poll_value = 1'b0;
  int poll_timeout = 0;
  string poll_what = "";

  task automatic wait_status(int bit_index, bit value, int timeout_cycles, string what);
    poll_bit = bit_index;
    poll_value = value;
    poll_timeout = timeout_cycles;
    poll_what = what;
    poll_request = 1'b1;
    wait (poll_request == 1'b0);
  endtask

  initial forever begin
    logic [31:0] status;
    longint start;
    wait (poll_request == 1'b1);
    start = hclk_cycle;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (status[poll_bit] === poll_value)
        break;
      if (hclk_cycle - start > longint'(poll_timeout)) begin
        fail($sformatf("%s: STATUS %h, bit %0d not %0d after %0d hclk cycles", poll_what, status, poll_bit,
                       poll_value, poll_timeout));
        break;
      end
    end
    poll_request = 1'b0;
  end

  // RESETS
  // core_rst_n asserts between edges and releases at a falling edge, held
  // for exactly CORE_RESET_CLOCKS rising edges. hresetn asserts between
  // edges and releases at a falling edge of hclk, as a fabric releases it
  // synchronously, after exactly HOST_RESET_CLOCKS rising edges.
  task automatic core_reset_assert();
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    disarm_valves(1'b0);
  endtask

  task automatic core_reset_release();
    repeat (CORE_RESET_CLOCKS) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic host_reset_assert();
    #(0.29 * HCLK_PERIOD);
    hresetn = 1'b0;
  endtask

  task automatic host_reset_release();
    repeat (HOST_RESET_CLOCKS) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    core_reset_release();
  endtask

  task automatic host_reset_pulse();
    host_reset_assert();
    host_reset_release();
  endtask

  // Both resets assert in the same instant, each for its own minimum.
  task automatic both_reset_pulse();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    disarm_valves(1'b0);
    fork
      core_reset_release();
      host_reset_release();
    join
  endtask

  // Both resets fall shortly after time 0, so that a reset that acts on its
  // falling edge in simulation sees one.
  task automatic power_up();
    bus_idle();
    #(1.0);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      core_reset_release();
      host_reset_release();
    join
    valve_judge = 1'b1;
    ahb_judge = 1'b1;
    wait_core_ready("power-up");
  endtask

  // The core clears the wheel (256 clocks) after its release synchronizer.
  task automatic wait_core_ready(string what);
    wait_status(CORE_READY, 1'b1, 400, what);
  endtask

  // SETTINGS, COMMIT AND SNAPSHOT
  logic [31:0] status_words [STATUS_WORDS];
  longint snapshot_cycle = 0;

  function automatic logic [31:0] settings_mask(int index);
    if (index < 16)
      return 32'hFFFF_FFFF;
    case (index)
      16: return 32'h0000_FFFF;
      17: return 32'h3FFF_3FFF;
      18: return 32'h00FF_FFFF;
      19: return 32'h0000_0FFF;
      20: return 32'h0000_FFFF;
      21: return 32'h0001_FFFF;
      22: return 32'h0003_FFFF;
      23: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Writes all 64 words back to back and reads them back, reserved bits
  // and words as zero.
  task automatic write_settings(logic [31:0] words [SETTINGS_WORDS]);
    xfer_clear();
    for (int index = 0; index < settings_total; index++)
      xfer_add(1'b1, 12'(4 * index), words[index]);
    for (int index = 0; index < settings_total; index++)
      xfer_add(1'b0, 12'(4 * index), 32'h0);
    ahb_execute();
    for (int index = 0; index < settings_total; index++) begin
      if (xfer_error[index] !== 1'b0)
        fail($sformatf("settings: write of word %0d got ERROR", index));
      if (xfer_error[SETTINGS_WORDS + index] !== 1'b0)
        fail($sformatf("settings: read of word %0d got ERROR", index));
      else if (xfer_rdata[SETTINGS_WORDS + index] !== (words[index] & settings_mask(index)))
        fail($sformatf("settings: word %0d reads %h after writing %h", index,
                       xfer_rdata[SETTINGS_WORDS + index], words[index]));
    end
  endtask

  task automatic clear_interrupts(logic [31:0] bits);
    ahb_write(ADDR_INT_STATUS, bits);
  endtask

  task automatic commit(string what, int timeout_lines = 3);
    logic [31:0] data;
    ahb_write(ADDR_CTRL, CTRL_COMMIT);
    wait_status(COMMIT_BUSY, 1'b0, timeout_lines * LINE_CLOCKS * 8 / 20 + 200, what);
    ahb_read(ADDR_INT_STATUS, data);
    if (data[INT_COMMIT_DONE] !== 1'b1)
      fail($sformatf("%s: INT_STATUS %h without COMMIT_DONE after the commit", what, data));
    clear_interrupts(32'h1 << INT_COMMIT_DONE);
    ahb_expect(ADDR_INT_STATUS, 32'h0, 32'h1 << INT_COMMIT_DONE, {what, ": COMMIT_DONE cleared"});
    ahb_expect(ADDR_STATUS, 32'h0, 32'h1 << CFG_NEEDED, {what, ": CFG_NEEDED after the commit"});
  endtask

  task automatic take_snapshot(bit clear, string what, logic [31:0] keep = 32'h0);   // keep: CTRL bits written with it
    logic [31:0] data;
    ahb_write(ADDR_CTRL, (clear ? (CTRL_SNAPSHOT | CTRL_SNAPSHOT_CLEAR) : CTRL_SNAPSHOT) | keep);
    snapshot_cycle = core_cycle;
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, what);
    ahb_read(ADDR_INT_STATUS, data);
    if (data[INT_SNAPSHOT_DONE] !== 1'b1)
      fail($sformatf("%s: INT_STATUS %h without SNAPSHOT_DONE", what, data));
    clear_interrupts(32'h1 << INT_SNAPSHOT_DONE);
    read_status_words(what);
  endtask

  task automatic read_status_words(string what);
    xfer_clear();
    for (int index = 0; index < status_total; index++)
      xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * index), 32'h0);
    ahb_execute();
    for (int index = 0; index < status_total; index++) begin
      status_words[index] = xfer_rdata[index];
      if (xfer_error[index] !== 1'b0)
        fail($sformatf("%s: read of STATUS_WORD[%0d] got ERROR", what, index));
      if (status_words[index][31:16] !== 16'h0 || (index == W_RQ_PEAK && status_words[index][15:9] !== 7'h0))
        fail($sformatf("%s: STATUS_WORD[%0d] = %h has reserved bits set", what, index, status_words[index]));
    end
  endtask

  // A word given as FFFFFFFF depends on cycle timing. Such a counter must
  // have counted, and a line word is left out.
  // The model widens a line's runs only from its 256th run on, so a run
  // overflow count above the model's means that a run queue widened runs.
  task automatic check_status_words(string what);
    string view;
    for (int index = 0; index < status_total; index++) begin
      if (index <= W_R_RUN_OVERFLOW && expected_status[index] !== 32'hFFFF_FFFF
          && status_words[index] > expected_status[index]) begin
        if (index == W_F_RUN_OVERFLOW)
          view = "front";
        else
          view = "rear";
        fail($sformatf("%s: %s view counted %0d run overflows, the model %0d: %0d runs widened before the 256th run of their line",
                       what, view, status_words[index], expected_status[index],
                       status_words[index] - expected_status[index]));
      end else if (expected_status[index] === 32'hFFFF_FFFF) begin
        if (index < W_FRONT_LINE && status_words[index] === 32'h0)
          fail($sformatf("%s: status word %0d is 0, expected a count", what, index));
      end else if (status_words[index] !== expected_status[index]) begin
        fail($sformatf("%s: status word %0d is %0d, expected %0d", what, index, status_words[index],
                       expected_status[index]));
      end
    end
  endtask

  function automatic bit expected_fault();
    for (int index = 0; index < fault_total; index++)
      if (expected_status[index] !== 32'h0)
        return 1'b1;
    return 1'b0;
  endfunction

  // CASE PLAYBACK
  // The case settings are committed on an initialized core, and both views
  // then drive every line of the case without a break. Further settings
  // phases are committed at the start of their line. The final snapshot is
  // taken once the streams have stopped and the case's settle time has
  // passed since the start of the last front line.
  task automatic start_case(string what);
    logic [31:0] status;
    write_settings(case_settings);
    commit(what);
    read_status(status);
    if (status[STREAMING] !== 1'b0)
      fail($sformatf("%s: STREAMING set before front line 0", what));
    arm_valves_strict();
    launch_streams(0, case_front_lines, case_rear_lines, case_rear_offset);
  endtask

  task automatic commit_phases(string what);
    for (int phase = 0; phase < phase_count; phase++) begin
      wait_front_position(phase_lines[phase] - 1, 1000);
      require_streaming($sformatf("%s: settings phase %0d", what, phase + 2));
      write_settings(phase_settings[phase]);
      wait_front_position(phase_lines[phase], 0);
      commit($sformatf("%s: settings phase %0d at line %0d", what, phase + 2, phase_lines[phase]));
    end
  endtask

  task automatic finish_case(string what);
    logic [31:0] status;
    wait_streams_done();
    check_all_valves(case_front_lines - 1);
    while (core_cycle < last_line_cycle + longint'(case_settle) + 200)
      @(posedge core_clk);
    read_status(status);
    if (status[STREAMING] !== 1'b1)
      fail($sformatf("%s: STREAMING clear after the lines", what));
    if (status[FAULT] !== expected_fault())
      fail($sformatf("%s: STATUS.FAULT is %b, the expected counts give %b", what, status[FAULT], expected_fault()));
    take_snapshot(1'b0, what);
    check_status_words(what);
  endtask

  task automatic play_case(string what);
    start_case(what);
    commit_phases(what);
    finish_case(what);
  endtask

  // Event window of the runs with an event: valve words are not known
  // between its first line and the resume line when the core restarts.
  // At the start of the resume line a snapshot with clear starts the
  // counts of expected_status.
  task automatic event_begin(bit loose, string what);
    wait_front_position(event_first, 100);
    require_streaming(what);
    if (loose)
      disarm_valves(1'b1);
  endtask

  task automatic event_end(string what);
    if (stream_line[0] >= event_last)
      fail($sformatf("%s: the event ran to line %0d, past the start of line %0d", what, stream_line[0], event_last));
    if (!valve_strict) begin
      wait_front_position(resume_line - 1, 1000);
      arm_valves_strict();
    end
    wait_front_position(resume_line, 0);
    take_snapshot(1'b1, {what, ": clear at the resume line"});
  endtask

  // RUN SUPPORT
  int lanes = 4;
  bit power_window = 1'b0;   // high over the workload's power window, for the RTL checks

  task automatic read_params(string what);
    logic [31:0] data;
    ahb_read(ADDR_PARAMS, data);
    if (data[3:0] < 4'd4 || data[3:0] > 4'd6 || data[7:4] !== 4'h0 || data[15:8] !== 8'(INTERFACE_VERSION)
        || data[31:16] !== 16'h0)
      fail($sformatf("%s: PARAMS reads %h, expected LANES 4 to 6 and version %0d", what, data, INTERFACE_VERSION));
    else if (int'(data[3:0]) != LANES)
      fail($sformatf("%s: PARAMS gives LANES %0d, the bench was built for %0d", what, data[3:0], LANES));
    else
      lanes = int'(data[3:0]);
  endtask

  task automatic expect_irq(logic value, string what);
    @(negedge hclk);
    @(negedge hclk);
    #(HCLK_SAMPLE);
    if (irq !== value)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, value));
  endtask

  // Expects STATUS to equal a value on the bits of a mask.
  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    ahb_expect(ADDR_STATUS, expected, mask, what);
  endtask

  localparam logic [31:0] STATUS_FRESH = (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED) | (32'h1 << IDLE);
  localparam logic [31:0] INT_EVENTS = 32'h1F;

  // Checks the registers of an initialized core that waits for its first
  // commit, after a reset of both domains.
  task automatic check_fresh(string what);
    expect_status(STATUS_FRESH, 32'hFFFF_FFFF, {what, ": STATUS"});
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
    ahb_expect(ADDR_INT_STATUS, 32'h0, ~(32'h1 << INT_CFG_NEEDED), {what, ": INT_STATUS"});
    ahb_expect(ADDR_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_RESULT"});
    read_status_words(what);
    for (int index = 0; index < status_total; index++)
      if (status_words[index] !== 32'h0)
        fail($sformatf("%s: STATUS_WORD[%0d] reads %h after hresetn", what, index, status_words[index]));
  endtask

  task automatic require_streaming(string what);
    if (!stream_on[0])
      fail($sformatf("%s: the case ended before this point, so it is not in traffic", what));
  endtask

  // Least-squares slope of the settle count over core clocks, times the line.
  function automatic real line_rate(real times [], real counts [], int first, int last);
    real mean_time;
    real mean_count;
    real num;
    real den;
    int points;
    points = last - first + 1;
    mean_time = 0.0;
    mean_count = 0.0;
    for (int index = first; index <= last; index++) begin
      mean_time += times[index];
      mean_count += counts[index];
    end
    mean_time /= points;
    mean_count /= points;
    num = 0.0;
    den = 0.0;
    for (int index = first; index <= last; index++) begin
      num += (times[index] - mean_time) * (counts[index] - mean_count);
      den += (times[index] - mean_time) * (times[index] - mean_time);
    end
    if (den <= 0.0)
      return 0.0;
    return num / den * real'(LINE_CLOCKS);
  endfunction

  // RUNS
  task automatic run_data(string run);
    load_case(run);
    power_up();
    read_params(run);
    play_case(run);
  endtask

  // Waits for the falling edge that drives the start of a front line and
  // gives its time. If the front view stops first, the run fails and the
  // time of the stop is given instead.
  task automatic front_line_start(int line, string what, output longint start_ns);
    wait_front_position(line, 0);
    if (!stream_on[0] || stream_line[0] != line || stream_phase[0] != 0) begin
      fail($sformatf("%s: front line %0d never started", what, line));
      start_ns = $time;
      return;
    end
    @(negedge core_clk);
    start_ns = $time;
  endtask

  // Densest scene. Settled rear objects are counted between two snapshots
  // taken at the same clock of two lines in the first part of the case.
  // Power is measured over front line 12 in its second part, where both
  // views carry 256 runs a line and the full rear queue never runs empty,
  // so the compare lanes never wait for an object. The RTL checks count the
  // lanes' clocks.
  task automatic run_workload();
    int first_line;
    int last_line;
    int settled_first;
    int settled_last;
    longint cycle_first;
    longint cycle_last;
    int rate;
    int power_first = 12;
    int power_last = 13;
    longint power_from;
    longint power_to;
    load_case("workload");
    stream_noise = 1'b0;
    power_up();
    read_params("workload");
    first_line = event_first;
    last_line = event_last;
    if (first_line < 0 || last_line - first_line < 2 || last_line >= case_front_lines)
      fail($sformatf("workload: measured window from line %0d to %0d not within the case", first_line, last_line));
    start_case("workload");

    // Densest rate
    wait_front_position(first_line, 1100);
    take_snapshot(1'b0, "workload: window start");
    settled_first = int'(status_words[W_PAIRS] + status_words[W_REAR_ONLY]);
    cycle_first = snapshot_cycle;
    wait_front_position(last_line, 1100);
    take_snapshot(1'b0, "workload: window end");
    settled_last = int'(status_words[W_PAIRS] + status_words[W_REAR_ONLY]);
    cycle_last = snapshot_cycle;
    rate = $rtoi(real'(settled_last - settled_first) * real'(LINE_CLOCKS) / real'(cycle_last - cycle_first) + 0.5);
    $display("FIGURE objects_per_line_densest %0d", rate);

    // Power window
    front_line_start(power_first, "workload: power window", power_from);
    power_window = 1'b1;
    front_line_start(power_last, "workload: power window", power_to);
    power_window = 1'b0;
    $display("FIGURE power_from_ns %0d", power_from);
    $display("FIGURE power_to_ns %0d", power_to);
    if (power_to <= power_from)
      fail($sformatf("workload: power window from %0d to %0d ns is empty", power_from, power_to));
    if (line_segments(0, power_first) != 256 || line_segments(1, power_first - 1) != 256
        || line_segments(1, power_first) != 256)
      fail($sformatf("workload: the power window holds %0d front runs on line %0d and %0d and %0d rear runs on lines %0d and %0d, not 256",
                     line_segments(0, power_first), power_first, line_segments(1, power_first - 1),
                     line_segments(1, power_first), power_first - 1, power_first));

    finish_case("workload");
    for (int index = 0; index <= W_LATE_REJECT; index++)
      if (index != W_RQ_FULL && status_words[index] !== 32'h0)
        fail($sformatf("workload: fault counter %0d is %0d in the densest scene", index, status_words[index]));

    // Objects decided once, whichever rear objects found the queue full
    if (status_words[W_PAIRS] + status_words[W_FRONT_ONLY] !== status_words[W_F_OBJECTS]
        || status_words[W_PAIRS] + status_words[W_REAR_ONLY] !== status_words[W_R_OBJECTS])
      fail($sformatf("workload: %0d pairs, %0d front-only and %0d rear-only decisions for %0d front and %0d rear objects",
                     status_words[W_PAIRS], status_words[W_FRONT_ONLY], status_words[W_REAR_ONLY],
                     status_words[W_F_OBJECTS], status_words[W_R_OBJECTS]));
  endtask

  // Lane rate. Snapshots are taken back to back over the case's measured
  // span, from the start of front line event_first to the start of
  // event_last. Rear objects must settle in every interval and no front
  // object may be written or retired in it. The least-squares slope of the
  // settle count over the snapshot clocks gives the rate.
  task automatic run_throughput();
    real times [];
    real counts [];
    logic [31:0] front_objects [];
    logic [31:0] front_only [];
    int samples;
    int rate;
    real slope;
    load_case("throughput");
    stream_noise = 1'b0;
    power_up();
    read_params("throughput");
    if (event_first < 0 || event_last <= event_first || event_last >= case_front_lines)
      fail($sformatf("throughput: measured span %0d to %0d not within the case", event_first, event_last));
    start_case("throughput");
    times = new[1024];
    counts = new[1024];
    front_objects = new[1024];
    front_only = new[1024];
    samples = 0;
    wait_front_position(event_first, 0);
    while (stream_on[0] && stream_line[0] < event_last && samples < 1024) begin
      ahb_write(ADDR_CTRL, CTRL_SNAPSHOT);
      times[samples] = real'(core_cycle);
      wait_status(SNAPSHOT_BUSY, 1'b0, 200, "throughput: snapshot");
      xfer_clear();
      xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_PAIRS), 32'h0);
      xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_REAR_ONLY), 32'h0);
      xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_F_OBJECTS), 32'h0);
      xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_FRONT_ONLY), 32'h0);
      ahb_execute();
      counts[samples] = real'(xfer_rdata[0] + xfer_rdata[1]);
      front_objects[samples] = xfer_rdata[2];
      front_only[samples] = xfer_rdata[3];
      samples++;
    end
    clear_interrupts(32'h1 << INT_SNAPSHOT_DONE);
    rate = 0;
    if (samples < 16) begin
      fail($sformatf("throughput: %0d snapshots in the measured span", samples));
    end else begin
      // With more lanes the queue may drain before the span ends. The count
      // must then stay where it stopped.
      int last;
      last = samples - 1;
      for (int index = 1; index < samples; index++) begin
        if (front_objects[index] != front_objects[0] || front_only[index] != front_only[0])
          fail("throughput: a front object was written or retired in the measured span");
        if (counts[index] <= counts[index - 1] && last == samples - 1)
          last = index - 1;
        else if (counts[index] != counts[index - 1] && last < samples - 1)
          fail($sformatf("throughput: settling stopped at clock %0.0f of the span and went on later",
                         times[last] - times[0]));
      end
      if (times[last] - times[0] < 1000.0)
        fail($sformatf("throughput: objects settled only over %0.0f clocks of the span", times[last] - times[0]));
      slope = line_rate(times, counts, 0, last);
      rate = $rtoi(slope + 0.5);
      note($sformatf("throughput: %0.0f objects over %0.0f clocks in %0d snapshots, %0.2f a line",
                     counts[last] - counts[0], times[last] - times[0], last + 1, slope));
    end
    $display("FIGURE objects_per_line %0d", rate);
    if (rate < 136)
      fail($sformatf("throughput: %0d objects a line, the goal is 136", rate));
    finish_case("throughput");
  endtask

  // AHB-Lite rules, register access, commands and their refusals.
  task automatic foreign_cycle(bit select, logic ready, logic [11:0] addr, logic [31:0] data, string what);
    @(negedge hclk);
    hsel = select;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    hready_override = 1'b1;
    hready_value = ready;
    #(HCLK_SAMPLE);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("%s: slave answered a transfer it must not take", what));
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    hready_override = 1'b0;
    #(HCLK_SAMPLE);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
      fail($sformatf("%s: slave answered a transfer it must not take", what));
  endtask

  // Quiesces and re-initializes the core, so that the next commit lands at
  // once instead of waiting for a line start to apply the previous one.
  task automatic refresh_core(string what);
    ahb_write(ADDR_CTRL, CTRL_QUIESCE);
    wait_status(QUIESCED, 1'b1, 60, what);
    ahb_write(ADDR_CTRL, 32'h0);
    streams_reinit();
    wait_status(QUIESCED, 1'b0, 60, what);
    wait_core_ready(what);
    clear_interrupts(INT_EVENTS);
  endtask

  task automatic run_ahb();
    logic [31:0] words [SETTINGS_WORDS];
    logic [31:0] data;
    logic [31:0] params;
    logic [31:0] previous [STATUS_WORDS];
    logic [11:0] unmapped [8];
    load_case("ahb");
    power_up();
    read_params("ahb");
    ahb_read(ADDR_PARAMS, params);

    // RESET VALUES
    check_fresh("ahb: after reset");
    ahb_expect(ADDR_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "ahb: INT_ENABLE after reset");

    // SETTINGS AND RESERVED BITS
    for (int index = 0; index < settings_total; index++)
      words[index] = 32'hFFFF_FFFF;
    write_settings(words);
    for (int index = 0; index < settings_total; index++)
      words[index] = index % 2 == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
    write_settings(words);
    for (int index = 0; index < settings_total; index++)
      words[index] = 32'h0;
    write_settings(words);

    // SIZE, ALIGNMENT AND ADDRESS ERRORS
    xfer_clear();
    for (int size = 0; size < 8 + loop_zero; size++) begin
      if (size == 2)
        continue;
      xfer_add(1'b1, ADDR_INT_ENABLE, 32'h1F, 3'(size));
      xfer_add(1'b0, ADDR_PARAMS, 32'h0, 3'(size));
      xfer_add(1'b1, 12'h014, 32'hFFFF_FFFF, 3'(size));
    end
    for (int offset = 1; offset < 4 + loop_zero; offset++) begin
      xfer_add(1'b1, ADDR_INT_ENABLE + 12'(offset), 32'h1F);
      xfer_add(1'b0, ADDR_STATUS + 12'(offset), 32'h0);
      xfer_add(1'b1, 12'h014 + 12'(offset), 32'hFFFF_FFFF);
    end
    unmapped = '{12'h168, 12'h1FC, 12'h218, 12'h21C, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    for (int index = 0; index < 8 + loop_zero; index++) begin
      xfer_add(1'b0, unmapped[index], 32'h0);
      xfer_add(1'b1, unmapped[index], 32'hFFFF_FFFF);
    end
    ahb_execute();
    for (int index = 0; index < xfer_count; index++)
      if (xfer_error[index] !== 1'b1)
        fail($sformatf("ahb: %s of %h with hsize %0d got OKAY, expected ERROR", xfer_write[index] ? "write" : "read",
                       xfer_addr[index], xfer_size[index]));
    ahb_expect(ADDR_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "ahb: INT_ENABLE after refused writes");
    ahb_expect(12'h014, 32'h0, 32'hFFFF_FFFF, "ahb: settings word 5 after refused writes");
    ahb_expect(ADDR_STATUS_WORD + 12'h064, 32'h0, 32'hFFFF_FFFF, "ahb: last status word");

    // READ-ONLY REGISTERS AND RESERVED BITS
    xfer_clear();
    xfer_add(1'b1, ADDR_STATUS, 32'hFFFF_FFFF);
    xfer_add(1'b1, ADDR_BIST_RESULT, 32'hFFFF_FFFF);
    xfer_add(1'b1, ADDR_PARAMS, 32'hFFFF_FFFF);
    xfer_add(1'b1, ADDR_STATUS_WORD, 32'hFFFF_FFFF);
    xfer_add(1'b1, ADDR_STATUS_WORD + 12'h064, 32'hFFFF_FFFF);
    xfer_add(1'b1, ADDR_CTRL, 32'hFFFF_FEF0);
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    xfer_add(1'b1, ADDR_INT_STATUS, 32'hFFFF_FFFF);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, ADDR_BIST_RESULT, 32'h0);
    xfer_add(1'b0, ADDR_PARAMS, 32'h0);
    xfer_add(1'b0, ADDR_STATUS_WORD, 32'h0);
    xfer_add(1'b0, ADDR_STATUS_WORD + 12'h064, 32'h0);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    xfer_add(1'b0, ADDR_INT_STATUS, 32'h0);
    ahb_execute();
    for (int index = 0; index < xfer_count; index++)
      if (xfer_error[index] !== 1'b0)
        fail($sformatf("ahb: access to %h got ERROR", xfer_addr[index]));
    if (xfer_rdata[8] !== STATUS_FRESH || xfer_rdata[9] !== 32'h0 || xfer_rdata[10] !== params
        || xfer_rdata[11] !== 32'h0 || xfer_rdata[12] !== 32'h0 || xfer_rdata[13] !== 32'h0
        || xfer_rdata[14] !== INT_EVENTS || xfer_rdata[15] !== 32'h0)
      fail($sformatf("ahb: after writes to read-only and reserved bits: STATUS %h BIST_RESULT %h PARAMS %h words %h %h CTRL %h INT_ENABLE %h INT_STATUS %h",
                     xfer_rdata[8], xfer_rdata[9], xfer_rdata[10], xfer_rdata[11], xfer_rdata[12], xfer_rdata[13],
                     xfer_rdata[14], xfer_rdata[15]));

    // TRANSFER TYPES AND THE PIPELINE
    // A read right behind a write sees it. IDLE and BUSY change nothing,
    // SEQ acts as NONSEQ.
    xfer_clear();
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'h15);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'h0A, 3'b010, 2'b11);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0, 3'b010, 2'b11);
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'h1F, 3'b010, 2'b00);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'h1F, 3'b010, 2'b01);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0, 3'b010, 2'b00);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0, 3'b010, 2'b10, 3);
    xfer_add(1'b1, 12'h05C, 32'h0000_1234, 3'b010, 2'b10, 1);
    xfer_add(1'b0, 12'h05C, 32'h0, 3'b010, 2'b10, 2);
    ahb_execute();
    for (int index = 0; index < xfer_count; index++)
      if (xfer_error[index] !== 1'b0)
        fail($sformatf("ahb: transfer %0d of the pipeline list got ERROR", index));
    if (xfer_rdata[1] !== 32'h15 || xfer_rdata[3] !== 32'h0A || xfer_rdata[5] !== 32'h0A || xfer_rdata[8] !== 32'h0A
        || xfer_rdata[10] !== 32'h0000_1234)
      fail($sformatf("ahb: pipeline reads %h %h %h %h %h, expected 15 0a 0a 0a 1234", xfer_rdata[1], xfer_rdata[3],
                     xfer_rdata[5], xfer_rdata[8], xfer_rdata[10]));

    // TRANSFERS THAT ARE NOT FOR THIS SLAVE
    foreign_cycle(1'b0, 1'b1, ADDR_INT_ENABLE, 32'h11, "ahb: hsel low");
    foreign_cycle(1'b1, 1'b0, ADDR_INT_ENABLE, 32'h12, "ahb: hready low");
    ahb_expect(ADDR_INT_ENABLE, 32'h0A, 32'hFFFF_FFFF, "ahb: INT_ENABLE after transfers for another slave");
    ahb_write(ADDR_INT_ENABLE, 32'h0);

    // COMMANDS AND THEIR REFUSALS
    // QUIESCE is taken during the commit, which then lands in the quiesce.
    // Clearing QUIESCE is refused while COMMIT_BUSY is set.
    write_settings(case_settings);
    clear_interrupts(INT_EVENTS);
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT);
    xfer_add(1'b1, ADDR_CTRL, CTRL_QUIESCE);
    xfer_add(1'b1, ADDR_CTRL, 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b1, 12'h05C, ~case_settings[23]);
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT | CTRL_QUIESCE);
    xfer_add(1'b1, ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE);
    xfer_add(1'b0, 12'h05C, 32'h0);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[1] !== 1'b0 || xfer_error[2] !== 1'b1 || xfer_error[3] !== 1'b0
        || xfer_error[4] !== 1'b1 || xfer_error[5] !== 1'b1 || xfer_error[6] !== 1'b1 || xfer_error[7] !== 1'b0)
      fail($sformatf("ahb: commit with writes behind it answered %b%b%b%b%b%b%b%b, expected OKAY for COMMIT and QUIESCE, then ERROR for clearing QUIESCE, the settings write, COMMIT and BIST_START",
                     xfer_error[0], xfer_error[1], xfer_error[2], xfer_error[3], xfer_error[4], xfer_error[5],
                     xfer_error[6], xfer_error[7]));
    if (xfer_rdata[7] !== (case_settings[23] & settings_mask(23)))
      fail($sformatf("ahb: settings word 23 reads %h after a write during the commit", xfer_rdata[7]));
    if (xfer_rdata[3][COMMIT_BUSY] !== 1'b1 || xfer_rdata[3][BIST_BUSY] !== 1'b0 || xfer_rdata[8] !== CTRL_QUIESCE)
      fail($sformatf("ahb: STATUS %h and CTRL %h during the commit", xfer_rdata[3], xfer_rdata[8]));
    wait_status(COMMIT_BUSY, 1'b0, 2 * LINE_CLOCKS, "ahb: commit in the quiesce");
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_COMMIT_DONE, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), "ahb: after the commit");
    wait_status(QUIESCED, 1'b1, 60, "ahb: quiesce during the commit");
    ahb_write(ADDR_CTRL, 32'h0);
    streams_reinit();
    wait_status(QUIESCED, 1'b0, 60, "ahb: end of the quiesce after the commit");
    wait_core_ready("ahb: end of the quiesce after the commit");
    expect_status(STATUS_FRESH, 32'hFFFF_FFFF, "ahb: STATUS after the quiesce that ended the commit");
    clear_interrupts(INT_EVENTS);
    commit("ahb: commit after the quiesce");
    clear_interrupts(INT_EVENTS);

    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[1] !== 1'b1 || xfer_rdata[2][SNAPSHOT_BUSY] !== 1'b1)
      fail($sformatf("ahb: snapshot behind a snapshot answered %b%b with STATUS %h, expected OKAY, ERROR and SNAPSHOT_BUSY",
                     xfer_error[0], xfer_error[1], xfer_rdata[2]));
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, "ahb: snapshot");
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_SNAPSHOT_DONE, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), "ahb: after the snapshot");
    clear_interrupts(INT_EVENTS);

    // A refused part refuses the whole write.
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT | CTRL_BIST_START);
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT | CTRL_BIST_START);
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT_CLEAR);
    xfer_add(1'b1, ADDR_CTRL, CTRL_QUIESCE | CTRL_BIST_START);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    ahb_execute();
    if (xfer_error[0] !== 1'b1 || xfer_error[1] !== 1'b1 || xfer_error[2] !== 1'b0 || xfer_error[3] !== 1'b1)
      fail($sformatf("ahb: CTRL writes with BIST_START out of quiesce answered %b%b%b%b, expected ERROR ERROR OKAY ERROR",
                     xfer_error[0], xfer_error[1], xfer_error[2], xfer_error[3]));
    if ((xfer_rdata[4] & ((32'h1 << COMMIT_BUSY) | (32'h1 << SNAPSHOT_BUSY) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY))) !== 32'h0
        || xfer_rdata[5] !== 32'h0)
      fail($sformatf("ahb: refused CTRL writes started something: STATUS %h CTRL %h", xfer_rdata[4], xfer_rdata[5]));
    repeat (20) @(posedge hclk);
    ahb_expect(ADDR_INT_STATUS, 32'h0, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), "ahb: events after refused CTRL writes");

    // Commit against snapshot, in both orders and in one write.
    refresh_core("ahb: before commit then snapshot");
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT);
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[1] !== 1'b0)
      fail("ahb: commit then snapshot refused");
    wait_status(COMMIT_BUSY, 1'b0, 2 * LINE_CLOCKS, "ahb: commit against snapshot");
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, "ahb: snapshot against commit");
    ahb_expect(ADDR_INT_STATUS, 32'h3, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), "ahb: commit then snapshot");
    refresh_core("ahb: before snapshot then commit");
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT);
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[1] !== 1'b0)
      fail("ahb: snapshot then commit refused");
    wait_status(COMMIT_BUSY, 1'b0, 2 * LINE_CLOCKS, "ahb: commit behind snapshot");
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, "ahb: snapshot before commit");
    ahb_expect(ADDR_INT_STATUS, 32'h3, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), "ahb: snapshot then commit");
    refresh_core("ahb: before commit and snapshot together");
    ahb_write(ADDR_CTRL, CTRL_COMMIT | CTRL_SNAPSHOT);
    wait_status(COMMIT_BUSY, 1'b0, 2 * LINE_CLOCKS, "ahb: commit and snapshot together");
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, "ahb: snapshot and commit together");
    ahb_expect(ADDR_INT_STATUS, 32'h3, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), "ahb: commit and snapshot together");

    // INTERRUPT
    expect_irq(1'b0, "ahb: irq with every cause disabled");
    ahb_write(ADDR_INT_ENABLE, 32'h1 << INT_COMMIT_DONE);
    expect_irq(1'b1, "ahb: irq on COMMIT_DONE");
    ahb_write(ADDR_INT_STATUS, 32'h1 << INT_SNAPSHOT_DONE);
    expect_irq(1'b1, "ahb: irq after clearing another cause");
    ahb_write(ADDR_INT_STATUS, 32'h1 << INT_COMMIT_DONE);
    expect_irq(1'b0, "ahb: irq after clearing COMMIT_DONE");
    ahb_write(ADDR_INT_ENABLE, 32'h1 << INT_SNAPSHOT_DONE);
    ahb_write(ADDR_CTRL, CTRL_SNAPSHOT);
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, "ahb: snapshot for irq");
    expect_irq(1'b1, "ahb: irq on SNAPSHOT_DONE");
    ahb_write(ADDR_INT_ENABLE, 32'h0);
    expect_irq(1'b0, "ahb: irq after disabling SNAPSHOT_DONE");
    clear_interrupts(INT_EVENTS);

    // QUIESCE WITHOUT BIST
    clear_interrupts(INT_EVENTS);
    ahb_write(ADDR_INT_ENABLE, 32'h1 << INT_CFG_NEEDED);
    ahb_write(ADDR_CTRL, CTRL_QUIESCE);
    wait_status(QUIESCED, 1'b1, 60, "ahb: quiesce");
    ahb_write(ADDR_CTRL, CTRL_QUIESCE);
    ahb_expect(ADDR_CTRL, CTRL_QUIESCE, 32'hFFFF_FFFF, "ahb: CTRL while quiesced");
    ahb_write(ADDR_CTRL, 32'h0);
    streams_reinit();
    wait_status(QUIESCED, 1'b0, 60, "ahb: end of quiesce");
    wait_core_ready("ahb: end of quiesce");
    expect_status(STATUS_FRESH, 32'hFFFF_FFFF, "ahb: STATUS after the quiesce");
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_CFG_NEEDED, INT_EVENTS, "ahb: CFG_NEEDED event");
    expect_irq(1'b1, "ahb: irq on CFG_NEEDED");
    clear_interrupts(INT_EVENTS);
    expect_irq(1'b0, "ahb: irq after clearing CFG_NEEDED");
    ahb_write(ADDR_INT_ENABLE, 32'h0);

    // IN TRAFFIC
    // The core runs on through the window, so every valve word is checked.
    start_case("ahb");
    event_begin(1'b0, "ahb: window");
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT | CTRL_SNAPSHOT);
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT);
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[1] !== 1'b1 || xfer_error[2] !== 1'b1)
      fail($sformatf("ahb: commit and snapshot in traffic answered %b%b%b, expected OKAY ERROR ERROR",
                     xfer_error[0], xfer_error[1], xfer_error[2]));
    wait_status(COMMIT_BUSY, 1'b0, 2 * LINE_CLOCKS, "ahb: commit in traffic");
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, "ahb: snapshot in traffic");
    ahb_expect(ADDR_INT_STATUS, 32'h3, INT_EVENTS, "ahb: events of commit and snapshot in traffic");
    clear_interrupts(INT_EVENTS);

    // HRESETN AND THE FIRST CYCLE AFTER IT
    ahb_write(ADDR_INT_ENABLE, INT_EVENTS);
    ahb_write(ADDR_INT_STATUS, 32'h0);
    host_reset_pulse();
    xfer_clear();
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'h05);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_FRONT_LINE), 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, 12'h05C, 32'h0);
    ahb_start_now = 1'b1;
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[1] !== 1'b0 || xfer_rdata[1] !== 32'h05 || xfer_rdata[2] !== 32'h0
        || (xfer_rdata[3] & 32'h0BF) !== ((32'h1 << CORE_READY) | (32'h1 << STREAMING)) || xfer_rdata[4] !== 32'h0)
      fail($sformatf("ahb: first cycle after hresetn: %b%b, INT_ENABLE %h, status copy %h, STATUS %h, settings word %h",
                     xfer_error[0], xfer_error[1], xfer_rdata[1], xfer_rdata[2], xfer_rdata[3], xfer_rdata[4]));
    expect_irq(1'b0, "ahb: irq after hresetn");
    ahb_write(ADDR_INT_ENABLE, 32'h0);
    event_end("ahb");
    finish_case("ahb");

    // SNAPSHOT WITH CLEAR
    take_snapshot(1'b1, "ahb: snapshot with clear");
    check_status_words("ahb: snapshot with clear");
    for (int index = 0; index < status_total; index++)
      previous[index] = status_words[index];
    expect_status(32'h0, 32'h1 << FAULT, "ahb: FAULT after the clear");
    take_snapshot(1'b0, "ahb: snapshot after the clear");
    for (int index = 0; index < counter_total; index++)
      if (status_words[index] !== 32'h0)
        fail($sformatf("ahb: counter %0d is %0d after a snapshot with clear", index, status_words[index]));
    for (int index = W_FRONT_LINE; index <= W_APPLY_LINE; index++)
      if (status_words[index] !== previous[index])
        fail($sformatf("ahb: line word %0d changed from %0d to %0d at a clear", index, previous[index], status_words[index]));
    if (status_words[W_RQ_PEAK] > previous[W_RQ_PEAK])
      fail("ahb: RQ_PEAK rose at a clear");
  endtask

  // BIST refused in traffic, then run from quiesce, then traffic again.
  task automatic run_bist();
    logic [31:0] data;
    load_case("bist");
    power_up();
    read_params("bist");
    start_case("bist");

    // START IN TRAFFIC
    event_begin(1'b0, "bist: window");
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_BIST_START);
    xfer_add(1'b1, ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, ADDR_BIST_RESULT, 32'h0);
    ahb_execute();
    if (xfer_error[0] !== 1'b1 || xfer_error[1] !== 1'b1)
      fail($sformatf("bist: start in traffic answered %b%b, expected ERROR twice", xfer_error[0], xfer_error[1]));
    if (xfer_rdata[2] !== 32'h0 || xfer_rdata[3][BIST_BUSY] !== 1'b0 || xfer_rdata[3][QUIESCED] !== 1'b0
        || xfer_rdata[3][STREAMING] !== 1'b1 || xfer_rdata[4] !== 32'h0)
      fail($sformatf("bist: after the refused start CTRL %h STATUS %h BIST_RESULT %h", xfer_rdata[2], xfer_rdata[3],
                     xfer_rdata[4]));

    // QUIESCE
    // No line start is near, so no valve word is due once QUIESCE is written.
    wait_front_position(event_first, 300);
    clear_interrupts(INT_EVENTS);
    disarm_valves(1'b0);
    ahb_write(ADDR_CTRL, CTRL_QUIESCE);
    wait_status(QUIESCED, 1'b1, 60, "bist: quiesce");
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT | CTRL_QUIESCE);
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT | CTRL_QUIESCE);
    xfer_add(1'b1, ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    ahb_execute();
    if (xfer_error[0] !== 1'b1 || xfer_error[1] !== 1'b0 || xfer_error[2] !== 1'b1 || xfer_rdata[3] !== CTRL_QUIESCE)
      fail($sformatf("bist: commit, snapshot, start in quiesce answered %b%b%b (CTRL %h), expected ERROR OKAY ERROR",
                     xfer_error[0], xfer_error[1], xfer_error[2], xfer_rdata[3]));
    wait_status(SNAPSHOT_BUSY, 1'b0, 200, "bist: snapshot in quiesce");
    clear_interrupts(INT_EVENTS);

    // MARCH
    ahb_write(ADDR_INT_ENABLE, 32'h1 << INT_BIST_DONE);
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b1, ADDR_CTRL, 32'h0);
    xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT | CTRL_QUIESCE);
    xfer_add(1'b1, ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[2] !== 1'b1 || xfer_error[3] !== 1'b1 || xfer_error[4] !== 1'b1)
      fail($sformatf("bist: start and writes during BIST answered %b %b%b%b, expected OKAY, then ERROR for clearing QUIESCE, COMMIT and BIST_START",
                     xfer_error[0], xfer_error[2], xfer_error[3], xfer_error[4]));
    if (xfer_rdata[1][BIST_BUSY] !== 1'b1 || xfer_rdata[6][BIST_BUSY] !== 1'b1 || xfer_rdata[6][QUIESCED] !== 1'b1
        || xfer_rdata[5] !== CTRL_QUIESCE)
      fail($sformatf("bist: STATUS %h and %h, CTRL %h during BIST", xfer_rdata[1], xfer_rdata[6], xfer_rdata[5]));
    wait_status(BIST_BUSY, 1'b0, 4000, "bist: march");
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_BIST_DONE, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), "bist: BIST_DONE");
    expect_irq(1'b1, "bist: irq on BIST_DONE");
    ahb_read(ADDR_BIST_RESULT, data);
    if (data !== 32'h0003_0000)
      fail($sformatf("bist: BIST_RESULT %h, expected DONE and PASS with no failing macro of the %0d", data, 9 + lanes));
    clear_interrupts(INT_EVENTS);
    expect_irq(1'b0, "bist: irq after clearing BIST_DONE");
    ahb_write(ADDR_INT_ENABLE, 32'h0);
    expect_status((32'h1 << CORE_READY) | (32'h1 << QUIESCED), (32'h1 << CORE_READY) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY)
                  | (32'h1 << COMMIT_BUSY), "bist: after the march");

    // RE-INITIALIZATION
    ahb_write(ADDR_CTRL, 32'h0);
    streams_reinit();
    wait_status(QUIESCED, 1'b0, 60, "bist: end of quiesce");
    wait_core_ready("bist: end of quiesce");
    expect_status((32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED), (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED)
                  | (32'h1 << STREAMING) | (32'h1 << QUIESCED), "bist: after the re-initialization");
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_CFG_NEEDED, 32'h1 << INT_CFG_NEEDED, "bist: CFG_NEEDED event");
    ahb_expect(ADDR_BIST_RESULT, 32'h0003_0000, 32'hFFFF_FFFF, "bist: BIST_RESULT kept");
    write_settings(case_settings);
    disarm_valves(1'b1);
    commit("bist: commit after BIST");
    quiesce_stopped_commit("bist");
    finish_case("bist");
  endtask

  // COMMIT ENDED BY QUIESCE
  // A commit made while both streams are stopped in mid-line waits for line
  // starts that never come, so COMMIT_BUSY stays set. QUIESCE is taken, every
  // unit applies at once and the commit lands with APPLY_LINE 0. After the
  // quiesce, and a BIST in it, the same words are committed again, and both
  // streams restart at the resume line with the case's second set, against
  // the model's words.
  task automatic quiesce_stopped_commit(string what);
    logic [31:0] status;
    logic [31:0] apply_before;
    longint start;
    int cycles;
    int bound;
    if (phase_count != 1 || phase_lines[0] != resume_line || resume_line < 0)
      fail($sformatf("%s: the case must give settings_2.hex for the restart at the resume line", what));

    // APPLY LINE OF A COMMIT IN TRAFFIC
    wait_front_position(stream_line[0] + 1, 300);
    require_streaming({what, ": commit in traffic"});
    commit({what, ": commit in traffic"});
    wait_front_position(stream_line[0] + 1, 300);
    take_snapshot(1'b0, {what, ": apply line in traffic"});
    apply_before = status_words[W_APPLY_LINE];
    if (apply_before == 32'h0 || apply_before > status_words[W_FRONT_LINE])
      fail($sformatf("%s: APPLY_LINE %0d at FRONT_LINE %0d after a commit in traffic", what, apply_before,
                     status_words[W_FRONT_LINE]));

    // STREAMS STOPPED IN MID-LINE
    wait_front_position(stream_line[0], 1000);
    stop_streams();
    if (stream_line[0] >= resume_line)
      fail($sformatf("%s: streams stopped in line %0d, not before the resume line %0d", what, stream_line[0], resume_line));
    write_settings(phase_settings[0]);
    clear_interrupts(INT_EVENTS);
    ahb_write(ADDR_CTRL, CTRL_COMMIT);
    repeat (LINE_CLOCKS + 400) @(posedge core_clk);
    read_status(status);
    if (status[COMMIT_BUSY] !== 1'b1 || status[QUIESCED] !== 1'b0 || status[CFG_NEEDED] !== 1'b0)
      fail($sformatf("%s: STATUS %h a line after a commit with the streams stopped, expected COMMIT_BUSY alone", what, status));
    ahb_expect(ADDR_INT_STATUS, 32'h0, 32'h1 << INT_COMMIT_DONE, {what, ": COMMIT_DONE with the streams stopped"});

    // QUIESCE ENDS THE COMMIT
    // The bound counts from the start of the QUIESCE write: its three cycles,
    // two synchronizer stages and a register into the core, the landing, the
    // acknowledge back through two hclk stages and the busy flag, and one
    // STATUS poll.
    bound = $rtoi($ceil(real'(QUIESCE_LAND_CLOCKS + 3) * core_period / HCLK_PERIOD)) + 8;
    start = hclk_cycle;
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_QUIESCE, 3'b010, 2'b10, 0, 0);
    xfer_add(1'b1, ADDR_CTRL, 32'h0, 3'b010, 2'b10, 0, 1);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b1, ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE, 3'b010, 2'b10, 0, 1);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    ahb_execute();
    note($sformatf("%s: QUIESCE, then its clear answered %s with STATUS %h after it, BIST_START %s with STATUS %h after it",
                   what, xfer_error[1] ? "ERROR" : "OKAY", xfer_rdata[2], xfer_error[3] ? "ERROR" : "OKAY", xfer_rdata[4]));
    if (xfer_rdata[2][COMMIT_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %h right after the refused clear of QUIESCE, expected COMMIT_BUSY", what, xfer_rdata[2]));
    if (xfer_rdata[5] !== CTRL_QUIESCE)
      fail($sformatf("%s: CTRL %h after refused writes during the commit, expected QUIESCE kept", what, xfer_rdata[5]));
    wait_status(COMMIT_BUSY, 1'b0, bound, {what, ": commit ended by QUIESCE"});
    cycles = int'(hclk_cycle - start);
    note($sformatf("%s: COMMIT_BUSY clear %0d hclk cycles after the QUIESCE write (bound %0d), APPLY_LINE %0d before",
                   what, cycles, bound, apply_before));
    if (cycles > bound)
      fail($sformatf("%s: COMMIT_BUSY cleared %0d hclk cycles after the QUIESCE write, bound %0d", what, cycles, bound));
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_COMMIT_DONE, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED),
               {what, ": COMMIT_DONE of the commit ended by QUIESCE"});
    wait_status(QUIESCED, 1'b1, 60, {what, ": quiesce with the commit in flight"});
    expect_status((32'h1 << CORE_READY) | (32'h1 << QUIESCED), (32'h1 << CORE_READY) | (32'h1 << QUIESCED)
                  | (32'h1 << COMMIT_BUSY) | (32'h1 << BIST_BUSY), {what, ": STATUS after the commit ended"});
    take_snapshot(1'b0, {what, ": apply line in the quiesce"}, CTRL_QUIESCE);
    ahb_expect(ADDR_CTRL, CTRL_QUIESCE, 32'hFFFF_FFFF, {what, ": CTRL after the snapshot in the quiesce"});
    if (status_words[W_APPLY_LINE] !== 32'h0)
      fail($sformatf("%s: APPLY_LINE %0d after the commit ended by QUIESCE, expected 0 (was %0d)", what,
                     status_words[W_APPLY_LINE], apply_before));
    read_params({what, ": quiesced"});
    clear_interrupts(INT_EVENTS);

    // BIST once the commit has ended
    ahb_write(ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE);
    wait_status(BIST_BUSY, 1'b0, 4000, {what, ": BIST after the commit ended by QUIESCE"});
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_BIST_DONE, INT_EVENTS & ~(32'h1 << INT_CFG_NEEDED), {what, ": BIST_DONE"});
    ahb_expect(ADDR_BIST_RESULT, 32'h0003_0000, 32'hFFFF_FFFF, {what, ": BIST_RESULT"});
    clear_interrupts(INT_EVENTS);

    // RESTART WITH THE SECOND SET
    ahb_write(ADDR_CTRL, 32'h0);
    streams_reinit();
    wait_status(QUIESCED, 1'b0, 60, {what, ": end of the quiesce"});
    wait_core_ready({what, ": end of the quiesce"});
    expect_status((32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED), (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED)
                  | (32'h1 << COMMIT_BUSY) | (32'h1 << QUIESCED) | (32'h1 << STREAMING), {what, ": STATUS after the quiesce"});
    ahb_expect(12'h05C, phase_settings[0][23] & settings_mask(23), 32'hFFFF_FFFF, {what, ": settings words kept"});
    clear_interrupts(INT_EVENTS);
    commit({what, ": commit of the second set"});
    event_end(what);
    read_status(status);
    if (status[STREAMING] !== 1'b0)
      fail($sformatf("%s: STREAMING set before the restart", what));
    launch_streams(resume_line, case_front_lines - resume_line, case_rear_lines - resume_line, case_rear_offset);
  endtask

  // Measures a handshake from the end of its command write to the busy
  // flag falling, in hclk cycles.
  task automatic measure_handshake(logic [31:0] command, int busy_bit, output int cycles, input string what);
    longint start;
    ahb_write(ADDR_CTRL, command);
    start = hclk_cycle;
    wait_status(busy_bit, 1'b0, 2 * LINE_CLOCKS, what);
    cycles = int'(hclk_cycle - start);
    note($sformatf("%s: %0d hclk cycles", what, cycles));
    clear_interrupts(INT_EVENTS);
  endtask

  // A fraction of an hclk cycle that moves with the seed and the step, so
  // that each reset meets core_clk at another phase.
  function automatic real reset_fraction(int step);
    real value;
    value = 0.13 + 0.377 * real'((seed * 7 + step * 3) % 50);
    while (value >= HCLK_PERIOD - 1.0)
      value -= HCLK_PERIOD - 1.0;
    return value;
  endfunction

  // core_rst_n alone in each cycle of a commit, then in traffic with an
  // access in it and one in the first hclk cycle after it.
  task automatic run_core_reset();
    int cycles;
    logic [31:0] status;
    load_case("core_reset");
    power_up();
    read_params("core_reset");

    // RESET IN EACH CYCLE OF A COMMIT
    write_settings(case_settings);
    measure_handshake(CTRL_COMMIT, COMMIT_BUSY, cycles, "core_reset: commit handshake");
    core_reset_pulse();
    wait_core_ready("core_reset: after the measured handshake");
    clear_interrupts(INT_EVENTS);
    for (int step = 0; step <= cycles + 1; step++) begin
      ahb_write(ADDR_CTRL, CTRL_COMMIT);
      repeat (step) @(posedge hclk);
      #(reset_fraction(step));
      core_reset_pulse();
      wait_status(COMMIT_BUSY, 1'b0, 1000, $sformatf("core_reset: commit cut at cycle %0d", step));
      wait_core_ready($sformatf("core_reset: commit cut at cycle %0d", step));
      ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_COMMIT_DONE, 32'h1 << INT_COMMIT_DONE,
                 $sformatf("core_reset: COMMIT_DONE of the commit cut at cycle %0d", step));
      read_status(status);
      if (status[COMMIT_BUSY] !== 1'b0 || status[QUIESCED] !== 1'b0 || status[STREAMING] !== 1'b0)
        fail($sformatf("core_reset: STATUS %h after the commit cut at cycle %0d", status, step));
      clear_interrupts(INT_EVENTS);

      // A commit served after the initialization leaves a pending apply,
      // so reset once more to start the next cut from the same state.
      if (status[CFG_NEEDED] !== 1'b1) begin
        core_reset_pulse();
        wait_core_ready($sformatf("core_reset: after the commit cut at cycle %0d", step));
        clear_interrupts(INT_EVENTS);
      end
    end
    commit("core_reset: commit after the cuts");
    core_reset_pulse();
    streams_reinit();
    wait_core_ready("core_reset: before the case");

    // RESET IN TRAFFIC
    start_case("core_reset");
    event_begin(1'b0, "core_reset: window");
    wait_front_position(event_first, 700);
    clear_interrupts(INT_EVENTS);
    @(negedge hclk);
    fork
      begin
        #(1.3);
        core_rst_n = 1'b0;
        disarm_valves(1'b0);
        core_reset_release();
      end
      begin
        xfer_clear();
        xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
        xfer_add(1'b0, ADDR_STATUS, 32'h0);
        xfer_add(1'b1, ADDR_CTRL, CTRL_COMMIT);
        #(2.0);
        ahb_start_now = 1'b1;
        ahb_execute();
        if (xfer_error[0] !== 1'b1 || xfer_error[1] !== 1'b0 || xfer_rdata[1][CORE_READY] !== 1'b0 || xfer_error[2] !== 1'b1)
          fail($sformatf("core_reset: during reset SNAPSHOT %b, STATUS %h, COMMIT %b; expected ERROR, CORE_READY low, ERROR",
                         xfer_error[0], xfer_rdata[1], xfer_error[2]));
      end
    join
    xfer_clear();
    xfer_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'h0);
    xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_F_OBJECTS), 32'h0);
    ahb_execute();
    if (xfer_error[0] !== 1'b1 || xfer_error[1] !== 1'b0 || xfer_rdata[1][CORE_READY] !== 1'b0 || xfer_error[2] !== 1'b0
        || xfer_error[3] !== 1'b0)
      fail($sformatf("core_reset: first cycle after reset SNAPSHOT %b, STATUS %h, INT_ENABLE write %b, status read %b",
                     xfer_error[0], xfer_rdata[1], xfer_error[2], xfer_error[3]));
    streams_reinit();
    wait_core_ready("core_reset: after the reset");
    expect_status((32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED), 32'h1BF, "core_reset: STATUS after the reset");
    ahb_expect(ADDR_INT_STATUS, 32'h1 << INT_CFG_NEEDED, 32'h1 << INT_CFG_NEEDED, "core_reset: CFG_NEEDED event");

    // The streams go on and must be ignored, line counters included.
    repeat (LINE_CLOCKS + 100) @(posedge core_clk);
    take_snapshot(1'b0, "core_reset: counters after the reset");
    for (int index = 0; index < status_total; index++)
      if (status_words[index] !== 32'h0)
        fail($sformatf("core_reset: status word %0d is %0d after the reset and ignored lines", index, status_words[index]));
    expect_status(32'h1 << CFG_NEEDED, (32'h1 << CFG_NEEDED) | (32'h1 << STREAMING), "core_reset: streams ignored");
    ahb_expect(12'h05C, case_settings[23] & settings_mask(23), 32'hFFFF_FFFF, "core_reset: settings words kept");
    disarm_valves(1'b1);
    commit("core_reset: commit after the reset");
    event_end("core_reset");
    finish_case("core_reset");
  endtask

  // COMMIT PROBE
  // The host_reset case holds five front objects of one line on every line,
  // in two groups of valves that alternate by line. Settings A (settings.hex)
  // and B (settings_2.hex) differ only in the front labeler's class mask,
  // CONF_MIN and AREA_MIN, which apply at a line start, so each line's valve
  // word shows which set the line used. A mix of the two gives a word that
  // neither set can give. The area test of a one-line blob uses the AREA_MIN
  // of the next line, in whose scan the blob closes.
  //
  // On front lines 26 and 58 a rear object of the line before lies exactly on
  // object 4 and pairs with it without a reject, so that valve stays clear.
  // Its window starts at line ring entry 25 or 57, and a wrong entry leaves
  // the front object unclaimed and rejected. The sixteen more objects a line
  // that fill the front table pair in the same way and never show in a word.
  localparam int PROBE_DELAY = 5;
  localparam int PROBE_PAIR_FIRST = 26;
  localparam int PROBE_PAIR_LAST = 58;
  int probe_active [MAX_LINES];

  function automatic int probe_valve(int line, int object);
    return (line % 2 == 0 ? 10 : 70) + 10 * object;
  endfunction

  function automatic bit probe_pair_line(int line);
    return line == PROBE_PAIR_FIRST || line == PROBE_PAIR_LAST;
  endfunction

  // Set A rejects objects 0 and 2, set B object 1, and object 3 only under
  // the AREA_MIN of set A.
  function automatic logic [127:0] probe_word(int line, int set, int close_set);
    logic [127:0] word;
    word = '0;
    if (set == 0) begin
      word[probe_valve(line, 0)] = 1'b1;
      word[probe_valve(line, 2)] = 1'b1;
    end else begin
      word[probe_valve(line, 1)] = 1'b1;
    end
    if (close_set == 0)
      word[probe_valve(line, 3)] = 1'b1;
    if (!probe_pair_line(line))
      word[probe_valve(line, 4)] = 1'b1;
    return word;
  endfunction

  function automatic void probe_expect(int from_line, int set, int lines);
    for (int line = from_line; line <= lines; line++)
      probe_active[line] = set;
    for (int line = 0; line < lines; line++)
      expected_valves[line] = line < PROBE_DELAY ? '0 : probe_word(line - PROBE_DELAY, probe_active[line - PROBE_DELAY],
                                                                 probe_active[line + 1 - PROBE_DELAY]);
  endfunction

  // Accesses in the first hclk cycles after hresetn, in two orders. The core
  // runs on, the registers read their reset values and the settings words 0.
  task automatic host_reset_access(int step);
    logic [31:0] enable;
    logic [31:0] status;
    enable = 32'((step % 31) + 1);
    xfer_clear();
    if (step % 2 == 0) begin
      xfer_add(1'b1, ADDR_INT_ENABLE, enable);
      xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0);
      xfer_add(1'b0, ADDR_STATUS, 32'h0);
    end else begin
      xfer_add(1'b0, ADDR_STATUS, 32'h0);
      xfer_add(1'b1, ADDR_INT_ENABLE, enable);
      xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    end
    xfer_add(1'b0, ADDR_INT_STATUS, 32'h0);
    xfer_add(1'b0, ADDR_CTRL, 32'h0);
    xfer_add(1'b0, ADDR_BIST_RESULT, 32'h0);
    xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_F_OBJECTS), 32'h0);
    xfer_add(1'b0, 12'h040, 32'h0);
    ahb_start_now = 1'b1;
    ahb_execute();
    status = xfer_rdata[step % 2 == 0 ? 2 : 0];
    for (int index = 0; index < xfer_count; index++)
      if (xfer_error[index] !== 1'b0)
        fail($sformatf("host_reset: transfer %0d after hresetn at commit cycle %0d got ERROR", index, step));
    if (xfer_rdata[step % 2 == 0 ? 1 : 2] !== enable)
      fail($sformatf("host_reset: INT_ENABLE reads %h after writing %h in the first cycle after hresetn at commit cycle %0d",
                     xfer_rdata[step % 2 == 0 ? 1 : 2], enable, step));
    if (xfer_rdata[3] !== 32'h0 || xfer_rdata[4] !== 32'h0 || xfer_rdata[5] !== 32'h0 || xfer_rdata[6] !== 32'h0)
      fail($sformatf("host_reset: after hresetn at commit cycle %0d INT_STATUS %h CTRL %h BIST_RESULT %h copy %h", step,
                     xfer_rdata[3], xfer_rdata[4], xfer_rdata[5], xfer_rdata[6]));
    if (xfer_rdata[7] !== 32'h0)
      fail($sformatf("host_reset: settings word 16 reads %h after hresetn, expected 0", xfer_rdata[7]));
    if ((status & 32'h0B3) !== ((32'h1 << CORE_READY) | (32'h1 << STREAMING)))
      fail($sformatf("host_reset: STATUS %h in the first cycles after hresetn, the core must run on", status));
    ahb_write(ADDR_INT_ENABLE, 32'h0);
  endtask

  // hresetn alone in each cycle of a commit in traffic. A running core
  // applies a commit at the second front line start after its copy, so a
  // commit is made every two lines, shortly before a line start, and each
  // apply line belongs to one commit. The first commit has no reset and
  // gives the length of the handshake. The bench learns from APPLY_LINE
  // whether a cut commit landed and checks every later word against that set.
  task automatic run_host_reset();
    int lines;
    int active;
    int applied;
    int cycles;
    int step;
    int line;
    int steps [$];
    logic [31:0] status;
    load_case("host_reset");
    power_up();
    read_params("host_reset");
    lines = case_front_lines;
    if (phase_count != 1 || event_first < 0 || phase_lines[0] != event_first || case_settings[23][7:0] != 8'(PROBE_DELAY))
      fail($sformatf("host_reset: the case must commit settings_2.hex from line %0d at VALVE_DELAY %0d", event_first,
                     PROBE_DELAY));
    for (int index = 0; index < lines; index++)
      if (expected_valves[index] !== (index < PROBE_DELAY ? '0 : probe_word(index - PROBE_DELAY, 0, 0)))
        fail($sformatf("host_reset: the bench's word for line %0d under set A is not the case's", index));
    probe_expect(0, 0, lines);

    start_case("host_reset");
    take_snapshot(1'b0, "host_reset: probe start");
    applied = int'(status_words[W_APPLY_LINE]);
    active = 0;
    line = event_first;
    cycles = 0;
    steps.push_back(-1);
    while (steps.size() > 0) begin
      step = steps.pop_front();
      if (line + 2 + PROBE_DELAY >= lines) begin
        fail($sformatf("host_reset: the probe ran out of lines with %0d cuts left", steps.size() + 1));
        break;
      end
      wait_front_position(line, 1500);
      require_streaming("host_reset: probe commit");
      wait_status(COMMIT_BUSY, 1'b0, LINE_CLOCKS, "host_reset: probe commit before");
      write_settings(active == 0 ? phase_settings[0] : case_settings);
      wait_front_position(line, PROBE_COMMIT_PHASE);
      ahb_write(ADDR_CTRL, CTRL_COMMIT);
      if (step < 0) begin
        longint start;
        start = hclk_cycle;
        wait_status(COMMIT_BUSY, 1'b0, 2 * LINE_CLOCKS, "host_reset: probe commit");
        cycles = int'(hclk_cycle - start);
        note($sformatf("host_reset: probe commit handshake %0d hclk cycles", cycles));
        for (int cut = 0; cut <= cycles + 1; cut++)
          if (cycles <= 40 || cut <= 16 || cut >= cycles - 10)
            steps.push_back(cut);
      end else begin
        repeat (step) @(posedge hclk);
        #(reset_fraction(step));
        host_reset_pulse();
        host_reset_access(step);
        wait_status(COMMIT_BUSY, 1'b0, 2 * LINE_CLOCKS, $sformatf("host_reset: commit cut at cycle %0d", step));
      end

      // A commit that landed applies by the second line start after it.
      line = line + 2;
      wait_front_position(line, 300);
      take_snapshot(1'b0, "host_reset: apply line");
      if (int'(status_words[W_APPLY_LINE]) != applied) begin
        applied = int'(status_words[W_APPLY_LINE]);
        if (applied > line || applied <= line - 2) begin
          fail($sformatf("host_reset: APPLY_LINE %0d in line %0d after a commit in line %0d", applied, line, line - 2));
        end else begin
          active = 1 - active;
          probe_expect(applied, active, lines);
        end
      end else if (step < 0) begin
        fail("host_reset: a commit without a reset did not apply");
      end
      read_status(status);
      if (status[CFG_NEEDED] !== 1'b0 || status[STREAMING] !== 1'b1)
        fail($sformatf("host_reset: STATUS %h after the commit cut at cycle %0d", status, step));
    end
    finish_case("host_reset");
  endtask

  // Both resets together: first from the state the design powers up in,
  // then in each cycle of a commit and of a snapshot, then in traffic.
  task automatic both_resets_step(string what);
    both_reset_pulse();
    xfer_clear();
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b1, ADDR_INT_ENABLE, 32'h15);
    xfer_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    xfer_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_R_OBJECTS), 32'h0);
    ahb_start_now = 1'b1;
    ahb_execute();
    if (xfer_error[0] !== 1'b0 || xfer_error[1] !== 1'b0 || xfer_rdata[2] !== 32'h15 || xfer_rdata[3] !== 32'h0
        || xfer_rdata[0][CORE_READY] !== 1'b0)
      fail($sformatf("%s: first cycle after the resets: STATUS %h, INT_ENABLE %h, status copy %h", what, xfer_rdata[0],
                     xfer_rdata[2], xfer_rdata[3]));
    ahb_write(ADDR_INT_ENABLE, 32'h0);
    streams_reinit();
    valve_judge = 1'b1;
    ahb_judge = 1'b1;
    wait_core_ready(what);
    wait_status(COMMIT_BUSY, 1'b0, 100, what);
    wait_status(SNAPSHOT_BUSY, 1'b0, 100, what);
    check_fresh(what);
  endtask

  task automatic run_both_resets();
    int cycles [2];
    logic [31:0] commands [2];
    int busy_bits [2];
    load_case("both_resets");

    // START FROM THE POWER-UP STATE
    // The resets fall before the first clock edge, so that no edge meets the
    // state that the design powers up in before they act. The case's lines
    // stream into the reset and must be ignored.
    bus_idle();
    #(1.0);
    fork
      both_resets_step("both_resets: from the power-up state");
      launch_streams(0, case_front_lines, case_rear_lines, case_rear_offset);
    join
    read_params("both_resets");
    stop_streams();

    // IN EACH CYCLE OF A COMMIT AND OF A SNAPSHOT
    // Each cut starts from a core that waits for its first commit, so the
    // handshake never waits for a line start. Blank lines keep streaming.
    commands = '{CTRL_COMMIT, CTRL_SNAPSHOT};
    busy_bits = '{COMMIT_BUSY, SNAPSHOT_BUSY};
    stream_blank = 1'b1;
    disarm_valves(1'b1);
    launch_streams(0, 4000, 4000, case_rear_offset);
    for (int kind = 0; kind < 2 + loop_zero; kind++) begin
      measure_handshake(commands[kind], busy_bits[kind], cycles[kind],
                        kind == 0 ? "both_resets: commit handshake" : "both_resets: snapshot handshake");
      both_resets_step("both_resets: after the measured handshake");
      disarm_valves(1'b1);
    end
    for (int kind = 0; kind < 2 + loop_zero; kind++)
      for (int step = 0; step <= cycles[kind] + 1; step++) begin
        string what;
        what = $sformatf("both_resets: %s cut at cycle %0d", kind == 0 ? "commit" : "snapshot", step);
        ahb_write(ADDR_CTRL, commands[kind]);
        repeat (step) @(posedge hclk);
        #(reset_fraction(step));
        both_resets_step(what);
        disarm_valves(1'b1);
      end
    commit("both_resets: commit after the cuts");
    take_snapshot(1'b0, "both_resets: snapshot after the cuts");
    for (int index = 0; index < counter_total; index++)
      if (status_words[index] !== 32'h0)
        fail($sformatf("both_resets: counter %0d is %0d after the cuts", index, status_words[index]));
    clear_interrupts(INT_EVENTS);
    stop_streams();
    stream_blank = 1'b0;

    // IN TRAFFIC
    both_resets_step("both_resets: before the case");
    start_case("both_resets");
    event_begin(1'b0, "both_resets: window");
    wait_front_position(event_first, 1300);
    #(reset_fraction(event_first));
    both_resets_step("both_resets: in traffic");
    write_settings(case_settings);
    disarm_valves(1'b1);
    commit("both_resets: commit after the resets");
    event_end("both_resets");
    finish_case("both_resets");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("failure_limit=%d", failure_limit))
      failure_limit = 8;
    ahb_trace = $test$plusargs("ahb_trace");
    watchdog_ns = 3.0e6;
    case (test_name)
      "workload": run_workload();
      "throughput": run_throughput();
      "match", "overflow", "delay", "sparse", "merge": run_data(test_name);
      "ahb": run_ahb();
      "bist": run_bist();
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
