diff --git a/constraints/trsv_func.sdc b/constraints/trsv_func.sdc
index 22430f5..533b0cd 100644
--- a/constraints/trsv_func.sdc
+++ b/constraints/trsv_func.sdc
@@ -1,7 +1,7 @@
 source /opt/signoff/sdc.tcl
 
 # CLOCKS
-create_clock -name clk -period 833 [get_ports clk]
+create_clock -name clk -period 769 [get_ports clk]
 create_clock -name reg_clk -period 10000 [get_ports reg_clk]
 set_clock_uncertainty -setup 25 [all_clocks]
 set_clock_uncertainty -hold 10 [all_clocks]
@@ -53,11 +53,11 @@ set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
 set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
-set_input_delay {*}$outside -max 416.5 [get_ports {scan_en test_mode}]
+set_input_delay {*}$outside -max 384.5 [get_ports {scan_en test_mode}]
 set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
-set_input_delay {*}$outside -max 416.5 $scan_clk_in
+set_input_delay {*}$outside -max 384.5 $scan_clk_in
 set_input_delay {*}$outside -min 0 $scan_clk_in
-set_output_delay {*}$outside -max 416.5 $scan_clk_out
+set_output_delay {*}$outside -max 384.5 $scan_clk_out
 set_output_delay {*}$outside -min 0 $scan_clk_out
 
 # REGISTER PORT CLOCK PORTS
@@ -76,7 +76,7 @@ set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
 # RESETS
 # Both reset inputs are asynchronous and enter each domain through a two-flop synchronizer, so they get a
 # bound of one compute period in place of a port budget.
-set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
+set_max_delay 769 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
 # A synchronizer's first stage may go metastable, so hold on the raw reset inputs is not checked.
 set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
 
@@ -84,8 +84,8 @@ set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
 # The request and response toggles cross through two-flop synchronizers, and the address, write data and
 # read data stay stable until the synchronized toggle has selected them. One compute period bounds every
 # path between the clocks, so the held words settle before the toggle that qualifies them arrives.
-set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
-set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
+set_max_delay 769 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
+set_max_delay 769 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
 # The clocks are asynchronous, so a hold check between them has no fixed edge to refer to.
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
diff --git a/constraints/trsv_shift.sdc b/constraints/trsv_shift.sdc
index a2c80ff..a4a7525 100644
--- a/constraints/trsv_shift.sdc
+++ b/constraints/trsv_shift.sdc
@@ -53,7 +53,7 @@ set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*] scan_out[15
 # RESETS
 # Both reset inputs are asynchronous in function, and in shift they reach the flops through the test muxes.
 # One compute period bounds every path from them in place of a port budget.
-set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
+set_max_delay 769 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
 # The tester holds the resets still while it shifts, and in function a synchronizer takes them, so their hold
 # is not checked.
 set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
@@ -61,8 +61,8 @@ set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
 # REGISTER PORT HANDSHAKE
 # No chain mixes the clocks, so the only paths between them are those of the handshake, as in function.
 # One compute period bounds each of them.
-set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
-set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
+set_max_delay 769 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
+set_max_delay 769 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
 # The clocks are asynchronous, so a hold check between them has no fixed edge to refer to.
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
diff --git a/design.json b/design.json
index 862a55e..d0236b3 100644
--- a/design.json
+++ b/design.json
@@ -25,8 +25,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.833,
-      "target_ns": 0.833
+      "period_ns": 0.769,
+      "target_ns": 0.769
     },
     {
       "port": "reg_clk",
