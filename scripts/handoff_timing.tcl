# Hand-off timing in a plain session

source flow/asap7.tcl
set level $::env(LEVEL)
source flow/$level.cfg.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(SDC)
set macro_libs $::env(MACRO_LIBS)
set liberty_dir $::env(LIBERTY_DIR)
set out $::env(OUT)
foreach path [concat [list $netlist $spef $sdc] $macro_libs] {
  if {![file readable $path]} {
    error "handoff_timing: cannot read $path"
  }
}
puts "handoff_timing: $level, mode $mode, $corner corner, $sdc"

# Refuse constraints that need the sign-off's helper
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^.*(\msource\M|/opt/signoff|at_mean_arrival|mean_clock_arrival).*$} $text line]} {
  error "handoff_timing: $sdc is not plain: $line"
}

# Read the corner's libraries and the macros' views
# The sequential libraries are copies in which the clock gate's GCLK arc has
# no when condition. With the kit's own, OpenSTA finds no clock at the gated
# registers in mode shift, where scan_en is held at 1. Sign-off removes the
# same condition.
suppress_msg 1111 1212
foreach vt $design(vt) {
  foreach lib [kit_libs $kit(corner,$corner) $vt] {
    if {$lib eq [kit_seq_lib $kit(corner,$corner) $vt]} {
      set lib $liberty_dir/[file tail $lib]
    }
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Read the netlist, the constraints and the parasitics
read_verilog $netlist
link_design $design(top)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "handoff_timing: $sdc: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  error "handoff_timing: $sdc: $line"
}
sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  error "handoff_timing: $spef: $line"
}

# Time recovery, removal and clock gating checks too, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack and path of each check, then every end's slack
# A path search frees the path ends of the one before, so each list is
# written out at once.
set part $out.part
set file [open $part w]
puts $file "session $level $mode $corner $kit(corner,$corner)"
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  puts $file [format "worst %s %.4f" $check $worst]
  puts [format "handoff_timing: worst %s slack %.2f ps" $check $worst]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "handoff_timing: no $check path"
  }
  puts $file "path $check [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
foreach {check side} {setup max hold min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    puts $file [format "end %s %.4f %s" $check [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    incr count
  }
  puts "handoff_timing: $count $check ends"
}
puts $file "end_of_session"
close $file
file rename -force $part $out
