# Tile floorplan

initialize_floorplan -die_area $floorplan(die) -core_area $floorplan(core) -site $kit(site)
source $kit(tracks)

# Pins on their edges
source flow/aic_tile/pins.tcl
