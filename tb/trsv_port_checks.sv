// Protocol checks on the ports of the solve engine.
`timescale 1ns / 1ps

module trsv_port_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         fl_valid,
  input logic         fl_ready,
  input logic [127:0] fl_data,
  input logic         rhs_valid,
  input logic         rhs_ready,
  input logic [127:0] rhs_data,
  input logic         rhs_last,
  input logic         sol_valid,
  input logic         sol_ready,
  input logic [127:0] sol_data,
  input logic         sol_last,
  input logic         bxi_valid,
  input logic         bxi_ready,
  input logic [63:0]  bxi_data,
  input logic         bxo_valid,
  input logic         bxo_ready,
  input logic [63:0]  bxo_data,
  input logic         reg_req,
  input logic         reg_we,
  input logic [11:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  localparam int REPORT_LIMIT = 20;
  localparam int RESET_SETTLE = 4;          // edges for a synchronized reset to reach the ports

  int violations = 0;
  int compute_reset_edges = 0;
  int register_reset_edges = 0;

  task automatic violation(input string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("%0.3f ns: protocol: %s", $realtime, message);
    end
  endtask

  // SOLUTION AND EXCHANGE OUT
  a_sol_held: assert property (@(posedge clk) disable iff (!rst_n)
    sol_valid && !sol_ready |=> sol_valid && $stable(sol_data) && $stable(sol_last))
    else violation("sol_valid dropped or sol_data changed before sol_ready");

  a_bxo_held: assert property (@(posedge clk) disable iff (!rst_n)
    bxo_valid && !bxo_ready |=> bxo_valid && $stable(bxo_data))
    else violation("bxo_valid dropped or bxo_data changed before bxo_ready");

  a_outputs_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({fl_ready, rhs_ready, bxi_ready, sol_valid, bxo_valid}))
    else violation("unknown ready or valid");

  a_sol_known: assert property (@(posedge clk) disable iff (!rst_n)
    sol_valid |-> !$isunknown({sol_data, sol_last}))
    else violation("unknown sol_data with sol_valid");

  a_bxo_known: assert property (@(posedge clk) disable iff (!rst_n)
    bxo_valid |-> !$isunknown(bxo_data))
    else violation("unknown bxo_data with bxo_valid");

  // BENCH DRIVERS
  a_fl_held: assert property (@(posedge clk) disable iff (!rst_n)
    fl_valid && !fl_ready |=> fl_valid && $stable(fl_data))
    else violation("bench dropped fl_valid or changed fl_data before fl_ready");

  a_rhs_held: assert property (@(posedge clk) disable iff (!rst_n)
    rhs_valid && !rhs_ready |=> rhs_valid && $stable(rhs_data) && $stable(rhs_last))
    else violation("bench dropped rhs_valid or changed rhs_data before rhs_ready");

  a_bxi_held: assert property (@(posedge clk) disable iff (!rst_n)
    bxi_valid && !bxi_ready |=> bxi_valid && $stable(bxi_data))
    else violation("bench dropped bxi_valid or changed bxi_data before bxi_ready");

  // REGISTER HANDSHAKE
  a_ack_with_req: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    $rose(reg_ack) |-> $past(reg_req))
    else violation("reg_ack rose without reg_req");

  a_ack_drops: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    !reg_req |=> !reg_ack)
    else violation("reg_ack still high in the cycle after reg_req fell");

  a_ack_kept: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    $fell(reg_ack) |-> !$past(reg_req))
    else violation("reg_ack fell while reg_req was high");

  a_rdata_stable: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    reg_ack && $past(reg_ack) |-> $stable(reg_rdata))
    else violation("reg_rdata changed while reg_ack was high");

  a_ack_known: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    !$isunknown(reg_ack) && (!reg_ack || !$isunknown(reg_rdata)))
    else violation("unknown reg_ack or reg_rdata");

  // The host drops reg_req at the falling edge after reg_ack rises, so the next rising edge
  // may see reg_ack high and reg_req already low.
  a_req_held: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    reg_req && !reg_ack |=> reg_ack || (reg_req && $stable({reg_we, reg_addr, reg_wdata})))
    else violation("bench dropped reg_req or changed the request before reg_ack");

  // PORTS IN RESET
  always @(posedge clk) begin
    if (rst_n) begin
      compute_reset_edges = 0;
    end else begin
      compute_reset_edges++;
      if (compute_reset_edges >= RESET_SETTLE && (fl_ready || rhs_ready || bxi_ready || sol_valid || bxo_valid)) begin
        violation($sformatf("rst_n low for %0d cycles, ready or valid high: fl_ready %b rhs_ready %b bxi_ready %b sol_valid %b bxo_valid %b",
                            compute_reset_edges, fl_ready, rhs_ready, bxi_ready, sol_valid, bxo_valid));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      register_reset_edges = 0;
    end else begin
      register_reset_edges++;
      if (register_reset_edges >= RESET_SETTLE && reg_ack) begin
        violation($sformatf("reg_rst_n low for %0d cycles, reg_ack high", register_reset_edges));
      end
    end
  end

endmodule
