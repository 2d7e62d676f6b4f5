source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set reports $::env(STAGE_DIR)

# GLOBAL ROUTE
set_routing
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
# A route that ends with markers gets up to two more passes, which start from its wires.
route_detailed $reports/drc.rpt
for {set pass 0} {$pass < 2} {incr pass} {
    set handle [open $reports/drc.rpt]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
    if {$markers == 0} {
        break
    }
    puts "route: $markers markers left, routing again"
    route_detailed $reports/drc.rpt
}

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $reports/antenna.txt

save_stage
