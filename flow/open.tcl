# Session setup

source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.cfg.tcl
if {[info exists ::env(OVERRIDES)] && $::env(OVERRIDES) ne ""} {
  source $::env(OVERRIDES)
}
file mkdir $build/reports

# Read libraries at the slow and fast corners
# The kit's RVT fast SIMPLE library lacks some arcs of the slow one, which
# STA-1111 reports for every such cell, so that message is silenced.
source $kit(dir)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach corner {slow fast} {
  foreach vt $design(vt) {
    foreach lib [kit_libs $kit(corner,$corner) $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $design(macro_libs,$corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the netlist or the previous stage's database
if {[file extension $input] eq ".v"} {
  read_lef $kit(tech_lef)
  foreach vt $design(vt) {
    read_lef [kit_cell_lef $vt]
  }
  foreach lef $design(macro_lefs) {
    read_lef $lef
  }
  read_verilog $input
  link_design $design(top)
} else {
  read_db $input
}

# Read the functional constraints
sta::redirect_string_begin
read_sdc $design(sdc)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -line {^.*(not found|matches nothing|No .* matched).*$} $sdc_messages line]} {
  error "the constraints name an object that does not exist: $line"
}

# Free the scan controls so that shift paths are timed and repaired for hold
# at the core clock. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Give the scan controls one shift period, since they change only in test
set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]
set_max_delay $design(shift_period) -from [get_ports {scan_en test_mode}]

# Wire parasitics
source $kit(rc)
set_wire_rc -clock -layer M5

# Cells the flow must not use
set_dont_use $design(dont_use)
