diff --git a/rtl/trsv_csr.sv b/rtl/trsv_csr.sv
index b489f1f..b55e14e 100644
--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -47,6 +47,8 @@ module trsv_csr (
   localparam logic [11:0] ADDRESS_ERROR_BEAT = 12'h006;
   localparam logic [11:0] ADDRESS_SOLVE_COUNT = 12'h007;
   localparam logic [11:0] ADDRESS_BX_COUNT = 12'h008;
+  localparam logic [11:0] ADDRESS_DEADLINE = 12'h009;
+  localparam logic [11:0] ADDRESS_OVERRUN_COUNT = 12'h00A;
   localparam logic [6:0]  PAGE_BX_LIST = 7'h02;   // 0x040 to 0x05F
   localparam logic [1:0]  LAST_START_WAIT = 2'd3;
 
@@ -71,7 +73,7 @@ module trsv_csr (
   logic        access_valid;
   logic        access_write;
   logic [11:0] access_address;
-  logic [10:0] access_data;               // no register holds more bits
+  logic [15:0] access_data;               // no register holds more bits
   logic [1:0]  access_region;             // LOAD.REGION
 
   assign capture = rst_clk_n & (request_seen != response_toggle) & ~access_valid;
@@ -89,7 +91,7 @@ module trsv_csr (
     if (capture) begin
       access_write <= request_write;
       access_address <= request_address;
-      access_data <= request_data[10:0];
+      access_data <= request_data[15:0];
       access_region <= request_data[13:12];
     end
   end
@@ -99,12 +101,14 @@ module trsv_csr (
   logic write_load;
   logic write_bx_count;
   logic write_bx_list;
+  logic write_deadline;
   logic idle;
 
   assign write_ctrl = complete & access_write & (access_address == ADDRESS_CTRL);
   assign write_load = complete & access_write & (access_address == ADDRESS_LOAD);
   assign write_bx_count = complete & access_write & idle & (access_address == ADDRESS_BX_COUNT);
   assign write_bx_list = complete & access_write & idle & (access_address[11:5] == PAGE_BX_LIST);
+  assign write_deadline = complete & access_write & (access_address == ADDRESS_DEADLINE);
 
   // SOLVE STATE
   // A solve waits four cycles in STARTING, with busy high and the port readies low from the second,
@@ -219,6 +223,48 @@ module trsv_csr (
     end
   end
 
+  // DEADLINE MONITOR
+  // In a solving cycle whose count of earlier solving cycles (SOLVE_CYCLES) has reached a nonzero
+  // DEADLINE, the solve has overrun: OVERRUN is set and the count of overrunning solves steps once. A
+  // solve of L cycles therefore overruns when DEADLINE is below L. The monitor only reports; the solve
+  // goes on. DEADLINE is compared as it stands in each cycle, so a write during a solve applies from
+  // the next cycle. The count steps one edge after OVERRUN is set, which keeps the compare and the
+  // incrementer in separate cycles.
+  logic [15:0] deadline;
+  logic        overrun;
+  logic        overrun_step;
+  logic [15:0] overrun_count;
+  logic        overrun_now;
+
+  assign overrun_now = solving & ~overrun & (deadline != 16'd0)
+                       & ((solve_cycles[31:16] != 16'd0) | (solve_cycles[15:0] >= deadline));
+
+  always_ff @(posedge clk) begin
+    if (!rst_clk_n) begin
+      deadline <= '0;
+    end else if (write_deadline) begin
+      deadline <= access_data;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_clk_n) begin
+      overrun <= 1'b0;
+      overrun_step <= 1'b0;
+      overrun_count <= '0;
+    end else begin
+      if (go) begin
+        overrun <= 1'b0;
+      end else if (overrun_now) begin
+        overrun <= 1'b1;
+      end
+      overrun_step <= overrun_now;
+      if (overrun_step && overrun_count != 16'hFFFF) begin
+        overrun_count <= overrun_count + 16'd1;
+      end
+    end
+  end
+
   // FACTOR LOAD POINTER
   // A register write wins over an advance in the same cycle.
   logic [10:0] wrap_mask;
@@ -270,13 +316,15 @@ module trsv_csr (
     unique case (access_address)
       ADDRESS_ID: read_value = IDENTIFIER;
       ADDRESS_CTRL: read_value = {30'd0, auto_start, 1'b0};
-      ADDRESS_STATUS: read_value = {25'd0, error_code_held, error, done, state == STARTING || solving, busy};
+      ADDRESS_STATUS: read_value = {24'd0, overrun, error_code_held, error, done, state == STARTING || solving, busy};
       ADDRESS_LOAD: read_value = {18'd0, load_region, 1'b0, load_pointer};
       ADDRESS_SOLVE_CYCLES: read_value = solve_cycles;
       ADDRESS_STALL_CYCLES: read_value = stall_cycles;
       ADDRESS_ERROR_BEAT: read_value = {21'd0, error_beat_held};
       ADDRESS_SOLVE_COUNT: read_value = {16'd0, solve_count};
       ADDRESS_BX_COUNT: read_value = {26'd0, exchange_count};
+      ADDRESS_DEADLINE: read_value = {16'd0, deadline};
+      ADDRESS_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
       default: begin
         if (access_address[11:5] == PAGE_BX_LIST) begin
           read_value = {22'd0, exchange_list[access_address[4:0]]};
@@ -315,4 +363,8 @@ module trsv_csr (
     @(posedge clk) start |=> !start
   );
 
+  overrun_count_steps_only_after_overrun_sets: assert property (
+    @(posedge clk) disable iff (!rst_clk_n) $changed(overrun_count) |-> $past(overrun_step)
+  );
+
 endmodule
