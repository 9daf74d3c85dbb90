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

# Find the columns for the denser mesh
# M9 runs north to south, so the columns of SRAMs get their own strap groups
# and the tile array gets a wider pitch between them.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set array_left $core_right
set array_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aic_tile"} {
    set array_left [expr {min($array_left, [microns [[$inst getBBox] xMin]])}]
    set array_right [expr {max($array_right, [microns [[$inst getBBox] xMax]])}]
  }
}
if {$array_left >= $array_right} {
  error "pdn: no aic_tile instance found"
}

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0

# Mesh on M9
set dense_pitch $pdn(dense_pitch)
set array_pitch $pdn(array_pitch)
set west_count [expr {int(($array_left - $core_left) / $dense_pitch)}]
set array_count [expr {int(($array_right - $array_left) / $array_pitch)}]
set east_count [expr {int(($core_right - $array_right) / $dense_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $dense_pitch \
  -offset 0.8 -number_of_straps $west_count
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $array_pitch \
  -offset [expr {$array_left - $core_left + 2.0}] -number_of_straps $array_count
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $dense_pitch \
  -offset [expr {$core_right - $core_left - $east_count * $dense_pitch + 0.8}] -number_of_straps $east_count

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
