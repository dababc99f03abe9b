// Flat label merge table, label use flags and next free label.
module dvm_labeler_labels (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       accept,
  input  logic [7:0] lookup_label,
  output logic [7:0] lookup_root,
  input  logic       op_merge,              // every entry equal to op_high becomes op_low
  input  logic       op_alloc,              // entry op_high becomes its own root
  input  logic [7:0] op_high,
  input  logic [7:0] op_low,
  input  logic       take,                  // label taken by a new blob in this clock
  input  logic [7:0] take_label,
  input  logic       release_label,         // blob closed in this clock
  input  logic [7:0] released,
  input  logic       age,                   // line end
  output logic [7:0] free_label,
  output logic       free_valid,
  output logic       any_used
);

  localparam int LABELS = 256;

  logic [7:0]        parent [LABELS];
  logic [LABELS-1:0] holds;                 // root or alias merged in this line
  logic [LABELS-1:0] merged;                // alias, merged in this line or the one before
  logic [LABELS-1:0] used;
  logic [LABELS-1:0] merge_hit;
  logic [LABELS-1:0] holds_next;
  logic [LABELS-1:0] merged_next;

  // LABEL DECODERS
  // Each label is decoded as two sixteen-way halves, so an entry needs one gate per decoded label.
  logic [15:0] high_upper;
  logic [15:0] high_lower;
  logic [15:0] take_upper;
  logic [15:0] take_lower;
  logic [15:0] release_upper;
  logic [15:0] release_lower;

  for (genvar code = 0; code < 16; code++) begin : g_decode
    assign high_upper[code] = op_high[7:4] == 4'(code);
    assign high_lower[code] = op_high[3:0] == 4'(code);
    assign take_upper[code] = take && (take_label[7:4] == 4'(code));
    assign take_lower[code] = take_label[3:0] == 4'(code);
    assign release_upper[code] = release_label && (released[7:4] == 4'(code));
    assign release_lower[code] = released[3:0] == 4'(code);
  end

  // MERGE TABLE
  // A merge rewrites every entry that points to the higher label at once, so a lookup is always one read.
  for (genvar label = 0; label < LABELS; label++) begin : g_entry
    logic       load;
    logic       entry_clk;
    logic [7:0] entry_q;
    logic take_hit;
    logic release_hit;

    logic high_hit;

    assign merge_hit[label] = op_merge && (parent[label] == op_high);
    assign high_hit = high_upper[label / 16] && high_lower[label % 16];
    assign load = merge_hit[label] || (op_alloc && high_hit);

    dvm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= op_low;
    end

    assign parent[label] = entry_q;

    // USE FLAGS
    // A label merged away stays in use through the next line, whose lookups still name it. The two flags
    // encode free (00), root (10), alias of this line (11) and alias of the line before (01).
    assign take_hit = take_upper[label / 16] && take_lower[label % 16];
    assign release_hit = release_upper[label / 16] && release_lower[label % 16];
    assign holds_next[label] = accept && (take_hit || (holds[label] && !release_hit && !(age && merged[label])));
    assign merged_next[label] = accept && !take_hit && (age ? (holds[label] && merged[label]) : (merged[label] || (op_merge && high_hit)));
  end

  assign lookup_root = parent[lookup_label];

  logic flags_load;
  logic flags_clk;

  assign flags_load = take || release_label || age || op_merge || !accept;

  dvm_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (flags_load),
    .test_enable (scan_en),
    .gclk        (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      holds <= '0;
      merged <= '0;
    end else begin
      holds <= holds_next;
      merged <= merged_next;
    end
  end

  assign used = holds | merged;
  assign any_used = |used;

  // NEXT FREE LABEL
  // Searched in two levels of sixteen and registered, so a label freed or taken shows here one clock later.
  logic [15:0] group_free;
  logic [3:0]  group;
  logic [15:0] group_bits;
  logic [3:0]  member;

  function automatic logic [3:0] first_set (input logic [15:0] bits);
    first_set = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        first_set = 4'(position);
      end
    end
  endfunction

  for (genvar index = 0; index < 16; index++) begin : g_group
    assign group_free[index] = !(&used[16*index +: 16]);
  end

  assign group = first_set(group_free);
  assign group_bits = ~used[16*group +: 16];
  assign member = first_set(group_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_label <= '0;
    end else begin
      free_valid <= accept && (|group_free);
      free_label <= {group, member};
    end
  end

endmodule
