# Clock tree mirroring and reports

set ::clock_tree_built 1
set input $::env(BUILD_DIR)/4_1_cts_legal.odb
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/backend.tcl
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# Mirror in a session that has created no cells
# The tree builder and the resizer create nets, and optimize_mirroring walks
# the nets in the order of their addresses in memory, so within their session
# it mirrored 6,943 to 6,946 cells of the same top. See the placement's
# mirroring session.
optimize_mirroring
check_placement -verbose

# Check
global_connect
estimate_parasitics -placement
check_constraints
check_supplies

# Report
set report [open $build/reports/4_cts.rpt w]
report_stage $report
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build/reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} >> $build/reports/4_cts_paths.txt

write_db $build/4_cts.odb
