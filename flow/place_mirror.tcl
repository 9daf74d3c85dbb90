# Placement mirroring and reports

set input $::env(BUILD_DIR)/3_2_place_legal.odb
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/fences.tcl
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# Mirror in a session that has created no cells
# optimize_mirroring visits the nets in the order of a hash table keyed by
# their addresses in memory. Nets that the resizer or the tree builder made
# earlier in the same session lie wherever those allocations fell, and the
# cells mirrored changed from run to run. Read back from the database, the
# nets are allocated in the order of their ids and the pass repeats.
optimize_mirroring
check_placement -verbose

# Check
global_connect
estimate_parasitics -placement
check_constraints
check_macros $floorplan(macro_orientations)
check_supplies

# Report
set report [open $build/reports/3_place.rpt w]
report_placed $report
foreach {label from to} $design(fixed_paths) {
  report_worst_between $report $label $from $to
}
puts $report "worst paths"
report_path_lines $report [find_timing_paths -path_delay max -group_path_count 10 -unique_paths_to_endpoint]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build/reports/3_place_paths.txt

write_db $build/3_place.odb
