# Top floorplan

set block [ord::get_db_block]

set utilization [expr {[lindex $floorplan(utilization) 0] / 100.0}]
set tile_channel 10.0
set spine 10.0
set die_margin 2.16
set line_buffer_channel_min 2.16
set west_channel 2.16
set east_channel 2.16
set halo $floorplan(macro_halo)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Return the instances of a master, ordered by the first index in their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "floorplan: no index in the name of [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Find the macros
set tiles [instances_of aic_tile]
set line_buffers [instances_of fakeram_256x64]
set banks [instances_of fakeram_256x128]
if {[llength $tiles] != 12 || [llength $line_buffers] != 8 || [llength $banks] != 2} {
  error "floorplan: expected 12 tiles, 8 line buffers and 2 banks,\
    found [llength $tiles], [llength $line_buffers] and [llength $banks]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set line_buffer_master [[lindex $line_buffers 0] getMaster]
set line_buffer_width [microns [$line_buffer_master getWidth]]
set line_buffer_height [microns [$line_buffer_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Measure the top's own cells
# A flip-flop counts at the size of its scan twin, because the scan swap comes
# after this script and the utilization target holds for the scan netlist.
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  incr cell_count
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Size the tile array and the core height
set row_height 0.27
set site_width 0.054
set array_width [expr {6 * $tile_width + 5 * $tile_channel}]
set array_height [expr {2 * $tile_height + $spine}]
set column_height [expr {4 * $line_buffer_height + 6 * $halo}]
set bank_column_height [expr {2 * $bank_height + 4 * $halo}]
set track_slack 0.096
set core_height [snap_up [expr {max($array_height + $track_slack, $column_height, $bank_column_height)}] [expr {2 * $row_height}]]

# Size the line-buffer channel
# The logic regions are the bands between the SRAMs of each column, whose
# heights the columns fix: the core height less four line buffers and six
# halos in the west, and less two banks and two halos in the east. Only their
# widths are free, so the channel between the line-buffer columns widens the
# west band until the top's cells fill the target share of both bands.
set logic_target [expr {$cell_area / $utilization}]
set west_band_height [expr {$core_height - 4 * $line_buffer_height - 6 * $halo}]
set east_band_height [expr {$core_height - 2 * $bank_height - 2 * $halo}]
set west_fixed [expr {2 * $line_buffer_width + 3 * $halo + $west_channel}]
set east_fixed [expr {$halo + $east_channel + $bank_width}]
set west_needed [expr {($logic_target - $east_band_height * $east_fixed) / $west_band_height - $west_fixed}]
set line_buffer_channel [snap_up [expr {max($line_buffer_channel_min, $west_needed)}] 0.432]

# Lay out the columns from west to east
set core_left $die_margin
set core_bottom $die_margin
set core_top [expr {$core_bottom + $core_height}]
set column_a_x $core_left
set column_b_x [expr {$column_a_x + $line_buffer_width + 2 * $halo + $line_buffer_channel}]
set array_x [snap_up [expr {$column_b_x + $line_buffer_width + 2 * $halo + $west_channel}] 0.432]
set array_y [snap_up [expr {$core_bottom + ($core_height - $array_height) / 2}] 0.048]
set core_right [snap_up [expr {$array_x + $array_width + 2 * $halo + $east_channel + $bank_width}] $site_width]
set bank_x [expr {$core_right - $bank_width}]
set die_width [expr {$core_right + $die_margin}]
set die_height [expr {$core_top + $die_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $kit(site)
source $kit(tracks)

# Place the tiles
# Tile 0 sits at the east end of the top row. The chain runs west along the top
# row and east along the bottom row, so every hop is between neighbours.
set top_row_y [snap_up [expr {$array_y + $tile_height + $spine}] 0.048]
set k 0
foreach tile $tiles {
  if {$k < 6} {
    set column [expr {5 - $k}]
    set y $top_row_y
    set orientation R180
  } else {
    set column [expr {$k - 6}]
    set y $array_y
    set orientation R0
  }
  set x [expr {$array_x + $column * ($tile_width + $tile_channel)}]
  place_macro -macro_name [$tile getName] -location [list [snap $x 0.048] $y] -orientation $orientation
  incr k
}

# Place the line buffers
# Column A stands at the west edge with its pins turned east (MY), and column B
# faces it (R0). Each column holds a pair at the top of the core and a pair at
# the bottom, which leaves the west band between them at the spine's height for
# the input stage, the window register file, the sequencer and the register
# port.
set k 0
foreach line_buffer $line_buffers {
  if {$k < 4} {
    set x $column_a_x
    set orientation MY
  } else {
    set x $column_b_x
    set orientation R0
  }
  set slot [expr {$k % 4}]
  if {$slot < 2} {
    set y [snap_down [expr {$core_top - ($slot + 1) * $line_buffer_height - $slot * 2 * $halo}] 0.048]
  } else {
    set y [snap_up [expr {$core_bottom + (3 - $slot) * ($line_buffer_height + 2 * $halo)}] 0.048]
  }
  place_macro -macro_name [$line_buffer getName] -location [list [snap $x 0.048] $y] -orientation $orientation
  incr k
}

# Place the kernel banks
# Both stand at the east edge with their pins to the west, bank 0 at the top.
# The band between them takes the intensity pins and the output stage.
foreach bank $banks y [list [snap_down [expr {$core_top - $bank_height}] 0.048] [snap_up $core_bottom 0.048]] {
  place_macro -macro_name [$bank getName] -location [list $bank_x $y] -orientation R0
}

foreach inst [concat $tiles $line_buffers $banks] {
  $inst setPlacementStatus FIRM
}

# Find the bands between the macros' keep-outs
# Each band is trimmed to whole rows and sites, so that its edges match the
# rows that tapcell leaves around the halos.
set array_left [tcl::mathfunc::min {*}[lmap tile $tiles {microns [[$tile getBBox] xMin]}]]
set array_right [tcl::mathfunc::max {*}[lmap tile $tiles {microns [[$tile getBBox] xMax]}]]
proc band {left bottom right top} {
  global core_left core_bottom row_height site_width
  return [list \
    [expr {$core_left + [snap_up [expr {$left - $core_left}] $site_width]}] \
    [expr {$core_bottom + [snap_up [expr {$bottom - $core_bottom}] $row_height]}] \
    [expr {$core_left + [snap_down [expr {$right - $core_left}] $site_width]}] \
    [expr {$core_bottom + [snap_down [expr {$top - $core_bottom}] $row_height]}]]
}
set west_band [band $core_left [expr {[microns [[[lindex $line_buffers 2] getBBox] yMax]] + $halo}] \
  [expr {$array_left - $halo}] [expr {[microns [[[lindex $line_buffers 1] getBBox] yMin]] - $halo}]]
set east_band [band [expr {$array_right + $halo}] [expr {[microns [[[lindex $banks 1] getBBox] yMax]] + $halo}] \
  $core_right [expr {[microns [[[lindex $banks 0] getBBox] yMin]] - $halo}]]
set logic_bands [list $west_band $east_band]

# Fence the top's own cells into the bands
# The placers keep a fence's cells inside it and every other cell outside, so
# the tile channels, the spine and the channels beside the SRAM columns are
# left to the buffers that repair and the clock tree add later. The global
# placer spreads a fence's cells over the bounding box of its boxes, so each
# fence is one band.
set groups {}
foreach name {west east} box $logic_bands {
  set region [odb::dbRegion_create $block ${name}_logic]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  dict set groups $name [odb::dbGroup_create $region ${name}_logic]
}
set fenced [dict create west 0 east 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set side west
  foreach unit $floorplan(east_units) {
    if {[string match $unit/* [$inst getName]]} {
      set side east
    }
  }
  [dict get $groups $side] addInst $inst
  dict incr fenced $side
}

# Report the floorplan
set logic_area 0.0
foreach box $logic_bands {
  lassign $box x0 y0 x1 y1
  set logic_area [expr {$logic_area + ($x1 - $x0) * ($y1 - $y0)}]
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_right - $core_left}] $core_height]
puts [format "floorplan: tile %.3f x %.3f um, array %.2f x %.2f um at (%.2f, %.2f)" \
  $tile_width $tile_height $array_width $array_height $array_x $array_y]
puts [format "floorplan: west strip %.2f um, line-buffer channel %.2f um, west band %.2f um high" \
  [expr {$array_x - $core_left}] $line_buffer_channel $west_band_height]
puts [format "floorplan: east strip %.2f um, bank band %.2f um high" \
  [expr {$core_right - $array_right}] $east_band_height]
foreach name {west east} box $logic_bands {
  puts [format "floorplan: %s band %.3f %.3f %.3f %.3f, %d cells fenced" $name {*}$box [dict get $fenced $name]]
}
puts [format "floorplan: %d top cells, %.0f um2 as scan cells, over %.0f um2 of logic regions: %.1f%% (target %.0f%%)" \
  $cell_count $cell_area $logic_area [expr {100 * $cell_area / $logic_area}] [expr {100 * $utilization}]]
