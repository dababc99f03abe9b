// Core reset with asynchronous assertion and release after two clock edges.
module dvm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan drives the reset pin directly, so the synchronizer is bypassed in test
  sg13g2_mux2_1 u_bypass (
    .A0 (stage_2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
