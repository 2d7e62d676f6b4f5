// One instance of the block, every pin on a top-level port of the same name.
module views_top (
  clk, rst_n, reg_clk, reg_rst_n,
  fl_valid, fl_ready, fl_data,
  rhs_valid, rhs_ready, rhs_data, rhs_last,
  sol_valid, sol_ready, sol_data, sol_last,
  bxi_valid, bxi_ready, bxi_data,
  bxo_valid, bxo_ready, bxo_data,
  reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata,
  scan_en, test_mode, scan_in, scan_out
);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input fl_valid;
  output fl_ready;
  input [127:0] fl_data;
  input rhs_valid;
  output rhs_ready;
  input [127:0] rhs_data;
  input rhs_last;
  output sol_valid;
  input sol_ready;
  output [127:0] sol_data;
  output sol_last;
  input bxi_valid;
  output bxi_ready;
  input [63:0] bxi_data;
  output bxo_valid;
  input bxo_ready;
  output [63:0] bxo_data;
  input reg_req;
  input reg_we;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  trsv u_trsv (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .fl_valid(fl_valid), .fl_ready(fl_ready), .fl_data(fl_data),
    .rhs_valid(rhs_valid), .rhs_ready(rhs_ready), .rhs_data(rhs_data), .rhs_last(rhs_last),
    .sol_valid(sol_valid), .sol_ready(sol_ready), .sol_data(sol_data), .sol_last(sol_last),
    .bxi_valid(bxi_valid), .bxi_ready(bxi_ready), .bxi_data(bxi_data),
    .bxo_valid(bxo_valid), .bxo_ready(bxo_ready), .bxo_data(bxo_data),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
