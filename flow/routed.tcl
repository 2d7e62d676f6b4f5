# ROUTING
# Signals and clocks stay on M7 and below, because M8 and M9 carry the supply mesh alone.
proc set_routing {} {
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
}

proc route_detailed {report} {
    regexp {^(\S+)-(\S+)$} $::env(SIGNAL_LAYERS) -> bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1
}

# ECO ROUNDS
# A cell counts as unchanged while its master and location are those it had at the start of the round.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

proc net_pin_counts {} {
    set counts {}
    foreach net [[ord::get_db_block] getNets] {
        dict set counts [$net getName] [$net getITermCount]
    }
    return $counts
}

proc unchanged {inst cells_before} {
    set name [$inst getName]
    return [expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]}]
}

# Unchanged cells are locked, so that only new and resized cells move.
proc legalize_changed {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $cells_before]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The nets that gained or lost a pin since the counts were taken, by name.
proc nets_with_new_pins {pins_before} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [$net getITermCount]} {
            dict set touched $name $net
        }
    }
    return $touched
}

# The wires of the touched nets go, the incremental global route ends and the router routes in detail.
# Gives the router's violations.
proc route_touched {touched report} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    route_detailed $report
    set handle [open $report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    return $violations
}

# FILL
# Every gap in the rows is filled from the thresholds in use, and taps stay where they are.
proc fill_rows {} {
    global vt_tags
    set fillers {}
    foreach tag $vt_tags {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$tag
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# VIEWS AND PARASITICS
# The database and DEF are written before extraction, which drops the router's patches. The timer sees the
# extracted wires only through the SPEF, read once for each corner.
proc write_routed {out} {
    global platform corners
    save_stage
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/trsv.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/trsv.spef
    foreach corner $corners {
        read_spef -corner $corner $out/trsv.spef
    }
}

# REPORTS
# Timing at both corners in functional mode, with scan_en held.
proc report_summary {file} {
    report_tns -max -digits 1 > $file
    foreach corner {slow fast} {
        foreach side {max min} {
            report_checks -corner $corner -path_delay $side -format slack_only -digits 1 >> $file
        }
    }
}

proc report_routed {reports} {
    set_case_analysis 0 [get_ports scan_en]
    report_summary $reports/summary.txt
    report_design_area >> $reports/summary.txt
    report_thresholds $reports/thresholds.txt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
    report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.txt
    report_clock_skew > $reports/skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
}
