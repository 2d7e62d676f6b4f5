source flow/load.tcl
read_db $::env(STAGE_IN)
set out $::env(STAGE_DIR)
set corner $::env(CORNERS)

# TIMING MODEL
# One corner a session, from the constraints without set_driving_cell, so that a view carries neither
# the other corner's delays nor the driver's.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name trsv_$corner -cell_name trsv $out/trsv_$corner.lib

# ABSTRACT AND CONSTRAINTS
# The constraints are written as the timer holds them, with the reference pins of the built tree.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/trsv.lef
    write_sdc $out/trsv.sdc
}
