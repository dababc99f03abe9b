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

  // NEXT LABELED ROW
  // The first labeled row below total from index on, found in two levels of sixteen groups of
  // sixteen rows. Everything but the choice by index is worked out from the flags and total alone,
  // so that the run tables' enable and address paths, which bound the clock, decode index only once.
  logic [255:0] valid_rows;                // labeled rows below total
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [15:0]  in_group;                  // valid rows of index's group from index on
  logic         in_group_hit;
  logic [3:0]   in_group_position;
  logic [15:0]  later_groups;              // groups after index's group with a valid row
  logic         later_hit;
  logic [3:0]   later_group;
  logic         found;
  logic [7:0]   next_labeled;
  logic         past_rows;                 // total counts beyond the 256 rows, never stored
  logic [8:0]   beyond;                    // row when no valid row remains

  for (genvar position = 0; position < 256; position++) begin : g_valid
    assign valid_rows[position] = read_rows[position] && (9'(position) < total);
  end

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_any[group] = |valid_rows[16 * group +: 16];

    always_comb begin
      group_first[group] = 4'd0;
      for (int position = 15; position >= 0; position--) begin
        if (valid_rows[16 * group + position]) begin
          group_first[group] = 4'(position);
        end
      end
    end
  end

  assign in_group = valid_rows[16 * index[7:4] +: 16] & ({16{1'b1}} << index[3:0]);
  assign in_group_hit = |in_group;
  assign later_groups = group_any & ({16{1'b1}} << index[7:4]) & ~(16'd1 << index[7:4]);
  assign later_hit = |later_groups;

  always_comb begin
    in_group_position = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (in_group[position]) begin
        in_group_position = 4'(position);
      end
    end
    later_group = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (later_groups[group]) begin
        later_group = 4'(group);
      end
    end
  end

  assign found = !index[8] && (in_group_hit || later_hit);
  assign next_labeled = in_group_hit ? {index[7:4], in_group_position} :
                                       {later_group, group_first[later_group]};

  assign past_rows = total > 9'd256;
  assign beyond = past_rows ? 9'd256 : total;
  assign row = overload ? (found ? {1'b0, next_labeled} : beyond) : index;
  assign arrive = flight_2 && read_data[30];
  assign room = ({1'b0, occupancy} + 4'(flight_1) + 4'(flight_2)) < 4'(SLOTS);
  assign read = accept && !start && (overload ? (found || past_rows) : (index != total)) && room;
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
