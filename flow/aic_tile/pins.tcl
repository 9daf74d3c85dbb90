# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Sort the signal ports by edge
set edges {north top west left east right south bottom}
foreach {edge side} $edges {
  set ports($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set found {}
  foreach {edge side} $edges {
    if {![info exists floorplan(pins,$edge)]} {
      continue
    }
    foreach pattern $floorplan(pins,$edge) {
      if {[string match $pattern $name]} {
        lappend found $edge
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: port $name matches [llength $found] edges ($found)"
  }
  lappend ports($found) $name
}

# Clock on the track nearest the middle of the north edge
set layer [[ord::get_db_tech] findLayer $floorplan(pin_layer,vertical)]
set middle [expr {[$die xMin] + [$die dx] / 2}]
set clock_x ""
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$clock_x eq "" || abs($x - $middle) < abs($clock_x - $middle)} {
    set clock_x $x
  }
}
set pin_width [ord::dbu_to_microns [$layer getWidth]]
place_pin -pin_name clk -layer $floorplan(pin_layer,vertical) -location [list [ord::dbu_to_microns $clock_x] $height] \
  -pin_size [list $pin_width [expr {4 * $pin_width}]] -force_to_die_boundary
set ports(north) [lsearch -all -inline -not -exact $ports(north) clk]

# Keep each running-sum bit at one height on both sides, so that a hop runs
# straight across the channel in both rows of the array
set mirrored {}
foreach name $ports(west) {
  set partner [string map {sum_in sum_out} $name]
  if {$partner ni $ports(east)} {
    error "floorplan: $name has no partner $partner on the east edge"
  }
  lappend mirrored $name $partner
  set ports(east) [lsearch -all -inline -not -exact $ports(east) $partner]
}
set_io_pin_constraint -mirrored_pins $mirrored

# Other pins on their edges, within a span where one is given, the east ones
# following their partners
foreach {edge side} $edges {
  if {![llength $ports($edge)]} {
    continue
  }
  set region $side:*
  if {[info exists floorplan(span,$edge)]} {
    set region $side:[join $floorplan(span,$edge) -]
  }
  set_io_pin_constraint -pin_names $ports($edge) -region $region
}
place_pins -hor_layers $floorplan(pin_layer,horizontal) -ver_layers $floorplan(pin_layer,vertical) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
