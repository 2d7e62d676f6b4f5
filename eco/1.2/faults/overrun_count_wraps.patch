deliberate test bug: the saturation test is dropped, so OVERRUN_COUNT wraps from 0xFFFF to 0
instead of stopping at 0xFFFF.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -264,7 +264,7 @@
       overrun_step <= overrun_now;
       if (write_overrun_count) begin
         overrun_count <= {15'd0, overrun_step};
-      end else if (overrun_step && overrun_count != 16'hFFFF) begin
+      end else if (overrun_step) begin
         overrun_count <= overrun_count + 16'd1;
       end
     end
