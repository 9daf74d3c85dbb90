# Changed top settings

# The change of release 1.1 is an ECO on the top of release 1.0.1, so every
# setting is the top's. Only the sources differ: the patched copy of the RTL.
source flow/aic_top.cfg.tcl
set design(rtl) [lmap file $design(rtl) {string map {rtl/ build/aic_top_eco1/src/rtl/} $file}]

# Synthesis

# Floorplan

# Power grid

# Placement

# Clock tree

# Routing

# Finish
# New cells of the change stay in the east band, where the register core and
# the output stage stand
set change(band_unit) u_reg_core
set change(padding) 1
set change(clock_branch_pin) {u_reg_core/u_read_gate.u_icg/CLK}
set change(setup_margin) 15
set change(hold_margin) 4

# Views
