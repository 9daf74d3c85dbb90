# Stage reports

# Write the worst setup paths, one line each
proc report_path_lines {channel paths} {
  foreach path $paths {
    puts $channel [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Find pins by pattern, or ports where a pattern names no instance
proc pins_or_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend found {*}[get_pins $pattern]
    } else {
      lappend found {*}[get_ports $pattern]
    }
  }
  return $found
}

# Write the worst slack of the paths between two sets of pins, or fail where none exist
proc report_worst_between {channel label from to} {
  set paths [find_timing_paths -path_delay max -from [pins_or_ports $from] -to [pins_or_ports $to] -group_path_count 1]
  if {![llength $paths]} {
    error "report: no path for $label"
  }
  set path [lindex $paths 0]
  puts $channel [format "%-18s%.1f ps, %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write timing, size and Vt figures of the placed design
proc report_placed {channel} {
  global design
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  puts $channel [format "worst slack     %.1f ps (setup, slow corner)" [worst_slack -max]]
  puts $channel [format "total slack     %.1f ps" [total_negative_slack -max]]
  puts $channel [format "worst hold      %.1f ps (fast corner, ideal clocks)" [worst_slack -min]]
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
    incr failing
  }
  puts $channel "failing ends    $failing"

  set cells 0
  set area 0.0
  set all_area 0.0
  set flops 0
  set gates 0
  set slvt 0
  set kept_area [dict create]
  set fenced_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set core_area [expr {$core_area - $cell_area}]
      continue
    }
    set all_area [expr {$all_area + $cell_area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[$inst getGroup] ne "NULL"} {
      set fenced_area [expr {$fenced_area + $cell_area}]
    }
    if {[string match SDFH* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    foreach prefix $design(area_groups) {
      if {[string match $prefix/* [$inst getName]]} {
        set before [expr {[dict exists $kept_area $prefix] ? [dict get $kept_area $prefix] : 0.0}]
        dict set kept_area $prefix [expr {$before + $cell_area}]
      }
    }
  }
  puts $channel [format "cells           %d placed (taps excluded), %d scan flip-flops, %d clock gates" $cells $flops $gates]
  puts $channel [format "cell area       %.1f um2 (taps excluded)" $area]
  set fence_area 0.0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set fence_area [expr {$fence_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
  }
  if {$fence_area > 0} {
    puts $channel [format "utilization     %.1f%% of the logic regions, fenced cells without taps" [expr {100.0 * $fenced_area / $fence_area}]]
    puts $channel [format "outside fences  %.1f um2 of buffers and ties" [expr {$area - $fenced_area}]]
  } else {
    puts $channel [format "utilization     %.1f%% of the core, taps included" [expr {100.0 * $all_area / $core_area}]]
  }
  puts $channel [format "SLVT cells      %d, %.1f%% of the cells" $slvt [expr {100.0 * $slvt / $cells}]]
  dict for {prefix group_area} $kept_area {
    puts $channel [format "%-16s%.1f um2, %.1f%% of the cell area" $prefix $group_area [expr {100.0 * $group_area / $area}]]
  }
}
