#!/usr/bin/env tclsh
# Memory list of the release

proc usage {} {
    puts stderr "usage: memories.tcl PLATFORM_DIR OUTPUT.mk \[WITHDRAWN ...\]"
    exit 2
}

if {[llength $argv] < 2} { usage }
set platform [file normalize [lindex $argv 0]]
set output [lindex $argv 1]
set withdrawn [lrange $argv 2 end]

# Collect every fakeram view of the kit by its LEF
set names {}
foreach lef [lsort [glob -nocomplain -directory $platform/lef fakeram*.lef]] {
    lappend names [file rootname [file tail $lef]]
}
if {![llength $names]} {
    puts stderr "memories: no fakeram LEF in $platform/lef"
    exit 1
}
puts "memories: [llength $names] fakeram views in the kit"

# Drop the withdrawn macros and nothing else
foreach name $withdrawn {
    set at [lsearch -exact $names $name]
    if {$at < 0} {
        puts stderr "memories: $name is not in the kit, so it can't be withdrawn"
        exit 1
    }
    set names [lreplace $names $at $at]
    puts "memories: withdrawn $name"
}

# Find the other views of each macro
set lefs {}
set libs {}
set gds {}
set models {}
foreach name $names {
    lappend lefs $platform/lef/$name.lef
    set lib $platform/lib/NLDM/$name.lib
    if {![file exists $lib]} {
        puts stderr "memories: $name has no Liberty view ($lib)"
        exit 1
    }
    lappend libs $lib
    foreach candidate [list $platform/gds/$name.gds $platform/gds/$name.gds.gz] {
        if {[file exists $candidate]} { lappend gds $candidate }
    }
    foreach candidate [list $platform/verilog/$name.v $platform/verilog/$name.sv] {
        if {[file exists $candidate]} {
            lappend models $candidate
            break
        }
    }
}

# Write the lists as a make include
set text "# Memory list of the release, written by scripts/memories.tcl\n"
append text "MEMORY_NAMES := [join $names { }]\n"
append text "MEMORY_WITHDRAWN := [join $withdrawn { }]\n"
append text "MEMORY_LEFS := [join $lefs { }]\n"
append text "MEMORY_LIBS := [join $libs { }]\n"
append text "MEMORY_GDS := [join $gds { }]\n"
append text "MEMORY_MODELS := [join $models { }]\n"
file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $output.tmp $output
puts "memories: [llength $names] macros listed in $output ([llength $gds] with GDS)"
