# Flat timing of top and tiles

source flow/asap7.tcl
source flow/aic_top.cfg.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set note ""
if {[info exists ::env(NOTE)]} {
  set note $::env(NOTE)
}
set tiles 12
set failures {}
set report [open $report_file w]

proc line {text} {
  puts $::report $text
  flush $::report
}

proc fail {reason} {
  lappend ::failures $reason
  puts "flat_timing: FAIL $reason"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc name {object} {
  return [get_full_name $object]
}

# Stop at once when an input can't be read
proc give_up {reason} {
  global mode corner
  line ""
  line "FAIL  $mode $corner  could not run: $reason"
  close $::report
  puts "flat_timing: could not run: $reason"
  exit 1
}

line "Flat timing, mode $mode, $corner corner"
if {$note ne ""} {
  line "Development run: $note"
}
line ""

# Check the inputs
set inputs [list \
  "top netlist" $::env(TOP_NETLIST) \
  "top parasitics" $::env(TOP_SPEF) \
  "tile netlist" $::env(TILE_NETLIST) \
  "tile parasitics" $::env(TILE_SPEF) \
  "tile report" $::env(TILE_REPORT) \
  "constraints" constraints/aic_top.$mode.sdc]
line "Inputs"
foreach {what path} $inputs {
  line [format "  %-17s %s" $what $path]
}
foreach {what path} $inputs {
  if {![file readable $path]} {
    give_up "missing $what $path"
  }
}
line [format "  %-17s %s" libraries "[join $design(vt) {, }] at $kit(corner,$corner), SRAMs typical"]
line ""

# Read the corner's libraries
# The tile enters as its netlist, so its timing views are left out.
puts "flat_timing: $mode at the $corner corner"
suppress_msg 1111 1212
foreach vt $design(vt) {
  foreach lib [kit_libs $kit(corner,$corner) $vt] {
    # Read the sequential cells from the copy with the clock gate's arc freed
    # Shift mode holds SE at 1, and the kit's arc would then stop the clock at
    # every gate.
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(GATE_LIBERTY)/[file tail $lib]
      if {![file exists $lib]} {
        give_up "no edited sequential library $lib"
      }
    }
    read_liberty $lib
  }
}
foreach lib [lsearch -all -inline -not -glob $design(macro_libs,$corner) *aic_tile*] {
  read_liberty $lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  give_up "the libraries' time unit is not 1 ps"
}

# Link the top over the tile netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design $design(top)
puts "flat_timing: linked [llength [get_cells *]] top-level instances"

# Read every parasitics file before anything is timed
# Parasitics read after the first timing update are not stitched across the
# tile boundary, so no command below may time the design before the last one.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
for {set tile 0} {$tile < $tiles} {incr tile} {
  puts "flat_timing: parasitics of g_tile\[$tile\].u_tile"
  read_spef -path "g_tile\[$tile\].u_tile" $::env(TILE_SPEF)
}
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*Warning.*$} $messages]

# Count the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
foreach text [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> unannotated_count]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> partial]} {
    set section partial
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $text -> driver]} {
    lappend unannotated $driver
  }
}
if {![info exists unannotated_count] || ![info exists partial] || [llength $unannotated] != $unannotated_count} {
  give_up "report_parasitic_annotation printed no driver counts, or a list of another length"
}
set file [open [file rootname $report_file].unannotated w]
puts -nonewline $file $annotation
close $file

# Set apart the drivers whose net has no load, since nothing on it is timed
set loaded {}
set unloaded {}
foreach driver $unannotated {
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    lappend unloaded $driver
  } else {
    lappend loaded $driver
  }
}
line "Parasitics"
line [format "  %-34s %d" "unannotated drivers with loads" [llength $loaded]]
foreach driver [lrange $loaded 0 19] {
  line "    $driver"
}
if {[llength $loaded] > 20} {
  line "    and [expr {[llength $loaded] - 20}] more in [file rootname $report_file].unannotated"
}
line [format "  %-34s %d" "unannotated drivers without loads" [llength $unloaded]]
foreach driver $unloaded {
  line "    $driver"
}
line [format "  %-34s %d" "partially unannotated drivers" $partial]
line [format "  %-34s %d" "warnings while reading" [llength $warnings]]
foreach warning [lrange $warnings 0 9] {
  line "    $warning"
}
line ""
if {[llength $loaded] > 0} {
  fail "[llength $loaded] unannotated drivers"
}
if {$partial > 0} {
  fail "$partial partially unannotated drivers"
}
if {[llength $warnings] > 0} {
  fail "[llength $warnings] warnings reading parasitics"
}

