# Memory clock pins off the tree

# Take the memories' clock pins off the clock nets before the tree is
# built, and note the net, so that they can be hung on the register tree
# afterwards. The lanes stay on: the tree builder reads their own insertion
# delay from their timing views and brings their clock pins in early by as
# much, so that the lanes' registers line up with the spine's.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
      lappend ::macro_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "memory_clock_detach: [llength $::macro_clock_pins] memory clock pins taken off the clock nets"
