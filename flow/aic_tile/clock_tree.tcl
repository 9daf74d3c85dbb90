# Tile clock tree

set block [ord::get_db_block]
set db [ord::get_db]

# Return the centre of an instance pin's cell in microns
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the input capacitance of a cell pin in fF
proc pin_capacitance {iterm} {
  global pin_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_capacitances($key)]} {
    set pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $pin_capacitances($key)
}

# Return the loads of a net as {pin x y capacitance}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads [list [$iterm getName] {*}[pin_location $iterm] [pin_capacitance $iterm]]
  }
  return $loads
}

# Halve a set of loads across its longer side until every group stays
# within the count, capacitance and span given
proc split_loads {loads count capacitance span} {
  set xs {}
  set ys {}
  set total 0.0
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
    set total [expr {$total + [lindex $load 3]}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $count && $total <= $capacitance && $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count $capacitance $span] \
    [split_loads [lrange $sorted $half end] $count $capacitance $span]]
}

# Drive each group of a net's loads from a buffer of its own at the group's
# centre. insert_buffer adds a number and the loads' hierarchy to each name.
proc buffer_loads {net loads cell count capacitance span prefix} {
  set groups [split_loads $loads $count $capacitance $span]
  set index 0
  foreach group $groups {
    set pins {}
    set x 0.0
    set y 0.0
    foreach load $group {
      lappend pins [get_pins [lindex $load 0]]
      set x [expr {$x + [lindex $load 1] / [llength $group]}]
      set y [expr {$y + [lindex $load 2] / [llength $group]}]
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  return $index
}

# Give every clock gate leaf buffers, and a drive to match their number
# Every flip-flop is then four cells from the pin: root, branch, gate and
# leaf. A coefficient entry's 16 flip-flops are spread over the register file,
# so even those get leaves.
set clock_net [[$block findBTerm clk] getNet]
set gates 0
set leaves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  regsub -all {[^A-Za-z0-9]+} [$gated getName] _ name
  set count [buffer_loads $gated [net_loads $gated] $cts(leaf_buffer) $cts(leaf_sinks) $cts(leaf_capacitance) \
    $cts(leaf_span) clk_leaf_$name]
  foreach {most cell} $cts(gate_cells) {
    if {$count <= $most} {
      $inst swapMaster [$db findMaster $cell]
      break
    }
  }
  incr gates
  incr leaves $count
}
puts "clock tree: $gates clock gates drive $leaves leaf buffers"

# Group the free flip-flops behind leaf buffers, and put a stand-in for a
# gate ahead of each leaf
set free {}
foreach load [net_loads $clock_net] {
  if {![string match ICG* [get_property [get_cells -of_objects [get_pins [lindex $load 0]]] ref_name]]} {
    lappend free $load
  }
}
set count [buffer_loads $clock_net $free $cts(leaf_buffer) $cts(leaf_sinks) $cts(leaf_capacitance) $cts(leaf_span) clk_leaf_free]
foreach load [net_loads $clock_net] {
  if {[string match BUF* [get_property [get_cells -of_objects [get_pins [lindex $load 0]]] ref_name]]} {
    buffer_loads $clock_net [list $load] $cts(free_buffer) 1 1e9 1e9 clk_free
  }
}
puts "clock tree: [llength $free] free flip-flops behind $count leaf buffers and their stand-ins"

# Branch buffers over neighbourhoods of gates
set count [buffer_loads $clock_net [net_loads $clock_net] $cts(branch_buffer) 1000 $cts(branch_capacitance) $cts(branch_span) clk_branch]
puts "clock tree: $count branch buffers"

# Root beside the clock pin
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [$pin getBBox]
set pins [lmap load [net_loads $clock_net] {get_pins [lindex $load 0]}]
insert_buffer -net [$clock_net getName] -load_pins $pins -buffer_cell $cts(root_buffer) \
  -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
  -buffer_name clk_root -net_name clk_root_net

# Mark the tree's nets as clock nets for the router
set nets [list $clock_net]
set marked 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  $net setSigType CLOCK
  incr marked
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![string match {BUF*} [$master getName]] && ![string match {ICG*} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "clock tree: $marked clock nets"
