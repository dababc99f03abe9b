// Release 1.2's run queue and the present one side by side on the same inputs.
module run_fifo_tail_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        accept,
  input logic        push,
  input logic        push_run,
  input logic        push_eol,
  input logic [10:0] push_start,
  input logic [10:0] push_end,
  input logic [7:0]  push_class,
  input logic [7:0]  push_score,
  input logic        push_wide,
  input logic        pop,
  input logic        run_done,
  output logic       head_equal
);

  localparam int DEPTH = 20;

  // OUTPUTS
  logic        release_head_valid, present_head_valid;
  logic        release_head_run, present_head_run;
  logic        release_head_eol, present_head_eol;
  logic [10:0] release_head_start, present_head_start;
  logic [10:0] release_head_end, present_head_end;
  logic [7:0]  release_head_class, present_head_class;
  logic [7:0]  release_head_score, present_head_score;
  logic        release_head_wide, present_head_wide;
  logic        release_event_overflow, present_event_overflow;
  logic        release_empty, present_empty;

  // DESIGNS
  dvm_labeler_run_fifo_r12 #(.DEPTH (DEPTH)) u_release (
    .clk, .rst_n, .scan_en, .accept, .push, .push_run, .push_eol, .push_start, .push_end,
    .push_class, .push_score, .push_wide, .pop, .run_done,
    .head_valid     (release_head_valid),
    .head_run       (release_head_run),
    .head_eol       (release_head_eol),
    .head_start     (release_head_start),
    .head_end       (release_head_end),
    .head_class     (release_head_class),
    .head_score     (release_head_score),
    .head_wide      (release_head_wide),
    .event_overflow (release_event_overflow),
    .empty          (release_empty)
  );

  dvm_labeler_run_fifo #(.DEPTH (DEPTH)) u_present (
    .clk, .rst_n, .scan_en, .accept, .push, .push_run, .push_eol, .push_start, .push_end,
    .push_class, .push_score, .push_wide, .pop, .run_done,
    .head_valid     (present_head_valid),
    .head_run       (present_head_run),
    .head_eol       (present_head_eol),
    .head_start     (present_head_start),
    .head_end       (present_head_end),
    .head_class     (present_head_class),
    .head_score     (present_head_score),
    .head_wide      (present_head_wide),
    .event_overflow (present_event_overflow),
    .empty          (present_empty)
  );

  assign head_equal = u_release.head == u_present.head;

  // EQUAL OUTPUTS
  always_comb begin
    assert (release_head_valid == present_head_valid);
    assert (release_head_run == present_head_run);
    assert (release_head_eol == present_head_eol);
    assert (release_head_start == present_head_start);
    assert (release_head_end == present_head_end);
    assert (release_head_class == present_head_class);
    assert (release_head_score == present_head_score);
    assert (release_head_wide == present_head_wide);
    assert (release_event_overflow == present_event_overflow);
    assert (release_empty == present_empty);
  end

`ifdef INVARIANTS
  // QUEUE INVARIANTS
  // The output equality alone is not inductive. Both designs must also hold
  // the same pointers, count and head, the same word in every queued slot
  // (slots outside the queue may differ), and the present tail word must
  // equal the newest queued slot whenever the queue holds an entry. The tail
  // matters below a full queue too, because a clock with scan_en high loads
  // every slot from it.
  always_comb begin
    assert (u_present.read_pointer == u_release.read_pointer);
    assert (u_present.write_pointer == u_release.write_pointer);
    assert (u_present.count == u_release.count);
    assert (u_present.head == u_release.head);
    assert (u_release.count <= DEPTH);
    assert (u_release.read_pointer < DEPTH);
    assert (u_release.write_pointer == (u_release.read_pointer + u_release.count) % DEPTH);
    if (u_release.count != '0) assert (u_present.tail == u_release.storage[u_release.tail_pointer]);
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queued
    logic [5:0] offset;

    assign offset = (6'(slot) + 6'(DEPTH) - 6'(u_release.read_pointer)) % 6'(DEPTH);

    always_comb begin
      if (offset < u_release.count) assert (u_present.storage[slot] == u_release.storage[slot]);
    end
  end
`endif

endmodule
