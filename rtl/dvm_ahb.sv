// AHB-Lite slave on hclk with settings, status copies, commands and interrupt.
module dvm_ahb
  import dvm_pkg::*;
#(
  parameter int LANES = 4,
  parameter int MACROS = 9 + LANES
) (
  // AHB-Lite
  input  logic                                 hclk,
  input  logic                                 hresetn,
  input  logic                                 hsel,
  input  logic [11:0]                          haddr,
  input  logic [1:0]                           htrans,
  input  logic                                 hwrite,
  input  logic [2:0]                           hsize,
  input  logic [31:0]                          hwdata,
  input  logic                                 hready,
  output logic [31:0]                          hrdata,
  output logic                                 hreadyout,
  output logic                                 hresp,
  output logic                                 irq,

  // Test
  input  logic                                 core_clk,
  input  logic                                 test_mode,
  input  logic                                 scan_en,

  // Raw core reset, clears the core-ready flag at once
  input  logic                                 core_rst_n,

  // Commit
  output logic                                 commit_req,
  output wire  [SETTINGS_WORDS-1:0][31:0]      holding,      // not reset, stable while commit_req or commit_ack
  input  logic                                 commit_ack,

  // Snapshot
  output logic                                 snap_req,
  output logic                                 snap_clear,   // stable while snap_req
  input  logic                                 snap_ack,
  input  logic [STATUS_WORDS-1:0][15:0]        snapshot,     // core register, stable while snap_ack

  // Quiesce and BIST
  output logic                                 quiesce,
  output logic                                 bist_req,
  input  logic                                 bist_ack,
  input  logic                                 bist_busy,
  input  logic                                 bist_complete, // stable while bist_busy is low
  input  logic [MACROS-1:0]                    bist_result,   // stable while bist_busy is low

  // Live core state, each from a core flip-flop
  input  logic                                 core_ready,
  input  logic                                 cfg_needed,
  input  logic                                 quiesced,
  input  logic                                 idle,
  input  logic                                 streaming,
  input  logic                                 fault
);

  localparam int LIVE_BITS = 6;

  logic                              clk;

  // Synchronized core state
  logic                              core_ready_sync;
  logic                              commit_ack_sync;
  logic                              snap_ack_sync;
  logic                              bist_ack_sync;
  logic                              bist_busy_sync;
  logic                              cfg_needed_sync;
  logic                              quiesced_sync;
  logic                              idle_sync;
  logic                              streaming_sync;
  logic                              fault_sync;
  logic                              cfg_needed_last;
  logic                              fault_last;

  // Transfer state
  logic                              take;
  logic [9:0]                        address_word;
  logic                              address_aligned;
  logic                              address_settings;
  logic                              address_status;
  logic                              address_register;
  logic                              address_error;
  logic                              read_phase;
  logic                              write_phase;
  logic                              ctrl_phase;
  logic                              error_first;
  logic                              error_second;
  logic [9:0]                        data_word;

  // CTRL write check
  logic                              command_commit;
  logic                              command_snapshot;
  logic                              command_bist;
  logic                              quiesce_next;
  logic                              quiesce_change;
  logic                              ctrl_refused;

  // CTRL write in its last cycle
  logic                              ctrl_last;
  logic                              command_commit_q;
  logic                              command_snapshot_q;
  logic                              command_bist_q;
  logic                              command_done;
  logic                              commit_go;
  logic                              snapshot_go;
  logic                              snapshot_clear_go;
  logic                              bist_go;
  logic                              quiesce_go;
  logic                              quiesce_change_go;

  // Handshake state
  logic                              commit_busy;
  logic                              snapshot_busy;
  logic                              bist_running;
  logic                              commit_busy_last;
  logic                              snapshot_busy_last;
  logic                              bist_running_last;
  logic                              quiesce_exit_pending;
  logic                              quiesced_now;
  logic                              snapshot_load;
  logic                              bist_load;

  // Registers
  wire  [SETTINGS_WORDS-1:0][31:0]   settings;
  wire  [STATUS_WORDS-1:0][15:0]     status_copy;
  logic [INT_BITS-1:0]               int_status;
  logic [INT_BITS-1:0]               int_enable;
  logic [INT_BITS-1:0]               int_events;
  logic [INT_BITS-1:0]               int_clear;
  logic [MACROS-1:0]                 result_fail;
  logic                              result_done;
  logic [31:0]                       read_word;
  logic [31:0]                       status_word;

  logic                              holding_clk;
  logic                              status_clk;
  logic                              result_clk;
  logic                              int_enable_clk;

  // CLOCK
  // In test mode the fabric domain runs on core_clk so one clock shifts every chain.
  dvm_test_clock_mux u_clock_mux (
    .func_clk  (hclk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  // SYNCHRONIZERS
  // The acknowledges and live bits are not reset by hresetn, so the slave sees the core's real
  // state from the first cycle after hresetn. Only the core-ready flag is cleared, at once, by
  // the core's own reset.
  dvm_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  dvm_sync #(
    .WIDTH (3)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({bist_ack, snap_ack, commit_ack}),
    .q     ({bist_ack_sync, snap_ack_sync, commit_ack_sync})
  );

  dvm_sync #(
    .WIDTH (LIVE_BITS)
  ) u_live_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({fault, streaming, idle, quiesced, cfg_needed, bist_busy}),
    .q     ({fault_sync, streaming_sync, idle_sync, quiesced_sync, cfg_needed_sync, bist_busy_sync})
  );

  // Edge detectors follow the synchronized bits through hresetn, so a reset raises no event
  always_ff @(posedge clk) begin
    cfg_needed_last <= cfg_needed_sync;
    fault_last      <= fault_sync;
  end

  // ADDRESS PHASE
  assign take             = hsel && hready && ((htrans == HTRANS_NONSEQ) || (htrans == HTRANS_SEQ));
  assign address_word     = haddr[11:2];
  assign address_aligned  = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign address_settings = (address_word[9:6] == 4'd0);
  assign address_status   = (address_word >= WORD_STATUS_FIRST) && (address_word < WORD_STATUS_FIRST + 10'(STATUS_WORDS));
  assign address_register = (address_word >= WORD_CTRL) && (address_word <= WORD_PARAMS);

  assign address_error = !address_aligned
                      || !(address_settings || address_status || address_register)
                      || (hwrite && address_settings && commit_busy);

  // DATA PHASE
  // A CTRL write is checked against its write data, which arrives too late in the data phase
  // to drive the response, so it always takes one wait state.
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      read_phase   <= 1'b0;
      write_phase  <= 1'b0;
      ctrl_phase   <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
      ctrl_last    <= 1'b0;
      data_word    <= 10'd0;
    end else begin
      read_phase   <= take && !address_error && !hwrite;
      write_phase  <= take && !address_error && hwrite && (address_word != WORD_CTRL);
      ctrl_phase   <= take && !address_error && hwrite && (address_word == WORD_CTRL);
      error_first  <= (take && address_error) || (ctrl_phase && ctrl_refused);
      error_second <= error_first;
      ctrl_last    <= ctrl_phase;
      if (take) begin
        data_word <= address_word;
      end
    end
  end

  assign hreadyout = !(error_first || ctrl_phase);
  assign hresp     = error_first || error_second;

  // CTRL CHECK
  assign command_commit   = hwdata[CTRL_COMMIT];
  assign command_snapshot = hwdata[CTRL_SNAPSHOT];
  assign command_bist     = hwdata[CTRL_BIST_START];
  assign quiesce_next     = hwdata[CTRL_QUIESCE];
  assign quiesce_change   = (quiesce_next != quiesce);
  assign quiesced_now     = quiesced_sync && !quiesce_exit_pending;

  assign ctrl_refused = ((command_commit || command_snapshot || command_bist || quiesce_change) && !core_ready_sync)
                     || (command_commit && (commit_busy || quiesce || quiesce_next || bist_running))
                     || (command_snapshot && snapshot_busy)
                     || (command_bist && !(quiesced_now && quiesce && quiesce_next))
                     || (command_bist && (commit_busy || snapshot_busy || bist_running))
                     || (quiesce_change && !quiesce_next && (bist_running || commit_busy));

  // COMMAND
  // The check ends with the wait state, but a command takes effect only at the end of the data
  // phase, so that hresetn in the write's last cycle cancels it as it cancels the write. The
  // refusal reads the core-ready flag, which core_rst_n clears at any time, so it is registered
  // once, in error_first, and both the response and the command follow from that flop.
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      command_commit_q   <= 1'b0;
      command_snapshot_q <= 1'b0;
      command_bist_q     <= 1'b0;
      snapshot_clear_go  <= 1'b0;
      quiesce_go         <= 1'b0;
      quiesce_change_go  <= 1'b0;
    end else begin
      command_commit_q   <= command_commit;
      command_snapshot_q <= command_snapshot;
      command_bist_q     <= command_bist;
      snapshot_clear_go  <= hwdata[CTRL_SNAPSHOT_CLEAR];
      quiesce_go         <= quiesce_next;
      quiesce_change_go  <= quiesce_change;
    end
  end

  assign command_done = ctrl_last && !error_first;
  assign commit_go    = command_done && command_commit_q;
  assign snapshot_go  = command_done && command_snapshot_q;
  assign bist_go      = command_done && command_bist_q;

  // HANDSHAKES
  assign commit_busy   = commit_req || commit_go || commit_ack_sync;
  assign snapshot_busy = snap_req || snapshot_go || snap_ack_sync;
  assign bist_running  = bist_req || bist_go || bist_ack_sync || bist_busy_sync;
  assign snapshot_load = snap_req && snap_ack_sync;
  assign bist_load     = bist_running_last && !bist_running;

  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      commit_req           <= 1'b0;
      snap_req             <= 1'b0;
      bist_req             <= 1'b0;
      quiesce              <= 1'b0;
      quiesce_exit_pending <= 1'b1;
      commit_busy_last     <= 1'b0;
      snapshot_busy_last   <= 1'b0;
      bist_running_last    <= 1'b0;
    end else begin
      if (commit_go) begin
        commit_req <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_req <= 1'b0;
      end

      if (snapshot_go) begin
        snap_req <= 1'b1;
      end else if (snap_ack_sync) begin
        snap_req <= 1'b0;
      end

      if (bist_go) begin
        bist_req <= 1'b1;
      end else if (bist_ack_sync) begin
        bist_req <= 1'b0;
      end

      // A cleared QUIESCE counts as pending until the core shows it has left the quiesce
      if (command_done) begin
        quiesce <= quiesce_go;
      end
      if (command_done && quiesce_change_go && !quiesce_go) begin
        quiesce_exit_pending <= 1'b1;
      end else if (!quiesced_sync) begin
        quiesce_exit_pending <= 1'b0;
      end

      commit_busy_last   <= commit_busy;
      snapshot_busy_last <= snapshot_busy;
      bist_running_last  <= bist_running;
    end
  end

  // The core may still take a request for a few clocks after hresetn has cleared it, so the
  // clear flag beside it is not reset. It changes only with a new request, which the slave
  // takes only after the core's acknowledge of the last one has fallen.
  always_ff @(posedge clk) begin
    if (snapshot_go) begin
      snap_clear <= snapshot_clear_go;
    end
  end

  // SETTINGS
  for (genvar word = 0; word < SETTINGS_WORDS; word++) begin : g_settings
    logic word_clk;

    dvm_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_phase && (data_word == 10'(word))),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      if (SETTINGS_USED[word][bit_index]) begin : g_used
        logic stored;

        always_ff @(posedge word_clk or negedge hresetn) begin
          if (!hresetn) begin
            stored <= 1'b0;
          end else begin
            stored <= hwdata[bit_index];
          end
        end

        assign settings[word][bit_index] = stored;
      end else begin : g_unused
        assign settings[word][bit_index] = 1'b0;
      end
    end
  end

  // HOLDING REGISTER
  // Not reset, so a commit that the core has already seen lands whole across hresetn.
  dvm_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (commit_go),
    .test_enable (scan_en),
    .gclk        (holding_clk)
  );

  for (genvar word = 0; word < SETTINGS_WORDS; word++) begin : g_holding
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      if (SETTINGS_USED[word][bit_index]) begin : g_used
        logic stored;

        always_ff @(posedge holding_clk) begin
          stored <= settings[word][bit_index];
        end

        assign holding[word][bit_index] = stored;
      end else begin : g_unused
        assign holding[word][bit_index] = 1'b0;
      end
    end
  end

  // STATUS COPIES
  dvm_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  for (genvar word = 0; word < STATUS_WORDS; word++) begin : g_status
    localparam int WORD_BITS = status_bits(word);

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge status_clk or negedge hresetn) begin
      if (!hresetn) begin
        stored <= '0;
      end else begin
        stored <= snapshot[word][WORD_BITS-1:0];
      end
    end

    assign status_copy[word] = 16'(stored);
  end

  // BIST RESULT
  dvm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (bist_load),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge hresetn) begin
    if (!hresetn) begin
      result_fail <= '0;
      result_done <= 1'b0;
    end else begin
      result_fail <= bist_result;
      result_done <= bist_complete;
    end
  end

  // INTERRUPTS
  assign int_events[INT_COMMIT_DONE]   = commit_busy_last && !commit_busy;
  assign int_events[INT_SNAPSHOT_DONE] = snapshot_busy_last && !snapshot_busy;
  assign int_events[INT_BIST_DONE]     = bist_load;
  assign int_events[INT_CFG_NEEDED]    = cfg_needed_sync && !cfg_needed_last;
  assign int_events[INT_FAULT]         = fault_sync && !fault_last;

  assign int_clear = (write_phase && (data_word == WORD_INT_STATUS)) ? hwdata[INT_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      int_status <= '0;
      irq        <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_events;
      irq        <= |(int_status & int_enable);
    end
  end

  dvm_clock_gate u_int_enable_gate (
    .clk         (clk),
    .enable      (write_phase && (data_word == WORD_INT_ENABLE)),
    .test_enable (scan_en),
    .gclk        (int_enable_clk)
  );

  always_ff @(posedge int_enable_clk or negedge hresetn) begin
    if (!hresetn) begin
      int_enable <= '0;
    end else begin
      int_enable <= hwdata[INT_BITS-1:0];
    end
  end

  // READ DATA
  assign status_word = {
    23'd0,
    fault_sync,
    streaming_sync,
    idle_sync,
    bist_running,
    quiesced_now,
    snapshot_busy,
    commit_busy,
    cfg_needed_sync,
    core_ready_sync
  };

  always_comb begin
    read_word = 32'd0;
    if (data_word[9:6] == 4'd0) begin
      if (data_word[5:0] < 6'(SETTINGS_WORDS)) begin
        read_word = settings[data_word[4:0]];
      end
    end else if (data_word[9:6] == 4'd1) begin
      if (data_word[5:0] < 6'(STATUS_WORDS)) begin
        read_word = {16'd0, status_copy[data_word[4:0]]};
      end
    end else begin
      case (data_word)
        WORD_CTRL:        read_word[CTRL_QUIESCE] = quiesce;
        WORD_STATUS:      read_word = status_word;
        WORD_INT_STATUS:  read_word[INT_BITS-1:0] = int_status;
        WORD_INT_ENABLE:  read_word[INT_BITS-1:0] = int_enable;
        WORD_BIST_RESULT: read_word = {14'd0, result_done && (result_fail == '0), result_done, 16'(result_fail)};
        WORD_PARAMS:      read_word = {16'd0, 8'(INTERFACE_VERSION), 4'd0, 4'(LANES)};
        default:          read_word = 32'd0;
      endcase
    end
  end

  assign hrdata = read_phase ? read_word : 32'd0;

endmodule
