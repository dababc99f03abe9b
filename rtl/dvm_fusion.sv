// Reject decision for pairs and single-view objects.
module dvm_fusion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,
  input  logic        accept,
  input  logic        line_start,
  input  logic        overload,                   // a bypass buffer has held more than two objects

  // SETTINGS IN THE HOLDING REGISTER
  input  logic [7:0]  held_front_weight,
  input  logic [7:0]  held_rear_weight,
  input  logic [16:0] held_pair_min,
  input  logic [7:0]  held_front_min,
  input  logic [7:0]  held_rear_min,
  input  logic        held_front_enable,
  input  logic        held_rear_enable,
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

  // FRONT BYPASS DECISIONS BESIDE A REAR ONE, IN OVERLOAD
  output logic        second_valid,
  output logic        second_reject,
  output logic [10:0] second_x_min,
  output logic [10:0] second_x_max,
  output logic [11:0] second_line,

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
  logic [7:0]  front_weight;
  logic [7:0]  rear_weight;
  logic [16:0] pair_min;
  logic [7:0]  front_min;
  logic [7:0]  rear_min;
  logic        front_enable;
  logic        rear_enable;
  logic        active_clk;
  logic        apply;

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

  // Zero until the first commit lands, because the holding register is not reset.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_weight <= '0;
      rear_weight <= '0;
      pair_min <= '0;
      front_min <= '0;
      rear_min <= '0;
      front_enable <= '0;
      rear_enable <= '0;
    end else begin
      front_weight <= held_front_weight;
      rear_weight <= held_rear_weight;
      pair_min <= held_pair_min;
      front_min <= held_front_min;
      rear_min <= held_rear_min;
      front_enable <= held_front_enable;
      rear_enable <= held_rear_enable;
    end
  end

  // INPUT SELECTION
  // Bypassed rear objects first and front-only objects next, because their sources cannot
  // wait long; settled rear objects are held in the correlator. In overload, while both
  // buffers of bypassed objects hold one, the front one is taken in the same clock on a
  // second path, which needs only its threshold, box and line. Front-only objects from
  // retirement still wait for the rear buffer to empty.
  logic        stall;
  logic        take;
  logic        both;
  logic        rear_pick;
  logic        take_rear;
  logic        take_front;
  logic        take_pair;
  logic        take_second;
  logic [1:0]  kind;
  logic        use_front;
  logic        use_rear;
  logic [41:0] front_in;
  logic [41:0] rear_in;

  assign stall = decision_valid && !decision_ready;
  assign take = !stall && !quiesce;
  assign both = overload && rear_valid && front_bypass;
  assign rear_pick = rear_valid;
  assign take_rear = take && rear_pick;
  assign take_front = take && front_valid && (!rear_pick || both);
  assign take_pair = take && !rear_valid && !front_valid && pair_valid;
  assign take_second = take && both;
  assign rear_ready = take;
  assign front_ready = take && (!rear_pick || both);
  assign pair_ready = take && !rear_valid && !front_valid;

  always_comb begin
    if (rear_pick) begin
      kind = KIND_BYPASS;
    end else if (front_valid) begin
      kind = front_bypass ? KIND_BYPASS : KIND_FRONT;
    end else begin
      kind = pair_matched ? KIND_PAIR : KIND_REAR;
    end
  end

  assign use_front = !rear_pick && (front_valid || pair_matched);
  assign use_rear = rear_pick || (!front_valid && pair_valid);
  assign front_in = front_valid ? front_summary : pair_front;
  assign rear_in = rear_pick ? rear_summary : pair_rear;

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
  // The score and its halves are kept as nets, so that the equivalence proof finds their bits in
  // the netlist. Built as one tree with the threshold, decision_reject was left unproved.
  (* keep *) logic [12:0] score_low;
  (* keep *) logic [12:0] score_high;
  (* keep *) logic [17:0] pair_score;
  logic        output_clk;

  assign score_low = 13'(front_low) + 13'(rear_low);
  assign score_high = 13'(front_high) + 13'(rear_high);
  assign pair_score = {1'b0, score_high, 4'd0} + 18'(score_low);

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
    decision_reject <= stage_pair ? (pair_score >= 18'(pair_min)) : stage_single_reject;
    decision_rear <= stage_rear;
    decision_x_min <= stage_x_min;
    decision_x_max <= stage_x_max;
    decision_line <= stage_line;
  end

  // SECOND PATH
  logic        stage_second_valid;
  logic        stage_second_reject;
  logic [10:0] stage_second_x_min;
  logic [10:0] stage_second_x_max;
  logic [11:0] stage_second_line;
  logic        stage_second_clk;
  logic        second_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_second_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (quiesce) begin
      stage_second_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (!stall) begin
      stage_second_valid <= take_second;
      second_valid <= stage_second_valid;
    end
  end

  dvm_clock_gate u_stage_second_gate (
    .clk         (clk),
    .enable      (take_second),
    .test_enable (scan_en),
    .gclk        (stage_second_clk)
  );

  always_ff @(posedge stage_second_clk) begin
    stage_second_reject <= front_enable && (front_summary[29:22] >= front_min);
    stage_second_x_min <= front_summary[10:0];
    stage_second_x_max <= front_summary[21:11];
    stage_second_line <= front_summary[41:30];
  end

  dvm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (stage_second_valid && !stall),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_reject <= stage_second_reject;
    second_x_min <= stage_second_x_min;
    second_x_max <= stage_second_x_max;
    second_line <= stage_second_line;
  end

  // STATUS
  assign idle = !stage_valid && !decision_valid && !stage_second_valid && !second_valid;

endmodule
