// Check that a memory macro stays disabled in test mode and while the block is idle.
module trsv_memory_quiet (
  input logic       clk,
  input logic [1:0] enable
);

  int edges;  // falling edges of clk since time zero

  always @(negedge clk) begin
    edges <= edges + 1;
  end

  // The bench drives its inputs at the falling edge, so the enables are sampled just after it, as the
  // macro's next rising edge will take them. An unknown enable fails as an asserted one does, under its own
  // message.
  always @(negedge clk) begin
    #0.1;
    if (trsv_memory_pkg::test_mode === 1'b1 && $isunknown(enable)) begin
      $fatal(1, "memory check: %m enable unknown (%b) at falling edge %0d while test_mode is high", enable, edges);
    end
    if (trsv_memory_pkg::test_mode === 1'b1 && enable !== 2'b00) begin
      $fatal(1, "memory check: %m enabled (%b) at falling edge %0d while test_mode is high", enable, edges);
    end
    if (trsv_memory_pkg::idle === 1'b1 && $isunknown(enable)) begin
      $fatal(1, "memory check: %m enable unknown (%b) at falling edge %0d while the block is idle", enable, edges);
    end
    if (trsv_memory_pkg::idle === 1'b1 && enable !== 2'b00) begin
      $fatal(1, "memory check: %m enabled (%b) at falling edge %0d while the block is idle", enable, edges);
    end
  end

endmodule
