# Clock tree

set input $::env(BUILD_DIR)/3_place.odb
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/backend.tcl
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# Build the level's own tree, or the stock one where it has none
if {[file exists flow/$level/clock_tree.tcl]} {
  source flow/$level/clock_tree.tcl
} else {
  repair_clock_inverters
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(leaf_buffer) -sink_clustering_enable -repair_clock_nets
}
set_propagated_clock [all_clocks]
join_fences
detailed_placement
estimate_parasitics -placement
set report [open $build/reports/4_cts_tree.rpt w]
report_clock_tree $report
close $report

# Read the constraints again now that the tree is built
# at_mean_arrival then gives every port delay a reference pin, so that the
# port budgets count from the registers' mean clock arrival, as at sign-off.
# The scan controls are freed again as in flow/open.tcl.
set ::clock_tree_built 1
read_sdc $design(sdc)
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]
set_max_delay $design(shift_period) -from [get_ports {scan_en test_mode}]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin) -hold -hold_margin $cts(hold_margin)
join_fences
detailed_placement
check_placement -verbose

write_db $build/4_1_cts_legal.odb
