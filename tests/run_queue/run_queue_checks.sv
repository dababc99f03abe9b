// Compiled with the RTL only, because these checks read names inside the
// design that a gate netlist does not keep. The first report of each check
// fails the testbench run, and every report fails the simulator run.

// RUN QUEUE OF A LABELER
// A run that meets a full run queue is joined to the newest queued entry.
// The widened run then begins at that entry's run, while the 256-run rule
// allows one only from the 256th run of a line, which run extraction forms
// itself and pushes last.
module run_queue_widen_check #(
  parameter int VIEW = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       accept,
  input logic       push,
  input logic       push_run,
  input logic       push_eol,
  input logic       widen,
  input logic       tail_closed,
  input logic [15:0] count
);

  string view_name;
  int    line = 0;          // line of the runs being pushed, from the core's first accepted line
  int    line_runs = 0;     // runs of that line pushed so far
  int    widened = 0;

  initial begin
    if (VIEW == 0)
      view_name = "front";
    else
      view_name = "rear";
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !accept) begin
      line <= 0;
      line_runs <= 0;
    end else if (push) begin
      if (widen && (push_run || tail_closed)) begin
        widened++;
        widened_run: assert (!tail_closed && line_runs >= 256)
          else $error("RUN QUEUE %s line %0d: run %0d joined to %s at a full run queue (%0d entries), a widened run before the 256th run of the line",
                      view_name, line, line_runs + 1,
                      tail_closed ? $sformatf("the line end of line %0d", line - 1) : $sformatf("run %0d", line_runs),
                      count);
        if (widened == 1)
          elbaite_dvm_tb.fail($sformatf("%s run queue widened run %0d of line %0d with %0d entries queued",
                                        view_name, line_runs + 1, line, count));
      end
      if (push_eol) begin
        line <= line + 1;
        line_runs <= 0;
      end else if (push_run) begin
        line_runs <= line_runs + 1;
      end
    end
  end

  final
    $display("RUN QUEUE %s: %0d runs widened at a full run queue", view_name, widened);

endmodule

