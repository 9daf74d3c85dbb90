# Top ECO

# Give every trunk a buffer of its own beside the clock root
# The root drives the first repeater of each of the sixteen trunks, and their
# shared wire up the channel left those inputs at 140 to 158 ps of slew, over
# the 120 ps limit. A buffer beside the root for each trunk adds the same
# delay to every trunk, so the taps stay balanced.
foreach clock $cts(clocks) {
  set root ""
  foreach inst [$block getInsts] {
    if {[string match ${clock}_tree_root* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "eco: no root buffer of the $clock tree"
  }
  set net [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getName]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set box [$root getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach load $loads {
    insert_buffer -net [$net getName] -load_pins [get_pins $load] -buffer_cell $cts(repeater_buffer) \
      -location $location -buffer_name ${clock}_tree_split -net_name ${clock}_tree_split_net
    [[$block findITerm $load] getNet] setSigType CLOCK
  }
  puts "eco: $clock root drives [llength $loads] trunk buffers beside it"
}
