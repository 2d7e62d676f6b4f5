deliberate test bug: the clear is decoded at DEADLINE's address, so a DEADLINE write
clears the count and an OVERRUN_COUNT write does not.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -110,7 +110,7 @@
   assign write_bx_count = complete & access_write & idle & (access_address == ADDRESS_BX_COUNT);
   assign write_bx_list = complete & access_write & idle & (access_address[11:5] == PAGE_BX_LIST);
   assign write_deadline = complete & access_write & (access_address == ADDRESS_DEADLINE);
-  assign write_overrun_count = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
+  assign write_overrun_count = complete & access_write & (access_address == ADDRESS_DEADLINE);
 
   // SOLVE STATE
   // A solve waits four cycles in STARTING, with busy high and the port readies low from the second,
