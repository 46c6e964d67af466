#!/usr/bin/env tclsh
# Withdrawn macro check

set macro fakeram_256x128
set paths {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-macro"} {
        set macro [lindex $argv [incr i]]
    } else {
        lappend paths $word
    }
}
if {![llength $paths]} {
    puts stderr "usage: check_withdrawn_macro.tcl \[-macro NAME\] NETLIST_OR_FOLDER ..."
    exit 2
}

# Gather the netlists: Verilog and DEF, folders searched to any depth
proc netlists {path} {
    if {[file isfile $path]} { return [list $path] }
    set found {}
    foreach item [lsort [glob -nocomplain -directory $path *]] {
        if {[file isdirectory $item]} {
            lappend found {*}[netlists $item]
        } elseif {[regexp {\.(v|vg|def)(\.gz)?$} $item]} {
            lappend found $item
        }
    }
    return $found
}

set files {}
foreach path $paths {
    if {![file exists $path]} {
        puts stderr "check_withdrawn_macro: $path does not exist"
        exit 1
    }
    lappend files {*}[netlists $path]
}
if {![llength $files]} {
    puts stderr "check_withdrawn_macro: no netlist found under $paths"
    exit 1
}

# Look for instances: a Verilog statement or a DEF component that names the macro
set verilog_pattern "^\\s*\\\\?${macro}\\s+(#|\\\\?\[A-Za-z_\])"
set def_pattern "^\\s*-\\s+\\S+\\s+${macro}(\\s|\$)"
set hits 0
foreach file $files {
    if {[string match *.gz $file]} {
        set channel [open "|gzip -dc $file" r]
    } else {
        set channel [open $file r]
    }
    set pattern [expr {[regexp {\.def(\.gz)?$} $file] ? $def_pattern : $verilog_pattern}]
    set number 0
    set count 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp $pattern $line]} {
            incr count
            if {$count <= 5} { puts "$file:$number: [string trim $line]" }
        }
    }
    close $channel
    if {$count} {
        puts "check_withdrawn_macro: FAIL $file has $count instances of $macro"
        incr hits $count
    } else {
        puts "check_withdrawn_macro: ok   $file"
    }
}

if {$hits} {
    puts "check_withdrawn_macro: FAIL, $hits instances of $macro in [llength $files] netlists"
    exit 1
}
puts "check_withdrawn_macro: PASS, no instance of $macro in [llength $files] netlists"
