source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set repair $::env(ECO_REPAIR)

foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

set_case_analysis 0 [get_ports scan_en]
report_summary $out/summary_before.txt
unset_case_analysis [get_ports scan_en]

# CELLS THAT MAY CHANGE
# Release 1.0's cells are held in place and size. Only the cells that the ECO added may be sized, and new
# buffers may go anywhere.
set changeable {}
set names [open $::env(ECO_NEW_CELLS)]
foreach name [split [string trim [read $names]] \n] {
    dict set changeable $name 1
}
close $names

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    if {![dict exists $changeable [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [$net getITermCount]
}

# REPAIR
set_routing
global_route -start_incremental
if {$repair eq "setup"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
} else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
proc unchanged {inst} {
    global cells_before
    set name [$inst getName]
    return [expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]}]
}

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
set changed {}
foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
        continue
    }
    lappend changed [$inst getName]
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
route_detailed $out/drc.rpt
set report [open $out/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

# FILL, VIEWS AND REPORTS
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
fill_rows
write_routed $out
report_routed $out

set names [open $out/new_cells.txt w]
puts $names [join [lsort -unique [concat [dict keys $changeable] [lmap name $changed {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]] \n]
close $names

set summary [open $out/summary.txt a]
puts $summary "ECO $repair repair: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
puts $summary "router violations: $violations"
close $summary
