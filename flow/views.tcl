source flow/load.tcl
read_db $::env(STAGE_IN)
set out $::env(STAGE_DIR)
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)

# CONSTRAINTS AND PARASITICS
# One mode and one corner a session, from constraints without set_driving_cell, so that a view carries
# neither another corner's delays nor the driver's.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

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
