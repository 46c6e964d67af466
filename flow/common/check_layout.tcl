# Layout gate of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
report_worst_slack -max
set failures 0

proc gate {ok text} {
  upvar failures failures
  puts "check_layout: [expr {$ok ? {ok  } : {FAIL}}] $text"
  if {!$ok} { incr failures }
}

# Every name in the constraints found
with_output_to_variable report {read_sdc $::env(SDC_FILE)}
set unmatched [regexp -all -inline -line {^.*(?:STA-0363|STA-0473|not found|names nothing).*$} $report]
puts [join $unmatched \n]
gate [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints name nothing"

# Every endpoint timed, every register clocked, no loop
# An asynchronous input that the constraints bound by set_max_delay alone
# (ASYNCHRONOUS_INPUTS of the layout settings) needs no input delay.
with_output_to_variable report {check_setup -verbose}
if {[info exists ::env(ASYNCHRONOUS_INPUTS)]} {
  set kept {}
  set header {}
  set members {}
  foreach line [concat [split $report \n] {{}}] {
    if {[regexp {^Warning: There (is|are) [0-9]+ input ports? missing set_input_delay} $line]} {
      set header $line
      set members {}
    } elseif {$header ne "" && [regexp {^\s+(\S+)\s*$} $line -> port]} {
      if {$port ni $::env(ASYNCHRONOUS_INPUTS)} {
        lappend members $line
      }
    } else {
      if {$header ne "" && [llength $members]} {
        lappend kept $header {*}$members
      }
      set header {}
      lappend kept $line
    }
  }
  set report [join $kept \n]
}
puts $report
gate [expr {[string trim $report] eq ""}] "constraints cover every endpoint and register"

# Legal places for cells and macros
with_output_to_variable report {check_placement -verbose}
puts $report
gate [expr {[string trim $report] eq ""}] "placement legal"

# Every supply pin on its net, every grid connected
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
gate [expr {[llength $open] == 0}] "[llength $open] supply pins open [lrange $open 0 2]"
foreach net {VDD VSS} {
  gate [expr {![catch {check_power_grid -net $net} message]}] "grid of $net connected"
}

if {$failures} {
  error "check_layout: $failures checks failed"
}
