deliberate test bug: the saturation test is off by one, so OVERRUN_COUNT stops at 0xFFFE
instead of 0xFFFF.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -264,7 +264,7 @@
       overrun_step <= overrun_now;
       if (write_overrun_count) begin
         overrun_count <= {15'd0, overrun_step};
-      end else if (overrun_step && overrun_count != 16'hFFFF) begin
+      end else if (overrun_step && overrun_count != 16'hFFFE) begin
         overrun_count <= overrun_count + 16'd1;
       end
     end
