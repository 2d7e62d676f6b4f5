deliberate test bug: the cycle counters clear at the end of the start wait instead of the edge after the
start, so a solve's first solving cycle is lost from SOLVE_CYCLES.

--- a/build/source_2_0/rtl/trsv_csr.sv
+++ b/build/source_2_0/rtl/trsv_csr.sv
@@ -224,7 +224,7 @@
       solve_cycles <= '0;
       stall_cycles <= '0;
     end else begin
-      counters_clear <= go;
+      counters_clear <= start;
       if (counters_clear) begin
         solve_cycles <= '0;
         stall_cycles <= '0;
