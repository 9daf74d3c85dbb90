include = "signoff/aic_tile.limits.toml"
design = "designs/aic_tile.json"

[files]
synth = "build/aic_tile/synth.v"
odb = "build/aic_tile/6_final.odb"
gds = "build/aic_tile/6_final.gds"

# The top's SRAMs, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/aic_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aic_tile.shift.sdc"]

# The tile has no reset synchronizer or clock mux, so test_mode has nothing to
# select inside it. The port stays in the tile contract beside scan_en.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile contract carries test_mode, which only the top's reset synchronizers use"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

# Port budgets, split from the top's budgets in the specification, section Budgets
[[timing.port]]
name = ["rst_n", "bc_*", "ld_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.566]

[[timing.port]]
name = ["sum_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["sum_out*"]
modes = ["func"]
output_ns = [0.0, 0.743]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
