# Area report fault: read paths over the cycle

# Take the tile's constraints with 450 ps of setup uncertainty, which leaves
# the coefficient read about 130 ps short of the cycle.
source constraints/aic_tile.func.sdc
set_clock_uncertainty -setup 450 [get_clocks clk]
