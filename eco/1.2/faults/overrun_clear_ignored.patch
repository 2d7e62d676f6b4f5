deliberate test bug: a write to OVERRUN_COUNT is ignored, so the count is never
cleared.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -262,9 +262,7 @@
         overrun <= 1'b1;
       end
       overrun_step <= overrun_now;
-      if (write_overrun_count) begin
-        overrun_count <= {15'd0, overrun_step};
-      end else if (overrun_step && overrun_count != 16'hFFFF) begin
+      if (overrun_step && overrun_count != 16'hFFFF) begin
         overrun_count <= overrun_count + 16'd1;
       end
     end
