# Macros, crossings, scan and supplies of the top, shared by the top and the changed top

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "aic_tile"
lef = "build/aic_tile/views/aic_tile.lef"
gds = "build/aic_tile/6_final.gds"
lib = { slow = "build/aic_tile/views/aic_tile_slow.lib", typical = "build/aic_tile/views/aic_tile_typical.lib", fast = "build/aic_tile/views/aic_tile_fast.lib" }

# Clock domain crossings, as the specification's section Crossing gives them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "rst_n is asserted and released through a two-flip-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.u_sync.stage1"]
reason = "reg_rst_n is asserted and released through a two-flip-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.ack_level", "u_reg_core.busy_level", "u_reg_port.request_level"]
reason = "the four-phase handshake's levels, each through a two-flip-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_write"]
to = ["u_reg_core.request_addr", "u_reg_core.request_wdata", "u_reg_core.request_write"]
reason = "held while request_level is high; the core copies them through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "held while ack_level is high; the port samples it through a clock gate opened by the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops are swapped to scan flops and stitched by location after placement"

# Scan ports in mode func, and every port in mode shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[power]
# Bump feed points for [power], written by scripts/power_sources.tcl
sources.VDD = [
  ["M9", 32.660, 29.464],
  ["M9", 32.660, 24.064],
  ["M9", 32.660, 18.664],
  ["M9", 27.260, 29.464],
  ["M9", 27.260, 24.064],
  ["M9", 27.260, 18.664],
  ["M9", 21.860, 29.464],
  ["M9", 21.860, 24.064],
  ["M9", 21.860, 18.664],
  ["M9", 81.260, 29.464],
  ["M9", 81.260, 24.064],
  ["M9", 81.260, 18.664],
  ["M9", 75.860, 29.464],
  ["M9", 75.860, 24.064],
  ["M9", 75.860, 18.664],
  ["M9", 70.460, 29.464],
  ["M9", 70.460, 24.064],
  ["M9", 70.460, 18.664],
  ["M9", 129.860, 29.464],
  ["M9", 129.860, 24.064],
  ["M9", 129.860, 18.664],
  ["M9", 124.460, 29.464],
  ["M9", 124.460, 24.064],
  ["M9", 124.460, 18.664],
  ["M9", 119.060, 29.464],
  ["M9", 119.060, 24.064],
  ["M9", 119.060, 18.664],
  ["M9", 178.460, 29.464],
  ["M9", 178.460, 24.064],
  ["M9", 178.460, 18.664],
  ["M9", 173.060, 29.464],
  ["M9", 173.060, 24.064],
  ["M9", 173.060, 18.664],
  ["M9", 167.660, 29.464],
  ["M9", 167.660, 24.064],
  ["M9", 167.660, 18.664],
  ["M9", 232.460, 29.464],
  ["M9", 232.460, 24.064],
  ["M9", 232.460, 18.664],
  ["M9", 227.060, 29.464],
  ["M9", 227.060, 24.064],
  ["M9", 227.060, 18.664],
  ["M9", 221.660, 29.464],
  ["M9", 221.660, 24.064],
  ["M9", 221.660, 18.664],
  ["M9", 281.060, 29.464],
  ["M9", 281.060, 24.064],
  ["M9", 281.060, 18.664],
  ["M9", 275.660, 29.464],
  ["M9", 275.660, 24.064],
  ["M9", 275.660, 18.664],
  ["M9", 270.260, 29.464],
  ["M9", 270.260, 24.064],
  ["M9", 270.260, 18.664],
  ["M9", 329.660, 29.464],
  ["M9", 329.660, 24.064],
  ["M9", 329.660, 18.664],
  ["M9", 324.260, 29.464],
  ["M9", 324.260, 24.064],
  ["M9", 324.260, 18.664],
  ["M9", 318.860, 29.464],
  ["M9", 318.860, 24.064],
  ["M9", 318.860, 18.664],
  ["M9", 378.260, 29.464],
  ["M9", 378.260, 24.064],
  ["M9", 378.260, 18.664],
  ["M9", 372.860, 29.464],
  ["M9", 372.860, 24.064],
  ["M9", 372.860, 18.664],
  ["M9", 367.460, 29.464],
  ["M9", 367.460, 24.064],
  ["M9", 367.460, 18.664],
  ["M9", 432.260, 29.464],
  ["M9", 432.260, 24.064],
  ["M9", 432.260, 18.664],
  ["M9", 426.860, 29.464],
  ["M9", 426.860, 24.064],
  ["M9", 426.860, 18.664],
  ["M9", 421.460, 29.464],
  ["M9", 421.460, 24.064],
  ["M9", 421.460, 18.664],
  ["M9", 32.660, 78.064],
  ["M9", 32.660, 72.664],
  ["M9", 32.660, 67.264],
  ["M9", 27.260, 78.064],
  ["M9", 27.260, 72.664],
  ["M9", 27.260, 67.264],
  ["M9", 21.860, 78.064],
  ["M9", 21.860, 72.664],
  ["M9", 21.860, 67.264],
  ["M9", 81.260, 78.064],
  ["M9", 81.260, 72.664],
  ["M9", 81.260, 67.264],
  ["M9", 75.860, 78.064],
  ["M9", 75.860, 72.664],
  ["M9", 75.860, 67.264],
  ["M9", 70.460, 78.064],
  ["M9", 70.460, 72.664],
  ["M9", 70.460, 67.264],
  ["M9", 129.860, 78.064],
  ["M9", 129.860, 72.664],
  ["M9", 129.860, 67.264],
  ["M9", 124.460, 78.064],
  ["M9", 124.460, 72.664],
  ["M9", 124.460, 67.264],
  ["M9", 119.060, 78.064],
  ["M9", 119.060, 72.664],
  ["M9", 119.060, 67.264],
  ["M9", 178.460, 78.064],
  ["M9", 178.460, 72.664],
  ["M9", 178.460, 67.264],
  ["M9", 173.060, 78.064],
  ["M9", 173.060, 72.664],
  ["M9", 173.060, 67.264],
  ["M9", 167.660, 78.064],
  ["M9", 167.660, 72.664],
  ["M9", 167.660, 67.264],
  ["M9", 232.460, 78.064],
  ["M9", 232.460, 72.664],
  ["M9", 232.460, 67.264],
  ["M9", 227.060, 78.064],
  ["M9", 227.060, 72.664],
  ["M9", 227.060, 67.264],
  ["M9", 221.660, 78.064],
  ["M9", 221.660, 72.664],
  ["M9", 221.660, 67.264],
  ["M9", 281.060, 78.064],
  ["M9", 281.060, 72.664],
  ["M9", 281.060, 67.264],
  ["M9", 275.660, 78.064],
  ["M9", 275.660, 72.664],
  ["M9", 275.660, 67.264],
  ["M9", 270.260, 78.064],
  ["M9", 270.260, 72.664],
  ["M9", 270.260, 67.264],
  ["M9", 329.660, 78.064],
  ["M9", 329.660, 72.664],
  ["M9", 329.660, 67.264],
  ["M9", 324.260, 78.064],
  ["M9", 324.260, 72.664],
  ["M9", 324.260, 67.264],
  ["M9", 318.860, 78.064],
  ["M9", 318.860, 72.664],
  ["M9", 318.860, 67.264],
  ["M9", 378.260, 78.064],
  ["M9", 378.260, 72.664],
  ["M9", 378.260, 67.264],
  ["M9", 372.860, 78.064],
  ["M9", 372.860, 72.664],
  ["M9", 372.860, 67.264],
  ["M9", 367.460, 78.064],
  ["M9", 367.460, 72.664],
  ["M9", 367.460, 67.264],
  ["M9", 432.260, 78.064],
  ["M9", 432.260, 72.664],
  ["M9", 432.260, 67.264],
  ["M9", 426.860, 78.064],
  ["M9", 426.860, 72.664],
  ["M9", 426.860, 67.264],
  ["M9", 421.460, 78.064],
  ["M9", 421.460, 72.664],
  ["M9", 421.460, 67.264],
  ["M9", 32.660, 132.064],
  ["M9", 32.660, 126.664],
  ["M9", 32.660, 121.264],
  ["M9", 27.260, 132.064],
  ["M9", 27.260, 126.664],
  ["M9", 27.260, 121.264],
  ["M9", 21.860, 132.064],
  ["M9", 21.860, 126.664],
  ["M9", 21.860, 121.264],
  ["M9", 81.260, 132.064],
  ["M9", 81.260, 126.664],
  ["M9", 81.260, 121.264],
  ["M9", 75.860, 132.064],
  ["M9", 75.860, 126.664],
  ["M9", 75.860, 121.264],
  ["M9", 70.460, 132.064],
  ["M9", 70.460, 126.664],
  ["M9", 70.460, 121.264],
  ["M9", 129.860, 132.064],
  ["M9", 129.860, 126.664],
  ["M9", 129.860, 121.264],
  ["M9", 124.460, 132.064],
  ["M9", 124.460, 126.664],
  ["M9", 124.460, 121.264],
  ["M9", 119.060, 132.064],
  ["M9", 119.060, 126.664],
  ["M9", 119.060, 121.264],
  ["M9", 178.460, 132.064],
  ["M9", 178.460, 126.664],
  ["M9", 178.460, 121.264],
  ["M9", 173.060, 132.064],
  ["M9", 173.060, 126.664],
  ["M9", 173.060, 121.264],
  ["M9", 167.660, 132.064],
  ["M9", 167.660, 126.664],
  ["M9", 167.660, 121.264],
  ["M9", 232.460, 132.064],
  ["M9", 232.460, 126.664],
  ["M9", 232.460, 121.264],
  ["M9", 227.060, 132.064],
  ["M9", 227.060, 126.664],
  ["M9", 227.060, 121.264],
  ["M9", 221.660, 132.064],
  ["M9", 221.660, 126.664],
  ["M9", 221.660, 121.264],
  ["M9", 281.060, 132.064],
  ["M9", 281.060, 126.664],
  ["M9", 281.060, 121.264],
  ["M9", 275.660, 132.064],
  ["M9", 275.660, 126.664],
  ["M9", 275.660, 121.264],
  ["M9", 270.260, 132.064],
  ["M9", 270.260, 126.664],
  ["M9", 270.260, 121.264],
  ["M9", 329.660, 132.064],
  ["M9", 329.660, 126.664],
  ["M9", 329.660, 121.264],
  ["M9", 324.260, 132.064],
  ["M9", 324.260, 126.664],
  ["M9", 324.260, 121.264],
  ["M9", 318.860, 132.064],
  ["M9", 318.860, 126.664],
  ["M9", 318.860, 121.264],
  ["M9", 378.260, 132.064],
  ["M9", 378.260, 126.664],
  ["M9", 378.260, 121.264],
  ["M9", 372.860, 132.064],
  ["M9", 372.860, 126.664],
  ["M9", 372.860, 121.264],
  ["M9", 367.460, 132.064],
  ["M9", 367.460, 126.664],
  ["M9", 367.460, 121.264],
  ["M9", 432.260, 132.064],
  ["M9", 432.260, 126.664],
  ["M9", 432.260, 121.264],
  ["M9", 426.860, 132.064],
  ["M9", 426.860, 126.664],
  ["M9", 426.860, 121.264],
  ["M9", 421.460, 132.064],
  ["M9", 421.460, 126.664],
  ["M9", 421.460, 121.264],
  ["M9", 32.660, 180.664],
  ["M9", 32.660, 175.264],
  ["M9", 32.660, 169.864],
  ["M9", 27.260, 180.664],
  ["M9", 27.260, 175.264],
  ["M9", 27.260, 169.864],
  ["M9", 21.860, 180.664],
  ["M9", 21.860, 175.264],
  ["M9", 21.860, 169.864],
  ["M9", 81.260, 180.664],
  ["M9", 81.260, 175.264],
  ["M9", 81.260, 169.864],
  ["M9", 75.860, 180.664],
  ["M9", 75.860, 175.264],
  ["M9", 75.860, 169.864],
  ["M9", 70.460, 180.664],
  ["M9", 70.460, 175.264],
  ["M9", 70.460, 169.864],
  ["M9", 129.860, 180.664],
  ["M9", 129.860, 175.264],
  ["M9", 129.860, 169.864],
  ["M9", 124.460, 180.664],
  ["M9", 124.460, 175.264],
  ["M9", 124.460, 169.864],
  ["M9", 119.060, 180.664],
  ["M9", 119.060, 175.264],
  ["M9", 119.060, 169.864],
  ["M9", 178.460, 180.664],
  ["M9", 178.460, 175.264],
  ["M9", 178.460, 169.864],
  ["M9", 173.060, 180.664],
  ["M9", 173.060, 175.264],
  ["M9", 173.060, 169.864],
  ["M9", 167.660, 180.664],
  ["M9", 167.660, 175.264],
  ["M9", 167.660, 169.864],
  ["M9", 232.460, 180.664],
  ["M9", 232.460, 175.264],
  ["M9", 232.460, 169.864],
  ["M9", 227.060, 180.664],
  ["M9", 227.060, 175.264],
  ["M9", 227.060, 169.864],
  ["M9", 221.660, 180.664],
  ["M9", 221.660, 175.264],
  ["M9", 221.660, 169.864],
  ["M9", 281.060, 180.664],
  ["M9", 281.060, 175.264],
  ["M9", 281.060, 169.864],
  ["M9", 275.660, 180.664],
  ["M9", 275.660, 175.264],
  ["M9", 275.660, 169.864],
  ["M9", 270.260, 180.664],
  ["M9", 270.260, 175.264],
  ["M9", 270.260, 169.864],
  ["M9", 329.660, 180.664],
  ["M9", 329.660, 175.264],
  ["M9", 329.660, 169.864],
  ["M9", 324.260, 180.664],
  ["M9", 324.260, 175.264],
  ["M9", 324.260, 169.864],
  ["M9", 318.860, 180.664],
  ["M9", 318.860, 175.264],
  ["M9", 318.860, 169.864],
  ["M9", 378.260, 180.664],
  ["M9", 378.260, 175.264],
  ["M9", 378.260, 169.864],
  ["M9", 372.860, 180.664],
  ["M9", 372.860, 175.264],
  ["M9", 372.860, 169.864],
  ["M9", 367.460, 180.664],
  ["M9", 367.460, 175.264],
  ["M9", 367.460, 169.864],
  ["M9", 432.260, 180.664],
  ["M9", 432.260, 175.264],
  ["M9", 432.260, 169.864],
  ["M9", 426.860, 180.664],
  ["M9", 426.860, 175.264],
  ["M9", 426.860, 169.864],
  ["M9", 421.460, 180.664],
  ["M9", 421.460, 175.264],
  ["M9", 421.460, 169.864],
]
sources.VSS = [
  ["M9", 56.960, 53.764],
  ["M9", 56.960, 48.364],
  ["M9", 56.960, 42.964],
  ["M9", 51.560, 53.764],
  ["M9", 51.560, 48.364],
  ["M9", 51.560, 42.964],
  ["M9", 46.160, 53.764],
  ["M9", 46.160, 48.364],
  ["M9", 46.160, 42.964],
  ["M9", 105.560, 53.764],
  ["M9", 105.560, 48.364],
  ["M9", 105.560, 42.964],
  ["M9", 100.160, 53.764],
  ["M9", 100.160, 48.364],
  ["M9", 100.160, 42.964],
  ["M9", 94.760, 53.764],
  ["M9", 94.760, 48.364],
  ["M9", 94.760, 42.964],
  ["M9", 154.160, 53.764],
  ["M9", 154.160, 48.364],
  ["M9", 154.160, 42.964],
  ["M9", 148.760, 53.764],
  ["M9", 148.760, 48.364],
  ["M9", 148.760, 42.964],
  ["M9", 143.360, 53.764],
  ["M9", 143.360, 48.364],
  ["M9", 143.360, 42.964],
  ["M9", 202.760, 53.764],
  ["M9", 202.760, 48.364],
  ["M9", 202.760, 42.964],
  ["M9", 197.360, 53.764],
  ["M9", 197.360, 48.364],
  ["M9", 197.360, 42.964],
  ["M9", 256.760, 53.764],
  ["M9", 256.760, 48.364],
  ["M9", 256.760, 42.964],
  ["M9", 251.360, 53.764],
  ["M9", 251.360, 48.364],
  ["M9", 251.360, 42.964],
  ["M9", 245.960, 53.764],
  ["M9", 245.960, 48.364],
  ["M9", 245.960, 42.964],
  ["M9", 305.360, 53.764],
  ["M9", 305.360, 48.364],
  ["M9", 305.360, 42.964],
  ["M9", 299.960, 53.764],
  ["M9", 299.960, 48.364],
  ["M9", 299.960, 42.964],
  ["M9", 294.560, 53.764],
  ["M9", 294.560, 48.364],
  ["M9", 294.560, 42.964],
  ["M9", 353.960, 53.764],
  ["M9", 353.960, 48.364],
  ["M9", 353.960, 42.964],
  ["M9", 348.560, 53.764],
  ["M9", 348.560, 48.364],
  ["M9", 348.560, 42.964],
  ["M9", 343.160, 53.764],
  ["M9", 343.160, 48.364],
  ["M9", 343.160, 42.964],
  ["M9", 407.960, 53.764],
  ["M9", 407.960, 48.364],
  ["M9", 407.960, 42.964],
  ["M9", 402.560, 53.764],
  ["M9", 402.560, 48.364],
  ["M9", 402.560, 42.964],
  ["M9", 397.160, 53.764],
  ["M9", 397.160, 48.364],
  ["M9", 397.160, 42.964],
  ["M9", 56.960, 107.764],
  ["M9", 56.960, 102.364],
  ["M9", 56.960, 96.964],
  ["M9", 51.560, 107.764],
  ["M9", 51.560, 102.364],
  ["M9", 51.560, 96.964],
  ["M9", 46.160, 107.764],
  ["M9", 46.160, 102.364],
  ["M9", 46.160, 96.964],
  ["M9", 105.560, 107.764],
  ["M9", 105.560, 102.364],
  ["M9", 105.560, 96.964],
  ["M9", 100.160, 107.764],
  ["M9", 100.160, 102.364],
  ["M9", 100.160, 96.964],
  ["M9", 94.760, 107.764],
  ["M9", 94.760, 102.364],
  ["M9", 94.760, 96.964],
  ["M9", 154.160, 107.764],
  ["M9", 154.160, 102.364],
  ["M9", 154.160, 96.964],
  ["M9", 148.760, 107.764],
  ["M9", 148.760, 102.364],
  ["M9", 148.760, 96.964],
  ["M9", 143.360, 107.764],
  ["M9", 143.360, 102.364],
  ["M9", 143.360, 96.964],
  ["M9", 202.760, 107.764],
  ["M9", 202.760, 102.364],
  ["M9", 202.760, 96.964],
  ["M9", 197.360, 107.764],
  ["M9", 197.360, 102.364],
  ["M9", 197.360, 96.964],
  ["M9", 256.760, 107.764],
  ["M9", 256.760, 102.364],
  ["M9", 256.760, 96.964],
  ["M9", 251.360, 107.764],
  ["M9", 251.360, 102.364],
  ["M9", 251.360, 96.964],
  ["M9", 245.960, 107.764],
  ["M9", 245.960, 102.364],
  ["M9", 245.960, 96.964],
  ["M9", 305.360, 107.764],
  ["M9", 305.360, 102.364],
  ["M9", 305.360, 96.964],
  ["M9", 299.960, 107.764],
  ["M9", 299.960, 102.364],
  ["M9", 299.960, 96.964],
  ["M9", 294.560, 107.764],
  ["M9", 294.560, 102.364],
  ["M9", 294.560, 96.964],
  ["M9", 353.960, 107.764],
  ["M9", 353.960, 102.364],
  ["M9", 353.960, 96.964],
  ["M9", 348.560, 107.764],
  ["M9", 348.560, 102.364],
  ["M9", 348.560, 96.964],
  ["M9", 343.160, 107.764],
  ["M9", 343.160, 102.364],
  ["M9", 343.160, 96.964],
  ["M9", 407.960, 107.764],
  ["M9", 407.960, 102.364],
  ["M9", 407.960, 96.964],
  ["M9", 402.560, 107.764],
  ["M9", 402.560, 102.364],
  ["M9", 402.560, 96.964],
  ["M9", 397.160, 107.764],
  ["M9", 397.160, 102.364],
  ["M9", 397.160, 96.964],
  ["M9", 56.960, 156.364],
  ["M9", 56.960, 150.964],
  ["M9", 56.960, 145.564],
  ["M9", 51.560, 156.364],
  ["M9", 51.560, 150.964],
  ["M9", 51.560, 145.564],
  ["M9", 46.160, 156.364],
  ["M9", 46.160, 150.964],
  ["M9", 46.160, 145.564],
  ["M9", 105.560, 156.364],
  ["M9", 105.560, 150.964],
  ["M9", 105.560, 145.564],
  ["M9", 100.160, 156.364],
  ["M9", 100.160, 150.964],
  ["M9", 100.160, 145.564],
  ["M9", 94.760, 156.364],
  ["M9", 94.760, 150.964],
  ["M9", 94.760, 145.564],
  ["M9", 154.160, 156.364],
  ["M9", 154.160, 150.964],
  ["M9", 154.160, 145.564],
  ["M9", 148.760, 156.364],
  ["M9", 148.760, 150.964],
  ["M9", 148.760, 145.564],
  ["M9", 143.360, 156.364],
  ["M9", 143.360, 150.964],
  ["M9", 143.360, 145.564],
  ["M9", 202.760, 156.364],
  ["M9", 202.760, 150.964],
  ["M9", 202.760, 145.564],
  ["M9", 197.360, 156.364],
  ["M9", 197.360, 150.964],
  ["M9", 197.360, 145.564],
  ["M9", 256.760, 156.364],
  ["M9", 256.760, 150.964],
  ["M9", 256.760, 145.564],
  ["M9", 251.360, 156.364],
  ["M9", 251.360, 150.964],
  ["M9", 251.360, 145.564],
  ["M9", 245.960, 156.364],
  ["M9", 245.960, 150.964],
  ["M9", 245.960, 145.564],
  ["M9", 305.360, 156.364],
  ["M9", 305.360, 150.964],
  ["M9", 305.360, 145.564],
  ["M9", 299.960, 156.364],
  ["M9", 299.960, 150.964],
  ["M9", 299.960, 145.564],
  ["M9", 294.560, 156.364],
  ["M9", 294.560, 150.964],
  ["M9", 294.560, 145.564],
  ["M9", 353.960, 156.364],
  ["M9", 353.960, 150.964],
  ["M9", 353.960, 145.564],
  ["M9", 348.560, 156.364],
  ["M9", 348.560, 150.964],
  ["M9", 348.560, 145.564],
  ["M9", 343.160, 156.364],
  ["M9", 343.160, 150.964],
  ["M9", 343.160, 145.564],
  ["M9", 407.960, 156.364],
  ["M9", 407.960, 150.964],
  ["M9", 407.960, 145.564],
  ["M9", 402.560, 156.364],
  ["M9", 402.560, 150.964],
  ["M9", 402.560, 145.564],
  ["M9", 397.160, 156.364],
  ["M9", 397.160, 150.964],
  ["M9", 397.160, 145.564],
  ["M9", 56.960, 204.964],
  ["M9", 56.960, 199.564],
  ["M9", 56.960, 194.164],
  ["M9", 51.560, 204.964],
  ["M9", 51.560, 199.564],
  ["M9", 51.560, 194.164],
  ["M9", 46.160, 204.964],
  ["M9", 46.160, 199.564],
  ["M9", 46.160, 194.164],
  ["M9", 105.560, 204.964],
  ["M9", 105.560, 199.564],
  ["M9", 105.560, 194.164],
  ["M9", 100.160, 204.964],
  ["M9", 100.160, 199.564],
  ["M9", 100.160, 194.164],
  ["M9", 94.760, 204.964],
  ["M9", 94.760, 199.564],
  ["M9", 94.760, 194.164],
  ["M9", 154.160, 204.964],
  ["M9", 154.160, 199.564],
  ["M9", 154.160, 194.164],
  ["M9", 148.760, 204.964],
  ["M9", 148.760, 199.564],
  ["M9", 148.760, 194.164],
  ["M9", 143.360, 204.964],
  ["M9", 143.360, 199.564],
  ["M9", 143.360, 194.164],
  ["M9", 202.760, 204.964],
  ["M9", 202.760, 199.564],
  ["M9", 202.760, 194.164],
  ["M9", 197.360, 204.964],
  ["M9", 197.360, 199.564],
  ["M9", 197.360, 194.164],
  ["M9", 256.760, 204.964],
  ["M9", 256.760, 199.564],
  ["M9", 256.760, 194.164],
  ["M9", 251.360, 204.964],
  ["M9", 251.360, 199.564],
  ["M9", 251.360, 194.164],
  ["M9", 245.960, 204.964],
  ["M9", 245.960, 199.564],
  ["M9", 245.960, 194.164],
  ["M9", 305.360, 204.964],
  ["M9", 305.360, 199.564],
  ["M9", 305.360, 194.164],
  ["M9", 299.960, 204.964],
  ["M9", 299.960, 199.564],
  ["M9", 299.960, 194.164],
  ["M9", 294.560, 204.964],
  ["M9", 294.560, 199.564],
  ["M9", 294.560, 194.164],
  ["M9", 353.960, 204.964],
  ["M9", 353.960, 199.564],
  ["M9", 353.960, 194.164],
  ["M9", 348.560, 204.964],
  ["M9", 348.560, 199.564],
  ["M9", 348.560, 194.164],
  ["M9", 343.160, 204.964],
  ["M9", 343.160, 199.564],
  ["M9", 343.160, 194.164],
  ["M9", 407.960, 204.964],
  ["M9", 407.960, 199.564],
  ["M9", 407.960, 194.164],
  ["M9", 402.560, 204.964],
  ["M9", 402.560, 199.564],
  ["M9", 402.560, 194.164],
  ["M9", 397.160, 204.964],
  ["M9", 397.160, 199.564],
  ["M9", 397.160, 194.164],
]
