// Rear object queue in one SRAM, released in order once the front view has caught up.
module dvm_rear_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,

  // REAR OBJECTS FROM THE LABELER
  input  logic        obj_valid,
  input  logic [63:0] obj_record,

  // RELEASE RULE
  input  logic        release_enable,            // front line 0 has been completed
  input  logic [11:0] release_limit,             // completed front line minus SKEW_MAX

  // HEAD AND RELEASE
  output logic        pending,                   // an object is queued or arriving
  output logic        head_valid,                // head_record is the oldest queued object
  output logic        head_eligible,
  output logic [63:0] head_record,
  input  logic        release_ready,
  output logic        release_valid,             // the head leaves for the correlator

  // REAR-ONLY OBJECTS OF A FULL QUEUE {end_line, score, x_max, x_min}
  output logic        single_valid,
  output logic [41:0] single_summary,
  input  logic        single_ready,
  output logic        bypass_spill,              // a push finds two summaries and no pop

  // STATUS
  output logic        event_full,                // RQ_FULL
  output logic [8:0]  occupancy,                 // 0 to 256
  output logic        idle,

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_write_code,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect_code,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [8:0] CAPACITY = 9'd256;
  localparam int BYPASS_DEPTH = 10;                // the count in the specification, Rear queue full

  logic        arrival_valid;
  logic        queue_full;
  logic        take_direct;
  logic        write_sram;

  logic [8:0]  sram_count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_start;
  logic        read_stage_1;
  logic        read_stage_2;
  logic        read_in_flight;
  logic [63:0] sram_dout;

  logic        head_load;
  logic [63:0] head_next;
  logic        head_clk;
  logic        eligible_q;
  logic [11:0] line_margin;
  logic [$clog2(BYPASS_DEPTH+1)-1:0] bypass_count;

  // ADMISSION
  // An object goes straight to the head register when nothing older is stored or on its way.
  assign arrival_valid = obj_valid && !quiesce;
  assign queue_full = (occupancy == CAPACITY);
  assign read_in_flight = read_stage_1 || read_stage_2;
  assign take_direct = arrival_valid && !queue_full && (sram_count == '0) && !read_in_flight
                    && (!head_valid || release_valid);
  assign write_sram = arrival_valid && !queue_full && !take_direct;
  assign event_full = arrival_valid && queue_full;

  // REFILL OF THE HEAD
  assign read_start = !write_sram && (sram_count != '0) && !read_in_flight && (!head_valid || release_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
      occupancy <= '0;
    end else if (quiesce) begin
      sram_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
      occupancy <= '0;
    end else begin
      if (write_sram) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 1'b1;
      end
      sram_count <= sram_count + 9'(write_sram) - 9'(read_start);
      read_stage_1 <= read_start;
      read_stage_2 <= read_stage_1;
      occupancy <= occupancy + 9'(arrival_valid && !queue_full) - 9'(release_valid);
    end
  end

  dvm_sram_256x64 u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (!quiesce && (write_sram || read_start)),
    .wen              (write_sram),
    .ren              (read_start),
    .addr             (write_sram ? write_pointer : read_pointer),
    .din              (obj_record),
    .bit_mask         ({64{1'b1}}),
    .dout_q           (sram_dout),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_write_code  (bist_write_code),
    .bist_check       (bist_check),
    .bist_expect_code (bist_expect_code),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // HEAD REGISTER
  assign head_load = take_direct || read_stage_2;
  assign head_next = read_stage_2 ? sram_dout : obj_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (quiesce) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (release_valid) begin
      head_valid <= 1'b0;
    end
  end

  dvm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= head_next;
  end

  // RELEASE RULE
  // The head is eligible once the completed front line reaches its end line plus SKEW_MAX.
  // Eligibility is registered, and cleared whenever the head changes.
  assign line_margin = release_limit - head_record[33:22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= 1'b0;
    end else begin
      eligible_q <= !quiesce && head_valid && !release_valid && !head_load && release_enable && !line_margin[11];
    end
  end

  assign head_eligible = head_valid && eligible_q;
  assign release_valid = head_eligible && release_ready;
  assign pending = (occupancy != '0) || arrival_valid;

  // REAR-ONLY OBJECTS OF A FULL QUEUE
  // Release 2.0 held two summaries. The push that finds two and no pop starts overload, in
  // which u_valve joins rejects for one slot and the entries beyond the second are used.
  dvm_object_fifo #(
    .WIDTH (42),
    .DEPTH (BYPASS_DEPTH)
  ) u_bypass_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (quiesce),
    .push      (event_full),
    .push_data ({obj_record[33:22], obj_record[63:56], obj_record[21:11], obj_record[10:0]}),
    .pop       (single_ready),
    .out_valid (single_valid),
    .out_data  (single_summary),
    .count     (bypass_count)
  );

  assign bypass_spill = event_full && !single_ready && (bypass_count == 2);

  // STATUS
  assign idle = (occupancy == '0) && !arrival_valid && (bypass_count == '0);

  // CHECKS
  head_check: assert property (@(posedge clk) disable iff (!rst_n) !(read_stage_2 && head_valid && !release_valid));
  count_check: assert property (@(posedge clk) disable iff (!rst_n) occupancy <= CAPACITY);

endmodule
