set macro_halo 2.0                          ;# rows and cells keep clear of every macro by this much
set channel 10.0                            ;# between facing pin edges, for the read registers
set track 0.048                             ;# M4 and M5 pitch, from 0.012 um off the die's origin
set spacing 0.1                             ;# least gap between macros that stand side by side

proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc width_of {name} {
    return [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Every fakeram has its pins in a column 0.024 um wide on its west edge in R0, and on its east edge when
# mirrored (MY). Other orientations would turn the M4 pins across the routing direction. The column is
# set halfway between two M5 tracks, so that the via to each pin lands just outside the macro and clear of
# its M4 supply stripes. The snap moves a macro east by up to one track, and a little spacing ahead of it
# keeps two neighbours from leaving a sliver between their obstructions. Returns the east edge.
proc place_on_track {name x y orientation} {
    global track spacing
    set x [expr {$x + $spacing}]
    set width [width_of $name]
    set column [expr {$orientation eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
    set x [expr {$x + ceil(($column - 0.036) / $track - 1e-6) * $track + 0.036 - $column}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    return [expr {$x + $width}]
}

# A facing pair: the left macro is mirrored, the right one stays R0, and their pins face across the channel.
proc place_pair {left right x y} {
    global channel
    set x [place_on_track $left $x $y MY]
    return [place_on_track $right [expr {$x + $channel}] $y R0]
}

# A back-to-back pair gives each macro a channel of its own on its outer side.
proc place_back_to_back {left right x y} {
    global channel
    set x [place_on_track $left [expr {$x + $channel}] $y R0]
    return [expr {[place_on_track $right $x $y MY] + $channel}]
}

set values [macros_of fakeram_256x128]
set indexes [macros_of fakeram_256x64]
set banks [macros_of fakeregfile_128x64]
set streams [macros_of fakeram7_256x32]
if {[llength $values] != 8 || [llength $indexes] != 4 || [llength $banks] != 4 || [llength $streams] != 2} {
    error "macros: expected 8 value, 4 index, 4 bank and 2 block-stream memories"
}
set south [expr {ceil($core_bottom / $track) * $track}]

# SOUTH ROW
# Value memories sit flush with the south edge in facing pairs, M0 to M3 under lanes 0 to 3 in the west
# half and M4 to M7 under lanes 4 to 7 in the east half. The index memories stand two high at the centre,
# under the register file, and share one channel. The upper ones stand a row pair higher, since a pin at
# the foot of one would be too close to the M4 obstruction of the other.
set pair_width [expr {2 * 16.72 + $channel}]
set x $core_left
foreach {left right} [lrange $values 0 3] {
    set x [place_pair $left $right $x $south]
}
set west_gap_left $x
set x [expr {$core_right - 2 * $pair_width - 4 * ($spacing + $track)}]
set east_gap_right $x
foreach {left right} [lrange $values 4 7] {
    set x [place_pair $left $right $x $south]
}
set index_left [expr {($core_left + $core_right - $pair_width) / 2}]
set index_right [place_pair [lindex $indexes 0] [lindex $indexes 1] $index_left $south]
place_pair [lindex $indexes 2] [lindex $indexes 3] $index_left [expr {$south + 42.0 + 10 * $track}]
set south_top [expr {$south + 84.0 + 10 * $track}]
set west_gap [list $west_gap_left $index_left]
set east_gap [list $index_right $east_gap_right]

# NORTH ROW
# The vector banks sit flush with the north edge above the register file, which they refill, and the
# block-stream memories to their east. A bank has 274 pins on its 33.6 um edge, twice the density of a
# value memory, so the banks stand back to back and each has a channel of its own.
set x [expr {($core_left + $core_right) / 2 - 2 * (8.36 + $channel)}]
set banks_left $x
foreach {left right} $banks {
    set x [place_back_to_back $left $right $x [expr {floor(($core_top - 33.6) / $track) * $track}]]
}
set streams_left [expr {$x + 20.0}]
set streams_right [place_pair {*}$streams $streams_left [expr {floor(($core_top - 42.0) / $track) * $track}]]

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
