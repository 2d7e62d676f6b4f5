// Memory enables held off in test mode and while the block is idle.
module trsv_memory_quiet (
  input logic       clk,
  input logic [1:0] enable
);

  // The enables settle after the falling edge, so they are sampled a little later, before the macro's
  // rising edge takes them.
  always @(negedge clk) begin
    #0.1;
    if (trsv_memory_pkg::test_mode === 1'b1 && enable !== 2'b00) begin
      $fatal(1, "memory check: %m enabled (%b) while test_mode is high", enable);
    end
    if (trsv_memory_pkg::idle === 1'b1 && enable !== 2'b00) begin
      $fatal(1, "memory check: %m enabled (%b) while the block is idle", enable);
    end
  end

endmodule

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

// BINDS
bind trsv_tb trsv_idle_monitor u_idle_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .fl_valid  (fl_valid),
  .fl_ready  (fl_ready),
  .rhs_valid (rhs_valid),
  .rhs_ready (rhs_ready),
  .bxi_valid (bxi_valid),
  .sol_valid (sol_valid),
  .bxo_valid (bxo_valid)
);

bind fakeram_256x128 trsv_memory_quiet u_quiet (.clk (clk), .enable ({ce_in, 1'b0}));
bind fakeram_256x64 trsv_memory_quiet u_quiet (.clk (clk), .enable ({ce_in, 1'b0}));
bind fakeram7_256x32 trsv_memory_quiet u_quiet (.clk (clk), .enable ({ce_in, 1'b0}));
bind fakeregfile_128x64 trsv_memory_quiet u_quiet (.clk (rclk), .enable ({ren_in, wen_in}));
