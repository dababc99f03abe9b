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

  // FRONT BYPASS DECISIONS BESIDE A REAR ONE, IN OVERLOAD
  input  logic         second_valid,
  input  logic         second_reject,
  input  logic [10:0]  second_x_min,
  input  logic [10:0]  second_x_max,
  input  logic [11:0]  second_line,

  // VALVE WORD
  output logic         vw_valid,                  // one clock, registered by the port band
  output logic [127:0] vw_mask,                   // the slot word, meaningful with vw_valid

  // STATUS AND OBSERVATION
  output logic         object_done,               // decision final, a reject's wheel write starts
  output logic [1:0]   done_kind,
  output logic         readout,                   // line-start readout begins
  output logic         event_reject,              // REJECTS
  output logic         event_late,                // LATE_REJECT
  output logic         event_reject_second,       // a second REJECTS in the same clock
  output logic         event_late_second,         // a second LATE_REJECT in the same clock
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

  // SECOND LANE
  // The front bypass decision taken beside a rear one moves with the first lane, so it stalls
  // with it, and the late-reject rule is applied to it in the same way.
  logic [11:0] second_widened_low;
  logic [11:0] second_widened_high;
  logic        widen_second_valid;
  logic        widen_second_reject;
  logic [6:0]  widen_second_low;
  logic [6:0]  widen_second_high;
  logic [11:0] widen_second_target;
  logic        widen_second_clk;
  logic [11:0] second_ahead;
  logic        port_second_valid;
  logic        port_second_reject;
  logic        port_second_early;
  logic [6:0]  port_second_low;
  logic [6:0]  port_second_high;
  logic [11:0] port_second_target;
  logic        port_second_clk;

  assign second_widened_low = {1'b0, second_x_min} - 12'(margin);
  assign second_widened_high = {1'b0, second_x_max} + 12'(margin);
  assign second_ahead = widen_second_target - sent_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      widen_second_valid <= 1'b0;
      port_second_valid <= 1'b0;
    end else if (quiesce) begin
      widen_second_valid <= 1'b0;
      port_second_valid <= 1'b0;
    end else if (!stall) begin
      widen_second_valid <= second_valid;
      port_second_valid <= widen_second_valid;
    end
  end

  dvm_clock_gate u_widen_second_gate (
    .clk         (clk),
    .enable      (second_valid && !stall),
    .test_enable (scan_en),
    .gclk        (widen_second_clk)
  );

  always_ff @(posedge widen_second_clk) begin
    widen_second_reject <= second_reject;
    widen_second_low <= second_widened_low[11] ? 7'd0 : second_widened_low[10:4];
    widen_second_high <= second_widened_high[11] ? 7'd127 : second_widened_high[10:4];
    widen_second_target <= second_line + 12'(delay);
  end

  dvm_clock_gate u_port_second_gate (
    .clk         (clk),
    .enable      (widen_second_valid && !stall),
    .test_enable (scan_en),
    .gclk        (port_second_clk)
  );

  always_ff @(posedge port_second_clk) begin
    port_second_reject <= widen_second_reject;
    port_second_early <= (second_ahead != 12'd0) && (second_ahead[11:8] == 4'd0);
    port_second_low <= widen_second_low;
    port_second_high <= widen_second_high;
    port_second_target <= widen_second_target;
  end

  // WHEEL READ START
  // A reject reads its slot and writes it back two clocks later. A read may not start when a
  // write falls in the same clock, nor right after a read of the same slot, whose write it
  // would miss.
  logic       late;
  logic       late_second;
  logic       needs_read;
  logic       read_allowed;
  logic       advance;
  logic       read_now;
  logic       read_1;
  logic       read_2;
  logic [7:0] read_slot_1;
  logic [7:0] write_slot;
  logic       gather_first;
  logic       gather_second;
  logic       gather_ok;

  assign late = !port_early || (port_target == sent_line);
  assign late_second = !port_second_early || (port_second_target == sent_line);
  assign needs_read = port_valid && port_reject && !late;
  assign read_allowed = ready && !read_2 && !line_start && !readout_read && !readout_clear
                     && !(read_1 && read_slot_1 == port_target[7:0]);

  // In overload a reject goes into a held mask instead of a read of its own (below).
  assign gather_first = overload && needs_read;
  assign gather_second = port_second_valid && port_second_reject && !late_second;
  assign advance = port_valid && (overload ? gather_ok : (!needs_read || read_allowed));
  assign read_now = !overload && needs_read && read_allowed;
  assign stall = port_valid && !advance;
  assign event_late = advance && port_reject && late;
  assign event_late_second = advance && port_second_valid && port_second_reject && late_second;

  // DONE PIPELINE
  logic       done_valid_1;
  logic [1:0] done_kind_1;
  logic       done_write_1;
  logic       done_written_1;
  logic       done_written;
  logic [6:0] done_low_1;
  logic [6:0] done_high_1;
  logic [7:0] done_slot_1;
  logic       done_write;
  logic [6:0] done_low;
  logic [6:0] done_high;
  logic [7:0] done_slot;
  logic       second_written_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_1 <= 1'b0;
      done_write_1 <= 1'b0;
      done_written_1 <= 1'b0;
      object_done <= 1'b0;
      done_write <= 1'b0;
      done_written <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      second_written_1 <= 1'b0;
      event_reject_second <= 1'b0;
    end else if (quiesce) begin
      done_valid_1 <= 1'b0;
      done_write_1 <= 1'b0;
      done_written_1 <= 1'b0;
      object_done <= 1'b0;
      done_write <= 1'b0;
      done_written <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      second_written_1 <= 1'b0;
      event_reject_second <= 1'b0;
    end else begin
      done_valid_1 <= advance;
      done_write_1 <= read_now;
      done_written_1 <= read_now || (advance && gather_first);
      second_written_1 <= advance && gather_second;
      event_reject_second <= second_written_1;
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
  logic [127:0] mask;
  logic [127:0] first_mask;
  logic [127:0] second_mask;

  always_comb begin
    for (int valve = 0; valve < 128; valve++) begin
      mask[valve] = (valve >= int'(done_low)) && (valve <= int'(done_high));
      first_mask[valve] = (valve >= int'(port_low)) && (valve <= int'(port_high));
      second_mask[valve] = (valve >= int'(port_second_low)) && (valve <= int'(port_second_high));
    end
  end

  // HELD MASKS
  // In overload every reject ORs its mask into one of two held masks, one a slot, so that
  // rejects for one slot cost no wheel access and both lanes pass one a clock. A held mask
  // that no reject hits in a clock is written back in that clock, by one write whose bit mask
  // is the held mask, and is free for a new slot in the same clock. The wheel port takes one
  // write-back a clock, except in the readout's read and clear, and a held mask for the slot
  // being read out is not written back between the two: it is ORed into the valve word at the
  // clear and freed.
  logic [1:0]         held_valid;
  logic [1:0][7:0]    held_slot;
  logic [1:0][127:0]  held_mask;
  logic [1:0]         hit_first;
  logic [1:0]         hit_second;
  logic [1:0]         free;
  logic [1:0]         fill_first;
  logic [1:0]         fill_second;
  logic [1:0]         merge;
  logic [1:0]         back_wanted;
  logic [1:0]         back_now;
  logic               new_first;
  logic               new_second;
  logic               share;
  logic [1:0]         alloc_first;
  logic [1:0]         alloc_second;
  logic               back_write;
  logic               back_entry;
  logic               back_port;
  logic [127:0]       back_mask;
  logic [7:0]         back_slot;

  for (genvar entry = 0; entry < 2; entry++) begin : g_hit
    assign hit_first[entry] = gather_first && held_valid[entry] && (held_slot[entry] == port_target[7:0]);
    assign hit_second[entry] = gather_second && held_valid[entry] && (held_slot[entry] == port_second_target[7:0]);
    assign merge[entry] = readout_clear && held_valid[entry] && (held_slot[entry] == sent_line[7:0]);
    assign free[entry] = (!held_valid[entry] || merge[entry] || back_now[entry])
                      && !hit_first[entry] && !hit_second[entry];
  end

  // A reject that hits no held mask takes a free one, and both lanes take the same one for
  // one new slot. With too few free the lanes stall.
  assign new_first = gather_first && (hit_first == '0);
  assign share = new_first && gather_second && (hit_second == '0) && (port_second_target[7:0] == port_target[7:0]);
  assign new_second = gather_second && (hit_second == '0) && !share;
  assign alloc_first = free[0] ? 2'b01 : 2'b10;
  assign alloc_second = new_first ? 2'b10 : alloc_first;
  assign gather_ok = (!new_first || free != '0) && (!new_second || (new_first ? free == 2'b11 : free != '0));
  assign fill_first = hit_first | (new_first ? alloc_first : 2'b00);
  assign fill_second = hit_second | (new_second ? alloc_second : 2'b00) | (share ? alloc_first : 2'b00);

  // WRITE-BACK
  // The port is free of the clear after reset, the readout's read and clear, and a reject's
  // write. A read-modify-write of a slot started before overload must not be overtaken by a
  // write-back of that slot, which its whole-word write would undo.
  for (genvar entry = 0; entry < 2; entry++) begin : g_back
    assign back_wanted[entry] = held_valid[entry] && !hit_first[entry] && !hit_second[entry] && !merge[entry]
                             && !((readout_step[1] || readout_step[2]) && held_slot[entry] == sent_line[7:0])
                             && !(read_1 && read_slot_1 == held_slot[entry]);
  end

  assign back_port = ready && !readout_read && !readout_clear && !done_write && !read_now;
  assign back_entry = !back_wanted[0];
  assign back_write = (back_wanted != '0) && back_port;
  assign back_now = back_write ? (back_entry ? 2'b10 : 2'b01) : 2'b00;
  assign back_mask = held_mask[back_entry];
  assign back_slot = held_slot[back_entry];

  for (genvar entry = 0; entry < 2; entry++) begin : g_held
    logic fill;
    logic empty;
    logic held_clk;

    assign fill = advance && (fill_first[entry] || fill_second[entry]);
    assign empty = merge[entry] || back_now[entry];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid[entry] <= 1'b0;
      end else if (quiesce) begin
        held_valid[entry] <= 1'b0;
      end else if (fill) begin
        held_valid[entry] <= 1'b1;
      end else if (empty) begin
        held_valid[entry] <= 1'b0;
      end
    end

    dvm_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (fill || empty),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (advance && fill_first[entry]) begin
        held_slot[entry] <= port_target[7:0];
      end else if (fill) begin
        held_slot[entry] <= port_second_target[7:0];
      end
      held_mask[entry] <= ((empty || !held_valid[entry]) ? '0 : held_mask[entry])
                       | ((advance && fill_first[entry]) ? first_mask : '0)
                       | ((advance && fill_second[entry]) ? second_mask : '0);
    end
  end

  // WHEEL PORT
  // One access a clock: the clear after reset, the readout read and clear, a reject's write,
  // a write-back, a reject's read. Only a write-back writes part of a word.
  logic        wheel_enable;
  logic        wheel_write;
  logic [7:0]  wheel_address;
  logic [63:0] wheel_data_low;
  logic [63:0] wheel_data_high;
  logic [63:0] wheel_mask_low;
  logic [63:0] wheel_mask_high;
  logic [63:0] wheel_dout_low;
  logic [63:0] wheel_dout_high;

  always_comb begin
    wheel_enable = 1'b0;
    wheel_write = 1'b0;
    wheel_address = port_target[7:0];
    wheel_data_low = '0;
    wheel_data_high = '0;
    wheel_mask_low = '1;
    wheel_mask_high = '1;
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
      wheel_data_low = wheel_dout_low | mask[63:0];
      wheel_data_high = wheel_dout_high | mask[127:64];
    end else if (read_now) begin
      wheel_enable = 1'b1;
    end else if (back_write) begin
      wheel_enable = 1'b1;
      wheel_write = 1'b1;
      wheel_address = back_slot;
      wheel_data_low = back_mask[63:0];
      wheel_data_high = back_mask[127:64];
      wheel_mask_low = back_mask[63:0];
      wheel_mask_high = back_mask[127:64];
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
    .bit_mask         (wheel_mask_low),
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
    .bit_mask         (wheel_mask_high),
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
  assign vw_mask = {wheel_dout_high, wheel_dout_low} | (merge[0] ? held_mask[0] : '0) | (merge[1] ? held_mask[1] : '0);

  // STATUS
  assign idle = ready && !widen_valid && !port_valid && !done_valid_1 && !object_done
             && (readout_step == '0) && !widen_second_valid && !port_second_valid;

  // CHECKS
  port_check: assert property (@(posedge clk) disable iff (!rst_n) !(done_write && (readout_read || readout_clear)));
  read_check: assert property (@(posedge clk) disable iff (!rst_n) !(read_now && done_write));
  back_check: assert property (@(posedge clk) disable iff (!rst_n) !(back_write && (done_write || read_now || readout_read || readout_clear || !ready)));
  back_slot_check: assert property (@(posedge clk) disable iff (!rst_n) !(back_write && (readout_step[1] || readout_step[2]) && back_slot == sent_line[7:0]));
  lane_check: assert property (@(posedge clk) disable iff (!rst_n) !(port_second_valid && !port_valid));

endmodule