// BYPASS BUFFER OF A FULL QUEUE OR TABLE
// An object that finds the rear queue or the front table full waits in a
// small buffer for its decision (two entries in release 2.0). One more
// would overwrite the oldest. The buffer's depth is read from its slot
// clocks, one a slot.
module bypass_overflow_check #(
  parameter string UNIT = "rear queue",
  parameter int CAPACITY = 256
) (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic        pop,
  input logic [15:0] count,
  input int          depth,
  input logic [11:0] object_line,
  input logic [11:0] occupancy
);

  int overflows = 0;
  int peak = 0;

  always @(posedge clk) begin
    if (rst_n && int'(count) > peak)
      peak = int'(count);
    if (rst_n && push && !pop) begin
      if (int'(count) >= depth)
        overflows++;
      bypass_overflow: assert (int'(count) < depth)
        else $error("BYPASS %s: object of line %0d meets a full bypass buffer (count %0d of %0d), with %0d of %0d entries in use",
                    UNIT, object_line, count, depth, occupancy, CAPACITY);
      if (int'(count) >= depth && overflows == 1)
        elbaite_dvm_tb.fail($sformatf("%s bypass buffer overflowed by an object of line %0d, %0d of %0d entries in use",
                                      UNIT, object_line, occupancy, CAPACITY));
    end
  end

  final
    $display("BYPASS %s: %0d overflows of the bypass buffer, at most %0d of %0d summaries held", UNIT, overflows, peak, depth);

endmodule

// TURNS OF FUSION IN BYPASS OVERLOAD
// While both bypass buffers hold a summary in overload, fusion takes them in
// turn. Only the clocks in which fusion takes an object count, because
// u_valve may hold fusion for a few clocks at a line start's readout.
module bypass_turn_check (
  input logic       clk,
  input logic       rst_n,
  input logic       overload,
  input logic       rear_valid,
  input logic       rear_ready,
  input logic       front_bypass,
  input logic       front_ready,
  input logic [3:0] rear_count,
  input logic [3:0] front_count
);

  int rear_passed = 0;      // takes since the rear buffer's last, both holding a summary
  int front_passed = 0;
  int rear_turns = 0;
  int front_turns = 0;
  int misses = 0;

  always @(posedge clk) begin
    if (!rst_n || !overload || !rear_valid || !front_bypass) begin
      rear_passed = 0;
      front_passed = 0;
    end else if (rear_ready || front_ready) begin
      if (rear_ready && front_ready) begin
        rear_turns++;
        front_turns++;
        rear_passed = 0;
        front_passed = 0;
      end else if (rear_ready) begin
        rear_turns++;
        rear_passed = 0;
        front_passed++;
      end else begin
        front_turns++;
        front_passed = 0;
        rear_passed++;
      end
      if (rear_passed > 1 || front_passed > 1)
        misses++;
      // At most one take passes a waiting buffer over, since taking in turn alternates them at every take
      bypass_turn: assert (rear_passed <= 1 && front_passed <= 1)
        else $error("BYPASS fusion: %s buffer passed over at %0d takes in a row while both bypass buffers hold a summary (rear %0d, front %0d)",
                    rear_passed > 1 ? "rear queue" : "front table", rear_passed > 1 ? rear_passed : front_passed,
                    rear_count, front_count);
      if (misses == 1 && (rear_passed > 1 || front_passed > 1))
        elbaite_dvm_tb.fail($sformatf("fusion passed over the %s bypass buffer twice while both held a summary",
                                      rear_passed > 1 ? "rear queue" : "front table"));
    end
  end

  final
    $display("BYPASS fusion: %0d rear and %0d front turns while both bypass buffers held a summary, %0d missed",
             rear_turns, front_turns, misses);

endmodule

bind dvm_labeler run_queue_widen_check #(
  .VIEW (VIEW)
) u_run_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .accept      (accept),
  .push        (push),
  .push_run    (push_run),
  .push_eol    (push_eol),
  .widen       (u_run_fifo.widen),
  .tail_closed (u_run_fifo.tail_closed),
  .count       (16'(u_run_fifo.count))
);

bind dvm_rear_queue bypass_overflow_check #(
  .UNIT     ("rear queue"),
  .CAPACITY (256)
) u_bypass_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .push        (u_bypass_fifo.do_push),
  .pop         (u_bypass_fifo.do_pop),
  .count       (16'(u_bypass_fifo.count)),
  .depth       ($bits(u_bypass_fifo.slot_clk)),
  .object_line (obj_record[33:22]),
  .occupancy   (12'(occupancy))
);

// Entries in use follow from the ring positions {lap, address, bank}
bind dvm_front_table bypass_overflow_check #(
  .UNIT     ("front table"),
  .CAPACITY (RING)
) u_bypass_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .push        (u_bypass_fifo.do_push),
  .pop         (u_bypass_fifo.do_pop),
  .count       (16'(u_bypass_fifo.count)),
  .depth       ($bits(u_bypass_fifo.slot_clk)),
  .object_line (obj_record[33:22]),
  .occupancy   (12'((write_pointer.lap != retire_pointer.lap ? RING : 0)
                    + int'(write_pointer.address) * LANES + int'(write_pointer.bank)
                    - int'(retire_pointer.address) * LANES - int'(retire_pointer.bank)))
);

bind elbaite_dvm bypass_turn_check u_bypass_turn_check (
  .clk          (core_clk),
  .rst_n        (rst_n),
  .overload     (overload),
  .rear_valid   (u_fusion.rear_valid),
  .rear_ready   (u_fusion.rear_ready),
  .front_bypass (u_fusion.front_bypass),
  .front_ready  (u_fusion.front_ready),
  .rear_count   (4'(u_rear_queue.u_bypass_fifo.count)),
  .front_count  (4'(u_front_table.u_bypass_fifo.count))
);
