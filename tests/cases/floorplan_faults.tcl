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

file mkdir $build/faults
write_db $build/faults/$fault.odb
puts "fault $fault written to $build/faults/$fault.odb"
