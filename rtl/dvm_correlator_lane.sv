// One compare lane: reads the window entries of its bank and keeps the best candidate.
module dvm_correlator_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // OBJECT START
  input  logic        start,
  input  logic        start_active,
  input  logic [7:0]  start_address,
  input  logic [6:0]  start_position,            // place of the first entry in the window
  input  logic [6:0]  window_count,
  input  logic        object_first,              // first read clock of an object

  // BANK PORT
  output logic        request,
  output logic [7:0]  address,
  input  logic        grant,
  input  logic [63:0] data,
  output logic [7:0]  flag_address,
  input  logic        flag,

  // READ STATE
  output logic        done_next,                 // no entry left after this clock
  output logic        almost_done,               // at most four read clocks left

  // COMPARE
  input  logic [11:0] sum_rear,                  // rear x_min + x_max of the entry in the data stage
  input  logic [11:0] match_distance,
  input  logic        claim_recent,
  input  logic [2:0]  claim_bank,
  input  logic [7:0]  claim_address,

  // BEST CANDIDATE
  output logic        best_valid,
  output logic [11:0] best_distance,
  output logic [6:0]  best_position,
  output logic [7:0]  best_address,
  output logic [41:0] best_summary
);

  localparam int LAST_ADDRESS = (256 * LANES - 1 - LANE) / LANES;
  localparam int WRAP_STEP = 256 * LANES - LAST_ADDRESS * LANES;

  logic       active;
  logic [6:0] position;
  logic       launch;
  logic [6:0] next_position;
  logic       last;

  // READ LAUNCH
  assign launch = active && grant;
  assign request = active;
  assign next_position = (address == 8'(LAST_ADDRESS)) ? position + 7'(WRAP_STEP) : position + 7'(LANES);
  assign last = (next_position >= window_count);
  assign done_next = !active || (grant && last);
  assign almost_done = !active || (position + 7'(4 * LANES) >= window_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      address <= '0;
      position <= '0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (start) begin
      active <= start_active;
      address <= start_address;
      position <= start_position;
    end else if (launch) begin
      active <= !last;
      address <= (address == 8'(LAST_ADDRESS)) ? 8'd0 : address + 1'b1;
      position <= next_position;
    end
  end

  // READ PIPELINE
  logic       read_valid_1;
  logic       read_first_1;
  logic [7:0] read_address_1;
  logic [6:0] read_position_1;
  logic       read_valid_2;
  logic       read_first_2;
  logic [7:0] read_address_2;
  logic [6:0] read_position_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_first_1 <= 1'b0;
      read_address_1 <= '0;
      read_position_1 <= '0;
      read_valid_2 <= 1'b0;
      read_first_2 <= 1'b0;
      read_address_2 <= '0;
      read_position_2 <= '0;
    end else begin
      read_valid_1 <= launch && !clear;
      read_first_1 <= object_first && !clear;
      read_address_1 <= address;
      read_position_1 <= position;
      read_valid_2 <= read_valid_1 && !clear;
      read_first_2 <= read_first_1 && !clear;
      read_address_2 <= read_address_1;
      read_position_2 <= read_position_1;
    end
  end

  // DISTANCE
  // Both signs of the centre difference are formed at once, so the distance needs no negation.
  logic [12:0] difference_up;
  logic [12:0] difference_down;
  logic [11:0] distance;

  assign flag_address = read_address_2;
  assign difference_up = 13'(data[10:0]) + 13'(data[21:11]) - 13'(sum_rear);
  assign difference_down = 13'(sum_rear) - 13'(data[10:0]) - 13'(data[21:11]);
  assign distance = difference_up[12] ? difference_down[11:0] : difference_up[11:0];

  logic        entry_valid;
  logic        entry_first;
  logic        entry_claimed;
  logic [7:0]  entry_address;
  logic [6:0]  entry_position;
  logic [11:0] entry_distance;
  logic [41:0] entry_summary;
  logic        entry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
    end else begin
      entry_valid <= read_valid_2 && !clear;
      entry_first <= read_first_2 && !clear;
    end
  end

  dvm_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_valid_2),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_claimed <= flag;
    entry_address <= read_address_2;
    entry_position <= read_position_2;
    entry_distance <= distance;
    entry_summary <= {data[33:22], data[63:56], data[21:11], data[10:0]};
  end

  // RUNNING BEST MATCH
  // Single-clock loop. An entry claimed by the object just reduced may still arrive here
  // (flag read one clock too early), or may be the best already taken at the object's first
  // entry, so both are checked against the recent claim.
  logic claim_here;
  logic entry_hit;
  logic best_hit;
  logic current_valid;
  logic candidate;
  logic take;
  logic best_clk;

  assign claim_here = claim_recent && (claim_bank == 3'(LANE));
  assign entry_hit = claim_here && (claim_address == entry_address);
  assign best_hit = claim_here && (claim_address == best_address);
  assign current_valid = best_valid && !entry_first && !best_hit;
  assign candidate = entry_valid && !entry_claimed && !entry_hit && (entry_distance <= match_distance);
  assign take = candidate && (!current_valid || (entry_distance < best_distance));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= take || current_valid;
    end
  end

  dvm_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_distance <= entry_distance;
    best_position <= entry_position;
    best_address <= entry_address;
    best_summary <= entry_summary;
  end

endmodule
