source flow/load.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)

# CONSTRAINTS AND PARASITICS
# The mode's own constraints, as sign-off holds them, with the stage's extraction at each corner.
read_sdc constraints/trsv_$mode.sdc
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

# SLACK
set report [open $out w]
puts $report "mode $mode"
foreach {corner side} {slow max slow min fast min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%-5s %-4s worst slack %8.1f ps at %s" $corner $side [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report

foreach {corner side} {slow max slow min fast min} {
    report_checks -corner $corner -path_delay $side -group_path_count 5 -digits 1 >> $out
}
