// Pattern expansion and sticky compare for one SRAM under BIST.
module dvm_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       write_code,
  input  logic             check,
  input  logic [1:0]       expect_code,
  input  logic             clear,
  input  logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] write_data,
  output logic             fail
);

  logic [WIDTH-1:0] expect_data;
  logic             mismatch;

  // PATTERN EXPANSION
  always_comb begin
    case (write_code)
      2'd0:    write_data = '0;
      2'd1:    write_data = '1;
      2'd2:    write_data = {(WIDTH/2){2'b01}};
      default: write_data = {(WIDTH/2){2'b10}};
    endcase
  end

  always_comb begin
    case (expect_code)
      2'd0:    expect_data = '0;
      2'd1:    expect_data = '1;
      2'd2:    expect_data = {(WIDTH/2){2'b01}};
      default: expect_data = {(WIDTH/2){2'b10}};
    endcase
  end

  // STICKY COMPARE
  assign mismatch = check && (read_data != expect_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
