#!/usr/bin/env tclsh

set chain_count 16

if {[llength $argv] != 2} {
    puts stderr "usage: chain_params.tcl DESCRIPTION HEX"
    exit 1
}
lassign $argv description_file hex_file

# PARSE
set input [open $description_file]
set line_number 0
set current -1
while {[gets $input line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {[regexp {^chain (\d+) (clk|reg_clk) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (odd|even)$} $line \
            -> number clock scan_in scan_out length inversion]} {
        if {$number != $current + 1 || $scan_in != $number || $scan_out != $number} {
            puts stderr "$description_file:$line_number: chain $number out of order or on other ports"
            exit 1
        }
        set current $number
        set chain($current) [list $clock $length $inversion]
        set members($current) 0
    } elseif {$current >= 0 && [regexp {^  \S+$} $line]} {
        incr members($current)
    } else {
        puts stderr "$description_file:$line_number: unparsed line: $line"
        exit 1
    }
}
close $input

# CONSISTENCY
if {$current + 1 != $chain_count} {
    puts stderr "$description_file: [expr {$current + 1}] chains, expected $chain_count"
    exit 1
}
for {set number 0} {$number < $chain_count} {incr number} {
    lassign $chain($number) clock length inversion
    if {$length != $members($number) || $length == 0 || $length > 0xffff} {
        puts stderr "$description_file: chain $number gives length $length and lists $members($number) flops"
        exit 1
    }
    if {($length % 2 == 1) != ($inversion eq "odd")} {
        puts stderr "$description_file: chain $number of length $length cannot have $inversion inversion"
        exit 1
    }
}

# WRITE
# One word a chain for $readmemh: the length in bits 15:0, bit 16 for an odd inversion, bit 20 for reg_clk.
set output [open $hex_file w]
for {set number 0} {$number < $chain_count} {incr number} {
    lassign $chain($number) clock length inversion
    set word [expr {$length | ($inversion eq "odd" ? 1 << 16 : 0) | ($clock eq "reg_clk" ? 1 << 20 : 0)}]
    puts $output [format "%08x // chain %d on %s, %d flops, %s" $word $number $clock $length $inversion]
}
close $output
