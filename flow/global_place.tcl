# Global placement

set input $::env(BUILD_DIR)/2_pdn.odb
source flow/open.tcl
source flow/checks.tcl
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $place(layer_adjustment)

# Place the cells, move each pin along its edge to its cells, and place again
global_placement -skip_io -density $place(density)
source flow/$level/pins.tcl
global_placement -density $place(density) {*}$place(global_options)

# Scan chains by location
source scripts/scan_stitch.tcl
global_connect

# Check
estimate_parasitics -placement
check_constraints
check_macros $floorplan(macro_orientations)
check_supplies 0

# Report
set report [open $build/reports/3_1_global_place.rpt w]
puts $report [format "worst slack     %.1f ps at the slow corner, wires estimated, before repair" [worst_slack -max]]
puts $report [format "total slack     %.1f ps" [total_negative_slack -max]]
set file [open $build/reports/scan_chains.rpt]
puts -nonewline $report [read $file]
close $file
close $report

write_db $build/3_1_global_place.odb
