diff --git a/rtl/trsv_csr.sv b/rtl/trsv_csr.sv
index 6d22698..d21031c 100644
--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -14,7 +14,7 @@ module trsv_csr (
 
   // SOLVE CONTROL
   output logic        start,
-  output logic        busy,
+  output logic        busy,                     // also high in the cycle that takes a start
   output logic        solving,
   output logic        outputting,
 
@@ -113,8 +113,9 @@ module trsv_csr (
   assign write_overrun_count = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
 
   // SOLVE STATE
-  // A solve waits four cycles in STARTING, with busy high and the port readies low from the second,
-  // so that every transfer accepted before them has reached its memory when the core sees start.
+  // A solve waits four cycles in STARTING, so that every transfer accepted up to the edge that takes the
+  // start has reached its memory when the core sees start. The busy output also covers the cycle that ends
+  // at that edge, so that the port readies, which are registered from it, are low from the next cycle.
   typedef enum logic [1:0] {
     IDLE,
     STARTING,
@@ -126,9 +127,11 @@ module trsv_csr (
   logic [1:0] start_wait;
   logic       auto_start;
   logic       go;
+  logic       active;
 
   assign idle = state == IDLE;
-  assign busy = state != IDLE;
+  assign active = state != IDLE;
+  assign busy = active | go;
   assign solving = state == SOLVING;
   assign outputting = state == OUTPUTTING;
   assign start = (state == STARTING) & (start_wait == LAST_START_WAIT);
@@ -335,7 +338,7 @@ module trsv_csr (
     unique case (access_address)
       ADDRESS_ID: read_value = IDENTIFIER;
       ADDRESS_CTRL: read_value = {30'd0, auto_start, 1'b0};
-      ADDRESS_STATUS: read_value = {24'd0, overrun, error_code_held, error, done, state == STARTING || solving, busy};
+      ADDRESS_STATUS: read_value = {24'd0, overrun, error_code_held, error, done, state == STARTING || solving, active};
       ADDRESS_LOAD: read_value = {18'd0, load_region, 1'b0, load_pointer};
       ADDRESS_SOLVE_CYCLES: read_value = counters_clear ? '0 : solve_cycles;
       ADDRESS_STALL_CYCLES: read_value = counters_clear ? '0 : stall_cycles;
