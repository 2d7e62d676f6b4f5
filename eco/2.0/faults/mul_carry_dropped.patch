deliberate test bug: the carry from the middle product bits into bit 36 is lost in the multiplier's
third stage.

--- a/build/source_2_0/rtl/trsv_fp_mul.sv
+++ b/build/source_2_0/rtl/trsv_fp_mul.sv
@@ -113,7 +113,7 @@
   logic        overflow;
   logic        underflow;
 
-  assign product_top = s2_product_top[10:0] + {10'd0, s2_carry};
+  assign product_top = s2_product_top[10:0];
   assign product = {product_top, s2_product_middle};
   assign top_bit = s2_product_top[11] ^ (s2_carry && s2_top_ones);
 
