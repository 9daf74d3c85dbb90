# Block views

source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set source $::env(SOURCE)
source flow/$level.cfg.tcl
set corner $::env(CORNER)
set view_dir $build/views
file mkdir $view_dir

# Read one corner's libraries
# Each corner gets a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
source $kit(dir)/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt $design(vt) {
  foreach lib [kit_libs $kit(corner,$corner) $vt] {
    read_liberty $lib
  }
}
if {[info exists design(macro_libs,$corner)]} {
  foreach lib $design(macro_libs,$corner) {
    read_liberty $lib
  }
}
read_db $source
puts "views: $source at the $corner corner"

# Copy the functional constraints without the port driving cell
# write_timing_model adds the driver's delay to every arc of the model, which
# the top's own driver then counts a second time.
set file [open $design(sdc)]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  error "views: expected exactly one set_driving_cell line in $design(sdc)"
}
set sdc $view_dir/$level.views.sdc
set file [open $sdc w]
puts $file "# Written by flow/views.tcl from $design(sdc), without set_driving_cell"
puts -nonewline $file [join $kept \n]
close $file

# Read the constraints as of the database's stage
regexp {^(\d+)_} [file tail $source] -> stage
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $sdc

# Propagate the clocks, even before the tree is built
# write_timing_model writes the block's clock latency as a clock tree path even
# for an ideal clock, and a top with ideal clocks takes that latency off every
# arc of the block. The arcs must therefore include the latency too.
set_propagated_clock [all_clocks]

# Free the scan controls, so that the model has the scan arcs as well
unset_case_analysis [get_ports {scan_en test_mode}]

# Parasitics, extracted where the stage wrote them
set spef [file rootname $source].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "views: parasitics from $spef"
} else {
  source $kit(rc)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: parasitics estimated from the placement"
}

# Liberty of this corner, and the abstract with the slow corner
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "views: wrote $view_dir/${level}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "views: wrote $view_dir/$level.lef"
}
