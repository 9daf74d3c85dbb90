# Floorplan and scan check

source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.cfg.tcl

# Read the given database, else the newest one of the level
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set database $::env(DB)
} else {
  set database ""
  foreach name {3_place.odb 3_1_global_place.odb 2_pdn.odb 1_floorplan.odb} {
    if {[file exists $build/$name]} {
      set database $build/$name
      break
    }
  }
  if {$database eq ""} {
    error "check_floorplan: $build holds no database"
  }
}
puts "check_floorplan: $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Fill and decap cells, which a final database holds in every free site,
# carry no logic: utilization and the logic regions leave them out
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Take the placement as legal when every placed cell stands on the site grid
set row [lindex [$block getRows] 0]
set site [$row getSite]
lassign [$row getOrigin] row_x row_y
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($x - $row_x) % [$site getWidth] || ($y - $row_y) % [$site getHeight]} {
    set legal 0
    break
  }
}

# Return a cell's outline, or only its centre before legalization, since
# global placement may leave a cell overlapping the edge of its region
proc cell_box {inst} {
  global legal
  set box [$inst getBBox]
  if {$legal} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $x $y $x $y]
}

# Macros and their keep-outs
set macros {}
set keepouts {}
set halo [ord::microns_to_dbu $floorplan(macro_halo)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}

# Utilization over the logic regions
# Where a fence holds the level's own cells, the logic regions are the fence's
# boxes and utilization counts the fenced cells without taps. Elsewhere it is
# taken over the core less the macros and their keep-outs, taps included.
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cell_area 0.0
set fill 0
set in_keepout {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[is_fill $master]} {
    incr fill
  } elseif {![llength $fence_boxes]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$inst getGroup] ne "NULL" && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    continue
  }
  lassign [cell_box $inst] left bottom right top
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      lappend in_keepout "[$inst getName] near $name"
    }
  }
}
if {[llength $fence_boxes]} {
  set free_area 0.0
  foreach fence_box $fence_boxes {
    lassign $fence_box x0 y0 x1 y1
    set free_area [expr {$free_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
  set what "of the fenced cells over [llength $fence_boxes] logic regions"
} else {
  set free_area [box_area $core]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    set free_area [expr {$free_area - [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
  set what "over the core less the macro keep-outs"
}
set utilization [expr {100.0 * $cell_area / $free_area}]
lassign $floorplan(utilization) target tolerance ceiling
if {[string match *1_floorplan.odb $database]} {
  set low [expr {$target - $tolerance}]
  set high [expr {$target + $tolerance}]
} else {
  set low [expr {$target - $tolerance}]
  set high $ceiling
}
set message [format "utilization %.1f%% %s, %.0f um2, allowed %.1f to %.1f%%" $utilization $what $free_area $low $high]
if {$fill} {
  append message ", $fill fill and decap cells left out"
}
if {$utilization < $low || $utilization > $high} {
  fail $message
} else {
  pass $message
}
if {!$legal} {
  puts "note  macro keep-outs are judged after legalization, since global placement leaves ties in them"
} elseif {[llength $in_keepout]} {
  fail "[llength $in_keepout] cells inside macro keep-outs: [lrange $in_keepout 0 4]"
} else {
  pass "no cell inside the [llength $keepouts] macro keep-outs"
}

# Fenced cells inside the logic regions, and only buffers outside them
# Taps, ties, buffers and inverters may stand in the channels and the spine.
if {[llength $fence_boxes]} {
  set stray {}
  set outside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP" || [is_fill $master]} {
      continue
    }
    lassign [cell_box $inst] left bottom right top
    set inside 0
    foreach fence_box $fence_boxes {
      lassign $fence_box x0 y0 x1 y1
      if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    incr outside
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|HB|INV|CKINV|TIE)} [$master getName]]} {
      lappend stray "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $stray]} {
    fail "[llength $stray] logic cells outside the logic regions: [lrange $stray 0 4]"
  } else {
    pass "only buffers, inverters and ties ($outside) outside the logic regions"
  }
}

# Macro orientations
set wrong {}
foreach inst $macros {
  set allowed {}
  foreach {pattern orientations} $floorplan(macro_orientations) {
    if {[string match $pattern [$inst getName]]} {
      set allowed $orientations
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend wrong "[$inst getName] [$inst getOrient] (allowed: $allowed)"
  }
}
if {[llength $wrong]} {
  fail "macro orientation: [join $wrong {, }]"
} else {
  pass "[llength $macros] macros in their orientations"
}

# Pin sides
set sides {north south west east}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach side $sides {
    if {![info exists floorplan(pins,$side)]} {
      continue
    }
    foreach pattern $floorplan(pins,$side) {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set actual {}
      if {[$box yMax] == [$die yMax]} { lappend actual north }
      if {[$box yMin] == [$die yMin]} { lappend actual south }
      if {[$box xMin] == [$die xMin]} { lappend actual west }
      if {[$box xMax] == [$die xMax]} { lappend actual east }
      if {$expected eq "" || $expected ni $actual} {
        lappend wrong "$name on [expr {[llength $actual] ? $actual : {no edge}}], expected [expr {$expected eq {} ? {none} : $expected}]"
      }
      if {[llength $floorplan(clock_pin)] && $name eq [lindex $floorplan(clock_pin) 0]} {
        set where [lindex $floorplan(clock_pin) 1]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        if {$where eq "north_middle" && abs($x - $middle) > [ord::microns_to_dbu 1.0]} {
          lappend wrong "$name is [format %.2f [microns [expr {$x - $middle}]]] um from the middle of the north edge"
        }
        if {$where eq "southwest" && ($x - [$die xMin]) > [ord::microns_to_dbu 20.0]} {
          lappend wrong "$name is not within 20 um of the south-west corner"
        }
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name has no pin shape"
  }
}
if {[llength $wrong]} {
  fail "pin sides: [llength $wrong] wrong, [join [lrange $wrong 0 5] {; }]"
} else {
  pass "$checked pin shapes on their edges"
}

# Return the routing layers of a net's wire, its vias' layers included
proc wire_layers {wire} {
  global decoder
  if {![info exists decoder]} {
    set decoder [odb::dbWireDecoder]
  }
  set layers [dict create]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      dict set layers [$decoder getLayer] 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set layers [$via getBottomLayer] 1
      dict set layers [$via getTopLayer] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set layers [$via getBottomLayer] 1
      dict set layers [$via getTopLayer] 1
    }
  }
  return [dict keys $layers]
}

# Routing layers against the locked limits
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M\d)"} $text -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> top_supply_layer]} {
  fail "signoff/$level.limits.toml gives no top_layer and top_supply_layer"
} else {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set flow_top [lindex [split $design(signal_layers) -] 1]
  if {$flow_top ne $top_layer || [lindex [split $design(clock_layers) -] 1] ne $top_layer} {
    fail "flow routes signals to $design(signal_layers) and clocks to $design(clock_layers), the limit is $top_layer"
  } else {
    pass "flow routes signals and clocks up to $top_layer"
  }
  set high {}
  foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high "supply wire of [$net getName] on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach layer [wire_layers $wire] {
        if {[$layer getRoutingLevel] > $limit} {
          lappend high "wire of [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  if {[llength $high]} {
    fail "layers above the limits: [lrange [lsort -unique $high] 0 5]"
  } else {
    pass "pins and wires within $top_layer, supplies within $top_supply_layer"
  }
}

