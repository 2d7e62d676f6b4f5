deliberate test bug: DEADLINE is written only while the block is idle, so a write during a
solve is lost instead of applying to the solve under way.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -109,7 +109,7 @@
   assign write_load = complete & access_write & (access_address == ADDRESS_LOAD);
   assign write_bx_count = complete & access_write & idle & (access_address == ADDRESS_BX_COUNT);
   assign write_bx_list = complete & access_write & idle & (access_address[11:5] == PAGE_BX_LIST);
-  assign write_deadline = complete & access_write & (access_address == ADDRESS_DEADLINE);
+  assign write_deadline = complete & access_write & idle & (access_address == ADDRESS_DEADLINE);
   assign write_overrun_count = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
 
   // SOLVE STATE
