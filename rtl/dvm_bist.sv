// March C- controller that tests every SRAM macro at once through the BIST bundle.
module dvm_bist
  import dvm_pkg::*;
#(
  parameter int MACROS = 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Sequencing with the core control
  input  logic              start,             // one clock, only from a quiesced core
  output logic              busy,
  output logic              complete,          // the last BIST ran to its end
  output logic [MACROS-1:0] result,            // one fail bit per macro, lowest first

  // Bundle to every wrapper
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [7:0]        bist_addr,
  output logic [1:0]        bist_write_code,
  output logic              bist_check,
  output logic [1:0]        bist_expect_code,
  output logic              bist_clear,
  input  logic [MACROS-1:0] bist_fail
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_ENABLE,
    STATE_MARCH,
    STATE_FLUSH,
    STATE_DISABLE,
    STATE_FINISH
  } state_t;

  localparam int LAST_ELEMENT = 5;
  localparam int FLUSH_CLOCKS = 4;

  state_t      state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        phase;
  logic [1:0]  flush_count;
  logic        check_delay;
  logic        expect_one;
  logic        expect_one_delay;
  logic        sequence_clk;
  logic        result_clk;
  logic        sequence_enable;
  logic        capture;

  logic        two_ops;
  logic        read_op;
  logic        write_op;
  logic        read_one;
  logic        write_one;
  logic        descending;
  logic        last_op;
  logic        last_address;

  // MARCH C- ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign read_op      = (element != 3'd0) && (!two_ops || !phase);
  assign write_op     = (element == 3'd0) || (two_ops && phase);
  assign read_one     = (element == 3'd2) || (element == 3'd4);
  assign write_one    = (element == 3'd1) || (element == 3'd3);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = (address == 8'hFF);
  assign last_op      = last_address && (!two_ops || phase);

  // CLOCK GATES
  assign sequence_enable = start || (state != STATE_IDLE);

  dvm_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  dvm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  // SEQUENCER
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      element     <= 3'd0;
      address     <= 8'd0;
      phase       <= 1'b0;
      flush_count <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          state <= STATE_ENABLE;
        end
        STATE_ENABLE: begin
          state   <= STATE_MARCH;
          element <= 3'd0;
          address <= 8'd0;
          phase   <= 1'b0;
        end
        STATE_MARCH: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase   <= 1'b0;
            address <= address + 8'd1;
            if (last_address) begin
              element <= element + 3'd1;
            end
            if (last_op && (element == 3'(LAST_ELEMENT))) begin
              state       <= STATE_FLUSH;
              flush_count <= 2'd0;
            end
          end
        end
        STATE_FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'(FLUSH_CLOCKS - 1)) begin
            state <= STATE_DISABLE;
          end
        end
        STATE_DISABLE: begin
          state <= STATE_FINISH;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BUNDLE OUTPUTS
  // A_BIST_EN rises one clock after the collars clear and before the first BIST_MEN, and falls
  // after BIST_MEN has been low for the whole flush, so the enable never changes beside an access.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en          <= 1'b0;
      bist_men         <= 1'b0;
      bist_wen         <= 1'b0;
      bist_ren         <= 1'b0;
      bist_addr        <= 8'd0;
      bist_write_code  <= BIST_CODE_ZEROS;
      bist_clear       <= 1'b0;
      check_delay      <= 1'b0;
      expect_one       <= 1'b0;
      expect_one_delay <= 1'b0;
      bist_check       <= 1'b0;
      bist_expect_code <= BIST_CODE_ZEROS;
    end else begin
      bist_en          <= (state == STATE_ENABLE) || (state == STATE_MARCH) || (state == STATE_FLUSH);
      bist_men         <= (state == STATE_MARCH);
      bist_wen         <= (state == STATE_MARCH) && write_op;
      bist_ren         <= (state == STATE_MARCH) && read_op;
      bist_addr        <= descending ? ~address : address;
      bist_write_code  <= write_one ? BIST_CODE_ONE : BIST_CODE_ZERO;
      bist_clear       <= (state == STATE_CLEAR);
      check_delay      <= bist_men && bist_ren;
      expect_one       <= read_one;
      expect_one_delay <= expect_one;
      bist_check       <= check_delay;
      bist_expect_code <= expect_one_delay ? BIST_CODE_ONE : BIST_CODE_ZERO;
    end
  end

  // RESULT
  // The last check is compared two clocks after its read and its fail bit settles one clock later,
  // well inside the flush, so the result is taken in the clock that drops the enable.
  assign capture = (state == STATE_DISABLE);

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= bist_fail;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (start) begin
      complete <= 1'b0;
    end else if (capture) begin
      complete <= 1'b1;
    end
  end

  assign busy = (state != STATE_IDLE);

endmodule
