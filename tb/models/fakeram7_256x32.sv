// Simulation model of the block-stream macro, pins as in its LEF.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  trsv_single_port_model #(.BITS(32)) u_model (.*);

endmodule
