// Idle is judged at the ports: rst_n high, fl_ready and rhs_ready high (no solve and no output under way),
// and no valid on any streaming port, for the last QUIET_EDGES rising edges of clk.
module trsv_idle_monitor #(
  parameter int QUIET_EDGES = 16
) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic fl_valid,
  input logic fl_ready,
  input logic rhs_valid,
  input logic rhs_ready,
  input logic bxi_valid,
  input logic sol_valid,
  input logic bxo_valid
);

  int quiet_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && fl_ready === 1'b1 && rhs_ready === 1'b1
        && {fl_valid, rhs_valid, bxi_valid, sol_valid, bxo_valid} === 5'b00000) begin
      quiet_edges = quiet_edges < QUIET_EDGES ? quiet_edges + 1 : quiet_edges;
    end else begin
      quiet_edges = 0;
    end
    trsv_memory_pkg::idle = quiet_edges >= QUIET_EDGES;
  end

  always @(test_mode) begin
    trsv_memory_pkg::test_mode = test_mode;
  end

endmodule
