set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

set passed 0
set failed 0
proc verdict {item problems} {
    global passed failed
    if {[llength $problems] == 0} {
        puts "check_floorplan: $item: ok"
        incr passed
    } else {
        puts "check_floorplan: $item: FAIL [llength $problems]: [join [lrange $problems 0 4] {; }]"
        incr failed
    }
}

proc area_of {inst} {
    set box [$inst getBBox]
    return [expr {double([$box getDX]) * [$box getDY]}]
}

proc physical {inst} {
    return [string match TAPCELL* [[$inst getMaster] getName]]
}

set target $::env(CORE_UTILIZATION)
set halo 2.0                                ;# rows and cells keep clear of every macro
set channel 10.0                            ;# least space in front of a macro's pin edge
set chains_per_clock {clk 15 reg_clk 1}
set top_signal_layer 7                      ;# M8 and M9 carry power only

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# OUTLINE
set problems {}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.005} {
    lappend problems [format "die is %.3f wide per unit of height" $ratio]
}
verdict "outline 3:2" $problems

# UTILIZATION
# The start counts the synthesized cells, now at their scan sizes, and the macros. Cells that the flow
# added carry the source TIMING, and taps DIST.
set start 0
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        set placed [expr {$placed + [area_of $inst]}]
    }
    if {[$inst getSourceType] ni {TIMING DIST}} {
        set start [expr {$start + [area_of $inst]}]
    }
}
set start [expr {100.0 * $start / $core_area}]
set problems {}
if {abs($start - $target) > 2.0} {
    lappend problems [format "%.1f%% against %g%%" $start $target]
}
# Repair that rebuilds logic gives its new cells the source TIMING too, so after it the figure no longer
# counts the synthesized cells alone. On a routed layout it is then shown, and the placement's check judges
# it.
if {[info exists ::env(JUDGE_START)] && !$::env(JUDGE_START)} {
    puts [format "check_floorplan: starting utilization %.1f%% counted on the routed layout, judged on the placement" $start]
} else {
    verdict [format "starting utilization %.1f%%" $start] $problems
}
puts [format "check_floorplan: placed utilization %.1f%% with taps and added buffers" [expr {100.0 * $placed / $core_area}]]

# MACROS
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend named [list [$inst getName] $inst]
    }
}
set macros [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
set by_master {}
foreach inst $macros {
    dict lappend by_master [[$inst getMaster] getName] $inst
}
set problems {}
foreach {master count} {fakeram_256x128 8 fakeram_256x64 4 fakeram7_256x32 2 fakeregfile_128x64 4} {
    if {![dict exists $by_master $master] || [llength [dict get $by_master $master]] != $count} {
        lappend problems "expected $count of $master"
    }
}
verdict "macro count" $problems

# Rotating a macro would turn its M4 pins across the routing direction.
set problems {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "[$inst getName] has orientation [$inst getOrient]"
    }
}
verdict "macro orientation R0 or MY" $problems

proc box_in_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

