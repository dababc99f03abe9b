// One labeler driven by a stream file, printing its run queue's occupancy and line-end phases.
`timescale 1ns/1ps

module labeler_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_line_start = 1'b0;
  logic [7:0]   in_class = '0;
  logic         accept = 1'b0;
  logic         cfg_apply = 1'b0;

  wire          cfg_pending;
  wire          obj_valid;
  wire [63:0]   obj_record;
  wire          closed_valid;
  wire [11:0]   closed_line;
  wire          line_start_event;
  wire [11:0]   line_number;
  wire          idle;
  wire          event_run_overflow;
  wire          event_label_exhausted;
  wire          event_x_overrun;
  wire          event_short_line;
  wire          event_early_start;
  wire          event_small;
  wire [2:0]    bist_fail;

  always #1 clk = ~clk;

  // Class 1 is the one reject class, every sample has conf 100 and AREA_MIN is 0.
  dvm_labeler #(
    .VIEW (0)
  ) u_labeler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .in_valid              (in_valid),
    .in_line_start         (in_line_start),
    .in_class              (in_class),
    .in_conf               (8'd100),
    .accept                (accept),
    .held_mask             (256'h2),
    .held_threshold        (8'd0),
    .held_area             (14'd0),
    .cfg_apply             (cfg_apply),
    .cfg_pending           (cfg_pending),
    .obj_valid             (obj_valid),
    .obj_record            (obj_record),
    .closed_valid          (closed_valid),
    .closed_line           (closed_line),
    .line_start_event      (line_start_event),
    .line_number           (line_number),
    .idle                  (idle),
    .event_run_overflow    (event_run_overflow),
    .event_label_exhausted (event_label_exhausted),
    .event_x_overrun       (event_x_overrun),
    .event_short_line      (event_short_line),
    .event_early_start     (event_early_start),
    .event_small           (event_small),
    .bist_en               (1'b0),
    .bist_men              (1'b0),
    .bist_wen              (1'b0),
    .bist_ren              (1'b0),
    .bist_addr             (8'd0),
    .bist_write_code       (2'd0),
    .bist_check            (1'b0),
    .bist_expect_code      (2'd0),
    .bist_clear            (1'b0),
    .bist_fail             (bist_fail)
  );

  // STREAM
  // Inputs change on the falling edge, away from the gated clocks' rising edges.
  string stream_file = "stream.txt";
  string object_file = "";
  int    stream;
  int    objects_out = 0;
  int    valid_bit;
  int    start_bit;
  int    reject_bit;
  int    clocks = 0;

  initial begin
    void'($value$plusargs("stream=%s", stream_file));
    if ($value$plusargs("objects=%s", object_file))
      objects_out = $fopen(object_file, "w");
    stream = $fopen(stream_file, "r");
    if (stream == 0) begin
      $display("LABELER FAIL: no stream file %s", stream_file);
      $finish;
    end
    #0.5 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_apply = 1'b1;
    @(negedge clk);
    @(negedge clk);
    cfg_apply = 1'b0;
    accept = 1'b1;
    repeat (4) @(negedge clk);
    while ($fscanf(stream, "%d %d %d\n", valid_bit, start_bit, reject_bit) == 3) begin
      in_valid = valid_bit[0];
      in_line_start = start_bit[0];
      in_class = reject_bit[0] ? 8'd1 : 8'd0;
      @(negedge clk);
      clocks++;
    end
    in_valid = 1'b0;
    in_line_start = 1'b0;
    repeat (3000) @(negedge clk);
    $display("LABELER lines %0d, clocks %0d, queue peak %0d, widened %0d, dropped %0d, objects %0d",
             lines, clocks, peak, widened, dropped, objects);
    if (widened == 0 && port_faults == 0)
      $display("LABELER PASS");
    else
      $display("LABELER FAIL: %0d runs joined at a full run queue, %0d accumulator port faults", widened, port_faults);
    $finish;
  end

  // QUEUE AND LINE END
  int  lines = 0;
  int  peak = 0;
  int  line_peak = 0;
  int  widened = 0;
  int  port_faults = 0;
  int  dropped = 0;
  int  objects = 0;
  int  occupancy;
  int  end_at_head;
  int  line_started = 0;
  int  end_after_start;
  int  passes_done;
  int  line_finished;
  bit  end_seen = 1'b0;
  bit  done_seen = 1'b0;
  bit  finish_seen = 1'b0;

  always @(posedge clk) begin
    if (accept) begin
      occupancy = int'(u_labeler.u_run_fifo.count);
      if (occupancy > peak)
        peak = occupancy;
      if (occupancy > line_peak)
        line_peak = occupancy;
      if (u_labeler.u_run_fifo.event_overflow)
        widened++;
      if (u_labeler.u_pipeline.s3_read && u_labeler.u_pipeline.s6_write && u_labeler.u_pipeline.buffer_valid) begin
        port_faults++;
        $display("LABELER FAIL: accumulator write buffer overflow at clock %0d", clocks);
      end
      if (event_label_exhausted)
        dropped++;
      if (obj_valid) begin
        objects++;
        if (objects_out != 0)
          $fwrite(objects_out, "%016h\n", obj_record);
      end
      if (u_labeler.push && u_labeler.push_eol)
        $display("LABELER line end entered at clock %0d behind %0d queued entries, overload %0d",
                 clocks, occupancy, u_labeler.overload);
      if (u_labeler.head_valid && u_labeler.head_eol && !end_seen) begin
        end_seen = 1'b1;
        end_at_head = clocks;
        end_after_start = clocks - line_started;
      end
      if (u_labeler.u_sequencer.line_done && !done_seen) begin
        done_seen = 1'b1;
        passes_done = clocks;
      end
      if (u_labeler.u_sequencer.finish) begin
        line_finished = clocks;
        finish_seen = 1'b1;
        end_seen = 1'b0;
        done_seen = 1'b0;
      end
      if (finish_seen && u_labeler.u_sequencer.dispatch) begin
        finish_seen = 1'b0;
        $display("LABELER line end at clock %0d, %0d after the last line start: %0d clocks of passes, %0d to finish, first event %0d later",
                 end_at_head, end_after_start, passes_done - end_at_head, line_finished - passes_done, clocks - line_finished);
      end
      if (line_start_event) begin
        line_started = clocks;
        if (lines > 0)
          $display("LABELER line %0d: queue peak %0d", lines - 1, line_peak);
        lines++;
        line_peak = 0;
      end
    end
  end

endmodule
