source flow/load.tcl
read_db $::env(STAGE_IN)
read_constraints

# FIRST PLACEMENT
# Wire length alone places the flops for stitching. Timing-driven placement follows once the chains exist.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set chains_per_clock {clk 15 reg_clk 1}
set async_inputs {rst_n reg_rst_n}

# The cell that drives a net, with buffers and inverters passed through, or a port's name.
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return [[$net get1stBTerm] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock [source_of [[$inst findITerm CLK] getNet]]
        if {![dict exists $chains_per_clock $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', which has no chains"
        }
        dict set flops $inst $clock
    }
}

# SYNCHRONIZERS
# A synchronizer's first stage takes an asynchronous input or a flop of the other clock. It goes right
# before the flop that it feeds, so that its output reaches no other flop and never a scan output.
set follower {}
dict for {inst clock} $flops {
    set origin [source_of [[$inst findITerm D] getNet]]
    if {$origin ne "" && [dict exists $flops $origin] && [dict get $flops $origin] eq $clock} {
        dict set follower $origin $inst
    }
}
set first_stages {}
dict for {inst clock} $flops {
    set origin [source_of [[$inst findITerm D] getNet]]
    set crossing [expr {$origin in $async_inputs || ([dict exists $flops $origin] && [dict get $flops $origin] ne $clock)}]
    if {$crossing && [dict exists $follower $inst]} {
        dict set first_stages [dict get $follower $inst] $inst
    }
}

# CHAIN ORDER
# The flops of a clock are cut into strips of equal count from west to east, one chain each. A chain runs
# north along the west half of its strip and back south along the east half, so both of its ends lie near
# the south edge with the scan pins.
set chains {}
dict for {clock count} $chains_per_clock {
    set units {}
    dict for {inst own_clock} $flops {
        if {$own_clock ne $clock || $inst in [dict values $first_stages]} {
            continue
        }
        if {[dict exists $first_stages $inst]} {
            set members [list [dict get $first_stages $inst] $inst]
        } else {
            set members [list $inst]
        }
        lappend units [list {*}[centre $inst] $members]
    }
    set units [lsort -integer -index 0 $units]
    set total [tcl::mathop::+ {*}[lmap unit $units {llength [lindex $unit 2]}]]
    set strips [lrepeat $count {}]
    set placed 0
    foreach unit $units {
        set index [expr {min($count - 1, $placed * $count / $total)}]
        lset strips $index [linsert [lindex $strips $index] end $unit]
        incr placed [llength [lindex $unit 2]]
    }
    foreach strip $strips {
        set half [expr {[llength $strip] / 2}]
        set path [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                         [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
        lappend chains [list $clock [concat {*}[lmap unit $path {lindex $unit 2}]]]
    }
}

# Removes cells that drive nothing, such as the ties that held the scan outputs low.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? [$term getNet] : "NULL"}}]
        odb::dbInst_destroy $inst
        set net [lindex [lsearch -all -inline -not $inputs NULL] 0]
        if {$net eq ""} {
            break
        }
    }
}

# STITCH
set description [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $description "# chain clock scan_in scan_out length inversion"
set number 0
foreach chain $chains {
    lassign $chain clock members
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$number\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_unloaded $old
    }
    $scan_out connect $net

    # Every scan flop gives QN alone, so a chain of odd length delivers its bits inverted.
    set inversion [expr {[llength $members] % 2 ? "odd" : "even"}]
    puts $description "chain $number $clock scan_in\[$number\] scan_out\[$number\] [llength $members] $inversion"
    foreach inst $members {
        puts $description "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $number on $clock, [llength $members] flops"
    incr number
}
close $description

save_stage
