deliberate test bug: STATUS bit 7 reads 0, so OVERRUN is never seen at the register port.

--- a/build/source_1_2/rtl/trsv_csr.sv
+++ b/build/source_1_2/rtl/trsv_csr.sv
@@ -312,7 +312,7 @@
     unique case (access_address)
       ADDRESS_ID: read_value = IDENTIFIER;
       ADDRESS_CTRL: read_value = {30'd0, auto_start, 1'b0};
-      ADDRESS_STATUS: read_value = {24'd0, overrun, error_code_held, error, done, state == STARTING || solving, busy};
+      ADDRESS_STATUS: read_value = {24'd0, 1'b0, error_code_held, error, done, state == STARTING || solving, busy};
       ADDRESS_LOAD: read_value = {18'd0, load_region, 1'b0, load_pointer};
       ADDRESS_SOLVE_CYCLES: read_value = solve_cycles;
       ADDRESS_STALL_CYCLES: read_value = stall_cycles;
