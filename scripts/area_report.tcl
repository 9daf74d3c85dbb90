# Area, utilization and Vt report

source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.cfg.tcl

set database $build/6_final.odb
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set database $::env(DB)
}
if {![file exists $database]} {
  error "area_report: no database $database"
}
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

# Write a line to the report and the log
proc line {text} {
  global report
  puts $report $text
  flush $report
  puts $text
}

# Write a figure with its verdict against a limit
proc judge {passed text} {
  global failures
  if {$passed} {
    line "PASS  $text"
  } else {
    line "FAIL  $text"
    incr failures
  }
}

proc section {title} {
  line ""
  line "== $title =="
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Return macro, tap, fill or logic
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    return fill
  }
  return logic
}

# Return the overlap of two boxes {x0 y0 x1 y1} in um2
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {[microns $dx] * [microns $dy]}]
}

# Load the slow corner for the tile's read paths
if {$level eq "aic_tile"} {
  source $kit(dir)/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach vt $design(vt) {
    foreach lib [kit_libs $kit(corner,slow) $vt] {
      read_liberty $lib
    }
  }
}

puts "area_report: reading $database"
read_db $database
set block [ord::get_db_block]
line "Area report of $level"
line "database  $database"

# Collect the cells by kind
set count [dict create macro 0 tap 0 fill 0 logic 0]
set area [dict create macro 0.0 tap 0.0 fill 0.0 logic 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
}

# Measure the free core area as the rows
# The floorplan cuts the rows around every macro keep-out, so the rows are the
# core less the macros and their halos.
set row_boxes {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$row_area <= 0} {
  error "area_report: $database has no rows"
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization of the whole core
section Utilization
lassign $floorplan(utilization) target tolerance ceiling
set low [expr {$target - $tolerance}]
line [format "      core %.1f um2, rows %.1f um2 (core less macros and keep-outs), %d macros" \
  $core_area $row_area [dict get $count macro]]
set logic_share [expr {100.0 * [dict get $area logic] / $row_area}]
set text [format "standard cells %d, %.1f um2, %.1f%% of the rows" [dict get $count logic] [dict get $area logic] $logic_share]
if {[$block getRegions] eq ""} {
  judge [expr {$logic_share >= $low && $logic_share <= $ceiling}] \
    [format "%s, allowed %.0f to %.0f%% (start %.0f%%)" $text $low $ceiling $target]
} else {
  line "      $text, judged over the logic regions below"
}
foreach kind {tap fill} label {taps {fill and decap}} {
  line [format "      %s %d, %.1f um2, %.1f%% of the rows" $label [dict get $count $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $area $kind] / $row_area}]]
}
line [format "      all placed cells %.1f%% of the rows" \
  [expr {100.0 * ([dict get $area logic] + [dict get $area tap] + [dict get $area fill]) / $row_area}]]

# Utilization of each fence and of the rows outside them
# The fenced cells are those of the fence's group. Buffers that repair and the
# clock tree added in the channels join no group and count to the channels.
section "Logic regions"
set regions [$block getRegions]
if {$regions eq ""} {
  line "      no fences, the rows are one logic region"
} else {
  set fenced_area 0.0
  set fence_total 0.0
  set fence_rows 0.0
  foreach region $regions {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set fence_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set cells 0
    set cell_area 0.0
    if {$group ne ""} {
      foreach inst [$group getInsts] {
        if {[cell_kind [$inst getMaster]] eq "logic"} {
          incr cells
          set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
        }
      }
    }
    set taps 0
    foreach inst [$block getInsts] {
      if {[cell_kind [$inst getMaster]] eq "tap"} {
        set tap [$inst getBBox]
        if {[overlap_area $fence [list [$tap xMin] [$tap yMin] [$tap xMax] [$tap yMax]]] > 0} {
          incr taps
        }
      }
    }
    foreach row $row_boxes {
      set fence_rows [expr {$fence_rows + [overlap_area $fence $row]}]
    }
    line [format "      %-11s %.1f um2, %d cells, %.1f um2, %.1f%%, %d taps" [$region getName] \
      $fence_area $cells $cell_area [expr {100.0 * $cell_area / $fence_area}] $taps]
    set fenced_area [expr {$fenced_area + $cell_area}]
    set fence_total [expr {$fence_total + $fence_area}]
  }
  set share [expr {100.0 * $fenced_area / $fence_total}]
  judge [expr {$share >= $low && $share <= $ceiling}] [format "logic regions %.1f um2 of fenced cells over %.1f um2, %.1f%%, allowed %.0f to %.0f%% (start %.0f%%)" \
    $fenced_area $fence_total $share $low $ceiling $target]
  set channel_rows [expr {$row_area - $fence_rows}]
  set channel_cells [expr {[dict get $area logic] - $fenced_area}]
  line [format "      channels and spine %.1f um2 of rows, %.1f um2 of unfenced cells, %.1f%%" \
    $channel_rows $channel_cells [expr {100.0 * $channel_cells / $channel_rows}]]
}

