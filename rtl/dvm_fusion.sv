// Reject decision for pairs and single-view objects.
module dvm_fusion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,
  input  logic        accept,
  input  logic        line_start,

  // SETTINGS BUS
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic        cfg_apply,
  output logic        cfg_pending,

  // SETTLED REAR OBJECTS
  input  logic        pair_valid,
  input  logic        pair_matched,
  input  logic [41:0] pair_front,
  input  logic [41:0] pair_rear,
  output logic        pair_ready,

  // FRONT-ONLY OBJECTS
  input  logic        front_valid,
  input  logic        front_bypass,
  input  logic [41:0] front_summary,
  output logic        front_ready,

  // REAR-ONLY OBJECTS OF A FULL QUEUE
  input  logic        rear_valid,
  input  logic [41:0] rear_summary,
  output logic        rear_ready,

  // DECISIONS TO THE VALVE SCHEDULER
  output logic        decision_valid,
  output logic [1:0]  decision_kind,              // 0 pair, 1 front-only, 2 rear-only, 3 bypass
  output logic        decision_reject,
  output logic        decision_rear,              // target line is the rear end line plus SKEW_NOM
  output logic [10:0] decision_x_min,
  output logic [10:0] decision_x_max,
  output logic [11:0] decision_line,
  input  logic        decision_ready,

  // STATUS
  output logic        event_pair,                 // PAIRS
  output logic        event_front_only,           // FRONT_ONLY
  output logic        event_rear_only,            // REAR_ONLY
  output logic        idle
);

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_FRONT = 2'd1;
  localparam logic [1:0] KIND_REAR = 2'd2;
  localparam logic [1:0] KIND_BYPASS = 2'd3;

  // SETTINGS
  logic [7:0]  shadow_front_weight;
  logic [7:0]  shadow_rear_weight;
  logic [16:0] shadow_pair_min;
  logic [7:0]  shadow_front_min;
  logic [7:0]  shadow_rear_min;
  logic        shadow_front_enable;
  logic        shadow_rear_enable;
  logic [7:0]  front_weight;
  logic [7:0]  rear_weight;
  logic [16:0] pair_min;
  logic [7:0]  front_min;
  logic [7:0]  rear_min;
  logic        front_enable;
  logic        rear_enable;
  logic        shadow_clk;
  logic        active_clk;
  logic        apply;

  dvm_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (cfg_valid && (cfg_index == 6'd20 || cfg_index == 6'd21 || cfg_index == 6'd22)),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (cfg_index == 6'd20) begin
      shadow_front_weight <= cfg_data[7:0];
      shadow_rear_weight <= cfg_data[15:8];
    end
    if (cfg_index == 6'd21) begin
      shadow_pair_min <= cfg_data[16:0];
    end
    if (cfg_index == 6'd22) begin
      shadow_front_min <= cfg_data[7:0];
      shadow_rear_min <= cfg_data[15:8];
      shadow_front_enable <= cfg_data[16];
      shadow_rear_enable <= cfg_data[17];
    end
  end

  assign apply = cfg_pending && (line_start || !accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_apply) begin
      cfg_pending <= 1'b1;
    end else if (apply) begin
      cfg_pending <= 1'b0;
    end
  end

  dvm_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    front_weight <= shadow_front_weight;
    rear_weight <= shadow_rear_weight;
    pair_min <= shadow_pair_min;
    front_min <= shadow_front_min;
    rear_min <= shadow_rear_min;
    front_enable <= shadow_front_enable;
    rear_enable <= shadow_rear_enable;
  end

  // INPUT SELECTION
  // Bypassed rear objects first and front-only objects next, because their sources cannot
  // wait long; settled rear objects are held in the correlator.
  logic        stall;
  logic        take;
  logic        take_rear;
  logic        take_front;
  logic        take_pair;
  logic [1:0]  kind;
  logic        use_front;
  logic        use_rear;
  logic [41:0] front_in;
  logic [41:0] rear_in;

  assign stall = decision_valid && !decision_ready;
  assign take = !stall && !quiesce;
  assign take_rear = take && rear_valid;
  assign take_front = take && !rear_valid && front_valid;
  assign take_pair = take && !rear_valid && !front_valid && pair_valid;
  assign rear_ready = take;
  assign front_ready = take && !rear_valid;
  assign pair_ready = take && !rear_valid && !front_valid;

  always_comb begin
    if (rear_valid) begin
      kind = KIND_BYPASS;
    end else if (front_valid) begin
      kind = front_bypass ? KIND_BYPASS : KIND_FRONT;
    end else begin
      kind = pair_matched ? KIND_PAIR : KIND_REAR;
    end
  end

  assign use_front = !rear_valid && (front_valid || pair_matched);
  assign use_rear = rear_valid || (!front_valid && pair_valid);
  assign front_in = front_valid ? front_summary : pair_front;
  assign rear_in = rear_valid ? rear_summary : pair_rear;

  assign event_pair = take_pair && pair_matched;
  assign event_front_only = take_front;
  assign event_rear_only = take_rear || (take_pair && !pair_matched);

  // SCORE PRODUCTS AND BOX
  // Each 8 x 8 product is split at the score's middle bit, so the multipliers end in this stage
  // and the sum and threshold compare fit the next.
  logic        stage_valid;
  logic [1:0]  stage_kind;
  logic        stage_pair;
  logic        stage_single_reject;
  logic        stage_rear;
  logic [11:0] front_low;
  logic [11:0] front_high;
  logic [11:0] rear_low;
  logic [11:0] rear_high;
  logic [10:0] stage_x_min;
  logic [10:0] stage_x_max;
  logic [11:0] stage_line;
  logic        stage_clk;
  logic        pair_both;
  logic        single_reject;
  logic [10:0] box_min;
  logic [10:0] box_max;

  assign pair_both = use_front && use_rear;
  assign single_reject = use_front ? (front_enable && (front_in[29:22] >= front_min))
                                   : (rear_enable && (rear_in[29:22] >= rear_min));

  always_comb begin
    if (pair_both) begin
      box_min = (front_in[10:0] < rear_in[10:0]) ? front_in[10:0] : rear_in[10:0];
      box_max = (front_in[21:11] > rear_in[21:11]) ? front_in[21:11] : rear_in[21:11];
    end else if (use_front) begin
      box_min = front_in[10:0];
      box_max = front_in[21:11];
    end else begin
      box_min = rear_in[10:0];
      box_max = rear_in[21:11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (quiesce) begin
      stage_valid <= 1'b0;
    end else if (!stall) begin
      stage_valid <= take_rear || take_front || take_pair;
    end
  end

  dvm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take_rear || take_front || take_pair),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_kind <= kind;
    stage_pair <= pair_both;
    stage_single_reject <= single_reject;
    stage_rear <= !use_front;
    front_low <= front_weight * front_in[25:22];
    front_high <= front_weight * front_in[29:26];
    rear_low <= rear_weight * rear_in[25:22];
    rear_high <= rear_weight * rear_in[29:26];
    stage_x_min <= box_min;
    stage_x_max <= box_max;
    stage_line <= use_front ? front_in[41:30] : rear_in[41:30];
  end

  // DECISION
  logic [18:0] pair_margin;
  logic        output_clk;

  assign pair_margin = 19'(front_low) + {3'd0, front_high, 4'd0} + 19'(rear_low) + {3'd0, rear_high, 4'd0} - 19'(pair_min);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else if (quiesce) begin
      decision_valid <= 1'b0;
    end else if (!stall) begin
      decision_valid <= stage_valid;
    end
  end

  dvm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid && !stall),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    decision_kind <= stage_kind;
    decision_reject <= stage_pair ? !pair_margin[18] : stage_single_reject;
    decision_rear <= stage_rear;
    decision_x_min <= stage_x_min;
    decision_x_max <= stage_x_max;
    decision_line <= stage_line;
  end

  // STATUS
  assign idle = !stage_valid && !decision_valid;

endmodule
