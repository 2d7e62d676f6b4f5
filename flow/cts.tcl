source flow/load.tcl
read_db $::env(STAGE_IN)
read_constraints
set reports $::env(STAGE_DIR)
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are estimated with the resistance of M5, 19 ohm/um against the platform's default of 51, since
# the tree's long nets are routed on the upper layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The port behind a clock net, through the buffers of the tree.
proc root_port {net} {
    while {[$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [[$net get1stBTerm] getName]
}

# SRAM CLOCK PINS
# The tree builder would balance the SRAMs on a tree of their own, which clocks them far from their read
# registers and costs hold buffers. Their clock pins leave the net while the register tree is built.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend memory_pins [list $term [root_port [$term getNet]]]
            $term disconnect
        }
    }
}

# TREE
# CTS_OPTIONS holds what the tree builder takes beyond these, such as its bound on skew.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$::env(CTS_OPTIONS)

# Each SRAM gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf
# buffer of the ungated register tree. Its pins, 25 fF each, would slow a common leaf and every flop on it.
proc centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    set term [$inst findITerm CLK]
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict lappend leaves [root_port [$term getNet]] [list {*}[centre $term] [[$driver getInst] findITerm A]]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set by_memory {}
foreach memory_pin $memory_pins {
    lassign $memory_pin term port
    dict lappend by_memory [[$term getInst] getName] $memory_pin
}
set number 0
dict for {memory pins} $by_memory {
    lassign [lindex $pins 0] term port
    lassign [centre $term] x y
    set nearest [lindex [lsort -integer -index 0 [lmap leaf [dict get $leaves $port] {
        list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
    }]] 0 1]
    set loads {}
    foreach pin $pins {
        set term [lindex $pin 0]
        $term connect [$nearest getNet]
        lappend loads [get_pins [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_memory_$number -net_name clknet_memory_$number
    incr number
}

# REPAIR
# The constraints are read again with the tree in place, so that port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_clock_skew > $reports/skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.txt
report_tns -max -digits 1 > $reports/summary.txt
foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -corner $corner -path_delay $side -format slack_only -digits 1 >> $reports/summary.txt
    }
}
report_design_area >> $reports/summary.txt
report_thresholds $reports/thresholds.txt

save_stage
