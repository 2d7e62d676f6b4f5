deliberate test bug: the saturation test is dropped, so OVERRUN_COUNT wraps from 0xFFFF to 0
instead of stopping at 0xFFFF.

--- a/build/source_1_1/rtl/trsv_csr.sv
+++ b/build/source_1_1/rtl/trsv_csr.sv
@@ -259,7 +259,7 @@
         overrun <= 1'b1;
       end
       overrun_step <= overrun_now;
-      if (overrun_step && overrun_count != 16'hFFFF) begin
+      if (overrun_step) begin
         overrun_count <= overrun_count + 16'd1;
       end
     end
