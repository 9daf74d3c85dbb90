# Floorplan check faults

# Plant one fault in a copy of the newest database of the level
set build $::env(BUILD_DIR)
set fault $::env(FAULT)
read_db $::env(DB)
set block [ord::get_db_block]

# Move an east pin to the north edge
if {$fault eq "pin_side"} {
  set bterm [$block findBTerm {sum_out[5]}]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set die [$block getDieArea]
  odb::dbBox_destroy $box
  set x [expr {[$die xMin] + [$die dx] / 3}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 74}] [expr {$x + 18}] [$die yMax]
}

# Cut the second chain after its tenth flip-flop
if {$fault eq "broken_chain"} {
  set net [[$block findBTerm {scan_in[1]}] getNet]
  for {set step 0} {$step < 10} {incr step} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
      }
    }
    set net [[$flop findITerm QN] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    }
  }
}

# Move a fenced flip-flop of the top into the spine, below tile 3
if {$fault eq "logic_in_spine"} {
  set flop [$block findInst {u_sequencer/active$_SDFFE_PN0P_}]
  set upper [$block findInst {g_tile\[3\].u_tile}]
  set lower [$block findInst {g_tile\[9\].u_tile}]
  set x [[$upper getBBox] xMin]
  set y [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
  $flop setLocation $x [expr {$y - $y % 270}]
}

# Unwire the scan input of tile 3's first chain
if {$fault eq "block_chain"} {
  foreach iterm [[$block findInst {g_tile\[3\].u_tile}] getITerms] {
    if {[[$iterm getMTerm] getName] eq {scan_in[0]}} {
      $iterm disconnect
    }
  }
}

file mkdir $build/faults
write_db $build/faults/$fault.odb
puts "fault $fault written to $build/faults/$fault.odb"
