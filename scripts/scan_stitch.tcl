# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
  error "scan: clock of [[$iterm getInst] getName] reaches no port"
}

# Remove the tie cell, and the buffers behind it, that hold an output port low
proc release_tie {net} {
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads} {
      return
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      return
    }
    if {![string match BUF* $master]} {
      error "scan: [$net getName] is driven by $master [$driver getName], not by a tie cell"
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

# Order flip-flops in bands across a region, alternating direction, from one end
proc serpentine {flops downward} {
  if {![llength $flops]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set from_start [expr {$downward ? $top - $y : $y - $bottom}]
    set row [expr {int($from_start / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Sort the scan flip-flops by clock port
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  dict lappend by_clock [clock_port [$inst findITerm CLK]] $inst
}

# Split each clock's flip-flops into stripes by x, one per chain, and run each
# chain along the west half of its stripe away from its ports' edge and back
# along the east half, so that it starts and ends near its ports
set die [$block getDieArea]
set chains {}
dict for {clock flops} $by_clock {
  set members {}
  foreach chain $scan(chains) {
    if {[lindex $chain 2] eq $clock} {
      lappend members $chain
    }
  }
  if {![llength $members]} {
    error "scan: no chain is given for the [llength $flops] flip-flops on clock $clock"
  }
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [$flop getLocation] 0] [$flop getName] $flop]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  set count [llength $sorted]
  set parts [llength $members]
  for {set index 0} {$index < $parts} {incr index} {
    set first [expr {$index * $count / $parts}]
    set last [expr {($index + 1) * $count / $parts - 1}]
    set stripe [lrange $sorted $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set port_box [[lindex [[$block findBTerm [lindex $members $index 0]] getBPins] 0] getBBox]
    set north [expr {[$port_box yMin] + [$port_box yMax] > [$die yMin] + [$die yMax]}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$middle - 1}]] $north] \
      [serpentine [lrange $stripe $middle end] [expr {!$north}]]]
    lappend chains [list {*}[lindex $members $index] $order]
  }
}

# Keep a synchronizer's first stage off the end of a chain
set stitched {}
foreach chain $chains {
  lassign $chain in out clock order
  set end [expr {[llength $order] - 1}]
  while {$end >= 0} {
    set name [[lindex $order $end] getName]
    set first_stage 0
    foreach pattern $scan(no_end) {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
    incr end -1
  }
  if {$end < 0} {
    error "scan: chain $in has only synchronizer first stages"
  }
  set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  if {[llength $order] > $scan(max_length)} {
    error "scan: chain $in has [llength $order] flip-flops, over $scan(max_length)"
  }
  lappend stitched [list $in $out $clock $order]
}

# Connect each chain from its input port through SI and QN to a buffer on its output port
set buffer_master [$db findMaster $scan(buffer)]
set report [open $build/reports/scan_chains.rpt w]
set listing [open $build/scan_chains.txt w]
foreach chain $stitched {
  lassign $chain in out clock order
  set previous [[$block findBTerm $in] getNet]
  set length 0.0
  set last_location {}
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $previous
    }
    lassign [$flop getLocation] x y
    if {[llength $last_location]} {
      set length [expr {$length + abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])}]
    }
    set last_location [list $x $y]
  }

  set out_net [[$block findBTerm $out] getNet]
  release_tie $out_net
  set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] {}} $out]_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}$last_location
  $buffer setPlacementStatus PLACED

  set length_um [expr {[ord::dbu_to_microns [expr {int($length)}]]}]
  puts $report [format "chain %-12s to %-12s clock %-8s %5d flip-flops, %7.0f um between flops, first %s, last %s" \
    $in $out $clock [llength $order] $length_um [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $listing "chain $in $out $clock [llength $order]"
  foreach flop $order {
    puts $listing "  [$flop getName]"
  }
}
close $report
close $listing
puts "scan: stitched [llength $stitched] chains, see $build/reports/scan_chains.rpt"
