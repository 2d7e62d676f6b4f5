deliberate test bug: the deadline compare is strict (> for >=), so a solve of L cycles
with DEADLINE at L - 1 meets its budget instead of overrunning in its last cycle.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -235,7 +235,7 @@
   logic        overrun_now;
 
   assign overrun_now = solving & ~overrun & (deadline != 16'd0)
-                       & ((solve_cycles[31:16] != 16'd0) | (solve_cycles[15:0] >= deadline));
+                       & ((solve_cycles[31:16] != 16'd0) | (solve_cycles[15:0] > deadline));
 
   always_ff @(posedge clk) begin
     if (!rst_clk_n) begin
