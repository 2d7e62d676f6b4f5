// Simulation model of the factor value macro, pins as in its LEF.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  trsv_single_port_model #(.BITS(128)) u_model (.*);

endmodule
