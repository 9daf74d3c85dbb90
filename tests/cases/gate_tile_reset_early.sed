# Fault: the tiles' reset asserted one cycle early

# Let the second pipeline stage fall with the synchronized reset
s/tile_reset_pipe <= {tile_reset_pipe\[0\], core_rst_n};/tile_reset_pipe <= {tile_reset_pipe[0] \&\& core_rst_n, core_rst_n};/
