`timescale 1ns/1ps

// RESET SWEEP
// Applies hresetn alone, core_rst_n alone or both together, each at the
// minimum length of the specification, in every hclk cycle of a transfer
// between the two clocks: the settings commit in traffic, the first commit
// on a core that waits for one, the status snapshot (with clear) and the
// BIST (request, march and return of the result), and QUIESCE written in
// every hclk cycle of the commit in traffic, alone and then with the reset.
// Two more transfers place a reset at points inside a clock: hresetn around
// the core clock that takes a snapshot with clear, and core_rst_n around the
// rising edge that ends the wait state of a CTRL write.
// Each transfer's length is measured first, without a reset, and the sweep
// then cuts it at every
// offset from three cycles before the end of its CTRL write to three cycles
// after its busy flag fell. After each cut the bench checks, at the ports
// only, the outcome that the specifications give, and streams a scene whose
// valve words tell the two settings sets and any mix of them apart. The
// start state is whatever the simulator gives (random in two-state with
// +verilator+rand+reset+2). One simulation sweeps one reset kind
// (+kind=host|core|both) over the transfers in +transfers=commit,first,
// snapshot,bist,quiesce,clear,decision (all unless given; clear runs with
// hresetn alone, decision with core_rst_n alone), prints each transfer's
// length and the offsets cut, and ends with SWEEP PASS or SWEEP FAIL.
//
// Plusargs: +kind=K, +transfers=LIST, +seed=N (hclk phase and cut
// fractions), +kmin=N, +kmax=N (limit the offsets), +word_every=N (after a
// restart, wait for the scene's valve words on every Nth offset; default
// every one), +failure_limit=N (40), +show_words, +break=expect (the
// opposite landing and clearing rule, to see the check fail), +break=whole
// (the outcomes of clear and decision expected the wrong way round),
// +break=short (resets one cycle shorter than the minimum), +reset_at_start
// (power-up resets 1 ns after time 0, see power_up).
module reset_sweep_tb;

  localparam int LINE_CLOCKS = 2176;
  localparam int ACTIVE_SAMPLES = 2048;
  localparam int VALVE_OFFSET = 6;
  localparam int VALVE_DELAY = 6;
  localparam real HCLK_PERIOD = 20.0;
  localparam real CORE_PERIOD = 7.352;
  localparam real HCLK_SAMPLE = 8.0;
  localparam int MAX_LINES = 65536;
  localparam int MAXQ = 48;
  localparam int STATUS_WORDS = 26;
  localparam int SETTINGS_USED = 24;
  localparam int OBJECT_SLOTS = 19;       // per view and line
  localparam int COMMIT_PHASE = 2100;     // clock of a line at which a commit in traffic is written
  localparam int SNAPSHOT_PHASE = 1000;
  localparam int COUNT_PHASE = 1000;      // every object of the line before has closed (x < 630)

  localparam logic [11:0] ADDR_STATUS_WORD = 12'h100;
  localparam logic [11:0] ADDR_CTRL = 12'h200;
  localparam logic [11:0] ADDR_STATUS = 12'h204;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h208;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h20C;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h210;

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

  localparam int W_F_SHORT_LINE = 6;
  localparam int W_R_SHORT_LINE = 7;
  localparam int W_LATE_REJECT = 13;
  localparam int W_F_SMALL = 14;
  localparam int W_R_SMALL = 15;
  localparam int W_F_OBJECTS = 16;
  localparam int W_R_OBJECTS = 17;
  localparam int W_PAIRS = 18;
  localparam int W_REJECTS = 21;
  localparam int W_FRONT_LINE = 22;
  localparam int W_REAR_LINE = 23;
  localparam int W_APPLY_LINE = 24;
  localparam int W_RQ_PEAK = 25;

  localparam logic [31:0] BIST_PASSED = 32'h0003_0000;
  localparam logic [31:0] STATUS_FRESH = 32'h0000_0043;   // CORE_READY, CFG_NEEDED, IDLE

  // RUN OPTIONS
  string kind_name = "host";
  int kind = 0;                 // 0 hresetn alone, 1 core_rst_n alone, 2 both
  int seed = 1;
  int kmin = -1000000;
  int kmax = 1000000;
  int word_every = 1;
  bit break_expect = 1'b0;
  bit break_whole = 1'b0;
  int host_reset_cycles = 8;
  int core_reset_cycles = 4;
  int failures = 0;
  int failure_limit = 40;
  bit finished = 1'b0;
  real hclk_phase = 3.3;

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
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [7:0]   scan_out;

  elbaite_dvm dut (
    .fs_valid (fs_valid), .fs_line_start (fs_line_start), .fs_class (fs_class), .fs_conf (fs_conf),
    .rs_valid (rs_valid), .rs_line_start (rs_line_start), .rs_class (rs_class), .rs_conf (rs_conf),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .vw_valid (vw_valid), .vw_mask (vw_mask),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hreadyout), .hrdata (hrdata), .hreadyout (hreadyout),
    .hresp (hresp), .irq (irq), .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'h00), .scan_out (scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int value;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    hclk_phase = 0.731 + 6.173 * real'(seed % 97);
    while (hclk_phase >= HCLK_PERIOD)
      hclk_phase -= HCLK_PERIOD;
    hclk = 1'b0;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint hclk_cycle = 0;
  always @(posedge hclk)
    hclk_cycle++;

  // REPORTING
  function automatic void fail(string reason);
    if (finished)
      return;
    failures++;
    $display("SWEEP FAIL [%0.1f ns, %s] %s", $realtime, kind_name, reason);
    $fflush();
    if (failures >= failure_limit) begin
      finished = 1'b1;
      $display("SWEEP FAIL %0d checks failed (limit reached), kind %s", failures, kind_name);
      $finish;
    end
  endfunction

  // A string choice (a ?: of two string literals would pad the shorter one)
  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
    $fflush();
  endfunction

  string where = "";   // the cut in progress, for failure texts

  // SCENE
  // Every line carries 19 one-line objects a view, at valves that alternate
  // between even and odd lines so that no two lines' objects touch. Settings
  // A and B differ in every word of both class masks, in CONF_MIN and in
  // AREA_MIN of both views, and each object is rejected under another
  // combination of them, so a valve word tells which set its line used, and
  // any mix of the two gives a word that neither set gives. Slot j of a
  // view: 0-7 class 32j+1 (A only), 8-15 class 32(j-8)+2 (B only), 16 class 3
  // with conf 120 (CONF_MIN, A only), 17 class 3, 6 samples (AREA_MIN, A only,
  // from the set of the next line, in whose scan it closes), 18 class 3
  // (always). Distinct boxes far beyond MATCH_DIST: nothing pairs, every
  // object is a front-only or rear-only reject, VALVE_DELAY 6.
  // The sets also differ in every word from 18 to 23. Only MARGIN shows at
  // the valves: under B each reject also opens the valves either side of
  // its own. The other differences (SKEW_MAX, MATCH_DIST, weights, PAIR_MIN
  // and the single-view minima) leave every decision as it is.
  logic [31:0] set_words [2][SETTINGS_USED];
  int set_margin [2] = '{0, 4};
  logic [15:0] front_pix [2][ACTIVE_SAMPLES];
  logic [15:0] rear_pix [2][ACTIVE_SAMPLES];

  function automatic int slot_valve(int view, int slot, int parity);
    return view == 0 ? 2 * slot + parity + 1 : 127 - (2 * slot + parity);
  endfunction

  function automatic int slot_width(int slot);
    return slot == 17 ? 6 : 10;
  endfunction

  function automatic logic [15:0] slot_sample(int slot);
    logic [7:0] class_code;
    logic [7:0] conf;
    conf = slot == 16 ? 8'd120 : 8'd200;
    if (slot < 8)
      class_code = 8'(32 * slot + 1);
    else if (slot < 16)
      class_code = 8'(32 * (slot - 8) + 2);
    else
      class_code = 8'd3;
    return {class_code, conf};
  endfunction

  // set_m is the set at the line's start, set_a the set of the next line
  function automatic bit slot_rejected(int slot, int set_m, int set_a);
    if (slot < 8 || slot == 16)
      return set_m == 0;
    if (slot < 16)
      return set_m == 1;
    if (slot == 17)
      return set_a == 0;
    return 1'b1;
  endfunction

  // set_v is the set of the valve scheduler, whose MARGIN widens each mask
  function automatic logic [127:0] expected_word(int line, int set_m, int set_a, int set_v);
    logic [127:0] word;
    word = '0;
    for (int view = 0; view < 2; view++)
      for (int slot = 0; slot < OBJECT_SLOTS; slot++)
        if (slot_rejected(slot, set_m, set_a)) begin
          int low;
          int high;
          low = 16 * slot_valve(view, slot, line % 2) + 3 - set_margin[set_v];
          high = 16 * slot_valve(view, slot, line % 2) + 2 + slot_width(slot) + set_margin[set_v];
          low = low < 0 ? 0 : low;
          high = high > ACTIVE_SAMPLES - 1 ? ACTIVE_SAMPLES - 1 : high;
          for (int valve = low / 16; valve <= high / 16; valve++)
            word[valve] = 1'b1;
        end
    return word;
  endfunction

  // objects of one line of one view that pass (F/R_OBJECTS) and that are
  // discarded under AREA_MIN (F/R_SMALL), the line and the next under one set
  function automatic int objects_passed(int set_index);
    return set_index == 0 ? 11 : 9;
  endfunction

  function automatic int objects_small(int set_index);
    return set_index == 0 ? 0 : 1;
  endfunction

  function automatic void build_scene();
    for (int set_index = 0; set_index < 2; set_index++) begin
      for (int index = 0; index < 16; index++)
        set_words[set_index][index] = set_index == 0 ? 32'h2 : 32'h4;
      set_words[set_index][0] |= 32'h8;
      set_words[set_index][8] |= 32'h8;
      set_words[set_index][16] = set_index == 0 ? 32'h0000_6464 : 32'h0000_9696;
      set_words[set_index][17] = set_index == 0 ? 32'h0004_0004 : 32'h0008_0008;
      set_words[set_index][18] = set_index == 0 ? 32'h0 : 32'h0001_0000;            // SKEW_MAX 0 or 1
      set_words[set_index][19] = set_index == 0 ? 32'h0 : 32'h0000_0064;            // MATCH_DIST 0 or 100
      set_words[set_index][20] = set_index == 0 ? 32'h0 : 32'h0000_0303;            // weights
      set_words[set_index][21] = set_index == 0 ? 32'h0001_FFFF : 32'h0001_2345;    // PAIR_MIN
      set_words[set_index][22] = set_index == 0 ? 32'h0003_0000 : 32'h0003_5040;   // both single-view rules, minima under 120
      set_words[set_index][23] = 32'(VALVE_DELAY) | (32'(set_margin[set_index]) << 8);
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int x = 0; x < ACTIVE_SAMPLES; x++) begin
        front_pix[parity][x] = 16'h0;
        rear_pix[parity][x] = 16'h0;
      end
      for (int slot = 0; slot < OBJECT_SLOTS; slot++) begin
        int first;
        first = 16 * slot_valve(0, slot, parity) + 3;
        for (int x = first; x < first + slot_width(slot); x++)
          front_pix[parity][x] = slot_sample(slot);
        // rear camera x is mirrored: front x' = 2047 - x
        first = 16 * slot_valve(1, slot, parity) + 3;
        for (int x = first; x < first + slot_width(slot); x++)
          rear_pix[parity][2047 - x] = slot_sample(slot);
      end
    end
  endfunction

  // STREAMS
  // Both views run without a break, line after line of 2,176 clocks, with
  // their line starts in the same clock. Inputs change at falling edges of
  // core_clk. Outside valid samples the pins carry noise.
  int s_line = -1;               // stream line being driven
  int s_phase = LINE_CLOCKS - 1; // clock of that line
  real line_time [MAX_LINES];    // falling edge that drove each line start
  int line_set [MAX_LINES];      // settings set the labelers use for each line
  int cur_set = 0;               // set that line starts from now on use
  bit start_driven = 1'b0;
  int short_line = -1;           // stream line whose last sample is withheld in both views

  task automatic drive_streams();
    logic [15:0] front_sample;
    logic [15:0] rear_sample;
    s_phase++;
    if (s_phase == LINE_CLOCKS) begin
      s_phase = 0;
      s_line++;
      if (s_line >= MAX_LINES) begin
        fail("bench: out of stream lines");
        s_line = MAX_LINES - 1;
      end
      line_time[s_line] = $realtime;
      line_set[s_line] = cur_set;
    end
    start_driven = s_phase == 0;
    if (s_phase < ACTIVE_SAMPLES && !(s_line == short_line && s_phase == ACTIVE_SAMPLES - 1)) begin
      front_sample = front_pix[s_line % 2][s_phase];
      rear_sample = rear_pix[s_line % 2][s_phase];
      fs_valid = 1'b1;
      rs_valid = 1'b1;
      fs_line_start = s_phase == 0;
      rs_line_start = s_phase == 0;
    end else begin
      front_sample = 16'($urandom);
      rear_sample = 16'($urandom);
      fs_valid = 1'b0;
      rs_valid = 1'b0;
      fs_line_start = 1'($urandom);
      rs_line_start = 1'($urandom);
    end
    fs_class = front_sample[15:8];
    fs_conf = front_sample[7:0];
    rs_class = rear_sample[15:8];
    rs_conf = rear_sample[7:0];
  endtask

  // VALVE MONITOR
  // vw_valid may only be high VALVE_OFFSET edges after a driven line start.
  // While the core runs, every line start must give its word. After a core
  // reset or a quiesce (restart pending) the first word marks front line 0:
  // its line start must come after the restart point, and the next commit
  // check makes sure that it is the first line start after the landing.
  // Words of lines 0 to 5 after a restart are zero, and every later word is
  // the scene's word for the sets of its line and the next.
  bit valve_judge = 1'b0;
  bit show_words = 1'b0;
  bit running = 1'b0;
  bit restart_pending = 1'b1;
  real restart_floor = 0.0;  // stop, then the earliest time at which a commit could land
  bit landing_armed = 1'b0;  // a commit may have landed since the stop
  real grace_until = 0.0;    // a line start driven before this may still give its word after a QUIESCE
  int s0 = 0;                // stream line of front line 0
  int mon_line = -1;
  int since = 1 << 20;
  longint words_content = 0; // words compared with a nonzero scene word
  longint words_zero = 0;

  function automatic void stop_core_view(real at);
    running = 1'b0;
    restart_pending = 1'b1;
    restart_floor = at;
    landing_armed = 1'b0;
  endfunction

  function automatic void arm_landing(real at);
    if (!restart_pending)
      return;
    restart_floor = at;
    landing_armed = 1'b1;
  endfunction

  function automatic void check_valves();
    logic [127:0] expected;
    logic [127:0] wide;         // valves that may or may not be open
    bit graced;
    if (since < (1 << 20))
      since++;
    if (start_driven) begin
      since = 0;
      mon_line = s_line;
    end
    if (!valve_judge)
      return;
    if ($isunknown(vw_valid) || $isunknown(vw_mask)) begin
      fail($sformatf("valve: unknown vw_valid %b or vw_mask %h%s", vw_valid, vw_mask, where));
      return;
    end
    if (!vw_valid) begin
      if (vw_mask !== '0)
        fail($sformatf("valve: vw_mask %h while vw_valid is low%s", vw_mask, where));
      if (running && since == VALVE_OFFSET)
        fail($sformatf("valve: no word for stream line %0d (front line %0d)%s", mon_line, mon_line - s0, where));
      return;
    end
    if (core_rst_n !== 1'b1)
      fail($sformatf("valve: vw_valid during core reset%s", where));
    if (since != VALVE_OFFSET) begin
      fail($sformatf("valve: vw_valid %0d clocks after a line start, expected only at %0d%s", since, VALVE_OFFSET, where));
      return;
    end
    // a line start that the core took just before it saw QUIESCE gives its word as while running
    graced = restart_pending && line_time[mon_line] < grace_until && line_time[mon_line] > restart_floor - 60.0;
    if (restart_pending && !graced) begin
      if (!landing_armed || line_time[mon_line] <= restart_floor)
        fail($sformatf("valve: word for a line start at %0.1f ns, before a commit could land after the stop (%s %0.1f ns)%s",
                       line_time[mon_line], landing_armed ? "landing possible from" : "stopped at", restart_floor, where));
      s0 = mon_line;
      restart_pending = 1'b0;
      running = 1'b1;
    end else if (!running && !graced) begin
      fail($sformatf("valve: vw_valid while the core is stopped%s", where));
      return;
    end
    wide = '0;
    if (mon_line - s0 < VALVE_DELAY) begin
      expected = '0;
      words_zero++;
    end else begin
      int line;
      line = mon_line - VALVE_DELAY;
      // An object of a line is decided in one of the next three, and takes
      // the margin of the set there. Where those differ, each mask may be
      // either: the centre valves must be open, their neighbours may be.
      expected = expected_word(line, line_set[line], line_set[line + 1], line_set[line + 1]);
      if (line_set[line + 1] != line_set[line + 2] || line_set[line + 2] != line_set[line + 3]) begin
        expected = expected_word(line, line_set[line], line_set[line + 1], 0);
        wide = expected_word(line, line_set[line], line_set[line + 1], 1) & ~expected;
      end
      words_content++;
    end
    if (show_words)
      note($sformatf("valve: stream line %0d front line %0d mask %h", mon_line, mon_line - s0, vw_mask));
    if ((vw_mask & ~wide) !== expected)
      fail($sformatf("valve: front line %0d (stream line %0d) mask %h, expected %h (sets %0d/%0d)%s", mon_line - s0, mon_line,
                     vw_mask, expected, mon_line >= VALVE_DELAY ? line_set[mon_line - VALVE_DELAY] : -1,
                     mon_line >= VALVE_DELAY - 1 ? line_set[mon_line - VALVE_DELAY + 1] : -1, where));
  endfunction

  always @(negedge core_clk) begin
    check_valves();
    drive_streams();
  end

  task automatic wait_position(int line, int phase);
    while (s_line < line || (s_line == line && s_phase < phase))
      @(posedge core_clk);
  endtask

  // The next time the streams reach this clock of a line
  task automatic wait_phase(int phase, output int line);
    line = s_phase < phase ? s_line : s_line + 1;
    wait_position(line, phase);
  endtask

  // AHB-LITE MASTER
  // One process runs a list of transfers, or polls STATUS with one read in
  // every cycle, address and data phases overlapped. Inputs change at the
  // falling edge of hclk, outputs are sampled 2 ns before the rising edge.
  // Every response is checked: one wait state for a write to CTRL, none for
  // any other OKAY, two cycles of ERROR, hrdata 0 outside read data phases.
  bit          q_write [MAXQ];
  logic [11:0] q_addr [MAXQ];
  logic [31:0] q_wdata [MAXQ];
  int          q_expect [MAXQ];   // 0 OKAY, 1 ERROR, 2 either
  logic        q_err [MAXQ];
  logic [31:0] q_rdata [MAXQ];
  real         q_time [MAXQ];     // rising edge that completed the transfer
  int q_n = 0;
  bit first_error = 1'b0;         // the CTRL write of a cut got ERROR
  int okay_in_core_reset = 0;     // CTRL writes answered OKAY whose last cycle met core_rst_n
  bit q_go = 1'b0;
  bit q_start_now = 1'b0;
  bit q_cut = 1'b0;
  bit bus_busy = 1'b0;
  // polling
  bit p_on = 1'b0;
  logic [31:0] p_mask;
  logic [31:0] p_value;
  int p_limit = 0;
  int p_reads = 0;
  bit p_met = 1'b0;
  real p_met_time = 0.0;
  logic [31:0] p_last;
  bit p_busy_seen = 1'b0;         // BIST_BUSY read 1 in some poll read
  real p_busy_last = 0.0;         // the last such read
  real p_first_time = 0.0;

  function automatic void q_clear();
    q_n = 0;
  endfunction

  function automatic void q_add(bit write, logic [11:0] addr, logic [31:0] data, int expect_response = 0);
    if (q_n >= MAXQ) begin
      fail("bench: transfer list full");
      return;
    end
    q_write[q_n] = write;
    q_addr[q_n] = addr;
    q_wdata[q_n] = data;
    q_expect[q_n] = expect_response;
    q_err[q_n] = 1'bx;
    q_rdata[q_n] = 'x;
    q_n++;
  endfunction

  function automatic void bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'b010;
  endfunction

  task automatic bus_run();
    int next;
    int active;
    bit error_first;
    bit wait_due;
    bit ready;
    bit response;
    bit more;
    bit issued;
    logic [31:0] data;
    next = 0;
    active = -1;
    error_first = 1'b0;
    wait_due = 1'b0;
    q_cut = 1'b0;
    p_reads = 0;
    p_met = 1'b0;
    p_busy_seen = 1'b0;
    bus_busy = 1'b1;
    forever begin
      more = p_on ? (!p_met && p_reads < p_limit) : next < q_n;
      if (!more && active < 0)
        break;
      if (q_start_now)
        q_start_now = 1'b0;
      else
        @(negedge hclk);
      issued = more && !(p_on && active >= 0 && p_reads + 1 >= p_limit);
      if (issued) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = p_on ? ADDR_STATUS : q_addr[next];
        hwrite = p_on ? 1'b0 : q_write[next];
        hsize = 3'b010;
      end else begin
        bus_idle();
      end
      hwdata = (active >= 0 && !p_on && q_write[active]) ? q_wdata[active] : $urandom;
      #(HCLK_SAMPLE);
      if (hresetn !== 1'b1) begin
        q_cut = 1'b1;
        bus_idle();
        break;
      end
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata)) begin
        fail($sformatf("ahb: unknown output (hreadyout %b, hresp %b, hrdata %h)%s", hreadyout, hresp, hrdata, where));
        ready = 1'b1;
        response = 1'b0;
      end else begin
        ready = hreadyout;
        response = hresp;
      end
      data = hrdata;
      if (active >= 0 && wait_due) begin
        wait_due = 1'b0;
        if (!ready && !response) begin
          if (data !== '0)
            fail($sformatf("ahb: hrdata %h in a wait state%s", data, where));
          continue;
        end
        fail($sformatf("ahb: write to CTRL without its wait state%s", where));
      end
      if (active >= 0) begin
        if (!ready) begin
          if (!response)
            fail($sformatf("ahb: wait state on a transfer to %h%s", p_on ? ADDR_STATUS : q_addr[active], where));
          else if (error_first)
            fail($sformatf("ahb: ERROR longer than two cycles%s", where));
          error_first = response;
          if (data !== '0)
            fail($sformatf("ahb: hrdata %h with hreadyout low%s", data, where));
        end else begin
          bit error_seen;
          error_seen = error_first;
          if (error_first && !response)
            fail($sformatf("ahb: ERROR without hresp in its second cycle%s", where));
          if (!error_first && response)
            fail($sformatf("ahb: one-cycle ERROR%s", where));
          if (p_on) begin
            if (error_seen)
              fail($sformatf("ahb: STATUS read got ERROR%s", where));
            p_reads++;
            p_last = data;
            if (data[BIST_BUSY]) begin
              p_busy_seen = 1'b1;
              p_busy_last = $realtime + 2.0;
            end
            if (p_reads == 1)
              p_first_time = $realtime + 2.0;
            if (!p_met && (data & p_mask) == p_value) begin
              p_met = 1'b1;
              p_met_time = $realtime + 2.0;
            end
          end else begin
            q_err[active] = error_seen;
            q_rdata[active] = data;
            q_time[active] = $realtime + 2.0;
            if (q_expect[active] < 2 && error_seen !== q_expect[active][0])
              fail($sformatf("ahb: %s of %h got %s, expected %s%s", q_write[active] ? "write" : "read", q_addr[active],
                             error_seen ? "ERROR" : "OKAY", q_expect[active] == 1 ? "ERROR" : "OKAY", where));
            if ((q_write[active] || error_seen) && data !== '0)
              fail($sformatf("ahb: hrdata %h outside a read data phase%s", data, where));
          end
          error_first = 1'b0;
          active = -1;
        end
      end else if (!ready || response || data !== '0) begin
        fail($sformatf("ahb: idle bus shows hreadyout %b hresp %b hrdata %h%s", ready, response, data, where));
      end
      if (ready && active < 0 && issued) begin
        active = p_on ? 0 : next;
        if (!p_on)
          next++;
        wait_due = !p_on && q_write[active] && q_addr[active] == ADDR_CTRL;
      end
    end
    bus_busy = 1'b0;
  endtask

  initial forever begin
    wait (q_go == 1'b1);
    bus_run();
    q_go = 1'b0;
  end

  task automatic bus_execute();
    q_go = 1'b1;
    wait (q_go == 1'b0);
  endtask

  // Outside transfers the bus must be idle OKAY. In hresetn the slave may
  // take nothing: hreadyout high, hresp low, hrdata 0.
  always @(negedge hclk) begin
    bit busy_at_edge;
    busy_at_edge = bus_busy;
    #(HCLK_SAMPLE);
    if (!busy_at_edge && !bus_busy && !finished && valve_judge) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
        fail($sformatf("ahb: %s bus shows hreadyout %b hresp %b hrdata %h%s", hresetn ? "idle" : "reset", hreadyout, hresp,
                       hrdata, where));
    end
  end

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, int expect_response = 0);
    q_clear();
    q_add(1'b1, addr, data, expect_response);
    bus_execute();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    q_clear();
    q_add(1'b0, addr, 32'h0);
    bus_execute();
    data = q_rdata[0];
  endtask

  // Reads STATUS every cycle until (STATUS & mask) == value or the limit
  // of reads. Returns the time of the rising edge that gave the match.
  task automatic poll(logic [31:0] mask, logic [31:0] value, int limit, string what, output real met_time);
    p_mask = mask;
    p_value = value;
    p_limit = limit;
    p_on = 1'b1;
    bus_execute();
    p_on = 1'b0;
    met_time = p_met_time;
    if (!p_met)
      fail($sformatf("%s: STATUS %h after %0d reads, waiting for %h under mask %h%s", what, p_last, p_reads, value, mask, where));
  endtask

  task automatic poll_bit(int index, bit value, int limit, string what);
    real ignored;
    poll(32'h1 << index, 32'(value) << index, limit, what, ignored);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  function automatic void expect_bits(logic [31:0] value, logic [31:0] expected, logic [31:0] mask, string what);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h%s", what, value, expected, mask, where));
  endfunction

  // SETTINGS, COMMIT, SNAPSHOT
  logic [31:0] words [STATUS_WORDS];
  real ceiling_time = 0.0;   // STATUS showed a landed commit after a restart

  task automatic write_set(int set_index);
    q_clear();
    for (int index = 0; index < SETTINGS_USED; index++)
      q_add(1'b1, 12'(4 * index), set_words[set_index][index]);
    bus_execute();
  endtask

  // A commit on a core that waits for its first one lands at once.
  task automatic commit_fresh(int set_index, string what);
    logic [31:0] status;
    real met;
    write_set(set_index);
    ahb_write(ADDR_CTRL, CTRL_COMMIT);
    cur_set = set_index;
    arm_landing(q_time[0]);
    poll((32'h1 << COMMIT_BUSY) | (32'h1 << CFG_NEEDED), 32'h0, 400, {what, ": commit on a waiting core"}, met);
    ceiling_time = met;
  endtask

  task automatic read_words(string what);
    q_clear();
    for (int index = 0; index < STATUS_WORDS; index++)
      q_add(1'b0, ADDR_STATUS_WORD + 12'(4 * index), 32'h0);
    bus_execute();
    for (int index = 0; index < STATUS_WORDS; index++)
      words[index] = q_rdata[index];
  endtask

  task automatic snapshot(string what, logic [31:0] keep = 32'h0);   // keep: CTRL bits written with it
    ahb_write(ADDR_CTRL, CTRL_SNAPSHOT | keep);
    poll_bit(SNAPSHOT_BUSY, 1'b0, 100, {what, ": snapshot"});
    read_words(what);
  endtask

  // After a restart: the first word came for the first line start after the
  // landing, at least one line has passed, and a snapshot late in line 1
  // shows the counters cleared and line 0's objects counted under the set.
  task automatic check_restart(string what, bit counters_cleared = 1'b1);
    int line;
    int limit;
    limit = s_line + 3;
    while (restart_pending && s_line < limit)
      @(posedge core_clk);
    if (restart_pending) begin
      fail($sformatf("%s: no valve word in the three lines after the landing%s", what, where));
      return;
    end
    wait_position(s0 + 1, COUNT_PHASE);
    if (line_time[s0] <= restart_floor || (s0 > 0 && line_time[s0 - 1] > ceiling_time))
      fail($sformatf("%s: front line 0 started at %0.1f ns, the core was stopped at %0.1f ns and landed by %0.1f ns%s",
                     what, line_time[s0], restart_floor, ceiling_time, where));
    if (s_line != s0 + 1)
      return;
    snapshot(what);
    line = s_line - s0;
    for (int index = 0; index <= W_LATE_REJECT; index++)
      if (words[index] !== 32'h0)
        fail($sformatf("%s: fault counter %0d is %0d after the restart%s", what, index, words[index], where));
    if (counters_cleared && (words[W_F_OBJECTS] !== 32'(objects_passed(cur_set)) || words[W_R_OBJECTS] !== 32'(objects_passed(cur_set))
        || words[W_F_SMALL] !== 32'(objects_small(cur_set)) || words[W_R_SMALL] !== 32'(objects_small(cur_set))
        || words[W_PAIRS] !== 32'h0))
      fail($sformatf("%s: objects %0d/%0d small %0d/%0d pairs %0d after line 0, expected %0d and %0d a view (set %0d)%s", what,
                     words[W_F_OBJECTS], words[W_R_OBJECTS], words[W_F_SMALL], words[W_R_SMALL], words[W_PAIRS],
                     objects_passed(cur_set), objects_small(cur_set), cur_set, where));
    if (words[W_FRONT_LINE] !== 32'(line) || words[W_REAR_LINE] !== 32'(line))
      fail($sformatf("%s: FRONT_LINE %0d REAR_LINE %0d, expected %0d%s", what, words[W_FRONT_LINE], words[W_REAR_LINE], line, where));
  endtask

  // RESETS
  // A reset asserts between edges, at the time given, and lasts exactly its
  // minimum: hresetn 8 rising edges of hclk and released at a falling edge,
  // as a fabric releases it; core_rst_n 4 rising edges of core_clk and
  // released at a falling edge. Both assert in the same instant. While
  // hresetn is low the bench drives a write to INT_ENABLE, which the slave
  // must not take. Right after hresetn's release, in its first hclk cycle, a
  // list of accesses starts. While core_rst_n is low a command gets ERROR.
  real reset_time = 0.0;
  real release_time = 0.0;
  logic [31:0] first_status;      // STATUS read in the first cycles after hresetn
  // INT_STATUS bits that may be set in the first cycles after hresetn: the
  // DONE of a handshake from before it that ends after it, and CFG_NEEDED
  // when the core really re-initializes (both resets, or hresetn ending a
  // quiesce); BIST_RESULT may show a BIST that ends right after it.
  logic [31:0] first_int_allowed = 32'h7;
  bit first_result_free = 1'b0;
  bit first_settings_error;       // the settings write in the first cycle got ERROR

  task automatic core_release();
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic host_release();
    fork
      repeat (host_reset_cycles) @(posedge hclk);
      begin
        repeat (2) @(negedge hclk);
        hsel = 1'b1;
        haddr = ADDR_INT_ENABLE;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(negedge hclk);
        bus_idle();
        hwdata = 32'h1F;
      end
    join
    @(negedge hclk);
    hresetn = 1'b1;
    release_time = $realtime;
  endtask

  // Accesses in the first hclk cycles after hresetn. The settings write is
  // refused only while a commit is in flight, so ERROR is allowed, and OKAY
  // is wrong when STATUS in the next cycle still shows COMMIT_BUSY.
  task automatic host_first_cycles();
    q_clear();
    q_add(1'b1, 12'h050, 32'h0000_0101, 2);       // settings word 20
    q_add(1'b0, ADDR_STATUS, 32'h0);
    q_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    q_add(1'b1, ADDR_INT_ENABLE, 32'h15);
    q_add(1'b0, ADDR_INT_ENABLE, 32'h0);
    q_add(1'b0, ADDR_INT_STATUS, 32'h0);
    q_add(1'b0, ADDR_CTRL, 32'h0);
    q_add(1'b0, ADDR_BIST_RESULT, 32'h0);
    q_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_F_OBJECTS), 32'h0);
    q_add(1'b0, ADDR_STATUS_WORD + 12'(4 * W_FRONT_LINE), 32'h0);
    q_add(1'b0, 12'h050, 32'h0);
    q_add(1'b0, 12'h040, 32'h0);
    q_add(1'b1, ADDR_INT_ENABLE, 32'h0);
    q_start_now = 1'b1;
    bus_execute();
    first_status = q_rdata[1];
    first_settings_error = q_err[0];
    if (q_time[0] > release_time + HCLK_PERIOD * (q_err[0] === 1'b1 ? 2.5 : 1.5) + 0.01)
      fail($sformatf("ahb: first access after hresetn completed at %0.1f ns, release at %0.1f ns%s", q_time[0], release_time, where));
    if (q_rdata[2] !== 32'h0)
      fail($sformatf("ahb: INT_ENABLE reads %h after hresetn; a write in reset was taken, or it was not reset%s", q_rdata[2], where));
    if (q_rdata[4] !== 32'h15)
      fail($sformatf("ahb: INT_ENABLE reads %h after writing 15 in the first cycles after hresetn%s", q_rdata[4], where));
    // A handshake from before hresetn may end after it and set its DONE bit;
    // the CFG_NEEDED and FAULT detectors follow their bits through hresetn.
    if ((q_rdata[5] & ~first_int_allowed) !== 32'h0 || q_rdata[6] !== 32'h0
        || (q_rdata[7] !== 32'h0 && !(first_result_free && q_rdata[7] === BIST_PASSED)) || q_rdata[8] !== 32'h0
        || q_rdata[9] !== 32'h0 || q_rdata[11] !== 32'h0)
      fail($sformatf("ahb: after hresetn INT_STATUS %h CTRL %h BIST_RESULT %h copies %h %h settings word 16 %h, expected 0 (INT_STATUS under mask %h)%s",
                     q_rdata[5], q_rdata[6], q_rdata[7], q_rdata[8], q_rdata[9], q_rdata[11], ~first_int_allowed, where));
    if (q_err[0] === 1'b0 && q_rdata[10] !== 32'h0000_0101)
      fail($sformatf("ahb: settings word 20 reads %h after an OKAY write of 101%s", q_rdata[10], where));
    if (q_err[0] === 1'b1 && q_rdata[10] !== 32'h0)
      fail($sformatf("ahb: settings word 20 reads %h after a refused write%s", q_rdata[10], where));
    if (q_err[0] === 1'b0 && first_status[COMMIT_BUSY] === 1'b1)
      fail($sformatf("ahb: settings write taken in the first cycle after hresetn while STATUS %h shows COMMIT_BUSY%s",
                     first_status, where));
  endtask

  // A command while the core is in reset or initializing gets ERROR.
  task automatic core_reset_command();
    @(negedge hclk);
    q_clear();
    q_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT, 1);
    q_add(1'b0, ADDR_STATUS, 32'h0);
    q_start_now = 1'b1;
    bus_execute();
    expect_bits(q_rdata[1], 32'h0, 32'h1 << CORE_READY, "core reset: STATUS during the reset");
  endtask

  task automatic apply_reset(int reset_kind);
    reset_time = $realtime;
    if (reset_kind != 0)
      stop_core_view(reset_time);
    case (reset_kind)
      0: begin
        hresetn = 1'b0;
        host_release();
        host_first_cycles();
      end
      1: begin
        core_rst_n = 1'b0;
        if (bus_busy) begin
          core_release();
        end else begin
          fork
            core_release();
            core_reset_command();
          join
        end
        release_time = $realtime;
      end
      default: begin
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        fork
          core_release();
          host_release();
        join
        host_first_cycles();
        expect_bits(first_status, 32'h0, 32'h1 << CORE_READY, "both resets: STATUS in the first cycles");
      end
    endcase
  endtask

  // The fraction of an hclk cycle at which a cut asserts, moving with the
  // offset and the seed so that the resets meet core_clk at every phase.
  function automatic real fraction(int k);
    return 0.5 + 0.5 * real'((seed * 37 + (k + 1000) * 13) % 38);
  endfunction

  // Waits until the cut at offset k: k >= -2 in the hclk cycle that starts
  // at end_time + 20 k; k = -3 in the address phase, after its falling edge.
  task automatic cut_wait(real end_time, int k);
    real at;
    at = k >= -2 ? end_time + HCLK_PERIOD * real'(k) + fraction(k) : end_time - 50.0 + fraction(k) / 2.0;
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // The response a CTRL write cut at offset k must get: inside the write,
  // hresetn cuts it (no response); core_rst_n before the wait state ended
  // refuses it, and in the last cycle it may have been decided already.
  function automatic int cut_response(int k);
    if (k >= 0)
      return 0;
    if (kind == 1 && k <= -2)
      return 1;
    return 2;
  endfunction

  // Registers of an initialized core after both resets, settings words 0.
  task automatic check_fresh(string what);
    logic [31:0] status;
    poll((32'h1 << CORE_READY) | (32'h1 << COMMIT_BUSY) | (32'h1 << SNAPSHOT_BUSY) | (32'h1 << BIST_BUSY),
         32'h1 << CORE_READY, 700, {what, ": initialization"}, ceiling_time);
    read_status(status);
    expect_bits(status, STATUS_FRESH, 32'hFFFF_FFFF, {what, ": STATUS"});
    q_clear();
    q_add(1'b0, ADDR_CTRL, 32'h0);
    q_add(1'b0, ADDR_BIST_RESULT, 32'h0);
    q_add(1'b0, 12'h000, 32'h0);
    q_add(1'b0, 12'h044, 32'h0);
    q_add(1'b0, 12'h05C, 32'h0);
    for (int index = 0; index < STATUS_WORDS; index++)
      q_add(1'b0, ADDR_STATUS_WORD + 12'(4 * index), 32'h0);
    bus_execute();
    for (int index = 0; index < q_n; index++)
      if (q_rdata[index] !== 32'h0)
        fail($sformatf("%s: register %h reads %h, expected 0%s", what, q_addr[index], q_rdata[index], where));
  endtask

  // POWER-UP
  // The registers, the SRAMs and the settings holding register start at
  // random values (two-state) or unknown (four-state). Both resets fall
  // 1 ns after time 0 and last their minimum.
  // In two-state RTL simulation an asynchronous reset acts on its edge. A
  // core reset synchronizer that powers up at 0 gives no falling edge when
  // core_rst_n falls, and a flip-flop behind a closed clock gate then keeps
  // its random value (the status counters do), which the level-sensitive
  // clear of silicon and of the gate models would not allow. So the clocks
  // first run three core clocks from the random state with both resets high
  // (the design's assertions off, since its state is random), which brings
  // the synchronizer to 1, and the resets then fall. +reset_at_start asks
  // for the resets 1 ns after time 0 instead.
  task automatic power_up();
    bus_idle();
    if ($test$plusargs("reset_at_start")) begin
      #(1.0);
    end else begin
      $assertoff(0, dut);
      repeat (3) @(posedge core_clk);
      #(1.3);
    end
    reset_time = $realtime;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    stop_core_view(reset_time);
    #(0.1);
    $asserton(0, dut);
    fork
      core_release();
      host_release();
    join
    valve_judge = 1'b1;
    where = " (power-up)";
    host_first_cycles();
    check_fresh("power-up");
  endtask

  // SWEEP COUNTS
  int cuts [6] = '{0, 0, 0, 0, 0, 0};
  int lengths [6] = '{-1, -1, -1, -1, -1, -1};
  int first_offset [6] = '{0, 0, 0, 0, 0, 0};
  int last_offset [6] = '{-1, -1, -1, -1, -1, -1};
  // commit: landed / not; snapshot: hresetn cleared, core_rst_n copies from
  // before / not; bist: BIST_RESULT PASS / 0; first commit: landed / not;
  // quiesce alone: clear of QUIESCE refused / taken; quiesce with the reset:
  // COMMIT_DONE after hresetn, request served after core_rst_n / not
  int outcome_a [6] = '{0, 0, 0, 0, 0, 0};
  int outcome_b [6] = '{0, 0, 0, 0, 0, 0};
  string transfer_names [6] = '{"commit in traffic", "snapshot", "bist", "first commit", "quiesce in a commit, alone",
                                "quiesce in a commit, with the reset"};
  localparam int PRE = 3;           // offsets before the end of the CTRL write

  function automatic bit offset_wanted(int k);
    return k >= kmin && k <= kmax;
  endfunction

  // COMMIT IN TRAFFIC
  // A commit is written 76 clocks before a line start, so the core's copy
  // meets the line start and the settings apply at the second one; the
  // handshake lasts a little over a line. Sets A and B alternate. Offset k
  // puts the reset k hclk cycles plus a fraction after the rising edge that
  // ends the CTRL write's data phase (negative: inside the write).
  int commit_line = 0;
  int commit_old = 0;

  // Starts a commit of the other set at COMMIT_PHASE and returns the time
  // of the rising edge that will end the CTRL write. Forked with a cut, the
  // write can be cut itself.
  task automatic commit_start(output real end_time);
    int line;
    logic [31:0] status;
    poll_bit(COMMIT_BUSY, 1'b0, 3 * LINE_CLOCKS / 2, {where, " busy before the commit"});
    wait_phase(COMMIT_PHASE - 400, line);
    commit_old = cur_set;
    write_set(1 - cur_set);
    ahb_write(ADDR_INT_STATUS, 32'h1F);
    wait_position(line, COMMIT_PHASE);
    commit_line = line;
    @(negedge hclk);
    // address phase now, wait state, last data cycle
    end_time = $realtime + 10.0 + 2.0 * HCLK_PERIOD;
  endtask

  task automatic commit_write(int expect_response);
    q_clear();
    q_add(1'b1, ADDR_CTRL, CTRL_COMMIT, expect_response);
    q_start_now = 1'b1;
    bus_execute();
    first_error = q_err[0] === 1'b1;
    if (kind == 1 && q_err[0] === 1'b0 && expect_response == 2)
      okay_in_core_reset++;
  endtask

  // hresetn alone: the core runs on. APPLY_LINE in a snapshot after the
  // second line start tells whether the commit landed, and the valve
  // monitor then checks every word against that set. A commit cut before
  // its write ended must not land, one cut two or more cycles after it has
  // been seen by the core and must land.
  task automatic commit_outcome_host(int k, int apply_before);
    int apply;
    bit landed;
    bit must_land;
    bit must_not_land;
    int delta;
    logic [31:0] status;
    poll_bit(COMMIT_BUSY, 1'b0, 3 * LINE_CLOCKS / 2, {where, " after the cut"});
    if (k < 100000)
      expect_bits(first_status, (32'h1 << CORE_READY) | (32'h1 << STREAMING),
                (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY) | (32'h1 << STREAMING),
                "hresetn: STATUS in the first cycles (the core runs on)");
    wait_position(commit_line + 2, 300);
    snapshot(where);
    apply = int'(words[W_APPLY_LINE]);
    delta = ((s_line - s0) - apply) & 12'hFFF;
    landed = apply != apply_before;
    if (landed) begin
      int apply_line;
      apply_line = s_line - delta;
      if (apply_line < commit_line + 1 || apply_line > commit_line + 2) begin
        fail($sformatf("hresetn: the commit of stream line %0d applied at stream line %0d%s", commit_line, apply_line, where));
      end else begin
        cur_set = 1 - commit_old;
        for (int line = apply_line; line <= s_line; line++)
          line_set[line] = cur_set;
      end
      outcome_a[0]++;
    end else begin
      outcome_b[0]++;
    end
    must_land = k >= 2;
    must_not_land = k < 0;
    if (break_expect && k < 100000) begin
      must_land = k < 0;
      must_not_land = k >= 2;
    end
    if (must_land && !landed)
      fail($sformatf("hresetn: the commit did not land (APPLY_LINE %0d), expected it to land%s%s", apply,
                     pick(break_expect, " (+break=expect)", ", the core had seen it"), where));
    if (must_not_land && landed)
      fail($sformatf("hresetn: the commit landed (APPLY_LINE %0d), expected no landing%s%s", apply,
                     pick(break_expect, " (+break=expect)", ", it was cut inside its CTRL write"), where));
    read_status(status);
    expect_bits(status, (32'h1 << CORE_READY) | (32'h1 << STREAMING),
                (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED) | (32'h1 << QUIESCED) | (32'h1 << STREAMING) | (32'h1 << FAULT),
                "hresetn: STATUS after the commit");
  endtask

  // core_rst_n alone: if the AHB side has not seen the acknowledge, the
  // request is served after the initialization and lands (CFG_NEEDED
  // clears), otherwise the handshake ends without a landing. The handshake
  // ends with COMMIT_DONE either way. The core then restarts with the new
  // set (committed again if it did not land).
  task automatic commit_outcome_core(int k, bit write_error, int slot);
    logic [31:0] status;
    logic [31:0] int_status;
    logic [31:0] word;
    bit landed;
    bit must_land;
    bit must_not_land;
    real met;
    // a request that the AHB side still holds may land as soon as the core
    // has initialized
    if (!write_error)
      arm_landing(release_time);
    poll((32'h1 << CORE_READY) | (32'h1 << COMMIT_BUSY), 32'h1 << CORE_READY, 700, {where, " after the cut"}, met);
    q_clear();
    q_add(1'b0, ADDR_STATUS, 32'h0);
    q_add(1'b0, ADDR_INT_STATUS, 32'h0);
    q_add(1'b0, 12'h040, 32'h0);
    bus_execute();
    status = q_rdata[0];
    int_status = q_rdata[1];
    word = q_rdata[2];
    landed = !status[CFG_NEEDED];
    if (landed)
      ceiling_time = q_time[0];
    if (word !== set_words[1 - commit_old][16])
      fail($sformatf("core reset: settings word 16 reads %h, the host wrote %h%s", word, set_words[1 - commit_old][16], where));
    if (write_error) begin
      if (landed || int_status[INT_COMMIT_DONE])
        fail($sformatf("core reset: a refused commit landed or ended (STATUS %h INT_STATUS %h)%s", status, int_status, where));
    end else begin
      if (!int_status[INT_COMMIT_DONE])
        fail($sformatf("core reset: INT_STATUS %h without COMMIT_DONE after the cut%s", int_status, where));
      // The request rises at the end of the write's data phase. The core
      // registers its acknowledge two core clocks later at the earliest, so
      // the host's first synchronizer stage can capture it at the second
      // rising edge of hclk after the write at the earliest: a reset before
      // it clears the acknowledge unseen. The host sees the acknowledge at
      // most 82 ns (4.2 cycles) after the request rose.
      must_land = k <= 0;
      must_not_land = k >= 5;
      if (break_expect) begin
        must_land = k >= 5;
        must_not_land = k <= 0;
      end
      if (must_land && !landed)
        fail($sformatf("core reset: the commit did not land after the reset (STATUS %h), expected it to%s%s", status,
                       pick(break_expect, " (+break=expect)", ": the host had not seen its acknowledge, so it must be served"), where));
      if (must_not_land && landed)
        fail($sformatf("core reset: the commit landed after the reset (STATUS %h), expected no landing%s%s", status,
                       pick(break_expect, " (+break=expect)", ": the host had seen its acknowledge"), where));
    end
    if (!landed)
      expect_bits(status, 32'h0, 32'h1 << STREAMING, "core reset: STATUS before front line 0");
    if (landed)
      outcome_a[slot]++;
    else
      outcome_b[slot]++;
    cur_set = 1 - commit_old;
    if (!landed) begin
      // the settings words keep the new set across core_rst_n
      ahb_write(ADDR_CTRL, CTRL_COMMIT);
      arm_landing(q_time[0]);
      poll((32'h1 << COMMIT_BUSY) | (32'h1 << CFG_NEEDED), 32'h0, 400, {where, " commit after the cut"}, met);
      ceiling_time = met;
    end
  endtask

  // Both resets: registers as after power-up, settings words 0, no landing.
  task automatic commit_outcome_both(int k, int slot);
    check_fresh({where, " after the resets"});
    outcome_b[slot]++;
    commit_fresh(1 - commit_old, where);
  endtask

  task automatic sweep_commit();
    real end_time;
    real met;
    int apply_before;
    int length;
    int k;
    // measure
    where = " (commit, measured)";
    snapshot(where);
    apply_before = int'(words[W_APPLY_LINE]);
    commit_start(end_time);
    commit_write(0);
    poll_bit(COMMIT_BUSY, 1'b0, 3 * LINE_CLOCKS / 2, where);
    length = $rtoi((p_met_time - q_time[0]) / HCLK_PERIOD + 0.5);
    if (q_time[0] < end_time - 0.01 || q_time[0] > end_time + 0.01)
      fail($sformatf("bench: the CTRL write ended at %0.1f ns, predicted %0.1f ns", q_time[0], end_time));
    lengths[0] = length;
    note($sformatf("commit in traffic: handshake %0d hclk cycles from the end of the CTRL write to COMMIT_BUSY low", length));
    commit_outcome_host(100000, apply_before);
    outcome_a[0] = 0;
    first_offset[0] = kmin > -PRE ? kmin : -PRE;
    for (k = first_offset[0]; k <= length + 3 && k <= kmax; k++) begin
      bit write_error;
      where = $sformatf(" (commit cut at offset %0d)", k);
      if (kind == 0) begin
        snapshot(where);
        apply_before = int'(words[W_APPLY_LINE]);
      end
      commit_start(end_time);
      fork
        begin
          cut_wait(end_time, k);
          apply_reset(kind);
        end
        commit_write(cut_response(k));
      join
      write_error = kind == 1 && first_error;
      cuts[0]++;
      last_offset[0] = k;
      if (k % 100 == 0)
        note($sformatf("%s: offset %0d of %0d", transfer_names[0], k, lengths[0] + 3));
      case (kind)
        0: commit_outcome_host(k, apply_before);
        1: commit_outcome_core(k, write_error, 0);
        default: commit_outcome_both(k, 0);
      endcase
      if (kind != 0) begin
        check_restart(where);
        if (word_every > 0 && k % word_every == 0)
          wait_position(s0 + VALVE_DELAY + 2, 20);
      end
      if (finished)
        break;
    end
  endtask


  // SNAPSHOT
  // Offset k as for the commit, from the end of a CTRL write of SNAPSHOT
  // with SNAPSHOT_CLEAR, written at clock 1,000 of a line.
  // hresetn alone: the copies read 0 until the next snapshot. That snapshot
  // (no clear, in the same line) shows every counter at most one line's
  // worth if the core took the cut one, and every counter at four lines'
  // worth or more (the clear before) if not: the clear is whole.
  // The core takes it if the cut comes two or more cycles after the write,
  // and not if it comes inside the write.
  // core_rst_n alone: the copies are either the snapshot from before the
  // reset (the host had seen the acknowledge: FRONT_LINE of the write's
  // line, F_OBJECTS counting) or one served after the initialization
  // (counters cleared, no line), never a mix; served if the cut came before
  // the host could see the acknowledge (offset 0 or less), not if after it
  // (5 or more). SNAPSHOT_DONE either way.
  // Both: registers as after power-up.
  task automatic snapshot_start(output real end_time);
    int line;
    poll((32'h1 << SNAPSHOT_BUSY) | (32'h1 << COMMIT_BUSY), 32'h0, 3 * LINE_CLOCKS / 2, {where, " busy before the snapshot"},
         end_time);
    ahb_write(ADDR_INT_STATUS, 32'h1F);
    wait_phase(SNAPSHOT_PHASE, line);
    @(negedge hclk);
    end_time = $realtime + 10.0 + 2.0 * HCLK_PERIOD;
  endtask

  task automatic snapshot_write(int expect_response);
    q_clear();
    q_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT | 32'h4, expect_response);
    q_start_now = 1'b1;
    bus_execute();
    first_error = q_err[0] === 1'b1;
    if (kind == 1 && q_err[0] === 1'b0 && expect_response == 2)
      okay_in_core_reset++;
  endtask

  // Cleared counters and the line words of a core before front line 0. The
  // specification gives 0xFFFF for FRONT_LINE and REAR_LINE there; the main
  // bench's core_reset run expects 0, which the design gives. Both are taken,
  // and 0 is counted as a note.
  int line_word_zero = 0;

  function automatic bit copies_cleared(bit note_zero = 1'b1);
    for (int index = 0; index < W_FRONT_LINE; index++)
      if (words[index] !== 32'h0)
        return 1'b0;
    if (words[W_RQ_PEAK] !== 32'h0)
      return 1'b0;
    if (words[W_FRONT_LINE] === 32'hFFFF && words[W_REAR_LINE] === 32'hFFFF)
      return 1'b1;
    if (words[W_FRONT_LINE] === 32'h0 && words[W_REAR_LINE] === 32'h0) begin
      if (note_zero)
        line_word_zero++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string words_text();
    string text;
    text = "";
    for (int index = 0; index < STATUS_WORDS; index++)
      text = {text, $sformatf(" %0h", words[index])};
    return text;
  endfunction

  task automatic sweep_snapshot();
    real end_time;
    int length;
    int k;
    int line_at_write;
    where = " (snapshot, measured)";
    snapshot_start(end_time);
    snapshot_write(0);
    poll_bit(SNAPSHOT_BUSY, 1'b0, 200, where);
    length = $rtoi((p_met_time - q_time[0]) / HCLK_PERIOD + 0.5);
    lengths[1] = length;
    note($sformatf("snapshot: handshake %0d hclk cycles from the end of the CTRL write to SNAPSHOT_BUSY low", length));
    first_offset[1] = kmin > -PRE ? kmin : -PRE;
    for (k = first_offset[1]; k <= length + 3 && k <= kmax; k++) begin
      logic [31:0] int_status;
      where = $sformatf(" (snapshot cut at offset %0d)", k);
      if (kind == 0)
        wait_position(s_line + 4, 0);
      snapshot_start(end_time);
      line_at_write = s_line - s0;
      fork
        begin
          cut_wait(end_time, k);
          apply_reset(kind);
        end
        snapshot_write(cut_response(k));
      join
      cuts[1]++;
      last_offset[1] = k;
      if (k % 100 == 0)
        note($sformatf("%s: offset %0d of %0d", transfer_names[1], k, lengths[1] + 3));
      case (kind)
        0: begin
          bit cleared;
          bit counting;
          bit must_clear;
          bit must_not_clear;
          expect_bits(first_status, (32'h1 << CORE_READY) | (32'h1 << STREAMING),
                      (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY) | (32'h1 << STREAMING),
                      "hresetn: STATUS in the first cycles (the core runs on)");
          poll_bit(SNAPSHOT_BUSY, 1'b0, 200, {where, " after the cut"});
          read_words(where);
          for (int index = 0; index < STATUS_WORDS; index++)
            if (words[index] !== 32'h0)
              fail($sformatf("hresetn: STATUS_WORD[%0d] reads %h after hresetn, before a new snapshot%s", index, words[index], where));
          snapshot(where);
          if (s_line - s0 != line_at_write)
            fail($sformatf("bench: the snapshot after the cut came in line %0d, not in the line of the cut%s", s_line - s0, where));
          if (words[W_FRONT_LINE] !== 32'(line_at_write & 12'hFFF))
            fail($sformatf("hresetn: snapshot after the cut shows FRONT_LINE %0d in front line %0d%s", words[W_FRONT_LINE],
                           line_at_write, where));
          // When inside a line objects close and are decided is free, so the
          // counts are told apart by size: at most one line's worth (11 a
          // view, 22 rejects) since a clear at the cut, at least four lines'
          // worth (36, 72) since the clear before it.
          cleared = words[W_F_OBJECTS] <= 11 && words[W_R_OBJECTS] <= 11 && words[19] <= 11 && words[20] <= 11 && words[21] <= 22;
          counting = words[W_F_OBJECTS] >= 36 && words[W_R_OBJECTS] >= 36 && words[19] >= 36 && words[20] >= 36 && words[21] >= 72;
          for (int index = 0; index <= W_LATE_REJECT; index++)
            if (words[index] !== 32'h0)
              fail($sformatf("hresetn: fault counter %0d is %0d after the cut%s", index, words[index], where));
          if (!cleared && !counting)
            fail($sformatf("hresetn: counters neither all cleared at the cut nor all counting since the clear before:%s%s",
                           words_text(), where));
          must_clear = k >= 2;
          must_not_clear = k < 0;
          if (break_expect) begin
            must_clear = k < 0;
            must_not_clear = k >= 2;
          end
          if (must_clear && !cleared)
            fail($sformatf("hresetn: the counters were not cleared, expected the core to take the snapshot with clear%s%s",
                           pick(break_expect, " (+break=expect)", ", it had seen it"), where));
          if (must_not_clear && cleared)
            fail($sformatf("hresetn: the counters were cleared, expected no snapshot%s%s",
                           pick(break_expect, " (+break=expect)", ", it was cut inside its CTRL write"), where));
          if (cleared)
            outcome_a[1]++;
          else
            outcome_b[1]++;
        end
        1: begin
          bit cleared;
          bit must_serve;
          bit must_not_serve;
          real met;
          poll((32'h1 << CORE_READY) | (32'h1 << SNAPSHOT_BUSY), 32'h1 << CORE_READY, 700, {where, " after the cut"}, met);
          ahb_read(ADDR_INT_STATUS, int_status);
          read_words(where);
          cleared = copies_cleared();
          if (show_words)
            note($sformatf("core reset: copies after the snapshot cut:%s (front line at the write %0d)%s", words_text(), line_at_write,
                           where));
          if (first_error) begin
            if (int_status[INT_SNAPSHOT_DONE])
              fail($sformatf("core reset: a refused snapshot ended with SNAPSHOT_DONE%s", where));
          end else begin
            if (!int_status[INT_SNAPSHOT_DONE])
              fail($sformatf("core reset: INT_STATUS %h without SNAPSHOT_DONE after the cut%s", int_status, where));
            if (!cleared) begin
              bit whole;
              whole = words[W_FRONT_LINE] === 32'(line_at_write & 12'hFFF) && words[W_F_OBJECTS] !== 32'h0;
              for (int index = 0; index <= W_LATE_REJECT; index++)
                if (words[index] !== 32'h0)
                  whole = 1'b0;
              if (!whole)
                fail($sformatf("core reset: the copies are neither cleared nor the snapshot of front line %0d:%s%s", line_at_write,
                               words_text(), where));
            end
            must_serve = k <= 0;
            must_not_serve = k >= 5;
            if (break_expect) begin
              must_serve = k >= 5;
              must_not_serve = k <= 0;
            end
            if (must_serve && !cleared)
              fail($sformatf("core reset: the copies are from before the reset, expected a snapshot served after the initialization%s:%s%s",
                             pick(break_expect, " (+break=expect)", " (the host had not seen the acknowledge)"), words_text(), where));
            if (must_not_serve && cleared)
              fail($sformatf("core reset: a snapshot was served after the initialization, expected the copies from before the reset%s%s",
                             pick(break_expect, " (+break=expect)", " (the host had seen the acknowledge)"), where));
          end
          if (cleared)
            outcome_b[1]++;
          else
            outcome_a[1]++;
          commit_fresh(cur_set, where);
          check_restart(where);
        end
        default: begin
          check_fresh({where, " after the resets"});
          outcome_b[1]++;
          commit_fresh(cur_set, where);
          check_restart(where);
        end
      endcase
      if (kind != 0 && word_every > 0 && k % word_every == 0)
        wait_position(s0 + VALVE_DELAY + 2, 20);
      if (finished)
        break;
    end
  endtask

  // FIRST COMMIT
  // A commit on a core that waits for its first commit after a quiesce: it
  // lands at once, the handshake is short, and front line 0 follows at the
  // next line start. Offset k as for the commit in traffic.
  // hresetn alone: it lands (CFG_NEEDED clears) if the core had seen the
  // request, two or more cycles after the write, and not if cut inside the
  // write; then line 0 and every later word with the new set. core_rst_n
  // alone and both: as for the commit in traffic.
  task automatic first_start(output real end_time);
    int line;
    real met;
    poll((32'h1 << COMMIT_BUSY) | (32'h1 << SNAPSHOT_BUSY) | (32'h1 << CORE_READY), 32'h1 << CORE_READY, 3 * LINE_CLOCKS / 2,
         {where, " busy before the quiesce"}, met);
    if (s_phase > LINE_CLOCKS - 40 || s_phase < 40)
      wait_phase(40, line);
    ahb_write(ADDR_CTRL, CTRL_QUIESCE);
    stop_core_view($realtime);
    poll_bit(QUIESCED, 1'b1, 60, {where, " quiesce"});
    ahb_write(ADDR_CTRL, 32'h0);
    wait_reinit(where);
    commit_old = cur_set;
    write_set(1 - cur_set);
    ahb_write(ADDR_INT_STATUS, 32'h1F);
    @(negedge hclk);
    end_time = $realtime + 10.0 + 2.0 * HCLK_PERIOD;
    // the request may rise at the end of the wait state
    arm_landing(end_time - HCLK_PERIOD);
  endtask

  task automatic first_outcome_host(int k);
    logic [31:0] status;
    bit landed;
    bit must_land;
    bit must_not_land;
    real met;
    poll_bit(COMMIT_BUSY, 1'b0, 200, {where, " after the cut"});
    ahb_read(ADDR_STATUS, status);
    landed = !status[CFG_NEEDED];
    must_land = k >= 2;
    must_not_land = k < 0;
    if (break_expect) begin
      must_land = k < 0;
      must_not_land = k >= 2;
    end
    if (must_land && !landed)
      fail($sformatf("hresetn: the first commit did not land (STATUS %h), expected it to land%s%s", status,
                     pick(break_expect, " (+break=expect)", ", the core had seen it"), where));
    if (must_not_land && landed)
      fail($sformatf("hresetn: the first commit landed (STATUS %h), expected no landing%s%s", status,
                     pick(break_expect, " (+break=expect)", ", it was cut inside its CTRL write"), where));
    expect_bits(status, 32'h1 << CORE_READY, (32'h1 << CORE_READY) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY) | (32'h1 << COMMIT_BUSY),
                "hresetn: STATUS after the first commit");
    if (landed) begin
      outcome_a[3]++;
      cur_set = 1 - commit_old;
      ceiling_time = q_time[0];
    end else begin
      outcome_b[3]++;
      commit_fresh(1 - commit_old, where);
    end
  endtask

  task automatic sweep_first_commit();
    real end_time;
    int length;
    int k;
    where = " (first commit, measured)";
    first_start(end_time);
    commit_write(0);
    cur_set = 1 - commit_old;
    poll_bit(COMMIT_BUSY, 1'b0, 200, where);
    length = $rtoi((p_met_time - q_time[0]) / HCLK_PERIOD + 0.5);
    ceiling_time = p_met_time;
    lengths[3] = length;
    note($sformatf("first commit: handshake %0d hclk cycles from the end of the CTRL write to COMMIT_BUSY low", length));
    check_restart(where, 1'b0);
    first_offset[3] = kmin > -PRE ? kmin : -PRE;
    for (k = first_offset[3]; k <= length + 3 && k <= kmax; k++) begin
      bit write_error;
      where = $sformatf(" (first commit cut at offset %0d)", k);
      first_start(end_time);
      fork
        begin
          cut_wait(end_time, k);
          apply_reset(kind);
        end
        commit_write(cut_response(k));
      join
      write_error = kind == 1 && first_error;
      cuts[3]++;
      last_offset[3] = k;
      if (k % 100 == 0)
        note($sformatf("%s: offset %0d of %0d", transfer_names[3], k, lengths[3] + 3));
      case (kind)
        0: first_outcome_host(k);
        1: commit_outcome_core(k, write_error, 3);
        default: commit_outcome_both(k, 3);
      endcase
      check_restart(where, kind != 0);
      if (word_every > 0 && k % word_every == 0)
        wait_position(s0 + VALVE_DELAY + 2, 20);
      if (finished)
        break;
    end
  endtask

  // BIST
  // From a quiesced core, BIST_START. Offset k runs from the end of that
  // write to three cycles after BIST_BUSY fell, so the request, the march
  // and the return of the result are all cut (about 2,600 core clocks).
  // hresetn alone clears QUIESCE. A BIST that the core has started finishes
  // first, then the core re-initializes; BIST_RESULT (PASS) and BIST_DONE
  // are set when a BIST ends after hresetn, and stay 0 when none runs after
  // it. Around the end of the march, where the BIST may end inside the reset
  // or its synchronizers, either is allowed, but BIST_RESULT and BIST_DONE
  // must agree.
  // core_rst_n alone: QUIESCE stays set on the hclk side. BIST_RESULT,
  // cleared by an hresetn before each cut (the core runs on through it), is
  // then 0 or PASS, never a failing macro, and PASS when the BIST ended
  // before the cut. The host clears QUIESCE once BIST_BUSY is low.
  // Both: registers as after power-up, no BIST after the resets.
  int bist_end_margin = 12;
  int aborted_done = 0;   // BIST_DONE without a result after core_rst_n

  task automatic bist_start(output real end_time);
    int line;
    poll((32'h1 << COMMIT_BUSY) | (32'h1 << SNAPSHOT_BUSY) | (32'h1 << CORE_READY), 32'h1 << CORE_READY, 3 * LINE_CLOCKS / 2,
         {where, " busy before the quiesce"}, end_time);
    if (kind == 1) begin
      #(0.3 * HCLK_PERIOD);
      hresetn = 1'b0;
      host_release();
      host_first_cycles();
    end
    // no line start near the quiesce, so no word is due after it
    if (s_phase > LINE_CLOCKS - 40 || s_phase < 40)
      wait_phase(40, line);
    ahb_write(ADDR_CTRL, CTRL_QUIESCE);
    stop_core_view($realtime);
    poll_bit(QUIESCED, 1'b1, 60, {where, " quiesce"});
    ahb_write(ADDR_INT_STATUS, 32'h1F);
    @(negedge hclk);
    end_time = $realtime + 10.0 + 2.0 * HCLK_PERIOD;
  endtask

  task automatic bist_write(int expect_response);
    q_clear();
    q_add(1'b1, ADDR_CTRL, CTRL_BIST_START | CTRL_QUIESCE, expect_response);
    q_start_now = 1'b1;
    bus_execute();
    first_error = q_err[0] === 1'b1;
    if (kind == 1 && q_err[0] === 1'b0 && expect_response == 2)
      okay_in_core_reset++;
  endtask

  // Waits for the end of a quiesce and the core's re-initialization.
  bit reinit_busy_seen = 1'b0;   // BIST_BUSY read 1 while waiting for the end of the quiesce
  task automatic wait_reinit(string what);
    real met;
    logic [31:0] status;
    poll((32'h1 << QUIESCED) | (32'h1 << BIST_BUSY), 32'h0, 1500, {what, ": end of quiesce"}, met);
    reinit_busy_seen = p_busy_seen;
    repeat (8) @(posedge hclk);
    poll((32'h1 << CORE_READY) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY), 32'h1 << CORE_READY, 400,
         {what, ": re-initialization"}, met);
    read_status(status);
    expect_bits(status, (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED),
                (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY) | (32'h1 << STREAMING)
                | (32'h1 << COMMIT_BUSY),
                {what, ": STATUS after the re-initialization"});
  endtask

  // Leaves quiesce once BIST is over, and commits on the re-initialized core.
  task automatic bist_resume(string what);
    poll_bit(BIST_BUSY, 1'b0, 1500, {what, ": BIST over"});
    ahb_write(ADDR_CTRL, 32'h0);
    wait_reinit(what);
    commit_fresh(cur_set, what);
  endtask

  task automatic sweep_bist();
    real end_time;
    real met;
    int length;
    int k;
    logic [31:0] result;
    logic [31:0] int_status;
    where = " (BIST, measured)";
    bist_start(end_time);
    bist_write(0);
    poll_bit(BIST_BUSY, 1'b0, 1500, where);
    length = $rtoi((p_met_time - q_time[0]) / HCLK_PERIOD + 0.5);
    lengths[2] = length;
    note($sformatf("BIST: %0d hclk cycles from the end of the BIST_START write to BIST_BUSY low", length));
    ahb_read(ADDR_BIST_RESULT, result);
    if (result !== BIST_PASSED)
      fail($sformatf("BIST: BIST_RESULT %h after a BIST without reset%s", result, where));
    bist_resume(where);
    check_restart(where, 1'b0);
    first_offset[2] = kmin > -PRE ? kmin : -PRE;
    first_int_allowed = 32'hF;
    first_result_free = 1'b1;
    for (k = first_offset[2]; k <= length + 3 && k <= kmax; k++) begin
      where = $sformatf(" (BIST cut at offset %0d)", k);
      bist_start(end_time);
      fork
        begin
          cut_wait(end_time, k);
          apply_reset(kind);
        end
        bist_write(cut_response(k));
      join
      cuts[2]++;
      last_offset[2] = k;
      if (k % 100 == 0)
        note($sformatf("%s: offset %0d of %0d", transfer_names[2], k, lengths[2] + 3));
      case (kind)
        0: begin
          bit busy_after;
          wait_reinit(where);
          busy_after = reinit_busy_seen;   // BIST_BUSY in a read at least 14 cycles after the release
          q_clear();
          q_add(1'b0, ADDR_BIST_RESULT, 32'h0);
          q_add(1'b0, ADDR_INT_STATUS, 32'h0);
          q_add(1'b0, ADDR_CTRL, 32'h0);
          bus_execute();
          result = q_rdata[0];
          int_status = q_rdata[1];
          if (result !== 32'h0 && result !== BIST_PASSED)
            fail($sformatf("hresetn: BIST_RESULT %h after the cut%s", result, where));
          if ((result === BIST_PASSED) != (int_status[INT_BIST_DONE] === 1'b1))
            fail($sformatf("hresetn: BIST_RESULT %h with INT_STATUS %h%s", result, int_status, where));
          if (q_rdata[2] !== 32'h0)
            fail($sformatf("hresetn: CTRL %h after the cut, QUIESCE must be cleared%s", q_rdata[2], where));
          if (busy_after && result !== BIST_PASSED)
            fail($sformatf("hresetn: a BIST that ran on after hresetn left BIST_RESULT %h%s", result, where));
          if (k < 0 && (busy_after || first_status[BIST_BUSY] === 1'b1 || result !== 32'h0))
            fail($sformatf("hresetn: a BIST_START cut inside its write started a BIST (BIST_RESULT %h)%s", result, where));
          if (k >= 2 && k < length - bist_end_margin && result !== BIST_PASSED)
            fail($sformatf("hresetn: a BIST that the core had started did not end with a result (BIST_RESULT %h)%s", result, where));
          if (k >= length + 2 && result !== 32'h0)
            fail($sformatf("hresetn: BIST_RESULT %h, but the BIST had ended before hresetn%s", result, where));
          if (result === BIST_PASSED)
            outcome_a[2]++;
          else
            outcome_b[2]++;
          commit_fresh(cur_set, where);
        end
        1: begin
          poll((32'h1 << CORE_READY) | (32'h1 << BIST_BUSY), 32'h1 << CORE_READY, 1500, {where, " after the cut"}, met);
          q_clear();
          q_add(1'b0, ADDR_BIST_RESULT, 32'h0);
          q_add(1'b0, ADDR_INT_STATUS, 32'h0);
          q_add(1'b0, ADDR_CTRL, 32'h0);
          bus_execute();
          result = q_rdata[0];
          int_status = q_rdata[1];
          if (result !== 32'h0 && result !== BIST_PASSED)
            fail($sformatf("core reset: BIST_RESULT %h after the cut%s", result, where));
          // A BIST that core_rst_n aborts may raise BIST_DONE without a result
          // (the specification does not say whether it "ends").
          if (result === BIST_PASSED && int_status[INT_BIST_DONE] !== 1'b1)
            fail($sformatf("core reset: BIST_RESULT %h with INT_STATUS %h%s", result, int_status, where));
          if (result !== BIST_PASSED && int_status[INT_BIST_DONE] === 1'b1)
            aborted_done++;
          if (k >= length + 2 && result !== BIST_PASSED)
            fail($sformatf("core reset: BIST_RESULT %h after a BIST that ended before the cut%s", result, where));
          if (first_error && result !== 32'h0)
            fail($sformatf("core reset: BIST_RESULT %h after a refused BIST_START%s", result, where));
          if (q_rdata[2] !== CTRL_QUIESCE)
            fail($sformatf("core reset: CTRL %h after the cut, QUIESCE must stay%s", q_rdata[2], where));
          if (result === BIST_PASSED)
            outcome_a[2]++;
          else
            outcome_b[2]++;
          bist_resume(where);
        end
        default: begin
          check_fresh({where, " after the resets"});
          if (p_busy_seen)
            fail($sformatf("both resets: BIST_BUSY after the resets%s", where));
          outcome_b[2]++;
          commit_fresh(cur_set, where);
        end
      endcase
      check_restart(where, kind != 0);
      if (word_every > 0 && k % word_every == 0)
        wait_position(s0 + VALVE_DELAY + 2, 20);
      if (finished)
        break;
    end
  endtask

  // QUIESCE IN A COMMIT
  // A commit in traffic as above, and QUIESCE written with its address phase
  // in the hclk cycle that starts k cycles after the end of the CTRL write
  // of COMMIT (k = -1: right behind it), up to three cycles after the
  // commit's own length. Alone, a clear of QUIESCE follows at once and must
  // be refused while the commit is in flight, the commit lands within the
  // bound with COMMIT_DONE, and a snapshot in the quiesce shows APPLY_LINE 0
  // unless the commit had applied in traffic first. With the reset, it falls
  // two cycles after the QUIESCE write, when the core has seen QUIESCE:
  // hresetn clears QUIESCE, the core re-initializes and the streams stay
  // ignored until the next COMMIT, also when the commit lands in the
  // re-initialization; core_rst_n leaves QUIESCE set, ends the handshake with
  // COMMIT_DONE and the core quiesces again; both resets leave the registers
  // as after power-up. Every cut ends with the host clearing QUIESCE,
  // committing the new set and checking the restart.
  localparam int QUIESCE_LAND_CLOCKS = 40;
  int quiesce_land_max = 0;       // hclk cycles from the QUIESCE write to COMMIT_BUSY low, alone
  int quiesce_land_bound = 0;
  int quiesce_length = -1;
  int apply_misses = 0;           // snapshots with an APPLY_LINE that the rules do not give

  // The first wrong APPLY_LINE fails, later ones are counted and fail once
  // more at the end, so that the sweep runs to its end.
  function automatic void apply_miss(string text);
    apply_misses++;
    if (apply_misses == 1)
      fail(text);
  endfunction

  // A commit of the set in use, in traffic, so that APPLY_LINE holds a line
  // other than 0 before the next cut: a commit ended by QUIESCE must then
  // change it to 0.
  task automatic commit_same();
    int line;
    real met;
    poll_bit(COMMIT_BUSY, 1'b0, 3 * LINE_CLOCKS / 2, {where, " busy before the commit in traffic"});
    wait_phase(300, line);
    ahb_write(ADDR_CTRL, CTRL_COMMIT);
    poll_bit(COMMIT_BUSY, 1'b0, 3 * LINE_CLOCKS / 2, {where, " commit in traffic"});
    wait_position(line + 2, 300);
  endtask

  function automatic real core_clocks(int count);
    return CORE_PERIOD * real'(count);
  endfunction

  // Writes QUIESCE at offset k of the commit in flight and returns the end
  // of that write. Alone, a clear of QUIESCE and a STATUS read follow.
  task automatic quiesce_write(int k, bit alone, real end_time, output real quiesce_end, output int first);
    real predicted;
    q_clear();
    first = 0;
    if (k < 0) begin
      q_add(1'b1, ADDR_CTRL, CTRL_COMMIT, 0);
      first = 1;
      predicted = end_time + 2.0 * HCLK_PERIOD;
    end else begin
      commit_write(0);
      q_clear();
      if (end_time + HCLK_PERIOD * real'(k) + HCLK_PERIOD / 2.0 > $realtime)
        #(end_time + HCLK_PERIOD * real'(k) + HCLK_PERIOD / 2.0 - $realtime);
      predicted = $realtime + 10.0 + 2.0 * HCLK_PERIOD;
    end
    q_add(1'b1, ADDR_CTRL, CTRL_QUIESCE, 0);
    if (alone) begin
      q_add(1'b1, ADDR_CTRL, 32'h0, 2);
      q_add(1'b0, ADDR_STATUS, 32'h0);
    end
    // a line start before the core sees QUIESCE may still give its word
    grace_until = predicted + core_clocks(6);
    stop_core_view($realtime);
    q_start_now = 1'b1;
    bus_execute();
    quiesce_end = q_time[first];
    if (quiesce_end < predicted - 0.01 || quiesce_end > predicted + 0.01)
      fail($sformatf("bench: the QUIESCE write ended at %0.1f ns, predicted %0.1f ns%s", quiesce_end, predicted, where));
  endtask

  task automatic quiesce_alone(int k, real quiesce_end, int first);
    bit refused;
    real met;
    logic [31:0] status;
    int cycles;
    int apply;
    refused = q_err[first + 1] === 1'b1;
    if (k <= quiesce_length - 8 && refused == break_expect)
      fail($sformatf("quiesce: clearing QUIESCE right after it was %s during the commit (STATUS %h after it)%s%s",
                     pick(refused, "refused", "taken"), q_rdata[first + 2], pick(break_expect, " (+break=expect)", ""), where));
    if (k >= quiesce_length + 1 && refused)
      fail($sformatf("quiesce: clearing QUIESCE refused after the commit had ended%s", where));
    if (refused) begin
      outcome_a[4]++;
      poll_bit(COMMIT_BUSY, 1'b0, 200, {where, " commit ended by QUIESCE"});
      cycles = $rtoi($ceil((p_met_time - quiesce_end) / HCLK_PERIOD - 0.01));
      if (cycles > quiesce_land_max)
        quiesce_land_max = cycles;
      if (cycles > quiesce_land_bound)
        fail($sformatf("quiesce: COMMIT_BUSY low %0d hclk cycles after the QUIESCE write, bound %0d%s", cycles,
                       quiesce_land_bound, where));
      poll_bit(QUIESCED, 1'b1, 60, {where, " quiesce"});
      q_clear();
      q_add(1'b0, ADDR_STATUS, 32'h0);
      q_add(1'b0, ADDR_INT_STATUS, 32'h0);
      q_add(1'b0, ADDR_CTRL, 32'h0);
      bus_execute();
      expect_bits(q_rdata[0], (32'h1 << CORE_READY) | (32'h1 << QUIESCED),
                  (32'h1 << CORE_READY) | (32'h1 << QUIESCED) | (32'h1 << COMMIT_BUSY) | (32'h1 << BIST_BUSY),
                  "quiesce: STATUS after the commit ended");
      expect_bits(q_rdata[1], 32'h1 << INT_COMMIT_DONE, 32'h1 << INT_COMMIT_DONE, "quiesce: INT_STATUS after the commit ended");
      expect_bits(q_rdata[2], CTRL_QUIESCE, 32'hFFFF_FFFF, "quiesce: CTRL after the refused clear");
      snapshot(where, CTRL_QUIESCE);
      read_status(status);
      expect_bits(status, 32'h1 << QUIESCED, 32'h1 << QUIESCED, "quiesce: STATUS after the snapshot in the quiesce");
      apply = int'(words[W_APPLY_LINE]);
      if ((s_line <= commit_line || quiesce_end < line_time[commit_line + 1]) && apply != 0)
        apply_miss($sformatf("quiesce: APPLY_LINE %0d after a commit ended by QUIESCE before it could apply, expected 0%s", apply, where));
      else if (apply != 0 && apply != ((commit_line + 1 - s0) & 12'hFFF) && apply != ((commit_line + 2 - s0) & 12'hFFF))
        apply_miss($sformatf("quiesce: APPLY_LINE %0d, expected 0 or the apply line in traffic (front line %0d or %0d, QUIESCE %0.1f ns after the start of the first)%s",
                       apply, commit_line + 1 - s0, commit_line + 2 - s0, quiesce_end - line_time[commit_line + 1], where));
      ahb_write(ADDR_CTRL, 32'h0, 0);
    end else begin
      outcome_b[4]++;
      read_status(status);
      expect_bits(status, 32'h0, 32'h1 << COMMIT_BUSY, "quiesce: STATUS after the clear was taken");
    end
    wait_reinit("quiesce");
  endtask

  task automatic quiesce_reset(int k, real quiesce_end);
    logic [31:0] status;
    real met;
    int apply;
    cut_wait(quiesce_end, 2);
    apply_reset(kind);
    case (kind)
      0: begin
        poll_bit(COMMIT_BUSY, 1'b0, 3 * LINE_CLOCKS / 2, {where, " after the cut"});
        wait_reinit("hresetn");
        repeat (LINE_CLOCKS) @(posedge core_clk);
        q_clear();
        q_add(1'b0, ADDR_STATUS, 32'h0);
        q_add(1'b0, ADDR_CTRL, 32'h0);
        q_add(1'b0, ADDR_INT_STATUS, 32'h0);
        bus_execute();
        expect_bits(q_rdata[0], (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED),
                    (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED) | (32'h1 << COMMIT_BUSY) | (32'h1 << QUIESCED) | (32'h1 << STREAMING),
                    "hresetn: STATUS a line after the quiesce that ended the commit (streams ignored)");
        expect_bits(q_rdata[1], 32'h0, 32'hFFFF_FFFF, "hresetn: CTRL after the cut");
        if (q_rdata[2][INT_COMMIT_DONE])
          outcome_a[5]++;
        else
          outcome_b[5]++;
        snapshot(where);
        apply = int'(words[W_APPLY_LINE]);
        if ((s_line <= commit_line || quiesce_end < line_time[commit_line + 1]) && apply != 0)
          apply_miss($sformatf("hresetn: APPLY_LINE %0d after the quiesce that ended the commit, expected 0%s", apply, where));
        else if (apply != 0 && apply != ((commit_line + 1 - s0) & 12'hFFF) && apply != ((commit_line + 2 - s0) & 12'hFFF))
          apply_miss($sformatf("hresetn: APPLY_LINE %0d, expected 0 or the apply line in traffic (front line %0d or %0d, QUIESCE %0.1f ns after the start of the first)%s",
                         apply, commit_line + 1 - s0, commit_line + 2 - s0, quiesce_end - line_time[commit_line + 1], where));
      end
      1: begin
        poll((32'h1 << CORE_READY) | (32'h1 << COMMIT_BUSY), 32'h1 << CORE_READY, 700, {where, " after the cut"}, met);
        poll_bit(QUIESCED, 1'b1, 100, {where, " quiesce again after the initialization"});
        q_clear();
        q_add(1'b0, ADDR_STATUS, 32'h0);
        q_add(1'b0, ADDR_INT_STATUS, 32'h0);
        q_add(1'b0, ADDR_CTRL, 32'h0);
        bus_execute();
        status = q_rdata[0];
        expect_bits(q_rdata[1], 32'h1 << INT_COMMIT_DONE, 32'h1 << INT_COMMIT_DONE, "core reset: INT_STATUS after the cut");
        expect_bits(q_rdata[2], CTRL_QUIESCE, 32'hFFFF_FFFF, "core reset: CTRL after the cut, QUIESCE must stay");
        expect_bits(status, 32'h1 << CORE_READY, (32'h1 << CORE_READY) | (32'h1 << COMMIT_BUSY) | (32'h1 << STREAMING),
                    "core reset: STATUS in the quiesce after the cut");
        // the host has seen the acknowledge from offset 1 on, so the request
        // is not served again
        if (k >= 1 && status[CFG_NEEDED] !== 1'b1)
          fail($sformatf("core reset: STATUS %h, the commit landed after the reset though the host had seen its acknowledge%s",
                         status, where));
        if (status[CFG_NEEDED] === 1'b0)
          outcome_a[5]++;
        else
          outcome_b[5]++;
        ahb_write(ADDR_CTRL, 32'h0, 0);
        wait_reinit("core reset");
      end
      default: begin
        check_fresh({where, " after the resets"});
        outcome_b[5]++;
      end
    endcase
  endtask

  task automatic sweep_quiesce();
    real end_time;
    real quiesce_end;
    int apply_before;
    int saved_a;
    int saved_b;
    int first;
    int k;
    // measure
    where = " (quiesce, measured commit)";
    saved_a = outcome_a[0];
    saved_b = outcome_b[0];
    snapshot(where);
    apply_before = int'(words[W_APPLY_LINE]);
    commit_start(end_time);
    commit_write(0);
    poll_bit(COMMIT_BUSY, 1'b0, 3 * LINE_CLOCKS / 2, where);
    quiesce_length = $rtoi((p_met_time - q_time[0]) / HCLK_PERIOD + 0.5);
    commit_outcome_host(100000, apply_before);
    outcome_a[0] = saved_a;
    outcome_b[0] = saved_b;
    quiesce_land_bound = $rtoi($ceil(core_clocks(QUIESCE_LAND_CLOCKS + 3) / HCLK_PERIOD)) + 5;
    note($sformatf("quiesce in a commit: commit handshake %0d hclk cycles, landing bound %0d hclk cycles after the QUIESCE write",
                   quiesce_length, quiesce_land_bound));
    first_int_allowed = 32'hF;
    for (int pass = 0; pass < 2 && !finished; pass++) begin
      lengths[4 + pass] = quiesce_length;
      first_offset[4 + pass] = kmin > -1 ? kmin : -1;
      for (k = first_offset[4 + pass]; k <= quiesce_length + 3 && k <= kmax; k++) begin
        where = $sformatf(" (QUIESCE %s at offset %0d)", pick(pass == 0, "alone", "with the reset"), k);
        if (pass == 0 || kind == 0)
          commit_same();
        commit_start(end_time);
        quiesce_write(k, pass == 0, end_time, quiesce_end, first);
        cuts[4 + pass]++;
        last_offset[4 + pass] = k;
        if (k % 100 == 0)
          note($sformatf("%s: offset %0d of %0d", transfer_names[4 + pass], k, quiesce_length + 3));
        if (pass == 0)
          quiesce_alone(k, quiesce_end, first);
        else
          quiesce_reset(k, quiesce_end);
        cur_set = 1 - commit_old;
        commit_fresh(cur_set, where);
        check_restart(where, pass == 1 && kind != 0);
        if (word_every > 0 && k % word_every == 0)
          wait_position(s0 + VALVE_DELAY + 2, 20);
        if (finished)
          break;
      end
    end
    first_int_allowed = kind == 2 ? 32'hF : 32'h7;
    if (apply_misses > 1)
      fail($sformatf("quiesce: %0d snapshots in all with an APPLY_LINE that is neither 0 nor the apply line in traffic", apply_misses));
  endtask

  // CLEAR AT THE SNAPSHOT CLOCK
  // hresetn alone, at ten points of each core clock from the rise of snap_req
  // (the end of a CTRL write of SNAPSHOT with SNAPSHOT_CLEAR at clock 1,000 of
  // a line) on. Offset c is the core clock that begins at rising edge c + 1 of
  // core_clk after the rise (c = -1: before that edge). The core first sees
  // the request in clock 1 and takes the snapshot at its end. No counter event
  // of the scene comes within 300 clocks of clock 1,000, and the line before
  // the write is short in both views, so FAULT is set when it is written.
  // A run without a reset first gives the next snapshot's counts after a
  // clear at the write (one line) and after none (three lines and the short
  // lines). After each cut every counter must read one of its two counts,
  // all the same one, and FAULT must read 0 after the clear and 1 without it.
  localparam int CLEAR_POINTS = 10;
  localparam int CLEAR_LAST = 3;
  logic [31:0] clear_counts [2][STATUS_WORDS];   // next snapshot after a clear at the write, and after none
  int clear_length = -1;
  int clear_first = 0;
  int clear_last = -2;
  int clear_cuts = 0;
  int clear_cleared [CLEAR_LAST + 2] = '{0, 0, 0, 0, 0};
  int clear_kept [CLEAR_LAST + 2] = '{0, 0, 0, 0, 0};

  function automatic real core_edge_after(real at);
    return CORE_PERIOD / 2.0 + CORE_PERIOD * $floor((at - CORE_PERIOD / 2.0) / CORE_PERIOD + 1.0);
  endfunction

  // Just after each edge, each eighth and just before each edge
  function automatic real clear_point(int point);
    case (point)
      0: return 0.001;
      4: return CORE_PERIOD / 2.0 - 0.001;
      5: return CORE_PERIOD / 2.0 + 0.001;
      9: return CORE_PERIOD - 0.001;
      default: return CORE_PERIOD * real'(point < 4 ? point : point - 1) / 8.0;
    endcase
  endfunction

  // A snapshot with clear at clock 1,000 of the next line
  task automatic clear_at_phase(string what);
    int line;
    real met;
    poll((32'h1 << SNAPSHOT_BUSY) | (32'h1 << COMMIT_BUSY), 32'h0, 3 * LINE_CLOCKS / 2, {what, " busy before the snapshot"}, met);
    wait_phase(SNAPSHOT_PHASE, line);
    snapshot(what, CTRL_SNAPSHOT_CLEAR);
  endtask

  // A short line, then the write at clock 1,000 of the line after it
  task automatic clear_start(output real end_time);
    logic [31:0] status;
    short_line = s_line + 1;
    wait_position(short_line + 1, 100);
    read_status(status);
    if (status[FAULT] !== 1'b1)
      fail($sformatf("bench: STATUS %h after the short line, FAULT expected%s", status, where));
    snapshot_start(end_time);
  endtask

  task automatic clear_write(int expect_response);
    q_clear();
    q_add(1'b1, ADDR_CTRL, CTRL_SNAPSHOT | CTRL_SNAPSHOT_CLEAR, expect_response);
    q_start_now = 1'b1;
    bus_execute();
  endtask

  function automatic void clear_judge(bit fault, int offset);
    int cleared_count;
    int kept_count;
    string odd;
    bit cleared;
    cleared_count = 0;
    kept_count = 0;
    odd = "";
    for (int index = 0; index <= W_REJECTS; index++) begin
      logic [31:0] with_clear;
      logic [31:0] without;
      with_clear = clear_counts[0][index];
      without = clear_counts[1][index];
      if (break_whole && index == W_REJECTS) begin
        with_clear++;
        without++;
      end
      if (break_whole && index == W_F_OBJECTS) begin
        with_clear = clear_counts[1][index];
        without = clear_counts[0][index];
      end
      if (words[index] === with_clear && words[index] === without)
        continue;
      if (words[index] === with_clear)
        cleared_count++;
      else if (words[index] === without)
        kept_count++;
      else
        odd = {odd, $sformatf(" word %0d reads %0d (%0d after a clear, %0d after none);", index, words[index], with_clear, without)};
    end
    if (odd != "")
      fail($sformatf("hresetn: next snapshot counts neither from the clear nor from the one before:%s%s%s", odd,
                     pick(break_whole, " (+break=whole)", ""), where));
    if (cleared_count > 0 && kept_count > 0)
      fail($sformatf("hresetn: %0d counters cleared at the cut and %0d not%s%s", cleared_count, kept_count,
                     pick(break_whole, " (+break=whole)", ""), where));
    cleared = cleared_count > 0 && kept_count == 0;
    if (fault !== (cleared == break_whole))
      fail($sformatf("hresetn: FAULT %b after the cut, but the counters were %s%s%s", fault, pick(cleared, "cleared", "not cleared"),
                     pick(break_whole, " (+break=whole)", ""), where));
    if (words[W_RQ_PEAK] !== clear_counts[cleared ? 0 : 1][W_RQ_PEAK] || words[W_APPLY_LINE] !== clear_counts[0][W_APPLY_LINE])
      fail($sformatf("hresetn: RQ_PEAK %0d APPLY_LINE %0d in the next snapshot, expected %0d and %0d%s", words[W_RQ_PEAK],
                     words[W_APPLY_LINE], clear_counts[cleared ? 0 : 1][W_RQ_PEAK], clear_counts[0][W_APPLY_LINE], where));
    if (words[W_FRONT_LINE] !== 32'((s_line - s0) & 12'hFFF) || words[W_REAR_LINE] !== words[W_FRONT_LINE])
      fail($sformatf("hresetn: FRONT_LINE %0d REAR_LINE %0d in the next snapshot in front line %0d%s", words[W_FRONT_LINE],
                     words[W_REAR_LINE], s_line - s0, where));
    if (cleared)
      clear_cleared[offset + 1]++;
    else
      clear_kept[offset + 1]++;
  endfunction

  task automatic sweep_clear();
    real end_time;
    real at;
    logic [31:0] status;
    logic [31:0] earlier [STATUS_WORDS];
    int offset;
    // measure
    where = " (clear at the snapshot clock, measured)";
    clear_at_phase(where);
    clear_start(end_time);
    clear_write(0);
    poll_bit(SNAPSHOT_BUSY, 1'b0, 200, where);
    clear_length = $rtoi((p_met_time - q_time[0]) / HCLK_PERIOD + 0.5);
    read_words(where);
    earlier = words;
    read_status(status);
    if (status[FAULT] !== 1'b0)
      fail($sformatf("bench: STATUS %h after a snapshot with clear, FAULT expected low%s", status, where));
    clear_at_phase(where);
    for (int index = 0; index < STATUS_WORDS; index++) begin
      clear_counts[0][index] = words[index];
      clear_counts[1][index] = index <= W_REJECTS ? earlier[index] + words[index] : words[index];
    end
    clear_counts[1][W_RQ_PEAK] = earlier[W_RQ_PEAK] > words[W_RQ_PEAK] ? earlier[W_RQ_PEAK] : words[W_RQ_PEAK];
    // the counts of a line must not depend on the clock of the snapshot
    for (int index = 0; index <= W_REJECTS; index++)
      if (earlier[index] !== 2 * words[index] + 32'(index == W_F_SHORT_LINE || index == W_R_SHORT_LINE))
        fail($sformatf("bench: word %0d counts %0d over two lines with a short one and %0d over the next line%s", index,
                       earlier[index], words[index], where));
    if (words[W_F_OBJECTS] === 32'h0 || words[W_REJECTS] === 32'h0)
      fail($sformatf("bench: no objects counted in a line:%s%s", words_text(), where));
    note($sformatf("clear at the snapshot clock: handshake %0d hclk cycles, a line counts%s", clear_length, words_text()));
    clear_first = kmin > -1 ? kmin : -1;
    for (offset = clear_first; offset <= CLEAR_LAST && offset <= kmax && !finished; offset++) begin
      for (int point = 0; point < CLEAR_POINTS && !finished; point++) begin
        where = $sformatf(" (hresetn %0.3f ns into core clock %0d of the snapshot with clear)", clear_point(point), offset);
        clear_start(end_time);
        at = core_edge_after(end_time) + CORE_PERIOD * real'(offset) + clear_point(point);
        // hresetn before the request rose cuts the write, as in the snapshot transfer
        if (at < end_time + 0.01) begin
          clear_write(0);
          poll_bit(SNAPSHOT_BUSY, 1'b0, 200, where);
          continue;
        end
        fork
          begin
            #(at - $realtime);
            apply_reset(0);
          end
          clear_write(0);
        join
        clear_cuts++;
        clear_last = offset;
        expect_bits(first_status, (32'h1 << CORE_READY) | (32'h1 << STREAMING),
                    (32'h1 << CORE_READY) | (32'h1 << CFG_NEEDED) | (32'h1 << QUIESCED) | (32'h1 << BIST_BUSY) | (32'h1 << STREAMING),
                    "hresetn: STATUS in the first cycles (the core runs on)");
        poll_bit(SNAPSHOT_BUSY, 1'b0, 200, {where, " after the cut"});
        read_status(status);
        read_words(where);
        for (int index = 0; index < STATUS_WORDS; index++)
          if (words[index] !== 32'h0)
            fail($sformatf("hresetn: STATUS_WORD[%0d] reads %h after hresetn, before a new snapshot%s", index, words[index], where));
        clear_at_phase(where);
        clear_judge(status[FAULT], offset);
      end
    end
    short_line = -1;
  endtask

  // CTRL COMMAND AT THE END OF ITS WAIT STATE
  // core_rst_n alone, at nine points of each hclk cycle from the falling edge
  // in the address phase of a CTRL write to the cycle after the write, so
  // that it meets the rising edge that ends the wait state, where the slave
  // decides the response, from either side. Offsets are hclk cycles from the
  // end of the write as for the commit (-2 is the wait state). Four writes:
  // COMMIT in traffic, SNAPSHOT, BIST_START on a quiesced core and QUIESCE on
  // a running one, each followed at once by reads of STATUS and CTRL. OKAY
  // must mean that the command was taken: its busy flag (or QUIESCE) is set
  // behind the write, and after the core's initialization the commit lands,
  // the snapshot is served with cleared counters, the BIST request shows
  // BIST_BUSY and BIST_DONE, or the core quiesces. ERROR must mean none of
  // these, with the copies and BIST_RESULT unchanged. A reset more than 1 ns
  // before the edge must give ERROR.
  localparam int DECISION_POINTS = 9;
  localparam int COMMANDS = 4;
  string command_names [COMMANDS] = '{"COMMIT", "SNAPSHOT", "BIST_START", "QUIESCE"};
  int decision_okay [COMMANDS] = '{0, 0, 0, 0};
  int decision_error [COMMANDS] = '{0, 0, 0, 0};
  int decision_first = 0;
  int decision_last = -4;
  int decision_cuts = 0;
  int bist_no_result = 0;           // OKAY BIST_START that ended with BIST_DONE and no result
  real latest_error = -1000.0;      // ns from the edge that ends the wait state
  real earliest_okay = 1000.0;

  // Just after the rising edge, every 2.5 ns, and just before the next. The
  // point at 10 ns moves to 10.5 ns, off the falling edge at which the bench
  // drives the bus.
  function automatic real decision_point(int point);
    case (point)
      0: return 0.001;
      4: return 10.5;
      8: return HCLK_PERIOD - 0.001;
      default: return 2.5 * real'(point);
    endcase
  endfunction

  task automatic quiesce_start(output real end_time);
    int line;
    poll((32'h1 << COMMIT_BUSY) | (32'h1 << SNAPSHOT_BUSY) | (32'h1 << CORE_READY), 32'h1 << CORE_READY, 3 * LINE_CLOCKS / 2,
         {where, " busy before the QUIESCE"}, end_time);
    ahb_write(ADDR_INT_STATUS, 32'h1F);
    wait_phase(SNAPSHOT_PHASE, line);
    @(negedge hclk);
    end_time = $realtime + 10.0 + 2.0 * HCLK_PERIOD;
  endtask

  // Signs that the command was taken, one a bit; all or none must be set
  task automatic decision_outcome(int command, bit okay, logic [31:0] status_behind, logic [31:0] ctrl_behind,
                                  logic [31:0] earlier [STATUS_WORDS], output logic [2:0] signs, output string text);
    logic [31:0] status;
    logic [31:0] int_status;
    logic [31:0] result;
    real met;
    case (command)
      0: begin
        cur_set = 1 - commit_old;
        if (okay)
          arm_landing(release_time);
        poll((32'h1 << CORE_READY) | (32'h1 << COMMIT_BUSY), 32'h1 << CORE_READY, 700, {where, " after the cut"}, met);
        q_clear();
        q_add(1'b0, ADDR_STATUS, 32'h0);
        q_add(1'b0, ADDR_INT_STATUS, 32'h0);
        bus_execute();
        status = q_rdata[0];
        int_status = q_rdata[1];
        signs = {!status[CFG_NEEDED], int_status[INT_COMMIT_DONE], status_behind[COMMIT_BUSY]};
        text = $sformatf("COMMIT_BUSY %b behind the write, COMMIT_DONE %b, CFG_NEEDED %b after the initialization",
                         status_behind[COMMIT_BUSY], int_status[INT_COMMIT_DONE], status[CFG_NEEDED]);
        if (status[CFG_NEEDED]) begin
          ahb_write(ADDR_CTRL, CTRL_COMMIT);
          arm_landing(q_time[0]);
          poll((32'h1 << COMMIT_BUSY) | (32'h1 << CFG_NEEDED), 32'h0, 400, {where, " commit after the cut"}, met);
          ceiling_time = met;
        end else begin
          ceiling_time = q_time[0];
        end
      end
      1: begin
        bit served;
        bit same;
        poll((32'h1 << CORE_READY) | (32'h1 << SNAPSHOT_BUSY), 32'h1 << CORE_READY, 700, {where, " after the cut"}, met);
        ahb_read(ADDR_INT_STATUS, int_status);
        read_words(where);
        served = copies_cleared(1'b0);
        same = 1'b1;
        for (int index = 0; index < STATUS_WORDS; index++)
          if (words[index] !== earlier[index])
            same = 1'b0;
        signs = {served, int_status[INT_SNAPSHOT_DONE], status_behind[SNAPSHOT_BUSY]};
        text = $sformatf("SNAPSHOT_BUSY %b behind the write, SNAPSHOT_DONE %b, copies %s", status_behind[SNAPSHOT_BUSY],
                         int_status[INT_SNAPSHOT_DONE], served ? "of a snapshot after the initialization"
                         : same ? "unchanged" : {"neither unchanged nor cleared:", words_text()});
        if (!served && !same)
          signs[2] = 1'bx;
        commit_fresh(cur_set, where);
      end
      2: begin
        bit busy_seen;
        poll((32'h1 << CORE_READY) | (32'h1 << BIST_BUSY), 32'h1 << CORE_READY, 1500, {where, " after the cut"}, met);
        busy_seen = p_busy_seen;
        q_clear();
        q_add(1'b0, ADDR_BIST_RESULT, 32'h0);
        q_add(1'b0, ADDR_INT_STATUS, 32'h0);
        q_add(1'b0, ADDR_CTRL, 32'h0);
        bus_execute();
        result = q_rdata[0];
        int_status = q_rdata[1];
        signs = {busy_seen, int_status[INT_BIST_DONE], status_behind[BIST_BUSY]};
        text = $sformatf("BIST_BUSY %b behind the write and %b after the reset, BIST_DONE %b, BIST_RESULT %h", status_behind[BIST_BUSY],
                         busy_seen, int_status[INT_BIST_DONE], result);
        if (result !== 32'h0 && (result !== BIST_PASSED || !okay))
          signs[2] = 1'bx;
        if (okay && result === 32'h0)
          bist_no_result++;
        if (q_rdata[2] !== CTRL_QUIESCE)
          fail($sformatf("core reset: CTRL %h after the cut, QUIESCE must stay%s", q_rdata[2], where));
        bist_resume(where);
      end
      default: begin
        poll((32'h1 << CORE_READY) | (32'h1 << COMMIT_BUSY) | (32'h1 << SNAPSHOT_BUSY) | (32'h1 << BIST_BUSY), 32'h1 << CORE_READY, 700,
             {where, " after the cut"}, met);
        repeat (20) @(posedge hclk);
        q_clear();
        q_add(1'b0, ADDR_STATUS, 32'h0);
        q_add(1'b0, ADDR_CTRL, 32'h0);
        bus_execute();
        status = q_rdata[0];
        signs = {q_rdata[1] === CTRL_QUIESCE, status[QUIESCED], ctrl_behind === CTRL_QUIESCE};
        text = $sformatf("CTRL %h behind the write and %h after the initialization, QUIESCED %b", ctrl_behind, q_rdata[1],
                         status[QUIESCED]);
        if (q_rdata[1] !== 32'h0 || status[QUIESCED]) begin
          ahb_write(ADDR_CTRL, 32'h0);
          wait_reinit(where);
        end
        commit_fresh(cur_set, where);
      end
    endcase
  endtask

  task automatic sweep_decision();
    real end_time;
    real at;
    real from_edge;
    logic [31:0] data;
    logic [31:0] earlier [STATUS_WORDS];
    logic [2:0] signs;
    string text;
    bit okay;
    decision_first = kmin > -PRE ? kmin : -PRE;
    for (int command = 0; command < COMMANDS && !finished; command++) begin
      for (int offset = decision_first; offset <= 0 && offset <= kmax && !finished; offset++) begin
        for (int point = 0; point < DECISION_POINTS && !finished; point++) begin
          if (offset == -PRE && decision_point(point) < 10.001)
            continue;
          where = $sformatf(" (%s, core_rst_n %0.3f ns into hclk cycle %0d of the write)", command_names[command], decision_point(point),
                            offset);
          case (command)
            0: begin
              commit_start(end_time);
              data = CTRL_COMMIT;
            end
            1: begin
              snapshot(where);
              earlier = words;
              snapshot_start(end_time);
              data = CTRL_SNAPSHOT;
            end
            2: begin
              bist_start(end_time);
              data = CTRL_BIST_START | CTRL_QUIESCE;
            end
            default: begin
              quiesce_start(end_time);
              data = CTRL_QUIESCE;
            end
          endcase
          at = end_time + HCLK_PERIOD * real'(offset) + decision_point(point);
          from_edge = at - (end_time - HCLK_PERIOD);
          fork
            begin
              #(at - $realtime);
              apply_reset(1);
            end
            begin
              q_clear();
              q_add(1'b1, ADDR_CTRL, data, 2);
              q_add(1'b0, ADDR_STATUS, 32'h0);
              q_add(1'b0, ADDR_CTRL, 32'h0);
              q_start_now = 1'b1;
              bus_execute();
            end
          join
          okay = q_err[0] === 1'b0;
          decision_cuts++;
          decision_last = offset;
          if (okay) begin
            decision_okay[command]++;
            if (from_edge < earliest_okay)
              earliest_okay = from_edge;
          end else begin
            decision_error[command]++;
            if (from_edge > latest_error)
              latest_error = from_edge;
          end
          if (from_edge < -1.0 && okay != break_whole)
            fail($sformatf("core reset: %s answered %s with core_rst_n %0.3f ns before the end of the wait state%s%s", command_names[command],
                           pick(okay, "OKAY", "ERROR"), -from_edge, pick(break_whole, " (+break=whole)", ""), where));
          decision_outcome(command, okay, q_rdata[1], q_rdata[2], earlier, signs, text);
          if (signs !== ((okay != break_whole) ? 3'b111 : 3'b000))
            fail($sformatf("core reset: %s answered %s, but %s%s%s", command_names[command], pick(okay, "OKAY", "ERROR"), text,
                           pick(break_whole, " (+break=whole)", ""), where));
          check_restart(where);
          if (word_every > 0 && decision_cuts % word_every == 0)
            wait_position(s0 + VALVE_DELAY + 2, 20);
        end
      end
    end
  endtask

  // A last stretch of lines, so that every run compares valve words.
  task automatic final_lines();
    int line;
    where = " (final lines)";
    line = s_line;
    wait_position(line + VALVE_DELAY + 3, 100);
  endtask

  initial begin
    string transfers;
    string value;
    bit do_commit;
    bit do_first;
    bit do_snapshot;
    bit do_bist;
    bit do_quiesce;
    bit do_clear;
    bit do_decision;
    int number;
    real started;
    if ($value$plusargs("kind=%s", kind_name)) begin
      case (kind_name)
        "host": kind = 0;
        "core": kind = 1;
        "both": kind = 2;
        default: begin
          $display("SWEEP FAIL unknown +kind=%s (host, core or both)", kind_name);
          $finish;
        end
      endcase
    end
    if (!$value$plusargs("transfers=%s", transfers))
      transfers = "commit,first,snapshot,bist,quiesce,clear,decision";
    do_commit = 1'b0;
    do_first = 1'b0;
    do_snapshot = 1'b0;
    do_bist = 1'b0;
    do_quiesce = 1'b0;
    do_clear = 1'b0;
    do_decision = 1'b0;
    begin
      string item;
      item = "";
      for (int index = 0; index <= transfers.len(); index++) begin
        if (index == transfers.len() || transfers[index] == ",") begin
          case (item)
            "commit": do_commit = 1'b1;
            "first": do_first = 1'b1;
            "snapshot": do_snapshot = 1'b1;
            "bist": do_bist = 1'b1;
            "quiesce": do_quiesce = 1'b1;
            "clear": do_clear = 1'b1;
            "decision": do_decision = 1'b1;
            default: begin
              $display("SWEEP FAIL unknown transfer '%s' in +transfers (commit, first, snapshot, bist, quiesce, clear, decision)", item);
              $finish;
            end
          endcase
          item = "";
        end else begin
          item = {item, transfers.substr(index, index)};
        end
      end
    end
    if ($value$plusargs("kmin=%d", number))
      kmin = number;
    if ($value$plusargs("kmax=%d", number))
      kmax = number;
    if ($value$plusargs("word_every=%d", number))
      word_every = number;
    if ($value$plusargs("failure_limit=%d", number))
      failure_limit = number;
    if ($value$plusargs("break=%s", value)) begin
      case (value)
        "expect": begin
          break_expect = 1'b1;
          note("+break=expect: the landing and clearing rules are turned round, this run must fail");
        end
        "whole": begin
          break_whole = 1'b1;
          note("+break=whole: the outcomes of clear and decision are expected the wrong way round, this run must fail");
        end
        "short": begin
          host_reset_cycles = 7;
          core_reset_cycles = 3;
          note("+break=short: resets one cycle shorter than the minimum");
        end
        default: begin
          $display("SWEEP FAIL unknown +break=%s (expect, whole or short)", value);
          $finish;
        end
      endcase
    end
    show_words = $test$plusargs("show_words");
    build_scene();
    note($sformatf("reset sweep: kind %s, transfers %s, seed %0d, hclk phase %0.3f ns, resets %0d hclk / %0d core_clk",
                   kind_name, transfers, seed,
                   hclk_phase, host_reset_cycles, core_reset_cycles));
    first_int_allowed = 32'hF;
    power_up();
    first_int_allowed = kind == 2 ? 32'hF : 32'h7;
    commit_fresh(0, "power-up");
    check_restart("power-up");
    if (do_commit)
      sweep_commit();
    if (do_first && !finished)
      sweep_first_commit();
    if (do_snapshot && !finished)
      sweep_snapshot();
    if (do_bist && !finished)
      sweep_bist();
    if (do_quiesce && !finished)
      sweep_quiesce();
    if (do_clear && !finished && kind == 0)
      sweep_clear();
    if (do_decision && !finished && kind == 1)
      sweep_decision();
    if (!finished)
      final_lines();
    for (int index = 0; index < 6; index++)
      if (lengths[index] >= 0)
        $display("SWEEP transfer %s: length %0d hclk cycles, cut at offsets %0d to %0d (%0d cuts, every cycle), outcomes %0d/%0d",
                 transfer_names[index], lengths[index], first_offset[index], last_offset[index], cuts[index], outcome_a[index],
                 outcome_b[index]);
    if (clear_length >= 0) begin
      string by_offset;
      by_offset = "";
      for (int offset = clear_first; offset <= clear_last; offset++)
        by_offset = {by_offset, $sformatf(" %0d:%0d/%0d", offset, clear_cleared[offset + 1], clear_kept[offset + 1])};
      $display("SWEEP transfer clear at the snapshot clock: handshake %0d hclk cycles, hresetn at %0d points of each core clock, offsets %0d to %0d (%0d cuts), cleared/not by core clock:%s",
               clear_length, CLEAR_POINTS, clear_first, clear_last, clear_cuts, by_offset);
    end
    if (decision_cuts > 0) begin
      string by_command;
      by_command = "";
      for (int command = 0; command < COMMANDS; command++)
        by_command = {by_command, $sformatf(" %s %0d/%0d", command_names[command], decision_okay[command], decision_error[command])};
      $display("SWEEP transfer CTRL command at the end of its wait state: core_rst_n at %0d points of each hclk cycle, offsets %0d to %0d (%0d cuts), OKAY/ERROR:%s; ERROR up to %0.3f ns before the edge, OKAY from %0.3f ns after it",
               DECISION_POINTS, decision_first, decision_last, decision_cuts, by_command, -latest_error, earliest_okay);
      $display("SWEEP notes: %0d of %0d BIST_START answered OKAY ended with BIST_DONE and no result, the core re-initializing when it saw the request",
               bist_no_result, decision_okay[2]);
    end
    if (quiesce_length >= 0)
      $display("SWEEP notes: QUIESCE in a commit, %0d cases alone and %0d with the reset, %0d in all; the commit ended by QUIESCE alone cleared COMMIT_BUSY at most %0d hclk cycles after the QUIESCE write (bound %0d); %0d wrong APPLY_LINE",
               cuts[4], cuts[5], cuts[4] + cuts[5], quiesce_land_max, quiesce_land_bound, apply_misses);
    $display("SWEEP valve words: %0d compared with scene words, %0d zero after a restart; %0d stream lines, %0.3f ms simulated",
             words_content, words_zero, s_line + 1, $realtime / 1.0e6);
    if (kind == 1)
      $display("SWEEP notes: %0d CTRL writes answered OKAY though core_rst_n met their last cycle; %0d BIST cuts raised BIST_DONE without a result; %0d snapshots before front line 0 gave FRONT_LINE/REAR_LINE 0, not FFFF",
               okay_in_core_reset, aborted_done, line_word_zero);
    finished = 1'b1;
    if (failures == 0)
      $display("SWEEP PASS kind %s", kind_name);
    else
      $display("SWEEP FAIL %0d checks failed, kind %s", failures, kind_name);
    $finish;
  end

endmodule
