// Window lookup, compare lanes and reduction that pair each rear object with a front entry.
module dvm_correlator #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                quiesce,
  input  logic                accept,
  input  logic                line_start,          // accepted front line start

  // SETTINGS IN THE HOLDING REGISTER
  input  logic [7:0]          held_skew_min,
  input  logic [7:0]          held_skew_max,
  input  logic [11:0]         held_match_distance,
  input  logic                cfg_apply,
  output logic                cfg_pending,

  // COMPLETED LINES
  input  logic                front_closed_valid,
  input  logic [11:0]         front_closed_line,
  input  logic                rear_closed_valid,
  input  logic [11:0]         rear_closed_line,

  // FRONT TABLE
  input  logic [11:0]         write_position,
  output logic [11:0]         retire_limit,
  output logic [LANES-1:0]    lane_request,
  output logic [LANES*8-1:0]  lane_address,
  input  logic [LANES-1:0]    lane_grant,
  input  logic [LANES*64-1:0] lane_data,
  output logic [LANES*8-1:0]  lane_flag_address,
  input  logic [LANES-1:0]    lane_flag,
  output logic                claim_valid,
  output logic [2:0]          claim_bank,
  output logic [7:0]          claim_address,

  // REAR QUEUE
  output logic                release_enable,
  output logic [11:0]         release_limit,
  input  logic                queue_pending,
  input  logic                head_valid,
  input  logic                head_eligible,
  input  logic [63:0]         head_record,
  output logic                release_ready,
  input  logic                release_valid,

  // SETTLED OBJECTS TO FUSION
  output logic                pair_valid,
  output logic                pair_matched,
  output logic [41:0]         pair_front,
  output logic [41:0]         pair_rear,
  input  logic                pair_ready,

  // STATUS
  output logic                event_window_overflow,   // WIN_OVERFLOW
  output logic                idle
);

  localparam int BANK_BITS = $clog2(LANES);
  localparam int POSITION_BITS = 1 + 8 + BANK_BITS;
  localparam int WINDOW_MAX = 64;
  localparam int RING = 256 * LANES;

  typedef struct packed {
    logic                 lap;
    logic [7:0]           address;
    logic [BANK_BITS-1:0] bank;
  } position_t;

  // Entry number within the lap, and within two laps of the ring
  function automatic logic [10:0] in_lap(input position_t value);
    return 11'(value.address * LANES + value.bank);
  endfunction

  function automatic logic [11:0] linear(input position_t value);
    return (value.lap ? 12'(RING) : 12'd0) + 12'(in_lap(value));
  endfunction

  // SETTINGS
  logic [7:0]  skew_min;
  logic [7:0]  skew_max;
  logic [11:0] match_distance;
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

  // Zero until the first commit lands, because retirement reads skew_min before it.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_min <= '0;
      skew_max <= '0;
      match_distance <= '0;
    end else begin
      skew_min <= held_skew_min;
      skew_max <= held_skew_max;
      match_distance <= held_match_distance;
    end
  end

  // COMPLETED LINES
  // The write index is sampled one clock after the completion, so an object passed on in the
  // same clock as the completion is counted.
  logic                     front_closed_q;
  logic [11:0]              front_closed_line_q;
  logic [11:0]              rear_completed;
  position_t                write_pointer;
  logic                     write_far;
  logic [11:0]              completed_line;
  logic [6:0]               completed_count;
  logic [5:0]               read_slot;
  logic [POSITION_BITS:0]   ring_value;
  position_t                ring_position;

  assign write_pointer.lap = write_position[11];
  assign write_pointer.address = write_position[10:3];
  assign write_pointer.bank = write_position[BANK_BITS-1:0];
  assign ring_position = ring_value[POSITION_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_closed_q <= 1'b0;
      front_closed_line_q <= '0;
      rear_completed <= 12'hFFF;
      write_far <= 1'b0;
    end else if (quiesce) begin
      front_closed_q <= 1'b0;
      rear_completed <= 12'hFFF;
      write_far <= 1'b0;
    end else begin
      front_closed_q <= front_closed_valid;
      front_closed_line_q <= front_closed_line;
      if (rear_closed_valid) begin
        rear_completed <= rear_closed_line;
      end
      if (linear(write_pointer) > 12'd64) begin
        write_far <= 1'b1;
      end
    end
  end

  dvm_line_ring #(
    .POSITION_BITS (POSITION_BITS)
  ) u_line_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (quiesce),
    .closed_valid    (front_closed_q),
    .closed_line     (front_closed_line_q),
    .write_position  (write_pointer),
    .write_far       (write_far),
    .completed_line  (completed_line),
    .completed_count (completed_count),
    .read_slot       (read_slot),
    .read_value      (ring_value)
  );

  // RELEASE RULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_enable <= 1'b0;
      release_limit <= '0;
    end else begin
      release_enable <= !quiesce && (completed_count != '0);
      release_limit <= completed_line - 12'(skew_max);
    end
  end

  // WINDOW
  // After the release the ring gives the start, then the end of the window. The entry count
  // and the first entry of each lane are formed in the start clock. One object is prepared at
  // a time, and the ring's read port serves the retirement limit in the other clocks.
  logic        prepare_1;
  logic        prepare_2;
  logic        prepared;
  logic [41:0] rear_summary;
  logic [11:0] rear_sum;
  logic [11:0] start_line;
  logic [11:0] end_line;
  logic        prepare_clk;

  position_t   start_raw;
  logic [11:0] start_age;
  logic [6:0]  count_snapshot;
  logic        before_line_0;

  position_t   window_start;
  logic [11:0] start_linear;
  logic [11:0] end_linear;
  logic [12:0] linear_difference;
  logic        start_lost;
  logic        start_ahead;
  logic        end_beyond;

  logic [11:0] window_size;
  logic        window_overflow;
  logic [6:0]  start_count;
  logic [LANES-1:0] first_active;
  logic [7:0]  first_address [LANES];
  logic [6:0]  first_position [LANES];
  logic        start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_1 <= 1'b0;
      prepare_2 <= 1'b0;
      prepared <= 1'b0;
    end else if (quiesce) begin
      prepare_1 <= 1'b0;
      prepare_2 <= 1'b0;
      prepared <= 1'b0;
    end else begin
      prepare_1 <= release_valid;
      prepare_2 <= prepare_1;
      if (prepare_2) begin
        prepared <= 1'b1;
      end else if (start) begin
        prepared <= 1'b0;
      end
    end
  end

  dvm_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (release_valid || prepare_1 || prepare_2),
    .test_enable (scan_en),
    .gclk        (prepare_clk)
  );

  // A start line before front line 0 has F = 0, counted from initialization.
  assign before_line_0 = !start_age[11] && (12'(count_snapshot) <= start_age) && (count_snapshot != 7'd64);

  always_ff @(posedge prepare_clk) begin
    if (release_valid) begin
      rear_summary <= {head_record[33:22], head_record[63:56], head_record[21:11], head_record[10:0]};
      rear_sum <= 12'(head_record[10:0]) + 12'(head_record[21:11]);
      start_line <= head_record[33:22] + 12'(skew_min) - 12'd1;
      end_line <= head_record[33:22] + 12'(skew_max);
    end

    if (prepare_1) begin
      start_raw <= ring_position;
      start_age <= completed_line - start_line;
      count_snapshot <= completed_count;
    end

    if (prepare_2) begin
      window_start <= before_line_0 ? position_t'(0) : start_raw;
      start_linear <= before_line_0 ? 12'd0 : linear(start_raw);
      end_linear <= linear(ring_position);
      end_beyond <= before_line_0 && ring_value[POSITION_BITS];
      start_ahead <= start_age[11];
      start_lost <= !start_age[11] && (12'(count_snapshot) <= start_age) && (count_snapshot == 7'd64);
    end
  end

  // Positions count modulo two laps
  assign linear_difference = {1'b0, end_linear} - {1'b0, start_linear};
  assign window_size = linear_difference[12] ? 12'(linear_difference + 13'(2 * RING)) : linear_difference[11:0];
  assign window_overflow = start_ahead || start_lost || end_beyond || (window_size > 12'(WINDOW_MAX));
  assign start_count = window_overflow ? 7'd0 : window_size[6:0];

  // FIRST ENTRY OF EACH LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_first
    localparam int LAST_ADDRESS = (RING - 1 - lane) / LANES;
    logic [8:0]  candidate_address;
    logic [6:0]  candidate_position;
    logic [10:0] wrap_position;

    always_comb begin
      if (int'(window_start.bank) > lane) begin
        candidate_address = {1'b0, window_start.address} + 9'd1;
        candidate_position = 7'(LANES + lane) - 7'(window_start.bank);
      end else begin
        candidate_address = {1'b0, window_start.address};
        candidate_position = 7'(lane) - 7'(window_start.bank);
      end
    end

    // Past the last address of the bank the lane continues at address 0 of the next lap.
    assign wrap_position = 11'(RING + lane) - in_lap(window_start);
    assign first_address[lane] = (candidate_address > 9'(LAST_ADDRESS)) ? 8'd0 : candidate_address[7:0];
    assign first_position[lane] = (candidate_address > 9'(LAST_ADDRESS)) ? wrap_position[6:0] : candidate_position;
    assign first_active[lane] = (first_position[lane] < start_count);
  end

  // SEQUENCER
  // Lanes start an object together. The object ends when every lane has started its last
  // read, after at least two read clocks, and the reduction follows four clocks later.
  logic             object_active;
  logic             object_first;
  logic [6:0]       window_count;
  logic [LANES-1:0] lane_done_next;
  logic [LANES-1:0] lane_almost_done;
  logic             ending;
  logic [3:0]       end_token;
  logic             reduce;
  logic [11:0]      sum_start;
  logic [11:0]      sum_read_1;
  logic [11:0]      sum_read_2;
  logic             slot_free;

  assign ending = object_active && (&lane_done_next) && !object_first;
  assign start = prepared && slot_free && (!object_active || ending) && !quiesce;
  assign reduce = end_token[3];
  assign release_ready = !quiesce && !prepare_1 && !prepare_2 && !prepared
                      && (!object_active || (&lane_almost_done));
  assign event_window_overflow = start && window_overflow && !start_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      object_active <= 1'b0;
      object_first <= 1'b0;
      end_token <= '0;
      window_count <= '0;
      sum_start <= '0;
      sum_read_1 <= '0;
      sum_read_2 <= '0;
    end else if (quiesce) begin
      object_active <= 1'b0;
      object_first <= 1'b0;
      end_token <= '0;
    end else begin
      object_active <= start || (object_active && !ending);
      object_first <= start;
      end_token <= {end_token[2:0], ending};
      if (start) begin
        window_count <= start_count;
        sum_start <= rear_sum;
      end
      sum_read_1 <= sum_start;
      sum_read_2 <= sum_read_1;
    end
  end

  // LANES
  logic             claim_recent;
  logic [LANES-1:0] best_valid;
  logic [11:0]      best_distance [LANES];
  logic [6:0]       best_position [LANES];
  logic [7:0]       best_address [LANES];
  logic [41:0]      best_summary [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dvm_correlator_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear          (quiesce),
      .start          (start),
      .start_active   (first_active[lane]),
      .start_address  (first_address[lane]),
      .start_position (first_position[lane]),
      .window_count   (window_count),
      .object_first   (object_first),
      .request        (lane_request[lane]),
      .address        (lane_address[lane*8+:8]),
      .grant          (lane_grant[lane]),
      .data           (lane_data[lane*64+:64]),
      .flag_address   (lane_flag_address[lane*8+:8]),
      .flag           (lane_flag[lane]),
      .done_next      (lane_done_next[lane]),
      .almost_done    (lane_almost_done[lane]),
      .sum_rear       (sum_read_2),
      .match_distance (match_distance),
      .claim_recent   (claim_recent),
      .claim_bank     (claim_bank),
      .claim_address  (claim_address),
      .best_valid     (best_valid[lane]),
      .best_distance  (best_distance[lane]),
      .best_position  (best_position[lane]),
      .best_address   (best_address[lane]),
      .best_summary   (best_summary[lane])
    );
  end

  // REDUCTION
  // The smallest distance wins, and between equal distances the entry earlier in the window.
  // Window places are unique, so exactly one valid lane beats all others.
  logic [LANES-1:0] winner;
  logic             matched;
  logic [41:0]      winner_summary;
  logic [2:0]       winner_bank;
  logic [7:0]       winner_address;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      winner[lane] = best_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          if (best_valid[other] && ({best_distance[other], best_position[other]} < {best_distance[lane], best_position[lane]})) begin
            winner[lane] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    winner_summary = '0;
    winner_bank = '0;
    winner_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner_summary = winner_summary | ({42{winner[lane]}} & best_summary[lane]);
      winner_bank = winner_bank | ({3{winner[lane]}} & 3'(lane));
      winner_address = winner_address | ({8{winner[lane]}} & best_address[lane]);
    end
  end

  assign matched = |winner;

  // CLAIMS
  // A claim stays visible to the lanes for two clocks, until the front table's flag shows it.
  logic claim_valid_delayed;
  logic claim_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_valid_delayed <= 1'b0;
    end else if (quiesce) begin
      claim_valid <= 1'b0;
      claim_valid_delayed <= 1'b0;
    end else begin
      claim_valid <= reduce && matched;
      claim_valid_delayed <= claim_valid;
    end
  end

  dvm_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (reduce && matched),
    .test_enable (scan_en),
    .gclk        (claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    claim_bank <= winner_bank;
    claim_address <= winner_address;
  end

  assign claim_recent = claim_valid || claim_valid_delayed;

  // RESULTS
  // Two slots: a slot is taken with the rear object at the start and completed at the reduction.
  logic [1:0]  slot_pending;
  logic [1:0]  slot_ready;
  logic [1:0]  slot_matched;
  logic [41:0] slot_rear [2];
  logic [41:0] slot_front [2];
  logic [1:0]  slot_rear_clk;
  logic [1:0]  slot_front_clk;
  logic        allocate_pointer;
  logic        reduce_pointer;
  logic        output_pointer;
  logic        pop;

  assign slot_free = !slot_pending[allocate_pointer] && !slot_ready[allocate_pointer];
  assign pair_valid = slot_ready[output_pointer];
  assign pair_matched = slot_matched[output_pointer];
  assign pair_front = slot_front[output_pointer];
  assign pair_rear = slot_rear[output_pointer];
  assign pop = pair_valid && pair_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= '0;
      slot_ready <= '0;
      slot_matched <= '0;
      allocate_pointer <= 1'b0;
      reduce_pointer <= 1'b0;
      output_pointer <= 1'b0;
    end else if (quiesce) begin
      slot_pending <= '0;
      slot_ready <= '0;
      allocate_pointer <= 1'b0;
      reduce_pointer <= 1'b0;
      output_pointer <= 1'b0;
    end else begin
      if (start) begin
        slot_pending[allocate_pointer] <= 1'b1;
        allocate_pointer <= !allocate_pointer;
      end
      if (reduce) begin
        slot_pending[reduce_pointer] <= 1'b0;
        slot_ready[reduce_pointer] <= 1'b1;
        slot_matched[reduce_pointer] <= matched;
        reduce_pointer <= !reduce_pointer;
      end
      if (pop) begin
        slot_ready[output_pointer] <= 1'b0;
        output_pointer <= !output_pointer;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    dvm_clock_gate u_rear_gate (
      .clk         (clk),
      .enable      (start && allocate_pointer == 1'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_rear_clk[slot])
    );

    dvm_clock_gate u_front_gate (
      .clk         (clk),
      .enable      (reduce && matched && reduce_pointer == 1'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_front_clk[slot])
    );

    logic [41:0] rear_word;
    logic [41:0] front_word;

    always_ff @(posedge slot_rear_clk[slot]) begin
      rear_word <= rear_summary;
    end

    always_ff @(posedge slot_front_clk[slot]) begin
      front_word <= winner_summary;
    end

    assign slot_rear[slot] = rear_word;
    assign slot_front[slot] = front_word;
  end

  // RETIREMENT LIMIT
  // Entries whose end line is below the oldest unsettled rear line plus SKEW_MIN can no longer
  // be reached. The oldest line is held while the queue refills its head register, and the
  // limit is held while that line is older than the ring. The window lookup has the ring's
  // read port first.
  logic        oldest_update;
  logic [11:0] oldest_next;
  logic        oldest_valid;
  logic [11:0] oldest_line;
  logic        retire_step_2;
  logic [11:0] retire_line;
  logic        retire_step_3;
  logic [11:0] retire_age;
  logic [11:0] retire_line_3;
  logic [11:0] completed_3;
  logic [6:0]  count_3;
  logic        retire_hold;
  logic        retire_zero;
  logic [5:0]  retire_slot;

  always_comb begin
    oldest_update = 1'b1;
    if (slot_pending[reduce_pointer]) begin
      oldest_next = slot_rear[reduce_pointer][41:30];
    end else if (prepare_1 || prepare_2 || prepared) begin
      oldest_next = rear_summary[41:30];
    end else if (queue_pending) begin
      oldest_next = head_record[33:22];
      oldest_update = head_valid;
    end else begin
      oldest_next = rear_completed + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
      oldest_line <= '0;
      retire_step_2 <= 1'b0;
      retire_line <= '0;
      retire_step_3 <= 1'b0;
      retire_age <= '0;
      retire_line_3 <= '0;
      completed_3 <= '0;
      count_3 <= '0;
      retire_limit <= '0;
    end else if (quiesce) begin
      oldest_valid <= 1'b0;
      retire_step_2 <= 1'b0;
      retire_step_3 <= 1'b0;
      retire_limit <= '0;
    end else begin
      oldest_valid <= oldest_update;
      if (oldest_update) begin
        oldest_line <= oldest_next;
      end
      retire_step_2 <= oldest_valid;
      retire_line <= oldest_line - 12'd1 + 12'(skew_min);
      retire_step_3 <= retire_step_2;
      retire_age <= completed_line - retire_line;
      retire_line_3 <= retire_line;
      completed_3 <= completed_line;
      count_3 <= completed_count;
      if (retire_step_3 && !retire_hold && !prepare_1 && !prepare_2) begin
        retire_limit <= retire_zero ? 12'd0 : {ring_position.lap, ring_position.address, 3'(ring_position.bank)};
      end
    end
  end

  always_comb begin
    if (prepare_1) begin
      read_slot = start_line[5:0];
    end else if (prepare_2) begin
      read_slot = end_line[5:0];
    end else begin
      read_slot = retire_slot;
    end
  end

  always_comb begin
    retire_hold = 1'b0;
    retire_zero = 1'b0;
    retire_slot = retire_line_3[5:0];
    if (retire_age[11]) begin
      retire_slot = completed_3[5:0];
      retire_zero = (count_3 == '0);
    end else if (12'(count_3) <= retire_age) begin
      retire_zero = (count_3 != 7'd64);
      retire_hold = (count_3 == 7'd64);
    end else if (completed_line != completed_3 && completed_line[5:0] == retire_line_3[5:0]) begin
      // A front line completed at the edge that took the age, and its write index overwrote the
      // slot at age 63, so the line is now beyond the ring and the limit holds.
      retire_hold = 1'b1;
    end
  end

  // STATUS
  assign idle = !prepare_1 && !prepare_2 && !prepared && !object_active
             && (end_token == '0) && (slot_pending == '0) && (slot_ready == '0);

  // CHECKS
  claim_check: assert property (@(posedge clk) disable iff (!rst_n) !(claim_valid && claim_valid_delayed));
  reduce_check: assert property (@(posedge clk) disable iff (!rst_n) !reduce || slot_pending[reduce_pointer]);
  release_check: assert property (@(posedge clk) disable iff (!rst_n) !release_valid || (head_valid && head_eligible && release_ready));

endmodule
