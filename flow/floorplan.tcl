source flow/load.tcl

read_verilog $::env(NETLIST)
link_design trsv
read_constraints

# DIE AND ROWS
# The core is 3:2 wide, so 7.5 sites of 0.054 um per row of 0.27 um. Rows come from the netlist's area with
# every flop at its scan twin's size, macros counted, at the starting utilization. At RTL freeze the row
# count is fixed in the flow settings. The margin between core and die is 1.5 times wider on the sides
# than at top and bottom, so the die is 3:2 as well. It keeps the ends of the supply straps clear of the
# pins on the die edge.
set row_height 0.27
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_area 0
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [string map {DFFHQNx SDFHx DFFLQNx SDFLx} [$master getName]]
    if {$twin ne [$master getName]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization $::env(CORE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
if {$::env(CORE_ROWS) > 0} {
    set rows $::env(CORE_ROWS)
} else {
    set rows [expr {2 * int(ceil(sqrt($core_area / 1.5) / $row_height / 2))}]
}
set sites [expr {$rows * 15 / 2}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, %d rows of %d sites" $cell_area $macro_area $rows $sites]
set margin 1.08
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites \
    -core_space [list $margin $margin [expr {1.5 * $margin}] [expr {1.5 * $margin}]]
source $platform/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
source flow/macros.tcl

# PINS
# A later release of the same slot keeps the pins of the DEF that PIN_DEF names.
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    source flow/pins_from_def.tcl
} else {
    source flow/pins.tcl
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl

report_design_area
save_stage
