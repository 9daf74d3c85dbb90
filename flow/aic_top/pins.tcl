# Top pins

set block [ord::get_db_block]
set halo $floorplan(macro_halo)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Return the bounding boxes of a master's instances in microns, lowest first
proc boxes_of {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {$boxes eq {}} {
    error "pins: no instance of $master_name"
  }
  return [lsort -real -index 1 $boxes]
}

# Return the widest vertical gap between boxes of one column, less the halos
proc widest_gap {boxes halo} {
  set gap {0 0}
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set bottom [expr {[lindex $lower 3] + $halo}]
    set top [expr {[lindex $upper 1] - $halo}]
    if {$top - $bottom > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list $bottom $top]
    }
  }
  return $gap
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_bottom [microns [$die yMin]]
set core_left [microns [$core xMin]]

# Find the band between the line-buffer pairs and the band between the banks
set line_buffer_boxes [boxes_of fakeram_256x64]
set west_column_x [tcl::mathfunc::min {*}[lmap box $line_buffer_boxes { lindex $box 0 }]]
set west_column [lsearch -all -inline -real -index 0 $line_buffer_boxes $west_column_x]
lassign [widest_gap $west_column $halo] band_bottom band_top
lassign [widest_gap [boxes_of fakeram_256x128] $halo] bank_band_bottom bank_band_top
set array_left [tcl::mathfunc::min {*}[lmap box [boxes_of aic_tile] { lindex $box 0 }]]
set array_right [tcl::mathfunc::max {*}[lmap box [boxes_of aic_tile] { lindex $box 2 }]]

# Place the clock and reset at the southwest corner, on M5 tracks
# A second pass keeps them where the first put them, because place_pin would
# take their own shapes for a blockage and step aside.
set clock_x [expr {0.012 + 0.048 * round(($core_left + 2.0 - 0.012) / 0.048)}]
if {[[$block findBTerm clk] getFirstPinPlacementStatus] ne "FIRM"} {
  place_pin -pin_name clk -layer M5 -location [list $clock_x $die_bottom] -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] $die_bottom] -pin_size {0.024 0.192} \
    -force_to_die_boundary
}

# Place the tiles' scan ports along the south edge below the array
# In mode func these ports are timed at the core clock with the pixel port's
# budget, which leaves no time for the wire from the southwest corner to the
# east end of the array. place_pins puts each port below its own tile.
set tile_scan_ports {}
foreach chain $scan(block_chains) {
  lappend tile_scan_ports [lindex $chain 0] [lindex $chain 1]
}
set_io_pin_constraint -pin_names [get_ports $tile_scan_ports] -region bottom:$array_left-$array_right

# Place the other pins by edge
set south_ports {}
foreach port [get_ports {reg_* scan_* test_mode}] {
  if {[get_full_name $port] ni $tile_scan_ports} {
    lappend south_ports $port
  }
}
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$clock_x + 2.0}]-[expr {$array_left - $halo}]
set_io_pin_constraint -pin_names [get_ports pix_*] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports img_*] -region right:$bank_band_bottom-$bank_band_top
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
puts [format "pins: clock at x %.3f um, register port and the top's scan south up to %.2f um, tiles' scan south\
  %.2f to %.2f um, pixels west %.2f to %.2f um, intensity east %.2f to %.2f um" $clock_x [expr {$array_left - $halo}] \
  $array_left $array_right $band_bottom $band_top $bank_band_bottom $bank_band_top]
