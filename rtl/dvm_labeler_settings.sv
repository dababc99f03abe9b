// Reject-class mask, confidence threshold and minimum blob area of one view, shadow and active copies.
module dvm_labeler_settings #(
  parameter int VIEW = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_index,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_apply,
  input  logic         accept,
  input  logic         line_begin,          // accepted line start of this view
  input  logic         engine_odd,          // parity of the line whose closes the merge engine reports
  output logic         cfg_pending,
  output logic [255:0] mask,
  output logic [7:0]   threshold,
  output logic [13:0]  area_min             // for the closes of the engine's line
);

  localparam logic [5:0] MASK_WORD = (VIEW == 0) ? 6'd0 : 6'd8;
  localparam logic [5:0] THRESHOLD_WORD = 6'd16;
  localparam int THRESHOLD_BIT = (VIEW == 0) ? 0 : 8;
  localparam logic [5:0] AREA_WORD = 6'd17;
  localparam int AREA_BIT = (VIEW == 0) ? 0 : 16;

  logic [255:0] shadow_mask;
  logic [7:0]   shadow_threshold;
  logic         copy;
  logic         threshold_load;
  logic         threshold_clk;
  logic         active_clk;
  logic [13:0]  shadow_area;
  logic [13:0]  active_area;
  logic         area_load;
  logic         area_clk;

  // SHADOW
  for (genvar word = 0; word < 8; word++) begin : g_shadow_word
    logic        load;
    logic        word_clk;
    logic [31:0] word_q;

    assign load = cfg_valid && (cfg_index == MASK_WORD + 6'(word));

    dvm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= cfg_data;
    end

    assign shadow_mask[32*word +: 32] = word_q;
  end

  assign threshold_load = cfg_valid && (cfg_index == THRESHOLD_WORD);

  dvm_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    shadow_threshold <= cfg_data[THRESHOLD_BIT +: 8];
  end

  assign area_load = cfg_valid && (cfg_index == AREA_WORD);

  dvm_clock_gate u_area_gate (
    .clk         (clk),
    .enable      (area_load),
    .test_enable (scan_en),
    .gclk        (area_clk)
  );

  always_ff @(posedge area_clk) begin
    shadow_area <= cfg_data[AREA_BIT +: 14];
  end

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

  // Zero until the first commit lands, because nothing defines the shadows before it.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      threshold <= '0;
      active_area <= '0;
    end else begin
      mask <= shadow_mask;
      threshold <= shadow_threshold;
      active_area <= shadow_area;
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

  assign line_area = copy ? shadow_area : active_area;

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
