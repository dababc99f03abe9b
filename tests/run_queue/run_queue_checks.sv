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

  always @(posedge clk) begin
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
    $display("BYPASS %s: %0d overflows of the bypass buffer", UNIT, overflows);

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
