deliberate test bug: OVERRUN is not cleared when a solve starts, so a solve that meets its
budget after one that overran still shows OVERRUN.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -251,7 +251,7 @@
       overrun_count <= '0;
     end else begin
       if (go) begin
-        overrun <= 1'b0;
+        overrun <= overrun;
       end else if (overrun_now) begin
         overrun <= 1'b1;
       end
