source flow/load.tcl
read_db $::env(STAGE_IN)
set out $::env(STAGE_DIR)
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)

# CONSTRAINTS AND PARASITICS
# One mode and one corner a session, from constraints without set_driving_cell, so that a view carries
# neither another corner's delays nor the driver's. The parasitics come first: the constraints name the port
# registers' reference pin when they are read, as the register nearest the mean clock arrival, and that
# arrival must be the routed one. Releases 1.1 and 1.2 were released with the constraints read first, and
# VIEW_CONSTRAINTS_FIRST=1 rebuilds their views as released.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_CONSTRAINTS_FIRST)] && $::env(VIEW_CONSTRAINTS_FIRST) eq "1"} {
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
} else {
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
}

# CLOCK ARRIVAL AT THE PORT REGISTERS
foreach clock {clk reg_clk} {
    puts [format "views: %s mode, %s corner, %s mean arrival at the port registers %.1f ps" \
        $mode $corner $clock [mean_clock_arrival $clock]]
}

# TIMING MODEL
if {$mode eq "func"} {
    write_timing_model -library_name trsv_$corner -cell_name trsv $out/trsv_$corner.lib
}

# ABSTRACT AND CONSTRAINTS
# The constraints are written as the timer holds them, with the reference pins of the built tree.
if {$corner eq "slow"} {
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/trsv.lef
    }
    write_sdc $out/trsv_$mode.sdc
}
