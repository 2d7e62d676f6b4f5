# Each interface takes its own edge. Horizontal pins are on M4 and vertical ones on M5, which runs over
# the macros.
proc edge_span {edge low high} {
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

set_io_pin_constraint -pin_names [get_ports {fl_*}] -region [edge_span left [expr {$south_top + 6}] [expr {($south_top + $core_top) / 2}]]
set_io_pin_constraint -pin_names [get_ports {rhs_*}] -region [edge_span left [expr {($south_top + $core_top) / 2}] [expr {$core_top - 4}]]
set_io_pin_constraint -pin_names [get_ports {sol_*}] -region [edge_span right [expr {$south_top + 6}] [expr {$core_top - 4}]]
set_io_pin_constraint -pin_names [get_ports {bxi_* bxo_*}] -region [edge_span top [expr {$core_left + 4}] [expr {$banks_left - 4}]]
set_io_pin_constraint -pin_names [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] -region [edge_span bottom {*}$west_gap]
set_io_pin_constraint -pin_names [get_ports {clk reg_clk rst_n reg_rst_n}] -region [edge_span bottom $index_left $index_right]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region [edge_span bottom {*}$east_gap]
place_pins -hor_layers M4 -ver_layers M5
