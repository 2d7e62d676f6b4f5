source flow/load.tcl
source flow/routed.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}
set_case_analysis 0 [get_ports scan_en]

# SLVT SHARE
# Repair takes SLVT cells freely, and the limits allow 35% of the cells. SLVT cells with setup slack to
# spare go back to LVT of the same footprint, the most slack first, in batches that must leave the worst
# slack and the count of failing ends as they were. The footprint and pins stay, so no wire changes.
set target [expr {$::env(SLVT_SHARE) / 100.0}]
set least_slack $::env(SLVT_SWAP_SLACK)

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc cell_slack {inst} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$term getMTerm] getName]"]]
            if {$pin ne ""} {
                set slack [get_property $pin slack_max]
                if {$slack ne "INF" && $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

proc worst_slack {} {
    return [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner slow -path_delay max] {get_property $path slack}]]
}

proc failing_ends {} {
    return [llength [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

proc swap {insts suffix} {
    set db [ord::get_db]
    foreach inst $insts {
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$suffix" name
        $inst swapMaster [$db findMaster $name]
    }
}

set cells [logic_cells]
set total [llength $cells]
set slvt [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] *_SL]]
set worst_before [worst_slack]
set failing_before [failing_ends]
puts [format "thresholds: %d of %d cells SLVT (%.1f%%), worst setup slack %.1f ps, %d failing ends" \
    $slvt $total [expr {100.0 * $slvt / $total}] $worst_before $failing_before]

set batch 2000
set swapped 0
while {$slvt > $target * $total && $batch >= 25} {
    set candidates {}
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            set slack [cell_slack $inst]
            if {$slack < 1e8 && $slack >= $least_slack} {
                lappend candidates [list $slack $inst]
            }
        }
    }
    if {[llength $candidates] == 0} {
        break
    }
    set wanted [expr {min($batch, $slvt - int(floor($target * $total)))}]
    set chosen [lmap entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$wanted - 1}]] {lindex $entry 1}]
    swap $chosen L
    if {[worst_slack] < $worst_before - 0.5 || [failing_ends] > $failing_before} {
        swap $chosen SL
        set batch [expr {$batch / 2}]
        puts "thresholds: a batch of [llength $chosen] cost slack, trying $batch"
        continue
    }
    incr slvt -[llength $chosen]
    incr swapped [llength $chosen]
    puts [format "thresholds: %d cells to LVT, %.1f%% SLVT, worst setup slack %.1f ps" \
        [llength $chosen] [expr {100.0 * $slvt / $total}] [worst_slack]]
}

# HOLD BUFFERS ON PORT PATHS
# An input port's path carries the hold buffers that the fast corner needs against its 0 ps minimum delay,
# and at the slow corner they take the time that the port budget leaves. Where such a path keeps less than
# SETUP_KEEP of setup slack, its RVT hold buffers go to LVT one at a time, and a swap stays only if the
# endpoint keeps HOLD_KEEP of hold slack at the fast corner.
set setup_keep $::env(SETUP_KEEP)
set hold_keep $::env(HOLD_KEEP)
set faster 0
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_keep] {
    if {[get_property [get_property $path startpoint] is_port] != 1} {
        continue
    }
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![string match hold* [$inst getName]] || ![string match *_R [[$inst getMaster] getName]]
                || [get_property $pin direction] ne "output"} {
            continue
        }
        swap [list $inst] L
        set hold [get_property [lindex [find_timing_paths -corner fast -path_delay min -to $endpoint] 0] slack]
        if {$hold < $hold_keep} {
            swap [list $inst] R
            continue
        }
        incr faster
        set setup [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $endpoint] 0] slack]
        if {$setup >= $setup_keep} {
            break
        }
    }
}
puts [format "thresholds: %d hold buffers on port paths to LVT, worst setup slack %.1f ps" $faster [worst_slack]]

# VIEWS AND REPORTS
# The wires are as they were, so the extraction of the stage before stays valid.
save_stage
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/trsv.v
file copy -force [file rootname $::env(STAGE_IN)].spef $out/trsv.spef
report_thresholds $out/thresholds.txt
set summary [open $out/summary.txt w]
puts $summary [format "thresholds: %d cells from SLVT to LVT, %d hold buffers from RVT to LVT, %.1f%% SLVT left, worst setup slack %.1f ps, %d failing ends" \
    $swapped $faster [expr {100.0 * $slvt / $total}] [worst_slack] [failing_ends]]
close $summary