set core_box [box_in_um $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set problems {}
set boxes {}
foreach inst $macros {
    set box [box_in_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend problems "[$inst getName] leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[overlap $box $other_box]} {
            lappend problems "[$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] $box
}
verdict "macros inside the core and apart" $problems

# Pins are on the west edge in R0 and on the east edge in MY, and the channel in front must be free.
set problems {}
foreach inst $macros {
    lassign [box_in_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
        set front [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    } else {
        set front [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    }
    if {[lindex $front 0] < $core_x0 - 1e-6 || [lindex $front 2] > $core_x1 + 1e-6} {
        lappend problems "[$inst getName] faces its pins to the core edge"
    }
    foreach {other other_box} $boxes {
        if {$other ne [$inst getName] && [overlap $front $other_box]} {
            lappend problems "[$inst getName] has $other within $channel um of its pins"
        }
    }
}
verdict "channels of $channel um in front of macro pins" $problems

set problems {}
set middle [expr {($core_x0 + $core_x1) / 2}]
set values [dict get $by_master fakeram_256x128]
foreach inst $values position {0 1 2 3 4 5 6 7} {
    lassign [box_in_um [$inst getBBox]] x0 y0 x1 y1
    if {abs($y0 - $core_y0) > 0.05} {
        lappend problems "[$inst getName] is not flush with the south edge"
    }
    if {($position < 4 && $x1 > $middle) || ($position >= 4 && $x0 < $middle)} {
        lappend problems "[$inst getName] is in the wrong half"
    }
}
foreach inst [concat [dict get $by_master fakeregfile_128x64] [dict get $by_master fakeram7_256x32]] {
    lassign [box_in_um [$inst getBBox]] x0 y0 x1 y1
    if {abs($y1 - $core_y1) > 0.05} {
        lappend problems "[$inst getName] is not flush with the north edge"
    }
}
foreach inst [dict get $by_master fakeram_256x64] {
    lassign [box_in_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 < $middle - 30 || $x0 > $middle + 30} {
        lappend problems "[$inst getName] is not at the centre"
    }
}
verdict "macro rows" $problems

# KEEP-OUTS
set problems {}
set keep_outs [lmap {name box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_in_um [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlap $box $keep_out]} {
            lappend problems "[$inst getName] within $halo um of a macro"
            break
        }
    }
}
verdict "macro keep-outs of $halo um" $problems

# PINS
set sides {
    left {fl_* rhs_*}
    right {sol_*}
    top {bxi_* bxo_*}
    bottom {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* clk reg_clk rst_n reg_rst_n scan_* test_mode}
}
lassign [box_in_um $die] die_x0 die_y0 die_x1 die_y1
set problems {}
set layer_problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers [lsort -unique [lmap pin [$bterm getBPins] {
        set layer [[lindex [$pin getBoxes] 0] getTechLayer]
        list [$layer getName] [$layer getRoutingLevel]
    }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach layer $layers {
            if {[lindex $layer 0] ne "M9"} {
                lappend layer_problems "supply pin $name on [lindex $layer 0]"
            }
        }
        continue
    }
    foreach layer $layers {
        if {[lindex $layer 1] > $top_signal_layer} {
            lappend layer_problems "pin $name on [lindex $layer 0]"
        }
    }
    lassign [box_in_um [$bterm getBBox]] x0 y0 x1 y1
    set edge [expr {$x0 <= $die_x0 + 1e-3 ? "left" : $x1 >= $die_x1 - 1e-3 ? "right" : $y1 >= $die_y1 - 1e-3 ? "top" : $y0 <= $die_y0 + 1e-3 ? "bottom" : "inside"}]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        lappend problems "$name belongs to no interface"
    } elseif {$edge ne $wanted} {
        lappend problems "$name is on the $edge edge, not $wanted"
    }
}
verdict "pin sides by interface" $problems

# SCAN CHAINS
# The cell or port behind a net, through buffers, inverters and clock gates.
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
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

proc is_flop {object} {
    return [expr {![catch {[$object getMaster] getName} master] && [string match SDF* $master]}]
}

# The scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions.
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

set problems {}
set in_chain {}
set traced {}
set lengths {}
set number 0
dict for {clock count} $chains_per_clock {
    for {set i 0} {$i < $count} {incr i} {
        set port [$block findBTerm "scan_in\[$number\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set members {}
        set inversions 0
        while {1} {
            set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
            if {[llength $loads] != 1} {
                lappend problems "chain $number breaks after [llength $members] flops ([llength $loads] scan loads)"
                break
            }
            lassign [lindex $loads 0] kind target inverted
            incr inversions $inverted
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$number\]"} {
                    lappend problems "chain $number ends at $target"
                }
                break
            }
            if {[dict exists $in_chain $target]} {
                lappend problems "[$target getName] is in two chains"
                break
            }
            dict set in_chain $target $number
            set flop_clock [source_of [[$target findITerm CLK] getNet]]
            if {$flop_clock ne $clock} {
                lappend problems "chain $number on $clock holds [$target getName] on '$flop_clock'"
            }
            lappend members $target
            incr inversions
            set net [[$target findITerm QN] getNet]
        }
        if {[llength $members]} {
            set last [lindex $members end]
            set origin [source_of [[$last findITerm D] getNet]]
            if {$origin in {rst_n reg_rst_n} || ([is_flop $origin] && [source_of [[$origin findITerm CLK] getNet]] ne $clock)} {
                lappend problems "chain $number ends on the synchronizer stage [$last getName]"
            }
        }
        dict lappend lengths $clock [llength $members]
        lappend traced [list $number $clock [llength $members] [expr {$inversions % 2 ? "odd" : "even"}] \
            [lmap inst $members {string map {\\ {}} [$inst getName]}]]
        incr number
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Spare flops stay out of the chains, with their inputs tied, until a metal fix uses them.
    if {[string match SDF* $master] && ![dict exists $in_chain $inst] && ![string match spare_* [$inst getName]]} {
        lappend problems "[$inst getName] is in no chain"
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend problems "[$inst getName] is a $master without scan"
    }
}
verdict "16 scan chains, none mixing clocks" $problems

set problems {}
dict for {clock counts} $lengths {
    set low [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    if {$high - $low > max(2, 0.02 * $high)} {
        lappend problems "$clock chains run from $low to $high flops"
    }
}
verdict "chains balanced" $problems

# The description for integration must match the chains as wired.
set problems {}
set described {}
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) \S+ \S+ (\d+) (\w+)} $line -> number clock length inversion]} {
        lappend described [list $number $clock $length $inversion {}]
    } elseif {[regexp {^  (\S+)} $line -> name]} {
        lset described end 4 [linsert [lindex $described end 4] end $name]
    }
}
close $file
foreach chain $traced {
    set number [lindex $chain 0]
    if {[lindex $described $number] ne $chain} {
        lappend problems "chain $number differs from its description"
    }
}
verdict "chain description" $problems

# CELL LIMITS
# SLVT cells are held to 35% of the cells for the chip's leakage, and hold buffers to 7% of the cell area.
# Taps, fill and macros do not count. Hold repair names its buffers hold*.
set counts {L 0 R 0 SL 0}
set cell_area 0
set hold_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    dict incr counts [lindex [split [$master getName] _] end]
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + [area_of $inst]}]
    }
}
set slvt [expr {100.0 * [dict get $counts SL] / [tcl::mathop::+ {*}[dict values $counts]]}]
set problems {}
if {$slvt > 35.0} {
    lappend problems [format "%.1f%% of the cells" $slvt]
}
verdict [format "SLVT share %.1f%%" $slvt] $problems
set hold [expr {100.0 * $hold_area / $cell_area}]
set problems {}
if {$hold >= 7.0} {
    lappend problems [format "%.1f%% of the cell area" $hold]
}
verdict [format "hold buffers %.1f%% of the cell area" $hold] $problems

# ROUTING LAYERS
set problems $layer_problems
regexp {^M(\d)-M(\d)$} $::env(SIGNAL_LAYERS) -> bottom top
if {$top > $top_signal_layer} {
    lappend problems "the router may use M$top for signals"
}
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text $start]
set high [regexp -all -start $start {\m(M8|M9)\M[^\n]*} [string range $text 0 $end]]
if {$high} {
    lappend problems "$high signal wires on M8 or M9"
}
verdict "signals on M1 to M$top_signal_layer, supplies on M9" $problems

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
