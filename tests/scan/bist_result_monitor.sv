`timescale 1ns/1ps
module bist_result_monitor;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h210;
  localparam real SAMPLE_DELAY = 8.0;       // after the falling hclk edge, 2 ns before the rising edge

  string names [13] = '{"front run_table_0", "front run_table_1", "front accumulator", "rear run_table_0",
                        "rear run_table_1", "rear accumulator", "rear queue", "wheel_lo", "wheel_hi",
                        "front table bank_0", "front table bank_1", "front table bank_2", "front table bank_3"};
  logic pending = 1'b0;
  int reads = 0;

  always @(negedge elbaite_dvm_tb.hclk) begin
    #(SAMPLE_DELAY);
    if (elbaite_dvm_tb.hready === 1'b1) begin
      if (pending)
        show(elbaite_dvm_tb.hrdata);
      pending = elbaite_dvm_tb.hsel === 1'b1 && elbaite_dvm_tb.htrans[1] === 1'b1 && elbaite_dvm_tb.hwrite === 1'b0
                && elbaite_dvm_tb.haddr === ADDR_BIST_RESULT;
    end
  end

  function automatic void show(logic [31:0] word);
    reads++;
    $display("[%.1f ns] BIST_RESULT read %0d: %h, DONE %b, PASS %b", $realtime, reads, word, word[16], word[17]);
    if (word[16] !== 1'b1)
      return;
    foreach (names[macro]) begin
      string verdict;
      verdict = word[macro] === 1'b0 ? "pass" : word[macro] === 1'b1 ? "FAIL" : "unknown";
      $display("  macro %0d, %s: %s", macro, names[macro], verdict);
    end
  endfunction

endmodule
