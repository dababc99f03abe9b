`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 64;              // extra shifts beyond the longest chain in each phase

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          vw_valid;
  wire  [127:0] vw_mask;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;

  elbaite_dvm dut (
    .fs_valid      (1'b0),
    .fs_line_start (1'b0),
    .fs_class      (8'd0),
    .fs_conf       (8'd0),
    .rs_valid      (1'b0),
    .rs_line_start (1'b0),
    .rs_class      (8'd0),
    .rs_conf       (8'd0),
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .vw_valid      (vw_valid),
    .vw_mask       (vw_mask),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN OPTIONS
  real period = 40.0;
  int expected [CHAINS];
  int longest = 0;
  int flush_end;
  int random_end;
  int total;
  int errors = 0;

  // SHIFT RECORD
  logic driven [CHAINS][$];
  logic seen [CHAINS][$];

  always #(period / 2.0) core_clk = ~core_clk;

  // xorshift32, one state a chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic pattern_bit(int chain, int shift, ref logic [31:0] state);
    if (shift < flush_end || shift >= random_end)
      return shift % 4 >= 2;
    state = next_state(state);
    return state[chain % 32];
  endfunction

  // Delay at which the whole random section reappears, or 0
  function automatic int measure(int chain);
    int found = 0;
    for (int delay = 1; delay <= longest + MARGIN; delay++) begin
      bit same = 1'b1;
      for (int shift = flush_end; shift < random_end && same; shift++)
        same = (seen[chain][shift + delay] === driven[chain][shift]);
      if (same) begin
        if (found != 0)
          return -1;
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];

    // SETUP
    void'($value$plusargs("shift_period_ns=%f", period));
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected[chain]) || expected[chain] <= 0) begin
        $display("chain %0d: no traced length", chain);
        errors++;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    if (longest == 0)
      longest = 4096;
    flush_end = longest + MARGIN;
    random_end = flush_end + longest + MARGIN;
    total = random_end + longest + 2 * MARGIN;
    $display("shift: %0d cycles of %.1f ns, flush to %0d, random to %0d", total, period, flush_end, random_end);

    // SHIFT
    // The inputs change and the outputs are sampled at the falling edge, half a period from either clock edge.
    for (int shift = 0; shift < total; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        driven[chain].push_back(pattern_bit(chain, shift, state[chain]));
        scan_in[chain] = driven[chain][shift];
      end
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = expected[chain] > 0 ? expected[chain] : 1;
      automatic int measured = measure(chain);
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first_wrong = -1;
      for (int shift = length; shift < total; shift++) begin
        if (seen[chain][shift] !== driven[chain][shift - length]) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = shift;
        end
        if ($isunknown(seen[chain][shift]))
          unknown++;
      end
      $display("chain %0d: length %0d expected, %0d measured, %0d wrong bits, %0d unknown bits%s", chain,
               expected[chain], measured, wrong, unknown,
               first_wrong < 0 ? "" : $sformatf(", first at shift %0d", first_wrong));
      if (measured != expected[chain] || wrong != 0 || unknown != 0) begin
        $error("chain %0d fails", chain);
        errors++;
      end
    end

    if (errors == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end

endmodule
