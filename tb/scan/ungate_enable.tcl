#!/usr/bin/env tclsh

if {[llength $argv] != 5} {
    puts stderr "usage: ungate_enable.tcl NETLIST INSTANCE PIN TIED_OUTPUT SHIFTED_OUTPUT"
    exit 1
}
lassign $argv netlist_file instance pin tied_file shifted_file

# PARSE
# One statement a cell, split at the semicolons, so that joining them again gives the file back.
set input [open $netlist_file]
set text [read $input]
close $input
set statements [split $text ";"]

set index 0
foreach statement $statements {
    if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]
            && ![regexp {^(module|input|output|inout|wire|assign)$} $cell]} {
        set cell_of($name) $cell
        set statement_of($name) $index
        foreach {match port net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set net [string trim $net]
            dict set pins($name) $port $net
            if {$port eq "Y"} {
                set driver($net) $name
            }
        }
    }
    incr index
}

proc is_buffer {cell} {
    return [regexp {^(BUF|HB)\w*_ASAP7_75t_\w+$} $cell]
}

proc is_inverter {cell} {
    return [regexp {^INV\w*_ASAP7_75t_\w+$} $cell]
}

# TEST MODE NETS
# Every net that the test_mode pin reaches through buffers and inverters, with its polarity.
set loads [dict create]
foreach name [array names cell_of] {
    if {([is_buffer $cell_of($name)] || [is_inverter $cell_of($name)]) && [dict exists $pins($name) A]} {
        dict lappend loads [dict get $pins($name) A] $name
    }
}
set polarity(test_mode) 0
set pending [list test_mode]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {![dict exists $loads $net]} {
        continue
    }
    foreach name [dict get $loads $net] {
        set out [dict get $pins($name) Y]
        if {![info exists polarity($out)]} {
            set polarity($out) [expr {$polarity($net) ^ [is_inverter $cell_of($name)]}]
            lappend pending $out
        }
    }
}

# ENABLE GATE
# The macro pin's net is followed back through buffers to the gate that drives it.
if {![info exists pins($instance)] || ![dict exists $pins($instance) $pin]} {
    puts stderr "$netlist_file: no instance $instance with pin $pin"
    exit 1
}
set net [dict get $pins($instance) $pin]
while {[info exists driver($net)] && [is_buffer $cell_of($driver($net))]} {
    set net [dict get $pins($driver($net)) A]
}
if {![info exists driver($net)]} {
    puts stderr "$netlist_file: no gate drives $instance $pin"
    exit 1
}
set gate $driver($net)

# TIE OFF
# The tied copy gives the gate's test_mode inputs their functional value, and its enable is X until the
# shift reaches the flops behind it. The shifted copy drives them from the XOR of scan_in[0] and scan_in[1]
# instead, which stays low through the walking one that both chains take, so its enable is a known 0 until
# every flop holds shifted data and then follows that data.
set statement [lindex $statements $statement_of($gate)]
set tied_statement $statement
set shifted_statement $statement
set tied 0
dict for {port net} $pins($gate) {
    if {$port ne "Y" && [info exists polarity($net)]} {
        if {$polarity($net)} {
            set value "1'b1"
            set select shift_gating
        } else {
            set value "1'b0"
            set select shift_gating_n
        }
        regsub "\\.$port\\(\[^()\]*\\)" $tied_statement ".$port\($value\)" tied_statement
        regsub "\\.$port\\(\[^()\]*\\)" $shifted_statement ".$port\($select\)" shifted_statement
        puts "$gate ($cell_of($gate)) drives $instance $pin: $port on $net tied to $value, or to $select"
        incr tied
    }
}
if {$tied == 0} {
    puts stderr "$netlist_file: gate $gate ($cell_of($gate)) that drives $instance $pin has no test_mode input"
    exit 1
}

# GATING CELLS
set declarations ""
foreach {select cell} {shift_gating XOR2xp5_ASAP7_75t_R shift_gating_n XNOR2xp5_ASAP7_75t_R} {
    if {[string match "*($select)*" $shifted_statement]} {
        append declarations "\n wire $select;\n $cell ${select}_cell (.A(scan_in\[0\]), .B(scan_in\[1\]), .Y($select));"
    }
}

# WRITE
foreach {output_file gate_statement} [list $tied_file $tied_statement $shifted_file "$declarations$shifted_statement"] {
    lset statements $statement_of($gate) $gate_statement
    set output [open $output_file w]
    puts -nonewline $output [join $statements ";"]
    close $output
}
