#!/usr/bin/env tclsh
# Threshold mix check

# The specification allows SLVT for at most 32% of the standard cells.
# Taps, fill and decaps are no logic and are left out of the count.
set limit 32.0
if {[llength $argv] != 1} {
    puts stderr "usage: check_vt_mix.tcl NETLIST.v|LAYOUT.def"
    exit 2
}
set file [lindex $argv 0]

# Count the cells of each flavour
set counts [dict create R 0 L 0 SL 0]
set is_def [string match *.def $file]
set channel [open $file r]
while {[gets $channel line] >= 0} {
    if {$is_def} {
        set found [regexp {^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour]
    } else {
        set found [regexp {^\s*(\S+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour]
    }
    if {$found && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        dict incr counts $flavour
    }
}
close $channel

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts stderr "check_vt_mix: no standard cell found in $file"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt_mix: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
if {$share > $limit} {
    puts "check_vt_mix: FAIL, SLVT over $limit%"
    exit 1
}
puts "check_vt_mix: PASS"
