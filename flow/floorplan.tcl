# Floorplan

set input $::env(BUILD_DIR)/synth.v
source flow/open.tcl
source flow/checks.tcl

# Outline, macros and pins of the level
source flow/$level/floorplan.tcl

# Taps and end caps
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# Scan flip-flops
source scripts/scan_replace.tcl

# Spread the tie cells to their loads
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie [get_lib_pins -quiet */$cell/$pin]
  if {[llength $tie]} {
    repair_tie_fanout -separation 1 [lindex $tie 0]
  }
}

# Leave the tie cells to the placers
# repair_tie_fanout puts each tie on its load pin, which for a macro's pin lies
# in the macro's halo, off every row, where no rail reaches it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
  }
}

# Check the constraints on the scan netlist
check_constraints 1
check_macros $floorplan(macro_orientations)

# Report
# Where a fence holds the level's own cells, utilization is taken over the
# fence, else over the core less the macros.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set fence_area 0.0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set fence_area [expr {$fence_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
}
set cell_area 0.0
set fenced_area 0.0
set cells 0
set flops 0
set gates 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set free_area [expr {$free_area - $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[$inst getGroup] ne "NULL"} {
    set fenced_area [expr {$fenced_area + $area}]
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
}
set die [$block getDieArea]
set report [open $build/reports/1_floorplan.rpt w]
puts $report [format "die             %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "core            %.3f x %.3f um, %.1f um2 outside %d macros" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $free_area $macros]
puts $report [format "cells           %d (taps excluded), %d scan flip-flops, %d clock gates" $cells $flops $gates]
if {$fence_area > 0} {
  puts $report [format "fenced cells    %.1f um2 (taps excluded) in %.1f um2 of logic regions" $fenced_area $fence_area]
  puts $report [format "utilization     %.1f%% of the logic regions" [expr {100.0 * $fenced_area / $fence_area}]]
} else {
  puts $report [format "cell area       %.1f um2 with taps" $cell_area]
  puts $report [format "utilization     %.1f%%" [expr {100.0 * $cell_area / $free_area}]]
}
close $report

write_db $build/1_floorplan.odb
