deliberate test bug: with equal exponents the adder never exchanges the frames, so a difference whose
second operand has the larger fraction comes out negative.

--- a/build/source_2_0/rtl/trsv_fp_add.sv
+++ b/build/source_2_0/rtl/trsv_fp_add.sv
@@ -81,7 +81,7 @@
   logic [26:0] larger_frame;
   logic [26:0] aligned;
 
-  assign fraction_swap = exponents_equal && b[22:0] > a[22:0];
+  assign fraction_swap = 1'b0;
   assign swap = b_exponent_larger || fraction_swap;
   assign larger_frame = fraction_swap ? {b_significand, 3'd0} : {fixed_significand, 3'd0};
   assign aligned = fraction_swap ? {a_significand, 3'd0} : aligned_shifted;
