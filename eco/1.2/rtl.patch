diff --git a/rtl/trsv_csr.sv b/rtl/trsv_csr.sv
index b55e14e..9718848 100644
--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -102,6 +102,7 @@ module trsv_csr (
   logic write_bx_count;
   logic write_bx_list;
   logic write_deadline;
+  logic write_overrun_count;
   logic idle;
 
   assign write_ctrl = complete & access_write & (access_address == ADDRESS_CTRL);
@@ -109,6 +110,7 @@ module trsv_csr (
   assign write_bx_count = complete & access_write & idle & (access_address == ADDRESS_BX_COUNT);
   assign write_bx_list = complete & access_write & idle & (access_address[11:5] == PAGE_BX_LIST);
   assign write_deadline = complete & access_write & (access_address == ADDRESS_DEADLINE);
+  assign write_overrun_count = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
 
   // SOLVE STATE
   // A solve waits four cycles in STARTING, with busy high and the port readies low from the second,
@@ -229,7 +231,8 @@ module trsv_csr (
   // solve of L cycles therefore overruns when DEADLINE is below L. The monitor only reports; the solve
   // goes on. DEADLINE is compared as it stands in each cycle, so a write during a solve applies from
   // the next cycle. The count steps one edge after OVERRUN is set, which keeps the compare and the
-  // incrementer in separate cycles.
+  // incrementer in separate cycles. A write to OVERRUN_COUNT clears it, and a step at the same edge is
+  // counted after the clear, so no overrun is lost.
   logic [15:0] deadline;
   logic        overrun;
   logic        overrun_step;
@@ -259,7 +262,9 @@ module trsv_csr (
         overrun <= 1'b1;
       end
       overrun_step <= overrun_now;
-      if (overrun_step && overrun_count != 16'hFFFF) begin
+      if (write_overrun_count) begin
+        overrun_count <= {15'd0, overrun_step};
+      end else if (overrun_step && overrun_count != 16'hFFFF) begin
         overrun_count <= overrun_count + 16'd1;
       end
     end
@@ -363,8 +368,8 @@ module trsv_csr (
     @(posedge clk) start |=> !start
   );
 
-  overrun_count_steps_only_after_overrun_sets: assert property (
-    @(posedge clk) disable iff (!rst_clk_n) $changed(overrun_count) |-> $past(overrun_step)
+  overrun_count_moves_on_step_or_clear: assert property (
+    @(posedge clk) disable iff (!rst_clk_n) $changed(overrun_count) |-> $past(overrun_step) || $past(write_overrun_count)
   );
 
 endmodule
