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
