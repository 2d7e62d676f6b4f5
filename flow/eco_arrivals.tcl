source flow/load.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef [file rootname $::env(STAGE_IN)].spef

# LATEST ARRIVALS AND SLACK
# The latest arrival and the worst setup slack at each cell output of the released layout at SS, in ps, for
# the ECO's choice of the nets that it taps. A net that no path constrains has no slack.
set arrivals [open $::env(ARRIVALS) w]
puts $arrivals "# net arrival_ps slack_ps"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
        if {$pin eq "NULL"} {
            continue
        }
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e6} {
            set slack none
        } else {
            set slack [format %.1f $slack]
        }
        if {[string is double -strict $rise] && [string is double -strict $fall]} {
            puts $arrivals [format "%s %.1f %s" [$net getName] [expr {max($rise, $fall)}] $slack]
        }
    }
}
close $arrivals
