# Top power grid

set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the top edges of the bottom tile row and of the array
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set row_top $core_bottom
set array_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aic_tile"} {
    set bbox [$inst getBBox]
    set array_top [expr {max($array_top, [microns [$bbox yMax]])}]
    if {[microns [$bbox yMin]] < $core_bottom + 1.0} {
      set row_top [expr {max($row_top, [microns [$bbox yMax]])}]
    }
  }
}
if {$row_top == $core_bottom} {
  error "pdn: no aic_tile instance found in the bottom row"
}

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Mesh on M8 and M9
# Both run at one pitch over the whole core, so that every 16 um bump pad
# covers two or three straps of its net in each direction.
set mesh_pitch $pdn(mesh_pitch)
set mesh_spacing [expr {$mesh_pitch / 2 - 1.6}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 0.8

# Keep the M8 pairs clear of the tile rows' edges
# The tile grid's M7 ends at those edges, and an M8 strap across one gets
# slivers of M7 to M8 vias a few nm high. The offset puts the bottom row's top
# edge 0.17 um under a pair's VDD strap, which also leaves the top row's bottom
# edge, one spine higher, 0.17 um above the next VSS strap. The last pair ends
# below the array's top edge.
set m8_offset [expr {fmod($row_top - $core_bottom - 1.73, $mesh_pitch)}]
set m8_top [expr {$array_top - $core_bottom - $m8_offset - $mesh_pitch / 2 - 0.8}]
set m8_pairs [expr {int($m8_top / $mesh_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -number_of_straps $m8_pairs

# Connect the layers
# The M6 to M7 and M8 to M9 cut pitches widen pdngen's via arrays to the deck's
# cut spacing, which only the sign-off DRC checks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Dense M5 straps cross the horizontal M4 supply pins of every SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.24 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tile grid
# The sign-off solver feeds each of a tile's M5 supply straps at its midpoint
# only, so the whole tile current crosses the few M6 and M7 straps near the
# tile's middle. M6 and M7 therefore run four and two times as dense over the
# tiles as elsewhere.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells aic_tile
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops analyze_power_grid (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
