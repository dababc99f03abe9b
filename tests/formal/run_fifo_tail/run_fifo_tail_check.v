// Start state of the comparison of the two run queues.
module run_fifo_tail_check (
  input        clk,
  input        rst_n,
  input        scan_en,
  input        accept,
  input        push,
  input        push_run,
  input        push_eol,
  input [10:0] push_start,
  input [10:0] push_end,
  input [7:0]  push_class,
  input [7:0]  push_score,
  input        push_wide,
  input        pop,
  input        run_done
);

  wire head_equal;

  run_fifo_tail_miter u_miter (
    .clk, .rst_n, .scan_en, .accept, .push, .push_run, .push_eol, .push_start, .push_end,
    .push_class, .push_score, .push_wide, .pop, .run_done, .head_equal
  );

  // The head word has no reset and is the same register in both designs, so
  // it starts at one value shared by both. The slot words and the tail word
  // start free and independent in each design.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
      assume (!clk);
      assume (head_equal);
    end
  end

  // Trace search only
`ifdef SCAN_OFF
  always @* assume (!scan_en);
`endif

endmodule
