diff --git a/rtl/trsv.sv b/rtl/trsv.sv
index ee3d988..151797c 100644
--- a/rtl/trsv.sv
+++ b/rtl/trsv.sv
@@ -114,7 +114,9 @@ module trsv #(
   logic        response_toggle;
   logic [31:0] response_data;
   logic        start;
+  logic        start_taken;
   logic        busy;
+  logic        ports_closed;
   logic        solving;
   logic        outputting;
   logic [1:0]  load_region;
@@ -159,6 +161,7 @@ module trsv #(
     .response_toggle  (response_toggle),
     .response_data    (response_data),
     .start            (start),
+    .start_taken      (start_taken),
     .busy             (busy),
     .solving          (solving),
     .outputting       (outputting),
@@ -176,6 +179,10 @@ module trsv #(
     .output_done      (output_done)
   );
 
+  // The factor-load, right-hand-side and exchange-in readies are registered from ports_closed, so they are
+  // low from the cycle after the edge that takes a start until the solve's last exchange-out transfer.
+  assign ports_closed = busy | start_taken;
+
   // FACTOR LOAD
   logic [7:0]   load_value_write;
   logic [7:0]   load_value_address;
@@ -193,7 +200,7 @@ module trsv #(
     .fl_valid      (fl_valid),
     .fl_ready      (fl_ready),
     .fl_data       (fl_data),
-    .busy          (busy),
+    .busy          (ports_closed),
     .load_region   (load_region),
     .load_pointer  (load_pointer),
     .load_advance  (load_advance),
@@ -293,7 +300,7 @@ module trsv #(
     .bxo_valid           (bxo_valid),
     .bxo_ready           (bxo_ready),
     .bxo_data            (bxo_data),
-    .busy                (busy),
+    .busy                (ports_closed),
     .solving             (solving),
     .outputting          (outputting),
     .start               (start),
diff --git a/rtl/trsv_csr.sv b/rtl/trsv_csr.sv
index e4298b3..61e11fd 100644
--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -14,6 +14,7 @@ module trsv_csr (
 
   // SOLVE CONTROL
   output logic        start,
+  output logic        start_taken,              // edge that takes a start
   output logic        busy,
   output logic        solving,
   output logic        outputting,
@@ -113,8 +114,9 @@ module trsv_csr (
   assign write_overrun_count = complete & access_write & (access_address == ADDRESS_OVERRUN_COUNT);
 
   // SOLVE STATE
-  // A solve waits four cycles in STARTING, with busy high and the port readies low from the second,
-  // so that every transfer accepted before them has reached its memory when the core sees start.
+  // A solve waits four cycles in STARTING, with busy high, so that every transfer accepted up to the
+  // edge that takes the start has reached its memory when the core sees start. The port readies are
+  // low from the cycle after that edge: start_taken closes them at the edge itself, and busy after it.
   typedef enum logic [1:0] {
     IDLE,
     STARTING,
@@ -133,6 +135,7 @@ module trsv_csr (
   assign outputting = state == OUTPUTTING;
   assign start = (state == STARTING) & (start_wait == LAST_START_WAIT);
   assign go = idle & ((write_ctrl & access_data[0]) | (auto_start & rhs_done));
+  assign start_taken = go;
 
   always_ff @(posedge clk) begin
     if (!rst_clk_n) begin
