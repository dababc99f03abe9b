// Merge engine dispatch stage: walks the line's runs against the previous line's runs in x order.
module dvm_labeler_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,

  // RUN QUEUE HEAD
  input  logic        head_valid,
  input  logic        head_run,
  input  logic        head_eol,
  input  logic [10:0] head_start,
  input  logic [10:0] head_end,
  input  logic [7:0]  head_class,
  input  logic [7:0]  head_score,
  input  logic        head_wide,
  output logic        fifo_pop,
  output logic        fifo_run_done,
  input  logic        push_pending,        // a run or line end is on its way into the queue
  input  logic        frontier_valid,
  input  logic [11:0] frontier,
  input  logic        run_open,
  input  logic [10:0] open_start,
  input  logic [10:0] open_stop,

  // PREVIOUS LINE RUNS
  input  logic        p0_valid,
  input  logic        p0_touched,
  input  logic [10:0] p0_start,
  input  logic [10:0] p0_end,
  input  logic [7:0]  p0_label,
  input  logic        p1_valid,
  input  logic [10:0] p1_start,
  input  logic        previous_done,
  output logic        prefetch_pop,
  output logic        prefetch_mark,
  output logic        prefetch_start,

  // PIPELINE
  input  logic        overload,            // the run queue has held more entries than release 2.0's 20
  input  logic        write_waiting,
  input  logic        pipe_empty,
  input  logic [1:0]  pending_count,
  output logic        e1_valid,
  output logic [2:0]  e1_kind,
  output logic        e1_first,
  output logic        e1_last,
  output logic [7:0]  e1_label,
  output logic [10:0] e1_start,
  output logic [10:0] e1_end,
  output logic [7:0]  e1_class,
  output logic [7:0]  e1_score,
  output logic        e1_wide,

  // LINE
  output logic        age,
  output logic        finish,
  output logic        table_select,        // run table written in this line
  output logic        line_parity,
  output logic [11:0] previous_line,
  output logic        closed_valid,
  output logic [11:0] closed_line
);

  localparam logic [2:0] KIND_PASS = 3'd1;
  localparam logic [2:0] KIND_TOUCH = 3'd2;
  localparam logic [2:0] KIND_NEW = 3'd3;
  localparam logic [2:0] KIND_GRANT = 3'd4;
  localparam logic [2:0] KIND_END = 3'd5;

  localparam logic [2:0] STATE_SCAN = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd1;
  localparam logic [2:0] STATE_AGE = 3'd2;
  localparam logic [2:0] STATE_CHECK = 3'd3;
  localparam logic [2:0] STATE_WAIT = 3'd4;
  localparam logic [2:0] STATE_FINISH = 3'd5;

  logic [2:0]  state;
  logic        head_touched;
  logic [2:0]  wrote;                      // write event dispatched 1, 2, 3 clocks ago
  logic [1:0]  allocated;                  // new label event dispatched 1, 2 clocks ago
  logic [2:0]  meets;                      // read dispatched 1, 2, 3 clocks ago to meet a write
  logic [11:0] line;
  logic        previous_valid;

  // POSITION TESTS
  logic [11:0] reach;
  logic        behind;
  logic        touch;
  logic        overhang;
  logic        next_touch;
  logic        last_known;
  logic        touch_last;
  logic        after;

  assign reach = {1'b0, head_end} + 12'd1;
  assign behind = p0_valid && (({1'b0, p0_end} + 12'd1) < {1'b0, head_start});
  assign touch = p0_valid && !behind && ({1'b0, p0_start} <= reach);
  assign overhang = p0_end > head_end;
  assign next_touch = p1_valid && ({1'b0, p1_start} <= reach);
  assign last_known = overhang || p1_valid || previous_done;
  assign touch_last = overhang || !next_touch;
  assign after = p0_valid ? (!behind && !touch) : previous_done;

  // A run still being extracted already touches every previous run that starts by its last reject
  // sample plus one, so long runs are merged while they grow instead of all at their end.
  logic [11:0] open_reach;
  logic        open_touch;
  logic        open_overhang;

  assign open_reach = {1'b0, open_stop} + 12'd1;
  assign open_touch = p0_valid && (({1'b0, p0_end} + 12'd1) >= {1'b0, open_start}) && ({1'b0, p0_start} <= open_reach);
  assign open_overhang = p0_end > open_stop;

  // CHOICE
  // Port rules: an accumulator read (dispatch + 3) must not meet a write (dispatch + 6), a merge (dispatch + 3)
  // must not meet a label assignment (dispatch + 5) on the table, and the free search needs a clock between
  // two label assignments. In overload a read may meet a write, whose write then waits in the pipeline's
  // buffer of one entry, when the buffer is empty and no other read on its way meets a write.
  logic scan;
  logic run_head;
  logic end_head;
  logic scan_ahead;
  logic want_pass;
  logic want_skip;
  logic want_touch;
  logic want_new;
  logic want_end;
  logic want_early;
  logic want_early_skip;
  logic line_done;
  logic dispatch_pass;
  logic dispatch_touch;
  logic dispatch_new;
  logic dispatch_end;
  logic dispatch_early;
  logic dispatch_grant;
  logic consumed;
  logic write_event;
  logic alloc_event;
  logic dispatch;
  logic read_free;
  logic meet;

  assign scan = state == STATE_SCAN;
  assign run_head = scan && head_valid && head_run;
  assign end_head = scan && head_valid && !head_run;
  assign scan_ahead = scan && !head_valid && !push_pending && frontier_valid && p0_valid && (({1'b0, p0_end} + 12'd1) < frontier);
  assign want_pass = ((run_head && behind) || (end_head && p0_valid) || scan_ahead) && !p0_touched;
  assign want_skip = ((run_head && behind) || (end_head && p0_valid) || scan_ahead) && p0_touched;
  assign want_touch = run_head && touch && last_known;
  assign want_new = run_head && after && !head_touched;
  assign want_end = run_head && after && head_touched;
  assign want_early = scan && !head_valid && !push_pending && run_open && open_touch && !(p0_touched && head_touched);
  assign want_early_skip = scan && !head_valid && !push_pending && run_open && open_touch && p0_touched && head_touched && !open_overhang;
  assign line_done = end_head && !p0_valid && previous_done;

  assign read_free = !wrote[2] || (overload && !write_waiting && (meets == '0));
  assign dispatch_pass = want_pass && read_free;
  assign dispatch_touch = want_touch && (p0_touched || (read_free && !(head_touched && allocated[1])));
  assign dispatch_new = want_new && !allocated[0];
  assign dispatch_end = want_end;
  assign dispatch_early = want_early && (p0_touched || (read_free && !(head_touched && allocated[1])));
  assign meet = wrote[2] && (dispatch_pass || ((dispatch_touch || dispatch_early) && !p0_touched));
  assign dispatch_grant = (state == STATE_CHECK) && (pending_count != 2'd0);
  assign consumed = (dispatch_touch && touch_last) || dispatch_new || dispatch_end;
  assign write_event = (dispatch_touch && touch_last) || dispatch_new || dispatch_end || dispatch_grant;
  assign alloc_event = dispatch_new || dispatch_grant;
  assign dispatch = dispatch_pass || dispatch_touch || dispatch_new || dispatch_end || dispatch_early || dispatch_grant;

  assign prefetch_pop = dispatch_pass || want_skip || want_early_skip || (dispatch_touch && !overhang) || (dispatch_early && !open_overhang);
  assign prefetch_mark = (dispatch_touch && overhang) || (dispatch_early && open_overhang);
  assign fifo_pop = (consumed && !head_eol) || (state == STATE_FINISH);
  assign fifo_run_done = consumed && head_eol;
  assign finish = state == STATE_FINISH;
  assign prefetch_start = finish;

  // STATE
  logic [2:0] state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_SCAN: begin
        if (line_done) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (pipe_empty) begin
          state_next = STATE_AGE;
        end
      end
      STATE_AGE: begin
        state_next = STATE_CHECK;
      end
      STATE_CHECK: begin
        state_next = dispatch_grant ? STATE_WAIT : STATE_FINISH;
      end
      STATE_WAIT: begin
        if (pipe_empty) begin
          state_next = STATE_CHECK;
        end
      end
      default: begin
        state_next = STATE_SCAN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SCAN;
      head_touched <= 1'b0;
      wrote <= '0;
      allocated <= '0;
      meets <= '0;
      e1_valid <= 1'b0;
      closed_valid <= 1'b0;
      age <= 1'b0;
    end else if (!accept) begin
      state <= STATE_SCAN;
      head_touched <= 1'b0;
      wrote <= '0;
      allocated <= '0;
      meets <= '0;
      e1_valid <= 1'b0;
      closed_valid <= 1'b0;
      age <= 1'b0;
    end else begin
      state <= state_next;
      head_touched <= !consumed && (head_touched || dispatch_touch || dispatch_early);
      wrote <= {wrote[1:0], write_event};
      allocated <= {allocated[0], alloc_event};
      meets <= {meets[1:0], meet};
      e1_valid <= dispatch;
      closed_valid <= finish && previous_valid;
      age <= state_next == STATE_AGE;
    end
  end

  // DISPATCHED EVENT
  logic event_clk;

  dvm_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    e1_kind <= dispatch_pass ? KIND_PASS : ((dispatch_touch || dispatch_early) ? KIND_TOUCH : (dispatch_new ? KIND_NEW : (dispatch_end ? KIND_END : KIND_GRANT)));
    e1_first <= !head_touched;
    e1_last <= dispatch_touch && touch_last;
    e1_label <= p0_label;
    e1_start <= head_start;
    e1_end <= dispatch_pass ? p0_end : head_end;
    e1_class <= head_class;
    e1_score <= head_score;
    e1_wide <= head_wide;
  end

  // LINE COUNT AND TABLE SELECT
  logic line_clk;

  dvm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (finish || !accept),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      previous_valid <= 1'b0;
      table_select <= 1'b0;
      closed_line <= '0;
    end else if (!accept) begin
      line <= '0;
      previous_valid <= 1'b0;
      table_select <= 1'b0;
      closed_line <= '0;
    end else begin
      line <= line + 12'd1;
      previous_valid <= 1'b1;
      table_select <= !table_select;
      closed_line <= previous_line;
    end
  end

  assign line_parity = line[0];
  assign previous_line = line - 12'd1;

endmodule
