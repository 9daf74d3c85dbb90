# Port slacks of the top, flat or on its own timing view
#
# SIDE=flat links the top over the tile netlist with every parasitics file, as
# flat timing does. SIDE=view instantiates the top's Liberty view of the
# corner in a wrapper with the same ports. Both read the constraints from
# which the views were written (the functional SDC without set_driving_cell),
# free the scan controls as the views do, and drop the derates, so that the
# two sides differ only by the view. Each port's worst setup and hold slack
# is written to OUTPUT, one line a port, and the clock's sink arrivals on
# the flat side. The budgets count from the clock ports, so that a port's
# slack moves only with its own delays. OUTPUT ends with a line 'end' only when everything was
# written.

source flow/asap7.tcl
source flow/aic_top.cfg.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set tiles 12

proc give_up {reason} {
  puts "view_error: could not run: $reason"
  exit 1
}

foreach {what path} [list "view constraints" $::env(VIEW_SDC)] {
  if {![file readable $path]} { give_up "missing $what $path" }
}
if {$side eq "flat"} {
  set inputs [list "top netlist" $::env(TOP_NETLIST) "top parasitics" $::env(TOP_SPEF) \
    "tile netlist" $::env(TILE_NETLIST) "tile parasitics" $::env(TILE_SPEF)]
} elseif {$side eq "view"} {
  set inputs [list "top netlist" $::env(TOP_NETLIST) "top view" $::env(VIEW_LIB)]
} else {
  give_up "SIDE is $side, not flat or view"
}
foreach {what path} $inputs {
  if {![file readable $path]} { give_up "missing $what $path" }
}

# The corner's cell libraries and the SRAMs' typical view
suppress_msg 1111 1212
foreach vt $design(vt) {
  foreach lib [kit_libs $kit(corner,$corner) $vt] {
    read_liberty $lib
  }
}
foreach lib [lsearch -all -inline -not -glob $design(macro_libs,$corner) *aic_tile*] {
  read_liberty $lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  give_up "the libraries' time unit is not 1 ps"
}

if {$side eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(TILE_NETLIST)
  link_design $design(top)
  read_spef $::env(TOP_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path "g_tile\[$tile\].u_tile" $::env(TILE_SPEF)
  }
} else {
  # A wrapper with the top's port declarations, from its netlist's header
  set file [open $::env(TOP_NETLIST)]
  set text [read $file]
  close $file
  if {![regexp -indices {module aic_top \(([^;]*)\);} $text header names]} {
    give_up "no module aic_top header in $::env(TOP_NETLIST)"
  }
  set names [string range $text {*}$names]
  set declarations {}
  foreach line [split [string range $text [lindex $header 1]+1 end] \n] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s[^;]*;\s*$} $line]} {
      break
    }
    lappend declarations $line
  }
  if {![llength $declarations]} {
    give_up "no port declarations in the header of aic_top"
  }
  set ports [lmap name [split $names ,] {string trim $name}]
  set wrapper [file rootname $output].wrapper.v
  set file [open $wrapper w]
  puts $file "module aic_top_view ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $file "  [string trim $declaration]"
  }
  puts $file "  aic_top u_view ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $file "endmodule"
  close $file
  read_liberty $::env(VIEW_LIB)
  read_verilog $wrapper
  link_design aic_top_view
}

# The views' constraints, with the scan controls free and no derates
# The port budgets count from the clock's edge at its port on both sides: the
# SDC's reference pins (a register near the clock's mean arrival) exist only
# on the flat side, where the view's clock pin would stand in on the other.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set references [regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text]
if {$references != 2} {
  give_up "expected two at_mean_arrival references in $::env(VIEW_SDC), found $references"
}
set sdc [file rootname $output].sdc
set file [open $sdc w]
puts $file "# Written by scripts/view_error.tcl from $::env(VIEW_SDC): budgets from the clock ports"
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
unset_timing_derate

proc slack {port side} {
  # get_property gives the slack in the user's time unit, ps here
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e9} {
    return none
  }
  return [format %.2f $value]
}

set file [open $output w]
puts $file "side $side corner $corner"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} {
    continue
  }
  puts $file [format "port %s %s setup %s hold %s" $name [get_property $port direction] \
    [slack $port max] [slack $port min]]
  incr count
}
puts "view_error: $count ports on the $side side at the $corner corner"

# Clock arrivals at clk's sinks, each tile's flip-flops included
# Every register takes the rising edge, so only that edge is measured.
if {$side eq "flat"} {
  set pins [all_registers -clock_pins -clock clk]
  set rising [all_registers -clock_pins -rise_clock clk]
  if {![llength $pins] || [llength $rising] != [llength $pins]} {
    give_up "clk has no register clock pins, or some take its falling edge"
  }
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts $file [format "sinks clk rise %d min %.2f max %.2f" [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
puts $file end
close $file
