source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set reports $::env(STAGE_DIR)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# PARASITICS
# Repair starts from the final stage's extraction, read once for each corner.
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

set_case_analysis 0 [get_ports scan_en]
report_summary $reports/summary_before.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/hold_before.txt
unset_case_analysis [get_ports scan_en]

# CELLS AND NETS BEFORE THE REPAIR
# A cell counts as unchanged while its master and location are those it had before the repair.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc unchanged {inst} {
    global cells_before
    set name [$inst getName]
    return [expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]}]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [$net getITermCount]
}

# HOLD REPAIR
# The margin covers the gap between this timer and sign-off's, which read up to 2.5 ps more hold on the
# paths from input ports. ECO_HOLD_OPTIONS holds what the repair takes beyond these.
set_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net is routed again when it gained or lost a pin, or when one of its cells is new, resized or moved.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [$net getITermCount]} {
        dict set touched $name $net
    }
}
set changed 0
foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
        continue
    }
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# DETAILED ROUTE
route_detailed $reports/drc.rpt
set report [open $reports/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

# FILL, VIEWS AND REPORTS
fill_rows
write_routed $out
report_routed $reports
set summary [open $reports/summary.txt a]
puts $summary "ECO: $changed cells new, resized or moved, [dict size $touched] nets routed again"
puts $summary "router violations: $violations"
close $summary
