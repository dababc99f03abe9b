`timescale 1ps/1ps

// This RTL beside a reference RTL on the same random inputs, compared port by port at every rising edge.
module release_compare_tb;

  // TIMING IN PICOSECONDS
  // Core edges fall on multiples of 4 ps, hclk edges on 1 modulo 4 and reset
  // assertions on 2 modulo 4, so no input ever changes in the instant of a
  // clock edge and the two designs cannot see an edge and an input in
  // different orders.
  localparam int CORE_HALF = 3676;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int HOST_HALF = 10000;
  localparam int HOST_PERIOD = 2 * HOST_HALF;
  localparam int COMPARE_LEAD = 100;      // ports are compared this long before each rising edge
  localparam int HOST_DRIVE = 2;          // after a falling hclk edge
  localparam int HOST_SAMPLE = 8000;      // after driving, 2 ns before the rising edge

  // STREAM FORMAT
  localparam int LINE_CLOCKS = 2176;
  localparam int SAMPLES = 2048;
  localparam int SPAN = 2400;             // samples a planned line holds, overruns included
  localparam int PLAN_LINES = 16;         // ring of planned lines of each view
  localparam int PLAN_AHEAD = 4;
  localparam int SCHEDULE = 4096;
  localparam int FRONT = 0;
  localparam int REAR = 1;
  localparam int REJECT_CLASSES = 10;
  localparam int CLEAN_CLASSES = 16;

  // REGISTER MAP
  localparam logic [11:0] ADDR_STATUS_WORD = 12'h100;
  localparam logic [11:0] ADDR_CTRL = 12'h200;
  localparam logic [11:0] ADDR_STATUS = 12'h204;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h208;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h20C;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h210;
  localparam logic [11:0] ADDR_PARAMS = 12'h214;
  localparam int SETTINGS_USED = 24;
  localparam int STATUS_WORDS = 26;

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
  localparam int FIRST_PIPELINE_WORD = 18;   // words from SKEW on set the correlator, fusion and valve

  // RUN OPTIONS
  int seed = 1;
  int lines = 64;
  bit show_events = 1'b0;
  bit finished = 1'b0;
  string run_dump = "";          // folder for the labelers' stage-b samples, none by default

  // RANDOM SOURCES
  // One xorshift generator for each process, so that a change in one
  // process's draws leaves the others' sequences as they were.
  localparam int FROM_STREAM = 0;
  localparam int FROM_SCENE = 1;
  localparam int FROM_HOST = 2;
  localparam int FROM_BUS = 3;
  localparam int FROM_RESET = 4;
  longint unsigned random_state [5];

  function automatic int unsigned draw(int source);
    longint unsigned x;
    longint unsigned product;
    x = random_state[source];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[source] = x;
    product = x * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int below(int source, int limit);
    if (limit <= 1)
      return 0;
    return int'(draw(source) % 32'(limit));
  endfunction

  function automatic int between(int source, int low, int high);
    return low + below(source, high - low + 1);
  endfunction

  function automatic bit chance(int source, int percent);
    return below(source, 100) < percent;
  endfunction

  // PORTS
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         fs_valid = 1'b0;
  logic         fs_line_start = 1'b0;
  logic [7:0]   fs_class = '0;
  logic [7:0]   fs_conf = '0;
  logic         rs_valid = 1'b0;
  logic         rs_line_start = 1'b0;
  logic [7:0]   rs_class = '0;
  logic [7:0]   rs_conf = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic [7:0]   scan_in = '0;
  wire          hready;

  localparam string REFERENCE = "the reference (release 2.0)";

  wire          reference_vw_valid;
  wire [127:0]  reference_vw_mask;
  wire [31:0]   reference_hrdata;
  wire          reference_hreadyout;
  wire          reference_hresp;
  wire          reference_irq;
  wire [7:0]    reference_scan_out;

  wire          tree_vw_valid;
  wire [127:0]  tree_vw_mask;
  wire [31:0]   tree_hrdata;
  wire          tree_hreadyout;
  wire          tree_hresp;
  wire          tree_irq;
  wire [7:0]    tree_scan_out;

  // A single slave on the bus, so hready is its hreadyout. Both designs take
  // the reference's, which equals this RTL's until ports stop being compared.
  assign hready = reference_hreadyout;

  // DESIGNS
  ref_elbaite_dvm u_reference (
    .fs_valid (fs_valid), .fs_line_start (fs_line_start), .fs_class (fs_class), .fs_conf (fs_conf),
    .rs_valid (rs_valid), .rs_line_start (rs_line_start), .rs_class (rs_class), .rs_conf (rs_conf),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .vw_valid (reference_vw_valid), .vw_mask (reference_vw_mask),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hready), .hrdata (reference_hrdata), .hreadyout (reference_hreadyout),
    .hresp (reference_hresp), .irq (reference_irq), .test_mode (1'b0), .scan_en (1'b0), .scan_in (scan_in),
    .scan_out (reference_scan_out)
  );

  elbaite_dvm u_tree (
    .fs_valid (fs_valid), .fs_line_start (fs_line_start), .fs_class (fs_class), .fs_conf (fs_conf),
    .rs_valid (rs_valid), .rs_line_start (rs_line_start), .rs_class (rs_class), .rs_conf (rs_conf),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .vw_valid (tree_vw_valid), .vw_mask (tree_vw_mask),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hready), .hrdata (tree_hrdata), .hreadyout (tree_hreadyout),
    .hresp (tree_hresp), .irq (tree_irq), .test_mode (1'b0), .scan_en (1'b0), .scan_in (scan_in),
    .scan_out (tree_scan_out)
  );

  // CLOCKS
  int host_phase = 101;

  initial begin
    int value;
    longint unsigned mix;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("lines=%d", value))
      lines = value;
    show_events = $test$plusargs("show_events");
    if (!$value$plusargs("run_dump=%s", run_dump))
      run_dump = "";
    for (int source = 0; source < 5; source++) begin
      mix = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(source + 1) * 64'hBF58_476D_1CE4_E5B9;
      mix ^= mix >> 31;
      random_state[source] = (mix == 0) ? 64'h1 : mix;
    end
    host_phase = 4 * between(FROM_RESET, 26, 4999) + 1;
    draw_classes();
    for (int word = 0; word < SETTINGS_USED; word++) begin
      written_word[word] = '0;
      committed_word[word] = '0;
    end
  end

  initial begin
    #(CORE_HALF);
    forever begin
      core_clk = ~core_clk;
      #(CORE_HALF);
    end
  end

  initial begin
    #1;
    #(host_phase - 1);
    forever begin
      hclk = ~hclk;
      #(HOST_HALF);
    end
  end

  // A ?: of two string literals would pad the shorter one
  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  // EXERCISE COUNTS
  int front_starts = 0;
  int rear_starts = 0;
  int front_lines = 0;
  int rear_lines = 0;
  int bursts_front = 0;
  int bursts_rear = 0;
  int transfers = 0;
  int transfer_errors = 0;
  int transfer_cuts = 0;
  int commits_accepted = 0;
  int commits_landed_reference = 0;
  int commits_landed_tree = 0;
  int snapshots = 0;
  int snapshot_clears = 0;
  int quiesces = 0;
  int bists = 0;
  int bists_done = 0;
  int host_resets = 0;
  int core_resets = 0;
  int both_resets = 0;
  int host_resets_in_commit = 0;
  int core_resets_in_commit = 0;
  int both_resets_in_commit = 0;
  int reject_words = 0;
  int valve_words = 0;
  int runs_front = 0;
  int runs_rear = 0;
  int peak_reference_front = 0;
  int peak_reference_rear = 0;
  int peak_tree_front = 0;
  int peak_tree_rear = 0;
  int widened_reference_front = 0;
  int widened_reference_rear = 0;
  int widened_tree_front = 0;
  int widened_tree_rear = 0;
  bit reset_seen = 1'b0;                  // the power-up resets have asserted
  bit powered_up = 1'b0;                  // and have been released
  int early_differences = 0;
  int reference_line [2] = '{-1, -1};     // accepted line of each reference labeler, counted from power-up
  int core_edges = 0;
  bit widened_seen = 1'b0;                // the reference has widened a run since the first reset
  real widened_edge = 0.0;                // ns
  int widened_clock = 0;
  int later_differences = 0;              // compare instants with a port difference after that
  real later_first = 0.0;
  string last_transfer = "none";
  string bus_address_phase = "idle";      // as driven at the last falling hclk edge
  string bus_data_phase = "idle";
  longint bus_drive_time = 0;
  bit bus_ready_seen = 1'b1;              // hreadyout just before the rising edge after that

  function automatic string phase_name();
    if (!reset_seen)
      return "before the first reset";
    if (!powered_up)
      return "in the power-up resets";
    if (commits_landed_reference == 0)
      return "before the first landed commit";
    return "after a landed commit";
  endfunction

  function automatic void summary();
    $display("COMPARE lines: front %0d started, %0d accepted; rear %0d started, %0d accepted; dense bursts front %0d, rear %0d",
             front_starts, front_lines, rear_starts, rear_lines, bursts_front, bursts_rear);
    $display("COMPARE host: %0d AHB transfers (%0d ERROR, %0d cut by hresetn); commits %0d accepted, %0d landed (this RTL %0d); snapshots %0d (%0d with clear); quiesces %0d; BISTs %0d started, %0d done",
             transfers, transfer_errors, transfer_cuts, commits_accepted, commits_landed_reference, commits_landed_tree,
             snapshots, snapshot_clears, quiesces, bists, bists_done);
    $display("COMPARE resets: hresetn alone %0d (%0d in a commit), core_rst_n alone %0d (%0d in a commit), both %0d (%0d in a commit)",
             host_resets, host_resets_in_commit, core_resets, core_resets_in_commit, both_resets, both_resets_in_commit);
    $display("COMPARE valve: %0d valve words, %0d with a reject; runs front %0d, rear %0d",
             valve_words, reject_words, runs_front, runs_rear);
    $display("COMPARE run queue peak: %s front %0d rear %0d, this RTL front %0d rear %0d",
             REFERENCE, peak_reference_front, peak_reference_rear, peak_tree_front, peak_tree_rear);
    $display("COMPARE runs widened at a full queue: %s front %0d rear %0d, this RTL front %0d rear %0d",
             REFERENCE, widened_reference_front, widened_reference_rear, widened_tree_front, widened_tree_rear);
    $display("COMPARE start state: %0d port differences before the first reset", early_differences);
    if (widened_seen)
      $display("COMPARE ports: compared up to the rising core_clk edge at %0.3f ns (edge %0d), the first widened run of %s. Later clocks are left to the replayed cases of tests/run_queue. After it ports differed at %0d compare instants%s",
               widened_edge, widened_clock, REFERENCE, later_differences,
               pick(later_differences == 0, "", $sformatf(", first at %0.3f ns", later_first)));
    else
      $display("COMPARE ports: %s widened no run, so no clock was left out of the comparison", REFERENCE);
  endfunction

  function automatic void stop_failed(string reason);
    if (finished)
      return;
    finished = 1'b1;
    summary();
    $display("COMPARE FAIL seed=%0d: %s", seed, reason);
    $fflush();
    $finish;
  endfunction

  // COMPARISON
  // Before the first reset the outputs come from the start state, which
  // differs between the designs when it is random. Such differences are
  // counted and shown, and every difference from the first reset up to the
  // reference's first widened run fails.
  function automatic void mismatch(string clock, string port, string reference_value, string tree_value);
    if (finished)
      return;
    if (!reset_seen) begin
      if (early_differences == 0)
        $display("COMPARE note: %s differs at %0.3f ns before the first reset (start state): %s in %s, %s in this RTL",
                 port, now_ns() + COMPARE_LEAD / 1000.0, reference_value, REFERENCE, tree_value);
      early_differences++;
      return;
    end
    $display("COMPARE mismatch at %0.3f ns, rising edge of %s, %s: %s is %s in %s and %s in this RTL",
             now_ns() + COMPARE_LEAD / 1000.0, clock, phase_name(), port, reference_value, REFERENCE, tree_value);
    $display("COMPARE last AHB transfer: %s", last_transfer);
    $display("COMPARE AHB transfer in its data phase at that edge: %s", data_phase_at_edge());
    stop_failed($sformatf("%s differs at %0.3f ns (%s)", port, now_ns() + COMPARE_LEAD / 1000.0, phase_name()));
  endfunction

  // The master drives at a falling hclk edge. From the rising edge after it,
  // the transfer then in its address phase is in its data phase if hreadyout
  // was high.
  function automatic string data_phase_at_edge();
    if ($time + COMPARE_LEAD < bus_drive_time + HOST_HALF)
      return bus_data_phase;
    return pick(bus_ready_seen, bus_address_phase, bus_data_phase);
  endfunction

  function automatic void compare_ports(string clock);
    if (widened_seen) begin
      count_later_difference();
      return;
    end
    if (reference_vw_valid !== tree_vw_valid)
      mismatch(clock, "vw_valid", $sformatf("%b", reference_vw_valid), $sformatf("%b", tree_vw_valid));
    if (reference_vw_mask !== tree_vw_mask)
      mismatch(clock, "vw_mask", $sformatf("%h", reference_vw_mask), $sformatf("%h", tree_vw_mask));
    if (reference_hrdata !== tree_hrdata)
      mismatch(clock, "hrdata", $sformatf("%h", reference_hrdata), $sformatf("%h", tree_hrdata));
    if (reference_hreadyout !== tree_hreadyout)
      mismatch(clock, "hreadyout", $sformatf("%b", reference_hreadyout), $sformatf("%b", tree_hreadyout));
    if (reference_hresp !== tree_hresp)
      mismatch(clock, "hresp", $sformatf("%b", reference_hresp), $sformatf("%b", tree_hresp));
    if (reference_irq !== tree_irq)
      mismatch(clock, "irq", $sformatf("%b", reference_irq), $sformatf("%b", tree_irq));
    if (reference_scan_out !== tree_scan_out)
      mismatch(clock, "scan_out", $sformatf("%h", reference_scan_out), $sformatf("%h", tree_scan_out));
  endfunction

  // FIRST WIDENED RUN
  // Where the reference joins a run to a full run queue, this RTL queues it
  // and its merge engine changes pace, so the ports may part from that run
  // on. Those clocks are checked against the model by the replayed cases of
  // tests/run_queue instead, and here the differences are only counted.
  function automatic string line_name(int view);
    string name;
    name = pick(view == FRONT, "front", "rear");
    if (reference_line[view] < 0)
      return $sformatf("%s view before its first accepted line", name);
    return $sformatf("%s line %0d", name, reference_line[view]);
  endfunction

  // Sampled after the ports of the same instant were compared. The pulse
  // comes the clock after the run was widened, so the ports cannot show it yet.
  function automatic void watch_widening();
    bit front;
    bit rear;
    string where;
    if (widened_seen || finished)
      return;
    front = (u_reference.u_front_labeler.u_run_fifo.event_overflow === 1'b1);
    rear = (u_reference.u_rear_labeler.u_run_fifo.event_overflow === 1'b1);
    if (!front && !rear)
      return;
    widened_seen = 1'b1;
    widened_edge = now_ns() + COMPARE_LEAD / 1000.0;
    widened_clock = core_edges;
    if (front && rear)
      where = {line_name(FRONT), " and ", line_name(REAR)};
    else
      where = line_name(front ? FRONT : REAR);
    $display("COMPARE first widened run at %0.3f ns, rising core_clk edge %0d: %s in %s. Ports are not compared after this edge",
             widened_edge, widened_clock, where, REFERENCE);
  endfunction

  function automatic void count_later_difference();
    if ({reference_vw_valid, reference_vw_mask, reference_hrdata, reference_hreadyout, reference_hresp, reference_irq,
         reference_scan_out} === {tree_vw_valid, tree_vw_mask, tree_hrdata, tree_hreadyout, tree_hresp, tree_irq,
         tree_scan_out})
      return;
    if (later_differences == 0)
      later_first = now_ns() + COMPARE_LEAD / 1000.0;
    later_differences++;
  endfunction

  // Internal counts, read at the same instants as the ports
  function automatic void count_core();
    int level;
    if (reference_vw_valid === 1'b1) begin
      valve_words++;
      if (reference_vw_mask != '0)
        reject_words++;
    end
    if (u_reference.u_core_control.landed === 1'b1) begin
      commits_landed_reference++;
      if (show_events)
        $display("[%0.3f ns] landed: words 16 to 23 %h", now_ns(), u_reference.holding[23:16]);
    end
    if (u_tree.u_core_control.landed === 1'b1)
      commits_landed_tree++;
    if (u_reference.u_front_labeler.line_start_event === 1'b1)
      front_lines++;
    if (u_reference.u_rear_labeler.line_start_event === 1'b1)
      rear_lines++;
    if (u_reference.u_front_labeler.accept && u_reference.u_front_labeler.u_runs.b_valid
        && u_reference.u_front_labeler.u_runs.b_first)
      reference_line[FRONT]++;
    if (u_reference.u_rear_labeler.accept && u_reference.u_rear_labeler.u_runs.b_valid
        && u_reference.u_rear_labeler.u_runs.b_first)
      reference_line[REAR]++;
    if (u_reference.u_front_labeler.u_run_fifo.accept && u_reference.u_front_labeler.u_run_fifo.push
        && u_reference.u_front_labeler.u_run_fifo.push_run)
      runs_front++;
    if (u_reference.u_rear_labeler.u_run_fifo.accept && u_reference.u_rear_labeler.u_run_fifo.push
        && u_reference.u_rear_labeler.u_run_fifo.push_run)
      runs_rear++;
    level = int'(u_reference.u_front_labeler.u_run_fifo.count);
    if (level > peak_reference_front)
      peak_reference_front = level;
    level = int'(u_reference.u_rear_labeler.u_run_fifo.count);
    if (level > peak_reference_rear)
      peak_reference_rear = level;
    level = int'(u_tree.u_front_labeler.u_run_fifo.count);
    if (level > peak_tree_front)
      peak_tree_front = level;
    level = int'(u_tree.u_rear_labeler.u_run_fifo.count);
    if (level > peak_tree_rear)
      peak_tree_rear = level;
    if (u_reference.u_front_labeler.u_run_fifo.event_overflow === 1'b1)
      widened_reference_front++;
    if (u_reference.u_rear_labeler.u_run_fifo.event_overflow === 1'b1)
      widened_reference_rear++;
    if (u_tree.u_front_labeler.u_run_fifo.event_overflow === 1'b1)
      widened_tree_front++;
    if (u_tree.u_rear_labeler.u_run_fifo.event_overflow === 1'b1)
      widened_tree_rear++;
  endfunction

  // RUN DUMP
  // With +run_dump=DIR, one line a core clock for each labeler of the
  // reference (release 2.0), whose run queue overflows are what the replayed
  // cases keep: accept, then the classified sample (valid, accepted line
  // start, reject), the run queue count and its overflow pulse. Two runs of
  // the same seed must not share DIR.
  int dump_file [2] = '{0, 0};

  function automatic void open_dump();
    dump_file[0] = $fopen($sformatf("%s/seed_%0d_front.dump", run_dump, seed), "w");
    dump_file[1] = $fopen($sformatf("%s/seed_%0d_rear.dump", run_dump, seed), "w");
    if (dump_file[0] == 0 || dump_file[1] == 0)
      $fatal(1, "COMPARE FAIL seed=%0d: cannot write the run dump in %s", seed, run_dump);
  endfunction

  function automatic void dump_runs();
    $fwrite(dump_file[0], "%0d %0d %0d %0d %0d %0d\n", u_reference.u_front_labeler.accept,
            u_reference.u_front_labeler.u_runs.b_valid, u_reference.u_front_labeler.u_runs.b_first,
            u_reference.u_front_labeler.u_runs.b_reject, u_reference.u_front_labeler.u_run_fifo.count,
            u_reference.u_front_labeler.u_run_fifo.event_overflow);
    $fwrite(dump_file[1], "%0d %0d %0d %0d %0d %0d\n", u_reference.u_rear_labeler.accept,
            u_reference.u_rear_labeler.u_runs.b_valid, u_reference.u_rear_labeler.u_runs.b_first,
            u_reference.u_rear_labeler.u_runs.b_reject, u_reference.u_rear_labeler.u_run_fifo.count,
            u_reference.u_rear_labeler.u_run_fifo.event_overflow);
  endfunction

  initial begin
    #(CORE_HALF - COMPARE_LEAD);
    if (run_dump != "")
      open_dump();
    forever begin
      core_edges++;
      if (!finished) begin
        compare_ports("core_clk");
        if (powered_up)
          count_core();
        if (reset_seen)
          watch_widening();
        if (powered_up && run_dump != "")
          dump_runs();
      end
      #(CORE_PERIOD);
    end
  end

  initial begin
    #1;
    #(host_phase - COMPARE_LEAD - 1);
    forever begin
      if (!finished)
        compare_ports("hclk");
      #(HOST_PERIOD);
    end
  end

  // SETTINGS
  // Each seed draws a set of reject classes and a disjoint set of clean
  // classes. Sensible settings enable most reject classes and no clean one,
  // and keep CONF_MIN below the stream's reject confidence, so that most
  // objects are rejected. A few words are written with random values.
  int reject_class [REJECT_CLASSES];
  int clean_class [CLEAN_CLASSES];
  int skew_min_written = 0;
  int skew_max_written = 0;

  function automatic void draw_classes();
    bit taken [256];
    int value;
    for (int index = 0; index < 256; index++)
      taken[index] = 1'b0;
    for (int index = 0; index < REJECT_CLASSES; index++) begin
      do value = below(FROM_SCENE, 256); while (taken[value]);
      taken[value] = 1'b1;
      reject_class[index] = value;
    end
    for (int index = 0; index < CLEAN_CLASSES; index++) begin
      do value = below(FROM_SCENE, 256); while (taken[value]);
      taken[value] = 1'b1;
      clean_class[index] = value;
    end
  endfunction

  // The host's copy of the settings words as written, and of the words that
  // the last accepted COMMIT took. The specification has the host change
  // the correlator, fusion and valve words only while STATUS.IDLE is set,
  // so elsewhere those words are written again with their committed values.
  logic [31:0] written_word [SETTINGS_USED];
  logic [31:0] committed_word [SETTINGS_USED];

  function automatic logic [31:0] settings_word(int word, bit free);
    logic [31:0] value;
    int low;
    int middle;
    int high;
    bit wide;
    if (word >= FIRST_PIPELINE_WORD && word < SETTINGS_USED && !free)
      return committed_word[word];
    if ((word < FIRST_PIPELINE_WORD || word >= SETTINGS_USED) && chance(FROM_HOST, 6))
      return draw(FROM_HOST);
    wide = chance(FROM_HOST, 12);
    value = '0;
    if (word < 16) begin
      for (int b = 0; b < 32; b++)
        value[b] = chance(FROM_HOST, 4);
      for (int index = 0; index < REJECT_CLASSES; index++)
        if (reject_class[index] / 32 == word % 8 && chance(FROM_HOST, 92))
          value[reject_class[index] % 32] = 1'b1;
      for (int index = 0; index < CLEAN_CLASSES; index++)
        if (clean_class[index] / 32 == word % 8 && chance(FROM_HOST, 97))
          value[clean_class[index] % 32] = 1'b0;
      return value;
    end
    case (word)
      16: value = {16'h0, 8'(between(FROM_HOST, 0, 110)), 8'(between(FROM_HOST, 0, 110))};
      17: begin
        low = chance(FROM_HOST, 85) ? between(FROM_HOST, 0, 6) : between(FROM_HOST, 7, 60);
        high = chance(FROM_HOST, 85) ? between(FROM_HOST, 0, 6) : between(FROM_HOST, 7, 60);
        value = {2'b0, 14'(high), 2'b0, 14'(low)};
      end
      18: begin
        if (wide) begin
          low = between(FROM_HOST, 0, 200);
          high = low + between(FROM_HOST, 0, 48);
          middle = between(FROM_HOST, low, high);
        end else begin
          low = between(FROM_HOST, 0, 2);
          middle = low + between(FROM_HOST, 0, 2);
          high = middle + between(FROM_HOST, 0, 2);
        end
        skew_min_written = low;
        skew_max_written = high;
        value = {8'h0, 8'(high), 8'(middle), 8'(low)};
      end
      19: value = 32'(wide ? between(FROM_HOST, 0, 4095) : between(FROM_HOST, 0, 300));
      20: value = {16'h0, 8'(draw(FROM_HOST)), 8'(draw(FROM_HOST))};
      21: value = wide ? 32'(between(FROM_HOST, 0, 130050)) : 32'(between(FROM_HOST, 0, 3000));
      22: value = {14'h0, chance(FROM_HOST, 90), chance(FROM_HOST, 90),
                   8'(between(FROM_HOST, 0, 200)), 8'(between(FROM_HOST, 0, 200))};
      23: begin
        low = (skew_max_written > 1 ? skew_max_written : 1) - skew_min_written + 5;
        low += (wide && chance(FROM_HOST, 30)) ? between(FROM_HOST, 0, 255 - low) : between(FROM_HOST, 0, 8);
        if (chance(FROM_HOST, 4))
          low = between(FROM_HOST, 0, 1);
        value = {16'h0, 8'(between(FROM_HOST, 0, 40)), 8'(low)};
      end
      default: value = draw(FROM_HOST);
    endcase
    // reserved bits, which the slave does not store
    if (chance(FROM_HOST, 15))
      value |= draw(FROM_HOST) & ~used_bits(word);
    return value;
  endfunction

  function automatic logic [31:0] used_bits(int word);
    case (word)
      16: return 32'h0000_FFFF;
      17: return 32'h3FFF_3FFF;
      18: return 32'h00FF_FFFF;
      19: return 32'h0000_0FFF;
      20: return 32'h0000_FFFF;
      21: return 32'h0001_FFFF;
      22: return 32'h0003_FFFF;
      23: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // SCENE
  // Lines are planned a few lines ahead in a ring for each view: a clean
  // background, objects that span a few lines and usually have a mirrored
  // twin in the rear view a few lines earlier, and dense bursts that fill a
  // labeler's run queue at a line start. A burst is three lines: many
  // one-sample blobs on even x, the same blobs again with a gap in valid
  // before the last samples so that the line ends in the clock before the
  // next line start, and then one-sample runs on every odd x from x = 1,
  // each touching two runs of the line before, while the merge engine is
  // still closing that line.
  logic [7:0] plan_class [2][PLAN_LINES][SPAN];
  logic [7:0] plan_conf [2][PLAN_LINES][SPAN];
  bit plan_late_end [2][PLAN_LINES];
  int plan_tail [2][PLAN_LINES];
  bit plan_dense_start [2][PLAN_LINES];
  bit plan_nominal [PLAN_LINES];          // front line index whose period must be nominal
  bit plan_quiet [PLAN_LINES];            // front line index with no object in either view
  int burst_until = 0;
  int quiet_from = 0;
  int quiet_until = 0;

  function automatic void lay_background(int view, int line);
    int slot;
    slot = line % PLAN_LINES;
    for (int x = 0; x < SPAN; x++) begin
      plan_class[view][slot][x] = 8'(clean_class[below(FROM_SCENE, CLEAN_CLASSES)]);
      plan_conf[view][slot][x] = 8'(draw(FROM_SCENE));
    end
    plan_late_end[view][slot] = 1'b0;
    plan_tail[view][slot] = 1;
    plan_dense_start[view][slot] = 1'b0;
    if (view == FRONT) begin
      plan_nominal[slot] = 1'b0;
      plan_quiet[slot] = 1'b0;
    end
  endfunction

  function automatic void paint(int view, int line, int first, int last, int klass, int conf_low);
    int slot;
    slot = line % PLAN_LINES;
    if (first < 0)
      first = 0;
    if (last > SAMPLES - 1)
      last = SAMPLES - 1;
    for (int x = first; x <= last; x++) begin
      plan_class[view][slot][x] = 8'(klass);
      plan_conf[view][slot][x] = 8'(between(FROM_SCENE, conf_low, 255));
    end
  endfunction

  function automatic int any_reject_class();
    return reject_class[below(FROM_SCENE, REJECT_CLASSES)];
  endfunction

  // An object on lines line .. line + height - 1 of a view, drifting a little
  function automatic void paint_object(int view, int line, int height, int first, int width, int klass);
    int left;
    int right;
    for (int row = 0; row < height; row++) begin
      left = first + between(FROM_SCENE, -1, 1) + row * between(FROM_SCENE, -1, 1);
      right = left + width - 1 + between(FROM_SCENE, -1, 1);
      if (right < left)
        right = left;
      paint(view, line + row, left, right, klass, 120);
    end
  endfunction

  // Two kinds after the scenes run_queue and run_queue_end of the model:
  // the first line's blobs at its start, or also at its end, where the
  // second line carries dense runs after a gap. With 256 blobs on the first
  // line every label is taken, so the new runs at the start of the second
  // line wait for a label until its end. A third kind leaves the first line
  // empty, so that the second starts with the densest runs, each a new blob.
  function automatic void paint_burst(int view, int line);
    int kind;
    int first_x [320];
    int count;
    int head;
    int middle;
    int drop;
    int odd_runs;
    int slot;
    int first;
    bit dense_end;
    kind = below(FROM_SCENE, 100);
    dense_end = (kind < 30);
    head = chance(FROM_SCENE, 70) ? 33 : between(FROM_SCENE, 10, 33);
    if (kind >= 70) begin
      count = chance(FROM_SCENE, 50) ? between(FROM_SCENE, 30, 70) : between(FROM_SCENE, 20, 256);
      head = count;
      middle = 0;
      first = below(FROM_SCENE, 2);
      for (int index = 0; index < count; index++)
        first_x[index] = first + 2 * index;
    end else if (dense_end) begin
      middle = chance(FROM_SCENE, 70) ? 145 : between(FROM_SCENE, 100, 148);
      count = 0;
      for (int index = 0; index < head; index++)
        first_x[count++] = 6 + 2 * index;
      for (int index = 0; index < middle; index++)
        first_x[count++] = 200 + 2 * index;
      for (int x = 1000; x <= 1004; x += 2)
        first_x[count++] = x;
    end else begin
      case (below(FROM_SCENE, 10))
        0, 1: middle = between(FROM_SCENE, 150, 255) - head;
        2: middle = between(FROM_SCENE, 257, 290) - head;
        default: middle = 256 - head;
      endcase
      count = 0;
      for (int index = 0; index < head; index++)
        first_x[count++] = 6 + 2 * index;
      for (int index = 0; index < middle; index++)
        first_x[count++] = 200 + 2 * index;
    end
    for (int row = 0; row < 3; row++) begin
      slot = (line + row) % PLAN_LINES;
      for (int x = 0; x < SPAN; x++)
        plan_class[view][slot][x] = 8'(clean_class[below(FROM_SCENE, CLEAN_CLASSES)]);
    end

    // first line
    if (kind < 70)
      for (int index = 0; index < count; index++)
        paint(view, line, first_x[index], first_x[index], any_reject_class(), 200);
    if (dense_end)
      for (int x = 1900; x < SAMPLES; x += 2)
        paint(view, line, x, x, any_reject_class(), 200);

    // second line, ending in the clock before the third starts
    if (kind < 70 && chance(FROM_SCENE, 85))
      for (int x = 0; x <= 4; x += 2)
        paint(view, line + 1, x, x, any_reject_class(), 200);
    slot = (line + 1) % PLAN_LINES;
    plan_late_end[view][slot] = 1'b1;
    if (kind >= 70) begin
      for (int index = 0; index < count; index++)
        paint(view, line + 1, first_x[index], first_x[index], any_reject_class(), 200);
      plan_dense_start[view][slot] = 1'b1;
    end else if (dense_end) begin
      for (int index = 0; index < head + middle; index++)
        paint(view, line + 1, first_x[index], first_x[index], any_reject_class(), 200);
      for (int x = 1901; x < SAMPLES; x += 2)
        paint(view, line + 1, x, x, any_reject_class(), 200);
      plan_tail[view][slot] = SAMPLES - 1899;
    end else begin
      drop = chance(FROM_SCENE, 60) ? 3 : between(FROM_SCENE, 0, 6);
      for (int index = 0; index < count - drop; index++)
        paint(view, line + 1, first_x[index], first_x[index], any_reject_class(), 200);
      plan_tail[view][slot] = chance(FROM_SCENE, 70) ? 1 : between(FROM_SCENE, 2, 40);
    end

    // third line, dense from x = 1
    odd_runs = chance(FROM_SCENE, 50) ? 36 : between(FROM_SCENE, 20, 40);
    for (int index = 0; index < odd_runs; index++)
      paint(view, line + 2, 1 + 2 * index, 1 + 2 * index, any_reject_class(), 200);
    paint(view, line + 2, 2 * odd_runs + 1, 2 * odd_runs + 1, any_reject_class(), 250);
    plan_dense_start[view][(line + 2) % PLAN_LINES] = 1'b1;
  endfunction

  // Run at the start of front line index: plans front line index + PLAN_AHEAD
  // and rear lines up to that index.
  function automatic void plan_lines(int index);
    int line;
    int objects;
    int height;
    int width;
    int first;
    int skew;
    int klass;
    line = index + PLAN_AHEAD;
    if (line >= quiet_until && line >= burst_until && chance(FROM_SCENE, 6)) begin
      quiet_from = line;
      quiet_until = line + between(FROM_SCENE, 12, 20);
    end
    // objects planned before the stretch reach up to 5 lines into it
    if (line < quiet_until) begin
      plan_quiet[line % PLAN_LINES] = (line >= quiet_from + 5);
      return;
    end
    if (line >= burst_until && chance(FROM_SCENE, 14)) begin
      int which;
      which = below(FROM_SCENE, 10);
      if (which < 5 || which >= 8) begin
        paint_burst(FRONT, line);
        bursts_front++;
      end
      if (which >= 5) begin
        paint_burst(REAR, line - 2);
        bursts_rear++;
      end
      for (int row = -2; row < 3; row++)
        plan_nominal[(line + row) % PLAN_LINES] = 1'b1;
      burst_until = line + 4;
      return;
    end
    if (line < burst_until)
      return;
    objects = between(FROM_SCENE, 1, 8);
    for (int object = 0; object < objects; object++) begin
      height = between(FROM_SCENE, 1, 5);
      width = chance(FROM_SCENE, 10) ? between(FROM_SCENE, 60, 400) : between(FROM_SCENE, 1, 40);
      first = between(FROM_SCENE, 0, SAMPLES - width);
      klass = any_reject_class();
      paint_object(FRONT, line, height, first, width, klass);
      if (chance(FROM_SCENE, 70)) begin
        skew = between(FROM_SCENE, 0, 3);
        paint_object(REAR, line - skew, height, SAMPLES - first - width + between(FROM_SCENE, -3, 3),
                     width + between(FROM_SCENE, -2, 2), chance(FROM_SCENE, 50) ? klass : any_reject_class());
      end
    end
    objects = below(FROM_SCENE, 3);
    for (int object = 0; object < objects; object++) begin
      width = between(FROM_SCENE, 1, 30);
      paint_object(REAR, line - 1, between(FROM_SCENE, 1, 4), between(FROM_SCENE, 0, SAMPLES - width), width,
                   any_reject_class());
    end
  endfunction

  // A commit made now applies at the start of one of the next two lines.
  // Objects of a line close while the next is scanned, and the rear view
  // lags by up to a line, so the blank lines reach back three lines before
  // the one being scanned.
  function automatic bit quiet_ahead();
    int line;
    line = line_index[FRONT];
    if (line < 4)
      return 1'b0;
    for (int ahead = -4; ahead <= 2; ahead++)
      if (!plan_quiet[(line + ahead) % PLAN_LINES])
        return 1'b0;
    return 1'b1;
  endfunction

  // A line of a burst that ends late or starts dense
  function automatic bit burst_line(int view, int line);
    return plan_late_end[view][line % PLAN_LINES] || plan_dense_start[view][line % PLAN_LINES];
  endfunction

  // A commit's apply pulse comes at the next front line start, and each
  // labeler loads at its own line start after that. A commit made now thus
  // applies at such a line of either view.
  function automatic bit burst_apply_due();
    return burst_line(FRONT, line_index[FRONT] + 1) || burst_line(REAR, line_index[FRONT]);
  endfunction

  // STREAMS
  // Both views are driven at the falling core_clk edge. Front line starts
  // are mostly 2,176 clocks apart, sometimes early or late, and each rear
  // line starts a fixed offset after the front line of the same index. The
  // valid pattern of each line is drawn at its start: the nominal 2,048
  // samples with random gaps, a short line, samples beyond x = 2,047, or a
  // single gap before the last samples.
  bit schedule [2][SCHEDULE];
  int line_clock [2];
  int line_index [2];
  int sample_index [2];
  int line_slot [2];
  int early_pulse [2];                    // sample that carries an extra line start, ignored as early
  int rear_start_at [$];
  int rear_period [$];
  int rear_offset = 0;
  int stream_clock = 0;
  int next_front_start = 0;
  bit streams_done = 1'b0;

  function automatic void build_schedule(int view, int period, int slot);
    int count;
    int budget;
    int gaps;
    int gap_at [6];
    int gap_length [6];
    int clock;
    int kind;
    int earliest;
    for (int c = 0; c < SCHEDULE; c++)
      schedule[view][c] = 1'b0;
    count = SAMPLES;
    gaps = 0;
    if (plan_late_end[view][slot]) begin
      budget = period - count;
      gaps = 1;
      gap_at[0] = count - plan_tail[view][slot];
      gap_length[0] = budget > 1 ? budget - below(FROM_STREAM, 2) : 0;
    end else begin
      kind = below(FROM_STREAM, 100);
      if (kind < 7)
        count = SAMPLES - between(FROM_STREAM, 1, 400);
      else if (kind < 12)
        count = SAMPLES + between(FROM_STREAM, 1, 120);
      if (count > period)
        count = period;
      budget = period - count;
      earliest = plan_dense_start[view][slot] ? 400 : 1;
      gaps = below(FROM_STREAM, 6);
      for (int gap = 0; gap < gaps; gap++) begin
        gap_at[gap] = between(FROM_STREAM, earliest, count - 1);
        gap_length[gap] = (budget > 0) ? between(FROM_STREAM, 1, chance(FROM_STREAM, 30) ? budget : (budget + 3) / 4) : 0;
        budget -= gap_length[gap];
      end
    end
    clock = 0;
    for (int sample = 0; sample < count; sample++) begin
      for (int gap = 0; gap < gaps; gap++)
        if (gap_at[gap] == sample)
          clock += gap_length[gap];
      if (clock < SCHEDULE)
        schedule[view][clock] = 1'b1;
      clock++;
    end
  endfunction

  function automatic void begin_line(int view, int period);
    int slot;
    if (line_index[view] > 0)
      lay_background(view, line_index[view] - 1 + PLAN_LINES);
    slot = line_index[view] % PLAN_LINES;
    line_slot[view] = slot;
    build_schedule(view, period, slot);
    line_clock[view] = 0;
    sample_index[view] = 0;
    early_pulse[view] = chance(FROM_STREAM, 4) ? between(FROM_STREAM, 1, SAMPLES - 1) : -1;
  endfunction

  task automatic drive_view(int view, output logic valid, output logic line_start, output logic [7:0] klass,
                            output logic [7:0] conf);
    int x;
    valid = 1'b0;
    line_start = 1'b0;
    klass = 8'(draw(FROM_STREAM));
    conf = 8'(draw(FROM_STREAM));
    if (line_clock[view] < SCHEDULE && schedule[view][line_clock[view]]) begin
      x = sample_index[view];
      valid = 1'b1;
      line_start = (line_clock[view] == 0);
      if (x < SPAN) begin
        klass = plan_class[view][line_slot[view]][x];
        conf = plan_conf[view][line_slot[view]][x];
      end
      if (x == early_pulse[view])
        line_start = 1'b1;
      sample_index[view]++;
    end
    line_clock[view]++;
  endtask

  initial begin
    logic valid;
    logic line_start;
    logic [7:0] klass;
    logic [7:0] conf;
    int period;
    #1;
    rear_offset = chance(FROM_STREAM, 20) ? between(FROM_STREAM, 0, 40) : between(FROM_STREAM, 0, LINE_CLOCKS - 1);
    for (int view = 0; view < 2; view++) begin
      line_index[view] = 0;
      line_clock[view] = SCHEDULE;
      sample_index[view] = 0;
      line_slot[view] = 0;
      early_pulse[view] = -1;
      for (int line = 0; line < PLAN_LINES; line++)
        lay_background(view, line);
    end
    next_front_start = between(FROM_STREAM, 300, 3000);
    forever begin
      @(negedge core_clk);
      if (stream_clock == next_front_start) begin
        if (front_starts == lines) begin
          streams_done = 1'b1;
        end else begin
          period = LINE_CLOCKS;
          if (!plan_nominal[line_index[FRONT] % PLAN_LINES]) begin
            if (chance(FROM_STREAM, 5))
              period = between(FROM_STREAM, 1500, LINE_CLOCKS - 1);
            else if (chance(FROM_STREAM, 4))
              period = between(FROM_STREAM, LINE_CLOCKS + 1, 2600);
          end
          plan_lines(line_index[FRONT]);
          begin_line(FRONT, period);
          line_index[FRONT]++;
          front_starts++;
          rear_start_at.push_back(stream_clock + rear_offset);
          rear_period.push_back(period);
          next_front_start = stream_clock + period;
        end
      end
      if (rear_start_at.size() > 0 && stream_clock == rear_start_at[0]) begin
        begin_line(REAR, rear_period[0]);
        void'(rear_start_at.pop_front());
        void'(rear_period.pop_front());
        line_index[REAR]++;
        rear_starts++;
      end
      drive_view(FRONT, valid, line_start, klass, conf);
      fs_valid = valid;
      fs_line_start = line_start;
      fs_class = klass;
      fs_conf = conf;
      drive_view(REAR, valid, line_start, klass, conf);
      rs_valid = valid;
      rs_line_start = line_start;
      rs_class = klass;
      rs_conf = conf;
      scan_in = 8'(draw(FROM_STREAM));
      stream_clock++;
    end
  end

  // AHB MASTER
  // Transfers are queued by the host and issued in order, pipelined: the
  // next address phase goes out with the data phase of the one before,
  // unless the master inserts an idle cycle. In hresetn the transfers in
  // flight are dropped as cut and the master drives idle, or at times a
  // transfer that the slave must not take.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] data;
    int          number;
  } transfer_t;

  localparam int RESULTS = 1024;
  transfer_t pending [$];
  int posted_number = 0;
  int completed_number = 0;
  logic [31:0] result_data [RESULTS];
  bit result_error [RESULTS];
  bit result_cut [RESULTS];
  int idle_percent = 10;
  longint calm_until = 0;                 // no quiesce from the host before this time
  bit quiesce_view = 1'b0;
  int commit_writes = 0;
  int bist_writes = 0;
  int snapshot_writes = 0;
  bit snapshot_unread = 1'b0;             // status copies not yet read since a snapshot was taken

  function automatic string describe(transfer_t transfer);
    return $sformatf("%s %03h size %0d %s%s", pick(transfer.write, "write", "read"), transfer.address, transfer.size,
                     pick(transfer.trans == 2'b11, "SEQ", "NONSEQ"), pick(transfer.write, $sformatf(" %08h", transfer.data), ""));
  endfunction

  function automatic void finish_transfer(transfer_t transfer, bit error, logic [31:0] data, bit cut);
    int slot;
    slot = transfer.number % RESULTS;
    result_error[slot] = error;
    result_data[slot] = data;
    result_cut[slot] = cut;
    completed_number = transfer.number;
    transfers++;
    if (error)
      transfer_errors++;
    if (cut)
      transfer_cuts++;
    last_transfer = $sformatf("%s, %s%s, ended by the rising hclk edge before %0.3f ns", describe(transfer),
                              pick(cut, "cut by hresetn", pick(error, "ERROR", "OKAY")),
                              pick(transfer.write || cut || error, "", $sformatf(", hrdata %08h", data)), now_ns());
    if (show_events && transfer.write && transfer.address == ADDR_CTRL)
      $display("[%0.3f ns] CTRL %08h %s", now_ns(), transfer.data, pick(cut, "cut", pick(error, "ERROR", "OKAY")));
    if (!cut && !error && transfer.write && transfer.address < 12'(4 * SETTINGS_USED))
      written_word[transfer.address / 4] = transfer.data;
    if (!cut && !error && transfer.write && transfer.address == ADDR_CTRL) begin
      if (transfer.data[0]) begin
        for (int word = 0; word < SETTINGS_USED; word++)
          committed_word[word] = written_word[word];
        commits_accepted++;
        commit_writes++;
      end
      if (transfer.data[1]) begin
        snapshots++;
        snapshot_writes++;
        snapshot_unread = 1'b1;
        if (transfer.data[2])
          snapshot_clears++;
      end
      if (transfer.data[3]) begin
        bists++;
        bist_writes++;
      end
      if (transfer.data[8] && !quiesce_view)
        quiesces++;
      quiesce_view = transfer.data[8];
    end
  endfunction

  task automatic post(bit write, logic [11:0] address, logic [31:0] data, output int number,
                      input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10);
    transfer_t transfer;
    posted_number++;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.trans = trans;
    transfer.data = data;
    transfer.number = posted_number;
    pending.push_back(transfer);
    number = posted_number;
  endtask

  task automatic wait_done(int number);
    wait (completed_number >= number);
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                        output bit okay);
    int number;
    post(write, address, data, number);
    wait_done(number);
    read_data = result_data[number % RESULTS];
    okay = !result_error[number % RESULTS] && !result_cut[number % RESULTS];
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data, output bit okay);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, okay);
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data, output bit okay);
    access(1'b0, address, 32'h0, data, okay);
  endtask

  task automatic drive_idle();
    int kind;
    kind = below(FROM_BUS, 10);
    hsel = (kind >= 4);
    htrans = (kind < 4) ? 2'(draw(FROM_BUS)) : (kind < 8) ? 2'b00 : 2'b01;
    haddr = 12'(draw(FROM_BUS));
    hwrite = draw(FROM_BUS) % 2 == 1;
    hsize = chance(FROM_BUS, 80) ? 3'b010 : 3'(draw(FROM_BUS));
  endtask

  initial begin : bus_master
    transfer_t address_phase;
    transfer_t data_phase;
    bit address_active;
    bit data_active;
    bit ready_seen;
    bit response_seen;
    logic [31:0] read_seen;
    address_active = 1'b0;
    data_active = 1'b0;
    ready_seen = 1'b1;
    response_seen = 1'b0;
    read_seen = '0;
    forever begin
      @(negedge hclk);
      #(HOST_DRIVE);
      bus_drive_time = $time;
      if (hresetn !== 1'b1) begin
        if (data_active)
          finish_transfer(data_phase, 1'b0, '0, 1'b1);
        if (address_active)
          finish_transfer(address_phase, 1'b0, '0, 1'b1);
        data_active = 1'b0;
        address_active = 1'b0;
        bus_address_phase = "idle";
        bus_data_phase = "idle";
        if (chance(FROM_BUS, 30)) begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = chance(FROM_BUS, 50) ? ADDR_INT_ENABLE : ADDR_CTRL;
          hwrite = 1'b1;
          hsize = 3'b010;
        end else begin
          drive_idle();
        end
        hwdata = draw(FROM_BUS);
        ready_seen = 1'b1;
        bus_ready_seen = 1'b1;
        #(HOST_SAMPLE);
        continue;
      end
      if (ready_seen) begin
        if (data_active)
          finish_transfer(data_phase, response_seen, read_seen, 1'b0);
        data_phase = address_phase;
        data_active = address_active;
        bus_data_phase = pick(data_active, describe(data_phase), "idle");
        if (pending.size() > 0 && !chance(FROM_BUS, idle_percent)) begin
          address_phase = pending.pop_front();
          address_active = 1'b1;
          bus_address_phase = describe(address_phase);
          hsel = 1'b1;
          htrans = address_phase.trans;
          haddr = address_phase.address;
          hwrite = address_phase.write;
          hsize = address_phase.size;
        end else begin
          address_active = 1'b0;
          bus_address_phase = "idle";
          drive_idle();
        end
      end
      hwdata = (data_active && data_phase.write) ? data_phase.data : draw(FROM_BUS);
      #(HOST_SAMPLE);
      ready_seen = reference_hreadyout;
      response_seen = reference_hresp;
      read_seen = reference_hrdata;
      bus_ready_seen = ready_seen;
    end
  end

  // HOST PROGRAMS
  // A quiesce drops the objects in flight, as a reset does, and the valve
  // words need VALVE_DELAY lines after an object, so quiesces keep apart.
  function automatic bit calm();
    return $time < calm_until;
  endfunction

  function automatic void disrupted();
    calm_until = $time + longint'(between(FROM_HOST, 10, 30)) * LINE_CLOCKS * CORE_PERIOD;
  endfunction

  task automatic pause(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic read_status(output logic [31:0] status, output bit okay);
    read_word(ADDR_STATUS, status, okay);
  endtask

  // Reads STATUS until the bit has the value, at most limit times
  task automatic poll(int index, bit value, int limit, output bit met);
    logic [31:0] status;
    bit okay;
    met = 1'b0;
    for (int read = 0; read < limit && !streams_done; read++) begin
      read_status(status, okay);
      if (okay && status[index] == value) begin
        met = 1'b1;
        return;
      end
      pause(below(FROM_HOST, 4));
    end
  endtask

  function automatic logic [31:0] ctrl_value(logic [31:0] command);
    return command | (quiesce_view ? CTRL_QUIESCE : 32'h0);
  endfunction

  task automatic restore_pipeline_words(output int number);
    for (int word = FIRST_PIPELINE_WORD; word < SETTINGS_USED; word++)
      post(1'b1, 12'(4 * word), committed_word[word], number);
  endtask

  task automatic write_settings(bit free);
    int number;
    int words;
    if (chance(FROM_HOST, 75)) begin
      for (int word = 0; word < SETTINGS_USED; word++)
        post(1'b1, 12'(4 * word), settings_word(word, free), number);
    end else begin
      words = between(FROM_HOST, 1, 6);
      for (int index = 0; index < words; index++) begin
        int word;
        word = chance(FROM_HOST, 90) ? below(FROM_HOST, SETTINGS_USED) : between(FROM_HOST, SETTINGS_USED, 63);
        post(1'b1, 12'(4 * word), settings_word(word, free), number);
      end
      if (!free)
        restore_pipeline_words(number);
    end
    wait_done(number);
  endtask

  task automatic commit(bit free, bit wait_for_landing);
    bit okay;
    bit met;
    write_settings(free);
    write_word(ADDR_CTRL, ctrl_value(chance(FROM_HOST, 10) ? (CTRL_COMMIT | CTRL_SNAPSHOT) : CTRL_COMMIT), okay);
    if (!okay || !wait_for_landing)
      return;
    if (chance(FROM_HOST, 30)) begin
      // writes that a commit in flight refuses
      write_word(12'(4 * below(FROM_HOST, FIRST_PIPELINE_WORD)), draw(FROM_HOST), okay);
      write_word(ADDR_CTRL, ctrl_value(CTRL_COMMIT), okay);
    end
    poll(COMMIT_BUSY, 1'b0, 1500, met);
  endtask

  // Counters show at the ports only through the status copies, so the host
  // reads them after every snapshot it has taken, before the next one.
  task automatic read_snapshot();
    bit okay;
    bit met;
    int number;
    logic [31:0] data;
    snapshot_unread = 1'b0;
    poll(SNAPSHOT_BUSY, 1'b0, 200, met);
    for (int word = 0; word < STATUS_WORDS; word++)
      post(1'b0, ADDR_STATUS_WORD + 12'(4 * word), 32'h0, number);
    post(1'b0, ADDR_INT_STATUS, 32'h0, number);
    wait_done(number);
    data = result_data[number % RESULTS];
    if (show_events) begin
      string words;
      words = "";
      for (int word = 0; word < STATUS_WORDS; word++)
        words = {words, $sformatf(" %0d", result_data[(number - STATUS_WORDS + word) % RESULTS][15:0])};
      $display("[%0.3f ns] snapshot:%s", now_ns(), words);
    end
    if (chance(FROM_HOST, 60))
      write_word(ADDR_INT_STATUS, data, okay);
  endtask

  task automatic snapshot();
    bit okay;
    write_word(ADDR_CTRL, ctrl_value(chance(FROM_HOST, 40) ? (CTRL_SNAPSHOT | CTRL_SNAPSHOT_CLEAR) : CTRL_SNAPSHOT), okay);
    if (okay)
      read_snapshot();
  endtask

  task automatic leave_quiesce();
    bit okay;
    bit met;
    for (int attempt = 0; attempt < 8 && !streams_done; attempt++) begin
      write_word(ADDR_CTRL, 32'h0, okay);
      if (okay)
        return;
      poll(BIST_BUSY, 1'b0, 400, met);
      poll(COMMIT_BUSY, 1'b0, 400, met);
    end
  endtask

  task automatic quiesce_and_bist();
    bit okay;
    bit met;
    logic [31:0] data;
    write_word(ADDR_CTRL, CTRL_QUIESCE, okay);
    if (!okay)
      return;
    poll(QUIESCED, 1'b1, 100, met);
    if (chance(FROM_HOST, 80)) begin
      write_word(ADDR_CTRL, CTRL_QUIESCE | CTRL_BIST_START, okay);
      if (okay) begin
        if (chance(FROM_HOST, 30))
          write_word(ADDR_CTRL, 32'h0, okay);
        poll(BIST_BUSY, 1'b0, 2500, met);
        if (met)
          bists_done++;
        read_word(ADDR_BIST_RESULT, data, okay);
      end
    end
    pause(below(FROM_HOST, 200));
    leave_quiesce();
    commit(1'b1, 1'b1);
  endtask

  // QUIESCE set while a commit is in flight, which then lands during the quiesce
  task automatic quiesce_in_commit();
    bit okay;
    bit met;
    write_settings(1'b0);
    write_word(ADDR_CTRL, ctrl_value(CTRL_COMMIT), okay);
    if (!okay)
      return;
    pause(below(FROM_HOST, 60));
    write_word(ADDR_CTRL, CTRL_QUIESCE, okay);
    if (!okay)
      return;
    write_word(ADDR_CTRL, 32'h0, okay);
    poll(COMMIT_BUSY, 1'b0, 200, met);
    pause(below(FROM_HOST, 100));
    leave_quiesce();
    commit(1'b1, 1'b1);
  endtask

  task automatic read_registers();
    int number;
    int address;
    number = 0;
    for (int word = 0; word < 64; word++)
      if (chance(FROM_HOST, 30))
        post(1'b0, 12'(4 * word), 32'h0, number);
    for (int word = 0; word < STATUS_WORDS; word++)
      if (chance(FROM_HOST, 30))
        post(1'b0, ADDR_STATUS_WORD + 12'(4 * word), 32'h0, number);
    for (address = ADDR_CTRL; address <= ADDR_PARAMS; address += 4)
      post(1'b0, 12'(address), 32'h0, number);
    wait_done(number);
  endtask

  // One transfer of any kind: register accesses, commands, interrupt
  // bits, and transfers that get ERROR for their size, alignment or address
  task automatic post_random(output int number);
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] trans;
    trans = chance(FROM_HOST, 20) ? 2'b11 : 2'b10;
    kind = below(FROM_HOST, 100);
    if (kind < 18) begin
      address = 12'(4 * (chance(FROM_HOST, 85) ? below(FROM_HOST, SETTINGS_USED) : between(FROM_HOST, SETTINGS_USED, 63)));
      post(1'b1, address, settings_word(int'(address) / 4, 1'b0), number, 3'b010, trans);
    end else if (kind < 30) begin
      post(1'b0, 12'(4 * below(FROM_HOST, 64)), 32'h0, number, 3'b010, trans);
    end else if (kind < 42) begin
      post(1'b0, ADDR_STATUS_WORD + 12'(4 * below(FROM_HOST, STATUS_WORDS + 6)), 32'h0, number, 3'b010, trans);
    end else if (kind < 52) begin
      case (below(FROM_HOST, 10))
        0, 1: begin
          restore_pipeline_words(number);
          data = ctrl_value(CTRL_COMMIT);
        end
        2: data = ctrl_value(CTRL_SNAPSHOT);
        3: data = ctrl_value(CTRL_SNAPSHOT | CTRL_SNAPSHOT_CLEAR);
        4: data = ctrl_value(CTRL_SNAPSHOT_CLEAR);
        5: data = ctrl_value(CTRL_BIST_START);
        6: data = calm() ? ctrl_value(CTRL_SNAPSHOT) : CTRL_QUIESCE;
        7: data = 32'h0;
        8: data = ctrl_value(32'(draw(FROM_HOST)) & 32'hFFFF_FEF0);
        default: begin
          restore_pipeline_words(number);
          data = ctrl_value(32'(below(FROM_HOST, 16)));
        end
      endcase
      post(1'b1, ADDR_CTRL, data, number, 3'b010, trans);
    end else if (kind < 66) begin
      post(1'b0, ADDR_CTRL + 12'(4 * below(FROM_HOST, 6)), 32'h0, number, 3'b010, trans);
    end else if (kind < 74) begin
      post(1'b1, ADDR_INT_ENABLE, chance(FROM_HOST, 50) ? 32'(below(FROM_HOST, 32)) : draw(FROM_HOST), number, 3'b010, trans);
    end else if (kind < 82) begin
      post(1'b1, ADDR_INT_STATUS, chance(FROM_HOST, 50) ? 32'(below(FROM_HOST, 32)) : draw(FROM_HOST), number, 3'b010, trans);
    end else if (kind < 86) begin
      // read-only registers and status words take writes with no effect
      case (below(FROM_HOST, 4))
        0: address = ADDR_STATUS;
        1: address = ADDR_BIST_RESULT;
        2: address = ADDR_PARAMS;
        default: address = ADDR_STATUS_WORD + 12'(4 * below(FROM_HOST, STATUS_WORDS));
      endcase
      post(1'b1, address, draw(FROM_HOST), number, 3'b010, trans);
    end else if (kind < 90) begin
      post(draw(FROM_HOST) % 2 == 1, 12'(4 * below(FROM_HOST, 32)) + ADDR_CTRL, draw(FROM_HOST), number,
           3'(chance(FROM_HOST, 50) ? below(FROM_HOST, 2) : between(FROM_HOST, 3, 7)), trans);
    end else if (kind < 94) begin
      post(draw(FROM_HOST) % 2 == 1, 12'(draw(FROM_HOST)) | 12'(between(FROM_HOST, 1, 3)), draw(FROM_HOST), number,
           3'b010, trans);
    end else begin
      case (below(FROM_HOST, 3))
        0: address = 12'h168 + 12'(4 * below(FROM_HOST, 38));
        1: address = 12'h218 + 12'(4 * below(FROM_HOST, 58));
        default: address = 12'h300 + 12'(4 * below(FROM_HOST, 832));
      endcase
      post(draw(FROM_HOST) % 2 == 1, address, draw(FROM_HOST), number, 3'b010, trans);
    end
  endtask

  task automatic random_transfers();
    int number;
    int count;
    count = between(FROM_HOST, 1, 10);
    for (int index = 0; index < count; index++)
      post_random(number);
    wait_done(number);
  endtask

  // Whether a commit made now may change the correlator, fusion and valve words
  function automatic bit pipeline_free(logic [31:0] status);
    return status[CFG_NEEDED] || (status[IDLE] && quiet_ahead());
  endfunction

  // On a core that waits for a commit, the next front line becomes line 0
  task automatic wait_for_burst_line();
    for (int cycle = 0; cycle < 10 * LINE_CLOCKS * CORE_PERIOD / HOST_PERIOD && !burst_line(FRONT, line_index[FRONT])
         && !streams_done; cycle++)
      pause(1);
  endtask

  initial begin : host
    logic [31:0] status;
    bit okay;
    int action;
    int burst_commit_line;
    burst_commit_line = -1;
    wait (powered_up);
    forever begin
      if (streams_done) begin
        pause(1);
        continue;
      end
      if (snapshot_unread) begin
        read_snapshot();
        continue;
      end
      case (below(FROM_HOST, 4))
        0: idle_percent = 0;
        1: idle_percent = 10;
        2: idle_percent = 30;
        default: idle_percent = 70;
      endcase
      read_status(status, okay);
      if (okay && status[CORE_READY] && status[CFG_NEEDED] && !status[COMMIT_BUSY] && !status[BIST_BUSY]
          && chance(FROM_HOST, 85)) begin
        if (quiesce_view || status[QUIESCED])
          leave_quiesce();
        if (chance(FROM_HOST, 35))
          wait_for_burst_line();
        commit(1'b1, chance(FROM_HOST, 70));
        continue;
      end
      if (burst_apply_due() && burst_commit_line != line_index[FRONT] && chance(FROM_HOST, 50)) begin
        burst_commit_line = line_index[FRONT];
        commit(okay && pipeline_free(status), chance(FROM_HOST, 60));
        continue;
      end
      action = below(FROM_HOST, 100);
      if (action >= 52 && action < 59 && calm())
        action = 40;
      if (action < 30) begin
        random_transfers();
      end else if (action < 38) begin
        commit(okay && pipeline_free(status), chance(FROM_HOST, 60));
      end else if (action < 52) begin
        snapshot();
      end else if (action < 56) begin
        disrupted();
        quiesce_and_bist();
      end else if (action < 59) begin
        disrupted();
        quiesce_in_commit();
      end else if (action < 66) begin
        read_registers();
      end else begin
        pause(chance(FROM_HOST, 70) ? between(FROM_HOST, 1, 40) : between(FROM_HOST, 100, 1500));
      end
    end
  end

  // RESETS
  // The power-up resets assert at 40 ns, after a few edges of each clock.
  // Later resets come at random times, often a random time after a COMMIT,
  // snapshot or BIST_START was taken, so that they cut those handshakes in
  // every phase. Each is hresetn alone, core_rst_n alone or both
  // overlapping, at the minimum length (8 hclk rising edges, 4 core_clk
  // rising edges, each released at a falling edge) or longer.
  task automatic host_reset(int delay, int cycles);
    #(delay);
    hresetn = 1'b0;
    if (show_events)
      $display("[%0.3f ns] hresetn for %0d cycles", now_ns(), cycles);
    quiesce_view = 1'b0;
    for (int word = 0; word < SETTINGS_USED; word++)
      written_word[word] = '0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic core_reset(int delay, int cycles);
    #(delay);
    core_rst_n = 1'b0;
    if (show_events)
      $display("[%0.3f ns] core_rst_n for %0d cycles", now_ns(), cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic align_assertion();
    longint unsigned now;
    now = $time;
    #(4 - (now % 4) + 2);
  endtask

  initial begin : resets
    int trigger;
    int kind;
    int host_cycles;
    int core_cycles;
    int host_delay;
    int core_delay;
    int taken_so_far;
    bit in_commit;
    #40002;
    reset_seen = 1'b1;
    $display("COMPARE first reset at %0.3f ns", $realtime / 1000.0);
    fork
      host_reset(0, between(FROM_RESET, 8, 12));
      core_reset(0, between(FROM_RESET, 4, 8));
    join
    powered_up = 1'b1;
    forever begin
      repeat (between(FROM_RESET, 8, 30) * LINE_CLOCKS) @(negedge core_clk);
      trigger = below(FROM_RESET, 100);
      if (trigger < 45) begin
        taken_so_far = commit_writes;
        while (commit_writes == taken_so_far && !streams_done)
          @(negedge hclk);
        repeat (chance(FROM_RESET, 50) ? below(FROM_RESET, 120) : below(FROM_RESET, 1200)) @(negedge hclk);
      end else if (trigger < 55) begin
        taken_so_far = snapshot_writes + bist_writes;
        while (snapshot_writes + bist_writes == taken_so_far && !streams_done)
          @(negedge hclk);
        repeat (below(FROM_RESET, 200)) @(negedge hclk);
      end
      if (streams_done)
        break;
      #(below(FROM_RESET, 5000));
      align_assertion();
      in_commit = (u_reference.u_ahb.commit_busy === 1'b1);
      host_cycles = chance(FROM_RESET, 50) ? 8 : between(FROM_RESET, 9, 80);
      core_cycles = chance(FROM_RESET, 50) ? 4 : between(FROM_RESET, 5, 400);
      kind = below(FROM_RESET, 3);
      case (kind)
        0: begin
          host_resets++;
          host_resets_in_commit += in_commit;
          host_reset(0, host_cycles);
        end
        1: begin
          core_resets++;
          core_resets_in_commit += in_commit;
          core_reset(0, core_cycles);
        end
        default: begin
          both_resets++;
          both_resets_in_commit += in_commit;
          if (chance(FROM_RESET, 50)) begin
            host_delay = 0;
            core_delay = chance(FROM_RESET, 30) ? 0 : 4 * below(FROM_RESET, 30000);
          end else begin
            core_delay = 0;
            host_delay = chance(FROM_RESET, 30) ? 0 : 4 * below(FROM_RESET, 6000);
          end
          fork
            host_reset(host_delay, host_cycles);
            core_reset(core_delay, core_cycles);
          join
        end
      endcase
    end
  end

  // END OF RUN
  initial begin
    #1;
    wait (streams_done);
    repeat (2 * LINE_CLOCKS) @(negedge core_clk);
    if (finished)
      $finish;
    finished = 1'b1;
    summary();
    if (reject_words == 0)
      $display("COMPARE FAIL seed=%0d: did not exercise, no valve word carried a reject", seed);
    else if (commits_landed_reference == 0)
      $display("COMPARE FAIL seed=%0d: did not exercise, no commit landed", seed);
    else if (snapshots == 0)
      $display("COMPARE FAIL seed=%0d: did not exercise, no snapshot was taken", seed);
    else
      $display("COMPARE PASS seed=%0d: %0d front lines accepted, %0d AHB transfers, %0d resets, no port differed from the first reset %s%s",
               seed, front_lines, transfers, host_resets + core_resets + both_resets,
               pick(widened_seen, $sformatf("up to the reference's first widened run at %0.3f ns, later clocks left to the replayed cases of tests/run_queue",
                                            widened_edge), "on"),
               pick(early_differences == 0, "", $sformatf(" (%0d differences before the reset, from the start state)", early_differences)));
    $fflush();
    $finish;
  end

  // A run that stops advancing fails
  initial begin
    #1;
    repeat (64'(lines + 8) * 64'(2 * LINE_CLOCKS)) @(negedge core_clk);
    stop_failed("the run did not end in time");
  end

endmodule
