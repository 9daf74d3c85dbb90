# Floorplan check faults

# Plant one fault in a copy of the newest database of the level
set build $::env(BUILD_DIR)
set fault $::env(FAULT)
read_db $::env(DB)
set block [ord::get_db_block]

# Move an east pin to the north edge: an output bit of the tile's sum, or of
# the top's intensity stream
if {$fault eq "pin_side"} {
  set port [dict get {aic_tile {sum_out[5]} aic_top {img_data[5]} aic_top_eco1 {img_data[5]}} $::env(LEVEL)]
  set bterm [$block findBTerm $port]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set die [$block getDieArea]
  odb::dbBox_destroy $box
  set x [expr {[$die xMin] + [$die dx] / 3}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 74}] [expr {$x + 18}] [$die yMax]
}

# Give a signal net a wire one layer above the level's top signal layer
if {$fault eq "high_wire"} {
  set layer [[ord::get_db_tech] findLayer [dict get {aic_tile M6 aic_top M8 aic_top_eco1 M8} $::env(LEVEL)]]
  set net [[$block findBTerm rst_n] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  set die [$block getDieArea]
  set y [expr {[$die yMin] + [$die dy] / 2}]
  $encoder addPoint [expr {[$die xMin] + [$die dx] / 4}] $y
  $encoder addPoint [expr {[$die xMin] + [$die dx] / 2}] $y
  $encoder end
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
  # A final database may hold the cell locked
  $flop setPlacementStatus PLACED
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
