deliberate test bug: a clear sets the count to 0 even where it meets a step, so the
overrun counted at the clear's edge is lost (0 instead of 1).

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -263,7 +263,7 @@
       end
       overrun_step <= overrun_now;
       if (write_overrun_count) begin
-        overrun_count <= {15'd0, overrun_step};
+        overrun_count <= 16'd0;
       end else if (overrun_step && overrun_count != 16'hFFFF) begin
         overrun_count <= overrun_count + 16'd1;
       end
