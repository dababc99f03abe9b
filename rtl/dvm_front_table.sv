// Front object table: a ring of closed front objects over one SRAM bank per lane.
module dvm_front_table #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                quiesce,             // hold initial state, memories idle

  // FRONT OBJECTS FROM THE LABELER
  input  logic                obj_valid,
  input  logic [63:0]         obj_record,

  // RING POSITIONS {lap, address[7:0], bank[2:0]}
  output logic [11:0]         write_position,      // entries written so far, bypassed objects excluded
  input  logic [11:0]         retire_limit,        // entries before it may retire

  // LANE PORTS
  input  logic [LANES-1:0]    lane_request,
  input  logic [LANES*8-1:0]  lane_address,
  output logic [LANES-1:0]    lane_grant,          // bank free for the lane in this clock
  output logic [LANES*64-1:0] lane_data,           // bank word, two clocks after a granted request
  input  logic [LANES*8-1:0]  lane_flag_address,
  output logic [LANES-1:0]    lane_flag,           // matched flag at lane_flag_address, same clock

  // CLAIMS
  input  logic                claim_valid,
  input  logic [2:0]          claim_bank,
  input  logic [7:0]          claim_address,

  // FRONT-ONLY OBJECTS TO FUSION {end_line[11:0], score[7:0], x_max[10:0], x_min[10:0]}
  output logic                single_valid,
  output logic                single_bypass,       // decided at once because the table was full
  output logic [41:0]         single_summary,
  input  logic                single_ready,
  output logic                bypass_spill,        // a push finds two summaries and no pop

  // STATUS AND OBSERVATION
  output logic                write_valid,         // a front entry is written to a bank
  output logic                retire_read,         // a retirement read takes a bank port
  output logic                event_overrun,       // FT_OVERRUN
  output logic                idle,

  // BIST
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic [1:0]          bist_write_code,
  input  logic                bist_check,
  input  logic [1:0]          bist_expect_code,
  input  logic                bist_clear,
  output logic [LANES-1:0]    bist_fail            // bank_0 first
);

  localparam int BANK_BITS = $clog2(LANES);
  localparam int RING = 256 * LANES;
  localparam int LAST_ADDRESS = RING / LANES - 1;
  localparam int GROUPS = 16;                       // flag groups of 16 a bank
  localparam int RETIRE_DEPTH = 1;
  localparam int BYPASS_DEPTH = 10;                 // as in the rear queue

  // RING POSITION
  typedef struct packed {
    logic                 lap;
    logic [7:0]           address;
    logic [BANK_BITS-1:0] bank;
  } position_t;

  function automatic position_t next_position(input position_t current);
    position_t result;
    result = current;
    if (current.address == 8'(LAST_ADDRESS) && current.bank == BANK_BITS'(LANES - 1)) begin
      result.lap = ~current.lap;
      result.address = '0;
      result.bank = '0;
    end else if (current.bank == BANK_BITS'(LANES - 1)) begin
      result.address = current.address + 1'b1;
      result.bank = '0;
    end else begin
      result.bank = current.bank + 1'b1;
    end
    return result;
  endfunction

  function automatic logic [41:0] summary_of(input logic [63:0] record);
    return {record[33:22], record[63:56], record[21:11], record[10:0]};
  endfunction

  position_t write_pointer;
  position_t retire_pointer;
  position_t limit;
  logic      table_full;
  logic      accept_object;

  // WRITE BUFFER
  logic                 buffer_valid;
  logic [BANK_BITS-1:0] buffer_bank;
  logic [7:0]           buffer_address;
  logic [63:0]          buffer_record;
  logic                 buffer_clk;

  // MATCHED FLAGS
  logic [LANES*256-1:0] flag_bits;                 // bank-major, then address
  logic                 sweeping;
  logic [$clog2(LANES*GROUPS)-1:0] sweep_group;
  logic                 flag_op;
  logic [BANK_BITS-1:0] flag_op_bank;
  logic [3:0]           flag_op_group;
  logic [15:0]          flag_op_lines;
  logic                 flag_op_value;

  // RETIREMENT WALK
  logic                 walk_phase;                  // 0 look up the flag, 1 act on it
  logic                 walk_flag;
  logic                 walk_ready;
  logic                 walk_clear;
  logic                 walk_read;
  logic                 read_pending;
  logic [BANK_BITS-1:0] read_bank;
  logic [7:0]           read_address;
  logic                 read_stage_1;
  logic                 read_stage_2;
  logic [BANK_BITS-1:0] read_bank_1;
  logic [BANK_BITS-1:0] read_bank_2;
  logic                 read_blocked;
  logic                 retire_count;
  logic [1:0]           retire_in_flight;
  logic                 retire_out_valid;
  logic [41:0]          retire_out_data;
  logic [41:0]          retire_word;

  // BYPASS BUFFER
  logic                 bypass_out_valid;
  logic [41:0]          bypass_out_data;
  logic [$clog2(BYPASS_DEPTH+1)-1:0] bypass_count;

  // BANKS
  logic [63:0]          bank_dout [LANES];
  logic [LANES-1:0]     bank_write;
  logic [LANES-1:0]     bank_retire;
  logic [LANES-1:0]     bank_lane;

  assign limit.lap = retire_limit[11];
  assign limit.address = retire_limit[10:3];
  assign limit.bank = retire_limit[BANK_BITS-1:0];
  assign write_position = {write_pointer.lap, write_pointer.address, 3'(write_pointer.bank)};

  // ALLOCATION
  // The table is full when the write pointer is one lap ahead of the retire pointer.
  assign table_full = (write_pointer.lap != retire_pointer.lap)
                   && (write_pointer.address == retire_pointer.address)
                   && (write_pointer.bank == retire_pointer.bank);
  assign accept_object = obj_valid && !quiesce;
  assign event_overrun = accept_object && table_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      buffer_valid <= 1'b0;
      buffer_bank <= '0;
      buffer_address <= '0;
    end else if (quiesce) begin
      write_pointer <= '0;
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= accept_object && !table_full;
      if (accept_object && !table_full) begin
        write_pointer <= next_position(write_pointer);
        buffer_bank <= write_pointer.bank;
        buffer_address <= write_pointer.address;
      end
    end
  end

  dvm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (accept_object && !table_full),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_record <= obj_record;
  end

  assign write_valid = buffer_valid;

  // FLAG SWEEP
  // Flags have no reset: every group is written with zeros after reset and after a quiesce.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_group <= '0;
    end else if (quiesce) begin
      sweeping <= 1'b1;
      sweep_group <= '0;
    end else if (sweeping) begin
      sweep_group <= sweep_group + 1'b1;
      if (sweep_group == ($clog2(LANES*GROUPS))'(LANES * GROUPS - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  // FLAG WRITE PORT
  // One operation a clock: the sweep, then a claim, then the clear of a claimed entry at retirement.
  always_comb begin
    flag_op = 1'b0;
    flag_op_bank = '0;
    flag_op_group = '0;
    flag_op_lines = '0;
    flag_op_value = 1'b0;
    if (sweeping) begin
      flag_op = 1'b1;
      flag_op_bank = BANK_BITS'(sweep_group / GROUPS);
      flag_op_group = 4'(sweep_group % GROUPS);
      flag_op_lines = '1;
    end else if (claim_valid) begin
      flag_op = 1'b1;
      flag_op_bank = claim_bank[BANK_BITS-1:0];
      flag_op_group = claim_address[7:4];
      flag_op_lines = 16'(1) << claim_address[3:0];
      flag_op_value = 1'b1;
    end else if (walk_clear) begin
      flag_op = 1'b1;
      flag_op_bank = retire_pointer.bank;
      flag_op_group = retire_pointer.address[7:4];
      flag_op_lines = 16'(1) << retire_pointer.address[3:0];
    end
  end

  // FLAG WORDS
  for (genvar bank = 0; bank < LANES; bank++) begin : g_flag_bank
    for (genvar group = 0; group < GROUPS; group++) begin : g_flag_group
      logic [15:0] word;
      logic        word_clk;

      dvm_clock_gate u_gate (
        .clk         (clk),
        .enable      (flag_op && flag_op_bank == BANK_BITS'(bank) && flag_op_group == 4'(group)),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= (word & ~flag_op_lines) | (flag_op_lines & {16{flag_op_value}});
      end

      assign flag_bits[bank*256+group*16+:16] = word;
    end

    assign lane_flag[bank] = flag_bits[bank*256+int'(lane_flag_address[bank*8+:8])];
  end

  // RETIREMENT WALK
  // Phase 0 registers the flag of the oldest entry, phase 1 clears it (claimed) or
  // queues a read (unclaimed) and steps the retire pointer.
  assign walk_ready = walk_phase && (retire_pointer != limit) && !sweeping;
  assign walk_clear = walk_ready && walk_flag && !claim_valid;
  assign retire_in_flight = 2'(read_pending) + 2'(read_stage_1) + 2'(read_stage_2);
  assign walk_read = walk_ready && !walk_flag && !read_pending
                  && (2'(retire_count) + retire_in_flight < 2'(RETIRE_DEPTH));
  assign read_blocked = buffer_valid && (buffer_bank == read_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pointer <= '0;
      walk_phase <= 1'b0;
      walk_flag <= 1'b0;
      read_pending <= 1'b0;
      read_bank <= '0;
      read_address <= '0;
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
      read_bank_1 <= '0;
      read_bank_2 <= '0;
    end else if (quiesce) begin
      retire_pointer <= '0;
      walk_phase <= 1'b0;
      read_pending <= 1'b0;
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
    end else begin
      if (!walk_phase && (retire_pointer != limit)) begin
        walk_flag <= flag_bits[{retire_pointer.bank, retire_pointer.address}];
        walk_phase <= 1'b1;
      end else if (walk_clear || walk_read) begin
        retire_pointer <= next_position(retire_pointer);
        walk_phase <= 1'b0;
      end

      if (walk_read) begin
        read_pending <= 1'b1;
        read_bank <= retire_pointer.bank;
        read_address <= retire_pointer.address;
      end else if (!read_blocked) begin
        read_pending <= 1'b0;
      end

      read_stage_1 <= read_pending && !read_blocked;
      read_bank_1 <= read_bank;
      read_stage_2 <= read_stage_1;
      read_bank_2 <= read_bank_1;
    end
  end

  assign retire_read = read_pending && !read_blocked;
  assign retire_word = summary_of(bank_dout[read_bank_2]);

  dvm_object_fifo #(
    .WIDTH (42),
    .DEPTH (RETIRE_DEPTH)
  ) u_retire_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (quiesce),
    .push      (read_stage_2),
    .push_data (retire_word),
    .pop       (single_ready && !bypass_out_valid),
    .out_valid (retire_out_valid),
    .out_data  (retire_out_data),
    .count     (retire_count)
  );

  // BYPASS OF A FULL TABLE
  // Two entries in release 2.0, as in the rear queue, and the same start of overload
  dvm_object_fifo #(
    .WIDTH (42),
    .DEPTH (BYPASS_DEPTH)
  ) u_bypass_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (quiesce),
    .push      (event_overrun),
    .push_data (summary_of(obj_record)),
    .pop       (single_ready),
    .out_valid (bypass_out_valid),
    .out_data  (bypass_out_data),
    .count     (bypass_count)
  );

  assign bypass_spill = event_overrun && !single_ready && (bypass_count == 2);
  assign single_valid = bypass_out_valid || retire_out_valid;
  assign single_bypass = bypass_out_valid;
  assign single_summary = bypass_out_valid ? bypass_out_data : retire_out_data;

  // BANK PORTS
  // Fixed order on each port: buffered front write, retirement read, lane read.
  logic [LANES-1:0]     bank_men;
  logic [7:0]           bank_address [LANES];

  for (genvar bank = 0; bank < LANES; bank++) begin : g_port
    assign bank_write[bank] = buffer_valid && (buffer_bank == BANK_BITS'(bank));
    assign bank_retire[bank] = read_pending && (read_bank == BANK_BITS'(bank)) && !bank_write[bank];
    assign lane_grant[bank] = !bank_write[bank] && !(read_pending && (read_bank == BANK_BITS'(bank)));
    assign bank_lane[bank] = lane_request[bank] && lane_grant[bank];
    assign bank_men[bank] = !quiesce && (bank_write[bank] || bank_retire[bank] || bank_lane[bank]);

    always_comb begin
      if (bank_write[bank]) begin
        bank_address[bank] = buffer_address;
      end else if (bank_retire[bank]) begin
        bank_address[bank] = read_address;
      end else begin
        bank_address[bank] = lane_address[bank*8+:8];
      end
    end

    assign lane_data[bank*64+:64] = bank_dout[bank];
  end

  // BANK MACROS
  dvm_sram_256x64 u_bank_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (bank_men[0]),
    .wen              (bank_write[0]),
    .ren              (bank_retire[0] || bank_lane[0]),
    .addr             (bank_address[0]),
    .din              (buffer_record),
    .bit_mask         ({64{1'b1}}),
    .dout_q           (bank_dout[0]),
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

  dvm_sram_256x64 u_bank_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (bank_men[1]),
    .wen              (bank_write[1]),
    .ren              (bank_retire[1] || bank_lane[1]),
    .addr             (bank_address[1]),
    .din              (buffer_record),
    .bit_mask         ({64{1'b1}}),
    .dout_q           (bank_dout[1]),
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

  dvm_sram_256x64 u_bank_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (bank_men[2]),
    .wen              (bank_write[2]),
    .ren              (bank_retire[2] || bank_lane[2]),
    .addr             (bank_address[2]),
    .din              (buffer_record),
    .bit_mask         ({64{1'b1}}),
    .dout_q           (bank_dout[2]),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_write_code  (bist_write_code),
    .bist_check       (bist_check),
    .bist_expect_code (bist_expect_code),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[2])
  );

  dvm_sram_256x64 u_bank_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (bank_men[3]),
    .wen              (bank_write[3]),
    .ren              (bank_retire[3] || bank_lane[3]),
    .addr             (bank_address[3]),
    .din              (buffer_record),
    .bit_mask         ({64{1'b1}}),
    .dout_q           (bank_dout[3]),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_write_code  (bist_write_code),
    .bist_check       (bist_check),
    .bist_expect_code (bist_expect_code),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[3])
  );

  if (LANES > 4) begin : g_bank_4
    dvm_sram_256x64 u_bank_4 (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .men              (bank_men[4]),
      .wen              (bank_write[4]),
      .ren              (bank_retire[4] || bank_lane[4]),
      .addr             (bank_address[4]),
      .din              (buffer_record),
      .bit_mask         ({64{1'b1}}),
      .dout_q           (bank_dout[4]),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_write_code  (bist_write_code),
      .bist_check       (bist_check),
      .bist_expect_code (bist_expect_code),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[4])
    );
  end

  if (LANES > 5) begin : g_bank_5
    dvm_sram_256x64 u_bank_5 (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .men              (bank_men[5]),
      .wen              (bank_write[5]),
      .ren              (bank_retire[5] || bank_lane[5]),
      .addr             (bank_address[5]),
      .din              (buffer_record),
      .bit_mask         ({64{1'b1}}),
      .dout_q           (bank_dout[5]),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_write_code  (bist_write_code),
      .bist_check       (bist_check),
      .bist_expect_code (bist_expect_code),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[5])
    );
  end

  // STATUS
  assign idle = (write_pointer == retire_pointer) && !buffer_valid && !sweeping
             && (retire_in_flight == '0) && (retire_count == '0) && (bypass_count == '0);

  // CHECKS
  limit_check: assert property (@(posedge clk) disable iff (!rst_n) !walk_ready || (retire_pointer != write_pointer));
  claim_check: assert property (@(posedge clk) disable iff (!rst_n) !(claim_valid && sweeping));

endmodule
