source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS AND CONSTRAINTS
# The parasitics come first. The constraints choose the port registers' reference pin as they are read, as
# the register nearest the mean clock arrival, and only the routed arrival matches sign-off's choice.
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}
read_constraints
set_case_analysis 0 [get_ports scan_en]
report_summary $out/summary_before.txt

proc worst_slack {} {
    return [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner slow -path_delay max] {get_property $path slack}]]
}

# The timer gives one path for each path group, so the worst of them is taken.
proc setup_slack {endpoint} {
    return [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner slow -path_delay max -to $endpoint] {get_property $path slack}]]
}

# CELLS ON INPUT PORT PATHS
# Where an input port's path keeps less than SETUP_KEEP of setup slack, its RVT and LVT cells go faster, a
# threshold at a time and a cell at a time from the port. A swap stays only while every path through the
# cell keeps HOLD_KEEP of hold slack, because the hold buffers on these paths serve the fast corner's 0 ps
# minimum delay. The footprint and pins stay, so no wire changes.
set setup_keep $::env(SETUP_KEEP)
set hold_keep $::env(HOLD_KEEP)
set faster_tag {R L L SL}
set worst_before [worst_slack]
set swapped {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_keep] {
    if {[get_property [get_property $path startpoint] is_port] != 1} {
        continue
    }
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        if {[setup_slack $endpoint] >= $setup_keep} {
            break
        }
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port] == 1} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
            continue
        }
        while {[regexp {^(.*_ASAP7_75t_)(R|L)$} [set master [[$inst getMaster] getName]] -> base tag]
                && [setup_slack $endpoint] < $setup_keep} {
            $inst swapMaster [$db findMaster $base[dict get $faster_tag $tag]]
            set hold [get_property $pin slack_min]
            if {$hold < $hold_keep} {
                $inst swapMaster [$db findMaster $master]
                break
            }
            lappend swapped "[$inst getName] $master [[$inst getMaster] getName] hold [format %.1f $hold] ps"
        }
    }
}
foreach line $swapped {
    puts "ports: $line"
}
puts [format "ports: %d cells one threshold faster, worst setup slack %.1f ps before and %.1f ps after" \
    [llength $swapped] $worst_before [worst_slack]]

# VIEWS AND REPORTS
# The wires are as they were, so the extraction of the stage before stays valid.
save_stage
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/trsv.v
file copy -force [file rootname $::env(STAGE_IN)].spef $out/trsv.spef
report_routed $out
set summary [open $out/summary.txt a]
puts $summary "ECO: [llength $swapped] cells one threshold faster on input port paths, no net routed again"
close $summary
