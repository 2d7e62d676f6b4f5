source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints

fill_rows
write_routed $::env(STAGE_DIR)
report_routed $::env(STAGE_DIR)
