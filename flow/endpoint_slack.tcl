# Worst setup path to each endpoint under SLACK_BOUND ps at the slow corner, in functional mode with
# scan_en held: slack, startpoint, endpoint, logic depth and the path's cell delay, one path a line.
source flow/load.tcl
read_db $::env(STAGE_IN)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_constraints
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

set out [open $::env(SLACK_OUT) w]
puts $out "# slack_ps start end cells data_arrival_ps"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_BOUND)] {
    set points [get_property $path points]
    set cells 0
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
        }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.1f %s %s %d %.1f" [get_property $path slack] $start $end $cells [get_property $path arrival]]
}
close $out
