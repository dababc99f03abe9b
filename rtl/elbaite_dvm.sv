// Dual-view reject matcher: port band, core units, AHB-Lite slave and BIST.
module elbaite_dvm
  import dvm_pkg::*;
#(
  parameter int LANES = 4
) (
  // Front stream
  input  logic         fs_valid,
  input  logic         fs_line_start,
  input  logic [7:0]   fs_class,
  input  logic [7:0]   fs_conf,

  // Rear stream
  input  logic         rs_valid,
  input  logic         rs_line_start,
  input  logic [7:0]   rs_class,
  input  logic [7:0]   rs_conf,

  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Valve word
  output logic         vw_valid,
  output logic [127:0] vw_mask,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int MACROS = 9 + LANES;
  localparam int PENDING = 5;

  // Core reset
  logic                            rst_n;

  // Port band
  logic                            front_valid;
  logic                            front_line_start;
  logic [7:0]                      front_class;
  logic [7:0]                      front_conf;
  logic                            rear_valid_west;
  logic                            rear_line_start_west;
  logic [7:0]                      rear_class_west;
  logic [7:0]                      rear_conf_west;
  logic                            rear_valid;
  logic                            rear_line_start;
  logic [7:0]                      rear_class;
  logic [7:0]                      rear_conf;
  logic                            valve_word_valid;
  logic [127:0]                    valve_word_mask;
  logic                            front_data_clk;
  logic                            rear_west_data_clk;
  logic                            rear_east_data_clk;
  logic                            valve_word_clk;

  // Handshakes between the fabric and core sides
  logic                            commit_req;
  logic                            commit_ack;
  wire  [SETTINGS_WORDS-1:0][31:0] holding;
  logic                            snap_req;
  logic                            snap_clear;
  logic                            snap_ack;
  wire  [STATUS_WORDS-1:0][15:0]   snapshot;
  logic                            quiesce_request;
  logic                            bist_req;
  logic                            bist_ack;
  logic                            bist_busy;
  logic                            core_ready;
  logic                            cfg_needed;
  logic                            quiesced;
  logic                            core_idle;
  logic                            streaming;
  logic                            fault;

  // Core control
  logic                            accept;
  logic                            accept_rear;
  logic                            quiesce;
  logic                            cfg_apply;
  logic [PENDING-1:0]              cfg_pending;
  logic                            units_idle;
  logic [COUNTERS-1:0]             events;
  logic                            front_short_line;
  logic                            rear_short_line;
  logic                            front_early_start;
  logic                            rear_early_start;
  logic                            front_small;
  logic                            rear_small;

  // BIST bundle
  logic                            bist_start;
  logic                            bist_running;
  logic                            bist_complete;
  logic [MACROS-1:0]               bist_result;
  logic [MACROS-1:0]               bist_fail;
  logic                            bist_en;
  logic                            bist_men;
  logic                            bist_wen;
  logic                            bist_ren;
  logic [7:0]                      bist_addr;
  logic [1:0]                      bist_write_code;
  logic                            bist_check;
  logic [1:0]                      bist_expect_code;
  logic                            bist_clear;

  // Front labeler
  logic                            front_obj_valid;
  logic [63:0]                     front_obj_record;
  logic                            front_closed_valid;
  logic [11:0]                     front_closed_line;
  logic                            front_labeler_pending;
  logic                            front_line_event;
  logic [LINE_BITS-1:0]            front_line_number;
  logic                            front_run_overflow;
  logic                            front_label_exhausted;
  logic                            front_x_overrun;
  logic [2:0]                      front_labeler_fail;

  // Rear labeler
  logic                            rear_obj_valid;
  logic [63:0]                     rear_obj_record;
  logic                            rear_closed_valid;
  logic [11:0]                     rear_closed_line;
  logic                            rear_labeler_pending;
  logic [LINE_BITS-1:0]            rear_line_number;
  logic                            rear_run_overflow;
  logic                            rear_label_exhausted;
  logic                            rear_x_overrun;
  logic [2:0]                      rear_labeler_fail;

  // Front table
  logic [11:0]                     write_position;
  logic [11:0]                     retire_limit;
  logic [LANES-1:0]                lane_request;
  logic [LANES*8-1:0]              lane_address;
  logic [LANES-1:0]                lane_grant;
  logic [LANES*64-1:0]             lane_data;
  logic [LANES*8-1:0]              lane_flag_address;
  logic [LANES-1:0]                lane_flag;
  logic                            claim_valid;
  logic [2:0]                      claim_bank;
  logic [7:0]                      claim_address;
  logic                            front_single_valid;
  logic                            front_single_bypass;
  logic [41:0]                     front_single_summary;
  logic                            front_single_ready;
  logic                            table_spill;
  logic                            table_write_valid;
  logic                            table_retire_read;
  logic                            table_overrun;
  logic                            table_idle;
  logic [LANES-1:0]                table_fail;

  // Rear queue
  logic                            release_enable;
  logic [11:0]                     release_limit;
  logic                            queue_pending;
  logic                            head_valid;
  logic                            head_eligible;
  logic [63:0]                     head_record;
  logic                            release_ready;
  logic                            release_valid;
  logic                            rear_single_valid;
  logic [41:0]                     rear_single_summary;
  logic                            rear_single_ready;
  logic                            queue_spill;
  logic                            queue_full;
  logic [8:0]                      queue_occupancy;
  logic                            queue_idle;
  logic                            queue_fail;

  // Correlator
  logic                            correlator_pending;
  logic                            pair_valid;
  logic                            pair_matched;
  logic [41:0]                     pair_front;
  logic [41:0]                     pair_rear;
  logic                            pair_ready;
  logic                            window_overflow;
  logic                            correlator_idle;

  // Bypass overload
  logic                            overload;

  // Fusion
  logic                            fusion_pending;
  logic                            decision_valid;
  logic [1:0]                      decision_kind;
  logic                            decision_reject;
  logic                            decision_rear;
  logic [10:0]                     decision_x_min;
  logic [10:0]                     decision_x_max;
  logic [11:0]                     decision_line;
  logic                            decision_ready;
  logic                            fusion_pair;
  logic                            fusion_front_only;
  logic                            fusion_rear_only;
  logic                            fusion_idle;

  // Valve
  logic                            valve_pending;
  logic                            valve_valid;
  logic [127:0]                    valve_mask;
  logic                            object_done;
  logic [1:0]                      done_kind;
  logic                            readout;
  logic                            valve_reject;
  logic                            valve_late;
  logic                            valve_reject_second;
  logic                            valve_late_second;
  logic                            second_valid;
  logic                            second_reject;
  logic [10:0]                     second_x_min;
  logic [10:0]                     second_x_max;
  logic [11:0]                     second_line;
  logic                            wheel_ready;
  logic                            valve_idle;
  logic [1:0]                      valve_fail;

  // RESET
  dvm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // PORT BAND, FRONT STREAM
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid      <= 1'b0;
      front_line_start <= 1'b0;
    end else begin
      front_valid      <= fs_valid;
      front_line_start <= fs_valid && fs_line_start;
    end
  end

  dvm_clock_gate u_front_data_gate (
    .clk         (core_clk),
    .enable      (fs_valid),
    .test_enable (scan_en),
    .gclk        (front_data_clk)
  );

  always_ff @(posedge front_data_clk) begin
    front_class <= fs_class;
    front_conf  <= fs_conf;
  end

  // PORT BAND, REAR STREAM
  // The rear stream is registered beside its pins and again at the east end of the band,
  // so the rear labeler sees each rear sample one clock later than the front labeler sees
  // the front sample of the same clock.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rear_valid_west      <= 1'b0;
      rear_line_start_west <= 1'b0;
      rear_valid           <= 1'b0;
      rear_line_start      <= 1'b0;
    end else begin
      rear_valid_west      <= rs_valid;
      rear_line_start_west <= rs_valid && rs_line_start;
      rear_valid           <= rear_valid_west;
      rear_line_start      <= rear_line_start_west;
    end
  end

  dvm_clock_gate u_rear_west_data_gate (
    .clk         (core_clk),
    .enable      (rs_valid),
    .test_enable (scan_en),
    .gclk        (rear_west_data_clk)
  );

  always_ff @(posedge rear_west_data_clk) begin
    rear_class_west <= rs_class;
    rear_conf_west  <= rs_conf;
  end

  dvm_clock_gate u_rear_east_data_gate (
    .clk         (core_clk),
    .enable      (rear_valid_west),
    .test_enable (scan_en),
    .gclk        (rear_east_data_clk)
  );

  always_ff @(posedge rear_east_data_clk) begin
    rear_class <= rear_class_west;
    rear_conf  <= rear_conf_west;
  end

  // PORT BAND, VALVE WORD
  // The mask register loads only around vw_valid, and is cleared in the clock after it.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valve_word_valid <= 1'b0;
    end else begin
      valve_word_valid <= valve_valid;
    end
  end

  dvm_clock_gate u_valve_word_gate (
    .clk         (core_clk),
    .enable      (valve_valid || valve_word_valid),
    .test_enable (scan_en),
    .gclk        (valve_word_clk)
  );

  always_ff @(posedge valve_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      valve_word_mask <= '0;
    end else begin
      valve_word_mask <= valve_valid ? valve_mask : '0;
    end
  end

  assign vw_valid = valve_word_valid;
  assign vw_mask  = valve_word_mask;

  // SCAN
  // The chains are stitched after placement and drive these pins then.
  assign scan_out = 8'd0;

  // AHB-LITE SLAVE
  dvm_ahb #(
    .LANES  (LANES),
    .MACROS (MACROS)
  ) u_ahb (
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
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .commit_req    (commit_req),
    .holding       (holding),
    .commit_ack    (commit_ack),
    .snap_req      (snap_req),
    .snap_clear    (snap_clear),
    .snap_ack      (snap_ack),
    .snapshot      (snapshot),
    .quiesce       (quiesce_request),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .bist_busy     (bist_busy),
    .bist_complete (bist_complete),
    .bist_result   (bist_result),
    .core_ready    (core_ready),
    .cfg_needed    (cfg_needed),
    .quiesced      (quiesced),
    .idle          (core_idle),
    .streaming     (streaming),
    .fault         (fault)
  );

  // CORE CONTROL
  assign cfg_pending = {valve_pending, fusion_pending, correlator_pending, rear_labeler_pending, front_labeler_pending};
  assign units_idle  = table_idle && queue_idle && correlator_idle && fusion_idle && valve_idle;

  assign events[EVENT_F_RUN_OVERFLOW]    = front_run_overflow;
  assign events[EVENT_R_RUN_OVERFLOW]    = rear_run_overflow;
  assign events[EVENT_F_LABEL_EXHAUSTED] = front_label_exhausted;
  assign events[EVENT_R_LABEL_EXHAUSTED] = rear_label_exhausted;
  assign events[EVENT_F_X_OVERRUN]       = front_x_overrun;
  assign events[EVENT_R_X_OVERRUN]       = rear_x_overrun;
  assign events[EVENT_F_SHORT_LINE]      = front_short_line;
  assign events[EVENT_R_SHORT_LINE]      = rear_short_line;
  assign events[EVENT_F_EARLY_START]     = front_early_start;
  assign events[EVENT_R_EARLY_START]     = rear_early_start;
  assign events[EVENT_FT_OVERRUN]        = table_overrun;
  assign events[EVENT_RQ_FULL]           = queue_full;
  assign events[EVENT_WIN_OVERFLOW]      = window_overflow;
  assign events[EVENT_LATE_REJECT]       = valve_late;
  assign events[EVENT_F_SMALL]           = front_small;
  assign events[EVENT_R_SMALL]           = rear_small;
  assign events[EVENT_F_OBJECTS]         = front_obj_valid;
  assign events[EVENT_R_OBJECTS]         = rear_obj_valid;
  assign events[EVENT_PAIRS]             = fusion_pair;
  assign events[EVENT_FRONT_ONLY]        = fusion_front_only;
  assign events[EVENT_REAR_ONLY]         = fusion_rear_only;
  assign events[EVENT_REJECTS]           = valve_reject;

  dvm_core_control #(
    .PENDING (PENDING)
  ) u_core_control (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .commit_req        (commit_req),
    .snap_req          (snap_req),
    .snap_clear        (snap_clear),
    .bist_req          (bist_req),
    .quiesce_request   (quiesce_request),
    .commit_ack        (commit_ack),
    .snap_ack          (snap_ack),
    .bist_ack          (bist_ack),
    .snapshot          (snapshot),
    .core_ready        (core_ready),
    .cfg_needed        (cfg_needed),
    .quiesced          (quiesced),
    .idle              (core_idle),
    .streaming         (streaming),
    .fault             (fault),
    .bist_busy         (bist_busy),
    .front_valid       (front_valid),
    .front_line_start  (front_line_start),
    .accept            (accept),
    .accept_rear       (accept_rear),
    .quiesce           (quiesce),
    .cfg_apply         (cfg_apply),
    .cfg_pending       (cfg_pending),
    .front_line_event  (front_line_event),
    .front_line_number (front_line_number),
    .rear_line_number  (rear_line_number),
    .units_idle        (units_idle),
    .wheel_ready       (wheel_ready),
    .events            (events),
    .late_second       (valve_late_second),
    .reject_second     (valve_reject_second),
    .rq_occupancy      (queue_occupancy),
    .bist_start        (bist_start),
    .bist_running      (bist_running)
  );

  // BIST
  // Fail bits in the order of the BIST_RESULT register: labelers, rear queue, wheel, banks.
  assign bist_fail = {table_fail, valve_fail, queue_fail, rear_labeler_fail, front_labeler_fail};

  dvm_bist #(
    .MACROS (MACROS)
  ) u_bist (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .busy             (bist_running),
    .complete         (bist_complete),
    .result           (bist_result),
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

  // FRONT LABELER
  dvm_labeler #(
    .VIEW (0)
  ) u_front_labeler (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .in_valid              (front_valid),
    .in_line_start         (front_line_start),
    .in_class              (front_class),
    .in_conf               (front_conf),
    .accept                (accept),
    .held_mask             (holding[7:0]),
    .held_threshold        (holding[16][7:0]),
    .held_area             (holding[17][13:0]),
    .cfg_apply             (cfg_apply),
    .cfg_pending           (front_labeler_pending),
    .obj_valid             (front_obj_valid),
    .obj_record            (front_obj_record),
    .closed_valid          (front_closed_valid),
    .closed_line           (front_closed_line),
    .line_start_event      (front_line_event),
    .line_number           (front_line_number),
    .idle                  (),
    .event_run_overflow    (front_run_overflow),
    .event_label_exhausted (front_label_exhausted),
    .event_x_overrun       (front_x_overrun),
    .event_short_line      (front_short_line),
    .event_early_start     (front_early_start),
    .event_small           (front_small),
    .bist_en               (bist_en),
    .bist_men              (bist_men),
    .bist_wen              (bist_wen),
    .bist_ren              (bist_ren),
    .bist_addr             (bist_addr),
    .bist_write_code       (bist_write_code),
    .bist_check            (bist_check),
    .bist_expect_code      (bist_expect_code),
    .bist_clear            (bist_clear),
    .bist_fail             (front_labeler_fail)
  );

  // REAR LABELER
  dvm_labeler #(
    .VIEW (1)
  ) u_rear_labeler (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .in_valid              (rear_valid),
    .in_line_start         (rear_line_start),
    .in_class              (rear_class),
    .in_conf               (rear_conf),
    .accept                (accept_rear),
    .held_mask             (holding[15:8]),
    .held_threshold        (holding[16][15:8]),
    .held_area             (holding[17][29:16]),
    .cfg_apply             (cfg_apply),
    .cfg_pending           (rear_labeler_pending),
    .obj_valid             (rear_obj_valid),
    .obj_record            (rear_obj_record),
    .closed_valid          (rear_closed_valid),
    .closed_line           (rear_closed_line),
    .line_start_event      (),
    .line_number           (rear_line_number),
    .idle                  (),
    .event_run_overflow    (rear_run_overflow),
    .event_label_exhausted (rear_label_exhausted),
    .event_x_overrun       (rear_x_overrun),
    .event_short_line      (rear_short_line),
    .event_early_start     (rear_early_start),
    .event_small           (rear_small),
    .bist_en               (bist_en),
    .bist_men              (bist_men),
    .bist_wen              (bist_wen),
    .bist_ren              (bist_ren),
    .bist_addr             (bist_addr),
    .bist_write_code       (bist_write_code),
    .bist_check            (bist_check),
    .bist_expect_code      (bist_expect_code),
    .bist_clear            (bist_clear),
    .bist_fail             (rear_labeler_fail)
  );

  // FRONT TABLE
  dvm_front_table #(
    .LANES (LANES)
  ) u_front_table (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .quiesce           (quiesce),
    .obj_valid         (front_obj_valid),
    .obj_record        (front_obj_record),
    .write_position    (write_position),
    .retire_limit      (retire_limit),
    .lane_request      (lane_request),
    .lane_address      (lane_address),
    .lane_grant        (lane_grant),
    .lane_data         (lane_data),
    .lane_flag_address (lane_flag_address),
    .lane_flag         (lane_flag),
    .claim_valid       (claim_valid),
    .claim_bank        (claim_bank),
    .claim_address     (claim_address),
    .single_valid      (front_single_valid),
    .single_bypass     (front_single_bypass),
    .single_summary    (front_single_summary),
    .single_ready      (front_single_ready),
    .bypass_spill      (table_spill),
    .write_valid       (table_write_valid),
    .retire_read       (table_retire_read),
    .event_overrun     (table_overrun),
    .idle              (table_idle),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_write_code   (bist_write_code),
    .bist_check        (bist_check),
    .bist_expect_code  (bist_expect_code),
    .bist_clear        (bist_clear),
    .bist_fail         (table_fail)
  );

  // REAR QUEUE
  dvm_rear_queue u_rear_queue (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .quiesce          (quiesce),
    .obj_valid        (rear_obj_valid),
    .obj_record       (rear_obj_record),
    .release_enable   (release_enable),
    .release_limit    (release_limit),
    .pending          (queue_pending),
    .head_valid       (head_valid),
    .head_eligible    (head_eligible),
    .head_record      (head_record),
    .release_ready    (release_ready),
    .release_valid    (release_valid),
    .single_valid     (rear_single_valid),
    .single_summary   (rear_single_summary),
    .single_ready     (rear_single_ready),
    .bypass_spill     (queue_spill),
    .event_full       (queue_full),
    .occupancy        (queue_occupancy),
    .idle             (queue_idle),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_write_code  (bist_write_code),
    .bist_check       (bist_check),
    .bist_expect_code (bist_expect_code),
    .bist_clear       (bist_clear),
    .bist_fail        (queue_fail)
  );

  // CORRELATOR
  dvm_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .quiesce               (quiesce),
    .accept                (accept),
    .line_start            (front_line_event),
    .held_skew_min         (holding[18][7:0]),
    .held_skew_max         (holding[18][23:16]),
    .held_match_distance   (holding[19][11:0]),
    .cfg_apply             (cfg_apply),
    .cfg_pending           (correlator_pending),
    .front_closed_valid    (front_closed_valid),
    .front_closed_line     (front_closed_line),
    .rear_closed_valid     (rear_closed_valid),
    .rear_closed_line      (rear_closed_line),
    .write_position        (write_position),
    .retire_limit          (retire_limit),
    .lane_request          (lane_request),
    .lane_address          (lane_address),
    .lane_grant            (lane_grant),
    .lane_data             (lane_data),
    .lane_flag_address     (lane_flag_address),
    .lane_flag             (lane_flag),
    .claim_valid           (claim_valid),
    .claim_bank            (claim_bank),
    .claim_address         (claim_address),
    .release_enable        (release_enable),
    .release_limit         (release_limit),
    .queue_pending         (queue_pending),
    .head_valid            (head_valid),
    .head_eligible         (head_eligible),
    .head_record           (head_record),
    .release_ready         (release_ready),
    .release_valid         (release_valid),
    .pair_valid            (pair_valid),
    .pair_matched          (pair_matched),
    .pair_front            (pair_front),
    .pair_rear             (pair_rear),
    .pair_ready            (pair_ready),
    .event_window_overflow (window_overflow),
    .idle                  (correlator_idle)
  );

  // BYPASS OVERLOAD
  // Set where release 2.0 lost an object: a bypass buffer with two summaries meets a push and
  // no pop. Fusion and u_valve are release 2.0's until then, and it holds until quiesce.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      overload <= 1'b0;
    end else if (quiesce) begin
      overload <= 1'b0;
    end else if (queue_spill || table_spill) begin
      overload <= 1'b1;
    end
  end

  // FUSION
  dvm_fusion u_fusion (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .quiesce           (quiesce),
    .accept            (accept),
    .line_start        (front_line_event),
    .overload          (overload),
    .held_front_weight (holding[20][7:0]),
    .held_rear_weight  (holding[20][15:8]),
    .held_pair_min     (holding[21][16:0]),
    .held_front_min    (holding[22][7:0]),
    .held_rear_min     (holding[22][15:8]),
    .held_front_enable (holding[22][16]),
    .held_rear_enable  (holding[22][17]),
    .cfg_apply         (cfg_apply),
    .cfg_pending       (fusion_pending),
    .pair_valid        (pair_valid),
    .pair_matched      (pair_matched),
    .pair_front        (pair_front),
    .pair_rear         (pair_rear),
    .pair_ready        (pair_ready),
    .front_valid       (front_single_valid),
    .front_bypass      (front_single_bypass),
    .front_summary     (front_single_summary),
    .front_ready       (front_single_ready),
    .rear_valid        (rear_single_valid),
    .rear_summary      (rear_single_summary),
    .rear_ready        (rear_single_ready),
    .decision_valid    (decision_valid),
    .decision_kind     (decision_kind),
    .decision_reject   (decision_reject),
    .decision_rear     (decision_rear),
    .decision_x_min    (decision_x_min),
    .decision_x_max    (decision_x_max),
    .decision_line     (decision_line),
    .decision_ready    (decision_ready),
    .second_valid      (second_valid),
    .second_reject     (second_reject),
    .second_x_min      (second_x_min),
    .second_x_max      (second_x_max),
    .second_line       (second_line),
    .event_pair        (fusion_pair),
    .event_front_only  (fusion_front_only),
    .event_rear_only   (fusion_rear_only),
    .idle              (fusion_idle)
  );

  // VALVE SCHEDULER
  dvm_valve u_valve (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .quiesce           (quiesce),
    .accept            (accept),
    .line_start        (front_line_event),
    .line_number       (front_line_number),
    .overload          (overload),
    .held_skew_nominal (holding[18][15:8]),
    .held_delay        (holding[23][7:0]),
    .held_margin       (holding[23][15:8]),
    .cfg_apply         (cfg_apply),
    .cfg_pending       (valve_pending),
    .decision_valid    (decision_valid),
    .decision_kind     (decision_kind),
    .decision_reject   (decision_reject),
    .decision_rear     (decision_rear),
    .decision_x_min    (decision_x_min),
    .decision_x_max    (decision_x_max),
    .decision_line     (decision_line),
    .decision_ready    (decision_ready),
    .second_valid      (second_valid),
    .second_reject     (second_reject),
    .second_x_min      (second_x_min),
    .second_x_max      (second_x_max),
    .second_line       (second_line),
    .vw_valid          (valve_valid),
    .vw_mask           (valve_mask),
    .object_done       (object_done),
    .done_kind         (done_kind),
    .readout           (readout),
    .event_reject      (valve_reject),
    .event_late        (valve_late),
    .event_reject_second (valve_reject_second),
    .event_late_second (valve_late_second),
    .ready             (wheel_ready),
    .idle              (valve_idle),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_write_code   (bist_write_code),
    .bist_check        (bist_check),
    .bist_expect_code  (bist_expect_code),
    .bist_clear        (bist_clear),
    .bist_fail         (valve_fail)
  );

  // RELEASE TO WHEEL BOUND
  // Checking only: the k-th released rear object is the k-th pair or rear-only decision that
  // u_valve finishes, and it must finish within 36 clocks when nothing contends in its window.
  // These registers feed the assertion alone and leave no cells after synthesis.
  localparam int TRACKED = 16;
  localparam int BOUND = 36;

  logic                    wheel_done;
  logic                    contention;
  logic [TRACKED-1:0]      track_valid;
  logic [TRACKED-1:0]      track_clean;
  logic [TRACKED-1:0][5:0] track_age;
  logic [TRACKED-1:0]      next_valid;
  logic [TRACKED-1:0]      next_clean;
  logic [TRACKED-1:0][5:0] next_age;
  logic [TRACKED-1:0]      late;
  logic                    track_overflow;

  assign wheel_done = object_done && ((done_kind == 2'd0) || (done_kind == 2'd2));
  assign contention = table_write_valid || table_retire_read || readout || (decision_valid && decision_ready && decision_kind[0]);

  // An object is late in the clock of release + 36 if its window was clean and it is not done then
  for (genvar entry = 0; entry < TRACKED; entry++) begin : g_late
    assign late[entry] = track_valid[entry] && track_clean[entry] && !contention && (track_age[entry] == 6'(BOUND))
                      && !(entry == 0 && wheel_done);
  end

  assign track_overflow = release_valid && track_valid[TRACKED-1] && !wheel_done;

  always_comb begin
    next_valid = track_valid;
    next_clean = track_clean & {TRACKED{!contention}};
    next_age   = track_age;
    for (int entry = 0; entry < TRACKED; entry++) begin
      if (track_age[entry] != 6'h3F) begin
        next_age[entry] = track_age[entry] + 6'd1;
      end
    end
    if (wheel_done) begin
      next_valid = next_valid >> 1;
      next_clean = next_clean >> 1;
      next_age   = next_age >> 6;
    end
    for (int entry = TRACKED - 1; entry >= 0; entry--) begin
      if (release_valid && !next_valid[entry] && (entry == 0 || next_valid[entry - 1])) begin
        next_valid[entry] = 1'b1;
        next_clean[entry] = !contention;
        next_age[entry]   = 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_clean <= '0;
      track_age   <= '0;
    end else if (quiesce) begin
      track_valid <= '0;
      track_clean <= '0;
      track_age   <= '0;
    end else begin
      track_valid <= next_valid;
      track_clean <= next_clean;
      track_age   <= next_age;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && !quiesce) begin
      release_bound: assert (late == '0) else $error("rear object not in the wheel 36 clocks after its release");
      release_order: assert (!(wheel_done && !track_valid[0])) else $error("pair or rear-only decision without a release");
      release_track: assert (!track_overflow) else $error("more than 16 rear objects between release and wheel");
    end
  end

endmodule
