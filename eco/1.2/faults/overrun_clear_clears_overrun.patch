deliberate test bug: a write to OVERRUN_COUNT also clears STATUS.OVERRUN, which
must stay until the next solve starts.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -260,6 +260,8 @@
         overrun <= 1'b0;
       end else if (overrun_now) begin
         overrun <= 1'b1;
+      end else if (write_overrun_count) begin
+        overrun <= 1'b0;
       end
       overrun_step <= overrun_now;
       if (write_overrun_count) begin
