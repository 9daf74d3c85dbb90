include = "signoff/aic_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/aic_top/synth.v"
odb = "build/aic_top/6_final.odb"
gds = "build/aic_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aic_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "aic_tile"
lef = "build/aic_tile/views/aic_tile.lef"
gds = "build/aic_tile/6_final.gds"
lib = { slow = "build/aic_tile/views/aic_tile_slow.lib", typical = "build/aic_tile/views/aic_tile_typical.lib", fast = "build/aic_tile/views/aic_tile_fast.lib" }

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
  ["M9", 32.560, 28.560],
  ["M9", 32.560, 17.760],
  ["M9", 27.160, 28.560],
  ["M9", 27.160, 17.760],
  ["M9", 21.760, 28.560],
  ["M9", 21.760, 17.760],
  ["M9", 75.448, 28.560],
  ["M9", 75.448, 17.760],
  ["M9", 129.448, 28.560],
  ["M9", 129.448, 17.760],
  ["M9", 118.648, 28.560],
  ["M9", 118.648, 17.760],
  ["M9", 172.648, 28.560],
  ["M9", 172.648, 17.760],
  ["M9", 226.648, 28.560],
  ["M9", 226.648, 17.760],
  ["M9", 280.648, 28.560],
  ["M9", 280.648, 17.760],
  ["M9", 269.848, 28.560],
  ["M9", 269.848, 17.760],
  ["M9", 323.848, 28.560],
  ["M9", 323.848, 17.760],
  ["M9", 377.848, 28.560],
  ["M9", 377.848, 17.760],
  ["M9", 367.048, 28.560],
  ["M9", 367.048, 17.760],
  ["M9", 428.704, 28.560],
  ["M9", 428.704, 17.760],
  ["M9", 423.304, 28.560],
  ["M9", 423.304, 17.760],
  ["M9", 417.904, 28.560],
  ["M9", 417.904, 17.760],
  ["M9", 32.560, 82.560],
  ["M9", 32.560, 71.760],
  ["M9", 27.160, 82.560],
  ["M9", 27.160, 71.760],
  ["M9", 21.760, 82.560],
  ["M9", 21.760, 71.760],
  ["M9", 75.448, 82.560],
  ["M9", 75.448, 71.760],
  ["M9", 129.448, 82.560],
  ["M9", 129.448, 71.760],
  ["M9", 118.648, 82.560],
  ["M9", 118.648, 71.760],
  ["M9", 172.648, 82.560],
  ["M9", 172.648, 71.760],
  ["M9", 226.648, 82.560],
  ["M9", 226.648, 71.760],
  ["M9", 280.648, 82.560],
  ["M9", 280.648, 71.760],
  ["M9", 269.848, 82.560],
  ["M9", 269.848, 71.760],
  ["M9", 323.848, 82.560],
  ["M9", 323.848, 71.760],
  ["M9", 377.848, 82.560],
  ["M9", 377.848, 71.760],
  ["M9", 367.048, 82.560],
  ["M9", 367.048, 71.760],
  ["M9", 428.704, 82.560],
  ["M9", 428.704, 71.760],
  ["M9", 423.304, 82.560],
  ["M9", 423.304, 71.760],
  ["M9", 417.904, 82.560],
  ["M9", 417.904, 71.760],
  ["M9", 32.560, 125.760],
  ["M9", 27.160, 125.760],
  ["M9", 21.760, 125.760],
  ["M9", 75.448, 125.760],
  ["M9", 129.448, 125.760],
  ["M9", 118.648, 125.760],
  ["M9", 172.648, 125.760],
  ["M9", 226.648, 125.760],
  ["M9", 280.648, 125.760],
  ["M9", 269.848, 125.760],
  ["M9", 323.848, 125.760],
  ["M9", 377.848, 125.760],
  ["M9", 367.048, 125.760],
  ["M9", 428.704, 125.760],
  ["M9", 423.304, 125.760],
  ["M9", 417.904, 125.760],
  ["M9", 32.560, 179.760],
  ["M9", 32.560, 168.960],
  ["M9", 27.160, 179.760],
  ["M9", 27.160, 168.960],
  ["M9", 21.760, 179.760],
  ["M9", 21.760, 168.960],
  ["M9", 75.448, 179.760],
  ["M9", 75.448, 168.960],
  ["M9", 129.448, 179.760],
  ["M9", 129.448, 168.960],
  ["M9", 118.648, 179.760],
  ["M9", 118.648, 168.960],
  ["M9", 172.648, 179.760],
  ["M9", 172.648, 168.960],
  ["M9", 226.648, 179.760],
  ["M9", 226.648, 168.960],
  ["M9", 280.648, 179.760],
  ["M9", 280.648, 168.960],
  ["M9", 269.848, 179.760],
  ["M9", 269.848, 168.960],
  ["M9", 323.848, 179.760],
  ["M9", 323.848, 168.960],
  ["M9", 377.848, 179.760],
  ["M9", 377.848, 168.960],
  ["M9", 367.048, 179.760],
  ["M9", 367.048, 168.960],
  ["M9", 428.704, 179.760],
  ["M9", 428.704, 168.960],
  ["M9", 423.304, 179.760],
  ["M9", 423.304, 168.960],
  ["M9", 417.904, 179.760],
  ["M9", 417.904, 168.960],
]
sources.VSS = [
  ["M9", 51.248, 47.360],
  ["M9", 105.248, 47.360],
  ["M9", 94.448, 47.360],
  ["M9", 148.448, 47.360],
  ["M9", 202.448, 47.360],
  ["M9", 256.448, 47.360],
  ["M9", 245.648, 47.360],
  ["M9", 299.648, 47.360],
  ["M9", 353.648, 47.360],
  ["M9", 342.848, 47.360],
  ["M9", 396.848, 47.360],
  ["M9", 51.248, 101.360],
  ["M9", 105.248, 101.360],
  ["M9", 94.448, 101.360],
  ["M9", 148.448, 101.360],
  ["M9", 202.448, 101.360],
  ["M9", 256.448, 101.360],
  ["M9", 245.648, 101.360],
  ["M9", 299.648, 101.360],
  ["M9", 353.648, 101.360],
  ["M9", 342.848, 101.360],
  ["M9", 396.848, 101.360],
  ["M9", 51.248, 155.360],
  ["M9", 51.248, 144.560],
  ["M9", 105.248, 155.360],
  ["M9", 105.248, 144.560],
  ["M9", 94.448, 155.360],
  ["M9", 94.448, 144.560],
  ["M9", 148.448, 155.360],
  ["M9", 148.448, 144.560],
  ["M9", 202.448, 155.360],
  ["M9", 202.448, 144.560],
  ["M9", 256.448, 155.360],
  ["M9", 256.448, 144.560],
  ["M9", 245.648, 155.360],
  ["M9", 245.648, 144.560],
  ["M9", 299.648, 155.360],
  ["M9", 299.648, 144.560],
  ["M9", 353.648, 155.360],
  ["M9", 353.648, 144.560],
  ["M9", 342.848, 155.360],
  ["M9", 342.848, 144.560],
  ["M9", 396.848, 155.360],
  ["M9", 396.848, 144.560],
  ["M9", 51.248, 198.560],
  ["M9", 105.248, 198.560],
  ["M9", 94.448, 198.560],
  ["M9", 148.448, 198.560],
  ["M9", 202.448, 198.560],
  ["M9", 256.448, 198.560],
  ["M9", 245.648, 198.560],
  ["M9", 299.648, 198.560],
  ["M9", 353.648, 198.560],
  ["M9", 342.848, 198.560],
  ["M9", 396.848, 198.560],
]
