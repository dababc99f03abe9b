// Valve scheduler: reject masks into a timing wheel of two SRAMs, one slot sent a line.
module dvm_valve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         quiesce,
  input  logic         accept,
  input  logic         line_start,                // accepted front line start
  input  logic [11:0]  line_number,               // its front line number
  input  logic         overload,                  // a bypass buffer has held more than two objects

  // SETTINGS IN THE HOLDING REGISTER
  input  logic [7:0]   held_skew_nominal,
  input  logic [7:0]   held_delay,
  input  logic [7:0]   held_margin,
  input  logic         cfg_apply,
  output logic         cfg_pending,

  // DECISIONS
  input  logic         decision_valid,
  input  logic [1:0]   decision_kind,
  input  logic         decision_reject,
  input  logic         decision_rear,
  input  logic [10:0]  decision_x_min,
  input  logic [10:0]  decision_x_max,
  input  logic [11:0]  decision_line,
  output logic         decision_ready,

  // VALVE WORD
  output logic         vw_valid,                  // one clock, registered by the port band
  output logic [127:0] vw_mask,                   // the slot word, meaningful with vw_valid

  // STATUS AND OBSERVATION
  output logic         object_done,               // decision final, a reject's wheel write starts
  output logic [1:0]   done_kind,
  output logic         readout,                   // line-start readout begins
  output logic         event_reject,              // REJECTS
  output logic         event_late,                // LATE_REJECT
  output logic         ready,                     // wheel cleared since reset or quiesce
  output logic         idle,

  // BIST
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_write_code,
  input  logic         bist_check,
  input  logic [1:0]   bist_expect_code,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail                  // wheel_lo, wheel_hi
);

  // SETTINGS
  logic [7:0] skew_nominal;
  logic [7:0] delay;
  logic [7:0] margin;
  logic       active_clk;
  logic       apply;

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
      skew_nominal <= '0;
      delay <= '0;
      margin <= '0;
    end else begin
      skew_nominal <= held_skew_nominal;
      delay <= held_delay;
      margin <= held_margin;
    end
  end

  // WHEEL CLEAR
  // Every slot is written with zeros after reset and after a quiesce, before any other access.
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      clear_address <= '0;
    end else if (quiesce) begin
      ready <= 1'b0;
      clear_address <= '0;
    end else if (!ready) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'd255) begin
        ready <= 1'b1;
      end
    end
  end

  // LINE-START READOUT
  // The slot of line N is read two clocks after its line start and cleared two clocks later,
  // when its word is on vw_mask. No reject read may start in the line-start clock, because its
  // write would meet the readout read.
  logic [11:0] sent_line;                         // N, the line read out most recently
  logic [3:0]  readout_step;
  logic        readout_read;
  logic        readout_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_line <= 12'hFFF;
      readout_step <= '0;
    end else if (quiesce) begin
      sent_line <= 12'hFFF;
      readout_step <= '0;
    end else begin
      readout_step <= {readout_step[2:0], line_start && ready};
      if (line_start && ready) begin
        sent_line <= line_number;
      end
    end
  end

  assign readout_read = readout_step[1];
  assign readout_clear = readout_step[3];
  assign readout = readout_read;

  // MASK AND TARGET LINE
  // Fusion's output register is the first stage.
  logic        stall;

  assign decision_ready = !stall && !quiesce;

  logic [11:0] widened_low;
  logic [11:0] widened_high;
  logic [11:0] target;
  logic        widen_valid;
  logic [1:0]  widen_kind;
  logic        widen_reject;
  logic [6:0]  widen_low;
  logic [6:0]  widen_high;
  logic [11:0] widen_target;
  logic        widen_clk;

  assign widened_low = {1'b0, decision_x_min} - 12'(margin);
  assign widened_high = {1'b0, decision_x_max} + 12'(margin);
  assign target = decision_line + 12'(delay) + (decision_rear ? 12'(skew_nominal) : 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      widen_valid <= 1'b0;
    end else if (quiesce) begin
      widen_valid <= 1'b0;
    end else if (!stall) begin
      widen_valid <= decision_valid;
    end
  end

  dvm_clock_gate u_widen_gate (
    .clk         (clk),
    .enable      (decision_valid && !stall),
    .test_enable (scan_en),
    .gclk        (widen_clk)
  );

  // The widened box is clamped to the line: below 0 on a borrow, above 2,047 on a carry.
  always_ff @(posedge widen_clk) begin
    widen_kind <= decision_kind;
    widen_reject <= decision_reject;
    widen_low <= widened_low[11] ? 7'd0 : widened_low[10:4];
    widen_high <= widened_high[11] ? 7'd127 : widened_high[10:4];
    widen_target <= target;
  end

  // LATE-REJECT RULE
  // A reject is written when 1 <= T - N <= 255. A line start between this check and the port
  // stage moves N by one, which the port stage catches by comparing T with N again.
  logic [11:0] ahead;
  logic        port_valid;
  logic [1:0]  port_kind;
  logic        port_reject;
  logic        port_early;
  logic [6:0]  port_low;
  logic [6:0]  port_high;
  logic [11:0] port_target;
  logic        port_clk;

  assign ahead = widen_target - sent_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (quiesce) begin
      port_valid <= 1'b0;
    end else if (!stall) begin
      port_valid <= widen_valid;
    end
  end

  dvm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (widen_valid && !stall),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_kind <= widen_kind;
    port_reject <= widen_reject;
    port_early <= (ahead != 12'd0) && (ahead[11:8] == 4'd0);
    port_low <= widen_low;
    port_high <= widen_high;
    port_target <= widen_target;
  end

  // WHEEL READ START
  // A reject reads its slot and writes it back two clocks later. A read may not start when a
  // write falls in the same clock, nor right after a read of the same slot, whose write it
  // would miss.
  logic       late;
  logic       needs_read;
  logic       read_allowed;
  logic       advance;
  logic       read_now;
  logic       read_1;
  logic       read_2;
  logic [7:0] read_slot_1;
  logic [7:0] write_slot;
  logic       join_write;
  logic       join_next;

  assign late = !port_early || (port_target == sent_line);
  assign needs_read = port_valid && port_reject && !late;
  assign read_allowed = ready && !read_2 && !line_start && !readout_read && !readout_clear
                     && !(read_1 && read_slot_1 == port_target[7:0]);

  // JOIN
  // In overload a reject for a slot whose read is in flight ORs its mask into that read's write
  // and needs no access of its own: in the write clock itself, or in the clock before it, when
  // it is carried to the write from the first done stage. Both cases are exactly those in
  // which release 2.0 held the reject, so a join never delays anything.
  assign join_write = overload && needs_read && read_2 && (write_slot == port_target[7:0]);
  assign join_next = overload && needs_read && read_1 && (read_slot_1 == port_target[7:0]);
  assign advance = port_valid && (!needs_read || read_allowed || join_write || join_next);
  assign read_now = needs_read && read_allowed;
  assign stall = port_valid && !advance;
  assign event_late = advance && port_reject && late;

  // DONE PIPELINE
  logic       done_valid_1;
  logic [1:0] done_kind_1;
  logic       done_write_1;
  logic       done_join_1;                        // joins the wheel write of this clock
  logic       done_written_1;
  logic       done_written;
  logic [6:0] done_low_1;
  logic [6:0] done_high_1;
  logic [7:0] done_slot_1;
  logic       done_write;
  logic [6:0] done_low;
  logic [6:0] done_high;
  logic [7:0] done_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_1 <= 1'b0;
      done_write_1 <= 1'b0;
      done_join_1 <= 1'b0;
      done_written_1 <= 1'b0;
      object_done <= 1'b0;
      done_write <= 1'b0;
      done_written <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else if (quiesce) begin
      done_valid_1 <= 1'b0;
      done_write_1 <= 1'b0;
      done_join_1 <= 1'b0;
      done_written_1 <= 1'b0;
      object_done <= 1'b0;
      done_write <= 1'b0;
      done_written <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      done_valid_1 <= advance;
      done_write_1 <= read_now;
      done_join_1 <= join_next;
      done_written_1 <= read_now || join_write || join_next;
      object_done <= done_valid_1;
      done_write <= done_write_1;
      done_written <= done_written_1;
      read_1 <= read_now;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      done_kind_1 <= port_kind;
      done_low_1 <= port_low;
      done_high_1 <= port_high;
      done_slot_1 <= port_target[7:0];
    end
    if (done_valid_1) begin
      done_kind <= done_kind_1;
      done_low <= done_low_1;
      done_high <= done_high_1;
      done_slot <= done_slot_1;
    end
  end

  assign read_slot_1 = done_slot_1;
  assign write_slot = done_slot;
  assign event_reject = done_written;

  // MASKS
  // The write's own mask and those of the rejects that join it
  logic [127:0] mask;
  logic [127:0] join_mask;

  always_comb begin
    for (int valve = 0; valve < 128; valve++) begin
      mask[valve] = (valve >= int'(done_low)) && (valve <= int'(done_high));
      join_mask[valve] = (done_join_1 && (valve >= int'(done_low_1)) && (valve <= int'(done_high_1)))
                      || (join_write && (valve >= int'(port_low)) && (valve <= int'(port_high)));
    end
  end

  // WHEEL PORT
  // One access a clock: the clear after reset, the readout read and clear, a reject's write,
  // a reject's read.
  logic        wheel_enable;
  logic        wheel_write;
  logic [7:0]  wheel_address;
  logic [63:0] wheel_data_low;
  logic [63:0] wheel_data_high;
  logic [63:0] wheel_dout_low;
  logic [63:0] wheel_dout_high;

  always_comb begin
    wheel_enable = 1'b0;
    wheel_write = 1'b0;
    wheel_address = port_target[7:0];
    wheel_data_low = '0;
    wheel_data_high = '0;
    if (!ready) begin
      wheel_enable = 1'b1;
      wheel_write = 1'b1;
      wheel_address = clear_address;
    end else if (readout_read || readout_clear) begin
      wheel_enable = 1'b1;
      wheel_write = readout_clear;
      wheel_address = sent_line[7:0];
    end else if (done_write) begin
      wheel_enable = 1'b1;
      wheel_write = 1'b1;
      wheel_address = done_slot;
      wheel_data_low = wheel_dout_low | mask[63:0] | join_mask[63:0];
      wheel_data_high = wheel_dout_high | mask[127:64] | join_mask[127:64];
    end else if (read_now) begin
      wheel_enable = 1'b1;
    end
  end

  dvm_sram_256x64 u_wheel_lo (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (wheel_enable && !quiesce),
    .wen              (wheel_write),
    .ren              (!wheel_write),
    .addr             (wheel_address),
    .din              (wheel_data_low),
    .dout_q           (wheel_dout_low),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_write_code  (bist_write_code),
    .bist_check       (bist_check),
    .bist_expect_code (bist_expect_code),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[0])
  );

  dvm_sram_256x64 u_wheel_hi (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (wheel_enable && !quiesce),
    .wen              (wheel_write),
    .ren              (!wheel_write),
    .addr             (wheel_address),
    .din              (wheel_data_high),
    .dout_q           (wheel_dout_high),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_write_code  (bist_write_code),
    .bist_check       (bist_check),
    .bist_expect_code (bist_expect_code),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[1])
  );

  // VALVE WORD
  assign vw_valid = readout_clear;
  assign vw_mask = {wheel_dout_high, wheel_dout_low};

  // STATUS
  assign idle = ready && !widen_valid && !port_valid && !done_valid_1 && !object_done
             && (readout_step == '0);

  // CHECKS
  port_check: assert property (@(posedge clk) disable iff (!rst_n) !(done_write && (readout_read || readout_clear)));
  read_check: assert property (@(posedge clk) disable iff (!rst_n) !(read_now && done_write));
  join_check: assert property (@(posedge clk) disable iff (!rst_n) !((join_write || done_join_1) && !done_write));

endmodule
