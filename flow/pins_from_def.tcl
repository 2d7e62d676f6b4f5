# Every signal pin takes the layer, shape and place that it has in the DEF named by PIN_DEF, so that the
# block keeps an earlier release's pins in the chip. The supply pins come from the power grid.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $::env(PIN_DEF)]
set in_pins 0
set pin ""
set copied 0
while {[gets $handle line] >= 0} {
    if {!$in_pins} {
        set in_pins [regexp {^PINS } $line]
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> name rest]} {
        set pin [expr {[string match "*SPECIAL*" $rest] ? "" : [string map {\\ {}} $name]}]
        set shapes {}
        continue
    }
    if {$pin eq ""} {
        continue
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "pins: $pin of $::env(PIN_DEF) is not a port of this netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
        $bpin setPlacementStatus $status
        incr copied
        set pin ""
    }
}
close $handle

# A port that the DEF does not place would be left without a pin.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no pin in $::env(PIN_DEF)"
    }
}
puts "pins: $copied pins copied from $::env(PIN_DEF)"
