# Mutant: tile_reset_pipe[0] stuck at 1

# Hold the first stage of the tiles' reset pipeline released
s/tile_reset_pipe <= {tile_reset_pipe\[0\], core_rst_n};/tile_reset_pipe <= {tile_reset_pipe[0], 1'b1};/
