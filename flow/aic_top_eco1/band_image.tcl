# East band picture

read_db $::env(SOURCE)
set block [ord::get_db_block]

# Show the cells without wires or supply straps, the change's cells highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set count 0
if {[info exists ::env(CELLS)]} {
  set file [open $::env(CELLS)]
  foreach line [split [read $file] \n] {
    set name [lindex [split [string trim $line]] 0]
    if {$name ne ""} {
      gui::highlight_inst $name 0
      incr count
    }
  }
  close $file
}
puts "band image: $count cells of the change highlighted"

# Frame the east band's fence with a margin on each side
set region [$block findRegion east_logic]
if {$region eq "NULL"} {
  error "band image: no region east_logic"
}
set box [lindex [$region getBoundaries] 0]
set margin 4.0
set area [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "band image: no image written"
}
puts "band image: wrote $::env(IMAGE)"
exit
