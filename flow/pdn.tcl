# Power grid

set input $::env(BUILD_DIR)/1_floorplan.odb
source flow/open.tcl
source flow/checks.tcl

source flow/$level/pdn.tcl
check_supplies

# Report the supply pins
set block [ord::get_db_block]
set report [open $build/reports/2_pdn.rpt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes 0
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $report [format "supply pin      %s, %d shapes on %s" [$bterm getName] $shapes [lsort -unique $layers]]
}
close $report

write_db $build/2_pdn.odb
