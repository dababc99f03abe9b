// The valve scheduler alone in overload, fed both decision lanes, with its stalls counted a burst.
`timescale 1ns/1ps

module valve_stalls_tb;

  localparam int LATE_LEAD = 3;
  localparam int CHECK_LAG = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         accept = 1'b0;
  logic         line_start = 1'b0;
  logic [11:0]  line_number = '0;
  logic         overload = 1'b0;
  logic [7:0]   held_skew_nominal = '0;
  logic [7:0]   held_delay = '0;
  logic [7:0]   held_margin = '0;
  logic         cfg_apply = 1'b0;
  logic         decision_valid = 1'b0;
  logic [1:0]   decision_kind = '0;
  logic         decision_reject = 1'b0;
  logic         decision_rear = 1'b0;
  logic [10:0]  decision_x_min = '0;
  logic [10:0]  decision_x_max = '0;
  logic [11:0]  decision_line = '0;
  logic         second_valid = 1'b0;
  logic         second_reject = 1'b0;
  logic [10:0]  second_x_min = '0;
  logic [10:0]  second_x_max = '0;
  logic [11:0]  second_line = '0;

  wire          cfg_pending;
  wire          decision_ready;
  wire          vw_valid;
  wire [127:0]  vw_mask;
  wire          object_done;
  wire [1:0]    done_kind;
  wire          readout;
  wire          event_reject;
  wire          event_late;
  wire          event_reject_second;
  wire          event_late_second;
  wire          ready;
  wire          idle;
  wire [1:0]    bist_fail;

  always #1 clk = ~clk;

  dvm_valve u_valve (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .quiesce             (1'b0),
    .accept              (accept),
    .line_start          (line_start),
    .line_number         (line_number),
    .overload            (overload),
    .held_skew_nominal   (held_skew_nominal),
    .held_delay          (held_delay),
    .held_margin         (held_margin),
    .cfg_apply           (cfg_apply),
    .cfg_pending         (cfg_pending),
    .decision_valid      (decision_valid),
    .decision_kind       (decision_kind),
    .decision_reject     (decision_reject),
    .decision_rear       (decision_rear),
    .decision_x_min      (decision_x_min),
    .decision_x_max      (decision_x_max),
    .decision_line       (decision_line),
    .decision_ready      (decision_ready),
    .second_valid        (second_valid),
    .second_reject       (second_reject),
    .second_x_min        (second_x_min),
    .second_x_max        (second_x_max),
    .second_line         (second_line),
    .vw_valid            (vw_valid),
    .vw_mask             (vw_mask),
    .object_done         (object_done),
    .done_kind           (done_kind),
    .readout             (readout),
    .event_reject        (event_reject),
    .event_late          (event_late),
    .event_reject_second (event_reject_second),
    .event_late_second   (event_late_second),
    .ready               (ready),
    .idle                (idle),
    .bist_en             (1'b0),
    .bist_men            (1'b0),
    .bist_wen            (1'b0),
    .bist_ren            (1'b0),
    .bist_addr           (8'd0),
    .bist_write_code     (2'd0),
    .bist_check          (1'b0),
    .bist_expect_code    (2'd0),
    .bist_clear          (1'b0),
    .bist_fail           (bist_fail)
  );

  // RUN OPTIONS
  string scene = "directed_rear";
  int    seed = 1;
  int    period = 2176;
  int    entries = 10;                            // bypass buffer depth, the push clock included
  int    bursts = 60;
  int    skew_nominal = 3;
  int    delay = 20;
  int    margin = 5;
  int    trace_from = -1;
  int    trace_to = -1;
  bit    trace = 1'b0;

  // STREAM
  // One summary a view waits in the queue of its view from its ready clock on. The other queue holds
  // pairs and front-only decisions, which fusion takes only while both bypass queues are empty.
  typedef struct {
    int        ready;
    bit [1:0]  kind;
    bit        reject;
    bit        rear;
    bit [10:0] x_min;
    bit [10:0] x_max;
    bit [11:0] line;
    int        burst;
  } object_t;

  object_t rear_queue[$];
  object_t front_queue[$];
  object_t other_queue[$];
  int      line_clocks[$];                        // scheduled line starts, in clocks
  int      last_line_clock = -1000000;
  int      lines_scheduled = 0;
  int      now = 0;

  object_t lane_first;
  object_t lane_second;
  bit      first_held = 1'b0;
  bit      second_held = 1'b0;

  function automatic bit [11:0] end_line(input int target, input bit rear);
    return 12'(target - delay - (rear ? skew_nominal : 0));
  endfunction

  function automatic object_t make_object(input int ready_clock, input bit [1:0] kind, input bit reject,
                                          input bit rear, input int target, input int burst);
    object_t object;
    int width;
    object.ready = ready_clock;
    object.kind = kind;
    object.reject = reject;
    object.rear = rear;
    width = $urandom_range(0, 3) == 0 ? $urandom_range(0, 400) : $urandom_range(0, 40);
    object.x_min = 11'($urandom_range(0, 2047));
    object.x_max = (int'(object.x_min) + width > 2047) ? 11'd2047 : 11'(int'(object.x_min) + width);
    object.line = end_line(target, rear);
    object.burst = burst;
    return object;
  endfunction

  function automatic bit head_ready(ref object_t queue[$]);
    return queue.size() > 0 && queue[0].ready <= now;
  endfunction

  function automatic bit streams_empty();
    return rear_queue.size() == 0 && front_queue.size() == 0 && other_queue.size() == 0
           && !first_held && line_clocks.size() == 0;
  endfunction

  function automatic void schedule_line(input int clock);
    if (clock - last_line_clock < 2176)
      $display("VALVE STALLS ERROR: the bench scheduled line starts %0d clocks apart", clock - last_line_clock);
    line_clocks.push_back(clock);
    last_line_clock = clock;
    lines_scheduled++;
  endfunction

  // Fusion's side, driven on the falling edge. Both lanes are held together while decision_ready is low.
  always @(negedge clk) begin
    if (!first_held) begin
      second_held = 1'b0;
      if (overload && head_ready(rear_queue) && head_ready(front_queue)) begin
        lane_first = rear_queue.pop_front();
        lane_second = front_queue.pop_front();
        first_held = 1'b1;
        second_held = 1'b1;
      end else if (head_ready(rear_queue)) begin
        lane_first = rear_queue.pop_front();
        first_held = 1'b1;
      end else if (head_ready(front_queue)) begin
        lane_first = front_queue.pop_front();
        first_held = 1'b1;
      end else if (head_ready(other_queue)) begin
        lane_first = other_queue.pop_front();
        first_held = 1'b1;
      end
    end
    decision_valid <= first_held;
    decision_kind <= lane_first.kind;
    decision_reject <= first_held && lane_first.reject;
    decision_rear <= lane_first.rear;
    decision_x_min <= lane_first.x_min;
    decision_x_max <= lane_first.x_max;
    decision_line <= lane_first.line;
    second_valid <= second_held;
    second_reject <= second_held && lane_second.reject;
    second_x_min <= lane_second.x_min;
    second_x_max <= lane_second.x_max;
    second_line <= lane_second.line;
    if (line_clocks.size() > 0 && line_clocks[0] == now) begin
      void'(line_clocks.pop_front());
      line_start <= 1'b1;
    end else begin
      line_start <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (line_start)
      line_number <= line_number + 1'b1;
    if (decision_valid && decision_ready)
      first_held = 1'b0;
    now <= now + 1;
  end

  // SCOREBOARD
  // A reject is judged at the object_done of its clock, where it enters a held mask, against the line
  // starts up to LATE_LEAD clocks before. The port stage applies the rule there, which a lone reject
  // around a line start shows. A line start one clock either side of that point may order it either way.
  typedef struct {
    int         clock;
    int         target;
    bit [127:0] mask;
  } reject_t;

  typedef struct {
    int         clock;
    bit [127:0] mask;
  } word_t;

  reject_t    waiting_first[$];                 // taken, before their object_done
  reject_t    waiting_second[$];
  reject_t    reject_log[$];
  word_t      word_log[$];
  int         line_edges[$];
  int         line_numbers[$];
  int         readout_lines[$];
  int         readout_edges[$];
  bit [127:0] expected[256];
  bit [127:0] either[256];                        // rejects that the rule may order either way
  int         rejects = 0;
  int         late_rejects = 0;
  int         either_rejects = 0;
  int         counted_rejects = 0;
  int         counted_late = 0;
  int         first_handshakes = 0;
  int         objects_done = 0;
  int         words = 0;
  int         word_latency = -1;
  int         errors = 0;

  function automatic bit [127:0] valve_mask(input bit [10:0] x_min, input bit [10:0] x_max);
    bit [127:0] mask = '0;
    int low = int'(x_min) - margin;
    int high = int'(x_max) + margin;
    if (low < 0) low = 0;
    if (high > 2047) high = 2047;
    for (int valve = low >> 4; valve <= high >> 4; valve++)
      mask[valve] = 1'b1;
    return mask;
  endfunction

  function automatic bit is_late(input int target, input int sent);
    bit signed [11:0] distance = 12'(target - sent);
    return !(distance >= 1 && distance <= 255);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("VALVE STALLS ERROR at clock %0d: %s", now, message);
  endfunction

  function automatic void judge_reject(input reject_t entry);
    int  sent = -1;
    int  window_line = -2;
    bit  late_before;
    bit  late_after;
    int  slot = entry.target & 255;
    for (int i = 0; i < line_edges.size(); i++) begin
      if (line_edges[i] < entry.clock - LATE_LEAD - 1)
        sent = line_numbers[i];
      else if (line_edges[i] <= entry.clock - LATE_LEAD + 1)
        window_line = line_numbers[i];
    end
    late_before = is_late(entry.target, sent);
    late_after = window_line == -2 ? late_before : is_late(entry.target, window_line);
    if (trace)
      $display("TRACE %0d reject of clock %0d, line %0d, mask %032h, late %b before, %b after", now, entry.clock,
               entry.target, entry.mask, late_before, late_after);
    if (late_before && late_after) begin
      late_rejects++;
    end else if (!late_before && !late_after) begin
      rejects++;
      expected[slot] |= entry.mask;
    end else begin
      either_rejects++;
      either[slot] |= entry.mask;
    end
  endfunction

  function automatic void judge_word(input word_t word);
    int line;
    int slot;
    if (readout_lines.size() == 0) begin
      fail("vw_valid without a line start");
      return;
    end
    line = readout_lines.pop_front();
    slot = line & 255;
    if (word_latency < 0)
      word_latency = word.clock - readout_edges[0];
    else if (word.clock - readout_edges[0] != word_latency)
      fail($sformatf("word of line %0d %0d clocks after its line start, not %0d", line,
                     word.clock - readout_edges[0], word_latency));
    void'(readout_edges.pop_front());
    if ((word.mask & ~either[slot]) != (expected[slot] & ~either[slot]) || (expected[slot] & ~word.mask) != 0)
      fail($sformatf("line %0d: vw_mask %032h, expected %032h (either %032h)", line, word.mask,
                     expected[slot], either[slot]));
    expected[slot] = '0;
    either[slot] = '0;
    words++;
  endfunction

  function automatic int target_of(input bit [11:0] line, input bit rear);
    return int'(12'(line + delay + (rear ? skew_nominal : 0)));
  endfunction

  always @(posedge clk) begin
    reject_t entry;
    if (line_start && ready) begin
      line_edges.push_back(now);
      line_numbers.push_back(int'(line_number));
      readout_lines.push_back(int'(line_number));
      readout_edges.push_back(now);
      if (line_edges.size() > 8) begin
        void'(line_edges.pop_front());
        void'(line_numbers.pop_front());
      end
    end
    if (decision_valid && decision_ready) begin
      first_handshakes++;
      entry.clock = -1;
      entry.target = -1;
      if (decision_reject) begin
        entry.target = target_of(decision_line, decision_rear);
        entry.mask = valve_mask(decision_x_min, decision_x_max);
      end
      waiting_first.push_back(entry);
      entry.target = -1;
      if (second_valid && second_reject) begin
        entry.target = target_of(second_line, 1'b0);
        entry.mask = valve_mask(second_x_min, second_x_max);
      end
      waiting_second.push_back(entry);
    end
    if (object_done) begin
      if (waiting_first.size() == 0) begin
        fail("object_done without a decision");
      end else begin
        entry = waiting_first.pop_front();
        entry.clock = now;
        if (entry.target >= 0) reject_log.push_back(entry);
        entry = waiting_second.pop_front();
        entry.clock = now;
        if (entry.target >= 0) reject_log.push_back(entry);
      end
    end
    if (second_valid && !decision_valid)
      fail("bench drove the second lane alone");
    if (vw_valid)
      word_log.push_back('{clock: now, mask: vw_mask});
    counted_rejects += int'(event_reject) + int'(event_reject_second);
    counted_late += int'(event_late) + int'(event_late_second);
    objects_done += int'(object_done);

    while (reject_log.size() > 0 || word_log.size() > 0) begin
      if (reject_log.size() > 0 && reject_log[0].clock <= now - CHECK_LAG
          && (word_log.size() == 0 || reject_log[0].clock <= word_log[0].clock))
        judge_reject(reject_log.pop_front());
      else if (word_log.size() > 0 && word_log[0].clock <= now - CHECK_LAG)
        judge_word(word_log.pop_front());
      else
        break;
    end
  end

  // STALLS
  int    burst = 0;
  string burst_name = "";
  int    burst_stalls = 0;
  int    worst_stalls = -1;
  string worst_name = "";
  int    failed_bursts = 0;
  int    burst_count = 0;
  int    stall_histogram[int];

  always @(posedge clk) begin
    trace <= now + 1 >= trace_from && now + 1 <= trace_to;
    if (decision_valid && !decision_ready)
      burst_stalls++;
    if (trace && (decision_valid || line_start || vw_valid))
      $display("TRACE %0d valid %b ready %b second %b line_start %b readout %b vw_valid %b lines %0d %0d events %b%b%b%b done %b",
               now, decision_valid, decision_ready, second_valid, line_start, readout, vw_valid,
               target_of(decision_line, decision_rear), target_of(second_line, 1'b0), event_reject,
               event_reject_second, event_late, event_late_second, object_done);
  end

  task automatic begin_burst(input string name);
    burst++;
    burst_name = name;
    burst_stalls = 0;
    if (trace)
      $display("TRACE %0d burst %0d, %s", now, burst, name);
  endtask

  task automatic end_burst();
    burst_count++;
    stall_histogram[burst_stalls]++;
    if (burst_stalls > worst_stalls) begin
      worst_stalls = burst_stalls;
      worst_name = burst_name;
    end
    if (burst_stalls + 1 > entries) begin
      failed_bursts++;
      if (failed_bursts <= 20)
        $display("VALVE STALLS BURST over the count: %0d stalled clocks, %s", burst_stalls, burst_name);
    end
  endtask

  task automatic wait_drained(input int clocks);
    while (!streams_empty())
      @(posedge clk);
    repeat (clocks) @(posedge clk);
  endtask

  // DIRECTED BURSTS
  // A burst of one view for one slot, one object a clock, with the other view's rejects for another
  // slot that changes once. The case's line start reads out line n + 1. With on_readout set, the other view's
  // first slot is that line, so its held mask is the one being read out.
  task automatic directed_case(input bit burst_rear, input int length, input int offset, input int change,
                               input int lead, input bit on_readout);
    int n = lines_scheduled - 1;
    int base = now + 40;
    int burst_slot = n + 2;
    int other_first = on_readout ? n + 1 : n + 3;
    int other_second = n + 4;
    if (last_line_clock + period - offset > base)
      base = last_line_clock + period - offset;
    begin_burst($sformatf("view %s, length %0d, line start at %0d, other view changes slot at %0d, lead %0d, on_readout %0d",
                          burst_rear ? "rear" : "front", length, offset, change, lead, on_readout));
    schedule_line(base + offset);
    case (lead)
      1: begin
        rear_queue.push_back(make_object(base - 2, 2'd3, 1'b1, 1'b1, n + 5, burst));
        front_queue.push_back(make_object(base - 2, 2'd3, 1'b1, 1'b0, n + 6, burst));
        rear_queue.push_back(make_object(base - 1, 2'd3, 1'b1, 1'b1, n + 7, burst));
        front_queue.push_back(make_object(base - 1, 2'd3, 1'b1, 1'b0, n + 8, burst));
      end
      2: begin
        for (int i = 0; i < 4; i++)
          other_queue.push_back(make_object(base - 4 + i, 2'd0, 1'b1, 1'b0, n + 5 + i, burst));
      end
      default: ;
    endcase
    for (int i = 0; i < length; i++) begin
      int other_slot = i < change ? other_first : other_second;
      if (burst_rear) begin
        rear_queue.push_back(make_object(base + i, 2'd3, 1'b1, 1'b1, burst_slot, burst));
        front_queue.push_back(make_object(base + i, 2'd3, 1'b1, 1'b0, other_slot, burst));
      end else begin
        front_queue.push_back(make_object(base + i, 2'd3, 1'b1, 1'b0, burst_slot, burst));
        rear_queue.push_back(make_object(base + i, 2'd3, 1'b1, 1'b1, other_slot, burst));
      end
    end
    wait_drained(8);
    end_burst();
  endtask

  // Late rejects of both lanes, ahead of the directed bursts: already sent, or beyond the wheel.
  task automatic late_case();
    int n = lines_scheduled - 1;
    int offsets[6] = '{0, -3, 256, 300, 1, 25};
    schedule_line(last_line_clock + period);
    wait_drained(20);
    n = lines_scheduled - 1;
    begin_burst("late rejects");
    foreach (offsets[i]) begin
      rear_queue.push_back(make_object(now + 2 + i, 2'd3, 1'b1, 1'b1, n + offsets[i], burst));
      front_queue.push_back(make_object(now + 2 + i, 2'd3, 1'b1, 1'b0, n + offsets[(i + 3) % 6], burst));
    end
    wait_drained(8);
    end_burst();
  endtask

  // One reject alone for the line about to be read out, at each offset from its line start.
  task automatic boundary_cases();
    for (int offset = -8; offset <= 6; offset++) begin
      int n = lines_scheduled - 1;
      int base = last_line_clock + period;
      begin_burst($sformatf("one reject %0d clocks after the line start", offset));
      schedule_line(base);
      rear_queue.push_back(make_object(base + offset, 2'd3, 1'b1, 1'b1, n + 1, burst));
      wait_drained(8);
      end_burst();
    end
  endtask

  // Line starts until every slot that holds an expected reject has been read out and checked.
  task automatic drain_wheel(input int lines);
    for (int i = 0; i < lines; i++)
      schedule_line(last_line_clock + period);
    wait_drained(CHECK_LAG + 20);
  endtask

  task automatic run_directed(input bit burst_rear, input bit on_readout);
    for (int lead = 0; lead < 3; lead++)
      for (int change = 1; change <= 33; change += 2)
        for (int offset = -4; offset <= 34; offset++)
          directed_case(burst_rear, 32, offset, change, lead, on_readout);
    for (int lead = 0; lead < 3; lead++) begin
      directed_case(burst_rear, 256, 0, 1, lead, on_readout);
      directed_case(burst_rear, 256, 128, 127, lead, on_readout);
      directed_case(burst_rear, 256, 255, 200, lead, on_readout);
      directed_case(burst_rear, 256, 3, 256, lead, on_readout);
    end
  endtask

  // RANDOM STREAMS
  // Line starts come every period plus up to 300 clocks, and half the bursts are placed over one. A burst holds one
  // end line. The other view brings rejects for at most two slots, and rejects for other slots may
  // come right ahead. Targets stay 3 to 30 lines ahead, so no reject of a legal stream is late.
  task automatic random_burst();
    int n;
    int base = now + $urandom_range(1, 300);
    bit burst_rear = $urandom_range(0, 1);
    int length = $urandom_range(0, 2) == 0 ? $urandom_range(200, 256) : $urandom_range(1, 200);
    int spacing = $urandom_range(0, 3) == 0 ? 2 : 1;
    int other_start = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 0;
    int other_length = $urandom_range(0, 4) == 0 ? 0 : $urandom_range(1, length + 20);
    int other_gaps = $urandom_range(0, 2);
    int change = $urandom_range(0, other_length + 10);
    int lead = $urandom_range(0, 4);
    int burst_slot;
    int other_first;
    int other_second;
    int clock;

    while (last_line_clock < base + 2 * length + 600)
      schedule_line(last_line_clock + period + $urandom_range(0, 300));
    if ($urandom_range(0, 1) == 0)
      foreach (line_clocks[i])
        if (line_clocks[i] - length - 8 > now) begin
          base = line_clocks[i] - $urandom_range(0, length + 8);
          break;
        end
    n = lines_scheduled - 1;
    foreach (line_clocks[i])
      if (line_clocks[i] > base) n--;
    burst_slot = n + $urandom_range(3, 30);
    other_first = n + $urandom_range(3, 30);
    other_second = n + $urandom_range(3, 30);

    begin_burst($sformatf("seed %0d burst %0d, view %s, length %0d every %0d, other view %0d from %0d changing at %0d, lead %0d",
                          seed, burst_count, burst_rear ? "rear" : "front", length, spacing, other_length,
                          other_start, change, lead));
    for (int i = 0; i < lead; i++) begin
      int slot = n + $urandom_range(3, 30);
      case ($urandom_range(0, 2))
        0: rear_queue.push_back(make_object(base - lead + i, 2'd3, $urandom_range(0, 7) != 0, 1'b1, slot, burst));
        1: front_queue.push_back(make_object(base - lead + i, 2'd3, $urandom_range(0, 7) != 0, 1'b0, slot, burst));
        default: begin
          bit [1:0] kind = 2'($urandom_range(0, 2));
          other_queue.push_back(make_object(base - lead + i, kind, 1'b1, kind == 2'd2, slot, burst));
        end
      endcase
    end
    for (int i = 0; i < length; i++) begin
      object_t object = make_object(base + i * spacing, 2'd3, $urandom_range(0, 15) != 0, burst_rear,
                                    burst_slot, burst);
      if (burst_rear) rear_queue.push_back(object);
      else front_queue.push_back(object);
    end
    clock = base + other_start;
    for (int i = 0; i < other_length; i++) begin
      object_t object = make_object(clock, 2'd3, $urandom_range(0, 15) != 0, !burst_rear,
                                    i < change ? other_first : other_second, burst);
      if (burst_rear) front_queue.push_back(object);
      else rear_queue.push_back(object);
      clock += 1 + (other_gaps == 0 ? 0 : $urandom_range(0, other_gaps));
    end
    while (rear_queue.size() > 0 || front_queue.size() > 0 || other_queue.size() > 0 || first_held)
      @(posedge clk);
    repeat (8) @(posedge clk);
    end_burst();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("scene=%s", scene));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("entries=%d", entries));
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (period < 2176) begin
      $display("VALVE STALLS FAIL: period %0d below 2,176 clocks", period);
      $error("period below the line");
      $finish;
    end
    void'($urandom(seed));
    if (scene == "random") begin
      margin = $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : $urandom_range(0, 24);
      skew_nominal = $urandom_range(0, 48);
      delay = $urandom_range(6, 60);
    end
    held_skew_nominal = 8'(skew_nominal);
    held_delay = 8'(delay);
    held_margin = 8'(margin);
    $display("VALVE STALLS scene %s, seed %0d, period %0d, SKEW_NOM %0d, VALVE_DELAY %0d, MARGIN %0d",
             scene, seed, period, skew_nominal, delay, margin);

    // Reset, commit, wheel clear
    #0.5 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_apply = 1'b1;
    @(negedge clk);
    cfg_apply = 1'b0;
    while (cfg_pending || !ready)
      @(negedge clk);
    accept = 1'b1;
    overload = 1'b1;
    repeat (4) @(posedge clk);

    schedule_line(now + 10);
    wait_drained(20);
    if (scene == "directed_rear" || scene == "directed_front") begin
      late_case();
      run_directed(scene == "directed_rear", 1'b0);
    end else if (scene == "directed_rear_edge" || scene == "directed_front_edge") begin
      run_directed(scene == "directed_rear_edge", 1'b1);
    end else if (scene == "boundary") begin
      boundary_cases();
    end else if (scene == "random") begin
      for (int i = 0; i < bursts; i++)
        random_burst();
    end else begin
      fail($sformatf("no scene %s", scene));
    end
    drain_wheel(40);

    // Verdict
    foreach (expected[slot])
      if (expected[slot] != '0)
        fail($sformatf("slot %0d never read out with its rejects", slot));
    if (counted_late < late_rejects || counted_late > late_rejects + either_rejects)
      fail($sformatf("LATE_REJECT counted %0d, expected %0d to %0d", counted_late, late_rejects,
                     late_rejects + either_rejects));
    if (counted_rejects + counted_late != rejects + late_rejects + either_rejects)
      fail($sformatf("REJECTS %0d and LATE_REJECT %0d counted for %0d rejects", counted_rejects, counted_late,
                     rejects + late_rejects + either_rejects));
    if (waiting_first.size() != 0)
      fail($sformatf("%0d decisions without object_done", waiting_first.size()));
    if (objects_done != first_handshakes)
      fail($sformatf("%0d object_done pulses for %0d first-lane decisions", objects_done, first_handshakes));
    $display("VALVE STALLS bursts %0d, worst %0d stalled clocks (%0d entries with the push) in %s",
             burst_count, worst_stalls, worst_stalls + 1, worst_name);
    foreach (stall_histogram[stalls])
      $display("VALVE STALLS %0d bursts with %0d stalled clocks", stall_histogram[stalls], stalls);
    $display("VALVE STALLS words %0d, rejects %0d written, %0d late, %0d at a line start, REJECTS %0d, LATE_REJECT %0d",
             words, rejects, late_rejects, either_rejects, counted_rejects, counted_late);
    if (errors == 0 && failed_bursts == 0) begin
      $display("VALVE STALLS PASS");
    end else begin
      $display("VALVE STALLS FAIL %0d bursts over %0d entries, %0d scoreboard errors", failed_bursts,
               entries, errors);
      $error("valve stalls failed");
    end
    $finish;
  end

endmodule
