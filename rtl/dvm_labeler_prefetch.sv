// Reader of the previous line's run table, five runs ahead of the merge engine.
module dvm_labeler_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        start,               // a new previous line begins
  input  logic [8:0]  start_count,         // runs stored for it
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

  // READS
  logic [8:0] total;
  logic [8:0] index;
  logic       flight_1;
  logic       flight_2;
  logic [2:0] occupancy;
  logic       room;
  logic       arrive;
  logic       index_clk;

  assign arrive = flight_2 && read_data[30];
  assign room = ({1'b0, occupancy} + 4'(flight_1) + 4'(flight_2)) < 4'(SLOTS);
  assign read = accept && !start && (index != total) && room;
  assign read_address = index[7:0];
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
    .enable      (start || read || !accept),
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
      index <= index + 9'd1;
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
