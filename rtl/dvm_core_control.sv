// Core side of the commit, snapshot, quiesce and BIST handshakes, stream gating and status counters.
module dvm_core_control
  import dvm_pkg::*;
#(
  parameter int PENDING = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Requests from the fabric side, synchronized here
  input  logic                            commit_req,
  input  logic                            snap_req,
  input  logic                            snap_clear,     // stable while snap_req
  input  logic                            bist_req,
  input  logic                            quiesce_request,

  // Acknowledges and live state to the fabric side, each from a flip-flop
  output logic                            commit_ack,
  output logic                            snap_ack,
  output logic                            bist_ack,
  output wire  [STATUS_WORDS-1:0][15:0]   snapshot,       // not reset, changes only at a snapshot
  output logic                            core_ready,
  output logic                            cfg_needed,
  output logic                            quiesced,
  output logic                            idle,
  output logic                            streaming,
  output logic                            fault,
  output logic                            bist_busy,

  // Front stream as the front labeler sees it
  input  logic                            front_valid,
  input  logic                            front_line_start,

  // Stream gating and quiesce to the units
  output logic                            accept,
  output logic                            accept_rear,
  output logic                            quiesce,

  // Settings apply to the units, which load from the holding register
  output logic                            cfg_apply,
  input  logic [PENDING-1:0]              cfg_pending,

  // Lines, units and events
  input  logic                            front_line_event,
  input  logic [LINE_BITS-1:0]            front_line_number,
  input  logic [LINE_BITS-1:0]            rear_line_number,
  input  logic                            units_idle,
  input  logic                            wheel_ready,
  input  logic [COUNTERS-1:0]             events,
  input  logic                            late_second,    // a second LATE_REJECT in the clock
  input  logic                            reject_second,  // a second REJECTS in the clock
  input  logic [RQ_PEAK_BITS-1:0]         rq_occupancy,

  // BIST controller
  output logic                            bist_start,
  input  logic                            bist_running
);

  typedef enum logic [1:0] {
    MODE_INIT,
    MODE_RUN,
    MODE_ENTER,
    MODE_HELD
  } mode_t;

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_WAIT,
    COMMIT_COPY,
    COMMIT_APPLY,
    COMMIT_SETTLE,
    COMMIT_DONE
  } commit_t;

  localparam int QUIESCE_CLOCKS = 12;
  localparam int SETTLE_CLOCKS = 4;

  // Synchronized requests
  logic                          commit_req_sync;
  logic                          snap_req_sync;
  logic                          bist_req_sync;
  logic                          quiesce_sync;

  // Registered unit inputs
  logic [PENDING-1:0]            pending_q;
  logic                          units_idle_q;
  logic                          wheel_ready_q;
  logic                          wheel_was_busy;
  logic [COUNTERS-1:0]           events_q;
  logic                          late_second_q;
  logic                          reject_second_q;
  logic [RQ_PEAK_BITS-1:0]       occupancy_q;

  // Mode and commit state
  mode_t                         mode;
  logic [3:0]                    quiesce_count;
  logic                          quiesce_enter;
  logic                          quiesce_exit;
  commit_t                       commit_state;
  logic [4:0]                    copy_index;
  logic [1:0]                    settle_count;
  logic                          copy_last;
  logic                          apply_now;
  logic                          apply_line_wait;
  logic                          landed;
  logic                          front_line_zero;
  logic [LINE_BITS-1:0]          apply_line;

  // Snapshot and counters
  logic                          snap_take;
  logic                          counter_clear;
  wire  [COUNTERS-1:0][15:0]     counter;
  logic [RQ_PEAK_BITS-1:0]       rq_peak;
  logic [STATUS_WORDS-1:0][15:0] snapshot_next;

  logic                          snapshot_clk;
  logic                          peak_clk;

  // REQUEST SYNCHRONIZERS
  dvm_sync #(
    .WIDTH (4)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({quiesce_request, bist_req, snap_req, commit_req}),
    .q     ({quiesce_sync, bist_req_sync, snap_req_sync, commit_req_sync})
  );

  // UNIT INPUTS
  // Every unit input is registered here first, because the units sit across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= '0;
      units_idle_q  <= 1'b0;
      wheel_ready_q <= 1'b0;
      events_q      <= '0;
      late_second_q   <= 1'b0;
      reject_second_q <= 1'b0;
      occupancy_q   <= '0;
    end else begin
      pending_q     <= cfg_pending;
      units_idle_q  <= units_idle;
      wheel_ready_q <= wheel_ready;
      events_q      <= events;
      late_second_q   <= late_second;
      reject_second_q <= reject_second;
      occupancy_q   <= rq_occupancy;
    end
  end

  // MODE
  // After reset and after leaving a quiesce the core waits until the wheel and the front table
  // flags are cleared. The wheel must first be seen busy, so a ready flag left over from before
  // the quiesce is ignored.
  assign quiesce_enter = (mode == MODE_RUN) && quiesce_sync;
  assign quiesce_exit  = (mode == MODE_HELD) && !quiesce_sync && !bist_running && !bist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_INIT;
      quiesce_count  <= 4'd0;
      wheel_was_busy <= 1'b0;
      core_ready     <= 1'b0;
      cfg_needed     <= 1'b1;
      quiesce        <= 1'b0;
      quiesced       <= 1'b0;
    end else begin
      case (mode)
        MODE_INIT: begin
          if (!wheel_ready_q) begin
            wheel_was_busy <= 1'b1;
          end
          if (wheel_was_busy && wheel_ready_q && units_idle_q) begin
            core_ready     <= 1'b1;
            wheel_was_busy <= 1'b0;
            mode           <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (quiesce_enter) begin
            quiesce       <= 1'b1;
            quiesce_count <= 4'd0;
            mode          <= MODE_ENTER;
          end
        end
        MODE_ENTER: begin
          quiesce_count <= quiesce_count + 4'd1;
          if (quiesce_count == 4'(QUIESCE_CLOCKS - 1)) begin
            quiesced <= 1'b1;
            mode     <= MODE_HELD;
          end
        end
        default: begin
          if (quiesce_exit) begin
            quiesce    <= 1'b0;
            quiesced   <= 1'b0;
            core_ready <= 1'b0;
            cfg_needed <= 1'b1;
            mode       <= MODE_INIT;
          end
        end
      endcase

      // A commit that lands while the core re-initializes leaves CFG_NEEDED set
      if (landed && core_ready) begin
        cfg_needed <= 1'b0;
      end
    end
  end

  // STREAM GATING
  // Rear line 0 is the first rear line start in the clock of front line 0 or later. The rear
  // stream passes one more port band register than the front, so accept_rear rises one clock
  // after front line 0 reaches the front labeler.
  assign front_line_zero = accept && !accept_rear && front_valid && front_line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept      <= 1'b0;
      accept_rear <= 1'b0;
      streaming   <= 1'b0;
    end else begin
      if (quiesce_enter || quiesce_exit) begin
        accept      <= 1'b0;
        accept_rear <= 1'b0;
      end else if (landed && cfg_needed && (mode == MODE_RUN)) begin
        accept <= 1'b1;
      end else if (front_line_zero) begin
        accept_rear <= 1'b1;
      end

      if (quiesce_exit) begin
        streaming <= 1'b0;
      end else if (front_line_zero) begin
        streaming <= 1'b1;
      end
    end
  end

  // COMMIT
  // The acknowledge stays high until the request is low and every unit has applied the
  // settings, so the units read the holding register only while the fabric side keeps it
  // stable. The copy state keeps its 24 clocks, one a settings word, so that the handshake
  // takes as long as it did while the words went over a settings bus.
  assign copy_last   = (copy_index == 5'(SETTINGS_WORDS - 1));
  assign apply_now   = (commit_state == COMMIT_APPLY) && (!accept || front_line_event);
  assign landed      = (commit_state == COMMIT_SETTLE) && (settle_count == 2'(SETTLE_CLOCKS - 1)) && (pending_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_ack   <= 1'b0;
      copy_index   <= 5'd0;
      settle_count <= 2'd0;
      cfg_apply    <= 1'b0;
    end else begin
      cfg_apply <= apply_now;

      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_req_sync) begin
            commit_ack   <= 1'b1;
            commit_state <= COMMIT_WAIT;
          end
        end
        COMMIT_WAIT: begin
          // A commit in flight goes on through a quiesce, so that QUIESCE ends it
          if (core_ready && (pending_q == '0) && !bist_running) begin
            copy_index   <= 5'd0;
            commit_state <= COMMIT_COPY;
          end
        end
        COMMIT_COPY: begin
          copy_index <= copy_index + 5'd1;
          if (copy_last) begin
            commit_state <= COMMIT_APPLY;
          end
        end
        COMMIT_APPLY: begin
          if (apply_now) begin
            settle_count <= 2'd0;
            commit_state <= COMMIT_SETTLE;
          end
        end
        COMMIT_SETTLE: begin
          if (settle_count != 2'(SETTLE_CLOCKS - 1)) begin
            settle_count <= settle_count + 2'd1;
          end else if (pending_q == '0) begin
            commit_state <= COMMIT_DONE;
          end
        end
        default: begin
          if (!commit_req_sync) begin
            commit_ack   <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // APPLY LINE
  // A running core applies at the front line start after cfg_apply, a stopped one at line 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_line_wait <= 1'b0;
      apply_line      <= '0;
    end else begin
      if (cfg_apply && !accept) begin
        apply_line_wait <= 1'b0;
        apply_line      <= '0;
      end else if (cfg_apply) begin
        apply_line_wait <= 1'b1;
      end else if (apply_line_wait && front_line_event) begin
        apply_line_wait <= 1'b0;
        apply_line      <= front_line_number;
      end else if (apply_line_wait && !accept) begin
        // A quiesce that ends a commit applies it as on a stopped core
        apply_line_wait <= 1'b0;
        apply_line      <= '0;
      end
    end
  end

  // BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack   <= 1'b0;
      bist_start <= 1'b0;
      bist_busy  <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (!bist_ack && bist_req_sync) begin
        bist_ack   <= 1'b1;
        bist_start <= (mode == MODE_HELD) && quiesce_sync && !bist_running;
      end else if (bist_ack && !bist_req_sync) begin
        bist_ack <= 1'b0;
      end
      bist_busy <= bist_running || bist_start;
    end
  end

  // SNAPSHOT
  assign snap_take     = snap_req_sync && !snap_ack;
  assign counter_clear = snap_take && snap_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  for (genvar word = 0; word < COUNTERS; word++) begin : g_snapshot_counter
    assign snapshot_next[word] = counter[word];
  end

  assign snapshot_next[STATUS_FRONT_LINE] = 16'(front_line_number);
  assign snapshot_next[STATUS_REAR_LINE]  = 16'(rear_line_number);
  assign snapshot_next[STATUS_APPLY_LINE] = 16'(apply_line);
  assign snapshot_next[STATUS_RQ_PEAK]    = 16'(rq_peak);

  dvm_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  // Not reset, so a snapshot taken before a core reset can still be read
  for (genvar word = 0; word < STATUS_WORDS; word++) begin : g_snapshot
    localparam int WORD_BITS = status_bits(word);

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge snapshot_clk) begin
      stored <= snapshot_next[word][WORD_BITS-1:0];
    end

    assign snapshot[word] = 16'(stored);
  end

  // STATUS COUNTERS
  // A counter cleared by a snapshot keeps an event of the same clock.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;
    logic        second;

    assign second = (index == EVENT_REJECTS) ? reject_second_q
                  : (index == EVENT_LATE_REJECT) ? late_second_q : 1'b0;

    dvm_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (events_q[index] || second || counter_clear),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else if (counter_clear) begin
        count <= 16'(events_q[index]) + 16'(second);
      end else if (count != 16'hFFFF) begin
        count <= (events_q[index] && second && count != 16'hFFFE) ? count + 16'd2 : count + 16'd1;
      end
    end

    assign counter[index] = count;
  end

  dvm_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (counter_clear || (occupancy_q > rq_peak)),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_peak <= '0;
    end else begin
      rq_peak <= occupancy_q;
    end
  end

  // LIVE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault <= 1'b0;
      idle  <= 1'b0;
    end else begin
      if (counter_clear) begin
        fault <= |events_q[FAULT_COUNTERS-1:0];
      end else if (|events_q[FAULT_COUNTERS-1:0]) begin
        fault <= 1'b1;
      end
      idle <= units_idle_q;
    end
  end

endmodule
