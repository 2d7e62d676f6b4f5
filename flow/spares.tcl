# Groups of spare gates for later metal-only fixes sit at the centre of each control unit and of each
# datapath unit. Their inputs are tied low by the group's own tie cell and their outputs stay open.
set spare_mix {
    NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 INVx1 2 INVx2 1 BUFx2 2 TIEHIx1 1 TIELOx1 1
}
set spare_flop_groups {u_csr u_sequencer u_gather u_factor_load u_vector_io u_regport u_accumulator g_lane\[0\] g_lane\[7\]}
set spare_groups {
    u_csr u_regport u_sequencer u_gather u_factor_load u_vector_io
    g_lane\[0\] g_lane\[1\] g_lane\[2\] g_lane\[3\] g_lane\[4\] g_lane\[5\] g_lane\[6\] g_lane\[7\]
    u_adder_tree u_accumulator u_regfile g_stream\[0\] g_index\[0\] g_index\[3\]
}

proc unit_centre {prefix} {
    global block released
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "$prefix." [string map {\\ {}} $name]] == 0 && [dict exists $released $name]
                && ![[$inst getMaster] isBlock]} {
            lassign [centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "eco: no cells of $prefix for its spare group"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set spares {}
set group_number 0
foreach group $spare_groups {
    lassign [unit_centre $group] x y
    set tag [string map {\[ _ \] {} . _} $group]
    set mix $spare_mix
    if {$group in $spare_flop_groups} {
        lappend mix SDFHx1 1
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${tag}_tie]
    set tie_net [odb::dbNet_create $block spare_${tag}_tie_low]
    [$tie findITerm L] connect $tie_net
    lappend spares $tie
    set count 0
    foreach {cell number} $mix {
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${tag}_[incr count]_$cell]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] || [$term isClocked]} {
                    $term connect $tie_net
                }
            }
            lappend spares $inst
        }
    }
    foreach inst [lrange $spares end-$count end] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr group_number
}
puts "eco: [llength $spares] spare cells in $group_number groups"

# LEGALIZATION
# Released cells are locked, so that only the new cells move into free sites.
legalize_changed $released
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# SPARE MAP
# Each group's unit, cells and the box that holds them, in um.
set map [open $out/spares.txt w]
puts $map "# group cells x_min y_min x_max y_max"
foreach group $spare_groups {
    set tag [string map {\[ _ \] {} . _} $group]
    set boxes [lmap inst $spares {expr {[string match "spare_${tag}_*" [$inst getName]] ? [$inst getBBox] : [continue]}}]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    puts $map [format "%-24s %3d %8.2f %8.2f %8.2f %8.2f" $group [llength $boxes] \
        [expr {$x_min / 1000.0}] [expr {$y_min / 1000.0}] [expr {$x_max / 1000.0}] [expr {$y_max / 1000.0}]]
}
close $map
