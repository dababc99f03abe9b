// Single-port 256x64 SRAM with its output register and BIST collar.
module dvm_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bit_mask,                   // bits written, with wen
  output logic [63:0] dout_q,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_write_code,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect_code,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] macro_dout;
  logic [63:0] bist_din;
  logic        read_pending;
  logic        dout_clk;

  // MACRO
  // The BIST port writes whole words, so its bit mask is tied high; A_DLY is tied high as the datasheet asks.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // OUTPUT REGISTER
  // The macro's clock-to-output takes most of the period, so its word is registered with no logic between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_en ? (bist_men && bist_ren) : (men && ren);
    end
  end

  dvm_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_q <= macro_dout;
  end

  // BIST COLLAR
  dvm_bist_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_code  (bist_write_code),
    .check       (bist_check),
    .expect_code (bist_expect_code),
    .clear       (bist_clear),
    .read_data   (dout_q),
    .write_data  (bist_din),
    .fail        (bist_fail)
  );

endmodule
