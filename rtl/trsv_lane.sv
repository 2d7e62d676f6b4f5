// One multiply lane: operand and value registers, pair select and the multiplier.
module trsv_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] operand,
  input  logic [31:0] pair_value [4],
  input  logic [1:0]  pair,
  output logic [31:0] product
);

  logic        gated_clk;
  logic [31:0] operand_q;
  logic [31:0] value_q;

  trsv_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    operand_q <= operand;
    value_q <= pair_value[pair];
  end

  trsv_fp_mul u_mul (
    .clk (gated_clk),
    .a   (operand_q),
    .b   (value_q),
    .y   (product)
  );

endmodule
