# Placement repair and legalization

set input $::env(BUILD_DIR)/3_1_global_place.odb
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/fences.tcl
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

# Legalize, then repair setup on legal positions
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) {*}$place(repair_options)
join_fences
detailed_placement
check_placement -verbose

write_db $build/3_2_place_legal.odb
