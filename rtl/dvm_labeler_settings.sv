// Reject-class mask, confidence threshold and minimum blob area of one view, as applied.
module dvm_labeler_settings (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] held_mask,          // holding register, stable from the commit to its landing
  input  logic [7:0]   held_threshold,
  input  logic [13:0]  held_area,
  input  logic         cfg_apply,
  input  logic         accept,
  input  logic         line_begin,          // accepted line start of this view
  input  logic         engine_odd,          // parity of the line whose closes the merge engine reports
  output logic         cfg_pending,
  output logic [255:0] mask,
  output logic [7:0]   threshold,
  output logic [13:0]  area_min             // for the closes of the engine's line
);

  logic         copy;
  logic         active_clk;
  logic [13:0]  active_area;

  // APPLY
  // The copy lands at the edge that also registers the line start sample, so the whole line is classified with it.
  assign copy = (cfg_apply || cfg_pending) && (!accept || line_begin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else begin
      cfg_pending <= (cfg_apply || cfg_pending) && !copy;
    end
  end

  dvm_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  // Zero until the first commit lands, because the holding register is not reset.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      threshold <= '0;
      active_area <= '0;
    end else begin
      mask <= held_mask;
      threshold <= held_threshold;
      active_area <= held_area;
    end
  end

  // AREA BY LINE PARITY
  // The merge engine may still close the blobs of one line after the next line has started, so each
  // line start files its area limit under the line's parity and the engine reads it back by its own.
  logic        next_odd;
  logic [13:0] line_area;
  logic [13:0] area_even;
  logic [13:0] area_odd;
  logic        even_clk;
  logic        odd_clk;

  assign line_area = copy ? held_area : active_area;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_odd <= 1'b0;
    end else begin
      next_odd <= accept && (next_odd ^ line_begin);
    end
  end

  dvm_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (line_begin && !next_odd),
    .test_enable (scan_en),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk) begin
    area_even <= line_area;
  end

  dvm_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (line_begin && next_odd),
    .test_enable (scan_en),
    .gclk        (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    area_odd <= line_area;
  end

  assign area_min = engine_odd ? area_odd : area_even;

endmodule