# Channels between the macros and to the core edge
# Neighbouring macros must stand at least two row halos apart, so that their
# keep-outs do not overlap and each macro keeps the clearance that the
# floorplan gives its pins. Channels between tiles are held to the
# specification's limit of 12 um. A gap that is open over less than two halos
# is a corner between macros, such as the track offset of an R180 tile, and
# not a channel.
section Channels
set channel_min [expr {2 * $floorplan(macro_halo)}]
set tile_channel_max 12.0
set span_min [ord::microns_to_dbu $channel_min]

proc macro_label {inst} {
  if {[regexp {g_([a-z_]+)\\?\[(\d+)} [$inst getName] -> unit index]} {
    return "[string map {_ { }} $unit] $index"
  }
  return [$inst getName]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [macro_label $inst] [[$inst getMaster] getName]]
  }
}
set macros [lsort -dictionary -index 4 $macros]
set fence_boxes {}
foreach region $regions {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
  }
}

# Return the length of a gap's span that no other macro covers
# axis is x for a gap between a macro and a neighbour to the north or south,
# and y for one to the east or west.
proc open_span {x0 y0 x1 y1 axis} {
  global macros
  set covered {}
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
      lappend covered [expr {$axis eq "x" ? [list $mx0 $mx1] : [list $my0 $my1]}]
    }
  }
  set start [expr {$axis eq "x" ? $x0 : $y0}]
  set end [expr {$axis eq "x" ? $x1 : $y1}]
  set open 0
  set position $start
  foreach piece [lsort -integer -index 0 $covered] {
    lassign $piece from to
    if {$from > $position} {
      incr open [expr {min($from, $end) - $position}]
    }
    set position [expr {max($position, $to)}]
  }
  if {$position < $end} {
    incr open [expr {$end - $position}]
  }
  return $open
}

# Return the fences that a gap holds
proc gap_fences {gap} {
  global fence_boxes
  set names {}
  foreach fence $fence_boxes {
    if {[overlap_area $gap [lrange $fence 0 3]] > 0} {
      lappend names [lindex $fence 4]
    }
  }
  return $names
}

