# Finish

set ::clock_tree_built 1
set input $::env(SOURCE)
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/backend.tcl
puts "finish: $input"

# Fill any row that an ECO opened again, and check the placement
filler_placement $route(fill_cells)
global_connect
check_placement -verbose
check_supplies
if {![design_is_routed]} {
  error "finish: some nets are not routed"
}

# Database, DEF and netlist
# The netlist leaves out fill, decap and tap cells, which have no function.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Extract once and read the parasitics into each corner
# Extraction drops the router's patches, so it runs after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $finish(spef_corners) {
  read_spef -corner $corner $build/6_final.spef
}

# Report
set report [open $build/reports/6_final.rpt w]
report_stage $report
report_wire_length -detailed_route -net * -file $build/reports/6_wire_length.csv
set file [open $build/reports/6_wire_length.csv]
set length 0.0
foreach line [lrange [split [read $file] \n] 1 end] {
  if {[llength $line] >= 3} {
    set length [expr {$length + [lindex $line 2]}]
  }
}
close $file
puts $report [format "wire length     %.0f um (signal and clock nets)" $length]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build/reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} >> $build/reports/6_final_paths.txt
