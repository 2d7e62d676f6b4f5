deliberate test bug: the clear is done one clk edge after the edge that serves the
write, so it meets a step one edge too late.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -238,6 +238,7 @@
   logic        overrun_step;
   logic [15:0] overrun_count;
   logic        overrun_now;
+  logic        clear_late;
 
   assign overrun_now = solving & ~overrun & (deadline != 16'd0)
                        & ((solve_cycles[31:16] != 16'd0) | (solve_cycles[15:0] >= deadline));
@@ -262,7 +263,8 @@
         overrun <= 1'b1;
       end
       overrun_step <= overrun_now;
-      if (write_overrun_count) begin
+      clear_late <= write_overrun_count;
+      if (clear_late) begin
         overrun_count <= {15'd0, overrun_step};
       end else if (overrun_step && overrun_count != 16'hFFFF) begin
         overrun_count <= overrun_count + 16'd1;
