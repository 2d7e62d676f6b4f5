source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set out $::env(STAGE_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

# RELEASED CELLS
# Every cell of the start keeps its place and master. Fill is taken out here and put back after routing.
remove_fillers
set released [cell_states]
set pins_before [net_pin_counts]
set_routing
global_route -start_incremental

# PATCH
# The records come from the difference between the two synthesized netlists (flow/eco_patch.py).
# The database keeps the brackets of a flattened name escaped, as the released cells show, so new cells
# and nets are named the same way.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

# A port that release 1.0 left unread gets an input buffer of its own, as every other input has, so that
# the new logic does not load the pin.
set input_buffers {}

proc patch_net {name} {
    global block db input_buffers new_cells
    if {[string match port:* $name]} {
        set port_name [string range $name 5 end]
        if {[dict exists $input_buffers $port_name]} {
            return [dict get $input_buffers $port_name]
        }
        set port [$block findBTerm $port_name]
        if {$port eq "NULL"} {
            error "eco: no port $port_name"
        }
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $port_name]
            $port connect $net
        }
        set tag [string map {\[ _ \] {}} $port_name]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_input_$tag]
        set buffered [odb::dbNet_create $block eco_input_${tag}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        lappend new_cells $buffer
        dict set input_buffers $port_name $buffered
        return $buffered
    }
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# New loads on each released net, so that far ones can be taken off it.
set new_loads {}

proc patch_connect {inst_name pin net} {
    global block pins_before released new_loads
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
    if {[dict exists $pins_before [$net getName]] && [$term isInputSignal] && ![dict exists $released [$inst getName]]} {
        dict lappend new_loads [$net getName] $term
    }
}

set new_cells {}
set new_flops {}
set reconnected {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split $line]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [db_name [lindex $words 1]]
        }
        cell - flop {
            set master [$db findMaster [lindex $words 1]]
            if {$master eq "NULL"} {
                error "eco: no master [lindex $words 1]"
            }
            set inst [odb::dbInst_create $block $master [db_name [lindex $words 2]]]
            lappend new_cells $inst
            if {[lindex $words 0] eq "flop"} {
                dict set new_flops $inst [lindex $words 3]
            }
        }
        connect {
            lassign $words - inst_name pin net_name
            if {[dict exists $released [db_name $inst_name]]} {
                lappend reconnected "$inst_name/$pin"
            }
            patch_connect $inst_name $pin [patch_net $net_name]
        }
        default {
            error "eco: unread patch line: $line"
        }
    }
}
close $patch
puts "eco: [llength $new_cells] cells and [dict size $new_flops] flops added, [llength $reconnected] released pins reconnected"

# FIRST PLACES
# A new cell starts at the mean of the placed pins that it connects to, found over a few rounds so that a
# cell between new cells follows them.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_new {}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $released [$neighbour getName]] || [dict exists $placed_new $neighbour]} {
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                              [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
            dict set placed_new $inst 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed_new $inst]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# ISOLATION
# Where the patch loads a released net at more than ISOLATION_REACH from its driver, one buffer beside the
# driver takes all the new loads, so that the released paths through that net see one short load only.
set isolation_reach 10000
set isolated 0
dict for {name terms} $new_loads {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [centre [$driver getInst]] driver_x driver_y
    } elseif {[$net getBTermCount] > 0} {
        set box [[$net get1stBTerm] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        error "eco: released net $name has no driver"
    }
    set far 0
    foreach term $terms {
        lassign [centre [$term getInst]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $isolation_reach} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    incr isolated
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_isolate_$isolated]
    set buffered [odb::dbNet_create $block eco_isolate_${isolated}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach term $terms {
        $term disconnect
        $term connect $buffered
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
}
puts "eco: $isolated released nets given an isolating buffer for their new loads"

# CLOCK
# A new flop takes a leaf net of the existing tree, on its own clock and ungated. So that new flops that
# talk to each other see little skew, every leaf used for one clock lies within LEAF_WINDOW of one arrival,
# and the flop takes the nearest such leaf that has fewer than LEAF_LOAD new flops on it. That arrival is the
# latest of the leaves within LEAF_REACH of the new flops' centre: the deadline compare and the count start
# from released counters, so their new flops capture late rather than early.
set leaf_load 6
set leaf_window 8.0
set leaf_reach 25000

proc clock_source {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return [[$net get1stBTerm] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The timer's pin of a database instance, whose name may hold brackets that patterns would read.
proc timer_pin {inst pin} {
    set name [string map {\\ {}} [$inst getName]]
    return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]/$pin]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $released [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set source [clock_source $net]
    if {$source ne "" && ![dict exists $leaves $source $net]} {
        set arrival [get_property [timer_pin $inst CLK] arrival_max_rise]
        dict set leaves $source $net [list {*}[centre $inst] $arrival]
    }
}

proc nearest_leaf {clock x y window_centre} {
    global leaves added_on leaf_load leaf_window
    set best ""
    dict for {net leaf} [dict get $leaves $clock] {
        lassign $leaf leaf_x leaf_y arrival
        if {[dict exists $added_on $net] && [dict get $added_on $net] >= $leaf_load} {
            continue
        }
        if {$window_centre ne "" && abs($arrival - $window_centre) > $leaf_window} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance $arrival]
        }
    }
    return $best
}

set leaf_of {}
set added_on {}
foreach clock [lsort -unique [dict values $new_flops]] {
    set members [dict keys [dict filter $new_flops value $clock]]
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    set ys [lmap inst $members {lindex [centre $inst] 1}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set window_centre ""
    dict for {net leaf} [dict get $leaves $clock] {
        lassign $leaf leaf_x leaf_y arrival
        if {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y) <= $leaf_reach
                && ($window_centre eq "" || $arrival > $window_centre)} {
            set window_centre $arrival
        }
    }
    if {$window_centre eq ""} {
        set window_centre [lindex [nearest_leaf $clock $centre_x $centre_y ""] 2]
    }
    foreach inst $members {
        lassign [centre $inst] x y
        set best [nearest_leaf $clock $x $y $window_centre]
        if {$best eq ""} {
            error "eco: no leaf of $clock for [$inst getName]"
        }
        lassign $best net distance arrival
        [$inst findITerm CLK] connect $net
        dict incr added_on $net
        dict set leaf_of $inst $net
        puts "eco: [$inst getName] on leaf [$net getName] of $clock (arrival [format %.1f $arrival] ps), [expr {$distance / 1000.0}] um from its nearest flop"
    }
}

# SCAN
# Each new flop goes into a chain of its clock right after the nearest member, which is never the last one
# nor a synchronizer's first stage. Only chains shorter than the shortest by CHAIN_SLACK take flops, which
# keeps the chains balanced. The chain description is written anew.
proc read_chains {file} {
    set chains {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+ \S+$} $line -> number clock scan_in scan_out]} {
            set current $number
            dict set chains $number [list $clock $scan_in $scan_out {}]
        } elseif {[regexp {^  (\S+)$} $line -> member]} {
            set chain [dict get $chains $current]
            lset chain 3 [concat [lindex $chain 3] [list $member]]
            dict set chains $current $chain
        }
    }
    close $handle
    return $chains
}