if {![llength $macros]} {
  line "      no macros, so no channels"
} else {
  set overlaps {}
  set channels {}
  set count_macros [llength $macros]
  for {set i 0} {$i < $count_macros} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count_macros} {incr j} {
      set a [lindex $macros $i]
      set b [lindex $macros $j]
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$dx < 0 && $dy < 0} {
        lappend overlaps "[lindex $a 4] and [lindex $b 4]"
        continue
      }
      if {$dy < 0 && $dx >= 0} {
        if {$ax0 > $bx0} {
          lassign [list $b $a] a b
        }
        set gap [list [lindex $a 2] [expr {max($ay0, $by0)}] [lindex $b 0] [expr {min($ay1, $by1)}]]
        set direction west-east
        set span [open_span {*}$gap y]
        set width $dx
      } elseif {$dx < 0 && $dy >= 0} {
        if {$ay0 > $by0} {
          lassign [list $b $a] a b
        }
        set gap [list [expr {max($ax0, $bx0)}] [lindex $a 3] [expr {min($ax1, $bx1)}] [lindex $b 1]]
        set direction south-north
        set span [open_span {*}$gap x]
        set width $dy
      } else {
        continue
      }
      if {$span >= $span_min} {
        lappend channels [list $width [lindex $a 4] [lindex $b 4] $direction $span \
          [expr {[lindex $a 5] eq "aic_tile" && [lindex $b 5] eq "aic_tile"}] [gap_fences $gap]]
      }
    }
  }
  if {[llength $overlaps]} {
    judge 0 "macros overlap: [join $overlaps {, }]"
  }

  # Channels between macros, narrowest first
  set narrowest ""
  foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel width a b direction span between_tiles fences
    set text [format "channel %-30s %-11s %8.3f um over %.2f um" "$a | $b" $direction [microns $width] [microns $span]]
    if {[llength $fences]} {
      append text ", holds [join $fences {, }]"
    }
    set passed [expr {[microns $width] >= $channel_min - 1e-6}]
    if {$between_tiles} {
      set passed [expr {$passed && [microns $width] <= $tile_channel_max + 1e-6}]
      append text [format ", limit %.2f to %.0f um" $channel_min $tile_channel_max]
    } else {
      append text [format ", limit %.2f um" $channel_min]
    }
    judge $passed $text
    if {$narrowest eq ""} {
      set narrowest $channel
    }
  }
  if {$narrowest ne ""} {
    lassign $narrowest width a b
    judge [expr {[microns $width] >= $channel_min - 1e-6}] \
      [format "narrowest channel %.3f um (%s | %s) of %d, limit %.2f um" [microns $width] $a $b [llength $channels] $channel_min]
  }
  set widest_tiles ""
  foreach channel $channels {
    if {[lindex $channel 5] && ($widest_tiles eq "" || [lindex $channel 0] > [lindex $widest_tiles 0])} {
      set widest_tiles $channel
    }
  }
  if {$widest_tiles ne ""} {
    lassign $widest_tiles width a b
    judge [expr {[microns $width] <= $tile_channel_max + 1e-6}] \
      [format "widest channel between tiles %.3f um (%s | %s), limit %.0f um" [microns $width] $a $b $tile_channel_max]
  }

  # Gaps between the macros and the core edge
  # A gap to the edge has no lower limit, since the floorplan abuts the SRAM
  # columns to the core edge and snaps the tile rows to within a track of it.
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cx0 cy0 cx1 cy1
  set abutted 0
  set outside {}
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1 label
    if {$mx0 < $cx0 || $my0 < $cy0 || $mx1 > $cx1 || $my1 > $cy1} {
      lappend outside $label
      continue
    }
    foreach side {west east south north} gap [list \
      [list $cx0 $my0 $mx0 $my1] [list $mx1 $my0 $cx1 $my1] [list $mx0 $cy0 $mx1 $my0] [list $mx0 $my1 $mx1 $cy1]] {
      lassign $gap x0 y0 x1 y1
      set axis [expr {$side in {west east} ? "y" : "x"}]
      set width [expr {$axis eq "y" ? $x1 - $x0 : $y1 - $y0}]
      if {$width == 0} {
        incr abutted
        continue
      }
      set span [open_span $x0 $y0 $x1 $y1 $axis]
      if {$span >= $span_min} {
        set text [format "edge    %-30s %-11s %8.3f um over %.2f um" "$label | $side core edge" $side [microns $width] [microns $span]]
        set fences [gap_fences $gap]
        if {[llength $fences]} {
          append text ", holds [join $fences {, }]"
        }
        line "      $text"
      }
    }
  }
  line "      $abutted macro sides abut the core edge"
  judge [expr {![llength $outside]}] [expr {[llength $outside] ? "macros outside the core: [join $outside {, }]" : "all [llength $macros] macros inside the core"}]
}

