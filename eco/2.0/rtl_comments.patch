diff --git a/rtl/trsv_csr.sv b/rtl/trsv_csr.sv
index e4298b3..6d22698 100644
--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -246,7 +246,7 @@ module trsv_csr (
   // goes on. DEADLINE is compared as it stands in each cycle, so a write during a solve applies from
   // the next cycle. The count steps one edge after OVERRUN is set, which keeps the compare and the
   // incrementer in separate cycles. A write to OVERRUN_COUNT clears it, and a step at the same edge is
-  // counted after the clear, so no overrun is lost.
+  // counted after the clear.
   logic [15:0] deadline;
   logic        overrun;
   logic        overrun_step;
