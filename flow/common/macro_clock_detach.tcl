# Macro clock pins off the tree

# Take every macro clock pin off its clock net before the tree is built,
# and note the net, so that the pins can be hung on the register tree
# afterwards. Left on, the tree builder gives the macros a tree of their
# own, whose arrival does not follow the registers'.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      lappend ::macro_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro_clock_detach: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"
