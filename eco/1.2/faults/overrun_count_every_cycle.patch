deliberate test bug: the count steps on every overrunning cycle, not once a solve, because
the overrun condition no longer waits for OVERRUN to be clear.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -234,7 +234,7 @@
   logic [15:0] overrun_count;
   logic        overrun_now;
 
-  assign overrun_now = solving & ~overrun & (deadline != 16'd0)
+  assign overrun_now = solving & (deadline != 16'd0)
                        & ((solve_cycles[31:16] != 16'd0) | (solve_cycles[15:0] >= deadline));
 
   always_ff @(posedge clk) begin
