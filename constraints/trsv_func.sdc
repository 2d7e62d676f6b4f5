source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off and lets the test muxes pass the functional resets and SRAM enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set_input_delay {*}$outside -max 300 [get_ports {fl_valid fl_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fl_valid fl_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports fl_ready]
set_output_delay {*}$outside -min 0 [get_ports fl_ready]

set_input_delay {*}$outside -max 330 [get_ports {rhs_valid rhs_data[*] rhs_last}]
set_input_delay {*}$outside -min 0 [get_ports {rhs_valid rhs_data[*] rhs_last}]
set_output_delay {*}$outside -max 330 [get_ports rhs_ready]
set_output_delay {*}$outside -min 0 [get_ports rhs_ready]

set_input_delay {*}$outside -max 375 [get_ports sol_ready]
set_input_delay {*}$outside -min 0 [get_ports sol_ready]
set_output_delay {*}$outside -max 375 [get_ports {sol_valid sol_data[*] sol_last}]
set_output_delay {*}$outside -min 0 [get_ports {sol_valid sol_data[*] sol_last}]

set_input_delay {*}$outside -max 540 [get_ports {bxi_valid bxi_data[*] bxo_ready}]
set_input_delay {*}$outside -min 0 [get_ports {bxi_valid bxi_data[*] bxo_ready}]
set_output_delay {*}$outside -max 540 [get_ports {bxi_ready bxo_valid bxo_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bxi_ready bxo_valid bxo_data[*]}]

set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 416.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 416.5 $scan_clk_in
set_input_delay {*}$outside -min 0 $scan_clk_in
set_output_delay {*}$outside -max 416.5 $scan_clk_out
set_output_delay {*}$outside -min 0 $scan_clk_out

# REGISTER PORT CLOCK PORTS
set outside [at_mean_arrival reg_clk]

set_input_delay {*}$outside -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both reset inputs are asynchronous and enter each domain through a two-flop synchronizer, so they get a
# bound of one compute period in place of a port budget.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# A synchronizer's first stage may go metastable, so hold on the raw reset inputs is not checked.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT HANDSHAKE
# The request and response toggles cross through two-flop synchronizers, and the address, write data and
# read data stay stable until the synchronized toggle has selected them. One compute period bounds every
# path between the clocks, so the held words settle before the toggle that qualifies them arrives.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a hold check between them has no fixed edge to refer to.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
