kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["img_*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "bench_cycles_per_pixel"
max = 16.0

[[goal]]
figure = "die_area_um2"
max = 100345.0
