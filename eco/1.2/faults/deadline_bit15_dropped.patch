deliberate test bug: write data bit 15 is not captured, so DEADLINE holds at most 0x7FFF.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -91,7 +91,7 @@
     if (capture) begin
       access_write <= request_write;
       access_address <= request_address;
-      access_data <= request_data[15:0];
+      access_data <= {1'b0, request_data[14:0]};
       access_region <= request_data[13:12];
     end
   end
