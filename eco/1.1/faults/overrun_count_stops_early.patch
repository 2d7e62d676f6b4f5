deliberate test bug: the saturation test is off by one, so OVERRUN_COUNT stops at 0xFFFE
instead of 0xFFFF.

--- a/build/source_1_1/rtl/trsv_csr.sv
+++ b/build/source_1_1/rtl/trsv_csr.sv
@@ -259,7 +259,7 @@
         overrun <= 1'b1;
       end
       overrun_step <= overrun_now;
-      if (overrun_step && overrun_count != 16'hFFFF) begin
+      if (overrun_step && overrun_count != 16'hFFFE) begin
         overrun_count <= overrun_count + 16'd1;
       end
     end
