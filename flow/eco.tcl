source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set reports $::env(STAGE_DIR)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
# ECO_REPAIR is hold (the default) or setup. ECO_NEW_CELLS, where given, lists the only cells that the
# repair may size: release 1.1's rounds hold release 1.0's cells as they are.
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "hold"}]
set new_cells_file [expr {[info exists ::env(ECO_NEW_CELLS)] ? $::env(ECO_NEW_CELLS) : ""}]

# PARASITICS
# Repair starts from the last stage's extraction, read once for each corner.
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

set_case_analysis 0 [get_ports scan_en]
report_summary $reports/summary_before.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/hold_before.txt
unset_case_analysis [get_ports scan_en]

# CELLS THAT MAY CHANGE
set changeable {}
if {$new_cells_file ne ""} {
    set names [open $new_cells_file]
    foreach name [split [string trim [read $names]] \n] {
        dict set changeable $name 1
    }
    close $names
}

# CELLS AND NETS BEFORE THE REPAIR
remove_fillers
set cells_before [cell_states]
if {$new_cells_file ne ""} {
    foreach inst [$block getInsts] {
        if {![dict exists $changeable [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
set pins_before [net_pin_counts]

# REPAIR
# The hold margin covers the gap between this timer and sign-off's, which read up to 2.5 ps more hold on
# the paths from input ports. ECO_HOLD_OPTIONS holds what the repair takes beyond these.
set_routing
global_route -start_incremental
if {$repair eq "setup"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
} else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
}
legalize_changed $cells_before

# TOUCHED NETS
# A net is routed again when it gained or lost a pin, or when one of its cells is new, resized or moved.
set touched [nets_with_new_pins $pins_before]
set changed {}
foreach inst [$block getInsts] {
    if {[unchanged $inst $cells_before]} {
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
set violations [route_touched $touched $reports/drc.rpt]

# FILL, VIEWS AND REPORTS
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
fill_rows
write_routed $out
report_routed $reports

if {$new_cells_file ne ""} {
    set names [open $out/new_cells.txt w]
    set added [lmap name $changed {expr {[dict exists $cells_before $name] ? [continue] : $name}}]
    puts $names [join [lsort -unique [concat [dict keys $changeable] $added]] \n]
    close $names
}

set summary [open $reports/summary.txt a]
puts $summary "ECO: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
puts $summary "router violations: $violations"
close $summary
