// Reader of the previous line's run table, five runs ahead of the merge engine.
module dvm_labeler_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        start,               // a new previous line begins
  input  logic [8:0]  start_count,         // runs stored for it
  input  logic        overload,            // skip the rows of dropped runs
  input  logic        store,               // a run is stored in the line being written
  input  logic [7:0]  store_address,
  input  logic        store_labeled,
  input  logic        store_table,         // table being written, the other one is read
  output logic        read,
  output logic [7:0]  read_address,
  input  logic [30:0] read_data,           // dout_q of the table being read, bit 31 unused
  input  logic        pop,
  input  logic        mark,                // p0 touched by the run at the head
  output logic        p0_valid,
  output logic        p0_touched,
  output logic [10:0] p0_start,
  output logic [10:0] p0_end,
  output logic [7:0]  p0_label,
  output logic        p1_valid,
  output logic [10:0] p1_start,
  output logic        done,                // no run beyond p0 and p1 remains
  output logic        busy
);

  localparam int SLOTS = 5;

  // LABELED ROWS
  // One flag a row of each run table, written with the row, so that in overload the reader goes
  // straight to the next labeled row instead of reading the rows of dropped runs one a clock. Flags
  // beyond the rows stored for a line are left from older lines and never read.
  logic [255:0] labeled_rows_0;
  logic [255:0] labeled_rows_1;
  logic [255:0] read_rows;
  logic [255:0] ahead;                     // labeled rows from index on
  logic [8:0]   next_labeled;
  logic         flags_0_clk;
  logic         flags_1_clk;

  dvm_clock_gate u_flags_0_gate (
    .clk         (clk),
    .enable      (store && !store_table),
    .test_enable (scan_en),
    .gclk        (flags_0_clk)
  );

  dvm_clock_gate u_flags_1_gate (
    .clk         (clk),
    .enable      (store && store_table),
    .test_enable (scan_en),
    .gclk        (flags_1_clk)
  );

  // Written bit by bit rather than as an array, so that the flags stay plain registers.
  for (genvar position = 0; position < 256; position++) begin : g_flag
    always_ff @(posedge flags_0_clk) begin
      if (store_address == 8'(position)) begin
        labeled_rows_0[position] <= store_labeled;
      end
    end

    always_ff @(posedge flags_1_clk) begin
      if (store_address == 8'(position)) begin
        labeled_rows_1[position] <= store_labeled;
      end
    end
  end

  assign read_rows = store_table ? labeled_rows_0 : labeled_rows_1;

  // READS
  logic [8:0] total;
  logic [8:0] index;
  logic [8:0] row;
  logic       flight_1;
  logic       flight_2;
  logic [2:0] occupancy;
  logic       room;
  logic       arrive;
  logic       index_clk;

  assign ahead = index[8] ? '0 : (read_rows & ({256{1'b1}} << index[7:0]));

  always_comb begin
    next_labeled = 9'd256;
    for (int position = 255; position >= 0; position--) begin
      if (ahead[position]) begin
        next_labeled = 9'(position);
      end
    end
  end

  assign row = (overload && (next_labeled < total)) ? next_labeled : (overload ? total : index);
  assign arrive = flight_2 && read_data[30];
  assign room = ({1'b0, occupancy} + 4'(flight_1) + 4'(flight_2)) < 4'(SLOTS);
  assign read = accept && !start && (row != total) && room;
  assign read_address = row[7:0];
  assign done = (index == total) && !flight_1 && !flight_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
    end else begin
      flight_1 <= read;
      flight_2 <= accept && flight_1;
    end
  end

  dvm_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (start || read || (row != index) || !accept),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      index <= '0;
    end else if (!accept) begin
      total <= '0;
      index <= '0;
    end else if (start) begin
      total <= start_count;
      index <= '0;
    end else begin
      index <= read ? row + 9'd1 : row;
    end
  end

  // RUN SLOTS {touched, label, end, start}, slot 0 is p0
  logic [30:0] slot [SLOTS];
  logic [30:0] incoming;
  logic [2:0]  occupancy_next;
  logic        slots_clk;

  assign incoming = {1'b0, read_data[29:0]};
  assign occupancy_next = occupancy - 3'(pop) + 3'(arrive);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (!accept || start) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  dvm_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (pop || arrive || mark),
    .test_enable (scan_en),
    .gclk        (slots_clk)
  );

  for (genvar position = 0; position < SLOTS; position++) begin : g_slot
    logic [30:0] above;
    logic        fill;

    if (position == SLOTS - 1) begin : g_top
      assign above = slot[position];
    end else begin : g_inner
      assign above = slot[position + 1];
    end

    assign fill = arrive && (occupancy_next == 3'(position + 1));

    always_ff @(posedge slots_clk) begin
      if (fill) begin
        slot[position] <= incoming;
      end else if (pop) begin
        slot[position] <= above;
      end else if ((position == 0) && mark) begin
        slot[position] <= {1'b1, slot[position][29:0]};
      end
    end
  end

  assign p0_valid = occupancy != '0;
  assign p1_valid = occupancy > 3'd1;
  assign p0_touched = slot[0][30];
  assign p0_start = slot[0][10:0];
  assign p0_end = slot[0][21:11];
  assign p0_label = slot[0][29:22];
  assign p1_start = slot[1][10:0];
  assign busy = !done || p0_valid;

endmodule
