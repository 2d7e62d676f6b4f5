// Pipelined sum of the lane products in a fixed binary tree.
module trsv_adder_tree #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] product [LANES],
  output logic [31:0] sum
);

  logic        gated_clk;
  logic [31:0] node [1:2*LANES-1];          // node n adds nodes 2n and 2n+1, the lanes are the leaves

  trsv_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    assign node[LANES + l] = product[l];
  end

  for (genvar n = 1; n < LANES; n++) begin : g_node
    trsv_fp_add u_add (
      .clk (gated_clk),
      .a   (node[2 * n]),
      .b   (node[2 * n + 1]),
      .y   (node[n])
    );
  end

  assign sum = node[1];

endmodule
