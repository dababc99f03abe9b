// Compiled with the RTL only, like the run queue checks, because it reads
// the compare lanes inside the design. The testbench holds power_window high
// over the workload's power window.

// COMPARE LANES IN THE POWER WINDOW
// A lane is busy in a clock when it requests its bank, or when its reads of
// the object are done and a lane of the same object, refused its bank port
// by a front write or a retirement read, still reads. In any other clock
// the lane has no work, and the first such clock fails the run.
module lane_busy_check #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic             start,      // the lanes take a new object in the next clock
  input logic [LANES-1:0] request,
  input logic [LANES-1:0] grant
);

  int clocks = 0;
  int busy = 0;
  int reads = 0;
  int refused = 0;
  int waits = 0;
  int idle = 0;
  int objects = 0;
  bit object_refused = 1'b0;      // a lane of the current object was refused

  always @(posedge clk) begin
    bit refused_by_now;
    refused_by_now = object_refused || |(request & ~grant);
    if (rst_n && elbaite_dvm_tb.power_window) begin
      clocks++;
      objects += int'(start);
      for (int lane = 0; lane < LANES; lane++) begin
        if (request[lane]) begin
          busy++;
          if (grant[lane])
            reads++;
          else
            refused++;
        end else if (|request && refused_by_now) begin
          busy++;
          waits++;
        end else begin
          idle++;
          if (idle == 1) begin
            $error("POWER WINDOW lane %0d has no object in clock %0d of the window", lane, clocks);
            elbaite_dvm_tb.fail($sformatf("compare lane %0d has no object in clock %0d of the power window",
                                          lane, clocks));
          end
        end
      end
    end
    object_refused = refused_by_now && !start;
  end

  always @(negedge elbaite_dvm_tb.power_window) begin
    $display("POWER WINDOW %0d clocks, %0d objects started: of %0d lane clocks %0d read, %0d refused, %0d waited for a refused lane, %0d idle",
             clocks, objects, LANES * clocks, reads, refused, waits, idle);
    $display("FIGURE lane_busy_clocks %0d", busy);
    $display("FIGURE lane_read_clocks %0d", reads);
    if (clocks == 0)
      elbaite_dvm_tb.fail("the power window holds no clock");
  end

  final
    if (elbaite_dvm_tb.test_name == "workload" && clocks == 0)
      $error("POWER WINDOW never opened in the workload run");

endmodule

bind dvm_correlator lane_busy_check #(
  .LANES (LANES)
) u_lane_busy_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .start   (start),
  .request (lane_request),
  .grant   (lane_grant)
);
