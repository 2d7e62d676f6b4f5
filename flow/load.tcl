set platform $::env(PLATFORM_DIR)
set vt_tags $::env(FLOW_VT)
set macros $::env(MACROS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# TIMING LIBRARIES
# The SRAM views are typical-only and serve at both corners.
proc corner_libraries {corner} {
    global platform vt_tags macros
    set files {}
    foreach tag $vt_tags {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_$release
        }
    }
    foreach macro $macros {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    return $files
}

# CORNERS names the corners to load: slow (SS), fast (FF) or both. A stage without it times the slow one.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "slow"}]
set corner_files {slow SS fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries [dict get $corner_files $corner]] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [corner_libraries [dict get $corner_files $corners]] {
        read_liberty $file
    }
}

# Repair keeps to the cells that synthesis may use, and never brings back a flop without a scan input.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL*}

# WIRES
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINTS
# The flow leaves scan_en free, so that the shift paths along the chains are timed and get hold repair.
# Its own paths are cut here, because sign-off holds it constant in each mode.
# ROUTER_SETTINGS, where given, names a file of the router's own settings for the stage. With
# FREE_TEST_MODE set, test_mode is left free as well, so that the reset pins' paths through the test
# muxes, which shift mode bounds by one compute period, are timed and repaired too.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    if {[info exists ::env(FREE_TEST_MODE)] && $::env(FREE_TEST_MODE)} {
        unset_case_analysis [get_ports test_mode]
        set_false_path -from [get_ports test_mode]
    }
    if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
        source $::env(ROUTER_SETTINGS)
    }
}

# REPORTS
# Cell counts by threshold voltage, taps, fill and macros aside.
proc report_thresholds {file} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        dict incr counts [lindex [split [$master getName] _] end]
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set report [open $file w]
    foreach {tag name} {L LVT R RVT SL SLVT} {
        puts $report [format "%-5s %7d cells %5.1f%%" $name [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $total}]]
    }
    close $report
}

# CHECKPOINTS
proc save_stage {} {
    set out $::env(STAGE_DIR)
    write_db $out/trsv.odb
    write_def $out/trsv.def
}
