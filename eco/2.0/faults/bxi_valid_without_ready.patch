deliberate test bug: an exchange-in word is taken whenever the valid pin was high, also in a cycle in
which the block did not offer bxi_ready.

--- a/build/source_2_0/rtl/trsv_vector_io.sv
+++ b/build/source_2_0/rtl/trsv_vector_io.sv
@@ -116,7 +116,7 @@
     bxi_pin_data <= bxi_data[41:0];
   end
 
-  assign bxi_pin_valid = bxi_valid_pin & bxi_ready_sent;
+  assign bxi_pin_valid = bxi_valid_pin;
 
   // WRITE ARBITRATION
   // A beat writes two banks in full words and always goes ahead. An exchange word accepted with it
