# Layout picture

read_db $::env(DB)
set block [ord::get_db_block]
set top [$block getName]
set image $::env(IMAGE)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 960}]
puts "layout_image: $::env(DB) to $image, $width pixels wide"

# Show the cells and macros without wires, pins or supply straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Colour the units by instance name, one highlight group each
set units(aic_tile) {
  {^u_coef_rf/} {^u_power/} {^u_chain/}
}
set units(aic_top) {
  {^u_window/} {^u_input_stage/|^u_line_buffers/} {^u_sequencer/} {^u_reg_port/|^u_reg_core/|^u_core_reset/|^u_port_reset/}
  {^u_set_loader/} {^u_output_stage/}
}
if {![info exists units($top)]} {
  error "layout_image: no units are listed for $top"
}
set counts {}
set group 0
foreach pattern $units($top) {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] $group
      incr count
    }
  }
  lappend counts "$pattern $count"
  incr group
}
puts "layout_image: highlighted [join $counts {, }]"

# Write the whole die at the requested width
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $width $image
if {![file exists $image]} {
  error "layout_image: no image written to $image"
}
puts "layout_image: wrote $image ([file size $image] bytes)"
exit