# SLVT share of the partition's own cells
# The specification's limit is on the count of cells. Taps, fill and decaps
# carry no logic and are left out, as they are from the netlist.
section "SLVT share"
set vt_count [dict create LVT 0 RVT 0 SLVT 0]
set vt_area [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "logic"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  set vt [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr vt_count $vt
  dict set vt_area $vt [expr {[dict get $vt_area $vt] + [master_area $master]}]
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
set cell_area [tcl::mathop::+ {*}[dict values $vt_area]]
if {$cells == 0} {
  error "area_report: no standard cells in $database"
}
foreach vt {LVT RVT} {
  line [format "      %-4s %d cells, %.1f%% of the count, %.1f um2, %.1f%% of the area" $vt [dict get $vt_count $vt] \
    [expr {100.0 * [dict get $vt_count $vt] / $cells}] [dict get $vt_area $vt] [expr {100.0 * [dict get $vt_area $vt] / $cell_area}]]
}
set slvt_share [expr {100.0 * [dict get $vt_count SLVT] / $cells}]
judge [expr {$slvt_share <= 25.0}] [format "SLVT %d cells, %.1f%% of the count (limit 25%%), %.1f um2, %.1f%% of the area" \
  [dict get $vt_count SLVT] $slvt_share [dict get $vt_area SLVT] [expr {100.0 * [dict get $vt_area SLVT] / $cell_area}]]
line [format "      %d standard cells, %.1f um2" $cells $cell_area]
if {[llength $unknown]} {
  judge 0 "[llength $unknown] cells of no known Vt: [lrange [lsort -unique $unknown] 0 4]"
}

# Coefficient register file of the tile
if {$level eq "aic_tile"} {
  section "Coefficient register file"
  set rf_cells 0
  set rf_area 0.0
  set rf_gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match u_coef_rf/* [$inst getName]] || [cell_kind $master] ne "logic"} {
      continue
    }
    incr rf_cells
    set rf_area [expr {$rf_area + [master_area $master]}]
    if {[string match ICG* [$master getName]]} {
      incr rf_gates
    }
  }
  if {$rf_cells == 0} {
    error "area_report: no cell under u_coef_rf"
  }
  line [format "      u_coef_rf %d cells (%d clock gates), %.1f um2, %.1f%% of the tile's %.1f um2 of cells" \
    $rf_cells $rf_gates $rf_area [expr {100.0 * $rf_area / $cell_area}] $cell_area]

  # Show the leaf buffers that the clock tree put at the tile level
  # They drive the register file's gated clocks but stand outside u_coef_rf,
  # so the share above leaves them out.
  set leaf_cells 0
  set leaf_area 0.0
  foreach inst [$block getInsts] {
    if {[string match clk_leaf_u_coef_rf_* [$inst getName]]} {
      incr leaf_cells
      set leaf_area [expr {$leaf_area + [master_area [$inst getMaster]]}]
    }
  }
  line [format "      clock leaf buffers of u_coef_rf outside it %d, %.1f um2, %.1f%% of the tile's cells" \
    $leaf_cells $leaf_area [expr {100.0 * $leaf_area / $cell_area}]]

  # Read the extracted parasitics and the functional constraints
  # The parasitics are read before the constraints, because the port delays
  # are taken from the mean clock arrival when the constraints are read.
  set spef [file rootname $database].spef
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
  }
  if {![file exists $spef]} {
    error "area_report: no parasitics $spef for the read paths"
  }
  puts "area_report: reading $spef"
  read_spef $spef
  set sdc $design(sdc)
  if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  line "      slow corner ($kit(corner,slow)), $spef, $sdc"

  # Check that every driver with a load has parasitics
  # An unused input port (test_mode of the tile) has no loads and no parasitics.
  # Any other unannotated driver, a pin included, fails.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    error "area_report: cannot read the parasitic annotation\n$annotation"
  }
  set missing {}
  foreach name [string trim $listed] {
    set bterm [$block findBTerm $name]
    set loads 0
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$bterm eq "NULL" || $loads} {
      lappend missing $name
    }
  }
  judge [expr {![llength $missing] && $partial == 0}] \
    "parasitics on every loaded driver: $count unannotated ([expr {$count - [llength $missing]}] without loads), $partial partially"

  # Worst read paths into the lane operand registers
  # Read paths start at the address copies and at the entries. Those from the
  # address copies are the one-cycle path that the architecture fixes.
  set operand_pins {}
  foreach {label from to} $design(fixed_paths) {
    if {$label eq "coefficient read"} {
      set address_pins [get_pins $from]
      set operand_pins [get_pins $to]
    }
  }
  if {![llength $operand_pins]} {
    error "area_report: design(fixed_paths) names no coefficient read"
  }
  set entry_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match u_coef_rf/g_entry* [get_full_name $pin]]} {
      lappend entry_pins $pin
    }
  }
  line [format "      %d address registers, %d entry registers, %d lane operand registers" \
    [llength $address_pins] [llength $entry_pins] [llength $operand_pins]]
  foreach label {{address to operand} {entry to operand}} starts [list $address_pins $entry_pins] {
    set paths [find_timing_paths -path_delay max -from $starts -to $operand_pins -group_path_count 1]
    if {![llength $paths]} {
      error "area_report: no $label path"
    }
    # Read the path end before any other timing query, which frees it
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    judge [expr {$slack >= 0}] [format "%s worst setup slack %.1f ps, %s -> %s, limit 0 ps" $label $slack \
      [get_full_name $start] [get_full_name $end]]

    # Take the data path from the launching clock pin
    set launch ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin is_clock]} {
        set launch [get_property $pin arrival_max_rise]
      }
    }
    if {$launch eq ""} {
      error "area_report: no clock pin at [get_full_name $start]"
    }
    set data [expr {$arrival - $launch}]
    if {$label eq "address to operand"} {
      line [format "      %s data path %.1f ps from the clock pin, %+.1f ps against the plan's budget of about 450 ps" \
        $label $data [expr {$data - 450.0}]]
    } else {
      line [format "      %s data path %.1f ps from the clock pin" $label $data]
    }
  }
}

# Verdict
line ""
if {$failures} {
  line "area_report: FAIL ($failures figures)"
  close $report
  exit 1
}
line "area_report: PASS"
close $report
