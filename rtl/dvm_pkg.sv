// Constants shared by the control units: register map, settings layout, status words, BIST codes.
package dvm_pkg;

  // INTERFACE
  localparam int INTERFACE_VERSION = 2;

  // SETTINGS WORDS
  localparam int SETTINGS_WORDS = 24;          // words 24 to 63 are reserved and not stored

  localparam logic [31:0] SETTINGS_USED [SETTINGS_WORDS] = '{
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,   // front class mask
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,   // rear class mask
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'h0000_FFFF,                                                // front and rear CONF_MIN
    32'h3FFF_3FFF,                                                // front and rear AREA_MIN
    32'h00FF_FFFF,                                                // SKEW_MIN, SKEW_NOM, SKEW_MAX
    32'h0000_0FFF,                                                // MATCH_DIST
    32'h0000_FFFF,                                                // FRONT_WEIGHT, REAR_WEIGHT
    32'h0001_FFFF,                                                // PAIR_MIN
    32'h0003_FFFF,                                                // single-view minimums and enables
    32'h0000_FFFF                                                 // VALVE_DELAY, MARGIN
  };

  // STATUS WORDS
  localparam int STATUS_WORDS = 26;
  localparam int COUNTERS = 22;
  localparam int FAULT_COUNTERS = 14;
  localparam int STATUS_FRONT_LINE = 22;
  localparam int STATUS_REAR_LINE = 23;
  localparam int STATUS_APPLY_LINE = 24;
  localparam int STATUS_RQ_PEAK = 25;
  localparam int RQ_PEAK_BITS = 9;
  localparam int LINE_BITS = 12;

  // Stored bits of each status word, the rest reads 0
  function automatic int status_bits(input int word);
    if (word == STATUS_RQ_PEAK) begin
      return RQ_PEAK_BITS;
    end else if (word >= STATUS_FRONT_LINE) begin
      return LINE_BITS;
    end else begin
      return 16;
    end
  endfunction

  localparam int EVENT_F_RUN_OVERFLOW = 0;
  localparam int EVENT_R_RUN_OVERFLOW = 1;
  localparam int EVENT_F_LABEL_EXHAUSTED = 2;
  localparam int EVENT_R_LABEL_EXHAUSTED = 3;
  localparam int EVENT_F_X_OVERRUN = 4;
  localparam int EVENT_R_X_OVERRUN = 5;
  localparam int EVENT_F_SHORT_LINE = 6;
  localparam int EVENT_R_SHORT_LINE = 7;
  localparam int EVENT_F_EARLY_START = 8;
  localparam int EVENT_R_EARLY_START = 9;
  localparam int EVENT_FT_OVERRUN = 10;
  localparam int EVENT_RQ_FULL = 11;
  localparam int EVENT_WIN_OVERFLOW = 12;
  localparam int EVENT_LATE_REJECT = 13;
  localparam int EVENT_F_SMALL = 14;
  localparam int EVENT_R_SMALL = 15;
  localparam int EVENT_F_OBJECTS = 16;
  localparam int EVENT_R_OBJECTS = 17;
  localparam int EVENT_PAIRS = 18;
  localparam int EVENT_FRONT_ONLY = 19;
  localparam int EVENT_REAR_ONLY = 20;
  localparam int EVENT_REJECTS = 21;

  // AHB-LITE
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // REGISTER ADDRESSES (word index, haddr[11:2])
  localparam logic [9:0] WORD_STATUS_FIRST = 10'h040;
  localparam logic [9:0] WORD_CTRL = 10'h080;
  localparam logic [9:0] WORD_STATUS = 10'h081;
  localparam logic [9:0] WORD_INT_STATUS = 10'h082;
  localparam logic [9:0] WORD_INT_ENABLE = 10'h083;
  localparam logic [9:0] WORD_BIST_RESULT = 10'h084;
  localparam logic [9:0] WORD_PARAMS = 10'h085;

  // CTRL BITS
  localparam int CTRL_COMMIT = 0;
  localparam int CTRL_SNAPSHOT = 1;
  localparam int CTRL_SNAPSHOT_CLEAR = 2;
  localparam int CTRL_BIST_START = 3;
  localparam int CTRL_QUIESCE = 8;

  // INTERRUPT BITS
  localparam int INT_BITS = 5;
  localparam int INT_COMMIT_DONE = 0;
  localparam int INT_SNAPSHOT_DONE = 1;
  localparam int INT_BIST_DONE = 2;
  localparam int INT_CFG_NEEDED = 3;
  localparam int INT_FAULT = 4;

  // BIST PATTERN CODES
  localparam logic [1:0] BIST_CODE_ZEROS = 2'd0;
  localparam logic [1:0] BIST_CODE_ONES = 2'd1;
  localparam logic [1:0] BIST_CODE_0101 = 2'd2;
  localparam logic [1:0] BIST_CODE_1010 = 2'd3;

  // March C- runs on a checkerboard background, so every bit sees both values and
  // neighbouring bits of a word always hold opposite values.
  localparam logic [1:0] BIST_CODE_ZERO = BIST_CODE_0101;
  localparam logic [1:0] BIST_CODE_ONE = BIST_CODE_1010;

endpackage
