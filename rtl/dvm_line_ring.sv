// Front write index at the completion of each of the last 64 front lines.
module dvm_line_ring #(
  parameter int POSITION_BITS = 11
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,

  // COMPLETED FRONT LINES
  input  logic                     closed_valid,
  input  logic [11:0]              closed_line,
  input  logic [POSITION_BITS-1:0] write_position,
  input  logic                     write_far,          // more than 64 entries written since initialization

  output logic [11:0]              completed_line,     // -1 before front line 0
  output logic [6:0]               completed_count,    // completed lines, saturating at 64

  // LOOKUP BY LINE MODULO 64
  input  logic [5:0]               read_slot,
  output logic [POSITION_BITS:0]   read_value          // {far, position}
);

  logic [64*(POSITION_BITS+1)-1:0] slots;
  logic [63:0]                     slot_clk;

  // LINE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_line <= 12'hFFF;
      completed_count <= '0;
    end else if (clear) begin
      completed_line <= 12'hFFF;
      completed_count <= '0;
    end else if (closed_valid) begin
      completed_line <= closed_line;
      if (completed_count != 7'd64) begin
        completed_count <= completed_count + 1'b1;
      end
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic [POSITION_BITS:0] word;

    dvm_clock_gate u_gate (
      .clk         (clk),
      .enable      (closed_valid && !clear && closed_line[5:0] == 6'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      word <= {write_far, write_position};
    end

    assign slots[slot*(POSITION_BITS+1)+:POSITION_BITS+1] = word;
  end

  // READ PORT
  assign read_value = slots[int'(read_slot)*(POSITION_BITS+1)+:POSITION_BITS+1];

endmodule
