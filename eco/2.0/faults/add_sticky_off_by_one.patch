deliberate test bug: the aligned operand's sticky bit also takes the round bit's position when b is
shifted, so some sums round up where they must round to even.

--- a/build/source_2_0/rtl/trsv_fp_add.sv
+++ b/build/source_2_0/rtl/trsv_fp_add.sv
@@ -69,7 +69,7 @@
   assign a_shifted = b_minus_a[7:5] != 3'd0 ? 26'd0 : {a_significand, 2'd0} >> b_minus_a[4:0];
   assign b_shifted = a_minus_b[7:5] != 3'd0 ? 26'd0 : {b_significand, 2'd0} >> a_minus_b[4:0];
   assign a_sticky = !a_zero && {3'd0, a_trailing_zeros} + 8'd3 <= b_minus_a;
-  assign b_sticky = !b_zero && {3'd0, b_trailing_zeros} + 8'd3 <= a_minus_b[7:0];
+  assign b_sticky = !b_zero && {3'd0, b_trailing_zeros} + 8'd2 <= a_minus_b[7:0];
   assign fixed_significand = b_exponent_larger ? b_significand : a_significand;
   assign aligned_shifted = b_exponent_larger ? {a_shifted, a_sticky} : {b_shifted, b_sticky};
 
