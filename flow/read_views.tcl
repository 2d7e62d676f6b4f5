set corner $::env(CORNERS)
set read $::env(VIEW_READ)

# PORT GROUPS
# The first pattern that matches a port names its group. Exchange-in bits 63:42 are ignored by the format.
set groups {
    factor_load       {^fl_}
    right_hand_side   {^rhs_}
    solution          {^sol_}
    exchange_unused   {^bxi_data\[(4[2-9]|5[0-9]|6[0-3])\]$}
    exchange_in       {^bxi_}
    exchange_out      {^bxo_}
    register_port     {^reg_(req|we|addr|wdata|ack|rdata)}
    clocks_and_resets {^(clk|reg_clk|rst_n|reg_rst_n)$}
    test              {^(scan_|test_mode)}
}

proc port_group {name} {
    foreach {group pattern} $::groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return other
}

proc group_ports {group direction} {
    set ports {}
    foreach port [get_ports -quiet *] {
        if {[port_group [get_full_name $port]] eq $group && [get_property $port direction] eq $direction} {
            lappend ports $port
        }
    }
    return $ports
}

# Worst slack of the paths from or to a group's ports, empty where no path is timed.
proc port_slack {from_or_to ports delay_type} {
    set worst ""
    foreach path [find_timing_paths $from_or_to $ports -path_delay $delay_type -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Latest requirement of a group's setup arcs or clock-to-output arcs: the capturing clock's period less the
# slack, with every delay outside the block at zero. Empty where no path is timed.
proc port_arc {from_or_to ports} {
    set worst ""
    foreach path [find_timing_paths $from_or_to $ports -path_delay max -group_path_count 1] {
        set arc [expr {[get_property [get_property $path endpoint_clock] period] - [get_property $path slack]}]
        if {$worst eq "" || $arc > $worst} {
            set worst $arc
        }
    }
    return $worst
}

# A figure in ps, "none" where no path was timed.
proc figure {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

proc say {text} {
    puts "read-views: $text"
}

if {$read eq "model"} {
    # ABSTRACT AND TIMING MODEL AROUND ONE INSTANCE
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    say "reading views/trsv.lef and views/trsv_$corner.lib"
    read_lef views/trsv.lef
    read_liberty views/trsv_$corner.lib
    read_verilog tests/cases/views_top.v
    link_design views_top

    # PIN GROUPS BY EDGE
    set master [[ord::get_db] findMaster trsv]
    set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    say [format "trsv %.2f x %.2f um" $width $height]
    set spans [dict create]
    set supplies [dict create]
    foreach term [$master getMTerms] {
        set name [$term getName]
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set x0 [expr {double([$box xMin]) / $micron}]
                set y0 [expr {double([$box yMin]) / $micron}]
                set x1 [expr {double([$box xMax]) / $micron}]
                set y1 [expr {double([$box yMax]) / $micron}]
                set layer [[$box getTechLayer] getName]
                if {[$term getSigType] in {POWER GROUND}} {
                    dict lappend supplies "$name $layer" [list $x0 $x1 $y0 $y1]
                    continue
                }
                if {$x0 < 0.5} {
                    set edge west
                    set along [list $y0 $y1]
                } elseif {$x1 > $width - 0.5} {
                    set edge east
                    set along [list $y0 $y1]
                } elseif {$y0 < 0.5} {
                    set edge south
                    set along [list $x0 $x1]
                } else {
                    set edge north
                    set along [list $x0 $x1]
                }
                dict lappend spans "[port_group $name] $edge $layer" {*}$along
            }
        }
    }
    dict for {key positions} $spans {
        lassign $key group edge layer
        set positions [lsort -real $positions]
        say [format "pins %-17s %-5s %s %3d pins from %7.3f to %7.3f um" $group $edge $layer \
            [expr {[llength $positions] / 2}] [lindex $positions 0] [lindex $positions end]]
    }

    # SUPPLY PINS
    dict for {key boxes} $supplies {
        lassign $key net layer
        set starts {}
        foreach box $boxes {
            lassign $box x0 x1 y0 y1
            if {$x1 - $x0 < $y1 - $y0} {
                lappend starts $x0
                set stripe [format "%.3f um wide, upright" [expr {$x1 - $x0}]]
            } else {
                lappend starts $y0
                set stripe [format "%.3f um wide, across" [expr {$y1 - $y0}]]
            }
        }
        set starts [lsort -real $starts]
        set pitches {}
        foreach first [lrange $starts 0 end-1] second [lrange $starts 1 end] {
            lappend pitches [format %.3f [expr {$second - $first}]]
        }
        say [format "supply %s %s %d stripes, %s, pitch %s um" $net $layer [llength $boxes] $stripe \
            [lsort -unique -real $pitches]]
    }

    # CLOCKS AT THE BLOCK PINS
    # Delays of zero and no uncertainty, so that each slack reads as the model's own arc: the setup and hold
    # an input needs at the pin, against the clock edge at the block's clock pin, and an output's delay.
    # The clocks must be propagated, because with ideal clocks the timer takes the block's insertion delay
    # back out of every arc.
    create_clock -name clk -period 833 [get_ports clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[15]}]
    set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
    set compute_inputs {}
    set compute_outputs {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in {clk reg_clk} || $port in $register_inputs || $port in $register_outputs} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend compute_inputs $port
        } else {
            lappend compute_outputs $port
        }
    }
    set_input_delay 0 -clock clk $compute_inputs
    set_output_delay 0 -clock clk $compute_outputs
    set_input_delay 0 -clock reg_clk $register_inputs
    set_output_delay 0 -clock reg_clk $register_outputs
    set_load 5 [all_outputs]

    # ARCS BY GROUP
    # Clock pins and asynchronous resets have no port budget.
    foreach group [dict keys $groups] {
        if {$group eq "clocks_and_resets"} {
            continue
        }
        foreach {direction from_or_to} {input -from output -to} {
            set ports [group_ports $group $direction]
            if {$ports eq ""} {
                continue
            }
            set late [port_arc $from_or_to $ports]
            set hold [port_slack $from_or_to $ports min]
            if {$late eq ""} {
                say [format "model %s %-17s %-6s %3d ports, no timed arc" $corner $group $direction [llength $ports]]
            } elseif {$direction eq "input"} {
                say [format "model %s %-17s %-6s %3d ports, setup %s ps, hold %s ps" $corner $group $direction \
                    [llength $ports] [figure $late] [figure [expr {$hold eq "" ? "" : -$hold}]]]
            } else {
                say [format "model %s %-17s %-6s %3d ports, clock to output %s to %s ps" $corner $group $direction \
                    [llength $ports] [figure $hold] [figure $late]]
            }
        }
    }

    # SAMPLE PATHS, AS READ, UNDER THE TOP'S DERATES AND WITH IDEAL CLOCKS
    # The clock-to-output arcs hold the corner's delays without the block's derates, while the setup and hold
    # arcs hold them, so the top's own 5% on cell delays applies to the first kind only. The last reading shows
    # the block's insertion delay taken back out of the arcs.
    foreach reading {"as read" "top derates" "ideal clocks"} {
        if {$reading eq "top derates"} {
            set_timing_derate -early 0.95
            set_timing_derate -late 1.05
        }
        if {$reading eq "ideal clocks"} {
            unset_propagated_clock [all_clocks]
        }
        say [format "model %s %s, sol_data\[0\] clock to output %s to %s ps, bxi_data\[0\] setup %s ps, hold %s ps" \
            $corner $reading [figure [port_slack -to [get_ports {sol_data[0]}] min]] \
            [figure [expr {833 - [port_slack -to [get_ports {sol_data[0]}] max]}]] \
            [figure [expr {833 - [port_slack -from [get_ports {bxi_data[0]}] max]}]] \
            [figure [expr {-[port_slack -from [get_ports {bxi_data[0]}] min]}]]]
    }
} else {
    # ROUTED NETLIST AND PARASITICS
    set platform $::env(PLATFORM_DIR)
    set kit_corner [dict get {slow SS fast FF} $corner]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $::env(FLOW_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_$release
        }
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $::env(READ_NETLIST)
    link_design trsv
    read_spef $::env(READ_SPEF)

    # CONSTRAINTS OF ONE MODE
    set mode $::env(VIEW_MODE)
    say "reading views/trsv_$mode.sdc"
    read_sdc views/trsv_$mode.sdc
    check_setup -verbose

    foreach group [dict keys $groups] {
        foreach {direction from_or_to} {input -from output -to} {
            set ports [group_ports $group $direction]
            if {$ports eq ""} {
                continue
            }
            set setup [port_slack $from_or_to $ports max]
            set hold [port_slack $from_or_to $ports min]
            if {$setup eq ""} {
                say [format "sdc %s %s %-17s %-6s %3d ports, no timed path" $mode $corner $group $direction [llength $ports]]
                continue
            }
            say [format "sdc %s %s %-17s %-6s %3d ports, setup slack %s ps, hold slack %s ps" $mode $corner \
                $group $direction [llength $ports] [figure $setup] [figure $hold]]
        }
    }

    # SAMPLE PATHS
    report_checks -to [get_ports {sol_data[0]}] -path_delay min_max -format end -digits 2
    report_checks -from [get_ports {bxi_data[0]}] -path_delay min_max -format end -digits 2
    set arrivals {}
    foreach delay_type {min max} {
        set path [lindex [find_timing_paths -to [get_ports {sol_data[0]}] -path_delay $delay_type] 0]
        lappend arrivals [expr {$path eq "" ? "" : [get_property [lindex [get_property $path points] end] arrival]}]
    }
    say [format "sdc %s %s sol_data\[0\] arrival %s to %s ps" $mode $corner {*}[lmap arrival $arrivals {figure $arrival}]]
    say [format "sdc %s %s worst setup slack %s ps, worst hold slack %s ps" $mode $corner \
        [figure [worst_slack -max]] [figure [worst_slack -min]]]
}
