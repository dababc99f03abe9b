// Run labeler of one view: reject runs, 8-connected blobs and their closed object records.
module dvm_labeler #(
  parameter int VIEW = 0                   // 0 front, 1 rear (mirrored x)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_line_start,
  input  logic [7:0]  in_class,
  input  logic [7:0]  in_conf,
  input  logic        accept,
  input  logic [255:0] held_mask,        // this view's settings in the holding register
  input  logic [7:0]   held_threshold,
  input  logic [13:0]  held_area,
  input  logic        cfg_apply,
  output logic        cfg_pending,
  output logic        obj_valid,
  output logic [63:0] obj_record,
  output logic        closed_valid,
  output logic [11:0] closed_line,
  output logic        line_start_event,
  output logic [11:0] line_number,
  output logic        idle,
  output logic        event_run_overflow,
  output logic        event_label_exhausted,
  output logic        event_x_overrun,
  output logic        event_short_line,
  output logic        event_early_start,
  output logic        event_small,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_write_code,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect_code,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail            // run_table_0, run_table_1, accumulator
);

  // SETTINGS
  logic [255:0] mask;
  logic [7:0]   threshold;
  logic [13:0]  area_min;
  logic         line_begin;
  logic         line_parity;

  dvm_labeler_settings u_settings (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .held_mask      (held_mask),
    .held_threshold (held_threshold),
    .held_area      (held_area),
    .cfg_apply      (cfg_apply),
    .accept         (accept),
    .line_begin     (line_begin),
    .engine_odd     (line_parity),
    .cfg_pending    (cfg_pending),
    .mask           (mask),
    .threshold      (threshold),
    .area_min       (area_min)
  );

  // RUN EXTRACTION
  logic        push;
  logic        push_run;
  logic        push_eol;
  logic [10:0] push_start;
  logic [10:0] push_end;
  logic [7:0]  push_class;
  logic [7:0]  push_score;
  logic        push_wide;
  logic [11:0] wide_area;
  logic        runs_overflow;
  logic        runs_busy;
  logic        frontier_valid;
  logic [11:0] frontier;
  logic        run_open;
  logic [10:0] open_start;
  logic [10:0] open_stop;

  dvm_labeler_runs u_runs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_line_start      (in_line_start),
    .in_class           (in_class),
    .in_conf            (in_conf),
    .accept             (accept),
    .mask               (mask),
    .threshold          (threshold),
    .line_begin         (line_begin),
    .line_start_event   (line_start_event),
    .line_number        (line_number),
    .push               (push),
    .push_run           (push_run),
    .push_eol           (push_eol),
    .push_start         (push_start),
    .push_end           (push_end),
    .push_class         (push_class),
    .push_score         (push_score),
    .push_wide          (push_wide),
    .wide_area          (wide_area),
    .event_run_overflow (runs_overflow),
    .event_x_overrun    (event_x_overrun),
    .event_short_line   (event_short_line),
    .event_early_start  (event_early_start),
    .frontier_valid     (frontier_valid),
    .frontier           (frontier),
    .run_open           (run_open),
    .open_start         (open_start),
    .open_stop          (open_stop),
    .busy               (runs_busy)
  );

  // RUN QUEUE
  logic        head_valid;
  logic        head_run;
  logic        head_eol;
  logic [10:0] head_start;
  logic [10:0] head_end;
  logic [7:0]  head_class;
  logic [7:0]  head_score;
  logic        head_wide;
  logic        fifo_pop;
  logic        fifo_run_done;
  logic        fifo_overflow;
  logic        fifo_empty;
  logic        overload;

  // The queue holds the runs of line n + 1 while the merge engine still finishes line n. At most
  // 145 enter before the engine takes the first of them: line n's end takes up to 289 clocks (256
  // passes of the line before, a drain, two waiting runs and the reader's restart), and runs enter
  // one every two clocks. Past 20 entries, where release 2.0's queue was full, the engine is in
  // overload and keeps up with the scan inside a line, so 150 entries hold every legal stream.
  dvm_labeler_run_fifo #(
    .DEPTH (150),
    .LIMIT (20)
  ) u_run_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept         (accept),
    .push           (push),
    .push_run       (push_run),
    .push_eol       (push_eol),
    .push_start     (push_start),
    .push_end       (push_end),
    .push_class     (push_class),
    .push_score     (push_score),
    .push_wide      (push_wide),
    .pop            (fifo_pop),
    .run_done       (fifo_run_done),
    .head_valid     (head_valid),
    .head_run       (head_run),
    .head_eol       (head_eol),
    .head_start     (head_start),
    .head_end       (head_end),
    .head_class     (head_class),
    .head_score     (head_score),
    .head_wide      (head_wide),
    .event_overflow (fifo_overflow),
    .overload       (overload),
    .empty          (fifo_empty)
  );

  assign event_run_overflow = runs_overflow || fifo_overflow;

  // PREVIOUS LINE READER
  logic        table_select;
  logic        prefetch_start;
  logic [8:0]  run_count;
  logic        table_read;
  logic [7:0]  table_read_address;
  logic [30:0] table_read_data;
  logic [31:0] table_dout_0;
  logic [31:0] table_dout_1;
  logic        prefetch_pop;
  logic        prefetch_mark;
  logic        p0_valid;
  logic        p0_touched;
  logic [10:0] p0_start;
  logic [10:0] p0_end;
  logic [7:0]  p0_label;
  logic        p1_valid;
  logic [10:0] p1_start;
  logic        previous_done;
  logic        prefetch_busy;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_data;

  assign table_read_data = table_select ? table_dout_0[30:0] : table_dout_1[30:0];

  dvm_labeler_prefetch u_prefetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .start        (prefetch_start),
    .start_count  (run_count),
    .overload     (overload),
    .store        (table_write),
    .store_address (table_addr),
    .store_labeled (table_data[30]),
    .store_table  (table_select),
    .read         (table_read),
    .read_address (table_read_address),
    .read_data    (table_read_data),
    .pop          (prefetch_pop),
    .mark         (prefetch_mark),
    .p0_valid     (p0_valid),
    .p0_touched   (p0_touched),
    .p0_start     (p0_start),
    .p0_end       (p0_end),
    .p0_label     (p0_label),
    .p1_valid     (p1_valid),
    .p1_start     (p1_start),
    .done         (previous_done),
    .busy         (prefetch_busy)
  );

  // DISPATCH
  logic        pipe_empty;
  logic        write_waiting;
  logic [1:0]  pending_count;
  logic        e1_valid;
  logic [2:0]  e1_kind;
  logic        e1_first;
  logic        e1_last;
  logic [7:0]  e1_label;
  logic [10:0] e1_start;
  logic [10:0] e1_end;
  logic [7:0]  e1_class;
  logic [7:0]  e1_score;
  logic        e1_wide;
  logic        age;
  logic        finish;
  logic [11:0] previous_line;

  dvm_labeler_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept         (accept),
    .head_valid     (head_valid),
    .head_run       (head_run),
    .head_eol       (head_eol),
    .head_start     (head_start),
    .head_end       (head_end),
    .head_class     (head_class),
    .head_score     (head_score),
    .head_wide      (head_wide),
    .fifo_pop       (fifo_pop),
    .fifo_run_done  (fifo_run_done),
    .push_pending   (push),
    .frontier_valid (frontier_valid),
    .frontier       (frontier),
    .run_open       (run_open),
    .open_start     (open_start),
    .open_stop      (open_stop),
    .p0_valid       (p0_valid),
    .p0_touched     (p0_touched),
    .p0_start       (p0_start),
    .p0_end         (p0_end),
    .p0_label       (p0_label),
    .p1_valid       (p1_valid),
    .p1_start       (p1_start),
    .previous_done  (previous_done),
    .prefetch_pop   (prefetch_pop),
    .prefetch_mark  (prefetch_mark),
    .prefetch_start (prefetch_start),
    .overload       (overload),
    .write_waiting  (write_waiting),
    .pipe_empty     (pipe_empty),
    .pending_count  (pending_count),
    .e1_valid       (e1_valid),
    .e1_kind        (e1_kind),
    .e1_first       (e1_first),
    .e1_last        (e1_last),
    .e1_label       (e1_label),
    .e1_start       (e1_start),
    .e1_end         (e1_end),
    .e1_class       (e1_class),
    .e1_score       (e1_score),
    .e1_wide        (e1_wide),
    .age            (age),
    .finish         (finish),
    .table_select   (table_select),
    .line_parity    (line_parity),
    .previous_line  (previous_line),
    .closed_valid   (closed_valid),
    .closed_line    (closed_line)
  );

  // LABELS
  logic [7:0] lookup_root;
  logic       op_merge;
  logic       op_alloc;
  logic [7:0] op_high;
  logic [7:0] op_low;
  logic       take;
  logic [7:0] take_label;
  logic       release_label;
  logic [7:0] released;
  logic [7:0] free_label;
  logic       free_valid;
  logic       any_used;

  dvm_labeler_labels u_labels (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .lookup_label  (e1_label),
    .lookup_root   (lookup_root),
    .op_merge      (op_merge),
    .op_alloc      (op_alloc),
    .op_high       (op_high),
    .op_low        (op_low),
    .take          (take),
    .take_label    (take_label),
    .release_label (release_label),
    .released      (released),
    .age           (age),
    .free_label    (free_label),
    .free_valid    (free_valid),
    .any_used      (any_used)
  );

  // MERGE PIPELINE
  logic        acc_men;
  logic        acc_wen;
  logic        acc_ren;
  logic [7:0]  acc_addr;
  logic [63:0] acc_din;
  logic [63:0] acc_dout;

  dvm_labeler_pipeline #(
    .VIEW (VIEW)
  ) u_pipeline (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .accept                (accept),
    .e1_valid              (e1_valid),
    .e1_kind               (e1_kind),
    .e1_first              (e1_first),
    .e1_last               (e1_last),
    .e1_start              (e1_start),
    .e1_end                (e1_end),
    .e1_class              (e1_class),
    .e1_score              (e1_score),
    .e1_wide               (e1_wide),
    .wide_area             (wide_area),
    .line_parity           (line_parity),
    .previous_line         (previous_line),
    .finish                (finish),
    .area_min              (area_min),
    .lookup_root           (lookup_root),
    .free_label            (free_label),
    .free_valid            (free_valid),
    .op_merge              (op_merge),
    .op_alloc              (op_alloc),
    .op_high               (op_high),
    .op_low                (op_low),
    .take                  (take),
    .take_label            (take_label),
    .release_label         (release_label),
    .released              (released),
    .acc_men               (acc_men),
    .acc_wen               (acc_wen),
    .acc_ren               (acc_ren),
    .acc_addr              (acc_addr),
    .acc_din               (acc_din),
    .acc_dout              (acc_dout),
    .table_write           (table_write),
    .table_addr            (table_addr),
    .table_data            (table_data),
    .obj_valid             (obj_valid),
    .obj_record            (obj_record),
    .event_label_exhausted (event_label_exhausted),
    .event_small           (event_small),
    .pending_count         (pending_count),
    .write_waiting         (write_waiting),
    .pipe_empty            (pipe_empty),
    .run_count             (run_count)
  );

  assign idle = !any_used && fifo_empty && !runs_busy && pipe_empty && !prefetch_busy && (pending_count == 2'd0);

  // MEMORIES
  // The two run tables swap roles at every line end: one takes the line's runs, the other is read back.
  dvm_sram_256x32 u_run_table_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (table_select ? table_read : table_write),
    .wen              (!table_select && table_write),
    .ren              (table_select && table_read),
    .addr             (table_select ? table_read_address : table_addr),
    .din              (table_data),
    .dout_q           (table_dout_0),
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

  dvm_sram_256x32 u_run_table_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (table_select ? table_write : table_read),
    .wen              (table_select && table_write),
    .ren              (!table_select && table_read),
    .addr             (table_select ? table_addr : table_read_address),
    .din              (table_data),
    .dout_q           (table_dout_1),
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

  dvm_sram_256x64 u_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .men              (acc_men),
    .wen              (acc_wen),
    .ren              (acc_ren),
    .addr             (acc_addr),
    .din              (acc_din),
    .bit_mask         ({64{1'b1}}),
    .dout_q           (acc_dout),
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

endmodule
