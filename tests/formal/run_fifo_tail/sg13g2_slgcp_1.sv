// Function of the kit's scan clock gate without its timing checks.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Bitwise operators keep the latch and gate in the form that Yosys turns
  // into a flip-flop enable for the single-clock trace search.
  always_latch begin
    if (~CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
