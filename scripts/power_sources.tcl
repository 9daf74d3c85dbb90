# aic_top bump feed points

set bump_pitch 50.0
set pad_size 16.0

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "power_sources: no database loaded; pass one with -db"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $units}]
set die_left [expr {double([$die xMin]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]
set header "# Bump feed points for \[power\], written by scripts/power_sources.tcl"
puts $header
puts [format "# die %.2f x %.2f um, bumps every %.0f um on each rail, pads of %.0f um" \
  $die_width $die_height $bump_pitch $pad_size]

# Return the centres of a net's strap shapes on a layer
proc strap_centres {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "power_sources: no net $net_name"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  if {$straps eq {}} {
    error "power_sources: $net_name has no straps on $layer_name"
  }
  return $straps
}

# Place the bumps
# VDD bumps sit at odd multiples of half the pitch, VSS bumps at whole
# multiples, so the two rails form a checkerboard with 50 um on each rail.
set lines {}
foreach net {VDD VSS} first [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set columns [strap_centres $net M9]
  set rows [strap_centres $net M8]
  set points {}
  set bumps 0
  for {set y [expr {$die_bottom + $first}]} {$y <= $die_bottom + $die_height - $pad_size / 2} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$die_left + $first}]} {$x <= $die_left + $die_width - $pad_size / 2} {set x [expr {$x + $bump_pitch}]} {
      set pad_left [expr {$x - $pad_size / 2}]
      set pad_right [expr {$x + $pad_size / 2}]
      set pad_bottom [expr {$y - $pad_size / 2}]
      set pad_top [expr {$y + $pad_size / 2}]

      # Feed each M9 strap under the pad where an M8 strap of the net crosses it
      set found 0
      foreach column $columns {
        lassign $column column_x - - - column_bottom column_top
        if {$column_x < $pad_left || $column_x > $pad_right} {
          continue
        }
        foreach row $rows {
          lassign $row - row_y row_left row_right
          if {$row_y < $pad_bottom || $row_y > $pad_top || $row_y < $column_bottom || $row_y > $column_top
              || $column_x < $row_left || $column_x > $row_right} {
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $column_x $row_y]
          incr found
        }
      }
      if {$found == 0} {
        error [format "power_sources: no %s strap crossing under the bump at (%.1f, %.1f)" $net $x $y]
      }
      incr bumps
    }
  }
  puts "# $net: $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

# Print the table one line at a time, since OpenROAD garbles long writes to stdout
set fragment [split [join $lines \n] \n]
foreach line $fragment {
  puts $line
}
if {[info exists ::env(SOURCES_TOML)]} {
  set stream [open $::env(SOURCES_TOML) w]
  puts $stream $header
  puts $stream [join $fragment \n]
  close $stream
}