set chains [read_chains $::env(ECO_CHAINS_IN)]
set chain_slack 8
dict for {inst clock} $new_flops {
    lassign [centre $inst] x y
    set best ""
    set shortest [tcl::mathfunc::min {*}[lmap {number chain} $chains {
        expr {[lindex $chain 0] eq $clock ? [llength [lindex $chain 3]] : [continue]}}]]
    dict for {number chain} $chains {
        lassign $chain chain_clock - - members
        if {$chain_clock ne $clock || [llength $members] >= $shortest + $chain_slack} {
            continue
        }
        set last [expr {[llength $members] - 1}]
        for {set index 0} {$index < $last} {incr index} {
            set name [lindex $members $index]
            if {[regexp {\.first(\[\d+\])?\$} $name]} {
                continue
            }
            lassign [centre [$block findInst [db_name $name]]] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $number $index $distance]
            }
        }
    }
    lassign $best number index
    lassign [dict get $chains $number] chain_clock scan_in scan_out members
    set previous [$block findInst [db_name [lindex $members $index]]]
    set next [$block findInst [db_name [lindex $members [expr {$index + 1}]]]]
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    set members [linsert $members [expr {$index + 1}] [string map {\\ {}} [$inst getName]]]
    dict set chains $number [list $chain_clock $scan_in $scan_out $members]
    puts "eco: [$inst getName] into chain $number after [lindex $members $index]"
}

set description [open $out/scan_chains.txt w]
puts $description "# chain clock scan_in scan_out length inversion"
dict for {number chain} $chains {
    lassign $chain clock scan_in scan_out members
    set inversion [expr {[llength $members] % 2 ? "odd" : "even"}]
    puts $description "chain $number $clock $scan_in $scan_out [llength $members] $inversion"
    foreach member $members {
        puts $description "  $member"
    }
}
close $description

# SPARE CELLS
source flow/spares.tcl

# ELECTRICAL REPAIR
# Only the new logic may be sized or buffered: released cells are held as they are. Timing is repaired in
# the next stage, on extracted wires.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design
legalize_changed $released

# TOUCHED NETS
# A net whose pin count changed loses its wires and is routed again. A chain link moved to a new flop keeps
# its net's count, and is left to the incremental route, which follows every connection made since it began.
set touched [nets_with_new_pins $pins_before]
set moved [lmap name [dict keys $released] {expr {[unchanged [$block findInst $name] $released] ? [continue] : $name}}]
if {[llength $moved] > 0} {
    error "eco: released cells moved or resized: [lrange $moved 0 9]"
}
set violations [route_touched $touched $out/drc.rpt]

# FILL, VIEWS AND REPORTS
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
fill_rows
write_routed $out
report_routed $out

# NEW FLOPS ON THE TREE
# Each new flop's clock arrival beside the released flops on its leaf, at the slow corner.
set skew [open $out/new_flops.txt w]
puts $skew "# flop leaf arrival_ps leaf_min_ps leaf_max_ps (latest rising clock arrival at SS)"
dict for {inst leaf} $leaf_of {
    set arrivals {}
    foreach term [$leaf getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            lappend arrivals [list [[$term getInst] getName] [format %.1f [get_property [timer_pin [$term getInst] CLK] arrival_max_rise]]]
        }
    }
    set own [lsearch -exact -index 0 -inline $arrivals [$inst getName]]
    set others [lmap entry $arrivals {expr {[lindex $entry 0] eq [$inst getName] ? [continue] : [lindex $entry 1]}}]
    puts $skew "[string map {\\ {}} [$inst getName]] [$leaf getName] [lindex $own 1] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]"
}
close $skew

set names [open $out/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        puts $names [$inst getName]
    }
}
close $names

set summary [open $out/summary.txt a]
puts $summary "functional ECO: [llength $new_cells] patch cells ([dict size $new_flops] flops), [llength $spares] spare cells, [llength $reconnected] released pins reconnected, [dict size $touched] nets routed again"
puts $summary "router violations: $violations"
close $summary
