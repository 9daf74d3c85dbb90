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

# Correct the clock tree paths
# write_timing_model picks the earliest and latest sink by their whole
# latency, a hardened block's own tree included, but writes only the arrival
# at that block's clock pin. Replace each figure with the whole latency,
# without derates as in the rest of the model. Figures within 0.01 ps are
# left as written, so that a level without hardened blocks keeps its file.
unset_timing_derate
set file [open $view_dir/${level}_$corner.lib]
set liberty [read $file]
close $file
set corrected 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  array unset latency
  set text [sta::redirect_string_begin; report_clock_latency -clock $name -include_internal_latency -digits 5; sta::redirect_string_end]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set section [expr {$from eq $to ? $from : ""}]
    } elseif {$section ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      set latency(min,$section) $early
      set latency(max,$section) $late
      set section ""
    }
  }
  foreach edge {rise fall} {
    if {![info exists latency(min,$edge)]} {
      error "views: report_clock_latency gives no $edge -> $edge latency of $name"
    }
  }
  set pin_start [string first "pin(\"$name\") \{" $liberty]
  if {$pin_start < 0} {
    error "views: no pin $name in the model"
  }
  set pin_end [string first "\n    \}\n" $liberty $pin_start]
  set pin [string range $liberty $pin_start $pin_end]
  foreach side {min max} {
    foreach {edge table} {rise cell_rise fall cell_fall} {
      set pattern [string map [list SIDE $side TABLE $table] {(timing_type : SIDE_clock_tree_path;\s*(?:cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*)?TABLE\(scalar\) \{\s*values\(")([^"]*)(")}]
      if {![regexp -indices $pattern $pin -> head value]} {
        error "views: no ${side}_clock_tree_path $table on pin $name"
      }
      set written [string range $pin {*}$value]
      if {abs($written - $latency($side,$edge)) > 0.01} {
        puts [format "views: %s %s_clock_tree_path %s %.3f replaced by %.3f" $name $side $table $written $latency($side,$edge)]
        set pin [string replace $pin {*}$value [format %.5f $latency($side,$edge)]]
        incr corrected
      }
    }
  }
  set liberty [string replace $liberty $pin_start $pin_end $pin]
}
if {$corrected} {
  set file [open $view_dir/${level}_$corner.lib w]
  puts -nonewline $file $liberty
  close $file
}
puts "views: $corrected clock tree path figures corrected"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "views: wrote $view_dir/$level.lef"
}
