source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input, and the test muxes hold the SRAM enables off and pass the
# reset inputs straight to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical-only, so their delays carry 10% each way instead of the 5% above.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# COMPUTE CLOCK PORTS
set outside [at_mean_arrival clk]

set clk_inputs [get_ports {fl_valid fl_data[*] rhs_valid rhs_data[*] rhs_last sol_ready bxi_valid bxi_data[*] bxo_ready
                           scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$outside -max 5000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs

set clk_outputs [get_ports {fl_ready rhs_ready sol_valid sol_data[*] sol_last bxi_ready bxo_valid bxo_data[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -max 5000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# REGISTER PORT CLOCK PORTS
set outside [at_mean_arrival reg_clk]

set_input_delay {*}$outside -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

# RESETS
# Both reset inputs are asynchronous in function, and in shift they reach the flops through the test muxes.
# One compute period bounds every path from them in place of a port budget.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The tester holds the resets still while it shifts, and in function a synchronizer takes them, so their hold
# is not checked.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT HANDSHAKE
# No chain mixes the clocks, so the only paths between them are those of the handshake, as in function.
# One compute period bounds each of them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a hold check between them has no fixed edge to refer to.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
