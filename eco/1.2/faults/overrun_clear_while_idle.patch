deliberate test bug: OVERRUN_COUNT is cleared only while the block is idle, so a
clear written during a solve is lost.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -110,7 +110,7 @@
   assign write_bx_count = complete & access_write & idle & (access_address == ADDRESS_BX_COUNT);
   assign write_bx_list = complete & access_write & idle & (access_address[11:5] == PAGE_BX_LIST);
   assign write_deadline = complete & access_write & (access_address == ADDRESS_DEADLINE);
-  assign write_overrun_count = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
+  assign write_overrun_count = complete & access_write & idle & (access_address == ADDRESS_OVERRUN_COUNT);
 
   // SOLVE STATE
   // A solve waits four cycles in STARTING, with busy high and the port readies low from the second,
