// Line and sample position, reject classification and run extraction of one view.
module dvm_labeler_runs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_line_start,
  input  logic [7:0]   in_class,
  input  logic [7:0]   in_conf,
  input  logic         accept,
  input  logic [255:0] mask,
  input  logic [7:0]   threshold,
  output logic         line_begin,          // accepted line start, same clock as the input
  output logic         line_start_event,
  output logic [11:0]  line_number,
  output logic         push,
  output logic         push_run,
  output logic         push_eol,
  output logic [10:0]  push_start,
  output logic [10:0]  push_end,
  output logic [7:0]   push_class,
  output logic [7:0]   push_score,
  output logic         push_wide,           // the pushed run is the widened run of its line
  output logic [11:0]  wide_area,           // reject samples of the last widened run
  output logic         event_run_overflow,
  output logic         event_x_overrun,
  output logic         event_short_line,
  output logic         event_early_start,
  output logic         frontier_valid,      // a line is being scanned
  output logic [11:0]  frontier,            // no run of that line not yet pushed starts below it
  output logic         run_open,            // a run is open, it spans at least [open_start, open_stop]
  output logic [10:0]  open_start,
  output logic [10:0]  open_stop,
  output logic         busy
);

  localparam logic [10:0] LAST_X = 11'd2047;
  localparam logic [8:0] WIDE_RUN = 9'd255;
  localparam logic [11:0] LINE_CLOCKS = 12'd2176;

  // LINE POSITION
  logic        in_line;
  logic        line_full;
  logic        overrun_seen;
  logic        started;
  logic [10:0] x;
  logic [10:0] x_in;
  logic        take;
  logic        last_in;
  logic        overrun;
  logic        position_clk;
  logic        number_clk;
  logic        quiet;                       // a line start now comes early
  logic        early;

  assign line_begin = accept && in_valid && in_line_start && !quiet;
  assign early = accept && in_valid && in_line_start && quiet;
  assign take = accept && in_valid && (line_begin || in_line);
  assign x_in = line_begin ? 11'd0 : x + 11'd1;
  assign last_in = take && (x_in == LAST_X);
  assign overrun = accept && in_valid && !line_begin && line_full && !overrun_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      line_full <= 1'b0;
      overrun_seen <= 1'b0;
      started <= 1'b0;
      line_start_event <= 1'b0;
      event_x_overrun <= 1'b0;
      event_short_line <= 1'b0;
      event_early_start <= 1'b0;
    end else begin
      in_line <= accept && (line_begin || (in_line && !last_in));
      line_full <= accept && !line_begin && (line_full || last_in);
      overrun_seen <= accept && !line_begin && (overrun_seen || overrun);
      started <= accept && (started || line_begin);
      line_start_event <= line_begin;
      event_x_overrun <= overrun;
      event_short_line <= line_begin && in_line;
      event_early_start <= early;
    end
  end

  // EARLY START WINDOW
  // Counts down from the clock after an accepted line start, so quiet falls exactly 2,176 clocks after it.
  logic [11:0] hold;
  logic        hold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= accept && (line_begin || (hold > 12'd1));
    end
  end

  dvm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (line_begin || quiet || !accept),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (!accept) begin
      hold <= '0;
    end else if (line_begin) begin
      hold <= LINE_CLOCKS - 12'd1;
    end else begin
      hold <= (hold == 12'd0) ? 12'd0 : hold - 12'd1;
    end
  end

  dvm_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk) begin
    x <= x_in;
  end

  dvm_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (line_begin),
    .test_enable (scan_en),
    .gclk        (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else begin
      line_number <= started ? line_number + 12'd1 : 12'd0;
    end
  end

  // SAMPLE REGISTER
  // The sample is registered once more so that a settings apply at its line start classifies it already.
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic        a_short;
  logic [10:0] a_x;
  logic [7:0]  a_class;
  logic [7:0]  a_conf;
  logic        a_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_short <= 1'b0;
    end else begin
      a_valid <= take;
      a_first <= line_begin;
      a_last <= last_in;
      a_short <= line_begin && in_line;
    end
  end

  dvm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_x <= x_in;
    a_class <= in_class;
    a_conf <= in_conf;
  end

  // CLASSIFICATION
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic        b_short;
  logic        b_reject;
  logic [10:0] b_x;
  logic [7:0]  b_class;
  logic [7:0]  b_conf;
  logic        b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      b_short <= 1'b0;
    end else begin
      b_valid <= accept && a_valid;
      b_first <= accept && a_first;
      b_last <= accept && a_last;
      b_short <= accept && a_short;
    end
  end

  dvm_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_reject <= mask[a_class] && (a_conf >= threshold);
    b_x <= a_x;
    b_class <= a_class;
    b_conf <= a_conf;
  end

  // RUN BUILDER
  logic        open;
  logic        wide;
  logic        prior_reject;
  logic [8:0]  count;
  logic [10:0] start;
  logic [10:0] stop;
  logic [7:0]  best_class;
  logic [7:0]  best_score;
  logic        open_now;
  logic        wide_now;
  logic        prior_now;
  logic [8:0]  count_now;
  logic        hit;
  logic        begin_run;
  logic        better;
  logic        close_run;
  logic        line_end;
  logic        open_next;
  logic        wide_next;
  logic [10:0] start_next;
  logic [10:0] stop_next;
  logic [7:0]  class_next;
  logic [7:0]  score_next;
  logic        run_clk;

  assign open_now = open && !b_first;
  assign wide_now = wide && !b_first;
  assign prior_now = prior_reject && !b_first;
  assign count_now = b_first ? 9'd0 : count;
  assign hit = b_valid && b_reject;
  assign begin_run = hit && !open_now;
  assign better = (b_conf > best_score) || ((b_conf == best_score) && (b_class < best_class));
  assign close_run = b_valid && !b_reject && open_now && !wide_now;
  assign line_end = b_valid && b_last;

  assign start_next = begin_run ? b_x : start;
  assign stop_next = hit ? b_x : stop;
  assign class_next = (begin_run || (hit && better)) ? b_class : best_class;
  assign score_next = (begin_run || (hit && better)) ? b_conf : best_score;
  assign wide_next = wide_now || (begin_run && (count_now == WIDE_RUN));
  assign open_next = b_valid ? ((b_reject || (open_now && wide_now)) && !b_last) : open_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      wide <= 1'b0;
      prior_reject <= 1'b0;
      count <= '0;
    end else if (!accept) begin
      open <= 1'b0;
      wide <= 1'b0;
      prior_reject <= 1'b0;
      count <= '0;
    end else if (b_valid) begin
      open <= open_next;
      wide <= wide_next;
      prior_reject <= b_reject;
      count <= begin_run ? count_now + 9'd1 : count_now;
    end
  end

  dvm_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk) begin
    start <= start_next;
    stop <= stop_next;
    best_class <= class_next;
    best_score <= score_next;
  end

  // WIDENED RUN AREA
  // Only one widened run a line exists, and the next one starts 255 runs later, long after the engine
  // has used this count.
  logic wide_clk;

  dvm_clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (hit && wide_next),
    .test_enable (scan_en),
    .gclk        (wide_clk)
  );

  always_ff @(posedge wide_clk) begin
    wide_area <= wide_now ? wide_area + 12'd1 : 12'd1;
  end

  // SCAN FRONTIER
  // The merge engine may pass a previous line run as soon as the scan has left it behind, without
  // waiting for the next run of this line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontier_valid <= 1'b0;
      frontier <= '0;
    end else if (!accept) begin
      frontier_valid <= 1'b0;
      frontier <= '0;
    end else if (b_valid) begin
      frontier_valid <= !b_last;
      frontier <= open_next ? {1'b0, start_next} : {1'b0, b_x} + 12'd1;
    end
  end

  // PUSH
  // A short line is closed by the start sample of the next line, which can itself only open a run.
  logic extra_interval;
  logic push_next;
  logic push_clk;

  assign extra_interval = hit && wide_now && !prior_now;
  assign push_next = accept && (b_short || close_run || line_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_run <= 1'b0;
      push_eol <= 1'b0;
      event_run_overflow <= 1'b0;
    end else begin
      push <= push_next;
      push_run <= b_short ? open : (close_run || (line_end && (hit || open_now)));
      push_eol <= b_short || line_end;
      event_run_overflow <= accept && extra_interval;
    end
  end

  dvm_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_next),
    .test_enable (scan_en),
    .gclk        (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_start <= b_short ? start : start_next;
    push_end <= b_short ? stop : stop_next;
    push_class <= b_short ? best_class : class_next;
    push_score <= b_short ? best_score : score_next;
    push_wide <= b_short ? wide : wide_next;
  end

  assign run_open = open;
  assign open_start = start;
  assign open_stop = stop;
  assign busy = a_valid || b_valid || open || push;

endmodule
