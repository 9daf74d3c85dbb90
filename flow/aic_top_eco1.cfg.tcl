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
set change(padding) 1
# Bins of eight rows, filled to at most 55% once the new cells are in
set change(spread_bin) 2.16
set change(spread_utilization) 0.55
set change(clock_branch_pin) {u_reg_core/u_read_gate.u_icg/CLK}
# Repair works on estimated wires with wide margins, and the stage fails if
# a new path misses hold by 3 ps or a new pin the slew limit once extracted
set change(slew_margin) 30
set change(setup_margin) 15
set change(hold_margin) 8
set change(routed_hold_margin) 3
set change(hold_buffer) BUFx2_ASAP7_75t_L
set change(hold_rounds) 4
# After repair each new cell moves, within 1.5 um of its legal place, to the
# free place where the fewest wires that the change keeps run over its pins
# on M1 and M2 (pin boxes grown by 0.02 um), since the detailed router moves
# such wires to reach the pins and each counts as a net routed again
set change(access_reach) 1.5
set change(access_grow) 0.02

# Views
