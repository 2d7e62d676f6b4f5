source flow/load.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set reports $::env(STAGE_DIR)

# GLOBAL ROUTE
# Signals and clocks stay on M7 and below, because M8 and M9 carry the supply mesh alone.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
regexp {^(\S+)-(\S+)$} $::env(SIGNAL_LAYERS) -> bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/drc.rpt -verbose 1

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $reports/antenna.txt

save_stage
