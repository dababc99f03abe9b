`timescale 1ns/1ps
// Holds every input idle through both resets and fails on an unknown control output afterwards.
module no_x_tb;

  localparam real CORE_PERIOD = 7.352;
  localparam real HCLK_PERIOD = 20.0;
  localparam int CORE_RESET_CLOCKS = 4;
  localparam int HOST_RESET_CLOCKS = 8;
  localparam int CHECKED_CLOCKS = 4000;

  // INPUTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         fs_valid = 1'b0;
  logic         fs_line_start = 1'b0;
  logic [7:0]   fs_class = 8'd0;
  logic [7:0]   fs_conf = 8'd0;
  logic         rs_valid = 1'b0;
  logic         rs_line_start = 1'b0;
  logic [7:0]   rs_class = 8'd0;
  logic [7:0]   rs_conf = 8'd0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 12'd0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = 32'd0;
  logic         hready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;

  // OUTPUTS
  logic         vw_valid;
  logic [127:0] vw_mask;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [7:0]   scan_out;

  elbaite_dvm dut (
    .fs_valid      (fs_valid),
    .fs_line_start (fs_line_start),
    .fs_class      (fs_class),
    .fs_conf       (fs_conf),
    .rs_valid      (rs_valid),
    .rs_line_start (rs_line_start),
    .rs_class      (rs_class),
    .rs_conf       (rs_conf),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .vw_valid      (vw_valid),
    .vw_mask       (vw_mask),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(3.1);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // RESETS
  // Both resets fall shortly after time 0, so that a reset acting on its
  // falling edge sees one, and each is released at a falling edge of its clock.
  logic core_released = 1'b0;
  logic host_released = 1'b0;

  initial begin
    #(1.0);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CLOCKS) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (HOST_RESET_CLOCKS) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        host_released = 1'b1;
      end
    join
  end

  // SAMPLING
  int samples = 0;
  int unknowns = 0;

  task automatic note_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 10)
      $display("unknown %s = %b at %t", name, value, $realtime);
  endtask

  always @(posedge core_clk) begin
    if (core_released && host_released) begin
      samples++;
      if ($isunknown(vw_valid))
        note_unknown("vw_valid", vw_valid);
    end
  end

  always @(posedge hclk) begin
    if (core_released && host_released) begin
      samples++;
      if ($isunknown(hreadyout))
        note_unknown("hreadyout", hreadyout);
      if ($isunknown(hresp))
        note_unknown("hresp", hresp);
      if ($isunknown(irq))
        note_unknown("irq", irq);
    end
  end

  // VERDICT
  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_released && host_released);
    repeat (CHECKED_CLOCKS) @(posedge core_clk);
    if (unknowns == 0 && samples > 0)
      $display("NO_X PASS edges %0d", samples);
    else
      $display("NO_X FAIL edges %0d unknown %0d", samples, unknowns);
    $finish;
  end

endmodule
