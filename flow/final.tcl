source flow/load.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set reports $::env(STAGE_DIR)
set out $::env(STAGE_DIR)

# FILL
# Every gap in the rows is filled from the thresholds in use, and taps stay where they are.
set fillers {}
foreach tag $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fillers
global_connect
check_placement

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/trsv.v

# PARASITICS
# The timer sees the extracted wires only through the SPEF, read once for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/trsv.spef
foreach corner $corners {
    read_spef -corner $corner $out/trsv.spef
}

# REPORTS
# Timing at both corners on extracted wires, in functional mode with scan_en held as well.
set_case_analysis 0 [get_ports scan_en]
report_tns -max -digits 1 > $reports/summary.txt
foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -corner $corner -path_delay $side -format slack_only -digits 1 >> $reports/summary.txt
    }
}
report_design_area >> $reports/summary.txt
report_thresholds $reports/thresholds.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.txt
report_clock_skew > $reports/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
