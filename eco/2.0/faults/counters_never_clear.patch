deliberate test bug: the cycle counters never clear at a start, so SOLVE_CYCLES and STALL_CYCLES
run on from one solve into the next.

--- a/build/source_2_0/rtl/trsv_csr.sv
+++ b/build/source_2_0/rtl/trsv_csr.sv
@@ -224,7 +224,7 @@
       solve_cycles <= '0;
       stall_cycles <= '0;
     end else begin
-      counters_clear <= go;
+      counters_clear <= 1'b0;
       if (counters_clear) begin
         solve_cycles <= '0;
         stall_cycles <= '0;