# Read the constraints as of a built clock tree
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/aic_top.$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(not found|matches nothing|No .* matched).*$} $messages missing]} {
  fail "the constraints name an object that does not exist: $missing"
}
set_propagated_clock [all_clocks]

# Time both checks
# A path search frees the path ends of the one before, so each list is read
# out at once.
set figures {}
set table {}
foreach {check side} {setup max hold min} {
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  lappend table [format "  %-6s %10s %12s %9d" $check $wns $tns $count]
  append figures [format "  %s WNS %s ps TNS %s ps" $check $wns $tns]
  set worst($check) {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
    set clock [get_property $end endpoint_clock]
    lappend worst($check) [format "  %9.1f  %-8s %s -> %s" [get_property $end slack] \
      [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}] \
      [name [get_property $end startpoint]] [name [get_property $end endpoint]]]
    if {[llength $worst($check)] == 1} {
      set endpoint [name [get_property $end endpoint]]
    }
  }
  if {![llength $worst($check)]} {
    fail "no $check path found"
  } elseif {$wns < 0} {
    fail "$check WNS $wns ps at $endpoint"
  }
  puts "flat_timing: $check WNS $wns ps, TNS $tns ps, $count failing endpoints"
}
line "Timing"
line [format "  %-6s %10s %12s %9s" check "WNS (ps)" "TNS (ps)" failing]
foreach row $table {
  line $row
}
line ""

# List the worst paths of each check
foreach check {setup hold} {
  line "Worst $check paths"
  line [format "  %9s  %-8s %s" "slack ps" clock "startpoint -> endpoint"]
  foreach row [lrange $worst($check) 0 9] {
    line $row
  }
  line ""
}

# Group the flip-flops by tile
# all_registers lists the SRAMs too, some of them more than once, so they are
# taken out by instance name.
set srams {}
foreach cell [get_cells -filter "ref_name =~ fakeram_*" *] {
  dict set srams [name $cell] $cell
}
set edge_clock_pins [all_registers -clock_pins -edge_triggered]
set edge_data_pins [all_registers -data_pins -edge_triggered]
foreach {kind pins} [list clock $edge_clock_pins data $edge_data_pins] {
  foreach pin $pins {
    set pin_name [name $pin]
    if {[dict exists $srams [regsub {/[^/]*$} $pin_name ""]]} {
      continue
    }
    if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $pin_name -> tile]} {
      lappend tile_pins($kind,$tile) $pin
    } else {
      lappend tile_pins($kind,top) $pin
    }
  }
}
line "Flip-flops"
line [format "  %-8s %6d" top [llength $tile_pins(clock,top)]]
for {set tile 0} {$tile < $tiles} {incr tile} {
  if {![info exists tile_pins(clock,$tile)]} {
    set tile_pins(clock,$tile) {}
    set tile_pins(data,$tile) {}
    fail "tile $tile holds no edge-triggered register"
  }
  line [format "  %-8s %6d" "tile $tile" [llength $tile_pins(clock,$tile)]]
}
line ""

# Compare the hold inside each tile with the tile alone
# The tile's own report gives its hold at the fast corner only.
if {$mode eq "func"} {
  set file [open $::env(TILE_REPORT)]
  set text [read $file]
  close $file
  if {![regexp -line {^worst hold\s+(-?[0-9.]+) ps \(fast corner\)} $text -> alone]} {
    give_up "no 'worst hold' line in $::env(TILE_REPORT)"
  }
  line "Hold inside each tile, from a register of the tile to a register of the same tile"
  if {$corner eq "fast"} {
    line [format "  %-8s %10s %12s %12s  %s" tile "hold ps" "alone ps" "change ps" "endpoint"]
  } else {
    line [format "  %-8s %10s  %s" tile "hold ps" "endpoint"]
  }
  for {set tile 0} {$tile < $tiles} {incr tile} {
    if {![llength $tile_pins(clock,$tile)]} {
      continue
    }
    set ends [find_timing_paths -path_delay min -from $tile_pins(clock,$tile) -to $tile_pins(data,$tile) -group_path_count 1]
    if {![llength $ends]} {
      fail "no hold path inside tile $tile"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [name [get_property $end endpoint]]
    if {$corner eq "fast"} {
      line [format "  %-8s %10.1f %12.1f %+12.1f  %s" "tile $tile" $slack $alone [expr {$slack - $alone}] $endpoint]
    } else {
      line [format "  %-8s %10.1f  %s" "tile $tile" $slack $endpoint]
    }
  }
  line ""
}

# Record the clock arrival at every sink
# Each sink's early and late arrival carries the derates. The SRAMs' clock
# pins are sinks of the tree but no flip-flops, so they are kept apart.
if {$mode eq "func"} {
  set file [open [file rootname $report_file].sinks w]
  foreach clock {clk reg_clk} {
    set rising [all_registers -clock_pins -edge_triggered -rise_clock $clock]
    set all [all_registers -clock_pins -edge_triggered -clock $clock]
    if {[llength $rising] != [llength $all]} {
      fail "[expr {[llength $all] - [llength $rising]}] registers of $clock take the falling edge and were not measured"
    }
    set measured {}
    foreach pin $rising {
      set pin_name [name $pin]
      if {[dict exists $srams [regsub {/[^/]*$} $pin_name ""]] || [dict exists $measured $pin_name]} {
        continue
      }
      dict set measured $pin_name 1
      puts $file [format "%s flop %.2f %.2f %s" $clock \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $pin_name]
    }
  }
  dict for {sram cell} $srams {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */clk [name $pin]]} {
        puts $file [format "clk sram %.2f %.2f %s" \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [name $pin]]
      }
    }
  }
  close $file
  puts "flat_timing: clock arrivals written to [file rootname $report_file].sinks"
}

