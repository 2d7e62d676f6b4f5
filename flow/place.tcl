source flow/load.tcl
read_db $::env(STAGE_IN)
read_constraints
set reports $::env(STAGE_DIR)

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

# REPORTS
# Timing is reported in functional mode, scan_en held as well, at the slow corner with ideal clocks.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -max -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_thresholds $reports/thresholds.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

save_stage
