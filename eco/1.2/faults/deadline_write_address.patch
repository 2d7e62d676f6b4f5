deliberate test bug: the DEADLINE write is decoded at OVERRUN_COUNT's address (0x00A), so
writes to 0x009 are lost and writes to 0x00A set DEADLINE.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -109,7 +109,7 @@
   assign write_load = complete & access_write & (access_address == ADDRESS_LOAD);
   assign write_bx_count = complete & access_write & idle & (access_address == ADDRESS_BX_COUNT);
   assign write_bx_list = complete & access_write & idle & (access_address[11:5] == PAGE_BX_LIST);
-  assign write_deadline = complete & access_write & (access_address == ADDRESS_DEADLINE);
+  assign write_deadline = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
   assign write_overrun_count = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
 
   // SOLVE STATE