# Record the launch and capture clock of the top's worst paths
# The top's paths are those through a tile's pins and those between the top's
# own flip-flops. Setup takes the late launch and the early capture, hold the
# reverse.
if {$mode eq "func"} {
  set boundary_pins [get_pins -of_objects [get_cells g_tile*]]
  set register_clock_pins [all_registers -clock_pins -edge_triggered]
  set register_data_pins [all_registers -data_pins -edge_triggered]
  set top_clock_pins {}
  set top_data_pins {}
  foreach pin $register_clock_pins {
    if {![string match g_tile* [name $pin]] && [string match */CLK [name $pin]]} {
      lappend top_clock_pins $pin
    }
  }
  foreach pin $register_data_pins {
    if {![string match g_tile* [name $pin]]} {
      lappend top_data_pins $pin
    }
  }
  if {![llength $boundary_pins] || ![llength $top_clock_pins] || ![llength $top_data_pins]} {
    fail "no tile pins or no flip-flops of the top for the path list"
  }
  set file [open [file rootname $report_file].paths w]
  foreach {check side launch_side capture_side} {setup max max min hold min min max} {

    # Read out each search before the next one frees its path ends
    set found {}
    foreach selection [list [list -from $register_clock_pins -through $boundary_pins -to $register_data_pins] \
                         [list -from $top_clock_pins -to $top_data_pins]] {
      foreach end [find_timing_paths -path_delay $side -group_path_count 100 -sort_by_slack {*}$selection] {
        lappend found [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
      }
    }

    # Take each end's clock pin from its flip-flop
    set rows [dict create]
    foreach item $found {
      lassign $item slack start_pin end_pin
      set clocks {}
      foreach pin [list $start_pin $end_pin] {
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
          if {[get_property $cell_pin is_register_clock]} {
            lappend clocks $cell_pin
          }
        }
      }
      if {[llength $clocks] != 2} {
        continue
      }
      set key "[name $start_pin] [name $end_pin]"
      dict set rows $key [list $slack [get_property [lindex $clocks 0] arrival_${launch_side}_rise] \
        [get_property [lindex $clocks 1] arrival_${capture_side}_rise]]
    }
    set sorted [lsort -real -index 1 [lmap {key value} $rows {list $key {*}$value}]]
    foreach row [lrange $sorted 0 99] {
      lassign $row key slack launch_arrival capture_arrival
      puts $file [format "%s %.2f %.2f %.2f %s" $check $slack $launch_arrival $capture_arrival $key]
    }
    if {[llength $sorted] < 100} {
      fail "only [llength $sorted] $check paths of the top with a flip-flop at each end"
    }
  }
  close $file
  puts "flat_timing: launch and capture clocks of the worst paths written to [file rootname $report_file].paths"
}

# Show the worst path of each check in full
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  set text [sta::redirect_string_end]
  line "Worst $check path"
  line $text
}

# Verdict
if {$note ne ""} {
  fail "development run"
}
if {[llength $failures]} {
  line "FAIL  $mode $corner$figures  ([join $failures {, }])"
} else {
  line "PASS  $mode $corner$figures"
}
close $report
puts "flat_timing: done, [llength $failures] failures"
