# Stage checks

# Fail on any finding of check_setup: an unconstrained endpoint, an input or
# output without a delay, a register without a clock, a loop. Before
# stitching, the scan inputs that nothing drives yet may be among the
# unconstrained endpoints.
proc check_constraints {{unstitched_scan 0}} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set open_scan 0
  if {$unstitched_scan} {
    foreach inst [[ord::get_db_block] getInsts] {
      set scan_input [$inst findITerm SI]
      if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        incr open_scan
      }
    }
  }
  set found {}
  set scan_inputs 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> message] && ![string match "*unconstrained endpoint*" $message]} {
      lappend found $message
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      if {[string match */SI $pin]} {
        incr scan_inputs
      } else {
        lappend found $pin
      }
    } elseif {[string trim $line] ne "" && ![string match "Warning: *unconstrained endpoint*" $line]} {
      lappend found "unread line: $line"
    }
  }
  if {$scan_inputs > $open_scan} {
    lappend found "[expr {$scan_inputs - $open_scan}] stitched scan inputs"
  }
  if {[llength $found]} {
    puts $text
    error "check: check_setup finds [llength $found] problems: [lrange $found 0 9]"
  }
  puts "check: check_setup is clean ($open_scan scan inputs not stitched yet)"
}

# Fail on an instance whose supply pins are not on the grid's nets. Until the
# cells are legal, check_power_grid judges only the fixed ones.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "check: [llength $open] supply pins are not connected: [lrange $open 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$legal ? {} : {-floorplanning}}]
      if {![check_power_grid -net [$net getName] {*}$options]} {
        error "check: supply net [$net getName] fails check_power_grid"
      }
    }
  }
  puts "check: every supply pin is connected and each supply net passes check_power_grid[expr {$legal ? {} : { on its fixed cells}}]"
}

# Fail on a macro that is unplaced, outside the core, off the grid, overlapping or turned
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "check: macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check: macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "check: macro $name is off the manufacturing grid"
    }
    set allowed {}
    foreach {pattern pattern_orientations} $orientations {
      if {[string match $pattern $name]} {
        set allowed $pattern_orientations
        break
      }
    }
    if {[$inst getOrient] ni $allowed} {
      error "check: macro $name is placed [$inst getOrient], not one of {$allowed}"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "check: macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "check: [llength $macros] macros are fixed, inside the core, on the grid and apart"
}
