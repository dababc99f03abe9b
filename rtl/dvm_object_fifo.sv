// Small first-in first-out buffer of object summaries in flip-flops.
module dvm_object_fifo #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH*WIDTH-1:0]  slots;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        slot_clk;
  logic                    do_push;
  logic                    do_pop;

  assign do_push = push && !clear;
  assign do_pop = pop && out_valid && !clear;
  assign out_valid = (count != '0);

  // The read pointer only counts to DEPTH - 1, but a pointer of POINTER_BITS can name more slots
  // than there are, so the read is a mux over the existing slots alone.
  always_comb begin
    out_data = slots[0+:WIDTH];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_pointer == POINTER_BITS'(slot)) begin
        out_data = slots[slot*WIDTH+:WIDTH];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + ($clog2(DEPTH+1))'(do_push) - ($clog2(DEPTH+1))'(do_pop);
    end
  end

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    dvm_clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && (write_pointer == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clk[slot])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge slot_clk[slot]) begin
      word <= push_data;
    end

    assign slots[slot*WIDTH+:WIDTH] = word;
  end

  // CHECKS
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) !(do_push && !do_pop && count == ($clog2(DEPTH+1))'(DEPTH)));

endmodule