# Scan chains, traced from each scan input to its scan output
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the scan inputs and output ports that a net reaches through buffers and inverters
proc scan_fanout {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set in_chain [dict create]
foreach chain $scan(chains) {
  lassign $chain in out clock
  set net [[$block findBTerm $in] getNet]
  set length 0
  set last ""
  set problem ""
  while {1} {
    lassign [scan_fanout $net] next ports
    if {[llength $next] > 1} {
      set problem "forks at [$net getName]"
      break
    }
    if {![llength $next]} {
      if {$out ni $ports} {
        set problem "stops at [$net getName] short of $out"
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $in_chain [$flop getName]]} {
      set problem "passes [$flop getName] twice"
      break
    }
    dict set in_chain [$flop getName] $in
    if {[clock_source [$flop findITerm CLK]] ne $clock} {
      set problem "holds [$flop getName], clocked from [clock_source [$flop findITerm CLK]] and not $clock"
      break
    }
    incr length
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "stops at [$flop getName], whose QN is open"
      break
    }
  }
  foreach pattern $scan(no_end) {
    if {$last ne "" && [string match $pattern $last]} {
      set problem "ends on the synchronizer stage $last"
    }
  }
  if {$problem eq "" && $length > $scan(max_length)} {
    set problem "has $length flip-flops, over $scan(max_length)"
  }
  if {$problem ne ""} {
    fail "chain $in $problem"
  } else {
    pass "chain $in to $out: $length flip-flops on $clock"
  }
}

# Chains through hardened blocks, each port wired to its block pin through
# buffers alone
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend loads "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

if {[info exists scan(block_chains)]} {
  set wrong {}
  foreach chain $scan(block_chains) {
    lassign $chain in out instance block_in block_out
    if {"$instance/$block_in" ni [buffered_loads [[$block findBTerm $in] getNet]]} {
      lappend wrong "$in does not reach $instance/$block_in"
    }
    set inst [$block findInst [string map {[ {\[} ] {\]}} $instance]]
    if {$inst eq "NULL" || $out ni [buffered_loads [[$inst findITerm $block_out] getNet]]} {
      lappend wrong "$instance/$block_out does not reach $out"
    }
  }
  if {[llength $wrong]} {
    fail "chains through blocks: [llength $wrong] ports unwired, [lrange $wrong 0 4]"
  } else {
    pass "[llength $scan(block_chains)] chains pass through their blocks"
  }
}

# Every flip-flop is a scan flip-flop on a chain
set plain {}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    lappend plain [$inst getName]
  } elseif {![dict exists $in_chain [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
if {[llength $plain] || [llength $outside]} {
  fail "[llength $plain] flip-flops without scan and [llength $outside] scan flip-flops on no chain: [lrange [concat $plain $outside] 0 4]"
} else {
  pass "all [dict size $in_chain] flip-flops are on the chains"
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures] of the checks)"
  exit 1
}
puts "check_floorplan: PASS"
