// Merge engine stages after dispatch: label lookup, merge decision, accumulator read-modify-write and closing.
module dvm_labeler_pipeline #(
  parameter int VIEW = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,

  // DISPATCHED EVENT
  input  logic        e1_valid,
  input  logic [2:0]  e1_kind,
  input  logic        e1_first,
  input  logic        e1_last,
  input  logic [10:0] e1_start,
  input  logic [10:0] e1_end,
  input  logic [7:0]  e1_class,
  input  logic [7:0]  e1_score,
  input  logic        e1_wide,
  input  logic [11:0] wide_area,

  // LINE
  input  logic        line_parity,
  input  logic [11:0] previous_line,
  input  logic        finish,
  input  logic [13:0] area_min,

  // LABELS
  input  logic [7:0]  lookup_root,
  input  logic [7:0]  free_label,
  input  logic        free_valid,
  output logic        op_merge,
  output logic        op_alloc,
  output logic [7:0]  op_high,
  output logic [7:0]  op_low,
  output logic        take,
  output logic [7:0]  take_label,
  output logic        release_label,
  output logic [7:0]  released,

  // ACCUMULATOR PORT
  output logic        acc_men,
  output logic        acc_wen,
  output logic        acc_ren,
  output logic [7:0]  acc_addr,
  output logic [63:0] acc_din,
  input  logic [63:0] acc_dout,

  // RUN TABLE WRITE PORT
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_data,

  // RESULTS
  output logic        obj_valid,
  output logic [63:0] obj_record,
  output logic        event_label_exhausted,
  output logic        event_small,
  output logic [1:0]  pending_count,
  output logic        write_waiting,           // a write waits in the accumulator's write buffer
  output logic        pipe_empty,
  output logic [8:0]  run_count
);

  localparam logic [2:0] KIND_PASS = 3'd1;
  localparam logic [2:0] KIND_TOUCH = 3'd2;
  localparam logic [2:0] KIND_NEW = 3'd3;
  localparam logic [2:0] KIND_GRANT = 3'd4;
  localparam logic [2:0] KIND_END = 3'd5;
  localparam logic [13:0] AREA_MAX = 14'h3FFF;

  // Accumulator record {tag, last_end[10:0], score, class, area[13:0], x_max, x_min}. The tag is the
  // parity of the line that last added a run and last_end the end of that run, so a pass over a previous
  // line run tells whether its blob was continued and whether that run was the blob's last.
  function automatic logic beats (input logic [15:0] one, input logic [15:0] other);
    beats = (one[15:8] > other[15:8]) || ((one[15:8] == other[15:8]) && (one[7:0] < other[7:0]));
  endfunction

  // Three records in one clock: the blob so far, a blob joined by this touch and the run itself.
  // A missing operand repeats the first one, which changes no minimum, maximum or best sample.
  function automatic logic [51:0] combine (input logic [51:0] first, input logic [51:0] joined, input logic joined_valid, input logic [51:0] run, input logic run_valid);
    logic [51:0] second;
    logic [51:0] third;
    logic [15:0] area_sum;
    logic        second_below;
    logic        third_below;
    logic        third_below_second;
    logic        second_above;
    logic        third_above;
    logic        third_above_second;
    logic        second_beats;
    logic        third_beats;
    logic        third_beats_second;
    second = joined_valid ? joined : first;
    third = run_valid ? run : first;
    area_sum = {2'b00, first[35:22]} + (joined_valid ? {2'b00, joined[35:22]} : 16'd0) + (run_valid ? {2'b00, run[35:22]} : 16'd0);
    second_below = second[10:0] < first[10:0];
    third_below = third[10:0] < first[10:0];
    third_below_second = third[10:0] < second[10:0];
    second_above = second[21:11] > first[21:11];
    third_above = third[21:11] > first[21:11];
    third_above_second = third[21:11] > second[21:11];
    second_beats = beats(second[51:36], first[51:36]);
    third_beats = beats(third[51:36], first[51:36]);
    third_beats_second = beats(third[51:36], second[51:36]);
    if (third_below && third_below_second) begin
      combine[10:0] = third[10:0];
    end else if (second_below && !third_below_second) begin
      combine[10:0] = second[10:0];
    end else begin
      combine[10:0] = first[10:0];
    end
    if (third_above && third_above_second) begin
      combine[21:11] = third[21:11];
    end else if (second_above && !third_above_second) begin
      combine[21:11] = second[21:11];
    end else begin
      combine[21:11] = first[21:11];
    end
    combine[35:22] = (area_sum > {2'b00, AREA_MAX}) ? AREA_MAX : area_sum[13:0];
    if (third_beats && third_beats_second) begin
      combine[51:36] = third[51:36];
    end else if (second_beats && !third_beats_second) begin
      combine[51:36] = second[51:36];
    end else begin
      combine[51:36] = first[51:36];
    end
  endfunction

  // S2 LOOKUP RESULT
  logic        s2_valid;
  logic [2:0]  s2_kind;
  logic        s2_first;
  logic        s2_last;
  logic [7:0]  s2_root;
  logic [10:0] s2_start;
  logic [10:0] s2_end;
  logic [7:0]  s2_class;
  logic [7:0]  s2_score;
  logic        s2_wide;
  logic        s2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= accept && e1_valid;
    end
  end

  dvm_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= e1_kind;
    s2_first <= e1_first;
    s2_last <= e1_last;
    s2_root <= lookup_root;
    s2_start <= e1_start;
    s2_end <= e1_end;
    s2_class <= e1_class;
    s2_score <= e1_score;
    s2_wide <= e1_wide;
  end

  // S2 MERGE DECISION
  // The lookup missed the table writes of the two clocks before, so the root is corrected by the last two
  // operations, the older first. Its own result is only known after that correction.
  logic       op_valid;
  logic       last_merge;
  logic [7:0] last_high;
  logic [7:0] last_low;
  logic [7:0] last_low_now;
  logic [7:0] root;
  logic       run_valid;
  logic [7:0] run_label;
  logic       cache_valid;
  logic       s2_touch;
  logic       s2_pass;
  logic       cache_hit;
  logic       same_run;
  logic       s2_read;
  logic       merge;
  logic [7:0] merge_high;
  logic [7:0] merge_low;
  logic [7:0] run_label_next;
  logic       alloc;
  logic [7:0] alloc_label;

  assign last_low_now = (op_merge && (last_low == op_high)) ? op_low : last_low;

  always_comb begin
    if (last_merge && (s2_root == last_high)) begin
      root = last_low_now;
    end else if (op_merge && (s2_root == op_high)) begin
      root = op_low;
    end else begin
      root = s2_root;
    end
  end

  assign s2_touch = s2_valid && (s2_kind == KIND_TOUCH);
  assign s2_pass = s2_valid && (s2_kind == KIND_PASS);
  // The cache holds the label of the last touch, as run_label does, and differs from it in its valid flag alone.
  assign cache_hit = cache_valid && (root == run_label);
  assign same_run = run_valid && (root == run_label);
  assign s2_read = (s2_touch && (s2_first ? !cache_hit : !same_run)) || (s2_pass && !cache_hit);
  assign merge = s2_touch && !s2_first && !same_run;
  assign merge_high = (root > run_label) ? root : run_label;
  assign merge_low = (root > run_label) ? run_label : root;
  assign run_label_next = s2_first ? root : (merge ? merge_low : run_label);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      cache_valid <= 1'b0;
      op_valid <= 1'b0;
      op_merge <= 1'b0;
      op_alloc <= 1'b0;
      last_merge <= 1'b0;
    end else begin
      run_valid <= accept && !finish && (s2_touch ? !s2_last : (run_valid && !(s2_valid && (s2_kind == KIND_END))));
      cache_valid <= accept && !finish && (s2_touch || (cache_valid && !(s2_valid && (s2_kind == KIND_NEW || s2_kind == KIND_GRANT))));
      op_valid <= accept && (merge || alloc);
      op_merge <= accept && merge;
      op_alloc <= accept && alloc;
      last_merge <= accept && op_merge;
    end
  end

  logic label_clk;
  logic op_clk;

  dvm_clock_gate u_label_gate (
    .clk         (clk),
    .enable      (s2_touch),
    .test_enable (scan_en),
    .gclk        (label_clk)
  );

  always_ff @(posedge label_clk) begin
    run_label <= run_label_next;
  end

  dvm_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (merge || alloc || op_valid),
    .test_enable (scan_en),
    .gclk        (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_high <= merge ? merge_high : alloc_label;
    op_low <= merge ? merge_low : alloc_label;
    last_high <= op_high;
    last_low <= op_low;
  end

  // S3 ACCUMULATOR READ
  logic        s3_valid;
  logic [2:0]  s3_kind;
  logic        s3_first;
  logic        s3_last;
  logic        s3_read;
  logic [7:0]  s3_root;
  logic [7:0]  s3_label;
  logic [10:0] s3_start;
  logic [10:0] s3_end;
  logic [7:0]  s3_class;
  logic [7:0]  s3_score;
  logic        s3_wide;
  logic        s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_read <= 1'b0;
    end else begin
      s3_valid <= accept && s2_valid;
      s3_read <= accept && s2_read;
    end
  end

  dvm_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_root <= root;
    s3_label <= run_label_next;
    s3_start <= s2_start;
    s3_end <= s2_end;
    s3_class <= s2_class;
    s3_score <= s2_score;
    s3_wide <= s2_wide;
  end

  // S4 WAIT FOR READ DATA
  logic        s4_valid;
  logic [2:0]  s4_kind;
  logic        s4_first;
  logic        s4_last;
  logic        s4_read;
  logic [7:0]  s4_root;
  logic [7:0]  s4_label;
  logic [10:0] s4_start;
  logic [10:0] s4_end;
  logic [7:0]  s4_class;
  logic [7:0]  s4_score;
  logic        s4_wide;
  logic        s4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_read <= 1'b0;
    end else begin
      s4_valid <= accept && s3_valid;
      s4_read <= accept && s3_read;
    end
  end

  dvm_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_kind <= s3_kind;
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_root <= s3_root;
    s4_label <= s3_label;
    s4_start <= s3_start;
    s4_end <= s3_end;
    s4_class <= s3_class;
    s4_score <= s3_score;
    s4_wide <= s3_wide;
  end

  // S4 LABEL FOR A NEW BLOB
  // A new run that finds no free label waits in a two-entry queue for the next freed one, and the queue
  // is served before any later new run. A label closed in this clock or the one before is handed over
  // directly, because the free search sees it only one clock later.
  logic        close;
  logic        s5_valid;
  logic [7:0]  s5_root;
  logic        recent_valid;
  logic [7:0]  recent_label;
  logic        s4_new;
  logic        s4_grant;
  logic        s4_run_end;
  logic        available;
  logic        waiting;
  logic        waiting_full;
  logic        assign_current;
  logic        grant_head;
  logic        push_current;
  logic        drop_current;
  logic        drop_head;
  logic [8:0]  run_index;
  logic [46:0] queue [2];
  logic [46:0] current;
  logic [46:0] chosen;
  logic [11:0] current_area;
  logic [11:0] head_area;
  logic        queue_clk;
  logic        recent_clk;

  assign s4_new = s4_valid && (s4_kind == KIND_NEW);
  assign s4_grant = s4_valid && (s4_kind == KIND_GRANT);
  assign s4_run_end = s4_new || (s4_valid && (((s4_kind == KIND_TOUCH) && s4_last) || (s4_kind == KIND_END)));
  assign available = close || recent_valid || free_valid;
  assign alloc_label = close ? s5_root : (recent_valid ? recent_label : free_label);
  assign waiting = pending_count != 2'd0;
  assign waiting_full = pending_count == 2'd2;
  assign assign_current = s4_new && available && !waiting;
  assign grant_head = (s4_new || s4_grant) && available && waiting;
  assign push_current = s4_new && !assign_current && !(waiting_full && !available);
  assign drop_current = s4_new && waiting_full && !available;
  assign drop_head = s4_grant && !available;
  assign alloc = assign_current || grant_head;
  assign take = alloc;
  assign take_label = alloc_label;
  assign current = {s4_wide, run_index[7:0], s4_score, s4_class, s4_end, s4_start};
  assign chosen = (grant_head || drop_head) ? queue[0] : current;
  assign current_area = s4_wide ? wide_area : {1'b0, s4_end} - {1'b0, s4_start} + 12'd1;
  assign head_area = queue[0][46] ? wide_area : {1'b0, queue[0][21:11]} - {1'b0, queue[0][10:0]} + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
      run_index <= '0;
      recent_valid <= 1'b0;
      event_label_exhausted <= 1'b0;
    end else if (!accept) begin
      pending_count <= '0;
      run_index <= '0;
      recent_valid <= 1'b0;
      event_label_exhausted <= 1'b0;
    end else begin
      pending_count <= pending_count + 2'(push_current) - 2'(grant_head || drop_head);
      run_index <= finish ? 9'd0 : run_index + 9'(s4_run_end);
      recent_valid <= close && !(alloc && (alloc_label == s5_root));
      event_label_exhausted <= drop_current || drop_head;
    end
  end

  assign run_count = run_index;

  dvm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push_current || grant_head || drop_head),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (grant_head || drop_head) begin
      queue[0] <= (push_current && (pending_count == 2'd1)) ? current : queue[1];
      queue[1] <= current;
    end else begin
      if (pending_count == 2'd0) begin
        queue[0] <= current;
      end
      queue[1] <= current;
    end
  end

  dvm_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gclk        (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_label <= s5_root;
  end

  // S5 COMBINE AND CLOSE
  logic        s6_write;
  logic [7:0]  s6_label;
  logic        written_valid;
  logic [7:0]  written_label;
  logic [2:0]  s5_kind;
  logic        s5_first;
  logic        s5_last;
  logic        s5_forward;
  logic        s5_forward_held;
  logic        s5_read;
  logic        s5_write;
  logic        s5_store;
  logic        s5_labeled;
  logic [7:0]  s5_label;
  logic [7:0]  s5_index;
  logic [10:0] s5_start;
  logic [10:0] s5_end;
  logic [7:0]  s5_class;
  logic [7:0]  s5_score;
  logic [11:0] s5_area;
  logic        s5_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_read <= 1'b0;
      s5_write <= 1'b0;
      s5_store <= 1'b0;
    end else begin
      s5_valid <= accept && s4_valid;
      s5_read <= accept && s4_read;
      s5_write <= accept && (alloc || (s4_run_end && !s4_new));
      s5_store <= accept && (alloc || drop_current || drop_head || (s4_run_end && !s4_new));
    end
  end

  dvm_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gclk        (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_kind <= s4_kind;
    s5_first <= s4_first;
    s5_root <= s4_root;
    s5_forward <= (s6_write && (s6_label == s4_root)) || (written_valid && (written_label == s4_root));
    s5_forward_held <= !(s6_write && (s6_label == s4_root));
    held <= written;
    s5_labeled <= alloc || (s4_kind == KIND_TOUCH) || (s4_kind == KIND_END);
    s5_last <= s4_last;
    s5_label <= alloc ? alloc_label : s4_label;
    s5_index <= chosen[45:38];
    s5_start <= chosen[10:0];
    s5_end <= chosen[21:11];
    s5_class <= chosen[29:22];
    s5_score <= chosen[37:30];
    s5_area <= (grant_head || drop_head) ? head_area : current_area;
  end

  // A read can miss only the last write before it, when that write waits in the write buffer, and the
  // write of the clock after it. The newer of the two for the read's label is forwarded here, selected
  // one clock ahead; the older one is kept in held, because written moves on with the newer write.
  logic [63:0] written;
  logic [63:0] held;
  logic [63:0] accumulator;
  logic [63:0] data;
  logic [63:0] run_record;
  logic [51:0] blob;
  logic        s5_touch;
  logic        s5_add_run;
  logic        joined_valid;
  logic        accumulate;
  logic        accumulator_clk;

  assign data = s5_forward ? (s5_forward_held ? held : written) : acc_dout;
  assign run_record = {line_parity, s5_end, s5_score, s5_class, 2'b00, s5_area, s5_end, s5_start};
  assign s5_touch = s5_valid && (s5_kind == KIND_TOUCH);
  assign s5_add_run = s5_valid && ((s5_touch && s5_last) || (s5_kind == KIND_END));
  assign joined_valid = s5_touch && !s5_first && s5_read;
  assign blob = (s5_first && s5_read) ? data[51:0] : accumulator[51:0];
  assign accumulate = (s5_touch && s5_read) || s5_add_run || (s5_valid && s5_write);
  assign close = s5_valid && (s5_kind == KIND_PASS) && s5_read && (data[63] != line_parity) && (data[62:52] == s5_end);
  assign release_label = close && !(alloc && (alloc_label == s5_root));
  assign released = s5_root;

  dvm_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  // Runs of a touched blob add their own sample figures at their last event, because a run that is
  // still growing is already merged with the blobs it touches.
  always_ff @(posedge accumulator_clk) begin
    if (s5_valid && (s5_kind == KIND_NEW || s5_kind == KIND_GRANT)) begin
      accumulator <= run_record;
    end else begin
      accumulator <= {line_parity, s5_end, combine(blob, data[51:0], joined_valid, run_record[51:0], s5_add_run)};
    end
  end

  // OBJECT OUT
  logic [63:0] object_next;
  logic        object_clk;

  if (VIEW == 0) begin : g_front
    assign object_next[10:0] = data[10:0];
    assign object_next[21:11] = data[21:11];
  end else begin : g_rear
    assign object_next[10:0] = ~data[21:11];
    assign object_next[21:11] = ~data[10:0];
  end

  assign object_next[33:22] = previous_line;
  assign object_next[47:34] = data[35:22];
  assign object_next[55:48] = data[43:36];
  assign object_next[63:56] = data[51:44];

  // A blob under the area limit still frees its label, only its record is not passed on.
  logic below_area;
  logic pass_on;

  assign below_area = data[35:22] < area_min;
  assign pass_on = close && !below_area;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_valid <= 1'b0;
      event_small <= 1'b0;
    end else begin
      obj_valid <= accept && pass_on;
      event_small <= accept && close && below_area;
    end
  end

  dvm_clock_gate u_object_gate (
    .clk         (clk),
    .enable      (pass_on),
    .test_enable (scan_en),
    .gclk        (object_clk)
  );

  always_ff @(posedge object_clk) begin
    obj_record <= object_next;
  end

  // S6 WRITES
  logic        s6_store;
  logic        s6_labeled;
  logic [7:0]  s6_index;
  logic [10:0] s6_start;
  logic [10:0] s6_end;
  logic        s6_clk;
  logic        written_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_write <= 1'b0;
      s6_store <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      s6_write <= accept && s5_write;
      s6_store <= accept && s5_store;
      written_valid <= accept && (written_valid || s6_write);
    end
  end

  dvm_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_store),
    .test_enable (scan_en),
    .gclk        (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_labeled <= s5_labeled;
    s6_label <= s5_label;
    s6_index <= s5_index;
    s6_start <= s5_start;
    s6_end <= s5_end;
  end

  dvm_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (s6_write),
    .test_enable (scan_en),
    .gclk        (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_label <= s6_label;
    written <= accumulator;
  end

  // WRITE BUFFER
  // A read takes the port first. A write that meets a read, or finds an older write waiting, waits in
  // a buffer of one entry and goes out in the next clock without a read. The merge engine lets a read
  // meet a write only in overload, and only with the buffer empty and no other such meeting on its way.
  logic        buffer_valid;
  logic        buffer_load;
  logic [7:0]  buffer_label;
  logic [63:0] buffer_data;
  logic        buffer_clk;

  assign buffer_load = s6_write && (s3_read || buffer_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= accept && (buffer_load || (buffer_valid && s3_read));
    end
  end

  dvm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_label <= s6_label;
    buffer_data <= accumulator;
  end

  assign write_waiting = buffer_valid;

  assign acc_men = s3_read || s6_write || buffer_valid;
  assign acc_wen = !s3_read && (s6_write || buffer_valid);
  assign acc_ren = s3_read;
  assign acc_addr = s3_read ? s3_root : (buffer_valid ? buffer_label : s6_label);
  assign acc_din = buffer_valid ? buffer_data : accumulator;

  assign table_write = s6_store;
  assign table_addr = s6_index;
  assign table_data = {1'b0, s6_labeled, s6_label, s6_end, s6_start};

  assign pipe_empty = !e1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !s6_store && !op_valid && !buffer_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (accept) begin
      assert (!(s3_read && s6_write && buffer_valid)) else $error("accumulator write buffer overflow");
      assert (!(merge && alloc)) else $error("merge and label assignment in one clock");
    end
  end

endmodule
