source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set out $::env(STAGE_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CELLS AND NETS BEFORE THE SPARES
remove_fillers
set released [cell_states]
set pins_before [net_pin_counts]
set_routing
global_route -start_incremental

# SPARE CELLS
source flow/spares.tcl

# TOUCHED NETS
# Only the spares' tie nets are new, and every placed cell keeps its place.
set touched [nets_with_new_pins $pins_before]
set moved [lmap name [dict keys $released] {expr {[unchanged [$block findInst $name] $released] ? [continue] : $name}}]
if {[llength $moved] > 0} {
    error "spares: placed cells moved or resized: [lrange $moved 0 9]"
}
set violations [route_touched $touched $out/drc.rpt]

# FILL, VIEWS AND REPORTS
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
fill_rows
write_routed $out
report_routed $out

set summary [open $out/summary.txt a]
puts $summary "spares: [llength $spares] spare cells, [dict size $touched] nets routed again"
puts $summary "router violations: $violations"
close $summary
