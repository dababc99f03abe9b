// Queue of extracted runs and line ends between run extraction and the merge engine.
module dvm_labeler_run_fifo #(
  parameter int DEPTH = 20,
  parameter int LIMIT = DEPTH              // entries beyond which the queue is in overload
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        push,
  input  logic        push_run,
  input  logic        push_eol,
  input  logic [10:0] push_start,
  input  logic [10:0] push_end,
  input  logic [7:0]  push_class,
  input  logic [7:0]  push_score,
  input  logic        push_wide,
  input  logic        pop,                 // head fully consumed
  input  logic        run_done,            // head run consumed, its line end stays
  output logic        head_valid,
  output logic        head_run,
  output logic        head_eol,
  output logic [10:0] head_start,
  output logic [10:0] head_end,
  output logic [7:0]  head_class,
  output logic [7:0]  head_score,
  output logic        head_wide,
  output logic        event_overflow,
  output logic        overload,            // more than LIMIT entries were held since accept rose
  output logic        empty
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int WIDTH = 41;

  // ENTRY {wide, eol, run, score, class, end, start}
  logic [WIDTH-1:0]   entry_in;
  logic [WIDTH-1:0]   storage [2**POINTER];
  logic [WIDTH-1:0]   head;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] tail_pointer;
  logic [POINTER:0]   count;
  logic               accepted;
  logic               head_free;
  logic               take;
  logic               bypass;
  logic               store;
  logic               room;
  logic               write_slot;
  logic               widen;
  logic [WIDTH-1:0]   tail;
  logic               tail_closed;
  logic               push_better;
  logic [WIDTH-1:0]   widened;

  assign entry_in = {push_wide, push_eol, push_run, push_score, push_class, push_end, push_start};
  assign accepted = accept && push;
  assign head_free = !head_valid || pop;
  assign take = head_free && (count != '0);
  assign bypass = head_free && (count == '0) && accepted;
  assign store = accepted && !bypass;
  assign room = (count != (POINTER+1)'(DEPTH)) || take;
  assign write_slot = store && room;
  assign widen = store && !room;

  // OVERFLOW
  // With every slot taken, a run is joined to the newest queued run of its line, so the blob keeps its box.
  // The joined entry counts its whole span as area.
  assign tail_pointer = (write_pointer == '0) ? POINTER'(DEPTH - 1) : write_pointer - POINTER'(1);

  // The tail is the slot written last, so its word is kept in a register of its own rather than
  // read back through a mux of every slot. It is read only with every slot taken.
  logic tail_load;
  logic tail_clk;

  assign tail_load = write_slot || (widen && !tail_closed);

  dvm_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= write_slot ? entry_in : widened;
  end

  assign tail_closed = tail[39];
  assign push_better = (push_score > tail[37:30]) || ((push_score == tail[37:30]) && (push_class < tail[29:22]));
  assign widened[10:0] = tail[10:0];
  assign widened[21:11] = push_run ? push_end : tail[21:11];
  assign widened[29:22] = (push_run && push_better) ? push_class : tail[29:22];
  assign widened[37:30] = (push_run && push_better) ? push_score : tail[37:30];
  assign widened[38] = tail[38] || push_run;
  assign widened[39] = push_eol;
  assign widened[40] = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_overflow <= 1'b0;
    end else begin
      event_overflow <= widen && (push_run || tail_closed);
    end
  end

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             load;
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    assign load = (write_slot && (write_pointer == POINTER'(slot))) || (widen && !tail_closed && (tail_pointer == POINTER'(slot)));

    dvm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= write_slot ? entry_in : widened;
    end

    assign storage[slot] = slot_q;
  end

  // Pointer values from DEPTH up are never reached; they read zero.
  for (genvar slot = DEPTH; slot < 2**POINTER; slot++) begin : g_unused
    assign storage[slot] = '0;
  end

  // POINTERS
  logic [POINTER-1:0] read_next;
  logic [POINTER-1:0] write_next;

  assign read_next = (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + POINTER'(1);
  assign write_next = (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + POINTER'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (!accept) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= take ? read_next : read_pointer;
      write_pointer <= write_slot ? write_next : write_pointer;
      count <= count + (POINTER+1)'(write_slot) - (POINTER+1)'(take);
    end
  end

  // OVERLOAD
  // Set by the store that takes the queue past LIMIT entries, and held until accept falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overload <= 1'b0;
    end else begin
      overload <= accept && (overload || (write_slot && !take && (count == (POINTER+1)'(LIMIT))));
    end
  end

  // HEAD
  logic head_load;
  logic head_clk;

  assign head_load = take || bypass || run_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= accept && (take || bypass || (head_valid && !pop));
    end
  end

  dvm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take) begin
      head <= storage[read_pointer];
    end else if (bypass) begin
      head <= entry_in;
    end else begin
      head <= {head[40:39], 1'b0, head[37:0]};
    end
  end

  assign head_start = head[10:0];
  assign head_end = head[21:11];
  assign head_class = head[29:22];
  assign head_score = head[37:30];
  assign head_run = head[38];
  assign head_eol = head[39];
  assign head_wide = head[40];
  assign empty = !head_valid && (count == '0);

endmodule
