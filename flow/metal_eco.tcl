source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

# CELLS AT THE START
# Fill stays where it is. The patch moves no cell, and the router takes the fill's obstructions as it
# takes any placed cell's, so the rows never have to be filled again.
set cells_before [cell_states]
set_routing
global_route -start_incremental

# PATCH
# The records come from flow/spare_eco.py. Names in the database keep the brackets of a flattened name
# escaped, as the released cells show.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list [db_name $name] $name] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "metal_eco: no [string tolower $kind] $name"
}

set touched {}
set spares {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split $line]
    switch [lindex $words 0] {
        spare {
            # A spare is used only while every input still sits on its group's tie net.
            set inst [find_object Inst [lindex $words 1]]
            regexp {^(spare_.+)_\d+_[A-Za-z0-9]+$} [$inst getName] -> group
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [[$term getNet] getName] ne "${group}_tie_low"} {
                    error "metal_eco: [$inst getName] is no longer a free spare"
                }
            }
            $inst setDoNotTouch 0
            lappend spares $inst
        }
        net {
            odb::dbNet_create $block [db_name [lindex $words 1]]
        }
        connect {
            lassign $words - inst_name pin net_name
            set term [[find_object Inst $inst_name] findITerm $pin]
            if {$term eq "NULL"} {
                error "metal_eco: $inst_name has no pin $pin"
            }
            set net [find_object Net $net_name]
            set old [$term getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
                $term disconnect
            }
            $term connect $net
            dict set touched [$net getName] $net
        }
        default {
            error "metal_eco: unread patch line: $line"
        }
    }
}
close $patch
puts "metal_eco: [llength $spares] spare cells used, [dict size $touched] nets touched"

set moved [lmap name [dict keys $cells_before] {expr {[unchanged [$block findInst $name] $cells_before] ? [continue] : $name}}]
if {[llength $moved] > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "metal_eco: cells added, moved or resized: [lrange $moved 0 9]"
}

# ROUTING
set violations [route_touched $touched $out/drc.rpt]
foreach inst $spares {
    $inst setDoNotTouch 1
}

# VIEWS AND REPORTS
write_routed $out
report_routed $out

set through [get_nets [lmap inst $spares {[[$inst findITerm Y] getNet] getName}]]
set paths [open $out/patch_paths.txt w]
puts $paths "# worst paths through the patch nets, functional mode"
close $paths
foreach {corner side} {slow max slow min fast min} {
    report_checks -corner $corner -path_delay $side -through $through -group_path_count 3 -fields {slew cap fanout} \
        -digits 1 >> $out/patch_paths.txt
}

set summary [open $out/summary.txt a]
puts $summary "metal ECO: [llength $spares] spare cells used, [dict size $touched] nets routed again"
puts $summary "router violations: $violations"
close $summary
